-- =============================================================================
-- message.m    message model of the trigger table ordering
-- =============================================================================

-- =============================================================================
-- Rules and sizes
-- =============================================================================

const
  PLAN_RULES      : false;
  LOOP_STOP_CHECK : false;

  -- A probe result can wait here without bound, so the install tag needs
  -- three values; with two, a result can return two installs later. The
  -- cycle model shows that one bit is enough at the block's latencies.
  COUNTERS     : 2;
  DESCRIPTORS  : 2;
  ENTRIES      : 2;
  MAX_VALUE    : 2;
  COMMANDS     : 3;
  BUS_DEPTH    : 2;
  LAUNCH_DEPTH : 2;
  GENERATIONS  : 3;

-- =============================================================================
-- Types
-- =============================================================================

type
  CounterId    : 0..COUNTERS-1;
  DescriptorId : 0..DESCRIPTORS-1;
  EntryId      : 0..ENTRIES-1;
  Index        : 0..1;
  Slot         : enum { SEND, RECV };
  Value        : 0..MAX_VALUE;
  Generation   : 0..GENERATIONS-1;

  TriggerWord : record
    counter    : array [Slot] of CounterId;
    limit      : array [Slot] of Value;
    next_valid : boolean;
    next       : DescriptorId;
  end;

  EntryState : enum { FREE, ARMED, FIRED, WALKING };

  Entry : record
    state      : EntryState;
    descriptor : DescriptorId;
    next_valid : boolean;
    generation : Generation;
    reached    : array [Slot] of boolean;
    seen       : array [Slot] of boolean;
    no_put     : boolean;
    no_install : boolean;
  end;

  ProbeState : enum { NO_PROBE, WAITING, ISSUED };

  Probe : record
    state      : ProbeState;
    counter    : CounterId;
    generation : Generation;
  end;

  WordKind : enum { UPDATE, RESULT };

  BusWord : record
    kind       : WordKind;
    value      : Value;
    entry      : EntryId;
    slot       : Slot;
    generation : Generation;
  end;

  BusQueue : record
    count : 0..BUS_DEPTH;
    word  : array [0..BUS_DEPTH-1] of BusWord;
  end;

  Opcode : enum { WRITE_COUNTER, ARM, DISARM };

  Command : record
    valid  : boolean;
    opcode : Opcode;
    index  : Index;
  end;

-- =============================================================================
-- State
-- =============================================================================

-- Fields named seen, no_put, no_install, owed_puts and disarmed are checker
-- state that the block does not hold.
var
  trigger       : array [DescriptorId] of TriggerWord;
  counter       : array [CounterId] of Value;
  bus           : array [CounterId] of BusQueue;
  entry         : array [EntryId] of Entry;
  probe         : array [EntryId] of array [Slot] of Probe;
  command       : Command;
  commands_left : 0..COMMANDS;
  launch_count  : 0..LAUNCH_DEPTH;
  launch        : array [0..LAUNCH_DEPTH-1] of DescriptorId;
  owed_puts     : array [DescriptorId] of 0..LAUNCH_DEPTH;
  disarmed      : array [DescriptorId] of boolean;

-- =============================================================================
-- Helpers
-- =============================================================================

function counter_of(e : EntryId; s : Slot) : CounterId;
begin
  return trigger[entry[e].descriptor].counter[s];
end;

function limit_of(e : EntryId; s : Slot) : Value;
begin
  return trigger[entry[e].descriptor].limit[s];
end;

function successor_of(e : EntryId) : DescriptorId;
begin
  return trigger[entry[e].descriptor].next;
end;

function in_flight(c : CounterId; limit : Value) : boolean;
begin
  for i : 0..BUS_DEPTH-1 do
    if i < bus[c].count then
      if bus[c].word[i].kind = UPDATE & bus[c].word[i].value >= limit then
        return true;
      endif;
    endif;
  end;
  return false;
end;

function quiet() : boolean;
begin
  if command.valid | launch_count > 0 then
    return false;
  endif;
  for c : CounterId do
    if bus[c].count > 0 then
      return false;
    endif;
  end;
  for e : EntryId do
    if entry[e].state = FIRED | entry[e].state = WALKING then
      return false;
    endif;
    for s : Slot do
      if probe[e][s].state != NO_PROBE then
        return false;
      endif;
    end;
  end;
  return true;
