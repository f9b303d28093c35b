Runs 020 to 027: the three layouts again, with the function faults mended
=========================================================================

Four faults of the base RTL were mended (design review rows F1 to F4): the packer's guess of the
TRS kind after a damaged EAV, the frame length learnt from one line, the frame length of a lane
that locks late, and the payload ID check. Revision B and Heron-SDIRX-8 are built from the base
RTL, so all three layouts were made again. Revision A was laid out from its new synthesis, as the
flow builds it, revision B's ECO was made on that layout, and the derivative was laid out from its
own synthesis. The release loops keep their one cycle, and no target changed.

First layouts (runs 020 to 022)
-------------------------------

The first form of the mends added 1,070 cells to revision A's synthesis (45,627 to 46,697). Most
of them were the payload ID check, which compared each new packet with the base lane's packet of
the same cycle and with its last one, and a waiting packet with the base's new one: synthesized
alone at six lanes it took 1,015 cells, against 313 before.

* Run 020, revision A, routed with no overflow and met setup (+0.541 ns at sign-off), but missed
  hold by 0.068 ns at the slow corner and 0.010 ns at the fast one on one memory input. The memory's
  hold time there is 0.973 ns at the slow corner, and the routed repair only repaired setup::

      u_lane[1].u_skew.u_packer.word[13]$_DFF_PP0_/Q to u_lane[1].u_skew.u_sram.u_macro/A_DIN[13]
      1.3452  ^ u_lane[1].u_skew.u_sram.u_macro/A_CLK
      0.9732    2.3684   library hold time
                -0.0684   slack (VIOLATED)

* Run 021, revision B's ECO on run 020, ended 0.98 ns late on the flow's extraction (sign-off:
  setup -1.025 ns, 568 endpoints). The grafted release logic of quad 0 could not be placed beside
  the base's cells: its repair on global routes reached only -0.769 ns (run 014's reached +0.349
  ns), and legalization put back 1,093 cells that the repair had moved or grown.

* Run 022, Heron-SDIRX-8, stopped at global route with 38 gcell edges over capacity after the
  repairs, in two channels between facing memories (x 705 to 792 um, y 677 to 742 um, and x 1,310
  to 1,390 um, y 1,404 to 1,476 um), whose congested nets include the new flywheel and payload ID
  nets.

Smaller logic and hold repair (runs 023 to 025)
-----------------------------------------------

Three changes followed. The payload ID check now compares the registered packets, one line
compare and one format compare a lane (618 cells alone), and a base packet of the same cycle is
compared one cycle later. The frame length of a group is formed once a pair and once a quad, not
once a lane. The routed repair (``flow/route/eco_timing.tcl``) now repairs hold after setup, with
a margin of 0.05 ns (``ECO_HOLD_MARGIN``), in both layouts that use it.

* Run 023, revision A, was also tried with the routed setup margin raised to 1 ns. It gave setup
  +0.987 ns and hold +0.093 ns at sign-off, but revision B on it (run 024) stalled at -1.213 ns. Its
  worst path runs from lane 3's line start table to ``older[14]`` of quad 0 through 53 cells, 29
  of them buffers that the repairs added, and the repair rounds on routed wires ended with nothing
  left to change and every one of the 540 cells of the move budget spent.

* Run 025, Heron-SDIRX-8, routed with no overflow. The routed repair found setup +0.609 ns and hold
  +0.059 ns, which it took to +0.109 ns.

Room for revision B's ECO (runs 026 and 027)
--------------------------------------------

The ECO replaces the cones of the release registers with newly synthesized ones and places them
among the base's cells, moving at most 1% of those. Where the base is full, the grafted and
upsized cells land away from their neighbours, and the repair then strings buffers. The trials
below kept run 023's RTL and changed one thing each. Slack is the flow's, after the ECO's last
round, unless marked as the sign-off command's:

=====  ========================================================  ==============  ================
Trial  Change on run 023                                         Revision A      Revision B
=====  ========================================================  ==============  ================
a      routed setup margin 1.3 ns in revision A                  +0.920 ns       -1.142 ns
b      revision B synthesized with the balanced goal             as run 023      -0.777 ns
c      one site of padding in detailed placement                 +0.987 ns       -0.977 ns
d      as c, and the balanced goal                               +0.987 ns       -0.248 ns
e      two sites of padding in detailed placement                global route    not run
                                                                 1 gcell over
f      one site in global and detailed placement, balanced goal  +0.958 ns       +0.268 ns
                                                                 (sign-off)      (sign-off)
g      as f, with the routed setup margin back at 0.05 ns        +0.633 ns       +0.351 ns
                                                                 (sign-off)      (sign-off)
h      as g, with the speed goal                                 as g            -0.403 ns
=====  ========================================================  ==============  ================

