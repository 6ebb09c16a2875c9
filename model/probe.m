-- =============================================================================
-- probe.m    probe issue model of several entries and banks
-- =============================================================================

-- =============================================================================
-- Rules and sizes
-- =============================================================================

const
  -- Each RELEASE switch puts back one rule of release 1.4 and keeps the
  -- others. RELEASE_1_4_PROBE_ORDER gives each side's forced probe to its
  -- lowest-numbered entry and a forced send probe the bank over a forced
  -- receive probe. RELEASE_1_4_PROBE_ISSUE lets each side offer one probe a
  -- cycle, forced first, else round-robin, which issues only if its bank is
  -- idle, and a receive probe yields to the send side's offer of its bank.
  RELEASE_1_4_PROBE_ORDER : false;
  RELEASE_1_4_PROBE_ISSUE : false;

  -- Each of the switches below puts back one withdrawn rule or wording.
  -- EARLIER_PROBE_BOUND checks the forced-probe bound with n counting only
  -- the forced writes of its bank and the older probes of its bank, side or
  -- install. PLAN_CANDIDATE gives a candidate way to the lowest-numbered
  -- other owed probe at every edge, keeps it when there is none, and checks
  -- it against the owed flag alone. OFFER_OWED_UNCHECKED lets a forced offer
  -- issue in the cycle after it stops being owed. SEND_SIDE_FIRST lets the
  -- send side take an idle bank by its offer or a candidate before the
  -- receive side's offer. WRITE_KEEPS_BANK keeps a waiting counter write's
  -- bank from probes until the write issues.
  EARLIER_PROBE_BOUND  : false;
  PLAN_CANDIDATE       : false;
  OFFER_OWED_UNCHECKED : false;
  SEND_SIDE_FIRST      : false;
  WRITE_KEEPS_BANK     : false;

  -- PROBE_WAIT and WRITE_WAIT stand for the CONFIG fields (64 and 16 after
  -- reset), cut down so that forced probes and writes are reached in a few
  -- cycles. PROBE_WAIT is 3 because with 2 an older offer is forced by the
  -- first cycle in which a younger one is offered, and two offers of
  -- different ages would never meet on an idle bank.
  ENTRIES    : 2;
  BANKS      : 2;
  PROBE_WAIT : 3;
  WRITE_WAIT : 1;
  DEBT_LIMIT : 2 * ENTRIES + 2;

  -- Inputs at an edge: none, a counter write, a drop or free, one install
  -- or two installs
  OPTIONS        : 8;
  WRITE_ACTIONS  : BANKS;
  CHANGE_ACTIONS : ENTRIES * 3;
  ACTIONS        : 1 + WRITE_ACTIONS + CHANGE_ACTIONS + OPTIONS + OPTIONS * OPTIONS;
  EVENT_SETS     : 4;

-- =============================================================================
-- Types
-- =============================================================================

type
  EntryId    : 0..ENTRIES - 1;
  Bank       : 0..BANKS - 1;
  Rank       : 0..ENTRIES - 1;
  Age        : 0..PROBE_WAIT;
  Side       : enum { SEND, RECV };
  Debt       : -DEBT_LIMIT..DEBT_LIMIT;
  EntryState : enum { FREE, ARMED };

  -- Ranks order the installs, older first, and are equal for installs at
  -- one edge. The block compares ages, which never saturate (8 bits).
  Entry : record
    state  : EntryState;
    owed   : array [Side] of boolean;
    left   : array [Side] of boolean;
    bank   : array [Side] of Bank;
    age    : Age;
    rank   : Rank;
    debt   : array [Side] of Debt;
  end;

  Offer : record
    valid : boolean;
    entry : EntryId;
  end;

  WriteState : enum { NO_WRITE, WAITING, GAP };

  Write : record
    state : WriteState;
    bank  : Bank;
    wait  : 0..WRITE_WAIT;
  end;

-- =============================================================================
-- State
-- =============================================================================

-- The fields left and debt are checker state that the block does not hold.
var
  entry     : array [EntryId] of Entry;
  offer     : array [Side] of Offer;
  candidate : array [Side] of array [Bank] of Offer;

  -- Last candidate that the side issued, or with RELEASE_1_4_PROBE_ISSUE
  -- its last round-robin offer
  rotate    : array [Side] of EntryId;
  write     : Write;

  -- Kept from the state above, so that the guards of the clock edge stay
  -- short
  wanted    : array [Bank] of boolean;
  free      : 0..ENTRIES;
  choosing  : boolean;

