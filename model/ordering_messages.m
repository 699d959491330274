-- Codeword-slot ordering, message level

const
  LANES: 2;
  SLOTS: 2;
  TERMINALS: 2;
  POSITIONS: 2;
  ENTRIES: 2;
  CLOSES: 2;
  IN_FLIGHT: 3;

type
  lane_t: scalarset(LANES);
  slot_t: scalarset(SLOTS);
  terminal_t: scalarset(TERMINALS);
  position_t: 0..POSITIONS-1;
  entry_t: 0..ENTRIES-1;
  count_t: 0..ENTRIES;
  close_t: 0..CLOSES-1;
  close_count_t: 0..CLOSES;
  wait_t: 0..CLOSES+1;
  ahead_t: -1..CLOSES+1;
  writes_t: 0..LANES*ENTRIES;

  -- Segment-table entry. Ages are kept as the number of older entries in each
  -- other lane, since the tables themselves are in pairing order.
  entry_r: record
    terminal: terminal_t;
    slot: slot_t;
    first: position_t;
    last: position_t;
    drain_wait: wait_t;
    started: boolean;
    written: boolean;
    combined: boolean;
    older: array[lane_t] of count_t;
    codewords_ahead: ahead_t;
    writes_ahead: writes_t;
  end;

  -- Segment as the lane holds it
  segment_r: record
    terminal: terminal_t;
    slot: slot_t;
    first: position_t;
    last: position_t;
    written: boolean;
    combined: boolean;
  end;

  lane_r: record
    start_full: boolean;
    start: segment_r;
    count: count_t;
    segment: array[entry_t] of segment_r;
  end;

  -- Closing-queue entry, with its ghost fields last
  close_r: record
    slot: slot_t;
    discarded: boolean;
    codewords_ahead: ahead_t;
    closes_ahead: wait_t;
  end;

var
  -- Scheduler
  table: array[lane_t] of array[entry_t] of entry_r;
  table_count: array[lane_t] of count_t;
  pending: array[slot_t] of wait_t;
  closes: array[close_t] of close_r;
  close_count: close_count_t;
  ending: boolean;

  -- Lanes
  lane: array[lane_t] of lane_r;

  -- Egress
  draining: boolean;
  drain: close_r;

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

function overlap(a: entry_r; b: entry_r): boolean;
begin
  return a.first <= b.last & b.first <= a.last;
end;

function candidate(l: lane_t): count_t;
begin
  for i: entry_t do
    if i < table_count[l] & !table[l][i].started then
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
        if table[m][j].terminal = e.terminal & !table[m][j].written then
          return false;
        endif;
        if table[m][j].slot = e.slot & overlap(table[m][j], e) & !table[m][j].combined then
          return false;
        endif;
      endif;
    endfor;
  endfor;
  return true;
end;

function slot_busy(s: slot_t): boolean;
begin
  return exists m: lane_t do exists j: entry_t do
    j < table_count[m] & table[m][j].slot = s & table[m][j].drain_wait = 0 & !table[m][j].combined
  endexists endexists;
end;

-- Whether table entry (m, j) has added its LLRs. The lane's segments are the
-- oldest entries of its table, in the same order.
function added(m: lane_t; j: entry_t): boolean;
begin
  return j < lane[m].count & lane[m].segment[j].combined;
end;

-- Whether every segment of codeword (s, ahead) older than (l, i) that overlaps it has added
function older_added(s: slot_t; ahead: ahead_t; l: lane_t; i: entry_t): boolean;
begin
  return forall m: lane_t do forall j: entry_t do
    (j < table_count[m] & older(m, j, l, i) & table[m][j].slot = s
     & table[m][j].codewords_ahead = ahead & overlap(table[m][j], table[l][i]))
    -> added(m, j)
  endforall endforall;
end;

-- Whether every segment of the draining codeword that covers position p has added
function all_added(s: slot_t; p: position_t): boolean;
begin
  return forall m: lane_t do forall j: entry_t do
    (j < table_count[m] & table[m][j].slot = s & table[m][j].codewords_ahead = 0
     & table[m][j].first <= p & p <= table[m][j].last)
    -> added(m, j)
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

