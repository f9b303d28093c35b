Run 012: revision B's ECO meets setup
======================================

Run 011's ECO left revision B 1.416 ns short at the slow corner. This run finds why and changes
the ECO script (``eco/revb_eco.tcl``) in three places. Revision B's RTL, the base database and the
constraints are unchanged.

Cause
-----

In run 011 the worst path ran from lane 2's line start table flag (``pair_eav[0]``) to lane 2's
visible pointer. The same two registers have 1.312 ns of slack in the base. In the ECO the path
crossed the memory column eight times, 10.8 mm of wire for 0.86 mm between its ends, through 26
gates and 34 buffers::

    register  u_lane[2].u_skew.visible_pointer  slack -1086.7 ps
    logic 3396.7  buffer 2914.1  wire 1009.3 ps   distance 859.51 um  length 10839.99 um  detour 12.6

The router's netlist ECO keeps any gate of the base that computes a function the new logic needs,
wherever it stands, so the grafted cones picked up gates on the far side of the column. The setup
repair that followed ran on extracted wires, where it only sizes and buffers: its table has no
rows that rebuild logic, and its second round changed nothing.

Two more faults came to light on the way.

* The repairs grew cells that no longer fitted between their neighbours, and legalization moved
  them. A repair that rebuilds logic also moves many cells of the base itself (over 900 here).
* The router read the rebuilt loop about 0.25 ns faster than sign-off. The platform's RC settings,
  which the estimates need, set every via to 0.002 ohm in the database, and the ECO's extraction
  took that value, where the technology LEF and sign-off's extraction have 20 ohm (22 for
  contacts, 4 and 2.2 for the top vias). The base's own routed repair (``flow/route/eco_timing.tcl``)
  extracts the same way; revision A's loop has short wires and sign-off reads it 25 ps better than
  the router, so it was left as it is.

Fix
---

* The grafted logic is first repaired on global routes, with rebuilding allowed and no cell moved
  for timing, and only then routed in detail.
* Legalization holds every base cell. Of the cells that a repair moved, or made too large for the
  room before its right neighbour, the 540 with the least slack may move, and the others go back
  to their place at the largest size of their family that fits there.
* Extraction in the ECO takes the vias' resistance from the technology LEF, and the repair rounds
  on extracted wires aim at 0.2 ns. After the change the router reads the loop within 30 ps of
  sign-off (-0.161 against -0.135 ns on trial t2 below), and its hold figure agrees within 3 ps.

Trials
------

Each trial is a whole ECO from the base database (about three minutes); setup is the router's
figure after the last repair round, and the sign-off figure is that of the sign-off command's
``slack`` check where it was run.

=====  ======================================================  ============  ===========  ============
Trial  Change (each on run 011 unless named)                   Setup,        Setup,       Moved
                                                               router        sign-off
=====  ======================================================  ============  ===========  ============
011    run 011                                                 -1.087 ns     -1.416 ns    429, 0.78%
e1a    repair on placement estimates, logic rebuilt            +0.286 ns                  3,189, 5.8%
e2a    repair on global routes, logic rebuilt                  +0.078 ns     -0.178 ns    789, 1.44%
e2b    e2a with cell moves allowed in that repair              +0.166 ns                  823, 1.50%
h2a    e2a with every base cell locked during the repair       -0.616 ns                  120, 0.22%
f3a    e2a, every base cell put back, sizes cut to fit         -2.129 ns                  0
k1     e2a, the 480 most critical cells may stay moved         +0.066 ns                  458, 0.84%
m1     k1 with the rounds aiming at 0.35 ns                    +0.213 ns     -0.002 ns    463, 0.85%
q1     m1 with cells allowed to shrink in the rounds           +0.234 ns     -0.010 ns    463, 0.85%
m2     m1 with the router's own sign-off aim                   -10.127 ns                 453
s1     q1 with data derated 4.5% more in the rounds            -0.375 ns,                 462
                                                               derated
