Runs 028 to 041: the three layouts again, with three more function faults mended
=================================================================================

Three more faults of the base RTL were mended (design review rows F5 to F7): the payload ID check
took a base packet of the frame before for one of the same line, a lane that locked again kept a
frame length that its source had dropped, and the packer took a count across a lost EAV for the
line length. The mends changed the payload ID check, the flywheel and the frame length of a group,
and the packer, so all three configurations were laid out again from the mended RTL. Revision A
closed at the first layout, revision B's ECO and Heron-SDIRX-8 each needed one change of their
scripts, and a rule of the routed repair was mended for the views check. The release loops keep
their one cycle, and no target changed.

Revision A (runs 028 and 040)
-----------------------------

Synthesis gave 47,446 cells and 7,818 registers (84 more registers than run 026: 11 a lane in the
packers and 3 a lane in the payload ID check), 1.328 mm2 with the SRAMs, and 53.6% utilization at
the floorplan. Run 028 routed with no overflow after the global route's repairs (3 gcell edges
before them) and no detailed-route marker, and the routed repair read::

    ECO before: setup 0.446 ns, TNS 0.000 ns, hold 0.031 ns
    ECO after: setup 0.446 ns, TNS 0.000 ns, hold 0.101 ns

Its views check failed on one scan input in both modes, whose only cell, a repair buffer, stood
about 690 um from the pin::

    scan_in         setup       17  scan_in[14]         -0.476    -0.491      14.2  fail
    FAIL scan_in[14]: view setup -0.476 ns, flat setup -0.491 ns

The routed repair puts a buffer beside such an input, but took only nets with a single sink, and
the antenna repair had put a diode on this one. Diodes no longer count as sinks
(``flow/route/input_buffers.tcl``), and the tree and routed repair stages now rerun when that
script changes. Run 040 is run 028 with that rule: the routed repair put buffers beside
``scan_in[14]`` and ``scan_in[15]``, setup and hold stayed as above, and the views check passed.

Revision B (runs 029 and 036 to 038, then run 041)
---------------------------------------------------

Run 029, the ECO on run 028 as release 1.3 made it, stopped short in its routed rounds::

    ECO repair_2: setup -0.086 ns, TNS -0.365 ns, hold 0.097 ns
    ECO repair_3: setup -0.083 ns, TNS -0.354 ns, hold 0.097 ns
    ECO repair_4: setup -0.083 ns, TNS -0.357 ns, hold 0.097 ns

The sign-off command read setup -0.039 ns at 4 endpoints, from lane 1's line start table through
quad 0's release to lane 2's table (``pair_eav[0]`` to ``pair_marker[10]``). On that path a
``nand2b_2`` drives 0.124 pF of the release's pop across the column at 0.61 ns of slew, and the
launching leaf is 0.22 ns later than the capturing one. On extracted wires the repair only sizes
and buffers, and it found no step worth its area (RSZ-9933). Three trials on run 028, one change
each, slack after the ECO's last round unless marked as the sign-off command's:

=====  ===============================================================  =======================
Run    Change                                                           Setup, hold
=====  ===============================================================  =======================
036    area allowance of 10 in the routed rounds                        -0.295 ns, +0.099 ns
037    revision B synthesized with the speed goal                       +0.234 ns, +0.038 ns
038    rebuild on global routes aiming at 0.5 ns in place of 0.3        +0.205 ns, +0.101 ns;
                                                                        sign-off +0.242 ns,
                                                                        +0.091 ns
=====  ===============================================================  =======================

Run 038's change is in ``eco/revb_eco.tcl``: the rebuild, where the repair can still restructure
the grafted cones, keeps a larger margin for the routing. The speed goal met setup but left hold
at 0.038 ns. Run 041 is the ECO on run 040 with that script::

    ECO netlist: setup -0.816 ns, TNS -13.265 ns, hold 0.101 ns
    ECO repair_1: setup -0.514 ns, TNS -10.209 ns, hold 0.101 ns
    ECO repair_2: setup 0.072 ns, TNS 0.000 ns, hold 0.101 ns
    ECO repair_4: setup 0.100 ns, TNS 0.000 ns, hold 0.101 ns

It moved 533 of the base's 57,769 cells (0.923%), added 2,532, removed 991 and resized 2,091. The
one buffer that run 040 added beside ``scan_in[14]`` took half of run 038's margin, which shows
again how closely the ECO follows the base's placement.

Heron-SDIRX-8 (runs 030 to 035, then run 039)
---------------------------------------------

Run 030 stopped at global route with 19 gcell edges over capacity after the repairs, all but two
in the channel of lanes 0 and 1, between x 705 and 857 um and y 302 and 382 um (capacity 24 to 28,
use 26 to 30). The placer had filled that channel with logic (2,371 cells between x 760 and
1,350 um and 192 in its first 56 um), and their local nets took the horizontal tracks that the
memories' pin nets need.

