Release protocol models
=======================

The release protocol decides which lines leave a group and when, so we check it in Murphi. There are
two models of one dual group (two lanes), at the smallest size where lines, lanes and releases
collide, each beside the quad's other dual, which holds no words. ``make model`` generates each
checker with rumur, compiles it with ``cc -O2 -mcx16`` and runs it on four threads for at most five
minutes. It makes four runs: both models without register writes, and the pipeline model with writes
under Heron-SDIRX-8's rule and under the rule of revisions A and B (``build/model/writes/`` and
``build/model/writes_ab/``). Every run goes ahead, and the target fails at the end if any found an
error, timed out or stopped short of its summary. Outputs and traces go to ``build/model/``
(``MODEL_BUILD`` moves them). ``MODEL_FIXES`` switches on rule changes by name, for example ``make
model MODEL_FIXES="RESOLVE_WAIT FORCE_ORDER"``, and ``MODEL_SET`` sets any constant at the top of a
model, for example ``MODEL_SET="GROUP_APPLY=0"``.

Both models follow the specification as revised, sections "Skew buffer" and "Read side" of the plan
and the lane rules of the interface. In particular a dropped line or a lock loss makes the lane's
line starts stale, an idle group removes stale heads as it removes BREAK heads, and the lane's next
EAV ends a discard wait at its TRS1 beat. The specification has since taken the fixes of M7 and M8,
so the switches ``FIX_FORCE_ORDER`` and ``FIX_RESOLVE_WAIT`` are 1 in the files and ``make model``
checks the rules as written today. Since the models can leave an EAV open (section "Packer" of the
plan), it passed: the message model in 98 s with 2,292,536 states and the pipeline model in 174 s
with 298,640 states, and with register writes the pipeline model in 208 s with 83,563 states
under Heron-SDIRX-8's rule and in 65 s with 38,887 states under that of revisions A and B, four
threads each, no error found. The same four runs of the models before that change passed with
2,267,478, 178,950, 82,309 and 38,305 states in 91, 70, 151 and 56 s. Setting either fix switch to
0 brings back its counterexample below.

Pipeline model
--------------

``model/release_pipeline.m`` has one rule per ``clk_core`` cycle. Its inputs in each cycle are, per
lane, a word (data, TRS start of an EAV, the resolve word, or one word that is both), the TRS1 beat
of an EAV that the packer left open, a fall or return of lock, or a line that passes while the lane
is unlocked, and for the group ``xp_hold``. Every decision of a cycle uses the values registered at
its start, except that a release sets its wait before the lane's TRS1 beat and
resolve word of the same cycle are judged. The write side keeps ``wp``, ``pa``, the pending TRS, writing and drop mode,
the packer flush, the flywheel ``loaded`` flag and the awaited marker. The line start table holds EAV
and BREAK entries with their stale flags. The read side has the idle steps 1 to 6 with normal and
forced release, and the in-line steps with the line end, short and long lines, the same-cycle
release and ``hold``.

The TRS1 beat of an EAV comes either in the cycle that writes the TRS start word or in the cycle
that writes the resolve word. The first case leaves at least one cycle between the end of the wait
and the resolve word, as the packer does in the design (TRS1 beat in stage 2, resolve word written
from the write register one cycle later at the earliest). An EAV whose TRS0 beat came off a word
boundary has its TRS1 beat with the previous line's last word or in a cycle without a word, and
its first word, which is both TRS start and resolve word, in a later cycle. When that word is
accepted, the entry takes the word's own address and only that word becomes visible, so a release
can meet a line start whose next word is not written yet. Only lane 1 leaves a TRS open (see the
cuts below).

Message model
-------------

``model/release_messages.m`` drops the clock. Each lane's write side posts its events in order (TRS
pending, EAV accepted with its line, SAV resolved, TRS abandoned, BREAK, data word), and the read side
takes them at any later time. The read side keeps its own view of each lane (line open, TRS pending),
and an event that the view does not expect is an error: a TRS start while one is pending, a SAV
outside a line, an abandon with nothing pending, a BREAK with no open line, and a word outside a
line. A release sees the table head at once, as the design does, so it waits until the read side has
taken the events ahead of the first table entry, and BREAK and stale heads are removed first (idle
step 2). The TRS1 beat of an EAV is an event of its own between the TRS start and the resolve word,
and a release can come between the two. A refused EAV start either counts (its TRS1 beat comes while
the packer ignores beats) or does not (the beat is thrown away with the packer), and both are
explored. An EAV that the packer left open posts nothing at its TRS1 beat, and its first word posts
the TRS start and the line start together, or only a BREAK when it is refused. In drop mode the
source goes on sending words that are not written. Lines carry true numbers modulo 6 with 3
markers, renumbered from lane 0's current line after each line start, so traces show line numbers
relative to lane 0.