end;

procedure push(c : CounterId; w : BusWord);
begin
  assert bus[c].count < BUS_DEPTH "bank queue overflow";
  bus[c].word[bus[c].count] := w;
  bus[c].count := bus[c].count + 1;
end;

procedure pop(c : CounterId);
begin
  for i : 0..BUS_DEPTH-2 do
    if i + 1 < bus[c].count then
      bus[c].word[i] := bus[c].word[i + 1];
    endif;
  end;
  bus[c].count := bus[c].count - 1;
  undefine bus[c].word[bus[c].count];
end;

procedure clear_probe(e : EntryId; s : Slot);
begin
  undefine probe[e][s];
  probe[e][s].state := NO_PROBE;
end;

procedure clear_command();
begin
  undefine command;
  command.valid := false;
end;

-- =============================================================================
-- Bank, table and walker actions
-- =============================================================================

procedure commit(c : CounterId; v : Value);
var
  w : BusWord;
begin
  counter[c] := v;
  undefine w;
  w.kind := UPDATE;
  w.value := v;
  push(c, w);

  for e : EntryId do
    if entry[e].state = ARMED then
      for s : Slot do
        if counter_of(e, s) = c & v >= limit_of(e, s) then
          entry[e].seen[s] := true;
        endif;
      end;
    endif;
  end;
end;

procedure install(e : EntryId; d : DescriptorId);
var
  c : CounterId;
begin
  entry[e].state := ARMED;
  entry[e].descriptor := d;
  entry[e].next_valid := trigger[d].next_valid;
  entry[e].no_put := false;
  entry[e].no_install := false;
  if !PLAN_RULES then
    entry[e].generation := (entry[e].generation + 1) % GENERATIONS;
  endif;

  for s : Slot do
    c := trigger[d].counter[s];
    entry[e].reached[s] := false;
    entry[e].seen[s] := counter[c] >= trigger[d].limit[s]
                        | in_flight(c, trigger[d].limit[s]);
    probe[e][s].state := WAITING;
    probe[e][s].counter := c;
    if !PLAN_RULES then
      probe[e][s].generation := entry[e].generation;
    endif;
  end;
end;

procedure free(e : EntryId);
begin
  entry[e].state := FREE;
  undefine entry[e].descriptor;
  undefine entry[e].next_valid;
  undefine entry[e].reached;
  undefine entry[e].seen;
  undefine entry[e].no_put;
  undefine entry[e].no_install;

  if !PLAN_RULES then
    for s : Slot do
      if probe[e][s].state = WAITING then
        clear_probe(e, s);
      endif;
    end;
  endif;
end;

procedure check_fire(e : EntryId);
begin
  if entry[e].state = ARMED then
    if entry[e].reached[SEND] & entry[e].reached[RECV] then
      entry[e].state := FIRED;
      undefine entry[e].reached;
      undefine entry[e].seen;

      -- Waiting probes of a fired entry are cancelled, since no value can
      -- change its outcome.
      if !PLAN_RULES then
        for s : Slot do
          if probe[e][s].state = WAITING then
            clear_probe(e, s);
          endif;
        end;
      endif;
    endif;
  endif;
end;

procedure take_update(c : CounterId; v : Value);
begin
  for e : EntryId do
    if entry[e].state = ARMED then
      for s : Slot do
        if counter_of(e, s) = c & v >= limit_of(e, s) then
          entry[e].reached[s] := true;
        endif;
      end;
    endif;

    for s : Slot do
      if probe[e][s].state = WAITING then
        if probe[e][s].counter = c then
          clear_probe(e, s);
        endif;
      endif;
    end;

    check_fire(e);
  end;
end;

procedure take_result(w : BusWord);
var
  e        : EntryId;
  s        : Slot;
  consumed : boolean;
