-- =============================================================================
-- cycle.m    cycle model of one counter bank and one entry
-- =============================================================================

-- =============================================================================
-- Rules and sizes
-- =============================================================================

const
  PLAN_RULES         : false;
  LITERAL_HISTORY    : false;
  LATENCY_AS_WRITTEN : false;

  -- Each RELEASE switch puts back one older rule and leaves the others as
  -- they are now. RELEASE_1_0_HOLD holds the walker's reads of every
  -- trigger-word SRAM for a descriptor write. RELEASE_1_1_PUT_HOLD pauses
  -- every pick for a forced put-field write. RELEASE_1_2_ARM gives the walker
  -- one read a cycle, queued walks first, lets a forced ARM take it and queues
  -- every pick while the queue holds a walk. RELEASE_1_4_PICK lets a fire
  -- be picked at the edge at which its DISARM acts.
  -- HELD_LATENCY_AS_WRITTEN checks a walk held on its own SRAM against 8
  -- cycles plus the cycles it was held, from the window opened at its
  -- predecessor's fire.
  RELEASE_1_0_HOLD        : false;
  RELEASE_1_1_PUT_HOLD    : false;
  RELEASE_1_2_ARM         : false;
  RELEASE_1_4_PICK        : false;
  HELD_LATENCY_AS_WRITTEN : false;

  -- WALKER_CHECK takes descriptor writes to either trigger-word or put-field
  -- SRAM, picks of other entries and arms into other entries in place of
  -- counter writes. It cuts WRITE_WAIT to 1, because the walker seldom reads
  -- one SRAM in two cycles running, and a forced descriptor write or ARM
  -- would otherwise be out of reach.
  WALKER_CHECK            : false;

  -- PROBE_WAIT and WRITE_WAIT stand for the CONFIG fields (64 and 16 after
  -- reset), cut down so that a forced probe or write is reached in a few
  -- cycles. COMMANDS counts the commands after the head arm.
  MAX_VALUE      : 2;
  PROBE_WAIT     : 2;
  WRITE_WAIT     : WALKER_CHECK ? 1 : 2;
  COMMANDS       : 2;
  OTHER_PICKS    : 2;
  EVENT_TO_PUT   : 8;
  ARM_TO_INSTALL : 6;
  REACH_LIMIT    : PROBE_WAIT + 6;

-- =============================================================================
-- Types
-- =============================================================================

type
  CounterId    : 0..1;
  DescriptorId : 0..1;
  Index        : 0..1;
  Sram         : 0..1;
  Slot         : enum { SEND, RECV };
  Value        : 0..MAX_VALUE;
  Generation   : 0..1;
  Age          : 0..EVENT_TO_PUT;

  TriggerWord : record
    counter    : array [Slot] of CounterId;
    limit      : array [Slot] of Value;
    next_valid : boolean;
    next       : DescriptorId;
  end;

  TxInput      : enum { TX_IDLE, TX_COUNTER_0, TX_COUNTER_1, TX_OTHER_BANK };
  RxInput      : enum { RX_IDLE, RX_COUNTER_0, RX_COUNTER_1 };
  CommandInput : enum { NO_INPUT, WRITE_COUNTER_0, WRITE_COUNTER_1,
                        ARM_0, ARM_1, DISARM_0, DISARM_1,
                        WRITE_TRIGGER_0, WRITE_TRIGGER_1,
                        WRITE_LINK_0, WRITE_LINK_1,
                        WRITE_PUT_0, WRITE_PUT_1,
                        OTHER_PICK_0_0, OTHER_PICK_0_1,
                        OTHER_PICK_1_0, OTHER_PICK_1_1 };

  PortWord : record
    valid   : boolean;
    other   : boolean;
    counter : CounterId;
    waited  : boolean;
  end;

  OpKind : enum { EVENT, WRITE, PROBE };

  BankOp : record
    valid      : boolean;
    kind       : OpKind;
    counter    : CounterId;
    value      : Value;
    slot       : Slot;
    generation : Generation;
    prior      : Value;
    prompt     : boolean;
  end;

  BusWord : record
    valid   : boolean;
    counter : CounterId;
    value   : Value;
  end;

  Window : array [0..2] of BusWord;

  EntryState : enum { FREE, ARMED, FIRED, WALKING };

  Entry : record
    state      : EntryState;
    descriptor : DescriptorId;
    successor  : DescriptorId;
    walk_step  : 0..1;   -- 0 while the walk is queued
    held       : boolean;   -- conflict on its own SRAM at its pick
    next_valid : boolean;
    generation : Generation;
    reached    : array [Slot] of boolean;
    seen       : array [Slot] of boolean;
    clean      : boolean;
    no_put     : boolean;
    no_install : boolean;
  end;

  ProbeState : enum { NO_PROBE, WAITING, ISSUED };

  Probe : record
    state      : ProbeState;
    counter    : CounterId;
    generation : Generation;
    wait       : 0..PROBE_WAIT + 2;
  end;

  Opcode : enum { NO_COMMAND, WRITE_COUNTER, ARM, DISARM,
                  WRITE_TRIGGER, WRITE_LINK, WRITE_PUT };

  -- The index of a descriptor write is the SRAM of the descriptor it
  -- addresses, which lies outside the chain. A pick of another entry reads
  -- the put-field SRAM of its own descriptor (first digit) and the
  -- trigger-word SRAM of its successor (second digit).
  Command : record
    opcode     : Opcode;
    index      : Index;
    wait       : 0..WRITE_WAIT;
    link_write : boolean;
    seen       : array [Slot] of boolean;
    clean      : boolean;
  end;

-- =============================================================================
-- State
-- =============================================================================

