-- Release protocol as messages: each lane's write side posts its events in order, and the group
-- aligner takes them at its own pace, beside the quad's other dual.

const
  DEPTH: 4;
  ENTRIES: 3;
  MARKERS: 3;
  LINES: 6;
  THRESHOLD: 2;
  ROOM: 2;
  SKEW: 1;
  -- Lock loss is left to the pipeline model, because it multiplies the states here by five or more
  LOCK_LOSS: 0;

  -- Register writes, and the rule they follow. GROUP_APPLY 0: any change holds every group of
  -- the quad until all of them are idle (revisions A and B). 1: a position change holds only the
  -- group of its lanes, an enable change holds none, and a mode change holds the quad
  -- (Heron-SDIRX-8). Under rule 0 a mode or enable write acts as the other dual's position write,
  -- and WRITE_KINDS 2 leaves them out.
  CONFIG_CHANGES: 0;
  GROUP_APPLY: 1;
  CHECK_HELD: 1;
  WRITE_POSITION: 0;
  WRITE_OTHER_POSITION: 1;
  WRITE_MODE: 2;
  WRITE_ENABLE: 3;
  WRITE_KINDS: 4;

  -- Earlier rule: the wait reaches the write side some time after the release
  DELAYED_WAIT: 0;

  -- M7, now the rule: a forced release takes the earliest marker among the heads
  FIX_FORCE_ORDER: 1;

  -- M8, now the rule: a resolve word meets a wait that began after its TRS1 beat
  FIX_RESOLVE_WAIT: 1;

type
  lane_t: 0..1;
  line_t: 0..LINES-1;
  marker_t: 0..MARKERS-1;
  index_t: 0..DEPTH-1;
  lead_t: 0..2*SKEW;
  write_t: 0..WRITE_KINDS-1;

  message_kind_t: enum { WORD, TRS_PENDING, EAV_ACCEPTED, SAV_RESOLVED, ABANDONED, BREAK };
  message_t: record
    kind: message_kind_t;
    line: line_t;
    stale: boolean;
  end;

  role_t: enum { OUTSIDE, READ, DONE, SUBSTITUTED };

  writer_t: record
    locked: boolean;
    writing: boolean;
    pending: boolean;
    pending_eav: boolean;
    open: boolean;
    loaded: boolean;
    line: line_t;
    words: 0..2;
    awaiting: boolean;
    await_marker: marker_t;
    judged: boolean;
    judged_late: boolean;
  end;

  reader_t: record
    open: boolean;
    pending: boolean;
    role: role_t;
    substituted: boolean;
    substituted_line: line_t;
  end;

  queue_t: record
    count: 0..DEPTH;
    item: array [index_t] of message_t;
  end;

var
  writer: array [lane_t] of writer_t;
  reader: array [lane_t] of reader_t;
  queue: array [lane_t] of queue_t;
  mailbox: array [lane_t] of record valid: boolean; marker: marker_t; end;
  lead: lead_t;
  in_line: boolean;
  line_read: line_t;
  reference: lane_t;
  released: boolean;
  last_released: line_t;
  since: 0..LINES-2;

  -- The other dual holds no words here and counts only while a change waits. A position write
  -- swaps which lane of a dual has the lower position.
  order: lane_t;
  applied_order: lane_t;
  other_waiting: boolean;
  mode_waiting: boolean;
  enable_waiting: boolean;
  other_in_line: boolean;

function marker(l: line_t): marker_t;
begin
  return l % MARKERS;
end;

-- Queue

procedure post(i: lane_t; kind: message_kind_t; l: line_t);
begin
  assert queue[i].count < DEPTH "event queue overflow";
  queue[i].item[queue[i].count].kind := kind;
  if kind = EAV_ACCEPTED | kind = WORD then
    queue[i].item[queue[i].count].line := l;
  else
    undefine queue[i].item[queue[i].count].line;
  endif;
  if kind = EAV_ACCEPTED then
    queue[i].item[queue[i].count].stale := false;
  else
    undefine queue[i].item[queue[i].count].stale;
  endif;
  queue[i].count := queue[i].count + 1;
