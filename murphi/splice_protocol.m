-- SIZES
const
  ENTRY_COUNT: 3;
  PORT_COUNT: 2;
  WALKER_COUNT: 2;
  SLOT_COUNT: 2;
  COMMAND_IDS: 4;

-- SCOPES
-- The tables scope checks the splice engine against walks and takes commands
-- straight into the engine. The handshake scope checks the command handshake
-- across resets with the same engine and no descriptors.
  TABLES: 1;
  HANDSHAKE: 2;
  SCOPE: TABLES;

-- VARIANTS
-- Each variant other than CORRECT breaks one rule of the design and must be
-- reported as an error. The make targets select one by rewriting VARIANT.
  CORRECT: 0;
  LINK_BEFORE_ENTRY: 1;
  FREE_AT_UNLINK: 2;
  SNAPSHOT_WITHOUT_HEAD_READS: 3;
  SCRUB_AT_UNLINK: 4;
  RELEASE_BETWEEN_COMMANDS: 5;
  LINK_BY_BUSY_TEST: 6;
  DROP_RETIRES_AT_ONCE: 7;
  NO_ARMING: 8;
  NO_DROP: 9;
  SHORT_CORE_DOWN: 10;
  UNORDERED_CROSSING: 11;
  COMPLETION_BEFORE_ABORT: 12;
  SYNCHRONISERS_RESET: 13;
  RESULT_CLEARED_BY_CORE_RESET: 14;
  VARIANT: CORRECT;

type
  entry_index: 0..ENTRY_COUNT-1;
  entry_total: 0..ENTRY_COUNT;
  port_value: 0..PORT_COUNT-1;
  walker_index: 0..WALKER_COUNT-1;
  slot_index: 0..SLOT_COUNT-1;
  command_id: 0..COMMAND_IDS-1;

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

  walker_state: enum { WALKER_FREE, HEAD_WAIT, READ_WAIT, ENTRY_HELD, FINISHED };

  message_kind: enum { NO_MESSAGE, HEAD_READ, HEAD_DATA, ENTRY_READ };

  message: record
    kind: message_kind;
    head: head_word;
    pointer: entry_index;
  end;

  walker: record
    state: walker_state;
    entry: entry_word;
    linked: boolean;
    link: walker_index;
    sent: boolean;
    sent_port: port_value;
    visited: array [entry_index] of boolean;     -- ghost
    required: array [entry_index] of boolean;    -- ghost
    younger_sent: array [port_value] of boolean; -- ghost
    older: array [walker_index] of boolean;      -- ghost
  end;

  deferred_slot: record
    valid: boolean;
    entry: entry_index;
    waiting: array [walker_index] of boolean;
  end;

  command_op: enum { INSERT, DELETE };

  command: record
    op: command_op;
    port: port_value;
    id: command_id;                              -- ghost
  end;

  splice_step: enum { SPLICE_IDLE, SPLICE_LOCATE, INSERT_ENTRY, INSERT_LINK, DELETE_UNLINK, SPLICE_DONE };

  management_phase: enum { MANAGEMENT_RUNNING, MANAGEMENT_RESET_HELD, MANAGEMENT_RESET_CLEARED };

  core_phase: enum { CORE_RUNNING, CORE_RESET, CORE_INIT };

var
-- TABLES
  entries: array [entry_index] of entry_word;
  head: head_word;
  free_head: entry_index;
  free_total: entry_total;
  status: array [entry_index] of entry_status;   -- ghost

-- WALKERS AND INTAKE
  walkers: array [walker_index] of walker;
  messages: array [walker_index] of message;
  tail_valid: boolean;
  tail: walker_index;

-- SPLICE ENGINE
  slots: array [slot_index] of deferred_slot;
  step: splice_step;
  operation: command;
  target: entry_index;
  has_predecessor: boolean;
  predecessor: entry_index;
  has_successor: boolean;
  successor: entry_index;
  linked_early: boolean;

-- MANAGEMENT SIDE
  management: management_phase;
  request_toggle: boolean;
  running: boolean;
  hold: command;
  acknowledge_view: boolean;
  core_down_view: boolean;
  core_busy_view: boolean;
  views_fresh: boolean;

