Run 001: first placement at eight lanes
=======================================

The first full-size synthesis and placement of the complete RTL (``LANES`` 8), on the designed
floorplan with scan flops, clock gates, 5% OCV and 0.22 ns of setup uncertainty at the slow corner.
It was made with the first datapath RTL, before the line-end and late-line changes of the
specification.

Results
-------

=======================  ==========================================
Item                     Result
=======================  ==========================================
synthesized cells        54,160 (51,275 logic cells, buffers and ties aside)
registers                9,737
area after synthesis     1.658 mm2, of which the SRAMs 0.770 mm2
core                     2036.6 x 1697.2 um, ratio 1.20, 52.3% at the floorplan
SRAM column              1,445.8 um with 80 um channels
scan chains              16 of 601 or 602 flops in ``clk_core``, one of 117 in ``clk_ring``
placed WNS / TNS         +0.440 ns / 0 (slow corner, ideal clocks)
placed hold              -0.538 ns (before the clock tree)
=======================  ==========================================

The worst setup path is the SRAM read (``B_DOUT``, 5.59 ns access) into its capture flop, then the
configuration register ``position_low`` into the group aligner's threshold flag. The floorplan
check passed, the placed netlist was proved equal to the RTL, and every constraint matched.

Decision
--------

The cell count decided the lane count. The plan asked for about 32,000 cells and lets ``LANES`` go
from 6 to 10. Synthesis with the same settings gave:

=======  =============  ==========
LANES    logic cells    registers
=======  =============  ==========
8        51,275         9,737
6        37,827         7,334
=======  =============  ==========

Six lanes come nearest 32,000, so the block is built with ``LANES`` 6 from the next run on. The
count for six lanes comes from a synthesis of the same RTL with only the default of ``LANES``
changed; the figures are from this run's synthesis log and the sign-off command's ``size`` check.
