-- Screech-DCOH slice lookup pipeline, cycle by cycle, one set of the snoop filter

const
  WAYS: 2;
  REQ_ENTRIES: 2;
  SNP_ENTRIES: 1;
  VIC_ENTRIES: 1;
  ENTRIES: REQ_ENTRIES + SNP_ENTRIES + VIC_ENTRIES;
  SNP_ENTRY0: REQ_ENTRIES;
  VIC_ENTRY0: REQ_ENTRIES + SNP_ENTRIES;
  UPDATE_DEPTH: 4;
  SEARCH_CYCLES: 2;
  REQ_DEPTH: 2;
  SNP_DEPTH: 1;
  CMP_DEPTH: 4;
  ARSP_DEPTH: 2;
  ACC_TAGS: 2;

type
  Line: scalarset(3);
  Way: scalarset(WAYS);
  Entry: 0 .. ENTRIES - 1;

  Op: enum {
    RdShared, RdOwn, RdOwnNoData, CleanEvict, DirtyEvict, XlateDrop,
    SnpData, SnpInv, SnpCur,
    GoI, GoS, GoE, GoWritePull,
    AccRspI, AccRspS, AccRspIFwdM, AccRspSFwdM,
    RspIHitI, RspSHitSE, RspIHitSE,
    Fill, EvictDone, XlateDone
  };

  State: enum {I, S, E, M};

  FilterWay: record
    state: State;
    tag: Line;
  end;

  Set: array [Way] of FilterWay;

  Message: record
    op: Op;
    line: Line;
    entry: Entry;
  end;

  ReqQueue: record
    items: array [0 .. REQ_DEPTH - 1] of Message;
    count: 0 .. REQ_DEPTH;
  end;

  SnpQueue: record
    items: array [0 .. SNP_DEPTH - 1] of Message;
    count: 0 .. SNP_DEPTH;
  end;

  CmpQueue: record
    items: array [0 .. CMP_DEPTH - 1] of Message;
    count: 0 .. CMP_DEPTH;
  end;

  RspQueue: record
    items: array [0 .. ARSP_DEPTH - 1] of Message;
    count: 0 .. ARSP_DEPTH;
  end;

  -- what S0 started
  Kind: enum {Empty, Request, Snoop, Replay, Completion};

  Stage: record
    kind: Kind;
    message: Message;
  end;

  Phase: enum {
    Free,
    WaitVictim, WaitGo, WaitAccept,
    WaitGoI, WaitPull, WaitSent, RspReady,
    SnpParked, SnpAtAcc,
    VicAtAcc, VicPull, VicSent
  };

  TableEntry: record
    phase: Phase;
    op: Op;
    line: Line;
    way: Way;
    grant: State;
    has_go: boolean;
    has_data: boolean;
  end;

  -- a queued filter write; only evictions queue one, and they always clear the way
  Update: record
    way: Way;
    age: 0 .. SEARCH_CYCLES;
    drained: boolean;
  end;

  AccLine: record
    state: State;
    pending: Op;
  end;

var
  sf: Set;
  table: array [Entry] of TableEntry;
  updates: array [0 .. UPDATE_DEPTH + SEARCH_CYCLES - 1] of Update;
  s1: Stage;
  s2: Stage;
  s2_ways: Set;
  -- the filter with every S2 pass applied in order, for the checks
  shadow: Set;
  req_q: ReqQueue;
  req_waiting: boolean;
  snp_q: SnpQueue;
  cmp_q: CmpQueue;
  xdrop_pending: boolean;

  acc_rsp: RspQueue;
  acc_snp: RspQueue;
  acc: array [Line] of AccLine;
  acc_xdrop: boolean;

  host_req: array [Line] of Op;
  host_entry: array [Line] of Entry;
  host_snoop: array [Line] of Op;
  drain: boolean;

-- entry classes

function is_request(e: Entry): boolean;
begin
  return e < SNP_ENTRY0;
end;

function is_snoop(e: Entry): boolean;
begin
  return e >= SNP_ENTRY0 & e < VIC_ENTRY0;
end;