-- CORE SIDE
  core: core_phase;
  acknowledge_toggle: boolean;
  armed: boolean;
  dropping: boolean;
  command_toggle: boolean;
  request_view: boolean;
  management_down_view: boolean;
  result_valid: boolean;
  result_id: command_id;                         -- ghost

-- GHOSTS
  outstanding_valid: boolean;
  outstanding_id: command_id;
  running_id: command_id;
  next_id: command_id;
  reset_since_command: boolean;
  quiet: boolean;

-- LEVELS ACROSS THE CLOCK DOMAINS

function core_down(): boolean;
begin
  return core != CORE_RUNNING;
end;

function core_busy(): boolean;
begin
  return step != SPLICE_IDLE;
end;

function management_down(): boolean;
begin
  return management != MANAGEMENT_RUNNING;
end;

-- The core clock is more than four times the management clock, so the core
-- sees every management change before the management side makes its next one.
function core_sees_management(): boolean;
begin
  return request_view = request_toggle & management_down_view = management_down();
end;

function management_sees_core(): boolean;
begin
  return acknowledge_view = acknowledge_toggle & core_down_view = core_down() & core_busy_view = core_busy();
end;

-- TABLE UPDATES

procedure initialise_tables();
begin
  head.valid := false;
  head.pointer := 0;
  for e: entry_index do
    entries[e].port := 0;
    if e = ENTRY_COUNT - 1 then
      entries[e].next := 0;
      entries[e].last := true;
    else
      entries[e].next := e + 1;
      entries[e].last := false;
    end;
    status[e] := FREE;
  end;
  free_head := 0;
  free_total := ENTRY_COUNT;
end;

procedure push_free(e: entry_index);
begin
  if free_total = 0 then
    entries[e].next := 0;
    entries[e].last := true;
  else
    entries[e].next := free_head;
    entries[e].last := false;
  end;
  entries[e].port := 0;
  free_head := e;
  free_total := free_total + 1;
  status[e] := FREE;
end;

procedure finish_splice();
begin
  step := SPLICE_DONE;
  undefine target;
  undefine has_predecessor;
  undefine predecessor;
  undefine has_successor;
  undefine successor;
  undefine linked_early;
end;

function free_entries(): entry_total;
var
  total: entry_total;
begin
  total := 0;
  for e: entry_index do
    if status[e] = FREE then
      total := total + 1;
    end;
  end;
  return total;
end;

-- WALKER STATE

function is_active(w: walker_index): boolean;
begin
  return walkers[w].state != WALKER_FREE;
end;

function waits_for_predecessor(w: walker_index): boolean;
begin
  if !walkers[w].linked then
    return false;
  end;
  if VARIANT = LINK_BY_BUSY_TEST then
    return is_active(walkers[w].link);
  end;
  return true;
end;

-- Order rule: a copy to port p waits until the predecessor has retired or
-- has loaded a copy to a port above p.
function may_load(w: walker_index): boolean;
var
  p: walker_index;
begin
  if !waits_for_predecessor(w) then
    return true;
  end;
  p := walkers[w].link;
  if !walkers[p].sent then
    return false;
  end;
  return walkers[p].sent_port > walkers[w].entry.port;
end;

procedure clear_walker(w: walker_index);
begin
  undefine walkers[w];
  walkers[w].state := WALKER_FREE;
  undefine messages[w];
  messages[w].kind := NO_MESSAGE;
end;

procedure retire(w: walker_index);
begin
  for v: walker_index do
    if v != w & is_active(v) then
      if VARIANT != LINK_BY_BUSY_TEST then
        if walkers[v].linked then
          if walkers[v].link = w then
            walkers[v].linked := false;
            undefine walkers[v].link;
          end;
        end;
      end;
      walkers[v].older[w] := false;
    end;
  end;
  for s: slot_index do
    if slots[s].valid then
      slots[s].waiting[w] := false;
    end;
  end;
  if tail_valid then
    if tail = w then
      tail_valid := false;
      undefine tail;
    end;
  end;
  clear_walker(w);
end;

procedure clear_core();
begin
  for w: walker_index do
    clear_walker(w);
  end;
  tail_valid := false;
  undefine tail;
  for s: slot_index do
    undefine slots[s];
    slots[s].valid := false;
  end;
  finish_splice();
  step := SPLICE_IDLE;
  undefine operation;
  undefine entries;
  undefine head;
  undefine free_head;
  undefine free_total;
  undefine status;
