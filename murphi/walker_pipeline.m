-- SCOPES
-- The walks scope runs three walkers over every sorted chain of up to three
-- entries, without commands. The splice scope runs the engine's commands
-- against two walkers over a table of two entries.
const
  WALKS: 1;
  SPLICE: 2;
  SCOPE: WALKS;

-- SIZES
  ENTRY_COUNT: (SCOPE = WALKS ? 3 : 2);
  PORT_COUNT: 2;
  WALKER_COUNT: (SCOPE = WALKS ? 3 : 2);
  SLOT_COUNT: 2;
  CREDIT_COUNT: 2;

-- VARIANTS
-- Each variant other than CORRECT breaks one rule of the design and must be
-- reported as an error. The make targets select one by rewriting VARIANT.
  CORRECT: 0;
  FREE_AT_UNLINK: 1;
  SNAPSHOT_WITHOUT_HEAD_READS: 2;
  NO_HEAD_BOOKING: 3;
  DROP_RETIRES_AT_ONCE: 4;
  RETIRE_OUT_OF_ORDER: 5;
  NEXT_READ_WHILE_PENDING_FULL: 6;
  LINK_BY_BUSY_TEST: 7;
  LINK_WINS_OVER_RETIRE: 8;
  VARIANT: CORRECT;

type
  entry_index: 0..ENTRY_COUNT-1;
  entry_total: 0..ENTRY_COUNT;
  port_value: 0..PORT_COUNT-1;
  source_value: 0..PORT_COUNT;          -- PORT_COUNT prunes no port
  walker_index: 0..WALKER_COUNT-1;
  slot_index: 0..SLOT_COUNT-1;
  credit_total: 0..CREDIT_COUNT;
  descriptor_choice: 0..2;              -- none, pruning port 0, pruning none
  command_choice: 0..2*PORT_COUNT;      -- 0 none, then inserts, then deletes
  read_count: 0..ENTRY_COUNT;
  wait_count: 0..2;

  entry_word: record
    next: entry_index;
    last: boolean;
    port: port_value;
  end;

  head_word: record
    valid: boolean;
    pointer: entry_index;
  end;

  entry_status: enum { FREE, ALLOCATED, WRITTEN, LINKED, UNLINKED };

  request_state: enum { NO_REQUEST, REQUEST_PENDING, REQUEST_IN_FLIGHT };

  walker: record
    busy: boolean;
    context: boolean;
    source: source_value;
    request: request_state;
    pointer: entry_index;
    entry_valid: boolean;
    entry: entry_word;
    pending_valid: boolean;
    pending_port: port_value;
    linked: boolean;
    link: walker_index;
    loaded: boolean;
    loaded_port: port_value;
    dropped: boolean;
    read_any: boolean;                            -- ghost
    read_port: port_value;                        -- ghost
    younger_sent: array [port_value] of boolean;  -- ghost
    older: array [walker_index] of boolean;       -- ghost
  end;

  intake_register: record
    valid: boolean;
    walker: walker_index;
    source: source_value;
  end;

  head_stage: record
    valid: boolean;
    walker: walker_index;
    source: source_value;
    linked: boolean;
    link: walker_index;
    head: head_word;
  end;

  command_op: enum { INSERT, DELETE };

  engine_step: enum { HEAD_READ, WALK_READ, FREE_READ, NEW_WRITE, LINK_WRITE, COUNT_WRITE, UNLINK_WRITE, RELEASE_WRITE };

  engine_phase: enum { ENGINE_IDLE, ENGINE_HEAD_BOOK, ENGINE_HEAD_DRIVE, ENGINE_BANK_ISSUE, ENGINE_WAIT, ENGINE_SLOT_WAIT };

  bank_access: record
    valid: boolean;
    engine: boolean;
    walker: walker_index;
    write: boolean;
    purpose: engine_step;
    engine_target: entry_index;
    pointer: entry_index;
    data: entry_word;
    slot: slot_index;
  end;

  bank_data: record
    valid: boolean;
    engine: boolean;
    walker: walker_index;
    data: entry_word;
  end;

  lane_register: record
    valid: boolean;
    walker: walker_index;
    port: port_value;
  end;

  deferred_slot: record
    valid: boolean;
    entry: entry_index;
    waiting: array [walker_index] of boolean;
  end;

  splice_engine: record
    phase: engine_phase;
    step: engine_step;
    op: command_op;
    port: port_value;
    proceed: boolean;
    reads_left: read_count;
    wait: wait_count;
    target: entry_index;
    has_predecessor: boolean;
    predecessor: entry_index;
    has_successor: boolean;
    successor: entry_index;
    slot: slot_index;
  end;

  machine: record
    entries: array [entry_index] of entry_word;
    head: head_word;
    free_head: entry_index;
    free_total: entry_total;
    status: array [entry_index] of entry_status;  -- ghost

    desc_ready: boolean;
    head_grant: boolean;
    intake: intake_register;
    lookup: head_stage;
    head_return: head_stage;
    tail: array [walker_index] of boolean;

    walkers: array [walker_index] of walker;

    bank_issue: bank_access;
    bank_read: bank_data;
    bank_return: bank_data;
    bank_turn: walker_index;

    lane: lane_register;
    lane_turn: walker_index;
    credits: credit_total;
    credit_return: boolean;
    egress: credit_total;

    engine: splice_engine;
    slots: array [slot_index] of deferred_slot;

    quiet: boolean;
  end;