function is_victim(e: Entry): boolean;
begin
  return e >= VIC_ENTRY0;
end;

function is_read(op: Op): boolean;
begin
  return op = RdShared | op = RdOwn | op = RdOwnNoData;
end;

procedure free(e: Entry);
begin
  undefine table[e];
  table[e].phase := Free;
  -- a freed entry wakes a request that was sent back
  req_waiting := false;
end;

function free_count(first: Entry; last: Entry): 0 .. ENTRIES;
var n: 0 .. ENTRIES;
begin
  n := 0;
  for e: Entry do
    if e >= first & e <= last & table[e].phase = Free then
      n := n + 1;
    end;
  end;
  return n;
end;

function first_free(first: Entry; last: Entry): Entry;
begin
  for e: Entry do
    if e >= first & e <= last & table[e].phase = Free then
      return e;
    end;
  end;
  error "no free entry in S2";
end;

-- table searches

function way_held(w: Way): boolean;
begin
  for e: Entry do
    if table[e].phase != Free then
      if is_request(e) & is_read(table[e].op) & table[e].way = w then
        return true;
      end;
      if table[e].phase = SnpAtAcc & table[e].way = w then
        return true;
      end;
    end;
  end;
  return false;
end;

function line_held(l: Line): boolean;
begin
  for e: Entry do
    if table[e].phase != Free & table[e].line = l then
      return true;
    end;
  end;
  return false;
end;

function snoop_blocked(l: Line): boolean;
begin
  for e: Entry do
    if table[e].phase != Free & table[e].line = l then
      switch table[e].phase
        case WaitPull, WaitSent, SnpAtAcc, VicAtAcc, VicPull, VicSent:
          return true;
        case WaitGo:
          if table[e].has_go then
            return true;
          end;
        case WaitAccept:
          if is_read(table[e].op) then
            return true;
          end;
      end;
    end;
  end;
  return false;
end;

function writeback_live(l: Line): boolean;
begin
  for e: Entry do
    if table[e].phase != Free & table[e].line = l then
      if table[e].phase = WaitPull | table[e].phase = WaitSent
         | table[e].phase = VicPull | table[e].phase = VicSent then
        return true;
      end;
    end;
  end;
  return false;
end;

-- update buffer

function update_count(): 0 .. UPDATE_DEPTH + SEARCH_CYCLES;
var n: 0 .. UPDATE_DEPTH + SEARCH_CYCLES;
begin
  n := 0;
  for i := 0 to UPDATE_DEPTH + SEARCH_CYCLES - 1 do
    if !isundefined(updates[i].way) then
      n := n + 1;
    end;
  end;
  return n;
end;

function pending_count(): 0 .. UPDATE_DEPTH + SEARCH_CYCLES;
var n: 0 .. UPDATE_DEPTH + SEARCH_CYCLES;
begin
  n := 0;
  for i := 0 to UPDATE_DEPTH + SEARCH_CYCLES - 1 do
    if !isundefined(updates[i].way) then
      if !updates[i].drained then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

procedure compact_updates();
var j: 0 .. UPDATE_DEPTH + SEARCH_CYCLES;
begin
  j := 0;
  for i := 0 to UPDATE_DEPTH + SEARCH_CYCLES - 1 do
    if !isundefined(updates[i].way) then
      if i != j then
        updates[j] := updates[i];
        undefine updates[i];
      end;
      j := j + 1;
    end;
  end;
end;

procedure queue_update(w: Way);
begin
  assert pending_count() < UPDATE_DEPTH "update buffer overflow";
  updates[update_count()].way := w;
  updates[update_count() - 1].drained := false;
end;

-- the oldest pending write goes to the macro and stays searchable
procedure drain_update();
var done: boolean;
begin
  done := false;
  for i := 0 to UPDATE_DEPTH + SEARCH_CYCLES - 1 do
    if !done & !isundefined(updates[i].way) then
      if !updates[i].drained then
        sf[updates[i].way].state := I;
        undefine sf[updates[i].way].tag;
        updates[i].drained := true;
        updates[i].age := SEARCH_CYCLES;
        done := true;
      end;
    end;
  end;
