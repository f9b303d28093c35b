Run 016: the eight-lane derivative with its inputs' buffers at their pins
=========================================================================

Run 016 is Heron-SDIRX-8 laid out again from run 015's synthesis and placement, which rebuild
unchanged, with two changes after the placement. Both are switched on in ``derivative/config.mk``
only; the base's layout (run 013) rebuilds unchanged with the same scripts, and so does revision
B's ECO on it.

Cause
-----

Run 015's views check (``make check-views`` with the derivative's paths) failed on two scan inputs
with the sign-off driving cell on the data inputs::

    scan_in         setup       17  scan_in[13]         -0.441    -0.463      22.1  fail
    FAIL scan_in[13]: view hold 0.430 ns, flat hold 0.443 ns

The tree stage's first script (``flow/route/cts_pre.tcl``) puts every input's buffer beside its pin.
The repair after the tree then took the buffers of ``scan_in[12]`` to ``scan_in[15]`` out and put
``rebuffer`` cells beside the chains' first flops instead, west of the memory column. The first
cell of each of these inputs stood 557 to 693 um from its pin (run 015's tree database)::

    scan_in[12]      sinks 1  rebuffer10956          sg13g2_buf_2   557.2 um
    scan_in[13]      sinks 1  rebuffer10957          sg13g2_buf_2   692.9 um
    scan_in[14]      sinks 1  rebuffer10958          sg13g2_buf_2   677.3 um
    scan_in[15]      sinks 1  rebuffer10959          sg13g2_buf_2   668.0 um

The driver outside then sees the whole wire, which a timing view gives only as a lumped load.
Run 015 had tried holding every input buffer through the later repairs, which moved enough other
cells to leave one gcell edge over capacity.

Changes
-------

1. After the repair that follows the tree, ``flow/route/cts_post.tcl`` gives each input whose only
   cell stands more than ``INPUT_BUFFER_REPAIR_REACH`` (100 um) from its pin a new ``buf_2`` beside
   the pin, and holds only that buffer (``INPUT_BUFFER_AFTER_REPAIR``). Where the legalizer cannot
   keep the buffer within reach, because the rows near the pin are blocked, the buffer is taken out
   again. In this run that happened to ``rst_core_n`` and ``rst_ring_n``, whose nearest free rows
   lie about 310 um from their pins. Neither is compared by the views check, since both are timed
   by ``set_max_delay`` alone. The step put back four buffers::

       Input buffers: scan_in[13] had its first cell rebuffer10957 692.9 um from the pin
       Input buffers: rst_core_n legalized 313.0 um from the pin, taken out
       Input buffers: 4 put back beside their pins after repair

2. The first layout with this step routed with no overflow and no marker, but its worst setup
   path, quad 0's loop into ``fill_ge1[2]``, read +0.674 ns at global route and +0.079 ns on the
   routed wires, where run 015 had +0.812 ns at sign-off. That path has three small gates
   (``a21oi_1``, ``nand2_1``, ``nor4_1``) that drive 0.08 to 0.10 pF across the memory column, the
   last one with a 2.16 ns edge. The routed setup repair works only below its margin, 0.05 ns in the
   base, so it left the path alone. The derivative's margin is now 0.4 ns
   (``ECO_SETUP_MARGIN``). The repair upsized one gate and routed five nets again::

       ECO before: setup 0.079 ns, TNS 0.000 ns, hold 0.062 ns
       ECO: 5 nets routed again
       ECO after: setup 0.765 ns, TNS 0.000 ns, hold 0.062 ns

   The configuration file is now among the inputs of the stages from the tree on, so a setting
   there reruns them.

Views
-----

``make sdirx8-views-check`` (new; ``make signoff`` now runs the views check of every
configuration) passes all eight comparisons: func and shift, slow and fast, with the constraints
as the views were written and with the sign-off driving cells. The scan inputs' largest difference
is now 1.0 ps, where run 015's was 22.1 ps::

    scan_in         setup       17  scan_in[1]          -0.712    -0.713       1.0  pass
    scan_in         hold        17  scan_in[1]           1.093     1.094      -0.7  pass
    PASS slow, mode func: abstract equal to the layout's outline and pins, timing view within
    tolerance at every compared port, latest and earliest

Results
-------

Sign-off command, whole run of ``signoff/heron_sdirx8.toml`` with ``--record``, 50 minutes at six
threads::

    figures: bench_lane_fill_pct=55 bench_latency_cycles=13 bench_cycles=16000 synth_cells=62612
             die_area_um2=3.7265e+06 ... power_mw=94.33 period_ns=7.272 setup_slack_ns=0.8506
             hold_slack_ns=0.061031 ... die_aspect=1.1959
    SIGNOFF PASS heron_sdirx8: 30 passed; not applicable: frozen, levels, faults, record

=============================  ==========================================  ==========================
Item                           Run 016                                     Run 015
=============================  ==========================================  ==========================
cells                          62,612 from synthesis, 74,964 placed        62,612, 74,901 placed
global route, after repair     0 edges over                                0 edges over
detailed route                 0 markers                                   0 markers
setup, slow corner             +0.851 ns (shift mode +17.644 ns)           +0.812 ns (+17.730 ns)
hold                           +0.061 ns (fast)                            +0.056 ns (fast)
release loops, slow corner     +0.851 ns quad 0, +1.115 ns quad 1 (own)    +0.812 ns, +1.093 ns
clock, sign-off                port skew 0.094 ns, slew 52 ps              0.094 ns, 52 ps
clock, own check (slow)        1.719 to 1.936 ns, 0.216 ns (missed,        1.715 to 1.917 ns,
                               pending)                                    0.202 ns
power (workload, typical)      94.3 mW, of which clock 19.8 mW and SRAMs   94.4 mW
                               15.9 mW
static IR drop                 0.09% (1.05 mV)                             0.09% (1.05 mV)
DRC (main deck) / LVS          pass / pass                                 pass / pass
wire length                    4.05 m, 581,624 vias                        4.05 m, 581,892 vias
bench                          fill 55.0%, latency 13 cycles, 12 runs      the same
coverage                       98.9% lines, 97.8% branches                 the same
mutants                        29 of 30, 19 of 20                          the same
views check                    pass, 8 of 8                                fails on scan_in[13], [14]
=============================  ==========================================  ==========================

The own checks on run 016: the floorplan check passes, the scan shift runs through all 17 chains
(10,089 flops), the four-state reset check passes, and the clock check misses as before
(``signoff/pending``).

``make sdirx8-slack-agreement`` on run 016: setup agrees with sign-off within 12 ps on five of the
ten worst endpoints. The router reads quad 0's aligner endpoints 76 to 88 ps worse than sign-off
does, ``at_end[2]`` of quad 1 and one read word 33 ps worse, and the loop's read port 52 ps worse.
Hold agrees within 8 ps at both corners, except at ``xp_tag[21]``, an output port, where the router
reads 60 ps (fast) and 130 ps (slow) less than sign-off. Every difference above 12 ps lies on the
safe side.
