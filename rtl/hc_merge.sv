// Round-robin merge of the three slice-side groups into one outgoing queue
// With REGISTERED the merged beat waits in a register, which the queue takes whenever it has room. The queue
// counts every valid beat as written, so out_valid is only offered with out_ready.
module hc_merge #(
  parameter int WIDTH = 8,
  parameter bit REGISTERED = 1'b0
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic [2:0]            head_valid,
  input  logic [2:0][WIDTH-1:0] head_data,
  output logic [2:0]            pop,

  input  logic                  out_ready,
  output logic                  out_valid,
  output logic [WIDTH-1:0]      out_data
);

  // The group after the last one served goes first.
  logic [1:0]       first_q;
  logic [2:0]       grant;
  logic             take;
  logic [WIDTH-1:0] merged;

  always_comb begin
    grant = '0;
    for (int offset = 2; offset >= 0; offset--) begin
      logic [1:0] group;
      group = 2'((int'(first_q) + offset) % 3);
      if (head_valid[group]) begin
        grant = '0;
        grant[group] = 1'b1;
      end
    end
    grant = take ? grant : '0;
  end

  always_comb begin
    merged = '0;
    for (int g = 0; g < 3; g++) begin
      merged = merged | ({WIDTH{grant[g]}} & head_data[g]);
    end
  end

  assign pop = grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_q <= 2'd0;
    end else if (grant[0]) begin
      first_q <= 2'd1;
    end else if (grant[1]) begin
      first_q <= 2'd2;
    end else if (grant[2]) begin
      first_q <= 2'd0;
    end
  end

  if (REGISTERED) begin : g_registered
    logic             valid_q;
    logic [WIDTH-1:0] data_q;
    logic             data_clk;

    assign take = !valid_q || out_ready;

    dcoh_clock_gate u_gate (
      .clk      (clk),
      .rst_n    (rst_n),
      .enable   (take),
      .scan_en  (scan_en),
      .gated_clk(data_clk)
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
      end else if (take) begin
        valid_q <= |grant;
      end
    end

    always_ff @(posedge data_clk) begin
      data_q <= merged;
    end

    assign out_valid = valid_q && out_ready;
    assign out_data = data_q;
  end else begin : g_direct
    logic unused_scan;

    assign unused_scan = scan_en;
    assign take = out_ready;
    assign out_valid = |grant;
    assign out_data = merged;
  end

endmodule
