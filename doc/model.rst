Release protocol models
=======================

The release protocol decides which lines leave a group and when, so we check it in Murphi. There are
two models of one dual group (two lanes) at the smallest size where lines, lanes and releases collide.
``make -k -f model/model.mk model`` generates each checker with rumur, compiles it with
``cc -O2 -mcx16`` and runs it for at most five minutes on four threads. ``make -k -f model/model.mk
model-fixed`` runs the same models with the proposed rule changes below switched on. Outputs and
traces go to ``build/model/`` (``MODEL_BUILD`` moves them).

Both models follow the specification as revised, sections "Skew buffer" and "Read side" of the plan
and the interface page: the line end waits for members without a word, a read member is judged
short or long only against a reference that holds a word, the line end releases the next line in the
same cycle when idle step 4 holds, each lane awaits one marker from the release cycle on and the next
resolved EAV ends the wait, a full table forces a release, and frames and ``THRESHOLD`` keep to the
interface's limits. The switches ``FIX_STALE_HEAD``, ``FIX_WAIT_END`` and ``FIX_FORCE_ORDER`` are 0 in
the files, so the files check the rules as they are written today. The earlier proposals
(``FIX_LINE_END``, ``FIX_LATE_ORDER``) were dropped, because the specification took other rules.

Pipeline model
--------------

``model/release_pipeline.m`` has one rule per ``clk_core`` cycle. Its inputs in each cycle are, per
lane, a word (data, TRS start of an EAV, the resolve word), a fall or return of lock, or a line that
passes while the lane is unlocked, and for the group either ``xp_hold`` or a register write that
changes the configuration. Every decision of a cycle uses the values registered at its start, except
that a release substitutes a lane before that lane's write side judges an EAV resolved in the same
cycle. The write side keeps ``wp``, ``pa``, the pending TRS, writing and drop mode, the packer flush,
the flywheel ``loaded`` flag and the awaited marker. The line start table holds EAV and BREAK
entries. The read side has the idle steps 1 to 6 with normal and forced release, and the in-line
steps with the line end, short and long lines, the same-cycle release, ``hold`` and the waiting
configuration change.

================================  ===============  ====================================
Item                              Model            Design
================================  ===============  ====================================
lanes in the group                2                2 or 4
buffer                            4 words          256 words
table                             3 entries        8 entries
markers (frame length)            3                8 to 2,047
line length                       3 or 4 words     80 to 2,063 words
``THRESHOLD``                     2 words          0xC0 at reset
gap between words of a lane       0 or 1 cycle     up to 3 cycles between beats
skew between the lanes            under one line   not stated
================================  ===============  ====================================

The sizes keep to the interface: ``THRESHOLD`` is below the shortest line, and a buffer holds at most
4/3 of a line, so a frame of 3 lines is more than twice that. The two sources start their lines at
most one line apart, and a lane that has started one line more than the other stays fewer words into
it than the other is into its own. The interface states no such bound, but a lane that arrives more
than a line late is outside every rule of the read side.

Besides the design state, the model gives every line an age, the number of line starts of the
leading source since its own, and records the age of every table entry and buffer word. Ages stop at
3, so lines of that age or older are not told apart. Pointers are stored relative to ``rp``. The
checks are:

* ownership: ``wp`` never passes ``rp`` plus the buffer size, no word is overwritten before it is
  read or skipped, no word is read before it is visible, and table entries lie in order between
  ``rp`` and ``wp``;
* data: lanes released together hold the same line (marker and age), and every word read belongs to
  the line released;
* order: every release takes a line younger than the one before, and an EAV refused as late is the
  line that the lane was substituted for;
* deadlock: from every reachable state the group can be released again (a rumur liveness property);
* counters: ``SHORT_LINE`` and ``LONG_LINE`` are not counted while every line has had its nominal
  length of 3 words, no line was cut by a full buffer and no lock was lost.

Message model
-------------

``model/release_messages.m`` drops the clock. Each lane's write side posts its events in order (TRS
pending, EAV accepted with its line, SAV resolved, TRS abandoned, BREAK, data word), and the read side
takes them at any later time. The read side keeps its own view of each lane (line open, TRS pending),
and an event that the view does not expect is an error: a TRS start while one is pending, a SAV
outside a line, an abandon with nothing pending, a BREAK with no open line, and a word outside a
line. Lock is seen by the read side at once, as ``lane_locked`` is in the design. A release sees the
table head at once too, so it waits until the read side has taken the events ahead of the first
table entry, and BREAK heads are removed first (idle step 2). The queue holds 4 events, the write side
treats the buffer as full when fewer than two places are left, the table has 3 entries, and lines
carry true numbers modulo 6 with 3 markers. A lane's table then holds at most two line starts of which
one is complete, so a frame of 3 lines keeps to the frame rule. The line end and a release in the same cycle are two
steps here, which allows more than the design does.

