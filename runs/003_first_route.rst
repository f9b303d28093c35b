Run 003: clock tree, routing and GDS
====================================

The first run past placement, at six lanes: clock tree with the memory branch, repair at both
corners, global and detailed routing, fill cells and the GDS, then the sign-off command's
``slack``, ``electrical`` and ``clocks`` checks on the final DEF.

Clock tree
----------

We tried the tree builder alone on the placed database first. With the kit's fanout of 8 and no
other bound it built a tree 26 to 37 cells deep, with 0.82 ns of skew and up to 2.6 ns of
latency: it chains buffers every 151 um (its least distance between buffers) around the memory
column, and it spends skew on data paths unless a skew limit is given. A buffer distance of 900 um,
buffers only, and a skew limit of 0.1 ns gave a tree 6 to 8 cells deep::

    [INFO CTS-0901]  Latency 1533.8 - 1648.1 ps, skew 114.3 ps, largest slew at a register 150.7 ps

The memories' twelve clock pins come off ``clk_core`` before the tree and hang on a branch of their
own from the port, which the post-tree script tunes with delay cells to about 0.6 ns ahead of the
register leaves::

    Memory clock: registers 2.002 ns, memories 0.701 ns, 0.700 ns more than the advance
    Memory clock: 3 delay cells, memories 1.411 ns, -0.035 ns more than the advance

The leaves at the two aligners' ``release_group`` registers kept 8 spare sinks each, after one leaf
was split at the quad and two at the pair. The ring clock got its own tree of 20 buffers.

Global route
------------

With the layer adjustments of 0.65, 0.5 and 0.15 on Metal2, Metal3 and above, global routing
ended with 15 to 21 tracks of overflow, all horizontal and all at the east mouth of the lowest pin
channel, where the write pointers of lanes 0 and 1 and the quad's fill flags enter it::

    [INFO GRT-9011] Tightest area (1195.2, 360.0) (1224.0, 388.8) um: 95% of what detailed routing can fill
    comment: capacity:20 usage:22 congestion:2
    bbox = (1224.0000, 403.2000) - (1231.2000, 410.4000)

Metal3 was used to 29% and Metal5 to 17% over the whole die, so we freed horizontal room on Metal3
by lowering its adjustment to 0.35 rather than moving logic. The next global route had no
overflow on any layer, and the busiest spot moved to the east edge (1656, 504), at 100% of what the
detailed router can fill.

Results
-------

=============================  ============================================================
Item                           Result
=============================  ============================================================
after the tree (estimates)     WNS +0.789 ns, TNS 0, hold +0.100 ns, 173 hold buffers
global route (estimates)       WNS +0.843 ns, hold +0.100 ns, overflow 0, 6 antenna diodes
detailed route                 473 markers after the first pass, 0 after the eighth
final (extracted, one file)    WNS +0.567 ns, TNS 0, hold -0.011 ns
sign-off setup, slow           +0.533 ns (memory read into ``u_lane[0].u_skew.read_word``)
sign-off hold, fast            -0.003 ns, one endpoint (``scan_in[7]`` to a scan input)
clock skew, slow (sign-off)    0.195 ns, latency 1.81 ns, slew 95 ps
core, utilization              1768.8 x 1474.2 um, 55%
=============================  ============================================================

Sign-off failed two items::

    fail port_buffers: 10 ports meet logic with no buffer or pad between: scan_in[10], ...
    fail hold/func/fast_1p32V_m40C: -0.003251 ns (at least 0), scan_in[7] to
         u_lane[2].u_frontend.history[7]$_DFF_PP0_/SCD; 1 of 15042 endpoints miss

The scan stitch joins each ``scan_in`` port straight to the first flop of its chain, so these ports
had no buffer, and the one hold miss is the same kind of path. ``clocks`` passed.

The project's clock report failed both plan targets at the slow corner (skew 0.184 ns, insertion
1.64 to 1.82 ns). The longest leaves sit under the line start tables' clock gates, which drive 176
flops each through three levels of buffers after the gate.

Fixes for the next run: a buffer at every data input that meets logic directly, before the tree,
and a tree with sharper edges at the leaves (next record).

Also found: parasitics that the timer reads back from a file lost 209 drivers, because the new
branch named its nets and instances alike (``sram_clock_leaf_1`` and ``sram_clock_leaf_1:16``). The
instances now end in ``_buffer``.