var
  m: machine;

-- FUNCTIONS

function free_entries(): entry_total;
var
  total: entry_total;
begin
  total := 0;
  for e: entry_index do
    if m.status[e] = FREE then
      total := total + 1;
    end;
  end;
  return total;
end;

procedure push_free(e: entry_index);
begin
  if m.free_total = 0 then
    m.entries[e].next := 0;
    m.entries[e].last := true;
  else
    m.entries[e].next := m.free_head;
    m.entries[e].last := false;
  end;
  m.entries[e].port := 0;
  m.free_head := e;
  m.free_total := m.free_total + 1;
  m.status[e] := FREE;
end;

function suppressed(var now: machine; w: walker_index; p: port_value): boolean;
begin
  return now.walkers[w].source = p;
end;

function finished(var now: machine; w: walker_index): boolean;
begin
  return now.walkers[w].context
         & now.walkers[w].request = NO_REQUEST
         & !now.walkers[w].entry_valid
         & !now.walkers[w].pending_valid;
end;

function waits_for_predecessor(var now: machine; w: walker_index): boolean;
begin
  if !now.walkers[w].linked then
    return false;
  end;
  if VARIANT = LINK_BY_BUSY_TEST then
    return now.walkers[now.walkers[w].link].busy;
  end;
  return true;
end;

-- Retire pulses come from registered terms only.
function retiring(var now: machine; w: walker_index): boolean;
begin
  if !now.walkers[w].busy then
    return false;
  end;
  if !finished(now, w) then
    return false;
  end;
  if VARIANT = RETIRE_OUT_OF_ORDER then
    return true;
  end;
  if VARIANT = DROP_RETIRES_AT_ONCE & now.walkers[w].dropped then
    return true;
  end;
  return !waits_for_predecessor(now, w);
end;

-- A copy to port p waits until the predecessor has retired or has loaded a
-- copy to a port above p.
function order_allows(var now: machine; w: walker_index; p: port_value): boolean;
var
  q: walker_index;
begin
  if !waits_for_predecessor(now, w) then
    return true;
  end;
  q := now.walkers[w].link;
  if !now.walkers[q].loaded then
    return false;
  end;
  return now.walkers[q].loaded_port > p;
end;

function releasable(var now: machine; s: slot_index): boolean;
begin
  if !now.slots[s].valid then
    return false;
  end;
  return forall w: walker_index do !now.slots[s].waiting[w] end;
end;

function release_candidate(var now: machine): boolean;
begin
  return exists s: slot_index do releasable(now, s) end;
end;

