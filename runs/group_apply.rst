Per-group configuration apply on the bench
==========================================

A write to ``LANE_ENABLE``, ``GROUP_MODE`` or ``LANE_POSITION`` makes the whole quad wait until
every group in it is idle. We run two bench cases against that on 1080p lines (1,100 beats, about
2,000 cycles at 55% valid), in which a lane's 256 words last about 370 cycles:

* ``group_duals``: the quad as two duals whose lines start half a line (1,000 cycles) apart.
  Software disables the second dual's last lane, enables it again, and then swaps the positions of
  the second dual's lanes. Each write leaves just after the second dual has released a line.
* ``group_singles``: the quad as four singles whose lines start a quarter of a line apart, and a
  position write for the last single just after its release.

The quad is quad 1 at 8 lanes (lanes 4 to 7) and quad 0 at 6 lanes (lanes 0 to 3). After each
write the bench waits four lines of the quad, then reads the untouched lanes' ``DROPPED_LINE`` and
``SHORT_LINE`` and looks for lines that did not leave. ``make group-apply-check`` runs both cases
on revision A, revision B and Heron-SDIRX-8.

Before the change
-----------------

On the derivative's RTL as released (1.1.1), the untouched dual reaches its next line start about
900 cycles after the write lands, waits there for the other dual's line end, about 1,100 cycles
more, and drops the line. Both lanes count one ``DROPPED_LINE``, and the same happens at the
position write. The bench holds the derivative to no loss, so both cases fail::

    LANE_ENABLE clear: lane 4 line 6, at the pins from cycle 12268, did not leave
    LANE_ENABLE clear: lane 4 idle for up to 2000 cycles, sent 3 of lines 5 to 8, DROPPED_LINE +1, SHORT_LINE +0
    BENCH ERROR [group_duals] LANE_ENABLE clear: lane 4 lost 1 of lines 5 to 8, expected 0
    BENCH ERROR [group_duals] LANE_ENABLE clear: lane 4 counted 1 DROPPED_LINE, expected 0
    LANE_ENABLE set: lane 4 idle for up to 2 cycles, sent 4 of lines 11 to 14, DROPPED_LINE +0, SHORT_LINE +0
    LANE_POSITION: lane 4 line 17, at the pins from cycle 34268, did not leave
    LANE_POSITION: lane 4 idle for up to 2000 cycles, sent 3 of lines 16 to 19, DROPPED_LINE +1, SHORT_LINE +0
    BENCH ERROR [group_duals] LANE_POSITION: lane 4 lost 1 of lines 16 to 19, expected 0
    BENCH ERROR [group_duals] LANE_POSITION: lane 4 counted 1 DROPPED_LINE, expected 0
    BENCH FAIL 8 errors

    LANE_POSITION: lane 4 line 6, at the pins from cycle 12268, did not leave
    LANE_POSITION: lane 5 line 6, at the pins from cycle 12780, did not leave
    LANE_POSITION: lane 6 line 6, at the pins from cycle 13270, did not leave
    BENCH ERROR [group_singles] LANE_POSITION: lane 6 counted 1 DROPPED_LINE, expected 0
    BENCH FAIL 6 errors

Lane 5 repeats lane 4's lines in ``group_duals``. Enabling the lane again costs no line, because
the second dual is then idle and waits for its lane, so the quad applies the write at the first
dual's next line end, two cycles late.

Revisions A and B at 6 lanes show the same loss on lanes 0 to 2, and there the bench expects it:
each untouched lane must lose exactly one line and count exactly one ``DROPPED_LINE`` at each
``LANE_ENABLE`` clear and position write, and no ``SHORT_LINE``. Both cases pass on both
revisions::

    LANE_ENABLE clear: lane 0 line 6, at the pins from cycle 12266, did not leave
    LANE_ENABLE clear: lane 0 idle for up to 2000 cycles, sent 3 of lines 5 to 8, DROPPED_LINE +1, SHORT_LINE +0
    LANE_POSITION: lane 0 line 17, at the pins from cycle 34266, did not leave
    LANE_POSITION: lane 2 idle for up to 2000 cycles, sent 3 of lines 5 to 8, DROPPED_LINE +1, SHORT_LINE +0
    build/group_apply/a_group_duals.log: passed
    build/group_apply/b_group_singles.log: passed

The six runs take 28 to 37 s together.

After the change
----------------

