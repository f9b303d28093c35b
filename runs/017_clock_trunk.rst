Runs 017 to 019: a clock trunk of the derivative's floorplan
=============================================================

Runs 017 to 019 lay out Heron-SDIRX-8 from synthesis on the fixed outline with the clock
distribution that the plan's section "Clock distribution" describes: roots at the pin, bands,
taps of equal register count, gate taps, and a balancing ECO on the routed wires. Runs 017 and 018
use the RTL of release 1.1.1. Run 019 is the release layout, on the RTL with configuration per
group, with the tree builder held to the fanout limit, the memory branch's first cell at the pin
and the ECO's drivers kept to the clock slew limit. Revisions A and B are not laid out again.

Cause
-----

Run 016's own clock check read 1.719 to 1.936 ns of insertion and 0.216 ns of skew at the slow
corner. The stock tree's root stood about 300 um from ``clk_core``'s pin, because the column's south
end is closed to cells, its latest path ran 9 to 11 stages, and the builder padded the ungated
leaves to the gated branches. The resets' first cells stood 324 to 493 um from their pins.

Changes
-------

1. Pins. The clock and reset pins stay where pin placement puts them, under the column's south
   end. ``derivative/floorplan_post.tcl`` turns a 30 by 187 um notch of the closed area over the
   pins into a soft blockage. Global placement still keeps logic out, and the detailed placer takes
   the roots and the reset buffers there::

       Column notch: 962.1 to 1149.0 um, up to 41.3 um

   Global routing of run 019 ended with no gcell edge over capacity, after its first pass and after
   every repair (``Global route: 0 congested gcells after repair``). The tightest area, (936.0,
   705.6) to (964.8, 734.4) um at 105%, lies inside the channel of lanes 2 and 3, not at the notch.
   The usage was 22% on Metal2 and Metal3, 25% on Metal4 and 18% on Metal5, and detailed routing
   ended with no marker.

2. Trunk, built after global placement (``derivative/clock_trunk.tcl``). The 96 gates are copied
   by location until each drives at most two ``buf_8`` leaf drivers of 8 registers and spans at
   most 120 um, which gives 343 copies and 758 leaf drivers in run 019. Each side's ungated
   registers are cut into equal bands and regions (west 6 by 1, east 4 by 3), 18 taps of 262 or
   323 registers. Gate taps of up to 8 gates hang on the nearest band with room, 55 in run 019. Root
   and band nets have a rule of double width and spacing. The tree builder builds one tree under
   each tap only.

3. Balance on the routed wires (``derivative/clock_eco.tcl``, run 018 on). A group is a tap's tree,
   or a gate with its leaf drivers. Groups early against the latest one get ``buf_8`` cells ahead of
   their tap or gate, each counted at 0.13 ns and only where the group stays early, then smaller
   tap buffers or leaf drivers, then cells again. Run 019's log::

       Clock ECO before: 457 groups, latest leaves 1.124 to 1.477 ns
       Clock ECO round 1: 418 changes (cells), 581 nets routed again, latest leaves 1.324 to 1.471 ns
       Clock ECO round 2: 107 changes (sizes), 214 nets routed again, latest leaves 1.328 to 1.479 ns
       Clock ECO round 3: 33 changes (cells), 78 nets routed again, latest leaves 1.347 to 1.479 ns

   These are late arrivals, which the ECO compares. The clock check reads midpoints.

4. Fanout (run 019). The tree builder left ``clock_tap_8``'s buffer driving 12 cells of its first
   level, and the sign-off fanout check failed on it in every mode. ``derivative/cts_pre.tcl`` sets
   the kit's limit of 8 as a constraint before the tree, after which no clock net drives more than 8.

5. Memory branch (run 019). The base's memory branch hangs on the port's net with its first cell at
   the column's south-west corner, 462 um from the pin, and the new floorplan rule failed on it.
   ``derivative/cts_post.tcl`` moves that cell beside the pin after the base's steps. The pin's
   driver no longer sees the wire, and the roots' inputs moved from 0.125 to 0.067 ns::

       Memory clock: sram_clock_root_buffer moved to 992.2 15.1 um, beside the pin

6. Clock slew (run 019). Sized down to ``buf_2`` and ``buf_1``, the ECO's leaf drivers of 8
   registers gave edges of up to 172 ps at 278 register pins at the typical corner, where the
   sign-off limit is 150 ps. The ECO now sizes down to ``buf_4`` at most.

What was tried and dropped
--------------------------

* Gates as sinks of the tap trees (first cut of run 017). The builder padded every ungated leaf to
  the gated branches, as the stock tree had: at the tree stage the taps with gates read 1.9 to
  2.3 ns against 1.7 ns for those without. Gates got taps of their own.
* Balancing at the tree stage on placement estimates. Each round moved the latest group later by
  about 0.05 ns in the estimate, and the routed check read 1.451 to 1.704 ns and 0.253 ns. The
  estimate prices the trunk's long wires at the flow's average clock wire, 0.24 ns later on average
  than extraction reads them. Balancing moved to the routed database.
* Clock nets above the leaves on Metal4 and Metal5 only (runs 017 and 018, and the first layouts of
  run 019). The routed check moved by less than 10 ps against the base's layers, and one layout
  was left three gcell edges one track over in the channel of lanes 2 and 3, so the base's layers
  stand.
* A group for each gated leaf driver in the ECO. Inserted cells between a gate and its leaves
  changed the gate's load, and the routed check read 1.395 to 1.619 ns and 0.224 ns.

Results
-------

The project's clock check (``make sdirx8-clock-check``; arrival midpoints, slow and fast corners):