begin
  e := w.entry;
  s := w.slot;

  -- Probe without a tag
  if PLAN_RULES then
    clear_probe(e, s);
    if entry[e].state = ARMED then
      if w.value >= limit_of(e, s) then
        entry[e].reached[s] := true;
      endif;
      check_fire(e);
    endif;
    return;
  endif;

  -- Probe tagged with its install
  consumed := false;
  if probe[e][s].state = ISSUED then
    if probe[e][s].generation = w.generation then
      clear_probe(e, s);
      consumed := true;
    endif;
  endif;

  if entry[e].state = ARMED then
    if entry[e].generation = w.generation then
      if !consumed then
        error "probe result that its install did not issue";
      endif;
      if w.value >= limit_of(e, s) then
        entry[e].reached[s] := true;
      endif;
      check_fire(e);
    endif;
  endif;
end;

procedure disarm(d : DescriptorId);
begin
  -- What the disarm must stop
  for e : EntryId do
    switch entry[e].state
    case ARMED:
      if entry[e].descriptor = d then
        entry[e].no_put := true;
      endif;
    case FIRED:
      if entry[e].descriptor = d then
        entry[e].no_put := true;
      endif;
      if entry[e].next_valid then
        if successor_of(e) = d then
          entry[e].no_install := true;
        endif;
      endif;
    case WALKING:
      if successor_of(e) = d then
        entry[e].no_install := true;
      endif;
    else
    endswitch;
  end;

  -- Earlier rules: armed entries only
  if PLAN_RULES then
    for e : EntryId do
      if entry[e].state = ARMED then
        if entry[e].descriptor = d then
          free(e);
        endif;
      endif;
    end;
    return;
  endif;

  -- Current rules: armed, fired and walking entries, and links to it
  for e : EntryId do
    switch entry[e].state
    case ARMED:
      if entry[e].descriptor = d then
        free(e);
      elsif entry[e].next_valid then
        if successor_of(e) = d then
          entry[e].next_valid := false;
        endif;
      endif;
    case FIRED:
      if entry[e].descriptor = d then
        free(e);
      elsif entry[e].next_valid then
        if successor_of(e) = d then
          entry[e].next_valid := false;
        endif;
      endif;
    case WALKING:
      if entry[e].descriptor = d then
        free(e);
      elsif successor_of(e) = d then
        free(e);
      endif;
    else
    endswitch;
  end;
end;

-- =============================================================================
-- Start
-- =============================================================================

-- Both chains start at D0 (counter 0 and 1 at 1) and go on to D1, which
-- watches the same counters the other way round at 2, so that a probe result
-- taken by the wrong install compares the wrong counter.
ruleset loop : boolean do
  startstate "chain of two descriptors"
  begin
    trigger[0].counter[SEND] := 0;
    trigger[0].counter[RECV] := 1;
    trigger[0].limit[SEND]   := 1;
    trigger[0].limit[RECV]   := 1;
    trigger[0].next_valid    := true;
    trigger[0].next          := 1;

    trigger[1].counter[SEND] := 1;
    trigger[1].counter[RECV] := 0;
    trigger[1].limit[SEND]   := 2;
    trigger[1].limit[RECV]   := 2;
    trigger[1].next_valid    := loop;
    if loop then
      trigger[1].next := 0;
    else
      undefine trigger[1].next;
    endif;

    for c : CounterId do
      counter[c] := 0;
      undefine bus[c];
      bus[c].count := 0;
    end;

    for e : EntryId do
      undefine entry[e];
      entry[e].state := FREE;
      if !PLAN_RULES then
        entry[e].generation := 0;
      endif;
      for s : Slot do
        clear_probe(e, s);
      end;
    end;

    clear_command();
    commands_left := COMMANDS;
    launch_count := 0;
    undefine launch;
    for d : DescriptorId do
      owed_puts[d] := 0;
      disarmed[d] := false;
    end;
  end;
end;

-- =============================================================================
-- Event and command ports
-- =============================================================================

ruleset c : CounterId do
  rule "event adds one to a counter"
    counter[c] < MAX_VALUE & bus[c].count < BUS_DEPTH
  ==>
  begin
    commit(c, counter[c] + 1);
  end;
end;

ruleset opcode : Opcode; index : Index do
  rule "command is accepted"
    !command.valid & commands_left > 0
  ==>
  begin
    command.valid := true;
    command.opcode := opcode;
    command.index := index;
    commands_left := commands_left - 1;
  end;
end;

