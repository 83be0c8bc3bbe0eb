// Reference model and scoreboard of the agent, kept per line from what the host and accelerator models see
`timescale 1ns/1ps

package dcoh_ref_model;
  import dcoh_pkg::*;

  typedef logic [ADDR_W-1:0] line_t;
  typedef logic [LINE_W-1:0] data_t;

  typedef struct {
    // accelerator cache
    logic [1:0] acc_state;
    data_t acc_data;
    bit evicting;
    bit evict_dirty;
    bit evict_snooped;
    bit evict_at_host;
    bit evict_host_done;
    bit read_pending;
    logic [2:0] read_op;
    bit read_at_host;
    bit acc_snoop_live;

    // host side
    logic [1:0] host_dir;
    bit go_sent;
    logic [1:0] go_state;
    bit data_sent;
    data_t fill_data;
    bit writeback_live;
    bit snoop_live;
    logic [1:0] snoop_op;
    bit snoop_answered;
    logic [1:0] snoop_answer;
    bit go_after_snoop;
    logic [1:0] go_after_state;
    bit granted_after_snoop;
    logic [1:0] state_before_grant;
    bit data_read;
    bit host_stale;
    int writebacks_owed;

    // data
    int tokens;
    data_t golden;
    data_t mem;
  } line_state_t;

  line_state_t lines [line_t];

  // read requests of each slice in acceptance order, to check the order at the host
  line_t read_order [SLICES][$];

  // lines dropped by snoop answers, with their cycle, for the victim check
  int drop_cycle [$];
  logic [9:0] drop_index [$];

  int unsigned cycle;
  int unsigned errors;
  int unsigned show_errors = 20;
  string scene = "";
  int unsigned victims;
  int unsigned host_snoop_hits;
  int unsigned host_snoop_misses;
  int unsigned write_count;

  // answer policy for SnpData and SnpCur on a clean line: 0 random, 1 keep shared, 2 drop
  int keep_shared_mode;

  // The accelerator writes a granted RdOwnNoData line whole before it reads it. Only the sustained workload
  // clears this, to keep its flits free of data.
  bit grant_writes = 1;

  function automatic void fail(string message);
    errors++;
    if (errors <= show_errors && scene != "")
      $display("BENCH FAIL: %s [%s] (cycle %0d)", message, scene, cycle);
    else if (errors <= show_errors)
      $display("BENCH FAIL: %s (cycle %0d)", message, cycle);
  endfunction

  function automatic string hex(line_t line);
    return $sformatf("%011h", line);
  endfunction

  function automatic int rank(logic [1:0] state);
    if (state == SF_I)
      return 0;
    if (state == SF_S)
      return 1;
    return 2;
  endfunction

  function automatic data_t initial_data(line_t line);
    data_t data;
    for (int word = 0; word < 16; word++)
      data[32*word +: 32] = line[31:0] * 32'h9E3779B1 ^ {line[41:32], 6'(word), 16'hA5C3} ^ (32'h01000193 * word);
    return data;
  endfunction

  function automatic data_t fresh_data();
    data_t data;
    write_count++;
    for (int word = 0; word < 16; word++)
      data[32*word +: 32] = $urandom;
    data[31:0] = write_count;
    return data;
  endfunction

  function automatic line_state_t get(line_t line);
    line_state_t state;
    if (lines.exists(line))
      return lines[line];
    state = '{default: '0};
    state.acc_state = SF_I;
    state.host_dir = SF_I;
    state.golden = initial_data(line);
    state.mem = state.golden;
    return state;
  endfunction

  function automatic void check_owner(line_t line, line_state_t state);
    logic [1:0] held;
    held = state.evicting ? SF_I : state.acc_state;
    if (rank(held) > rank(state.host_dir))
      fail($sformatf("line %s: accelerator holds state %0d but the host has granted only %0d", hex(line), held,
                     state.host_dir));
  endfunction

  // Port reset: the host and the accelerator forget everything in flight, and dirty lines are lost.
  function automatic void reset_port();
    foreach (lines[line]) begin
      line_state_t state = lines[line];
      state.acc_state = SF_I;
      state.evicting = 0;
      state.read_pending = 0;
      state.read_at_host = 0;
      state.acc_snoop_live = 0;
      state.host_dir = SF_I;
      state.go_sent = 0;
      state.data_sent = 0;
      state.writeback_live = 0;
      state.snoop_live = 0;
      state.go_after_snoop = 0;
      state.granted_after_snoop = 0;
      state.tokens = 0;
      state.writebacks_owed = 0;
      state.host_stale = 0;
      state.golden = state.mem;
      lines[line] = state;
    end
    for (int slice = 0; slice < SLICES; slice++)
      read_order[slice].delete();
    drop_cycle.delete();
    drop_index.delete();
  endfunction

  // accelerator side

  function automatic bit is_read(logic [2:0] op);
    return op == REQ_RDSHARED || op == REQ_RDOWN || op == REQ_RDOWNNODATA;
  endfunction

  // The accelerator commits to a request when it raises valid; an eviction freezes the line from then on.
  function automatic void acc_request_issued(logic [2:0] op, line_t line);
    line_state_t state = get(line);
    if (state.read_pending || state.evicting)
      fail($sformatf("bench: second request to line %s", hex(line)));
    case (op)
      REQ_RDSHARED, REQ_RDOWN: begin
        if (!(state.acc_state == SF_I || (op == REQ_RDOWN && state.acc_state == SF_S)))
          fail($sformatf("bench: read of line %s held in %0d", hex(line), state.acc_state));
      end
      REQ_RDOWNNODATA: begin
        if (rank(state.acc_state) > 1)
          fail($sformatf("bench: RdOwnNoData of line %s held in %0d", hex(line), state.acc_state));
      end
      REQ_CLEANEVICT: begin
        if (!(state.acc_state == SF_S || state.acc_state == SF_E))
          fail($sformatf("bench: CleanEvict of line %s held in %0d", hex(line), state.acc_state));
      end
      REQ_DIRTYEVICT: begin
        if (state.acc_state != SF_M)
          fail($sformatf("bench: DirtyEvict of line %s held in %0d", hex(line), state.acc_state));
      end
      default: ;
    endcase
    if (is_read(op)) begin
      state.read_pending = 1;
      state.read_op = op;
      state.read_at_host = 0;
      state.go_sent = 0;
      state.data_sent = 0;
      state.data_read = 0;
    end else begin
      state.evicting = 1;
      state.evict_dirty = op == REQ_DIRTYEVICT;
      state.evict_snooped = 0;
      state.evict_at_host = 0;
      state.evict_host_done = 0;
      if (state.evict_dirty) begin
        state.tokens++;
        state.writebacks_owed++;
      end
    end
    lines[line] = state;
  endfunction

  function automatic void acc_request_accepted(logic [2:0] op, line_t line);
    if (is_read(op))
      read_order[line[1:0]].push_back(line);
  endfunction

  // A response on acc_rsp for a read or an eviction of this line; returns the data the accelerator now holds.
  function automatic void acc_response(logic [2:0] op, logic [2:0] request_op, line_t line, data_t data);
    line_state_t state = get(line);
    logic [1:0] granted;
    bit with_data;
    if (op == ARSP_EVICT_DONE) begin
      if (!state.evicting) begin
        fail($sformatf("EvictDone for line %s with no eviction outstanding", hex(line)));
        return;
      end
      if (!state.evict_snooped) begin
        if (!state.evict_at_host)
          fail($sformatf("EvictDone for line %s, held in the filter, without its eviction going to the host",
                         hex(line)));
        else if (!state.evict_host_done)
          fail($sformatf("EvictDone for line %s before the host finished the eviction", hex(line)));
      end else if (state.evict_at_host) begin
        fail($sformatf("eviction of line %s went to the host although a snoop took the line first", hex(line)));
      end
      state.evicting = 0;
      state.acc_state = SF_I;
      lines[line] = state;
      return;
    end
    if (!state.read_pending || state.read_op != request_op) begin
      fail($sformatf("response %0d for line %s with no read outstanding", op, hex(line)));
      return;
    end
    case (op)
      ARSP_FILL_S: granted = SF_S;
      ARSP_FILL_E, ARSP_GRANT_E: granted = SF_E;
      default: granted = SF_M;
    endcase
    with_data = op == ARSP_FILL_S || op == ARSP_FILL_E || op == ARSP_FILL_M;
    case (request_op)
      REQ_RDSHARED:
        if (!(op == ARSP_FILL_S || op == ARSP_FILL_E))
          fail($sformatf("RdShared of line %s answered %0d", hex(line), op));
      REQ_RDOWN:
        if (!(op == ARSP_FILL_E || op == ARSP_FILL_M))
          fail($sformatf("RdOwn of line %s answered %0d", hex(line), op));
      default:
        if (!(op == ARSP_GRANT_E || op == ARSP_GRANT_M))
          fail($sformatf("RdOwnNoData of line %s answered %0d", hex(line), op));
    endcase
    // a snoop answered from the filter is judged against the state from before this grant
    if (state.snoop_live && state.go_after_snoop && !state.granted_after_snoop) begin
      state.granted_after_snoop = 1;
      state.state_before_grant = state.acc_state;
    end
    if (!state.go_sent)
      fail($sformatf("line %s filled before the host sent its GO", hex(line)));
    else if (state.go_state != granted)
      fail($sformatf("line %s granted %0d on acc_rsp but %0d by the host", hex(line), granted, state.go_state));
    if (with_data) begin
      if (!state.data_sent)
        fail($sformatf("line %s filled before the host sent its data", hex(line)));
      else if (data !== state.fill_data)
        fail($sformatf("fill data of line %s differs from the host's line", hex(line)));
    end
    state.read_pending = 0;
    state.read_at_host = 0;
    state.go_sent = 0;
    state.data_sent = 0;
    state.acc_state = granted;
    state.acc_data = with_data ? data : state.golden;
    lines[line] = state;
    check_owner(line, state);
    if (!with_data && grant_writes)
      void'(acc_write(line));
  endfunction

  // Count what may hold a way of this set when a victim is taken: lines held, reads outstanding from I,
  // and lines dropped by snoop answers that the filter may not have seen yet.
  function automatic int set_demand(logic [9:0] index);
    int count = 0;
    foreach (lines[line])
      if (line[9:0] == index) begin
        if (lines[line].acc_state != SF_I || lines[line].evicting)
          count++;
        else if (lines[line].read_pending)
          count++;
      end
    for (int k = 0; k < drop_cycle.size(); k++)
      if (drop_index[k] == index && cycle - drop_cycle[k] < 256)
        count++;
    return count;
  endfunction

  function automatic void note_drop(line_t line);
    while (drop_cycle.size() > 0 && cycle - drop_cycle[0] > 256) begin
      void'(drop_cycle.pop_front());
      void'(drop_index.pop_front());
    end
    drop_cycle.push_back(cycle);
    drop_index.push_back(line[9:0]);
  endfunction

  // A snoop accepted on acc_snp: check it, pick the accelerator's answer and apply it.
  // Returns the answer opcode; data holds the line for FwdM answers.
  function automatic logic [1:0] acc_snoop(logic [1:0] op, line_t line, logic [7:0] tag, output data_t data,
                                          output bit victim);
    line_state_t state = get(line);
    logic [1:0] answer;
    bit keep;
    victim = 0;
    data = state.acc_data;
    if (tag[7:6] != line[1:0])
      fail($sformatf("acc_snp tag %02h for line %s of slice %0d", tag, hex(line), line[1:0]));
    if (state.acc_snoop_live)
      fail($sformatf("second snoop to line %s while one is at the accelerator", hex(line)));
    if (state.acc_state == SF_I && !state.evicting)
      fail($sformatf("snoop %0d to line %s, which the accelerator does not hold", op, hex(line)));

    if (state.snoop_live && !state.snoop_answered && state.snoop_op == op) begin
      state.snoop_answered = 1;
    end else begin
      victim = 1;
      victims++;
      if (op != SNP_INV)
        fail($sformatf("snoop %0d to line %s that no host snoop explains", op, hex(line)));
      if (state.read_pending && state.read_at_host)
        fail($sformatf("victim line %s is held by its own outstanding request", hex(line)));
      if (set_demand(line[9:0]) < WAYS + 1)
        fail($sformatf("victim line %s taken while its set was not full", hex(line)));
    end

    keep = keep_shared_mode == 1 || (keep_shared_mode == 0 && $urandom_range(0, 1) == 1);
    if (state.evicting) begin
      if (state.evict_at_host)
        fail($sformatf("snoop %0d to line %s after its eviction went to the host", op, hex(line)));
      answer = state.evict_dirty ? ASNPRSP_I_FWDM : ASNPRSP_I;
      state.evict_snooped = 1;
      state.acc_state = SF_I;
      if (state.evict_dirty && !victim && state.writebacks_owed > 0)
        state.writebacks_owed--;
    end else if (state.acc_state == SF_M) begin
      if (op == SNP_INV || !keep) begin
        answer = ASNPRSP_I_FWDM;
        state.acc_state = SF_I;
      end else begin
        answer = ASNPRSP_S_FWDM;
        state.acc_state = SF_S;
      end
      state.tokens++;
      if (victim)
        state.writebacks_owed++;
    end else if (state.acc_state == SF_I) begin
      answer = ASNPRSP_I;
    end else begin
      if (op == SNP_INV || !keep) begin
        answer = ASNPRSP_I;
        state.acc_state = SF_I;
      end else begin
        answer = ASNPRSP_S;
        state.acc_state = SF_S;
      end
    end
    if (state.acc_state == SF_I)
      note_drop(line);
    if (!victim)
      state.snoop_answer = answer;
    state.acc_snoop_live = 1;
    lines[line] = state;
    return answer;
  endfunction

  function automatic void acc_snoop_done(line_t line);
    line_state_t state = get(line);
    state.acc_snoop_live = 0;
    lines[line] = state;
  endfunction

  // The accelerator writes a line it owns.
  function automatic bit acc_write(line_t line);
    line_state_t state = get(line);
    if (state.evicting || !(state.acc_state == SF_E || state.acc_state == SF_M))
      return 0;
    state.acc_data = fresh_data();
    state.golden = state.acc_data;
    state.acc_state = SF_M;
    lines[line] = state;
    return 1;
  endfunction

  function automatic bit acc_busy(line_t line);
    line_state_t state = get(line);
    return state.read_pending || state.evicting || state.acc_snoop_live;
  endfunction

  function automatic logic [1:0] acc_state_of(line_t line);
    return get(line).acc_state;
  endfunction

  // host side

  // A device request arrives at the host. Returns 1 for a writeback that a victim explains.
  function automatic bit host_request(logic [2:0] op, line_t line);
    line_state_t state = get(line);
    bit victim_writeback = 0;
    case (op)
      REQ_RDSHARED, REQ_RDOWN, REQ_RDOWNNODATA: begin
        if (!state.read_pending || state.read_at_host || state.read_op != op) begin
          fail($sformatf("device request %0d for line %s that the accelerator did not make", op, hex(line)));
        end else begin
          int slice = line[1:0];
          int position = -1;
          foreach (read_order[slice][k])
            if (read_order[slice][k] == line && position < 0)
              position = k;
          // An earlier read of the slice may be overtaken only while its set has no way for it (it needs a
          // victim or waits for a held way); one with a free way, or waiting on its own line, keeps its place.
          for (int k = 0; k < position; k++)
            if (set_demand(read_order[slice][k][9:0]) < WAYS + 1)
              fail($sformatf("read of line %s reached the host ahead of the earlier read of line %s", hex(line),
                             hex(read_order[slice][k])));
          if (position >= 0)
            read_order[slice].delete(position);
          state.read_at_host = 1;
        end
      end
      REQ_CLEANEVICT: begin
        if (state.evicting && state.evict_dirty && !state.evict_snooped)
          fail($sformatf("CleanEvict for line %s, which the accelerator evicts dirty", hex(line)));
        if (state.evicting && !state.evict_snooped && !state.evict_at_host)
          state.evict_at_host = 1;
        else
          fail($sformatf("CleanEvict for line %s with no eviction of a line in the filter", hex(line)));
      end
      REQ_DIRTYEVICT: begin
        if (state.evicting && state.evict_dirty && !state.evict_snooped && !state.evict_at_host)
          state.evict_at_host = 1;
        else if (state.tokens > 0 && !state.writeback_live)
          victim_writeback = 1;
        else
          fail($sformatf("DirtyEvict for line %s that no eviction or victim explains", hex(line)));
        state.writeback_live = 1;
      end
      default: fail($sformatf("device request opcode %0d", op));
    endcase
    lines[line] = state;
    return victim_writeback;
  endfunction

  function automatic void host_go_sent(line_t line, logic [2:0] go);
    line_state_t state = get(line);
    case (go)
      GO_I: begin
        state.evict_host_done = state.evict_at_host;
        state.host_dir = SF_I;
      end
      GO_WRITEPULL: ;
      default: begin
        if (!state.read_at_host)
          fail($sformatf("bench: GO for line %s with no read at the host", hex(line)));
        state.go_sent = 1;
        if (go == GO_S && state.read_op == REQ_RDOWNNODATA)
          state.go_state = SF_E;
        else
          state.go_state = go == GO_S ? SF_S : go == GO_E ? SF_E : SF_M;
        if (state.snoop_live) begin
          state.go_after_snoop = 1;
          state.go_after_state = state.go_state;
        end
        if (rank(state.go_state) > rank(state.host_dir))
          state.host_dir = state.go_state;
        // GO-M gives away the host's only copy, once the line of a read has been taken from memory
        if (go == GO_M && (state.data_read || state.read_op == REQ_RDOWNNODATA))
          state.host_stale = 1;
      end
    endcase
    lines[line] = state;
  endfunction

  function automatic data_t host_read_data(line_t line);
    line_state_t state = get(line);
    if (state.host_stale)
      fail($sformatf("host reads line %s, whose only copy went out with GO-M and never came back", hex(line)));
    else if (state.mem !== state.golden)
      fail($sformatf("host memory of line %s is stale: a writeback was lost", hex(line)));
    state.data_read = 1;
    if (state.go_sent && state.go_state == SF_M)
      state.host_stale = 1;
    lines[line] = state;
    return state.mem;
  endfunction

  function automatic void host_data_sent(line_t line, data_t data);
    line_state_t state = get(line);
    state.data_sent = 1;
    state.fill_data = data;
    lines[line] = state;
  endfunction

  function automatic void host_snoop_sent(logic [1:0] op, line_t line);
    line_state_t state = get(line);
    if (state.snoop_live)
      fail($sformatf("bench: second host snoop to line %s", hex(line)));
    state.snoop_live = 1;
    state.snoop_op = op;
    state.snoop_answered = 0;
    state.go_after_snoop = 0;
    state.granted_after_snoop = 0;
    lines[line] = state;
  endfunction

  // A dirty line reached the host, from a writeback or a FwdM snoop response.
  function automatic void host_dirty_line(line_t line, data_t data, bit writeback);
    line_state_t state = get(line);
    if (state.tokens <= 0)
      fail($sformatf("dirty line %s reached the host with none outstanding", hex(line)));
    else
      state.tokens--;
    if (data !== state.golden)
      fail($sformatf("dirty line %s reached the host with wrong data", hex(line)));
    state.mem = data;
    state.host_stale = 0;
    if (writeback) begin
      if (state.writebacks_owed > 0)
        state.writebacks_owed--;
      state.writeback_live = 0;
      state.host_dir = SF_I;
      state.evict_host_done = state.evict_at_host;
    end
    lines[line] = state;
  endfunction

  // Check a snoop response against the accelerator's answer or, where the agent answered alone, against the
  // accelerator's cache. Returns 1 when the response needs a dirty line.
  function automatic bit host_snoop_response(line_t line, logic [2:0] response);
    line_state_t state = get(line);
    logic [2:0] expected;
    logic [1:0] held;
    bit hit;
    if (!state.snoop_live) begin
      fail($sformatf("snoop response for line %s with no snoop outstanding", hex(line)));
      return 0;
    end
    if (state.writebacks_owed > 0)
      fail($sformatf("snoop response %0d for line %s before the line of its writeback reached the host", response,
                     hex(line)));
    if (state.snoop_answered) begin
      case (state.snoop_answer)
        ASNPRSP_I: expected = RSP_IHITSE;
        ASNPRSP_S: expected = RSP_SHITSE;
        ASNPRSP_I_FWDM: expected = RSP_IFWDM;
        default: expected = RSP_SFWDM;
      endcase
      // The snoop that reached the accelerator may have been a victim's, when both are SnpInv.
      if (response != expected && !(state.snoop_op == SNP_INV && response == RSP_IHITI))
        fail($sformatf("snoop of line %s answered %0d, the accelerator's answer gives %0d", hex(line), response,
                       expected));
    end else begin
      held = state.granted_after_snoop ? state.state_before_grant : state.acc_state;
      case (response)
        RSP_IHITI: begin
          if (held != SF_I && !state.evicting)
            fail($sformatf("snoop %0d of line %s missed, but the accelerator holds it in %0d", state.snoop_op,
                           hex(line), held));
        end
        RSP_SHITSE: begin
          if (state.snoop_op == SNP_INV)
            fail($sformatf("SnpInv of line %s answered RspSHitSE", hex(line)));
          else if (rank(held) > 1 && !state.evicting)
            fail($sformatf("snoop of line %s answered from the filter as S, but the accelerator holds %0d",
                           hex(line), held));
        end
        default:
          fail($sformatf("snoop of line %s answered %0d without snooping the accelerator", hex(line), response));
      endcase
    end
    if (response == RSP_IHITI)
      host_snoop_misses++;
    else
      host_snoop_hits++;
    if (response == RSP_IHITI || response == RSP_IHITSE || response == RSP_IFWDM)
      state.host_dir = SF_I;
    else if (rank(state.host_dir) > 1)
      state.host_dir = SF_S;
    // a GO that left after the snoop grants on top of the snoop's outcome
    if (state.go_after_snoop && rank(state.go_after_state) > rank(state.host_dir))
      state.host_dir = state.go_after_state;
    state.snoop_live = 0;
    state.go_after_snoop = 0;
    state.granted_after_snoop = 0;
    lines[line] = state;
    check_owner(line, state);
    return response == RSP_IFWDM || response == RSP_SFWDM;
  endfunction

  // The host takes the line for itself and writes it, when nothing of the device's is in flight.
  // A read that the host holds without a GO does not stop its own write when the host serves that write first.
  function automatic bit host_write(line_t line, bit before_grant = 0);
    line_state_t state = get(line);
    if (state.host_dir != SF_I || state.tokens != 0 || state.snoop_live || state.evicting || state.writeback_live ||
        (state.read_at_host && !(before_grant && !state.go_sent)))
      return 0;
    if (state.acc_state != SF_I)
      fail($sformatf("host owns line %s while the accelerator holds it", hex(line)));
    if (state.host_stale) begin
      fail($sformatf("host writes line %s, whose only copy went out with GO-M and never came back", hex(line)));
      return 0;
    end
    state.mem = fresh_data();
    state.golden = state.mem;
    lines[line] = state;
    return 1;
  endfunction

  function automatic bit host_may_go(line_t line);
    line_state_t state = get(line);
    return !state.snoop_live && !state.writeback_live;
  endfunction

  function automatic bit host_may_snoop(line_t line);
    line_state_t state = get(line);
    return !state.snoop_live && !(state.go_sent && state.read_op != REQ_RDOWNNODATA && !state.data_sent);
  endfunction

  function automatic bit snoop_live(line_t line);
    return get(line).snoop_live;
  endfunction

  // End of a run: nothing in flight, and every dirty line reached the host.
  function automatic void final_check();
    foreach (lines[line]) begin
      if (lines[line].tokens != 0)
        fail($sformatf("dirty line %s never reached the host", hex(line)));
      if (lines[line].read_pending || lines[line].evicting || lines[line].snoop_live ||
          lines[line].acc_snoop_live || lines[line].writeback_live)
        fail($sformatf("line %s still busy at the end (read %0d evict %0d snoop %0d acc snoop %0d wb %0d)",
                       hex(line), lines[line].read_pending, lines[line].evicting, lines[line].snoop_live,
                       lines[line].acc_snoop_live, lines[line].writeback_live));
    end
  endfunction

endpackage
