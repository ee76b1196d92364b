-- Langen-ZAE stripe close messages

const
  ZONES: 2;
  SLOTS: 2;
  DATA_UNITS: 2;
  CAPACITY: 3;
  STRIPES: 2;
  WINDOW: 2;
  RING: 2;
  GENERATIONS: 1;
  MAX_APPEND: 2;
  CORE_RESET: false;

type
  Zone: scalarset(ZONES);
  Slot: scalarset(SLOTS);
  Offset: 0..CAPACITY;
  Stripe: 0..STRIPES-1;
  Position: 0..DATA_UNITS;
  WindowIndex: 0..WINDOW-1;
  RingIndex: 0..RING-1;
  RingCount: 0..RING;
  Generation: 0..GENERATIONS-1;
  Units: 1..MAX_APPEND;

  ZoneState: enum { UNCONF, EMPTY, OPEN, CLOSED, FULL };
  Command: enum { CMD_APPEND, CMD_CLOSE, CMD_FINISH, CMD_CONFIG };
  Truth: enum { T_NONE, T_PEND, T_SENT, T_DONE };

  ZoneRecord: record
    state: ZoneState;
    wp: Offset;
    held: boolean;
    slot: Slot;
  end;

  WindowEntry: record
    valid: boolean;
    stripe: Stripe;
    stop: Offset;
    sent: array[Position] of boolean;
    done: array[Position] of boolean;
    failed: boolean;
  end;

  RingEntry: record
    first: Offset;
    stop: Offset;
    append: boolean;
  end;

  SlotRecord: record
    bound: boolean;
    zone: Zone;
    committed: Offset;
    window: array[WindowIndex] of WindowEntry;
    ring: array[RingIndex] of RingEntry;
    count: RingCount;
    failed: array[Stripe] of boolean;
  end;

  Flight: record
    present: boolean;
    live: boolean;
  end;

var
  zones: array[Zone] of ZoneRecord;
  slots: array[Slot] of SlotRecord;
  truth: array[Zone] of array[Stripe] of array[Position] of Truth;
  lost: array[Zone] of array[Stripe] of boolean;
  flight: array[Zone] of array[Stripe] of array[Position] of array[Generation] of Flight;
  generation: Generation;
  holdoff: boolean;
  pending: boolean;
  pending_zone: Zone;
  pending_command: Command;
  pending_units: Units;
  quiet: boolean;

-- offsets and stripes

function stripe_stop(s: Stripe): Offset;
begin
  if DATA_UNITS * (s + 1) < CAPACITY then
    return DATA_UNITS * (s + 1);
  endif;
  return CAPACITY;
end;

function round_up(o: Offset): Offset;
var r: 0..CAPACITY + DATA_UNITS;
begin
  r := ((o + DATA_UNITS - 1) / DATA_UNITS) * DATA_UNITS;
  if r > CAPACITY then
    return CAPACITY;
  endif;
  return r;
end;

-- ghost truth of one stripe

function truly_closed(z: Zone; s: Stripe): boolean;
begin
  if truth[z][s][DATA_UNITS] != T_DONE then
    return false;
  endif;
  for u: Position do
    if truth[z][s][u] = T_PEND | truth[z][s][u] = T_SENT then
      return false;
    endif;
  endfor;
  return true;
end;

function truly_failed(z: Zone; s: Stripe): boolean;
begin
  return lost[z][s];
end;

function data_pending(z: Zone; s: Stripe): boolean;
begin
  return exists u: Position do truth[z][s][u] = T_PEND endexists;
end;

function zone_busy(z: Zone): boolean;
begin
  return exists s: Stripe do exists u: Position do
    truth[z][s][u] = T_PEND | truth[z][s][u] = T_SENT
  endexists endexists;
end;

function flights_of(g: Generation): boolean;
begin
  return exists z: Zone do exists s: Stripe do exists u: Position do
    flight[z][s][u][g].present
  endexists endexists endexists;
end;

-- idle fields