function step_uses_head(e: splice_engine): boolean;
begin
  switch e.step
  case HEAD_READ, COUNT_WRITE:
    return true;
  case LINK_WRITE, UNLINK_WRITE:
    return !e.has_predecessor;
  else
    return false;
  end;
end;

procedure engine_go(var e: splice_engine; s: engine_step);
begin
  e.step := s;
  if step_uses_head(e) then
    e.phase := ENGINE_HEAD_BOOK;
  else
    e.phase := ENGINE_BANK_ISSUE;
  end;
end;

procedure engine_idle(var e: splice_engine);
begin
  undefine e;
  e.phase := ENGINE_IDLE;
end;

procedure engine_after_walk(var e: splice_engine);
begin
  if !e.proceed then
    engine_idle(e);
  elsif e.op = INSERT then
    engine_go(e, FREE_READ);
  else
    undefine e.step;
    e.phase := ENGINE_SLOT_WAIT;
  end;
end;

-- Next step once the current access has been made.
procedure engine_advance(var e: splice_engine);
begin
  switch e.step
  case HEAD_READ:
    if e.reads_left > 0 then
      engine_go(e, WALK_READ);
    else
      engine_after_walk(e);
    end;
  case WALK_READ:
    e.reads_left := e.reads_left - 1;
    if e.reads_left > 0 then
      engine_go(e, WALK_READ);
    else
      engine_after_walk(e);
    end;
  case FREE_READ:
    engine_go(e, NEW_WRITE);
  case NEW_WRITE:
    engine_go(e, LINK_WRITE);
  case LINK_WRITE:
    if e.has_predecessor then
      engine_go(e, COUNT_WRITE);
    else
      engine_idle(e);
    end;
  case UNLINK_WRITE:
    if e.has_predecessor then
      engine_go(e, COUNT_WRITE);
    else
      engine_idle(e);
    end;
  case COUNT_WRITE:
    engine_idle(e);
  end;
end;

-- The engine is the only writer and runs one command at a time, so the
-- outcome of its reads is taken from the table when the command starts. The
-- reads are still made, for their bank and head cycles.
procedure engine_start(op: command_op; p: port_value);
var
  e: entry_index;
  more: boolean;
begin
  undefine m.engine;
  m.engine.op := op;
  m.engine.port := p;
  m.engine.has_predecessor := false;
  m.engine.reads_left := 0;
  m.engine.proceed := false;
  more := m.head.valid;
  if more then
    e := m.head.pointer;
  end;

  for i: entry_index do
    if more then
      m.engine.reads_left := m.engine.reads_left + 1;
      if op = INSERT then
        if m.entries[e].port <= p then
          m.engine.has_predecessor := true;
          m.engine.predecessor := e;
        else
          more := false;
        end;
      else
        if m.entries[e].port = p then
          m.engine.proceed := true;
          m.engine.target := e;
          more := false;
        else
          m.engine.has_predecessor := true;
          m.engine.predecessor := e;
        end;
      end;
      if more then
        if m.entries[e].last then
          more := false;
        else
          e := m.entries[e].next;
        end;
      end;
    end;
  end;

  if op = INSERT then
    m.engine.has_successor := false;
    if m.engine.has_predecessor then
      if !m.entries[m.engine.predecessor].last then
        m.engine.has_successor := true;
        m.engine.successor := m.entries[m.engine.predecessor].next;
      end;
    elsif m.head.valid then
      m.engine.has_successor := true;
      m.engine.successor := m.head.pointer;
    end;
    if m.free_total > 0 then
      m.engine.proceed := true;
      m.engine.target := m.free_head;
      if m.free_total > 1 then
        m.free_head := m.entries[m.free_head].next;
      else
        m.free_head := 0;
      end;
      m.free_total := m.free_total - 1;
      m.status[m.engine.target] := ALLOCATED;
    end;
  end;

  if !m.engine.has_predecessor then
    undefine m.engine.predecessor;
  end;
  engine_go(m.engine, HEAD_READ);
end;

