// Host snoop pool (POOL_SNP entries)
// Besides the per-slice order of the pool, a snoop waits until every response for its slice that arrived before it
// has left the response pool. At insert each snoop records the response sequence number of its slice, counting the
// responses in earlier slots of its own flit; the wait ends once the response pool's out sequence reaches it.
module hc_snoop_pool
  import dcoh_pkg::*;
#(
  localparam int RSP_SEQ_W = $clog2(POOL_RSP) + 1
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  input  logic [3:0]                       slot_snoop,
  input  logic [3:0]                       slot_response,
  input  logic [3:0][2:0]                  slot_opcode,
  input  logic [3:0][HTAG_W-1:0]           slot_tag,
  input  logic [3:0][ADDR_W-1:0]           slot_addr,

  input  logic [SLICES-1:0][RSP_SEQ_W-1:0] response_in_sequence,
  input  logic [SLICES-1:0][RSP_SEQ_W-1:0] response_out_sequence,

  input  logic [SLICES-1:0]                slice_credit,

  output logic [2:0]                       out_valid,
  output logic [1:0]                       out_opcode,
  output logic [HTAG_W-1:0]                out_htag,
  output logic [SADDR_W-1:0]               out_addr,
  output logic                             out_pair_slice
);

  localparam int WIDTH = 2 + HTAG_W + SADDR_W;

  // insert fields; the slice is PA[7:6]
  logic [3:0][1:0]           insert_slice;
  logic [3:0][WIDTH-1:0]     insert_data;
  logic [3:0][RSP_SEQ_W-1:0] insert_barrier;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      insert_slice[j] = slot_addr[j][1:0];
      insert_data[j] = {slot_opcode[j][1:0], slot_tag[j], slot_addr[j][ADDR_W-1:2]};
      insert_barrier[j] = response_in_sequence[insert_slice[j]];
      for (int k = 0; k < j; k++) begin
        if (slot_response[k] && slot_tag[k][7:6] == insert_slice[j]) begin
          insert_barrier[j] = insert_barrier[j] + RSP_SEQ_W'(1);
        end
      end
    end
  end

  logic [POOL_SNP-1:0]                 entry_valid;
  logic [POOL_SNP-1:0]                 entry_write;
  logic [POOL_SNP-1:0][1:0]            entry_slice;
  logic [POOL_SNP-1:0][RSP_SEQ_W-1:0]  entry_barrier;
  logic [POOL_SNP-1:0]                 entry_ready;
  logic [WIDTH-1:0]                    out_data;
  logic [SLICES-1:0][4:0]              unused_in_sequence;
  logic [SLICES-1:0][4:0]              unused_out_sequence;
  logic [POOL_SNP-1:0]                 unused_grant;

  hc_pool #(
    .SIZE   (POOL_SNP),
    .WIDTH  (WIDTH),
    .SIDE_W (RSP_SEQ_W),
    .DEPTH  (SLICE_SNP_DEPTH)
  ) u_pool (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .insert_valid  (slot_snoop),
    .insert_slice  (insert_slice),
    .insert_data   (insert_data),
    .insert_side   (insert_barrier),
    .entry_valid   (entry_valid),
    .entry_write   (entry_write),
    .entry_slice   (entry_slice),
    .entry_side    (entry_barrier),
    .entry_ready   (entry_ready),
    .in_sequence   (unused_in_sequence),
    .out_sequence  (unused_out_sequence),
    .slice_credit  (slice_credit),
    .grant         (unused_grant),
    .out_valid     (out_valid),
    .out_data      (out_data),
    .out_pair_slice(out_pair_slice)
  );

  // Responses for a slice leave one per cycle at most, so the out sequence steps through every value and the
  // match is kept once seen.
  logic [POOL_SNP-1:0] barrier_met;
  logic [POOL_SNP-1:0] barrier_passed_q;

  always_comb begin
    for (int i = 0; i < POOL_SNP; i++) begin
      barrier_met[i] = entry_barrier[i] == response_out_sequence[entry_slice[i]];
    end
  end

  assign entry_ready = barrier_passed_q | barrier_met;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      barrier_passed_q <= '0;
    end else begin
      barrier_passed_q <= ~entry_write & entry_valid & entry_ready;
    end
  end

  assign out_opcode = out_data[WIDTH-1 -: 2];
  assign out_htag = out_data[SADDR_W +: HTAG_W];
  assign out_addr = out_data[0 +: SADDR_W];

endmodule
