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
Heron-SDIRX-8, 019  0 markers        0 markers in parts 1,  13 rules with       started 11:43 at ``-j 4``;
                                     2, 3 and 5; parts 0    markers, no fill    parts 0 and 4 still ran
                                     and 4 not finished                         when this was written
==================  ===============  =====================  ==================  =========================

Run 019's full-deck run (``patience = 6``) began at 11:43 on the release layout, whose DEF and
netlist equal those of the release run. Its main deck (front, back and wells), parts 1, 2, 3 and 5
of the extra rules and the density part had ended by 13:27 with the results above; the density
markers fall on the same rules and windows as run 016's (``M2Fil.h`` to ``M5Fil.h`` in 18, 14, 17
and 20 windows, ``M1Fil.h`` in 2). At 13:30 part 4 had run for 100 minutes and part 0, which
started at 12:20 once a core was free, for 70 minutes. Both were still running when the release
landed, and the end of the working session stops them, so the extra rules' parts 0 and 4 have still
not reached an end on the derivative. A run with ``-j 8``, so that both long parts start at once, needs about
four hours on this layout.

On the derivative, parts 0 and 4 of the extra rules were still running when the sign-off
command's time-out stopped them at 180 minutes (their logs stay empty until a part ends), so the
command gave no verdict on the deck::

    ERROR drc          2 of 3 items passed, 11422 s
            error run: klayout had not finished after 180 minutes (patience = 3 triples every
            time-out); see .../full_drc_8/drc/extra4.log

The derivative's density part ended, and its markers (read from its report, since the command
gave no verdict) fall on the same 12 rules as the six-lane layouts' and on ``M1Fil.h`` in 2 of the
800 x 800 um windows; the windowed rules mark 18, 14, 17 and 20 windows on Metal2 to Metal5. Parts 0
and 4 took 111 to 126 minutes on the six-lane layouts, and the derivative's die is 1.37
times larger. ``signoff/decks_full.toml`` now sets ``patience = 6``, which allows twice as long;
that run has not been made, so the extra rules' parts 0 and 4 stay unrun on the derivative.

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

=========  =======  =======  ========  ==============
Layer      A (013)  B (014)  8 (016)   Rule
=========  =======  =======  ========  ==============
Activ      30.54%   30.71%   31.06%    35% to 55%
GatPoly    17.42%   17.38%   18.10%    at least 15%
Metal1     26.62%   26.82%   26.53%    35% to 60%
Metal2     13.95%   14.12%   13.78%    35% to 60%
Metal3     16.76%   17.03%   16.91%    35% to 60%
Metal4     14.65%   15.05%   14.45%    35% to 60%
Metal5      8.10%    8.68%    8.38%    35% to 60%
TopMetal1   5.61%    5.61%    5.66%    25% to 70%
TopMetal2   0.00%    0.00%    0.00%    25% to 70%
=========  =======  =======  ========  ==============

Every failed rule is a minimum density, global or per 800 x 800 um window, and fails because the
block carries no fill. The reasons and what the chip's fill is to do are in ``doc/integration.rst``,
section "Fill and density". Revision B's ECO changes little of revision A's layout, and its
densities lie within 0.6 points of revision A's.

Parts and times
---------------

=======  ==========  ==========  ===================
Part     A (s)       B (s)       8 (s)
=======  ==========  ==========  ===================
extra0   7,586       7,070       over 10,800, stopped
extra1   1,513       1,426       1,734
extra2   1,726       1,597       2,081
extra3   1,575       1,607       2,232
extra4   7,289       6,674       over 10,800, stopped
extra5   789         981         1,179
density  1,548       1,245       1,778
main     2,126       2,211       3,978
=======  ==========  ==========  ===================

The main deck runs in three parts (front, back, wells), whose times are added here.