end;

procedure age_updates();
begin
  for i := 0 to UPDATE_DEPTH + SEARCH_CYCLES - 1 do
    if !isundefined(updates[i].way) then
      if updates[i].drained then
        if updates[i].age <= 1 then
          undefine updates[i];
        else
          updates[i].age := updates[i].age - 1;
        end;
      end;
    end;
  end;
  compact_updates();
end;

-- a completion's write cancels every older write to its way
procedure cancel_updates(w: Way);
begin
  for i := 0 to UPDATE_DEPTH + SEARCH_CYCLES - 1 do
    if !isundefined(updates[i].way) then
      if updates[i].way = w then
        undefine updates[i];
      end;
    end;
  end;
  compact_updates();
end;

-- S2 view of a way: the data read in S1, then the update buffer, then the table
function way_state(w: Way; l: Line): State;
begin
  for i := 0 to UPDATE_DEPTH + SEARCH_CYCLES - 1 do
    if !isundefined(updates[i].way) then
      if updates[i].way = w then
        return I;
      end;
    end;
  end;
  if s2_ways[w].state = I then
    return I;
  end;
  if s2_ways[w].tag != l then
    return I;
  end;
  -- a way that a live entry holds for another line is stale, once its victim has gone
  for e: Entry do
    if table[e].phase != Free & table[e].phase != WaitVictim & table[e].line != l then
      if is_request(e) & is_read(table[e].op) & table[e].way = w then
        return I;
      end;
    end;
  end;
  return s2_ways[w].state;
end;

function view_hit(l: Line): boolean;
begin
  return exists w: Way do way_state(w, l) != I end;
end;

function view_state(l: Line): State;
begin
  for w: Way do
    if way_state(w, l) != I then
      return way_state(w, l);
    end;
  end;
  return I;
end;

function view_way(l: Line): Way;
begin
  for w: Way do
    if way_state(w, l) != I then
      return w;
    end;
  end;
  error "no way";
end;

function way_free(w: Way): boolean;
begin
  if way_held(w) then
    return false;
  end;
  for i := 0 to UPDATE_DEPTH + SEARCH_CYCLES - 1 do
    if !isundefined(updates[i].way) then
      if updates[i].way = w then
        return true;
      end;
    end;
  end;
  return s2_ways[w].state = I;
end;

-- S2 must see exactly the filter that the older passes left
procedure check_view(l: Line);
begin
  for w: Way do
    assert way_state(w, l) = ((shadow[w].state != I & shadow[w].tag = l) ? shadow[w].state : I)
      "S2 sees a stale way";
    assert way_free(w) = (shadow[w].state = I & !way_held(w)) "S2 sees a stale free way";
  end;
end;

procedure shadow_write(w: Way; st: State; l: Line);
begin
  shadow[w].state := st;
  if st = I then
    undefine shadow[w].tag;
  else
    shadow[w].tag := l;
  end;
end;

-- filter as the slice sees it, for the checks
function arch_state(l: Line): State;
var st: State;
begin
  st := I;
  for w: Way do
    if sf[w].state != I & sf[w].tag = l then
      if !exists i: 0 .. UPDATE_DEPTH + SEARCH_CYCLES - 1 do
           !isundefined(updates[i].way) & updates[i].way = w & !updates[i].drained end then
        st := sf[w].state;
      end;
    end;
  end;
  return st;
end;

-- messages to the host; the checks stand in for the host

function acc_effective(l: Line): State;
begin
  for i := 0 to ARSP_DEPTH - 1 do
    if i < acc_rsp.count then
      if acc_rsp.items[i].op = Fill & acc_rsp.items[i].line = l then
        return table[acc_rsp.items[i].entry].grant;
      end;
    end;
  end;
  if !isundefined(acc[l].pending) then
    if acc[l].pending = CleanEvict | acc[l].pending = DirtyEvict then
      return I;
    end;
  end;
  return acc[l].state;
end;

function acc_outstanding(): 0 .. 4;
var n: 0 .. 4;
begin
  n := acc_xdrop ? 1 : 0;
  for k: Line do
    if !isundefined(acc[k].pending) then
      n := n + 1;
    end;
  end;
  return n;
