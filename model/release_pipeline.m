-- Release protocol of one dual group, cycle by cycle: two lanes' write control and line start
-- tables, and the group aligner's idle and in-line decisions, beside the quad's other dual.

const
  WORDS: 4;
  POINTERS: 8;
  ENTRIES: 3;
  MARKERS: 3;
  THRESHOLD: 2;
  LINE_MIN: 3;
  LINE_MAX: 3;
  NOMINAL_LINE: 3;
  GAP_MAX: 1;
  -- The sources start their lines at most one line apart, and leads() relies on that
  SKEW: 1;
  AGE_MAX: 2;
  -- Cuts that keep the run within five minutes: no register writes, xp_hold only while the
  -- group is idle, only lanes from LOCK_LOSS_FROM up lose lock, and only lanes from OPEN_FROM
  -- up leave an EAV's TRS open. The run with register writes also has no xp_hold, only lanes
  -- from GAP_FROM up pause, and no lane leaves a TRS open.
  CONFIG_CHANGES: 0;
  HOLD_IN_LINE: 0;
  LOCK_LOSS_FROM: 1;
  XP_HOLD: 1;
  GAP_FROM: 0;
  OPEN_FROM: 1;

  -- Rule of a register write. 0: any change holds every group of the quad until all of them
  -- are idle (revisions A and B). 1: a position change holds only the group of its lanes, an
  -- enable change holds none, and a mode change holds the quad (Heron-SDIRX-8).
  GROUP_APPLY: 1;
  CHECK_HELD: 1;

  -- Inputs of the group in a cycle. The writes and the other dual's moves exist only with
  -- CONFIG_CHANGES, because every rule instance costs time in the deadlock check. Under the
  -- rule of revisions A and B a mode or enable write acts as the other dual's position write,
  -- and WRITE_KINDS 2 leaves them out.
  NONE: 0;
  HOLD: 1;
  WRITE_POSITION: 2;
  WRITE_OTHER_POSITION: 3;
  WRITE_MODE: 4;
  WRITE_ENABLE: 5;
  WRITE_KINDS: 4;
  GROUP_INPUTS: 2 + WRITE_KINDS * CONFIG_CHANGES;

  -- M7, now the rule: a forced release takes the earliest marker among the heads
  FIX_FORCE_ORDER: 1;

  -- M8, now the rule: a resolve word meets a wait that began after its TRS1 beat
  FIX_RESOLVE_WAIT: 1;

type
  lane_t: 0..1;
  pointer_t: 0..POINTERS-1;
  address_t: 0..WORDS-1;
  marker_t: 0..MARKERS-1;
  age_t: 0..AGE_MAX;

  -- A line is known by its marker and its age, the number of line starts of the leading source
  -- since its own. Ages stop at AGE_MAX, so lines of that age or older are not told apart.
  line_t: record
    marker: marker_t;
    age: age_t;
  end;

  entry_kind_t: enum { EAV, BREAK };
  entry_t: record
    kind: entry_kind_t;
    address: pointer_t;
    line: line_t;
    stale: boolean;
  end;

  role_t: enum { OUTSIDE, READ, DONE, SUBSTITUTED };

  -- An EAV whose TRS0 beat is off a word boundary stays open until its TRS1 beat, which comes
  -- with the previous line's last word or in a cycle without a word. Its next word is then
  -- both its TRS start and its resolve word.
  action_t: enum { NO_WORD, WORD, TRS_EAV, TRS_EAV_EARLY, WORD_AND_TRS1, TRS1_WITHOUT_WORD,
                   LOCK_FALL, LOCK_RISE, LINE_PASSES };
  group_input_t: 0..GROUP_INPUTS-1;
  move_t: 0..CONFIG_CHANGES;

  flags_t: array [lane_t] of boolean;

  lane_state_t: record
    -- source and packer
    locked: boolean;
    skip: boolean;
    after_trs: boolean;
    open: boolean;
    line_words: 0..LINE_MAX;
    source_marker: marker_t;
    source_age: 0..SKEW;
    loaded: boolean;
    gap: 0..GAP_MAX;

    -- write control
    wp: pointer_t;
    pa: pointer_t;
    pending: boolean;
    writing: boolean;
    awaiting: boolean;
    await_marker: marker_t;
    judged: boolean;
    judged_late: boolean;
    count: 0..ENTRIES;
    table: array [0..ENTRIES-1] of entry_t;
    slot: array [address_t] of age_t;

    -- read side
    rp: pointer_t;
    role: role_t;

    -- checks only
    read_line: line_t;
    await_line: line_t;
  end;

  lanes_t: array [lane_t] of lane_state_t;