-- Ghost bookkeeping of the entry's state when a splice write reaches a macro.
procedure splice_write_done(purpose: engine_step; target: entry_index; slot: slot_index; var now: machine);
begin
  switch purpose
  case NEW_WRITE:
    m.status[target] := WRITTEN;
  case LINK_WRITE:
    if m.status[target] = WRITTEN then
      m.status[target] := LINKED;
    end;
  case UNLINK_WRITE:
    if VARIANT = FREE_AT_UNLINK then
      push_free(target);
    else
      m.status[target] := UNLINKED;
      m.slots[slot].valid := true;
      m.slots[slot].entry := target;
      for w: walker_index do
        if VARIANT = SNAPSHOT_WITHOUT_HEAD_READS then
          m.slots[slot].waiting[w] := now.walkers[w].busy & now.walkers[w].context & !retiring(now, w);
        else
          m.slots[slot].waiting[w] := now.walkers[w].busy & !retiring(now, w);
        end;
      end;
    end;
  case RELEASE_WRITE:
    push_free(target);
  end;
end;

function engine_write_data(e: splice_engine): entry_word;
var
  word: entry_word;
begin
  switch e.step
  case NEW_WRITE:
    word.port := e.port;
    word.last := !e.has_successor;
    if e.has_successor then
      word.next := e.successor;
    else
      word.next := 0;
    end;
  case LINK_WRITE:
    word := m.entries[e.predecessor];
    word.next := e.target;
    word.last := false;
  case UNLINK_WRITE:
    word := m.entries[e.predecessor];
    word.next := m.entries[e.target].next;
    word.last := m.entries[e.target].last;
  else
    undefine word;
  end;
  return word;
end;

function engine_write_pointer(e: splice_engine): entry_index;
begin
  if e.step = NEW_WRITE then
    return e.target;
  end;
  return e.predecessor;
end;

procedure clear_walker(w: walker_index);
begin
  undefine m.walkers[w];
  m.walkers[w].busy := false;
end;

procedure clear_links_to(w: walker_index);
begin
  for v: walker_index do
    if m.walkers[v].busy then
      if m.walkers[v].linked then
        if m.walkers[v].link = w then
          m.walkers[v].linked := false;
          undefine m.walkers[v].link;
        end;
      end;
      m.walkers[v].older[w] := false;
    end;
  end;
  if m.lookup.valid & m.lookup.linked then
    if m.lookup.link = w then
      m.lookup.linked := false;
      undefine m.lookup.link;
    end;
  end;
  if m.head_return.valid & m.head_return.linked then
    if m.head_return.link = w then
      m.head_return.linked := false;
      undefine m.head_return.link;
    end;
  end;
end;

-- CLOCK EDGE

procedure clock_edge(descriptor: descriptor_choice; credit: boolean; command: command_choice);
var
  now: machine;
  won: boolean;
  w: walker_index;
  p: port_value;
  e: entry_index;
  head_reader: boolean;
  free_after: 0..WALKER_COUNT;
  lane_load: boolean;
  bank_taken: boolean;
  released: boolean;
  retire: array [walker_index] of boolean;
  granted: array [walker_index] of boolean;
  owned: boolean;
  kept: boolean;
