-- Release protocol as messages: each lane's write side posts its events in order, the group
-- aligner takes them at its own pace, and a substitution reaches the write side after a delay.

const
  DEPTH: 5;
  MARKERS: 3;
  LINES: 6;
  THRESHOLD: 2;
  ROOM: 2;

  -- Fix variant, 0 runs the rules as specified
  FIX_LATE_ORDER: 0;

type
  lane_t: 0..1;
  line_t: 0..LINES-1;
  index_t: 0..DEPTH-1;

  message_kind_t: enum { WORD, TRS_PENDING, EAV_ACCEPTED, SAV_RESOLVED, ABANDONED, BREAK, LOCK_LOST, LOCK_BACK };
  message_t: record
    kind: message_kind_t;
    line: line_t;
  end;

  role_t: enum { OUTSIDE, READ, DONE, SUBSTITUTED };

  writer_t: record
    locked: boolean;
    writing: boolean;
    pending: boolean;
    pending_eav: boolean;
    loaded: boolean;
    line: line_t;
    awaiting: boolean;
    await_line: line_t;
  end;

  reader_t: record
    locked: boolean;
    open: boolean;
    pending: boolean;
    role: role_t;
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
  mailbox: array [lane_t] of record valid: boolean; line: line_t; end;
  in_line: boolean;
  line_read: line_t;
  reference: lane_t;
  last_released: line_t;

function marker(l: line_t): 0..MARKERS-1;
begin
  return l % MARKERS;
end;

function after(earlier: line_t; later: line_t): boolean;
var ahead: 0..MARKERS-1;
begin
  ahead := (marker(later) + MARKERS - marker(earlier)) % MARKERS;
  return ahead >= 1 & 2 * ahead <= MARKERS;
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

-- Write side: the buffer is full when the queue has no room beyond the closing events
function full(i: lane_t): boolean;
begin
  return queue[i].count + ROOM >= DEPTH;
end;

procedure close_line(i: lane_t);
begin
  if writer[i].pending then post(i, ABANDONED, 0); writer[i].pending := false; endif;
  if writer[i].writing then post(i, BREAK, 0); writer[i].writing := false; endif;
end;

ruleset i: lane_t do

  rule "lock falls"
    writer[i].locked & queue[i].count + 2 < DEPTH
  ==>
  begin
    close_line(i);
    post(i, LOCK_LOST, 0);
    writer[i].locked := false;
    writer[i].loaded := false;
    undefine writer[i].pending_eav;
  end;

  ruleset skipped: 0..2 do
    rule "lock returns"
      !writer[i].locked & queue[i].count < DEPTH
    ==>
    begin
      post(i, LOCK_BACK, 0);
      writer[i].locked := true;
      writer[i].line := (writer[i].line + skipped) % LINES;
    end;
  end;

  rule "data word"
    writer[i].locked & writer[i].writing & !writer[i].pending
  ==>
  begin
    if full(i) then
      close_line(i);
    else
      post(i, WORD, writer[i].line);
    endif;
  end;

  ruleset eav: boolean do
    rule "TRS start"
      writer[i].locked & !writer[i].pending & (eav | writer[i].writing)
    ==>
    begin
      if full(i) then
        close_line(i);
      else
        post(i, TRS_PENDING, 0);
        writer[i].pending := true;
        writer[i].pending_eav := eav;
        if eav then writer[i].line := (writer[i].line + 1) % LINES; endif;
      endif;
    end;
  end;

  rule "TRS resolved"
    writer[i].locked & writer[i].pending
  ==>
  var late: boolean;
  var table_room: boolean;
  begin
    if !writer[i].pending_eav then
      if writer[i].writing then post(i, SAV_RESOLVED, 0); else post(i, ABANDONED, 0); endif;
      writer[i].pending := false;
    else
      if FIX_LATE_ORDER = 0 then
        late := writer[i].loaded & writer[i].awaiting & marker(writer[i].await_line) = marker(writer[i].line);
      else
        late := writer[i].loaded & writer[i].awaiting & !after(writer[i].await_line, writer[i].line);
      endif;
      table_room := queue[i].count + ROOM < DEPTH;
      if writer[i].loaded & !late & table_room then
        post(i, EAV_ACCEPTED, writer[i].line);
        writer[i].pending := false;
        writer[i].writing := true;
      else
        if late & FIX_LATE_ORDER = 0 then
          writer[i].awaiting := false;
          undefine writer[i].await_line;
        endif;
        close_line(i);
      endif;
      writer[i].loaded := true;
    endif;
    undefine writer[i].pending_eav;
  end;

  -- The substitution reaches the write side some time after the release
  rule "wait for a late line"
    mailbox[i].valid
  ==>
  begin
    writer[i].awaiting := true;
    writer[i].await_line := mailbox[i].line;
    mailbox[i].valid := false;
    undefine mailbox[i].line;
  end;

  -- Read side: events that change only the lane's own view
  rule "read side takes a lane event"
    queue[i].count > 0 & head(i) != WORD & head(i) != EAV_ACCEPTED
    & !(in_line & reader[i].role = READ & (head(i) = BREAK | head(i) = LOCK_LOST | head(i) = LOCK_BACK))
  ==>
  begin
    switch head(i)
    case TRS_PENDING:
      if reader[i].pending then error "TRS start while a TRS is pending"; endif;
      if !reader[i].locked then error "TRS start from a lane without lock"; endif;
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
    case LOCK_LOST:
      if !reader[i].locked | reader[i].open | reader[i].pending then error "lock lost with a line open"; endif;
      reader[i].locked := false;
    case LOCK_BACK:
      if reader[i].locked then error "lock returns while locked"; endif;
      reader[i].locked := true;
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