t2     q1 with the vias' LEF resistance, aim 0.2 ns            -0.161 ns     -0.135 ns    456, 0.83%
t3     t2 with six rounds                                      -0.159 ns                  456
t7     t2 with 540 cells allowed to stay moved (kept)          +0.035 ns     +0.086 ns    522, 0.95%
=====  ======================================================  ============  ===========  ============

Trials e1a and e2b close the loop but move too many cells; locking the base (h2a) stops the repair
from sizing the cells it needs, and putting every cell back (f3a) undoes the rebuilt logic. Trials
before t2 read the vias at 0.002 ohm, so their router figures are 0.2 to 0.3 ns better than
sign-off's. Trial t7 is the ECO as committed; ``make revb-final`` at 8 threads gives the same
figures as the trial did at 4, and twice the same final DEF.

Results
-------

``make revb-report`` on the committed ECO: 1,925 cells added, 651 removed, 686 resized and 522 of
the base's 54,698 cells moved; 5,559 nets were routed again. The ECO's own log::

    ECO netlist: setup -6.241 ns, TNS -1535.862 ns, hold 0.046 ns
    ECO repair_1: setup 0.006 ns, TNS 0.000 ns, hold 0.045 ns
    ECO repair_4: setup 0.035 ns, TNS 0.000 ns, hold 0.045 ns

The release run of release 1.0 (``make signoff`` from a clean checkout of ``53a8ffa``) gave::

    figures: ... power_mw=72.332 period_ns=7.272 setup_slack_ns=0.085737 hold_slack_ns=0.042632
             ... cells_moved_pct=0.93271
    SIGNOFF PASS heron_sdirx_revb: 31 passed; not applicable: levels, faults, record

=============================  ==============================  ==============================
Item                           Run 011                         Run 012
=============================  ==============================  ==============================
ECO                            1,319 added, 204 removed,       1,925 added, 651 removed,
                               709 resized, 429 moved (0.77%)  686 resized, 522 moved (0.93%)
setup, slow corner             -1.416 ns, 1,013 endpoints      +0.086 ns
hold                           +0.043 ns (fast)                +0.043 ns (fast)
worst path                     lane 2's table flag to lane     lane 2's table flag to quad 0's
                               2's visible pointer             ``older[9]``
clock, sign-off                port skew 0.064 ns, slew 121    port skew 0.062 ns, slew 111
                               ps (``absent[3]``)              ps (``absent[3]``, typical)
clock, own check (slow)        1.415 to 1.619 ns, 0.204 ns     1.425 to 1.617 ns, 0.192 ns
power (workload, typical)      72.3 mW                         72.3 mW
static IR drop                 0.10%                           0.10%
DRC (main deck) / LVS          pass / pass                     pass / pass
bench, coverage                base runs only                  16 of 16 with the lost-lane runs;
                                                               98.9% lines, 97.8% branches
mutants                        29 of 30, 19 of 20              29 of 30, 19 of 20
sign-off command               SIGNOFF OPEN (slack)            SIGNOFF PASS, 31 checks
=============================  ==============================  ==============================

The two surviving mutants of revision B are 93 (the last pair's single group reading its member
in every release, as in revision A) and 21 (lane 1 of the pair aligner comparing its EAV marker
with its own head's marker with bit 4 held at 1). The second comparison counts only where lane 1
is substituted and its own head is the one chosen, which a release never makes.
``make revb-mutant-proof`` proves both mutants equal to revision B's RTL from reset, and
``make revb-mutant-proof-case`` shows that the same proof finds the change in lane 1's comparison
with head 0.

The project's own checks on revision B's final netlist: the scan shift passed through all 17
chains (7,586 flops) and the four-state reset check passed. Revision B's clock check on the frozen
tree reads 1.425 to 1.617 ns of insertion and 0.192 ns of skew at the slow corner; the six new
flops stand 52 to 327 um from their leaf buffers. It stays in ``signoff/pending``.