end;

-- RspIHitSE stands for every answer that leaves the line invalid
procedure host_response(op: Op; l: Line);
begin
  assert !isundefined(host_snoop[l]) "snoop response not expected";
  assert !writeback_live(l) "snoop response overtook the writeback data";
  if op = RspSHitSE then
    assert host_snoop[l] != SnpInv "SnpInv left the line shared";
    assert acc_effective(l) = I | acc_effective(l) = S "RspSHitSE while the accelerator owns the line";
  else
    assert acc_effective(l) = I "invalid answer while the accelerator holds the line";
  end;
  undefine host_snoop[l];
end;

procedure host_request(op: Op; l: Line; e: Entry);
begin
  assert isundefined(host_req[l]) "two requests to one line at the host";
  host_req[l] := op;
  host_entry[l] := e;
end;

-- queues

procedure cmp_push(op: Op; e: Entry);
begin
  assert cmp_q.count < CMP_DEPTH "completion queue overflow";
  cmp_q.items[cmp_q.count].op := op;
  cmp_q.items[cmp_q.count].entry := e;
  cmp_q.count := cmp_q.count + 1;
end;

procedure req_pop();
begin
  for i := 0 to REQ_DEPTH - 1 do
    if i + 1 < req_q.count then
      req_q.items[i] := req_q.items[i + 1];
    end;
  end;
  req_q.count := req_q.count - 1;
  undefine req_q.items[req_q.count];
end;

-- a request sent back goes in front of the queue
procedure req_push_front(m: Message);
begin
  assert req_q.count < REQ_DEPTH "request queue overflow";
  for i := REQ_DEPTH - 1 to 0 by -1 do
    if i > 0 & i <= req_q.count then
      req_q.items[i] := req_q.items[i - 1];
    end;
  end;
  req_q.items[0] := m;
  req_q.count := req_q.count + 1;
end;

procedure snp_pop();
begin
  for i := 0 to SNP_DEPTH - 1 do
    if i + 1 < snp_q.count then
      snp_q.items[i] := snp_q.items[i + 1];
    end;
  end;
  snp_q.count := snp_q.count - 1;
  undefine snp_q.items[snp_q.count];
end;

procedure cmp_pop();
begin
  for i := 0 to CMP_DEPTH - 1 do
    if i + 1 < cmp_q.count then
      cmp_q.items[i] := cmp_q.items[i + 1];
    end;
  end;
  cmp_q.count := cmp_q.count - 1;
  undefine cmp_q.items[cmp_q.count];
end;

procedure rsp_push(var q: RspQueue; op: Op; l: Line; e: Entry);
begin
  assert q.count < ARSP_DEPTH "accelerator queue overflow";
  q.items[q.count].op := op;
  q.items[q.count].line := l;
  q.items[q.count].entry := e;
  q.count := q.count + 1;
end;

procedure rsp_pop(var q: RspQueue);
begin
  for i := 0 to ARSP_DEPTH - 1 do
    if i + 1 < q.count then
      q.items[i] := q.items[i + 1];
    end;
  end;
  q.count := q.count - 1;
  undefine q.items[q.count];
end;

-- S0 entry reservations: ops in S1 and S2 that may still take an entry
function in_flight(kind: Kind): 0 .. 2;
var n: 0 .. 2;
begin
  n := 0;
  if s1.kind = kind then
    if kind != Request | s1.message.op != XlateDrop then
      n := n + 1;
    end;
  end;
  if s2.kind = kind then
    if kind != Request | s2.message.op != XlateDrop then
      n := n + 1;
    end;
  end;
  return n;
end;

function replay_ready(): boolean;
begin
  return exists e: Entry do
    is_snoop(e) & table[e].phase = SnpParked & !snoop_blocked(table[e].line)
    & !(s1.kind = Replay & s1.message.entry = e) & !(s2.kind = Replay & s2.message.entry = e)
  end;
end;

