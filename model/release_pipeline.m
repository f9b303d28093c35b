-- Release protocol of one dual group, cycle by cycle: two lanes' write control and line start
-- tables, and the group aligner's idle and in-line decisions.

const
  WORDS: 4;
  POINTERS: 8;
  ENTRIES: 3;
  MARKERS: 3;
  LINES: 6;
  THRESHOLD: 3;
  LINE_MIN: 2;
  LINE_MAX: 4;
  NOMINAL_LINE: 3;
  GAP_MAX: 2;

  -- Fix variants, 0 runs the rules as specified
  FIX_LINE_END: 0;
  FIX_LATE_ORDER: 0;

type
  lane_t: 0..1;
  pointer_t: 0..POINTERS-1;
  address_t: 0..WORDS-1;
  line_t: 0..LINES-1;

  entry_kind_t: enum { EAV, BREAK };
  entry_t: record
    kind: entry_kind_t;
    address: pointer_t;
    line: line_t;
  end;

  role_t: enum { OUTSIDE, READ, DONE, SUBSTITUTED };

  action_t: enum { NO_WORD, WORD, TRS_EAV, TRS_SAV, LOCK_FALL, LOCK_RISE, LOCK_RISE_SKIP1, LOCK_RISE_SKIP2 };

  lane_state_t: record
    -- source and packer
    locked: boolean;
    skip: boolean;
    after_trs: boolean;
    trs_is_eav: boolean;
    line_words: 0..LINE_MAX;
    source_line: line_t;
    loaded: boolean;
    gap: 0..GAP_MAX;

    -- write control
    wp: pointer_t;
    pa: pointer_t;
    pending: boolean;
    writing: boolean;
    awaiting: boolean;
    await_line: line_t;
    count: 0..ENTRIES;
    table: array [0..ENTRIES-1] of entry_t;
    slot: array [address_t] of line_t;

    -- read side
    rp: pointer_t;
    role: role_t;
    read_line: line_t;
  end;

  lanes_t: array [lane_t] of lane_state_t;

var
  lane: array [lane_t] of lane_state_t;
  in_line: boolean;
  reference: lane_t;
  hold: boolean;
  config_waiting: boolean;
  last_released: line_t;
  regular: boolean;

-- Pointer arithmetic

function distance(origin: pointer_t; target: pointer_t): 0..POINTERS-1;
begin
  return (target + POINTERS - origin) % POINTERS;
end;

function next(p: pointer_t): pointer_t;
begin
  return (p + 1) % POINTERS;
end;

function marker(l: line_t): 0..MARKERS-1;
begin
  return l % MARKERS;
end;

function visible(s: lane_state_t): pointer_t;
begin
  if s.pending then return s.pa; else return s.wp; endif;
end;

function fill(s: lane_state_t): 0..POINTERS-1;
begin
  return distance(s.rp, visible(s));
end;

function at_end(s: lane_state_t): boolean;
begin
  return s.count > 0 & s.table[0].address = s.rp;
end;

function head_is_eav(s: lane_state_t): boolean;
begin
  return s.count > 0 & s.table[0].kind = EAV;
end;

-- A marker is after another when it lies less than half a frame ahead
function after(earlier: line_t; later: line_t): boolean;
var ahead: 0..MARKERS-1;
begin
  ahead := (marker(later) + MARKERS - marker(earlier)) % MARKERS;
  return ahead >= 1 & 2 * ahead <= MARKERS;
end;

-- The same on the true line numbers, which the model keeps over two frames
function line_after(earlier: line_t; later: line_t): boolean;
var ahead: line_t;
begin
  ahead := (later + LINES - earlier) % LINES;
  return ahead >= 1 & 2 * ahead <= LINES;
end;

-- Table and slots

procedure push(var s: lane_state_t; kind: entry_kind_t; address: pointer_t; l: line_t);
begin
  assert s.count < ENTRIES "table overflow";
  s.table[s.count].kind := kind;
  s.table[s.count].address := address;
  if kind = EAV then
    s.table[s.count].line := l;
  else
    undefine s.table[s.count].line;
  endif;
  s.count := s.count + 1;
end;