begin
  now := m;

  for v: walker_index do
    retire[v] := retiring(now, v);
  end;

  -- HEAD MACRO
  head_reader := now.intake.valid;
  if now.engine.phase = ENGINE_HEAD_DRIVE then
    assert !head_reader "head macro driven by the intake and the splice engine in one cycle";
    switch now.engine.step
    case LINK_WRITE:
      m.head.valid := true;
      m.head.pointer := now.engine.target;
      splice_write_done(LINK_WRITE, now.engine.target, 0, now);
    case UNLINK_WRITE:
      m.head.valid := !now.entries[now.engine.target].last;
      if now.entries[now.engine.target].last then
        m.head.pointer := 0;
      else
        m.head.pointer := now.entries[now.engine.target].next;
      end;
      splice_write_done(UNLINK_WRITE, now.engine.target, now.engine.slot, now);
    end;
    if now.engine.step = HEAD_READ then
      m.engine.phase := ENGINE_WAIT;
      m.engine.wait := 0;
    else
      engine_advance(m.engine);
    end;
  end;

  -- INTAKE PIPELINE
  if head_reader then
    w := now.intake.walker;
    m.lookup.valid := true;
    m.lookup.walker := w;
    m.lookup.source := now.intake.source;
    m.lookup.head := now.head;
    m.lookup.linked := false;
    undefine m.lookup.link;
    for v: walker_index do
      if now.walkers[v].busy & now.tail[v] & (!retire[v] | VARIANT = LINK_WINS_OVER_RETIRE) then
        m.lookup.linked := true;
        m.lookup.link := v;
        m.tail[v] := false;
      end;
    end;
    m.tail[w] := true;
    m.walkers[w].read_any := false;
  else
    undefine m.lookup;
    m.lookup.valid := false;
  end;

  if now.lookup.valid then
    m.head_return := now.lookup;
  else
    undefine m.head_return;
    m.head_return.valid := false;
  end;

  -- BANK MACRO
  undefine m.bank_read;
  m.bank_read.valid := false;
  if now.bank_issue.valid then
    if now.bank_issue.write then
      e := now.bank_issue.pointer;
      m.entries[e] := now.bank_issue.data;
      splice_write_done(now.bank_issue.purpose, now.bank_issue.engine_target, now.bank_issue.slot, now);
    else
      m.bank_read.valid := true;
      m.bank_read.engine := now.bank_issue.engine;
      if !now.bank_issue.engine then
        e := now.bank_issue.pointer;
        m.bank_read.data := now.entries[e];
        w := now.bank_issue.walker;
        m.bank_read.walker := w;

        -- ownership
        owned := false;
        for s: slot_index do
          if now.slots[s].valid then
            if now.slots[s].entry = e & now.slots[s].waiting[w] then
              owned := true;
            end;
          end;
        end;
        assert now.status[e] = LINKED | (now.status[e] = UNLINKED & owned) "walker reads an entry it does not own";

        -- data
        if now.walkers[w].read_any then
          assert now.entries[e].port >= now.walkers[w].read_port "walk goes back in port order";
        end;
        m.walkers[w].read_any := true;
        m.walkers[w].read_port := now.entries[e].port;
      end;
    end;
  end;

  m.bank_return := now.bank_read;

  -- LANE
  lane_load := false;
  for v: walker_index do
    granted[v] := false;
  end;
  if now.credits > 0 then
    for i: walker_index do
      w := (now.lane_turn + i) % WALKER_COUNT;
      if !lane_load & now.walkers[w].busy & now.walkers[w].context then
        won := false;
        if now.walkers[w].pending_valid then
          p := now.walkers[w].pending_port;
          won := order_allows(now, w, p);
        elsif now.walkers[w].entry_valid then
          p := now.walkers[w].entry.port;
          won := !suppressed(now, w, p) & order_allows(now, w, p);
        end;
        if won then
          lane_load := true;
          granted[w] := true;
          m.lane.valid := true;
          m.lane.walker := w;
          m.lane.port := p;
          m.lane_turn := (w + 1) % WALKER_COUNT;

          -- order
          assert !now.walkers[w].younger_sent[p] "copies to one port leave out of arrival order";
          for v: walker_index do
            if v != w & now.walkers[v].busy & now.walkers[w].older[v] then
              m.walkers[v].younger_sent[p] := true;
            end;
          end;
          m.walkers[w].loaded := true;
          m.walkers[w].loaded_port := p;
        end;
      end;
    end;
  end;
  if !lane_load then
    undefine m.lane;
    m.lane.valid := false;
  end;

  m.credits := now.credits - (lane_load ? 1 : 0) + (now.credit_return ? 1 : 0);
  m.credit_return := credit;
  m.egress := now.egress + (now.lane.valid ? 1 : 0) - (credit ? 1 : 0);

  -- WALKER DECIDE
  -- The entry register frees into the pending slot only when the slot was
  -- empty at the start of the cycle, and only then does the next read issue.
  for v: walker_index do
    if now.walkers[v].busy & now.walkers[v].context then
      if now.walkers[v].pending_valid then
        if granted[v] then
          m.walkers[v].pending_valid := false;
          undefine m.walkers[v].pending_port;
        end;
        if VARIANT = NEXT_READ_WHILE_PENDING_FULL & now.walkers[v].entry_valid & now.walkers[v].request = NO_REQUEST then
          if !now.walkers[v].entry.last then
            m.walkers[v].request := REQUEST_PENDING;
            m.walkers[v].pointer := now.walkers[v].entry.next;
          end;
        end;
      elsif now.walkers[v].entry_valid then
        p := now.walkers[v].entry.port;
        if !granted[v] & !suppressed(now, v, p) then
          m.walkers[v].pending_valid := true;
          m.walkers[v].pending_port := p;
        end;
        m.walkers[v].entry_valid := false;
        undefine m.walkers[v].entry;
        if !now.walkers[v].entry.last & now.walkers[v].request = NO_REQUEST then
          m.walkers[v].request := REQUEST_PENDING;
          m.walkers[v].pointer := now.walkers[v].entry.next;
        end;
      end;
    end;
  end;

  -- BANK RETURN TO WALKERS
  if now.bank_return.valid & !now.bank_return.engine then
    w := now.bank_return.walker;
    assert now.walkers[w].busy & now.walkers[w].request = REQUEST_IN_FLIGHT "entry data reaches a walker that is not waiting for it";
    assert !now.walkers[w].entry_valid "entry register overwritten before its copy left";
    m.walkers[w].entry_valid := true;
    m.walkers[w].entry := now.bank_return.data;
    m.walkers[w].request := NO_REQUEST;
    undefine m.walkers[w].pointer;
  end;

  -- BANK ARBITER
  undefine m.bank_issue;
  m.bank_issue.valid := false;
  bank_taken := false;
  released := false;

  if now.engine.phase = ENGINE_BANK_ISSUE then
    bank_taken := true;
    m.bank_issue.valid := true;
    m.bank_issue.engine := true;
    m.bank_issue.purpose := now.engine.step;
    m.bank_issue.write := now.engine.step != WALK_READ & now.engine.step != FREE_READ;
    if m.bank_issue.write then
      m.bank_issue.engine_target := now.engine.target;
      m.bank_issue.pointer := engine_write_pointer(now.engine);
      m.bank_issue.data := engine_write_data(now.engine);
      if now.engine.step = UNLINK_WRITE then
        m.bank_issue.slot := now.engine.slot;
      end;
      engine_advance(m.engine);
    else
      m.engine.phase := ENGINE_WAIT;
      m.engine.wait := 2;
    end;
  elsif (now.engine.phase = ENGINE_IDLE | now.engine.phase = ENGINE_SLOT_WAIT) & release_candidate(now) then
    bank_taken := true;
    released := true;
    for s: slot_index do
      if !m.bank_issue.valid & releasable(now, s) then
        m.bank_issue.valid := true;
        m.bank_issue.engine := true;
        m.bank_issue.write := true;
        m.bank_issue.purpose := RELEASE_WRITE;
        m.bank_issue.pointer := now.slots[s].entry;
        m.bank_issue.engine_target := now.slots[s].entry;
        m.bank_issue.data := now.entries[now.slots[s].entry];
        undefine m.slots[s];
        m.slots[s].valid := false;
      end;
    end;
  end;

  if now.head_return.valid then
    w := now.head_return.walker;
    m.walkers[w].context := true;
    m.walkers[w].source := now.head_return.source;
    m.walkers[w].linked := now.head_return.linked;
    if now.head_return.linked then
      m.walkers[w].link := now.head_return.link;
    end;
    m.walkers[w].entry_valid := false;
    m.walkers[w].pending_valid := false;
    m.walkers[w].loaded := false;
    if now.head_return.head.valid then
      m.walkers[w].pointer := now.head_return.head.pointer;
      if bank_taken then
        m.walkers[w].request := REQUEST_PENDING;
      else
        bank_taken := true;
        m.walkers[w].request := REQUEST_IN_FLIGHT;
        m.bank_issue.valid := true;
        m.bank_issue.engine := false;
        m.bank_issue.walker := w;
        m.bank_issue.write := false;
        m.bank_issue.pointer := now.head_return.head.pointer;
      end;
    else
      m.walkers[w].request := NO_REQUEST;
      m.walkers[w].dropped := true;
    end;
  end;

  if !bank_taken then
    for i: walker_index do
      w := (now.bank_turn + i) % WALKER_COUNT;
      if !bank_taken & now.walkers[w].busy & now.walkers[w].context & now.walkers[w].request = REQUEST_PENDING then
        bank_taken := true;
        m.walkers[w].request := REQUEST_IN_FLIGHT;
        m.bank_issue.valid := true;
        m.bank_issue.engine := false;
        m.bank_issue.walker := w;
        m.bank_issue.write := false;
        m.bank_issue.pointer := now.walkers[w].pointer;
        m.bank_turn := (w + 1) % WALKER_COUNT;
      end;
    end;
  end;

  -- SPLICE ENGINE
  switch now.engine.phase
  case ENGINE_HEAD_BOOK:
    if now.head_grant then
      m.engine.phase := ENGINE_HEAD_DRIVE;
    end;
  case ENGINE_WAIT:
    if now.engine.wait = 0 then
      engine_advance(m.engine);
    else
      m.engine.wait := now.engine.wait - 1;
    end;
  case ENGINE_SLOT_WAIT:
    if !released & exists s: slot_index do !now.slots[s].valid end then
      for s: slot_index do
        if isundefined(m.engine.slot) & !now.slots[s].valid then
          m.engine.slot := s;
        end;
      end;
      engine_go(m.engine, UNLINK_WRITE);
    end;
  case ENGINE_IDLE:
    if command > 0 & !released then
      if command <= PORT_COUNT then
        engine_start(INSERT, command - 1);
      else
        engine_start(DELETE, command - PORT_COUNT - 1);
      end;
    end;
  end;

  -- HEAD BOOKING
  -- A grant at this edge gives the engine the head macro two edges later, so
  -- desc_ready is held low now and no descriptor reads the head then.
  m.head_grant := now.engine.phase = ENGINE_HEAD_BOOK & !now.head_grant;

  -- INTAKE
  undefine m.intake;
  m.intake.valid := false;
  if descriptor > 0 & now.desc_ready then
    w := 0;
    while now.walkers[w].busy do
      w := w + 1;
    end;
    m.intake.valid := true;
    m.intake.walker := w;
    if descriptor = 1 then
      m.intake.source := 0;
    else
      m.intake.source := PORT_COUNT;
    end;
    clear_walker(w);
    m.walkers[w].busy := true;
    m.walkers[w].context := false;
    m.walkers[w].dropped := false;
    m.walkers[w].linked := false;
    m.walkers[w].loaded := false;
    for v: walker_index do
      m.walkers[w].older[v] := now.walkers[v].busy & !retire[v];
    end;
    for q: port_value do
      m.walkers[w].younger_sent[q] := false;
    end;
  end;

  -- RETIRE PULSES
  -- The clear wins over a link written at the same edge.
  kept := m.lookup.valid & m.lookup.linked;
  if kept then
    w := m.lookup.link;
  end;
  for v: walker_index do
    if retire[v] then
      clear_walker(v);
      m.tail[v] := false;
      if VARIANT != LINK_BY_BUSY_TEST then
        clear_links_to(v);
      else
        for u: walker_index do
          if m.walkers[u].busy then
            m.walkers[u].older[v] := false;
          end;
        end;
      end;
      for s: slot_index do
        if m.slots[s].valid then
          m.slots[s].waiting[v] := false;
        end;
      end;
    end;
  end;

  if VARIANT = LINK_WINS_OVER_RETIRE & kept then
    m.lookup.linked := true;
    m.lookup.link := w;
  end;

  free_after := 0;
  for v: walker_index do
    if !m.walkers[v].busy then
      free_after := free_after + 1;
    end;
  end;
  m.desc_ready := free_after > 0 & (VARIANT = NO_HEAD_BOOKING | !m.head_grant);
