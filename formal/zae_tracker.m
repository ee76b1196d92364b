-- Langen-ZAE completion tracker, cycle by cycle

const
  ZONES: 2;
  SLOTS: 2;
  CHANNELS: 2;
  DATA_UNITS: 2;
  CAPACITY: 2;
  STRIPES: 1;
  WINDOW: 1;
  RING: 2;
  ACK_DEPTH: 1;
  ZONE_CONFIG: true;

type
  Zone: scalarset(ZONES);
  Slot: 0..SLOTS-1;
  Channel: 0..CHANNELS-1;
  Offset: 0..CAPACITY;
  Stripe: 0..STRIPES-1;
  Position: 0..DATA_UNITS;
  WindowIndex: 0..WINDOW-1;
  RingIndex: 0..RING-1;
  RingCount: 0..RING;
  AckIndex: 0..ACK_DEPTH-1;
  AckCount: 0..ACK_DEPTH;
  Units: 1..2;

  Truth: enum { T_NONE, T_PEND, T_SENT, T_PROG, T_DONE };
  ZoneState: enum { IDLE, OPEN, CLOSED, FULL };
  Report: enum { R_NONE, R_OPEN, R_DATA, R_PARITY };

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

  Head: record
    valid: boolean;
    entry: RingEntry;
  end;

  TrackSlot: record
    bound: boolean;
    zone: Zone;
    committed: Offset;
    window: array[WindowIndex] of WindowEntry;
    head: Head;
    ring: array[RingIndex] of RingEntry;
    count: RingCount;
    lost: array[Stripe] of boolean;
  end;

  Ack: record
    zone: Zone;
    stripe: Stripe;
    position: Position;
    fail: boolean;
    owed: boolean;
  end;

  AckQueue: record
    count: AckCount;
    entry: array[AckIndex] of Ack;
  end;

  Source: record
    state: ZoneState;
    wp: Offset;
    held: boolean;
    slot: Slot;
    released: Offset;
  end;

  -- input registers of the next cycle
  CommandInput: record
    valid: boolean;
    slot: Slot;
    bind: boolean;
    zone: Zone;
    start: Offset;
    ring: boolean;
    entry: RingEntry;
    unbind: boolean;
  end;

  ReportInput: record
    kind: Report;
    slot: Slot;
    zone: Zone;
    stripe: Stripe;
    position: Position;
    stop: Offset;
    dead: boolean;
  end;

var
  track: array[Slot] of TrackSlot;
  round_robin: Slot;
  cpl_valid: boolean;

  sources: array[Zone] of Source;
  truth: array[Zone] of array[Stripe] of array[Position] of Truth;
  lost: array[Zone] of array[Stripe] of boolean;
  acks: array[Channel] of AckQueue;
  command: CommandInput;
  report: ReportInput;
  mark: boolean;
  quiet: boolean;

-- mapping

function stripe_stop(s: Stripe): Offset;
begin
  if DATA_UNITS * (s + 1) < CAPACITY then
    return DATA_UNITS * (s + 1);
  endif;
  return CAPACITY;
end;

function channel_of(s: Stripe; u: Position): Channel;
var parity_die: 0..DATA_UNITS;
begin
  parity_die := s % (DATA_UNITS + 1);
  if u = DATA_UNITS then
    return parity_die % CHANNELS;
  endif;
  return ((parity_die + 1 + u) % (DATA_UNITS + 1)) % CHANNELS;
end;

-- ghost truth

function truly_closed(z: Zone; s: Stripe): boolean;
begin
  return forall u: Position do
    truth[z][s][u] = T_DONE | (u < DATA_UNITS & truth[z][s][u] = T_NONE)
  endforall & truth[z][s][DATA_UNITS] = T_DONE;
end;

function zone_busy(z: Zone): boolean;
begin
  return exists s: Stripe do exists u: Position do
    truth[z][s][u] = T_PEND | truth[z][s][u] = T_SENT | truth[z][s][u] = T_PROG
  endexists endexists;
end;

function next_pending(z: Zone): Offset;
var o: Offset;
begin
  o := CAPACITY;
  for s: Stripe do
    for u: Position do
      if u < DATA_UNITS & o = CAPACITY then
        if truth[z][s][u] = T_PEND then
          o := DATA_UNITS * s + u;
        endif;
      endif;
    endfor;
  endfor;
  return o;
end;

function slot_free(k: Slot): boolean;
begin
  return !track[k].bound & forall y: Zone do !(sources[y].held & sources[y].slot = k) endforall;
end;