-- The fields value_of, s1_expect, prior, prompt, seen, clean, due, no_put,
-- no_install, the ages and the waits are checker state that the block does
-- not hold.
var
  trigger       : array [DescriptorId] of TriggerWord;
  tx_port       : PortWord;
  rx_port       : PortWord;
  rx_won_last   : boolean;
  command       : Command;
  commands_left : 0..COMMANDS;

  s1            : BankOp;
  s1_read       : Value;
  s1_expect     : Value;
  s2            : BankOp;
  wb            : BankOp;

  -- The operation that left wb at this edge, kept within the edge for the
  -- checker's history window
  retired       : BankOp;
  sram          : array [CounterId] of Value;
  history       : array [1..2] of BusWord;

  entry         : Entry;
  probe         : array [Slot] of Probe;

  -- Walks of other entries, known only by the SRAM of their successor
  other_queued  : boolean;
  other_sram    : Sram;
  other_picks   : 0..OTHER_PICKS;
  other_first   : boolean;

  value_of      : array [CounterId] of Value;
  due           : array [Slot] of 0..REACH_LIMIT;
  current_age   : Age;
  next_age      : Age;
  arm_age       : 0..ARM_TO_INSTALL;

-- =============================================================================
-- Helpers
-- =============================================================================

function word_counter(d : DescriptorId; s : Slot) : CounterId;
begin
  return trigger[d].counter[s];
end;

function word_limit(d : DescriptorId; s : Slot) : Value;
begin
  return trigger[d].limit[s];
end;

function tx_counter(input : TxInput) : CounterId;
begin
  return input = TX_COUNTER_1 ? 1 : 0;
end;

function rx_counter(input : RxInput) : CounterId;
begin
  return input = RX_COUNTER_1 ? 1 : 0;
end;

function command_opcode(input : CommandInput) : Opcode;
begin
  switch input
  case WRITE_COUNTER_0, WRITE_COUNTER_1:
    return WRITE_COUNTER;
  case ARM_0, ARM_1:
    return ARM;
  case DISARM_0, DISARM_1:
    return DISARM;
  case WRITE_TRIGGER_0, WRITE_TRIGGER_1:
    return WRITE_TRIGGER;
  case WRITE_LINK_0, WRITE_LINK_1:
    return WRITE_LINK;
  case WRITE_PUT_0, WRITE_PUT_1:
    return WRITE_PUT;
  else
    return NO_COMMAND;
  endswitch;
end;

function command_index(input : CommandInput) : Index;
begin
  switch input
  case WRITE_COUNTER_1, ARM_1, DISARM_1, WRITE_TRIGGER_1, WRITE_LINK_1, WRITE_PUT_1:
    return 1;
  else
    return 0;
  endswitch;
end;

function write_forced() : boolean;
begin
  return !PLAN_RULES & command.opcode = WRITE_COUNTER & command.wait = WRITE_WAIT;
end;

function descriptor_write() : boolean;
begin
  return command.opcode = WRITE_TRIGGER | command.opcode = WRITE_LINK;
end;

-- A descriptor write holds the walker in the cycles in which it must have
-- its SRAM: a forced write or link read, and every link write.
function command_holds() : boolean;
begin
  if !descriptor_write() then
    return false;
  elsif command.opcode = WRITE_LINK & command.link_write then
    return true;
  else
    return command.wait = WRITE_WAIT;
  endif;
end;

-- The walker takes an ARM for this entry only while the entry is free. In
-- the walker check an ARM that finds it taken goes to another entry.
function arm_waiting() : boolean;
begin
  return command.opcode = ARM & (WALKER_CHECK | entry.state = FREE);
end;

function arm_forced() : boolean;
begin
  return arm_waiting() & command.wait = WRITE_WAIT;
end;

-- A forced ARM holds the direct read of its own SRAM. With RELEASE_1_2_ARM
-- it takes the walker instead, which the read choice handles.
function held(k : Sram) : boolean;
begin
  return (command_holds() & (RELEASE_1_0_HOLD | command.index = k))
       | (arm_forced() & command.index = k);
end;

-- True conflict: a command holds the SRAM itself
function conflict(k : Sram) : boolean;
begin
  return (command_holds() | arm_forced()) & command.index = k;
end;

-- The picker masks the fire of an entry whose descriptor the DISARM in the
-- command register frees at the next edge.
function pick_cancelled() : boolean;
begin
  return !RELEASE_1_4_PICK & command.opcode = DISARM
       & entry.state = FIRED & entry.descriptor = command.index;
end;

function put_forced() : boolean;
begin
  return command.opcode = WRITE_PUT & command.wait = WRITE_WAIT;
end;

-- A forced put-field write pauses the picks of its own put-field SRAM, or
-- every pick with the release 1.1 rule.
function put_held(k : Sram) : boolean;
begin
  return put_forced() & (RELEASE_1_1_PUT_HOLD | command.index = k);
end;

function put_conflict(k : Sram) : boolean;
begin
  return put_forced() & command.index = k;
end;

-- A queued walk of SRAM k that is not read may wait only for a command on k,
-- a forced ARM or a walk ahead of it in the round-robin order.
procedure check_queued_wait(k : Sram; behind : boolean);
begin
  if !conflict(k) & !arm_forced() & !behind then
    if held(k) then
      error "walk delayed by a hold on another SRAM";
    else
      error "queued walk not read with its SRAM free";
    endif;
  endif;
end;

-- A pick of another entry stands in the command input, so it never comes
-- with a command's transfer at one edge.
function other_pick(input : CommandInput) : boolean;
begin
  switch input
  case OTHER_PICK_0_0, OTHER_PICK_0_1, OTHER_PICK_1_0, OTHER_PICK_1_1:
    return true;
  else
    return false;
  endswitch;
end;

function pick_sram(input : CommandInput) : Sram;
begin
  return (input = OTHER_PICK_0_1 | input = OTHER_PICK_1_1) ? 1 : 0;
end;

function pick_put_sram(input : CommandInput) : Sram;
begin
  return (input = OTHER_PICK_1_0 | input = OTHER_PICK_1_1) ? 1 : 0;
end;

function pending_increments(c : CounterId) : 0..2;
var
  n : 0..2;
begin
  n := 0;
  if tx_port.valid & !tx_port.other then
    if tx_port.counter = c then
      n := n + 1;
    endif;
  endif;
  if rx_port.valid then
    if rx_port.counter = c then
      n := n + 1;
    endif;
  endif;
  return n;
