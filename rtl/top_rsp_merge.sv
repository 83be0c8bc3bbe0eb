// Merge of the four slices' responses onto acc_rsp
// Each slice owns TOP_ARSP_DEPTH places, drained round robin into the port register, and the top's own XlateDone
// goes ahead of them. A slice gets its credit back only when its response is transferred at the port, which is how
// it learns that the accelerator has taken the response.
module top_rsp_merge
  import dcoh_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic port_rst_n,
  input  logic scan_en,

  input  logic [SLICES-1:0] arsp_valid,
  input  logic [SLICES-1:0][2:0] arsp_opcode,
  input  logic [SLICES-1:0][ATAG_W-1:0] arsp_tag,
  input  logic [SLICES-1:0][LINE_W-1:0] arsp_data,
  output logic [SLICES-1:0] arsp_credit,

  input  logic xlate_done,
  input  logic [ATAG_W-1:0] xlate_tag,
  output logic xlate_sent,

  output logic acc_rsp_valid,
  input  logic acc_rsp_ready,
  output logic [2:0] acc_rsp_opcode,
  output logic [ATAG_W-1:0] acc_rsp_tag,
  output logic [LINE_W-1:0] acc_rsp_data
);

  localparam int HEADER_W = 3 + ATAG_W;

  logic [SLICES-1:0] head_valid;
  logic [SLICES-1:0][TOP_ARSP_DEPTH-1:0] read_select;
  logic [SLICES-1:0][TOP_ARSP_DEPTH-1:0][HEADER_W+LINE_W-1:0] place;
  logic [SLICES*TOP_ARSP_DEPTH:0][HEADER_W+LINE_W-1:0] gathered;
  logic [SLICES-1:0] grant;
  logic [SLICES-1:0] pop;
  logic xlate_pending;
  logic load;
  logic slice_load;
  logic header_load;
  logic transfer;
  logic [HEADER_W-1:0] chosen_header;
  logic [LINE_W-1:0] chosen_data;
  logic header_clk;
  logic data_clk;
  logic [SLICES-1:0] out_slice;
  logic out_xlate;

  // places
  for (genvar s = 0; s < SLICES; s++) begin : g_place
    top_fifo #(
      .WIDTH(HEADER_W + LINE_W),
      .DEPTH(TOP_ARSP_DEPTH)
    ) u_places (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .push       (arsp_valid[s]),
      .push_data  ({arsp_opcode[s], arsp_tag[s], arsp_data[s]}),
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
    .advance(slice_load),
    .grant  (grant)
  );

  assign load = ~acc_rsp_valid | acc_rsp_ready;
  assign slice_load = load & ~xlate_pending & (head_valid != '0);
  assign header_load = slice_load | (load & xlate_pending);
  assign pop = grant & {SLICES{slice_load}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xlate_pending <= 1'b0;
    end else begin
      xlate_pending <= xlate_done | (xlate_pending & ~load);
    end
  end

  // one flat AND-OR over all eight places
  assign gathered[0] = '0;

  for (genvar s = 0; s < SLICES; s++) begin : g_pick
    for (genvar i = 0; i < TOP_ARSP_DEPTH; i++) begin : g_entry
      localparam int K = s * TOP_ARSP_DEPTH + i;

      assign gathered[K+1] = gathered[K] | ({HEADER_W + LINE_W{grant[s] & read_select[s][i]}} & place[s][i]);
    end
  end

  assign {chosen_header, chosen_data} = gathered[SLICES*TOP_ARSP_DEPTH];

  // port register
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      acc_rsp_valid <= 1'b0;
    end else begin
      acc_rsp_valid <= header_load | (acc_rsp_valid & ~acc_rsp_ready);
    end
  end

  dcoh_clock_gate u_header_gate (
    .clk      (clk),
    .rst_n    (rst_n),
    .enable   (header_load),
    .scan_en  (scan_en),
    .gated_clk(header_clk)
  );

  always_ff @(posedge header_clk) begin
    {acc_rsp_opcode, acc_rsp_tag} <= xlate_pending ? {ARSP_XLATE_DONE, xlate_tag} : chosen_header;
    out_slice <= grant & {SLICES{~xlate_pending}};
    out_xlate <= xlate_pending;
  end

  // An XlateDone carries no line, so the data register keeps its old value for it.
  dcoh_clock_gate u_data_gate (
    .clk      (clk),
    .rst_n    (rst_n),
    .enable   (slice_load),
    .scan_en  (scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    acc_rsp_data <= chosen_data;
  end

  // credits at the transfer
  assign transfer = acc_rsp_valid & acc_rsp_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arsp_credit <= '0;
      xlate_sent <= 1'b0;
    end else begin
      arsp_credit <= out_slice & {SLICES{transfer}};
      xlate_sent <= out_xlate & transfer;
    end
  end

endmodule
