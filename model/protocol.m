-- Screech-DCOH message-level protocol: host, one slice of the agent, accelerator

const
  WAYS: 1;
  REQ_ENTRIES: 2;
  SNP_ENTRIES: 2;
  VIC_ENTRIES: 1;
  ENTRIES: REQ_ENTRIES + SNP_ENTRIES + VIC_ENTRIES;
  SNP_ENTRY0: REQ_ENTRIES;
  VIC_ENTRY0: REQ_ENTRIES + SNP_ENTRIES;
  ACC_TAGS: 2;
  ARSP_DEPTH: 2;
  QUEUE_MAX: 5;

type
  -- two lines in one set of one slice
  Line: scalarset(2);
  Way: scalarset(WAYS);
  Value: scalarset(2);
  Entry: 0 .. ENTRIES - 1;
  Count: 0 .. QUEUE_MAX;

  Op: enum {
    RdShared, RdOwn, RdOwnNoData, CleanEvict, DirtyEvict, XlateDrop,
    SnpData, SnpInv, SnpCur,
    GoI, GoS, GoE, GoM, GoWritePull, HostData,
    RspIHitI, RspSHitSE, RspIHitSE, RspIFwdM, RspSFwdM, WbData,
    FillS, FillE, FillM, GrantE, GrantM, EvictDone, XlateDone,
    AccRspI, AccRspS, AccRspIFwdM, AccRspSFwdM
  };

  Message: record
    op: Op;
    line: Line;
    entry: Entry;
    value: Value;
  end;

  Queue: record
    items: array [0 .. QUEUE_MAX - 1] of Message;
    count: Count;
  end;

  State: enum {I, S, E, M};

  FilterWay: record
    state: State;
    tag: Line;
  end;

  -- transient states of a table entry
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
    value: Value;
  end;

  AccLine: record
    state: State;
    value: Value;
    pending: Op;
  end;

  HomeState: enum {Idle, SnoopRead, SnoopWrite};

  HomeLine: record
    state: HomeState;
    peer: State;
    memory: Value;
    pull: boolean;
    request: Op;
    request_entry: Entry;
  end;

var
  -- host to device: snoops and GOs share one ordered pool, data has its own
  h2d: Queue;
  h2d_data: Queue;
  -- device to host, one queue per channel until the flit leaves
  d2h_req: Queue;
  d2h_rsp: Queue;
  d2h_data: Queue;
  -- accelerator channels
  acc_req: Queue;
  acc_rsp: Queue;
  acc_snp: Queue;
  acc_snprsp: Queue;

  filter: array [Way] of FilterWay;
  table: array [Entry] of TableEntry;
  xdrop_pending: boolean;
  -- stops the host and the accelerator starting anything new
  drain: boolean;

  acc: array [Line] of AccLine;
  acc_xdrop: boolean;

  home: array [Line] of HomeLine;
  last: array [Line] of Value;

-- queues

procedure push(var q: Queue; op: Op; line: Line; entry: Entry; value: Value);
begin
  assert q.count < QUEUE_MAX "queue overflow";
  q.items[q.count].op := op;
  q.items[q.count].line := line;
  q.items[q.count].entry := entry;
  q.items[q.count].value := value;
  q.count := q.count + 1;
end;

procedure push_bare(var q: Queue; op: Op; line: Line; entry: Entry);
begin
  assert q.count < QUEUE_MAX "queue overflow";
  q.items[q.count].op := op;
  q.items[q.count].line := line;
  q.items[q.count].entry := entry;
  q.count := q.count + 1;
end;

procedure push_op(var q: Queue; op: Op; entry: Entry);
begin
  assert q.count < QUEUE_MAX "queue overflow";
  q.items[q.count].op := op;
  q.items[q.count].entry := entry;
  q.count := q.count + 1;
end;

procedure remove(var q: Queue; index: Count);
begin
  for i := index to QUEUE_MAX - 2 do
    if i + 1 < q.count then
      q.items[i] := q.items[i + 1];
    end;
  end;
  q.count := q.count - 1;
  undefine q.items[q.count];
end;

function is_go(op: Op): boolean;
begin
  return op = GoI | op = GoS | op = GoE | op = GoM | op = GoWritePull;
end;