Register writes
---------------

A write to ``LANE_ENABLE``, ``GROUP_MODE`` or ``LANE_POSITION`` can hold a group at its next
release, and which groups it holds depends on the configuration. ``GROUP_APPLY`` selects the rule in
both models. At 0 it is the rule of revisions A and B: any change holds every group of the quad until
all of them are idle. At 1 it is Heron-SDIRX-8's configuration per group (plan, section
"Configuration per group"): a position change holds only the group of its lanes, an enable change
holds nothing, and a mode change holds the whole quad. To see one group hold another, the models
put the quad's other dual beside the modelled one. It only starts and ends lines, and a change holds
it as the rule says. Its state matters only while a change waits, so the models leave it undefined
in between, and a write finds it either idle or in line.

The writes are inputs: in the pipeline model one per cycle, in place of ``xp_hold``, and in the
message model a rule that may fire at any time. There are four of them:

* the dual's own position, which swaps the lane with the lower position, so the other lane becomes
  the reference of the next release that reads both;
* the other dual's position;
* the quad's mode, which holds both duals and is then applied without a new grouping;
* an enable, which under rule 1 holds nothing, because the register acts through the lane's lock
  and the pipeline model covers that as a lock loss.

Under rule 0 every change holds both duals and is applied at once, so a mode or enable write acts
exactly as the other dual's position write, and the run of rule 0 leaves those two out
(``WRITE_KINDS`` 2). A change is applied at the end of a cycle that the groups it holds began idle,
and a held group makes no release in that cycle, as in the design. In the message model the apply is
a rule of its own, which may fire at any time while those groups are idle.

The invariant "a ready group waits only for a change of its own positions or of the mode" fails
when a group that could release is held by any other change. The dual is ready when it could release
normally or by force, or release the next line at its line end (pipeline model), and the other dual
when it tries to start a line (pipeline model only). Under rule 0 both models break the invariant at
once, which is review row D2 at the smallest size, and ``make model-held-case`` runs both with writes
under rule 0 and passes only when each reports it. The pipeline trace takes two cycles:

====== ==================================================================================
Cycle  Inputs and outcome
====== ==================================================================================
1      lane 0 sends a TRS start word, lane 1 pauses, and the dual's position is written
       while the other dual is idle
2      the other dual would start a line, but the dual's position change holds it, and both
       duals, idle, apply that change at the end of the cycle
====== ==================================================================================

Had the dual been in line, the other dual would have waited for its line end, which is the lost
line of the design. The message model finds the same, with the other dual's position written while
the dual could release. Under rule 1 the pipeline model's writes run keeps the
invariant, and its deadlock check shows that a group held by its own change is always released
again.

Checks
------

Both models check:

* ownership: ``wp`` never passes ``rp`` plus the buffer size, no word is overwritten before it is
  read or skipped, no word is read before it is visible, table entries lie in order between ``rp``
  and ``wp``, and every line start lies below the visible pointer (pipeline); events come in an order
  that the read side's view expects (messages);
* data: lanes released together hold the same line, and every word read belongs to the line
  released;
* order: every release takes a line younger than the one before (pipeline) or not the same line
  twice (messages), and an EAV refused as late is the line that the lane was substituted for;
* deadlock: from every reachable state the group can be released again (a liveness property);
* configuration: a group that could release waits only for a change of its own positions or of the
  mode.

The pipeline model also checks that ``SHORT_LINE`` and ``LONG_LINE`` are not counted while every line
has had its nominal length, no line was cut by a full buffer and no lock was lost. The pipeline
model gives every line an age, the number of line starts of the leading source since its own, which
stops at ``AGE_MAX``. The message model skips a check that looks back at an earlier release once 4
or more lines have started since, because the numbers repeat.

Sizes and cuts
--------------

=============================  ==================  ==================  =========================
Item                           Pipeline model      Message model       Design
=============================  ==================  ==================  =========================
lanes in the group             2                   2                   2 or 4
buffer                         4 words             queue of 4 events   256 words
table                          3 entries           3 entries           8 entries
markers (frame length)         3                   3 (lines mod 6)     8 to 2,047
line length                    3 words             any                 80 to 2,063 words
``THRESHOLD``                  2 words             2 words             0xC0 at reset
gap between words of a lane    0 or 1 cycle        any                 up to 3 cycles
skew between the lanes         under one line      under one line      under one line
lines told apart               by age 0, 1, 2+     by number mod 6     not applicable
lock loss                      lane 1 only         none                every lane
EAVs left open                 lane 1 only         both lanes          every lane
``xp_hold``                    while idle          not modelled        any cycle
other groups of the quad       one dual, no words  one dual, no words  up to three
register writes                in a run of their   counterexample run  any cycle
                               own                 only