var
  lane: array [lane_t] of lane_state_t;
  in_line: boolean;
  reference: lane_t;
  hold: boolean;
  released: boolean;
  last_released: line_t;
  regular: boolean;

  -- Register writes. The other dual holds no words here, it only starts and ends lines, and
  -- its state counts only while a change waits. A position write swaps which lane of a dual
  -- has the lower position.
  order: lane_t;
  applied_order: lane_t;
  other_waiting: boolean;
  mode_waiting: boolean;
  enable_waiting: boolean;
  other_in_line: boolean;
  held: boolean;

-- Pointers

function distance(origin: pointer_t; target: pointer_t): 0..POINTERS-1;
begin
  return (target + POINTERS - origin) % POINTERS;
end;

function next(p: pointer_t): pointer_t;
begin
  return (p + 1) % POINTERS;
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

function free_entries(s: lane_state_t): 0..ENTRIES;
begin
  return ENTRIES - s.count;
end;

-- Line identity

function older(a: age_t): age_t;
begin
  if a < AGE_MAX then return a + 1; else return AGE_MAX; endif;
end;

-- Two lines are told apart unless both are AGE_MAX old
function same_line(a: line_t; b: line_t): boolean;
begin
  return a.marker = b.marker & (a.age = b.age | (a.age = AGE_MAX & b.age = AGE_MAX));
end;

function known_older(a: line_t; b: line_t): boolean;
begin
  return a.age > b.age;
end;

-- The leading source starts a line: everything held grows one line older
procedure age_all();
begin
  for i: lane_t do
    for k: 0..ENTRIES-1 do
      if k < lane[i].count & lane[i].table[k].kind = EAV then
        lane[i].table[k].line.age := older(lane[i].table[k].line.age);
      endif;
    end;
    for w: address_t do
      if !isundefined(lane[i].slot[w]) then lane[i].slot[w] := older(lane[i].slot[w]); endif;
    end;
    if !isundefined(lane[i].read_line.age) then
      lane[i].read_line.age := older(lane[i].read_line.age);
    endif;
    if !isundefined(lane[i].await_line.age) then
      lane[i].await_line.age := older(lane[i].await_line.age);
    endif;
  end;
  if released then last_released.age := older(last_released.age); endif;
end;

-- A lane's source starts its next line, at most SKEW lines apart from the other
function may_start(i: lane_t): boolean;
begin
  return lane[i].source_age > 0 | lane[1-i].source_age < SKEW;
end;

procedure start_line(i: lane_t);
begin
  if lane[i].source_age > 0 then
    lane[i].source_age := lane[i].source_age - 1;
  else
    age_all();
    lane[1-i].source_age := lane[1-i].source_age + 1;
  endif;
  lane[i].source_marker := (lane[i].source_marker + 1) % MARKERS;
end;

-- Table and slots

procedure push(var s: lane_state_t; kind: entry_kind_t; address: pointer_t; marker: marker_t; age: age_t);
begin
  assert s.count < ENTRIES "table overflow";
  s.table[s.count].kind := kind;
  s.table[s.count].address := address;
  if kind = EAV then
    s.table[s.count].line.marker := marker;
    s.table[s.count].line.age := age;
    s.table[s.count].stale := false;
  else
    undefine s.table[s.count].line;
    undefine s.table[s.count].stale;
  endif;
  s.count := s.count + 1;
end;

procedure pop(var s: lane_state_t);
begin
  assert s.count > 0 "pop of an empty table";
  for k: 0..ENTRIES-2 do
    s.table[k] := s.table[k+1];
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

procedure read_word(var s: lane_state_t);
begin
  assert fill(s) >= 1 "word read before it is visible";
  assert !isundefined(s.slot[s.rp % WORDS]) "word read that was never written";
  assert s.slot[s.rp % WORDS] = s.read_line.age
         | (s.slot[s.rp % WORDS] = AGE_MAX & s.read_line.age = AGE_MAX) "word of another line read";
  set_rp(s, next(s.rp));
end;

