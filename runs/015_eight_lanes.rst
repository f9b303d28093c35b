Run 015: the eight-lane derivative, first layout
================================================

Run 015 is Heron-SDIRX-8, revision B's RTL at ``LANES`` 8 under the top ``heron_sdirx8``, laid out
from its own synthesis by the base's flow: every stage reads its wires through
``flow/parasitics.tcl``, and the floorplan, grid, scan, clock and repair scripts are the base's.
Only ``derivative/config.mk`` differs, with the design's name and its outline. The floorplan's
reasons are in the specification, section "Eight-lane derivative".

Outline
-------

The first synthesis gave 62,620 cells, 10,089 of them registers. The floorplan's sizing script
counted 1,127,944 um2 of cells after scan replacement and 770,133 um2 of SRAMs, and at 52% and 1.2
to 1 gave a core of 2,090.88 x 1,742.58 um (52.1%), a die of 2,111.04 x 1,765.26 um. That outline is
now fixed in ``derivative/config.mk`` and held by a goal on die area in
``signoff/heron_sdirx8.toml``::

    Core sizing: core 2090.88 x 1742.58 um (3.644 mm2), utilization 0.521
    Macro column: 8 lanes, channel 80.0 um, column 1445.8 um in a core 1742.6 um high

Layout
------

The whole flow, synthesis to GDS, takes about five minutes at six threads. Placement met the clock
with ideal clocks (+0.027 ns), global routing ended with no gcell edge over capacity, detailed
routing with no marker, and the routed repair found nothing to do (+0.719 ns on the flow's
extraction). The project's floorplan check passes: facing pairs on the gcell grid, keep-outs,
pins facing their rows, 17 chains of 623 or 624 flops and 117 in ``clk_ring``, signal layers
Metal2 to Metal5. Two chains end on a flop that is also an output register of the crossbar, whose
``Q`` reaches ``scan_out`` and its own ``xp_data`` port through the same buffer; the check now
accepts a chain whose ports include its ``scan_out``.

Release loops
-------------

``make sdirx8-release-loop`` times each quad's loop at the slow corner on the flow's extraction of
the final DEF. Each quad's loop spans its own four memories.

====  ===============  ==================================  ============================================  ========
Quad  Paths to         Start                               End                                           Slack
====  ===============  ==================================  ============================================  ========
0     SRAM read ports  ``u_quad[0].u_aligner.absent[1]``   lane 1's ``B_MEN``                            1.540 ns
0     aligner state    lane 2's table ``pair_address[1]``  ``u_quad[0].u_aligner.fill_ge_threshold[2]``  0.812 ns
1     SRAM read ports  ``u_quad[1].u_aligner.absent[0]``   lane 4's ``B_MEN``                            1.476 ns
1     aligner state    lane 7's table ``pair_address[1]``  ``u_quad[1].u_aligner.fill_ge1[3]``           1.093 ns
====  ===============  ==================================  ============================================  ========

The worst, quad 0's path into its own state, has two long nets: a ``buf_1`` (``fanout5149``) driving
0.079 pF to six loads and an ``o21ai_1`` driving 0.111 pF to six, whose edge takes 1.67 ns and
1.32 ns of the path. Both lie between lane 2's table and the aligner east of the column.

Clock tree
----------

The tree builder built ``clk_core`` 11 stages deep with 1,734 buffers, and estimated 1.916 to
2.022 ns of insertion and 106 ps of skew. The project's clock check reads the routed tree at
1.715 to 1.917 ns and 0.202 ns at the slow corner, against the plan's 1.5 ns and 150 ps. Three
attempts followed, each from the same placement, at the causes that run 010 and this tree showed:

=====  ==============================================================  ===========================  ==========================
Try    Change                                                          Builder's estimate           Routed, own check (slow)
=====  ==============================================================  ===========================  ==========================
015    as the base (skew bound 0.1 ns, slew aim 0.08 ns at the         1.916 to 2.022 ns, 106 ps,   1.715 to 1.917 ns, 0.202 ns
       registers)                                                      11 stages
A      slew aim 0.12 ns, so that each stage drives further and the     2.030 to 2.138 ns, 108 ps,   not routed
       tree gets shallower                                             9 to 10 stages
