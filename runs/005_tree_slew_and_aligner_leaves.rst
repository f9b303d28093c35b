Run 005: tree slew of 0.08 ns and aligner leaves by distance
============================================================

The flow of run 004 with the tree's slew aim at 0.08 ns. A trial of this setting first stopped in
the clock tree stage::

    Aligner leaves: quad 1, 17 release registers on 4 ungated leaves, 4 spare sinks, 1 leaves split
    Error: cts.tcl, 90 aligner leaves: quad 1 keeps only 4 spare sinks, 6 needed

The pair's 17 release registers sat on four leaves, and every parent of these leaves already drove
8 pins, so no leaf could be split without breaking the fanout limit. The revision B flops only need
a free sink on an ungated leaf near the release logic, not on the very leaves of its registers, so
the script now also counts ungated leaves whose buffers stand within 30 um of the release registers'
bounding box (``ALIGNER_LEAF_REACH``). It then found 18 leaves at the quad and 6 at the pair, and one
split at each gave 9 and 8 spare sinks.

Results
-------

=============================  ==================================  ==================================
Item                           Run 004 (slew 0.06 ns)              Run 005 (slew 0.08 ns)
=============================  ==================================  ==================================
tree (builder's estimate)      1.92 to 1.97 ns, skew 58 ps         1.54 to 1.62 ns, skew 82 ps
memory advance                 0.66 ns, 3 delay cells              0.74 ns, 1 delay cell
after the tree                 WNS +0.710, hold +0.100 ns          WNS +0.758, hold +0.100 ns
global route                   32 gcells over                      15 gcells over
detailed route                 0 markers                           0 markers (556 after pass 1)
flow's final report            WNS +0.585, hold +0.073 ns          WNS +0.321, hold +0.047 ns
sign-off setup, slow           +0.259 ns                           -0.030 ns, one endpoint
sign-off ``electrical``        pass                                pass
clock report, slow             1.88 to 2.11 ns, skew 0.224 ns      1.46 to 1.62 ns, skew 0.158 ns
clock report, fast             0.83 to 0.95 ns, skew 0.121 ns      0.65 to 0.74 ns, skew 0.089 ns
=============================  ==================================  ==================================

The tree is 0.4 ns shorter and its skew 66 ps smaller once routed, but both plan targets still
fail at the slow corner by 0.12 ns and 8 ps. The latest leaves are still those under the line start
tables' clock gates (``u_lane[2].u_skew.u_table``), three buffer levels below a gate that drives 176
flops.

Sign-off found one setup miss::

    fail setup/func/slow_1p08V_125C: -0.029973 ns (at least 0), u_lane[2].u_skew.write_pointer[6]$_DFFE_PP0P_/Q
         to u_quad[0].u_aligner.at_end[2]$_DFF_PP0_/D; 1 of 15049 endpoints miss

The path runs from lane 2's write pointer into the quad's line end flag through small cells on
long wires (an ``inv_1`` on 87 fF takes 0.91 ns), which the placement estimates had timed 0.35 ns
better than the extraction. Repair now keeps a setup margin of 0.1 ns (``SETUP_SLACK_MARGIN``), in
the next run.

The global route overflow is the same spot as in run 004, the west half of the lowest pin channel.