end;

procedure clear_probe(s : Slot);
begin
  undefine probe[s];
  probe[s].state := NO_PROBE;
end;

procedure clear_command();
begin
  undefine command;
  command.opcode := NO_COMMAND;
end;

procedure clear_port(var port : PortWord);
begin
  undefine port;
  port.valid := false;
end;

procedure clear_op(var op : BankOp);
begin
  undefine op;
  op.valid := false;
end;

procedure cancel_waiting_probes();
begin
  if !PLAN_RULES then
    for s : Slot do
      if probe[s].state = WAITING then
        clear_probe(s);
      endif;
    end;
  endif;
end;

procedure free_entry();
begin
  entry.state := FREE;
  undefine entry.descriptor;
  undefine entry.successor;
  undefine entry.walk_step;
  undefine entry.held;
  undefine entry.next_valid;
  undefine entry.reached;
  undefine entry.seen;
  undefine entry.clean;
  undefine entry.no_put;
  undefine entry.no_install;
  undefine current_age;
  undefine next_age;
  undefine arm_age;
  cancel_waiting_probes();
end;

-- Value of counter c before the bus words of the previous edge, this edge
-- and the next, which the successor's history compare covers when it is
-- read at the next edge. The word of the previous edge has just left wb.
function window_start(c : CounterId) : Value;
begin
  if retired.valid then
    if retired.kind != PROBE & retired.counter = c then
      return retired.prior;
    endif;
  endif;
  if wb.valid then
    if wb.kind != PROBE & wb.counter = c then
      return wb.prior;
    endif;
  endif;
  if s2.valid then
    if s2.kind != PROBE & s2.counter = c then
      return s2.prior;
    endif;
  endif;
  if s1.valid then
    if s1.kind != PROBE & s1.counter = c then
      return s1.prior;
    endif;
  endif;
  return value_of[c];
end;

-- Value of counter c after the last bus word of that history
function window_end(c : CounterId) : Value;
begin
  if s1.valid then
    if s1.kind != PROBE & s1.counter = c then
      return s1.prior;
    endif;
  endif;
  return value_of[c];
end;

function meets(d : DescriptorId; value : array [CounterId] of Value) : boolean;
begin
  return value[word_counter(d, SEND)] >= word_limit(d, SEND)
       & value[word_counter(d, RECV)] >= word_limit(d, RECV);
end;

-- Opens the checker's window for the install that follows a fire. The walk
-- is clean when neither threshold of the successor is met before the window
-- of its history compare, and an event in that window, or in s1 just after
-- it, that completes the successor starts the age of its put.
procedure open_window(d : DescriptorId);
var
  value : array [CounterId] of Value;
begin
  for s : Slot do
    entry.seen[s] := value_of[word_counter(d, s)] >= word_limit(d, s)
                   | window_end(word_counter(d, s)) >= word_limit(d, s);
  end;

  for c : CounterId do
    value[c] := window_start(c);
  end;
  entry.clean := value[word_counter(d, SEND)] < word_limit(d, SEND)
               & value[word_counter(d, RECV)] < word_limit(d, RECV);
  if !entry.clean then
    return;
  endif;

  if retired.valid then
    if retired.kind != PROBE then
      value[retired.counter] := retired.value;
      if meets(d, value) then
        if retired.kind = EVENT & retired.prompt then
          next_age := 4;
        endif;
        return;
      endif;
    endif;
  endif;
  if wb.valid then
    if wb.kind != PROBE then
      value[wb.counter] := wb.value;
      if meets(d, value) then
        if wb.kind = EVENT & wb.prompt then
          next_age := 3;
        endif;
        return;
      endif;
    endif;
  endif;
  if s2.valid then
    if s2.kind != PROBE then
      value[s2.counter] := s2.value;
      if meets(d, value) then
        if s2.kind = EVENT & s2.prompt then
          next_age := 2;
        endif;
        return;
      endif;
    endif;
  endif;
  if s1.valid then
    if s1.kind != PROBE then
      value[s1.counter] := s1_expect;
      if meets(d, value) & s1.kind = EVENT & s1.prompt then
        next_age := 1;
      endif;
    endif;
  endif;
end;

procedure fire();
begin
  entry.state := FIRED;
  undefine entry.reached;

  -- Waiting probes of a fired entry are cancelled, since no value can change
  -- its outcome.
  cancel_waiting_probes();

  if entry.next_valid then
    open_window(trigger[entry.descriptor].next);
  else
    undefine entry.seen;
    undefine entry.clean;
  endif;
end;

-- =============================================================================
-- Install
-- =============================================================================

-- Looks for counter c in the bus words of the three cycles before the
-- install, newest first. With LITERAL_HISTORY any of them counts. Otherwise
-- only the newest word of the counter is compared, because an older word can
-- precede a counter write.
function history_reaches(window : Window; c : CounterId; limit : Value) : boolean;
begin
  for h : 0..2 do
    if window[h].valid then
      if window[h].counter = c then
        if window[h].value >= limit then
          return true;
        elsif !LITERAL_HISTORY then
          return false;
        endif;
      endif;
    endif;
  end;
  return false;
end;

procedure install(d : DescriptorId; window : Window);
begin
  assert !entry.no_install "install of a descriptor disarmed before it";
  undefine arm_age;

  entry.state := ARMED;
  entry.descriptor := d;
  undefine entry.successor;
  undefine entry.walk_step;
  undefine entry.held;
  entry.next_valid := trigger[d].next_valid;
  entry.no_put := false;
  if !PLAN_RULES then
    entry.generation := (entry.generation + 1) % 2;
  endif;

  for s : Slot do
    if PLAN_RULES then
      entry.reached[s] := false;
    else
      entry.reached[s] := history_reaches(window, word_counter(d, s), word_limit(d, s));
    endif;

    if entry.reached[s] then
      clear_probe(s);
    else
      probe[s].state := WAITING;
      probe[s].counter := word_counter(d, s);
      probe[s].wait := 0;
      if !PLAN_RULES then
        probe[s].generation := entry.generation;
      else
        undefine probe[s].generation;
      endif;
    endif;
  end;

  if isundefined(next_age) then
    undefine current_age;
  else
    current_age := next_age;
    undefine next_age;
  endif;

  if entry.reached[SEND] & entry.reached[RECV] then
    fire();
  endif;