procedure clear_window(k: Slot; w: WindowIndex);
begin
  slots[k].window[w].valid := false;
  undefine slots[k].window[w].stripe;
  undefine slots[k].window[w].stop;
  undefine slots[k].window[w].sent;
  undefine slots[k].window[w].done;
  undefine slots[k].window[w].failed;
end;

procedure clear_slot(k: Slot);
begin
  slots[k].bound := false;
  undefine slots[k].zone;
  undefine slots[k].committed;
  undefine slots[k].ring;
  slots[k].count := 0;
  for s: Stripe do
    slots[k].failed[s] := false;
  endfor;
  for w: WindowIndex do
    clear_window(k, w);
  endfor;
end;

procedure clear_zone(z: Zone);
begin
  zones[z].state := UNCONF;
  undefine zones[z].wp;
  zones[z].held := false;
  undefine zones[z].slot;
  for s: Stripe do
    lost[z][s] := false;
    for u: Position do
      truth[z][s][u] := T_NONE;
    endfor;
  endfor;
end;

procedure clear_pending();
begin
  pending := false;
  undefine pending_zone;
  undefine pending_command;
  undefine pending_units;
end;

-- ring entries

procedure push_ring(k: Slot; z: Zone; first: Offset; stop: Offset; append: boolean);
begin
  assert slots[k].count < RING "ring overflow";
  slots[k].ring[slots[k].count].first := first;
  slots[k].ring[slots[k].count].stop := stop;
  slots[k].ring[slots[k].count].append := append;
  slots[k].count := slots[k].count + 1;
end;

procedure pop_ring(k: Slot);
begin
  for i: RingIndex do
    if i + 1 < slots[k].count then
      slots[k].ring[i] := slots[k].ring[i + 1];
    endif;
  endfor;
  slots[k].count := slots[k].count - 1;
  undefine slots[k].ring[slots[k].count];
end;

-- tracker side of one acknowledgment

procedure receive(z: Zone; s: Stripe; u: Position; g: Generation; fail: boolean; live: boolean);
var matched: boolean;
var w: WindowIndex;
begin
  matched := false;
  if g = generation then
    for k: Slot do
      if slots[k].bound then
        if slots[k].zone = z then
          w := s % WINDOW;
          if slots[k].window[w].valid then
            if slots[k].window[w].stripe = s & slots[k].window[w].sent[u] & !slots[k].window[w].done[u] then
              assert live "acknowledgment counted against a unit it does not belong to";
              slots[k].window[w].done[u] := true;
              if fail then
                slots[k].window[w].failed := true;
              endif;
              matched := true;
            endif;
          endif;
        endif;
      endif;
    endfor;
  endif;
  assert !(live & !matched) "owed acknowledgment found no unit";
end;

-- initial state

startstate "reset"
begin
  for z: Zone do
    clear_zone(z);
  endfor;
  for k: Slot do
    clear_slot(k);
  endfor;
  for z: Zone do
    for s: Stripe do
      for u: Position do
        for g: Generation do
          flight[z][s][u][g].present := false;
          undefine flight[z][s][u][g].live;
        endfor;
      endfor;
    endfor;
  endfor;
  generation := 0;
  holdoff := false;
  clear_pending();
  quiet := false;
end;

-- allocator decides one command