-- a GO may pass an older snoop of its slice, a snoop never passes an older GO
function go_ready(index: Count): boolean;
begin
  if index >= h2d.count | !is_go(h2d.items[index].op) then
    return false;
  end;
  for i := 0 to QUEUE_MAX - 1 do
    if i < index & is_go(h2d.items[i].op) then
      return false;
    end;
  end;
  return true;
end;

function snoop_ready(): boolean;
begin
  return h2d.count > 0 & !is_go(h2d.items[0].op);
end;

-- table classes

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

function free_entry(first: Entry; last_entry: Entry): boolean;
begin
  for e: Entry do
    if e >= first & e <= last_entry & table[e].phase = Free then
      return true;
    end;
  end;
  return false;
end;

function first_victim(): Entry;
begin
  for e: Entry do
    if is_victim(e) & table[e].phase = Free then
      return e;
    end;
  end;
  error "no victim entry";
end;

function request_free(): boolean;
begin
  return free_entry(0, SNP_ENTRY0 - 1);
end;

function snoop_free(): boolean;
begin
  return free_entry(SNP_ENTRY0, VIC_ENTRY0 - 1);
end;

function victim_free(): boolean;
begin
  return free_entry(VIC_ENTRY0, ENTRIES - 1);
end;

-- ways held by live entries are never chosen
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

-- a snoop waits behind a live writeback, a fill not yet accepted, or another snoop at the accelerator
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

function sf_hit(l: Line): boolean;
begin
  for w: Way do
    if filter[w].state != I & filter[w].tag = l then
      return true;
    end;
  end;
  return false;
end;

function sf_state(l: Line): State;
begin
  for w: Way do
    if filter[w].state != I & filter[w].tag = l then
      return filter[w].state;
    end;
  end;
  return I;
end;

procedure sf_clear(w: Way);
begin
  filter[w].state := I;
  undefine filter[w].tag;
end;

procedure free(e: Entry);
begin
  undefine table[e];
  table[e].phase := Free;
end;

function grant_state(op: Op): State;
begin
  switch op
    case GoS: return S;
    case GoE: return E;
    case GoM: return M;
  else
    return I;
  end;
end;

-- accelerator view: a line with an eviction in flight has no permission
function acc_perm(l: Line): State;
begin
  if !isundefined(acc[l].pending) then
    if acc[l].pending = CleanEvict | acc[l].pending = DirtyEvict then
      return I;
    end;
  end;
  return acc[l].state;
end;

function acc_outstanding(): 0 .. ACC_TAGS;
var n: 0 .. ACC_TAGS;
begin
  n := 0;
  for l: Line do
    if !isundefined(acc[l].pending) then
      n := n + 1;
    end;
  end;
  return n;
end;

function covers(have: State; need: State): boolean;
begin
  switch need
    case I: return true;
    case S: return have != I;
    case E, M: return have = E | have = M;
  end;
  return false;
end;

-- accelerator

ruleset l: Line do

  rule "acc RdShared"
    !drain & acc[l].state = I & isundefined(acc[l].pending) & !acc_xdrop & acc_outstanding() < ACC_TAGS
  ==>
  begin
    acc[l].pending := RdShared;
    push_bare(acc_req, RdShared, l, 0);
  end;

  rule "acc RdOwn"
    !drain & (acc[l].state = I | acc[l].state = S) & isundefined(acc[l].pending) & !acc_xdrop
    & acc_outstanding() < ACC_TAGS
  ==>
  begin
    acc[l].pending := RdOwn;
    push_bare(acc_req, RdOwn, l, 0);
  end;

  rule "acc RdOwnNoData"
    !drain & acc[l].state = S & isundefined(acc[l].pending) & !acc_xdrop & acc_outstanding() < ACC_TAGS
  ==>
  begin
    acc[l].pending := RdOwnNoData;
    push_bare(acc_req, RdOwnNoData, l, 0);
  end;

  rule "acc CleanEvict"
    !drain & (acc[l].state = S | acc[l].state = E) & isundefined(acc[l].pending) & !acc_xdrop
    & acc_outstanding() < ACC_TAGS
  ==>
  begin
    acc[l].pending := CleanEvict;
    push_bare(acc_req, CleanEvict, l, 0);
  end;

  rule "acc DirtyEvict"
    !drain & acc[l].state = M & isundefined(acc[l].pending) & !acc_xdrop & acc_outstanding() < ACC_TAGS
  ==>
  begin
    acc[l].pending := DirtyEvict;
    push(acc_req, DirtyEvict, l, 0, acc[l].value);
  end;

  ruleset v: Value do
    rule "acc write"
      !drain & (acc_perm(l) = E | acc_perm(l) = M)
    ==>
    begin
      acc[l].state := M;
      acc[l].value := v;
      last[l] := v;
    end;
  end;