end;

startstate "power-up"
begin
  clear_core();
  initialise_tables();

  management := MANAGEMENT_RUNNING;
  request_toggle := false;
  running := false;
  undefine hold;
  acknowledge_view := false;
  core_down_view := false;
  core_busy_view := false;
  views_fresh := false;

  core := CORE_RUNNING;
  acknowledge_toggle := false;
  armed := true;
  dropping := false;
  undefine command_toggle;
  request_view := false;
  management_down_view := false;
  result_valid := false;
  undefine result_id;

  outstanding_valid := false;
  undefine outstanding_id;
  undefine running_id;
  next_id := 0;
  reset_since_command := false;
  quiet := false;
end;

-- INTAKE

rule "descriptor accepted"
  SCOPE = TABLES & !quiet & core = CORE_RUNNING & exists w: walker_index do !is_active(w) end
==>
var
  w: walker_index;
begin
  w := 0;
  while is_active(w) do
    w := w + 1;
  end;

  walkers[w].state := HEAD_WAIT;
  walkers[w].sent := false;
  walkers[w].linked := tail_valid;
  if tail_valid then
    walkers[w].link := tail;
  end;
  tail_valid := true;
  tail := w;

  for v: walker_index do
    walkers[w].older[v] := v != w & is_active(v);
  end;
  for p: port_value do
    walkers[w].younger_sent[p] := false;
  end;

  messages[w].kind := HEAD_READ;
end;

-- HEAD TABLE AND ENTRY BANK

ruleset w: walker_index do

  rule "head read reaches the head table"
    messages[w].kind = HEAD_READ
  ==>
  begin
    messages[w].kind := HEAD_DATA;
    messages[w].head := head;
    for e: entry_index do
      walkers[w].visited[e] := false;
      walkers[w].required[e] := status[e] = LINKED;
    end;
  end;

  rule "head data reaches the walker"
    messages[w].kind = HEAD_DATA
  ==>
  begin
    switch walkers[w].state
    case HEAD_WAIT:
      if messages[w].head.valid then
        walkers[w].state := READ_WAIT;
        messages[w].kind := ENTRY_READ;
        messages[w].pointer := messages[w].head.pointer;
        undefine messages[w].head;
      else
        walkers[w].state := FINISHED;
        undefine messages[w];
        messages[w].kind := NO_MESSAGE;
        if VARIANT = DROP_RETIRES_AT_ONCE then
          retire(w);
        end;
      end;
    else
      error "head data reaches a walker that is not waiting for it";
    end;
  end;

  rule "entry read reaches the bank"
    messages[w].kind = ENTRY_READ
  ==>
  var
    e: entry_index;
    owned: boolean;
  begin
    e := messages[w].pointer;

    -- ownership
    owned := false;
    for s: slot_index do
      if slots[s].valid then
        if slots[s].entry = e & slots[s].waiting[w] then
          owned := true;
        end;
      end;
    end;
    assert status[e] = LINKED | (status[e] = UNLINKED & owned) "walker reads an entry it does not own";

    -- data
    assert !walkers[w].visited[e] "walk repeats an entry";
    if walkers[w].sent then
      assert entries[e].port >= walkers[w].sent_port "walk goes back in port order";
    end;
    walkers[w].visited[e] := true;
    walkers[w].required[e] := false;
    if entries[e].last then
      assert forall f: entry_index do !walkers[w].required[f] end "walk skips an entry that stayed in its chain";
    end;

    switch walkers[w].state
    case READ_WAIT:
      walkers[w].state := ENTRY_HELD;
      walkers[w].entry := entries[e];
    else
      error "entry data reaches a walker that is not waiting for it";
    end;
    undefine messages[w];
    messages[w].kind := NO_MESSAGE;
  end;