end;

-- =============================================================================
-- Disarm
-- =============================================================================

procedure disarm(d : DescriptorId);
begin
  -- What the disarm must stop
  switch entry.state
  case ARMED:
    if entry.descriptor = d then
      entry.no_put := true;
    endif;
  case FIRED:
    if entry.descriptor = d then
      entry.no_put := true;
    endif;
    if entry.next_valid then
      if trigger[entry.descriptor].next = d then
        entry.no_install := true;
      endif;
    endif;
  case WALKING:
    if entry.successor = d then
      entry.no_install := true;
    endif;
  else
  endswitch;

  -- Earlier rules: armed entries only
  if PLAN_RULES then
    if entry.state = ARMED then
      if entry.descriptor = d then
        free_entry();
      endif;
    endif;
    return;
  endif;

  -- Current rules; an entry taken by an arm counts as walking
  switch entry.state
  case ARMED:
    if entry.descriptor = d then
      free_entry();
    endif;
  case FIRED:
    if entry.descriptor = d then
      free_entry();
    elsif entry.next_valid then
      if trigger[entry.descriptor].next = d then
        entry.next_valid := false;
        undefine entry.seen;
        undefine entry.clean;
        undefine next_age;
      endif;
    endif;
  case WALKING:
    if entry.successor = d then
      free_entry();
    endif;
  else
  endswitch;
end;

-- =============================================================================
-- Checker windows and ages
-- =============================================================================

-- Records a new value of counter c in every open window.
procedure note_value(c : CounterId; v : Value);
var
  d : DescriptorId;
begin
  if entry.state = ARMED then
    for s : Slot do
      if word_counter(entry.descriptor, s) = c & v >= word_limit(entry.descriptor, s) then
        entry.seen[s] := true;
      endif;
    end;
  elsif entry.state = WALKING | (entry.state = FIRED & entry.next_valid) then
    if entry.state = WALKING then
      d := entry.successor;
    else
      d := trigger[entry.descriptor].next;
    endif;
    for s : Slot do
      if word_counter(d, s) = c & v >= word_limit(d, s) then
        entry.seen[s] := true;
      endif;
    end;
  endif;

  if command.opcode = ARM then
    for s : Slot do
      if word_counter(command.index, s) = c & v >= word_limit(command.index, s) then
        command.seen[s] := true;
      endif;
    end;
  endif;
end;

function reached_with(d : DescriptorId; c : CounterId; v : Value; own : boolean) : boolean;
var
  count : Value;
begin
  for s : Slot do
    if word_counter(d, s) = c then
      count := v;
    else
      count := value_of[word_counter(d, s)];
    endif;
    if count < word_limit(d, s) then
      if !own then
        return false;
      elsif !entry.reached[s] then
        return false;
      endif;
    endif;
  end;
  return true;
end;

function met_now(d : DescriptorId; own : boolean) : boolean;
begin
  for s : Slot do
    if value_of[word_counter(d, s)] < word_limit(d, s) then
      if !own then
        return false;
      elsif !entry.reached[s] then
        return false;
      endif;
    endif;
  end;
  return true;
end;

-- Starts the age of the put that an event completes. The bound is checked
-- only for an install whose window opened with neither threshold met, so
-- that it needs no probe, unless LATENCY_AS_WRITTEN is set.
procedure start_age(c : CounterId; before : Value);
var
  d : DescriptorId;
begin
  if entry.state = ARMED then
    d := entry.descriptor;
    if (entry.clean | LATENCY_AS_WRITTEN)
       & !reached_with(d, c, before, true) & reached_with(d, c, value_of[c], true)
       & isundefined(current_age) then
      current_age := 1;
    endif;
    if LATENCY_AS_WRITTEN & entry.next_valid then
      d := trigger[entry.descriptor].next;
      if !reached_with(d, c, before, false) & reached_with(d, c, value_of[c], false)
         & isundefined(next_age) then
        next_age := 1;
      endif;
    endif;
  elsif (entry.state = FIRED & entry.next_valid) | entry.state = WALKING then
    if entry.state = WALKING then
      d := entry.successor;
    else
      d := trigger[entry.descriptor].next;
    endif;
    if (entry.clean | LATENCY_AS_WRITTEN)
       & !reached_with(d, c, before, false) & reached_with(d, c, value_of[c], false)
       & isundefined(next_age) then
      next_age := 1;
    endif;
  endif;
end;

-- A counter write can undo what an event completed, and the put is then no
-- longer owed.
procedure drop_ages();
var
  d : DescriptorId;
begin
  if !isundefined(current_age) then
    if entry.state = ARMED then
      d := entry.descriptor;
      if !met_now(d, true) then
        undefine current_age;
      endif;
    endif;
  endif;
  if !isundefined(next_age) then
    if entry.state = WALKING then
      d := entry.successor;
    else
      d := trigger[entry.descriptor].next;
    endif;
    if !met_now(d, false) then
      undefine next_age;
    endif;
  endif;
end;

procedure advance_age(var age : Age);
begin
  if !isundefined(age) then
    assert age < EVENT_TO_PUT - 1 "put later than the event-to-put bound";
    age := age + 1;
  endif;
end;

-- =============================================================================
-- Clock edge
-- =============================================================================