=====  ===============================================================  =======================
Run    Change on run 030                                                Global route
=====  ===============================================================  =======================
031    one site of padding in global and detailed placement             stopped at placement:
                                                                        no band of the west side
                                                                        had room for a gate tap
032    one site of padding in global placement                          as run 031
033    soft blockages over the first 40 um of each pin channel          6 edges over
034    as 033, and a Metal3 reserve of 0.15 in the channels             6 edges over, the same
035    soft blockages over the whole of each pin channel                no overflow
=====  ===============================================================  =======================

The padding moves cells out of the bands that the clock trunk script fills with gate taps. In run
034 the global router reported the same capacities as in run 033, so the region adjustment did not
reach it, and that idea was dropped. Run 035's change is in ``derivative/floorplan_post.tcl``: global
placement keeps logic out of the channels, and the detailed placer and the repairs still put about
700 cells into each. Run 039 is that layout from the committed scripts, and it was rebuilt once
more from the tree stage on with the input buffer rule of run 040, with the same figures::

    Clock ECO round 3: 22 changes (cells), 60 nets routed again, latest leaves 1.316 to 1.457 ns
    ECO before: setup 0.692 ns, TNS 0.000 ns, hold 0.068 ns
    ECO: 0 input buffers put back beside their pins
    ECO after: setup 0.692 ns, TNS 0.000 ns, hold 0.104 ns

Quad 0's tables and aligner now stand west of the column, and the release loops read +1.370 ns
(quad 0) and +1.156 ns (quad 1), against +0.693 and +1.018 ns in run 025.

Results
-------

The whole sign-off runs with ``--record`` (figures in ``runs/signoff.csv``), each after the
views were built:

==============================  =====================  =====================  =====================
Figure                          Run 040 (revision A)   Run 041 (revision B)   Run 039 (derivative)
==============================  =====================  =====================  =====================
verdict                         SIGNOFF PASS, 30       SIGNOFF PASS, 31       SIGNOFF PASS, 30
setup, slow                     +0.448 ns              +0.102 ns              +0.764 ns
hold, fast                      +0.089 ns              +0.096 ns              +0.081 ns
port skew, slow                 0.098 ns               0.093 ns               0.092 ns
power, workload, typical        75.9 mW                76.3 mW                108.1 mW
static IR drop                  0.110%                 0.110%                 0.141%
wire                            3.354 m                3.551 m                4.378 m
cells moved                     not applicable         0.90%                  not applicable
coverage, lines and branches    98.9%, 97.9%           98.9%, 97.9%           98.9%, 97.9%
mutants, all and control        30 of 30, 19 of 20     29 of 30, 19 of 20     29 of 30, 19 of 20
==============================  =====================  =====================  =====================

The first record runs of runs 040 and 041 started before the views were built and failed on the
``rebuilt`` check alone (no ``pin_order.csv`` yet), with the same figures; they were made again.
The survivors are mutant 95 of every draw (the old 94, renumbered by the new logic), 23 on
revision B and 27 on the derivative, which ``make mutant-proof``, ``make revb-mutant-proof`` and
``make sdirx8-mutant-proof`` prove equal to the RTL. The first draw on the mended RTL also left
mutants 12 and 17 (the frame length's ``G - 1`` of a dual and a single's own ``F``) and control
mutant 107 (the payload ID age on a lane that ``pid_frames`` did not use), which better bench runs
now catch.

The project's own checks on runs 040, 041 and 039:

======================  =====================  =====================  =====================
Check                   Run 040 (revision A)   Run 041 (revision B)   Run 039 (derivative)
======================  =====================  =====================  =====================
floorplan (final)       pass                   not applicable         pass
scan shift              pass, 7,818 flops      pass, 7,824 flops      pass, 10,399 flops
four-state reset        pass                   pass                   pass
views                   8 of 8 comparisons     8 of 8 comparisons     8 of 8 comparisons
release loops (slow)    +0.752, +1.210 ns      +0.119, +1.096 ns      +1.370, +1.156 ns
clock, slow             1.852 to 2.086 ns,     1.869 to 2.121 ns,     1.282 to 1.460 ns,
                        skew 0.235 ns, missed  skew 0.251 ns, missed  skew 0.179 ns, missed
clock, fast             0.790 to 0.899 ns,     0.791 to 0.910 ns,     0.607 to 0.750 ns,
                        skew 0.109 ns          skew 0.119 ns          skew 0.143 ns
======================  =====================  =====================  =====================

Revisions A and B keep the base's tree scripts, whose misses grow with the design (1.912 ns and
197 ps on run 026); the derivative's trunk meets insertion and misses skew by 29 ps, as run 025
missed it by 22 ps. These stand in ``signoff/pending``.

The stricter antenna check found no marker on any of the three (``runs/full_decks.rst``). Not run
on these layouts: the kit's extra and density rules, and IR drop with the chip's feed points.