-- Source: the PHY rule bounds the gaps, lines hold LINE_MIN to LINE_MAX words, and a lane that
-- has started a line more than the other stays fewer words into it than the other is into its own

function leads(i: lane_t): boolean;
begin
  return lane[i].source_age = 0 & lane[1-i].source_age > 0;
end;

function skew_allows(i: lane_t; words: 0..LINE_MAX; starts: boolean): boolean;
var j: lane_t;
begin
  j := 1 - i;
  if !lane[j].locked then return true; endif;
  if starts then
    return lane[i].source_age > 0 | (lane[j].source_age = 0 & words < lane[j].line_words);
  endif;
  return !leads(i) | words < lane[j].line_words;
end;

function may_emit(i: lane_t; a: action_t): boolean;
var s: lane_state_t;
begin
  s := lane[i];
  switch a
  case WORD:
    return s.locked & (s.after_trs | s.line_words < LINE_MAX) & skew_allows(i, s.line_words + 1, false);
  case TRS_EAV, TRS_EAV_EARLY:
    return s.locked & !s.after_trs & s.line_words >= LINE_MIN & may_start(i) & skew_allows(i, 1, true);
  case WORD_AND_TRS1:
    return i >= OPEN_FROM & s.locked & !s.skip & !s.after_trs & s.line_words + 1 >= LINE_MIN & s.line_words < LINE_MAX
           & skew_allows(i, s.line_words + 1, false) & may_start(i) & skew_allows(i, 1, true);
  case TRS1_WITHOUT_WORD:
    return i >= OPEN_FROM & s.locked & !s.skip & !s.after_trs & s.line_words >= LINE_MIN
           & i >= GAP_FROM & s.gap < GAP_MAX & may_start(i) & skew_allows(i, 1, true);
  else
    return false;
  endswitch;
end;

function legal(i: lane_t; a: action_t): boolean;
var s: lane_state_t;
var blocked: boolean;
begin
  s := lane[i];
  blocked := s.locked & !may_emit(i, WORD) & !may_emit(i, TRS_EAV);
  switch a
  case LOCK_FALL:
    return s.locked & i >= LOCK_LOSS_FROM;
  case LOCK_RISE:
    return !s.locked
           & (!lane[1-i].locked
              | ((!leads(i) | LINE_MIN < lane[1-i].line_words) & (!leads(1-i) | lane[1-i].line_words < LINE_MIN)));
  case LINE_PASSES:
    return !s.locked & may_start(i);
  case NO_WORD:
    return !s.locked | (i >= GAP_FROM & s.gap < GAP_MAX) | blocked;
  else
    return may_emit(i, a);
  endswitch;
end;

-- Write side of one lane for one cycle, decided on the registered values in old. A release
-- in this cycle that substitutes the lane has already set its wait.

procedure close_line(var s: lane_state_t);
begin
  if s.pending then
    release_slots(s, s.pa, s.wp);
    s.wp := s.pa;
  endif;
  push(s, BREAK, s.wp, 0, 0);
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

-- A dropped line or a lock loss makes every line start held stale
procedure lose_line(var s: lane_state_t);
begin
  for k: 0..ENTRIES-1 do
    if k < s.count & s.table[k].kind = EAV then s.table[k].stale := true; endif;
  end;
end;

procedure end_wait(var s: lane_state_t);
begin
  s.awaiting := false;
  undefine s.await_marker;
  undefine s.await_line;
end;

-- The TRS1 beat ends the wait whatever becomes of the line, and judges it late
procedure trs1_beat(i: lane_t; loaded: boolean; var late: boolean);
begin
  late := loaded & lane[i].awaiting & lane[i].await_marker = lane[i].source_marker;
  if late then
    assert lane[i].await_line.marker = lane[i].source_marker
           & (lane[i].await_line.age = lane[i].source_age
              | (lane[i].await_line.age = AGE_MAX & lane[i].source_age = AGE_MAX))
           "good line discarded as late";
  endif;
  end_wait(lane[i]);
end;

-- The TRS1 beat of an open EAV starts the line, and the line's first word follows in a later cycle
procedure open_trs(i: lane_t; loaded: boolean);
var late: boolean;
begin
  if lane[i].line_words != NOMINAL_LINE then regular := false; endif;
  start_line(i);
  lane[i].line_words := 0;
  lane[i].open := true;
  trs1_beat(i, loaded, late);
  lane[i].judged := true;
  lane[i].judged_late := late;