procedure edge(tx_input : TxInput; rx_input : RxInput; input : CommandInput);
var
  bus           : BusWord;
  hit           : array [Slot] of boolean;
  was           : EntryState;
  consumed      : boolean;
  s             : Slot;
  base          : Value;
  sum           : 0..MAX_VALUE + 1;
  winner        : BankOp;
  winner_waited : boolean;
  before        : Value;
  tx_moves      : boolean;
  rx_moves      : boolean;
  tx_wants      : boolean;
  rx_wants      : boolean;
  forced        : boolean;
  issued        : boolean;
  issued_slot   : Slot;
  c             : CounterId;
  read          : Value;
  opcode        : Opcode;
  index         : Index;
  window        : Window;
  pick_wanted   : boolean;
  queue_wanted  : boolean;
  own_sram      : Sram;
  any_pending   : boolean;
  head_other    : boolean;
  head_sram     : Sram;
  picked_sram   : Sram;
  pick_request  : boolean;
  pending_read  : boolean;
  direct_read   : boolean;
  arm_read      : boolean;
  used          : array [Sram] of boolean;
  own_read      : boolean;
  own_held      : boolean;
  pick_yields   : boolean;
  own_pick      : boolean;
  pick_paused   : boolean;
  put_read      : boolean;
begin
  -- Ages of earlier events
  advance_age(current_age);
  advance_age(next_age);
  if !isundefined(arm_age) then
    assert arm_age < ARM_TO_INSTALL "arm installed later than its bound";
    arm_age := arm_age + 1;
  endif;

  -- Bus word of this cycle
  undefine bus;
  bus.valid := false;
  if wb.valid then
    if wb.kind != PROBE then
      bus.valid := true;
      bus.counter := wb.counter;
      bus.value := wb.value;
    endif;
  endif;

  -- Pick and put-field reads. The put-field SRAM of a descriptor is its
  -- trigger-word SRAM, so D0 is in SRAM 0 and D1 in SRAM 1.
  own_pick := false;
  pick_paused := false;
  if entry.state = FIRED then
    pick_paused := put_held(entry.descriptor);
    own_pick := !pick_paused & !pick_cancelled();
  endif;
  cover "pick cancelled by a disarm that acts at its edge"
    pick_cancelled();
  cover "pick of another entry in the cycle of a cancelled pick"
    !WALKER_CHECK | (pick_cancelled() & other_pick(input));
  put_read := false;
  if command.opcode = WRITE_PUT then
    if own_pick then
      put_read := entry.descriptor = command.index;
    endif;
    if other_pick(input) then
      put_read := put_read | pick_put_sram(input) = command.index;
    endif;
  endif;

  -- A pick waits only for a forced put-field write to its own SRAM.
  if pick_paused then
    assert put_conflict(entry.descriptor)
      "pick delayed by a forced put-field write to another SRAM";
  endif;

  -- Walk requests, taken before the disarm acts as in the block
  pick_wanted := false;
  queue_wanted := false;
  if own_pick then
    if entry.next_valid then
      pick_wanted := true;
      own_sram := trigger[entry.descriptor].next;
    endif;
  elsif entry.state = WALKING then
    if entry.walk_step = 0 then
      queue_wanted := true;
      own_sram := entry.successor;
    endif;
  endif;

  -- Walker reads
  any_pending := queue_wanted | other_queued;
  head_other := other_queued & (!queue_wanted | other_first);
  if head_other then
    head_sram := other_sram;
  elsif queue_wanted then
    head_sram := own_sram;
  endif;
  pick_request := pick_wanted | other_pick(input);
  if pick_wanted then
    picked_sram := own_sram;
  elsif other_pick(input) then
    picked_sram := pick_sram(input);
  endif;
  for k : Sram do
    used[k] := false;
  end;
  direct_read := false;
  pending_read := false;
  arm_read := false;

  -- Release 1.2: one read a cycle, a forced arm first, then the queue head,
  -- then the pick, then an arm. A held queue head stays next, and the pick
  -- of its cycle joins the queue behind it.
  if RELEASE_1_2_ARM then
    if arm_forced() then
      arm_read := true;
    elsif any_pending then
      pending_read := !held(head_sram);
    elsif pick_request then
      direct_read := !held(picked_sram);
    else
      arm_read := arm_waiting();
    endif;
    if direct_read then
      used[picked_sram] := true;
    endif;

  -- Release 1.4: the queue read takes a forced arm, else the queue head,
  -- which has its SRAM ahead of the direct read. An arm that is not forced
  -- waits for an empty queue and yields its SRAM to the direct read.
  else
    if arm_forced() then
      arm_read := true;
    elsif any_pending then
      pending_read := !held(head_sram);
    endif;
    if pick_request then
      direct_read := !held(picked_sram) & !(pending_read & head_sram = picked_sram);
      used[picked_sram] := direct_read;
    endif;
    if arm_waiting() & !arm_forced() & !any_pending then
      arm_read := !used[command.index];
    endif;
  endif;

  if pending_read then
    assert !used[head_sram] "two walker reads of one SRAM";
    used[head_sram] := true;
  elsif arm_read then
    assert !used[command.index] "two walker reads of one SRAM";
    used[command.index] := true;
  endif;
  pick_yields := false;
  if pick_request & pending_read then
    pick_yields := head_sram = picked_sram;
  endif;
  own_read := (queue_wanted & pending_read & !head_other) | (pick_wanted & direct_read);
  own_held := pick_wanted & (conflict(own_sram) | pick_yields);

  -- A walk is read in its pick cycle unless a command holds its SRAM or the
  -- queue read takes it.
  if pick_request & !direct_read & !pick_yields then
    if !conflict(picked_sram) then
      if held(picked_sram) then
        error "walk delayed by a hold on another SRAM";
      elsif arm_forced() then
        error "walk delayed by a forced arm of another SRAM";
      else
        error "walk queued behind a delayed walk";
      endif;
    endif;
  endif;

  -- Queued walks
  if queue_wanted & !own_read then
    check_queued_wait(own_sram, head_other);
  endif;
  if other_queued & !(pending_read & head_other) then
    check_queued_wait(other_sram, !head_other);
  endif;

  -- As written, a walk held on its own SRAM with the walker otherwise idle
  -- may take one cycle more for each held cycle.
  if HELD_LATENCY_AS_WRITTEN & (pick_wanted | queue_wanted) & !own_read then
    if !isundefined(next_age) then
      if conflict(own_sram) & !other_queued & !other_pick(input) then
        next_age := next_age - 1;
      else
        undefine next_age;
      endif;
    endif;
  endif;

  -- Cases that the walker check must reach
  cover "pick read past a queue head held on its own SRAM"
    !WALKER_CHECK | (pick_wanted & own_read & other_queued & conflict(other_sram));
  cover "pick while the queue holds a walk"
    !WALKER_CHECK | (pick_wanted & other_queued);
  cover "walk read while a command holds the other SRAM"
    !WALKER_CHECK | (own_read & command_holds() & !conflict(own_sram));
  cover "walk held on its own SRAM"
    !WALKER_CHECK | ((pick_wanted | queue_wanted) & !own_read & conflict(own_sram));
  cover "pick beside a forced arm of the other SRAM"
    !WALKER_CHECK | (pick_wanted & arm_forced() & own_sram != command.index);
  cover "walk held by a forced arm of its own SRAM"
    !WALKER_CHECK | (pick_request & arm_forced() & picked_sram = command.index);
  cover "queued walk read beside a direct read"
    !WALKER_CHECK | (pending_read & direct_read);
  cover "pick yields its SRAM to a queued walk"
    !WALKER_CHECK | (pick_wanted & pick_yields);
  cover "arm read beside a direct read"
    !WALKER_CHECK | (arm_read & direct_read);
  cover "pick held on its own put-field SRAM"
    !WALKER_CHECK | pick_paused;
  cover "pick while a forced put-field write takes the other SRAM"
    !WALKER_CHECK | (own_pick & put_forced());
  cover "pick of another entry while a forced put-field write takes the other SRAM"
    !WALKER_CHECK | (other_pick(input) & put_forced());

  -- Queue of other walks
  if pending_read then
    other_first := !head_other;
  endif;
  if pending_read & head_other then
    other_queued := false;
    undefine other_sram;
  endif;
  if other_pick(input) then
    other_picks := other_picks - 1;
    if !direct_read then
      other_queued := true;
      other_sram := pick_sram(input);
    endif;
  endif;

  -- Disarm, on the state before this edge
  if command.opcode = DISARM then
    if own_pick & entry.descriptor = command.index then
      error "pick of a descriptor whose disarm acts at its edge";
    endif;
    disarm(command.index);
    clear_command();
  endif;
  was := entry.state;

  -- Table compare
  for t : Slot do
    hit[t] := false;
    if entry.state = ARMED & bus.valid then
      if bus.counter = word_counter(entry.descriptor, t)
         & bus.value >= word_limit(entry.descriptor, t) then
        hit[t] := true;
      endif;
    endif;
  end;

  -- Probe return
  if wb.valid then
    if wb.kind = PROBE then
      s := wb.slot;
      if PLAN_RULES then
        clear_probe(s);
        if entry.state = ARMED then
          if wb.value >= word_limit(entry.descriptor, s) then
            hit[s] := true;
          endif;
        endif;
      else
        consumed := false;
        if probe[s].state = ISSUED then
          if probe[s].generation = wb.generation then
            clear_probe(s);
            consumed := true;
          endif;
        endif;
        if entry.state = ARMED then
          if entry.generation = wb.generation then
            if !consumed then
              error "probe result that its install did not issue";
            endif;
            if wb.value >= word_limit(entry.descriptor, s) then
              hit[s] := true;
            endif;
          endif;
        endif;
      endif;
    endif;
  endif;

  -- Bank arbitration
  tx_wants := tx_port.valid & !tx_port.other;
  rx_wants := rx_port.valid;
  forced := write_forced();
  tx_moves := tx_port.valid & tx_port.other & !forced;
  rx_moves := false;
  issued := false;
  undefine winner;
  winner.valid := false;
  winner_waited := false;

  -- A forced write goes ahead of a forced probe, and forced probes go one a
  -- cycle, oldest first and the send probe on equal ages. Both probes of the
  -- one entry come from one install, so their waits are equal.
  if forced then
    winner.valid := true;
    winner.kind := WRITE;
    winner.counter := command.index;
  else
    for t : Slot do
      if probe[t].state = WAITING then
        if probe[t].wait >= PROBE_WAIT then
          if !issued then
            issued := true;
            issued_slot := t;
          elsif probe[t].wait > probe[issued_slot].wait then
            issued_slot := t;
          endif;
        endif;
      endif;
    end;

    if !issued & (tx_wants | rx_wants) then
      if tx_wants & (!rx_wants | rx_won_last) then
        tx_moves := true;
        winner_waited := tx_port.waited;
        c := tx_port.counter;
        if rx_wants then
          rx_won_last := false;
        endif;
      else
        rx_moves := true;
        winner_waited := rx_port.waited;
        c := rx_port.counter;
        if tx_wants then
          rx_won_last := true;
        endif;
      endif;
      winner.valid := true;
      winner.kind := EVENT;
      winner.counter := c;
    -- The write borrows the transmit port's bus slot, so it waits while the
    -- transmit port holds an event for any bank.
    elsif !issued & command.opcode = WRITE_COUNTER & !tx_port.valid then
      winner.valid := true;
      winner.kind := WRITE;
      winner.counter := command.index;
    -- A probe is offered the cycle after its install at the earliest. A
    -- counter write that waits for the transmit slot leaves the bank idle,
    -- so a probe can take it.
    elsif !issued then
      for t : Slot do
        if !issued & probe[t].state = WAITING then
          if probe[t].wait >= 1 then
            issued := true;
            issued_slot := t;
          endif;
        endif;
      end;
      cover "probe while a counter write waits for the transmit slot"
        WALKER_CHECK | (issued & command.opcode = WRITE_COUNTER);
    endif;

    if issued then
      winner.valid := true;
      winner.kind := PROBE;
      winner.counter := probe[issued_slot].counter;
      winner.slot := issued_slot;
      if !PLAN_RULES then
        winner.generation := probe[issued_slot].generation;
      endif;
    endif;
  endif;

  -- Probe records after arbitration. The bus word loaded at the edge that
  -- starts a probe's issue cycle does not drop it, because the entry clears
  -- its owed probe one edge later.
  for t : Slot do
    if probe[t].state = WAITING then
      if issued & t = issued_slot then
        cover "probe issued in the cycle of its counter's bus word"
          bus.valid & probe[t].counter = bus.counter;
        probe[t].state := ISSUED;
        undefine probe[t].counter;
        undefine probe[t].wait;
      elsif bus.valid & probe[t].counter = bus.counter then
        clear_probe(t);
      else
        assert probe[t].wait < PROBE_WAIT + 2 "probe held past its bound";
        probe[t].wait := probe[t].wait + 1;
      endif;
    endif;
  end;

  -- Accumulate, with bypass from the two operations ahead
  if s1.valid then
    if s1.kind = WRITE then
      sum := 0;
    else
      base := s1_read;
      if wb.valid then
        if wb.counter = s1.counter then
          base := wb.value;
        endif;
      endif;
      if s2.valid then
        if s2.counter = s1.counter then
          base := s2.value;
        endif;
      endif;
      sum := base + s1.value;
    endif;
    assert sum = s1_expect "counter differs from the sum of its increments since its last write";
  endif;

  -- Read for the new operation, which misses this edge's write
  if winner.valid then
    c := winner.counter;
    read := sram[c];
  endif;

  -- Write-back and pipeline shift
  window[0] := bus;
  window[1] := history[1];
  window[2] := history[2];
  history[2] := history[1];
  history[1] := bus;
  retired := wb;
  wb := s2;
  if s2.valid then
    if s2.kind != PROBE then
      sram[s2.counter] := s2.value;
    endif;
  endif;
  s2 := s1;
  if s1.valid then
    s2.value := sum;
  endif;

  -- New operation
  if winner.valid then
    before := value_of[c];
    if winner.kind = EVENT then
      winner.value := 1;
      value_of[c] := value_of[c] + 1;
      note_value(c, value_of[c]);
    elsif winner.kind = WRITE then
      winner.value := 0;
      value_of[c] := 0;
      note_value(c, 0);
    else
      winner.value := 0;
    endif;
    winner.prior := before;
    winner.prompt := winner.kind = EVENT & !winner_waited;
    s1 := winner;
    s1_read := read;
    s1_expect := value_of[c];
  else
    clear_op(s1);
    undefine s1_read;
    undefine s1_expect;
  endif;

  -- Event ports
  if tx_wants & !tx_moves then
    tx_port.waited := true;
  endif;
  if rx_wants & !rx_moves then
    rx_port.waited := true;
  endif;
  if tx_moves then
    clear_port(tx_port);
  endif;
  if rx_moves then
    clear_port(rx_port);
  endif;
  if tx_input != TX_IDLE then
    tx_port.valid := true;
    tx_port.other := tx_input = TX_OTHER_BANK;
    if tx_input != TX_OTHER_BANK then
      tx_port.counter := tx_counter(tx_input);
    endif;
    tx_port.waited := false;
  endif;
  if rx_input != RX_IDLE then
    rx_port.valid := true;
    rx_port.other := false;
    rx_port.counter := rx_counter(rx_input);
    rx_port.waited := false;
  endif;

  -- Counter write handed to its bank, or held
  if command.opcode = WRITE_COUNTER then
    if winner.valid & winner.kind = WRITE then
      clear_command();
    else
      assert command.wait < WRITE_WAIT "counter write held past its bound";
      command.wait := command.wait + 1;
    endif;
  endif;

  -- Descriptor write granted its SRAM, or held
  if descriptor_write() then
    assert !(used[command.index] & command_holds()) "walker read of an SRAM that a command holds";
    if !used[command.index] then
      if command.opcode = WRITE_LINK & !command.link_write then
        command.link_write := true;
      else
        clear_command();
      endif;
    else
      assert command.wait < WRITE_WAIT "descriptor write held past its bound";
      command.wait := command.wait + 1;
    endif;
  endif;

  -- Put-field write granted its SRAM, or held
  if command.opcode = WRITE_PUT then
    assert !(put_read & put_forced()) "put-field read of an SRAM that a forced write takes";
    if !put_read then
      clear_command();
    else
      assert command.wait < WRITE_WAIT "put-field write held past its bound";
      command.wait := command.wait + 1;
    endif;
  endif;

  -- Fire, pick, walk and install
  switch was
  case ARMED:
    for t : Slot do
      entry.reached[t] := entry.reached[t] | hit[t];
    end;
    if entry.reached[SEND] & entry.reached[RECV] then
      fire();
    endif;
  case FIRED:
    -- A paused pick takes its put out of the event-to-put bound.
    undefine current_age;
    if !pick_paused then
      assert !entry.no_put "put of a descriptor disarmed before its pick";
      if entry.next_valid then
        entry.state := WALKING;
        entry.successor := trigger[entry.descriptor].next;
        if own_read then
          entry.walk_step := 1;
        else
          entry.walk_step := 0;
          entry.held := own_held;
        endif;
        undefine entry.no_put;
      else
        free_entry();
      endif;
    endif;
  case WALKING:
    if entry.walk_step = 0 then
      if own_read then
        entry.walk_step := 1;
        undefine entry.held;
      endif;
    else
      install(entry.successor, window);
    endif;
  case FREE:
    if command.opcode = ARM & arm_read then
      entry.state := WALKING;
      entry.successor := command.index;
      entry.walk_step := 1;
      entry.seen := command.seen;
      entry.clean := command.clean;
      entry.no_install := false;
      clear_command();
    endif;
  endswitch;

  -- In the walker check an arm read while the entry is taken installs in
  -- another entry, whose install is not modelled. In the counter check it is
  -- refused at once.
  if command.opcode = ARM & arm_read then
    undefine arm_age;
    clear_command();
  endif;
  if !WALKER_CHECK & command.opcode = ARM & (was = ARMED | was = FIRED) then
    undefine arm_age;
    clear_command();
  endif;

  -- The arm's wait counts only the cycles in which the walker keeps it from
  -- a free entry.
  if command.opcode = ARM & (WALKER_CHECK | was = FREE) then
    if command.wait < WRITE_WAIT then
      command.wait := command.wait + 1;
    endif;
  endif;

  -- A held walk's install compares a later window of bus words, so the
  -- window is opened again for the next edge's read. A paused pick moves
  -- its walk's read in the same way. A walk queued without a conflict on its
  -- own SRAM keeps the window of its pick, so its put stays under the bound.
  if entry.state = WALKING & !HELD_LATENCY_AS_WRITTEN then
    if entry.walk_step = 0 then
      if entry.held then
        undefine next_age;
        open_window(entry.successor);
      endif;
    endif;
  elsif entry.state = FIRED & pick_paused then
    if entry.next_valid then
      undefine next_age;
      open_window(trigger[entry.descriptor].next);
    endif;
  endif;
  clear_op(retired);

  -- Age of the put that this edge's event completes
  if winner.valid & winner.kind = EVENT & !winner_waited then
    start_age(c, before);
  endif;
  drop_ages();

  -- Thresholds met but not yet reached
  for t : Slot do
    if entry.state = ARMED then
      if !entry.reached[t]
         & value_of[word_counter(entry.descriptor, t)] >= word_limit(entry.descriptor, t) then
        assert due[t] < REACH_LIMIT "threshold met but not reached within its bound";
        due[t] := due[t] + 1;
      else
        due[t] := 0;
      endif;
    else
      due[t] := 0;
    endif;
  end;

  -- New command
  if command_opcode(input) != NO_COMMAND then
    opcode := command_opcode(input);
    index := command_index(input);
    command.opcode := opcode;
    command.index := index;
    commands_left := commands_left - 1;
    if opcode = WRITE_COUNTER then
      command.wait := 0;
    elsif opcode = WRITE_TRIGGER | opcode = WRITE_LINK then
      command.wait := 0;
      command.link_write := false;
    elsif opcode = WRITE_PUT then
      command.wait := 0;
    elsif opcode = ARM then
      command.wait := 0;
      arm_age := 0;
      for t : Slot do
        command.seen[t] := value_of[word_counter(index, t)] >= word_limit(index, t);
      end;
      command.clean := !command.seen[SEND] & !command.seen[RECV];
    endif;
  endif;
