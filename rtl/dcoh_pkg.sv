// Screech-DCOH shared parameters, message codes and field layouts
package dcoh_pkg;

  // sizing
  parameter int TABLE_ENTRIES = 24;
  parameter int SLICES = 4;
  parameter int WAYS = 8;
  parameter int SETS = 256;
  parameter int ENTRIES = TABLE_ENTRIES + 4;
  parameter int ENTRY_W = 6;
  parameter int FILL_LINES = 32;
  parameter int WB_LINES = 32;

  // entry classes inside one slice's table
  parameter int SNOOP_ENTRY0 = TABLE_ENTRIES;
  parameter int VICTIM_ENTRY0 = TABLE_ENTRIES + 2;

  // widths
  parameter int FLIT_W = 544;
  parameter int LINE_W = 512;
  parameter int SLOT_W = 128;
  parameter int ADDR_W = 42;
  parameter int SADDR_W = 40;
  parameter int HTAG_W = 12;
  parameter int ATAG_W = 8;
  parameter int XTAG_W = 10;
  parameter int SF_TAG_W = 32;
  parameter int SF_WORD_W = 34;

  // queue depths; each sender starts with this many credits
  parameter int SLICE_SNP_DEPTH = 4;
  parameter int SLICE_CMP_DEPTH = 8;
  parameter int SLICE_FILL_DEPTH = 2;
  parameter int SLICE_REQ_DEPTH = 8;
  parameter int SLICE_SNPRSP_DEPTH = 4;
  parameter int HC_DREQ_DEPTH = 7;
  parameter int HC_DRSP_DEPTH = 7;
  parameter int HC_DDATA_DEPTH = 2;
  parameter int TOP_ARSP_DEPTH = 2;
  parameter int TOP_ASNP_DEPTH = 2;

  // host-to-device pools in the host channel unit; the host starts with these credits
  parameter int POOL_SNP = 16;
  parameter int POOL_RSP = 16;
  parameter int POOL_DATA = 8;

  // outgoing queues in the host channel unit
  parameter int OUT_REQ_DEPTH = 32;
  parameter int OUT_RSP_DEPTH = 32;
  parameter int OUT_DATA_DEPTH = 64;

  // scan chains per level
  parameter int SLICE_CHAINS = 5;
  parameter int HC_CHAINS = 6;
  parameter int TOP_CHAINS = 6;
  parameter int SCAN_CHAINS = 32;

  // flit header
  parameter logic [1:0] FLIT_IDLE = 2'd0;
  parameter logic [1:0] FLIT_HDR = 2'd1;
  parameter logic [1:0] FLIT_DATA = 2'd2;

  // slot channel
  parameter logic [3:0] SLOT_EMPTY = 4'd0;
  parameter logic [3:0] SLOT_REQ = 4'd1;
  parameter logic [3:0] SLOT_RSP = 4'd2;
  parameter logic [3:0] SLOT_DATA = 4'd3;

  // host to device snoops (also acc_snp_opcode)
  parameter logic [1:0] SNP_DATA = 2'd0;
  parameter logic [1:0] SNP_INV = 2'd1;
  parameter logic [1:0] SNP_CUR = 2'd2;

  // host to device responses
  parameter logic [2:0] GO_I = 3'd0;
  parameter logic [2:0] GO_S = 3'd1;
  parameter logic [2:0] GO_E = 3'd2;
  parameter logic [2:0] GO_M = 3'd3;
  parameter logic [2:0] GO_WRITEPULL = 3'd4;

  // device requests (acc_req_opcode and device-to-host request)
  parameter logic [2:0] REQ_RDSHARED = 3'd0;
  parameter logic [2:0] REQ_RDOWN = 3'd1;
  parameter logic [2:0] REQ_RDOWNNODATA = 3'd2;
  parameter logic [2:0] REQ_CLEANEVICT = 3'd3;
  parameter logic [2:0] REQ_DIRTYEVICT = 3'd4;
  parameter logic [2:0] REQ_XLATEDROP = 3'd5;

  // device-to-host snoop responses
  parameter logic [2:0] RSP_IHITI = 3'd0;
  parameter logic [2:0] RSP_SHITSE = 3'd1;
  parameter logic [2:0] RSP_IHITSE = 3'd2;
  parameter logic [2:0] RSP_IFWDM = 3'd3;
  parameter logic [2:0] RSP_SFWDM = 3'd4;

  // device-to-host data header kind
  parameter logic [3:0] DATA_WRITEBACK = 4'd0;
  parameter logic [3:0] DATA_SNOOP = 4'd1;

  // accelerator responses
  parameter logic [2:0] ARSP_FILL_S = 3'd0;
  parameter logic [2:0] ARSP_FILL_E = 3'd1;
  parameter logic [2:0] ARSP_FILL_M = 3'd2;
  parameter logic [2:0] ARSP_GRANT_E = 3'd3;
  parameter logic [2:0] ARSP_GRANT_M = 3'd4;
  parameter logic [2:0] ARSP_EVICT_DONE = 3'd5;
  parameter logic [2:0] ARSP_XLATE_DONE = 3'd6;

  // accelerator snoop responses
  parameter logic [1:0] ASNPRSP_I = 2'd0;
  parameter logic [1:0] ASNPRSP_S = 2'd1;
  parameter logic [1:0] ASNPRSP_I_FWDM = 2'd2;
  parameter logic [1:0] ASNPRSP_S_FWDM = 2'd3;

  // snoop-filter way state
  parameter logic [1:0] SF_I = 2'd0;
  parameter logic [1:0] SF_S = 2'd1;
  parameter logic [1:0] SF_E = 2'd2;
  parameter logic [1:0] SF_M = 2'd3;

  // slot fields
  parameter int SLOT_TYPE_LSB = 0;
  parameter int SLOT_OP_LSB = 4;
  parameter int SLOT_TAG_LSB = 8;
  parameter int SLOT_ADDR_LSB = 20;

  // flit header fields
  parameter int FLIT_PAYLOAD_LSB = 16;
  parameter int FLIT_CRC_LSB = 528;
  parameter int CREDIT_W = 4;
  parameter int CREDIT0_LSB = 2;
  parameter int CREDIT1_LSB = 6;
  parameter int CREDIT2_LSB = 10;

endpackage