procedure pop(var s: lane_state_t);
begin
  assert s.count > 0 "pop of an empty table";
  for i: 0..ENTRIES-2 do
    s.table[i] := s.table[i+1];
  end;
  undefine s.table[ENTRIES-1];
  s.count := s.count - 1;
end;

-- Words between two pointers leave the buffer (read, skipped or rewound)
procedure release_slots(var s: lane_state_t; origin: pointer_t; target: pointer_t);
var p: pointer_t;
begin
  p := origin;
  while p != target do
    undefine s.slot[p % WORDS];
    p := next(p);
  end;
end;

procedure set_rp(var s: lane_state_t; target: pointer_t);
begin
  assert distance(s.rp, target) <= distance(s.rp, s.wp) "read pointer passes the write pointer";
  release_slots(s, s.rp, target);
  s.rp := target;
end;

procedure read_word(var s: lane_state_t; expected: line_t);
begin
  assert fill(s) >= 1 "word read before it is visible";
  assert !isundefined(s.slot[s.rp % WORDS]) "word read that was never written";
  assert s.slot[s.rp % WORDS] = expected "word of another line read";
  set_rp(s, next(s.rp));
end;

-- Source legality: the PHY rule bounds the gaps, lines hold LINE_MIN to LINE_MAX words

function legal(s: lane_state_t; a: action_t): boolean;
begin
  switch a
  case LOCK_FALL:
    return s.locked;
  case LOCK_RISE, LOCK_RISE_SKIP1, LOCK_RISE_SKIP2:
    return !s.locked;
  case NO_WORD:
    return !s.locked | s.gap < GAP_MAX;
  case WORD:
    return s.locked & (s.after_trs | s.line_words < LINE_MAX);
  case TRS_EAV:
    return s.locked & !s.after_trs & s.line_words >= LINE_MIN;
  case TRS_SAV:
    return s.locked & !s.after_trs & s.line_words >= LINE_MIN & s.line_words + 2 <= LINE_MAX;
  endswitch;
end;

-- Write side of one lane for one cycle, decided on the registered values in old

procedure close_line(var s: lane_state_t);
var a: pointer_t;
begin
  if s.pending then
    release_slots(s, s.pa, s.wp);
    s.wp := s.pa;
  endif;
  a := s.wp;
  push(s, BREAK, a, 0);
  s.writing := false;
end;

procedure abandon(var s: lane_state_t);
begin
  if s.pending then
    release_slots(s, s.pa, s.wp);
    s.wp := s.pa;
    s.pending := false;
    undefine s.pa;
  endif;
end;

procedure write_side(var s: lane_state_t; old: lane_state_t; a: action_t);
var
  word_line: line_t;
  resolve: boolean;
  is_eav: boolean;
  late: boolean;
  accepted: boolean;