B      non-default rule (double width and spacing) on every level      1.916 to 2.022 ns, 106 ps    8 gcell edges over at
       but the leaves, for less resistance on the trunk                                             global route
D      skew bound 0.06 ns, since the routed skew has been about        2.102 to 2.167 ns, 65 ps,    1.887 to 2.042 ns, 0.156 ns
       twice the builder's estimate                                    12 to 13 stages
=====  ==============================================================  ===========================  ==========================

The shallower tree of try A is slower, because its weaker edges cost more than the stage saved.
The wider trunk of try B changes nothing that the builder sees and crowds global routing. Try D
comes within 6 ps of the skew target and pays 0.13 ns of insertion and 0.11 ns of setup margin
for it. None meets both targets, so the derivative keeps run 015's tree and its clock check stands
in ``signoff/pending`` beside the base's.

Results
-------

Sign-off command, whole run of ``signoff/heron_sdirx8.toml`` with ``--record``: SIGNOFF PASS, 30
checks passed::

    figures: bench_lane_fill_pct=55 bench_latency_cycles=13 bench_cycles=16000 synth_cells=62612
             die_area_um2=3.7265e+06 ... power_mw=94.356 period_ns=7.272 setup_slack_ns=0.81166
             hold_slack_ns=0.056232 ... die_aspect=1.1959
    SIGNOFF PASS heron_sdirx8: 30 passed; not applicable: frozen, levels, faults, record

=============================  ==============================================
Item                           Run 015
=============================  ==============================================
cells                          62,612 from synthesis, 74,901 placed
global route, after repair     0 edges over
detailed route                 0 markers
setup, slow corner             +0.812 ns (shift mode +17.730 ns)
hold                           +0.056 ns (fast)
release loops, slow corner     +0.812 ns quad 0, +1.093 ns quad 1 (own report)
clock, sign-off                port skew 0.094 ns, slew 52 ps
clock, own check (slow)        1.715 to 1.917 ns, 0.202 ns (missed, pending)
power (workload, typical)      94.4 mW, of which clock 19.8 mW and SRAMs 15.9 mW
static IR drop                 0.09% (1.05 mV), 27 VDD and 28 VSS straps
DRC (main deck) / LVS          pass / pass
wire length                    4.05 m, 581,892 vias
bench                          fill 55.0%, latency 13 cycles, 12 runs
coverage                       98.9% lines, 97.8% branches
mutants                        29 of 30, 19 of 20 (survivors 25 and 93, proved)
=============================  ==============================================

``make sdirx8-slack-agreement`` compares the flow's slack with sign-off's on the ten worst setup
and hold endpoints of each corner and the loop's read port. Setup agrees within 9 ps on seven of
the ten; the router reads quad 0's two worst loop paths 93 and 84 ps worse than sign-off, at the
``o21ai_1`` whose edge takes 1.67 ns, quad 1's ``at_end[2]`` 48 ps worse, and the loop's read port
31 ps worse. Hold agrees within 12 ps
but at ``xp_tag[21]``, an output port, where the router reads 60 ps less than sign-off. Every
difference above 12 ps lies on the safe side.

The own checks on the final netlist and layout: the floorplan check passes, the scan shift runs
through all 17 chains (10,089 flops) and the four-state reset check passes (``ID`` 0x0801). The
hand-off views (``make sdirx8-views``) read setup +0.719 ns and hold +0.059 ns at the fast corner.

``make check-views`` on the derivative's views fails. With the constraints as the views were
written every port agrees within tolerance, in both modes and at both corners, but with the sign-off
driving cell on the data inputs two scan inputs read off flat timing::

    scan_in         setup       17  scan_in[13]         -0.441    -0.463      22.1  fail
    FAIL scan_in[13]: view hold 0.430 ns, flat hold 0.443 ns

``scan_in[13]`` and ``scan_in[14]`` enter at the south edge near x = 430 um and reach their first
cell over about 0.7 mm of wire: the clock tree stage had put their buffers beside their pins, and a
later repair replaced them by ``rebuffer`` cells near the chains' first flops, west of the column.
The driver then sees the whole wire, which the view gives only as a lumped load. A try that held
every input buffer at its pin through the later repairs moved enough cells to leave one gcell
edge at the west mouth of lanes 2 and 3's channel over capacity by one track, which the flow does
not accept, so it was taken back. The miss stands in ``signoff/pending``.
