Heron-SDIRX integration notes
=============================

Heron-SDIRX is a hardened block in IHP SG13G2. It takes six 3G-SDI lanes from the PHYs on its west
edge and sends the aligned, grouped words to the crosspoint on its east edge, and a register ring on
the south edge configures it. The chip places two instances. The block is not signed off yet,
because the project's clock check misses the plan's skew and insertion targets (see the README).

Views
-----

``make views`` builds the views of revision A from the final layout into ``build/handoff/a/``.
Revision B is built the same way into ``build/handoff/b/`` once its final database exists, with
``VIEWS_REV=b`` and the paths of its database, DEF, GDS and netlist (``VIEWS_ODB``, ``VIEWS_DEF``,
``VIEWS_GDS``, ``VIEWS_NETLIST``). ``tools/README.rst`` says which tool runs each step.

=====================================  ===============================================================
File                                   Content
=====================================  ===============================================================
``heron_sdirx.gds``                    final merged GDS, pin shapes on the drawing datatype too
``heron_sdirx.lef``                    abstract: outline, pins on their layers, obstructions
``heron_sdirx_slow.lib``, ``_fast``    timing views, functional mode, one corner each
``heron_sdirx_shift_slow.lib``,        timing views, scan shift mode, one corner each
``heron_sdirx_shift_fast.lib``
``heron_sdirx.v``                      final netlist
``heron_sdirx_power.v``                final netlist with VDD and VSS connections, fill cells left out
``heron_sdirx_slow.spef``, ``_fast``   extracted parasitics, capacitance scaled by 1.12 and 0.88
``heron_sdirx_func.sdc``, ``_shift``   constraints of each mode, as the layout resolves them
``reports/timing_*.rpt``               setup at slow, hold at slow and fast, for each mode
``reports/ir_drop.rpt``                power and static IR drop (typical corner), with its feed
``pin_order.csv``                      pin order by edge, the source of ``doc/pin_order.csv``
=====================================  ===============================================================

The parasitics are extracted as the sign-off command extracts them, with the kit's nominal rules
and each cut layer at the technology LEF's resistance (20 ohm a via, 22 ohm a contact). The same
settings serve every timer of the flow. The final database itself holds 2.0 ohm a via (Via1 to
Via4), a tenth of the LEF's value, because the platform's RC settings give the vias 2.0e-3 in the
timer's unit of resistance, which is the kilo-ohm of the Liberty files. Only in a session that has
read no Liberty would the same setting mean 0.002 ohm.

Each timing view holds one mode at one corner, because the timer writes a view from a single mode
and corner. A chip that times scan shift through the block loads the shift views in place of the
functional ones. The views are written with one corner loaded and from the constraints without
their driving cells, so the chip's own drivers are not counted twice. Their delay arcs (clock to
output) carry no on-chip variation, so the chip applies its 5% derate to them as to any cell.
Their setup and hold arcs already hold the block's 5% derate on its inside paths, because a delay
derate does not act on a check. A view's arcs count from the clock pin through the block's tree,
so the arcs of the reset inputs do not stand for the block's reset constraint, which ignores clock
latency (see "Resets").

``make check-views`` reads the abstract and each timing view in OpenROAD, times the block alone in
a small top, and compares each port's figures with flat timing of the final DEF on that corner's
parasitics. For an input these are its setup and its hold requirement, and for an output its
latest and its earliest clock-to-output, all taken at the port's worst path relative to the clock
at the block's pin. Each comparison runs twice, with the constraints as the views were written and
with the sign-off driving cell (``sg13g2_buf_4``) on the data inputs.

==========  ============  ==============================================  ======================
Mode        Corners       Figures of each port                            Tolerance
==========  ============  ==============================================  ======================
func        slow, fast    setup and hold requirement of each input,       10 ps, or 2% of the
                          latest and earliest clock-to-output of each     flat figure where
                          output                                          that is larger
shift       slow, fast    the same, under shift mode's constraints        the same
==========  ============  ==============================================  ======================