=============================  ==================  ==================  =========================

The sizes keep to the interface: ``THRESHOLD`` is below the shortest line, and a buffer holds at most
4/3 of a line, so a frame of 3 lines is more than twice that. A lane that has started one line more
than the other stays fewer words into it than the other is into its own.

The earlier versions of both models ran past five minutes with the stale and wait rules in place, so
they were cut as follows. Each cut is a constant at the top of its file.

* Pipeline model, register writes only in a run of their own (``CONFIG_CHANGES``). With gaps on
  both lanes the writes run did not finish within five minutes, neither with lock loss on lane 1
  (810,000 states after 380 s) nor without lock loss and ``xp_hold`` (360,000 states after 203 s).
  The writes run therefore has no lock loss (``LOCK_LOSS_FROM`` 2), no ``xp_hold`` (``XP_HOLD`` 0)
  and gaps on lane 1 alone (``GAP_FROM`` 1). A change that waits blocks releases as a hold does, so
  backlogs, full buffers and dropped lines are still reached, and lane 1's gaps let it lag far
  enough for forced releases. With gaps on neither lane no forced release was reached at all.
* Message model, register writes only in the counterexample run. With writes of the dual's own
  position alone it had explored 12.5 million states after 147 s, and with all four writes 18 million
  after 240 s, without finishing. The writes of the passing runs are left to the pipeline model.
* Pipeline model, EAVs left open by the packer on lane 1 only (``OPEN_FROM``), and on neither lane
  in the writes runs. With open EAVs on both lanes the run without writes explored about 590,000
  states in 92 s, and its liveness check still had 276,751 of about 522,000 states to prove after
  300 s. The writes run with open EAVs on lane 1 explored about 190,000 states and still had 117,643
  of 135,771 to prove after 300 s. Lane 0 packs every EAV from a word boundary, and the message model
  leaves EAVs open on both lanes. At this size the pipeline model never substitutes a lane between
  an open EAV's TRS1 beat and its first word, with open EAVs on one lane or on both, so the race of
  M8 on that path is left to the message model, which reaches it.
* Pipeline model, ``xp_hold`` only while the group is idle (``HOLD_IN_LINE``): a hold in the middle of
  a line is not exercised. A hold while idle builds the same backlog, so full buffers, drops and
  forced releases after a long hold are still reached. This cut alone took the state count from
  820,000 to 34,000.
* Pipeline model, lock loss on lane 1 only (``LOCK_LOSS_FROM``): lane 0 never loses lock, so the lane
  with the lowest position never drops a line through a lock loss. This leaves out the lock-loss
  route of M7.
* Pipeline model, lines of exactly 3 words (``LINE_MAX``) and ages up to 2 (``AGE_MAX``): short and
  long lines come only from lock losses and full buffers, not from the source. A line 2 or more line
  starts old is not told apart from an older one with the same marker, so the order and data checks
  miss a swap between two such lines. Ages up to 3 with lines of 3 or 4 words and no gaps also fit
  (132,429 states, 98 s on two threads), but that size cannot separate a TRS1 beat from its resolve
  word by an idle cycle and so does not reach M8.
* Message model, no lock loss (``LOCK_LOSS``): with lock loss on lane 1 it explored 11 million
  states and its liveness check did not end within 200 s on two threads. Stale entries there come from
  dropped lines only, and lock loss is left to the pipeline model.

Runs
----

All runs are on four threads unless marked. A threaded checker stops at the first error that any
thread reaches, so two runs of one model can report different state counts.

=============================================  ========  ===========  =======  =================
Variant (``MODEL_SET`` of the run)             Model     States       Time     Result
=============================================  ========  ===========  =======  =================
``FIX_RESOLVE_WAIT=0 FIX_FORCE_ORDER=0``       pipeline  3,315        1 s      M8
``FIX_RESOLVE_WAIT=0 FIX_FORCE_ORDER=0``       messages  14,657       0 s      M8
``FIX_FORCE_ORDER=0``                          pipeline  132,567      13 s     M7
``FIX_FORCE_ORDER=0``                          messages  141,015      2 s      M7
both fixes (``make model``)                    pipeline  298,640      174 s    no error
both fixes (``make model``)                    messages  2,292,536    98 s     no error
both fixes and ``DELAYED_WAIT=1``              messages  28,413       1 s      line released twice
writes, rule 1 (``build/model/writes``)        pipeline  83,563       208 s    no error
writes, rule 0 (``build/model/writes_ab``)     pipeline  38,887       65 s     no error
writes, rule 0, ``make model-held-case``       pipeline  86           0 s      M9
writes, rule 0, ``make model-held-case``       messages  521          0 s      M9
=============================================  ========  ===========  =======  =================

