// Screech-DCOH top level: partitions, accelerator-side steering, south-pair crossing, registers and clock roots
module dcoh
  import dcoh_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic axi_clk,
  input  logic axi_rst_n,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic scan_en,
  // The top's own chains are stitched by the flow, so their inputs are open in the RTL.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SCAN_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SCAN_CHAINS-1:0] scan_out,

  // link
  input  logic lnk_rx_valid,
  input  logic [FLIT_W-1:0] lnk_rx_flit,
  output logic lnk_tx_valid,
  input  logic lnk_tx_ready,
  output logic [FLIT_W-1:0] lnk_tx_flit,

  // accelerator request
  input  logic acc_req_valid,
  output logic acc_req_ready,
  input  logic [2:0] acc_req_opcode,
  input  logic [47:6] acc_req_addr,
  input  logic [ATAG_W-1:0] acc_req_tag,
  input  logic [XTAG_W-1:0] acc_req_xtag,

  // accelerator write data
  input  logic acc_wdata_valid,
  output logic acc_wdata_ready,
  input  logic [ATAG_W:0] acc_wdata_tag,
  input  logic [LINE_W-1:0] acc_wdata_data,

  // accelerator response
  output logic acc_rsp_valid,
  input  logic acc_rsp_ready,
  output logic [2:0] acc_rsp_opcode,
  output logic [ATAG_W-1:0] acc_rsp_tag,
  output logic [LINE_W-1:0] acc_rsp_data,

  // accelerator snoop
  output logic acc_snp_valid,
  input  logic acc_snp_ready,
  output logic [1:0] acc_snp_opcode,
  output logic [47:6] acc_snp_addr,
  output logic [ATAG_W-1:0] acc_snp_tag,

  // accelerator snoop response
  input  logic acc_snprsp_valid,
  output logic acc_snprsp_ready,
  input  logic [1:0] acc_snprsp_opcode,
  input  logic [ATAG_W-1:0] acc_snprsp_tag,

  // AXI4-Lite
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

  // clock roots
  logic main_clk;
  logic register_clk;

  // resets and filter clear
  logic [SLICES-1:0] slice_rst_n;
  logic host_channel_rst_n;
  logic north_rst_n;
  logic east_rst_n;
  logic west_rst_n;
  logic host_channel_port_rst_n;
  logic east_port_rst_n;
  logic running;
  logic filter_busy;
  logic status_reset;
  logic status_init_busy;

  // slices, accelerator side
  logic [SLICES-1:0] areq_valid;
  logic [2:0] areq_opcode;
  logic [SADDR_W-1:0] areq_addr;
  logic [ATAG_W-1:0] areq_tag;
  logic [XTAG_W-1:0] areq_xtag;
  logic [SLICES-1:0] areq_credit;
  logic [SLICES-1:0] awdata_valid;
  logic awdata_kind;
  logic [ATAG_W-1:0] awdata_tag;
  logic [LINE_W-1:0] awdata_data;
  logic [SLICES-1:0] wb_credit;
  logic [SLICES-1:0] asnprsp_valid;
  logic [1:0] asnprsp_opcode;
  logic [ENTRY_W-1:0] asnprsp_entry;
  logic [SLICES-1:0] asnprsp_credit;
  logic [SLICES-1:0] arsp_valid;
  logic [SLICES-1:0][2:0] arsp_opcode;
  logic [SLICES-1:0][ATAG_W-1:0] arsp_tag;
  logic [SLICES-1:0][LINE_W-1:0] arsp_data;
  logic [SLICES-1:0] arsp_credit;
  logic [SLICES-1:0] asnp_valid;
  logic [SLICES-1:0][1:0] asnp_opcode;
  logic [SLICES-1:0][SADDR_W-1:0] asnp_addr;
  logic [SLICES-1:0][ENTRY_W-1:0] asnp_entry;
  logic [SLICES-1:0] asnp_credit;
  logic [SLICES-1:0] xdrop_done;

  // slices, status and events
  logic [SLICES-1:0] init_busy;
  logic [SLICES-1:0] ev_snoop_hit;
  logic [SLICES-1:0] ev_snoop_miss;
  logic [SLICES-1:0] ev_victim;
  logic [SLICES-1:0] ev_wait;

  // host channel unit, slice 0 and slice 1 groups
  logic s0_hsnp_valid;
  logic [1:0] s0_hsnp_opcode;
  logic [HTAG_W-1:0] s0_hsnp_htag;
  logic [SADDR_W-1:0] s0_hsnp_addr;
  logic s0_hsnp_credit;
  logic s0_hrsp_valid;
  logic [2:0] s0_hrsp_opcode;
  logic [ENTRY_W-1:0] s0_hrsp_entry;
  logic s0_hrsp_credit;
  logic s0_hdata_valid;
  logic [ENTRY_W-1:0] s0_hdata_entry;
  logic [LINE_W-1:0] s0_hdata_data;
  logic s0_hdata_credit;
  logic s0_dreq_valid;
  logic [2:0] s0_dreq_opcode;
  logic [ENTRY_W-1:0] s0_dreq_entry;
  logic [SADDR_W-1:0] s0_dreq_addr;
  logic s0_dreq_credit;
  logic s0_drsp_valid;
  logic [2:0] s0_drsp_opcode;
  logic [HTAG_W-1:0] s0_drsp_htag;
  logic s0_drsp_credit;
  logic s0_ddata_valid;
  logic s0_ddata_kind;
  logic [HTAG_W-1:0] s0_ddata_tag;
  logic [LINE_W-1:0] s0_ddata_data;
  logic s0_ddata_credit;
  logic s0_dsent_valid;
  logic [ENTRY_W-1:0] s0_dsent_entry;

  logic s1_hsnp_valid;
  logic [1:0] s1_hsnp_opcode;
  logic [HTAG_W-1:0] s1_hsnp_htag;
  logic [SADDR_W-1:0] s1_hsnp_addr;
  logic s1_hsnp_credit;
  logic s1_hrsp_valid;
  logic [2:0] s1_hrsp_opcode;
  logic [ENTRY_W-1:0] s1_hrsp_entry;
  logic s1_hrsp_credit;
  logic s1_hdata_valid;
  logic [ENTRY_W-1:0] s1_hdata_entry;
  logic [LINE_W-1:0] s1_hdata_data;
  logic s1_hdata_credit;
  logic s1_dreq_valid;
  logic [2:0] s1_dreq_opcode;
  logic [ENTRY_W-1:0] s1_dreq_entry;
  logic [SADDR_W-1:0] s1_dreq_addr;
  logic s1_dreq_credit;
  logic s1_drsp_valid;
  logic [2:0] s1_drsp_opcode;
  logic [HTAG_W-1:0] s1_drsp_htag;
  logic s1_drsp_credit;
  logic s1_ddata_valid;
  logic s1_ddata_kind;
  logic [HTAG_W-1:0] s1_ddata_tag;
  logic [LINE_W-1:0] s1_ddata_data;
  logic s1_ddata_credit;
  logic s1_dsent_valid;
  logic [ENTRY_W-1:0] s1_dsent_entry;

  // host channel unit, south-pair group
  logic sp_hsnp_valid;
  logic sp_hsnp_slice;
  logic [1:0] sp_hsnp_opcode;
  logic [HTAG_W-1:0] sp_hsnp_htag;
  logic [SADDR_W-1:0] sp_hsnp_addr;
  logic [1:0] sp_hsnp_credit;
  logic sp_hrsp_valid;
  logic sp_hrsp_slice;
  logic [2:0] sp_hrsp_opcode;
  logic [ENTRY_W-1:0] sp_hrsp_entry;
  logic [1:0] sp_hrsp_credit;
  logic sp_hdata_valid;
  logic sp_hdata_slice;
  logic [ENTRY_W-1:0] sp_hdata_entry;
  logic [LINE_W-1:0] sp_hdata_data;
  logic [1:0] sp_hdata_credit;
  logic sp_dsent_valid;
  logic sp_dsent_slice;
  logic [ENTRY_W-1:0] sp_dsent_entry;
  logic sp_dreq_valid;
  logic sp_dreq_slice;
  logic [2:0] sp_dreq_opcode;
  logic [ENTRY_W-1:0] sp_dreq_entry;
  logic [SADDR_W-1:0] sp_dreq_addr;
  logic sp_dreq_credit;
  logic sp_drsp_valid;
  logic sp_drsp_slice;
  logic [2:0] sp_drsp_opcode;
  logic [HTAG_W-1:0] sp_drsp_htag;
  logic sp_drsp_credit;
  logic sp_ddata_valid;
  logic sp_ddata_slice;
  logic sp_ddata_kind;
  logic [HTAG_W-1:0] sp_ddata_tag;
  logic [LINE_W-1:0] sp_ddata_data;
  logic sp_ddata_credit;

  // host channel unit, events
  logic ev_rx_flit;
  logic ev_rx_snoop;
  logic ev_rx_go;
  logic ev_rx_data;
  logic ev_tx_flit;
  logic ev_tx_data;

  // slices 2 and 3, host side
  logic [1:0] south_hsnp_valid;
  logic [1:0] south_hsnp_opcode;
  logic [HTAG_W-1:0] south_hsnp_htag;
  logic [SADDR_W-1:0] south_hsnp_addr;
  logic [1:0] south_hsnp_credit;
  logic [1:0] south_hrsp_valid;
  logic [2:0] south_hrsp_opcode;
  logic [ENTRY_W-1:0] south_hrsp_entry;
  logic [1:0] south_hrsp_credit;
  logic [1:0] south_hdata_valid;
  logic [ENTRY_W-1:0] south_hdata_entry;
  logic [LINE_W-1:0] south_hdata_data;
  logic [1:0] south_hdata_credit;
  logic [1:0] south_dsent_valid;
  logic [ENTRY_W-1:0] south_dsent_entry;
  logic [1:0] south_dreq_valid;
  logic [1:0][2:0] south_dreq_opcode;
  logic [1:0][ENTRY_W-1:0] south_dreq_entry;
  logic [1:0][SADDR_W-1:0] south_dreq_addr;
  logic [1:0] south_dreq_credit;
  logic [1:0] south_drsp_valid;
  logic [1:0][2:0] south_drsp_opcode;
  logic [1:0][HTAG_W-1:0] south_drsp_htag;
  logic [1:0] south_drsp_credit;
  logic [1:0] south_ddata_valid;
  logic [1:0] south_ddata_kind;
  logic [1:0][HTAG_W-1:0] south_ddata_tag;
  logic [1:0][LINE_W-1:0] south_ddata_data;
  logic [1:0] south_ddata_credit;

  // top units
  logic xlate_done;
  logic [ATAG_W-1:0] xlate_tag;
  logic xlate_sent;
  logic evict_write;
  logic [ATAG_W-1:0] evict_tag;
  logic [1:0] evict_slice;
  logic request_accepted;
  logic [2:0] request_opcode;
  logic snoop_sent;
  logic [31:0] events;
  logic register_write;
  logic [8:2] register_write_address;
  logic [4:0] register_write_data;
  logic register_read;
  logic [8:2] register_read_address;
  logic [31:0] register_read_data;

  // clock roots
  dcoh_clock_mux u_clk_mux (
    .clk_in   (clk),
    .scan_clk (scan_clk),
    .scan_mode(scan_mode),
    .clk_out  (main_clk)
  );

  dcoh_clock_mux u_axi_clk_mux (
    .clk_in   (axi_clk),
    .scan_clk (scan_clk),
    .scan_mode(scan_mode),
    .clk_out  (register_clk)
  );

  assign scan_out[SCAN_CHAINS-1 -: TOP_CHAINS] = '0;

  // reset and filter clear
  top_reset u_reset (
    .clk                    (main_clk),
    .rst_n                  (rst_n),
    .init_busy              (init_busy),
    .slice_rst_n            (slice_rst_n),
    .host_channel_rst_n     (host_channel_rst_n),
    .north_rst_n            (north_rst_n),
    .east_rst_n             (east_rst_n),
    .west_rst_n             (west_rst_n),
    .host_channel_port_rst_n(host_channel_port_rst_n),
    .east_port_rst_n        (east_port_rst_n),
    .running                (running),
    .filter_busy            (filter_busy),
    .status_reset           (status_reset),
    .status_init_busy       (status_init_busy)
  );

  // partitions
  host_channel u_host_channel (
    .clk            (main_clk),
    .rst_n          (host_channel_rst_n),
    .port_rst_n     (host_channel_port_rst_n),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[SLICES*SLICE_CHAINS +: HC_CHAINS]),
    .scan_out       (scan_out[SLICES*SLICE_CHAINS +: HC_CHAINS]),
    .lnk_rx_valid   (lnk_rx_valid),
    .lnk_rx_flit    (lnk_rx_flit),
    .lnk_tx_valid   (lnk_tx_valid),
    .lnk_tx_ready   (lnk_tx_ready),
    .lnk_tx_flit    (lnk_tx_flit),
    .filter_busy    (filter_busy),
    .s0_hsnp_valid  (s0_hsnp_valid),
    .s0_hsnp_opcode (s0_hsnp_opcode),
    .s0_hsnp_htag   (s0_hsnp_htag),
    .s0_hsnp_addr   (s0_hsnp_addr),
    .s0_hsnp_credit (s0_hsnp_credit),
    .s0_hrsp_valid  (s0_hrsp_valid),
    .s0_hrsp_opcode (s0_hrsp_opcode),
    .s0_hrsp_entry  (s0_hrsp_entry),
    .s0_hrsp_credit (s0_hrsp_credit),
    .s0_hdata_valid (s0_hdata_valid),
    .s0_hdata_entry (s0_hdata_entry),
    .s0_hdata_data  (s0_hdata_data),
    .s0_hdata_credit(s0_hdata_credit),
    .s0_dreq_valid  (s0_dreq_valid),
    .s0_dreq_opcode (s0_dreq_opcode),
    .s0_dreq_entry  (s0_dreq_entry),
    .s0_dreq_addr   (s0_dreq_addr),
    .s0_dreq_credit (s0_dreq_credit),
    .s0_drsp_valid  (s0_drsp_valid),
    .s0_drsp_opcode (s0_drsp_opcode),
    .s0_drsp_htag   (s0_drsp_htag),
    .s0_drsp_credit (s0_drsp_credit),
    .s0_ddata_valid (s0_ddata_valid),
    .s0_ddata_kind  (s0_ddata_kind),
    .s0_ddata_tag   (s0_ddata_tag),
    .s0_ddata_data  (s0_ddata_data),
    .s0_ddata_credit(s0_ddata_credit),
    .s0_dsent_valid (s0_dsent_valid),
    .s0_dsent_entry (s0_dsent_entry),
    .s1_hsnp_valid  (s1_hsnp_valid),
    .s1_hsnp_opcode (s1_hsnp_opcode),
    .s1_hsnp_htag   (s1_hsnp_htag),
    .s1_hsnp_addr   (s1_hsnp_addr),
    .s1_hsnp_credit (s1_hsnp_credit),
    .s1_hrsp_valid  (s1_hrsp_valid),
    .s1_hrsp_opcode (s1_hrsp_opcode),
    .s1_hrsp_entry  (s1_hrsp_entry),
    .s1_hrsp_credit (s1_hrsp_credit),
    .s1_hdata_valid (s1_hdata_valid),
    .s1_hdata_entry (s1_hdata_entry),
    .s1_hdata_data  (s1_hdata_data),
    .s1_hdata_credit(s1_hdata_credit),
    .s1_dreq_valid  (s1_dreq_valid),
    .s1_dreq_opcode (s1_dreq_opcode),
    .s1_dreq_entry  (s1_dreq_entry),
    .s1_dreq_addr   (s1_dreq_addr),
    .s1_dreq_credit (s1_dreq_credit),
    .s1_drsp_valid  (s1_drsp_valid),
    .s1_drsp_opcode (s1_drsp_opcode),
    .s1_drsp_htag   (s1_drsp_htag),
    .s1_drsp_credit (s1_drsp_credit),
    .s1_ddata_valid (s1_ddata_valid),
    .s1_ddata_kind  (s1_ddata_kind),
    .s1_ddata_tag   (s1_ddata_tag),
    .s1_ddata_data  (s1_ddata_data),
    .s1_ddata_credit(s1_ddata_credit),
    .s1_dsent_valid (s1_dsent_valid),
    .s1_dsent_entry (s1_dsent_entry),
    .sp_hsnp_valid  (sp_hsnp_valid),
    .sp_hsnp_slice  (sp_hsnp_slice),
    .sp_hsnp_opcode (sp_hsnp_opcode),
    .sp_hsnp_htag   (sp_hsnp_htag),
    .sp_hsnp_addr   (sp_hsnp_addr),
    .sp_hsnp_credit (sp_hsnp_credit),
    .sp_hrsp_valid  (sp_hrsp_valid),
    .sp_hrsp_slice  (sp_hrsp_slice),
    .sp_hrsp_opcode (sp_hrsp_opcode),
    .sp_hrsp_entry  (sp_hrsp_entry),
    .sp_hrsp_credit (sp_hrsp_credit),
    .sp_hdata_valid (sp_hdata_valid),
    .sp_hdata_slice (sp_hdata_slice),
    .sp_hdata_entry (sp_hdata_entry),
    .sp_hdata_data  (sp_hdata_data),
    .sp_hdata_credit(sp_hdata_credit),
    .sp_dsent_valid (sp_dsent_valid),
    .sp_dsent_slice (sp_dsent_slice),
    .sp_dsent_entry (sp_dsent_entry),
    .sp_dreq_valid  (sp_dreq_valid),
    .sp_dreq_slice  (sp_dreq_slice),
    .sp_dreq_opcode (sp_dreq_opcode),
    .sp_dreq_entry  (sp_dreq_entry),
    .sp_dreq_addr   (sp_dreq_addr),
    .sp_dreq_credit (sp_dreq_credit),
    .sp_drsp_valid  (sp_drsp_valid),
    .sp_drsp_slice  (sp_drsp_slice),
    .sp_drsp_opcode (sp_drsp_opcode),
    .sp_drsp_htag   (sp_drsp_htag),
    .sp_drsp_credit (sp_drsp_credit),
    .sp_ddata_valid (sp_ddata_valid),
    .sp_ddata_slice (sp_ddata_slice),
    .sp_ddata_kind  (sp_ddata_kind),
    .sp_ddata_tag   (sp_ddata_tag),
    .sp_ddata_data  (sp_ddata_data),
    .sp_ddata_credit(sp_ddata_credit),
    .ev_rx_flit     (ev_rx_flit),
    .ev_rx_snoop    (ev_rx_snoop),
    .ev_rx_go       (ev_rx_go),
    .ev_rx_data     (ev_rx_data),
    .ev_tx_flit     (ev_tx_flit),
    .ev_tx_data     (ev_tx_data)
  );

  coherence_slice u_slice0 (
    .clk           (main_clk),
    .rst_n         (slice_rst_n[0]),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[0*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out      (scan_out[0*SLICE_CHAINS +: SLICE_CHAINS]),
    .hsnp_valid    (s0_hsnp_valid),
    .hsnp_opcode   (s0_hsnp_opcode),
    .hsnp_htag     (s0_hsnp_htag),
    .hsnp_addr     (s0_hsnp_addr),
    .hsnp_credit   (s0_hsnp_credit),
    .hrsp_valid    (s0_hrsp_valid),
    .hrsp_opcode   (s0_hrsp_opcode),
    .hrsp_entry    (s0_hrsp_entry),
    .hrsp_credit   (s0_hrsp_credit),
    .hdata_valid   (s0_hdata_valid),
    .hdata_entry   (s0_hdata_entry),
    .hdata_data    (s0_hdata_data),
    .hdata_credit  (s0_hdata_credit),
    .dreq_valid    (s0_dreq_valid),
    .dreq_opcode   (s0_dreq_opcode),
    .dreq_entry    (s0_dreq_entry),
    .dreq_addr     (s0_dreq_addr),
    .dreq_credit   (s0_dreq_credit),
    .drsp_valid    (s0_drsp_valid),
    .drsp_opcode   (s0_drsp_opcode),
    .drsp_htag     (s0_drsp_htag),
    .drsp_credit   (s0_drsp_credit),
    .ddata_valid   (s0_ddata_valid),
    .ddata_kind    (s0_ddata_kind),
    .ddata_tag     (s0_ddata_tag),
    .ddata_data    (s0_ddata_data),
    .ddata_credit  (s0_ddata_credit),
    .dsent_valid   (s0_dsent_valid),
    .dsent_entry   (s0_dsent_entry),
    .areq_valid    (areq_valid[0]),
    .areq_opcode   (areq_opcode),
    .areq_addr     (areq_addr),
    .areq_tag      (areq_tag),
    .areq_xtag     (areq_xtag),
    .areq_credit   (areq_credit[0]),
    .awdata_valid  (awdata_valid[0]),
    .awdata_kind   (awdata_kind),
    .awdata_tag    (awdata_tag),
    .awdata_data   (awdata_data),
    .wb_credit     (wb_credit[0]),
    .asnprsp_valid (asnprsp_valid[0]),
    .asnprsp_opcode(asnprsp_opcode),
    .asnprsp_entry (asnprsp_entry),
    .asnprsp_credit(asnprsp_credit[0]),
    .arsp_valid    (arsp_valid[0]),
    .arsp_opcode   (arsp_opcode[0]),
    .arsp_tag      (arsp_tag[0]),
    .arsp_data     (arsp_data[0]),
    .arsp_credit   (arsp_credit[0]),
    .asnp_valid    (asnp_valid[0]),
    .asnp_opcode   (asnp_opcode[0]),
    .asnp_addr     (asnp_addr[0]),
    .asnp_entry    (asnp_entry[0]),
    .asnp_credit   (asnp_credit[0]),
    .xdrop_done    (xdrop_done[0]),
    .init_busy     (init_busy[0]),
    .ev_snoop_hit  (ev_snoop_hit[0]),
    .ev_snoop_miss (ev_snoop_miss[0]),
    .ev_victim     (ev_victim[0]),
    .ev_wait       (ev_wait[0])
  );

  coherence_slice u_slice1 (
    .clk           (main_clk),
    .rst_n         (slice_rst_n[1]),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[1*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out      (scan_out[1*SLICE_CHAINS +: SLICE_CHAINS]),
    .hsnp_valid    (s1_hsnp_valid),
    .hsnp_opcode   (s1_hsnp_opcode),
    .hsnp_htag     (s1_hsnp_htag),
    .hsnp_addr     (s1_hsnp_addr),
    .hsnp_credit   (s1_hsnp_credit),
    .hrsp_valid    (s1_hrsp_valid),
    .hrsp_opcode   (s1_hrsp_opcode),
    .hrsp_entry    (s1_hrsp_entry),
    .hrsp_credit   (s1_hrsp_credit),
    .hdata_valid   (s1_hdata_valid),
    .hdata_entry   (s1_hdata_entry),
    .hdata_data    (s1_hdata_data),
    .hdata_credit  (s1_hdata_credit),
    .dreq_valid    (s1_dreq_valid),
    .dreq_opcode   (s1_dreq_opcode),
    .dreq_entry    (s1_dreq_entry),
    .dreq_addr     (s1_dreq_addr),
    .dreq_credit   (s1_dreq_credit),
    .drsp_valid    (s1_drsp_valid),
    .drsp_opcode   (s1_drsp_opcode),
    .drsp_htag     (s1_drsp_htag),
    .drsp_credit   (s1_drsp_credit),
    .ddata_valid   (s1_ddata_valid),
    .ddata_kind    (s1_ddata_kind),
    .ddata_tag     (s1_ddata_tag),
    .ddata_data    (s1_ddata_data),
    .ddata_credit  (s1_ddata_credit),
    .dsent_valid   (s1_dsent_valid),
    .dsent_entry   (s1_dsent_entry),
    .areq_valid    (areq_valid[1]),
    .areq_opcode   (areq_opcode),
    .areq_addr     (areq_addr),
    .areq_tag      (areq_tag),
    .areq_xtag     (areq_xtag),
    .areq_credit   (areq_credit[1]),
    .awdata_valid  (awdata_valid[1]),
    .awdata_kind   (awdata_kind),
    .awdata_tag    (awdata_tag),
    .awdata_data   (awdata_data),
    .wb_credit     (wb_credit[1]),
    .asnprsp_valid (asnprsp_valid[1]),
    .asnprsp_opcode(asnprsp_opcode),
    .asnprsp_entry (asnprsp_entry),
    .asnprsp_credit(asnprsp_credit[1]),
    .arsp_valid    (arsp_valid[1]),
    .arsp_opcode   (arsp_opcode[1]),
    .arsp_tag      (arsp_tag[1]),
    .arsp_data     (arsp_data[1]),
    .arsp_credit   (arsp_credit[1]),
    .asnp_valid    (asnp_valid[1]),
    .asnp_opcode   (asnp_opcode[1]),
    .asnp_addr     (asnp_addr[1]),
    .asnp_entry    (asnp_entry[1]),
    .asnp_credit   (asnp_credit[1]),
    .xdrop_done    (xdrop_done[1]),
    .init_busy     (init_busy[1]),
    .ev_snoop_hit  (ev_snoop_hit[1]),
    .ev_snoop_miss (ev_snoop_miss[1]),
    .ev_victim     (ev_victim[1]),
    .ev_wait       (ev_wait[1])
  );

  coherence_slice u_slice2 (
    .clk           (main_clk),
    .rst_n         (slice_rst_n[2]),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[2*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out      (scan_out[2*SLICE_CHAINS +: SLICE_CHAINS]),
    .hsnp_valid    (south_hsnp_valid[0]),
    .hsnp_opcode   (south_hsnp_opcode),
    .hsnp_htag     (south_hsnp_htag),
    .hsnp_addr     (south_hsnp_addr),
    .hsnp_credit   (south_hsnp_credit[0]),
    .hrsp_valid    (south_hrsp_valid[0]),
    .hrsp_opcode   (south_hrsp_opcode),
    .hrsp_entry    (south_hrsp_entry),
    .hrsp_credit   (south_hrsp_credit[0]),
    .hdata_valid   (south_hdata_valid[0]),
    .hdata_entry   (south_hdata_entry),
    .hdata_data    (south_hdata_data),
    .hdata_credit  (south_hdata_credit[0]),
    .dreq_valid    (south_dreq_valid[0]),
    .dreq_opcode   (south_dreq_opcode[0]),
    .dreq_entry    (south_dreq_entry[0]),
    .dreq_addr     (south_dreq_addr[0]),
    .dreq_credit   (south_dreq_credit[0]),
    .drsp_valid    (south_drsp_valid[0]),
    .drsp_opcode   (south_drsp_opcode[0]),
    .drsp_htag     (south_drsp_htag[0]),
    .drsp_credit   (south_drsp_credit[0]),
    .ddata_valid   (south_ddata_valid[0]),
    .ddata_kind    (south_ddata_kind[0]),
    .ddata_tag     (south_ddata_tag[0]),
    .ddata_data    (south_ddata_data[0]),
    .ddata_credit  (south_ddata_credit[0]),
    .dsent_valid   (south_dsent_valid[0]),
    .dsent_entry   (south_dsent_entry),
    .areq_valid    (areq_valid[2]),
    .areq_opcode   (areq_opcode),
    .areq_addr     (areq_addr),
    .areq_tag      (areq_tag),
    .areq_xtag     (areq_xtag),
    .areq_credit   (areq_credit[2]),
    .awdata_valid  (awdata_valid[2]),
    .awdata_kind   (awdata_kind),
    .awdata_tag    (awdata_tag),
    .awdata_data   (awdata_data),
    .wb_credit     (wb_credit[2]),
    .asnprsp_valid (asnprsp_valid[2]),
    .asnprsp_opcode(asnprsp_opcode),
    .asnprsp_entry (asnprsp_entry),
    .asnprsp_credit(asnprsp_credit[2]),
    .arsp_valid    (arsp_valid[2]),
    .arsp_opcode   (arsp_opcode[2]),
    .arsp_tag      (arsp_tag[2]),
    .arsp_data     (arsp_data[2]),
    .arsp_credit   (arsp_credit[2]),
    .asnp_valid    (asnp_valid[2]),
    .asnp_opcode   (asnp_opcode[2]),
    .asnp_addr     (asnp_addr[2]),
    .asnp_entry    (asnp_entry[2]),
    .asnp_credit   (asnp_credit[2]),
    .xdrop_done    (xdrop_done[2]),
    .init_busy     (init_busy[2]),
    .ev_snoop_hit  (ev_snoop_hit[2]),
    .ev_snoop_miss (ev_snoop_miss[2]),
    .ev_victim     (ev_victim[2]),
    .ev_wait       (ev_wait[2])
  );

  coherence_slice u_slice3 (
    .clk           (main_clk),
    .rst_n         (slice_rst_n[3]),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out      (scan_out[3*SLICE_CHAINS +: SLICE_CHAINS]),
    .hsnp_valid    (south_hsnp_valid[1]),
    .hsnp_opcode   (south_hsnp_opcode),
    .hsnp_htag     (south_hsnp_htag),
    .hsnp_addr     (south_hsnp_addr),
    .hsnp_credit   (south_hsnp_credit[1]),
    .hrsp_valid    (south_hrsp_valid[1]),
    .hrsp_opcode   (south_hrsp_opcode),
    .hrsp_entry    (south_hrsp_entry),
    .hrsp_credit   (south_hrsp_credit[1]),
    .hdata_valid   (south_hdata_valid[1]),
    .hdata_entry   (south_hdata_entry),
    .hdata_data    (south_hdata_data),
    .hdata_credit  (south_hdata_credit[1]),
    .dreq_valid    (south_dreq_valid[1]),
    .dreq_opcode   (south_dreq_opcode[1]),
    .dreq_entry    (south_dreq_entry[1]),
    .dreq_addr     (south_dreq_addr[1]),
    .dreq_credit   (south_dreq_credit[1]),
    .drsp_valid    (south_drsp_valid[1]),
    .drsp_opcode   (south_drsp_opcode[1]),
    .drsp_htag     (south_drsp_htag[1]),
    .drsp_credit   (south_drsp_credit[1]),
    .ddata_valid   (south_ddata_valid[1]),
    .ddata_kind    (south_ddata_kind[1]),
    .ddata_tag     (south_ddata_tag[1]),
    .ddata_data    (south_ddata_data[1]),
    .ddata_credit  (south_ddata_credit[1]),
    .dsent_valid   (south_dsent_valid[1]),
    .dsent_entry   (south_dsent_entry),
    .areq_valid    (areq_valid[3]),
    .areq_opcode   (areq_opcode),
    .areq_addr     (areq_addr),
    .areq_tag      (areq_tag),
    .areq_xtag     (areq_xtag),
    .areq_credit   (areq_credit[3]),
    .awdata_valid  (awdata_valid[3]),
    .awdata_kind   (awdata_kind),
    .awdata_tag    (awdata_tag),
    .awdata_data   (awdata_data),
    .wb_credit     (wb_credit[3]),
    .asnprsp_valid (asnprsp_valid[3]),
    .asnprsp_opcode(asnprsp_opcode),
    .asnprsp_entry (asnprsp_entry),
    .asnprsp_credit(asnprsp_credit[3]),
    .arsp_valid    (arsp_valid[3]),
    .arsp_opcode   (arsp_opcode[3]),
    .arsp_tag      (arsp_tag[3]),
    .arsp_data     (arsp_data[3]),
    .arsp_credit   (arsp_credit[3]),
    .asnp_valid    (asnp_valid[3]),
    .asnp_opcode   (asnp_opcode[3]),
    .asnp_addr     (asnp_addr[3]),
    .asnp_entry    (asnp_entry[3]),
    .asnp_credit   (asnp_credit[3]),
    .xdrop_done    (xdrop_done[3]),
    .init_busy     (init_busy[3]),
    .ev_snoop_hit  (ev_snoop_hit[3]),
    .ev_snoop_miss (ev_snoop_miss[3]),
    .ev_victim     (ev_victim[3]),
    .ev_wait       (ev_wait[3])
  );

  // accelerator side
  top_acc_steer u_acc_steer (
    .clk              (main_clk),
    .rst_n            (east_rst_n),
    .port_rst_n       (east_port_rst_n),
    .running          (running),
    .scan_en          (scan_en),
    .acc_req_valid    (acc_req_valid),
    .acc_req_ready    (acc_req_ready),
    .acc_req_opcode   (acc_req_opcode),
    .acc_req_addr     (acc_req_addr),
    .acc_req_tag      (acc_req_tag),
    .acc_req_xtag     (acc_req_xtag),
    .acc_snprsp_valid (acc_snprsp_valid),
    .acc_snprsp_ready (acc_snprsp_ready),
    .acc_snprsp_opcode(acc_snprsp_opcode),
    .acc_snprsp_tag   (acc_snprsp_tag),
    .areq_valid       (areq_valid),
    .areq_opcode      (areq_opcode),
    .areq_addr        (areq_addr),
    .areq_tag         (areq_tag),
    .areq_xtag        (areq_xtag),
    .areq_credit      (areq_credit),
    .asnprsp_valid    (asnprsp_valid),
    .asnprsp_opcode   (asnprsp_opcode),
    .asnprsp_entry    (asnprsp_entry),
    .asnprsp_credit   (asnprsp_credit),
    .wb_credit        (wb_credit),
    .xdrop_done       (xdrop_done),
    .xlate_done       (xlate_done),
    .xlate_tag        (xlate_tag),
    .xlate_sent       (xlate_sent),
    .evict_write      (evict_write),
    .evict_tag        (evict_tag),
    .evict_slice      (evict_slice),
    .request_accepted (request_accepted),
    .request_opcode   (request_opcode)
  );

  top_wdata_steer u_wdata_steer (
    .clk            (main_clk),
    .rst_n          (east_rst_n),
    .port_rst_n     (east_port_rst_n),
    .running        (running),
    .scan_en        (scan_en),
    .acc_wdata_valid(acc_wdata_valid),
    .acc_wdata_ready(acc_wdata_ready),
    .acc_wdata_tag  (acc_wdata_tag),
    .acc_wdata_data (acc_wdata_data),
    .evict_write    (evict_write),
    .evict_tag      (evict_tag),
    .evict_slice    (evict_slice),
    .awdata_valid   (awdata_valid),
    .awdata_kind    (awdata_kind),
    .awdata_tag     (awdata_tag),
    .awdata_data    (awdata_data)
  );

  top_rsp_merge u_rsp_merge (
    .clk           (main_clk),
    .rst_n         (east_rst_n),
    .port_rst_n    (east_port_rst_n),
    .scan_en       (scan_en),
    .arsp_valid    (arsp_valid),
    .arsp_opcode   (arsp_opcode),
    .arsp_tag      (arsp_tag),
    .arsp_data     (arsp_data),
    .arsp_credit   (arsp_credit),
    .xlate_done    (xlate_done),
    .xlate_tag     (xlate_tag),
    .xlate_sent    (xlate_sent),
    .acc_rsp_valid (acc_rsp_valid),
    .acc_rsp_ready (acc_rsp_ready),
    .acc_rsp_opcode(acc_rsp_opcode),
    .acc_rsp_tag   (acc_rsp_tag),
    .acc_rsp_data  (acc_rsp_data)
  );

  top_snp_merge u_snp_merge (
    .clk           (main_clk),
    .rst_n         (east_rst_n),
    .port_rst_n    (east_port_rst_n),
    .scan_en       (scan_en),
    .asnp_valid    (asnp_valid),
    .asnp_opcode   (asnp_opcode),
    .asnp_addr     (asnp_addr),
    .asnp_entry    (asnp_entry),
    .asnp_credit   (asnp_credit),
    .acc_snp_valid (acc_snp_valid),
    .acc_snp_ready (acc_snp_ready),
    .acc_snp_opcode(acc_snp_opcode),
    .acc_snp_addr  (acc_snp_addr),
    .acc_snp_tag   (acc_snp_tag),
    .snoop_sent    (snoop_sent)
  );

  // south pair
  top_south_inbound u_south_inbound (
    .clk            (main_clk),
    .rst_n          (west_rst_n),
    .scan_en        (scan_en),
    .sp_hsnp_valid  (sp_hsnp_valid),
    .sp_hsnp_slice  (sp_hsnp_slice),
    .sp_hsnp_opcode (sp_hsnp_opcode),
    .sp_hsnp_htag   (sp_hsnp_htag),
    .sp_hsnp_addr   (sp_hsnp_addr),
    .sp_hsnp_credit (sp_hsnp_credit),
    .sp_hrsp_valid  (sp_hrsp_valid),
    .sp_hrsp_slice  (sp_hrsp_slice),
    .sp_hrsp_opcode (sp_hrsp_opcode),
    .sp_hrsp_entry  (sp_hrsp_entry),
    .sp_hrsp_credit (sp_hrsp_credit),
    .sp_hdata_valid (sp_hdata_valid),
    .sp_hdata_slice (sp_hdata_slice),
    .sp_hdata_entry (sp_hdata_entry),
    .sp_hdata_data  (sp_hdata_data),
    .sp_hdata_credit(sp_hdata_credit),
    .sp_dsent_valid (sp_dsent_valid),
    .sp_dsent_slice (sp_dsent_slice),
    .sp_dsent_entry (sp_dsent_entry),
    .hsnp_valid     (south_hsnp_valid),
    .hsnp_opcode    (south_hsnp_opcode),
    .hsnp_htag      (south_hsnp_htag),
    .hsnp_addr      (south_hsnp_addr),
    .hsnp_credit    (south_hsnp_credit),
    .hrsp_valid     (south_hrsp_valid),
    .hrsp_opcode    (south_hrsp_opcode),
    .hrsp_entry     (south_hrsp_entry),
    .hrsp_credit    (south_hrsp_credit),
    .hdata_valid    (south_hdata_valid),
    .hdata_entry    (south_hdata_entry),
    .hdata_data     (south_hdata_data),
    .hdata_credit   (south_hdata_credit),
    .dsent_valid    (south_dsent_valid),
    .dsent_entry    (south_dsent_entry)
  );

  top_pair_channel #(
    .WIDTH(3 + ENTRY_W + SADDR_W),
    .DEPTH(HC_DREQ_DEPTH)
  ) u_south_dreq (
    .clk       (main_clk),
    .rst_n     (west_rst_n),
    .scan_en   (scan_en),
    .in_valid  (south_dreq_valid),
    .in_data   ({south_dreq_opcode[1], south_dreq_entry[1], south_dreq_addr[1],
                 south_dreq_opcode[0], south_dreq_entry[0], south_dreq_addr[0]}),
    .in_credit (south_dreq_credit),
    .out_valid (sp_dreq_valid),
    .out_slice (sp_dreq_slice),
    .out_data  ({sp_dreq_opcode, sp_dreq_entry, sp_dreq_addr}),
    .out_credit(sp_dreq_credit)
  );

  top_pair_channel #(
    .WIDTH(3 + HTAG_W),
    .DEPTH(HC_DRSP_DEPTH)
  ) u_south_drsp (
    .clk       (main_clk),
    .rst_n     (west_rst_n),
    .scan_en   (scan_en),
    .in_valid  (south_drsp_valid),
    .in_data   ({south_drsp_opcode[1], south_drsp_htag[1], south_drsp_opcode[0], south_drsp_htag[0]}),
    .in_credit (south_drsp_credit),
    .out_valid (sp_drsp_valid),
    .out_slice (sp_drsp_slice),
    .out_data  ({sp_drsp_opcode, sp_drsp_htag}),
    .out_credit(sp_drsp_credit)
  );

  top_pair_channel #(
    .WIDTH(1 + HTAG_W + LINE_W),
    .DEPTH(HC_DDATA_DEPTH)
  ) u_south_ddata (
    .clk       (main_clk),
    .rst_n     (west_rst_n),
    .scan_en   (scan_en),
    .in_valid  (south_ddata_valid),
    .in_data   ({south_ddata_kind[1], south_ddata_tag[1], south_ddata_data[1],
                 south_ddata_kind[0], south_ddata_tag[0], south_ddata_data[0]}),
    .in_credit (south_ddata_credit),
    .out_valid (sp_ddata_valid),
    .out_slice (sp_ddata_slice),
    .out_data  ({sp_ddata_kind, sp_ddata_tag, sp_ddata_data}),
    .out_credit(sp_ddata_credit)
  );

  // events, registers and AXI4-Lite
  top_events u_events (
    .clk             (main_clk),
    .rst_n           (north_rst_n),
    .request_accepted(request_accepted),
    .request_opcode  (request_opcode),
    .snoop_sent      (snoop_sent),
    .ev_snoop_hit    (ev_snoop_hit),
    .ev_snoop_miss   (ev_snoop_miss),
    .ev_victim       (ev_victim),
    .ev_wait         (ev_wait),
    .ev_rx_flit      (ev_rx_flit),
    .ev_rx_snoop     (ev_rx_snoop),
    .ev_rx_go        (ev_rx_go),
    .ev_rx_data      (ev_rx_data),
    .ev_tx_flit      (ev_tx_flit),
    .ev_tx_data      (ev_tx_data),
    .events          (events)
  );

  top_registers u_registers (
    .clk          (main_clk),
    .rst_n        (north_rst_n),
    .scan_en      (scan_en),
    .events       (events),
    .write_request(register_write),
    .write_address(register_write_address),
    .write_data   (register_write_data),
    .read_request (register_read),
    .read_address (register_read_address),
    .read_data    (register_read_data)
  );

  top_axi_slave u_axi_slave (
    .axi_clk       (register_clk),
    .axi_rst_n     (axi_rst_n),
    .scan_en       (scan_en),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awaddr    (axi_awaddr),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_bresp     (axi_bresp),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_araddr    (axi_araddr),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .main_reset    (status_reset),
    .main_init_busy(status_init_busy),
    .write_request (register_write),
    .write_address (register_write_address),
    .write_data    (register_write_data),
    .read_request  (register_read),
    .read_address  (register_read_address),
    .read_data     (register_read_data)
  );

endmodule