The resets are not compared, since their bound ignores clock latency. On the views of run 042's
layout and on those of revision B (run 051), every compared port agrees within its tolerance, in
both modes, at both corners and with either set of constraints. The largest difference is 7.9 ps
in both revisions, on the hold requirement of ``ring_rx_data[0]`` at the slow corner; the
largest in setup is 3.0 ps (3.1 ps in revision B, ``phy_data[117]``). Each data input's buffer
stands at its pin, so its driver sees a short wire that a lumped load describes well. In run 009
``phy_lock[0]`` ran 1.25 mm to its buffer and its view read 44 ps pessimistic, and in run 026
before the routed repair put their buffers back, ``scan_in[14]`` and ``scan_in[15]`` ran 0.96 mm
and read 37 ps optimistic.

The clock pins are the exception, and the comparison leaves them without a driver. ``clk_core``
reaches the tree's root buffer over a wire of about 630 ohm and 57 fF in all (slow corner), and
``clk_ring`` over one of about 530 ohm and 63 fF. A view can give that wire only as a lumped pin
capacitance, with its delay from an ideal edge inside every arc. With the sign-off driver on the
clock pins too, the views read the block's clock 9 to 15 ps later than flat timing does (setup of
the inputs up to 12.6 ps smaller and clock-to-output up to 15.2 ps larger at the slow corner, run
010's layout). A chip that drives a clock pin with a cell of that size should allow that much on
the views' input setup and output hold figures.

Outline
-------

========================  ==============================================================
Item                      Value
========================  ==============================================================
die                       1816.32 x 1519.56 um, long side west to east, origin at (0, 0)
core                      1796.16 x 1496.88 um, from (10.08, 11.34) to (1806.24, 1508.22)
signal layers             Metal1 to Metal5 inside the block
block supply layer        TopMetal1
left to the chip          TopMetal2
========================  ==============================================================

The sides below hold for placement in R0. A placement mirrored about the horizontal axis (MX) keeps
the west and east edges and moves the south pins to the north.

Pins
----

Every signal pin sits on the die edge. ``doc/pin_order.csv`` lists each pin with its edge, its order
along that edge (south to north on the west and east edges, west to east on the south edge), its
layer and its position in um. Its first line names the script that generated it from the final
layout, so a reader must skip that line. ``make views`` writes the same table from the current
layout, and the sign-off command compares the two.

======  ======  ============================================================  ============================
Edge    Layer   Pins                                                          Position (um)
======  ======  ============================================================  ============================
west    Metal3  lane i: ``phy_data`` bits 40i to 40i+39, ``phy_valid`` and    lane 0 at 231.0 to 352.0,
                ``phy_lock`` bit i, 42 pins facing SRAM row i                 lane 5 at 1181.5 to 1302.4
east    Metal3  output lane i: the ``xp_data``, ``xp_valid``, ``xp_sol`` and  the same spans as the west
                ``xp_tag`` bits of lane i, 47 pins                            lanes
east    Metal3  ``xp_hold``                                                   766.9
south   Metal2  ``scan_en``, ``scan_in[16:0]``, ``scan_out[16:0]``,           181.4 to 635.5
                ``test_mode``
south   Metal2  ``clk_core``, ``clk_ring``, ``rst_core_n``, ``rst_ring_n``    853.4 to 962.9
south   Metal2  ``ring_rx_data``, ``ring_rx_strobe``, ``ring_tx_data``,       1362.2 to 1634.9
                ``ring_tx_strobe``
======  ======  ============================================================  ============================

Supplies and keep-outs
----------------------

``VDD`` and ``VSS`` are the block's supply pins: 23 and 24 TopMetal1 straps, 2.2 um wide, running
south to north from y = 11.12 to 1508.44 um at a pitch of 75.6 um, the two nets alternating 37.8 um
apart (``VSS`` from x = 38.72 to 1777.52 um, ``VDD`` from 76.52 to 1739.72 um, centre lines). The
offset keeps the straps clear of the memory column's sides (``doc/plan.rst``, "Power grid").
The SRAMs' ``VDD!``, ``VDDARRAY!`` and ``VSS!`` are joined to them inside the block. The chip joins
the straps from a TopMetal2 grid over the block with vias alone.

The abstract blocks every layer from Metal1 to TopMetal1 over the whole die, apart from the pins,
so the chip routes over the block on TopMetal2 only. Signal wires reach the pins from outside the
die edge, on Metal3 at the west and east edges and on Metal2 at the south edge.

