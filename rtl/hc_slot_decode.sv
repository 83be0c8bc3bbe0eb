// Header slot decode: channel and opcode select the pool, the fields are fixed
module hc_slot_decode
  import dcoh_pkg::*;
(
  input  logic [SLOT_ADDR_LSB+ADDR_W-1:0] slot,
  output logic                            snoop,
  output logic                            response,
  output logic                            data_header,
  output logic [2:0]                      opcode,
  output logic [HTAG_W-1:0]               tag,
  output logic [ADDR_W-1:0]               addr
);

  logic [3:0] channel;
  logic [3:0] slot_opcode;

  assign channel = slot[SLOT_TYPE_LSB +: 4];
  assign slot_opcode = slot[SLOT_OP_LSB +: 4];

  // message table
  always_comb begin
    snoop = 1'b0;
    response = 1'b0;
    data_header = 1'b0;
    case ({channel, slot_opcode})
      {SLOT_REQ, 2'b00, SNP_DATA}:     snoop = 1'b1;
      {SLOT_REQ, 2'b00, SNP_INV}:      snoop = 1'b1;
      {SLOT_REQ, 2'b00, SNP_CUR}:      snoop = 1'b1;
      {SLOT_RSP, 1'b0, GO_I}:          response = 1'b1;
      {SLOT_RSP, 1'b0, GO_S}:          response = 1'b1;
      {SLOT_RSP, 1'b0, GO_E}:          response = 1'b1;
      {SLOT_RSP, 1'b0, GO_M}:          response = 1'b1;
      {SLOT_RSP, 1'b0, GO_WRITEPULL}:  response = 1'b1;
      {SLOT_DATA, 4'd0}:               data_header = 1'b1;
      default: ;
    endcase
  end

  // fields
  assign opcode = slot_opcode[2:0];
  assign tag = slot[SLOT_TAG_LSB +: HTAG_W];
  assign addr = slot[SLOT_ADDR_LSB +: ADDR_W];

endmodule