end;

procedure write_side(i: lane_t; old: lane_state_t; a: action_t);
var
  start: boolean;
  resolve: boolean;
  late: boolean;
  again: boolean;
  accepted: boolean;
begin
  -- lock edges and lines that pass unseen
  if a = LOCK_FALL then
    lose_line(lane[i]);
    if lane[i].writing then close_line(lane[i]); endif;
    abandon(lane[i]);
    lane[i].locked := false;
    lane[i].skip := true;
    lane[i].after_trs := false;
    lane[i].open := false;
    lane[i].judged := false;
    undefine lane[i].judged_late;
    lane[i].loaded := false;
    lane[i].gap := 0;
    regular := false;
    return;
  endif;
  if a = LINE_PASSES then
    start_line(i);
    return;
  endif;
  if a = LOCK_RISE then
    lane[i].locked := true;
    lane[i].line_words := LINE_MIN;
    return;
  endif;
  if !lane[i].locked then return; endif;

  if a = NO_WORD | a = TRS1_WITHOUT_WORD then
    if lane[i].gap < GAP_MAX then lane[i].gap := lane[i].gap + 1; endif;
    if a = TRS1_WITHOUT_WORD then open_trs(i, old.loaded); endif;
    return;
  endif;
  lane[i].gap := 0;

  -- source: what this word is
  start := false;
  resolve := false;
  if a = WORD & old.after_trs then
    resolve := true;
    lane[i].after_trs := false;
    lane[i].line_words := lane[i].line_words + 1;
  elsif a = WORD & old.open then
    start := true;
    resolve := true;
    lane[i].open := false;
    lane[i].line_words := 1;
  elsif a = WORD | a = WORD_AND_TRS1 then
    lane[i].line_words := lane[i].line_words + 1;
  else
    if lane[i].line_words != NOMINAL_LINE then regular := false; endif;
    start_line(i);
    lane[i].line_words := 1;
    lane[i].after_trs := true;
    start := true;
  endif;
  if lane[i].line_words > NOMINAL_LINE then regular := false; endif;

  -- TRS1 beat, in the cycle of the TRS start word or of the resolve word, or before an open
  -- EAV's first word
  late := false;
  if a = TRS_EAV_EARLY then
    trs1_beat(i, old.loaded, late);
    lane[i].judged := true;
    lane[i].judged_late := late;
  elsif resolve & !old.judged then
    trs1_beat(i, old.loaded, late);
  elsif resolve then
    late := old.judged_late;
  endif;
  if resolve then
    lane[i].judged := false;
    undefine lane[i].judged_late;
  endif;

  -- the packer waits for a TRS0 beat; a TRS1 beat it ignores counts, one thrown away with it does not
  if old.skip then
    assert !(start & resolve) "open TRS while the packer ignores beats";
    if a != TRS_EAV & a != TRS_EAV_EARLY then
      if resolve & !old.judged & !late then lose_line(lane[i]); endif;
      return;
    endif;
    lane[i].skip := false;
  endif;

  -- full buffer: only a line closed here counts
  if distance(old.rp, old.wp) = WORDS then
    if old.writing then
      lose_line(lane[i]);
      close_line(lane[i]);
      regular := false;
    endif;
    abandon(lane[i]);
    lane[i].skip := true;

    -- an open EAV's TRS1 beat of this cycle ends a wait, and its words go with the packer uncounted
    if a = WORD_AND_TRS1 then
      open_trs(i, old.loaded);
      lane[i].open := false;
      lane[i].line_words := 1;
      lane[i].judged := false;
      undefine lane[i].judged_late;
    endif;
    return;
  endif;

  -- write at wp
  assert isundefined(old.slot[old.wp % WORDS]) "word overwritten before it was read";
  lane[i].slot[old.wp % WORDS] := lane[i].source_age;
  lane[i].wp := next(old.wp);

  -- a word that is both TRS start and resolve word makes and ends its TRS at its own address
  if start then
    assert !old.pending "TRS start while a TRS is pending";
    lane[i].pending := true;
    lane[i].pa := old.wp;
    if !resolve then return; endif;
    assert old.writing "open TRS outside writing mode";
  elsif !resolve then
    assert old.writing & !old.pending "data word outside a visible line";
    if a = WORD_AND_TRS1 then open_trs(i, old.loaded); endif;
    return;
  else
    assert old.pending "resolve word without a pending TRS";
  endif;

  -- a wait set after the TRS1 beat is judged again at the resolve word, once it is written
  if old.judged & FIX_RESOLVE_WAIT = 1 & lane[i].awaiting then
    trs1_beat(i, old.loaded, again);
    late := late | again;
  endif;

  -- EAV
  accepted := old.loaded & !late & free_entries(old) >= 2;
  if accepted then
    push(lane[i], EAV, lane[i].pa, lane[i].source_marker, lane[i].source_age);
    lane[i].pending := false;
    undefine lane[i].pa;
    lane[i].writing := true;
  else
    if !late then lose_line(lane[i]); endif;
    if lane[i].writing then close_line(lane[i]); endif;
    abandon(lane[i]);
    lane[i].skip := true;
  endif;
  lane[i].loaded := true;