Clocks
------

``clk_core`` runs at 137.5 MHz (7.272 ns) and ``clk_ring`` at 25 MHz, asynchronous to it. In scan
shift mode both run at 25 MHz. The chip's tree must allow for the block's own insertion delay from
each clock pin to its registers:

===================  ================  ================  ==================================================
Clock, sinks         Slow (ns)         Fast (ns)         Source
===================  ================  ================  ==================================================
clk_core, registers  1.543             0.712             latest sink in the timing views, zero input slew
                                                         (views built from the layout of run 042)
clk_core, SRAMs      0.983             0.423             earliest sink in the same views; the SRAM branch
                                                         runs 0.436 ns ahead of the registers' mean at
                                                         slow and 0.233 ns at fast (``make clock-check``)
clk_core, registers  1.474 to 1.693,   0.657 to 0.753,   ``make clock-check`` with the sign-off driver,
                     mean 1.578        mean 0.711        run 042
clk_ring, registers  0.481 to 0.491    0.210 to 0.214    timing views, zero input slew (run 042)
===================  ================  ================  ==================================================

The port budgets below count from the mean clock arrival at the block's registers. A chip register
that faces the block meets them as signed off when its clock arrives with the block's mean
insertion delay, 1.578 ns at slow and 0.711 ns at fast, counted from the input of the sign-off
driver at ``clk_core`` (run 042; revision B's is 1.587 ns and 0.715 ns, run 051).

Port budgets, drivers and loads
-------------------------------

The block was signed off with these budgets, clock uncertainty of 0.22 ns for setup and 0.05 ns for
hold, and 5% on-chip variation on cells and nets.

==============================  ======  ============  ============  ==================  =========
Ports                           Mode    Input (ns)    Output (ns)   Driver              Load
==============================  ======  ============  ============  ==================  =========
``phy_*`` (west)                func    0.0 to 2.9                  ``sg13g2_buf_4``
``xp_hold`` (east)              func    0.0 to 3.6                  ``sg13g2_buf_4``
``xp_*`` outputs (east)         func                  0.0 to 3.6                        20 fF
``ring_rx_*`` (south)           func    0.0 to 18.0                 ``sg13g2_buf_4``
``ring_tx_*`` (south)           func                  0.0 to 18.0                       10 fF
``scan_in*`` (south)            shift   0.0 to 18.0                 ``sg13g2_buf_4``
``scan_out*`` (south)           shift                 0.0 to 18.0                       10 fF
``clk_*``, ``rst_*``            both                                ``sg13g2_buf_4``
==============================  ======  ============  ============  ==================  =========

Outside their own mode the ports keep a budget so that they stay timed: the scan ports take the east
budget (3.6 ns) in func mode, and the functional ports their func budgets in shift mode. In func
mode ``scan_en`` and ``test_mode`` must be low, and in shift mode both are high. The largest input
loads in the views are ``clk_core`` (0.079 pF), ``clk_ring`` (0.063 pF), ``rst_core_n`` (0.038 pF),
``rst_ring_n`` (0.034 pF) and ``test_mode`` (0.017 pF); every other data input loads its driver with
0.0078 pF or less (slow view, run 042).

Resets
------

``rst_core_n`` and ``rst_ring_n`` are asserted low asynchronously, and each is released through a
two-stage synchronizer in its own domain, so its clock must run for the release to take effect. The
core logic leaves reset on the second ``clk_core`` rising edge after ``rst_core_n`` rises, and the
ring side on the second ``clk_ring`` edge after ``rst_ring_n`` rises. The two may be released in
either order, and either domain may be reset alone (the interface page, section "Resets"). While
the core is in reset, and for about three core and three ring cycles after, the ring answers an
access to a core register as refused, so software waits until bit 0 of ``RING_STATUS`` reads 0. The
constraints bound each reset input to one core period (7.272 ns, clock latency ignored) with no hold
check, and the chip must bound its reset wiring the same way.

Revision B
----------

Both revisions have the same outline, pins and supply straps: the ECO adds and resizes cells on the
base's routed database and moves no pin, and the sign-off command holds revision B's pins, pin
order, outline and clock tree to the base's (``signoff/heron_sdirx_revb.toml``, section
``[frozen]``). Its views are built the same way (``make views VIEWS_REV=b`` with the paths of its
final files, as ``make signoff`` does) and its pin order table equals ``doc/pin_order.csv``.