function replay_entry(): Entry;
begin
  for e: Entry do
    if is_snoop(e) & table[e].phase = SnpParked & !snoop_blocked(table[e].line)
       & !(s1.kind = Replay & s1.message.entry = e) & !(s2.kind = Replay & s2.message.entry = e) then
      return e;
    end;
  end;
  error "no replay";
end;

function snoop_can_start(): boolean;
begin
  return snp_q.count > 0 & free_count(SNP_ENTRY0, VIC_ENTRY0 - 1) > in_flight(Snoop);
end;

function request_can_start(): boolean;
begin
  if req_q.count = 0 | req_waiting then
    return false;
  end;
  if req_q.items[0].op = XlateDrop then
    return !xdrop_pending;
  end;
  return free_count(0, SNP_ENTRY0 - 1) > in_flight(Request)
       & free_count(VIC_ENTRY0, ENTRIES - 1) > in_flight(Request);
end;

function pick(): Kind;
begin
  if pending_count() >= UPDATE_DEPTH then
    return Empty;
  end;
  if cmp_q.count > 0 then
    return Completion;
  end;
  if replay_ready() then
    return Replay;
  end;
  if snoop_can_start() then
    return Snoop;
  end;
  if request_can_start() then
    return Request;
  end;
  return Empty;
end;

-- S2: coherence_table rows

procedure snoop_lookup(e: Entry; op: Op; l: Line);
begin
  check_view(l);
  if snoop_blocked(l) then
    table[e].phase := SnpParked;
    table[e].op := op;
    table[e].line := l;
  elsif !view_hit(l) then
    host_response(RspIHitI, l);
    free(e);
  elsif view_state(l) = S & op != SnpInv then
    host_response(RspSHitSE, l);
    free(e);
  else
    table[e].phase := SnpAtAcc;
    table[e].op := op;
    table[e].line := l;
    table[e].way := view_way(l);
    rsp_push(acc_snp, op, l, e);
  end;
end;

-- the younger request in S1 goes back behind it, and S0 issues none this cycle, so the order holds
procedure send_back(m: Message);
begin
  if s1.kind = Request then
    req_push_front(s1.message);
    undefine s1;
    s1.kind := Empty;
  end;
  req_push_front(m);
  req_waiting := true;
end;

procedure request_lookup(m: Message);
var e: Entry;
    v: Entry;
    done: boolean;
begin
  if m.op = XlateDrop then
    xdrop_pending := true;
    return;
  end;
  check_view(m.line);
  if line_held(m.line) then
    send_back(m);
    return;
  end;
  e := first_free(0, SNP_ENTRY0 - 1);
  if is_read(m.op) then
    if view_hit(m.line) then
      assert view_state(m.line) = S & m.op != RdShared "request does not match the filter";
      table[e].phase := WaitGo;
      table[e].op := m.op;
      table[e].line := m.line;
      table[e].way := view_way(m.line);
      table[e].has_go := false;
      table[e].has_data := false;
      host_request(m.op, m.line, e);
    elsif exists w: Way do way_free(w) end then
      done := false;
      for w: Way do
        if !done & way_free(w) then
          table[e].way := w;
          done := true;
        end;
      end;
      table[e].phase := WaitGo;
      table[e].op := m.op;
      table[e].line := m.line;
      table[e].has_go := false;
      table[e].has_data := false;
      host_request(m.op, m.line, e);
    elsif exists w: Way do !way_held(w) end then
      -- the rotating pointer skips held ways, so any unheld way may be its choice
      done := false;
      for w: Way do
        if !done & !way_held(w) then
          v := first_free(VIC_ENTRY0, ENTRIES - 1);
          table[v].phase := VicAtAcc;
          table[v].line := s2_ways[w].tag;
          table[v].way := w;
          rsp_push(acc_snp, SnpInv, s2_ways[w].tag, v);
          table[e].way := w;
          done := true;
        end;
      end;
      table[e].phase := WaitVictim;
      table[e].op := m.op;
      table[e].line := m.line;
      table[e].has_go := false;
      table[e].has_data := false;
    else
      send_back(m);
    end;
  else
    if view_hit(m.line) then
      table[e].line := m.line;
      if m.op = CleanEvict | view_state(m.line) = S then
        assert m.op = DirtyEvict | view_state(m.line) != M "CleanEvict of a modified line";
        table[e].phase := WaitGoI;
        table[e].op := m.op;
        host_request(CleanEvict, m.line, e);
      else
        table[e].phase := WaitPull;
        table[e].op := DirtyEvict;
        host_request(DirtyEvict, m.line, e);
      end;
      shadow_write(view_way(m.line), I, m.line);
      queue_update(view_way(m.line));
    else
      table[e].phase := RspReady;
      table[e].op := m.op;
      table[e].line := m.line;
    end;
  end;
