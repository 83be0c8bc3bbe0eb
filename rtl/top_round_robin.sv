// Round-robin pick among N requesters
module top_round_robin #(
  parameter int N = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [N-1:0] request,
  input  logic advance,
  output logic [N-1:0] grant
);

  logic [N-1:0] after_last;
  logic [N-1:0] eligible;
  logic [N-1:0] candidates;

  // first requester after the last one served, else the lowest
  assign eligible = request & after_last;
  assign candidates = (eligible != '0) ? eligible : request;
  assign grant = candidates & (~candidates + 1'b1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      after_last <= '1;
    end else if (advance) begin
      after_last <= ~({grant[N-2:0], 1'b0} - 1'b1);
    end
  end

endmodule
