-- Codeword-slot ordering, cycle by cycle

const
  LANES: 2;
  SLOTS: 2;
  TERMINALS: 2;
  POSITIONS: 2;
  ENTRIES: 2;
  CLOSES: 2;
  IN_FLIGHT: 3;
  WORDS: 1;

type
  lane_t: 0..LANES-1;
  lane_choice_t: 0..LANES;
  flags_t: array[lane_t] of boolean;
  slot_t: scalarset(SLOTS);
  terminal_t: scalarset(TERMINALS);
  position_t: 0..POSITIONS-1;
  word_count_t: 0..POSITIONS;
  entry_t: 0..ENTRIES-1;
  count_t: 0..ENTRIES;
  close_t: 0..CLOSES-1;
  close_count_t: 0..CLOSES;
  wait_t: 0..CLOSES+1;
  ahead_t: -1..CLOSES+1;
  writes_t: 0..LANES*ENTRIES;
  queue_t: 0..WORDS;
  pairing_t: enum { no_pairing, paired_lane0, paired_lane1, descriptor_discarded };

  -- Where a segment is, from pairing to its last codeword write. The state read
  -- is issued in read1; the start register holds it in loaded.
  phase_t: enum { paired, read1, read2, loaded, reading, written, combined };

  -- Segment-table entry. Ages are kept as the number of older entries in each
  -- other lane, since the tables themselves are in pairing order.
  entry_r: record
    terminal: terminal_t;
    slot: slot_t;
    position: position_t;
    drain_wait: wait_t;
    phase: phase_t;
    older: array[lane_t] of count_t;
    codewords_ahead: ahead_t;
    writes_ahead: writes_t;
  end;

  -- Closing-queue entry, with its ghost fields last
  close_r: record
    slot: slot_t;
    discarded: boolean;
    codewords_ahead: ahead_t;
    closes_ahead: wait_t;
  end;

var
  -- Pairing in the cycle just ended, whose descriptor fields are chosen next
  pairing: pairing_t;
  ending: boolean;

  -- Scheduler
  table: array[lane_t] of array[entry_t] of entry_r;
  table_count: array[lane_t] of count_t;
  pending: array[slot_t] of wait_t;
  closes: array[close_t] of close_r;
  close_count: close_count_t;

  -- Egress
  draining: boolean;
  drain: close_r;
  issued: word_count_t;
  arriving: boolean;
  queued: queue_t;

  -- Sequential meaning
  undrained: array[slot_t] of wait_t;
  unwritten: array[terminal_t] of writes_t;

-- Queries on the segment tables

function older(m: lane_t; j: entry_t; l: lane_t; i: entry_t): boolean;
begin
  if m = l then
    return j < i;
  endif;
  return j < table[l][i].older[m];
end;

function started(e: entry_r): boolean;
begin
  return e.phase != paired;
end;

function is_written(e: entry_r): boolean;
begin
  return e.phase = written | e.phase = combined;
end;

function is_combined(e: entry_r): boolean;
begin
  return e.phase = combined;
end;

function candidate(l: lane_t): count_t;
begin
  for i: entry_t do
    if i < table_count[l] & !started(table[l][i]) then
      return i;
    endif;
  endfor;
  return ENTRIES;
end;

function start_allowed(l: lane_t; i: entry_t): boolean;
var e: entry_r;
begin
  e := table[l][i];
  if e.drain_wait != 0 then
    return false;
  endif;
  for m: lane_t do
    for j: entry_t do
      if j < table_count[m] & older(m, j, l, i) then
        if table[m][j].terminal = e.terminal & !is_written(table[m][j]) then
          return false;
        endif;
        if table[m][j].slot = e.slot & table[m][j].position = e.position
           & !is_combined(table[m][j]) then
          return false;
        endif;
      endif;
    endfor;
  endfor;
  return true;
end;

-- A lane's next state read waits until its start register has been taken
function start_busy(l: lane_t): boolean;
begin
  return exists i: entry_t do
    i < table_count[l] & (table[l][i].phase = read1 | table[l][i].phase = read2 | table[l][i].phase = loaded)
  endexists;
end;

function slot_busy(s: slot_t): boolean;
begin
  return exists m: lane_t do exists j: entry_t do
    j < table_count[m] & table[m][j].slot = s & table[m][j].drain_wait = 0 & !is_combined(table[m][j])
  endexists endexists;
end;

function find_phase(l: lane_t; p: phase_t): count_t;
begin
  for i: entry_t do
    if i < table_count[l] & table[l][i].phase = p then
      return i;
    endif;
  endfor;
  return ENTRIES;