Trial g, with one more step, is the layout: run 026 is revision A and run 027 revision B. The padding
(``CELL_PAD_IN_SITES_GLOBAL_PLACEMENT`` and ``CELL_PAD_IN_SITES_DETAIL_PLACEMENT`` of 1 in
``flow/config.mk``) keeps a free site on each side of every base cell, which the ECO's fill removal
frees again. Revision B's ECO log on run 026::

    ECO global routes: setup -9.327 ns
    ECO legalize: 759 cells put back, 540 left to move
    ECO rebuilt: setup -2.920 ns
    ECO routing: 6766 nets routed again
    ECO netlist: setup -1.983 ns, TNS -7.438 ns, hold 0.101 ns
    ECO legalize: 55 cells put back, 540 left to move
    ECO routing: 2482 nets routed again after repair 1
    ECO repair_1: setup 0.273 ns, TNS 0.000 ns, hold 0.098 ns
    ECO limits: setup 0.272 ns, TNS 0.000 ns, hold 0.098 ns

It moved 538 of the base's 57,102 cells (0.942%), added 2,601, removed 941 and resized 1,529.
The derivative takes no padding, since no ECO is made on it, and run 025 is its layout.

Trial g's views check failed on two scan inputs, whose first cells the repair after the tree had
left 959 and 975 um from their pins::

    FAIL scan_in[14]: view setup -0.316 ns, flat setup -0.344 ns
    FAIL scan_in[15]: view setup -0.304 ns, flat setup -0.341 ns

The derivative puts such buffers back after its tree. Run in the base's tree stage, that step
changed the placement, and revision B's ECO then ended 0.634 ns late. It now runs once more in the
routed repair, where it moves no other cell (``INPUT_BUFFER_AFTER_ROUTE``). On run 026 it put
buffers beside ``scan_in[13]`` to ``scan_in[15]`` and took out those of the resets and
``test_mode``, whose nearest free rows lie 107 to 367 um away::

    ECO before: setup 0.653 ns, TNS 0.000 ns, hold -0.003 ns
    ECO: 3 input buffers put back beside their pins
    ECO: 257 nets routed again
    ECO after: setup 0.653 ns, TNS 0.000 ns, hold 0.102 ns

Revision B's ECO on that base ended at +0.210 ns on the flow's extraction after four routed
rounds, with 538 of 57,105 cells moved (0.942%), 2,112 added, 874 removed and 1,613 resized. The
derivative's inputs all have their first cells within reach, so its layout is unchanged by the
step (its DEF is the one that its sign-off run read).

Results
-------

The whole sign-off runs with ``--record`` (figures in ``runs/signoff.csv``):

==============================  =====================  =====================  =====================
Figure                          Run 026 (revision A)   Run 027 (revision B)   Run 025 (derivative)
==============================  =====================  =====================  =====================
verdict                         SIGNOFF PASS, 30       SIGNOFF PASS, 31       SIGNOFF PASS, 30
setup, slow                     +0.632 ns              +0.240 ns              +0.693 ns
hold, fast                      +0.104 ns              +0.104 ns              +0.078 ns
port skew, slow                 0.069 ns               0.077 ns               0.090 ns
power, workload, typical        75.0 mW                75.2 mW                108.9 mW
static IR drop                  0.096%                 0.096%                 0.136%
wire                            3.254 m                3.407 m                4.224 m
cells moved                     not applicable         0.92%                  not applicable
coverage, lines and branches    98.9%, 97.8%           98.9%, 97.9%           98.9%, 97.9%
mutants, all and control        30 of 30, 19 of 20     29 of 30, 19 of 20     29 of 30, 19 of 20
==============================  =====================  =====================  =====================

The mutant figures are those with the strengthened ``line_one``, ``pid_lines`` and ``late_lock``
(the derivative's from a run of the bench, coverage and mutants checks alone on the same layout).
The first draw left survivors 9, 15 and 17 on revisions A and B and 10, 12 and 17 on the
derivative, all in the new logic, and the three runs now catch them (a wrong LN 1 on each lane of
the dual, wrong formats on every lane that has a base, frames of 767 lines and a 2SI quad with a
late lane). The survivors left are the
proved ones: 94 on every configuration, 23 on revision B and 27 on the derivative.

The own checks: the floorplan check on the final layouts, scan shift and four-state reset pass on
all three, and the views check passes on all three (8 of 8 comparisons each). The release loops at
the slow corner (``make release-loop``): revision A +0.843 ns into quad 0's aligner state and
+1.692 ns into its SRAM read ports, +1.352 and +2.278 ns for the pair; revision B +0.267 and
+0.240 ns, +0.918 and +1.825 ns; the derivative +0.693 and +1.362 ns for quad 0, +1.018 and
+1.518 ns for quad 1. The own clock checks at the slow corner: revision A 1.716 to 1.912 ns and
197 ps, revision B 1.718 to 1.937 ns and 219 ps, the derivative 1.319 to 1.491 ns and 172 ps.

Not run on these layouts: the kit's full DRC decks (extra rules and density), which ran on the
release 1.2 layouts (``runs/full_decks.rst``). The stricter antenna check found no marker on any of
the three (``runs/full_decks.rst``). The own clock
checks miss the plan's targets as before (``signoff/pending``). The 1% goal of moved cells leaves
revision B's ECO little room: without the padding it ended 0.25 to 1.2 ns late on every base
tried here.
