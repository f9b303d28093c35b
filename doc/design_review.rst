Design review
=============

The plan was reviewed once before design work, by reviewers given only the requirements and the plan,
each working concrete cases through it. The table keeps each finding with its failing case, the fix
now in the specification, and the bench run or layout run that covers it. Bench runs are named by
their ``+test=`` argument. Findings added during the specification work follow the review's own.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A dual group with lane 1 one word short after a realignment: read in step, lane 1 reaches the
       next EAV while lane 0 is still in its line, markers differ forever and lane 0 overflows. A lock
       loss mid-line is the same case.
     - serious
     - Lines are released whole from the line start table. A lane whose line ends early (EAV or BREAK
       entry at its read pointer) sends substitute beats to the reference lane's end and counts
       ``SHORT_LINE``; a longer line's excess is skipped at the next release and counts ``LONG_LINE``.
       A lock loss closes the line with a BREAK entry.
     - ``short_long``, ``lock_loss``
   * - R2
     - Markers taken from received LN words: one bad LN word stalls a group for about 221 cycles and
       blacks out a good line; "last LN + 1" mispredicts every frame's first line.
     - serious
     - A per-lane flywheel gives the marker at the EAV, wraps at the learned frame length, counts
       disagreeing LN words, and reloads only after two consecutive good, agreeing lines or a relock.
     - ``line_numbers``
   * - R3
     - After an odd number of ring writes, a ring reset alone returns the request toggle to 0 and the
       core repeats a write; a core reset alone repeats the last write into fresh configuration.
     - serious
     - Each side sees the other's reset through a synchronizer, keeps its side idle meanwhile, and
       reloads its last-seen toggle from the other side when a reset ends. Core accesses are refused
       while the core is in reset.
     - ``core_reset``, ``ring_reset``
   * - R4
     - Revision B added as an ECO needs register flops, decode and read-back outside the release
       logic, and a tree clustered to the fanout limit of 8 has no free leaf for new flops.
     - serious
     - ``LOST_LANE_ENABLE`` exists in revision A as stored, read-back configuration; the lock path is
       the named signal ``lane_locked``; the clock tree leaves 6 spare sinks on ungated leaves beside
       each ``group_aligner``.
     - ``registers`` (the enable register); runs 005 to 008 (spare sinks: 114 and 99 beside the two
       aligners in run 008); the revision B ECO run itself is not yet run
   * - R5
     - Two duals become a 2SI quad mid-line and are released at once with lanes 64 beats apart, and
       beats in flight cross the crossbar with the new tags.
     - serious
     - Configuration is applied per quad only when all its groups are idle at a line start; the kind
       and positions travel with each beat's pipeline record.
     - ``regroup``
   * - R6
     - With 80 um channels and 20 um gaps the SRAM column is 1,476 um, leaving 74 um of a 1,550 um core,
       and at ``LANES`` 10 it does not fit.
     - serious
     - Facing pairs share 60 to 80 um channels and sit back to back 10 um apart; the floorplan script
       checks the column against the core height and stops with a message, naming the fallback of one
       row of R90 pairs.
     - floorplan run (``make floorplan``), its column check
   * - R7
     - The latency budget left out the aligner's and packer's waits, and a random 55% pattern exceeds 14
       cycles on about seven words per lane per line.
     - serious
     - A 7-edge base pipeline; the interface rule that valid beats are 1 to 3 cycles apart and never three
       in a row; flush at every EAV (at every TRS before V2); 7 + 3 + 3 + 1 = 14.
     - ``workload`` (``FIGURE latency_cycles``), ``line_numbers`` (longest gaps)
   * - R8
     - Ordering by received link number is undefined until ST 352 arrives and when two lanes claim one
       link.
     - minor
     - The crossbar orders by configured position; ST 352 format and link are only checked and counted.
     - ``errors``
   * - R9
     - Hold into the SRAMs at the slow corner (0.85 to 1.05 ns) needs hundreds of delay cells if the
       macro clock is balanced with the register leaves.
     - minor
     - Macro clock pins are clocked about 0.6 ns ahead of the register leaves.
     - runs 003 to 008: the memory clock branch about 0.5 to 0.7 ns ahead; hold met at every corner
       (+0.043 ns in run 008)
   * - R10
     - A hold longer than about 370 cycles overflows 256 words.
     - minor
     - A full buffer closes the lane's line with a BREAK and drops whole lines at its write side until
       the group reads again; the group restarts at a common line start or by force.
     - ``hold``
   * - R11
     - A lane lagging for good only raises a counter.
     - minor
     - A sticky ``ERROR`` bit after ``SUBST_LIMIT`` consecutive substituted lines.
     - ``lagging``
   * - R12
     - One ``group_aligner`` per quad does not divide ``LANES`` 6 or 10.
     - minor
     - A two-lane ``group_aligner`` serves the last pair.
     - elaboration at ``LANES`` 6 and 10 (lint)

Findings of the specification work
----------------------------------