These are runs of the models with open EAVs. The times include the liveness check, which takes most
of the pipeline model's run. The machine was shared with other jobs, so the times are upper figures.

Runs of the uncut models before EAVs could be left open, for comparison:

=============================================  ========  ===========  =======  =================
Variant                                        Model     States       Time     Result
=============================================  ========  ===========  =======  =================
as specified, earlier sizes                    pipeline  135,927      9 s      M8
``RESOLVE_WAIT``, no writes, lane 1 lock       pipeline  819,735      356 s    no error, too long
loss, lines of 3, ages to 2, no gaps
``RESOLVE_WAIT``, earlier sizes, 2 threads     messages  5,732,237    58 s     M7
both fixes, earlier sizes, 2 threads           messages  over 11 M    150 s    timed out
both fixes, lane 1 lock loss, 2 threads        messages  11.3 M       200 s    liveness unfinished
``RESOLVE_WAIT``, lane 1 lock loss, 2 threads  messages  1,433,135    15 s     M7
=============================================  ========  ===========  =======  =================

What the models found
---------------------

=====  ============================================  ========  ============================================
Case   Failing check                                 Model     Bench case
=====  ============================================  ========  ============================================
M1     short line counted on regular lines           pipeline  ``release_line_end_skew``
M2     good line discarded as late                   pipeline  ``late_wait_after_lock_loss``
M3     late line reached the read side               messages  ``late_line_same_cycle``
M4     lanes released together hold different lines  messages  ``short_frame_marker_alias``
M5     good line discarded as late, or lanes         both      ``stale_line_start_after_lock_loss``
       released together hold different lines
M6     good line discarded as late                   messages  ``late_wait_through_long_hold``
M7     line released out of order, then twice        both      ``forced_release_order_after_relock``,
                                                               ``forced_release_order_after_full_buffer``
M8     line released out of order, or twice          both      ``forced_release_before_resolve_word``
M9     a ready group held by another group's change  both      ``group_duals``, ``group_singles``
=====  ============================================  ========  ============================================

**M1 to M4** were found on the first version of the rules and are covered by the specification. The
line end waits until every read member is at its end or has a word (M1), the next EAV ends a wait
(M2), the wait is set in the release cycle and judges a TRS1 beat of that cycle (M3), and frames must
be more than twice as long as the lines one buffer holds (M4). Neither model reaches any of them at
the present rules. ``DELAYED_WAIT`` in the message model brings back the rule of M3, in which the
wait reaches the write side some time after the release.

**M5. A line start survived a lock loss.** A lane kept the line start of line 1 through a long lock
loss of its partner, and after relock line 4, which has the same marker, met it. The specification
now makes every entry of a lane stale when it counts ``DROPPED_LINE`` or stops being locked, and an
idle group removes stale heads. The pipeline model reaches no alias with lock loss on lane 1, and the
message model none with dropped lines.

**M6. A wait outlived its line.** A lane substituted for line 1 lost the EAVs of lines 2 and 3 at a
full buffer, so no EAV was resolved, and its good line 4 was refused as late. The specification now
ends the wait at the next EAV's TRS1 beat, whatever becomes of that EAV, and neither model reaches
this any more.

