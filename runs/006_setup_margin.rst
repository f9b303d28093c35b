Run 006: setup margin in repair
===============================

The flow of run 005 with a setup margin of 0.1 ns in every repair (``SETUP_SLACK_MARGIN``), to
cover the gap between placement estimates and extraction on the path that missed in run 005.

It did not help. The path already showed about 0.3 ns of slack by the estimates, so the margin
never reached it, and sign-off found it 33 ps worse than before::

    fail setup/func/slow_1p08V_125C: -0.063116 ns (at least 0), u_lane[2].u_skew.write_pointer[6]$_DFFE_PP0P_/Q
         to u_quad[0].u_aligner.at_end[2]$_DFF_PP0_/D; 1 of 15049 endpoints miss

=============================  ==================================  ==================================
Item                           Run 005                             Run 006
=============================  ==================================  ==================================
global route                   15 gcells over                      16 gcells over
detailed route                 0 markers                           0 markers
flow's final report            WNS +0.321, hold +0.047 ns          WNS +0.284, hold +0.042 ns
sign-off setup, slow           -0.030 ns, one endpoint             -0.063 ns, one endpoint
sign-off ``electrical``        pass                                pass
sign-off ``clocks``            pass, skew 0.161 ns, latency 1.58   pass, skew 0.171 ns, latency 1.57
clock report, slow             1.46 to 1.62 ns, skew 0.158 ns      1.45 to 1.62 ns, skew 0.168 ns
clock report, fast             0.65 to 0.74 ns, skew 0.089 ns      0.65 to 0.75 ns, skew 0.095 ns
=============================  ==================================  ==================================

The path crosses from lane 2's skew buffer, west of the column, to the quad's aligner on small
cells with long wires, and part of its route runs through the crowded lowest pin channel. The next
step is a repair on extracted parasitics after detailed routing, and the channel overflow of runs
004 to 006 cleared at global route, which may shorten this path's wires too.