-- =============================================================================
-- Helpers
-- =============================================================================

function other(s : Side) : Side;
begin
  return s = SEND ? RECV : SEND;
end;

function event_on(events : 0..EVENT_SETS - 1; b : Bank) : boolean;
begin
  return (b = 0 ? events % 2 : events / 2) = 1;
end;

function forced(e : EntryId; s : Side) : boolean;
begin
  return entry[e].state = ARMED & entry[e].owed[s] & entry[e].age = PROBE_WAIT;
end;

-- Order of one side: older install first, then lower entry
function ahead_in_side(a : EntryId; b : EntryId) : boolean;
begin
  return entry[a].rank < entry[b].rank
       | (entry[a].rank = entry[b].rank & a < b);
end;

-- Order across sides on one bank: older install first, then the send probe
function ahead(a : EntryId; sa : Side; b : EntryId; sb : Side) : boolean;
begin
  if entry[a].rank != entry[b].rank then
    return entry[a].rank < entry[b].rank;
  elsif sa != sb then
    return sa = SEND;
  else
    return a < b;
  endif;
end;

function owes_in_bank(e : EntryId; s : Side; b : Bank) : boolean;
begin
  return entry[e].state = ARMED & entry[e].owed[s] & entry[e].bank[s] = b;
end;

function candidate_ready(s : Side; b : Bank) : boolean;
var
  e : EntryId;
begin
  if !candidate[s][b].valid then
    return false;
  endif;
  e := candidate[s][b].entry;
  if PLAN_CANDIDATE then
    return entry[e].state = ARMED & entry[e].owed[s];
  else
    return owes_in_bank(e, s, b);
  endif;
end;

-- Oldest owed probe of a side other than the offer, as the age tree finds it
procedure oldest_owed(s : Side; skip : Offer; var result : Offer);
begin
  result.valid := false;
  undefine result.entry;
  for e : EntryId do
    if entry[e].state = ARMED & entry[e].owed[s] & !(skip.valid & skip.entry = e) then
      if !result.valid then
        result.valid := true;
        result.entry := e;
      elsif ahead_in_side(e, result.entry) then
        result.entry := e;
      endif;
    endif;
  end;
end;

procedure clear_offer(var o : Offer);
begin
  undefine o;
  o.valid := false;
end;

-- Ranks of the entries that owe a probe or lost one at the last edge, made
-- dense so that one order of installs has one state.
procedure pack_ranks();
var
  taken : array [Rank] of boolean;
  shift : array [Rank] of 0..ENTRIES;
  count : 0..ENTRIES;
begin
  for r : Rank do
    taken[r] := false;
  end;
  for e : EntryId do
    if !isundefined(entry[e].rank) then
      taken[entry[e].rank] := true;
    endif;
  end;
  count := 0;
  for r : Rank do
    shift[r] := count;
    if taken[r] then
      count := count + 1;
    endif;
  end;
  for e : EntryId do
    if !isundefined(entry[e].rank) then
      entry[e].rank := shift[entry[e].rank];
    endif;
  end;
end;

function next_rank() : 0..ENTRIES;
var
  top : 0..ENTRIES;
begin
  top := 0;
  for e : EntryId do
    if !isundefined(entry[e].rank) then
      if entry[e].rank + 1 > top then
        top := entry[e].rank + 1;
      endif;
    endif;
  end;
  return top;
end;

-- Entry fields that no longer matter are left undefined.
procedure tidy(e : EntryId);
begin
  for s : Side do
    if !entry[e].owed[s] & !entry[e].left[s] then
      undefine entry[e].bank[s];
    endif;
    if !entry[e].owed[s] then
      undefine entry[e].debt[s];
    endif;
  end;
  if !entry[e].owed[SEND] & !entry[e].owed[RECV] then
    if !OFFER_OWED_UNCHECKED | (!entry[e].left[SEND] & !entry[e].left[RECV]) then
      undefine entry[e].age;
    endif;
    if !entry[e].left[SEND] & !entry[e].left[RECV] then
      undefine entry[e].rank;
    endif;
  endif;
end;

