Run 002: placement at six lanes
===============================

The same flow as run 001 with ``LANES`` 6, the size chosen from run 001's cell counts. Synthesis,
floorplan, scan replacement, placement and scan stitching ran with 8 threads in about four minutes.

=======================  ==========================================
Item                     Result
=======================  ==========================================
synthesized cells        41,043 with buffers, 7,352 registers
area after synthesis     1.250 mm2, of which the SRAMs 0.578 mm2
core                     1768.8 x 1474.2 um, ratio 1.20, 52.3% at the floorplan
SRAM column              1,081.8 um with 80 um channels, 392 um of margin
scan chains              16 of 452 or 453 flops in ``clk_core``, one of 117 in ``clk_ring``
placed instances         47,531
placed WNS / TNS         +0.384 ns / 0 (slow corner, ideal clocks)
placed hold              -0.635 ns (before the clock tree)
=======================  ==========================================

The worst setup paths are again the SRAM reads into their capture flops::

    Startpoint: u_lane[5].u_skew.u_sram.u_macro
    Endpoint: u_lane[5].u_skew.read_word[2]$_DFF_PP0_
                                         0.384   slack (MET)

The release loop (table heads and fill flags to the read address) is not among the 15 worst paths
of ``clk_core``. The reset recovery paths, which run from the core reset synchronizer through a
chain of slew buffers, keep 1.37 ns.

The floorplan check passed every item (utilization, outline ratio, facing pairs, keep-outs, pin
sides, layers, 17 chains in their domains, the scan enable tree), and its bad case failed as it
should. The placed netlist was proved equal to the RTL with ``scan_en`` held at 0. The sign-off
command's early check passed ``sdc`` and ``constrained`` in both modes.

Not run: clock tree, routing and everything after them.
