// AXI4-Lite slave in the axi_clk domain, with ID, CONFIG and STATUS
// One write and one read are handled at a time, each in three steps: the address (and data) are held, the access is
// issued, and the response is raised. A main-domain access is issued as a request that stays high for the one
// axi_clk cycle of the issue step, and its read data is ready at the end of that step. A main-domain access that
// finds the main domain in reset at its issue step is not issued and ends SLVERR.
module top_axi_slave
  import dcoh_pkg::*;
(
  input  logic axi_clk,
  input  logic axi_rst_n,
  input  logic scan_en,

  input  logic axi_awvalid,
  output logic axi_awready,
  input  logic [15:0] axi_awaddr,
  input  logic axi_wvalid,
  output logic axi_wready,
  // Strobes other than 4'hF are taken as 4'hF, and no register has more than five writable bits.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] axi_wdata,
  input  logic [3:0] axi_wstrb,
  // verilator lint_on UNUSEDSIGNAL
  output logic axi_bvalid,
  input  logic axi_bready,
  output logic [1:0] axi_bresp,
  input  logic axi_arvalid,
  output logic axi_arready,
  input  logic [15:0] axi_araddr,
  output logic axi_rvalid,
  input  logic axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0] axi_rresp,

  // main domain
  input  logic main_reset,
  input  logic main_init_busy,
  output logic write_request,
  output logic [8:2] write_address,
  output logic [4:0] write_data,
  output logic read_request,
  output logic [8:2] read_address,
  input  logic [31:0] read_data
);

  localparam logic [31:0] ID_VALUE = 32'h4443_4F48;
  localparam logic [31:0] CONFIG_VALUE = {16'd0, 4'(WAYS), 4'(SLICES), 8'(TABLE_ENTRIES)};
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  function automatic logic is_local(input logic [15:0] address);
    return address == 16'h0000 || address == 16'h0004 || address == 16'h0008;
  endfunction

  function automatic logic is_main(input logic [15:0] address);
    return address == 16'h0010
        || (address[15:6] == 10'h001 && address[1:0] == 2'b00)
        || (address[15:7] == 9'h002 && address[1:0] == 2'b00);
  endfunction

  function automatic logic [1:0] response(input logic [15:0] address, input logic in_reset);
    if (is_local(address)) begin
      return RESP_OKAY;
    end else if (is_main(address)) begin
      return in_reset ? RESP_SLVERR : RESP_OKAY;
    end
    return RESP_DECERR;
  endfunction

  // write channel
  logic address_take;
  logic data_take;
  logic address_have;
  logic data_have;
  logic write_start;
  logic write_issue;
  logic write_done;
  logic [15:0] awaddr_held;
  logic address_held;
  logic data_held;
  logic address_clk;
  logic data_clk;
  logic write_start_clk;

  assign address_take = axi_awvalid & axi_awready;
  assign data_take = axi_wvalid & axi_wready;
  assign address_have = address_held | address_take;
  assign data_have = data_held | data_take;
  assign write_start = address_held & data_held & ~write_issue & ~axi_bvalid;
  assign write_done = axi_bvalid & axi_bready;

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      address_held <= 1'b0;
      data_held <= 1'b0;
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      write_issue <= 1'b0;
      write_request <= 1'b0;
      axi_bvalid <= 1'b0;
    end else begin
      address_held <= address_have & ~write_done;
      data_held <= data_have & ~write_done;
      axi_awready <= ~(address_have & ~write_done);
      axi_wready <= ~(data_have & ~write_done);
      write_issue <= write_start;
      write_request <= write_start && is_main(awaddr_held) && !main_reset;
      axi_bvalid <= write_issue | (axi_bvalid & ~axi_bready);
    end
  end

  dcoh_clock_gate u_address_gate (
    .clk      (axi_clk),
    .rst_n    (axi_rst_n),
    .enable   (address_take),
    .scan_en  (scan_en),
    .gated_clk(address_clk)
  );

  always_ff @(posedge address_clk) begin
    awaddr_held <= axi_awaddr;
  end

  assign write_address = awaddr_held[8:2];

  dcoh_clock_gate u_data_gate (
    .clk      (axi_clk),
    .rst_n    (axi_rst_n),
    .enable   (data_take),
    .scan_en  (scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    write_data <= axi_wdata[4:0];
  end

  dcoh_clock_gate u_write_start_gate (
    .clk      (axi_clk),
    .rst_n    (axi_rst_n),
    .enable   (write_start),
    .scan_en  (scan_en),
    .gated_clk(write_start_clk)
  );

  always_ff @(posedge write_start_clk) begin
    axi_bresp <= response(awaddr_held, main_reset);
  end

  // read channel
  logic read_take;
  logic read_have;
  logic read_start;
  logic read_issue;
  logic read_done;
  logic read_held;
  logic read_from_main;
  logic [15:0] araddr_held;
  logic [31:0] local_value;
  logic read_address_clk;
  logic read_start_clk;
  logic read_issue_clk;

  assign read_take = axi_arvalid & axi_arready;
  assign read_have = read_held | read_take;
  assign read_start = read_held & ~read_issue & ~axi_rvalid;
  assign read_done = axi_rvalid & axi_rready;

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      read_held <= 1'b0;
      axi_arready <= 1'b0;
      read_issue <= 1'b0;
      read_request <= 1'b0;
      axi_rvalid <= 1'b0;
    end else begin
      read_held <= read_have & ~read_done;
      axi_arready <= ~(read_have & ~read_done);
      read_issue <= read_start;
      read_request <= read_start && is_main(araddr_held) && !main_reset;
      axi_rvalid <= read_issue | (axi_rvalid & ~axi_rready);
    end
  end

  dcoh_clock_gate u_read_address_gate (
    .clk      (axi_clk),
    .rst_n    (axi_rst_n),
    .enable   (read_take),
    .scan_en  (scan_en),
    .gated_clk(read_address_clk)
  );

  always_ff @(posedge read_address_clk) begin
    araddr_held <= axi_araddr;
  end

  assign read_address = araddr_held[8:2];

  dcoh_clock_gate u_read_start_gate (
    .clk      (axi_clk),
    .rst_n    (axi_rst_n),
    .enable   (read_start),
    .scan_en  (scan_en),
    .gated_clk(read_start_clk)
  );

  always_ff @(posedge read_start_clk) begin
    axi_rresp <= response(araddr_held, main_reset);
    read_from_main <= is_main(araddr_held) && !main_reset;
  end

  // ID, CONFIG and STATUS; anything else that is not answered by the main domain reads 0
  always_comb begin
    case (araddr_held)
      16'h0000: local_value = ID_VALUE;
      16'h0004: local_value = CONFIG_VALUE;
      16'h0008: local_value = {30'd0, main_init_busy, main_reset};
      default:  local_value = '0;
    endcase
  end

  dcoh_clock_gate u_read_issue_gate (
    .clk      (axi_clk),
    .rst_n    (axi_rst_n),
    .enable   (read_issue),
    .scan_en  (scan_en),
    .gated_clk(read_issue_clk)
  );

  always_ff @(posedge read_issue_clk) begin
    axi_rdata <= read_from_main ? read_data : local_value;
  end

endmodule
