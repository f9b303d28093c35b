Runs 042 to 051: the three layouts again, with two more function faults mended
===============================================================================

Two more faults of the base RTL were mended (design review rows F8 and F9). Each lane's flywheel
now takes its group's frame length only at its own CRC beats (11 registers a lane), and the packer
no longer guesses a TRS's kind from the line counts (36 registers a lane go, one comes). All three
configurations were laid out again from the mended RTL. Revision A and Heron-SDIRX-8 closed at
the first layout with the committed scripts, and revision B's ECO needed a larger margin in its
rebuild and a mended choice of clock leaf for its new flops. The release loops keep their one
cycle, and no target changed.

Revision A (run 042)
--------------------

Synthesis gave 46,407 cells and 7,668 registers (150 fewer than run 040), 1.313 mm2 with the
SRAMs, and 53.0% utilization at the floorplan. Global routing ended with 2 gcell edges over the
adjusted capacity, all with free tracks, and detailed routing with no marker. The routed repair
read::

    ECO before: setup 0.735 ns, TNS 0.000 ns, hold 0.042 ns
    ECO after: setup 0.733 ns, TNS 0.000 ns, hold 0.100 ns

The worst paths on the flow's extraction are the SRAM reads into the capture flops (+0.733 ns),
then quad 0's read pointer into lane 2's visible pointer (+0.794 ns).

Revision B (runs 044 to 051)
----------------------------

Run 044, the ECO on run 042 with the committed script, stalled in its routed rounds::

    ECO netlist: setup -2.058 ns, TNS -29.307 ns, hold 0.100 ns
    ECO repair_1: setup -0.271 ns, TNS -13.638 ns, hold 0.100 ns
    ECO repair_4: setup -0.241 ns, TNS -11.582 ns, hold 0.100 ns

The sign-off command read setup -0.206 ns at 109 endpoints (``signoff run --only slack``), every
one on quad 0's release loop: from the line start tables' heads of lanes 0 and 3 through the
release decision to the tables' clock gates, the aligner's marker compare and the ring counters.
The launching leaf of lane 0's table is 0.25 ns later than the ring counters' leaf, and the worst
path ends in an ``and2_2`` that drives 0.061 pF to the marker compare's flop in 0.418 ns. The
rebuild on global routes had changed 1,319 base cells, of which legalization put back 779 to keep
the move budget. Five trials on run 042, one change each, by the ECO's own timer after its last
round, which read within 0.04 ns of the sign-off command on run 044:

=====  ===============================================================  =======================
Run    Change                                                           Setup, TNS
=====  ===============================================================  =======================
045    revision B synthesized with the speed goal                       -0.360 ns, -14.182 ns
046    routed rounds without ``-skip_last_gasp``                        -0.241 ns, -11.582 ns
047    rebuild on global routes aiming at 0.8 ns in place of 0.5        -0.192 ns, -0.539 ns
048    as 047, and the new cells free to move in the routed rounds      -0.130 ns, -2.617 ns
049    rebuild on global routes aiming at 1.0 ns                        +0.071 ns, 0
=====  ===============================================================  =======================

Run 049's change is in ``eco/revb_eco.tcl``. A larger margin makes the rebuild restructure more of
the grafted cones while it can still place them, and the routed rounds then keep what it left:
run 049 put back 1,208 cells in the rebuild and still ended well inside the budget. Run 050 is the
ECO made by ``make revb-final`` with that script, with the same figures as run 049::

    ECO netlist: setup -1.468 ns, TNS -43.058 ns, hold 0.098 ns
    ECO repair_1: setup 0.049 ns, TNS 0.000 ns, hold 0.099 ns
    ECO repair_4: setup 0.071 ns, TNS 0.000 ns, hold 0.097 ns
    ECO limits: setup 0.071 ns, TNS 0.000 ns, hold 0.097 ns

It moved 533 of the base's 56,043 cells (0.951%), added 3,112, removed 1,145 and resized 1,862.

Run 050's clock check read a skew of 0.546 ns, against 0.219 ns on its base. The earliest register
was the ECO's new flop ``u_quad[1].u_aligner.absent[1]`` at 1.160 ns: the netlist ECO had tied it to
``clknet_leaf_20_clk_core``, a net that drives clock buffers and lane 4's table gates, and the leaf
search then counted that net as a leaf because a flop, the new one, sat on it. The search now counts
only the nets of the base's flops (``eco/revb_eco.tcl``), and ``absent[1]`` joins
``clknet_leaf_589_clk_core`` beside ``absent[0]``. Run 051 is the ECO with both changes::

    ECO repair_1: setup 0.019 ns, TNS 0.000 ns, hold 0.100 ns
    ECO repair_4: setup 0.033 ns, TNS 0.000 ns, hold 0.101 ns
    ECO limits: setup 0.033 ns, TNS 0.000 ns, hold 0.101 ns

