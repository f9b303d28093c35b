Run 008: the frozen RTL to GDS, and the first whole sign-off
============================================================

The RTL with every rule of the specification (stale line starts, the discard wait at the TRS1 beat,
the oldest-marker forced release and the resolve-word wait) went from synthesis to GDS with 8
threads in about 12 minutes (``make final``), and the sign-off command then ran whole, both modes
and all corners, in 28 minutes (``signoff run signoff/heron_sdirx.toml -j 8``). This RTL is the
frozen one (commit ``20d95da``).

Results
-------

=============================  ==============================================================
Item                           Result
=============================  ==============================================================
synthesis                      44,626 cells (42,706 logic cells), 7,442 registers
die / core                     1816.32 x 1519.56 um / 1796.16 x 1496.88 um, 52.1% at the
                               floorplan, 55.2% placed
global route                   19 gcells over capacity, lowest pin channel (112% at its
                               tightest spot); detailed route 0 markers
setup, slow corner             +0.398 ns (release loop: ``older[6]`` to ``marker_equal[4]``)
hold, fast corner              +0.043 ns (packer word into the SRAM's ``A_DIN``)
clock, sign-off                latency 1.78 ns, skew 0.174 ns, port skew 0.094 ns, slew 52 ps
clock, own check (slow)        insertion 1.615 to 1.779 ns, skew 0.163 ns: fails the plan
power (workload, typical)      71.3 mW, of which clock 13.8 mW and the SRAMs 13.5 mW
static IR drop                 0.11% (1.3 mV), fed over the 24 TopMetal1 pin shapes per rail
DRC (main deck) / LVS          0 markers / pass
bench figures                  lane fill 55.0%, latency 13 cycles
coverage / mutants             98.8% lines, 97.7% branches / 27 of 30, 19 of 20
=============================  ==============================================================

From the sign-off report::

    PASS  slack        39 of 39 items passed
    PASS  drc          3 of 3 items passed
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
            note: density was not checked
    PASS  lvs          10 of 10 items passed
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for heron_sdirx: run once with --record, and commit it
    SIGNOFF FAIL heron_sdirx (not signed off): 29 passed; failed: record

Every check but ``record`` passed; ``record`` needs the committed figures of a ``--record`` run.
A second whole run on the same files, with ``--record``, wrote them to ``runs/signoff.csv`` and
ended::

    PASS  drc          3 of 3 items passed
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS heron_sdirx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The block is still not signed off, because the project's clock check below fails.

The project's own checks on the final netlist: the floorplan check passed, the scan shift passed
through all 17 chains (16 of 457 or 458 flops, one of 117, 7,442 in all), and the four-state reset
check passed. The clock check failed both plan targets at the slow corner::

    Clock clk_core slow: 7325 leaves, insertion 1.615 to 1.779 ns (mean 1.712, latest late 1.867), skew 0.163 ns
    FAIL slow insertion delay 1.779 ns over 1.500 ns
    FAIL slow skew 0.163 ns over 0.150 ns

Not run or not checked: the kit's extra DRC rules and the density rules (``extra_rules`` is false,
as the release bars have it above 10,000 cells), the stricter antenna deck of the closing notes, and
IR drop with the chip's real feed points (the sign-off command feeds the block over all its pins).
The memory branch ended 0.07 ns short of the planned 0.6 ns advance, and the aligners keep 114 and 99
spare sinks on ungated leaves near their release registers.