end;

rule "acc XlateDrop"
  !drain & !acc_xdrop & acc_outstanding() < ACC_TAGS
==>
begin
  acc_xdrop := true;
  push_op(acc_req, XlateDrop, 0);
end;

-- acc_rsp
ruleset v: Value do
  rule "acc takes response"
    acc_rsp.count > 0
  ==>
  var m: Message;
  begin
    m := acc_rsp.items[0];
    remove(acc_rsp, 0);
    if m.op = XlateDone then
      assert acc_xdrop "XlateDone without XlateDrop";
      assert acc_outstanding() = 0 "XlateDone before an older request finished";
      acc_xdrop := false;
    else
      assert table[m.entry].phase = WaitAccept "response without its entry";
      -- the arsp_credit delay is left out
      free(m.entry);
      alias a: acc[m.line] do
      switch m.op
        case FillS, FillE, FillM:
          assert (a.pending = RdShared & (m.op = FillS | m.op = FillE))
               | (a.pending = RdOwn & (m.op = FillE | m.op = FillM)) "fill does not match request";
          a.state := (m.op = FillS) ? S : ((m.op = FillE) ? E : M);
          a.value := m.value;
          undefine a.pending;
        case GrantE, GrantM:
          assert a.pending = RdOwnNoData "grant does not match request";
          -- a copy lost to a snoop is not needed, because the line is written whole
          if a.state = I then
            a.state := M;
            a.value := v;
            last[m.line] := v;
          else
            a.state := (m.op = GrantE) ? E : M;
          end;
          undefine a.pending;
        case EvictDone:
          assert a.pending = CleanEvict | a.pending = DirtyEvict "EvictDone without eviction";
          a.state := I;
          undefine a.value;
          undefine a.pending;
      else
        error "unexpected acc_rsp";
      end;
      end;
    end;
  end;
end;

-- acc_snp: a line being evicted still answers, a dirty one with its data
ruleset keep: boolean do
  rule "acc takes snoop"
    acc_snp.count > 0 & acc_snprsp.count < QUEUE_MAX
    & (keep -> acc_snp.items[0].op != SnpInv & acc_perm(acc_snp.items[0].line) != I)
  ==>
  var m: Message;
  begin
    m := acc_snp.items[0];
    remove(acc_snp, 0);
    alias a: acc[m.line] do
    if a.state = M then
      if keep then
        push(acc_snprsp, AccRspSFwdM, m.line, m.entry, a.value);
        a.state := S;
      else
        push(acc_snprsp, AccRspIFwdM, m.line, m.entry, a.value);
        a.state := I;
        undefine a.value;
      end;
    elsif a.state = I then
      push_bare(acc_snprsp, AccRspI, m.line, m.entry);
    elsif keep then
      push_bare(acc_snprsp, AccRspS, m.line, m.entry);
      a.state := S;
    else
      push_bare(acc_snprsp, AccRspI, m.line, m.entry);
      a.state := I;
      undefine a.value;
    end;
    end;
  end;
end;

-- agent: accelerator requests (coherence_table rows, request class)

function request_go(): boolean;
begin
  return acc_req.count > 0 & acc_req.items[0].op != XlateDrop
       & request_free() & victim_free() & !line_held(acc_req.items[0].line);
end;

