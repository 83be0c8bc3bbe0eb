// One 48-bit performance counter with its COUNT_HI capture
// The count is kept in four 12-bit segments. Each lower segment has a flag that says it is all ones, so a segment
// steps in the same cycle as the segments below it wrap and the carry never ripples through more than 12 bits.
module top_counter (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [31:0] events,
  input  logic [4:0] select,
  input  logic enable,
  input  logic clear,
  input  logic capture,
  output logic [47:0] count,
  output logic [15:0] count_high
);

  localparam int SEGMENT_W = 12;
  localparam int SEGMENTS = 4;

  logic hit;
  logic count_clk;
  logic high_clk;
  logic [SEGMENTS-1:0][SEGMENT_W-1:0] segment;
  logic [SEGMENTS-1:0][SEGMENT_W-1:0] segment_next;
  logic [SEGMENTS-2:0] full;
  logic [SEGMENTS-1:0] carry;

  // The selected event is registered first to keep the 32:1 pick out of the carry path.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit <= 1'b0;
    end else begin
      hit <= events[select];
    end
  end

  // count
  assign carry[0] = 1'b1;

  for (genvar k = 1; k < SEGMENTS; k++) begin : g_carry
    assign carry[k] = &full[k-1:0];
  end

  always_comb begin
    for (int k = 0; k < SEGMENTS; k++) begin
      segment_next[k] = segment[k] + SEGMENT_W'(carry[k]);
    end
  end

  dcoh_clock_gate u_count_gate (
    .clk      (clk),
    .rst_n    (rst_n),
    .enable   ((hit & enable) | clear),
    .scan_en  (scan_en),
    .gated_clk(count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!rst_n || clear) begin
      segment <= '0;
      full <= '0;
    end else begin
      segment <= segment_next;
      for (int k = 0; k < SEGMENTS - 1; k++) begin
        full[k] <= segment_next[k] == '1;
      end
    end
  end

  assign count = segment;

  // upper bits for COUNT_HI
  dcoh_clock_gate u_high_gate (
    .clk      (clk),
    .rst_n    (rst_n),
    .enable   (capture),
    .scan_en  (scan_en),
    .gated_clk(high_clk)
  );

  always_ff @(posedge high_clk) begin
    if (!rst_n) begin
      count_high <= '0;
    end else begin
      count_high <= count[47:32];
    end
  end

endmodule
