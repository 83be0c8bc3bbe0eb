// One outbound channel of slices 2 and 3, merged onto the host channel unit's south-pair group
// Each slice sees a queue at the host channel unit's depth behind its credits. A round robin drains the two queues
// into the crossing register against the group's single credit count.
module top_pair_channel #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic [1:0] in_valid,
  input  logic [1:0][WIDTH-1:0] in_data,
  output logic [1:0] in_credit,

  output logic out_valid,
  output logic out_slice,
  output logic [WIDTH-1:0] out_data,
  input  logic out_credit
);

  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [1:0] head_valid;
  logic [1:0][DEPTH-1:0] read_select;
  logic [1:0][DEPTH-1:0][WIDTH-1:0] entry;
  logic [2*DEPTH:0][WIDTH-1:0] gathered;
  logic [WIDTH-1:0] chosen;
  logic [1:0] grant;
  logic [1:0] pop;
  logic send;
  logic credit_return;
  logic [COUNT_W-1:0] credits;
  logic out_clk;

  // per-slice queues
  for (genvar s = 0; s < 2; s++) begin : g_queue
    top_fifo #(
      .WIDTH(WIDTH),
      .DEPTH(DEPTH)
    ) u_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .push       (in_valid[s]),
      .push_data  (in_data[s]),
      .pop        (pop[s]),
      .nonempty   (head_valid[s]),
      .read_select(read_select[s]),
      .entry      (entry[s])
    );
  end

  top_round_robin #(
    .N(2)
  ) u_round_robin (
    .clk    (clk),
    .rst_n  (rst_n),
    .request(head_valid),
    .advance(send),
    .grant  (grant)
  );

  // group credits toward the host channel unit
  assign send = credits != '0 && head_valid != '0;
  assign pop = grant & {2{send}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= 1'b0;
      credits <= COUNT_W'(DEPTH);
    end else begin
      credit_return <= out_credit;
      credits <= credits - COUNT_W'(send) + COUNT_W'(credit_return);
    end
  end

  assign gathered[0] = '0;

  for (genvar s = 0; s < 2; s++) begin : g_pick
    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
      localparam int K = s * DEPTH + i;

      assign gathered[K+1] = gathered[K] | ({WIDTH{grant[s] & read_select[s][i]}} & entry[s][i]);
    end
  end

  assign chosen = gathered[2*DEPTH];

  // crossing register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      in_credit <= '0;
    end else begin
      out_valid <= send;
      in_credit <= pop;
    end
  end

  dcoh_clock_gate u_out_gate (
    .clk      (clk),
    .rst_n    (rst_n),
    .enable   (send),
    .scan_en  (scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_slice <= grant[1];
    out_data <= chosen;
  end

endmodule
