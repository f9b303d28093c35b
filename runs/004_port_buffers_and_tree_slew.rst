Run 004: input buffers and a sharper clock tree
===============================================

The flow of run 003 with three changes. A buffer now sits at every data input that meets logic
directly, placed before the tree so that hold repair sees it (18 ports: the scan inputs and
``test_mode``). The tree aims at 0.06 ns of slew at the register pins in place of 0.15 ns, since
the tree builder alone gave 66 ps of skew that way against 115 ps. The global route adjustments
are 0.25 on Metal3 and 0.10 on Metal5. The RTL changed under this run, so synthesis and placement
ran again.

Results
-------

=============================  ==================================  ==================================
Item                           Run 003                             Run 004
=============================  ==================================  ==================================
tree (builder's estimate)      1.71 to 1.83 ns, skew 115 ps        1.92 to 1.97 ns, skew 58 ps
memory advance                 0.59 ns, 3 delay cells              0.66 ns, 3 delay cells
after the tree                 WNS +0.789, hold +0.100 ns          WNS +0.710, hold +0.100 ns
global route                   overflow 0                          32 gcells over by 1 or 2 tracks
detailed route                 0 markers                           0 markers (518 after pass 1)
sign-off setup, slow           +0.533 ns                           +0.259 ns
sign-off hold, fast            -0.003 ns                           +0.069 ns
sign-off ``port_buffers``      10 ports without a buffer           0
sign-off clock skew            0.195 ns                            0.253 ns
sign-off clock latency         1.81 ns                             2.02 ns
clock report, slow             1.64 to 1.82 ns, skew 0.184 ns      1.88 to 2.11 ns, skew 0.224 ns
clock report, fast             0.74 to 0.86 ns, skew 0.110 ns      0.83 to 0.95 ns, skew 0.121 ns
=============================  ==================================  ==================================

``slack``, ``electrical`` and ``clocks`` all passed::

    PASS  electrical   19 of 19 items passed
    PASS  slack        39 of 39 items passed
    PASS  clocks       16 of 16 items passed

The sharper slew did not pay once routed. The builder's own skew halved, but the extracted skew
rose, and the latency grew by 0.2 ns, which took 0.27 ns of setup slack from the memory read into
``u_lane[0].u_skew.read_word``. A trial at 0.08 ns on the same netlist gave 1.46 to 1.62 ns and a
skew of 0.158 ns at the slow corner, so run 005 uses 0.08 ns.

The global route was no longer clear. After repair, 31 gcells in the west half of the lowest pin
channel (x 547 to 669 um, y 345 to 425 um) are over by one or two horizontal tracks, on nets of
lane 2's line start table and lane 1's packer that cross that channel::

    [INFO GRT-9011] Tightest area (662.4, 374.4) (691.2, 403.2) um: 107% of what detailed routing can fill; 0.5% of the die is above 100%.
    Global route: 32 congested gcells after repair

Lowering the horizontal adjustments further did not clear it, because the channel itself is full.
The detailed router still finished without a marker. We let it stand for this run. Clearing it
needs fewer cells or fewer crossing nets in the channel (a partial placement blockage there, or
lane 2's table held east of the column), judged at global route.
