Run 014: revision B's ECO on run 013's base
===========================================

Run 014 is revision B's functional ECO (``eco/revb_eco.tcl``) on run 013's routed database, with
the [frozen] table, the 1% goal on moved cells and the pin order unchanged. The ECO now reads its
wires through ``flow/parasitics.tcl`` like every other stage.

Cause
-----

Run 012's ECO, unchanged, left the loop 58 ps short on the new base. Its worst paths ran from lane
3's line start table flag to quad 0's ``older[2]`` and ``marker_equal[7]``, through 48 gates of
the grafted marker logic, with short wires and no long net::

    ECO repair_4: setup -0.058 ns, TNS -0.166 ns, hold 0.044 ns

The repair rounds on routed wires only size and buffer, and the cones that the netlist ECO brings
in are synthesis's balanced build of the changed registers' inputs. On run 012's base the same
cones had closed with 86 ps to spare, but that base's repairs had read the vias at a tenth of their
resistance. With the vias read right the whole base is about 0.4 ns faster, and the grafted cones,
whose neighbours had been repaired against the real wires, were left as the slowest logic of the
block.

Trials
------

Each trial is a whole ECO from run 013's database (five to ten minutes). Setup is the router's
figure after the last round, on the flow's extraction, which agrees with sign-off within about
30 ps (run 013).

=====  ==========================================================  ==========  ==============
Trial  Change (each on trial a unless named)                        Setup       Moved cells
=====  ==========================================================  ==========  ==============
a      run 012's ECO as committed, four rounds                     -0.058 ns   531 (0.965%)
b      six rounds                                                  -0.048 ns   531
c      b with the rounds paying more area for speed                -0.101 ns
d      b with the rebuild on global routes aiming at 0.05 ns       -0.596 ns
e      a second rebuild on global routes after four rounds         -0.427 ns
f      b with cell moves allowed in the rounds                     -0.048 ns
g      revision B synthesized for speed, six rounds                 0.000 ns
h      g with four rounds                                          +0.037 ns   526 (0.955%)
i      h with a last repair of limits, every base cell held        +0.105 ns   526 (0.955%)
=====  ==========================================================  ==========  ==============

Trials b to f changed how the repairs run and gained little or lost. Rounds five and six gained
10 ps; a higher price of area let the first round grow cells that legalization then had to put
back; a lower aim on global routes left the loop for the routed rounds to close, which they
cannot; a second rebuild on global routes changed 497 cells that legalization put back again; and
the rounds move no cell whether they may or not. Trial g went to the cause: the changed registers'
cones are built for speed, the rest of revision B's netlist is not used by the ECO. After four
rounds it met setup with 37 ps, and rounds five and six lost that again, so trial h keeps four.

Sign-off on trial h passed setup (+0.075 ns) but failed one slew limit: a ``buf_1`` of the base,
``load_slew4944``, drove 0.13 pF straight into lane 2's read address ``B_ADDR[5]`` (1.079 ns against
0.595 ns) after the ECO had removed the buffer behind it. A round's ``repair_design`` had grown it,
and legalization put it back at the largest size that fitted its room. Trial i ends the ECO with a
repair of slew and load in which every base cell is held, so that the repair buffers the net; it
added one buffer, and the loop gained 68 ps with the slew.

Moved cells
-----------

The ECO adds 2,368 cells, removes 716 and resizes 1,070, and 526 of the base's 55,053 cells end
away from their place (0.955%, against the goal of 1%). Legalization lets the 540 base cells with
the least slack stay moved and puts every other one back, so the count stands at the budget rather
than at what the change needs: about one base cell moves for every six cells added or resized.
All but a few lie in the rows of quad 0's four memories (y = 250 to 1,000 um), 203 west of the
column, 160 in its pin channels (112 in lanes 0 and 1's) and 163 east of it, where the grafted cones
and their buffers land among rows that the base filled to about 60%. Room kept free in those rows
in the base, as the clock tree keeps spare sinks beside the aligners, would let the new cells land
without moving base cells; this run does not do that, because the base is frozen.

Results
-------

Sign-off command, whole run with ``--record`` on trial i: SIGNOFF PASS, 31 checks passed::

    PASS  electrical   19 of 19 items passed, 497 s
    PASS  slack        39 of 39 items passed, 506 s
    PASS  frozen       5 of 5 items passed, 512 s
            note: clock_tree: frozen.except allows 6 changes
    figures: ... power_mw=74.282 ... setup_slack_ns=0.12808 hold_slack_ns=0.033757 ... cells_moved_pct=0.92771
    SIGNOFF PASS heron_sdirx_revb: 31 passed; not applicable: levels, faults, record

=============================  ==============================  ==============================
Item                           Run 012                         Run 014
=============================  ==============================  ==============================
base                           run 010                         run 013
ECO                            1,925 added, 651 removed,       2,368 added, 716 removed,
                               686 resized, 522 moved (0.93%)  1,070 resized, 526 moved (0.93%)
setup, slow corner             +0.086 ns                       +0.128 ns
hold                           +0.043 ns (fast)                +0.034 ns (fast)
slew, lane 2's read address    within its limit                within its limit (trial h: over)
clock, own check (slow)        1.425 to 1.617 ns, 0.192 ns     1.681 to 1.923 ns, 0.242 ns
power (workload, typical)      72.3 mW                         74.3 mW
static IR drop                 0.10%                           0.16%
DRC (main deck) / LVS          pass / pass                     pass / pass
coverage                       98.9% lines, 97.8% branches     98.9% lines, 97.8% branches
mutants                        29 of 30, 19 of 20              29 of 30, 19 of 20 (survivors 21, 93)
=============================  ==============================  ==============================

The two survivors are those of run 012, which ``make revb-mutant-proof`` proves equal to the RTL.
The hand-off views of this layout agree with flat timing within 7.8 ps at every compared port in
both modes and at both corners (``make check-views``), and read the worst setup at +0.105 ns,
23 ps under sign-off. Sign-off's worst path runs from lane 1's line start table flag to a counter of
the ring registers that the release drives (+0.128 ns); the release loop itself, timed by
``scripts/release_loop_report.tcl`` on the final DEF, has 0.148 ns to spare into quad 0's
``at_end[0]`` and 0.859 ns to lane 2's read address. The clock check stays pending with the figures
above.
