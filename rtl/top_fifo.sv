// Small queue behind a credit, one clock gate per entry
// The queue shows all its entries and a one-hot read pointer instead of a muxed head, so that a merge behind it can
// pick any entry of any queue in one flat AND-OR.
module top_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic push,
  input  logic [WIDTH-1:0] push_data,
  input  logic pop,
  output logic nonempty,
  output logic [DEPTH-1:0] read_select,
  output logic [DEPTH-1:0][WIDTH-1:0] entry
);

  logic [DEPTH-1:0] write_select;
  logic [DEPTH-1:0] occupied;
  logic [DEPTH-1:0] occupied_next;

  // Occupancy is one bit per entry rather than a count, which keeps the pop (often a port ready) a few gates from
  // the flops.
  assign occupied_next = (occupied | (write_select & {DEPTH{push}})) & ~(read_select & {DEPTH{pop}});

  // one-hot pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= DEPTH'(1);
      read_select <= DEPTH'(1);
      occupied <= '0;
      nonempty <= 1'b0;
    end else begin
      if (push) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      occupied <= occupied_next;
      nonempty <= occupied_next != '0;
    end
  end

  // storage
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;
    logic [WIDTH-1:0] value;

    dcoh_clock_gate u_gate (
      .clk      (clk),
      .rst_n    (rst_n),
      .enable   (push & write_select[i]),
      .scan_en  (scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= push_data;
    end

    assign entry[i] = value;
  end

endmodule