procedure decide(z: Zone; command: Command; units: Units; var accept: boolean);
var k: Slot;
var found: boolean;
var draining: boolean;
begin
  accept := true;

  switch command
  case CMD_CONFIG:
    if !zones[z].held then
      clear_zone(z);
      zones[z].state := EMPTY;
      zones[z].wp := 0;
    endif;

  case CMD_APPEND:
    if zones[z].state = UNCONF | zones[z].state = FULL then
      -- ZONE_STATE, data dropped
    elsif zones[z].wp + units > CAPACITY then
      -- OVERRUN, data dropped
    else
      -- with no slot free and none draining the append gets NO_SLOT
      if !zones[z].held then
        found := false;
        draining := false;
        for j: Slot do
          if !slots[j].bound & !found then
            found := true;
            k := j;
          endif;
          if slots[j].bound then
            if zones[slots[j].zone].state != OPEN then
              draining := true;
            endif;
          endif;
        endfor;
        if found then
          clear_slot(k);
          slots[k].bound := true;
          slots[k].zone := z;
          slots[k].committed := zones[z].wp;
          zones[z].held := true;
          zones[z].slot := k;
        elsif draining then
          accept := false;
        endif;
      endif;
      if accept & zones[z].held then
        k := zones[z].slot;
        if slots[k].count = RING then
          accept := false;
        else
          push_ring(k, z, zones[z].wp, zones[z].wp + units, true);
          for i: Units do
            if i <= units then
              truth[z][(zones[z].wp + i - 1) / DATA_UNITS][(zones[z].wp + i - 1) % DATA_UNITS] := T_PEND;
            endif;
          endfor;
          zones[z].wp := zones[z].wp + units;
          if zones[z].wp = CAPACITY then
            zones[z].state := FULL;
          else
            zones[z].state := OPEN;
          endif;
        endif;
      endif;
    endif;

  case CMD_CLOSE:
    if zones[z].state = OPEN then
      k := zones[z].slot;
      if slots[k].count = RING then
        accept := false;
      else
        push_ring(k, z, zones[z].wp, zones[z].wp, false);
        zones[z].wp := round_up(zones[z].wp);
        if zones[z].wp = CAPACITY then
          zones[z].state := FULL;
        else
          zones[z].state := CLOSED;
        endif;
      endif;
    endif;

  case CMD_FINISH:
    if zones[z].state = OPEN then
      k := zones[z].slot;
      if slots[k].count = RING then
        accept := false;
      else
        push_ring(k, z, zones[z].wp, zones[z].wp, false);
        zones[z].wp := CAPACITY;
        zones[z].state := FULL;
      endif;
    elsif zones[z].state = EMPTY | zones[z].state = CLOSED then
      zones[z].wp := CAPACITY;
      zones[z].state := FULL;
    endif;
  endswitch;

end;

-- host commands

ruleset z: Zone; c: Command; n: Units do
  rule "host command"
    !pending & !quiet & (c = CMD_APPEND | n = 1)
  ==>
  var accept: boolean;
  begin
    decide(z, c, n, accept);
    if !accept then
      pending := true;
      pending_zone := z;
      pending_command := c;
      pending_units := n;
    endif;
  end;
endruleset;

ruleset z: Zone do
  rule "host closes after stopping"
    !pending & quiet & zones[z].state = OPEN
  ==>
  var accept: boolean;
  begin
    decide(z, CMD_CLOSE, 1, accept);
    if !accept then
      pending := true;
      pending_zone := z;
      pending_command := CMD_CLOSE;
      pending_units := 1;
    endif;
  end;
endruleset;

rule "host stops"
  !quiet
==>
begin
  quiet := true;
end;

rule "waiting command retried"
  pending
==>
var accept: boolean;
begin
  decide(pending_zone, pending_command, pending_units, accept);
  if accept then
    clear_pending();
  endif;
end;

-- data units leave in offset order

ruleset z: Zone do
  rule "send data unit"
    !holdoff & zones[z].held & zone_busy(z) & exists s: Stripe do data_pending(z, s) endexists
  ==>
  var o: Offset;
  var s: Stripe;
  var u: Position;
  var w: WindowIndex;
  var k: Slot;
  var picked: boolean;
  begin
    picked := false;
    for t: Stripe do
      for v: Position do
        if !picked & v < DATA_UNITS then
          if truth[z][t][v] = T_PEND then
            picked := true;
            s := t;
            u := v;
          endif;
        endif;
      endfor;
    endfor;
    k := zones[z].slot;
    w := s % WINDOW;

    -- open the stripe at unit 0, or wait for a free window entry
    if u = 0 & !slots[k].window[w].valid then
      slots[k].window[w].valid := true;
      slots[k].window[w].stripe := s;
      slots[k].window[w].stop := stripe_stop(s);
      for p: Position do
        slots[k].window[w].sent[p] := false;
        slots[k].window[w].done[p] := false;
      endfor;
      slots[k].window[w].failed := false;
    endif;

    if slots[k].window[w].valid then
      if slots[k].window[w].stripe = s then
        slots[k].window[w].sent[u] := true;
        truth[z][s][u] := T_SENT;
        assert !flight[z][s][u][generation].present "unit sent twice";
        flight[z][s][u][generation].present := true;
        flight[z][s][u][generation].live := true;
      else
        assert u = 0 "data unit outside its stripe";
      endif;
    else
      error "data unit without an open stripe";
    endif;
  end;