function quiescent(): boolean;
begin
  return close_count = 0 & !draining
    & forall l: lane_t do table_count[l] = 0 & lane[l].count = 0 & !lane[l].start_full endforall;
end;

-- Queries on the lanes

function start_ready(l: lane_t): boolean;
begin
  return candidate(l) < ENTRIES & !lane[l].start_full & start_allowed(l, candidate(l));
end;

function oldest_unwritten(l: lane_t): count_t;
begin
  for i: entry_t do
    if i < lane[l].count & !lane[l].segment[i].written then
      return i;
    endif;
  endfor;
  return ENTRIES;
end;

-- The write-back (s + 513) always comes before the segment's last codeword write
function oldest_uncombined(l: lane_t): count_t;
begin
  for i: entry_t do
    if i < lane[l].count & !lane[l].segment[i].combined then
      if lane[l].segment[i].written then
        return i;
      endif;
      return ENTRIES;
    endif;
  endfor;
  return ENTRIES;
end;

-- Messages to the scheduler

procedure close(s: slot_t; discarded: boolean);
var order: wait_t;
begin
  assert close_count < CLOSES "close while the closing queue is full";
  order := close_count;
  if draining then
    order := order + 1;
  endif;
  closes[close_count].slot := s;
  closes[close_count].discarded := discarded;
  closes[close_count].codewords_ahead := undrained[s];
  closes[close_count].closes_ahead := order;
  close_count := close_count + 1;
  pending[s] := pending[s] + 1;
  undrained[s] := undrained[s] + 1;
end;

procedure leave(l: lane_t);
begin
  if table_count[l] > 0 & table[l][0].written & table[l][0].combined then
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
  endif;
end;

procedure written_back(l: lane_t; k: entry_t);
begin
  assert k < table_count[l] & table[l][k].started & !table[l][k].written
    & (k = 0 | table[l][k - 1].written) "write-back that the scheduler does not expect";
  table[l][k].written := true;
end;

procedure combined(l: lane_t; k: entry_t);
begin
  assert k < table_count[l] & table[l][k].started & !table[l][k].combined
    & (k = 0 | table[l][k - 1].combined) "combined flag that the scheduler does not expect";
  table[l][k].combined := true;
end;

procedure drain_ended(s: slot_t);
begin
  for m: lane_t do
    for j: entry_t do
      if j < table_count[m] & table[m][j].slot = s & table[m][j].drain_wait != 0 then
        table[m][j].drain_wait := table[m][j].drain_wait - 1;
      endif;
    endfor;
  endfor;
  assert pending[s] > 0 "drain end with no close pending";
  pending[s] := pending[s] - 1;
end;

-- Message to a lane

procedure load_start(l: lane_t; e: entry_r);
begin
  assert !lane[l].start_full "start while the lane's start register is full";
  lane[l].start_full := true;
  lane[l].start.terminal := e.terminal;
  lane[l].start.slot := e.slot;
  lane[l].start.first := e.first;
  lane[l].start.last := e.last;
  lane[l].start.written := false;
  lane[l].start.combined := false;
end;

procedure remove_segment(l: lane_t; k: entry_t);
begin
  assert k = 0 "lane retires a segment out of order";
  for i: entry_t do
    if i + 1 < lane[l].count then
      lane[l].segment[i] := lane[l].segment[i + 1];
    endif;
  endfor;
  lane[l].count := lane[l].count - 1;
  undefine lane[l].segment[lane[l].count];
  leave(l);
end;

-- Sequential meaning at the end of a drain and at a write-back

procedure codeword_drained(s: slot_t);
begin
  for m: lane_t do
    for j: entry_t do
      if j < table_count[m] & table[m][j].slot = s & table[m][j].codewords_ahead >= 0 then
        table[m][j].codewords_ahead := table[m][j].codewords_ahead - 1;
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