function ring_room(z: Zone): boolean;
var used: 0..RING + 1;
begin
  if !sources[z].held then
    return true;
  endif;
  used := track[sources[z].slot].count;
  if track[sources[z].slot].head.valid then
    used := used + 1;
  endif;
  return used < RING;
end;

function slot_idle(k: Slot): boolean;
begin
  return forall w: WindowIndex do !track[k].window[w].valid endforall
         & !track[k].head.valid & track[k].count = 0;
end;

-- idle fields

procedure clear_window(k: Slot; w: WindowIndex);
begin
  track[k].window[w].valid := false;
  undefine track[k].window[w].stripe;
  undefine track[k].window[w].stop;
  undefine track[k].window[w].sent;
  undefine track[k].window[w].done;
  undefine track[k].window[w].failed;
end;

procedure clear_track(k: Slot);
begin
  track[k].bound := false;
  undefine track[k].zone;
  undefine track[k].committed;
  track[k].head.valid := false;
  undefine track[k].head.entry;
  undefine track[k].ring;
  track[k].count := 0;
  for s: Stripe do
    track[k].lost[s] := false;
  endfor;
  for w: WindowIndex do
    clear_window(k, w);
  endfor;
end;

procedure clear_command();
begin
  command.valid := false;
  undefine command.slot;
  undefine command.bind;
  undefine command.zone;
  undefine command.start;
  undefine command.ring;
  undefine command.entry;
  undefine command.unbind;
end;

procedure clear_report();
begin
  report.kind := R_NONE;
  undefine report.slot;
  undefine report.zone;
  undefine report.stripe;
  undefine report.position;
  undefine report.stop;
  undefine report.dead;
end;

procedure clear_zone(z: Zone);
begin
  sources[z].state := IDLE;
  sources[z].wp := 0;
  sources[z].held := false;
  undefine sources[z].slot;
  sources[z].released := 0;
  for s: Stripe do
    lost[z][s] := false;
    for u: Position do
      truth[z][s][u] := T_NONE;
    endfor;
  endfor;
end;

procedure push_ack(c: Channel; z: Zone; s: Stripe; u: Position; fail: boolean; owed: boolean);
begin
  assert acks[c].count < ACK_DEPTH "acknowledgment queue overflow";
  acks[c].entry[acks[c].count].zone := z;
  acks[c].entry[acks[c].count].stripe := s;
  acks[c].entry[acks[c].count].position := u;
  acks[c].entry[acks[c].count].fail := fail;
  acks[c].entry[acks[c].count].owed := owed;
  acks[c].count := acks[c].count + 1;
end;

procedure pop_ack(c: Channel);
begin
  for i: AckIndex do
    if i + 1 < acks[c].count then
      acks[c].entry[i] := acks[c].entry[i + 1];
    endif;
  endfor;
  acks[c].count := acks[c].count - 1;
  undefine acks[c].entry[acks[c].count];
end;

startstate "reset"
begin
  for k: Slot do
    clear_track(k);
  endfor;
  round_robin := 0;
  cpl_valid := false;
  for z: Zone do
    clear_zone(z);
  endfor;
  for c: Channel do
    acks[c].count := 0;
    undefine acks[c].entry;
  endfor;
  clear_command();
  clear_report();
  mark := false;
  quiet := false;
end;

-- allocator: one command for the next cycle