endruleset;

-- parity drain of a sealed stripe

ruleset k: Slot; w: WindowIndex do
  rule "send parity unit"
    !holdoff & slots[k].bound & slots[k].window[w].valid
  ==>
  var z: Zone;
  var s: Stripe;
  begin
    z := slots[k].zone;
    s := slots[k].window[w].stripe;
    if !slots[k].window[w].sent[DATA_UNITS] & zones[z].wp >= slots[k].window[w].stop & !data_pending(z, s) then
      slots[k].window[w].sent[DATA_UNITS] := true;
      truth[z][s][DATA_UNITS] := T_SENT;
      assert !flight[z][s][DATA_UNITS][generation].present "parity sent twice";
      flight[z][s][DATA_UNITS][generation].present := true;
      flight[z][s][DATA_UNITS][generation].live := true;
    endif;
  end;
endruleset;

-- channel controllers acknowledge in any order

ruleset z: Zone; s: Stripe; u: Position; g: Generation; fail: boolean do
  rule "channel acknowledges"
    flight[z][s][u][g].present
  ==>
  var live: boolean;
  begin
    live := flight[z][s][u][g].live;
    flight[z][s][u][g].present := false;
    undefine flight[z][s][u][g].live;
    if live then
      truth[z][s][u] := T_DONE;
      if fail then
        lost[z][s] := true;
      endif;
    endif;
    receive(z, s, u, g, fail, live);
  end;
endruleset;

-- A repeated acknowledgment, or one that a controller should have dropped at
-- a channel reset, can come for any unit that has already been acknowledged
-- or failed, up to the next CONFIG of its zone. Such an acknowledgment is
-- never owed, so it must always be dropped.
ruleset z: Zone; s: Stripe; u: Position do
  rule "late or repeated acknowledgment"
    !quiet & truth[z][s][u] = T_DONE
  ==>
  begin
    receive(z, s, u, generation, false, false);
  end;
endruleset;

-- committed pointer and completion release

ruleset k: Slot do
  rule "commit oldest stripe"
    slots[k].bound
  ==>
  var s: Stripe;
  var w: WindowIndex;
  var z: Zone;
  begin
    if slots[k].committed < CAPACITY then
      s := slots[k].committed / DATA_UNITS;
      w := s % WINDOW;
      z := slots[k].zone;
      if slots[k].window[w].valid then
        if slots[k].window[w].stripe = s & slots[k].window[w].sent[DATA_UNITS]
           & forall u: Position do slots[k].window[w].sent[u] = slots[k].window[w].done[u] endforall then
          assert truly_closed(z, s) "stripe committed before it closed";
          assert slots[k].window[w].failed = truly_failed(z, s) "stripe failure lost";
          slots[k].committed := slots[k].window[w].stop;
          slots[k].failed[s] := slots[k].window[w].failed;
          clear_window(k, w);
        endif;
      endif;
    endif;
  end;

  rule "release completion"
    slots[k].bound & slots[k].count > 0
  ==>
  var z: Zone;
  var status_fail: boolean;
  var truth_fail: boolean;
  begin
    if slots[k].committed >= slots[k].ring[0].stop then
      z := slots[k].zone;
      status_fail := false;
      truth_fail := false;
      for s: Stripe do
        if slots[k].ring[0].append & DATA_UNITS * s < slots[k].ring[0].stop & stripe_stop(s) > slots[k].ring[0].first then
          assert truly_closed(z, s) "completion before its stripe closed";
          status_fail := status_fail | slots[k].failed[s];
          truth_fail := truth_fail | truly_failed(z, s);
        endif;
        if !slots[k].ring[0].append & DATA_UNITS * s < slots[k].ring[0].stop then
          assert truly_closed(z, s) "close completion before its stripes closed";
        endif;
      endfor;
      assert status_fail = truth_fail "wrong PROGRAM_FAIL status";
      pop_ring(k);
    endif;
  end;

  rule "return slot"
    slots[k].bound & slots[k].count = 0
  ==>
  var z: Zone;
  begin
    z := slots[k].zone;
    if zones[z].state != OPEN & !zone_busy(z) & forall w: WindowIndex do !slots[k].window[w].valid endforall then
      zones[z].held := false;
      undefine zones[z].slot;
      clear_slot(k);
      for s: Stripe do
        lost[z][s] := false;
      endfor;
    endif;
  end;