begin
  -- lock edges
  if a = LOCK_FALL then
    if s.writing then close_line(s); endif;
    abandon(s);
    s.locked := false;
    s.skip := true;
    s.after_trs := false;
    undefine s.trs_is_eav;
    s.loaded := false;
    s.gap := 0;
    regular := false;
    return;
  endif;
  if a = LOCK_RISE | a = LOCK_RISE_SKIP1 | a = LOCK_RISE_SKIP2 then
    s.locked := true;
    s.line_words := LINE_MIN;
    if a = LOCK_RISE_SKIP1 then s.source_line := (s.source_line + 1) % LINES; endif;
    if a = LOCK_RISE_SKIP2 then s.source_line := (s.source_line + 2) % LINES; endif;
    return;
  endif;
  if !s.locked then return; endif;

  if a = NO_WORD then
    s.gap := s.gap + 1;
    return;
  endif;
  s.gap := 0;

  -- source: what this word is
  resolve := false;
  if a = WORD & old.after_trs then
    resolve := true;
    is_eav := old.trs_is_eav;
    s.after_trs := false;
    undefine s.trs_is_eav;
  elsif a = WORD then
    s.line_words := s.line_words + 1;
  elsif a = TRS_EAV then
    if s.line_words != NOMINAL_LINE then regular := false; endif;
    s.source_line := (s.source_line + 1) % LINES;
    s.line_words := 1;
    s.after_trs := true;
    s.trs_is_eav := true;
  else
    s.line_words := s.line_words + 1;
    s.after_trs := true;
    s.trs_is_eav := false;
  endif;
  if resolve then s.line_words := s.line_words + 1; endif;
  if s.line_words > NOMINAL_LINE then regular := false; endif;
  word_line := s.source_line;

  -- the packer waits for a TRS0 beat
  if old.skip then
    if a != TRS_EAV & a != TRS_SAV then return; endif;
    s.skip := false;
  endif;

  -- full buffer
  if distance(old.rp, old.wp) = WORDS then
    if old.writing then
      close_line(s);
      regular := false;
    endif;
    abandon(s);
    s.skip := true;
    return;
  endif;

  -- write at wp
  assert isundefined(old.slot[old.wp % WORDS]) "word overwritten before it was read";
  s.slot[old.wp % WORDS] := word_line;
  s.wp := next(old.wp);

  if a = TRS_EAV | a = TRS_SAV then
    assert !old.pending "TRS start while a TRS is pending";
    s.pending := true;
    s.pa := old.wp;
    return;
  endif;

  if !resolve then
    assert old.writing & !old.pending "data word outside a visible line";
    return;
  endif;

  assert old.pending "resolve word without a pending TRS";
  if !is_eav then
    if old.writing then
      s.pending := false;
      undefine s.pa;
    else
      abandon(s);
      s.skip := true;
    endif;
    return;
  endif;

  -- EAV acceptance
  if FIX_LATE_ORDER = 0 then
    late := old.loaded & old.awaiting & marker(old.await_line) = marker(word_line);
  else
    late := old.loaded & old.awaiting & !after(old.await_line, word_line);
  endif;
  accepted := old.loaded & !late & ENTRIES - old.count >= 2;
  if accepted then
    push(s, EAV, old.pa, word_line);
    s.pending := false;
    undefine s.pa;
    s.writing := true;
  else
    if late & FIX_LATE_ORDER = 0 then
      assert old.await_line = word_line "good line discarded as late";
      s.awaiting := false;
      undefine s.await_line;
    elsif late then
      assert !line_after(old.await_line, word_line) "good line discarded as late";
    endif;
    if s.writing then close_line(s); endif;
    abandon(s);
    s.skip := true;
  endif;
  s.loaded := true;
end;

-- Read side of the group for one cycle

procedure release(old_lanes: lanes_t; l: line_t);
var first: boolean;
begin
  first := true;
  for i: lane_t do
    if head_is_eav(old_lanes[i]) & marker(old_lanes[i].table[0].line) = marker(l) then
      assert old_lanes[i].table[0].line = l "lanes released together hold different lines";
      assert isundefined(last_released) | old_lanes[i].table[0].line != last_released "line released twice";
      assert distance(old_lanes[i].table[0].address, visible(old_lanes[i])) >= 1 "line start read before it is visible";
      set_rp(lane[i], old_lanes[i].table[0].address);
      read_word(lane[i], l);
      pop(lane[i]);
      lane[i].role := READ;
      lane[i].read_line := l;
      if FIX_LATE_ORDER = 1 then
        lane[i].awaiting := false;
        undefine lane[i].await_line;
      endif;
      if first then reference := i; first := false; endif;
    else
      lane[i].role := SUBSTITUTED;
      lane[i].awaiting := true;
      lane[i].await_line := l;
    endif;
  end;
  last_released := l;
  in_line := true;
end;

procedure idle_group(old_lanes: lanes_t);
var
  any_break: boolean;
  all_eav: boolean;
  chosen: boolean;
  choice: line_t;
  late: boolean;
begin
  for i: lane_t do
    if old_lanes[i].count = 0 then set_rp(lane[i], visible(old_lanes[i])); endif;
  end;

  any_break := false;
  for i: lane_t do
    late := FIX_LATE_ORDER = 1 & head_is_eav(old_lanes[i]) & old_lanes[i].awaiting
            & !after(old_lanes[i].await_line, old_lanes[i].table[0].line);
    if late then
      assert !line_after(old_lanes[i].await_line, old_lanes[i].table[0].line) "good line discarded as late";
    endif;
    if (old_lanes[i].count > 0 & old_lanes[i].table[0].kind = BREAK) | late then
      pop(lane[i]);
      any_break := true;
    endif;
  end;
  if any_break | config_waiting | hold then return; endif;

  all_eav := true;
  for i: lane_t do
    if !head_is_eav(old_lanes[i]) then all_eav := false; endif;
  end;
  if all_eav & marker(old_lanes[0].table[0].line) = marker(old_lanes[1].table[0].line) then
    release(old_lanes, old_lanes[0].table[0].line);
    return;
  endif;

  if !(old_lanes[0].locked & old_lanes[1].locked) then return; endif;
  chosen := false;
  for i: lane_t do
    if !chosen & head_is_eav(old_lanes[i]) & fill(old_lanes[i]) >= THRESHOLD then
      chosen := true;
      choice := old_lanes[i].table[0].line;
    endif;
  end;
  if chosen then release(old_lanes, choice); endif;