end;

-- =============================================================================
-- Inputs
-- =============================================================================

function input_allowed(tx_input : TxInput; rx_input : RxInput;
                       input : CommandInput) : boolean;
var
  added : 0..2;
begin
  -- The walker check takes descriptor writes and other entries' picks in
  -- place of counter writes. Another entry is picked only in a cycle
  -- without this entry's pick.
  switch command_opcode(input)
  case NO_COMMAND:
    if other_pick(input) then
      if other_picks = 0 | other_queued then
        return false;
      endif;
      -- A held fire of another entry is picked in a later cycle.
      if put_held(pick_put_sram(input)) then
        return false;
      endif;
      if entry.state = FIRED & !put_held(entry.descriptor) & !pick_cancelled() then
        return false;
      endif;
    endif;
  case WRITE_COUNTER:
    if WALKER_CHECK then
      return false;
    endif;
  case WRITE_TRIGGER, WRITE_LINK, WRITE_PUT:
    if !WALKER_CHECK then
      return false;
    endif;
  else
  endswitch;
  if command_opcode(input) != NO_COMMAND then
    if command.opcode != NO_COMMAND | commands_left = 0 then
      return false;
    endif;
  endif;

  if tx_input = TX_OTHER_BANK & command.opcode != WRITE_COUNTER then
    return false;
  endif;

  -- A port takes a word only when its register is free at this edge
  if tx_input != TX_IDLE & tx_port.valid then
    if !tx_port.other | write_forced() then
      return false;
    endif;
  endif;
  if rx_input != RX_IDLE & rx_port.valid then
    return false;
  endif;

  -- Counter values stay within MAX_VALUE
  for c : CounterId do
    added := 0;
    if tx_input != TX_IDLE & tx_input != TX_OTHER_BANK then
      if tx_counter(tx_input) = c then
        added := added + 1;
      endif;
    endif;
    if rx_input != RX_IDLE then
      if rx_counter(rx_input) = c then
        added := added + 1;
      endif;
    endif;
    if value_of[c] + pending_increments(c) + added > MAX_VALUE then
      return false;
    endif;
  end;
  return true;