end;

procedure initialise(length: entry_total; low_ports: entry_total);
begin
  undefine m;
  for e: entry_index do
    m.entries[e].port := 0;
    if e = ENTRY_COUNT - 1 then
      m.entries[e].next := 0;
      m.entries[e].last := true;
    else
      m.entries[e].next := e + 1;
      m.entries[e].last := false;
    end;
    m.status[e] := FREE;
  end;
  m.head.valid := false;
  m.head.pointer := 0;
  m.free_head := 0;
  m.free_total := ENTRY_COUNT;

  -- chain of the first entries, ports sorted
  if length > 0 then
    for e: entry_index do
      if e < length then
        m.status[e] := LINKED;
        m.entries[e].port := (e < low_ports ? 0 : 1);
        m.entries[e].last := e = length - 1;
        if e = length - 1 then
          m.entries[e].next := 0;
        end;
      end;
    end;
    m.head.valid := true;
    m.free_total := ENTRY_COUNT - length;
    if length < ENTRY_COUNT then
      m.free_head := length;
    end;
  end;

  m.desc_ready := true;
  m.head_grant := false;
  m.intake.valid := false;
  m.lookup.valid := false;
  m.head_return.valid := false;
  for w: walker_index do
    m.tail[w] := false;
    m.walkers[w].busy := false;
  end;

  m.bank_issue.valid := false;
  m.bank_read.valid := false;
  m.bank_return.valid := false;
  m.bank_turn := 0;

  m.lane.valid := false;
  m.lane_turn := 0;
  m.credits := CREDIT_COUNT;
  m.credit_return := false;
  m.egress := 0;

  m.engine.phase := ENGINE_IDLE;
  for s: slot_index do
    m.slots[s].valid := false;
  end;

  m.quiet := false;