ruleset z: Zone; n: Units do
  rule "append"
    !command.valid & !quiet & sources[z].state != FULL & sources[z].wp + n <= CAPACITY & ring_room(z)
    & (sources[z].held | exists k: Slot do slot_free(k) endexists)
  ==>
  var k: Slot;
  var found: boolean;
  begin
    command.valid := true;
    command.bind := false;
    command.unbind := false;
    if sources[z].held then
      k := sources[z].slot;
    else
      found := false;
      for j: Slot do
        if slot_free(j) & !found then
          found := true;
          k := j;
        endif;
      endfor;
      command.bind := true;
      command.zone := z;
      command.start := sources[z].wp;
      sources[z].held := true;
      sources[z].slot := k;
    endif;
    command.slot := k;
    command.ring := true;
    command.entry.first := sources[z].wp;
    command.entry.stop := sources[z].wp + n;
    command.entry.append := true;
    for i: Units do
      if i <= n then
        truth[z][(sources[z].wp + i - 1) / DATA_UNITS][(sources[z].wp + i - 1) % DATA_UNITS] := T_PEND;
      endif;
    endfor;
    sources[z].wp := sources[z].wp + n;
    if sources[z].wp = CAPACITY then
      sources[z].state := FULL;
    else
      sources[z].state := OPEN;
    endif;
  end;

  rule "close"
    !command.valid & !quiet & sources[z].state = OPEN & n = 1 & ring_room(z)
  ==>
  begin
    command.valid := true;
    command.bind := false;
    command.unbind := false;
    command.slot := sources[z].slot;
    command.ring := true;
    command.entry.first := sources[z].wp;
    command.entry.stop := sources[z].wp;
    command.entry.append := false;
    if sources[z].wp % DATA_UNITS != 0 then
      sources[z].wp := sources[z].wp + DATA_UNITS - sources[z].wp % DATA_UNITS;
    endif;
    if sources[z].wp >= CAPACITY then
      sources[z].wp := CAPACITY;
      sources[z].state := FULL;
    else
      sources[z].state := CLOSED;
    endif;
  end;

  rule "return slot"
    !command.valid & sources[z].held & sources[z].state != OPEN & !zone_busy(z) & n = 1
    & slot_idle(sources[z].slot)
  ==>
  begin
    command.valid := true;
    command.bind := false;
    command.ring := false;
    command.unbind := true;
    command.slot := sources[z].slot;
    sources[z].held := false;
    undefine sources[z].slot;
  end;

  -- Repeated acknowledgments are modelled only within one configuration of
  -- their zone, so CONFIG waits for them.
  rule "config"
    ZONE_CONFIG & !command.valid & !quiet & !sources[z].held & sources[z].state != OPEN & n = 1
    & forall c: Channel do forall i: AckIndex do
        i < acks[c].count -> (acks[c].entry[i].zone != z | acks[c].entry[i].owed)
      endforall endforall
  ==>
  begin
    clear_zone(z);
  end;
endruleset;

-- mapper and dispatch: one stripe opening or sent report for the next cycle

ruleset z: Zone do
  rule "open stripe"
    report.kind = R_NONE & !mark & sources[z].held & next_pending(z) < CAPACITY
    & next_pending(z) % DATA_UNITS = 0
  ==>
  var s: Stripe;
  var k: Slot;
  begin
    s := next_pending(z) / DATA_UNITS;
    k := sources[z].slot;
    -- window_free, and the stripe not opened yet
    if track[k].bound & !track[k].window[s % WINDOW].valid then
      report.kind := R_OPEN;
      report.slot := k;
      report.zone := z;
      report.stripe := s;
      report.stop := stripe_stop(s);
    endif;
  end;

  rule "data unit sent"
    report.kind = R_NONE & !mark & sources[z].held & next_pending(z) < CAPACITY
  ==>
  var s: Stripe;
  var u: Position;
  var k: Slot;
  begin
    s := next_pending(z) / DATA_UNITS;
    u := next_pending(z) % DATA_UNITS;
    k := sources[z].slot;
    if track[k].window[s % WINDOW].valid then
      if track[k].window[s % WINDOW].stripe = s then
        report.kind := R_DATA;
        report.slot := k;
        report.zone := z;
        report.stripe := s;
        report.position := u;
        report.dead := false;
        truth[z][s][u] := T_SENT;
      endif;
    endif;
  end;
endruleset;

ruleset k: Slot; w: WindowIndex do
  rule "parity unit sent"
    report.kind = R_NONE & !mark & track[k].bound & track[k].window[w].valid
  ==>
  var z: Zone;
  var s: Stripe;
  begin
    z := track[k].zone;
    s := track[k].window[w].stripe;
    if !track[k].window[w].sent[DATA_UNITS] & truth[z][s][DATA_UNITS] = T_NONE
       & sources[z].wp >= track[k].window[w].stop
       & forall u: Position do truth[z][s][u] != T_PEND endforall then
      report.kind := R_PARITY;
      report.slot := k;
      report.zone := z;
      report.stripe := s;
      report.position := DATA_UNITS;
      report.dead := false;
      truth[z][s][DATA_UNITS] := T_SENT;
    endif;
  end;
endruleset;

-- channel controllers

ruleset z: Zone; s: Stripe; u: Position; fail: boolean do
  rule "program ends"
    truth[z][s][u] = T_PROG & acks[channel_of(s, u)].count < ACK_DEPTH
  ==>
  begin
    push_ack(channel_of(s, u), z, s, u, fail, true);
    truth[z][s][u] := T_DONE;
    if fail then
      lost[z][s] := true;
    endif;
  end;

  -- A repeated acknowledgment, or one that should have been dropped at a
  -- channel reset, for a unit that is already done. It is never owed. The
  -- acknowledgment FIFOs are held in reset while chrst_mark is pending, and
  -- no controller can acknowledge a unit before its sent report.
  rule "late or repeated acknowledgment"
    !quiet & !fail & !mark & truth[z][s][u] = T_DONE & acks[channel_of(s, u)].count < ACK_DEPTH
    & !(report.kind != R_NONE & report.kind != R_OPEN & report.zone = z & report.stripe = s & report.position = u)
  ==>
  begin
    push_ack(channel_of(s, u), z, s, u, false, false);
  end;