-- WALKERS

  rule "walker loads a copy"
    walkers[w].state = ENTRY_HELD & may_load(w)
  ==>
  var
    p: port_value;
  begin
    p := walkers[w].entry.port;

    -- order
    assert !walkers[w].younger_sent[p] "copies to one port leave out of arrival order";
    for v: walker_index do
      if v != w & is_active(v) then
        if walkers[w].older[v] then
          walkers[v].younger_sent[p] := true;
        end;
      end;
    end;

    walkers[w].sent := true;
    walkers[w].sent_port := p;
    if walkers[w].entry.last then
      walkers[w].state := FINISHED;
    else
      walkers[w].state := READ_WAIT;
      messages[w].kind := ENTRY_READ;
      messages[w].pointer := walkers[w].entry.next;
    end;
    undefine walkers[w].entry;
  end;

  rule "walker retires"
    walkers[w].state = FINISHED & !waits_for_predecessor(w)
  ==>
  begin
    retire(w);
  end;

end;

-- SPLICE ENGINE
-- The engine is the only writer and runs one command at a time, so its own
-- reads are taken in the step that uses them.

rule "splice engine locates"
  step = SPLICE_LOCATE
==>
var
  e: entry_index;
  more: boolean;
  found: boolean;
begin
  has_predecessor := false;
  found := false;
  more := head.valid;
  if more then
    e := head.pointer;
  end;

  for i: entry_index do
    if more then
      if operation.op = INSERT then
        if entries[e].port <= operation.port then
          has_predecessor := true;
          predecessor := e;
        else
          more := false;
        end;
      else
        if entries[e].port = operation.port then
          found := true;
          target := e;
          more := false;
        else
          has_predecessor := true;
          predecessor := e;
        end;
      end;
      if more then
        if entries[e].last then
          more := false;
        else
          e := entries[e].next;
        end;
      end;
    end;
  end;

  if operation.op = INSERT then
    if has_predecessor then
      has_successor := !entries[predecessor].last;
      if has_successor then
        successor := entries[predecessor].next;
      end;
    else
      has_successor := head.valid;
      if has_successor then
        successor := head.pointer;
      end;
    end;
    if !has_predecessor then
      undefine predecessor;
    end;

    if free_total = 0 then
      finish_splice();
    else
      target := free_head;
      if free_total > 1 then
        free_head := entries[target].next;
      else
        free_head := 0;
      end;
      free_total := free_total - 1;
      status[target] := ALLOCATED;
      linked_early := false;
      if VARIANT = LINK_BEFORE_ENTRY then
        step := INSERT_LINK;
      else
        step := INSERT_ENTRY;
      end;
    end;
  else
    if found then
      if !has_predecessor then
        undefine predecessor;
      end;
      step := DELETE_UNLINK;
    else
      finish_splice();
    end;
  end;
end;

rule "splice engine writes the new entry"
  step = INSERT_ENTRY
==>
begin
  entries[target].port := operation.port;
  entries[target].last := !has_successor;
  if has_successor then
    entries[target].next := successor;
  else
    entries[target].next := 0;
  end;

  if linked_early then
    status[target] := LINKED;
    finish_splice();
  else
    status[target] := WRITTEN;
    step := INSERT_LINK;
  end;
end;

rule "splice engine links the new entry"
  step = INSERT_LINK
==>
begin
  if has_predecessor then
    entries[predecessor].next := target;
    entries[predecessor].last := false;
  else
    head.valid := true;
    head.pointer := target;
  end;

  if status[target] = WRITTEN then
    status[target] := LINKED;
    finish_splice();
  else
    linked_early := true;
    step := INSERT_ENTRY;
  end;
end;

-- The deferred-free snapshot is taken at the unlink write, and holds every
-- walker reserved by then, including those whose head read is still in flight.
rule "splice engine unlinks the entry"
  step = DELETE_UNLINK
  & (VARIANT = FREE_AT_UNLINK | exists s: slot_index do !slots[s].valid end)
==>
var
  s: slot_index;
begin
  if has_predecessor then
    entries[predecessor].next := entries[target].next;
    entries[predecessor].last := entries[target].last;
  else
    head.valid := !entries[target].last;
    if entries[target].last then
      head.pointer := 0;
    else
      head.pointer := entries[target].next;
    end;
  end;

  for w: walker_index do
    if !isundefined(walkers[w].required[target]) then
      walkers[w].required[target] := false;
    end;
  end;

  if VARIANT = FREE_AT_UNLINK then
    push_free(target);
  else
    s := 0;
    while slots[s].valid do
      s := s + 1;
    end;
    slots[s].valid := true;
    slots[s].entry := target;
    for w: walker_index do
      if VARIANT = SNAPSHOT_WITHOUT_HEAD_READS then
        slots[s].waiting[w] := is_active(w) & walkers[w].state != HEAD_WAIT;
      else
        slots[s].waiting[w] := is_active(w);
      end;
    end;
    status[target] := UNLINKED;
    if VARIANT = SCRUB_AT_UNLINK then
      entries[target].next := 0;
      entries[target].last := true;
    end;
  end;

  finish_splice();