======================================  ==================  ==================  =================
Layout                                  Insertion, slow     Skew, slow          Fast corner
======================================  ==================  ==================  =================
run 016 (stock tree)                    1.719 to 1.936 ns   0.216 ns            0.726 to 0.808 ns
run 017, tree stage (estimate)          1.558 to 2.487 ns   0.929 ns            not read
run 017, routed, no balance             1.154 to 1.547 ns   0.393 ns            not read
run 018, routed, balanced               1.347 to 1.555 ns   0.209 ns            0.624 to 0.769 ns
run 019, tree stage (estimate)          1.418 to 2.009 ns   0.590 ns            0.738 to 1.123 ns
run 019 with buf_1 and buf_2 drivers    1.269 to 1.478 ns   0.208 ns            0.593 to 0.747 ns
run 019, routed, balanced               1.303 to 1.468 ns   0.165 ns            0.608 to 0.744 ns
======================================  ==================  ==================  =================

Run 019 meets the insertion target with 32 ps to spare and misses the skew target by 15 ps at the
slow corner. At the fast corner the skew is 0.136 ns. Layouts of the same structure read skews
between 0.165 and 0.209 ns. The memory clock pins arrive at 0.629 to 0.679 ns at the slow corner,
0.733 ns ahead of the mean register leaf (0.350 ns at the fast corner), so the memories keep more
than their 0.6 ns advance; the tree stage had set it to 0.58 ns on the placement estimate, before
the branch's first cell moved to the pin.

Run 019 by tap, slow corner (``scripts/clock_taps_report.tcl``; tap input, then the range of its
ungated leaves, in ns):

=====  =========  ======================  ======================
Tap    Registers  Tree stage (estimate)   Routed, balanced
=====  =========  ======================  ======================
0      262        0.938: 1.606 to 1.703   0.782: 1.340 to 1.378
1      263        1.056: 1.560 to 1.585   0.932: 1.397 to 1.410
2      262        1.138: 1.653 to 1.721   0.933: 1.382 to 1.408
3      262        1.216: 1.848 to 1.885   0.893: 1.407 to 1.437
4      263        1.284: 1.813 to 1.884   0.934: 1.448 to 1.465
5      262        1.288: 1.863 to 1.903   0.924: 1.380 to 1.408
6      323        1.013: 1.531 to 1.644   0.892: 1.415 to 1.441
7      324        0.985: 1.462 to 1.471   0.875: 1.349 to 1.365
8      323        0.994: 1.474 to 1.485   0.882: 1.359 to 1.369
9      323        1.266: 1.816 to 1.848   0.952: 1.382 to 1.399
10     323        1.262: 1.798 to 1.808   0.942: 1.423 to 1.436
11     323        1.271: 1.817 to 1.828   0.946: 1.432 to 1.440
12     323        1.268: 1.934 to 1.972   0.781: 1.406 to 1.424
13     324        1.298: 1.858 to 1.887   0.974: 1.405 to 1.420
14     323        1.310: 1.891 to 1.907   0.977: 1.402 to 1.417
15     323        1.218: 1.772 to 1.832   0.903: 1.352 to 1.389
16     323        1.191: 1.810 to 1.836   0.894: 1.417 to 1.432
17     323        1.240: 1.777 to 1.810   0.904: 1.426 to 1.437
=====  =========  ======================  ======================

Gated against ungated leaves (ns):

=================  ======================  ======================  ======================
Leaves             Tree stage, slow        Routed, slow            Routed, fast
=================  ======================  ======================  ======================
ungated, 5,452     1.462 to 1.972          1.340 to 1.465          0.630 to 0.727
gated, 4,512       1.418 to 2.009          1.303 to 1.468          0.608 to 0.744
gate tap inputs    0.930 to 1.341          0.623 to 0.815          0.320 to 0.455
=================  ======================  ======================  ======================

Both the latest and the earliest leaf are gated, so the skew that is left lies between gates. Their
delay cells come in steps of about 0.13 ns, and a sized driver lands up to 0.03 ns from where the
timer foretold it once routed again.

Run 019's latest leaf, routed, slow corner (ns; wire from the stage before):

==========================================  ==============  ======  ======  ======  =======
Cell                                        Master          In      Out     Delay   Wire um
==========================================  ==============  ======  ======  ======  =======
clock_root_east_buffer                      buf_16          0.068   0.223   0.155   0
clock_band_east_2_buffer                    buf_16          0.421   0.732   0.311   1,831
clock_gate_tap_48_buffer                    buf_16          0.815   1.024   0.209   572
clock_balance21761 (ECO)                    buf_8           1.032   1.146   0.114   32
u_crossbar.g_unpack[6].u_residue_gate copy  slgcp_1         1.147   1.287   0.140   10
its leaf driver (ECO-sized)                 buf_4           1.287   1.464   0.177   11
u_crossbar.g_unpack[6].residue[24]          register        1.468                   44
==========================================  ==============  ======  ======  ======  =======

The latest leaf is itself a balanced one: without the ECO the latest leaf read 1.477 ns late. Of a
register's path, the pin's leg takes 0.07 ns, the root and its wire of up to 1.9 mm to a band
0.35 ns, the band 0.31 ns, and a tap with its tree or a gate tap with its gate and leaf driver 0.55
to 0.75 ns. The budget in the plan foresaw 1.375 ns for the latest gated path.

Not done
--------

* The skew target needs 15 ps more. The delay cells' step of 0.13 ns and the misprediction
  of sized drivers set what the ECO can reach. The job allows no further attempt, and the pending
  row gives the figures.
* The memory branch is the base's, fed from the port. Its advance was set at the tree stage on the
  placement estimate (registers 1.466 ns, memories 0.890 ns), not on the routed wires.