ruleset e: Entry do

  ruleset w: Way do
    rule "req | read miss | way invalid"
      is_request(e) & table[e].phase = Free & request_go() & is_read(acc_req.items[0].op)
      & !sf_hit(acc_req.items[0].line) & filter[w].state = I & !way_held(w)
    ==>
    var m: Message;
    begin
      m := acc_req.items[0];
      remove(acc_req, 0);
      table[e].phase := WaitGo;
      table[e].op := m.op;
      table[e].line := m.line;
      table[e].way := w;
      table[e].has_go := false;
      table[e].has_data := false;
      push_bare(d2h_req, m.op, m.line, e);
    end;
  end;

  ruleset w: Way do
    rule "req | read miss | set full, victim"
      is_request(e) & table[e].phase = Free & request_go() & is_read(acc_req.items[0].op)
      & !sf_hit(acc_req.items[0].line)
      & forall x: Way do filter[x].state != I | way_held(x) end
      & filter[w].state != I & !way_held(w)
    ==>
    var m: Message;
        v: Entry;
    begin
      m := acc_req.items[0];
      remove(acc_req, 0);
      table[e].phase := WaitVictim;
      table[e].op := m.op;
      table[e].line := m.line;
      table[e].way := w;
      table[e].has_go := false;
      table[e].has_data := false;
      v := first_victim();
      table[v].phase := VicAtAcc;
      table[v].line := filter[w].tag;
      table[v].way := w;
      push_bare(acc_snp, SnpInv, filter[w].tag, v);
    end;
  end;

  rule "req | RdOwn or RdOwnNoData | hit S"
    is_request(e) & table[e].phase = Free & request_go()
    & (acc_req.items[0].op = RdOwn | acc_req.items[0].op = RdOwnNoData)
    & sf_state(acc_req.items[0].line) = S
  ==>
  var m: Message;
  begin
    m := acc_req.items[0];
    remove(acc_req, 0);
    for w: Way do
      if filter[w].state = S & filter[w].tag = m.line then
        table[e].way := w;
      end;
    end;
    table[e].phase := WaitGo;
    table[e].op := m.op;
    table[e].line := m.line;
    table[e].has_go := false;
    table[e].has_data := false;
    push_bare(d2h_req, m.op, m.line, e);
  end;

  rule "req | CleanEvict | hit S or E"
    is_request(e) & table[e].phase = Free & request_go() & acc_req.items[0].op = CleanEvict
    & (sf_state(acc_req.items[0].line) = S | sf_state(acc_req.items[0].line) = E)
  ==>
  var m: Message;
  begin
    m := acc_req.items[0];
    remove(acc_req, 0);
    for w: Way do
      if filter[w].state != I & filter[w].tag = m.line then
        sf_clear(w);
      end;
    end;
    table[e].phase := WaitGoI;
    table[e].op := CleanEvict;
    table[e].line := m.line;
    push_bare(d2h_req, CleanEvict, m.line, e);
  end;

  rule "req | DirtyEvict | hit E or M"
    is_request(e) & table[e].phase = Free & request_go() & acc_req.items[0].op = DirtyEvict
    & (sf_state(acc_req.items[0].line) = E | sf_state(acc_req.items[0].line) = M)
  ==>
  var m: Message;
  begin
    m := acc_req.items[0];
    remove(acc_req, 0);
    for w: Way do
      if filter[w].state != I & filter[w].tag = m.line then
        sf_clear(w);
      end;
    end;
    table[e].phase := WaitPull;
    table[e].op := DirtyEvict;
    table[e].line := m.line;
    table[e].value := m.value;
    push_bare(d2h_req, DirtyEvict, m.line, e);
  end;

  rule "req | DirtyEvict | hit S"
    is_request(e) & table[e].phase = Free & request_go() & acc_req.items[0].op = DirtyEvict
    & sf_state(acc_req.items[0].line) = S
  ==>
  var m: Message;
  begin
    m := acc_req.items[0];
    remove(acc_req, 0);
    for w: Way do
      if filter[w].state != I & filter[w].tag = m.line then
        sf_clear(w);
      end;
    end;
    table[e].phase := WaitGoI;
    table[e].op := DirtyEvict;
    table[e].line := m.line;
    push_bare(d2h_req, CleanEvict, m.line, e);
  end;

  rule "req | eviction | miss"
    is_request(e) & table[e].phase = Free & request_go()
    & (acc_req.items[0].op = CleanEvict | acc_req.items[0].op = DirtyEvict)
    & !sf_hit(acc_req.items[0].line)
  ==>
  var m: Message;
  begin
    m := acc_req.items[0];
    remove(acc_req, 0);
    table[e].phase := RspReady;
    table[e].op := m.op;
    table[e].line := m.line;
  end;

end;

rule "req | unexpected"
  request_go()
  & (acc_req.items[0].op = RdShared & sf_hit(acc_req.items[0].line)
     | is_read(acc_req.items[0].op)
       & (sf_state(acc_req.items[0].line) = E | sf_state(acc_req.items[0].line) = M)
     | acc_req.items[0].op = CleanEvict & sf_state(acc_req.items[0].line) = M)