**M7. A forced release took a younger line first.** Step 5 takes the marker of the lowest-positioned
member past the threshold, even when another member's head holds an older line. The group then
releases the younger line with that member substituted, and later the older line from it, so lines
leave out of order and a good line is released twice or refused as late. The first trace came
through a lock loss of lane 0. This round the message model also reached it with no lock loss at
all: lane 1's line 1 is made stale by a full buffer and removed, lane 1's line 2 passes the threshold
while lane 0 still holds line 1 below it, and line 2 leaves with lane 0 substituted. Line 1 then
leaves from lane 0 with lane 1 substituted, and lane 1's good line 4, which has line 1's marker, is
refused as late. The pipeline model reached M7 only once lane 1 could leave an EAV open, and then
without any lock loss, in a trace of 16 cycles in which lane 1 has its TRS1 beats in cycles without
a word.
``FIX_FORCE_ORDER`` takes the earliest marker among the members' EAV heads, a marker being earlier
when it lies less than half a frame behind another, and the lowest position among equal ones. With
it both models run clean. The specification took it in this form: a forced release takes the
oldest marker among the heads, ``a`` being older than ``b`` when ``b`` is one or two lines after it
(``succ`` or ``succ(succ)`` with the group's frame length). The models' own order, less than half a
frame behind, agrees with it here because a group's heads never lie more than two lines apart. The
RTL keeps the compare out of the one-cycle loop by registering pairwise order flags of the next
heads, as it registers their equality.

**M8. A forced release between an EAV's TRS1 beat and its resolve word.** This is M3's race, moved
by the rule of M6 from the resolve word to the TRS1 beat. In the pipeline trace lane 1 writes the TRS
start of line 1 in cycle 1 and its resolve word in cycle 2, while lane 0's TRS1 beat of line 1 comes
in cycle 2 and ends no wait. In cycle 3 lane 1 holds 2 words, reaches ``THRESHOLD`` and line 1 is
released by force. Lane 0's line start is not in its table yet, so lane 0 is substituted and awaits
marker 1. Lane 0's resolve word is written in cycle 4, but its line was already judged at the TRS1
beat, so it is accepted. Line 1 is later released from lane 0 a second time, after the group has
moved on (pipeline: out of order, messages: released twice). In the design the window is the one or
more cycles between the TRS1 beat in stage 2 and the resolve word's write in stage 3, and it opens
whenever a lane lags its partner by about ``THRESHOLD`` words, the usual point of a forced release.

``FIX_RESOLVE_WAIT`` closes it: a wait that begins after an EAV's TRS1 beat and before its resolve
word is written ends at that resolve word, and the line is late if its marker is the awaited one.
The waits of M6 still end at the TRS1 beat. The specification took this rule in "Late lines". An EAV
that the packer left open has the same window between its TRS1 beat and its first word, and the
message model reaches M8 there when that word is not judged against the wait.

**M9. A write for one group held another.** Under the rule of revisions A and B a position write
for one dual, or any enable write, holds the quad's other dual at its next release until both are
idle. In the design a dual whose lines start about half a line after the other's then waits longer
than its buffers last and loses the line. Heron-SDIRX-8 takes rule 1, and revisions A and B keep
rule 0 with this outcome as a known limitation. The bench cases run both.

Decisions where the specification is silent
-------------------------------------------

* An EAV's TRS1 beat comes in the cycle of its TRS start word at the earliest. A TRS1 beat in the
  same cycle as a TRS start word refused for a full buffer is thrown away with the packer and is not
  counted, so it makes nothing stale. A later one, which the packer ignores, counts ``LATE_LINE`` or
  ``DROPPED_LINE`` and in the second case makes the entries stale. Both end the wait.
* A resolve word refused for a full buffer in drop mode is not counted and makes nothing stale,
  because the entries were made stale when the lane entered drop mode, unless it entered by a late
  line.
* A resolve word is judged against a wait that began after its TRS1 beat only when it is written,
  as the RTL does, so one refused for a full buffer or ignored by the packer ends no wait.
* In the message model an open EAV's TRS1 beat needs the room that a TRS start needs, and at a full
  buffer the lane takes the TRS start rule instead. Without this the lane starts one line more before
  a full buffer makes its line starts stale, and with 3 markers a wait set for line 4 then meets the
  lane's line 7 and judges it late. That is the marker alias of M4 at the model's size, with frames
  of 3 lines. The design has the same window in both packings, because a TRS1 beat can come before
  a queued TRS start word is refused, and there the frames are more than twice as long as the lines
  one buffer holds.
* Only EAV entries are marked stale. A stale BREAK would be removed in the same way.
* The flywheel's ``loaded`` flag that judges a line is the one tagged at its TRS1 beat.
* A release substitutes a lane before that lane's TRS1 beat of the same cycle is judged.
* The line end releases the next line in the same cycle only with ``hold`` 0, since the in-line
  steps run only then.
* A lane returning from a lock loss drops its first line, because the flywheel is not loaded.
* In the message model both sources start in the middle of a line in drop mode. The earlier version
  started them on a line's first word, where the skew rule lets neither lane start a line, so it
  moved only through a lock loss and stopped at once without one.

What the models leave out
-------------------------

Besides the cuts above, the models leave out packing and unpacking (they work in SRAM words), the
read pipeline after the decision, regrouping between single and dual groups (a mode change is
applied without a new grouping), single groups, quad groups, the other dual's words, revision B,
``SUBST_LIMIT`` and the ``ERROR`` bit, and the flywheel's reload rule. The pipeline model has no SAV,
which the message model covers. Counters are checked only for ``SHORT_LINE`` and ``LONG_LINE``, and
``LATE_LINE`` only through the check that a refused line is the substituted one.
