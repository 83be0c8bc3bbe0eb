// Round-robin merge of the three slice-side groups into one outgoing queue
module hc_merge #(
  parameter int WIDTH = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic [2:0]            head_valid,
  input  logic [2:0][WIDTH-1:0] head_data,
  output logic [2:0]            pop,

  input  logic                  out_ready,
  output logic                  out_valid,
  output logic [WIDTH-1:0]      out_data
);

  // The group after the last one served goes first.
  logic [1:0] first_q;
  logic [2:0] grant;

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
    grant = out_ready ? grant : '0;
  end

  always_comb begin
    out_data = '0;
    for (int g = 0; g < 3; g++) begin
      out_data = out_data | ({WIDTH{grant[g]}} & head_data[g]);
    end
  end

  assign out_valid = |grant;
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

endmodule