It moved 539 of the base's 56,043 cells (0.962%), added 3,114, removed 1,103 and resized 1,787, and
its clock check reads insertion 1.479 to 1.714 ns and skew 0.235 ns at the slow corner.

Heron-SDIRX-8 (run 043)
-----------------------

Synthesis gave 63,655 cells and 10,199 registers. Global routing ended with one gcell edge over
the adjusted capacity and detailed routing with no marker. The clock trunk's balancing ECO and
the routed repair read::

    Clock ECO before: 462 groups, latest leaves 1.130 to 1.431 ns
    Clock ECO round 3: 5 changes (cells), 10 nets routed again, latest leaves 1.303 to 1.458 ns
    ECO before: setup 0.992 ns, TNS 0.000 ns, hold 0.059 ns
    ECO after: setup 0.992 ns, TNS 0.000 ns, hold 0.107 ns

Results
-------

The whole sign-off runs with ``--record`` (figures in ``runs/signoff.csv``), each after the
views were built:

==============================  =====================  =====================  =====================
Figure                          Run 042 (revision A)   Run 051 (revision B)   Run 043 (derivative)
==============================  =====================  =====================  =====================
verdict                         SIGNOFF PASS, 30       SIGNOFF PASS, 31       SIGNOFF PASS, 30
setup, slow                     +0.725 ns              +0.082 ns              +1.040 ns
hold, fast                      +0.099 ns              +0.100 ns              +0.097 ns
port skew, slow                 0.083 ns               0.083 ns               0.073 ns
power, workload, typical        74.5 mW                74.9 mW                105.0 mW
static IR drop                  0.109%                 0.100%                 0.130%
wire                            3.322 m                3.546 m                4.298 m
cells moved                     not applicable         0.93%                  not applicable
coverage, lines and branches    98.9%, 97.8%           98.9%, 97.9%           98.9%, 97.9%
mutants, all and control        28 of 30, 19 of 20     27 of 30, 19 of 20     28 of 30, 18 of 20
==============================  =====================  =====================  =====================

The derivative's record run started before ``frame_shorten`` and ``line_fall`` were in its bench,
so its bench, gate simulation, coverage and mutants were run again with ``--only`` on the new bench,
with the same bench figures. The first draw left the control mutants 93 and 106 (lane 1's and lane
7's flywheel taking the group's frame length in every cycle) and 97 (17 of 20), and the run on the
new bench caught 93 (18 of 20). ``frame_shorten`` then ran every pair as a dual, and a copy of the
RTL with that mutant on lane 1, 3, 5 or 7 alone fails it; the sign-off draw has not been run on
that bench yet. The survivors 97 (the old 95) and the head
marker compares 21 (revision B) and 25 (derivative) are those that the mutant proofs cover.
``frame_known`` stuck at 0 in lane 3's line start table (31 and 32 on revisions A and B) fails the
new case ``forced_order_at_frame_end`` in a hand-made copy. Release 1.5's release run, on the final
bench, caught both (revision A 29 of 30 and 19 of 20, revision B 28 of 30 and 19 of 20, the
derivative 28 of 30 and 19 of 20). ``queue_resolve[0]`` stuck at 0 in lane
2's packer (every draw) survives: under the PHY rule a TRS1 beat never finds a word queued in the
packer, and a copy of the RTL that counts such beats found none in the eight runs of revision A.

Run 050's record run read setup +0.114 ns and hold +0.096 ns with 0.92% of cells moved, before its
clock check showed the new flop's leaf; run 051 replaces it. The own checks on the final layouts,
before the release run: ``make clock-check`` reads insertion 1.474 to 1.693 ns and skew 0.219 ns on
run 042, 1.479 to 1.714 ns and 0.235 ns on run 051, and 1.286 to 1.442 ns and 0.157 ns on run 043,
all at the slow corner. The memories lead the mean register leaf by 0.436, 0.435 and 0.733 ns. The
release loop report reads +0.942 ns into quad 0's aligner state and +1.626 ns into quad 1's on run
042, and +0.082 ns into quad 0's aligner state and +0.124 ns into its SRAM read ports on run 051; it
was not run on run 043, whose setup slack bounds its loops.