-- Debt of a forced probe: each cycle of its wait adds one, and each counted
-- write or probe takes one off. The bound counts every forced counter write
-- and every probe installed at or before its edge that leaves during its
-- wait. In the earlier wording the count runs from the install and takes
-- only the forced writes of its bank and the older probes of its bank, its
-- side or its install.
function tracked(f : EntryId; t : Side) : boolean;
begin
  if entry[f].state != ARMED | !entry[f].owed[t] then
    return false;
  elsif EARLIER_PROBE_BOUND then
    return true;
  else
    return entry[f].age = PROBE_WAIT;
  endif;
end;

function counts(g : EntryId; s : Side; f : EntryId; t : Side) : boolean;
begin
  if EARLIER_PROBE_BOUND then
    return ahead(g, s, f, t) & (g = f | s = t | entry[g].bank[s] = entry[f].bank[t]);
  else
    return entry[g].rank <= entry[f].rank;
  endif;
end;

procedure take_off(f : EntryId; t : Side; n : 0..DEBT_LIMIT);
begin
  if isundefined(entry[f].debt[t]) then
    entry[f].debt[t] := 0;
  endif;
  if entry[f].debt[t] - n < -DEBT_LIMIT then
    entry[f].debt[t] := -DEBT_LIMIT;
  else
    entry[f].debt[t] := entry[f].debt[t] - n;
  endif;
end;

-- A dropped or cancelled probe counts for the probes behind it.
procedure credit_behind(e : EntryId; s : Side);
begin
  for f : EntryId do
    for t : Side do
      if tracked(f, t) & !(f = e & t = s) then
        if counts(e, s, f, t) then
          take_off(f, t, 1);
        endif;
      endif;
    end;
  end;
end;

procedure lose_probe(e : EntryId; s : Side);
begin
  if entry[e].owed[s] then
    entry[e].owed[s] := false;
    entry[e].left[s] := true;
  endif;
end;

-- Install options 0 to 7: send bank or none, receive bank or none, with at
-- least one probe owed.
procedure install(e : EntryId; option : 0..OPTIONS - 1; rank : Rank);
var
  code : 0..8;
begin
  code := option + 1;
  entry[e].state := ARMED;
  entry[e].age := 0;
  entry[e].rank := rank;
  for s : Side do
    entry[e].left[s] := false;
    undefine entry[e].bank[s];
    undefine entry[e].debt[s];
  end;
  entry[e].owed[SEND] := code / 3 != 0;
  if code / 3 != 0 then
    entry[e].bank[SEND] := code / 3 - 1;
  endif;
  entry[e].owed[RECV] := code % 3 != 0;
  if code % 3 != 0 then
    entry[e].bank[RECV] := code % 3 - 1;
  endif;
end;

-- An event matters only in a bank that a probe or a counter write may want,
-- so the others are left out to save transitions.
procedure note_wanted();
var
  ready : 0..BANKS;
begin
  choosing := false;
  for s : Side do
    ready := 0;
    for k : Bank do
      if candidate_ready(s, k) then
        ready := ready + 1;
      endif;
    end;
    if ready > 1 then
      choosing := true;
    endif;
  end;
  free := 0;
  for k : Bank do
    wanted[k] := false;
    if write.state = WAITING then
      wanted[k] := write.bank = k;
    endif;
  end;
  for e : EntryId do
    if entry[e].state = FREE then
      free := free + 1;
    endif;
    for s : Side do
      if entry[e].state = ARMED & entry[e].owed[s] then
        wanted[entry[e].bank[s]] := true;
      endif;
    end;
  end;
end;

function events_allowed(events : 0..EVENT_SETS - 1) : boolean;
begin
  for k : Bank do
    if event_on(events, k) & !wanted[k] then
      return false;
    endif;
  end;
  return true;
end;

function first_free(skip : 0..ENTRIES) : EntryId;
var
  found : 0..ENTRIES;
begin
  found := ENTRIES;
  for e : EntryId do
    if found = ENTRIES & entry[e].state = FREE & e != skip then
      found := e;
    endif;
  end;
  return found;
end;

function action_allowed(action : 0..ACTIONS - 1) : boolean;
var
  a : 0..ACTIONS;
  e : EntryId;