end;

ruleset length: entry_total; low_ports: entry_total do
  startstate "table holds a chain"
  begin
    if SCOPE = WALKS then
      initialise(length, (low_ports > length ? length : low_ports));
    else
      initialise(0, 0);
    end;
  end;
end;

-- ENVIRONMENT
-- A quiet environment sends no descriptor or command and returns a credit in
-- every cycle in which the egress holds a copy. Work left pending in a quiet state that a clock edge does
-- not change is a deadlock.

function work_pending(): boolean;
begin
  return (exists w: walker_index do m.walkers[w].busy end)
         | m.engine.phase != ENGINE_IDLE
         | (exists s: slot_index do m.slots[s].valid end)
         | m.egress > 0 | m.lane.valid | m.credit_return;
end;

ruleset descriptor: descriptor_choice; credit: boolean; command: command_choice do
  rule "clock edge"
    (descriptor = 0 | m.desc_ready)
    & (!credit | m.egress > 0)
    & (command = 0 | (SCOPE = SPLICE & m.engine.phase = ENGINE_IDLE & !release_candidate(m)))
    & (!m.quiet | (descriptor = 0 & command = 0 & credit = (m.egress > 0)))
  ==>
  begin
    clock_edge(descriptor, credit, command);
  end;
end;

rule "environment goes quiet"
  !m.quiet
==>
begin
  m.quiet := true;
end;

rule "environment resumes"
  m.quiet & !work_pending()
==>
begin
  m.quiet := false;
end;

-- PROPERTIES

invariant "free list holds exactly the free entries"
  free_entries() = m.free_total;

invariant "copies at the egress never exceed its credits"
  m.credits + (m.credit_return ? 1 : 0) + m.egress + (m.lane.valid ? 1 : 0) = CREDIT_COUNT;
