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
==================  ===============  =====================  ==================  =========================

The sign-off command's verdict on these runs is FAIL, for the density rules alone. Revision B's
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

=========  =======  =======  ==============
Layer      A (013)  B (014)  Rule
=========  =======  =======  ==============
Activ      30.54%   30.71%   35% to 55%
GatPoly    17.42%   17.38%   at least 15%
Metal1     26.62%   26.82%   35% to 60%
Metal2     13.95%   14.12%   35% to 60%
Metal3     16.76%   17.03%   35% to 60%
Metal4     14.65%   15.05%   35% to 60%
Metal5      8.10%    8.68%   35% to 60%
TopMetal1   5.61%    5.61%   25% to 70%
TopMetal2   0.00%    0.00%   25% to 70%
=========  =======  =======  ==============

Every failed rule is a minimum density, global or per 800 x 800 um window, and fails because the
block carries no fill. The reasons and what the chip's fill is to do are in ``doc/integration.rst``,
section "Fill and density". Revision B's ECO changes little of revision A's layout, and its
densities lie within 0.6 points of revision A's.

Parts and times
---------------

=======  ==========  ==========
Part     A (s)       B (s)
=======  ==========  ==========
extra0   7,586       7,070
extra1   1,513       1,426
extra2   1,726       1,597
extra3   1,575       1,607
extra4   7,289       6,674
extra5   789         981
density  1,548       1,245
main     2,126       2,211
=======  ==========  ==========

The main deck runs in three parts (front, back, wells), whose times are added here.