startstate "reset"
begin
  close_count := 0;
  undefine closes;
  draining := false;
  undefine drain;
  ending := false;
  for l: lane_t do
    table_count[l] := 0;
    undefine table[l];
    lane[l].start_full := false;
    undefine lane[l].start;
    lane[l].count := 0;
    undefine lane[l].segment;
  endfor;
  for s: slot_t do
    pending[s] := 0;
    undrained[s] := 0;
  endfor;
  for t: terminal_t do
    unwritten[t] := 0;
  endfor;
end;

-- Pairing

ruleset l: lane_t; s: slot_t; t: terminal_t; p: position_t; c: boolean do
  rule "pair"
    !ending & table_count[l] < ENTRIES & close_count < CLOSES
    & in_flight() < IN_FLIGHT
  ==>
  var e: entry_r;
  begin
    e.terminal := t;
    e.slot := s;
    e.first := p;
    e.last := p;
    e.drain_wait := pending[s];
    e.started := false;
    e.written := false;
    e.combined := false;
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
  end;
end;

-- A discarded descriptor adds nothing, and closes its slot if its last bit is set

ruleset s: slot_t do
  rule "discard last"
    !ending & close_count < CLOSES
  ==>
  begin
    close(s, true);
  end;
end;

-- Segment start

ruleset l: lane_t do
  rule "start"
    start_ready(l)
  ==>
  var i: entry_t;
  begin
    i := candidate(l);
    assert table[l][i].writes_ahead = 0 "segment reads a state entry before an earlier write-back";
    table[l][i].started := true;
    load_start(l, table[l][i]);
  end;

  -- The lane takes its start register after its current segment's last word
  rule "take start"
    lane[l].start_full
  ==>
  begin
    assert lane[l].count < ENTRIES "lane holds more segments than its table";
    lane[l].segment[lane[l].count] := lane[l].start;
    lane[l].count := lane[l].count + 1;
    lane[l].start_full := false;
    undefine lane[l].start;
  end;

  rule "write back"
    oldest_unwritten(l) < ENTRIES
  ==>
  var k: entry_t;
  begin
    k := oldest_unwritten(l);
    assert table[l][k].writes_ahead = 0 "state written back out of descriptor order";
    lane[l].segment[k].written := true;
    written_back(l, k);
    terminal_written(lane[l].segment[k].terminal);
    if lane[l].segment[k].combined then
      remove_segment(l, k);
    endif;
  end;

  -- Combine the lane's oldest segment not yet combined
  rule "combine"
    oldest_uncombined(l) < ENTRIES
  ==>
  var k: entry_t;
  var e: entry_r;
  begin
    k := oldest_uncombined(l);
    e := table[l][k];

    assert !(draining & drain.slot = e.slot) "segment combines into a slot that is draining";
    assert e.codewords_ahead = 0 "segment combines while an earlier codeword of its slot is undrained";
    assert older_added(e.slot, e.codewords_ahead, l, k) "LLR added out of descriptor order";

    lane[l].segment[k].combined := true;
    combined(l, k);
    if lane[l].segment[k].written then
      remove_segment(l, k);
    endif;
  end;
end;

-- Egress

rule "drain start"
  !draining & close_count > 0 & !slot_busy(closes[0].slot)
==>
begin
  draining := true;
  drain := closes[0];
  for i: close_t do
    if i + 1 < close_count then
      closes[i] := closes[i + 1];
    endif;
  endfor;
  close_count := close_count - 1;
  undefine closes[close_count];
  assert drain.codewords_ahead = 0 "codeword drains ahead of an earlier one of its slot";
  assert drain.closes_ahead = 0 "codewords leave out of descriptor order";
  for p: position_t do
    assert all_added(drain.slot, p) "codeword leaves without all of its segments";
  endfor;
end;

-- The decoder pool may stall the drain for any time
rule "drain end"
  draining
==>
begin
  codeword_drained(drain.slot);
  drain_ended(drain.slot);
  draining := false;
  undefine drain;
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