The derivative's copy now takes ``derivative/group_apply.patch``, in which each group applies its
own lanes' positions when it is idle, a ``GROUP_MODE`` change still waits for the whole quad, and
``LANE_ENABLE`` has no applied copy. The reference model follows it when ``HERON_TB_GROUP_APPLY`` is
set, which the derivative's design description does. The bench now also reports each untouched
lane's longest gap between output beats and its group's largest latency, both taken from the
design's outputs. On the derivative::

    LANE_ENABLE clear: lane 4 had no beat for up to 3 cycles, sent 4 of lines 5 to 8, DROPPED_LINE +0, SHORT_LINE +0, latency up to 10 cycles
    LANE_ENABLE set: lane 4 had no beat for up to 3 cycles, sent 4 of lines 11 to 14, DROPPED_LINE +0, SHORT_LINE +0, latency up to 10 cycles
    LANE_POSITION: lane 4 had no beat for up to 3 cycles, sent 4 of lines 16 to 19, DROPPED_LINE +0, SHORT_LINE +0, latency up to 10 cycles
    build/group_apply/8_group_duals.log: passed
    LANE_POSITION: lane 4 had no beat for up to 3 cycles, sent 4 of lines 5 to 8, DROPPED_LINE +0, SHORT_LINE +0, latency up to 12 cycles
    LANE_POSITION: lane 6 had no beat for up to 3 cycles, sent 4 of lines 5 to 8, DROPPED_LINE +0, SHORT_LINE +0, latency up to 10 cycles
    build/group_apply/8_group_singles.log: passed
    group apply runs: 33 s

and on revision A, with revision B the same::

    LANE_ENABLE clear: lane 0 had no beat for up to 2002 cycles, sent 3 of lines 5 to 8, DROPPED_LINE +1, SHORT_LINE +0, latency up to 12 cycles
    LANE_ENABLE set: lane 0 had no beat for up to 4 cycles, sent 4 of lines 11 to 14, DROPPED_LINE +0, SHORT_LINE +0, latency up to 12 cycles
    LANE_POSITION: lane 0 had no beat for up to 2002 cycles, sent 3 of lines 16 to 19, DROPPED_LINE +1, SHORT_LINE +0, latency up to 12 cycles

=====================================  ======================  ======================  ======================
Untouched lanes, each write            Revisions A and B       Derivative, 1.1.1       Derivative, patched
=====================================  ======================  ======================  ======================
lines lost, enable clear or position   1 (expected)            1 (fails)               0
``DROPPED_LINE``                       +1 (expected)           +1 (fails)              +0
``SHORT_LINE``                         +0                      +0                      +0
longest gap between beats              2,002 cycles            2,002 cycles            3 cycles
largest latency of timed words         12 cycles               10 cycles               10 to 12 cycles
=====================================  ======================  ======================  ======================

The 6-lane latency leaves out the three lines around each write, which the bench does not time
there. The released derivative's gap and latency come from ``make group-apply-case`` (below), which
runs the current bench on it. On the patched derivative all twelve sign-off runs pass as well (``signoff run
signoff/heron_sdirx8.toml --only lock,design,bench``: 16 of 16 items, with lane fill 55.0% and
latency 13 cycles in the sustained workload). Before the patch three of them failed against the
model that already applied per group (``lock_loss``, ``short_long,regroup`` and ``lost_pair``),
because each writes positions of one dual of quad 1 while the other dual is in line.

``make group-apply-case`` takes the patch off the derivative's copy again and runs
``group_duals``, which must fail on the lost line::

    LANE_POSITION: lane 4 had no beat for up to 2002 cycles, sent 3 of lines 16 to 19, DROPPED_LINE +1, SHORT_LINE +0, latency up to 10 cycles
    lost line detected

Mutants on the patched RTL
--------------------------

The sign-off command's function checks on the patched derivative (``signoff run
signoff/heron_sdirx8.toml --only lock,design,bench,coverage,mutants``) passed, with one new
survivor in the apply logic::

    31,all,survived,,".../group_aligner.sv:102: '!mode_waiting' stuck at 1, in the logic of u_quad[0].u_aligner.apply_position"

With it, a group that is idle while a ``GROUP_MODE`` change waits takes its new positions at once.
That shows only when the mode change is taken back before the quad is idle: the group then no
longer waits for its positions and releases one cycle early. No run wrote a mode and took it back.
The new run ``mode_restore`` does that while one dual of each quad is held at its line start with
one lane's position field changed, each lane in turn, because a mutant of one lane's term leaves
the group waiting for the other lane when both fields change. It joins the derivative's reset run.
Hand mutants of the term for each lane index of the aligner all fail it (a release one cycle
early), and the sign-off draw again::

    31,all,caught,"test=core_reset,ring_reset,mode_restore",".../group_aligner.sv:102: '!mode_waiting' stuck at 1, ..."

=======================  ======================  ======================  ======================
Item                     Limit                   Patched, before         With ``mode_restore``
=======================  ======================  ======================  ======================
bench                    twelve runs pass        16 of 16 items, 24 s    16 of 16 items, 25 s
line coverage            at least 90%            98.9%                   98.9%
branch coverage          at least 90%            97.8%                   97.8%
mutants, all             26 of 30                28 of 30                29 of 30
mutants, control         14 of 20                19 of 20                19 of 20
=======================  ======================  ======================  ======================

The other survivors, 26 and 93, are the two that ``make sdirx8-mutant-proof`` proves, and it still
passes on the patched RTL. Revisions A and B pass ``lock``, ``design`` and ``bench`` with the new
bench (16 of 16 items each); their RTL, runs and figures do not change.

Not covered: the cases run only with the second group of a quad touched and the first untouched,
always on 1080p lines, and a ``GROUP_MODE`` write against traffic runs only in the older runs
(``quads``, ``regroup``, ``short_long``), which check it against the model but do not measure the
other groups' wait.
