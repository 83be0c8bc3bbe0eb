// Coherence slice internal codes: transient states, table messages and way choices
package slice_pkg;

  // transient state of a table entry
  parameter logic [3:0] T_FREE = 4'd0;
  parameter logic [3:0] T_RD_VIC = 4'd1;
  parameter logic [3:0] T_RD_GO = 4'd2;
  parameter logic [3:0] T_RD_DATA = 4'd3;
  parameter logic [3:0] T_RD_FILL = 4'd4;
  parameter logic [3:0] T_RD_RSP = 4'd5;
  parameter logic [3:0] T_CE_GO = 4'd6;
  parameter logic [3:0] T_DE_PULL = 4'd7;
  parameter logic [3:0] T_DE_SENT = 4'd8;
  parameter logic [3:0] T_EV_RSP = 4'd9;
  parameter logic [3:0] T_SNP_ACC = 4'd10;
  parameter logic [3:0] T_SNP_PARK = 4'd11;
  parameter logic [3:0] T_VIC_SNP = 4'd12;
  parameter logic [3:0] T_VIC_PULL = 4'd13;
  parameter logic [3:0] T_VIC_SENT = 4'd14;

  // message classes; the low bits carry the opcode of the queue it came from
  parameter logic [1:0] MC_REQ = 2'b00;
  parameter logic [2:0] MC_SNP = 3'b010;
  parameter logic [1:0] MC_GO = 2'b10;
  parameter logic [2:0] MC_ACC_RSP = 3'b110;
  parameter logic [4:0] M_FILL = 5'b11100;
  parameter logic [4:0] M_DSENT = 5'b11101;

  // messages
  parameter logic [4:0] M_RD_SHARED = 5'b00000;
  parameter logic [4:0] M_RD_OWN = 5'b00001;
  parameter logic [4:0] M_RD_OWN_NODATA = 5'b00010;
  parameter logic [4:0] M_CLEAN_EVICT = 5'b00011;
  parameter logic [4:0] M_DIRTY_EVICT = 5'b00100;
  parameter logic [4:0] M_XLATE_DROP = 5'b00101;
  parameter logic [4:0] M_SNP_DATA = 5'b01000;
  parameter logic [4:0] M_SNP_INV = 5'b01001;
  parameter logic [4:0] M_SNP_CUR = 5'b01010;
  parameter logic [4:0] M_GO_I = 5'b10000;
  parameter logic [4:0] M_GO_S = 5'b10001;
  parameter logic [4:0] M_GO_E = 5'b10010;
  parameter logic [4:0] M_GO_M = 5'b10011;
  parameter logic [4:0] M_GO_WRITEPULL = 5'b10100;
  parameter logic [4:0] M_ACC_I = 5'b11000;
  parameter logic [4:0] M_ACC_S = 5'b11001;
  parameter logic [4:0] M_ACC_I_FWDM = 5'b11010;
  parameter logic [4:0] M_ACC_S_FWDM = 5'b11011;

  // entries on the request's line
  parameter logic [1:0] LINE_CLEAR = 2'd0;
  parameter logic [1:0] LINE_LIVE = 2'd1;
  parameter logic [1:0] LINE_BLOCKED = 2'd2;

  // ways left in the set for a read that misses
  parameter logic [1:0] ROOM_FREE = 2'd0;
  parameter logic [1:0] ROOM_VICTIM = 2'd1;
  parameter logic [1:0] ROOM_NONE = 2'd2;

  // way that the entry records
  parameter logic [1:0] WAY_HIT = 2'd0;
  parameter logic [1:0] WAY_FREE = 2'd1;
  parameter logic [1:0] WAY_VICTIM = 2'd2;

  // S0 sources, in S0 priority order
  parameter logic [2:0] SRC_GO = 3'd0;
  parameter logic [2:0] SRC_ACC_RSP = 3'd1;
  parameter logic [2:0] SRC_FILL = 3'd2;
  parameter logic [2:0] SRC_DSENT = 3'd3;
  parameter logic [2:0] SRC_REPLAY = 3'd4;
  parameter logic [2:0] SRC_SNOOP = 3'd5;
  parameter logic [2:0] SRC_REQ = 3'd6;

  // entries that park host snoops on their line
  function automatic logic blocks_snoops(input logic [3:0] state);
    return (state == T_RD_FILL) || (state == T_RD_RSP) || (state == T_DE_PULL) || (state == T_DE_SENT)
        || (state == T_SNP_ACC) || (state == T_VIC_SNP) || (state == T_VIC_PULL) || (state == T_VIC_SENT);
  endfunction

  // entries whose way no other read or victim may take
  function automatic logic holds_way(input logic [3:0] state);
    return (state == T_RD_VIC) || (state == T_RD_GO) || (state == T_RD_DATA) || (state == T_RD_FILL)
        || (state == T_RD_RSP) || (state == T_SNP_ACC);
  endfunction

endpackage
