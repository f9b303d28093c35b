Run 013: every timer of the flow reads the vias as sign-off does
================================================================

Run 013 is revision A on the RTL, constraints and floorplan of run 010, laid out again after one
change: every stage and report of the flow now takes its wire and via values from one script,
``flow/parasitics.tcl``. Revision B's ECO on this layout is run 014.

Cause
-----

Sign-off extracts the routed wires with the kit's nominal rules, gives every cut the resistance
of the technology LEF (22 ohm a contact, 20 ohm a via from Via1 to Via4, 4 and 2.2 ohm for the top
vias) and scales every capacitance by 1.12 at the slow corner and 0.88 at the fast one. The flow
took its values from the platform's RC settings instead. Those set every via to 2 ohm, which we
read back from run 010's final database in a session with the Liberty units loaded (``Via1 2.0``,
``TopVia1 0.4``, ``Cont 22.0``). The figure of 0.002 ohm in an older comment of the ECO script is
what the same settings write into a session without Liberty units, and it was wrong for the flow.
The estimates of placement, clock tree and global routing read the vias at that value, and so did
the routed repair, the views' extraction and the clock check, whose extraction takes the
database's cut resistance. The ECO's own extraction had taken the LEF's values since run 012.

Fix
---

``flow/parasitics.tcl`` reads each cut's resistance from the technology LEF, writes it into the
database, gives the estimates of each corner the platform's per-length values with the
capacitance scaled as sign-off scales it, and extracts the routed wires into one nominal SPEF
and a scaled copy per corner. The flow reads it in place of the platform's settings at every
stage (``LAYER_PARASITICS_FILE``), and the placed report, the routed repair, revision B's ECO, the
clock check, the release-loop report and the hand-off views source it. A session whose database
holds another cut resistance stops with an error.

Agreement with sign-off
-----------------------

``make slack-agreement`` times the final database in the router with the flow's extraction and
lists the ten worst setup endpoints at the slow corner, the ten worst hold endpoints at each
corner and the release loop's worst read address, each against the slack of the same endpoint in
the sign-off run (the per-endpoint table of its timing check). The "before" column is run 010's
final database timed the same way with the platform's settings in place of ``flow/parasitics.tcl``
(a one-off copy of the script, not committed), against release 1.0's sign-off run. Differences are
the flow's slack less sign-off's.

===============================  ==========================  ==========================
Endpoints                        Before (run 010)            After (run 013)
===============================  ==========================  ==========================
ten worst setup, slow            -25.1 to +49.5 ps, mean     -31.0 to +8.6 ps, mean -3.5
ten worst hold, fast             -31.9 to -23.3 ps           -1.8 to +5.7 ps
ten worst hold, slow             -24.2 to -11.6 ps           +3.8 to +17.7 ps
release loop, read address       +49.5 ps (flow optimistic)  -31.0 ps (flow pessimistic)
===============================  ==========================  ==========================

Before, the router read the release loop's read address 50 ps better than sign-off and the worst
hold paths (the SRAMs' write data) about 25 ps worse. After, hold agrees within 6 ps at the fast
corner, where it binds, and the router reads the slow corner's hold up to 18 ps better. Setup agrees within 10 ps on nine of
the ten endpoints, and the loop's read address, the one path whose wire crosses a channel mouth on
stacked vias, reads 31 ps worse in the router than at sign-off, on the safe side.

Layout
------

With the vias read at their real resistance, every repair of the flow worked on the paths that
sign-off sees. Setup at sign-off rose from +0.441 to +0.856 ns. The clock tree builder, which now
prices the vias too, built ``clk_core`` 9 to 11 stages deep where run 010's tree had 7 or 8, and
the clock check reads it later::

    Clock clk_core slow: 7463 leaves, insertion 1.673 to 1.873 ns (mean 1.754, latest late 1.967), skew 0.201 ns

Run 010's tree, read with the same extraction, gives 1.476 to 1.650 ns and 0.175 ns (against 1.412
to 1.587 ns and 0.175 ns when its extraction took the database's 2 ohm vias). The clock targets
stay missed and pending; the figures of the pending row are run 013's.

The release loop (``make release-loop``, on the flow's extraction of the final DEF) has 0.939 ns
to spare at quad 0's read address, from lane 3's line start table flag ``pair_eav[0]`` to
``u_lane[2].u_skew.u_sram.u_macro/B_ADDR[6]``, and 1.130 ns into the aligner's own state.

Results
-------

Sign-off command, whole run with ``--record``: SIGNOFF PASS, 30 checks passed.

=============================  ==============================  ==============================
Item                           Run 010                         Run 013
=============================  ==============================  ==============================
global route, after repair     0 edges over                    0 edges over
detailed route                 0 markers                       0 markers
setup, slow corner             +0.441 ns                       +0.856 ns
hold                           +0.038 ns (fast)                +0.037 ns (fast)
release loop, slow corner      +0.494 ns                       +0.939 ns
clock tree                     7 or 8 stages                   9 to 11 stages
clock, own check (slow)        1.412 to 1.587 ns, 0.175 ns     1.673 to 1.873 ns, 0.201 ns
clock, sign-off port skew      0.061 ns                        0.077 ns (at most 0.5)
cell area                      915,330 um2                     925,582 um2
power (workload, typical)      72.1 mW                         74.0 mW
static IR drop                 0.10%                           0.16% (1.89 mV)
DRC (main deck) / LVS          pass / pass                     pass / pass
wire length                    2.95 m, 423,249 vias            2.94 m, 427,455 vias
=============================  ==============================  ==============================
