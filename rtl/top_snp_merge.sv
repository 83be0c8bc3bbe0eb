// Merge of the four slices' snoops onto acc_snp, TOP_ASNP_DEPTH places per slice, round robin
module top_snp_merge
  import dcoh_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic port_rst_n,
  input  logic scan_en,

  input  logic [SLICES-1:0] asnp_valid,
  input  logic [SLICES-1:0][1:0] asnp_opcode,
  input  logic [SLICES-1:0][SADDR_W-1:0] asnp_addr,
  input  logic [SLICES-1:0][ENTRY_W-1:0] asnp_entry,
  output logic [SLICES-1:0] asnp_credit,

  output logic acc_snp_valid,
  input  logic acc_snp_ready,
  output logic [1:0] acc_snp_opcode,
  output logic [ADDR_W-1:0] acc_snp_addr,
  output logic [ATAG_W-1:0] acc_snp_tag,

  output logic snoop_sent
);

  localparam int SNOOP_W = 2 + SADDR_W + ENTRY_W;

  logic [SLICES-1:0] head_valid;
  logic [SLICES-1:0][TOP_ASNP_DEPTH-1:0] read_select;
  logic [SLICES-1:0][TOP_ASNP_DEPTH-1:0][SNOOP_W-1:0] place;
  logic [SLICES*TOP_ASNP_DEPTH:0][SNOOP_W-1:0] gathered;
  logic [SLICES-1:0] grant;
  logic [SLICES-1:0] pop;
  logic load;
  logic snoop_load;
  logic [SNOOP_W-1:0] chosen;
  logic [1:0] chosen_slice;
  logic [SADDR_W-1:0] out_addr;
  logic [ENTRY_W-1:0] out_entry;
  logic [1:0] out_slice;
  logic out_clk;

  // places
  for (genvar s = 0; s < SLICES; s++) begin : g_place
    top_fifo #(
      .WIDTH(SNOOP_W),
      .DEPTH(TOP_ASNP_DEPTH)
    ) u_places (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .push       (asnp_valid[s]),
      .push_data  ({asnp_opcode[s], asnp_addr[s], asnp_entry[s]}),
      .pop        (pop[s]),
      .nonempty   (head_valid[s]),
      .read_select(read_select[s]),
      .entry      (place[s])
    );
  end

  // pick
  top_round_robin #(
    .N(SLICES)
  ) u_round_robin (
    .clk    (clk),
    .rst_n  (rst_n),
    .request(head_valid),
    .advance(snoop_load),
    .grant  (grant)
  );

  assign load = ~acc_snp_valid | acc_snp_ready;
  assign snoop_load = load & (head_valid != '0);
  assign pop = grant & {SLICES{snoop_load}};

  assign gathered[0] = '0;

  for (genvar s = 0; s < SLICES; s++) begin : g_pick
    for (genvar i = 0; i < TOP_ASNP_DEPTH; i++) begin : g_entry
      localparam int K = s * TOP_ASNP_DEPTH + i;

      assign gathered[K+1] = gathered[K] | ({SNOOP_W{grant[s] & read_select[s][i]}} & place[s][i]);
    end
  end

  assign chosen = gathered[SLICES*TOP_ASNP_DEPTH];

  assign chosen_slice = {grant[3] | grant[2], grant[3] | grant[1]};

  // port register
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      acc_snp_valid <= 1'b0;
    end else begin
      acc_snp_valid <= snoop_load | (acc_snp_valid & ~acc_snp_ready);
    end
  end

  dcoh_clock_gate u_out_gate (
    .clk      (clk),
    .rst_n    (rst_n),
    .enable   (snoop_load),
    .scan_en  (scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    {acc_snp_opcode, out_addr, out_entry} <= chosen;
    out_slice <= chosen_slice;
  end

  assign acc_snp_addr = {out_addr, out_slice};
  assign acc_snp_tag = {out_slice, out_entry};

  // A slice's credit comes back when the accelerator takes its snoop, not when the snoop leaves its place, so
  // that the slice knows which of its snoops the accelerator has taken (its snoops reach the port in order).
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      asnp_credit <= '0;
      snoop_sent <= 1'b0;
    end else begin
      asnp_credit <= (acc_snp_valid & acc_snp_ready) ? SLICES'(1) << out_slice : '0;
      snoop_sent <= acc_snp_valid & acc_snp_ready;
    end
  end

endmodule
