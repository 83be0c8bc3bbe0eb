// Host channel unit
// Received flits are decoded slot by slot into shared pools for snoops, responses and data lines, which feed the
// three slice-side groups in per-slice order against the slices' queue credits. Device requests, snoop responses
// and writeback lines from the groups are merged into outgoing queues, and the packer builds flits from them
// against the host's credits, returning pool credits in every flit.
module host_channel
  import dcoh_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    port_rst_n,
  input  logic                    scan_mode,
  input  logic                    scan_en,
  input  logic [HC_CHAINS-1:0]    scan_in,
  output logic [HC_CHAINS-1:0]    scan_out,

  input  logic                    filter_busy,

  // link
  input  logic                    lnk_rx_valid,
  input  logic [FLIT_W-1:0]       lnk_rx_flit,
  output logic                    lnk_tx_valid,
  output logic [FLIT_W-1:0]       lnk_tx_flit,
  input  logic                    lnk_tx_ready,

  // slice 0
  output logic                    s0_hsnp_valid,
  output logic [1:0]              s0_hsnp_opcode,
  output logic [HTAG_W-1:0]       s0_hsnp_htag,
  output logic [SADDR_W-1:0]      s0_hsnp_addr,
  input  logic                    s0_hsnp_credit,
  output logic                    s0_hrsp_valid,
  output logic [2:0]              s0_hrsp_opcode,
  output logic [ENTRY_W-1:0]      s0_hrsp_entry,
  input  logic                    s0_hrsp_credit,
  output logic                    s0_hdata_valid,
  output logic [ENTRY_W-1:0]      s0_hdata_entry,
  output logic [LINE_W-1:0]       s0_hdata_data,
  input  logic                    s0_hdata_credit,
  input  logic                    s0_dreq_valid,
  input  logic [2:0]              s0_dreq_opcode,
  input  logic [ENTRY_W-1:0]      s0_dreq_entry,
  input  logic [SADDR_W-1:0]      s0_dreq_addr,
  output logic                    s0_dreq_credit,
  input  logic                    s0_drsp_valid,
  input  logic [2:0]              s0_drsp_opcode,
  input  logic [HTAG_W-1:0]       s0_drsp_htag,
  output logic                    s0_drsp_credit,
  input  logic                    s0_ddata_valid,
  input  logic                    s0_ddata_kind,
  input  logic [HTAG_W-1:0]       s0_ddata_tag,
  input  logic [LINE_W-1:0]       s0_ddata_data,
  output logic                    s0_ddata_credit,
  output logic                    s0_dsent_valid,
  output logic [ENTRY_W-1:0]      s0_dsent_entry,

  // slice 1
  output logic                    s1_hsnp_valid,
  output logic [1:0]              s1_hsnp_opcode,
  output logic [HTAG_W-1:0]       s1_hsnp_htag,
  output logic [SADDR_W-1:0]      s1_hsnp_addr,
  input  logic                    s1_hsnp_credit,
  output logic                    s1_hrsp_valid,
  output logic [2:0]              s1_hrsp_opcode,
  output logic [ENTRY_W-1:0]      s1_hrsp_entry,
  input  logic                    s1_hrsp_credit,
  output logic                    s1_hdata_valid,
  output logic [ENTRY_W-1:0]      s1_hdata_entry,
  output logic [LINE_W-1:0]       s1_hdata_data,
  input  logic                    s1_hdata_credit,
  input  logic                    s1_dreq_valid,
  input  logic [2:0]              s1_dreq_opcode,
  input  logic [ENTRY_W-1:0]      s1_dreq_entry,
  input  logic [SADDR_W-1:0]      s1_dreq_addr,
  output logic                    s1_dreq_credit,
  input  logic                    s1_drsp_valid,
  input  logic [2:0]              s1_drsp_opcode,
  input  logic [HTAG_W-1:0]       s1_drsp_htag,
  output logic                    s1_drsp_credit,
  input  logic                    s1_ddata_valid,
  input  logic                    s1_ddata_kind,
  input  logic [HTAG_W-1:0]       s1_ddata_tag,
  input  logic [LINE_W-1:0]       s1_ddata_data,
  output logic                    s1_ddata_credit,
  output logic                    s1_dsent_valid,
  output logic [ENTRY_W-1:0]      s1_dsent_entry,

  // south pair: slice 2 (slice bit 0) and slice 3 (slice bit 1)
  output logic                    sp_hsnp_valid,
  output logic                    sp_hsnp_slice,
  output logic [1:0]              sp_hsnp_opcode,
  output logic [HTAG_W-1:0]       sp_hsnp_htag,
  output logic [SADDR_W-1:0]      sp_hsnp_addr,
  input  logic [1:0]              sp_hsnp_credit,
  output logic                    sp_hrsp_valid,
  output logic                    sp_hrsp_slice,
  output logic [2:0]              sp_hrsp_opcode,
  output logic [ENTRY_W-1:0]      sp_hrsp_entry,
  input  logic [1:0]              sp_hrsp_credit,
  output logic                    sp_hdata_valid,
  output logic                    sp_hdata_slice,
  output logic [ENTRY_W-1:0]      sp_hdata_entry,
  output logic [LINE_W-1:0]       sp_hdata_data,
  input  logic [1:0]              sp_hdata_credit,
  input  logic                    sp_dreq_valid,
  input  logic                    sp_dreq_slice,
  input  logic [2:0]              sp_dreq_opcode,
  input  logic [ENTRY_W-1:0]      sp_dreq_entry,
  input  logic [SADDR_W-1:0]      sp_dreq_addr,
  output logic                    sp_dreq_credit,
  input  logic                    sp_drsp_valid,
  input  logic                    sp_drsp_slice,
  input  logic [2:0]              sp_drsp_opcode,
  input  logic [HTAG_W-1:0]       sp_drsp_htag,
  output logic                    sp_drsp_credit,
  input  logic                    sp_ddata_valid,
  input  logic                    sp_ddata_slice,
  input  logic                    sp_ddata_kind,
  input  logic [HTAG_W-1:0]       sp_ddata_tag,
  input  logic [LINE_W-1:0]       sp_ddata_data,
  output logic                    sp_ddata_credit,
  output logic                    sp_dsent_valid,
  output logic                    sp_dsent_slice,
  output logic [ENTRY_W-1:0]      sp_dsent_entry,

  // events
  output logic                    ev_rx_flit,
  output logic                    ev_rx_snoop,
  output logic                    ev_rx_go,
  output logic                    ev_rx_data,
  output logic                    ev_tx_flit,
  output logic                    ev_tx_data
);

  localparam int REQUEST_W = 3 + ATAG_W + ADDR_W;
  localparam int RESPONSE_W = 3 + HTAG_W;
  localparam int DATA_W = 1 + HTAG_W + LINE_W;

  // Scan chains are stitched by the flow.
  assign scan_out = '0;

  logic unused_inputs;
  assign unused_inputs = ^{scan_mode, scan_in, lnk_rx_flit[FLIT_W-1:FLIT_CRC_LSB], sp_drsp_slice};

  // receive
  logic [3:0]               slot_snoop;
  logic [3:0]               slot_response;
  logic [3:0]               slot_data_header;
  logic [3:0][2:0]          slot_opcode;
  logic [3:0][HTAG_W-1:0]   slot_tag;
  logic [3:0][ADDR_W-1:0]   slot_addr;
  logic                     data_flit;
  logic [LINE_W-1:0]        line;
  logic [CREDIT_W-1:0]      request_credits;
  logic [CREDIT_W-1:0]      response_credits;
  logic [CREDIT_W-1:0]      data_credits;

  hc_rx u_rx (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .lnk_rx_valid    (lnk_rx_valid),
    .lnk_rx_flit     (lnk_rx_flit[FLIT_CRC_LSB-1:0]),
    .slot_snoop      (slot_snoop),
    .slot_response   (slot_response),
    .slot_data_header(slot_data_header),
    .slot_opcode     (slot_opcode),
    .slot_tag        (slot_tag),
    .slot_addr       (slot_addr),
    .data_flit       (data_flit),
    .line            (line),
    .request_credits (request_credits),
    .response_credits(response_credits),
    .data_credits    (data_credits),
    .ev_rx_flit      (ev_rx_flit),
    .ev_rx_snoop     (ev_rx_snoop),
    .ev_rx_go        (ev_rx_go),
    .ev_rx_data      (ev_rx_data)
  );

  // response pool
  logic [SLICES-1:0][4:0]     response_in_sequence;
  logic [SLICES-1:0][4:0]     response_out_sequence;
  logic [2:0]                 hrsp_valid;
  logic [2:0][2:0]            hrsp_opcode;
  logic [2:0][ENTRY_W-1:0]    hrsp_entry;

  hc_response_pool u_response_pool (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .slot_response (slot_response),
    .slot_opcode   (slot_opcode),
    .slot_tag      (slot_tag),
    .in_sequence   (response_in_sequence),
    .out_sequence  (response_out_sequence),
    .slice_credit  ({sp_hrsp_credit, s1_hrsp_credit, s0_hrsp_credit}),
    .out_valid     (hrsp_valid),
    .out_opcode    (hrsp_opcode),
    .out_entry     (hrsp_entry),
    .out_pair_slice(sp_hrsp_slice)
  );

  assign {sp_hrsp_valid, s1_hrsp_valid, s0_hrsp_valid} = hrsp_valid;
  assign {sp_hrsp_opcode, s1_hrsp_opcode, s0_hrsp_opcode} = hrsp_opcode;
  assign {sp_hrsp_entry, s1_hrsp_entry, s0_hrsp_entry} = hrsp_entry;

  // snoop pool
  logic [2:0]                 hsnp_valid;
  logic [2:0][1:0]            hsnp_opcode;
  logic [2:0][HTAG_W-1:0]     hsnp_htag;
  logic [2:0][SADDR_W-1:0]    hsnp_addr;

  hc_snoop_pool u_snoop_pool (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .slot_snoop           (slot_snoop),
    .slot_response        (slot_response),
    .slot_opcode          (slot_opcode),
    .slot_tag             (slot_tag),
    .slot_addr            (slot_addr),
    .response_in_sequence (response_in_sequence),
    .response_out_sequence(response_out_sequence),
    .slice_credit         ({sp_hsnp_credit, s1_hsnp_credit, s0_hsnp_credit}),
    .out_valid            (hsnp_valid),
    .out_opcode           (hsnp_opcode),
    .out_htag             (hsnp_htag),
    .out_addr             (hsnp_addr),
    .out_pair_slice       (sp_hsnp_slice)
  );

  assign {sp_hsnp_valid, s1_hsnp_valid, s0_hsnp_valid} = hsnp_valid;
  assign {sp_hsnp_opcode, s1_hsnp_opcode, s0_hsnp_opcode} = hsnp_opcode;
  assign {sp_hsnp_htag, s1_hsnp_htag, s0_hsnp_htag} = hsnp_htag;
  assign {sp_hsnp_addr, s1_hsnp_addr, s0_hsnp_addr} = hsnp_addr;

  // data pool
  logic [2:0]                 hdata_valid;
  logic [ENTRY_W-1:0]         hdata_entry;
  logic [LINE_W-1:0]          hdata_data;

  hc_data_pool u_data_pool (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .slot_data_header(slot_data_header),
    .slot_tag        (slot_tag),
    .data_flit       (data_flit),
    .line            (line),
    .slice_credit    ({sp_hdata_credit, s1_hdata_credit, s0_hdata_credit}),
    .out_valid       (hdata_valid),
    .out_entry       (hdata_entry),
    .out_line        (hdata_data),
    .out_pair_slice  (sp_hdata_slice)
  );

  assign {sp_hdata_valid, s1_hdata_valid, s0_hdata_valid} = hdata_valid;
  assign s0_hdata_entry = hdata_entry;
  assign s1_hdata_entry = hdata_entry;
  assign sp_hdata_entry = hdata_entry;
  assign s0_hdata_data = hdata_data;
  assign s1_hdata_data = hdata_data;
  assign sp_hdata_data = hdata_data;

  // device request group queues
  localparam int DREQ_W = 3 + ENTRY_W + SADDR_W;

  logic [2:0]                 dreq_head_valid;
  logic [2:0][REQUEST_W-1:0]  dreq_head;
  logic [2:0]                 dreq_pop;
  logic [1:0][DREQ_W-1:0]     dreq_slice_head;
  logic [DREQ_W:0]            dreq_pair_head;

  hc_group_queue #(.WIDTH(DREQ_W), .DEPTH(HC_DREQ_DEPTH)) u_s0_dreq (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (s0_dreq_valid),
    .in_data   ({s0_dreq_opcode, s0_dreq_entry, s0_dreq_addr}),
    .credit    (s0_dreq_credit),
    .head_valid(dreq_head_valid[0]),
    .head_data (dreq_slice_head[0]),
    .pop       (dreq_pop[0])
  );

  hc_group_queue #(.WIDTH(DREQ_W), .DEPTH(HC_DREQ_DEPTH)) u_s1_dreq (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (s1_dreq_valid),
    .in_data   ({s1_dreq_opcode, s1_dreq_entry, s1_dreq_addr}),
    .credit    (s1_dreq_credit),
    .head_valid(dreq_head_valid[1]),
    .head_data (dreq_slice_head[1]),
    .pop       (dreq_pop[1])
  );

  hc_group_queue #(.WIDTH(DREQ_W + 1), .DEPTH(HC_DREQ_DEPTH)) u_sp_dreq (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (sp_dreq_valid),
    .in_data   ({sp_dreq_slice, sp_dreq_opcode, sp_dreq_entry, sp_dreq_addr}),
    .credit    (sp_dreq_credit),
    .head_valid(dreq_head_valid[2]),
    .head_data (dreq_pair_head),
    .pop       (dreq_pop[2])
  );

  // {opcode, agent tag {slice, entry}, line address {PA[47:8], slice}}
  function automatic logic [REQUEST_W-1:0] request(logic [1:0] slice, logic [DREQ_W-1:0] head);
    return {head[DREQ_W-1 -: 3], slice, head[SADDR_W +: ENTRY_W], head[SADDR_W-1:0], slice};
  endfunction

  assign dreq_head[0] = request(2'd0, dreq_slice_head[0]);
  assign dreq_head[1] = request(2'd1, dreq_slice_head[1]);
  assign dreq_head[2] = request({1'b1, dreq_pair_head[DREQ_W]}, dreq_pair_head[DREQ_W-1:0]);

  // Snoop response group queues. Their port registers are offered to the merge at once, because the snoop
  // latency counts every cycle from here to the transmit register.
  logic [2:0]                 drsp_head_valid;
  logic [2:0][RESPONSE_W-1:0] drsp_head;
  logic [2:0]                 drsp_pop;

  hc_group_queue #(.WIDTH(RESPONSE_W), .DEPTH(HC_DRSP_DEPTH), .BYPASS(1'b1)) u_s0_drsp (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (s0_drsp_valid),
    .in_data   ({s0_drsp_opcode, s0_drsp_htag}),
    .credit    (s0_drsp_credit),
    .head_valid(drsp_head_valid[0]),
    .head_data (drsp_head[0]),
    .pop       (drsp_pop[0])
  );

  hc_group_queue #(.WIDTH(RESPONSE_W), .DEPTH(HC_DRSP_DEPTH), .BYPASS(1'b1)) u_s1_drsp (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (s1_drsp_valid),
    .in_data   ({s1_drsp_opcode, s1_drsp_htag}),
    .credit    (s1_drsp_credit),
    .head_valid(drsp_head_valid[1]),
    .head_data (drsp_head[1]),
    .pop       (drsp_pop[1])
  );

  // A snoop response carries the host tag, so the south pair's slice bit is not needed.
  hc_group_queue #(.WIDTH(RESPONSE_W), .DEPTH(HC_DRSP_DEPTH), .BYPASS(1'b1)) u_sp_drsp (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (sp_drsp_valid),
    .in_data   ({sp_drsp_opcode, sp_drsp_htag}),
    .credit    (sp_drsp_credit),
    .head_valid(drsp_head_valid[2]),
    .head_data (drsp_head[2]),
    .pop       (drsp_pop[2])
  );

  // device data group queues
  localparam int DDATA_W = 1 + HTAG_W + LINE_W;

  logic [2:0]                 ddata_head_valid;
  logic [2:0][DATA_W-1:0]     ddata_head;
  logic [2:0]                 ddata_pop;
  logic [1:0][DDATA_W-1:0]    ddata_slice_head;
  logic [DDATA_W:0]           ddata_pair_head;

  hc_group_queue #(.WIDTH(DDATA_W), .DEPTH(HC_DDATA_DEPTH)) u_s0_ddata (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (s0_ddata_valid),
    .in_data   ({s0_ddata_kind, s0_ddata_tag, s0_ddata_data}),
    .credit    (s0_ddata_credit),
    .head_valid(ddata_head_valid[0]),
    .head_data (ddata_slice_head[0]),
    .pop       (ddata_pop[0])
  );

  hc_group_queue #(.WIDTH(DDATA_W), .DEPTH(HC_DDATA_DEPTH)) u_s1_ddata (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (s1_ddata_valid),
    .in_data   ({s1_ddata_kind, s1_ddata_tag, s1_ddata_data}),
    .credit    (s1_ddata_credit),
    .head_valid(ddata_head_valid[1]),
    .head_data (ddata_slice_head[1]),
    .pop       (ddata_pop[1])
  );

  hc_group_queue #(.WIDTH(DDATA_W + 1), .DEPTH(HC_DDATA_DEPTH)) u_sp_ddata (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (sp_ddata_valid),
    .in_data   ({sp_ddata_slice, sp_ddata_kind, sp_ddata_tag, sp_ddata_data}),
    .credit    (sp_ddata_credit),
    .head_valid(ddata_head_valid[2]),
    .head_data (ddata_pair_head),
    .pop       (ddata_pop[2])
  );

  // A writeback line is tagged with the agent tag {slice, entry}, a snoop line with its host tag.
  function automatic logic [DATA_W-1:0] data_line(logic [1:0] slice, logic [DDATA_W-1:0] head);
    logic              kind;
    logic [HTAG_W-1:0] tag;
    kind = head[DDATA_W-1];
    tag = head[LINE_W +: HTAG_W];
    if (kind == DATA_WRITEBACK[0]) begin
      tag = {{(HTAG_W-ATAG_W){1'b0}}, slice, tag[ENTRY_W-1:0]};
    end
    return {kind, tag, head[LINE_W-1:0]};
  endfunction

  assign ddata_head[0] = data_line(2'd0, ddata_slice_head[0]);
  assign ddata_head[1] = data_line(2'd1, ddata_slice_head[1]);
  assign ddata_head[2] = data_line({1'b1, ddata_pair_head[DDATA_W]}, ddata_pair_head[DDATA_W-1:0]);

  // merges into the outgoing queues
  logic                       request_in_valid;
  logic [REQUEST_W-1:0]       request_in;
  logic                       request_in_ready;
  logic                       response_in_valid;
  logic [RESPONSE_W-1:0]      response_in;
  logic                       response_in_ready;
  logic                       data_in_valid;
  logic [DATA_W-1:0]          data_in;
  logic                       data_in_ready;

  // The request merge ends in a register, which cuts the path from the slice-side queues to the flit. Responses
  // come straight from their merge, which the snoop latency needs.
  hc_merge #(.WIDTH(REQUEST_W), .REGISTERED(1'b1)) u_request_merge (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .head_valid(dreq_head_valid),
    .head_data (dreq_head),
    .pop       (dreq_pop),
    .out_ready (request_in_ready),
    .out_valid (request_in_valid),
    .out_data  (request_in)
  );

  hc_merge #(.WIDTH(RESPONSE_W)) u_response_merge (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .head_valid(drsp_head_valid),
    .head_data (drsp_head),
    .pop       (drsp_pop),
    .out_ready (response_in_ready),
    .out_valid (response_in_valid),
    .out_data  (response_in)
  );

  hc_merge #(.WIDTH(DATA_W)) u_data_merge (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .head_valid(ddata_head_valid),
    .head_data (ddata_head),
    .pop       (ddata_pop),
    .out_ready (data_in_ready),
    .out_valid (data_in_valid),
    .out_data  (data_in)
  );

  // outgoing queues
  logic [1:0]                  request_valid;
  logic [1:0][REQUEST_W-1:0]   request_data;
  logic [1:0]                  request_pop;
  logic [1:0]                  response_valid;
  logic [1:0][RESPONSE_W-1:0]  response_data;
  logic [1:0]                  response_pop;

  hc_header_queue #(.WIDTH(REQUEST_W), .DEPTH(OUT_REQ_DEPTH)) u_request_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (request_in_valid),
    .in_data   (request_in),
    .in_ready  (request_in_ready),
    .head_valid(request_valid),
    .head_data (request_data),
    .pop_count (request_pop)
  );

  hc_header_queue #(.WIDTH(RESPONSE_W), .DEPTH(OUT_RSP_DEPTH)) u_response_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (response_in_valid),
    .in_data   (response_in),
    .in_ready  (response_in_ready),
    .head_valid(response_valid),
    .head_data (response_data),
    .pop_count (response_pop)
  );

  logic                  header_valid;
  logic                  header_kind;
  logic [HTAG_W-1:0]     header_tag;
  logic                  header_pop;
  logic                  line_valid;
  logic [LINE_W-1:0]     line_data;
  logic                  line_kind;
  logic [ATAG_W-1:0]     line_tag;
  logic                  line_pop;

  hc_data_queue u_data_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .in_valid    (data_in_valid),
    .in_kind     (data_in[DATA_W-1]),
    .in_tag      (data_in[LINE_W +: HTAG_W]),
    .in_line     (data_in[LINE_W-1:0]),
    .in_ready    (data_in_ready),
    .header_valid(header_valid),
    .header_kind (header_kind),
    .header_tag  (header_tag),
    .header_pop  (header_pop),
    .line_valid  (line_valid),
    .line_data   (line_data),
    .line_kind   (line_kind),
    .line_tag    (line_tag),
    .line_pop    (line_pop)
  );

  // packer and transmit register
  logic                    space;
  logic                    push;
  logic [1:0]              push_kind;
  logic [3*CREDIT_W-1:0]   push_credits;
  logic [LINE_W-1:0]       push_payload;
  logic                    push_writeback;
  logic [1:0]              push_slice;
  logic [ENTRY_W-1:0]      push_entry;

  hc_packer u_packer (
    .clk             (clk),
    .rst_n           (rst_n),
    .filter_busy     (filter_busy),
    .request_valid   (request_valid),
    .request_data    (request_data),
    .request_pop     (request_pop),
    .response_valid  (response_valid),
    .response_data   (response_data),
    .response_pop    (response_pop),
    .header_valid    (header_valid),
    .header_kind     (header_kind),
    .header_tag      (header_tag),
    .header_pop      (header_pop),
    .line_valid      (line_valid),
    .line_data       (line_data),
    .line_kind       (line_kind),
    .line_tag        (line_tag),
    .line_pop        (line_pop),
    .request_credits (request_credits),
    .response_credits(response_credits),
    .data_credits    (data_credits),
    .snoop_leaves    (hsnp_valid),
    .response_leaves (hrsp_valid),
    .data_leaves     (hdata_valid),
    .space           (space),
    .push            (push),
    .push_kind       (push_kind),
    .push_credits    (push_credits),
    .push_payload    (push_payload),
    .push_writeback  (push_writeback),
    .push_slice      (push_slice),
    .push_entry      (push_entry)
  );

  hc_tx u_tx (
    .clk           (clk),
    .rst_n         (rst_n),
    .port_rst_n    (port_rst_n),
    .scan_en       (scan_en),
    .space         (space),
    .push          (push),
    .push_kind     (push_kind),
    .push_credits  (push_credits),
    .push_payload  (push_payload),
    .push_writeback(push_writeback),
    .push_slice    (push_slice),
    .push_entry    (push_entry),
    .lnk_tx_valid  (lnk_tx_valid),
    .lnk_tx_flit   (lnk_tx_flit),
    .lnk_tx_ready  (lnk_tx_ready),
    .s0_dsent_valid(s0_dsent_valid),
    .s0_dsent_entry(s0_dsent_entry),
    .s1_dsent_valid(s1_dsent_valid),
    .s1_dsent_entry(s1_dsent_entry),
    .sp_dsent_valid(sp_dsent_valid),
    .sp_dsent_slice(sp_dsent_slice),
    .sp_dsent_entry(sp_dsent_entry),
    .ev_tx_flit    (ev_tx_flit),
    .ev_tx_data    (ev_tx_data)
  );

endmodule
