Runs
====

One row per layout run. Slack is at the slow corner with 5% OCV and 0.22 ns setup uncertainty.
Before the clock tree, clocks are ideal and hold is not yet repaired. From run 003 on, setup and
hold are the sign-off command's, on extracted parasitics, with hold the worst of the slow and fast
corners; overflow counts the gcells over capacity after the global route's repairs, and DRC is the
detailed router's markers. Up to run 010 the overflow was read from a congestion report that can
repeat an earlier route's markers (run 010's record), so those figures may be the route's before
its last repair; run 010's last route had none, where 1 was first reported. Records of the runs
that decided something are beside this file, and ``runs/releases.rst`` records each release's run of
``make signoff`` from a clean checkout.

=====  ==============  =====  ==========  ========  ========  =========  ========  ================
Run    Stage reached   Lanes  WNS (ns)    TNS (ns)  Hold      Overflow   DRC       Core (um)
=====  ==============  =====  ==========  ========  ========  =========  ========  ================
001    placement       8      +0.440      0         -0.538    not run    not run   2036.6 x 1697.2
002    placement       6      +0.384      0         -0.635    not run    not run   1768.8 x 1474.2
003    GDS             6      +0.533      0         -0.003    0          0         1768.8 x 1474.2
004    GDS             6      +0.259      0         +0.069    32         0         1768.8 x 1474.2
005    GDS             6      -0.030      -0.030    +0.037    15         0         1768.8 x 1474.2
006    GDS             6      -0.063      -0.063    +0.033    16         0         1768.8 x 1474.2
007    GDS             6      +0.608      0         +0.032    12         0         1791.8 x 1493.1
008    sign-off        6      +0.398      0         +0.043    19         0         1796.2 x 1496.9
009    sign-off        6      +0.123      0         +0.050    4          0         1796.2 x 1496.9
010    sign-off        6      +0.441      0         +0.038    0 (1)      0         1796.2 x 1496.9
011    sign-off (B)    6      -1.416      -663.8    +0.043    ECO        0         1796.2 x 1496.9
012    sign-off (B)    6      +0.086      0         +0.043    ECO        0         1796.2 x 1496.9
013    sign-off        6      +0.856      0         +0.037    0          0         1796.2 x 1496.9
014    sign-off (B)    6      +0.128      0         +0.034    ECO        0         1796.2 x 1496.9
015    sign-off        8      +0.812      0         +0.056    0          0         2090.9 x 1742.6
016    sign-off        8      +0.851      0         +0.061    0          0         2090.9 x 1742.6
017    GDS             8      not read    not read  not read  0          0         2090.9 x 1742.6
018    GDS             8      not read    not read  not read  0          0         2090.9 x 1742.6
019    sign-off        8      +0.830      0         +0.061    0          0         2090.9 x 1742.6
020    sign-off        6      +0.541      0         -0.068    0          0         1796.2 x 1496.9
021    sign-off (B)    6      -1.025      -110.6    -0.018    ECO        0         1796.2 x 1496.9
022    global route    8      not read    not read  not read  38         not run   2090.9 x 1742.6
023    sign-off        6      +0.987      0         +0.093    0          0         1796.2 x 1496.9
024    GDS (B)         6      -1.213      -382.97   +0.037    ECO        0         1796.2 x 1496.9
025    sign-off        8      +0.693      0         +0.078    0          0         2090.9 x 1742.6
026    sign-off        6      +0.632      0         +0.104    0          0         1796.2 x 1496.9
027    sign-off (B)    6      +0.240      0         +0.104    ECO        0         1796.2 x 1496.9
028    GDS             6      +0.446      0         +0.101    0          0         1796.2 x 1496.9
029    sign-off (B)    6      -0.039      -0.091    +0.094    ECO        0         1796.2 x 1496.9
030    global route    8      not read    not read  not read  19         not run   2090.9 x 1742.6
031    placement       8      not read    not read  not read  not run    not run   2090.9 x 1742.6
032    placement       8      not read    not read  not read  not run    not run   2090.9 x 1742.6
033    global route    8      not read    not read  not read  6          not run   2090.9 x 1742.6
034    global route    8      not read    not read  not read  6          not run   2090.9 x 1742.6
035    GDS             8      +0.578      0         +0.100    0          0         2090.9 x 1742.6
036    GDS (B)         6      -0.295      -0.516    +0.099    ECO        0         1796.2 x 1496.9
037    GDS (B)         6      +0.234      0         +0.038    ECO        0         1796.2 x 1496.9
038    sign-off (B)    6      +0.242      0         +0.091    ECO        0         1796.2 x 1496.9
039    sign-off        8      +0.764      0         +0.081    0          0         2090.9 x 1742.6
040    sign-off        6      +0.448      0         +0.089    0          0         1796.2 x 1496.9
041    sign-off (B)    6      +0.102      0         +0.096    ECO        0         1796.2 x 1496.9
042    sign-off        6      +0.725      0         +0.099    0          0         1796.2 x 1496.9
043    sign-off        8      +1.040      0         +0.097    0          0         2090.9 x 1742.6
044    sign-off (B)    6      -0.206      -6.729    +0.099    ECO        0         1796.2 x 1496.9
045    ECO (B)         6      -0.360      -14.182   +0.100    ECO        not run   1796.2 x 1496.9
046    ECO (B)         6      -0.241      -11.582   +0.100    ECO        not run   1796.2 x 1496.9
047    ECO (B)         6      -0.192      -0.539    +0.099    ECO        not run   1796.2 x 1496.9
048    ECO (B)         6      -0.130      -2.617    +0.098    ECO        not run   1796.2 x 1496.9
049    ECO (B)         6      +0.071      0         +0.097    ECO        not run   1796.2 x 1496.9
050    sign-off (B)    6      +0.114      0         +0.096    ECO        0         1796.2 x 1496.9
051    sign-off (B)    6      +0.082      0         +0.100    ECO        0         1796.2 x 1496.9
=====  ==============  =====  ==========  ========  ========  =========  ========  ================

Runs 017 to 019 carry the derivative's clock trunk (``runs/017_clock_trunk.rst``); only their clock
figures were read before run 019, whose sign-off run with ``--record`` gives the row. Runs 020 to
027 lay out the three configurations with the function mends (``runs/020_function_faults.rst``):
runs 020, 023 and 026 are revision A, runs 021, 024 and 027 revision B's ECO on them, and runs 022
and 025 Heron-SDIRX-8. Runs 020, 021, 023 and 025 to 027 were read with ``signoff run --only
slack``, and runs 025 to 027 also with ``--record``; run 024 was read on the flow's extraction.
Runs 028 to 041 lay the three out again with the mends of review rows F5 to F7
(``runs/028_three_function_faults.rst``): runs 028 and 040 are revision A, runs 029, 036 to 038
and 041 revision B's ECO on them, and runs 030 to 035 and 039 Heron-SDIRX-8. Runs 028, 035, 036
and 037 were read on the flow's extraction, runs 029 and 038 with ``signoff run --only slack``,
and runs 039 to 041 with ``--record``. Runs 042 to 051 lay the three out again with the mends of review rows F8
and F9 (``runs/042_two_function_faults.rst``): run 042 is revision A, runs 044 to 051 revision B's
ECO on it, and run 043 Heron-SDIRX-8. Runs 045 to 049 were read on the ECO's own timer after its
last round, run 044 with ``signoff run --only slack``, and runs 042, 043, 050 and 051 with
``--record``.