Software selects the revision B behaviour with the register ``LOST_LANE_ENABLE`` (address 0x0A):
bits 2:0 for the pairs of lanes 0 and 1, 2 and 3, 4 and 5 as dual groups, and bit 3 for the quad.
In revision A these bits are stored and read back and change nothing. ``ID`` reads 0x0601 in both
revisions, so software learns the revision from the chip's own identification. With every bit 0
revision B behaves as revision A cycle for cycle. The behaviour with a bit set, what the
crosspoint sees on a lost lane and the counters that software reads are in the interface page,
section "Lost lanes (revision B)", and the specification, section "Revision B".

Power and IR drop
-----------------

The specification's limit is a static drop of 3% per rail at this level, and the chip's own drop
adds to the block's.

==========================  ====================  ========================================================
Figure                      Value                 Source and feed
==========================  ====================  ========================================================
power, bench workload       74.5 mW               run 042, sign-off command, typical corner; clock
                                                  14.8 mW, SRAMs 13.5 mW (revision B, run 051: 74.9 mW)
static IR drop              0.11% (1.31 mV)       run 042, sign-off command; fed over all TopMetal1
                                                  straps (23 for VDD, 24 for VSS, the block's supply pins)
power, default activity     99 mW                 views built from the layout of run 042, the router's
                                                  own analysis at the typical corner (revision B 117 mW)
static IR drop              0.45% VDD, 0.47% VSS  same, fed over the same straps, vias at the technology
                                                  LEF's resistance (revision B 0.58% and 0.72%)
==========================  ====================  ========================================================

Timing
------

Run 042's sign-off gave setup slack +0.725 ns at the slow corner and hold slack +0.099 ns. The
reports among the views (views built from the layout of run 042) read setup +0.733 ns, and hold
+0.179 ns at slow and +0.088 ns at fast, in func mode. Shift mode has setup +18.197 ns and the same
hold. The views scale the flow's own extraction, which takes the same rules and cut resistance as
the sign-off command's, and in func mode the two agree within 11 ps here.

Revision B's sign-off (run 051) gave setup slack +0.082 ns at the slow corner and hold slack
+0.100 ns at the fast one. Its views read setup +0.033 ns and hold +0.176 ns at slow and +0.087 ns
at fast in func mode, and setup +18.197 ns in shift mode. Its release loop has 0.124 ns to spare
into the SRAM read ports and 0.082 ns into quad 0's aligner state (``scripts/release_loop_report.tcl``
on revision B's final DEF).

Eight-lane derivative
---------------------

Heron-SDIRX-8 is a block of its own, with revision B's function at eight lanes (two quads, 16
inputs a chip with two instances). Its views are built by ``make sdirx8-views`` into
``build/handoff/8/`` and are named after its top, ``heron_sdirx8`` (``heron_sdirx8.lef``,
``heron_sdirx8.gds``, ``heron_sdirx8_slow.lib`` and so on), so that its LEF macro, GDS cell and
Liberty cell sit beside the six-lane block's in one library. The name comes from the top module of
its RTL, which the flow takes as the design's name; the six-lane files keep ``heron_sdirx``.
The views are checked against flat timing as the six-lane block's are (``make sdirx8-views-check``),
and every compared port agrees within tolerance in both modes at both corners, with and without the
sign-off driving cells (run 043).

The derivative's clock is a trunk built for its floorplan (``doc/plan.rst``, "Clock distribution";
``runs/017_clock_trunk.rst``). The pins are where the six-lane block has them, on the south edge
under the SRAM column, and a notch of the column's closed south end (x 962.1 to 1149.0 um, up to
y 41.3 um) holds the cells that the clock and reset pins drive, so that every input's first cell
lies within 100 um of its pin. ``clk_core`` drives two roots and the memory branch's first cell,
all ``sg13g2_buf_16`` beside the pin, and nothing else. The memory clock pins are clocked about
0.73 ns ahead of the mean register leaf.

