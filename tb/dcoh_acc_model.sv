// Accelerator cache of the testbench: requests, snoop answers and dirty lines, following the accelerator's rules
`timescale 1ns/1ps

module dcoh_acc_model
  import dcoh_pkg::*;
  import dcoh_ref_model::*;
(
  input  logic                clk,
  input  logic                rst_n,

  output logic                acc_req_valid,
  input  logic                acc_req_ready,
  output logic [2:0]          acc_req_opcode,
  output logic [ADDR_W-1:0]   acc_req_addr,
  output logic [ATAG_W-1:0]   acc_req_tag,
  output logic [XTAG_W-1:0]   acc_req_xtag,

  output logic                acc_wdata_valid,
  input  logic                acc_wdata_ready,
  output logic [8:0]          acc_wdata_tag,
  output logic [LINE_W-1:0]   acc_wdata_data,

  input  logic                acc_rsp_valid,
  output logic                acc_rsp_ready,
  input  logic [2:0]          acc_rsp_opcode,
  input  logic [ATAG_W-1:0]   acc_rsp_tag,
  input  logic [LINE_W-1:0]   acc_rsp_data,

  input  logic                acc_snp_valid,
  output logic                acc_snp_ready,
  input  logic [1:0]          acc_snp_opcode,
  input  logic [ADDR_W-1:0]   acc_snp_addr,
  input  logic [ATAG_W-1:0]   acc_snp_tag,

  output logic                acc_snprsp_valid,
  input  logic                acc_snprsp_ready,
  output logic [1:0]          acc_snprsp_opcode,
  output logic [ATAG_W-1:0]   acc_snprsp_tag
);

  typedef struct {
    logic [2:0] op;
    line_t line;
    logic [XTAG_W-1:0] xtag;
  } request_t;

  typedef struct {
    logic [2:0] op;
    line_t line;
    logic [XTAG_W-1:0] xtag;
    int accept_order;
    int accepted_cycle;
  } outstanding_t;

  typedef struct {
    logic [7:0] tag;
    logic [1:0] answer;
    line_t line;
    data_t data;
    int due;
  } snoop_answer_t;

  typedef struct {
    logic [8:0] tag;
    data_t data;
    int due;
  } wdata_t;

  // knobs
  int rsp_ready_percent = 100;
  bit rsp_hold = 0;
  int snp_ready_percent = 100;
  int snoop_delay_max = 0;
  int snoop_delay_min = 0;
  int wdata_delay_min = 0;
  int wdata_delay_max = 0;

  // random traffic
  bit random_mode = 0;
  int random_percent = 0;
  line_t pool [$];
  int xlate_percent = 0;
  int write_percent = 0;
  bit debug = 0;

  // a request sent a set number of cycles after the response for its line is taken
  bit follow_armed = 0;
  bit follow_pending = 0;
  line_t follow_line;
  logic [2:0] follow_op;
  int follow_delay;
  int follow_due;

  // state
  int cycle;
  request_t request_queue [$];
  bit presenting;
  request_t current;
  data_t current_data;
  outstanding_t outstanding [logic [7:0]];
  logic [7:0] next_tag;
  int accept_order;
  snoop_answer_t answers [$];
  wdata_t wdata_queue [$];
  line_t snoop_line [logic [7:0]];
  bit in_reset = 1;
  int reset_edges;
  int reset_release_cycle;
  bit clear_done;
  int clear_cycles;

  // hold checks
  bit rsp_stalled;
  logic [2:0] rsp_opcode_held;
  logic [7:0] rsp_tag_held;
  data_t rsp_data_held;
  bit snp_stalled;
  logic [1:0] snp_opcode_held;
  line_t snp_addr_held;
  logic [7:0] snp_tag_held;

  // results for tests and events
  int requests_accepted;
  int requests_by_op [8];
  int snoops_accepted;
  int victim_snoops;
  int responses;
  int response_cycle_of [line_t];
  int snoop_cycle_of [line_t];
  int snoop_done_cycle_of [line_t];
  logic [1:0] snoop_answer_of [line_t];
  int xlate_done_cycle [logic [7:0]];
  int first_accept_cycle;
  int accept_stall_cycles;

  function automatic void push_request(logic [2:0] op, line_t line, logic [XTAG_W-1:0] xtag = 0);
    request_queue.push_back('{op: op, line: line, xtag: xtag});
  endfunction

  function automatic bit idle();
    return request_queue.size() == 0 && !presenting && outstanding.size() == 0 && answers.size() == 0 &&
           wdata_queue.size() == 0 && !follow_pending;
  endfunction

  function automatic void reset_state();
    reset_port();
    request_queue.delete();
    presenting = 0;
    outstanding.delete();
    answers.delete();
    wdata_queue.delete();
    snoop_line.delete();
    rsp_stalled = 0;
    snp_stalled = 0;
    follow_armed = 0;
    follow_pending = 0;
  endfunction

  function automatic bit line_queued(line_t line);
    foreach (request_queue[k])
      if (request_queue[k].line == line && request_queue[k].op != REQ_XLATEDROP)
        return 1;
    return presenting && current.line == line && current.op != REQ_XLATEDROP;
  endfunction

  function automatic logic [7:0] free_tag();
    while (outstanding.exists(next_tag) || (presenting && acc_req_tag == next_tag))
      next_tag++;
    return next_tag++;
  endfunction

  // pick a legal request for a random line of the pool
  function automatic bit random_request(output request_t request);
    line_t line;
    logic [1:0] state;
    int choice;
    if (pool.size() == 0)
      return 0;
    if ($urandom_range(0, 99) < xlate_percent) begin
      request = '{op: REQ_XLATEDROP, line: pool[$urandom_range(0, pool.size() - 1)], xtag: $urandom_range(0, 3)};
      return 1;
    end
    line = pool[$urandom_range(0, pool.size() - 1)];
    if (acc_busy(line) || line_queued(line))
      return 0;
    state = acc_state_of(line);
    choice = $urandom_range(0, 99);
    request.line = line;
    request.xtag = $urandom_range(0, 3);
    case (state)
      SF_I: request.op = choice < 40 ? REQ_RDSHARED : choice < 75 ? REQ_RDOWN : REQ_RDOWNNODATA;
      SF_S: request.op = choice < 35 ? REQ_RDOWN : choice < 50 ? REQ_RDOWNNODATA : REQ_CLEANEVICT;
      SF_E: begin
        if (choice < write_percent) begin
          void'(acc_write(line));
          return 0;
        end
        request.op = REQ_CLEANEVICT;
      end
      default: begin
        if (choice < write_percent) begin
          void'(acc_write(line));
          return 0;
        end
        request.op = REQ_DIRTYEVICT;
      end
    endcase
    return 1;
  endfunction

  // A request queued ahead of time is fitted to the line's state when it is issued, since snoops may have
  // changed the line meanwhile; 0 drops it.
  function automatic bit fit(inout request_t request);
    logic [1:0] state;
    if (request.op == REQ_XLATEDROP)
      return 1;
    state = acc_state_of(request.line);
    case (request.op)
      REQ_CLEANEVICT, REQ_DIRTYEVICT: begin
        if (state == SF_I)
          return 0;
        request.op = state == SF_M ? REQ_DIRTYEVICT : REQ_CLEANEVICT;
      end
      REQ_RDSHARED: return state == SF_I;
      default: return rank(state) <= 1;
    endcase
    return 1;
  endfunction

  function automatic void present(request_t request);
    current = request;
    presenting = 1;
    if (request.op != REQ_XLATEDROP) begin
      current_data = get(request.line).acc_data;
      acc_request_issued(request.op, request.line);
    end
  endfunction

  function automatic void check_xlate_done(logic [7:0] tag);
    outstanding_t drop = outstanding[tag];
    foreach (outstanding[key])
      if (key != tag && outstanding[key].op != REQ_XLATEDROP && outstanding[key].xtag == drop.xtag &&
          outstanding[key].accept_order < drop.accept_order)
        fail($sformatf("XlateDone for xtag %0d while request %02h (line %s) accepted before it is outstanding",
                       drop.xtag, key, hex(outstanding[key].line)));
    xlate_done_cycle[tag] = cycle;
  endfunction

  function automatic void take_response(logic [2:0] op, logic [7:0] tag, data_t data);
    outstanding_t request;
    if (!outstanding.exists(tag)) begin
      fail($sformatf("acc_rsp %0d for tag %02h, which is not outstanding", op, tag));
      return;
    end
    request = outstanding[tag];
    responses++;
    case (request.op)
      REQ_XLATEDROP: begin
        if (op != ARSP_XLATE_DONE)
          fail($sformatf("XlateDrop answered %0d", op));
        else
          check_xlate_done(tag);
      end
      REQ_CLEANEVICT, REQ_DIRTYEVICT: begin
        if (op != ARSP_EVICT_DONE)
          fail($sformatf("eviction of line %s answered %0d", hex(request.line), op));
        else
          acc_response(op, request.op, request.line, data);
      end
      default: begin
        if (op > ARSP_GRANT_M)
          fail($sformatf("read of line %s answered %0d", hex(request.line), op));
        else
          acc_response(op, request.op, request.line, data);
      end
    endcase
    if (request.op != REQ_XLATEDROP)
      response_cycle_of[request.line] = cycle;
    if (follow_armed && is_read(request.op) && request.line == follow_line) begin
      follow_armed = 0;
      follow_pending = 1;
      follow_due = cycle + follow_delay;
    end
    outstanding.delete(tag);
  endfunction

  function automatic void take_snoop(logic [1:0] op, line_t line, logic [7:0] tag);
    data_t data;
    bit victim;
    logic [1:0] answer;
    if (op > SNP_CUR)
      fail($sformatf("acc_snp opcode %0d", op));
    if (snoop_line.exists(tag))
      fail($sformatf("acc_snp tag %02h reused while its snoop is outstanding", tag));
    if (tag[5:0] < SNOOP_ENTRY0 || tag[5:0] >= ENTRIES)
      fail($sformatf("acc_snp tag %02h outside the snoop and victim entries", tag));
    answer = acc_snoop(op, line, tag, data, victim);
    snoop_line[tag] = line;
    snoops_accepted++;
    if (victim)
      victim_snoops++;
    snoop_cycle_of[line] = cycle;
    snoop_answer_of[line] = answer;
    answers.push_back('{tag: tag, answer: answer, line: line, data: data,
                        due: cycle + 1 + $urandom_range(snoop_delay_min, snoop_delay_max)});
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      // Ports are registered, so they are judged from the second edge of the reset on.
      if (!in_reset)
        reset_state();
      reset_edges++;
      if (reset_edges >= 2 && (acc_req_ready || acc_wdata_ready || acc_snprsp_ready))
        fail("an accelerator port is ready while rst_n is low");
      if (reset_edges >= 2 && (acc_rsp_valid || acc_snp_valid))
        fail("acc_rsp_valid or acc_snp_valid high while rst_n is low");
      in_reset = 1;
      clear_done = 0;
      acc_req_valid <= 0;
      acc_wdata_valid <= 0;
      acc_snprsp_valid <= 0;
      acc_rsp_ready <= 0;
      acc_snp_ready <= 0;
    end else begin
      if (in_reset) begin
        in_reset = 0;
        reset_edges = 0;
        reset_release_cycle = cycle;
      end

      // filter clear after reset
      if (!clear_done) begin
        if (!acc_wdata_ready && (acc_req_ready || acc_snprsp_ready))
          fail("an accelerator port is ready during the filter clear");
        if (acc_wdata_ready) begin
          clear_done = 1;
          clear_cycles = cycle - reset_release_cycle;
          if (clear_cycles > 267)
            fail($sformatf("filter clear took %0d cycles", clear_cycles));
        end
      end else if (!acc_wdata_ready) begin
        fail("acc_wdata_ready low after the filter clear");
      end

      // responses, applied before snoops of the same cycle
      if (rsp_stalled && acc_rsp_valid && (acc_rsp_opcode != rsp_opcode_held || acc_rsp_tag != rsp_tag_held ||
                                           acc_rsp_data != rsp_data_held))
        fail("acc_rsp fields changed while acc_rsp_ready was low");
      if (rsp_stalled && !acc_rsp_valid)
        fail("acc_rsp_valid dropped while acc_rsp_ready was low");
      if (debug && acc_rsp_valid && acc_rsp_ready)
        $display("%0d acc rsp op %0d tag %02h", cycle, acc_rsp_opcode, acc_rsp_tag);
      if (debug && acc_snp_valid && acc_snp_ready)
        $display("%0d acc snp op %0d tag %02h line %s", cycle, acc_snp_opcode, acc_snp_tag, hex(acc_snp_addr));
      if (debug && acc_req_valid && acc_req_ready)
        $display("%0d acc req op %0d tag %02h line %s", cycle, acc_req_opcode, acc_req_tag, hex(acc_req_addr));
      if (debug && acc_snprsp_valid && acc_snprsp_ready)
        $display("%0d acc snprsp op %0d tag %02h", cycle, acc_snprsp_opcode, acc_snprsp_tag);
      if (debug && acc_wdata_valid && acc_wdata_ready)
        $display("%0d acc wdata tag %03h", cycle, acc_wdata_tag);
      if (acc_rsp_valid && acc_rsp_ready)
        take_response(acc_rsp_opcode, acc_rsp_tag, acc_rsp_data);
      rsp_stalled = acc_rsp_valid && !acc_rsp_ready;
      rsp_opcode_held = acc_rsp_opcode;
      rsp_tag_held = acc_rsp_tag;
      rsp_data_held = acc_rsp_data;

      if (snp_stalled && acc_snp_valid && (acc_snp_opcode != snp_opcode_held || acc_snp_addr != snp_addr_held ||
                                           acc_snp_tag != snp_tag_held))
        fail("acc_snp fields changed while acc_snp_ready was low");
      if (snp_stalled && !acc_snp_valid)
        fail("acc_snp_valid dropped while acc_snp_ready was low");
      if (acc_snp_valid && acc_snp_ready)
        take_snoop(acc_snp_opcode, acc_snp_addr, acc_snp_tag);
      snp_stalled = acc_snp_valid && !acc_snp_ready;
      snp_opcode_held = acc_snp_opcode;
      snp_addr_held = acc_snp_addr;
      snp_tag_held = acc_snp_tag;

      // request channel
      if (acc_req_valid && acc_req_ready) begin
        if (first_accept_cycle < 0)
          first_accept_cycle = cycle;
        outstanding[acc_req_tag] = '{op: current.op, line: current.line, xtag: current.xtag, accept_order: accept_order,
                                     accepted_cycle: cycle};
        accept_order++;
        requests_accepted++;
        requests_by_op[current.op]++;
        if (current.op != REQ_XLATEDROP)
          acc_request_accepted(current.op, current.line);
        if (current.op == REQ_DIRTYEVICT)
          wdata_queue.push_back('{tag: {1'b0, acc_req_tag}, data: current_data,
                                  due: cycle + $urandom_range(wdata_delay_min, wdata_delay_max)});
        presenting = 0;
      end else if (acc_req_valid) begin
        accept_stall_cycles++;
      end
      if (follow_pending && cycle >= follow_due) begin
        request_queue.push_front('{op: follow_op, line: follow_line, xtag: 0});
        follow_pending = 0;
      end
      if (!presenting) begin
        request_t request;
        if (request_queue.size() > 0) begin
          request = request_queue.pop_front();
          if (fit(request)) begin
            present(request);
            acc_req_tag <= free_tag();
          end
        end else if (random_mode && $urandom_range(0, 99) < random_percent && random_request(request)) begin
          present(request);
          acc_req_tag <= free_tag();
        end
      end
      acc_req_valid <= presenting;
      acc_req_opcode <= current.op;
      acc_req_addr <= current.line;
      acc_req_xtag <= current.xtag;

      // snoop responses
      if (acc_snprsp_valid && acc_snprsp_ready) begin
        snoop_answer_t done;
        done = answers.pop_front();
        acc_snoop_done(done.line);
        snoop_line.delete(done.tag);
        snoop_done_cycle_of[done.line] = cycle;
        if (done.answer == ASNPRSP_I_FWDM || done.answer == ASNPRSP_S_FWDM)
          wdata_queue.push_back('{tag: {1'b1, done.tag}, data: done.data,
                                  due: cycle + $urandom_range(wdata_delay_min, wdata_delay_max)});
      end
      if (answers.size() > 0 && answers[0].due <= cycle) begin
        acc_snprsp_valid <= 1;
        acc_snprsp_opcode <= answers[0].answer;
        acc_snprsp_tag <= answers[0].tag;
      end else begin
        acc_snprsp_valid <= 0;
      end

      // dirty lines
      if (acc_wdata_valid && acc_wdata_ready)
        void'(wdata_queue.pop_front());
      if (wdata_queue.size() > 0 && wdata_queue[0].due <= cycle) begin
        acc_wdata_valid <= 1;
        acc_wdata_tag <= wdata_queue[0].tag;
        acc_wdata_data <= wdata_queue[0].data;
      end else begin
        acc_wdata_valid <= 0;
      end

      acc_rsp_ready <= !rsp_hold && $urandom_range(0, 99) < rsp_ready_percent;
      acc_snp_ready <= $urandom_range(0, 99) < snp_ready_percent;
    end
    cycle++;
  end

  initial begin
    acc_req_valid = 0;
    acc_req_opcode = 0;
    acc_req_addr = 0;
    acc_req_tag = 0;
    acc_req_xtag = 0;
    acc_wdata_valid = 0;
    acc_wdata_tag = 0;
    acc_wdata_data = 0;
    acc_rsp_ready = 0;
    acc_snp_ready = 0;
    acc_snprsp_valid = 0;
    acc_snprsp_opcode = 0;
    acc_snprsp_tag = 0;
    first_accept_cycle = -1;
  end

endmodule