==>
begin
  error "request does not match the filter";
end;

rule "req | XlateDrop"
  acc_req.count > 0 & acc_req.items[0].op = XlateDrop
==>
begin
  assert !xdrop_pending "second XlateDrop";
  remove(acc_req, 0);
  xdrop_pending := true;
end;

-- agent: host snoops

procedure snoop_lookup(e: Entry; op: Op; l: Line);
begin
  if !sf_hit(l) then
    push_bare(d2h_rsp, RspIHitI, l, e);
    free(e);
  elsif sf_state(l) = S & op != SnpInv then
    push_bare(d2h_rsp, RspSHitSE, l, e);
    free(e);
  else
    table[e].phase := SnpAtAcc;
    table[e].op := op;
    table[e].line := l;
    for w: Way do
      if filter[w].state != I & filter[w].tag = l then
        table[e].way := w;
      end;
    end;
    push_bare(acc_snp, op, l, e);
  end;
end;

ruleset e: Entry do

  rule "snp | parked"
    is_snoop(e) & table[e].phase = Free & snoop_ready() & snoop_blocked(h2d.items[0].line)
  ==>
  var m: Message;
  begin
    m := h2d.items[0];
    remove(h2d, 0);
    table[e].phase := SnpParked;
    table[e].op := m.op;
    table[e].line := m.line;
  end;

  rule "snp | lookup"
    is_snoop(e) & table[e].phase = Free & snoop_ready() & !snoop_blocked(h2d.items[0].line)
  ==>
  var m: Message;
  begin
    m := h2d.items[0];
    remove(h2d, 0);
    snoop_lookup(e, m.op, m.line);
  end;

  rule "snp | replay"
    is_snoop(e) & table[e].phase = SnpParked & !snoop_blocked(table[e].line)
  ==>
  begin
    snoop_lookup(e, table[e].op, table[e].line);
  end;

end;

-- agent: completions

ruleset index: 0 .. QUEUE_MAX - 1 do
  rule "cmp | GO"
    go_ready(index)
  ==>
  var m: Message;
  begin
    m := h2d.items[index];
    remove(h2d, index);
    alias t: table[m.entry] do
    switch m.op
      case GoS, GoE, GoM:
        assert t.phase = WaitGo & !t.has_go "GO not expected";
        assert (t.op = RdShared & (m.op = GoS | m.op = GoE))
             | (t.op != RdShared & (m.op = GoE | m.op = GoM)) "GO state does not match request";
        t.grant := grant_state(m.op);
        t.has_go := true;
        filter[t.way].state := t.grant;
        filter[t.way].tag := t.line;
      case GoI:
        assert t.phase = WaitGoI "GO-I not expected";
        t.phase := RspReady;
      case GoWritePull:
        if t.phase = WaitPull then
          push(d2h_data, WbData, t.line, m.entry, t.value);
          t.phase := WaitSent;
        elsif t.phase = VicPull then
          push(d2h_data, WbData, t.line, m.entry, t.value);
          t.phase := VicSent;
        else
          error "GO-WritePull not expected";
        end;
    end;
    end;
  end;
end;

rule "cmp | data"
  h2d_data.count > 0
==>
var m: Message;
begin
  m := h2d_data.items[0];
  remove(h2d_data, 0);
  alias t: table[m.entry] do
    assert t.phase = WaitGo & !t.has_data & t.op != RdOwnNoData "data not expected";
    t.has_data := true;
    t.value := m.value;
  end;
end;

ruleset e: Entry do

  rule "cmp | fill to accelerator"
    is_request(e) & table[e].phase = WaitGo & table[e].has_go
    & (table[e].has_data | table[e].op = RdOwnNoData) & acc_rsp.count < ARSP_DEPTH
  ==>
  var op: Op;
  begin
    if table[e].op = RdOwnNoData then
      op := (table[e].grant = E) ? GrantE : GrantM;
      push_bare(acc_rsp, op, table[e].line, e);
    else
      op := (table[e].grant = S) ? FillS : ((table[e].grant = E) ? FillE : FillM);
      push(acc_rsp, op, table[e].line, e, table[e].value);
    end;
    table[e].phase := WaitAccept;
  end;

  rule "cmp | EvictDone to accelerator"
    is_request(e) & table[e].phase = RspReady & acc_rsp.count < ARSP_DEPTH
  ==>
  begin
    push_bare(acc_rsp, EvictDone, table[e].line, e);
    table[e].phase := WaitAccept;
  end;

