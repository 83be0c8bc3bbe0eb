// Line buffers of one coherence slice and the two data channels that leave it
//
// Two line_ram halves side by side form one 64-line buffer: rows 0 to 31 hold fill lines and rows 32 to 63
// writeback lines, so a whole line is read or written in one cycle. Accelerator lines (awdata) have no credit
// and take the port in the cycle after they arrive. A fill whose GO has been applied goes straight from the
// fill input to arsp when there is a credit; any other fill is written to the buffer and reported to S0 as a
// fill event. Other responses leave in the order S2 queued them, taking turns with bypassed fills. Writeback
// lines are sent on ddata once S2 has queued them and their data has arrived.
module slice_data
  import dcoh_pkg::*;
  import slice_pkg::*;
#(
  parameter int REQUESTS = TABLE_ENTRIES,
  parameter int N = REQUESTS + 4
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // fill input
  input  logic                       hdata_valid,
  input  logic [ENTRY_W-1:0]         hdata_entry,
  input  logic [LINE_W-1:0]          hdata_data,
  output logic                       hdata_credit,

  // accelerator lines
  input  logic                       awdata_valid,
  input  logic                       awdata_kind,
  input  logic [ATAG_W-1:0]          awdata_tag,
  input  logic [LINE_W-1:0]          awdata_data,

  // writeback line allocation
  input  logic                       wb_take_request,
  input  logic [ATAG_W-1:0]          wb_take_atag,
  output logic [4:0]                 wb_request_line,
  input  logic                       wb_take_snoop,
  input  logic [1:0]                 wb_take_special,
  output logic [3:0][4:0]            special_wb_line,
  output logic [1:0]                 snoop_data_written,
  output logic                       wb_credit,

  // S2
  input  logic                       job_valid,
  input  logic [4:0]                 job_line,
  input  logic                       job_kind,
  input  logic [HTAG_W-1:0]          job_tag,
  input  logic                       discard_valid,
  input  logic [4:0]                 discard_line,

  // fill events to S0 and fill lines given back
  output logic                       fill_event_valid,
  output logic [ENTRY_W-1:0]         fill_event_entry,
  input  logic                       fill_event_pop,
  output logic [FILL_LINES-1:0]      fill_free,

  // responses queued by S2
  input  logic                       arsp_load_tail,
  input  logic                       arsp_push,
  input  logic [$clog2(REQUESTS)-1:0] arsp_push_entry,
  input  logic                       arsp_push_ram,

  // table
  input  logic [REQUESTS-1:0]             wants_fill,
  input  logic [REQUESTS-1:0][2:0]        rsp_op,
  input  logic [REQUESTS-1:0][ATAG_W-1:0] atag,
  input  logic [REQUESTS-1:0][4:0]        fill_line,
  output logic [N-1:0]               accept_end,
  output logic                       accept_valid,
  output logic [ENTRY_W-1:0]         accept_entry,

  // response to the accelerator
  output logic                       arsp_valid,
  output logic [2:0]                 arsp_opcode,
  output logic [ATAG_W-1:0]          arsp_tag,
  output logic [LINE_W-1:0]          arsp_data,
  input  logic                       arsp_credit,

  // line to the host
  output logic                       ddata_valid,
  output logic                       ddata_kind,
  output logic [HTAG_W-1:0]          ddata_tag,
  output logic [LINE_W-1:0]          ddata_data,
  input  logic                       ddata_credit
);

  localparam int HALF = LINE_W / 2;
  localparam int RW = $clog2(REQUESTS);
  localparam int NW = $clog2(N);
  localparam int QW = $clog2(REQUESTS + 1);

  // line buffer port
  logic              ram_ce;
  logic              ram_we;
  logic [5:0]        ram_addr;
  logic [LINE_W-1:0] ram_wdata;
  logic [LINE_W-1:0] ram_rdata;

  // fill input
  logic                      fill_head_valid;
  logic [ENTRY_W+LINE_W-1:0] fill_head;
  logic [ENTRY_W-1:0]        fill_head_entry;
  logic [RW-1:0]             fill_head_index;
  logic [LINE_W-1:0]         fill_head_data;
  logic [4:0]                fill_head_line;
  logic                      fill_pop;
  logic                      fill_bypass;
  logic                      fill_wait;
  logic                      fill_write;
  logic [1:0]                fill_events;
  logic [ENTRY_W-1:0]        event_entry [2];
  logic                      event_room;

  // accelerator line register
  logic              aw_valid;
  logic              aw_kind;
  logic [ATAG_W-1:0] aw_tag;
  logic [LINE_W-1:0] aw_data;
  logic              aw_clk;
  logic [4:0]        aw_line;
  logic [4:0]        aw_cam_line;
  logic [WB_LINES-1:0] aw_hit;
  logic [1:0]        aw_special;

  // writeback lines
  logic [WB_LINES-1:0] wb_free;
  logic [WB_LINES-1:0] wb_low_pick;
  logic [WB_LINES-1:0] wb_high_pick;
  logic [4:0]          wb_snoop_line;
  logic [WB_LINES-1:0] cam_valid;
  logic [ATAG_W-1:0]   cam_tag [WB_LINES];
  logic [WB_LINES-1:0] arrived;
  logic [WB_LINES-1:0] discarded;
  logic [WB_LINES-1:0] job;
  logic [WB_LINES-1:0] job_kinds;
  logic [HTAG_W-1:0]   job_tags [WB_LINES];
  logic [WB_LINES-1:0] wb_release;
  logic                discard_now;
  logic                arrival_release;
  logic [5:0]          wb_returns;
  logic [1:0]          wb_released;

  // arsp launcher
  logic [RW-1:0]       rsp_head;
  logic [RW-1:0]       rsp_tail;
  logic [QW-1:0]       rsp_count;
  logic [RW+5:0]       rsp_order [REQUESTS];
  logic [4:0]          rsp_fill;
  logic                rsp_ready;
  logic                rsp_load;
  logic                rsp_ram;
  logic [RW-1:0]       rsp_index;
  logic                rsp_pop;
  logic                rsp_turn;
  logic                bypass_first;
  logic [1:0]          arsp_credits;
  logic                arsp_credit_in;
  logic                arsp_can;
  logic                bypass_ready;
  logic                rsp_go;
  logic                rsp_now;
  logic                arsp_read;
  logic                arsp_wait;
  logic [2:0]          wait_op;
  logic [ATAG_W-1:0]   wait_tag;
  logic [ENTRY_W-1:0]  wait_entry;
  logic [4:0]          wait_fill;
  logic                arsp_load;
  logic [ENTRY_W-1:0]  load_entry;
  logic [ENTRY_W-1:0]  sent_entry;
  logic                arsp_data_clk;
  logic [1:0]          track_count;
  logic                track_pop;
  logic [ENTRY_W-1:0]  track_entry [2];

  // ddata launcher
  logic [WB_LINES-1:0] ddata_ready;
  logic [WB_LINES-1:0] ddata_pick;
  logic [WB_LINES-1:0] ddata_release;
  logic [4:0]          ddata_line;
  logic [1:0]          ddata_credits;
  logic                ddata_credit_in;
  logic                ddata_go;
  logic                ddata_read;
  logic                ddata_wait;
  logic [4:0]          ddata_wait_line;
  logic                ddata_data_clk;

  // ---------------------------------------------------------------- line buffer
  line_ram u_ram_low (
    .clk  (clk),
    .ce   (ram_ce),
    .we   (ram_we),
    .addr (ram_addr),
    .wdata(ram_wdata[HALF-1:0]),
    .rdata(ram_rdata[HALF-1:0])
  );

  line_ram u_ram_high (
    .clk  (clk),
    .ce   (ram_ce),
    .we   (ram_we),
    .addr (ram_addr),
    .wdata(ram_wdata[LINE_W-1:HALF]),
    .rdata(ram_rdata[LINE_W-1:HALF])
  );

  // Accelerator lines first, since they have no credit; then fill writes, arsp reads and ddata reads. The
  // buffer is enabled whenever any of them waits, to keep the pick off the enable; a read that nobody takes is
  // harmless.
  always_comb begin
    ram_ce = aw_valid || fill_head_valid || (rsp_ready && rsp_ram) || (|ddata_ready);
    ram_we = aw_valid || fill_write;
    ram_wdata = aw_valid ? aw_data : fill_head_data;
    if (aw_valid) begin
      ram_addr = {1'b1, aw_line};
    end else if (fill_write) begin
      ram_addr = {1'b0, fill_head_line};
    end else if (arsp_read) begin
      ram_addr = {1'b0, rsp_fill};
    end else begin
      ram_addr = {1'b1, ddata_line};
    end
  end

  // ---------------------------------------------------------------- fill input
  /* verilator lint_off PINCONNECTEMPTY */
  slice_queue #(
    .W    (ENTRY_W + LINE_W),
    .DEPTH(SLICE_FILL_DEPTH)
  ) u_fill_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .in_valid   (hdata_valid),
    .in_data    ({hdata_entry, hdata_data}),
    .arrive     (),
    .arrive_data(),
    .head_valid (fill_head_valid),
    .head_data  (fill_head),
    .pop        (fill_pop),
    .credit     (hdata_credit)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign fill_head_entry = fill_head[LINE_W +: ENTRY_W];
  assign fill_head_data = fill_head[LINE_W-1:0];
  assign fill_head_index = RW'(fill_head_entry);
  assign fill_head_line = fill_line[fill_head_index];

  // A fill whose entry will take it waits a cycle for a busy launcher rather than going to the buffer.
  assign bypass_ready = fill_head_valid && (fill_head_entry < ENTRY_W'(REQUESTS)) && wants_fill[fill_head_index];
  assign fill_bypass = arsp_can && bypass_first;
  assign fill_wait = bypass_ready && (arsp_credits != 2'd0);
  assign event_room = (fill_events != 2'd2);
  assign fill_write = fill_head_valid && !fill_wait && !aw_valid && event_room;
  assign fill_pop = fill_bypass || fill_write;

  // fill events
  assign fill_event_valid = (fill_events != 2'd0);
  assign fill_event_entry = event_entry[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_events <= '0;
    end else begin
      fill_events <= fill_events + 2'(fill_write) - 2'(fill_event_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (fill_event_pop) begin
      event_entry[0] <= event_entry[1];
    end
    if (fill_write) begin
      event_entry[fill_events[0] && !fill_event_pop] <= fill_head_entry;
    end
  end

  // ---------------------------------------------------------------- accelerator line register
  dcoh_clock_gate u_aw_gate (
    .clk      (clk),
    .rst_n    (rst_n),
    .enable   (awdata_valid),
    .scan_en  (scan_en),
    .gated_clk(aw_clk)
  );

  always_ff @(posedge aw_clk) begin
    aw_kind <= awdata_kind;
    aw_tag <= awdata_tag;
    aw_data <= awdata_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_valid <= 1'b0;
    end else begin
      aw_valid <= awdata_valid;
    end
  end

  // kind 0 finds its line by accelerator tag, kind 1 by snoop or victim entry
  // The line flags use the one-hot match; only the buffer address needs the line number.
  always_comb begin
    aw_cam_line = '0;
    for (int l = 0; l < WB_LINES; l++) begin
      aw_hit[l] = aw_valid && (aw_kind ? (special_wb_line[aw_special] == 5'(l))
                                       : (cam_valid[l] && (cam_tag[l] == aw_tag)));
      if (cam_valid[l] && (cam_tag[l] == aw_tag)) begin
        aw_cam_line = aw_cam_line | 5'(l);
      end
    end
  end

  assign aw_special = 2'(aw_tag[ENTRY_W-1:0] - ENTRY_W'(REQUESTS));
  assign aw_line = aw_kind ? special_wb_line[aw_special] : aw_cam_line;
  assign snoop_data_written[0] = aw_valid && aw_kind && (aw_special == 2'd0);
  assign snoop_data_written[1] = aw_valid && aw_kind && (aw_special == 2'd1);

  // ---------------------------------------------------------------- writeback lines
  // a DirtyEvict header takes the lowest free line, a FwdM snoop response the highest
  assign wb_low_pick = wb_free & (~wb_free + 1'b1);

  always_comb begin
    wb_high_pick = '0;
    for (int l = 0; l < WB_LINES; l++) begin
      if (wb_free[l]) begin
        wb_high_pick = '0;
        wb_high_pick[l] = 1'b1;
      end
    end
  end

  always_comb begin
    wb_request_line = '0;
    wb_snoop_line = '0;
    for (int l = 0; l < WB_LINES; l++) begin
      if (wb_low_pick[l]) begin
        wb_request_line = wb_request_line | 5'(l);
      end
      if (wb_high_pick[l]) begin
        wb_snoop_line = wb_snoop_line | 5'(l);
      end
    end
  end

  // a line goes back when ddata has read it out, or when it is discarded and has arrived
  assign discard_now = discard_valid && (arrived[discard_line] || aw_hit[discard_line]);
  assign arrival_release = |(aw_hit & discarded);

  always_comb begin
    wb_release = ddata_release;
    if (discard_now) begin
      wb_release[discard_line] = 1'b1;
    end
    wb_release = wb_release | (aw_hit & discarded);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_free <= '1;
      cam_valid <= '0;
      arrived <= '0;
      discarded <= '0;
      job <= '0;
      wb_returns <= '0;
      wb_released <= '0;
      wb_credit <= 1'b0;
    end else begin
      for (int l = 0; l < WB_LINES; l++) begin
        if ((wb_take_request && wb_low_pick[l]) || (wb_take_snoop && wb_high_pick[l])) begin
          wb_free[l] <= 1'b0;
          cam_valid[l] <= wb_take_request && wb_low_pick[l];
          arrived[l] <= 1'b0;
          discarded[l] <= 1'b0;
          job[l] <= 1'b0;
        end else if (wb_release[l]) begin
          wb_free[l] <= 1'b1;
          cam_valid[l] <= 1'b0;
          arrived[l] <= 1'b0;
          discarded[l] <= 1'b0;
          job[l] <= 1'b0;
        end else begin
          if (aw_hit[l]) begin
            arrived[l] <= 1'b1;
            cam_valid[l] <= 1'b0;
          end
          if (discard_valid && (discard_line == 5'(l))) begin
            discarded[l] <= 1'b1;
          end
          if (job_valid && (job_line == 5'(l))) begin
            job[l] <= 1'b1;
          end else if (ddata_read && ddata_pick[l]) begin
            job[l] <= 1'b0;
          end
        end
      end
      wb_released <= 2'(|ddata_release) + 2'(discard_now) + 2'(arrival_release);
      wb_returns <= wb_returns + 6'(wb_released) - 6'(wb_returns != 6'd0);
      wb_credit <= (wb_returns != 6'd0);
    end
  end

  for (genvar l = 0; l < WB_LINES; l++) begin : g_wb_line
    logic              cam_clk;
    logic              job_clk;
    logic [ATAG_W-1:0] cam_q;
    logic              kind_q;
    logic [HTAG_W-1:0] tag_q;

    dcoh_clock_gate u_cam_gate (
      .clk      (clk),
      .rst_n    (rst_n),
      .enable   (wb_take_request && wb_low_pick[l]),
      .scan_en  (scan_en),
      .gated_clk(cam_clk)
    );

    always_ff @(posedge cam_clk) begin
      cam_q <= wb_take_atag;
    end

    assign cam_tag[l] = cam_q;

    dcoh_clock_gate u_job_gate (
      .clk      (clk),
      .rst_n    (rst_n),
      .enable   (job_valid && (job_line == 5'(l))),
      .scan_en  (scan_en),
      .gated_clk(job_clk)
    );

    always_ff @(posedge job_clk) begin
      kind_q <= job_kind;
      tag_q <= job_tag;
    end

    assign job_kinds[l] = kind_q;
    assign job_tags[l] = tag_q;
  end

  for (genvar k = 0; k < 4; k++) begin : g_special
    logic       special_clk;
    logic [4:0] special_q;

    dcoh_clock_gate u_gate (
      .clk      (clk),
      .rst_n    (rst_n),
      .enable   (wb_take_snoop && (wb_take_special == 2'(k))),
      .scan_en  (scan_en),
      .gated_clk(special_clk)
    );

    always_ff @(posedge special_clk) begin
      special_q <= wb_snoop_line;
    end

    assign special_wb_line[k] = special_q;
  end

  // ---------------------------------------------------------------- arsp launcher
  // S2 queues each request entry at most once, so the queue never overflows. The tail place is loaded in every
  // S2 cycle unless the queue is full, and only counts when S2 pushes, to keep the decode off the clock gates.
  // A place keeps the entry's fill line too, so the buffer address does not wait for a second lookup.
  assign rsp_ready = (rsp_count != '0);
  assign rsp_load = arsp_load_tail && (rsp_count != QW'(REQUESTS));
  assign {rsp_fill, rsp_ram, rsp_index} = rsp_order[rsp_head];
  assign rsp_pop = rsp_now || arsp_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_head <= '0;
      rsp_tail <= '0;
      rsp_count <= '0;
    end else begin
      rsp_count <= rsp_count + QW'(arsp_push) - QW'(rsp_pop);
      if (rsp_pop) begin
        rsp_head <= (rsp_head == RW'(REQUESTS - 1)) ? '0 : rsp_head + 1'b1;
      end
      if (arsp_push) begin
        rsp_tail <= (rsp_tail == RW'(REQUESTS - 1)) ? '0 : rsp_tail + 1'b1;
      end
    end
  end

  for (genvar i = 0; i < REQUESTS; i++) begin : g_rsp_place
    logic          place_clk;
    logic [RW+5:0] place_q;

    dcoh_clock_gate u_gate (
      .clk      (clk),
      .rst_n    (rst_n),
      .enable   (rsp_load && (rsp_tail == RW'(i))),
      .scan_en  (scan_en),
      .gated_clk(place_clk)
    );

    always_ff @(posedge place_clk) begin
      place_q <= {fill_line[arsp_push_entry], arsp_push_ram, arsp_push_entry};
    end

    assign rsp_order[i] = place_q;
  end

  // A bypassed fill and the queue take turns when both are waiting, so neither can starve the other.
  assign bypass_first = bypass_ready && (!rsp_ready || !rsp_turn);
  assign arsp_can = !arsp_wait && (arsp_credits != 2'd0);
  assign rsp_go = arsp_can && !bypass_first && rsp_ready;
  assign rsp_now = rsp_go && !rsp_ram;
  assign arsp_read = rsp_go && rsp_ram && !aw_valid && !fill_write;
  assign arsp_load = fill_bypass || rsp_now || arsp_wait;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_turn <= 1'b0;
    end else if (fill_bypass) begin
      rsp_turn <= 1'b1;
    end else if (rsp_pop) begin
      rsp_turn <= 1'b0;
    end
  end

  always_comb begin
    if (arsp_wait) begin
      load_entry = wait_entry;
    end else if (fill_bypass) begin
      load_entry = fill_head_entry;
    end else begin
      load_entry = ENTRY_W'(rsp_index);
    end
  end

  always_comb begin
    fill_free = '0;
    if (fill_bypass) begin
      fill_free[fill_head_line] = 1'b1;
    end
    if (arsp_wait) begin
      fill_free[wait_fill] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arsp_valid <= 1'b0;
      arsp_wait <= 1'b0;
      arsp_credits <= 2'(TOP_ARSP_DEPTH);
      arsp_credit_in <= 1'b0;
    end else begin
      arsp_valid <= arsp_load;
      arsp_wait <= arsp_read;
      arsp_credit_in <= arsp_credit;
      arsp_credits <= arsp_credits - 2'(rsp_now || fill_bypass || arsp_read) + 2'(arsp_credit_in);
    end
  end

  always_ff @(posedge clk) begin
    if (arsp_read) begin
      wait_op <= rsp_op[rsp_index];
      wait_tag <= atag[rsp_index];
      wait_entry <= ENTRY_W'(rsp_index);
      wait_fill <= rsp_fill;
    end
    if (arsp_load) begin
      sent_entry <= load_entry;
    end
    if (arsp_wait) begin
      arsp_opcode <= wait_op;
      arsp_tag <= wait_tag;
    end else if (fill_bypass) begin
      arsp_opcode <= rsp_op[fill_head_index];
      arsp_tag <= atag[fill_head_index];
    end else if (rsp_now) begin
      arsp_opcode <= rsp_op[rsp_index];
      arsp_tag <= atag[rsp_index];
    end
  end

  dcoh_clock_gate u_arsp_data_gate (
    .clk      (clk),
    .rst_n    (rst_n),
    .enable   (fill_bypass || arsp_wait),
    .scan_en  (scan_en),
    .gated_clk(arsp_data_clk)
  );

  always_ff @(posedge arsp_data_clk) begin
    arsp_data <= arsp_wait ? ram_rdata : fill_head_data;
  end

  // Responses are accepted in the order they were sent, so each credit names the entry that ends.
  assign track_pop = arsp_credit_in && (track_count != 2'd0);
  assign accept_valid = track_pop;
  assign accept_entry = track_entry[0];

  always_comb begin
    accept_end = '0;
    if (track_pop) begin
      accept_end[NW'(track_entry[0])] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      track_count <= '0;
    end else begin
      track_count <= track_count + 2'(arsp_valid) - 2'(track_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (track_pop) begin
      track_entry[0] <= track_entry[1];
    end
    if (arsp_valid) begin
      track_entry[(track_count == 2'd2) || ((track_count == 2'd1) && !track_pop)] <= sent_entry;
    end
  end

  // ---------------------------------------------------------------- ddata launcher
  assign ddata_ready = job & arrived;
  assign ddata_pick = ddata_ready & (~ddata_ready + 1'b1);

  always_comb begin
    ddata_line = '0;
    for (int l = 0; l < WB_LINES; l++) begin
      if (ddata_pick[l]) begin
        ddata_line = ddata_line | 5'(l);
      end
    end
  end

  assign ddata_go = !ddata_wait && (ddata_credits != 2'd0) && (|ddata_ready);
  assign ddata_read = ddata_go && !aw_valid && !fill_write && !arsp_read;

  always_comb begin
    ddata_release = '0;
    if (ddata_wait) begin
      ddata_release[ddata_wait_line] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ddata_valid <= 1'b0;
      ddata_wait <= 1'b0;
      ddata_credits <= 2'(HC_DDATA_DEPTH);
      ddata_credit_in <= 1'b0;
    end else begin
      ddata_valid <= ddata_wait;
      ddata_wait <= ddata_read;
      ddata_credit_in <= ddata_credit;
      ddata_credits <= ddata_credits - 2'(ddata_read) + 2'(ddata_credit_in);
    end
  end

  always_ff @(posedge clk) begin
    if (ddata_read) begin
      ddata_wait_line <= ddata_line;
    end
    if (ddata_wait) begin
      ddata_kind <= job_kinds[ddata_wait_line];
      ddata_tag <= job_tags[ddata_wait_line];
    end
  end

  dcoh_clock_gate u_ddata_data_gate (
    .clk      (clk),
    .rst_n    (rst_n),
    .enable   (ddata_wait),
    .scan_en  (scan_en),
    .gated_clk(ddata_data_clk)
  );

  always_ff @(posedge ddata_data_clk) begin
    ddata_data <= ram_rdata;
  end

endmodule