The checks are those of the pipeline model without the counters and the ages: lines are compared by
their true numbers, and a check that looks back at an earlier release is skipped once 4 or more lines
have started since, because the numbers repeat.

``DELAYED_WAIT`` brings back the earlier rule, in which the awaited marker reaches the write side some
time after the release.

What the models found
---------------------

=====  ============================================  ========  ======================================
Case   Failing check                                 Model     Bench case
=====  ============================================  ========  ======================================
M1     short line counted on regular lines           pipeline  ``release_line_end_skew``
M2     good line discarded as late                   pipeline  ``late_wait_after_lock_loss``
M3     late line reached the read side               messages  ``late_line_same_cycle``
M4     lanes released together hold different lines  messages  ``short_frame_marker_alias``
M5     good line discarded as late, or lanes         both      ``stale_line_start_after_lock_loss``
       released together hold different lines
M6     good line discarded as late                   messages  ``late_wait_through_long_hold``
M7     line released out of order, then twice        messages  ``forced_release_order_after_relock``
=====  ============================================  ========  ======================================

M1 to M4 were found on the first version of the rules, and the specification now covers them. The
traces of M5 to M7 are on the rules as written today.

**M1. A lead of one cycle between lanes counted a short or long line.** A lane whose next EAV was
already accepted was marked done while the reference still had its TRS pending. The line end now
waits until every read member is at its end or has a word, and members become done only against a
reference that holds a word. Neither model reaches a ``SHORT_LINE`` or ``LONG_LINE`` on regular lines
any more.

**M2. A late-line wait outlived its line.** A wait for a line that the lane had already passed was
only cleared by the same marker one frame later, on a good line. The next resolved EAV now ends the
wait, so this route is closed. M6 is a second route to the same fault.

**M3. A forced release raced the EAV it substituted.** The wait is now set in the release cycle and
judges an EAV resolved in that cycle, and a release sees the table as it stands. ``DELAYED_WAIT`` set
to 1 brings the race back.

**M4. Markers aliased in a frame of 3 lines.** The interface now requires frames more than twice as
long as the lines one buffer holds, and both models are sized to that rule. M5 is an alias of the
same kind that the frame rule does not prevent.

**M5. A line start survives a lock loss for as long as the lock stays lost.** Lane 1 loses lock while
lane 0 holds the line start of line 1. The group waits, because step 5 needs every member locked, and
a hold keeps it waiting further. Lane 0's buffer fills behind line 1 and drops later lines at its
write side, but line 1 stays at the head of its table. Lane 1 comes back, drops its first line because
the flywheel is not loaded and accepts line 4, which has the marker of line 1. In the pipeline trace
the group then releases lane 0's line 1 by force, lane 1 is substituted and awaits marker 1, and
lane 1's good line 4 is refused as late. When lane 1's head reaches the read side first, step 4
releases line 1 and line 4 together. In the message model lane 0 keeps line 1 through its own lock
loss in the same way. In the design a lock loss longer than a frame less the lines held (one cable
pulled for a moment) gives this with a chance of one in a frame, whatever the frame length.

**M6. A wait outlives its line when the lane resolves no EAV.** Lane 0 is substituted for line 1, and
the read side then falls behind (a long hold in the design), so lane 0's buffer stays full. The EAVs
of lines 2 and 3 are lost at the full buffer or while the packer ignores beats, so none is resolved
and the wait for marker 1 stays. The first EAV that lane 0 resolves afterwards is line 4, which has
marker 1, and it is refused as late.

**M7. A forced release substitutes a lane whose head is older.** Lane 0 returns from a lock loss and
drops its first line (line 1), which lane 1 holds. Both lanes then pass the threshold before the group
can act (a hold in the design): lane 1 with line 1 and lane 0 with line 2. Step 5 takes the marker of
the lowest-positioned lane, so line 2 leaves with lane 1 substituted, then line 1 leaves from lane 1,
and lane 1's line 2, accepted before the wait was set, is released a second time.

