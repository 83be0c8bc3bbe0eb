// Main-domain registers: COUNT_CTRL, EVENT_SEL and the 16 counters
// Requests come from the AXI4-Lite slave in the axi_clk domain and stay high for one axi_clk cycle, which is two clk
// cycles, so each is taken on its rising edge only. A read is answered into a register that the slave samples one
// clk cycle later. A read of COUNT_LO captures the counter's upper bits in the same cycle.
module top_registers (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [31:0] events,

  input  logic write_request,
  input  logic [8:2] write_address,
  input  logic [4:0] write_data,
  input  logic read_request,
  input  logic [8:2] read_address,
  output logic [31:0] read_data
);

  localparam int COUNTERS = 16;
  localparam logic [8:2] COUNT_CTRL_WORD = 7'h04;

  logic write_seen;
  logic read_seen;
  logic write_pulse;
  logic read_pulse;
  logic control_write;
  logic count_enable;
  logic count_clear;
  logic read_clk;
  logic [31:0] read_value;
  logic [COUNTERS-1:0] capture;
  logic [COUNTERS-1:0][4:0] event_select;
  logic [47:0] count [COUNTERS];
  logic [15:0] count_high [COUNTERS];

  // rising edges of the requests; the copies track the requests and need no reset
  always_ff @(posedge clk) begin
    write_seen <= write_request;
    read_seen <= read_request;
  end

  assign write_pulse = write_request & ~write_seen;
  assign read_pulse = read_request & ~read_seen;

  // COUNT_CTRL
  assign control_write = write_pulse && write_address == COUNT_CTRL_WORD;
  assign count_clear = control_write & write_data[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_enable <= 1'b1;
    end else if (control_write) begin
      count_enable <= write_data[0];
    end
  end

  // EVENT_SEL and counters
  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic select_clk;
    logic select_write;
    logic [4:0] select_value;

    assign select_write = write_pulse && write_address[8:6] == 3'b001 && write_address[5:2] == 4'(i);

    dcoh_clock_gate u_select_gate (
      .clk      (clk),
      .rst_n    (rst_n),
      .enable   (select_write),
      .scan_en  (scan_en),
      .gated_clk(select_clk)
    );

    always_ff @(posedge select_clk) begin
      if (!rst_n) begin
        select_value <= 5'(i + 1);
      end else begin
        select_value <= write_data;
      end
    end

    assign event_select[i] = select_value;

    assign capture[i] = read_pulse && read_address[8] && !read_address[2] && read_address[6:3] == 4'(i);

    top_counter u_counter (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .events    (events),
      .select    (event_select[i]),
      .enable    (count_enable),
      .clear     (count_clear),
      .capture   (capture[i]),
      .count     (count[i]),
      .count_high(count_high[i])
    );
  end

  // read data; the slave has already answered addresses outside the table
  always_comb begin
    read_value = '0;
    if (read_address[8]) begin
      if (read_address[2]) begin
        read_value = {16'd0, count_high[read_address[6:3]]};
      end else begin
        read_value = count[read_address[6:3]][31:0];
      end
    end else if (read_address[8:6] == 3'b001) begin
      read_value = {27'd0, event_select[read_address[5:2]]};
    end else begin
      read_value = {31'd0, count_enable};
    end
  end

  dcoh_clock_gate u_read_gate (
    .clk      (clk),
    .rst_n    (rst_n),
    .enable   (read_pulse),
    .scan_en  (scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= read_value;
  end

endmodule
