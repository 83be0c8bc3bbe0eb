// Outgoing data queue: OUT_DATA_DEPTH lines in register file macros, their headers in flops
// Each entry goes out twice: first its header in a header flit, then its line in a later data flit, both in queue
// order. The register file keeps reading the oldest line whose header has gone, from the registered line pointer,
// so the packer's decision never reaches the macro address. A line is therefore offered again only in the second
// cycle after the last one went. The next header is offered from a register, a cycle after it is written or after
// the previous header has gone.
module hc_data_queue
  import dcoh_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              in_valid,
  input  logic              in_kind,
  input  logic [HTAG_W-1:0] in_tag,
  input  logic [LINE_W-1:0] in_line,
  output logic              in_ready,

  output logic              header_valid,
  output logic              header_kind,
  output logic [HTAG_W-1:0] header_tag,
  input  logic              header_pop,

  output logic              line_valid,
  output logic [LINE_W-1:0] line_data,
  output logic              line_kind,
  output logic [ATAG_W-1:0] line_tag,
  input  logic              line_pop
);

  localparam int ADDRESS_W = $clog2(OUT_DATA_DEPTH);
  localparam int COUNT_W = $clog2(OUT_DATA_DEPTH + 1);

  logic [ADDRESS_W-1:0] write_q;
  logic [ADDRESS_W-1:0] header_q;
  logic [ADDRESS_W-1:0] line_q;
  logic [COUNT_W-1:0]   unsent_headers_q;
  logic [COUNT_W-1:0]   unsent_lines_q;
  logic [COUNT_W-1:0]   count_q;
  logic                 write;

  logic                 line_popped_q;

  assign in_ready = count_q != COUNT_W'(OUT_DATA_DEPTH);
  assign write = in_valid && in_ready;
  assign line_valid = unsent_lines_q != '0 && !line_popped_q;

  // headers
  logic [OUT_DATA_DEPTH-1:0]             kind_q;
  logic [OUT_DATA_DEPTH-1:0][HTAG_W-1:0] tag_q;

  for (genvar i = 0; i < OUT_DATA_DEPTH; i++) begin : g_header
    logic header_clk;

    dcoh_clock_gate u_gate (
      .clk      (clk),
      .rst_n    (rst_n),
      .enable   (write && write_q == ADDRESS_W'(i)),
      .scan_en  (scan_en),
      .gated_clk(header_clk)
    );

    logic              kind;
    logic [HTAG_W-1:0] tag;

    always_ff @(posedge header_clk) begin
      kind <= in_kind;
      tag <= in_tag;
    end

    assign kind_q[i] = kind;
    assign tag_q[i] = tag;
  end

  // next header
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_valid <= 1'b0;
    end else begin
      header_valid <= !header_pop && unsent_headers_q != '0;
    end
  end

  always_ff @(posedge clk) begin
    header_kind <= kind_q[header_q];
    header_tag <= tag_q[header_q];
  end
  assign line_kind = kind_q[line_q];
  assign line_tag = tag_q[line_q][ATAG_W-1:0];

  // lines
  hc_data_ram u_ram (
    .clk          (clk),
    .write_enable (write),
    .write_address(write_q),
    .write_data   (in_line),
    .read_enable  (count_q != '0),
    .read_address (line_q),
    .read_data    (line_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= '0;
      header_q <= '0;
      line_q <= '0;
      unsent_headers_q <= '0;
      unsent_lines_q <= '0;
      count_q <= '0;
      line_popped_q <= 1'b0;
    end else begin
      if (write) begin
        write_q <= write_q + ADDRESS_W'(1);
      end
      if (header_pop) begin
        header_q <= header_q + ADDRESS_W'(1);
      end
      if (line_pop) begin
        line_q <= line_q + ADDRESS_W'(1);
      end
      unsent_headers_q <= unsent_headers_q + COUNT_W'(write) - COUNT_W'(header_pop);
      unsent_lines_q <= unsent_lines_q + COUNT_W'(header_pop) - COUNT_W'(line_pop);
      count_q <= count_q + COUNT_W'(write) - COUNT_W'(line_pop);
      line_popped_q <= line_pop;
    end
  end

`ifndef SYNTHESIS
  // Registers start random in simulation, the unit's reset synchronizer among them, so the
  // checks wait until reset has been seen low once. Synthesis reads none of this.
  bit reset_seen = 1'b0;
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(header_pop && !header_valid) && !(line_pop && !line_valid))
        else $error("hc_data_queue: pop of an empty place");
    end
  end
`endif

endmodule