endruleset;

-- resets

rule "channel reset"
  !quiet
==>
begin
  for z: Zone do
    for s: Stripe do
      for u: Position do
        if truth[z][s][u] = T_SENT then
          truth[z][s][u] := T_DONE;
          lost[z][s] := true;
        endif;
        for g: Generation do
          flight[z][s][u][g].present := false;
          undefine flight[z][s][u][g].live;
        endfor;
      endfor;
    endfor;
  endfor;

  -- chrst_mark
  for k: Slot do
    for w: WindowIndex do
      if slots[k].window[w].valid then
        for u: Position do
          if slots[k].window[w].sent[u] & !slots[k].window[w].done[u] then
            slots[k].window[w].done[u] := true;
            slots[k].window[w].failed := true;
          endif;
        endfor;
      endif;
    endfor;
  endfor;
  generation := 0;
  holdoff := false;
end;

rule "core reset"
  CORE_RESET & !quiet
==>
begin
  for z: Zone do
    clear_zone(z);
  endfor;
  for k: Slot do
    clear_slot(k);
  endfor;
  for z: Zone do
    for s: Stripe do
      for u: Position do
        for g: Generation do
          if flight[z][s][u][g].present then
            flight[z][s][u][g].live := false;
          endif;
        endfor;
      endfor;
    endfor;
  endfor;
  clear_pending();
  generation := (generation + 1) % GENERATIONS;
  holdoff := true;
end;

rule "generation drained"
  holdoff & !flights_of(generation)
==>
begin
  holdoff := false;
end;

-- end of work after the host stops

-- Let the host start again once everything has drained. A state with work
-- left whose rules all stutter is then reported as a deadlock.
rule "drained"
  quiet & !pending & !holdoff
  & forall k: Slot do !slots[k].bound endforall
  & forall g: Generation do !flights_of(g) endforall
==>
begin
  quiet := false;
end;

-- properties

invariant "committed pointer on a stripe boundary"
  forall k: Slot do
    slots[k].bound -> (slots[k].committed % DATA_UNITS = 0 | slots[k].committed = CAPACITY)
  endforall;

invariant "ring entries in command order"
  forall k: Slot do forall i: RingIndex do
    (slots[k].bound & i + 1 < slots[k].count)
      -> (slots[k].ring[i].stop <= slots[k].ring[i + 1].first
          & slots[k].ring[i].first <= slots[k].ring[i + 1].first)
  endforall endforall;

invariant "one slot per zone"
  forall j: Slot do forall k: Slot do
    (j != k & slots[j].bound & slots[k].bound) -> slots[j].zone != slots[k].zone
  endforall endforall;

invariant "slot binding agrees"
  forall z: Zone do
    zones[z].held -> (slots[zones[z].slot].bound & slots[zones[z].slot].zone = z)
  endforall;

invariant "window never holds a stripe beyond its reach"
  forall k: Slot do forall w: WindowIndex do
    (slots[k].bound & slots[k].window[w].valid)
      -> (slots[k].window[w].stripe * DATA_UNITS >= slots[k].committed
          & slots[k].window[w].stripe * DATA_UNITS < slots[k].committed + WINDOW * DATA_UNITS)
  endforall endforall;
