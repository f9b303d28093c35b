Release protocol models
=======================

The release protocol decides which lines leave a group and when, so we checked it in Murphi
before writing ``group_aligner``. There are two models of one dual group (two lanes) at the
smallest size where lines, lanes and releases collide. ``make -f model/model.mk model`` generates
each checker with rumur, compiles it with ``cc -O2 -mcx16`` and runs it for at most five minutes on
four threads. ``make -f model/model.mk model-fixed`` runs the same models with the recommended rule
changes switched on. Outputs and traces go to ``build/model/``.

Both models follow the specification, sections "Skew buffer" and "Read side", and the interface
page. The switches ``FIX_LINE_END`` and ``FIX_LATE_ORDER`` are 0 in the files, so the files check
the rules as they are written today.

Pipeline model
--------------

``model/release_pipeline.m`` has one rule per ``clk_core`` cycle. Its inputs in each cycle are,
per lane, whether the write register holds a word and which kind (data, TRS start of an EAV or a
SAV, the resolve word), a fall or return of lock (with zero to two lines lost while unlocked), and
for the group ``xp_hold`` and a register write that changes the configuration. Every decision of a
cycle uses the values registered at its start. The write side keeps ``wp``, ``pa``, the pending
TRS, writing and drop mode, the packer flush (words ignored up to the next TRS start), the flywheel
``loaded`` flag and the late-line wait. The line start table holds EAV and BREAK entries. The read
side has the idle steps 1 to 6 with normal and forced release, the in-line steps with reference,
short and long lines, ``hold`` and the waiting configuration change.

================================  ==============  ====================================
Item                              Model           Design
================================  ==============  ====================================
lanes in the group                2               2 or 4
buffer                            4 words         256 words
table                             3 entries       8 entries
markers                           3               frame length, up to 2,047
line length                       2 to 4 words    80 to 2,063 words
``THRESHOLD``                     3 words         0xC0 at reset
gap between words of a lane       up to 2 cycles  up to 3 cycles between beats
================================  ==============  ====================================

The model keeps, beside the design state, a true line number modulo 6 for each line and a record of
which line every buffer word belongs to. The checks are:

* ownership: ``wp`` never passes ``rp`` plus the buffer size, no word is overwritten before it is
  read or skipped, no word is read before it is visible, and table entries lie in order between
  ``rp`` and ``wp``;
* data: lanes released together hold the same line (not only the same marker), and every word read
  belongs to the line released;
* order: no line is released twice, and a line discarded as late is the line that was substituted;
* deadlock: from every reachable state the group can be released again (a rumur liveness
  property);
* counters: ``SHORT_LINE`` and ``LONG_LINE`` are not counted while every line has had its nominal
  length of 3 words, no line was cut by a full buffer and no lock was lost.

Message model
-------------

``model/release_messages.m`` drops the clock. Each lane's write side posts its events in order
(TRS pending, EAV accepted with its line, SAV resolved, TRS abandoned, BREAK, data word, lock lost,
lock back), and the read side takes them at any later time. A substitution reaches the write side
through a one-entry mailbox after any delay. The read side keeps its own view of each lane (locked,
line open, TRS pending), and an event that the view does not expect is an error: a TRS start while
one is pending, a SAV outside a line, an abandon with nothing pending, a BREAK with no open line, a
word outside a line, a lock event out of turn, and an EAV of a line that the lane was substituted
for. The queue holds 5 events, and a write side treats the buffer as full when fewer than two free
places are left.

What the models found
---------------------

Every trace below was found on the rules as specified. A bench case is named for each.

=====  ===================================  ========  ==========================================
Case   Failing check                        Model     Bench case
=====  ===================================  ========  ==========================================
M1     short line counted on regular lines  pipeline  ``release_line_end_skew``
M2     good line discarded as late          pipeline  ``late_wait_after_lock_loss``
M3     late line reached the read side      messages  ``late_line_same_cycle``
M4     lanes released together hold         messages  ``short_frame_marker_alias``
       different lines
=====  ===================================  ========  ==========================================

**M1. A lead of one cycle between lanes counts a short or long line.** Both lanes carry 3-word lines
and line 1 is released normally, lane 0 being the reference. Lane 1 writes one cycle ahead, so its
EAV of line 2 is accepted while lane 0 still has its TRS pending. In that cycle lane 1 is at its end
and lane 0 has no visible word, so step 2 marks lane 1 done and counts ``SHORT_LINE``. The same
rules, with the reference ahead instead, end the line in step 1 while the other lane's next EAV is
still pending, and count ``LONG_LINE`` (the checker stops at the first case, so this one is read
from the rules). No word is lost, but the counters count skew, which is the normal case.
We recommend this rule ahead of the in-line steps: while a read member that is not done has no
visible word and is not at its end, the group neither ends the line nor marks members done, and
waits. A lane that stops writing ends its line with a BREAK at ``rp``, so the wait always ends.