end;

procedure completion(m: Message);
begin
  alias t: table[m.entry] do
  switch m.op
    case GoS, GoE:
      assert t.phase = WaitGo & !t.has_go "GO not expected";
      t.has_go := true;
      shadow_write(t.way, t.grant, t.line);
    case GoI:
      assert t.phase = WaitGoI "GO-I not expected";
      t.phase := RspReady;
    case GoWritePull:
      if t.phase = WaitPull then
        t.phase := WaitSent;
      elsif t.phase = VicPull then
        t.phase := VicSent;
      else
        error "GO-WritePull not expected";
      end;
    case AccRspI, AccRspS, AccRspIFwdM, AccRspSFwdM:
      if t.phase = SnpAtAcc then
        shadow_write(t.way, (m.op = AccRspI | m.op = AccRspIFwdM) ? I : S, t.line);
        host_response((m.op = AccRspI | m.op = AccRspIFwdM) ? RspIHitSE : RspSHitSE, t.line);
        free(m.entry);
      elsif t.phase = VicAtAcc then
        assert m.op = AccRspI | m.op = AccRspIFwdM "victim left shared";
        shadow_write(t.way, I, t.line);
        for r: Entry do
          if is_request(r) & table[r].phase = WaitVictim & table[r].way = t.way then
            table[r].phase := WaitGo;
            host_request(table[r].op, table[r].line, r);
          end;
        end;
        if m.op = AccRspIFwdM then
          t.phase := VicPull;
          host_request(DirtyEvict, t.line, m.entry);
        else
          free(m.entry);
        end;
      else
        error "snoop response not expected";
      end;
  end;
  end;
end;

-- S0 write of a completion that knows its way
procedure completion_write(m: Message);
begin
  alias t: table[m.entry] do
  switch m.op
    case GoS, GoE:
      sf[t.way].state := (m.op = GoS) ? S : E;
      sf[t.way].tag := t.line;
      t.grant := (m.op = GoS) ? S : E;
      cancel_updates(t.way);
    case AccRspI, AccRspIFwdM:
      sf[t.way].state := I;
      undefine sf[t.way].tag;
      cancel_updates(t.way);
    case AccRspS, AccRspSFwdM:
      assert t.phase = SnpAtAcc "victim left shared";
      sf[t.way].state := S;
      cancel_updates(t.way);
  else
    drain_update();
  end;
  end;
end;

function busy(): boolean;
begin
  return s1.kind != Empty | s2.kind != Empty | update_count() > 0 | pick() != Empty;
end;

rule "clock"
  busy()
==>
var kind: Kind;
    m: Message;
    e: Entry;
begin
  -- S0 decides on the state at the start of the cycle
  kind := pick();
  if kind = Replay then
    e := replay_entry();
  end;

  -- S2
  switch s2.kind
    case Request:
      request_lookup(s2.message);
    case Snoop:
      snoop_lookup(first_free(SNP_ENTRY0, VIC_ENTRY0 - 1), s2.message.op, s2.message.line);
    case Replay:
      snoop_lookup(s2.message.entry, table[s2.message.entry].op, table[s2.message.entry].line);
    case Completion:
      completion(s2.message);
  end;
  age_updates();

  -- S1 to S2 with the way data
  s2 := s1;
  if s1.kind = Request | s1.kind = Snoop | s1.kind = Replay then
    s2_ways := sf;
  else
    undefine s2_ways;
  end;
  undefine s1;
  s1.kind := Empty;

  -- S0
  switch kind
    case Empty:
      drain_update();
    case Completion:
      m := cmp_q.items[0];
      cmp_pop();
      completion_write(m);
      s1.kind := Completion;
      s1.message := m;
    case Replay:
      s1.kind := Replay;
      s1.message.entry := e;
    case Snoop:
      s1.kind := Snoop;
      s1.message := snp_q.items[0];
      snp_pop();
    case Request:
      if request_can_start() then
        s1.kind := Request;
        s1.message := req_q.items[0];
        req_pop();
      else
        drain_update();
      end;
  end;