end;

procedure take(i: lane_t);
begin
  for k: 0..DEPTH-2 do
    queue[i].item[k] := queue[i].item[k+1];
  end;
  undefine queue[i].item[DEPTH-1];
  queue[i].count := queue[i].count - 1;
end;

function head(i: lane_t): message_kind_t;
begin
  return queue[i].item[0].kind;
end;

function entries(i: lane_t): 0..DEPTH;
var n: 0..DEPTH;
begin
  n := 0;
  for k: index_t do
    if k < queue[i].count & (queue[i].item[k].kind = EAV_ACCEPTED | queue[i].item[k].kind = BREAK) then
      n := n + 1;
    endif;
  end;
  return n;
end;

-- Words the read side may read: those queued ahead of any pending TRS
function visible_words(i: lane_t): 0..DEPTH;
var n: 0..DEPTH;
var stop: boolean;
begin
  n := 0;
  stop := false;
  for k: index_t do
    if !stop & k < queue[i].count then
      if queue[i].item[k].kind = WORD then n := n + 1;
      elsif queue[i].item[k].kind = TRS_PENDING then stop := true;
      endif;
    endif;
  end;
  return n;
end;

function full(i: lane_t): boolean;
begin
  return queue[i].count + ROOM >= DEPTH;
end;

function eav_head(i: lane_t): boolean;
begin
  return queue[i].count > 0 & head(i) = EAV_ACCEPTED;
end;

-- A dropped line or a lock loss makes every line start held stale
procedure lose_line(i: lane_t);
begin
  for k: index_t do
    if k < queue[i].count & queue[i].item[k].kind = EAV_ACCEPTED then
      queue[i].item[k].stale := true;
    endif;
  end;
end;

procedure close_line(i: lane_t);
begin
  if writer[i].pending then post(i, ABANDONED, 0); writer[i].pending := false; endif;
  if writer[i].writing then post(i, BREAK, 0); writer[i].writing := false; endif;
end;

-- Sources stay within SKEW line starts of each other, and a lane that has started a line more
-- than the other stays fewer words into it than the other is into its own
function may_start(i: lane_t; lines: 0..1): boolean;
begin
  if i = 1 then return lead + lines <= 2 * SKEW; else return lead >= lines; endif;
end;

function leads(i: lane_t): boolean;
begin
  if i = 1 then return lead > SKEW; else return lead < SKEW; endif;
end;

function word_allowed(i: lane_t): boolean;
begin
  return !writer[1-i].locked | !leads(i) | writer[i].words + 1 < writer[1-i].words;
end;

function line_allowed(i: lane_t): boolean;
begin
  return may_start(i, 1) & (!writer[1-i].locked | leads(1-i) | writer[1-i].words > 0);
end;

-- Lines are numbered from lane 0's current line, so that states that differ only by a rotation
-- of the numbers are one state. MARKERS divides LINES, so markers rotate with them.
function rotated(l: line_t; r: line_t): line_t;
begin
  return (l + LINES - r) % LINES;
end;

procedure renumber();
var r: line_t;
begin
  r := writer[0].line;
  if r = 0 then return; endif;
  for i: lane_t do
    writer[i].line := rotated(writer[i].line, r);
    if !isundefined(writer[i].await_marker) then
      writer[i].await_marker := (writer[i].await_marker + MARKERS - r % MARKERS) % MARKERS;
    endif;
    if !isundefined(mailbox[i].marker) then
      mailbox[i].marker := (mailbox[i].marker + MARKERS - r % MARKERS) % MARKERS;
    endif;
    if !isundefined(reader[i].substituted_line) then
      reader[i].substituted_line := rotated(reader[i].substituted_line, r);
    endif;
    for k: index_t do
      if !isundefined(queue[i].item[k].line) then
        queue[i].item[k].line := rotated(queue[i].item[k].line, r);
      endif;
    end;
  end;
  if !isundefined(last_released) then last_released := rotated(last_released, r); endif;
  if !isundefined(line_read) then line_read := rotated(line_read, r); endif;