end;

rule "cmp | XlateDone"
  xdrop_pending & acc_rsp.count < ARSP_DEPTH
  & forall e: Entry do !is_request(e) | table[e].phase = Free end
==>
begin
  push_op(acc_rsp, XlateDone, 0);
  xdrop_pending := false;
end;

rule "cmp | accelerator snoop response"
  acc_snprsp.count > 0
==>
var m: Message;
begin
  m := acc_snprsp.items[0];
  remove(acc_snprsp, 0);
  alias t: table[m.entry] do
  if t.phase = SnpAtAcc then
    switch m.op
      case AccRspI:
        push_bare(d2h_rsp, RspIHitSE, t.line, m.entry);
        sf_clear(t.way);
      case AccRspS:
        assert t.op != SnpInv "RspS to SnpInv";
        push_bare(d2h_rsp, RspSHitSE, t.line, m.entry);
        filter[t.way].state := S;
      case AccRspIFwdM:
        push(d2h_rsp, RspIFwdM, t.line, m.entry, m.value);
        sf_clear(t.way);
      case AccRspSFwdM:
        assert t.op != SnpInv "RspSFwdM to SnpInv";
        push(d2h_rsp, RspSFwdM, t.line, m.entry, m.value);
        filter[t.way].state := S;
    end;
    free(m.entry);
  elsif t.phase = VicAtAcc then
    assert m.op = AccRspI | m.op = AccRspIFwdM "victim left shared";
    sf_clear(t.way);
    for r: Entry do
      if is_request(r) & table[r].phase = WaitVictim & table[r].way = t.way then
        table[r].phase := WaitGo;
        push_bare(d2h_req, table[r].op, table[r].line, r);
      end;
    end;
    if m.op = AccRspIFwdM then
      t.phase := VicPull;
      t.value := m.value;
      push_bare(d2h_req, DirtyEvict, t.line, m.entry);
    else
      free(m.entry);
    end;
  else
    error "snoop response not expected";
  end;
  end;
end;

-- host

function snoop_fits(snoop: HomeState; rsp: Op): boolean;
begin
  if snoop = SnoopWrite then
    return rsp = RspIHitI | rsp = RspIHitSE | rsp = RspIFwdM;
  end;
  return true;
end;

ruleset l: Line do

  rule "host peer reads, SnpData"
    !drain & home[l].state = Idle & !home[l].pull & home[l].peer = I
  ==>
  begin
    home[l].state := SnoopRead;
    push_bare(h2d, SnpData, l, 0);
  end;

  rule "host peer writes, SnpInv"
    !drain & home[l].state = Idle & !home[l].pull & home[l].peer != M
  ==>
  begin
    home[l].state := SnoopWrite;
    push_bare(h2d, SnpInv, l, 0);
  end;

  rule "host peer drops"
    !drain & home[l].state = Idle & home[l].peer != I
  ==>
  begin
    home[l].peer := I;
  end;

  -- device reads wait for the line to be idle
  ruleset go: State do
    rule "host grants"
      home[l].state = Idle & !home[l].pull & !isundefined(home[l].request)
      & ((home[l].request = RdShared & (go = S | (go = E & home[l].peer = I)))
         | (home[l].request != RdShared & (go = E | go = M)))
    ==>
    var op: Op;
    begin
      op := (go = S) ? GoS : ((go = E) ? GoE : GoM);
      if home[l].request = RdShared then
        if home[l].peer = M then
          home[l].peer := S;
        end;
      else
        home[l].peer := I;
      end;
      push_bare(h2d, op, l, home[l].request_entry);
      if home[l].request != RdOwnNoData then
        assert !isundefined(home[l].memory) "host grants a line that it does not hold";
        push(h2d_data, HostData, l, home[l].request_entry, home[l].memory);
      end;
      -- GO-M hands over the only valid copy
      if go = M then
        undefine home[l].memory;
      end;
      undefine home[l].request;
      undefine home[l].request_entry;
    end;
  end;

end;

-- flits leave the agent in order, so the host takes each as it is sent
rule "link | device request"
  d2h_req.count > 0