end;

-- fill and response paths beside S2

ruleset e: Entry do

  rule "fill to accelerator"
    is_request(e) & table[e].phase = WaitGo & table[e].has_go
    & (table[e].has_data | table[e].op = RdOwnNoData) & acc_rsp.count < ARSP_DEPTH
  ==>
  begin
    rsp_push(acc_rsp, Fill, table[e].line, e);
    table[e].phase := WaitAccept;
  end;

  rule "EvictDone to accelerator"
    is_request(e) & table[e].phase = RspReady & acc_rsp.count < ARSP_DEPTH
  ==>
  begin
    rsp_push(acc_rsp, EvictDone, table[e].line, e);
    table[e].phase := WaitAccept;
  end;

  rule "dsent"
    table[e].phase = WaitSent | table[e].phase = VicSent
  ==>
  begin
    if table[e].phase = WaitSent then
      table[e].phase := RspReady;
    else
      free(e);
    end;
  end;

  rule "host data"
    is_request(e) & table[e].phase = WaitGo & is_read(table[e].op) & table[e].op != RdOwnNoData
    & !table[e].has_data & isundefined(host_req[table[e].line])
  ==>
  begin
    table[e].has_data := true;
  end;

end;

rule "XlateDone"
  xdrop_pending & acc_rsp.count < ARSP_DEPTH
  & forall e: Entry do !is_request(e) | table[e].phase = Free end
==>
begin
  acc_rsp.items[acc_rsp.count].op := XlateDone;
  acc_rsp.count := acc_rsp.count + 1;
  xdrop_pending := false;
end;

-- host

ruleset l: Line do

  ruleset op: Op do
    rule "host snoops"
      !drain & (op = SnpData | op = SnpInv) & isundefined(host_snoop[l])
      & snp_q.count < SNP_DEPTH
    ==>
    begin
      host_snoop[l] := op;
      snp_q.items[snp_q.count].op := op;
      snp_q.items[snp_q.count].line := l;
      snp_q.count := snp_q.count + 1;
    end;
  end;

  ruleset go: State do
    rule "host answers"
      !isundefined(host_req[l]) & cmp_q.count < CMP_DEPTH
      & ((host_req[l] = CleanEvict & go = I)
         | (host_req[l] = DirtyEvict & go = M)
         | (isundefined(host_snoop[l]) & host_req[l] = RdShared & (go = S | go = E))
         | (isundefined(host_snoop[l]) & (host_req[l] = RdOwn | host_req[l] = RdOwnNoData) & go = E))
    ==>
    begin
      switch go
        case I: cmp_push(GoI, host_entry[l]);
        case S: cmp_push(GoS, host_entry[l]);
        case E: cmp_push(GoE, host_entry[l]);
        case M: cmp_push(GoWritePull, host_entry[l]);
      end;
      undefine host_req[l];
      undefine host_entry[l];
    end;
  end;

end;

-- accelerator

ruleset l: Line do

  ruleset op: Op do
    rule "acc requests"
      !drain & isundefined(acc[l].pending) & !acc_xdrop & req_q.count < REQ_DEPTH
      & acc_outstanding() < ACC_TAGS
        & ((op = RdShared & acc[l].state = I)
         | (op = RdOwn & (acc[l].state = I | acc[l].state = S))
         | (op = CleanEvict & (acc[l].state = S | acc[l].state = E))
         | (op = DirtyEvict & (acc[l].state = E | acc[l].state = M)))
    ==>
    begin
      acc[l].pending := op;
      req_q.items[req_q.count].op := op;
      req_q.items[req_q.count].line := l;
      req_q.count := req_q.count + 1;
    end;
  end;