Proposed changes
----------------

Each change is a switch in both models and is off in the files.

* Stale line starts (M5, ``FIX_STALE_HEAD``): when a lane drops a line at its write side (every
  ``DROPPED_LINE``) or stops being locked, every entry then in its table becomes stale. An idle group
  removes a stale head as it removes a BREAK (step 2), and the line end makes no release in the same
  cycle while a head is stale. This costs one flag per table entry. A lane's head is then never older
  than the lines its buffer holds, which is what the frame rule assumes.
* End of the wait (M6, ``FIX_WAIT_END``): every EAV of the lane ends the wait, also one lost at a full
  buffer or while the packer ignores beats. "Late lines" should say "every EAV of the lane" in place of
  "the next EAV that the lane resolves".
* Order of a forced release (M7, ``FIX_FORCE_ORDER``): step 5 takes the earliest marker among the
  members' EAV heads, a marker being earlier when it lies less than half a frame behind another, and
  the lowest position among equal ones. This puts a modular compare of the markers into the one-cycle
  release decision, which the floorplan must allow for.
* The interface should bound the skew between the lanes of a group to less than one line, since the
  models and the threshold rule rely on it.

Runs
----

All runs are on four threads. ``make -k`` runs both models when the first one fails. A threaded
checker stops at the first error that any thread reaches, so two runs of one model can report
different state counts.

==========  ============================================  ===========  =======  =====================
Model       Variant                                       States       Time     Result
==========  ============================================  ===========  =======  =====================
pipeline    as specified (``make model``)                 565,740      47 s     M5
pipeline    three fixes (``make model-fixed``)            over 2.4 M   300 s    timed out, no error
pipeline    three fixes, ages to 2, no register write,    over 2.8 M   300 s    timed out, no error
            no gaps
messages    as specified (``make model``)                 103,505      1 s      M5
messages    ``FIX_STALE_HEAD``                            295,115      1 s      M6
messages    ``FIX_STALE_HEAD`` and ``FIX_WAIT_END``       over 50 M    300 s    timed out, no error
messages    three fixes (``make model-fixed``)            over 49 M    300 s    timed out, no error
messages    three fixes and ``DELAYED_WAIT``              228,852      1 s      M3 again
messages    two fixes, 5 markers, queue of 5 (an          1,244,970    5 s      M7
            earlier version of the file)
==========  ============================================  ===========  =======  =====================

Neither model is shown clean with the fixes. Both stopped at the time limit with no error, the
message model after about 50 million states and the pipeline model after 2.4 million, and neither
had emptied its queue. M7 came from a version of the message model with 5 markers and a queue of 5
events, before the release was made to wait for BREAK heads to be removed. That trace does not use
the difference, but M7 has not been found again at the present sizes within five minutes, so it
rests on that trace and on the rules. Its bench case decides it.

Decisions where the specification is silent
-------------------------------------------

* An EAV is *resolved* when its resolve word is written. An EAV whose TRS1 beat comes while the packer
  ignores beats, or whose words are lost at a full buffer, is not resolved, so as written it does not
  end the wait (M6).
* A TRS start word that a full buffer loses in drop mode counts as an abandoned TRS, so the packer is
  emptied and the EAV's TRS1 beat is then ignored and counts ``DROPPED_LINE``.
* An EAV resolved while the flywheel is not loaded ends the wait and is refused. Its marker is not
  modelled, so whether it counts ``LATE_LINE`` or ``DROPPED_LINE`` is not checked.
* A release substitutes a lane before that lane's write side judges an EAV resolved in the same
  cycle, and such an EAV also ends the new wait.
* The line end releases the next line in the same cycle only with ``hold`` 0, since the in-line steps
  run only then.
* A configuration change is a stall and an apply at the next idle cycle. The group's lanes and
  positions do not change (lane 0 holds position 0).
* The lanes of a group arrive less than one line apart.

What the models leave out
-------------------------

The models leave out packing and unpacking (they work in SRAM words), the read pipeline after the
decision, regrouping between single and dual groups, quads, revision B, ``SUBST_LIMIT`` and the
``ERROR`` bit, and the flywheel's reload rule (a lane returning from a lock loss drops its first
line). The pipeline model has no SAV, which the message model covers. Counters are checked only for
``SHORT_LINE`` and ``LONG_LINE``, and ``LATE_LINE`` only through the check that a refused line is the
substituted one.
