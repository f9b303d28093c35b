Run 007: placement zones, and setup repair on extracted wires
=============================================================

The first run on the netlist with the split clock gates of the line start tables and the packers
(41,582 cells, core 1791.8 x 1493.1 um). Before routing it, we tried to clear the pin channel
overflow of runs 004 to 006 by holding the line start tables and the group aligners east of the
column, as the floorplan of the plan places them. None of the trials beat the plain placement, so
this run keeps it. The run adds a setup repair on extracted parasitics after detailed routing, as
a stage of its own (``make eco``, database ``5_4_eco.odb``), which the final stage takes in place
of the density fill.

Pin channel crowding
--------------------

On the plain placement, the congestion report lists only horizontal gcells in the lowest pin
channel, at its west mouth (x 547 to 590 um) and near its east end (x 1188 um)::

    [INFO GRT-9011] Tightest area (561.6, 360.0) (590.4, 388.8) um: 111% of what detailed routing can fill; 0.2% of the die is above 100%.
    Global route: 12 congested gcells after repair

The cells in that channel show the cause. Besides the memories' tie cells and interface drivers,
the placer puts there 149 of the 180 registers of lane 2's line start table, 13 of lane 3's and 13
of the quad aligner's, with their logic and buffers. Both units join the write
side, west of the column, to the read side east of it, and the pin channels are the only cell rows
inside the column, so they are where such a unit has the shortest wires.

Each trial below placed the registers of these units in inclusive regions (the logic between them
follows by connectivity), with the region sized from their cell area at a given density. Overflow
counts the gcells over capacity after the global route's repairs.

===================================================================  =========  ==========================================
Placement                                                            Overflow   Where
===================================================================  =========  ==========================================
plain (this run)                                                     12         channel 0, horizontal
tables at their rows and aligners at mid-height, 50%                 215        vertical, x 1200 to 1400, y 300 to 700
the same, pin channels capped at 40% density                         643        the channels emptied, pins reached from afar
tables 30%, aligners between the tables and the east edge            140        vertical, x 1200 to 1400, y 300 to 700
aligners alone, 30%, two memories high                               52         vertical at the column's east edge
tables alone, across the whole east zone at their rows               232        horizontal, channel 0 east end
===================================================================  =========  ==========================================

Fencing one unit alone moves the other into the channels (with the aligners held east, lane 2's
table put 162 of its 180 registers into channel 0 and lane 3's 172 into channel 1; with the tables
held east, the aligners went in). Fencing both clears the channels but moves the crowding onto the
vertical tracks beside the column's east edge, where the head entries of four tables, the read
addresses of four memories and the read data of the capture flops all meet. A partial placement
blockage over the channels was no help either: at 40% the placer kept out even the tie cells and
the drivers of the memory pins, so it acts as a full blockage. The regions script was dropped.

Clearing the last 12 gcells needs a floorplan change rather than a placement setting, for example
more room east of the column for the tables and aligners (the ring slave's 1,747 registers sit
there now, not in the south-east corner of the plan), or a wider lowest channel.

Setup repair after routing
--------------------------

The new stage reads the routed database with both corners, extracts it, and times it through a
parasitics file as sign-off does. It then repairs setup with a margin of 0.05 ns
(``ECO_SETUP_MARGIN``) inside an incremental global route, legalizes, destroys the wires of every
net on a new, moved or resized cell, and routes them again before the filler cells go back. On this
netlist it had nothing to do::

    ECO before: setup 0.884 ns, TNS 0.000 ns, hold 0.024 ns
    ECO: 0 nets routed again

The path of runs 005 and 006 (lane 2's write pointer into the quad's line end flag) no longer
limits. The worst setup path at sign-off now runs inside the line start tables.

Results
-------

=============================  ==================================  ==================================
Item                           Run 006                             Run 007
=============================  ==================================  ==================================
global route                   16 gcells over                      12 gcells over
detailed route                 0 markers                           0 markers
memory advance                 0.70 ns                             0.58 ns, 2 delay cells
aligner spare sinks            not recorded                        8 and 12, one leaf split at each
flow's final report            WNS +0.284, hold +0.042 ns          WNS +0.884, hold +0.024 ns
sign-off setup, slow           -0.063 ns, one endpoint             +0.608 ns
sign-off hold                  +0.033 ns                           +0.032 ns (fast corner)
sign-off ``electrical``        pass                                pass, 19 of 19
sign-off ``clocks``            pass, skew 0.171 ns, latency 1.57   pass, skew 0.235 ns, latency 1.82
clock report, slow             1.45 to 1.62 ns, skew 0.168 ns      1.668 to 1.891 ns, skew 0.222 ns
clock report, fast             0.65 to 0.75 ns, skew 0.095 ns      0.758 to 0.868 ns, skew 0.110 ns
=============================  ==================================  ==================================

Sign-off ``slack``, ``electrical`` and ``clocks`` pass::

    pass setup/func/slow_1p08V_125C: 0.60837 ns (at least 0), u_lane[3].u_skew.u_table.g_entry_pair[0].pair_marker[7]$_DFF_PP0_/Q
         to u_lane[2].u_skew.u_table.g_entry_pair[0].u_table_gate.u_cell/GATE
    pass hold/func/fast_1p32V_m40C: 0.031507 ns (at least 0), u_lane[3].u_skew.u_packer.word[11]$_DFF_PP0_/Q
         to u_lane[3].u_skew.u_sram.u_macro/A_DIN[11]

What stays open
---------------

The project's clock check fails both plan targets at the slow corner, and by more than in run 006,
although each table gate now drives 44 flops::

    Clock clk_core slow: 7259 leaves, insertion 1.668 to 1.891 ns (mean 1.759, latest late 1.985), skew 0.222 ns
    Clock clk_core slow: latest u_lane[2].u_skew.u_table.g_entry_pair[0].pair_address[5]$_DFF_PP0_/CLK,
          earliest u_lane[4].u_frontend.u_flywheel.crc_error$_DFF_PP0_/CLK

The tree builder's own estimate is already 1.63 to 1.75 ns, and it reports that the clock reaches
the gates about 0.9 ns before the last register, so the gated leaves still end the deepest. A trial
with a 16x root buffer and 16x buffers alone gave 1.67 to 1.77 ns, no better. The table entries
sit far from their gates in this placement (lane 2's table lies along channel 0, and the quad's
aligner south of its mid-height), so the next step is to place each gate's 44 flops together, or to let the gated
branches start at the root and take a shorter route, and then to judge the tree at the clock stage.

Not checked in this run: the other sign-off groups, equivalence of the new netlist, and the scan
and reset checks.