end;

-- Read side of the group for one cycle, on the registered values in old_lanes

procedure release(old_lanes: lanes_t; m: marker_t; var wait: flags_t; var line: line_t);
var
  first: boolean;
  chosen: line_t;
begin
  first := true;
  for i: lane_t do
    if head_is_eav(old_lanes[i]) & old_lanes[i].table[0].line.marker = m then
      if first then
        chosen := old_lanes[i].table[0].line;
        first := false;
      else
        assert same_line(old_lanes[i].table[0].line, chosen) "lanes released together hold different lines";
      endif;
    endif;
  end;

  first := true;
  assert !released | known_older(last_released, chosen) | (last_released.age = AGE_MAX & chosen.age = AGE_MAX)
         "line released out of order";

  for i: lane_t do
    if head_is_eav(old_lanes[i]) & old_lanes[i].table[0].line.marker = m then
      assert distance(old_lanes[i].table[0].address, visible(old_lanes[i])) >= 1 "line start read before it is visible";
      lane[i].read_line := chosen;
      set_rp(lane[i], old_lanes[i].table[0].address);
      read_word(lane[i]);
      pop(lane[i]);
      lane[i].role := READ;
      first := false;
    else
      lane[i].role := SUBSTITUTED;
      undefine lane[i].read_line;
      wait[i] := true;
    endif;
  end;
  assert !first "release without a read member";
  if lane[applied_order].role = READ then
    reference := applied_order;
  else
    reference := 1 - applied_order;
  endif;
  line := chosen;
  released := true;
  last_released := chosen;
  in_line := true;
end;

-- A marker less than half a frame behind another is the earlier one
function earlier(a: marker_t; b: marker_t): boolean;
var behind: 0..MARKERS-1;
begin
  behind := (b + MARKERS - a) % MARKERS;
  return behind >= 1 & 2 * behind < MARKERS;
end;

-- Changes that hold each dual, and those of its own lanes or of the grouping
function dual_waits(): boolean;
begin
  if GROUP_APPLY = 0 then
    return order != applied_order | other_waiting | mode_waiting | enable_waiting;
  endif;
  return order != applied_order | mode_waiting;
end;

function other_waits(): boolean;
begin
  if GROUP_APPLY = 0 then return dual_waits(); endif;
  return other_waiting | mode_waiting;
end;

function dual_own_change(): boolean;
begin
  return order != applied_order | mode_waiting;
end;

function other_own_change(): boolean;
begin
  return other_waiting | mode_waiting;
end;

procedure note_held();
begin
  if CHECK_HELD = 1 then held := true; endif;
end;

function stale_head(s: lane_state_t): boolean;
begin
  return head_is_eav(s) & s.table[0].stale;
end;

function normal_release(old_lanes: lanes_t): boolean;
begin
  return head_is_eav(old_lanes[0]) & head_is_eav(old_lanes[1])
         & !stale_head(old_lanes[0]) & !stale_head(old_lanes[1])
         & old_lanes[0].table[0].line.marker = old_lanes[1].table[0].line.marker;
end;

function force_ready(old_lanes: lanes_t): boolean;
begin
  return old_lanes[0].locked & old_lanes[1].locked
         & exists i: lane_t do
             head_is_eav(old_lanes[i]) & (fill(old_lanes[i]) >= THRESHOLD | free_entries(old_lanes[i]) < 2)
           end;
end;

procedure idle_group(old_lanes: lanes_t; var wait: flags_t; var line: line_t);
var
  any_break: boolean;
  chosen: boolean;
  choice: marker_t;
