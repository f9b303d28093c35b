Run 009: the second review's RTL changes, the frozen outline, and repair at sign-off's wire load
==================================================================================================

The second review (``doc/design_review.rst``, V1 to V6) changed the RTL twice after the freeze: the
packer pads only a TRS0 that may start an EAV (V2), and the payload ID check compares a link number
with the lane's position in its group (V6). The netlist grew by the packers' beat counters, 138
registers, to 45,627 cells (synthesis's count, 45,621 by the sign-off command's) and 7,580 registers.
The whole flow from synthesis to GDS takes about 5 minutes at 8 threads (6 for the stages after
placement) and the sign-off command's whole run 25 minutes at 8.

Two faults of the flow showed on the way, and both are fixed in the committed scripts.

The outline. The floorplan sized the core from the netlist at 52% utilization, so the larger
netlist came out at 1805.3 x 1504.4 um, not the frozen 1796.16 x 1496.88 um of the RTL freeze. The
settings now give the frozen outline (``CORE_FROZEN_SIZE``), and the floorplan reports the
utilization it gives::

    Core sizing: cells 833205 um2 with scan flops, macros 577600 um2
    Core sizing: core 1796.16 x 1496.88 um (2.689 mm2), utilization 0.525

Setup at sign-off. On the frozen outline the routed repair saw +0.235 ns and changed nothing, but
the sign-off command failed one endpoint at the slow corner::

    fail setup/func/slow_1p08V_125C: -0.15151 ns (at least 0), u_lane[3].u_skew.u_table.g_entry_pair[0].pair_marker[13]$_DFF_PP0_/Q
         to u_quad[0].u_aligner.older[14]$_DFF_PP0_/D; 1 of 15525 endpoints miss

The path crosses from lane 3's line start table, east of the column, to the quad aligner through
three long nets on small cells (a ``nand2_1`` into 106 fF with a 1.06 ns slew, an ``xnor2_1`` into
83 fF). The sign-off command reads the nominal extraction rules with the capacitance 12% higher at
the slow corner and 12% lower at the fast one, and those three nets carry most of the 0.39 ns
between the two views. The routed repair now reads a scaled copy of the extraction for each corner
(``scripts/scale_spef.py``), saw the miss, and fixed it on 13 nets::

    ECO before: setup -0.193 ns, TNS -0.193 ns, hold 0.009 ns
    ECO: 13 nets routed again
    ECO after: setup 0.086 ns, TNS 0.000 ns, hold 0.009 ns

Results
-------

=============================  ==============================================================
Item                           Result
=============================  ==============================================================
synthesis                      45,627 cells, 7,580 registers, 1.301 mm2 with the SRAMs
die / core                     1816.32 x 1519.56 um / 1796.16 x 1496.88 um, 52.5% at the
                               floorplan after scan replacement, 55.2% placed
global route                   4 gcell edges over by 4 tracks, all with free tracks;
                               detailed route 0 markers
setup, slow corner             +0.123 ns
hold                           +0.050 ns (fast corner), +0.090 ns (slow)
clock, sign-off                latency 1.71 ns, skew 0.223 ns, port skew 0.079 ns, slew 53 ps
clock, own check (slow)        insertion 1.559 to 1.766 ns, skew 0.207 ns: fails the plan
power (workload, typical)      72.2 mW, of which clock 14.1 mW and the SRAMs 13.5 mW
static IR drop                 0.10% (1.17 mV), fed over the 24 TopMetal1 pin shapes per rail
DRC (main deck) / LVS          pass / pass
bench figures                  lane fill 55.0%, latency 13 cycles
=============================  ==============================================================

The project's own checks on the final netlist: the floorplan check passed, the scan shift passed
through all 17 chains (7,580 flops), the four-state reset check passed, and the clock check failed
both plan targets at the slow corner, as in run 008::

    Clock clk_core slow: 7463 leaves, insertion 1.559 to 1.766 ns (mean 1.650, latest late 1.855), skew 0.207 ns

Two clock tree trials started from this run's placement, each read at the tree builder's own
estimate (``CTS-0901``), against 1.593 to 1.690 ns and 1,493 buffers for the run. Letting the
builder copy clock gates (``-clone_clock_gates``) changed nothing, and leaving out the distance
between buffers, which the machine's notes say the builder does not need, gave 1.674 to 1.780 ns
with 1,256 buffers. Neither was taken further. The builder reports that the tree reaches a clock
gate 0.7 ns before the gate's last register (``CTS-0927``), so the gated branches set the depth of
the whole tree; the cure would be to feed the gates from a higher level of the tree, which has not
been tried.

The whole sign-off run with ``--record`` on the committed files (``signoff run
signoff/heron_sdirx.toml -j 8 --record``, 28 minutes) wrote ``runs/signoff.csv`` and ended::

    PASS  slack        39 of 39 items passed, 353 s
    PASS  clocks       16 of 16 items passed, 768 s
    PASS  ir           2 of 2 items passed, 1040 s
    PASS  lvs          10 of 10 items passed, 1436 s
    PASS  mutants      2 of 2 items passed, 1466 s
    PASS  drc          3 of 3 items passed, 1641 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
            note: density was not checked
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS heron_sdirx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The block is still not signed off as a whole, because the project's clock check fails.

Not run or not checked: the kit's extra DRC rules and the density rules (``extra_rules`` is false,
as the release bars have it above 10,000 cells), the stricter antenna deck of the closing notes, and
IR drop with the chip's real feed points.

Verification
------------

All 12 bench runs pass on this RTL (5 to 8 s of simulation together). The mutation check, run alone
on the committed bench, caught 28 of 30 mutants of the whole design and 19 of 20 of the control
logic (4 more proved equivalent, 19 set aside by the command's rule). Moving the refused-EAV case
from lines of 66 beats to 67 killed mutant 109 (the packer's ``trs_word_start`` loaded every
cycle), because at 67 beats the refused EAV's TRS0 beat ends a word. Three survive:

* 6 and 31, in the line start table's successor markers (``push_following`` of lane 4, the frame
  wrap in ``second_following`` of lane 3). Each is used only when an entry becomes the head in
  the same cycle as it is pushed or as the head before it is popped, and only decides a forced
  release whose order depends on that head. The bench's forced releases by position did not reach
  that timing, and no case was found that does.
* 93, a single group's ``read_member`` stuck at 1. A single group's only member always holds the
  marker that a forced release takes, so it is never substituted; we take it as unreachable,
  without a proof.
