Run 010: the causes of the global-route overflow, a third clock tree attempt, and the release loop
===================================================================================================

Run 010 is the base design (revision A) on the RTL of run 009, with the floorplan, grid and clock
work of the closure. Each idea was judged at the clock tree and at global routing on a full run from
synthesis (about 6 minutes at 8 threads), and the settings that each row of the table below names
were kept or dropped on that evidence. The layout of the last row is run 010.

Global-route overflow
---------------------

Run 009 ended global routing with 4 gcell edges over their adjusted capacity by one track each,
all south to north, at the sides of the memory column: two at the west side of the first pin
channel's mouth, one inside that channel, and two on the east side. The congestion report named
their capacity too, and two causes showed in it.

* The gcells at the channels' pin edges were cut by the memories. The first channel ran from
  356.21 to 436.21 um, so its first and last gcell rows (7.2 um grid) were each partly covered by a
  memory, and a gcell that a macro covers in part loses every track that the macro covers: those
  rows kept 5 of 17 vertical tracks (``capacity:5``).
* Two TopMetal1 straps stood at the column's sides (x = 552.9 and 1271.1 um), and their via stacks
  down to the rails took 6 of the 17 vertical tracks of every gcell along them (``capacity:11``).

The channels' pin edges now lie on the gcell grid (an 11-gcell channel of 79.2 um), the straps'
offset keeps them at least 3.9 um clear of the column's sides and channel mouths, and the side
keep-outs are 15 um. That left one or two edges, which moved from mouth to mouth from run to run.
Their nets ran from cells under the column's south end to cells in the first channel, around the
lowest memory; no cell now stands under the column's south end, and Metal2 keeps a smaller reserve
(0.45 for 0.65) in a 40 um corridor beside each side of the column, where the column itself blocks
Metal2 and Metal4 over 1.1 mm and every south-north wire near it must run.

=====  ====================================================================  ==========  ===========================
Trial  Change (each on the one before, unless named)                         Overflow    Clock, own check (slow)
=====  ====================================================================  ==========  ===========================
009    run 009 as rebuilt                                                    4           1.559 to 1.766 ns, 0.207 ns
A      channels on the gcell grid; tree buffers ``buf_16`` only               3           1.754 to 1.924 ns, 0.170 ns
B      A with clock nets on Metal3 to Metal5                                 4           1.563 to 1.743 ns, 0.179 ns
D      channels on the grid, clock on Metal3 to Metal5, straps moved         3           1.637 to 1.854 ns, 0.217 ns
E      D with 15 um side keep-outs (strap offset search degenerate)          2           1.731 to 1.909 ns, 0.178 ns
E2     E with the strap offset search mended                                 1           1.562 to 1.753 ns, 0.190 ns
H      E2 with aligners and tables in regions east of the column             1,390       not routed
I      E2 with 30 um strips of 50% density beside the column                 8           not measured
J      E2 with Metal4's reserve 0.10 for 0.15                                1           1.536 to 1.706 ns, 0.171 ns
L      E2 with the column's west side on the gcell grid too                  3           not measured
N      E2 with the Metal2 corridor and the input buffers at their pins       1           1.669 to 1.885 ns, 0.215 ns
P      N with the column's west side on the gcell grid                       2           not measured
Q      N without the clock layers, no cells under the column's south end     1           1.412 to 1.587 ns, 0.175 ns
R      Q with a Metal2 corridor reserve of 0.35                              1           not measured
=====  ====================================================================  ==========  ===========================