begin
  for i: lane_t do
    if old_lanes[i].count = 0 then set_rp(lane[i], visible(old_lanes[i])); endif;
  end;

  any_break := false;
  for i: lane_t do
    if old_lanes[i].count > 0 & (old_lanes[i].table[0].kind = BREAK | stale_head(old_lanes[i])) then
      pop(lane[i]);
      any_break := true;
    endif;
  end;
  if any_break then return; endif;

  if hold then return; endif;
  if dual_waits() then
    if !dual_own_change() & (normal_release(old_lanes) | force_ready(old_lanes)) then
      note_held();
    endif;
    return;
  endif;

  if normal_release(old_lanes) then
    release(old_lanes, old_lanes[0].table[0].line.marker, wait, line);
    return;
  endif;

  if !force_ready(old_lanes) then return; endif;
  chosen := false;
  for i: lane_t do
    if !chosen & head_is_eav(old_lanes[i])
       & (fill(old_lanes[i]) >= THRESHOLD | free_entries(old_lanes[i]) < 2) then
      chosen := true;
      choice := old_lanes[i].table[0].line.marker;
    endif;
  end;
  if !chosen then return; endif;

  -- With FIX_FORCE_ORDER, the earliest marker among the EAV heads
  if FIX_FORCE_ORDER = 1 then
    for i: lane_t do
      if head_is_eav(old_lanes[i]) & earlier(old_lanes[i].table[0].line.marker, choice) then
        choice := old_lanes[i].table[0].line.marker;
      endif;
    end;
  endif;
  release(old_lanes, choice, wait, line);
end;

procedure line_group(old_lanes: lanes_t; var wait: flags_t; var line: line_t);
var
  ends: boolean;
  step: boolean;
  r: lane_state_t;
begin
  if hold then return; endif;
  r := old_lanes[reference];

  -- line end
  ends := at_end(r);
  for i: lane_t do
    if i != reference & old_lanes[i].role = READ & !at_end(old_lanes[i]) & fill(old_lanes[i]) = 0 then
      ends := false;
    endif;
  end;
  if ends then
    for i: lane_t do
      if i != reference & old_lanes[i].role = READ & !at_end(old_lanes[i]) then
        assert !regular "long line counted on regular lines";
      endif;
      lane[i].role := OUTSIDE;
      undefine lane[i].read_line;
    end;
    in_line := false;
    undefine reference;
    if normal_release(old_lanes) & !dual_waits() then
      release(old_lanes, old_lanes[0].table[0].line.marker, wait, line);
    elsif normal_release(old_lanes) & !dual_own_change() then
      note_held();
    endif;
    return;
  endif;

  -- short lines
  if !at_end(r) & fill(r) >= 1 then
    for i: lane_t do
      if i != reference & old_lanes[i].role = READ & at_end(old_lanes[i]) then
        assert !regular "short line counted on regular lines";
        lane[i].role := DONE;
        undefine lane[i].read_line;
      endif;
    end;
  endif;

  -- step
  step := !at_end(r);
  for i: lane_t do
    if lane[i].role = READ & fill(old_lanes[i]) < 1 then step := false; endif;
  end;
  if step then
    for i: lane_t do
      if lane[i].role = READ then read_word(lane[i]); endif;
    end;
  endif;
end;

-- Pointers are kept relative to rp, so that states that differ only by a rotation of the
-- buffer are one state

procedure normalize(var s: lane_state_t);
var
  shift: pointer_t;
  words: array [address_t] of age_t;
begin
  shift := s.rp;
  if shift = 0 then return; endif;
  for w: address_t do
    if isundefined(s.slot[(w + shift) % WORDS]) then
      undefine words[w];
    else
      words[w] := s.slot[(w + shift) % WORDS];
    endif;
  end;
  s.slot := words;
  s.wp := distance(shift, s.wp);
  if !isundefined(s.pa) then s.pa := distance(shift, s.pa); endif;
  for k: 0..ENTRIES-1 do
    if k < s.count then s.table[k].address := distance(shift, s.table[k].address); endif;
  end;
  s.rp := 0;
end;

-- The other dual ends its line, or starts one unless a change holds it
procedure other_group(move: boolean);
begin
  if !move | isundefined(other_in_line) then return; endif;
  if other_in_line then
    other_in_line := false;
  elsif !other_waits() then
    other_in_line := true;
  elsif !other_own_change() then
    note_held();
  endif;