end;

rule "acc takes response"
  acc_rsp.count > 0
==>
var m: Message;
begin
  m := acc_rsp.items[0];
  rsp_pop(acc_rsp);
  if m.op = XlateDone then
    assert acc_xdrop "XlateDone without XlateDrop";
    assert forall k: Line do isundefined(acc[k].pending) end "XlateDone before an older request finished";
    acc_xdrop := false;
  else
    alias a: acc[m.line] do
    assert table[m.entry].phase = WaitAccept "response without its entry";
    if m.op = Fill then
      a.state := table[m.entry].grant;
    else
      a.state := I;
    end;
    undefine a.pending;
    -- the arsp_credit delay is left out
    free(m.entry);
    end;
  end;
end;

ruleset keep: boolean do
  rule "acc takes snoop"
    acc_snp.count > 0 & cmp_q.count < CMP_DEPTH
    & (keep -> acc_snp.items[0].op != SnpInv & acc_effective(acc_snp.items[0].line) != I)
  ==>
  var m: Message;
  begin
    m := acc_snp.items[0];
    rsp_pop(acc_snp);
    alias a: acc[m.line] do
    if a.state = M then
      cmp_push(keep ? AccRspSFwdM : AccRspIFwdM, m.entry);
    elsif a.state = I then
      cmp_push(AccRspI, m.entry);
    else
      cmp_push(keep ? AccRspS : AccRspI, m.entry);
    end;
    a.state := keep ? S : I;
    end;
  end;
end;

rule "drain"
  !drain
==>
begin
  drain := true;
end;

-- checks

function quiescent(): boolean;
begin
  return s1.kind = Empty & s2.kind = Empty & update_count() = 0 & req_q.count = 0 & snp_q.count = 0
       & cmp_q.count = 0 & acc_rsp.count = 0 & acc_snp.count = 0 & !xdrop_pending & !acc_xdrop
       & (forall e: Entry do table[e].phase = Free end)
       & (forall l: Line do isundefined(acc[l].pending) & isundefined(host_req[l]) & isundefined(host_snoop[l]) end);
end;

rule "quiet"
  drain & quiescent()
==>
begin
end;

invariant "one way per line"
  forall v: Way do forall w: Way do
    v = w | sf[v].state = I | sf[w].state = I | sf[v].tag != sf[w].tag
  end end;

invariant "inclusion"
  forall l: Line do
    acc_effective(l) = I
    | (acc_effective(l) = S & arch_state(l) != I)
    | ((acc_effective(l) = E | acc_effective(l) = M) & (arch_state(l) = E | arch_state(l) = M))
  end;

invariant "filter matches the accelerator when quiet"
  quiescent() ->
  forall l: Line do
    (arch_state(l) = I & acc[l].state = I)
    | (arch_state(l) = S & acc[l].state = S)
    | (arch_state(l) = E & (acc[l].state = E | acc[l].state = M))
  end;

startstate
begin
  for w: Way do
    sf[w].state := I;
    undefine sf[w].tag;
    shadow[w].state := I;
    undefine shadow[w].tag;
  end;
  for e: Entry do
    undefine table[e];
    table[e].phase := Free;
  end;
  undefine updates;
  undefine s1;
  undefine s2;
  undefine s2_ways;
  s1.kind := Empty;
  s2.kind := Empty;
  undefine req_q;
  undefine snp_q;
  undefine cmp_q;
  undefine acc_rsp;
  undefine acc_snp;
  req_q.count := 0;
  snp_q.count := 0;
  cmp_q.count := 0;
  acc_rsp.count := 0;
  acc_snp.count := 0;
  req_waiting := false;
  xdrop_pending := false;
  acc_xdrop := false;
  drain := false;
  for l: Line do
    undefine acc[l];
    acc[l].state := I;
    undefine host_req[l];
    undefine host_entry[l];
    undefine host_snoop[l];
  end;
end;
