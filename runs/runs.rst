Runs
====

One row per layout run. Slack is at the slow corner with 5% OCV and 0.22 ns setup uncertainty;
before the clock tree, clocks are ideal and hold is not yet repaired. Records of the runs that
decided something are beside this file.

=====  ==============  =========  ==========  ========  ========  =========  ======  ================
Run    Stage reached   Lanes      WNS (ns)    TNS (ns)  Hold      Overflow   DRC     Core (um)
=====  ==============  =========  ==========  ========  ========  =========  ======  ================
001    placement       8          +0.440      0         -0.538    not run    not run 2036.6 x 1697.2
002    placement       6          +0.384      0         -0.635    not run    not run 1768.8 x 1474.2
=====  ==============  =========  ==========  ========  ========  =========  ======  ================