end;

-- Changes are applied at the end of a cycle that the groups began idle
procedure apply_changes(dual_idle: boolean; other_idle: boolean);
begin
  if GROUP_APPLY = 0 | mode_waiting then
    if dual_idle & other_idle then
      applied_order := order;
      other_waiting := false;
      mode_waiting := false;
      enable_waiting := false;
    endif;
    return;
  endif;
  if dual_idle then applied_order := order; endif;
  if other_idle then other_waiting := false; endif;
end;

function any_change(): boolean;
begin
  return order != applied_order | other_waiting | mode_waiting | enable_waiting;
end;

-- Between changes the other dual is left undefined, and a write finds it idle or in line
procedure write_register(group_in: group_input_t; other_found: boolean);
begin
  if group_in >= WRITE_POSITION & isundefined(other_in_line) then other_in_line := other_found; endif;
  switch group_in
  case WRITE_POSITION:
    order := 1 - order;
  case WRITE_OTHER_POSITION:
    other_waiting := !other_waiting;
  case WRITE_MODE:
    mode_waiting := !mode_waiting;
  case WRITE_ENABLE:
    if GROUP_APPLY = 0 then enable_waiting := !enable_waiting; endif;
  else
  endswitch;
  if !any_change() then undefine other_in_line; endif;
end;

-- Reset

startstate
begin
  for i: lane_t do
    undefine lane[i];
    lane[i].locked := true;
    lane[i].skip := true;
    lane[i].after_trs := false;
    lane[i].open := false;
    lane[i].line_words := NOMINAL_LINE;
    lane[i].source_marker := 0;
    lane[i].source_age := 0;
    lane[i].loaded := true;
    lane[i].gap := 0;
    lane[i].wp := 0;
    lane[i].pending := false;
    lane[i].writing := false;
    lane[i].awaiting := false;
    lane[i].judged := false;
    lane[i].count := 0;
    lane[i].rp := 0;
    lane[i].role := OUTSIDE;
  end;
  in_line := false;
  undefine reference;
  hold := false;
  released := false;
  undefine last_released;
  regular := true;
  order := 0;
  applied_order := 0;
  other_waiting := false;
  mode_waiting := false;
  enable_waiting := false;
  undefine other_in_line;
  held := false;
end;

-- One clock cycle: the inputs are each lane's word and lock, xp_hold or a register write, and
-- whether the other dual moves

ruleset a0: action_t; a1: action_t; group_in: group_input_t; other_move: move_t do
  rule "cycle"
    legal(0, a0) & legal(1, a1)
    & (group_in != HOLD | (XP_HOLD = 1 & (HOLD_IN_LINE = 1 | !in_line)))
  ==>
  var
    old_lanes: lanes_t;
    was_in_line: boolean;
    other_was_idle: boolean;
    wait: flags_t;
    line: line_t;
  begin
    old_lanes := lane;
    was_in_line := in_line;
    other_was_idle := true;
    if !isundefined(other_in_line) then other_was_idle := !other_in_line; endif;
    for i: lane_t do wait[i] := false; end;
    undefine line;

    -- the read side decides first, so that a lane's EAV in the release cycle meets its wait
    if was_in_line then
      line_group(old_lanes, wait, line);
    else
      idle_group(old_lanes, wait, line);
    endif;
    other_group(other_move = 1);

    for i: lane_t do
      if wait[i] then
        lane[i].awaiting := true;
        lane[i].await_marker := line.marker;
        lane[i].await_line := line;
      endif;
    end;

    write_side(0, old_lanes[0], a0);
    write_side(1, old_lanes[1], a1);
    normalize(lane[0]);
    normalize(lane[1]);

    apply_changes(!was_in_line, other_was_idle);
    write_register(group_in, other_move = 1);
    hold := group_in = HOLD;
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

-- A line start is entered only with its first word written and visible
invariant "line start entries lie below the visible pointer"
  forall i: lane_t do
    forall k: 0..ENTRIES-1 do
      k >= lane[i].count | lane[i].table[k].kind = BREAK
      | distance(lane[i].rp, lane[i].table[k].address) < distance(lane[i].rp, visible(lane[i]))
    end
  end;

-- Configuration

invariant "a ready group waits only for a change of its own positions or of the mode"
  !held;

-- Deadlock

liveness "the group releases again" in_line;