end;

-- The lane's oldest segment not yet combined, once it is written back
function combine_index(l: lane_t): count_t;
begin
  for i: entry_t do
    if i < table_count[l] & !is_combined(table[l][i]) then
      if table[l][i].phase = written then
        return i;
      endif;
      return ENTRIES;
    endif;
  endfor;
  return ENTRIES;
end;

-- Whether every segment of the same codeword older than (l, i) at its position has combined
function older_added(l: lane_t; i: entry_t): boolean;
var e: entry_r;
begin
  e := table[l][i];
  return forall m: lane_t do forall j: entry_t do
    (j < table_count[m] & older(m, j, l, i) & table[m][j].slot = e.slot
     & table[m][j].codewords_ahead = e.codewords_ahead & table[m][j].position = e.position)
    -> is_combined(table[m][j])
  endforall endforall;
end;

-- Whether every segment of the draining codeword at position p has combined
function all_added(s: slot_t; p: position_t): boolean;
begin
  return forall m: lane_t do forall j: entry_t do
    (j < table_count[m] & table[m][j].slot = s & table[m][j].codewords_ahead = 0
     & table[m][j].position = p)
    -> is_combined(table[m][j])
  endforall endforall;
end;

function in_flight(): 0..LANES*ENTRIES;
var n: 0..LANES*ENTRIES;
begin
  n := 0;
  for l: lane_t do
    n := n + table_count[l];
  endfor;
  return n;
end;

function undrained_total(): 0..SLOTS*(CLOSES+1);
var n: 0..SLOTS*(CLOSES+1);
begin
  n := 0;
  for s: slot_t do
    n := n + undrained[s];
  endfor;
  return n;
end;

function quiescent(): boolean;
begin
  return close_count = 0 & !draining & queued = 0
    & forall l: lane_t do table_count[l] = 0 endforall;
end;

-- Updates at the end of a cycle

procedure leave(l: lane_t);
begin
  for i: entry_t do
    if i + 1 < table_count[l] then
      table[l][i] := table[l][i + 1];
    endif;
  endfor;
  table_count[l] := table_count[l] - 1;
  undefine table[l][table_count[l]];
  for m: lane_t do
    for j: entry_t do
      if m != l & j < table_count[m] & table[m][j].older[l] > 0 then
        table[m][j].older[l] := table[m][j].older[l] - 1;
      endif;
    endfor;
  endfor;
end;

procedure drain_ended(s: slot_t);
begin
  for m: lane_t do
    for j: entry_t do
      if j < table_count[m] & table[m][j].slot = s then
        if table[m][j].drain_wait != 0 then
          table[m][j].drain_wait := table[m][j].drain_wait - 1;
        endif;
        if table[m][j].codewords_ahead >= 0 then
          table[m][j].codewords_ahead := table[m][j].codewords_ahead - 1;
        endif;
      endif;
    endfor;
  endfor;
  for i: close_t do
    if i < close_count then
      if closes[i].slot = s then
        closes[i].codewords_ahead := closes[i].codewords_ahead - 1;
      endif;
      closes[i].closes_ahead := closes[i].closes_ahead - 1;
    endif;
  endfor;
  assert pending[s] > 0 "drain end with no close pending";
  pending[s] := pending[s] - 1;
  undrained[s] := undrained[s] - 1;
end;

procedure terminal_written(t: terminal_t);
begin
  for m: lane_t do
    for j: entry_t do
      if j < table_count[m] & table[m][j].terminal = t & table[m][j].writes_ahead > 0 then
        table[m][j].writes_ahead := table[m][j].writes_ahead - 1;
      endif;
    endfor;
  endfor;
  unwritten[t] := unwritten[t] - 1;
end;

procedure close(s: slot_t; discarded: boolean);
begin
  closes[close_count].slot := s;
  closes[close_count].discarded := discarded;
  closes[close_count].codewords_ahead := undrained[s];
  closes[close_count].closes_ahead := undrained_total();
  close_count := close_count + 1;
  pending[s] := pending[s] + 1;
  undrained[s] := undrained[s] + 1;
end;

-- One clock cycle

procedure cycle(pair: pairing_t; done: flags_t; combine: flags_t; ready: boolean);
var
  drain_end: boolean;
  drain_slot: slot_t;
  write_lane: lane_choice_t;
  write_index: count_t;
  read_lane: lane_choice_t;
  read_index: count_t;
  leaving: flags_t;
  take: flags_t;
  start_drain: boolean;
  issue: boolean;
  e: entry_r;
  k: count_t;