end;

procedure start_lines(i: lane_t; lines: 0..1);
begin
  if i = 1 then lead := lead + lines; else lead := lead - lines; endif;
  writer[i].line := (writer[i].line + lines) % LINES;
  writer[i].words := 0;
  if i = 0 then
    if since + lines > LINES - 2 then since := LINES - 2; else since := since + lines; endif;
  endif;
  renumber();
end;

-- Line numbers repeat every LINES lines, so the checks look back less than that
function recent(): boolean;
begin
  return since < LINES - 2;
end;

procedure set_wait(i: lane_t; m: marker_t);
begin
  writer[i].awaiting := true;
  writer[i].await_marker := m;
end;

-- The TRS1 beat of an EAV ends the wait whatever becomes of the line, and judges it late
function trs1_beat(i: lane_t): boolean;
var late: boolean;
begin
  late := writer[i].loaded & writer[i].awaiting & writer[i].await_marker = marker(writer[i].line);
  if late & recent() & (!reader[i].substituted | reader[i].substituted_line != writer[i].line) then
    error "good line discarded as late";
  endif;
  writer[i].awaiting := false;
  undefine writer[i].await_marker;
  return late;
end;

ruleset i: lane_t do

  rule "lock falls"
    LOCK_LOSS = 1 & writer[i].locked
  ==>
  begin
    -- an open EAV has posted nothing yet
    if writer[i].pending & writer[i].open then writer[i].pending := false; endif;
    lose_line(i);
    close_line(i);
    writer[i].locked := false;
    writer[i].loaded := false;
    undefine writer[i].pending_eav;
    undefine writer[i].open;
    writer[i].judged := false;
    undefine writer[i].judged_late;
  end;

  ruleset passed: 0..1 do
    rule "lock returns"
      !writer[i].locked & may_start(i, passed) & (passed = 0 | !writer[1-i].locked | writer[1-i].words > 0)
    ==>
    begin
      writer[i].locked := true;
      start_lines(i, passed);
    end;
  end;

  -- In drop mode the source goes on, and its words are not written
  rule "data word"
    writer[i].locked & !writer[i].pending & word_allowed(i)
    & (writer[i].writing | writer[i].words < 2)
  ==>
  begin
    if writer[i].words < 2 then writer[i].words := writer[i].words + 1; endif;
    if writer[i].writing then
      if full(i) then
        lose_line(i);
        close_line(i);
      else
        post(i, WORD, writer[i].line);
      endif;
    endif;
  end;

  -- A refused EAV start loses the line. Its TRS1 beat comes while the packer ignores beats and
  -- counts, or is thrown away with the packer and does not, and ends the wait either way.
  ruleset eav: boolean; counted: boolean do
    rule "TRS start"
      writer[i].locked & !writer[i].pending & (eav | writer[i].writing) & (!eav | line_allowed(i))
      & (counted | (eav & full(i)))
    ==>
    var late: boolean;
    begin
      if eav then start_lines(i, 1); endif;
      if full(i) then
        late := false;
        if eav then late := trs1_beat(i); endif;
        if writer[i].writing | (eav & counted & !late) then lose_line(i); endif;
        close_line(i);
      else
        post(i, TRS_PENDING, 0);
        writer[i].pending := true;
        writer[i].pending_eav := eav;
        writer[i].open := false;
      endif;
    end;
  end;

  -- An EAV whose TRS0 beat is off a word boundary posts nothing before its TRS1 beat, and its
  -- first word is both its TRS start and its resolve word. Only a lane in writing mode packs one,
  -- because in drop mode the packer is emptied after every TRS. The line starts here, so the
  -- TRS1 beat needs the room of a TRS start: at a full buffer the lane would otherwise start a
  -- line more before its line starts turn stale, and with three markers a wait would then meet
  -- the line one frame on. A full buffer is met by the TRS start rule instead.
  rule "TRS1 beat of an open EAV"
    writer[i].locked & writer[i].writing & !writer[i].pending & !full(i) & line_allowed(i)
  ==>
  begin
    start_lines(i, 1);
    writer[i].pending := true;
    writer[i].pending_eav := true;
    writer[i].open := true;
    writer[i].judged_late := trs1_beat(i);
    writer[i].judged := true;
  end;

  rule "TRS1 beat of an EAV"
    writer[i].locked & writer[i].pending & writer[i].pending_eav & !writer[i].judged
  ==>
  begin
    writer[i].judged_late := trs1_beat(i);
    writer[i].judged := true;
  end;

  -- The resolve word comes after the TRS1 beat
  rule "TRS resolved"
    writer[i].locked & writer[i].pending & (!writer[i].pending_eav | writer[i].judged)
  ==>
  var late: boolean;
  begin
    if !writer[i].pending_eav then
      if writer[i].writing then post(i, SAV_RESOLVED, 0); else post(i, ABANDONED, 0); endif;
      writer[i].pending := false;
    else
      late := writer[i].judged_late;
      if FIX_RESOLVE_WAIT = 1 & writer[i].awaiting then
        late := trs1_beat(i) | late;
      endif;
      writer[i].judged := false;
      undefine writer[i].judged_late;
      if writer[i].loaded & !late & entries(i) + 2 <= ENTRIES then
        if writer[i].open then post(i, TRS_PENDING, 0); endif;
        post(i, EAV_ACCEPTED, writer[i].line);
        writer[i].pending := false;
        writer[i].writing := true;
      else
        -- an open EAV has posted nothing, so only its line is closed
        if writer[i].open then writer[i].pending := false; endif;
        if !late then lose_line(i); endif;
        close_line(i);
      endif;
      writer[i].loaded := true;
    endif;
    undefine writer[i].pending_eav;
    undefine writer[i].open;
  end;

  rule "wait reaches the write side"
    DELAYED_WAIT = 1 & mailbox[i].valid
  ==>
  begin
    set_wait(i, mailbox[i].marker);
    mailbox[i].valid := false;
    undefine mailbox[i].marker;
  end;

  -- Read side: events that change only the lane's own view
  rule "read side takes a lane event"
    queue[i].count > 0 & head(i) != WORD & head(i) != EAV_ACCEPTED
    & !(in_line & reader[i].role = READ & head(i) = BREAK)
  ==>
  begin
    switch head(i)
    case TRS_PENDING:
      if reader[i].pending then error "TRS start while a TRS is pending"; endif;
      reader[i].pending := true;
    case SAV_RESOLVED:
      if !reader[i].pending | !reader[i].open then error "SAV resolved outside a line"; endif;
      reader[i].pending := false;
    case ABANDONED:
      if !reader[i].pending then error "abandon without a pending TRS"; endif;
      reader[i].pending := false;
    case BREAK:
      if !reader[i].open | reader[i].pending then error "break of no open line"; endif;
      reader[i].open := false;
    endswitch;
    take(i);
  end;

  -- An idle group discards words of lines it does not read
  rule "idle group discards a word"
    !in_line & queue[i].count > 0 & head(i) = WORD
  ==>
  begin
    if !reader[i].open then error "word outside a line"; endif;
    take(i);
  end;

  -- An idle group removes a stale line start and skips its words
  rule "idle group removes a stale line start"
    !in_line & eav_head(i) & queue[i].item[0].stale
  ==>
  begin
    if !reader[i].pending then error "line start without a pending TRS"; endif;
    reader[i].open := true;
    reader[i].pending := false;
    take(i);
  end;