==>
var m: Message;
begin
  m := d2h_req.items[0];
  remove(d2h_req, 0);
  alias h: home[m.line] do
  switch m.op
    case RdShared, RdOwn, RdOwnNoData:
      assert isundefined(h.request) "two requests to one line at the host";
      h.request := m.op;
      h.request_entry := m.entry;
    case CleanEvict:
      push_bare(h2d, GoI, m.line, m.entry);
    case DirtyEvict:
      -- answered without waiting for a snoop response on the line
      assert !h.pull "two writebacks to one line";
      h.pull := true;
      push_bare(h2d, GoWritePull, m.line, m.entry);
  end;
  end;
end;

ruleset v: Value do
rule "link | snoop response"
  d2h_rsp.count > 0
==>
var m: Message;
begin
  m := d2h_rsp.items[0];
  remove(d2h_rsp, 0);
  alias h: home[m.line] do
    assert h.state = SnoopRead | h.state = SnoopWrite "snoop response not expected";
    assert snoop_fits(h.state, m.op) "snoop response leaves the device shared after SnpInv";
    assert !h.pull & !writeback_live(m.line) "snoop response overtook the writeback data";
    if m.op = RspIFwdM | m.op = RspSFwdM then
      h.memory := m.value;
    end;
    assert !isundefined(h.memory) & h.memory = last[m.line] "host reads a stale line";
    if h.state = SnoopRead then
      h.peer := S;
    else
      h.peer := M;
      h.memory := v;
      last[m.line] := v;
    end;
    h.state := Idle;
  end;
end;
end;

rule "link | writeback data"
  d2h_data.count > 0
==>
var m: Message;
begin
  m := d2h_data.items[0];
  remove(d2h_data, 0);
  assert home[m.line].pull "writeback data not expected";
  home[m.line].pull := false;
  home[m.line].memory := m.value;
  -- dsent
  alias t: table[m.entry] do
    if t.phase = WaitSent then
      t.phase := RspReady;
      undefine t.value;
    elsif t.phase = VicSent then
      free(m.entry);
    else
      error "dsent not expected";
    end;
  end;
end;

-- checks

invariant "single owner"
  forall l: Line do
    !((acc_perm(l) = E | acc_perm(l) = M) & home[l].peer != I)
    & !(home[l].peer = M & acc_perm(l) != I)
  end;

invariant "data"
  forall l: Line do
    (acc_perm(l) != I -> acc[l].value = last[l])
    & (home[l].peer != I -> !isundefined(home[l].memory) & home[l].memory = last[l])
  end;

invariant "inclusion"
  forall l: Line do
    acc_perm(l) != I -> covers(sf_state(l), acc_perm(l))
  end;

function quiescent(): boolean;
begin
  return  h2d.count = 0 & h2d_data.count = 0 & d2h_req.count = 0 & d2h_rsp.count = 0 & d2h_data.count = 0
  & acc_req.count = 0 & acc_rsp.count = 0 & acc_snp.count = 0 & acc_snprsp.count = 0
  & !xdrop_pending & !acc_xdrop
  & (forall e: Entry do table[e].phase = Free end)
  & (forall l: Line do home[l].state = Idle & isundefined(home[l].request) & !home[l].pull
       & isundefined(acc[l].pending) end);
end;

-- deadlock: once drained, a state with nothing enabled must be quiet
rule "drain"
  !drain
==>
begin
  drain := true;
end;

rule "quiet"
  drain & quiescent()
==>
begin
end;

ruleset v: Value do
  startstate
  begin
    undefine h2d;
    undefine h2d_data;
    undefine d2h_req;
    undefine d2h_rsp;
    undefine d2h_data;
    undefine acc_req;
    undefine acc_rsp;
    undefine acc_snp;
    undefine acc_snprsp;
    h2d.count := 0;
    h2d_data.count := 0;
    d2h_req.count := 0;
    d2h_rsp.count := 0;
    d2h_data.count := 0;
    acc_req.count := 0;
    acc_rsp.count := 0;
    acc_snp.count := 0;
    acc_snprsp.count := 0;
    for w: Way do
      sf_clear(w);
    end;
    for e: Entry do
      free(e);
    end;
    xdrop_pending := false;
    drain := false;
    acc_xdrop := false;
    for l: Line do
      undefine acc[l];
      acc[l].state := I;
      undefine home[l];
      home[l].state := Idle;
      home[l].peer := I;
      home[l].memory := v;
      home[l].pull := false;
      last[l] := v;
    end;
  end;
end;