end;

-- A member is undecided while it has no word to read and no line start at rp
function undecided(s: lane_state_t): boolean;
begin
  return s.role = READ & !at_end(s) & fill(s) = 0;
end;

procedure line_group(old_lanes: lanes_t);
var step: boolean;
begin
  if hold then return; endif;
  if FIX_LINE_END = 1 & (undecided(old_lanes[0]) | undecided(old_lanes[1])) then return; endif;

  -- line end
  if at_end(old_lanes[reference]) then
    for i: lane_t do
      if i != reference & old_lanes[i].role = READ & !at_end(old_lanes[i]) then
        assert !regular "long line counted on regular lines";
      endif;
      lane[i].role := OUTSIDE;
      undefine lane[i].read_line;
    end;
    in_line := false;
    undefine reference;
    return;
  endif;

  -- short lines
  for i: lane_t do
    if old_lanes[i].role = READ & at_end(old_lanes[i]) then
      assert !regular "short line counted on regular lines";
      lane[i].role := DONE;
    endif;
  end;

  -- step
  step := true;
  for i: lane_t do
    if lane[i].role = READ & fill(old_lanes[i]) < 1 then step := false; endif;
  end;
  if step then
    for i: lane_t do
      if lane[i].role = READ then read_word(lane[i], lane[i].read_line); endif;
    end;
  endif;
end;

-- Reset

startstate
begin
  for i: lane_t do
    undefine lane[i];
    lane[i].locked := true;
    lane[i].skip := true;
    lane[i].after_trs := false;
    lane[i].line_words := NOMINAL_LINE;
    lane[i].source_line := 0;
    lane[i].loaded := true;
    lane[i].gap := 0;
    lane[i].wp := 0;
    lane[i].pending := false;
    lane[i].writing := false;
    lane[i].awaiting := false;
    lane[i].count := 0;
    lane[i].rp := 0;
    lane[i].role := OUTSIDE;
  end;
  in_line := false;
  undefine reference;
  hold := false;
  config_waiting := false;
  undefine last_released;
  regular := true;
end;

-- One clock cycle: the inputs are each lane's word and lock, xp_hold and a register write

ruleset a0: action_t; a1: action_t; hold_in: boolean; config_in: boolean do
  rule "cycle"
    legal(lane[0], a0) & legal(lane[1], a1)
  ==>
  var
    old_lanes: lanes_t;
    was_in_line: boolean;
  begin
    old_lanes := lane;
    was_in_line := in_line;

    write_side(lane[0], old_lanes[0], a0);
    write_side(lane[1], old_lanes[1], a1);

    if was_in_line then
      line_group(old_lanes);
    else
      idle_group(old_lanes);
      if config_waiting then config_waiting := false; endif;
    endif;

    if config_in then config_waiting := true; endif;
    hold := hold_in;
  end;
end;

-- Ownership

invariant "write stays within the buffer"
  forall i: lane_t do
    distance(lane[i].rp, visible(lane[i])) <= distance(lane[i].rp, lane[i].wp)
    & distance(lane[i].rp, lane[i].wp) <= WORDS
  end;

invariant "table entries lie between rp and wp in order"
  forall i: lane_t do
    forall k: 0..ENTRIES-1 do
      k >= lane[i].count
      | (distance(lane[i].rp, lane[i].table[k].address) <= distance(lane[i].rp, lane[i].wp)
         & (k = 0 | distance(lane[i].rp, lane[i].table[k-1].address)
                    <= distance(lane[i].rp, lane[i].table[k].address)))
    end
  end;

-- Deadlock

liveness "the group releases again" in_line;