=======================  ====================================================================
Item                     Value
=======================  ====================================================================
die                      2111.04 x 1765.26 um, long side west to east, origin at (0, 0)
core                     2090.88 x 1742.58 um, from (10.08, 11.34) to (2100.96, 1753.92)
pins                     771 signal pins: 336 west (lanes 0 to 7, each facing its SRAM row),
                         377 east (output lanes 0 to 7 and ``xp_hold``), 58 south, the same
                         layers as the six-lane block; ``doc/pin_order8.csv`` gives each one
supplies                 VDD and VSS on TopMetal1 straps, south to north at a 75.6 um pitch,
                         27 straps for VDD and 28 for VSS, which are its supply pins
left to the chip         TopMetal2
clk_core insertion       1.286 to 1.442 ns at slow (mean 1.370), 0.610 to 0.734 ns at fast
                         (mean 0.680), ``make sdirx8-clock-check`` with the sign-off driver,
                         run 043; 1.266 and 0.616 ns to the latest register in the views
                         (zero input slew)
memory clock pins        0.608 to 0.667 ns at slow, 0.733 ns ahead of the mean register leaf;
                         0.292 to 0.338 ns at fast, 0.365 ns ahead (run 043,
                         ``make sdirx8-clock-check``)
clk_ring insertion       0.666 to 0.686 ns at slow, 0.294 to 0.308 ns at fast (views, run 043),
                         from a root at the pin
power, bench workload    105.0 mW at the typical corner (run 043, sign-off command), against
                         94.3 mW with run 016's stock tree; the trunk, the gate copies and
                         the balancing cells add to the clock's share
static IR drop           0.13% (1.55 mV) on VDD and 0.11% on VSS, each at a clock root in the
                         notch (run 043, sign-off command, fed over all the TopMetal1 straps);
                         the chip's own drop adds to this share of the sheet's 3%
power, default activity  139 mW, with 0.73% drop on VDD and 0.68% on VSS (views' own analysis,
                         run 043)
=======================  ====================================================================

Its register map at eight lanes is in the interface page. ``ID`` reads 0x0801, and
``LOST_LANE_ENABLE`` has bits 3:0 for the four pairs and bits 5:4 for the two quads.

Fill and density
----------------

The block carries no fill. The kit's extra DRC rules and its density rules ran on release 1.2's
layouts and were not run on the current ones (runs 042, 051 and 043). They ran on revision A's
final layout (run 013) and on
revision B's (run 014), each with ``signoff run ... -D decks=full
--only drc`` (``runs/full_decks.rst``): the main and extra rules found nothing on either, and every
density rule that failed failed for want of fill, the same 12 rules on both. The table gives
revision A's figures; revision B's lie within 0.6 points of them. On the derivative's released layout
(run 019) the main deck and all six parts of the extra rules found nothing, and its density
markers fall on the same 12 rules and on ``M1Fil.h`` in 2 windows (``runs/full_decks.rst``; on run
016's layout two parts of the extra rules had not ended). The chip's fill, which the
kit's fill script lays inside the chip's seal ring over the whole die, is to bring these layers up;
whether it reaches the minimums over the block's SRAMs, which take no fill inside, was not checked.

==============================  ==================================  ====================================
Rule                            Measured on the block               Place
==============================  ==================================  ====================================
``AFil.g`` Activ, 35% to 55%    30.5%                               whole die
``M1.j`` Metal1, 35% to 60%     26.6%                               whole die
``M2.j`` to ``M5.j``            14.0%, 16.8%, 14.7% and 8.1%        whole die
``M2Fil.h`` to ``M5Fil.h``,     under 25% in 11, 9, 11 and 12 of    800 x 800 um windows over the die
25% in every window             the windows
``TM1.c`` TopMetal1, 25%        5.6%                                whole die
``TM2.c`` TopMetal2, 25%        0%, the layer is the chip's         whole die
==============================  ==================================  ====================================

Not run
-------

* the stricter antenna check on the chip's GDS, which alone sees the nets that cross the block's
  edge; inside the block it found no marker on the layouts of runs 042, 051 and 043, nor on those
  of releases 1.2 to 1.4 (``make antenna-strict``, ``runs/full_decks.rst``)
* the kit's extra and density rules on the current layouts
* IR drop with the chip's real feed points