The Murphi models, the reference model and the testbench found these faults in the specification
after the review. Each is fixed in the specification as stated.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - The EAV's first beat leaves 15 cycles after its last raw bit with 3-cycle gaps: the line end
       and the next release took two cycles, and the release reads the TRS's first word before the
       TRS1 word.
     - serious
     - A line end releases the next line in the same cycle when every lane holds it.
     - ``line_numbers`` (longest gaps), ``workload``
   * - M1
     - Lanes a few cycles apart count ``SHORT_LINE`` or ``LONG_LINE`` on every clean line.
     - minor
     - A line ends, and a lane is judged short, only against a reference that holds a word; a lane
       with no visible word makes the group wait.
     - ``short_long``, ``workload`` (counters compared)
   * - M2, M3
     - A discard wait stays armed for a line the lane already passed, so a good line one frame later
       is refused; a forced release and the lane's acceptance of the same line in one cycle let the
       late line into the table.
     - serious
     - The wait ends at the lane's next EAV and is already set in the release cycle.
     - ``lagging``
   * - M4
     - Markers repeat once a frame, and with 4-line frames of short lines two different lines are
       released together.
     - minor
     - Frames must be more than twice as long as the lines one buffer holds, and ``THRESHOLD`` below
       a line's length.
     - interface rule; every run keeps it
   * - M5
     - A line start kept through a lock loss longer than a frame meets a different line of the same
       marker on relock.
     - serious
     - A dropped line or a lock loss marks the lane's table entries stale, and an idle group removes
       stale heads.
     - ``lock_loss`` (stale line start after a long lock loss)
   * - M6
     - A substituted lane whose EAVs are all lost at a full buffer never ends its discard wait.
     - minor
     - The wait ends at the lane's next EAV beat, whatever becomes of it.
     - ``hold`` (late wait through a long hold)
   * - M7
     - After a relock and a hold, a forced release takes the lowest-positioned lane's newer line while
       an older line waits at another lane's head; the older line then leaves after it.
     - serious
     - A forced release takes the oldest marker among the members' EAV heads; the RTL registers
       pairwise order flags of the next heads beside their equality flags.
     - ``hold`` (forced release order after a relock and after a full buffer)
   * - M8
     - A forced release between a lane's EAV TRS1 beat and its resolve word substitutes the lane,
       but the line was judged at the TRS1 beat, so it is accepted and leaves a second time.
     - serious
     - A wait that begins in that window is judged at the resolve word, which ends it.
     - ``quads`` (forced release before the resolve word)
   * - S2
     - A single wrong LN word on a frame's last line, with a good CRC, sets a wrong frame length, and
       good lines of the next frame leave twice.
     - serious
     - The frame length is learned only from a previous line that agreed with the flywheel.
     - ``line_numbers``

Second review
-------------

A second reading of the plan and the requirements gave five cases, V1 to V5, each of which held for
the plan. The specification had already settled V1, V3, V4 and V5 when they came, and took a fix for
V2. Each now has a bench case of its own, named in the last column. The regrouping case also showed
that the payload ID check compared a single's link number with its raw position field; it now
uses the lane's position in its group (0 for a single), as the specification now states (V6).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - V1
     - A quad stops at beat 400 of a 1080p line when lane 3 loses lock. The other lanes pass the
       threshold before the next line start and then drop every line, holding the middle of the
       stopped line that nobody reads, so the group never restarts.
     - serious
     - Already handled. The lost lane's line ends at its BREAK, so the group finishes the line. Each
       line the other lanes drop marks their table entries stale, and the idle group removes them
       and discards the lanes' words, so they start again at their next accepted EAV.
     - ``lock_loss`` (stopped group over the threshold)
   * - V2
     - A bit error in one lane's SAV preamble: that lane does not pad at the SAV, the group's shared
       unpacking phase restarts at the reference's SAV word, and the lane's whole active line leaves
       16 bits off.
     - serious
     - Fixed. Only a TRS0 beat that may start an EAV is padded; a TRS0 within half a line of the
       lane's last EAV is taken as a SAV and packed as data, and the unpacking phase is set only at
       a release. An EAV taken as a SAV is not accepted.
     - ``errors`` (damaged SAV, on a lane and on its group's reference); ``lock_loss`` (an EAV
       taken as a SAV after the line length falls from 1,100 to 67 beats)
   * - V3
     - With only the longest spacing ruled, a PHY may send 40 beats in consecutive cycles, which the
       packer cannot write at one word a cycle within the latency limit.
     - serious
     - Already handled by the interface rule that no three valid beats come in consecutive cycles.
       The bench asserts both PHY rules at the west pins and drives the densest and the sparsest
       legal patterns.
     - ``line_numbers`` (PHY burst rule), and the breach case ``make phy-rule-case``
   * - V4
     - A quad whose lane lost lock mid-line cannot be regrouped, because the new configuration waits
       for a line start that the stopped group never reaches.
     - serious
     - Already handled. The lost lane's BREAK ends its line, so the group reaches its line start and
       applies the change while the lane stays down.
     - ``regroup`` (regroup after a lost lane)
   * - V5
     - The meaning of ``xp_hold`` for beats already read is open, so the crosspoint may expect frozen
       outputs where the block drains, or the reverse.
     - minor
     - Already handled. The interface states that up to 4 beats per lane drain after the sampling
       edge, each valid for one cycle, and that the crosspoint must accept them.
     - ``hold`` (hold drain)
   * - V6
     - A lane regrouped as a single keeps its quad position in ``LANE_POSITION``, and its payload ID
       with link number 0 counts ``PID_MISMATCH``, where a single link's position is 0.
     - minor
     - Fixed. The link number is compared with the lane's position in its group.
     - ``regroup`` (single position in the payload ID)