end;

-- Read side: release, read and line end

function fresh_head(i: lane_t): boolean;
begin
  return eav_head(i) & !queue[i].item[0].stale;
end;

procedure release(l: line_t);
var first: boolean;
begin
  if released & recent() then
    if l = last_released then error "line released twice"; endif;
  endif;
  first := true;
  for i: lane_t do
    if fresh_head(i) & marker(queue[i].item[0].line) = marker(l) then
      if queue[i].item[0].line != l then error "lanes released together hold different lines"; endif;
      if recent() & reader[i].substituted & reader[i].substituted_line = l then
        error "late line reached the read side";
      endif;
      if !reader[i].pending then error "line start without a pending TRS"; endif;
      reader[i].open := true;
      reader[i].pending := false;
      reader[i].role := READ;
      reader[i].substituted := false;
      undefine reader[i].substituted_line;
      take(i);
      first := false;
    else
      reader[i].role := SUBSTITUTED;
      reader[i].substituted := true;
      reader[i].substituted_line := l;
      if DELAYED_WAIT = 1 then
        mailbox[i].valid := true;
        mailbox[i].marker := marker(l);
      else
        set_wait(i, marker(l));
      endif;
    endif;
  end;
  if reader[applied_order].role = READ then
    reference := applied_order;
  else
    reference := 1 - applied_order;
  endif;
  released := true;
  last_released := l;
  since := 0;
  line_read := l;
  in_line := true;
