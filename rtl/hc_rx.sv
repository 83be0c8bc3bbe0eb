// Receive flit register and slot decode
module hc_rx
  import dcoh_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic                       lnk_rx_valid,
  input  logic [FLIT_CRC_LSB-1:0]    lnk_rx_flit,

  // decoded slots of a header flit
  output logic [3:0]                 slot_snoop,
  output logic [3:0]                 slot_response,
  output logic [3:0]                 slot_data_header,
  output logic [3:0][2:0]            slot_opcode,
  output logic [3:0][HTAG_W-1:0]     slot_tag,
  output logic [3:0][ADDR_W-1:0]     slot_addr,

  // line of a data flit
  output logic                       data_flit,
  output logic [LINE_W-1:0]          line,

  // credits returned by the host for the device channels
  output logic [CREDIT_W-1:0]        request_credits,
  output logic [CREDIT_W-1:0]        response_credits,
  output logic [CREDIT_W-1:0]        data_credits,

  output logic                       ev_rx_flit,
  output logic                       ev_rx_snoop,
  output logic                       ev_rx_go,
  output logic                       ev_rx_data
);

  localparam int DECODED_W = SLOT_ADDR_LSB + ADDR_W;

  // flit register
  logic                     valid_q;
  logic [1:0]               kind_q;
  logic [3*CREDIT_W-1:0]    credits_q;
  logic [LINE_W-1:0]        payload_q;
  logic                     flit_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= lnk_rx_valid;
    end
  end

  dcoh_clock_gate u_flit_gate (
    .clk      (clk),
    .rst_n    (rst_n),
    .enable   (lnk_rx_valid),
    .scan_en  (scan_en),
    .gated_clk(flit_clk)
  );

  always_ff @(posedge flit_clk) begin
    kind_q <= lnk_rx_flit[1:0];
    credits_q <= lnk_rx_flit[CREDIT0_LSB +: 3*CREDIT_W];
    payload_q <= lnk_rx_flit[FLIT_PAYLOAD_LSB +: LINE_W];
  end

  // Bits 15:14 are reserved and the CRC field is checked by the link layer.
  logic unused_reserved;
  assign unused_reserved = ^lnk_rx_flit[FLIT_PAYLOAD_LSB-1:CREDIT2_LSB+CREDIT_W];

  // slot decode
  logic header_flit;

  assign header_flit = valid_q & (kind_q == FLIT_HDR);

  for (genvar s = 0; s < 4; s++) begin : g_slot
    logic snoop;
    logic response;
    logic data_header;

    hc_slot_decode u_decode (
      .slot       (payload_q[s*SLOT_W +: DECODED_W]),
      .snoop      (snoop),
      .response   (response),
      .data_header(data_header),
      .opcode     (slot_opcode[s]),
      .tag        (slot_tag[s]),
      .addr       (slot_addr[s])
    );

    assign slot_snoop[s] = header_flit & snoop;
    assign slot_response[s] = header_flit & response;
    assign slot_data_header[s] = header_flit & data_header;

    // Reserved slot bits are not checked.
    logic unused_slot;
    assign unused_slot = ^payload_q[s*SLOT_W+DECODED_W +: SLOT_W-DECODED_W];
  end

  assign data_flit = valid_q & (kind_q == FLIT_DATA);
  assign line = payload_q;

  // Credit fields count in every flit, a dropped kind 3 flit too.
  assign request_credits = valid_q ? credits_q[0 +: CREDIT_W] : '0;
  assign response_credits = valid_q ? credits_q[CREDIT_W +: CREDIT_W] : '0;
  assign data_credits = valid_q ? credits_q[2*CREDIT_W +: CREDIT_W] : '0;

  // events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_rx_flit <= 1'b0;
      ev_rx_snoop <= 1'b0;
      ev_rx_go <= 1'b0;
      ev_rx_data <= 1'b0;
    end else begin
      ev_rx_flit <= valid_q;
      ev_rx_snoop <= |slot_snoop;
      ev_rx_go <= |slot_response;
      ev_rx_data <= data_flit;
    end
  end

endmodule
