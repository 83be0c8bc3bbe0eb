// Host snoop pool (POOL_SNP entries)
// Besides the per-slice order of the pool, a snoop waits until every response for its slice that arrived before it
// has left the response pool. A snoop is ready at once when no such response is in the pool or in an earlier slot of
// its flit. Otherwise it records the response sequence number that it waits for, and becomes ready in the cycle
// after the response pool's registered out sequence reaches it.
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
  output logic [2:0][1:0]                  out_opcode,
  output logic [2:0][HTAG_W-1:0]           out_htag,
  output logic [2:0][SADDR_W-1:0]          out_addr,
  output logic                             out_pair_slice
);

  localparam int WIDTH = 2 + HTAG_W + SADDR_W;

  // responses still in the pool, per slice
  logic [SLICES-1:0] response_waiting;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      response_waiting[s] = response_in_sequence[s] != response_out_sequence[s];
    end
  end

  // insert fields; the slice is PA[7:6]
  logic [3:0][1:0]           insert_slice;
  logic [3:0][WIDTH-1:0]     insert_data;
  logic [3:0][RSP_SEQ_W-1:0] insert_barrier;
  logic [3:0]                insert_ready;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      insert_slice[j] = slot_addr[j][1:0];
      insert_data[j] = {slot_opcode[j][1:0], slot_tag[j], slot_addr[j][ADDR_W-1:2]};
      insert_barrier[j] = response_in_sequence[insert_slice[j]];
      insert_ready[j] = !response_waiting[insert_slice[j]];
      for (int k = 0; k < j; k++) begin
        if (slot_response[k] && slot_tag[k][7:6] == insert_slice[j]) begin
          insert_barrier[j] = insert_barrier[j] + RSP_SEQ_W'(1);
          insert_ready[j] = 1'b0;
        end
      end
    end
  end

  logic [POOL_SNP-1:0]                 entry_valid;
  logic [POOL_SNP-1:0][1:0]            entry_slice;
  logic [POOL_SNP-1:0][RSP_SEQ_W-1:0]  entry_barrier;
  logic [POOL_SNP-1:0]                 entry_ready;
  logic [POOL_SNP-1:0]                 barrier_met;
  logic [2:0][WIDTH-1:0]               out_data;
  logic [SLICES-1:0][4:0]              unused_in_sequence;
  logic [SLICES-1:0][4:0]              unused_out_sequence;
  logic [POOL_SNP-1:0]                 unused_grant;

  hc_pool #(
    .SIZE    (POOL_SNP),
    .WIDTH   (WIDTH),
    .SIDE_W  (RSP_SEQ_W),
    .DEPTH   (SLICE_SNP_DEPTH),
    .PARALLEL(1'b1)
  ) u_pool (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .insert_valid  (slot_snoop),
    .insert_slice  (insert_slice),
    .insert_data   (insert_data),
    .insert_side   (insert_barrier),
    .insert_ready  (insert_ready),
    .entry_valid   (entry_valid),
    .entry_slice   (entry_slice),
    .entry_side    (entry_barrier),
    .entry_ready   (entry_ready),
    .entry_release (barrier_met),
    .in_sequence   (unused_in_sequence),
    .out_sequence  (unused_out_sequence),
    .slice_credit  (slice_credit),
    .grant         (unused_grant),
    .out_valid     (out_valid),
    .out_data      (out_data),
    .out_pair_slice(out_pair_slice)
  );

  // Responses for a slice leave one per cycle at most, so the registered out sequence steps through every value
  // and the pool keeps the match once seen.
  always_comb begin
    for (int i = 0; i < POOL_SNP; i++) begin
      barrier_met[i] = entry_barrier[i] == response_out_sequence[entry_slice[i]];
    end
  end

  for (genvar g = 0; g < 3; g++) begin : g_group
    assign out_opcode[g] = out_data[g][WIDTH-1 -: 2];
    assign out_htag[g] = out_data[g][SADDR_W +: HTAG_W];
    assign out_addr[g] = out_data[g][0 +: SADDR_W];
  end

  logic unused_pool;
  assign unused_pool = ^{entry_valid, entry_ready};

endmodule
