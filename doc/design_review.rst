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
     - runs 002 to 009 at ``LANES`` 6, each past the floorplan script's column check (1,081.8 um
       with 392 um to spare in run 002); no layout run at ``LANES`` 10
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
     - runs 003 to 009: the memory clock branch about 0.5 to 0.7 ns ahead (runs 003 to 008); hold met
       at every corner from run 004 on (+0.050 ns in run 009)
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
     - every bench run at ``LANES`` 6, with the last pair as two singles (``errors``) and as a dual;
       at ``LANES`` 10, ``make lanes10-check`` (the RTL's lint, and one bench run with both quads
       as 2SI and as square division, lanes 8 and 9 as two singles and as a dual, and the register
       map); duals within a quad are not run at 10 lanes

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
     - ``hold`` (late wait through a long hold), ``lock_loss`` (no late line after the long lock
       loss); ``quads`` and ``lagging`` (EAV TRS1 beats in the release cycle)
   * - M4
     - Markers repeat once a frame, and with 4-line frames of short lines two different lines are
       released together.
     - minor
     - Frames must be more than twice as long as the lines one buffer holds, and ``THRESHOLD`` below
       a line's length.
     - every run: each lane source checks the frame rule on every line it sends (``frame_rule``)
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
     - ``hold`` (late wait through a long hold); ``lock_loss`` (late EAV while the packer ignores
       beats)
   * - M7
     - After a relock and a hold, a forced release takes the lowest-positioned lane's newer line while
       an older line waits at another lane's head; the older line then leaves after it.
     - serious
     - A forced release takes the oldest marker among the members' EAV heads; the RTL registers
       pairwise order flags of the next heads beside their equality flags.
     - ``hold`` (forced release order after a relock and after a full buffer); ``lock_loss``
       (forced order by position, after a BREAK removal, and of a head just pushed)
   * - M8
     - A forced release between a lane's EAV TRS1 beat and its resolve word substitutes the lane,
       but the line was judged at the TRS1 beat, so it is accepted and leaves a second time.
     - serious
     - A wait that begins in that window is judged at the resolve word, which ends it.
     - ``lagging`` (forced release before the resolve word)
   * - S2
     - A single wrong LN word on a frame's last line, with a good CRC, sets a wrong frame length, and
       good lines of the next frame leave twice.
     - serious
     - The frame length is learned only from a wrap that three good lines in a row show (row F2).
     - ``line_numbers``, ``line_one``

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
     - Fixed. A SAV is packed as data, and the unpacking phase is set only at a release. The packer
       learns a TRS's kind from its TRS1 beat before it packs the TRS past the word in hand, so
       every EAV starts a word (row F9).
     - ``errors`` (damaged SAV, on a lane and on its group's reference); ``lock_loss`` (the line
       length falls from 1,100 to 67 beats and that line's SAV is damaged)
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

Review of revision B
--------------------

A review of the revision B section of the plan, made from the requirements and that section alone,
gave eight findings, W1 to W8, each with its failing case. The specification took a fix or a stated
rule for each, as the table gives. Among the cases that held were every enable bit at 0 reducing to
revision A, the loss of a lane that is not the reference, lagging and leading returns, a loss of
every lane, the forced release with an absent lane, and the release loop's depth. The runs named in
the last column are those of the revision B testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - W1
     - A square-division quad with its bit set loses lane 0, the reference, at beat 400 of a 1,100-beat
       line. Its BREAK ends the line on every lane, the other lanes skip about 875 words each and
       count ``LONG_LINE``, and all four outputs are idle until the next line. A loss in the release
       cycle loses the whole line.
     - serious
     - Fixed. With the group's bit set, an absent reference at its BREAK is handed over: it becomes
       done and counts ``SHORT_LINE``, and from the next cycle the lowest-positioned read member that
       is not done is the reference, so the line goes on with black on the lost lane. The line ends
       there only when no other read member has words left. With the bit 0 revision A is unchanged.
       The estimate grows to about 125 new cells and 44 replaced, within the 1% of moved instances.
     - ``lost_quad_square`` (reference lost mid-line and at a line start), ``lost_pair``
   * - W2
     - A release without a lane took its reference and awaited marker from the forced release's
       choice, which does not look at ``absent``. If a lane could be absent and still hold an EAV
       head, step 4 would make it the reference of a line in which it is not read, and the line would
       end at once or never. The cycle of the stale marks, a lock falling between an EAV's TRS1 beat
       and its resolve word, and a lane disabled at an apply were not stated.
     - medium
     - Fixed. The reference and awaited marker of a release without a lane are the lowest-positioned
       present member's, and the forced release's candidates and holders are qualified by ``absent``.
       The entries become stale at the end of the first unlocked cycle, the edge at which ``absent``
       rises, and both cases and frames of two lines or fewer are stated.
     - ``lost_quad_square`` (reference lost at a line start and in the release cycle),
       ``lost_changes`` (forced release with an absent lane), ``lost_pair`` (disabled lane)
   * - W3
     - The bit map, estimate and example assume 6 lanes while the requirements plan 8. At 8 lanes bit
       3 is pair 3 and the quads are bits 4 and 5, with 8 flags.
     - medium
     - Fixed. The section states that the block is built with ``LANES`` 6 and that its figures are
       for 6 lanes, and gives the 8-lane bit map and an 8-lane column of the estimate (about 192 new
       cells, 70 replaced, 8 flops).
     - ``lost_quad_square``, ``lost_quad_2si`` (the quad's bit 3 at 6 lanes); the 8-lane figures are
       an estimate and are not run
   * - W4
     - A 2SI quad carrying 4:4:4 R'G'B' at 10 bits, or any 12-bit mapping, loses a lane: the words
       0x040 and 0x200 give a flat coloured line, not black.
     - medium
     - Stated as a limitation. Choosing the words by format would change the datapath outside the
       release logic, so every payload keeps ``40'h10200_10200``. The plan gives the result for each
       mapping of SMPTE ST 425-1 (black for 10-bit 4:2:2 and 4:4:4 Y'C'bC'r, not black for R'G'B'
       and 12 bits, level B not carried), the router customer's approval must accept it, and the
       substitute bit of ``xp_tag`` marks the words.
     - ``lost_quad_2si`` (black words beside the partner's data, substitute flags),
       ``lost_quad_square`` (black beats and tags); the other formats are a stated limitation, not a
       test
   * - W5
     - The rejoin needs the EAV's TRS1 beat and the flywheel's loaded flag at the aligner, but only
       the loaded flag was listed as a new net, so the count of nets across the SRAM column did not
       hold together.
     - medium
     - Fixed. The TRS1 beat already reaches ``group_aligner`` as ``eav_beat`` with ``eav_marker``,
       for the late-line wait that sits there. Only ``eav_loaded`` is new, one net a lane (six across
       the column), and the AND joins the next value of ``absent``.
     - ``lost_quad_square`` (lagging and leading return), ``lost_quad_2si`` (return); the revision B
       ECO run for the new nets, not yet run
   * - W6
     - The bit is set in cycle ``w`` and the line ends in ``w + 1`` with the lost lane's BREAK at its
       head. Idle step 2 removes the BREAK in ``w + 2`` and the next line leaves in ``w + 3``, two
       cycles after the line end, never one as stated, and three when an old entry lies ahead of the
       BREAK.
     - minor
     - Fixed. The next line leaves two cycles after the line end, one more for each old entry ahead
       of the BREAK, and the latency exception says the same.
     - ``lost_changes`` (bit set while a lane is down, mid-line and at a line start)
   * - W7
     - A lane that is not the reference loses lock after its last word of a line and before its next
       EAV. Its BREAK sits at its line end, it reaches it in the same step as the reference, and it
       counts no ``SHORT_LINE``, which the counter table claimed.
     - minor
     - Fixed. The lane counts ``SHORT_LINE`` when its BREAK is reached before the reference's line
       end.
     - ``lost_quad_2si`` (counters of a lost lane)
   * - W8
     - A dual group with its bit set and lane 5 disabled on purpose: the lane is always absent, counts
       ``SUBST_LINE`` at every line and sets its sticky ``ERROR`` bit although nothing was lost.
     - minor
     - Stated in the interface, with no gates added. Software clears the group's bit or the lane's
       ``ERROR`` bit as it needs.
     - ``lost_pair`` (disabled lane under the bit)

Findings on the hand-off of release 1.0
---------------------------------------

Release 1.0 was read against what chip integration needs from a hand-off. Four findings followed,
each with its case, fix and covering run, in the same form as above.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - H1
     - The views' SPEF took the cut layers' resistance from the final database, 2 ohm a via, where
       sign-off takes the technology LEF's 20 ohm. The views read revision B's release loop 0.13 ns
       faster than sign-off, so a chip timing the block flat with that SPEF saw a loop better than it
       is.
     - serious
     - The views extract through ``flow/parasitics.tcl`` with the LEF's cut resistance. The views
       check then missed its 10 ps by 2.6 ps on inputs with the sign-off driving cell. The cause
       was the driver on the clock pins, which in the view sees a lumped pin load and in the layout
       the real wire to the root buffer. The check keeps the drivers on the data inputs and ideal
       clock pins on both sides, and the integration notes give the 9 to 15 ps that a driver on a
       clock pin costs.
     - ``make check-views`` on runs 013 and 014, ``make check-views-case``
   * - H2
     - The flow's timers took the platform's RC settings: the placed report, the tree's and global
       route's repairs, the routed repair, the clock check and the release-loop report read vias at
       2 ohm. The router read run 010's loop 50 ps better than sign-off, and the same fault had
       left revision B 1.416 ns short (run 011).
     - serious
     - One script, ``flow/parasitics.tcl``, gives every stage and report the LEF's cut resistance
       and each corner's capacitance scale. ``make slack-agreement`` compares the flow's slack with
       sign-off's endpoint by endpoint.
     - run 013 (setup within 10 ps on nine of the ten worst endpoints), run 014
   * - H3
     - The views' hold arcs and earliest clock-to-output were never compared with flat timing, and no
       timing view of shift mode existed, although the chip times its scan chains through the block.
     - medium
     - The views check compares each input's hold requirement and each output's earliest
       clock-to-output at both corners, and shift-mode views are built and compared the same way.
     - ``make check-views`` (func and shift, slow and fast), ``make check-views-hold-case``
   * - H4
     - The kit's extra DRC rules and its density rules had never run on the layout.
     - medium
     - Run with ``-D decks=full --only drc``. On run 013 the main and extra rules found nothing, and
       every density marker, listed with its reason in the integration notes, comes from the block
       carrying no fill. On run 014 the main and extra rules found nothing too, and the same 12
       density rules failed for the same reason. On the derivative's run 019 the main and extra
       rules found nothing, and the same 12 density rules and ``M1Fil.h`` failed for want of fill.
     - the full-deck runs of runs 013, 014 and 019 (``runs/full_decks.rst``)

Findings on the eight-lane derivative's hand-off
------------------------------------------------

The derivative's views check of run 015 gave one finding, in the same form as above.

.. list-table::
   :header-rows: 1

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - D1
     - With the sign-off driving cell on the data inputs, the derivative's views read
       ``scan_in[13]`` 22 ps and ``scan_in[14]`` 12 ps off flat timing, against 10 ps. The repair
       after the tree had replaced the buffers of ``scan_in[12]`` to ``scan_in[15]`` by cells 557
       to 693 um from their pins, so the driver saw a wire that a view holds only as a lumped load.
     - medium
     - After that repair, an input whose only cell stands over 100 um from its pin gets a buffer
       beside the pin, held against later repairs. It is taken out again where the rows near the
       pin are blocked, as they are for the resets. The re-layout first lost 0.7 ns on quad 0's loop
       through three small gates across the memory column. The derivative's routed setup repair now
       works to 0.4 ns, which upsized one gate and brought the loop to +0.851 ns.
     - ``make sdirx8-views-check`` on run 016 (8 of 8 comparisons pass, scan inputs within 1 ps),
       ``make check-views-case``

Findings on the derivative and on its clock plan
------------------------------------------------

Two reviews, one of the eight-lane derivative and one of a plan for its clock tree, gave seven
findings. Release 1.2 changed the derivative alone, so the six-lane revisions keep the behaviour of
row D2 and their clock rows stay pending.

.. list-table::
   :header-rows: 1

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - D2
     - A write to one group's ``LANE_ENABLE`` or ``LANE_POSITION`` held every group of the quad
       until all were idle. With two 1080p duals half a line apart, the untouched dual waited longer
       than its 256 words last (about 370 cycles), counted ``DROPPED_LINE`` and lost the line.
     - serious
     - In the derivative each group applies its own positions when it is idle, ``LANE_ENABLE`` holds
       no group, and only a ``GROUP_MODE`` change waits for the whole quad (``derivative/group_apply.patch``).
       Revisions A and B keep the whole-quad wait and the lost line, specified as a known
       limitation.
     - ``make group-apply-check`` (two duals with enable and position writes, four singles with a
       position write, at 8 lanes and on both six-lane revisions), ``make group-apply-case``, the
       release protocol models' invariant and ``make model-held-case``, the ``mode_restore`` run in
       the derivative's sign-off bench
   * - D3
     - The block takes the whole 3% of IR drop that the sheet gives, and the chip's own drop adds to
       it.
     - minor
     - No change. The sheet gives the 3% to this block, which has one level. The integration notes
       give the block's measured share and say that the chip's drop adds.
     - the sign-off IR reports; IR drop with the chip's feed points is not run
   * - C1
     - ``sg13g2_slgcp_1`` is an X1 cell, so a gate and its leaf take 0.44 to 0.53 ns against 0.29 ns
       for a ``buf_16`` level and a leaf at the slow corner. Leaves behind gates at the same depth as
       ungated ones would be 150 to 240 ps late.
     - serious
     - Each gate drives at most two ``buf_8`` leaf drivers (gates copied by location), and a gated
       branch has one buffer level fewer: root, band, gate tap, gate, leaf driver, against root,
       band, tap and the tree's levels.
     - run 019's tables of taps and of gated against ungated leaves at the tree stage and routed
       (``runs/017_clock_trunk.rst``)
   * - C2
     - ``clk_core``'s pin lies under the column's south-end keep-out, so the root stood about 300 um
       away and the resets' first cells 324 to 493 um, and the trunk budget ignored the column's
       geometry.
     - serious
     - Rows are opened beside the clock and reset pins (a soft notch in the keep-out), the roots,
       the reset buffers and the memory branch's first cell stand at their pins, and the budget is
       derived from the geometry (``scripts/clock_budget.py``, 1.375 ns for the latest path).
     - ``make sdirx8-check-floorplan-final`` (every input's first cell within 100 um of its pin),
       ``make check-input-reach-case``, the own clock check of run 019 at the tree stage and routed
   * - C3
     - The skew budget of 30, 80 and 40 ps left no margin, and the routed trees had gained 69 to
       166 ps over the builder's estimate.
     - serious
     - The tree is budgeted at 100 ps, and the routing term is taken from the first routed layout
       (0.293 ns before balancing, run 017). A balancing ECO on the routed database takes it down.
       Run 019 reads 0.165 ns and misses the 150 ps target by 15 ps, which stays pending.
     - ``make sdirx8-clock-check`` on runs 017 to 019, with the tree-stage figure beside the routed one
   * - C4
     - Laying out revision A again would unfreeze revision B's base, whose ECO took nine trials.
     - serious
     - Release 1.2 changed the derivative alone. Release 1.3's function mends laid revision A out
       again with the same tree scripts (run 026), and revision B's ECO on it closed once the base
       kept a free site beside every cell (run 027, ``runs/020_function_faults.rst``). Their clock
       rows stay pending with the limit their floorplan sets.
     - ``make signoff`` with both six-lane records compared
   * - C5
     - Taps fixed before placement cannot sit at the centres of equal-count regions, because the
       placer works by connectivity.
     - minor
     - The trunk and its regions are built after global placement from the placed registers, where
       the scan chains are stitched, and fixed before detailed placement.
     - run 019's tap table (262 or 263 and 323 or 324 registers a tap)

Function faults found after release 1.2
---------------------------------------

Four faults of the base design were found by working cases through the specification after
release 1.2. Each was in the specification, the reference model and the RTL alike, so the bench
passed, and each now has a bench run that failed before the fix. The fixes change the base RTL and
so all three configurations.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - F1
     - A bit error in an EAV preamble: the next EAV comes less than half of the last measured line
       (about two lines) after the last one, so it is taken as a SAV and not padded. Three times in
       four it then does not start a word, the line before it ends with that EAV's first beat, and
       the next line is lost.
     - serious
     - A damaged EAV now costs only its own line, which merges into the line before. The first
       mend padded every TRS0 beat after a SAV of the same line; the packer now needs no guess
       (row F9).
     - ``damaged_eav``
   * - F2
     - A good line whose LN words read 1 sets ``F`` from the line before it, wherever it comes.
       Read on a frame's last line it sets ``F`` one short for good, and every frame then loses
       three or four lines to substitution.
     - serious
     - ``F`` is learnt only when a line in sequence is followed by lines reading 1 and 2, and a
       line in sequence may disagree with the flywheel, so a wrong ``F`` is mended at the next wrap.
     - ``line_one`` (the 1 on a frame's last line and on a line inside the frame)
   * - F3
     - A lane that locks after its group has learnt ``F`` has ``F`` 0, so its markers run on past
       the wrap (``F + 1``, ``F + 2``) while the other lanes give 1 and 2. The group forces at the
       threshold and the lane is substituted for two or three lines.
     - serious
     - While its ``F`` is 0, a lane takes the ``F`` of the lowest lane of its group that has one.
     - ``late_lock`` (with ``LOST_LANE_ENABLE`` bit 0 clear and set)
   * - F4
     - The payload ID check compared each packet with the base lane's last format, of whatever line
       and whether or not that lane was still locked. A format change while the base is lost, or
       with a lane ahead of its base, counted ``PID_MISMATCH`` on lines that agree.
     - serious
     - Packets are compared line by line, by the flywheels' line numbers. A packet that comes
       before the base's packet of its line waits for it, and a lane without a line, or a base
       that is not locked, gives no format check.
     - ``pid_lines`` (the base lost during a format change, with ``LOST_LANE_ENABLE`` bit 0 clear
       and set, and a lane 8 to 28 cycles ahead)

Function faults found after release 1.3
---------------------------------------

Three more faults of the base design were found by working cases through the specification after
release 1.3. Like F1 to F4 they were in the specification, the reference model and the RTL alike.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - F5
     - A dual whose links carry one payload ID a frame, on line 10, with lane 1 8 to 28 cycles
       ahead of its base. When both links change their format from one frame, lane 1's first new
       packet is compared with the base's packet of line 10 of the frame before, which has the
       same line number, and counts ``PID_MISMATCH``.
     - serious
     - Each lane also keeps its last packet's age in lines, counted to 3, and two packets match
       only when their line numbers agree and neither is more than 2 lines old (the plan, section
       "Payload ID reader"). This costs three registers a lane.
     - ``pid_frames`` (on every dual, the second lane ahead and behind, a base packet missing in
       a frame of change, and one link alone with another format for a frame)
   * - F6
     - A dual whose lane 0 loses lock while the source changes frame length (17 to 13 lines, or 12
       to 18), and locks again after lane 1 has learnt the new length. Lane 0 keeps its old ``F``,
       so at its first wrap its markers run on (14 and 15) while lane 1 gives 1 and 2. The group
       forces at the threshold, and lane 1 is substituted for two lines and drops one (with the
       longer frame, four lines and a line out of order).
     - serious
     - The lock takes a lane's ``F`` with it, and every lane of a group gives its markers with
       ``G``, the ``F`` of the group's lowest lane that has learnt one (the plan, section "Line
       number flywheel"). A lane whose ``F`` differs from its group's can no longer disagree at a
       wrap.
     - ``relock_frame`` (a shorter frame with ``LOST_LANE_ENABLE`` bit 0 set, a longer one with
       it clear); ``line_one`` case d (a single wrapping with its own ``F``) and
       ``forced_order_two_lines`` in ``lock_loss`` (``G - 1`` in a forced release across a wrap)
   * - F7
     - A damaged EAV, then a damaged SAV in the next line. The count across the lost EAV (about
       two lines) sets ``line``, and the next EAV, with no SAV before it, comes within half of
       it, so it is taken as a SAV and not padded. Three times in four it then does not start a
       word, the line before ends with that EAV's first beat, and the next line is lost.
     - serious
     - The first mend halved a count with a second SAV in it and took the shorter of the last two
       counts, which left the cases of row F9. The packer now needs no guess (row F9).
     - ``damaged_eav_sav`` (the next SAV damaged, with and without the lost EAV's own SAV, at
       each word phase; and in the first lines after the lock)

Function faults found after release 1.4
---------------------------------------

Two more faults of the base design were found by working cases through the specification after
release 1.4. Like the rows above they were in the specification, the reference model and the RTL
alike.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - F8
     - A dual whose source shortens its frames by one line (17 to 16), lane 0 15 to 40 cycles
       ahead. Line 1 of the second short frame gets the marker 17 on both lanes. Lane 0 gives line
       2 the marker 1 and learns ``F`` = 16 at that line's CRC beat, which changes the group's
       ``G`` before lane 1's line 2 EAV, so lane 1 gives it 18. The dual forces at the threshold,
       and lane 1 leaves black for two lines and drops one.
     - serious
     - Each lane takes ``G`` only at its own CRC beats (and follows it while not loaded), and
       uses that copy for its marker and its reload test (the plan, section "Line number
       flywheel"). This costs 11 registers a lane.
     - ``frame_shorten`` (several frame and line lengths and lags, with ``LOST_LANE_ENABLE`` bit
       0 clear and set)
   * - F9
     - The packer took a TRS0 beat for a SAV's from the distance to the last EAV against half of
       the shorter of the last two line counts. After a real fall of the line length by more than
       half, or a run of damaged TRS, that count was more than twice the current line, and an EAV
       whose line lost its SAV was taken for a SAV. Three times in four it did not start a word,
       the line before ended with its first beat, and its line was lost.
     - serious
     - The packer no longer guesses. A TRS0 beat off a word boundary completes only the word in
       hand, which serves either kind, and the TRS1 beat packs the rest as an EAV from a new word
       or as the SAV's data. An EAV of such an open TRS resolves in its own TRS start word (the
       plan, sections "Packer" and "Write control"). The line counts and the guess's 36 registers a
       lane give way to one flag.
     - ``line_fall`` (a fall from 300 to 400 beats to under half with a lost SAV, and a run of
       damaged EAVs and SAVs, at each word phase); ``lock_loss`` (a fall from 1,100 to 67 beats
       on every lane with a lost SAV)