end;

-- Read side: release, read and line end

procedure release(l: line_t);
var first: boolean;
begin
  first := true;
  for i: lane_t do
    if queue[i].count > 0 & head(i) = EAV_ACCEPTED & marker(queue[i].item[0].line) = marker(l) then
      if queue[i].item[0].line != l then error "lanes released together hold different lines"; endif;
      if !isundefined(last_released) then
        if queue[i].item[0].line = last_released then error "line released twice"; endif;
      endif;
      if !reader[i].pending then error "line start without a pending TRS"; endif;
      reader[i].open := true;
      reader[i].pending := false;
      reader[i].role := READ;
      undefine reader[i].substituted_line;
      take(i);
      if first then reference := i; first := false; endif;
    else
      reader[i].role := SUBSTITUTED;
      reader[i].substituted_line := l;
      mailbox[i].valid := true;
      mailbox[i].line := l;
    endif;
  end;
  last_released := l;
  line_read := l;
  in_line := true;
end;

function late_head(i: lane_t): boolean;
begin
  return FIX_LATE_ORDER = 1 & queue[i].count > 0 & head(i) = EAV_ACCEPTED
         & !isundefined(reader[i].substituted_line)
         & !after(reader[i].substituted_line, queue[i].item[0].line);
end;

rule "normal release"
  !in_line & !late_head(0) & !late_head(1) & queue[0].count > 0 & queue[1].count > 0
  & head(0) = EAV_ACCEPTED & head(1) = EAV_ACCEPTED
  & marker(queue[0].item[0].line) = marker(queue[1].item[0].line)
==>
begin
  release(queue[0].item[0].line);
end;

ruleset i: lane_t do
  rule "forced release"
    !in_line & !late_head(0) & !late_head(1) & reader[0].locked & reader[1].locked
    & queue[i].count > 0 & head(i) = EAV_ACCEPTED & visible_words(i) + 1 >= THRESHOLD
    & !(queue[1-i].count > 0 & head(1-i) = EAV_ACCEPTED
        & marker(queue[1-i].item[0].line) = marker(queue[i].item[0].line))
    & (i = 0 | !(queue[0].count > 0 & head(0) = EAV_ACCEPTED & visible_words(0) + 1 >= THRESHOLD))
  ==>
  begin
    release(queue[i].item[0].line);
  end;

  -- A lane substituted for a line must never deliver that line later. With the fix the
  -- idle group removes such a head and counts it late, and its words are discarded.
  rule "read side sees a late line start"
    !in_line & queue[i].count > 0 & head(i) = EAV_ACCEPTED & !isundefined(reader[i].substituted_line)
    & !after(reader[i].substituted_line, queue[i].item[0].line)
  ==>
  begin
    if FIX_LATE_ORDER = 0 | queue[i].item[0].line != reader[i].substituted_line then
      error "late line reached the read side";
    endif;
    if !reader[i].pending then error "line start without a pending TRS"; endif;
    reader[i].open := true;
    reader[i].pending := false;
    take(i);
  end;
end;

rule "step"
  in_line
  & forall i: lane_t do reader[i].role != READ | (queue[i].count > 0 & head(i) = WORD) end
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
    in_line & i != reference & reader[i].role = READ & queue[i].count > 0
    & (head(i) = EAV_ACCEPTED | head(i) = BREAK)
  ==>
  begin
    reader[i].role := DONE;
  end;
end;

rule "line end"
  in_line & queue[reference].count > 0 & (head(reference) = EAV_ACCEPTED | head(reference) = BREAK)
==>
begin
  for i: lane_t do
    reader[i].role := OUTSIDE;
  end;
  in_line := false;
  undefine line_read;
  undefine reference;
end;

startstate
begin
  for i: lane_t do
    writer[i].locked := true;
    writer[i].writing := false;
    writer[i].pending := false;
    undefine writer[i].pending_eav;
    writer[i].loaded := true;
    writer[i].line := 0;
    writer[i].awaiting := false;
    undefine writer[i].await_line;
    reader[i].locked := true;
    reader[i].open := false;
    reader[i].pending := false;
    reader[i].role := OUTSIDE;
    undefine reader[i].substituted_line;
    queue[i].count := 0;
    undefine queue[i].item;
    mailbox[i].valid := false;
    undefine mailbox[i].line;
  end;
  in_line := false;
  undefine line_read;
  undefine reference;
  undefine last_released;
end;

liveness "the group releases again" in_line;
