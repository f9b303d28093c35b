The kit's full DRC on each layout
=================================

The whole sign-off runs use the kit's main DRC deck, as the release bars do above 10,000 cells.
The kit's extra rules and its density rules ran once on each released layout, each in a run of
the DRC check alone with its own output folder::

    signoff run signoff/CONFIG.toml -j N -D decks=full --only drc --out build/signoff/full_drc_X

``-D decks=full`` includes ``signoff/decks_full.toml`` (``extra_rules = true``,
``density = true``) where the whole runs include ``signoff/decks_release.toml``. Each part of the
extra rules runs on one core.

Results
-------

==================  ===============  =====================  ==================  =========================
Layout              Main deck        Extra rules, 6 parts   Density             Wall time
==================  ===============  =====================  ==================  =========================
revision A, 013     0 markers        0 markers in each      12 rules fail,      152 min at ``-j 3``
                                                            no fill
revision B, 014     0 markers        0 markers in each      12 rules fail,      124 min at ``-j 8``
                                                            no fill
Heron-SDIRX-8, 016  0 markers        0 markers in parts 1,  13 rules with       191 min at ``-j 5``, then
                                     2, 3 and 5; parts 0    markers, no fill    stopped by the time-out
                                     and 4 not finished
Heron-SDIRX-8, 019  0 markers        0 markers in each      13 rules with       121 min at ``-j 8``
                                                            markers, no fill
==================  ===============  =====================  ==================  =========================

Run 019's full-deck run (``patience = 6``, ``-j 8``) ran from 13:52 to 15:53 on a build of the
release commit whose DEF and netlist equal those of the release run, while the release run and a
CI run shared the machine. It reached its end. The main deck (front, back and wells) and all six
parts of the extra rules found nothing; parts 0 and 4, which had not ended on run 016's layout,
took 6,629 and 6,891 s, both started at once. The density rules fail as on run 016's layout, for
want of fill: the six-lane layouts' 12 rules and ``M1Fil.h``, with ``M1Fil.h`` in 2 of the 800 x 800 um windows
and ``M2Fil.h`` to ``M5Fil.h`` in 18, 14, 17 and 20::

    FAIL  drc          3 of 16 items passed, 7245 s
            fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.' at (1055.52, 882.63) in heron_sdirx8
            fail rule/M1.j: 1 of '5.16. M1.j: Min. global Metal1 density [%]: 35.00.' at (1055.52, 882.63) in heron_sdirx8
            fail rule/M1Fil.h: 2 of '5.18. M1Fil.h: Min. Metal1 and Metal1:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (400.00, 1365.26) in heron_sdirx8, (1711.04, 400.00) in heron_sdirx8
            ...
            fail rule/M5Fil.h: 20 of '5.18. M5Fil.h: Min. Metal5 and Metal5:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (400.00, 1365.26) in heron_sdirx8, (1600.00, 400.00) in heron_sdirx8, (1600.00, 800.00) in heron_sdirx8 and 17 more
            fail rule/TM1.c: 1 of '5.22. TM1.c: Min. global TopMetal1 density [%]: 25.00.' at (1055.52, 882.63) in heron_sdirx8
            and 1 more in report.json
            note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)

An earlier run on run 019's layout, at ``-j 4`` in the previous working session, had given the
same results for the main deck, parts 1, 2, 3 and 5 and the density part, and was stopped by the
end of that session with parts 0 and 4 unfinished.

Run 016's layout (below) was not run again; its parts 0 and 4 stay unfinished.

On run 016's layout of the derivative, parts 0 and 4 of the extra rules were still running when
the sign-off command's time-out stopped them at 180 minutes (their logs stay empty until a part
ends), so the command gave no verdict on the deck::

    ERROR drc          2 of 3 items passed, 11422 s
            error run: klayout had not finished after 180 minutes (patience = 3 triples every
            time-out); see .../full_drc_8/drc/extra4.log

The derivative's density part ended, and its markers (read from its report, since the command
gave no verdict) fall on the same 12 rules as the six-lane layouts' and on ``M1Fil.h`` in 2 of the
800 x 800 um windows; the windowed rules mark 18, 14, 17 and 20 windows on Metal2 to Metal5. Parts 0
and 4 took 111 to 126 minutes on the six-lane layouts, and the derivative's die is 1.37
times larger. ``signoff/decks_full.toml`` now sets ``patience = 6``, which allows twice as long;
the run on run 019's layout above used it and ended.

The sign-off command's verdict on the six-lane runs is FAIL, for the density rules alone. Revision B's
run (the same 12 rules and places as revision A's)::

    FAIL  drc          3 of 15 items passed, 7432 s
            fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.' at (908.16, 759.78)
            fail rule/M1.j: 1 of '5.16. M1.j: Min. global Metal1 density [%]: 35.00.' at (908.16, 759.78)
            fail rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.' at (908.16, 759.78)
            fail rule/M2Fil.h: 11 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for
                 any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (400.00, 400.00) ... and 8 more
            ...
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (908.16, 759.78)
            note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)

Each part of the extra rules ended with::

    Number of DRC errors for maximum rule set: 0

The density deck's measurements:

=========  =======  =======  ========  ========  ==============
Layer      A (013)  B (014)  8 (016)   8 (019)   Rule
=========  =======  =======  ========  ========  ==============
Activ      30.54%   30.71%   31.06%    31.41%    35% to 55%
GatPoly    17.42%   17.38%   18.10%    18.08%    at least 15%
Metal1     26.62%   26.82%   26.53%    26.90%    35% to 60%
Metal2     13.95%   14.12%   13.78%    13.86%    35% to 60%
Metal3     16.76%   17.03%   16.91%    17.12%    35% to 60%
Metal4     14.65%   15.05%   14.45%    14.79%    35% to 60%
Metal5      8.10%    8.68%    8.38%     8.58%    35% to 60%
TopMetal1   5.61%    5.61%    5.66%     5.66%    25% to 70%
TopMetal2   0.00%    0.00%    0.00%     0.00%    25% to 70%
=========  =======  =======  ========  ========  ==============

Every failed rule is a minimum density, global or per 800 x 800 um window, and fails because the
block carries no fill. The reasons and what the chip's fill is to do are in ``doc/integration.rst``,
section "Fill and density". Revision B's ECO changes little of revision A's layout, and its
densities lie within 0.6 points of revision A's.

Parts and times
---------------

=======  ==========  ==========  ====================  ==========
Part     A (s)       B (s)       8, 016 (s)            8, 019 (s)
=======  ==========  ==========  ====================  ==========
extra0   7,586       7,070       over 10,800, stopped  6,629
extra1   1,513       1,426       1,734                 1,258
extra2   1,726       1,597       2,081                 1,711
extra3   1,575       1,607       2,232                 1,324
extra4   7,289       6,674       over 10,800, stopped  6,891
extra5   789         981         1,179                 776
density  1,548       1,245       1,778                 1,371
main     2,126       2,211       3,978                 2,035
=======  ==========  ==========  ====================  ==========

The main deck runs in three parts (front, back, wells), whose times are added here.

The stricter antenna check
--------------------------

The kit's antenna deck decides once for each net whether a protection diode is present, with every
layer of the net connected, and holds a net that has one to the limit with a diode (``Ant.e``,
20,000, against ``Ant.b``'s 200 without). A gate whose driver's diffusion is joined to it only on a
higher metal is then counted as protected while the lower metals are built. ``make antenna-strict``
(``revb-antenna-strict``, ``sdirx8-antenna-strict``) runs, on the final GDS, a variant of the
installed deck that ``scripts/antenna_strict.py`` writes into the build folder: at each metal and
via step, a net that already reaches a diode larger than 0.16 um2 with only the layers up to that
step connected counts a ratio of 0, and any other step counts its full ratio against the limit
without a diode. ``scripts/antenna_report.py`` reads the report; one that lacks any of the deck's
31 rules fails. ``make antenna-strict-case``, in CI, must report a gate of 0.26 um2 whose 20 x 20 um
Metal1 plate reaches its diode only through Metal2 (a Metal1 ratio of about 1,540), and reports
``Ant.b`` on Metal1 and on each cumulative step above it, 7 markers.

It ran once on each released layout, from the release run's builds of commit ``5406e6e`` (whose
layout inputs are the release's), four threads each, the three side by side:

==================  ========  =========  ===========
Layout              Markers   Wall time  Peak memory
==================  ========  =========  ===========
revision A, 013     0         24 min     3.3 GB
revision B, 014     0         25 min     3.6 GB
Heron-SDIRX-8, 019  0         35 min     4.7 GB
==================  ========  =========  ===========

It ran again on release 1.3's layouts, from the build whose DEF and netlists equal those of that
release's run, three threads each, the three side by side while the release run shared the machine:

==================  ========  =========
Layout              Markers   Wall time
==================  ========  =========
revision A, 026     0         19 min
revision B, 027     0         17 min
Heron-SDIRX-8, 025  0         26 min
==================  ========  =========

It ran on the layouts of runs 040, 041 and 039 (the mended RTL of review rows F5 to F7), from the
builds that their sign-off runs with ``--record`` read, the three side by side at a low priority
while those sign-off runs shared the machine:

==================  ========  =========
Layout              Markers   Wall time
==================  ========  =========
revision A, 040     0         24 min
revision B, 041     0         24 min
Heron-SDIRX-8, 039  0         30 min
==================  ========  =========

It ran on the layouts of runs 042, 051 and 043 (the mended RTL of review rows F8 and F9), from the
builds that their sign-off runs with ``--record`` read, one after the other at four threads, the
first two while release 1.5's release run shared the machine:

==================  ========  =========
Layout              Markers   Wall time
==================  ========  =========
revision A, 042     0         39 min
revision B, 051     0         31 min
Heron-SDIRX-8, 043  0         46 min
==================  ========  =========

The check is not one of ``make signoff``'s own checks, as it would add over half an hour to it.
Nets that cross the block's edge are the chip's to check: the derivative's abstract gives the chip's
router a gate area on each of its 369 inputs, a diffusion area on its outputs and the partial metal
areas of the pins' wires (``build/handoff/8/heron_sdirx8.lef``), and the check above on the chip's
GDS would see the whole net.