Overflow counts the gcell edges over their adjusted capacity after the global route's repairs; the
router reported free tracks on every one of them in every trial, and detailed routing ended with
0 markers wherever it ran. Two more trials changed nothing: a region adjustment that gave the side
keep-outs Metal2's full capacity (the router's region adjustment can only take capacity away), and
100 congestion iterations for 30. Regions for the read side (H) moved the congestion into the
channels, as the fences of run 007 had, because the tables take their inputs from the write side
west of the column (598 nets across the first channel's edge).

Run 010 still ends global routing with one edge over by one track, at the north-west corner of
the second channel's mouth (540.0 to 547.2 um, 799.2 to 806.4 um, 21 tracks for 20)::

    [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
    Global route: 1 congested gcells after repair

Its nets are lane 3's write data and the quad aligner's read pointers, which come down the column's
west side from lane 3's row into the channel. Every pin channel takes its two lanes' write data from
the west, so each mouth carries about 90 such wires; the flow's rule of no overflow before detailed
routing is still missed by this one edge.

That edge turned out to be a marker of an earlier route. The global-route stage routes three
times: first, after ``repair_design`` and after ``repair_timing``. The edge was 21 tracks for 20
only in the second route; the third moved one net (``u_lane[3].u_skew.u_packer.resolve_word_start``)
off it, ended with no overflow and so stored no congestion markers, and the second route's marker
stayed in the database, where our hook counted it (the router says as much in GRT-1279). The
route guides of the third route, which detailed routing takes, have 20 nets across the edge. The
hook (``flow/route/grt_post.tcl``) now clears the markers before its own empty route, counts only
what that route finds, and stops the flow on any overflow; on the route after ``repair_design``
it reports the one edge. The layout is unchanged (the final DEF is the same file). The overflow
figures of this record's trials and of runs 004 to 009 were read the same way and may describe
the route after ``repair_design`` rather than the last one; they were not measured again.

Clock tree
----------

The tree of run 009, read leaf by leaf at the slow corner (``scripts/clock_tree_report.tcl`` on the
final DEF and the clock check's parasitics):

========================  ======================================================
Leaves                    Arrival (ns)
========================  ======================================================
1.54 to 1.60              573
1.60 to 1.66              4,078
1.66 to 1.72              2,533
1.72 to 1.78              279
ungated, 4,079            1.559 to 1.766, 8 to 11 stages
gated, 3,384 (72 gates)   1.574 to 1.764
========================  ======================================================

Gated and ungated leaves end equally late, so the gates did not set the depth by themselves: the
builder balances the ungated leaves to the gated branches. The latest leaf's path shows why the
tree is deep. Its first five buffers go from the port to x = 792, 459, 339 and back to 846 um
before reaching the leaf at x = 734 um, about 2.2 mm of wire for a register 370 um from the root,
and the last three stages are a ``buf_1``, a ``buf_8`` and a ``buf_4`` (0.20, 0.19 and 0.24 ns)::

    clkbuf_0_clk_core           sg13g2_buf_16   912.0  207.9  0.302
    clkbuf_1_0_0_clk_core       sg13g2_buf_8    792.0  378.0  0.527
    clkbuf_2_0_0_clk_core       sg13g2_buf_8    459.4  287.3  0.695
    clkbuf_3_0__f_clk_core      sg13g2_buf_16   339.4  264.6  0.828
    clkbuf_4_0__f_clk_core      sg13g2_buf_8    845.8  427.1  0.986
    clkbuf_leaf_5_clk_core      sg13g2_buf_16   656.2  366.7  1.139
    clkbuf_7_0_0_clk_core       sg13g2_buf_1    751.2  207.9  1.336
    clkbuf_8_0__f_clk_core      sg13g2_buf_8    744.0  207.9  1.522
    clkbuf_leaf_54_clk_core     sg13g2_buf_4    733.9  366.7  1.765

The builder explains its shape: the tree is deep, so it joins far cells in twos to fours
(CTS-0995), and it keeps to one family of buffers (CTS-0934). Routing then adds about 100 ps of
skew to its own estimate of 98 ps. Three structural changes were tried at these causes:

* stronger trunk cells (``-tree_buf sg13g2_buf_16``): 1.754 to 1.924 ns, worse (trial A);
* the clock gates fed by a branch of their own from the port, so that the gated subtrees start
  early: the builder's estimate rose to 1.968 to 2.063 ns and the gates were reached 1.04 ns before
  their last register, so it was not routed;
* clock nets on Metal3 to Metal5, a quarter to a half of Metal2's resistance: 1.536 to 1.885 ns over
  five placements (trials B to N), within the spread that placement alone gives, so it was dropped.

Run 010's floorplan gave a shallower tree without any of them, 7 or 8 stages for 8 to 11, which
misses the plan's targets by less: insertion 1.412 to 1.587 ns against 1.5 ns and skew 0.175 ns
against 0.150 ns. Its gated leaves still end last (1.465 to 1.587 ns, behind 72 gates) and its
latest path goes through a table's gate, which is reached at 1.005 ns.

With the two trials of run 009 (gate copies, no buffer distance), the targets have now been missed
after three different attempts, and the check stays in ``signoff/pending`` with run 010's figures.
What limits the tree is the tree builder's own topology at 7,463 sinks with a fanout limit of 8: it
pads the ungated leaves to the gated branches, and its estimate of the routed skew is half the
routed figure.

Release loop
------------

``scripts/release_loop_report.tcl`` times the loop on the final DEF with the sign-off command's
slow-corner parasitics and effective constraints. Its worst path to the SRAMs' read ports runs from
lane 0's line start table, through the quad's decision, to lane 2's read address, with 0.494 ns to
spare; the worst path back into the aligner's own state (``at_end[2]`` to itself) has 0.540 ns::

    u_lane[0].u_skew.u_table.g_entry_pair[0].pair_eav[0]/Q   2.074
    ... 21 stages of the decision and the read-pointer multiplexer ...
    fanout4774/X (buf_2, 8 loads)                            5.247
    _039383_/Y (a22oi_1, 0.116 pF)                           6.463
    load_slew4849/X (buf_1, 0.142 pF)                        7.516
    u_lane[2].u_skew.u_sram.u_macro/B_ADDR[0]                7.828   slack 0.494 ns

The two long nets at its end, 2.3 ns of the 5.8 ns, carry the read address across the second
channel's mouth to lane 2's address pins; the decision itself takes 3.2 ns from the table's flag.
The loop is the block's worst class of path after the SRAMs' own read paths: the whole design's
setup slack is 0.441 ns.

Results
-------

Sign-off command, whole run with ``--record`` on run 010's layout: SIGNOFF PASS, 30 checks passed.

=============================  ==============================  ==============================
Item                           Run 009                         Run 010
=============================  ==============================  ==============================
global route, after repair     4 gcell edges over by 1 track   1 gcell edge over by 1 track
detailed route                 0 markers                       0 markers
setup, slow corner             +0.123 ns                       +0.441 ns
hold                           +0.050 ns (fast)                +0.038 ns
release loop, slow corner      not measured                    +0.494 ns (table to read address)
clock, own check (slow)        1.559 to 1.766 ns, 0.207 ns     1.412 to 1.587 ns, 0.175 ns
clock, sign-off port skew      0.079 ns                        0.061 ns (at most 0.5)
power (workload, typical)      72.2 mW                         72.1 mW
static IR drop                 0.10%                           0.10% (1.21 mV, VSS)
DRC (main deck) / LVS          pass / pass                     pass / pass
wire length                    not recorded                    2.95 m, 423,249 vias
bench figures                  fill 55.0%, latency 13 cycles   fill 55.0%, latency 13 cycles
mutants                        28 of 30, 19 of 20              30 of 30, 19 of 20 (93 survives)
=============================  ==============================  ==============================

The project's own checks on run 010's final netlist: the floorplan check passed, the scan shift
passed through all 17 chains (7,580 flops), the four-state reset check passed, and the clock check
failed as above. The hand-off views agree with flat timing within 10 ps at every compared port at
both corners (``make check-views``), also with the sign-off driver on the inputs, since each input's
buffer now stands at its pin; in the views of run 009, ``phy_lock[0]`` had run 1.25 mm to its buffer
and read 44 ps apart.

Not run: the kit's extra DRC rules and density rules, the stricter antenna deck, and IR drop with
the chip's real feed points. Mutant 93 survives the sign-off command's own proof, which gives up
after 20 s; ``make mutant-proof`` proves it equal to the design from reset, and
``make mutant-proof-case`` shows that the same proof finds the bit held at 1 in the pair's dual
group, where a forced release can expose it.