end;

-- A delete waiting for a slot must not block the release of a slot.
ruleset s: slot_index do
  rule "deferred entry released"
    slots[s].valid
    & (forall w: walker_index do !slots[s].waiting[w] end)
    & (step = SPLICE_IDLE | (step = DELETE_UNLINK & VARIANT != RELEASE_BETWEEN_COMMANDS))
  ==>
  begin
    push_free(slots[s].entry);
    undefine slots[s];
    slots[s].valid := false;
  end;
end;

-- COMMANDS IN THE TABLES SCOPE

ruleset op: command_op; p: port_value do
  rule "command starts"
    SCOPE = TABLES & !quiet & step = SPLICE_IDLE
  ==>
  begin
    operation.op := op;
    operation.port := p;
    operation.id := 0;
    step := SPLICE_LOCATE;
  end;
end;

rule "command ends"
  SCOPE = TABLES & step = SPLICE_DONE
==>
begin
  step := SPLICE_IDLE;
  undefine operation;
end;

-- MANAGEMENT SIDE

procedure management_clock_edge();
var
  abort: boolean;
  complete: boolean;
begin
  abort := core_down_view;
  complete := running & acknowledge_view = request_toggle;
  if VARIANT = COMPLETION_BEFORE_ABORT & complete then
    abort := false;
  end;

  if abort then
    request_toggle := false;
    if running then
      assert reset_since_command "command reported aborted without a core reset";
      running := false;
      undefine running_id;
    end;
  elsif complete then
    assert result_valid & result_id = running_id "command ends with a result it did not produce";
    running := false;
    undefine running_id;
  end;
end;

-- Values sampled here are acted on at a later edge, and the result registers
-- are read then, not sampled.
rule "management samples the core"
  SCOPE = HANDSHAKE & core_sees_management() & !management_sees_core()
==>
begin
  acknowledge_view := acknowledge_toggle;
  core_down_view := core_down();
  core_busy_view := core_busy();
  views_fresh := management = MANAGEMENT_RUNNING;
end;

-- Without a timing order between the two synchronisers, the toggle's reset
-- value can be seen ahead of core_down.
rule "management samples the toggle alone"
  VARIANT = UNORDERED_CROSSING & SCOPE = HANDSHAKE & core_sees_management()
  & acknowledge_view != acknowledge_toggle
==>
begin
  acknowledge_view := acknowledge_toggle;
  views_fresh := management = MANAGEMENT_RUNNING;
end;

rule "management clock edge"
  SCOPE = HANDSHAKE & management = MANAGEMENT_RUNNING & core_sees_management()
  & (views_fresh
     | (core_down_view & (request_toggle | running))
     | (running & acknowledge_view = request_toggle))
==>
begin
  management_clock_edge();
  views_fresh := false;
end;

ruleset op: command_op; p: port_value do
  rule "management writes a command"
    SCOPE = HANDSHAKE & !quiet & management = MANAGEMENT_RUNNING & core_sees_management()
    & !running & request_toggle = acknowledge_view & !core_busy_view & !core_down_view
  ==>
  begin
    hold.op := op;
    hold.port := p;
    hold.id := next_id;
    request_toggle := !request_toggle;
    running := true;
    running_id := next_id;
    outstanding_valid := true;
    outstanding_id := next_id;
    next_id := (next_id + 1) % COMMAND_IDS;
    reset_since_command := core_down();
  end;
end;

rule "management reset asserted"
  SCOPE = HANDSHAKE & !quiet & management = MANAGEMENT_RUNNING & core_sees_management()
==>
begin
  management := MANAGEMENT_RESET_HELD;
end;

rule "management registers cleared"
  management = MANAGEMENT_RESET_HELD & core_sees_management()