endruleset;

rule "channel reset"
  !quiet & !mark
==>
begin
  mark := true;
  for z: Zone do
    for s: Stripe do
      for u: Position do
        if truth[z][s][u] = T_SENT | truth[z][s][u] = T_PROG then
          truth[z][s][u] := T_DONE;
          lost[z][s] := true;
        endif;
      endfor;
    endfor;
  endfor;
  if report.kind = R_DATA | report.kind = R_PARITY then
    report.dead := true;
  endif;
end;

rule "host stops"
  !quiet
==>
begin
  quiet := true;
end;

ruleset z: Zone do
  rule "host closes after stopping"
    quiet & !command.valid & sources[z].state = OPEN & ring_room(z)
  ==>
  begin
    command.valid := true;
    command.bind := false;
    command.unbind := false;
    command.slot := sources[z].slot;
    command.ring := true;
    command.entry.first := sources[z].wp;
    command.entry.stop := sources[z].wp;
    command.entry.append := false;
    if sources[z].wp % DATA_UNITS != 0 then
      sources[z].wp := sources[z].wp + DATA_UNITS - sources[z].wp % DATA_UNITS;
    endif;
    if sources[z].wp >= CAPACITY then
      sources[z].wp := CAPACITY;
      sources[z].state := FULL;
    else
      sources[z].state := CLOSED;
    endif;
  end;
endruleset;

-- Let the host start again once everything has drained. A state with work
-- left whose rules all stutter is then reported as a deadlock.
rule "drained"
  quiet & !command.valid & report.kind = R_NONE & !mark & !cpl_valid
  & forall k: Slot do !track[k].bound endforall
  & forall c: Channel do acks[c].count = 0 endforall
==>
begin
  quiet := false;
end;

-- one core clock edge of the tracker