begin
  -- Decide from the registers
  drain_end := draining & arriving & issued = POSITIONS;
  if draining then
    drain_slot := drain.slot;
  endif;

  write_lane := LANES;
  for l: lane_t do
    if write_lane = LANES & done[l] then
      write_lane := l;
      write_index := find_phase(l, reading);
    endif;
  endfor;

  read_lane := LANES;
  if write_lane = LANES then
    for l: lane_t do
      if read_lane = LANES & candidate(l) < ENTRIES & !start_busy(l) then
        if start_allowed(l, candidate(l)) then
          read_lane := l;
          read_index := candidate(l);
        endif;
      endif;
    endfor;
  endif;

  for l: lane_t do
    leaving[l] := table_count[l] > 0 & is_combined(table[l][0]);
    take[l] := find_phase(l, loaded) < ENTRIES & find_phase(l, reading) = ENTRIES;
  endfor;

  start_drain := !draining & close_count > 0;
  if start_drain then
    start_drain := !slot_busy(closes[0].slot);
  endif;
  issue := draining & issued < POSITIONS & queued + (arriving ? 1 : 0) < WORDS;

  -- Check the memory reads against the registers
  if issue then
    assert all_added(drain.slot, issued) "codeword leaves without all of its segments";
  endif;
  for l: lane_t do
    if combine[l] then
      k := combine_index(l);
      assert table[l][k].codewords_ahead = 0 "segment combines while an earlier codeword of its slot is undrained";
      assert older_added(l, k) "LLR added out of descriptor order";
    endif;
  endfor;
  if read_lane != LANES then
    assert table[read_lane][read_index].writes_ahead = 0 "segment reads a state entry before an earlier write-back";
  endif;
  if write_lane != LANES then
    assert table[write_lane][write_index].writes_ahead = 0 "state written back out of descriptor order";
  endif;

  -- Lanes and the state port
  for l: lane_t do
    for i: entry_t do
      if i < table_count[l] then
        switch table[l][i].phase
        case read1:
          table[l][i].phase := read2;
        case read2:
          table[l][i].phase := loaded;
        case loaded:
          if take[l] then
            table[l][i].phase := reading;
          endif;
        else
        endswitch;
      endif;
    endfor;
    if combine[l] then
      table[l][combine_index(l)].phase := combined;
    endif;
  endfor;
  if write_lane != LANES then
    table[write_lane][write_index].phase := written;
    terminal_written(table[write_lane][write_index].terminal);
  endif;
  if read_lane != LANES then
    table[read_lane][read_index].phase := read1;
  endif;

  -- Egress
  if drain_end then
    draining := false;
    undefine drain;
    undefine issued;
    arriving := false;
    queued := queued + 1;
    drain_ended(drain_slot);
  elsif draining then
    if arriving then
      queued := queued + 1;
    endif;
    arriving := issue;
    if issue then
      issued := issued + 1;
    endif;
  endif;
  if queued > 0 & ready then
    queued := queued - 1;
  endif;
  if start_drain then
    assert closes[0].codewords_ahead = 0 "codeword drains ahead of an earlier one of its slot";
    assert closes[0].closes_ahead = 0 "codewords leave out of descriptor order";
    draining := true;
    drain := closes[0];
    issued := 0;
    arriving := false;
    for i: close_t do
      if i + 1 < close_count then
        closes[i] := closes[i + 1];
      endif;
    endfor;
    close_count := close_count - 1;
    undefine closes[close_count];
  endif;

  -- Entries that were written back and combined leave
  for l: lane_t do
    if leaving[l] then
      leave(l);
    endif;
  endfor;

  -- Pairing, completed by the rules that choose the descriptor
  pairing := pair;
end;

-- The entry of the pairing in the cycle just ended. Its drain_wait is the slot's
-- count of pending closes after that cycle, which leaves out a drain that ended in it.
ruleset s: slot_t; t: terminal_t; p: position_t; c: boolean do
  rule "paired descriptor"
    pairing = paired_lane0 | pairing = paired_lane1
  ==>
  var e: entry_r;
  var l: lane_t;
  begin
    l := (pairing = paired_lane0 ? 0 : 1);
    e.terminal := t;
    e.slot := s;
    e.position := p;
    e.drain_wait := pending[s];
    e.phase := paired;
    for m: lane_t do
      if m = l then
        e.older[m] := 0;
      else
        e.older[m] := table_count[m];
      endif;
    endfor;
    e.codewords_ahead := undrained[s];
    e.writes_ahead := unwritten[t];
    table[l][table_count[l]] := e;
    table_count[l] := table_count[l] + 1;
    unwritten[t] := unwritten[t] + 1;
    if c then
      close(s, false);
    endif;
    pairing := no_pairing;
  end;