==>
begin
  request_toggle := false;
  running := false;
  undefine running_id;
  undefine hold;
  if VARIANT = SYNCHRONISERS_RESET then
    acknowledge_view := false;
    core_down_view := false;
    core_busy_view := false;
  end;
  views_fresh := false;
  management := MANAGEMENT_RESET_CLEARED;
end;

-- The management synchronisers keep sampling through the reset, which lasts
-- longer than their delay.
rule "management reset released"
  management = MANAGEMENT_RESET_CLEARED & core_sees_management()
  & (VARIANT = SYNCHRONISERS_RESET | management_sees_core())
==>
begin
  management := MANAGEMENT_RUNNING;
end;

-- CORE SIDE

procedure core_clock_edge();
var
  start: boolean;
begin
  start := (armed | VARIANT = NO_ARMING) & step = SPLICE_IDLE
           & request_view != acknowledge_toggle;

  if management_down_view then
    armed := false;
  elsif request_view = acknowledge_toggle then
    armed := true;
  end;

  if management_down_view & step = SPLICE_IDLE then
    acknowledge_toggle := false;
  end;
  if management_down_view & step != SPLICE_IDLE then
    dropping := true;
  end;

  if start then
    assert !isundefined(hold.id) "core starts a command from cleared hold registers";
    assert outstanding_valid "core starts a command that was never written";
    assert hold.id = outstanding_id "core starts a command other than the one written";
    outstanding_valid := false;
    undefine outstanding_id;
    operation := hold;
    command_toggle := request_view;
    step := SPLICE_LOCATE;
  end;
end;

-- The core also takes a clock edge on what it has just seen before the
-- management side changes anything again.
rule "core samples the management side"
  SCOPE = HANDSHAKE & !core_sees_management()
==>
begin
  request_view := request_toggle;
  management_down_view := management_down();
  if core = CORE_RUNNING then
    core_clock_edge();
  end;
end;

rule "core clock edge"
  SCOPE = HANDSHAKE & core = CORE_RUNNING
==>
begin
  core_clock_edge();
end;

rule "core ends the command"
  SCOPE = HANDSHAKE & core = CORE_RUNNING & step = SPLICE_DONE
==>
begin
  if (dropping | management_down_view) & VARIANT != NO_DROP then
    acknowledge_toggle := false;
  else
    result_valid := true;
    result_id := operation.id;
    acknowledge_toggle := command_toggle;
  end;
  dropping := false;
  undefine command_toggle;
  step := SPLICE_IDLE;
  undefine operation;
  core_clock_edge();
end;

rule "core reset asserted"
  SCOPE = HANDSHAKE & !quiet & core != CORE_RESET
==>
begin
  core := CORE_RESET;
  clear_core();
  acknowledge_toggle := false;
  armed := false;
  dropping := false;
  undefine command_toggle;
  request_view := false;
  management_down_view := false;
  outstanding_valid := false;
  undefine outstanding_id;
  reset_since_command := true;
  if VARIANT = RESULT_CLEARED_BY_CORE_RESET then
    result_valid := false;
    undefine result_id;
  end;
end;

rule "core reset released"
  core = CORE_RESET
==>
begin
  core := CORE_INIT;
end;

-- Initialisation takes 512 cycles, longer than either synchroniser, so by its
-- end the management side has acted on core_down and the core sees the
-- current toggle.
rule "core initialisation ends"
  core = CORE_INIT & core_sees_management()
  & (VARIANT = SHORT_CORE_DOWN | (core_down_view & !views_fresh))
==>
begin
  initialise_tables();
  core := CORE_RUNNING;
  core_clock_edge();
end;

-- ENVIRONMENT
-- A quiet environment sends no descriptor, command or reset. Work left
-- pending in a quiet state where no rule changes the state is a deadlock.

function work_pending(): boolean;
begin
  return (exists w: walker_index do is_active(w) end)
         | step != SPLICE_IDLE
         | (exists s: slot_index do slots[s].valid end)
         | running
         | core != CORE_RUNNING
         | management != MANAGEMENT_RUNNING;
end;

rule "environment goes quiet"
  !quiet
==>
begin
  quiet := true;
end;

rule "environment resumes"
  quiet & !work_pending()
==>
begin
  quiet := false;
end;

-- PROPERTIES

invariant "free list holds exactly the free entries"
  core != CORE_RUNNING | free_entries() = free_total;
