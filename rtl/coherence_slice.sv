// Coherence slice: one quarter of the agent's snoop filter and transient-state table
//
// S0 picks one operation per cycle, the accelerator's snoop responses and host snoops first, then completions,
// then accelerator requests, and drives the eight filter ways: a read for a lookup, a write for a completion
// that knows its way, or a queued invalidation when neither is needed. S1 compares the eight tags and the
// table. S2 corrects both for what changed since, decodes coherence_table and updates the table; it never
// waits, because S0 only issues when the entries and queue places that the operation may need are reserved.
module coherence_slice
  import dcoh_pkg::*;
  import slice_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  // Scan is stitched by the flow and scan_mode only steers the clock muxes at the top, so both are open here.
  // verilator lint_off UNUSEDSIGNAL
  input  logic                    scan_mode,
  input  logic [SLICE_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                    scan_en,
  output logic [SLICE_CHAINS-1:0] scan_out,

  // host side
  input  logic                    hsnp_valid,
  input  logic [1:0]              hsnp_opcode,
  input  logic [HTAG_W-1:0]       hsnp_htag,
  input  logic [SADDR_W-1:0]      hsnp_addr,
  output logic                    hsnp_credit,
  input  logic                    hrsp_valid,
  input  logic [2:0]              hrsp_opcode,
  input  logic [ENTRY_W-1:0]      hrsp_entry,
  output logic                    hrsp_credit,
  input  logic                    hdata_valid,
  input  logic [ENTRY_W-1:0]      hdata_entry,
  input  logic [LINE_W-1:0]       hdata_data,
  output logic                    hdata_credit,
  output logic                    dreq_valid,
  output logic [2:0]              dreq_opcode,
  output logic [ENTRY_W-1:0]      dreq_entry,
  output logic [SADDR_W-1:0]      dreq_addr,
  input  logic                    dreq_credit,
  output logic                    drsp_valid,
  output logic [2:0]              drsp_opcode,
  output logic [HTAG_W-1:0]       drsp_htag,
  input  logic                    drsp_credit,
  output logic                    ddata_valid,
  output logic                    ddata_kind,
  output logic [HTAG_W-1:0]       ddata_tag,
  output logic [LINE_W-1:0]       ddata_data,
  input  logic                    ddata_credit,
  input  logic                    dsent_valid,
  input  logic [ENTRY_W-1:0]      dsent_entry,

  // accelerator side
  input  logic                    areq_valid,
  input  logic [2:0]              areq_opcode,
  input  logic [SADDR_W-1:0]      areq_addr,
  input  logic [ATAG_W-1:0]       areq_tag,
  input  logic [XTAG_W-1:0]       areq_xtag,
  output logic                    areq_credit,
  input  logic                    awdata_valid,
  input  logic                    awdata_kind,
  input  logic [ATAG_W-1:0]       awdata_tag,
  input  logic [LINE_W-1:0]       awdata_data,
  output logic                    wb_credit,
  input  logic                    asnprsp_valid,
  input  logic [1:0]              asnprsp_opcode,
  input  logic [ENTRY_W-1:0]      asnprsp_entry,
  output logic                    asnprsp_credit,
  output logic                    arsp_valid,
  output logic [2:0]              arsp_opcode,
  output logic [ATAG_W-1:0]       arsp_tag,
  output logic [LINE_W-1:0]       arsp_data,
  input  logic                    arsp_credit,
  output logic                    asnp_valid,
  output logic [1:0]              asnp_opcode,
  output logic [SADDR_W-1:0]      asnp_addr,
  output logic [ENTRY_W-1:0]      asnp_entry,
  input  logic                    asnp_credit,
  output logic                    xdrop_done,

  // status and events
  output logic                    init_busy,
  output logic                    ev_snoop_hit,
  output logic                    ev_snoop_miss,
  output logic                    ev_victim,
  output logic                    ev_wait
);

  localparam int N = ENTRIES;
  localparam int R = TABLE_ENTRIES;
  localparam int DRSP_SLOTS = 4;
  localparam int BUFFER_SLOTS = 4;
  localparam int RQ_W = 3 + SADDR_W + ATAG_W + XTAG_W;
  localparam int RW = $clog2(R);
  localparam int NW = $clog2(N);
  localparam int SNP_PW = $clog2(SLICE_SNP_DEPTH);

  assign scan_out = '0;

  // reset register
  // The reset is registered at the port, so that its fan-out inside the partition has a full cycle.
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // ================================================================ declarations

  // input queues
  logic                  snp_valid;
  logic [1:0]            snp_opcode;
  logic [HTAG_W-1:0]     snp_htag;
  logic [SADDR_W-1:0]    snp_line;
  logic                  cmp_valid;
  logic [2:0]            cmp_opcode;
  logic [ENTRY_W-1:0]    cmp_entry;
  logic                  sr_valid;
  logic [1:0]            sr_opcode;
  logic [ENTRY_W-1:0]    sr_entry;
  logic                  sr_arrive;
  logic                  rq_arrive;
  // Only the opcode and the entry or tag are needed when a beat arrives.
  // verilator lint_off UNUSEDSIGNAL
  logic [7:0]            sr_arrive_data;
  logic [RQ_W-1:0]       rq_arrive_data;
  // verilator lint_on UNUSEDSIGNAL
  logic                  rq_valid;
  logic [RQ_W+4:0]       rq_data;
  logic [4:0]            rq_wb;
  logic [2:0]            rq_opcode;
  logic [SADDR_W-1:0]    rq_line;
  logic [ATAG_W-1:0]     rq_atag;
  logic [XTAG_W-1:0]     rq_xtag;
  logic                  dsent_in;
  logic [ENTRY_W-1:0]    dsent_in_entry;
  logic [N-1:0]          dsent_flag;
  logic [N-1:0]          dsent_next;
  logic                  dsent_any;
  logic [N-1:0]          dsent_pick;
  logic [ENTRY_W-1:0]    dsent_index;

  // allocators
  logic                  req_free;
  logic [ENTRY_W-1:0]    req_index;
  logic [R-1:0]          req_returned;
  logic [R-1:0]          req_returned_q;
  logic [1:0]            vic_returned_q;
  logic [FILL_LINES-1:0] fill_returned_q;
  logic                  snp_free;
  logic                  snp_index;
  logic [1:0]            snp_returned;
  logic [1:0]            snp_ended;
  logic [1:0]            snoop_data_wait;
  logic [1:0]            snoop_data_due;
  logic [1:0]            snoop_data_written;
  logic [1:0]            snoop_end_late;
  logic [1:0]            snoop_fwd;
  logic                  vic_free;
  logic                  vic_index;
  logic [1:0]            vic_returned;
  logic                  fill_free_any;
  logic [4:0]            fill_index;
  logic [FILL_LINES-1:0] fill_returned;
  logic [FILL_LINES-1:0] fill_freed;

  // filter clear
  logic [8:0]            init_count;
  logic                  init_run;

  // table contents
  logic [N-1:0]               line_match;
  logic [N-1:0]               set_now;
  logic [R-1:0]               xtag_match;
  logic [N-1:0][3:0]          state;
  logic [N-1:0]               live;
  logic [N-1:0]               blocks;
  logic [N-1:0]               hold;
  logic [R-1:0]               wants_fill;
  logic [N-1:0][SADDR_W-1:0]  line;
  logic [N-1:0][2:0]          way;
  logic [N-1:0][2:0]          way_eff;
  logic [3:0][ENTRY_W-1:0]    link;
  logic [N-1:0][2:0]          req_op;
  logic [R-1:0][2:0]          rsp_op;
  logic [R-1:0][ATAG_W-1:0]   atag;
  logic [R-1:0][4:0]          fill_line;
  logic [N-1:0][4:0]          wb_line;
  logic [1:0][HTAG_W-1:0]     htag;
  logic [N-1:0][1:0]          snp_op;
  logic [3:0]                 asnp_pending;
  logic [1:0]                 no_write;
  logic [N-1:0]               accept_end;
  logic                       accept_valid;
  logic [ENTRY_W-1:0]         accept_entry;
  logic [3:0]                 asnp_taken;
  logic [3:0]                 asnp_clear;
  logic [1:0]                 no_write_set;
  logic [3:0][4:0]            special_wb_line;
  logic [3:0][3:0]            special_state;
  logic [3:0][SADDR_W-1:0]    special_line;
  logic [3:0][2:0]            special_way;
  logic [3:0][ENTRY_W-1:0]    special_link;
  logic [3:0][HTAG_W-1:0]     special_htag;
  logic [3:0]                 special_no_write;
  logic [1:0]                 sr_special;
  logic [1:0]                 s2_special;
  logic                       fill_event_valid;
  logic [ENTRY_W-1:0]         fill_event_entry;

  // replays of parked snoops
  logic [1:0]            replaying;
  logic [1:0]            replay_ready;
  logic [1:0]            replay_wake;
  logic                  replay_index;
  logic [ENTRY_W-1:0]    replay_entry;

  // snoops behind GOs
  logic [3:0]            go_unapplied;
  logic [3:0]            go_unapplied_next;
  logic [SNP_PW-1:0]     ahead_write;
  logic [SNP_PW-1:0]     ahead_read;
  logic [3:0]            snoop_ahead [SLICE_SNP_DEPTH];
  logic                  snoop_go_clear;

  // S0
  logic [$clog2(DRSP_SLOTS+1)-1:0]   drsp_used;
  logic [$clog2(BUFFER_SLOTS+1)-1:0] buffer_used;
  logic                  s1_drsp;
  logic                  s2_drsp;
  logic                  drsp_room;
  logic                  buffer_room;
  logic                  read_ok;
  logic                  rq_xdrop;
  logic                  rq_read;
  logic                  rq_fill;
  logic                  rq_ready;
  logic [3:0]            go_state;
  logic [SADDR_W-1:0]    go_line;
  logic                  go_load;
  logic                  go_clk;
  logic                  go_valid;
  logic [2:0]            go_opcode;
  logic [ENTRY_W-1:0]    go_entry;
  logic                  go_write_q;
  logic [7:0]            go_set_q;
  logic [2:0]            go_way_q;
  logic [SF_TAG_W-1:0]   go_tag_q;
  logic [1:0]            go_grant_q;
  logic                  go_wrote_q;
  logic [7:0]            go_wrote_set_q;
  logic [2:0]            go_wrote_way_q;
  logic [ENTRY_W-1:0]    go_wrote_entry_q;
  logic                  go_now_marks;
  logic                  snoop_no_write;
  logic [ENTRY_W-1:0]    snoop_no_write_entry;
  logic [SADDR_W-1:0]    sr_line;
  logic                  go_write;
  logic [7:0]            go_set;
  logic [2:0]            go_way;
  logic [3:0]            sr_state;
  logic                  sr_host;
  logic                  sr_write;
  logic [SF_WORD_W-1:0]  sr_word;
  logic                  pick_go;
  logic                  pick_sr;
  logic                  pick_fill;
  logic                  pick_dsent;
  logic                  pick_replay;
  logic                  pick_snoop;
  logic                  pick_req;
  logic                  s0_valid;
  logic                  s0_read;
  logic                  s0_write;
  logic [7:0]            s0_write_set;
  logic [2:0]            s0_write_way;
  logic                  s0_drain;
  logic                  s0_lookup_slot;
  logic [1:0]            sr_snoop_end;
  logic                  asnp_idle;
  logic                  drain_valid;
  logic [7:0]            drain_set;
  logic [2:0]            drain_way;
  logic [7:0]            way_ce;
  logic [7:0]            way_we;
  logic [7:0]            way_addr;
  logic [SF_WORD_W-1:0]  way_wdata;
  logic [SF_WORD_W-1:0]  way_rdata [WAYS];
  logic [2:0]            s0_src;
  logic [4:0]            s0_message;
  logic [ENTRY_W-1:0]    s0_entry;
  logic [SADDR_W-1:0]    s0_line;
  logic [HTAG_W-1:0]     s0_htag;

  // S1
  logic                  s1_valid;
  logic [2:0]            s1_src;
  logic [4:0]            s1_message;
  logic                  s1_read;
  logic [ENTRY_W-1:0]    s1_entry;
  logic [SADDR_W-1:0]    s1_line;
  logic [HTAG_W-1:0]     s1_htag;
  logic [ATAG_W-1:0]     s1_atag;
  logic [XTAG_W-1:0]     s1_xtag;
  logic [4:0]            s1_wb;
  logic                  s1_xdrop;
  logic                  s1_res_primary;
  logic                  s1_res_victim;
  logic                  s1_victim_index;
  logic                  s1_res_fill;
  logic [4:0]            s1_fill;
  logic [7:0]            s1_way_valid;
  logic                  read_replay;
  logic                  read_snoop;
  logic [SADDR_W-1:0]    replay_line;
  logic [7:0]            s1_way_hit;
  logic                  s1_is_req;

  // S2
  logic                  s2_valid;
  logic                  s2_squash;
  logic [2:0]            s2_src;
  logic [4:0]            s2_message;
  logic [ENTRY_W-1:0]    s2_entry;
  logic [SADDR_W-1:0]    s2_line;
  logic [HTAG_W-1:0]     s2_htag;
  logic [ATAG_W-1:0]     s2_atag;
  logic [XTAG_W-1:0]     s2_xtag;
  logic [4:0]            s2_wb;
  logic                  s2_xdrop;
  logic                  s2_res_primary;
  logic                  s2_res_victim;
  logic                  s2_victim_index;
  logic                  s2_res_fill;
  logic [4:0]            s2_fill;
  logic [7:0]            s2_way_valid;
  logic [7:0]            s2_way_hit;
  logic [7:0][1:0]       s2_way_state;
  logic [7:0][SF_TAG_W-1:0] s2_way_tag;
  logic                  tag_clk;
  logic                  fix_line_eq;
  logic                  fix_set_eq;
  logic                  fix_xtag_eq;
  logic [N-1:0]          last_fields;
  logic [N-1:0]          last_victim;
  logic [2:0]            last_victim_way;
  logic                  send_back_q;

  logic                  s2_act;
  logic [7:0]            s2_set;
  logic [N-1:0]          s2_onehot;
  logic [N-1:0]          line_eff;
  logic [R-1:0]          xtag_eff;
  logic [N-1:0]          live_match;
  logic [N-1:0]          block_match;
  logic [N-1:0]          block_pick;
  logic [ENTRY_W-1:0]    blocker;
  logic [1:0]            line_state;
  logic [7:0]            held;
  logic [7:0]            held_s1;
  logic [7:0]            held_q;
  logic                  last_holds;
  logic [2:0]            last_way;
  logic [7:0]            buffer_invalid;
  logic [7:0]            eff_valid;
  logic [7:0]            eff_hit;
  logic                  hit_any;
  logic [2:0]            hit_way;
  logic [1:0]            hit_state;
  logic [1:0]            filter_state;
  logic [1:0]            room;
  logic [2:0]            free_way;
  logic [2:0]            victim_way;
  logic [2:0]            victim_pointer;
  logic [2:0]            chosen_way;
  logic [3:0]            entry_state;
  logic                  entry_nodata;
  logic                  entry_live;

  // coherence_table outputs
  logic [3:0]            t_next_state;
  logic                  t_send_back;
  logic                  t_fields;
  logic [1:0]            t_way_sel;
  logic                  t_invalidate;
  logic                  t_victim;
  logic                  t_wake;
  logic                  t_discard;
  logic                  t_xdrop;
  logic                  t_dreq;
  logic [2:0]            t_dreq_op;
  logic                  t_drsp;
  logic [2:0]            t_drsp_op;
  logic                  t_asnp;
  logic                  t_arsp;
  logic                  t_arsp_ram;
  logic                  t_rsp_op_write;
  logic [2:0]            t_rsp_op;
  logic                  t_ddata;
  logic                  t_ddata_kind;

  // S2 actions
  logic                  primary_write;
  logic                  request_fields;
  logic                  snoop_fields;
  logic                  victim_write;
  logic [1:0]            victim_select;
  logic [SADDR_W-1:0]    victim_line;
  logic [N-1:0]          wake;
  logic                  send_back;
  logic                  commit;
  logic                  primary_release;
  logic                  drsp_push;
  logic [HTAG_W-1:0]     drsp_push_htag;
  logic                  job_valid;
  logic [4:0]            job_line;
  logic [HTAG_W-1:0]     job_tag;
  logic                  discard_valid;
  logic                  buffer_push;
  logic                  xd_active;
  logic [R-1:0]          xd_mask;

  // ================================================================ input queues
  // Only the snoop-response queue allocates at arrival, so the other queues leave arrive open.
  /* verilator lint_off PINCONNECTEMPTY */
  slice_queue #(
    .W    (2 + HTAG_W + SADDR_W),
    .DEPTH(SLICE_SNP_DEPTH)
  ) u_snp_queue (
    .clk        (clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .in_valid   (hsnp_valid),
    .in_data    ({hsnp_opcode, hsnp_htag, hsnp_addr}),
    .arrive     (),
    .arrive_data(),
    .head_valid (snp_valid),
    .head_data  ({snp_opcode, snp_htag, snp_line}),
    .pop        (pick_snoop),
    .credit     (hsnp_credit)
  );

  slice_queue #(
    .W    (3 + ENTRY_W),
    .DEPTH(SLICE_CMP_DEPTH)
  ) u_cmp_queue (
    .clk        (clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .in_valid   (hrsp_valid),
    .in_data    ({hrsp_opcode, hrsp_entry}),
    .arrive     (),
    .arrive_data(),
    .head_valid (cmp_valid),
    .head_data  ({cmp_opcode, cmp_entry}),
    .pop        (go_load),
    .credit     (hrsp_credit)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  slice_queue #(
    .W    (2 + ENTRY_W),
    .DEPTH(SLICE_SNPRSP_DEPTH)
  ) u_snprsp_queue (
    .clk        (clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .in_valid   (asnprsp_valid),
    .in_data    ({asnprsp_opcode, asnprsp_entry}),
    .arrive     (sr_arrive),
    .arrive_data(sr_arrive_data),
    .head_valid (sr_valid),
    .head_data  ({sr_opcode, sr_entry}),
    .pop        (pick_sr),
    .credit     (asnprsp_credit)
  );

  slice_req_queue #(
    .W    (RQ_W),
    .XW   (5),
    .DEPTH(SLICE_REQ_DEPTH)
  ) u_req_queue (
    .clk        (clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .in_valid   (areq_valid),
    .in_data    ({areq_opcode, areq_addr, areq_tag, areq_xtag}),
    .arrive     (rq_arrive),
    .arrive_data(rq_arrive_data),
    .attach     (rq_wb),
    .issue_valid(rq_valid),
    .issue_data (rq_data),
    .issue      (pick_req),
    .commit     (commit),
    .send_back  (send_back),
    .credit     (areq_credit)
  );

  assign {rq_opcode, rq_line, rq_atag, rq_xtag} = rq_data[RQ_W-1:0];

  // writeback-sent reports become completions
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      dsent_in <= 1'b0;
    end else begin
      dsent_in <= dsent_valid;
    end
  end

  always_ff @(posedge clk) begin
    dsent_in_entry <= dsent_entry;
  end

  assign dsent_pick = dsent_flag & (~dsent_flag + 1'b1);

  always_comb begin
    dsent_index = '0;
    for (int e = 0; e < N; e++) begin
      if (dsent_pick[e]) begin
        dsent_index = dsent_index | ENTRY_W'(e);
      end
    end
  end

  always_comb begin
    for (int e = 0; e < N; e++) begin
      if (dsent_in && (dsent_in_entry == ENTRY_W'(e))) begin
        dsent_next[e] = 1'b1;
      end else if (pick_dsent && dsent_pick[e]) begin
        dsent_next[e] = 1'b0;
      end else begin
        dsent_next[e] = dsent_flag[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      dsent_flag <= '0;
      dsent_any <= 1'b0;
    end else begin
      dsent_flag <= dsent_next;
      dsent_any <= |dsent_next;
    end
  end

  // ================================================================ allocators
  slice_alloc #(
    .N(R),
    .W(ENTRY_W)
  ) u_req_alloc (
    .clk        (clk),
    .rst_n      (reset_n),
    .take       (pick_req && !rq_xdrop),
    .returned   (req_returned_q),
    .any_free   (req_free),
    .pick_index (req_index)
  );

  slice_alloc #(
    .N(2),
    .W(1)
  ) u_snp_alloc (
    .clk        (clk),
    .rst_n      (reset_n),
    .take       (pick_snoop),
    .returned   (snp_returned),
    .any_free   (snp_free),
    .pick_index (snp_index)
  );

  slice_alloc #(
    .N(2),
    .W(1)
  ) u_vic_alloc (
    .clk        (clk),
    .rst_n      (reset_n),
    .take       (pick_req && rq_read),
    .returned   (vic_returned_q),
    .any_free   (vic_free),
    .pick_index (vic_index)
  );

  slice_alloc #(
    .N(FILL_LINES),
    .W(5)
  ) u_fill_alloc (
    .clk        (clk),
    .rst_n      (reset_n),
    .take       (pick_req && rq_fill),
    .returned   (fill_returned_q),
    .any_free   (fill_free_any),
    .pick_index (fill_index)
  );

  // ================================================================ filter clear after reset
  assign init_run = !init_count[8];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      init_count <= '0;
      init_busy <= 1'b1;
    end else begin
      if (init_run) begin
        init_count <= init_count + 1'b1;
      end
      init_busy <= init_run;
    end
  end

  // ================================================================ S0
  assign s1_drsp = s1_valid && ((s1_src == SRC_ACC_RSP) || (s1_src == SRC_REPLAY) || (s1_src == SRC_SNOOP));
  assign s2_drsp = s2_valid && ((s2_src == SRC_ACC_RSP) || (s2_src == SRC_REPLAY) || (s2_src == SRC_SNOOP));
  assign drsp_room = (32'(drsp_used) + 32'(s1_drsp) + 32'(s2_drsp)) < DRSP_SLOTS;
  assign s1_is_req = s1_valid && (s1_src == SRC_REQ);
  assign buffer_room = (32'(buffer_used) + 32'(s1_is_req) + 32'(s2_valid && (s2_src == SRC_REQ))) < BUFFER_SLOTS;
  assign read_ok = (32'(buffer_used) < BUFFER_SLOTS);

  // request resources
  assign rq_xdrop = (rq_opcode == REQ_XLATEDROP);
  assign rq_read = (rq_opcode == REQ_RDSHARED) || (rq_opcode == REQ_RDOWN) || (rq_opcode == REQ_RDOWNNODATA);
  assign rq_fill = (rq_opcode == REQ_RDSHARED) || (rq_opcode == REQ_RDOWN);
  assign rq_ready = rq_valid
                 && (rq_xdrop || (req_free && (!rq_read || vic_free) && (!rq_fill || fill_free_any)
                                  && buffer_room && read_ok));

  // A GO for a read writes its way in its own S0 slot, so later lookups read the new state from the filter.
  // The GO's entry is looked up a cycle ahead in the GO stage, to keep the table mux off the filter pins.
  assign go_state = state[cmp_entry];
  assign go_line = line[cmp_entry];
  assign go_load = cmp_valid && !init_run && (!go_valid || pick_go);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      go_valid <= 1'b0;
    end else begin
      go_valid <= go_load || (go_valid && !pick_go);
    end
  end

  dcoh_clock_gate u_go_gate (
    .clk      (clk),
    .rst_n    (reset_n),
    .enable   (go_load),
    .scan_en  (scan_en),
    .gated_clk(go_clk)
  );

  always_ff @(posedge go_clk) begin
    go_opcode <= cmp_opcode;
    go_entry <= cmp_entry;
    go_write_q <= ((cmp_opcode == GO_S) || (cmp_opcode == GO_E) || (cmp_opcode == GO_M))
               && ((go_state == T_RD_GO) || (go_state == T_RD_DATA));
    go_set_q <= go_line[7:0];
    go_way_q <= way[cmp_entry];
    go_tag_q <= go_line[SADDR_W-1:8];
    go_grant_q <= ((cmp_opcode == GO_S) && (req_op[cmp_entry] == REQ_RDOWNNODATA)) ? SF_E : cmp_opcode[1:0];
  end

  assign go_write = go_write_q;
  assign go_set = go_set_q;
  assign go_way = go_way_q;

  // an accelerator snoop response writes I or S unless its snoop is marked
  // snoop responses, replays and victims only ever name the last four entries
  assign special_state = state[N-1:R];
  assign special_line = line[N-1:R];
  // An entry's way reaches its field a cycle after S2 chose it, so the entry that S2 wrote last takes it from
  // the copy. That keeps the choice off the fan-out to every entry.
  always_comb begin
    for (int e = 0; e < N; e++) begin
      way_eff[e] = last_fields[e] ? last_way : way[e];
    end
  end

  assign special_way = way_eff[N-1:R];
  assign special_link = link;
  assign special_htag = {{2 * HTAG_W{1'b0}}, htag};
  assign special_no_write = {2'b00, no_write};
  assign sr_special = 2'(sr_entry - ENTRY_W'(R));
  assign s2_special = 2'(s2_entry - ENTRY_W'(R));

  assign sr_state = special_state[sr_special];
  assign sr_host = (sr_state == T_SNP_ACC) && !special_no_write[sr_special];
  assign sr_write = sr_host || (sr_state == T_VIC_SNP);
  assign sr_line = special_line[sr_special];
  assign sr_word = {sr_line[SADDR_W-1:8], (sr_host && sr_opcode[0]) ? SF_S : SF_I};

  // Replays: a parked snoop wakes when its blocking entry has moved on. The wake is registered, which only
  // delays a replay by a cycle, because the flag that marks a replay in flight is checked as it is now.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      replay_wake <= '0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        replay_wake[k] <= (special_state[k] == T_SNP_PARK) && !replaying[k]
                       && !(live[NW'(special_link[k])] && blocks[NW'(special_link[k])]);
      end
    end
  end

  assign replay_ready = replay_wake & ~replaying;

  assign replay_index = !replay_ready[0];
  assign replay_entry = ENTRY_W'(R) + ENTRY_W'(replay_index);

  // A host snoop never passes a GO that reached the slice before it or in the same cycle, so that it sees the
  // GO's state. Each queued snoop counts the GOs still ahead of it; GOs are picked in order, so every GO pick
  // takes one off each nonzero count. Later GOs do not hold the snoop back.
  assign go_unapplied_next = go_unapplied + 4'(hrsp_valid) - 4'(pick_go);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      go_unapplied <= '0;
      ahead_write <= '0;
      ahead_read <= '0;
      for (int k = 0; k < SLICE_SNP_DEPTH; k++) begin
        snoop_ahead[k] <= '0;
      end
    end else begin
      go_unapplied <= go_unapplied_next;
      if (hsnp_valid) begin
        ahead_write <= (ahead_write == SNP_PW'(SLICE_SNP_DEPTH - 1)) ? '0 : ahead_write + 1'b1;
      end
      if (pick_snoop) begin
        ahead_read <= (ahead_read == SNP_PW'(SLICE_SNP_DEPTH - 1)) ? '0 : ahead_read + 1'b1;
      end
      for (int k = 0; k < SLICE_SNP_DEPTH; k++) begin
        if (hsnp_valid && (ahead_write == SNP_PW'(k))) begin
          snoop_ahead[k] <= go_unapplied_next;
        end else if (pick_go && (snoop_ahead[k] != '0)) begin
          snoop_ahead[k] <= snoop_ahead[k] - 1'b1;
        end
      end
    end
  end

  assign snoop_go_clear = (snoop_ahead[ahead_read] == '0);

  // pick: accelerator snoop responses, host snoops, GOs, fill and sent events, replays, requests
  // Snoop responses and host snoops come first because the two snoop entries are the scarce resource: a
  // response gives one back, and a snoop only passes GOs that came after it.
  assign pick_sr = !init_run && sr_valid && drsp_room;
  assign pick_snoop = !init_run && !pick_sr && read_snoop;
  assign pick_go = !init_run && !pick_sr && !read_snoop && go_valid;
  assign pick_fill = !init_run && !pick_sr && !read_snoop && !go_valid && fill_event_valid;
  assign pick_dsent = !init_run && !pick_sr && !read_snoop && !go_valid && !fill_event_valid && dsent_any;
  assign s0_lookup_slot = !init_run && !pick_sr && !go_valid && !fill_event_valid && !dsent_any;
  assign pick_replay = s0_lookup_slot && !read_snoop && read_replay;
  assign pick_req = s0_lookup_slot && !read_snoop && !read_replay && rq_ready;
  assign s0_valid = pick_go || pick_sr || pick_fill || pick_dsent || pick_replay || pick_snoop || pick_req;

  always_comb begin
    s0_src = SRC_REQ;
    s0_message = {MC_REQ, rq_opcode};
    s0_entry = req_index;
    s0_line = rq_line;
    s0_htag = snp_htag;
    if (pick_sr) begin
      s0_src = SRC_ACC_RSP;
      s0_message = {MC_ACC_RSP, sr_opcode};
      s0_entry = sr_entry;
    end else if (pick_go) begin
      s0_src = SRC_GO;
      s0_message = {MC_GO, go_opcode};
      s0_entry = go_entry;
    end else if (pick_fill) begin
      s0_src = SRC_FILL;
      s0_message = M_FILL;
      s0_entry = fill_event_entry;
    end else if (pick_dsent) begin
      s0_src = SRC_DSENT;
      s0_message = M_DSENT;
      s0_entry = dsent_index;
    end else if (pick_replay) begin
      s0_src = SRC_REPLAY;
      s0_message = {MC_SNP, snp_op[R + 32'(replay_index)]};
      s0_entry = replay_entry;
      s0_line = replay_line;
      s0_htag = special_htag[replay_index];
    end else if (pick_snoop) begin
      s0_src = SRC_SNOOP;
      s0_message = {MC_SNP, snp_opcode};
      s0_entry = ENTRY_W'(R) + ENTRY_W'(snp_index);
      s0_line = snp_line;
    end
  end

  // lookup candidates
  assign read_replay = (|replay_ready) && drsp_room && read_ok;
  assign read_snoop = snoop_go_clear && snp_valid && snp_free && drsp_room && read_ok;
  assign replay_line = special_line[replay_index];

  // filter port: clear, lookup, completion write, or a queued invalidation
  assign s0_read = pick_replay || pick_snoop || (pick_req && !rq_xdrop);
  assign s0_write = (pick_go && go_write) || (pick_sr && sr_write);
  assign s0_write_set = pick_sr ? sr_line[7:0] : go_set;
  assign s0_write_way = pick_sr ? special_way[sr_special] : go_way;
  // A queued invalidation takes any slot that neither writes nor looks up, such as the GO-I of a CleanEvict,
  // except a snoop response slot: the address follows the pick from its earliest terms, and a response that
  // does not write is rare.
  assign s0_drain = !init_run && !pick_sr && !(pick_go && go_write) && !s0_read && drain_valid;

  always_comb begin
    for (int k = 0; k < WAYS; k++) begin
      way_ce[k] = init_run || s0_read || (s0_write && (s0_write_way == 3'(k))) || (s0_drain && (drain_way == 3'(k)));
      way_we[k] = init_run || (s0_write && (s0_write_way == 3'(k))) || (s0_drain && (drain_way == 3'(k)));
    end
    if (init_run) begin
      way_addr = init_count[7:0];
    end else if (pick_sr) begin
      way_addr = sr_line[7:0];
    end else if (read_snoop) begin
      way_addr = snp_line[7:0];
    end else if (go_valid) begin
      way_addr = go_write ? go_set : drain_set;
    end else if (fill_event_valid || dsent_any) begin
      way_addr = drain_set;
    end else if (read_replay) begin
      way_addr = replay_line[7:0];
    end else if (rq_ready && !rq_xdrop) begin
      way_addr = rq_line[7:0];
    end else begin
      way_addr = drain_set;
    end
    if (init_run) begin
      way_wdata = '0;
    end else if (pick_sr) begin
      way_wdata = sr_word;
    end else if (go_valid && go_write) begin
      way_wdata = {go_tag_q, go_grant_q};
    end else begin
      way_wdata = '0;
    end
  end

  for (genvar k = 0; k < WAYS; k++) begin : g_way
    sf_way_ram u_way (
      .clk  (clk),
      .ce   (way_ce[k]),
      .we   (way_we[k]),
      .addr (way_addr),
      .wdata(way_wdata),
      .rdata(way_rdata[k])
    );
  end

  // A GO that writes a way marks a host snoop that looked it up earlier. A snoop still in S1 or S2 has no
  // entry to mark yet, so S2 marks it as it writes the fields when a GO wrote its set and way in either cycle.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      go_wrote_q <= 1'b0;
    end else begin
      go_wrote_q <= pick_go && go_write;
    end
  end

  always_ff @(posedge clk) begin
    go_wrote_set_q <= go_set;
    go_wrote_way_q <= go_way;
    go_wrote_entry_q <= go_entry;
  end

  assign go_now_marks = pick_go && go_write && (go_set == s2_set) && eff_hit[go_way];
  assign snoop_no_write = go_now_marks || (go_wrote_q && (go_wrote_set_q == s2_set) && eff_hit[go_wrote_way_q]);
  assign snoop_no_write_entry = go_now_marks ? go_entry : go_wrote_entry_q;

  for (genvar k = 0; k < 2; k++) begin : g_snoop_mark
    logic [7:0] snoop_set;

    assign snoop_set = special_line[k][7:0];
    assign no_write_set[k] = pick_go && go_write && (special_state[k] == T_SNP_ACC)
                          && (special_way[k] == go_way) && (snoop_set == go_set);
  end

  // replay flags
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      replaying <= '0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        if (pick_replay && (replay_index == 1'(k))) begin
          replaying[k] <= 1'b1;
        end else if (s2_valid && (s2_src == SRC_REPLAY) && (s2_entry == ENTRY_W'(R + k))) begin
          replaying[k] <= 1'b0;
        end
      end
    end
  end

  // ================================================================ S1
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= s0_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_src <= s0_src;
    s1_message <= s0_message;
    s1_read <= s0_read;
    s1_entry <= s0_entry;
    s1_line <= s0_line;
    s1_htag <= s0_htag;
    s1_atag <= rq_atag;
    s1_xtag <= rq_xtag;
    s1_wb <= rq_data[RQ_W +: 5];
    s1_xdrop <= pick_req && rq_xdrop;
    s1_res_primary <= pick_snoop || (pick_req && !rq_xdrop);
    s1_res_victim <= pick_req && rq_read;
    s1_victim_index <= vic_index;
    s1_res_fill <= pick_req && rq_fill;
    s1_fill <= fill_index;
  end

  // the named entry's state, corrected for the S2 write of the same entry
  always_ff @(posedge clk) begin
    if (primary_write && (s2_entry == s1_entry)) begin
      entry_state <= t_next_state;
      entry_live <= (t_next_state != T_FREE);
    end else begin
      entry_state <= state[s1_entry];
      entry_live <= live[NW'(s1_entry)];
    end
    entry_nodata <= (req_op[s1_entry] == REQ_RDOWNNODATA);
  end

  // tag compare
  always_comb begin
    for (int k = 0; k < WAYS; k++) begin
      s1_way_valid[k] = (way_rdata[k][1:0] != SF_I);
      s1_way_hit[k] = s1_way_valid[k] && (way_rdata[k][SF_WORD_W-1:2] == s1_line[SADDR_W-1:8]);
    end
  end

  // ================================================================ S2 registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s2_valid <= 1'b0;
      s2_squash <= 1'b0;
      send_back_q <= 1'b0;
      last_fields <= '0;
      last_holds <= 1'b0;
      last_victim <= '0;
    end else begin
      s2_valid <= s1_valid;
      s2_squash <= s1_is_req && (send_back || send_back_q);
      send_back_q <= send_back;
      last_fields <= (request_fields || snoop_fields) ? s2_onehot : '0;
      last_holds <= (request_fields || snoop_fields) && holds_way(t_next_state);
      last_victim <= '0;
      last_victim[N-2] <= victim_write && victim_select[0];
      last_victim[N-1] <= victim_write && victim_select[1];
    end
  end

  always_ff @(posedge clk) begin
    s2_src <= s1_src;
    s2_message <= s1_message;
    s2_entry <= s1_entry;
    s2_line <= s1_line;
    s2_htag <= s1_htag;
    s2_atag <= s1_atag;
    s2_xtag <= s1_xtag;
    s2_wb <= s1_wb;
    s2_xdrop <= s1_xdrop;
    s2_res_primary <= s1_res_primary;
    s2_res_victim <= s1_res_victim;
    s2_victim_index <= s1_victim_index;
    s2_res_fill <= s1_res_fill;
    s2_fill <= s1_fill;
    s2_way_valid <= s1_way_valid;
    s2_way_hit <= s1_way_hit;
    for (int k = 0; k < WAYS; k++) begin
      s2_way_state[k] <= way_rdata[k][1:0];
    end
    fix_line_eq <= (s1_line == s2_line);
    fix_set_eq <= (s1_line[7:0] == s2_line[7:0]);
    fix_xtag_eq <= (s1_xtag == s2_xtag);
    last_victim_way <= victim_way;
    last_way <= chosen_way;
  end

  // victim tags are needed only by reads
  dcoh_clock_gate u_tag_gate (
    .clk      (clk),
    .rst_n    (reset_n),
    .enable   (s1_is_req && s1_read),
    .scan_en  (scan_en),
    .gated_clk(tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    for (int k = 0; k < WAYS; k++) begin
      s2_way_tag[k] <= way_rdata[k][SF_WORD_W-1:2];
    end
  end

  // ================================================================ table
  slice_table #(
    .REQUESTS(R),
    .N       (N)
  ) u_table (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .s1_compare    (s1_valid && (s1_read || s1_xdrop)),
    .s1_line       (s1_line),
    .s1_xtag       (s1_xtag),
    .line_match    (line_match),
    .set_now       (set_now),
    .xtag_match    (xtag_match),
    .primary       (s2_onehot),
    .primary_write (primary_write),
    .primary_state (t_next_state),
    .request_fields(request_fields),
    .snoop_fields  (snoop_fields),
    .write_line    (s2_line),
    .way_late      (last_fields[R+1:0]),
    .late_way      (last_way),
    .write_req_op  (t_dreq_op),
    .write_atag    (s2_atag),
    .write_xtag    (s2_xtag),
    .write_fill    (s2_fill),
    .write_wb      (s2_wb),
    .write_htag    (s2_htag),
    .write_snp_op  (s2_message[1:0]),
    .write_link    (blocker),
    .rsp_op_write  (s2_act && t_rsp_op_write),
    .write_rsp_op  (t_rsp_op),
    .set_asnp      (t_asnp && !asnp_idle),
    .victim_select (victim_select),
    .victim_write  (victim_write),
    .victim_line   (victim_line),
    .victim_way    (victim_way),
    .victim_link   (s2_entry),
    .wake          (wake),
    .no_write_set  (no_write_set),
    .no_write_entry(go_entry),
    .snoop_no_write(snoop_no_write),
    .snoop_no_write_entry(snoop_no_write_entry),
    .accept_end    (accept_end),
    .accept_valid  (accept_valid),
    .accept_entry  (accept_entry),
    .asnp_clear    (asnp_clear),
    .asnp_taken    (asnp_taken[1:0]),
    .state         (state),
    .live          (live),
    .blocks        (blocks),
    .hold          (hold),
    .wants_fill    (wants_fill),
    .line          (line),
    .way           (way),
    .link          (link),
    .req_op        (req_op),
    .rsp_op        (rsp_op),
    .atag          (atag),
    .fill_line     (fill_line),
    .wb_line       (wb_line),
    .htag          (htag),
    .snp_op        (snp_op),
    .asnp_pending  (asnp_pending),
    .no_write      (no_write)
  );

  // ================================================================ S2
  assign s2_act = s2_valid && !s2_squash;
  assign s2_set = s2_line[7:0];

  // S2's entry, decoded in S1
  always_ff @(posedge clk) begin
    s2_onehot <= '0;
    s2_onehot[NW'(s1_entry)] <= 1'b1;
  end

  // Entries written in the last cycle were compared in S1 before the write, so their results come from
  // comparing with the operation that wrote them. A new victim's line is the tag that this lookup hit.
  assign line_eff = (line_match & ~last_fields & ~last_victim)
                  | (last_fields & {N{fix_line_eq}})
                  | (last_victim & {N{fix_set_eq && s2_way_hit[last_victim_way]}});
  assign xtag_eff = (xtag_match & ~last_fields[R-1:0]) | (last_fields[R-1:0] & {R{fix_xtag_eq}});

  // entries on the line
  assign live_match = line_eff & live & ~s2_onehot;
  assign block_match = live_match & blocks;
  assign block_pick = block_match & (~block_match + 1'b1);

  always_comb begin
    blocker = '0;
    for (int e = 0; e < N; e++) begin
      if (block_pick[e]) begin
        blocker = blocker | ENTRY_W'(e);
      end
    end
  end

  always_comb begin
    if (|block_match) begin
      line_state = LINE_BLOCKED;
    end else if (|live_match) begin
      line_state = LINE_LIVE;
    end else begin
      line_state = LINE_CLEAR;
    end
  end

  // Ways held by live entries of the set. S1 builds the mask from the table as it is then, and S2 adds the way
  // that its previous operation took in the same set. Nothing else starts holding a way, and a hold that ended
  // in between only keeps its way out of the choice for one more operation.
  always_comb begin
    for (int k = 0; k < WAYS; k++) begin
      held_s1[k] = 1'b0;
      for (int e = 0; e < N; e++) begin
        held_s1[k] = held_s1[k] || (set_now[e] && hold[e] && (way_eff[e] == 3'(k)));
      end
    end
  end

  always_ff @(posedge clk) begin
    held_q <= held_s1;
  end

  always_comb begin
    held = held_q;
    if (last_holds && fix_set_eq) begin
      held[last_way] = 1'b1;
    end
  end

  // way data, with queued invalidations applied
  assign eff_valid = s2_way_valid & ~buffer_invalid;
  assign eff_hit = s2_way_hit & ~buffer_invalid;
  assign hit_any = |eff_hit;

  always_comb begin
    hit_way = '0;
    hit_state = SF_I;
    for (int k = 0; k < WAYS; k++) begin
      if (eff_hit[k]) begin
        hit_way = hit_way | 3'(k);
        hit_state = hit_state | s2_way_state[k];
      end
    end
  end

  assign filter_state = hit_any ? hit_state : SF_I;

  slice_way_choice u_way_choice (
    .way_valid (eff_valid),
    .way_held  (held),
    .pointer   (victim_pointer),
    .room      (room),
    .free_way  (free_way),
    .victim_way(victim_way)
  );


  coherence_table u_coherence_table (
    .message       (s2_message),
    .filter_state  (filter_state),
    .room          (room),
    .line_state    (line_state),
    .entry_state   (entry_state),
    .entry_nodata  (entry_nodata),
    .next_state    (t_next_state),
    .send_back     (t_send_back),
    .fields        (t_fields),
    .way_sel       (t_way_sel),
    .invalidate    (t_invalidate),
    .victim        (t_victim),
    .wake_requester(t_wake),
    .discard       (t_discard),
    .xdrop         (t_xdrop),
    .dreq          (t_dreq),
    .dreq_op       (t_dreq_op),
    .drsp          (t_drsp),
    .drsp_op       (t_drsp_op),
    .asnp          (t_asnp),
    .arsp          (t_arsp),
    .arsp_ram      (t_arsp_ram),
    .rsp_op_write  (t_rsp_op_write),
    .rsp_op        (t_rsp_op),
    .ddata         (t_ddata),
    .ddata_kind    (t_ddata_kind)
  );

  always_comb begin
    case (t_way_sel)
      WAY_FREE: chosen_way = free_way;
      WAY_VICTIM: chosen_way = victim_way;
      default: chosen_way = hit_way;
    endcase
  end

  // entry updates
  assign primary_write = s2_act && !s2_xdrop;
  assign request_fields = s2_act && t_fields && (s2_src == SRC_REQ);
  assign snoop_fields = s2_act && t_fields && ((s2_src == SRC_SNOOP) || (s2_src == SRC_REPLAY));
  assign victim_write = s2_act && t_victim;
  assign victim_select = s2_victim_index ? 2'b10 : 2'b01;
  assign victim_line = {s2_way_tag[victim_way], s2_set};

  always_comb begin
    wake = '0;
    if (s2_act && t_wake) begin
      wake[NW'(special_link[s2_special])] = 1'b1;
    end
  end

  // request order
  assign send_back = s2_act && (s2_src == SRC_REQ) && t_send_back;
  assign commit = s2_act && (s2_src == SRC_REQ) && !t_send_back;

  // entries and lines given back
  assign primary_release = s2_valid
                        && (s2_squash ? s2_res_primary
                                      : (primary_write && (t_next_state == T_FREE)
                                         && (s2_res_primary || entry_live)));

  always_comb begin
    req_returned = accept_end[R-1:0];
    snp_ended = '0;
    vic_returned = '0;
    if (primary_release) begin
      if (s2_entry < ENTRY_W'(R)) begin
        req_returned[RW'(s2_entry)] = 1'b1;
      end else if (s2_entry < ENTRY_W'(R + 2)) begin
        snp_ended[s2_entry[0]] = (s2_src != SRC_ACC_RSP);
      end else begin
        vic_returned[s2_entry[0]] = 1'b1;
      end
    end
    if (s2_valid && s2_res_victim && (s2_squash || !t_victim)) begin
      vic_returned[s2_victim_index] = 1'b1;
    end
    fill_returned = fill_freed;
    if (s2_valid && s2_res_fill && (s2_squash || !request_fields)) begin
      fill_returned[s2_fill] = 1'b1;
    end
  end

  // Snoop entries go straight back to their free list, since a hitting snoop holds one for the whole
  // accelerator round trip. The answer of a snoop at the accelerator always ends it, so its entry is given back
  // when S0 picks the answer: the next snoop in it reaches S2 after the answer does. A snoop entry whose FwdM
  // line has not come in on awdata yet stays taken until it does, because awdata names the line by the entry.
  assign sr_snoop_end[0] = pick_sr && (sr_special == 2'd0) && (sr_state == T_SNP_ACC);
  assign sr_snoop_end[1] = pick_sr && (sr_special == 2'd1) && (sr_state == T_SNP_ACC);
  assign snoop_fwd[0] = sr_arrive && sr_arrive_data[7] && (sr_arrive_data[ENTRY_W-1:0] == ENTRY_W'(R));
  assign snoop_fwd[1] = sr_arrive && sr_arrive_data[7] && (sr_arrive_data[ENTRY_W-1:0] == ENTRY_W'(R + 1));
  assign snoop_data_due = (snoop_data_wait | snoop_fwd) & ~snoop_data_written;
  assign snp_returned = ((snp_ended | sr_snoop_end) & ~snoop_data_due) | (snoop_end_late & snoop_data_written);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      snoop_data_wait <= '0;
      snoop_end_late <= '0;
    end else begin
      snoop_data_wait <= (snoop_data_wait | snoop_fwd) & ~snoop_data_written;
      snoop_end_late <= (snoop_end_late | ((snp_ended | sr_snoop_end) & snoop_data_due)) & ~snoop_data_written;
    end
  end

  // Other entries and lines go back to their free lists a cycle later, to keep the S2 decode off the lists.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      req_returned_q <= '0;
      vic_returned_q <= '0;
      fill_returned_q <= '0;
    end else begin
      req_returned_q <= req_returned;
      vic_returned_q <= vic_returned;
      fill_returned_q <= fill_returned;
    end
  end

  // filter invalidations and the victim pointer
  assign buffer_push = s2_act && t_invalidate;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      victim_pointer <= '0;
    end else if (victim_write) begin
      victim_pointer <= victim_way + 1'b1;
    end
  end

  slice_update_buffer #(
    .SLOTS(BUFFER_SLOTS)
  ) u_update_buffer (
    .clk           (clk),
    .rst_n         (reset_n),
    .push          (buffer_push),
    .push_set      (s2_set),
    .push_way      (chosen_way),
    .drain         (s0_drain),
    .drain_valid   (drain_valid),
    .drain_set     (drain_set),
    .drain_way     (drain_way),
    .cancel        (s0_write),
    .cancel_set    (s0_write_set),
    .cancel_way    (s0_write_way),
    .compare_set   (s1_line[7:0]),
    .pushed_set_equal(fix_set_eq),
    .search_invalid(buffer_invalid),
    .used          (buffer_used)
  );

  // snoop responses and writeback lines
  assign drsp_push = s2_act && t_drsp;
  assign drsp_push_htag = (s2_src == SRC_ACC_RSP) ? special_htag[s2_special] : s2_htag;
  assign job_valid = s2_act && t_ddata;
  assign job_line = (t_ddata_kind || (s2_entry >= ENTRY_W'(R))) ? special_wb_line[s2_special] : wb_line[s2_entry];
  assign job_tag = t_ddata_kind ? special_htag[s2_special] : HTAG_W'(s2_entry);
  assign discard_valid = s2_act && t_discard;

  // XlateDrop waits for the earlier requests with its tag
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      xd_active <= 1'b0;
      xd_mask <= '0;
      xdrop_done <= 1'b0;
    end else begin
      xdrop_done <= 1'b0;
      if (s2_act && t_xdrop) begin
        xd_active <= 1'b1;
        xd_mask <= xtag_eff & live[R-1:0] & ~accept_end[R-1:0];
      end else if (xd_active) begin
        xd_mask <= xd_mask & ~accept_end[R-1:0];
        if (xd_mask == '0) begin
          xd_active <= 1'b0;
          xdrop_done <= 1'b1;
        end
      end
    end
  end

  // events
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ev_snoop_hit <= 1'b0;
      ev_snoop_miss <= 1'b0;
      ev_victim <= 1'b0;
      ev_wait <= 1'b0;
    end else begin
      ev_snoop_hit <= s2_act && (s2_src == SRC_SNOOP) && hit_any;
      ev_snoop_miss <= s2_act && (s2_src == SRC_SNOOP) && !hit_any;
      ev_victim <= victim_write;
      ev_wait <= send_back;
    end
  end

  // ================================================================ data and channels
  slice_data #(
    .REQUESTS(R),
    .N       (N)
  ) u_data (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .hdata_valid     (hdata_valid),
    .hdata_entry     (hdata_entry),
    .hdata_data      (hdata_data),
    .hdata_credit    (hdata_credit),
    .awdata_valid    (awdata_valid),
    .awdata_kind     (awdata_kind),
    .awdata_tag      (awdata_tag),
    .awdata_data     (awdata_data),
    .wb_take_request (rq_arrive && (rq_arrive_data[RQ_W-1 -: 3] == REQ_DIRTYEVICT)),
    .wb_take_atag    (rq_arrive_data[XTAG_W +: ATAG_W]),
    .wb_request_line (rq_wb),
    .wb_take_snoop   (sr_arrive && sr_arrive_data[7]),
    .wb_take_special (2'(sr_arrive_data[ENTRY_W-1:0] - ENTRY_W'(R))),
    .special_wb_line (special_wb_line),
    .snoop_data_written(snoop_data_written),
    .wb_credit       (wb_credit),
    .job_valid       (job_valid),
    .job_line        (job_line),
    .job_kind        (t_ddata_kind),
    .job_tag         (job_tag),
    .discard_valid   (discard_valid),
    .discard_line    (s2_wb),
    .fill_event_valid(fill_event_valid),
    .fill_event_entry(fill_event_entry),
    .fill_event_pop  (pick_fill),
    .fill_free       (fill_freed),
    .wants_fill      (wants_fill),
    .arsp_load_tail  (s2_valid),
    .arsp_push       (s2_act && t_arsp),
    .arsp_push_entry (RW'(s2_entry)),
    .arsp_push_ram   (t_arsp_ram),
    .rsp_op          (rsp_op),
    .atag            (atag),
    .fill_line       (fill_line),
    .accept_end      (accept_end),
    .accept_valid    (accept_valid),
    .accept_entry    (accept_entry),
    .arsp_valid      (arsp_valid),
    .arsp_opcode     (arsp_opcode),
    .arsp_tag        (arsp_tag),
    .arsp_data       (arsp_data),
    .arsp_credit     (arsp_credit),
    .ddata_valid     (ddata_valid),
    .ddata_kind      (ddata_kind),
    .ddata_tag       (ddata_tag),
    .ddata_data      (ddata_data),
    .ddata_credit    (ddata_credit)
  );

  slice_channels #(
    .REQUESTS  (R),
    .N         (N),
    .DRSP_SLOTS(DRSP_SLOTS)
  ) u_channels (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .dreq_load     (s2_valid),
    .dreq_wake     (s2_act && t_wake),
    .dreq_wake_entry(NW'(special_link[s2_special])),
    .dreq_push     (s2_act && t_dreq),
    .dreq_push_entry(NW'(s2_entry)),
    .asnp_now      (s2_act && t_asnp),
    .asnp_now_opcode(s2_message[1:0]),
    .asnp_now_addr (s2_line),
    .asnp_now_entry(s2_entry),
    .asnp_idle     (asnp_idle),
    .asnp_pending  (asnp_pending),
    .req_op        (req_op),
    .snp_op        (snp_op[N-1:R]),
    .line          (line),
    .asnp_clear    (asnp_clear),
    .drsp_push     (drsp_push),
    .drsp_push_op  (t_drsp_op),
    .drsp_push_htag(drsp_push_htag),
    .drsp_used     (drsp_used),
    .dreq_valid    (dreq_valid),
    .dreq_opcode   (dreq_opcode),
    .dreq_entry    (dreq_entry),
    .dreq_addr     (dreq_addr),
    .dreq_credit   (dreq_credit),
    .drsp_valid    (drsp_valid),
    .drsp_opcode   (drsp_opcode),
    .drsp_htag     (drsp_htag),
    .drsp_credit   (drsp_credit),
    .asnp_valid    (asnp_valid),
    .asnp_opcode   (asnp_opcode),
    .asnp_addr     (asnp_addr),
    .asnp_entry    (asnp_entry),
    .asnp_credit   (asnp_credit),
    .asnp_taken    (asnp_taken)
  );

endmodule
