// Free list that hands out its lowest free member
module slice_alloc #(
  parameter int N = 32,
  parameter int W = 5
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         take,
  input  logic [N-1:0] returned,
  output logic         any_free,
  output logic [W-1:0] pick_index
);

  logic [N-1:0] free_mask;
  logic [N-1:0] free_next;
  logic [N-1:0] pick_onehot;
  logic [N-1:0] taken;

  assign pick_onehot = free_mask & (~free_mask + 1'b1);
  assign taken = take ? pick_onehot : '0;

  always_comb begin
    pick_index = '0;
    for (int i = 0; i < N; i++) begin
      if (pick_onehot[i]) begin
        pick_index = pick_index | W'(i);
      end
    end
  end

  // any_free is kept in a flop, because it gates S0's pick
  assign free_next = (free_mask & ~taken) | returned;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_mask <= '1;
      any_free <= 1'b1;
    end else begin
      free_mask <= free_next;
      any_free <= |free_next;
    end
  end

endmodule
