Run 011: revision B as a functional ECO on run 010's routed database
=====================================================================

Revision B's RTL patch (``eco/revb_rtl.patch``) adds an ``absent`` flag for each lane in the group
aligners and changes the release decision of the dual and quad groups, as the specification's
section "Revision B" gives it. The ECO (``eco/revb_eco.tcl``) takes a copy of run 010's final
database and never writes the base.

Synthesis
---------

Synthesized with the base's script and settings, revision B has 45,615 cells and 7,586 registers,
against 45,627 and 7,580 for the base. The whole-netlist count says little about the change,
because any edit of the RTL redraws the netlist (the base alone varies from 45,519 to 46,918 cells
across synthesis seeds). Synthesized alone, the quad's aligner grows by about 150 cells and the
pair's by about 65, so the change is about 220 cells and 6 flops, against the specification's
estimate of 169 cells (125 new, 44 replaced) and the request's 80 gates. With every enable bit
tied to 0, the patched RTL was proved equal to revision A from reset by the equivalence checker,
each aligner alone and the whole block through its synthesized netlist, and the base bench passes
on it unchanged.

The netlist ECO
---------------

The router's netlist ECO pairs registers by name and brings in the gates behind the register
inputs whose function changed: 36 of 40,308 such inputs, 363 new gates. Given the synthesized
netlist as it is, it turned every scan flop back into a plain flop, so the ECO first gives the
revision B netlist the base's scan flops and chains (``eco/revb_netlist.tcl``). Each new flop is
placed at the centre of its data pins, hung on the nearest leaf of its aligner with a free sink
(the base's tree keeps at least 6 beside each aligner), and put into the chain of its nearest scan
flop. New and changed cells are legalized with every other cell locked, the changed nets are routed
again, and up to three rounds of setup repair on extracted wires follow, in which cells grow and
buffers come in, but no cell shrinks or moves for the repair and the clock buffers stay locked.

The grafted logic is freshly synthesized, unsized and placed beside its pins, in series with the
base's optimized release loop, so the loop came out 12.3 ns late before the repairs::

    ECO netlist: setup -12.296 ns, TNS -10767.392 ns, hold 0.013 ns
    ECO repair_1: setup -1.087 ns, TNS -389.337 ns, hold 0.012 ns

=========================================================================  ==============  ==========
Trial                                                                      Setup, router   Moved
=========================================================================  ==============  ==========
new flops started among their leaf's registers (first working ECO)         -1.228 ns       505, 0.90%
base cells locked, cell moves allowed in every repair round                -2.770 ns       5
new gates started at the centroid of their pins                            -1.515 ns       505
series pairs of new inverters removed before the later rounds              -1.761 ns       626, 1.14%
``-remap``, or the last repair pass left in                                no change
area price of 10 and 30 per period in the repair                           0.4 to 0.5 ns   1.2 to 1.7%
                                                                           worse
a setup margin of 0.4 ns                                                   0.1 ns better   0.95%
the changed registers' base cones removed and rebuilt from synthesis       0.6 ns worse
the router's layout update in place of the netlist ECO                     0.87 ns short   2.8%
new flops started at the centre of their data pins (kept)                  -1.087 ns       429, 0.78%
=========================================================================  ==============  ==========

The first flops had driven long wires from the clock leaf's corner to their loads (``absent[2]``
into 162 fF, 0.74 ns). Placed beside their data pins, they stand 196 to 327 um from their leaf
buffers, which lengthens their clock wires instead: revision B's own clock check reads 1.415 to
1.619 ns and 0.204 ns of skew at the slow corner, against the base's 1.412 to 1.587 ns and 0.175 ns.

The worst path at sign-off runs from a line start table's flag through the quad's decision, where
about 12 of 70 stages are new gates and long strings of repair inverters, to lane 2's visible
pointer. Closing it would need the grafted cones rebuilt and placed with the loop, which the
frozen placement (at most 1% of the cells moved) does not allow, or the loop's new terms moved
into registers in the RTL. Revision B therefore misses setup and stays open in
``signoff/pending``.

Results
-------

From the sign-off command's whole run on revision B in the release run (``make signoff`` from a
clean checkout of ``3b702e2``, ``runs/releases.rst``).

The sign-off command's whole run on revision B ended SIGNOFF OPEN: 30 checks passed and the setup
check failed, which ``signoff/pending`` lists::

    fail setup/func/slow_1p08V_125C: -1.4163 ns (at least 0), u_lane[2].u_skew.u_table.g_entry_pair[0].pair_eav[0]$_DFF_PP0_/Q
         to u_lane[2].u_skew.visible_pointer[8]$_DFFE_PP0P_/D; 1013 of 15537 endpoints miss, by 663.8 ns in all

=============================  ==============================  ==============================
Item                           Revision A (run 010)            Revision B (run 011)
=============================  ==============================  ==============================
synthesis                      45,621 cells, 7,580 registers   45,609 cells, 7,586 registers
ECO                            not applicable                  1,319 cells added, 204 removed,
                                                               709 resized, 429 moved (0.77%),
                                                               3,887 nets routed again
frozen (pins, pin order,       not applicable                  pass; the clock tree's only
outline, clock tree)                                           changes are the six new flops
setup, slow corner             +0.441 ns                       -1.416 ns
hold                           +0.038 ns (fast)                +0.043 ns (fast)
clock, sign-off                port skew 0.061 ns,             port skew 0.064 ns,
                               slew 53 ps                      slew 121 ps (``absent[3]``)
clock, own check (slow)        1.412 to 1.587 ns, 0.175 ns     1.415 to 1.619 ns, 0.204 ns
power (workload, typical)      72.1 mW                         72.3 mW
static IR drop                 0.10%                           0.10%
DRC (main deck) / LVS          pass / pass                     pass / pass
equivalence with its RTL       pass                            pass (the resynthesized netlist)
bench, coverage, mutants       pass; 30 of 30, 19 of 20        pass (base runs only); 29 of 30,
                                                               19 of 20
=============================  ==============================  ==============================

The project's own checks on revision B's final netlist: the scan shift passed through all 17
chains (7,586 flops, the six new ones among them), the four-state reset check passed, and the
clock check failed as above. The bench that ran on revision B in this run is the base bench, with every
enable bit 0, so nothing in it exercises revision B's new function, and its coverage and mutant
figures say nothing about it. The revision B reference model and its runs for lost lanes
(``lost_quad_square``, ``lost_quad_2si``, ``lost_pair``, ``lost_changes``, which the review table
names) landed afterwards in ``eco/revb_bench.patch``: the sign-off command's ``design`` and
``bench`` checks pass with them on revision B's RTL (16 of 16), and the new runs fail on revision A's
RTL. ``signoff run --release`` on revision B ended SIGNOFF FAIL on the same setup miss.