begin
  if action = 0 then
    return true;
  endif;
  a := action - 1;
  if a < WRITE_ACTIONS then
    return write.state = NO_WRITE;
  endif;
  a := a - WRITE_ACTIONS;
  if a < CHANGE_ACTIONS then
    e := a / 3;
    if a % 3 = 2 then
      return entry[e].state = ARMED;
    else
      return entry[e].state = ARMED & entry[e].owed[a % 3 = 0 ? SEND : RECV];
    endif;
  endif;
  a := a - CHANGE_ACTIONS;
  if a < OPTIONS then
    return free >= 1;
  endif;
  return free >= 2;
end;

-- Oldest owed probe of a side installed at an earlier edge
procedure oldest_installed(s : Side; var result : Offer);
begin
  result.valid := false;
  undefine result.entry;
  for e : EntryId do
    if entry[e].state = ARMED & entry[e].owed[s] then
      if entry[e].age >= 1 then
        if !result.valid then
          result.valid := true;
          result.entry := e;
        elsif ahead_in_side(e, result.entry) then
          result.entry := e;
        endif;
      endif;
    endif;
  end;
end;

function offer_owed(s : Side) : boolean;
begin
  if !offer[s].valid then
    return false;
  endif;
  return entry[offer[s].entry].state = ARMED & entry[offer[s].entry].owed[s];
end;

-- =============================================================================
-- Clock edge
-- =============================================================================

procedure edge(events : 0..EVENT_SETS - 1; slot : 0..1; action : 0..ACTIONS - 1;
               first_bank : Bank);
var
  write_forced  : boolean;
  write_issued  : boolean;
  has_forced    : array [Side] of boolean;
  forced_entry  : array [Side] of EntryId;
  issued        : array [Side] of boolean;
  issued_forced : array [Side] of boolean;
  issued_offer  : array [Side] of boolean;
  issued_entry  : array [Side] of EntryId;
  issued_bank   : array [Side] of Bank;
  busy          : array [Bank] of boolean;
  held          : array [Bank] of boolean;
  wants         : array [Side] of boolean;
  b             : Bank;
  o             : Side;
  e             : EntryId;
  excused       : boolean;
  younger       : boolean;
  lost          : boolean;
  found         : boolean;
  credit        : 0..DEBT_LIMIT;
  new_offer     : array [Side] of Offer;
  tree          : Offer;
  oldest        : array [Side] of Offer;
  new_candidate : array [Side] of array [Bank] of Offer;
  a             : 0..ACTIONS;
  first         : EntryId;
  second        : EntryId;
  rank          : 0..ENTRIES;
