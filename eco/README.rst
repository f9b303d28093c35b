Revision B
==========

Revision B keeps a dual or quad group running when one of its lanes loses lock, and sends black
on the lost lane, under one enable bit per group in ``LOST_LANE_ENABLE`` (the specification,
section "Revision B"). It changes the release logic of the group aligners and adds a few
registers there. Both revisions ship, so the repository keeps building revision A: its RTL,
bench and layout scripts stay as they are, and revision B is an ECO on a copy of the base's
routed database.

The changes to the RTL and to the bench are patches in this folder, for ``patch -p1`` from the
repository's root. Every ``eco/*.patch`` is applied, in name order.

Every script and patch in this folder runs in the current build; none is kept for an earlier
layout alone.

How the ECO works
-----------------

The ECO starts from the base's final database (``6_final.odb`` of the base flow) and never
writes it. Synthesis of the patched RTL, with the balanced goal, gives the new logic, and the router's own netlist
ECO brings in only the gates behind the register inputs whose function changed. Registers pair by
name, so every register of the base keeps its cell and place. The clock tree is not rebuilt. A
new flop is connected to a spare sink of an existing leaf and joins an existing scan chain. The
base keeps a free site beside each of its cells (``flow/config.mk``), where the grafted and upsized
cells are legalized without moving their neighbours.

====================================  ==============================================================
Step                                  What it does
====================================  ==============================================================
``scan_chains.tcl``                   lists the base's scan chains in shift order
``revb_netlist.tcl``                  gives the revision B netlist the base's scan: each register
                                      of the base takes its scan master and its place in the base's
                                      chains, under the base's name where synthesis mapped it
                                      otherwise, and each new register becomes a scan flop
netlist ECO                           the gates behind every changed register input come in, and
                                      gates that no longer serve go (``tools/eco_netlist.tcl``)
clock leaves                          a new flop starts at the centre of the pins on its data input
                                      and output; an ungated new flop of a group aligner then joins
                                      the nearest leaf of that aligner with fewer than
                                      ``CTS_CLUSTER_SIZE`` sinks (any other new flop the nearest
                                      such leaf of its own clock gate or port)
scan chains                           a new flop goes into the chain of its nearest scan flop of the
                                      same clock, after it, or before it where that flop ends the
                                      chain, so no chain gets a new last flop
legalization                          new cells are placed with every base cell held; of the base
                                      cells that a repair moved, or made too large for their room,
                                      the 540 most critical may move and the others go back, at the
                                      largest size of their family that fits
rebuild on global routes              the changed nets are routed globally and the grafted logic is
                                      repaired on those routes to a margin of 1.0 ns, where the
                                      repair can rebuild its cones, then legalized as above
routing                               the wires of every net whose pins changed or moved are
                                      removed and routed again, globally then in detail
setup repair                          up to four rounds on extracted wires (through
                                      ``flow/parasitics.tcl``, as every stage), each routed again,
                                      in which cells change size and buffers come in, but no cell
                                      moves for it and the clock buffers are locked
last repair of limits                 slew and load once more with every base cell held, so that
                                      a long net gets a buffer rather than a larger driver that
                                      legalization would shrink again
fill                                  fill cells go back into every gap
====================================  ==============================================================

The fill is taken out at the start and put back at the end, which the sign-off command's frozen
check does not count. The moved cells are the base cells that legalization leaves away from their
place, at most 540 of the base's 56,043 cells (0.96%), against the goal of 1%; run 051 moved 539.
``revb_eco.rpt`` in the ECO's reports lists them with the counts, and gives the leaf and the chain
that each new flop joined.

Make targets
------------

===========================  ====================================================================
Target                       Result
===========================  ====================================================================
``make revb-src``            ``rtl/``, ``tb/``, ``tests/`` and ``design.json`` copied to
                             ``build/revb/src`` and patched, stopping at a patch that does not
                             apply
``make revb-synth``          ``build/revb/synth/synth.v``, with the base's synthesis settings and
                             the balanced goal (the grafted cones of the speed build stayed 0.40 ns
                             late on run 026's base and 0.36 ns late on run 042's, and left hold
                             at 0.038 ns on run 028's)
``make revb-eco``            the ECO's database, ``6_1_fill.odb`` of the flow variant ``revb``
                             under ``build/revb/flow``
``make revb-final``          final DEF, netlist and GDS in ``build/revb/final``, made as
                             ``make final`` makes the base's
``make revb-report``         cells added, removed, resized and moved against the base's final
                             DEF, and the new flops with their leaves and chains
``make revb-scan-check``     shift through every chain of the revision B netlist
``make revb-xcheck``         four-state reset check of the revision B netlist, with the patched
                             bench
``make revb-feature-cases``  the lost-lane runs on one-line mutants of revision B's release
                             logic, each of which at least one run must fail
===========================  ====================================================================

The targets read the base from the base flow's results, which ``make final`` builds where they
are missing. They must run again after the base is rebuilt. ``signoff/heron_sdirx_revb.toml`` judges revision B with
the base's limits, its design description ``build/revb/design.json`` (which ``make revb-src``
writes) and a ``[frozen]`` table against the base's final DEF. Its goals hold the moved cells
to 1% of the placed cells and record the cells added. The ``frozen.except`` list names the new
flops as the frozen check prints them, so it must follow the RTL patch.
