// Transmit register with a skid register behind it
// The packer pushes a flit whenever the skid register is empty, judged from registered state alone, so the late
// lnk_tx_ready only selects the register loads and never reaches the packer.
module hc_tx
  import dcoh_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     port_rst_n,
  input  logic                     scan_en,

  output logic                     space,
  input  logic                     push,
  input  logic [1:0]               push_kind,
  input  logic [3*CREDIT_W-1:0]    push_credits,
  input  logic [LINE_W-1:0]        push_payload,
  input  logic                     push_writeback,
  input  logic [1:0]               push_slice,
  input  logic [ENTRY_W-1:0]       push_entry,

  output logic                     lnk_tx_valid,
  output logic [FLIT_W-1:0]        lnk_tx_flit,
  input  logic                     lnk_tx_ready,

  output logic                     s0_dsent_valid,
  output logic [ENTRY_W-1:0]       s0_dsent_entry,
  output logic                     s1_dsent_valid,
  output logic [ENTRY_W-1:0]       s1_dsent_entry,
  output logic                     sp_dsent_valid,
  output logic                     sp_dsent_slice,
  output logic [ENTRY_W-1:0]       sp_dsent_entry,

  output logic                     ev_tx_flit,
  output logic                     ev_tx_data
);

  localparam int FLIT_BITS = 2 + 3*CREDIT_W + LINE_W;
  localparam int SIDE_W = 1 + 2 + ENTRY_W;

  logic [FLIT_BITS-1:0] push_flit;
  logic [SIDE_W-1:0]    push_side;

  assign push_flit = {push_payload, push_credits, push_kind};
  assign push_side = {push_writeback, push_slice, push_entry};

  // skid register
  logic                 skid_valid_q;
  logic [FLIT_BITS-1:0] skid_flit_q;
  logic [SIDE_W-1:0]    skid_side_q;
  logic                 skid_clk;

  assign space = !skid_valid_q;

  dcoh_clock_gate u_skid_gate (
    .clk      (clk),
    .rst_n    (rst_n),
    .enable   (push && lnk_tx_valid),
    .scan_en  (scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_flit_q <= push_flit;
    skid_side_q <= push_side;
  end

  // transmit register
  logic [FLIT_BITS-1:0] out_flit_q;
  logic [SIDE_W-1:0]    out_side_q;
  logic                 out_clk;
  logic                 transfer;

  assign transfer = lnk_tx_valid && lnk_tx_ready;

  dcoh_clock_gate u_out_gate (
    .clk      (clk),
    .rst_n    (rst_n),
    .enable   ((push || skid_valid_q) && (!lnk_tx_valid || lnk_tx_ready)),
    .scan_en  (scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_flit_q <= skid_valid_q ? skid_flit_q : push_flit;
    out_side_q <= skid_valid_q ? skid_side_q : push_side;
  end

  // The unit's reset comes a cycle after the port's, so lnk_tx_valid also takes the port reset and drops at the
  // first edge. The flit and the skid register follow at the next edge with the rest of the unit.
  always_ff @(posedge clk) begin
    if (!rst_n || !port_rst_n) begin
      lnk_tx_valid <= 1'b0;
    end else begin
      lnk_tx_valid <= (lnk_tx_valid && !lnk_tx_ready) || skid_valid_q || push;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid_q <= 1'b0;
    end else begin
      skid_valid_q <= (skid_valid_q || (push && lnk_tx_valid)) && !lnk_tx_ready;
    end
  end

  // CRC and reserved bits are sent as zero.
  assign lnk_tx_flit = {{(FLIT_W-FLIT_PAYLOAD_LSB-LINE_W){1'b0}}, out_flit_q[FLIT_BITS-1 -: LINE_W],
                        2'b00, out_flit_q[2+3*CREDIT_W-1:0]};

  // writeback lines sent, and events
  logic       out_writeback;
  logic [1:0] out_slice;

  assign out_writeback = out_side_q[SIDE_W-1];
  assign out_slice = out_side_q[ENTRY_W +: 2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s0_dsent_valid <= 1'b0;
      s1_dsent_valid <= 1'b0;
      sp_dsent_valid <= 1'b0;
      ev_tx_flit <= 1'b0;
      ev_tx_data <= 1'b0;
    end else begin
      s0_dsent_valid <= transfer && out_writeback && out_slice == 2'd0;
      s1_dsent_valid <= transfer && out_writeback && out_slice == 2'd1;
      sp_dsent_valid <= transfer && out_writeback && out_slice[1];
      ev_tx_flit <= transfer;
      ev_tx_data <= transfer && out_flit_q[1:0] == FLIT_DATA;
    end
  end

  always_ff @(posedge clk) begin
    s0_dsent_entry <= out_side_q[ENTRY_W-1:0];
    s1_dsent_entry <= out_side_q[ENTRY_W-1:0];
    sp_dsent_entry <= out_side_q[ENTRY_W-1:0];
    sp_dsent_slice <= out_slice[0];
  end

`ifndef SYNTHESIS
  // Registers start random in simulation, the unit's reset synchronizer among them, so the
  // checks wait until reset has been seen low once. Synthesis reads none of this.
  bit reset_seen = 1'b0;
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(push && skid_valid_q))
        else $error("hc_tx: push with the skid register full");
    end
  end
`endif

endmodule