begin
  -- Forced counter write
  write_forced := write.state = WAITING & write.wait = WRITE_WAIT;

  -- Forced probe of each side
  for s : Side do
    has_forced[s] := false;
    undefine forced_entry[s];
    if RELEASE_1_4_PROBE_ORDER then
      for f : EntryId do
        if !has_forced[s] & forced(f, s) then
          has_forced[s] := true;
          forced_entry[s] := f;
        endif;
      end;
    elsif offer[s].valid then
      e := offer[s].entry;
      if forced(e, s) then
        has_forced[s] := true;
        forced_entry[s] := e;
      elsif OFFER_OWED_UNCHECKED & entry[e].left[s] then
        has_forced[s] := entry[e].age = PROBE_WAIT;
        forced_entry[s] := e;
      endif;
    endif;
  end;

  -- A forced write takes its bank ahead of a forced probe
  for s : Side do
    issued[s] := false;
    issued_forced[s] := false;
    issued_offer[s] := false;
    undefine issued_entry[s];
    undefine issued_bank[s];
    if has_forced[s] then
      if !(write_forced & write.bank = entry[forced_entry[s]].bank[s]) then
        issued[s] := true;
        issued_forced[s] := true;
        issued_offer[s] := true;
        issued_entry[s] := forced_entry[s];
        issued_bank[s] := entry[forced_entry[s]].bank[s];
      endif;
    endif;
  end;

  -- Two forced probes of one bank: the older goes
  if issued[SEND] & issued[RECV] then
    if issued_bank[SEND] = issued_bank[RECV] then
      if !RELEASE_1_4_PROBE_ORDER & ahead(issued_entry[RECV], RECV, issued_entry[SEND], SEND) then
        o := SEND;
      else
        o := RECV;
      endif;
      cover "older forced receive probe ahead of a forced send probe"
        RELEASE_1_4_PROBE_ORDER | RELEASE_1_4_PROBE_ISSUE | o = SEND;
      issued[o] := false;
      issued_forced[o] := false;
      issued_offer[o] := false;
      undefine issued_entry[o];
      undefine issued_bank[o];
    endif;
  endif;

  -- A write that is not forced needs the transmit slot and a bank that no
  -- event or forced probe takes.
  write_issued := write_forced;
  if write.state = WAITING & !write_forced then
    write_issued := !event_on(events, write.bank) & slot = 0;
    for s : Side do
      if issued[s] then
        if issued_bank[s] = write.bank then
          write_issued := false;
        endif;
      endif;
    end;
  endif;

  -- Banks that events, counter writes and forced probes take. A write that
  -- waits takes nothing.
  for k : Bank do
    busy[k] := event_on(events, k);
    if write_issued then
      if write.bank = k then
        busy[k] := true;
      endif;
    endif;
    for s : Side do
      if issued[s] then
        if issued_bank[s] = k then
          busy[k] := true;
        endif;
      endif;
    end;
    held[k] := busy[k];
    if WRITE_KEEPS_BANK & write.state = WAITING then
      if write.bank = k then
        held[k] := true;
      endif;
    endif;
  end;

  -- Offers in idle bank cycles
  for s : Side do
    wants[s] := false;
    if !issued[s] & offer_owed(s) then
      e := offer[s].entry;
      if RELEASE_1_4_PROBE_ISSUE then
        wants[s] := !held[entry[e].bank[s]] & !forced(e, s);
      else
        wants[s] := !held[entry[e].bank[s]];
      endif;
    endif;
  end;
  if wants[SEND] & wants[RECV] then
    if entry[offer[SEND].entry].bank[SEND] = entry[offer[RECV].entry].bank[RECV] then
      if RELEASE_1_4_PROBE_ISSUE | SEND_SIDE_FIRST then
        wants[RECV] := false;
      elsif ahead(offer[RECV].entry, RECV, offer[SEND].entry, SEND) then
        wants[SEND] := false;
        cover "older receive offer ahead of a send offer on an idle bank"
          entry[offer[RECV].entry].rank < entry[offer[SEND].entry].rank;
      else
        wants[RECV] := false;
      endif;
    endif;
  endif;

  -- Offers go first, then candidates of other idle banks in turn from
  -- first_bank. A candidate keeps off the bank of the other side's probe,
  -- so the receive side takes a bank that the send side left. With
  -- SEND_SIDE_FIRST the send side issues first, by its offer or a
  -- candidate.
  if !SEND_SIDE_FIRST then
    for s : Side do
      if wants[s] then
        issued[s] := true;
        issued_offer[s] := true;
        issued_entry[s] := offer[s].entry;
        issued_bank[s] := entry[offer[s].entry].bank[s];
      endif;
    end;
  endif;
  for s : Side do
    o := other(s);
    if SEND_SIDE_FIRST & wants[s] then
      b := entry[offer[s].entry].bank[s];
      if !issued[o] | issued_bank[o] != b then
        issued[s] := true;
        issued_offer[s] := true;
        issued_entry[s] := offer[s].entry;
        issued_bank[s] := b;
      endif;
    endif;
    if !issued[s] & !RELEASE_1_4_PROBE_ISSUE then
      for step : Bank do
        b := (first_bank + step) % BANKS;
        if !issued[s] & !held[b] & candidate_ready(s, b) then
          if !issued[o] | issued_bank[o] != b then
            issued[s] := true;
            issued_entry[s] := candidate[s][b].entry;
            issued_bank[s] := b;
          endif;
        endif;
      end;
      if issued[s] then
        assert entry[issued_entry[s]].bank[s] = issued_bank[s]
          "probe issued to a bank other than that of its counter";
        cover "probe in an idle bank while its side's forced offer waits"
          RELEASE_1_4_PROBE_ORDER | has_forced[s];
        cover "probe of a side whose offer left at the last edge"
          SEND_SIDE_FIRST | WRITE_KEEPS_BANK | (offer[s].valid & !offer_owed(s));
      endif;
    endif;
  end;

  -- One operation a bank, and only for an owed probe
  for s : Side do
    if issued[s] then
      assert entry[issued_entry[s]].state = ARMED & entry[issued_entry[s]].owed[s]
        "probe issued that its entry no longer owes";
    endif;
  end;
  if issued[SEND] & issued[RECV] then
    assert issued_bank[SEND] != issued_bank[RECV] "two probes of one bank in a cycle";
  endif;
  for s : Side do
    if issued[s] & !issued_forced[s] then
      assert !busy[issued_bank[s]] "probe in a bank that another operation takes";
      cover "probe in the bank of a waiting counter write"
        RELEASE_1_4_PROBE_ORDER | RELEASE_1_4_PROBE_ISSUE
        | (write.state = WAITING & !write_issued & write.bank = issued_bank[s]);
    endif;
    if issued[s] & write_forced then
      assert issued_bank[s] != write.bank "probe in the bank of a forced counter write";
    endif;
  end;

  -- A forced probe waits only for a forced counter write of its bank, an
  -- older forced probe of its bank or an older probe of its side.
  for f : EntryId do
    for s : Side do
      if forced(f, s) & !(issued[s] & issued_entry[s] = f) then
        b := entry[f].bank[s];
        o := other(s);
        excused := write_forced & write.bank = b;
        if issued_forced[o] then
          if issued_bank[o] = b & ahead(issued_entry[o], o, f, s) then
            excused := true;
          endif;
        endif;
        for g : EntryId do
          if (entry[g].state = ARMED & entry[g].owed[s]) | entry[g].left[s] then
            if g != f & ahead_in_side(g, f) then
              excused := true;
            endif;
          endif;
        end;
        if !excused then
          younger := false;
          if issued[s] then
            younger := forced(issued_entry[s], s);
          endif;
          if issued_forced[o] then
            younger := younger | issued_bank[o] = b;
          endif;
          if younger then
            error "forced probe waits behind a younger forced probe";
          else
            error "forced probe waits with no older probe ahead of it";
          endif;
        endif;
        cover "forced probe waits for a forced counter write"
          RELEASE_1_4_PROBE_ORDER | RELEASE_1_4_PROBE_ISSUE | (write_forced & write.bank = b);
      endif;
    end;
  end;

  -- A side issues a probe in every idle cycle of a bank in which it owes
  -- one, unless the other side's offer takes that bank or that bank's
  -- candidate left at the last edge. The receive side also leaves the bank
  -- of a send probe.
  for s : Side do
    o := other(s);
    if !issued[s] then
      for k : Bank do
        if !busy[k] & !(issued[o] & issued_bank[o] = k & (s = RECV | issued_offer[o])) then
          found := false;
          lost := false;
          for g : EntryId do
            if owes_in_bank(g, s, k) then
              if entry[g].age >= 1 then
                found := true;
              endif;
            endif;
            if entry[g].left[s] then
              if entry[g].bank[s] = k then
                lost := true;
              endif;
            endif;
          end;
          if found & !lost then
            error "idle bank left unused by a probe of its side";
          endif;
          cover "idle bank left for one cycle after its candidate left"
            RELEASE_1_4_PROBE_ORDER | RELEASE_1_4_PROBE_ISSUE | (found & lost);
        endif;
      end;
    endif;
  end;

  -- A side's oldest probe goes in an idle cycle of its bank, unless the
  -- other side's oldest probe is older and wants that bank, or the side
  -- has no offer because an older probe left at the last edge.
  for s : Side do
    oldest_installed(s, oldest[s]);
  end;
  for s : Side do
    o := other(s);
    if oldest[s].valid then
      e := oldest[s].entry;
      b := entry[e].bank[s];
      if !busy[b] & !(issued[s] & issued_entry[s] = e) then
        excused := false;
        if oldest[o].valid then
          if entry[oldest[o].entry].bank[o] = b & ahead(oldest[o].entry, o, e, s) then
            excused := true;
          endif;
        endif;
        if !offer_owed(s) then
          for g : EntryId do
            if entry[g].left[s] & ahead_in_side(g, e) then
              excused := true;
            endif;
          end;
        endif;
        if !excused then
          error "oldest probe of a side passed over in an idle cycle of its bank";
        endif;
      endif;
    endif;
  end;

  -- Bound of a forced probe
  for f : EntryId do
    for s : Side do
      if tracked(f, s) then
        b := entry[f].bank[s];
        credit := 0;
        if write_forced & (!EARLIER_PROBE_BOUND | write.bank = b) then
          credit := credit + 1;
        endif;
        for t : Side do
          if issued[t] & !(t = s & issued_entry[t] = f) then
            if counts(issued_entry[t], t, f, s) then
              credit := credit + 1;
            endif;
          endif;
        end;
        take_off(f, s, credit);
        if issued[s] & issued_entry[s] = f then
          credit := 0;
          if EARLIER_PROBE_BOUND then
            for g : EntryId do
              for t : Side do
                if entry[g].state = ARMED & entry[g].owed[t] & !(g = f & t = s)
                   & !(issued[t] & issued_entry[t] = g) then
                  if counts(g, t, f, s) then
                    credit := credit + 1;
                  endif;
                endif;
              end;
            end;
          endif;
          if EARLIER_PROBE_BOUND then
            assert entry[f].debt[s] - credit <= 1
              "forced probe held past PROBE_WAIT + 1 + n of its bank and side";
          else
            assert entry[f].debt[s] <= 1 "forced probe held past PROBE_WAIT + 1 + n";
          endif;
        elsif forced(f, s) then
          assert entry[f].debt[s] < DEBT_LIMIT "forced probe debt out of range";
          entry[f].debt[s] := entry[f].debt[s] + 1;
        endif;
      endif;
    end;
  end;

  -- Offers and candidates for the next cycle, from this cycle's owed probes
  for s : Side do
    if RELEASE_1_4_PROBE_ISSUE then
      -- Oldest probe forced next cycle, else the next in round-robin order,
      -- leaving out the probe that issues in this cycle
      clear_offer(new_offer[s]);
      for f : EntryId do
        if entry[f].state = ARMED & entry[f].owed[s] & !(issued[s] & issued_entry[s] = f)
           & entry[f].age + 1 >= PROBE_WAIT then
          if !new_offer[s].valid then
            new_offer[s].valid := true;
            new_offer[s].entry := f;
          elsif ahead_in_side(f, new_offer[s].entry) then
            new_offer[s].entry := f;
          endif;
        endif;
      end;
      if !new_offer[s].valid then
        for step : EntryId do
          e := (rotate[s] + 1 + step) % ENTRIES;
          if !new_offer[s].valid & entry[e].state = ARMED & entry[e].owed[s]
             & !(issued[s] & issued_entry[s] = e) then
            new_offer[s].valid := true;
            new_offer[s].entry := e;
          endif;
        end;
        if new_offer[s].valid then
          rotate[s] := new_offer[s].entry;
        endif;
      endif;
    else
      -- The offer stays until it issues or is no longer owed.
      oldest_owed(s, offer[s], tree);
      lost := true;
      if offer[s].valid then
        e := offer[s].entry;
        lost := !(entry[e].state = ARMED & entry[e].owed[s]) | (issued[s] & issued_entry[s] = e);
      endif;
      cover "offer no longer owed"
        RELEASE_1_4_PROBE_ORDER | (offer[s].valid & lost & !(issued[s] & issued_entry[s] = offer[s].entry));
      if lost then
        new_offer[s] := tree;
      else
        new_offer[s] := offer[s];
      endif;

      if PLAN_CANDIDATE then
        -- A candidate gives way to the lowest-numbered other owed probe of
        -- its bank and side.
        for k : Bank do
          new_candidate[s][k] := candidate[s][k];
          found := false;
          for g : EntryId do
            if !found & owes_in_bank(g, s, k)
               & !(candidate[s][k].valid & candidate[s][k].entry = g) then
              found := true;
              new_candidate[s][k].valid := true;
              new_candidate[s][k].entry := g;
            endif;
          end;
        end;
      else
        -- A candidate stays until it issues or is no longer owed. The next
        -- is the first owed probe of its bank and side after the last
        -- candidate that the side issued.
        if issued[s] & !issued_offer[s] then
          rotate[s] := issued_entry[s];
        endif;
        for k : Bank do
          clear_offer(new_candidate[s][k]);
          if candidate[s][k].valid then
            e := candidate[s][k].entry;
            if owes_in_bank(e, s, k) & !(issued[s] & issued_entry[s] = e) then
              new_candidate[s][k] := candidate[s][k];
            endif;
          endif;
          if !new_candidate[s][k].valid then
            for step : EntryId do
              e := (rotate[s] + 1 + step) % ENTRIES;
              if !new_candidate[s][k].valid & owes_in_bank(e, s, k)
                 & !(issued[s] & issued_entry[s] = e) then
                new_candidate[s][k].valid := true;
                new_candidate[s][k].entry := e;
                cover "candidate after the side's last candidate, past a lower entry"
                  RELEASE_1_4_PROBE_ORDER | SEND_SIDE_FIRST | WRITE_KEEPS_BANK
                  | (e > 0 & owes_in_bank(0, s, k) & !(issued[s] & issued_entry[s] = 0));
              endif;
            end;
          endif;
        end;
      endif;
    endif;
  end;

  -- Probes that lost their entry or left at the last edge are forgotten.
  for f : EntryId do
    for s : Side do
      entry[f].left[s] := false;
    end;
  end;

  -- Issued probes are no longer owed, and ages count on.
  for s : Side do
    if issued[s] then
      lose_probe(issued_entry[s], s);
    endif;
  end;
  for f : EntryId do
    if entry[f].state = ARMED & (entry[f].owed[SEND] | entry[f].owed[RECV]) then
      if entry[f].age < PROBE_WAIT then
        entry[f].age := entry[f].age + 1;
      endif;
    endif;
  end;

  for s : Side do
    offer[s] := new_offer[s];
    if !RELEASE_1_4_PROBE_ISSUE then
      candidate[s] := new_candidate[s];
    endif;
  end;

  -- Counter write
  if write_issued then
    undefine write;
    write.state := GAP;
  elsif write.state = WAITING then
    write.wait := write.wait + 1;
  elsif write.state = GAP then
    undefine write;
    write.state := NO_WRITE;
  endif;

  for f : EntryId do
    tidy(f);
  end;
  pack_ranks();

  -- Inputs at the edge
  if action != 0 then
    a := action - 1;
    if a < WRITE_ACTIONS then
      write.state := WAITING;
      write.bank := a;
      write.wait := 0;
    else
      a := a - WRITE_ACTIONS;
      if a < CHANGE_ACTIONS then
        e := a / 3;
        for s : Side do
          if entry[e].state = ARMED & entry[e].owed[s] & (a % 3 = 2 | (a % 3 = 0) = (s = SEND)) then
            credit_behind(e, s);
          endif;
        end;
        if a % 3 = 2 then
          lose_probe(e, SEND);
          lose_probe(e, RECV);
          entry[e].state := FREE;
        else
          lose_probe(e, a % 3 = 0 ? SEND : RECV);
        endif;
      else
        a := a - CHANGE_ACTIONS;
        rank := next_rank();
        first := first_free(ENTRIES);
        if a < OPTIONS then
          install(first, a, rank);
        else
          a := a - OPTIONS;
          second := first_free(first);
          install(first, a / OPTIONS, rank);
          install(second, a % OPTIONS, rank);
        endif;
      endif;
    endif;
  endif;

  for f : EntryId do
    tidy(f);
  end;
  pack_ranks();
  note_wanted();
end;

-- Either idle bank may go first, which covers the round-robin order of
-- each side. While a write waits, the transmit port may hold an event of a
-- bank that the model leaves out, which keeps the write from its slot.
ruleset events : 0..EVENT_SETS - 1; slot : 0..1; action : 0..ACTIONS - 1;
        first_bank : Bank do
  rule "clock edge"
    (first_bank = 0 | choosing) & (slot = 0 | (write.state = WAITING & write.wait < WRITE_WAIT))
    & events_allowed(events) & action_allowed(action)
  ==>
  begin
    edge(events, slot, action, first_bank);
  end;
end;

-- =============================================================================
-- Start
-- =============================================================================

startstate "after reset"
begin
  for e : EntryId do
    undefine entry[e];
    entry[e].state := FREE;
    for s : Side do
      entry[e].owed[s] := false;
      entry[e].left[s] := false;
    end;
  end;
  for s : Side do
    clear_offer(offer[s]);
    for k : Bank do
      clear_offer(candidate[s][k]);
    end;
    rotate[s] := ENTRIES - 1;
  end;
  undefine write;
  write.state := NO_WRITE;
  note_wanted();
end;
