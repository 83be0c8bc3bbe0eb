// In-order request queue with replay
//
// Requests enter through the port register and move into the FIFO in the next cycle, with the writeback line
// that was allocated for a DirtyEvict meanwhile. S0 issues from the issue pointer; a request leaves only when
// S2 commits it. When S2 sends the head back, the issue pointer returns to the head, so the head is issued
// again before anything younger.
module slice_req_queue #(
  parameter int W = 61,
  parameter int XW = 5,
  parameter int DEPTH = 8
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          in_valid,
  input  logic [W-1:0]  in_data,
  output logic          arrive,
  output logic [W-1:0]  arrive_data,
  input  logic [XW-1:0] attach,
  output logic          issue_valid,
  output logic [W+XW-1:0] issue_data,
  input  logic          issue,
  input  logic          commit,
  input  logic          send_back,
  output logic          credit
);

  localparam int PW = $clog2(DEPTH);

  logic              port_clk;
  logic [W-1:0]      port_data;
  logic [W+XW-1:0]   fifo_data [DEPTH];
  logic [PW-1:0]     head_ptr;
  logic [PW-1:0]     issue_ptr;
  logic [PW-1:0]     tail_ptr;
  logic [PW:0]       stored;
  logic [PW:0]       issued;

  // port register
  dcoh_clock_gate u_port_gate (
    .clk      (clk),
    .rst_n    (rst_n),
    .enable   (in_valid),
    .scan_en  (scan_en),
    .gated_clk(port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_data <= in_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrive <= 1'b0;
    end else begin
      arrive <= in_valid;
    end
  end

  assign arrive_data = port_data;

  // pointers
  assign issue_valid = (stored > issued);
  assign issue_data = fifo_data[issue_ptr];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_ptr <= '0;
      issue_ptr <= '0;
      tail_ptr <= '0;
      stored <= '0;
      issued <= '0;
      credit <= 1'b0;
    end else begin
      stored <= stored + (PW + 1)'(arrive) - (PW + 1)'(commit);
      credit <= commit;
      if (arrive) begin
        tail_ptr <= tail_ptr + 1'b1;
      end
      if (commit) begin
        head_ptr <= head_ptr + 1'b1;
      end
      if (send_back) begin
        issue_ptr <= head_ptr;
        issued <= '0;
      end else begin
        issue_ptr <= issue_ptr + PW'(issue);
        issued <= issued + (PW + 1)'(issue) - (PW + 1)'(commit);
      end
    end
  end

  // FIFO places
  for (genvar i = 0; i < DEPTH; i++) begin : g_place
    logic            place_clk;
    logic [W+XW-1:0] place_q;

    dcoh_clock_gate u_gate (
      .clk      (clk),
      .rst_n    (rst_n),
      .enable   (arrive && (tail_ptr == PW'(i))),
      .scan_en  (scan_en),
      .gated_clk(place_clk)
    );

    always_ff @(posedge place_clk) begin
      place_q <= {attach, port_data};
    end

    assign fifo_data[i] = place_q;
  end

endmodule