**M2. A late-line wait outlives its line.** Lane 1 loses lock in line 1 and returns two lines later.
Its first EAV has no marker and is dropped. Lane 0 reaches the threshold on line 1, so the group
releases it by force and lane 1 waits for marker 1, a line it has already passed. The wait is only
cleared by a line with marker 1, which comes one frame later and is a good line. It is discarded as
late, the group substitutes it, and the lane waits for marker 1 again. Read on from the trace, the
rules black out one good line a frame on that lane for as long as the group runs.

**M3. A forced release races the EAV it substitutes.** Lane 1 resolves the EAV of line 1 in the same
cycle in which lane 0 passes the threshold and the group releases line 1 with lane 1 substituted.
The wait is set at the end of that cycle, so the EAV has already been accepted and the late line
stands at the head of lane 1's table. The spec never removes it: the lane is substituted until its
buffer is full, and then it may become the lowest member over the threshold and release line 1 a
second time, with the good lane substituted. In the pipeline model, a first version of the fix
that ended the wait at the next accepted line reached "line released twice" by this route.

**M4. Markers alias when a frame is short.** Lane 1 loses lock, returns two lines on and drops its
first unloaded line, so it holds line 4 while lane 0 holds line 1 of a three-line frame. The
markers agree and the group releases two different lines together. In the design this needs a lane
a whole frame ahead, which the buffer allows when a frame is short: the interface admits frames of
4 lines of 64 beats, and three such lines (240 words) fit in 256 words.

Recommended changes
-------------------

* Line end (M1): add the wait described under M1 to "Groups in line".
* Late lines (M2, M3): a lane keeps the marker ``W`` of the last line it was substituted for until
  a release reads it. An EAV whose marker is ``W`` or lies behind it (modulo the frame length, by
  less than half a frame) is late: the write side does not accept it, and an idle group removes such
  an entry from the head of the table in step 2, counting ``LATE_LINE``. Step 2 already skips the
  entry's words. The check against the table head is what closes the race of M3.
* Frame length (M4): the interface should require frames of more lines than twice what the buffer
  holds, for example at least 8 lines, or the read side should compare true line numbers.

Results
-------

=========  ======================================  ===========  =======  ================================
Model      Variant                                 States       Time     Result
=========  ======================================  ===========  =======  ================================
pipeline   as specified                            291,869      12 s     M1
pipeline   as specified, second run                227,213      9 s      M2
pipeline   as specified, third run                 246,081      9 s      M4
pipeline   ``FIX_LINE_END``                        193,337      10 s     M2
pipeline   both fixes, 4 markers, no line lost at  3,473,385    217 s    good line discarded as late
           a relock, gaps of 1 cycle
pipeline   both fixes, 6 markers                   over 4.4 M   300 s    timed out
messages   as specified, first version             29,191       0.1 s    M3
messages   as specified                            74,149       0.2 s    M4
messages   ``FIX_LATE_ORDER``, 6 markers           304,597      1 s      no rule enabled, see below
=========  ======================================  ===========  =======  ================================

A threaded checker stops at the first error that any thread reaches, so two runs of one model can
report different cases. M1, M2 and M4 all came from the pipeline model as specified.

The fixed rules are not yet shown clean. In the 4-marker run, half a frame is two lines, and a lane
that returns from a lock loss ahead of the group by three lines has its good line taken for late.
In the design half a frame is hundreds of lines, so this is a limit of the model's size; the check
needs 8 or more markers, which runs past five minutes at this size. The fixed message model stops
where both queues are full of control events (BREAK, lock lost, lock back) behind EAV heads that
disagree: the fill stays below the threshold, so no forced release can come. Control events take no
buffer space in the design, so the case comes from the model's queue, but it shows a rule the
specification should state: ``THRESHOLD`` must be reachable while the table refuses new lines.

Decisions where the specification is silent
-------------------------------------------

* A TRS start word that a full buffer loses in drop mode counts as an abandoned TRS, so the packer
  is emptied. "No EAV can be accepted until the next TRS" then needs no flag of its own.
* An EAV resolved while the flywheel is not loaded has no marker, so it never matches a late-line
  wait and counts ``DROPPED_LINE``.
* The late-line wait is one register per lane. A new substitution replaces it, and a lock loss
  keeps it.
* In the cycle in which lock falls, the read side already treats the lane as not locked.
* The resolve word is the next word after its TRS start word, with any gap between them.
* A configuration change is modelled as a stall and an apply at the next idle cycle. The group's
  lanes and positions do not change (lane 0 holds position 0).

What the models leave out
-------------------------

The models leave out packing and unpacking (they work in SRAM words), the read pipeline after the
decision, regrouping between single and dual groups, quads, revision B, ``SUBST_LIMIT`` and the
``ERROR`` bit, and the flywheel's reload rule (a lane returning from a lock loss skips zero to two
lines). Counters are checked only for ``SHORT_LINE`` and ``LONG_LINE``.