rule "counter write reaches its bank"
  command.valid & command.opcode = WRITE_COUNTER
  & bus[command.index].count < BUS_DEPTH
==>
begin
  commit(command.index, 0);
  clear_command();
end;

rule "walker takes an arm"
  command.valid & command.opcode = ARM
  & forall e : EntryId do entry[e].state != WALKING end
==>
var
  done : boolean;
begin
  done := false;
  for e : EntryId do
    if !done & entry[e].state = FREE then
      install(e, command.index);
      done := true;
    endif;
  end;
  -- A refused arm is dropped and the port goes on

  if LOOP_STOP_CHECK then
    for d : DescriptorId do
      disarmed[d] := false;
    end;
  endif;
  clear_command();
end;

rule "disarm takes effect"
  command.valid & command.opcode = DISARM
==>
begin
  disarm(command.index);
  if LOOP_STOP_CHECK then
    disarmed[command.index] := true;
  endif;
  clear_command();
end;

-- =============================================================================
-- Bank words, probes, picks and puts
-- =============================================================================

ruleset c : CounterId do
  rule "bank word reaches the table"
    bus[c].count > 0
  ==>
  var
    w : BusWord;
  begin
    w := bus[c].word[0];
    pop(c);
    if w.kind = UPDATE then
      take_update(c, w.value);
    else
      take_result(w);
    endif;
  end;
end;

ruleset e : EntryId; s : Slot do
  rule "walker issues a probe"
    probe[e][s].state = WAITING
  ==>
  var
    w : BusWord;
    c : CounterId;
  begin
    c := probe[e][s].counter;
    if bus[c].count < BUS_DEPTH then
      undefine w;
      w.kind := RESULT;
      w.value := counter[c];
      w.entry := e;
      w.slot := s;
      if !PLAN_RULES then
        w.generation := probe[e][s].generation;
      endif;
      push(c, w);
      probe[e][s].state := ISSUED;
      undefine probe[e][s].counter;
    endif;
  end;
end;

ruleset e : EntryId do
  rule "fire is picked"
    entry[e].state = FIRED & launch_count < LAUNCH_DEPTH
  ==>
  var
    d : DescriptorId;
  begin
    assert !entry[e].no_put "put of a descriptor disarmed before its pick";
    d := entry[e].descriptor;
    launch[launch_count] := d;
    launch_count := launch_count + 1;
    owed_puts[d] := owed_puts[d] + 1;
    if entry[e].next_valid then
      entry[e].state := WALKING;
    else
      free(e);
    endif;
  end;

  rule "walker installs the successor"
    entry[e].state = WALKING
  ==>
  begin
    assert !entry[e].no_install "install of a descriptor disarmed before it";
    if LOOP_STOP_CHECK then
      assert !(disarmed[0] & disarmed[1])
        "install after every descriptor of the loop was disarmed";
    endif;
    install(e, successor_of(e));
  end;
end;

rule "put leaves the launch port"
  launch_count > 0
==>
var
  d : DescriptorId;
begin
  d := launch[0];
  assert owed_puts[d] > 0 "put that no pick issued";
  owed_puts[d] := owed_puts[d] - 1;
  for i : 0..LAUNCH_DEPTH-1 do
    if i + 1 < launch_count then
      launch[i] := launch[i + 1];
    endif;
  end;
  launch_count := launch_count - 1;
  undefine launch[launch_count];
end;

-- Only a quiet block may have nothing to do, so that the deadlock check
-- catches every other state without a successor.
rule "block is quiet"
  quiet()
==>
begin
end;

-- =============================================================================
-- Properties
-- =============================================================================

invariant "a reached flag rests on a value seen since its install"
  forall e : EntryId do
    entry[e].state = ARMED ->
      forall s : Slot do
        entry[e].reached[s] -> entry[e].seen[s]
      end
  end;

invariant "a quiet table has missed no threshold"
  quiet() ->
    forall e : EntryId do
      entry[e].state = ARMED ->
        forall s : Slot do
          counter[counter_of(e, s)] >= limit_of(e, s) -> entry[e].reached[s]
        end
    end;

invariant "a quiet launch port owes no put"
  quiet() -> forall d : DescriptorId do owed_puts[d] = 0 end;