end;

-- The table head is seen at once in the design, so the read side first takes the events ahead of it
function caught_up(i: lane_t): boolean;
var found: boolean;
begin
  found := false;
  for k: index_t do
    if k > 0 & k < queue[i].count & (queue[i].item[k].kind = EAV_ACCEPTED | queue[i].item[k].kind = BREAK) then
      found := true;
    endif;
  end;
  return !found | head(i) = EAV_ACCEPTED | head(i) = BREAK;
end;

-- Step 2 comes first: BREAK and stale heads are removed before a release
function settled(i: lane_t): boolean;
begin
  return caught_up(i) & !(queue[i].count > 0 & head(i) = BREAK) & (fresh_head(i) | !eav_head(i));
end;

function over(i: lane_t): boolean;
begin
  return fresh_head(i) & (visible_words(i) + 1 >= THRESHOLD | ENTRIES - entries(i) < 2);
end;

-- With FIX_FORCE_ORDER a forced release takes the earliest marker among the heads, where a marker
-- less than half a frame behind another is the earlier one
function earlier(a: marker_t; b: marker_t): boolean;
var behind: 0..MARKERS-1;
begin
  behind := (b + MARKERS - a) % MARKERS;
  return behind >= 1 & 2 * behind < MARKERS;
end;

function force_choice(i: lane_t): boolean;
begin
  if FIX_FORCE_ORDER = 0 then
    return over(i) & (i = 0 | !over(0));
  endif;
  return fresh_head(i) & (over(0) | over(1))
         & !(fresh_head(1-i) & earlier(marker(queue[1-i].item[0].line), marker(queue[i].item[0].line)))
         & (i = 0 | !fresh_head(0) | earlier(marker(queue[1].item[0].line), marker(queue[0].item[0].line)));
end;

-- Changes that hold the dual and the other dual, and those of their own lanes or of the grouping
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

function any_change(): boolean;
begin
  return order != applied_order | other_waiting | mode_waiting | enable_waiting;
end;

function normal_ready(): boolean;
begin
  return !in_line & settled(0) & settled(1) & fresh_head(0) & fresh_head(1)
         & marker(queue[0].item[0].line) = marker(queue[1].item[0].line);
end;

function force_ready(): boolean;
begin
  return !in_line & settled(0) & settled(1) & writer[0].locked & writer[1].locked
         & (force_choice(0) | force_choice(1)) & !normal_ready();
end;

rule "normal release"
  normal_ready() & !dual_waits()
==>
begin
  release(queue[0].item[0].line);
end;

ruleset i: lane_t do
  rule "forced release"
    !in_line & settled(0) & settled(1) & writer[0].locked & writer[1].locked
    & force_choice(i) & !normal_ready() & !dual_waits()
  ==>
  begin
    release(queue[i].item[0].line);
  end;
end;

-- A member has a word when its queue head is a data word of the line
function has_word(i: lane_t): boolean;
begin
  return queue[i].count > 0 & head(i) = WORD;
end;

function member_at_end(i: lane_t): boolean;
begin
  return queue[i].count > 0 & (head(i) = EAV_ACCEPTED | head(i) = BREAK);
end;