end;

-- A discarded descriptor adds nothing, and closes its slot if its last bit is set
ruleset s: slot_t do
  rule "discarded last descriptor"
    pairing = descriptor_discarded
  ==>
  begin
    close(s, true);
    pairing := no_pairing;
  end;
end;

startstate "reset"
begin
  pairing := no_pairing;
  ending := false;
  close_count := 0;
  undefine closes;
  draining := false;
  undefine drain;
  undefine issued;
  arriving := false;
  queued := 0;
  for l: lane_t do
    table_count[l] := 0;
    undefine table[l];
  endfor;
  for s: slot_t do
    pending[s] := 0;
    undrained[s] := 0;
  endfor;
  for t: terminal_t do
    unwritten[t] := 0;
  endfor;
end;

-- The clock. pair says that the heads of the descriptor and complete-segment queues
-- pair into a lane, or that the descriptor is discarded; done says that a lane writes
-- its segment's state back, which the lower lane does first; combine says that a lane writes its oldest segment's last
-- codeword word; ready is the decoder pool's tready.

ruleset pair: pairing_t; done0: boolean; done1: boolean;
        combine0: boolean; combine1: boolean; ready: boolean do
  rule "cycle"
    pairing = no_pairing
    & (pair = no_pairing | (!ending & close_count < CLOSES))
    & (pair = paired_lane0 -> table_count[0] < ENTRIES & in_flight() < IN_FLIGHT)
    & (pair = paired_lane1 -> table_count[1] < ENTRIES & in_flight() < IN_FLIGHT)
    & (!done0 | find_phase(0, reading) < ENTRIES)
    & (!done1 | (find_phase(1, reading) < ENTRIES & !done0))
    & (!combine0 | combine_index(0) < ENTRIES)
    & (!combine1 | combine_index(1) < ENTRIES)
    & (!ready | queued > 0 | arriving)
  ==>
  var done: flags_t;
  var combine: flags_t;
  begin
    done[0] := done0;
    done[1] := done1;
    combine[0] := combine0;
    combine[1] := combine1;
    cycle(pair, done, combine, ready);
  end;
end;

-- Descriptors stop for a while, and everything in flight must then finish

rule "stop descriptors"
  !ending
==>
begin
  ending := true;
end;

rule "resume descriptors"
  ending & quiescent()
==>
begin
  ending := false;
end;

-- Properties

invariant "pending closes match the closing queue and the drain"
  forall s: slot_t do
    pending[s] = (draining & drain.slot = s ? 1 : 0)
      + (close_count > 0 & closes[0].slot = s ? 1 : 0)
      + (close_count > 1 & closes[1].slot = s ? 1 : 0)
  endforall;

invariant "drain_wait counts the undrained codewords ahead"
  forall l: lane_t do forall i: entry_t do
    i < table_count[l] ->
      table[l][i].drain_wait = (table[l][i].codewords_ahead > 0 ? table[l][i].codewords_ahead : 0)
  endforall endforall;

-- A segment of the closed codeword X waits for its terminal in one lane while a
-- segment of the next codeword Y in the same slot is the next to start in the other lane
cover "segment of X held by its terminal, Y ready in the other lane"
  exists l: lane_t do exists m: lane_t do exists i: entry_t do exists j: entry_t do
    l != m & i < table_count[l] & j < table_count[m]
    & candidate(l) = i & table[l][i].writes_ahead > 0
    & (exists k: close_t do k < close_count & closes[k].slot = table[l][i].slot
         & closes[k].codewords_ahead = table[l][i].codewords_ahead endexists)
    & candidate(m) = j & table[m][j].slot = table[l][i].slot
    & table[m][j].codewords_ahead = table[l][i].codewords_ahead + 1
  endexists endexists endexists endexists;

-- A discarded last-flag descriptor closes Y while the slot is still closing for X,
-- and a segment of the codeword after Y is paired
cover "discarded close of Y behind X, next codeword paired"
  close_count > 0 & closes[close_count - 1].discarded
  & closes[close_count - 1].codewords_ahead > 0
  & exists m: lane_t do exists j: entry_t do
      j < table_count[m] & table[m][j].slot = closes[close_count - 1].slot
      & table[m][j].codewords_ahead = closes[close_count - 1].codewords_ahead + 1
    endexists endexists;
