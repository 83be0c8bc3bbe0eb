// Spoilt top for the reset check: scan_out[0] is tied high instead of low
module dcoh_scan_out_driven
  import dcoh_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic axi_clk,
  input  logic axi_rst_n,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,
  input  logic lnk_rx_valid,
  input  logic [FLIT_W-1:0] lnk_rx_flit,
  output logic lnk_tx_valid,
  input  logic lnk_tx_ready,
  output logic [FLIT_W-1:0] lnk_tx_flit,
  input  logic acc_req_valid,
  output logic acc_req_ready,
  input  logic [2:0] acc_req_opcode,
  input  logic [47:6] acc_req_addr,
  input  logic [ATAG_W-1:0] acc_req_tag,
  input  logic [XTAG_W-1:0] acc_req_xtag,
  input  logic acc_wdata_valid,
  output logic acc_wdata_ready,
  input  logic [ATAG_W:0] acc_wdata_tag,
  input  logic [LINE_W-1:0] acc_wdata_data,
  output logic acc_rsp_valid,
  input  logic acc_rsp_ready,
  output logic [2:0] acc_rsp_opcode,
  output logic [ATAG_W-1:0] acc_rsp_tag,
  output logic [LINE_W-1:0] acc_rsp_data,
  output logic acc_snp_valid,
  input  logic acc_snp_ready,
  output logic [1:0] acc_snp_opcode,
  output logic [47:6] acc_snp_addr,
  output logic [ATAG_W-1:0] acc_snp_tag,
  input  logic acc_snprsp_valid,
  output logic acc_snprsp_ready,
  input  logic [1:0] acc_snprsp_opcode,
  input  logic [ATAG_W-1:0] acc_snprsp_tag,
  input  logic axi_awvalid,
  output logic axi_awready,
  input  logic [15:0] axi_awaddr,
  input  logic axi_wvalid,
  output logic axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0] axi_wstrb,
  output logic axi_bvalid,
  input  logic axi_bready,
  output logic [1:0] axi_bresp,
  input  logic axi_arvalid,
  output logic axi_arready,
  input  logic [15:0] axi_araddr,
  output logic axi_rvalid,
  input  logic axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0] axi_rresp
);

  logic [SCAN_CHAINS-1:0] tied_scan_out;

  dcoh u_dcoh (
    .*,
    .scan_out(tied_scan_out)
  );

  assign scan_out = {tied_scan_out[SCAN_CHAINS-1:1], 1'b1};

endmodule