ruleset take0: boolean; take1: boolean; ready: boolean do
  rule "clock"
    (!take0 | acks[0].count > 0) & (!take1 | acks[1].count > 0)
    & (command.valid | report.kind != R_NONE | mark | take0 | take1 | cpl_valid
       | exists k: Slot do track[k].bound endexists)
  ==>
  var next: array[Slot] of TrackSlot;
  var taken: array[Channel] of boolean;
  var a: Ack;
  var k: Slot;
  var w: WindowIndex;
  var s: Stripe;
  var z: Zone;
  var found: boolean;
  var fail: boolean;
  begin
    next := track;
    taken[0] := take0;
    taken[1] := take1;

    -- completion register drains when cpl_tready is high
    if ready then
      cpl_valid := false;
    endif;

    -- commit the oldest stripe of each slot
    for j: Slot do
      if track[j].bound then
        if track[j].committed < CAPACITY then
          s := track[j].committed / DATA_UNITS;
          w := s % WINDOW;
          if track[j].window[w].valid then
            assert track[j].window[w].stripe = s "oldest stripe missing from the window";
            if track[j].window[w].sent[DATA_UNITS]
               & forall u: Position do track[j].window[w].sent[u] = track[j].window[w].done[u] endforall then
              assert truly_closed(track[j].zone, s) "stripe committed before it closed";
              assert track[j].window[w].failed = lost[track[j].zone][s] "stripe failure lost";
              next[j].committed := track[j].window[w].stop;
              next[j].lost[s] := track[j].window[w].failed;
              next[j].window[w].valid := false;
              undefine next[j].window[w].stripe;
              undefine next[j].window[w].stop;
              undefine next[j].window[w].sent;
              undefine next[j].window[w].done;
              undefine next[j].window[w].failed;
            endif;
          endif;
        endif;
      endif;
    endfor;

    -- release one completion, slots served in turn
    if !cpl_valid then
      found := false;
      for i: Slot do
        k := (round_robin + i) % SLOTS;
        if !found & track[k].bound & track[k].head.valid then
          if track[k].head.entry.stop <= track[k].committed then
              found := true;
              z := track[k].zone;
              fail := false;
              for t: Stripe do
                if track[k].head.entry.append & DATA_UNITS * t < track[k].head.entry.stop
                   & stripe_stop(t) > track[k].head.entry.first then
                  assert truly_closed(z, t) "completion before its stripe closed";
                  assert track[k].lost[t] = lost[z][t] "wrong PROGRAM_FAIL status";
                  fail := fail | track[k].lost[t];
                endif;
              endfor;
              assert track[k].head.entry.first >= sources[z].released "completion out of command order";
              sources[z].released := track[k].head.entry.stop;
              cpl_valid := true;
              next[k].head.valid := false;
              undefine next[k].head.entry;
              round_robin := (k + 1) % SLOTS;
          endif;
        endif;
      endfor;
    endif;

    -- refill ring heads one cycle after they empty
    for j: Slot do
      if track[j].bound & !track[j].head.valid & track[j].count > 0 then
        next[j].head.valid := true;
        next[j].head.entry := track[j].ring[0];
        for i: RingIndex do
          if i + 1 < track[j].count then
            next[j].ring[i] := track[j].ring[i + 1];
          endif;
        endfor;
        next[j].count := track[j].count - 1;
        undefine next[j].ring[next[j].count];
      endif;
    endfor;

    -- ring write, slot binding and return
    if command.valid then
      k := command.slot;
      if command.bind then
        next[k].bound := true;
        next[k].zone := command.zone;
        next[k].committed := command.start;
        for t: Stripe do
          next[k].lost[t] := false;
        endfor;
      endif;
      if command.ring then
        assert next[k].count < RING "ring overflow";
        next[k].ring[next[k].count] := command.entry;
        next[k].count := next[k].count + 1;
      endif;
      if command.unbind then
        assert slot_idle(k) "slot returned while busy";
        next[k].bound := false;
        undefine next[k].zone;
        undefine next[k].committed;
        for t: Stripe do
          next[k].lost[t] := false;
        endfor;
      endif;
    endif;

    -- stripe opening and sent reports, then acknowledgments, then chrst_mark
    if report.kind = R_OPEN then
      k := report.slot;
      w := report.stripe % WINDOW;
      assert !next[k].window[w].valid "stripe opened over a live window entry";
      next[k].window[w].valid := true;
      next[k].window[w].stripe := report.stripe;
      next[k].window[w].stop := report.stop;
      for u: Position do
        next[k].window[w].sent[u] := false;
        next[k].window[w].done[u] := false;
      endfor;
      next[k].window[w].failed := false;
    elsif report.kind = R_DATA | report.kind = R_PARITY then
      k := report.slot;
      w := report.stripe % WINDOW;
      assert next[k].window[w].valid & next[k].window[w].stripe = report.stripe "sent report without its stripe";
      next[k].window[w].sent[report.position] := true;
      if !report.dead then
        truth[report.zone][report.stripe][report.position] := T_PROG;
      endif;
    endif;

    for c: Channel do
      if taken[c] then
        a := acks[c].entry[0];
        pop_ack(c);
        found := false;
        for j: Slot do
          if next[j].bound then
            if next[j].zone = a.zone then
              w := a.stripe % WINDOW;
              if next[j].window[w].valid then
                if next[j].window[w].stripe = a.stripe & next[j].window[w].sent[a.position]
                   & !next[j].window[w].done[a.position] then
                  assert a.owed "acknowledgment counted against a unit it does not belong to";
                  found := true;
                  next[j].window[w].done[a.position] := true;
                  if a.fail then
                    next[j].window[w].failed := true;
                  endif;
                endif;
              endif;
            endif;
          endif;
        endfor;
        assert found | !a.owed "owed acknowledgment found no unit";
      endif;
    endfor;

    -- An acknowledgment taken in the cycle of chrst_mark still counts. Every
    -- other one left in a FIFO is flushed by the channel reset.
    if mark then
      for c: Channel do
        for i: AckIndex do
          if i < acks[c].count then
            if acks[c].entry[i].owed then
              lost[acks[c].entry[i].zone][acks[c].entry[i].stripe] := true;
            endif;
          endif;
        endfor;
        acks[c].count := 0;
        undefine acks[c].entry;
      endfor;
      for j: Slot do
        for v: WindowIndex do
          if next[j].window[v].valid then
            for u: Position do
              if next[j].window[v].sent[u] & !next[j].window[v].done[u] then
                next[j].window[v].done[u] := true;
                next[j].window[v].failed := true;
              endif;
            endfor;
          endif;
        endfor;
      endfor;
    endif;

    track := next;
    clear_command();
    clear_report();
    mark := false;
  end;
endruleset;

-- properties

invariant "one slot per zone"
  forall j: Slot do forall k: Slot do
    (j != k & track[j].bound & track[k].bound) -> track[j].zone != track[k].zone
  endforall endforall;