rule "step"
  in_line & !member_at_end(reference)
  & forall i: lane_t do reader[i].role != READ | has_word(i) end
==>
begin
  for i: lane_t do
    if reader[i].role = READ then
      if queue[i].item[0].line != line_read then error "word of another line read"; endif;
      take(i);
    endif;
  end;
end;

ruleset i: lane_t do
  rule "member at its end"
    in_line & i != reference & reader[i].role = READ & member_at_end(i)
    & !member_at_end(reference) & has_word(reference)
  ==>
  begin
    reader[i].role := DONE;
  end;
end;

rule "line end"
  in_line & member_at_end(reference)
  & forall i: lane_t do i = reference | reader[i].role != READ | member_at_end(i) | has_word(i) end
==>
begin
  for i: lane_t do
    reader[i].role := OUTSIDE;
  end;
  in_line := false;
  undefine line_read;
  undefine reference;
end;

-- Register writes. Between changes the other dual is left undefined, and a write finds it idle
-- or in line.
ruleset kind: write_t; other_found: boolean do
  rule "register write"
    CONFIG_CHANGES = 1 & (!isundefined(other_in_line) | !other_found)
  ==>
  begin
    if isundefined(other_in_line) then other_in_line := other_found; endif;
    switch kind
    case WRITE_POSITION:
      order := 1 - order;
    case WRITE_OTHER_POSITION:
      other_waiting := !other_waiting;
    case WRITE_MODE:
      mode_waiting := !mode_waiting;
    case WRITE_ENABLE:
      if GROUP_APPLY = 0 then enable_waiting := !enable_waiting; endif;
    endswitch;
    if !any_change() then undefine other_in_line; endif;
  end;
end;

rule "other dual ends its line"
  !isundefined(other_in_line) & other_in_line
==>
begin
  other_in_line := false;
end;

rule "other dual starts a line"
  !isundefined(other_in_line) & !other_in_line & !other_waits()
==>
begin
  other_in_line := true;
end;

-- A change is applied while the groups that it holds are idle
rule "changes applied"
  !isundefined(other_in_line) & (GROUP_APPLY = 0 | mode_waiting) & !in_line & !other_in_line
==>
begin
  applied_order := order;
  other_waiting := false;
  mode_waiting := false;
  enable_waiting := false;
  undefine other_in_line;
end;

rule "dual applies its positions"
  GROUP_APPLY = 1 & !mode_waiting & !in_line & order != applied_order
==>
begin
  applied_order := order;
  if !any_change() then undefine other_in_line; endif;
end;

rule "other dual applies its positions"
  GROUP_APPLY = 1 & !mode_waiting & other_waiting & !isundefined(other_in_line) & !other_in_line
==>
begin
  other_waiting := false;
  if !any_change() then undefine other_in_line; endif;
end;

startstate
begin
  for i: lane_t do
    writer[i].locked := true;
    writer[i].writing := false;
    writer[i].pending := false;
    undefine writer[i].pending_eav;
    undefine writer[i].open;
    writer[i].loaded := true;
    writer[i].line := 0;
    writer[i].words := 2;
    writer[i].awaiting := false;
    undefine writer[i].await_marker;
    writer[i].judged := false;
    undefine writer[i].judged_late;
    reader[i].open := false;
    reader[i].pending := false;
    reader[i].role := OUTSIDE;
    reader[i].substituted := false;
    undefine reader[i].substituted_line;
    queue[i].count := 0;
    undefine queue[i].item;
    mailbox[i].valid := false;
    undefine mailbox[i].marker;
  end;
  lead := SKEW;
  in_line := false;
  undefine line_read;
  undefine reference;
  released := false;
  undefine last_released;
  since := 0;
  order := 0;
  applied_order := 0;
  other_waiting := false;
  mode_waiting := false;
  enable_waiting := false;
  undefine other_in_line;
end;

invariant "a ready group waits only for a change of its own positions or of the mode"
  CHECK_HELD = 0 | !((normal_ready() | force_ready()) & dual_waits() & !dual_own_change());

liveness "the group releases again" in_line;
