// Host and link layer of the testbench: credits both ways, snoops, answers and data, with a link checker
`timescale 1ns/1ps

module dcoh_host_model
  import dcoh_pkg::*;
  import dcoh_ref_model::*;
(
  input  logic                clk,
  input  logic                rst_n,
  output logic                lnk_rx_valid,
  output logic [FLIT_W-1:0]   lnk_rx_flit,
  input  logic                lnk_tx_valid,
  input  logic [FLIT_W-1:0]   lnk_tx_flit,
  output logic                lnk_tx_ready
);

  localparam int MSG_SNOOP = 0;
  localparam int MSG_GO = 1;
  localparam int MSG_DATA = 2;
  localparam int MSG_BREAK = 3;

  typedef struct {
    int kind;
    logic [2:0] op;
    logic [11:0] tag;
    line_t line;
    int due;
  } message_t;

  typedef struct {
    logic [2:0] op;
    line_t line;
    bit go_sent;
    bit data_sent;
    bit pulled;
    bit answered;
  } device_request_t;

  typedef struct {
    logic [1:0] op;
    line_t line;
    int sent_cycle;
    bit answered;
    logic [2:0] response;
    bit needs_data;
    bit has_data;
  } snoop_t;

  typedef struct {
    bit writeback;
    logic [11:0] tag;
  } data_header_t;

  typedef struct {
    int due;
    logic [7:0] tag;
  } answer_t;

  // credits the host gives the agent (device requests, device responses, device data)
  int host_pool [3] = '{32, 32, 16};
  int pool_size [3];

  // knobs
  bit auto_answer = 1;
  int answer_delay_max = 0;
  int data_first_percent = 50;
  int go_exclusive_percent = 50;
  int tx_ready_percent = 100;
  int idle_percent = 0;
  int credit_hold_percent = 0;
  bit hold_returns [3] = '{0, 0, 0};
  bit early_credits = 0;
  bit enabled = 1;
  bit write_on_invalidate = 0;
  bit rdshared_gets_e = 1;
  bit snoop_before_line = 0;
  bit go_past_snoop = 0;
  bit debug = 0;

  // state
  int cycle;
  int send_credits [3];
  int agent_credits [3];
  int owe [3];
  bit credits_started;
  int credits_first_cycle;
  int credits_total [3];
  message_t out_queue [$];
  line_t data_owed_line [$];
  data_t data_owed [$];
  logic [7:0] data_owed_tag [$];
  device_request_t requests [logic [7:0]];
  snoop_t snoops [logic [11:0]];
  data_header_t rx_data [$];
  answer_t answers [$];
  logic [11:0] next_host_tag;
  bit prefer_data;
  bit last_stalled;
  logic [FLIT_W-1:0] last_flit;

  // results for tests and figures
  logic [2:0] last_response [logic [11:0]];
  int response_cycle [logic [11:0]];
  int snoop_latency_max;
  int requests_seen;
  int reads_seen [SLICES];
  line_t request_log [$];
  logic [2:0] request_log_op [$];
  int snoops_sent;
  int snoops_queued;
  int flits_sent;
  int flits_with_snoop;
  int flits_with_go;
  int data_flits_sent;
  int flits_received;
  int data_flits_received;
  int empty_flits;
  int snoop_credit_stalls;
  int request_slots [$];
  int writebacks_received;
  int dirty_evicts_seen [line_t];
  int go_cycle [logic [7:0]];
  int snoop_cycle [logic [11:0]];
  int response_returns [$];

  initial begin
    pool_size[0] = POOL_SNP;
    pool_size[1] = POOL_RSP;
    pool_size[2] = POOL_DATA;
  end

  // stimulus interface

  function automatic logic [11:0] send_snoop(logic [1:0] op, line_t line);
    message_t message;
    while (snoops.exists(next_host_tag))
      next_host_tag++;
    message.kind = MSG_SNOOP;
    message.op = {1'b0, op};
    message.tag = next_host_tag;
    message.line = line;
    message.due = 0;
    snoops[next_host_tag] = '{op: op, line: line, sent_cycle: -1, answered: 0, response: 0, needs_data: 0,
                              has_data: 0};
    last_response.delete(next_host_tag);
    out_queue.push_back(message);
    snoops_queued++;
    next_host_tag++;
    return message.tag;
  endfunction

  function automatic void send_go(logic [7:0] tag, logic [2:0] go);
    message_t message;
    if (requests.exists(tag))
      requests[tag].answered = 1;
    message.kind = MSG_GO;
    message.op = go;
    message.tag = {4'b0, tag};
    message.line = requests[tag].line;
    message.due = 0;
    out_queue.push_back(message);
  endfunction

  // A message held until the given host cycle, which is the cycle of its flit when credits allow. Messages of
  // one line must be queued in the order of their cycles.
  function automatic logic [11:0] send_snoop_at(logic [1:0] op, line_t line, int due);
    logic [11:0] tag = send_snoop(op, line);
    out_queue[$].due = due;
    return tag;
  endfunction

  function automatic void send_go_at(logic [7:0] tag, logic [2:0] go, int due);
    send_go(tag, go);
    out_queue[$].due = due;
  endfunction

  function automatic void send_data(logic [7:0] tag);
    message_t message;
    message.kind = MSG_DATA;
    message.op = 0;
    message.tag = {4'b0, tag};
    message.line = requests[tag].line;
    message.due = 0;
    out_queue.push_back(message);
  endfunction

  // The host may grant the agent more credits than its first grant at any time.
  function automatic void add_credits(int channel, int count);
    host_pool[channel] += count;
    owe[channel] += count;
  endfunction

  function automatic void flit_break();
    message_t message;
    message.kind = MSG_BREAK;
    message.op = 0;
    message.tag = 0;
    message.line = 0;
    message.due = 0;
    out_queue.push_back(message);
  endfunction

  function automatic logic [2:0] pick_go(logic [2:0] op);
    bit exclusive = $urandom_range(0, 99) < go_exclusive_percent;
    case (op)
      REQ_RDSHARED: return (rdshared_gets_e && exclusive) ? GO_E : GO_S;
      REQ_RDOWN, REQ_RDOWNNODATA: return exclusive ? GO_E : GO_M;
      REQ_CLEANEVICT: return GO_I;
      default: return GO_WRITEPULL;
    endcase
  endfunction

  // answer one device request now, GO and data in the order the knob picks
  function automatic void answer(logic [7:0] tag);
    logic [2:0] op;
    logic [2:0] go;
    bit data_first;
    if (!requests.exists(tag) || requests[tag].answered)
      return;
    requests[tag].answered = 1;
    op = requests[tag].op;
    go = pick_go(op);
    data_first = $urandom_range(0, 99) < data_first_percent;
    if (op == REQ_RDSHARED || op == REQ_RDOWN) begin
      if (data_first) begin
        send_data(tag);
        send_go(tag, go);
      end else begin
        send_go(tag, go);
        send_data(tag);
      end
    end else begin
      send_go(tag, go);
    end
  endfunction

  function automatic bit find_op(logic [2:0] op, output logic [7:0] tag);
    foreach (requests[key])
      if (requests[key].op == op && !requests[key].answered) begin
        tag = key;
        return 1;
      end
    return 0;
  endfunction

  function automatic bit find_request(line_t line, output logic [7:0] tag);
    foreach (requests[key])
      if (requests[key].line == line) begin
        tag = key;
        return 1;
      end
    return 0;
  endfunction

  function automatic bit snoop_pending(line_t line);
    foreach (snoops[key])
      if (snoops[key].line == line)
        return 1;
    return 0;
  endfunction

  function automatic bit idle();
    return out_queue.size() == 0 && data_owed.size() == 0 && requests.size() == 0 && snoops.size() == 0 &&
           answers.size() == 0 && rx_data.size() == 0;
  endfunction

  function automatic void reset_state();
    for (int channel = 0; channel < 3; channel++) begin
      send_credits[channel] = 0;
      agent_credits[channel] = 0;
      owe[channel] = 0;
      credits_total[channel] = 0;
    end
    credits_started = 0;
    out_queue.delete();
    data_owed.delete();
    data_owed_line.delete();
    data_owed_tag.delete();
    requests.delete();
    snoops.delete();
    rx_data.delete();
    answers.delete();
    snoops_queued = 0;
    last_stalled = 0;
  endfunction

  // receive side

  function automatic void check_slot(logic [SLOT_W-1:0] slot, int index, inout bit seen_empty);
    logic [3:0] channel = slot[3:0];
    logic [3:0] op = slot[7:4];
    logic [11:0] tag = slot[19:8];
    line_t line = slot[61:20];
    if (debug && channel != SLOT_EMPTY)
      $display("%0d host rx slot %0d channel %0d op %0d tag %03h line %s", cycle, index, channel, op, tag, hex(line));
    if (channel == SLOT_EMPTY) begin
      seen_empty = 1;
      if (slot != '0)
        fail($sformatf("empty slot %0d with nonzero fields", index));
      return;
    end
    if (seen_empty)
      fail($sformatf("slot %0d follows an empty slot", index));
    if (slot[127:62] != '0)
      fail($sformatf("slot %0d has nonzero bits above the address", index));
    case (channel)
      SLOT_REQ: begin
        if (agent_credits[0] <= 0)
          fail("device request sent without a request credit");
        agent_credits[0]--;
        owe[0]++;
        if (op > 4)
          fail($sformatf("device request opcode %0d", op));
        else if (tag[11:8] != 0)
          fail($sformatf("device request tag %03h has bits above the agent tag", tag));
        else if (tag[7:6] != line[1:0])
          fail($sformatf("device request tag %02h for line %s of slice %0d", tag[7:0], hex(line), line[1:0]));
        else if (tag[5:0] >= ENTRIES)
          fail($sformatf("device request tag %02h names no entry", tag[7:0]));
        else if (op <= REQ_CLEANEVICT && tag[5:0] >= TABLE_ENTRIES)
          fail($sformatf("device request %0d with tag %02h outside the request entries", op, tag[7:0]));
        else if (requests.exists(tag[7:0]))
          fail($sformatf("device request tag %02h reused while outstanding", tag[7:0]));
        else begin
          bit victim_writeback = host_request(op[2:0], line);
          requests[tag[7:0]] = '{op: op[2:0], line: line, go_sent: 0, data_sent: 0, pulled: 0, answered: 0};
          requests_seen++;
          if (op <= 2)
            reads_seen[line[1:0]]++;
          request_log.push_back(line);
          request_log_op.push_back(op[2:0]);
          if (op == REQ_DIRTYEVICT)
            dirty_evicts_seen[line] = dirty_evicts_seen.exists(line) ? dirty_evicts_seen[line] + 1 : 1;
          if (auto_answer)
            answers.push_back('{due: cycle + $urandom_range(0, answer_delay_max), tag: tag[7:0]});
        end
      end
      SLOT_RSP: begin
        if (agent_credits[1] <= 0)
          fail("snoop response sent without a response credit");
        agent_credits[1]--;
        owe[1]++;
        if (op > 4)
          fail($sformatf("snoop response opcode %0d", op));
        else if (line != 0)
          fail("snoop response with an address");
        else if (!snoops.exists(tag) || snoops[tag].sent_cycle < 0 || snoops[tag].answered)
          fail($sformatf("snoop response for host tag %03h, which has no snoop waiting", tag));
        else begin
          snoop_t snoop = snoops[tag];
          snoop.answered = 1;
          snoop.response = op[2:0];
          snoop.needs_data = host_snoop_response(snoop.line, op[2:0]);
          if (snoop.has_data && !snoop.needs_data)
            fail($sformatf("snoop of line %s answered %0d after a dirty line came for it", hex(snoop.line), op));
          if (cycle - snoop.sent_cycle - 1 > snoop_latency_max)
            snoop_latency_max = cycle - snoop.sent_cycle - 1;
          last_response[tag] = op[2:0];
          response_cycle[tag] = cycle;
          if (op == RSP_IHITI && write_on_invalidate)
            void'(host_write(snoop.line));
          if (!snoop.needs_data || snoop.has_data)
            snoops.delete(tag);
          else
            snoops[tag] = snoop;
        end
      end
      SLOT_DATA: begin
        if (agent_credits[2] <= 0)
          fail("data header sent without a data credit");
        agent_credits[2]--;
        owe[2]++;
        if (line != 0)
          fail("data header with an address");
        if (op == DATA_WRITEBACK) begin
          if (tag[11:8] != 0 || !requests.exists(tag[7:0]) || requests[tag[7:0]].op != REQ_DIRTYEVICT)
            fail($sformatf("writeback header for tag %03h with no DirtyEvict outstanding", tag));
          else if (!requests[tag[7:0]].go_sent)
            fail($sformatf("writeback header for tag %02h before its GO-WritePull", tag[7:0]));
          else if (requests[tag[7:0]].pulled)
            fail($sformatf("second writeback header for tag %02h", tag[7:0]));
          else
            requests[tag[7:0]].pulled = 1;
          rx_data.push_back('{writeback: 1, tag: tag});
        end else if (op == DATA_SNOOP) begin
          if (!snoops.exists(tag) || snoops[tag].sent_cycle < 0 || snoops[tag].has_data ||
              (snoops[tag].answered && !snoops[tag].needs_data))
            fail($sformatf("snoop data header for host tag %03h, which expects no line", tag));
          rx_data.push_back('{writeback: 0, tag: tag});
        end else begin
          fail($sformatf("data header kind %0d", op));
        end
      end
      default: fail($sformatf("slot %0d has channel %0d", index, channel));
    endcase
  endfunction

  function automatic void receive_data(data_t data);
    data_header_t header;
    if (rx_data.size() == 0) begin
      fail("data flit with no data header before it");
      return;
    end
    header = rx_data.pop_front();
    if (header.writeback) begin
      if (requests.exists(header.tag[7:0])) begin
        host_dirty_line(requests[header.tag[7:0]].line, data, 1);
        writebacks_received++;
        requests.delete(header.tag[7:0]);
      end
    end else if (snoops.exists(header.tag)) begin
      snoop_t snoop = snoops[header.tag];
      host_dirty_line(snoop.line, data, 0);
      snoop.has_data = 1;
      if (snoop.answered)
        snoops.delete(header.tag);
      else
        snoops[header.tag] = snoop;
    end
  endfunction

  function automatic void receive_flit(logic [FLIT_W-1:0] flit);
    logic [1:0] kind = flit[1:0];
    bit seen_empty = 0;
    bit holds = 0;
    flits_received++;
    if (flit[15:14] != 0)
      fail("flit header bits [15:14] not zero");
    if (flit[FLIT_W-1:FLIT_CRC_LSB] != 0)
      fail("flit CRC field not zero");
    for (int channel = 0; channel < 3; channel++) begin
      int credits = flit[CREDIT0_LSB + 4*channel +: 4];
      if (credits != 0)
        holds = 1;
      send_credits[channel] += credits;
      credits_total[channel] += credits;
      if (channel == 1 && credits != 0)
        response_returns.push_back(credits);
      if (send_credits[channel] > pool_size[channel])
        fail($sformatf("agent returned more credits of channel %0d than its pool holds (%0d)", channel,
                       send_credits[channel]));
    end
    if (holds && !credits_started) begin
      credits_started = 1;
      credits_first_cycle = cycle;
    end
    case (kind)
      FLIT_IDLE: begin
        if (flit[527:16] != 0)
          fail("idle flit with a payload");
      end
      FLIT_HDR: begin
        int requests = 0;
        for (int slot = 0; slot < 4; slot++) begin
          if (flit[16 + SLOT_W*slot +: 4] != SLOT_EMPTY)
            holds = 1;
          if (flit[16 + SLOT_W*slot +: 4] == SLOT_REQ)
            requests++;
          check_slot(flit[16 + SLOT_W*slot +: SLOT_W], slot, seen_empty);
        end
        if (requests > 0)
          request_slots.push_back(requests);
      end
      FLIT_DATA: begin
        holds = 1;
        data_flits_received++;
        receive_data(flit[16 +: LINE_W]);
      end
      default: fail("flit of kind 3 sent");
    endcase
    if (!holds)
      empty_flits++;
  endfunction

  // send side

  function automatic bit eligible(message_t message, int credits [3]);
    if (message.due > cycle)
      return 0;
    case (message.kind)
      MSG_SNOOP: begin
        if (credits[0] == 0)
          return 0;
        return snoop_before_line ? !snoop_live(message.line) : host_may_snoop(message.line);
      end
      MSG_GO: begin
        if (credits[1] == 0)
          return 0;
        if (message.op == GO_I || message.op == GO_WRITEPULL)
          return 1;
        if (go_past_snoop && !get(message.line).writeback_live)
          return 1;
        return host_may_go(message.line);
      end
      default: return credits[2] > 0;
    endcase
  endfunction

  function automatic logic [SLOT_W-1:0] slot_of(message_t message);
    logic [SLOT_W-1:0] slot = '0;
    case (message.kind)
      MSG_SNOOP: begin
        slot[3:0] = SLOT_REQ;
        slot[61:20] = message.line;
      end
      MSG_GO: slot[3:0] = SLOT_RSP;
      default: slot[3:0] = SLOT_DATA;
    endcase
    slot[7:4] = {1'b0, message.op};
    slot[19:8] = message.tag;
    return slot;
  endfunction

  // bookkeeping when a message leaves in a flit
  function automatic void sent(message_t message);
    if (debug)
      $display("%0d host tx kind %0d op %0d tag %03h line %s", cycle, message.kind, message.op, message.tag,
               hex(message.line));
    case (message.kind)
      MSG_SNOOP: begin
        snoop_t snoop = snoops[message.tag];
        snoop.sent_cycle = cycle;
        snoops[message.tag] = snoop;
        snoop_cycle[message.tag] = cycle;
        host_snoop_sent(snoop.op, snoop.line);
        snoops_sent++;
        snoops_queued--;
      end
      MSG_GO: begin
        logic [7:0] tag = message.tag[7:0];
        host_go_sent(message.line, message.op);
        requests[tag].go_sent = 1;
        go_cycle[tag] = cycle;
        if (requests[tag].op == REQ_RDOWNNODATA || requests[tag].op == REQ_CLEANEVICT ||
            (requests[tag].data_sent && (requests[tag].op == REQ_RDSHARED || requests[tag].op == REQ_RDOWN)))
          requests.delete(tag);
      end
      default: begin
        logic [7:0] tag = message.tag[7:0];
        data_owed.push_back(host_read_data(message.line));
        data_owed_line.push_back(message.line);
        data_owed_tag.push_back(tag);
      end
    endcase
  endfunction

  function automatic logic [FLIT_W-1:0] build_flit(output bit valid);
    logic [FLIT_W-1:0] flit = '0;
    int credits [3];
    int picked = 0;
    bit has_credit_return = 0;
    line_t skipped [$];
    valid = 0;

    for (int channel = 0; channel < 3; channel++) begin
      int give = owe[channel] > 15 ? 15 : owe[channel];
      if ($urandom_range(0, 99) < credit_hold_percent || hold_returns[channel])
        give = 0;
      flit[CREDIT0_LSB + 4*channel +: 4] = give[3:0];
      if (give != 0)
        has_credit_return = 1;
    end

    if (data_owed.size() > 0 && (prefer_data || out_queue.size() == 0)) begin
      data_t data = data_owed.pop_front();
      line_t line = data_owed_line.pop_front();
      logic [7:0] tag = data_owed_tag.pop_front();
      flit[1:0] = FLIT_DATA;
      flit[16 +: LINE_W] = data;
      host_data_sent(line, data);
      if (requests.exists(tag)) begin
        requests[tag].data_sent = 1;
        if (requests[tag].go_sent)
          requests.delete(tag);
      end
      data_flits_sent++;
      valid = 1;
    end else begin
      credits = send_credits;
      flit[1:0] = FLIT_HDR;
      if (out_queue.size() > 0 && out_queue[0].kind == MSG_BREAK)
        void'(out_queue.pop_front());
      for (int index = 0; index < out_queue.size() && picked < 4; index++) begin
        message_t message = out_queue[index];
        bit blocked = 0;
        if (message.kind == MSG_BREAK)
          break;
        foreach (skipped[k])
          if (skipped[k] == message.line)
            blocked = 1;
        if (!blocked && eligible(message, credits)) begin
          flit[16 + SLOT_W*picked +: SLOT_W] = slot_of(message);
          picked++;
          case (message.kind)
            MSG_SNOOP: credits[0]--;
            MSG_GO: credits[1]--;
            default: credits[2]--;
          endcase
          sent(message);
          out_queue.delete(index);
          index--;
        end else begin
          skipped.push_back(message.line);
        end
      end
      send_credits = credits;
      if (picked > 0) begin
        valid = 1;
        flits_sent_stats(flit);
      end else if (has_credit_return) begin
        flit[1:0] = FLIT_IDLE;
        valid = 1;
      end
    end
    prefer_data = !prefer_data;

    if (valid)
      for (int channel = 0; channel < 3; channel++) begin
        owe[channel] -= flit[CREDIT0_LSB + 4*channel +: 4];
        agent_credits[channel] += flit[CREDIT0_LSB + 4*channel +: 4];
      end
    return flit;
  endfunction

  function automatic void flits_sent_stats(logic [FLIT_W-1:0] flit);
    bit snoop = 0;
    bit go = 0;
    for (int slot = 0; slot < 4; slot++) begin
      if (flit[16 + SLOT_W*slot +: 4] == SLOT_REQ)
        snoop = 1;
      if (flit[16 + SLOT_W*slot +: 4] == SLOT_RSP)
        go = 1;
    end
    flits_with_snoop += snoop;
    flits_with_go += go;
  endfunction

  // one cycle of the host

  bit in_reset = 1;

  always @(posedge clk) begin
    if (!rst_n) begin
      if (!in_reset)
        reset_state();
      in_reset = 1;
      lnk_rx_valid <= 0;
      lnk_rx_flit <= '0;
      lnk_tx_ready <= 1;
    end else begin
      bit valid;
      logic [FLIT_W-1:0] flit;

      if (in_reset) begin
        in_reset = 0;
        for (int channel = 0; channel < 3; channel++)
          owe[channel] = early_credits ? host_pool[channel] : 0;
      end
      if (!early_credits && credits_started && agent_credits[0] == 0 && agent_credits[1] == 0 &&
          agent_credits[2] == 0 && owe[0] == 0 && owe[1] == 0 && owe[2] == 0)
        for (int channel = 0; channel < 3; channel++)
          owe[channel] = host_pool[channel];

      // receive
      if (last_stalled && (!lnk_tx_valid || lnk_tx_flit != last_flit))
        fail("lnk_tx_flit changed while lnk_tx_ready was low");
      last_stalled = lnk_tx_valid && !lnk_tx_ready;
      last_flit = lnk_tx_flit;
      if (lnk_tx_valid && lnk_tx_ready)
        receive_flit(lnk_tx_flit);

      // answers that are due
      while (answers.size() > 0 && answers[0].due <= cycle) begin
        answer_t item;
        item = answers.pop_front();
        if (requests.exists(item.tag))
          answer(item.tag);
      end

      if (snoops_queued > 0 && send_credits[0] == 0)
        snoop_credit_stalls++;

      // send
      valid = 0;
      flit = '0;
      if (enabled && $urandom_range(0, 99) >= idle_percent)
        flit = build_flit(valid);
      lnk_rx_valid <= valid;
      lnk_rx_flit <= valid ? flit : '0;
      if (valid)
        flits_sent++;
      lnk_tx_ready <= $urandom_range(0, 99) < tx_ready_percent;
    end
    cycle++;
  end

endmodule