end;

ruleset tx_input : TxInput; rx_input : RxInput; input : CommandInput do
  rule "clock edge"
    input_allowed(tx_input, rx_input, input)
  ==>
  begin
    edge(tx_input, rx_input, input);
  end;
end;

-- =============================================================================
-- Start
-- =============================================================================

-- D0 waits for counters 0 and 1 at 1 and links to D1, which waits for the
-- same counters the other way round at 2, and ends the chain or links back.
ruleset loop : boolean do
  startstate "after reset and sweep"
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

    clear_port(tx_port);
    clear_port(rx_port);
    rx_won_last := true;

    -- The head arm is in the command register at the first edge.
    clear_command();
    command.opcode := ARM;
    command.index := 0;
    command.seen[SEND] := false;
    command.seen[RECV] := false;
    command.clean := true;
    command.wait := 0;
    arm_age := 0;
    commands_left := COMMANDS;

    clear_op(s1);
    undefine s1_read;
    undefine s1_expect;
    clear_op(s2);
    clear_op(wb);
    clear_op(retired);
    for c : CounterId do
      sram[c] := 0;
      value_of[c] := 0;
    end;
    for h : 1..2 do
      undefine history[h];
      history[h].valid := false;
    end;

    undefine entry;
    entry.state := FREE;
    if !PLAN_RULES then
      entry.generation := 0;
    endif;
    for s : Slot do
      clear_probe(s);
      due[s] := 0;
    end;
    undefine current_age;
    undefine next_age;

    other_queued := false;
    undefine other_sram;
    other_picks := WALKER_CHECK ? OTHER_PICKS : 0;
    other_first := false;
  end;
end;

-- =============================================================================
-- Properties
-- =============================================================================

invariant "a reached flag rests on a value seen since its install"
  entry.state = ARMED ->
    forall s : Slot do
      entry.reached[s] -> entry.seen[s]
    end;
