Heron-SDIRX interface
=====================

Heron-SDIRX takes ``LANES`` 3G-SDI lanes (6 in this build) from the PHYs on the west edge and sends
the aligned, grouped words to the crosspoint on the east edge. The register ring on the south edge
configures it and reads its counters. This page gives what can be seen at the ports and registers,
fully enough to verify the block from. The internal operation is in the plan (``doc/plan.rst``), and
the cycle numbers given here follow from it.

Conventions
-----------

A *beat* is 40 bits, that is two 20-bit *words*. Bit 0 is the first bit in time. A word carries one C
sample in bits 9:0 and one Y sample in bits 19:10, so a beat is C0, Y0, C1, Y1 in time order, as 3G-SDI
level A sends them. Lane ``i`` uses bits ``40*i+39 : 40*i`` of a data bus. All ports except the ring
and the resets are synchronous to the rising edge of ``clk_core``.

Ports
-----

==================  ===========  =========  ==========================================================
Port                Direction    Width      Function
==================  ===========  =========  ==========================================================
``clk_core``        input        1          core clock, 137.5 MHz
``clk_ring``        input        1          ring clock, 25 MHz, asynchronous to ``clk_core``
``rst_core_n``      input        1          core reset, asserted low asynchronously
``rst_ring_n``      input        1          ring reset, asserted low asynchronously
``phy_data``        input        40*LANES   raw serial bits of one beat per lane, NRZI coded and scrambled
``phy_valid``       input        LANES      the lane's ``phy_data`` holds a beat this cycle
``phy_lock``        input        LANES      the PHY is locked to the lane's signal
``xp_data``         output       40*LANES   aligned beat per output lane
``xp_valid``        output       LANES      the output lane carries a beat this cycle
``xp_sol``          output       LANES      the beat is the first beat (the EAV) of a line
``xp_tag``          output       5*LANES    per output lane: bits 1:0 position, 3:2 group kind, 4 substitute
``xp_hold``         input        1          the crosspoint asks the block to stop sending
``ring_rx_data``    input        8          ring byte in
``ring_rx_strobe``  input        1          ``ring_rx_data`` holds a byte this ``clk_ring`` cycle
``ring_tx_data``    output       8          ring byte out
``ring_tx_strobe``  output       1          ``ring_tx_data`` holds a byte this ``clk_ring`` cycle
``scan_en``         input        1          scan shift enable, also the clock gates' test enable
``test_mode``       input        1          test mode: reset synchronizers bypassed
``scan_in``         input        17         scan chain inputs (16 in ``clk_core``, bit 16 in ``clk_ring``)
``scan_out``        output       17         scan chain outputs
==================  ===========  =========  ==========================================================

Every output is driven by a flip-flop. In functional mode ``scan_en`` and ``test_mode`` must be low.

PHY side (west)
---------------

The PHY delivers the serial bit stream of lane ``i`` as it came off the wire: NRZI coded and
scrambled with x^9 + x^4 + 1. Bits of a beat whose ``phy_valid`` is low are ignored. The PHY must keep
two rules on a locked lane, and the latency bound below depends on them:

* Valid beats are 1 to 3 cycles apart (at most two idle cycles between two valid beats).
* No three valid beats come in consecutive cycles.

The lanes of one group must arrive less than one line apart. A lane that comes more than ``THRESHOLD``
words after the others is substituted for that line (see the registers).

A 3G-SDI link gives 74.25 million beats a second, that is 54% of the ``clk_core`` cycles, which the
PHY's own clock crossing delivers with gaps of one or two cycles. While ``phy_lock`` is low the lane's
beats are ignored. The lane is treated as locked in every cycle after one in which ``phy_lock`` was high
and the lane was enabled (``LANE_ENABLE``), whether or not a beat came.

The block decodes and aligns each lane by itself. Lines may be of any length from 64 to 1,650 beats
(3G-SDI 1080p lines have 1,100), and a frame may have from 8 to 2,047 lines. Markers repeat once a
frame, so a frame must be more than twice as long as the lines that one buffer holds.

Crosspoint side (east)
----------------------

Output lane ``j`` carries beats of the group that holds input lane ``j``. ``xp_valid``, ``xp_sol`` and
the kind field of ``xp_tag`` are equal on all output lanes of one group in every cycle. A group sends
whole lines. The first beat of every line is its EAV, flagged by ``xp_sol``. A line cut short on the
lane that leads its group (a lock loss, or a buffer that filled during a long hold) ends early. When ``xp_valid`` of an
output lane is low, its ``xp_data``, ``xp_sol`` and ``xp_tag`` are zero.

The tag fields are:

=========  ================================================================================
Bits       Meaning
=========  ================================================================================
1:0        position of the beat's source in its group (see below)
3:2        group kind: 0 single link, 1 dual link, 2 quad link in two-sample interleave
           (2SI), 3 quad link in square division
4          substitute: the beat is black (Y 0x040, C 0x200 in both words), not received data
=========  ================================================================================

Single and dual links, and square-division quads, leave in position order: output lane ``b + p``
carries the input lane configured at position ``p`` of the group that starts at lane ``b``, tagged
with position ``p``. A 2SI quad leaves as two UHD lines in raster order on two lane pairs. With ``L0``
to ``L3`` the beats of the lanes at positions 0 to 3, and ``w0``, ``w1`` the two words of a beat:

===============  ==================================  ===========
Output lane      Beat (word 1, word 0)               Position
===============  ==================================  ===========
``b``            ``L1.w0``, ``L0.w0``                0
``b + 1``        ``L1.w1``, ``L0.w1``                1
``b + 2``        ``L3.w0``, ``L2.w0``                2
``b + 3``        ``L3.w1``, ``L2.w1``                3
===============  ==================================  ===========

Substitution is decided per input lane, and a 2SI output beat is flagged as substitute when either of
its two source lanes is.

``xp_hold`` is sampled by a register at the east edge. A ``xp_hold`` seen high at the rising edge that
ends cycle ``t`` stops all groups from reading their buffers in cycle ``t + 1``, and the beats already
read still drain: at most 4 more beats per lane, ending by cycle ``t + 4``, each valid for one cycle
like any other beat. The crosspoint must accept them. The outputs never freeze on a beat, so a beat
that stays valid for several cycles is several beats. Beats stop and restart on word boundaries, and
no beat is lost or repeated. When the hold is held long enough to fill a
buffer, the lane loses the rest of its line at the write side (see the plan, section "Skew buffer").

Latency
-------

From the cycle in which the last bit of a word is at the west pins on the group's latest lane to the
cycle in which that word is at the east pins, at most 14 ``clk_core`` cycles pass while no hold is
asserted and the group is released. The base pipeline accounts for 7, the two waits for the next raw
beat for up to 3 each, and the fifth word of four beats for 1. After a hold of H cycles the bound
holds again once the words buffered during it have left, about 2H cycles after the hold ends at the
3G rate, since they drain at one word a cycle while the lane adds about 0.68. In revision B a group that runs without
a lost lane counts from its latest lane that is still read, except in the few cases that "Lost lanes
(revision B)" names.

Register ring (south)
---------------------

The ring runs on ``clk_ring``. A node takes a byte in each cycle in which ``ring_rx_strobe`` is high.
A frame is five bytes in consecutive cycles, and frames are separated by at least one cycle with the
strobe low. The ring master sends one frame at a time and waits for it to come back round before it
sends the next.

=====  ==========================================================================================
Byte   Content
=====  ==========================================================================================
0      hop count
1      command: bit 7 write (1) or read (0); bit 0 done; bit 1 refused (bits 0 and 1 clear in a
       request); other bits are passed on
2      register address
3      data bits 15:8
4      data bits 7:0
=====  ==========================================================================================

Each node stores the whole frame and then sends it on. A frame whose hop count is not zero is sent on
with the hop count decreased by one, starting in the cycle after its last byte came in. A frame that
arrives with hop count zero is addressed to this node. The node carries out the access and then sends
the answer: the hop count 0xFF, the command with bit 0 (done) set, the address, and the data. For a
read the data is the register's value, and for a write it is the data written. Nodes are therefore
addressed by their place on the ring, and the two Heron-SDIRX instances of a chip need no strap pins.

An access to a register in the core domain is carried out on about the sixth ``clk_core`` edge after the
request, and its answer leaves 8 or 9 ``clk_ring`` cycles after the frame's last byte came in, at most
14. While the core domain is in reset, or while the previous access has not finished, an access to a
core register is not carried out. Its answer is sent at once with bits 0 and 1 (done and refused) set
and data 0x0000, for example command 0x03 for a read. Accesses to core registers are also refused for
about three ``clk_core`` cycles and three ``clk_ring`` cycles after the core reset ends, while the two
sides agree that the core is up. An access is answered as refused when the core is reset at least four
``clk_ring`` cycles before its answer starts, even if its write was already done (the reset then clears
it). A later reset can leave a write answered as done and then cleared. The ring-domain registers
(``ID`` and ``RING_STATUS``) are always answered; a write to them is answered as done with the data
written, and changes nothing. Addresses not in the table are core addresses that read 0, so they are
refused like core registers while the core is in reset.

Frames that come in while the node is still sending are lost, so the master must keep to one frame
on the ring at a time.

Registers
---------

Registers are 16 bits wide. Bits not listed read 0 and ignore writes. "Core" registers live in the
``clk_core`` domain and are reached through a request and acknowledge handshake.

========  =====================  ======  =======  ============================================================
Address   Name                   Domain  Access   Content
========  =====================  ======  =======  ============================================================
0x00      ``ID``                 ring    R        bits 15:8 ``LANES``, bits 7:0 revision (0x01; the same in
                                                  revision B)
0x01      ``RING_STATUS``        ring    R        bit 0 core domain in reset, bit 1 access in progress
0x02      ``CONTROL``            core    W        bit 0 snapshot the counters, bit 1 clear the counters
                                                  (alone: no snapshot); reads 0
0x03      ``ERROR``              core    R/W1C    bit ``i``: lane ``i`` had ``SUBST_LIMIT`` consecutive
                                                  substituted lines (sticky)
0x04      ``LANE_ENABLE``        core    R/W      bit ``i`` enables lane ``i``; reset value all ones
0x05      ``GROUP_MODE``         core    R/W      2 bits a quad (quad ``q`` in bits 2q+1:2q); reset 0
0x06      ``LANE_POSITION``      core    R/W      2 bits a lane, lanes 0 to 7 (lane ``i`` in bits 2i+1:2i)
0x07      ``LANE_POSITION_HI``   core    R/W      lanes 8 and 9 (``LANES`` 10 only), as above
0x08      ``THRESHOLD``          core    R/W      bits 7:0 occupancy threshold in SRAM words; reset 0xC0;
                                                  must be below the shortest line's length in words
0x09      ``SUBST_LIMIT``        core    R/W      bits 3:0 consecutive substituted lines that set ``ERROR``;
                                                  reset 8
0x0A      ``LOST_LANE_ENABLE``   core    R/W      bit ``k``: pair ``k`` (lanes 2k, 2k+1) as a dual group; bit
                                                  ``LANES/2 + q``: quad ``q`` as a 2SI or square-division group
                                                  (at 8 lanes, pairs in bits 3:0 and quads in bits 5:4). A set
                                                  bit keeps the group running without a lane that is not locked
                                                  (revision B, see "Lost lanes (revision B)"). Reset 0. No
                                                  effect in revision A
0x0B      ``LOCK_STATUS``        core    R        bit ``i``: lane ``i`` locked now
0x0C      ``PID_STATUS``         core    R        bit ``i``: the last payload ID of lane ``i`` disagreed
                                                  (its link number as it came, its format once
                                                  compared with its group's base)
0x10+     counters               core    R        lane ``i``, counter ``k`` at 0x10 + 8i + k (snapshot values)
========  =====================  ======  =======  ============================================================

``THRESHOLD`` must stay below a line's length in words (1.25 words a beat, 1,375 for a 1080p line),
or a lane can lag by more than a line and its lines can then leave out of order.

In this build (``LANES`` 6) ``ID`` reads 0x0601, ``LANE_ENABLE``, ``ERROR``,
``LOCK_STATUS`` and ``PID_STATUS`` hold bits 5:0, ``GROUP_MODE`` bits 2:0 (quad 0 in bits 1:0, the pair in bit 2),
``LANE_POSITION`` bits 11:0, and ``LOST_LANE_ENABLE`` bits 3:0 (pairs 0 to 2 in bits 2:0, the quad
in bit 3). ``LANE_POSITION_HI`` reads 0. The other bits read 0.

The eight-lane derivative Heron-SDIRX-8 (``LANES`` 8, top module ``heron_sdirx8``) has two quads and
no last pair. Its register map at 8 lanes:

======================  =========  ====================================================================
Register                Bits       Content at 8 lanes
======================  =========  ====================================================================
``ID``                  15:0       reads 0x0801
``ERROR``               7:0        lane ``i`` in bit ``i``
``LANE_ENABLE``         7:0        lane ``i`` in bit ``i``, reset 0x00FF
``GROUP_MODE``          3:0        quad 0 (lanes 0 to 3) in bits 1:0, quad 1 (lanes 4 to 7) in bits 3:2,
                                   each field taking all four values
``LANE_POSITION``       15:0       lanes 0 to 7, lane ``i`` in bits 2i+1:2i
``LANE_POSITION_HI``    none       reads 0
``LOST_LANE_ENABLE``    5:0        pairs 0 to 3 (lanes 0 and 1, 2 and 3, 4 and 5, 6 and 7) as dual groups
                                   in bits 3:0, quad 0 in bit 4 and quad 1 in bit 5
``LOCK_STATUS``         7:0        lane ``i`` in bit ``i``
``PID_STATUS``          7:0        lane ``i`` in bit ``i``
counters                           0x10 to 0x4F, counter ``k`` of lane ``i`` at 0x10 + 8i + k; 0x50 and
                                   above read 0
======================  =========  ====================================================================

All other registers, the ports other than the lane buses, and the 17 scan chains are as in this
build. The buses ``phy_data`` and ``xp_data`` are 320 bits wide, ``xp_tag`` 40 bits and the lane
flags 8 bits.

``GROUP_MODE`` values for quad ``q`` (lanes 4q to 4q+3): 0 four single links, 1 two dual links (lanes
4q and 4q+1, and 4q+2 and 4q+3), 2 one 2SI quad link, 3 one square-division quad link. With ``LANES``
6 or 10 the last two lanes form a pair whose field stores one bit: 0 (two single links) or 1 (one
dual link).
``LANE_POSITION`` gives each lane its position in its group: 0 for a single link, 0 or 1 in a dual
link, 0 to 3 in a quad. Positions in one group must differ; the block does not check them.

Counters are 16 bits and stop at 0xFFFF. Counter ``k`` of lane ``i``:

===  =====================  ===================================================================
k    Name                   Counts
===  =====================  ===================================================================
0    ``LN_MISMATCH``        received line numbers that disagreed with the lane's flywheel
1    ``CRC_ERROR``          lines whose Y or C CRC was wrong
2    ``LATE_LINE``          lines discarded because they came after their line was released
3    ``SUBST_LINE``         lines released with substitute words for the whole line, in revision B also
                            every line of a lost lane
4    ``SHORT_LINE``         lines completed with substitute words at their end
5    ``LONG_LINE``          lines whose excess words were skipped
6    ``DROPPED_LINE``       lines lost at the write side (buffer or table full, not aligned)
7    ``PID_MISMATCH``       payload ID packets that disagreed with the group
===  =====================  ===================================================================

A write of ``CONTROL`` with bit 0 set copies every counter to its snapshot register, in the cycle in
which the write is carried out. With bit 1 set as well, each counter then restarts from the count of
that same cycle, so no event is lost or counted twice. Reads of counter addresses return the snapshot
values, which change only at a snapshot.

Lost lanes (revision B)
-----------------------

In revision B a dual or quad group whose bit in ``LOST_LANE_ENABLE`` is set
keeps sending when one of its lanes is not locked, because ``phy_lock`` fell or the lane is disabled
in ``LANE_ENABLE``. The plan gives the cycle-level rules in its section "Revision B". At the ports and
registers:

* Black. The lost lane's output positions carry ``40'h10200_10200`` (0x040 in bits 19:10 and 0x200
  in bits 9:0 of both words) in every beat of the group, with its usual position, the group's kind
  and the substitute bit in ``xp_tag``, and ``xp_sol`` on each line's first beat together with the
  group's other lanes. In a 2SI quad the lost lane's word of each output beat is 0x10200 beside its
  partner's data, and both output lanes of that pair are flagged substitute. The words are black for
  level A 4:2:2 and 4:4:4 Y'C'bC'r at 10 bits. For 4:4:4 R'G'B' and for the 12-bit mappings they give
  a flat line of another colour, which is a limitation of revision B that the router customer's
  approval must accept. The substitute bit marks these beats in every format. The plan's section
  "Black" gives the words for each mapping of SMPTE ST 425-1.
* Loss. When the lock falls within a line that the group is already sending, the lane's words of
  that line up to the loss are sent and then black. When the lane is that line's reference (the
  lowest-positioned lane read in it), the line still goes on: the group pauses for one cycle at the
  loss point, the lowest-positioned remaining lane takes over as reference, and the other lanes send
  the rest of the line with black on the lost lane. The line ends at the loss point only when no
  other lane has words of it left. Every line that the group starts after the loss is black on the
  lane, and the group runs at the pace of its other lanes.
* Return. The lane is read again from the first line after the lock returns to which its flywheel
  gives a marker, normally its second or third EAV. When the group has already sent that line, the
  line is discarded (``LATE_LINE``) and the lane is read from the next one. The group waits for the
  lane once, at the start of the line from which it is read, for as long as the lane lags the others.
* A group all of whose lanes are lost sends nothing until one of them returns. The first to return
  restarts it.
* Bit cleared while a lane is lost. The group finishes its line with the lane black and then waits
  for the lane as in revision A. A regroup while a lane is lost is applied at the group's next line
  start, and the lane stays lost in its new group only if that group's bit is set.
* Counters. The lost lane counts ``SUBST_LINE`` for every black line, ``DROPPED_LINE`` for the one or
  two lines before its flywheel is loaded again, ``LATE_LINE`` for a line that the group had already
  sent, and ``SHORT_LINE`` for the line in which the lock fell, unless the lock fell after its last
  word of that line. A lost reference makes the other lanes count ``LONG_LINE`` only where the line
  ends at its loss point as in revision A, because the bit is clear at that point or was set less than
  two cycles before it, or the lane had already returned (after a long hold). Black lines are
  consecutive substituted lines, so ``ERROR`` is set once ``SUBST_LIMIT`` of them have left in a row.
  ``LOCK_STATUS`` shows the lock as it is now.
* Disabled lane. A lane disabled in ``LANE_ENABLE`` in a group whose bit is set is lost for as long
  as it stays disabled. It counts ``SUBST_LINE`` at every line and sets its ``ERROR`` bit after
  ``SUBST_LIMIT`` lines, although nothing was lost. Software clears the group's bit, or the lane's
  ``ERROR`` bit, as it needs.
* Latency. The 14-cycle bound counts from the latest lane still read, and from a returning lane
  from the line at which the group waits for it. It does not hold for the words that the other lanes
  had received while the group waited for a lost latest lane (they drain at one word a cycle, which
  takes about three cycles for each word of its lag), for the words read in the few cycles after a
  lost reference is handed over (one cycle late at most), for the next line after a line end that
  comes within two cycles of a write setting the bit (it starts two cycles after that line end, one
  more for each old line start that the lost lane holds), and for the first line of a returning lane
  whose buffer still held line starts from before the loss (after a long hold), which can leave a
  few cycles late. The output lanes of a group that runs without a lane carry beats at the rate of
  its other lanes.

Where requests meet
-------------------

* Ring write against a snapshot: both are ring accesses and the ring has one access at a time, so they
  happen in the order of their frames.
* Configuration change against traffic: a write to ``LANE_ENABLE``, ``GROUP_MODE`` or
  ``LANE_POSITION`` takes effect in the core domain at once, and ``LANE_ENABLE`` acts on the lane's
  lock from the next cycle. A group applies a new grouping or new positions only when it next
  decides at a line start. Beats already released keep their old group kind, position and order. A
  lane whose group changes stops at its next line start, and the new group is released at the first
  line that all its lanes hold. A group whose member lost lock mid-line still reaches that line start,
  because the lost lane's line ends where its lock fell, so software can regroup the remaining lanes
  while the lost one stays down. Which other groups wait for the write depends on the revision (see
  below).
* SRAM write and read of one word: a word is read no earlier than the cycle after its write, so the
  read always returns the new word. The macro has no other conflict to resolve.
* ``xp_hold`` against a release: the hold wins. A group that would be released in the cycle after a
  ``xp_hold`` was sampled high is not, and decides again once the hold ends.
* Counter event against a clear: the event of the clearing cycle is kept (see above).
* ``LOST_LANE_ENABLE`` against traffic (revision B): a write carried out in cycle ``w`` is used by the
  groups' decisions from cycle ``w + 2``, so a line start in ``w`` or ``w + 1`` still follows the old
  value, and so does a lost reference lane whose loss point is read in those cycles. A line already
  released keeps its read and black lanes to its end.

Configuration writes and the other groups
-----------------------------------------

In revisions A and B a change of ``LANE_ENABLE``, ``GROUP_MODE`` or ``LANE_POSITION`` within a quad
(or the pair) stops every group of that quad at its next line start, until all of them are idle, and
only then is it applied. This is a known limitation of both revisions. A lane's 256 words last about
370 cycles at the 3G rate. A group that waits longer than that drops the line at which it waits: the
line never leaves, and each of the group's lanes counts ``DROPPED_LINE`` once. A shorter wait sends
the line late by the wait, and the 14-cycle latency bound does not hold for it. The wait ends when the
last group of the quad ends its line, so a write costs each group at most one line.

Heron-SDIRX-8 applies each group's fields on their own:

======================================  ===================================  ===================================
Write                                   Revisions A and B                    Heron-SDIRX-8
======================================  ===================================  ===================================
``LANE_ENABLE``                         every group of the quad waits        no group waits
``LANE_POSITION`` fields of one         every group of the quad waits        that group waits for its own line
group's lanes                                                                end, the others go on
``GROUP_MODE`` field of a quad          every group of the quad waits        every group of the quad waits
======================================  ===================================  ===================================

For example, take a quad as two duals with 1080p lines (1,100 beats, about 2,000 cycles) whose lines
start half a line apart, and a write for the second dual (one lane's ``LANE_ENABLE`` bit, or its lanes'
positions) just after that dual has started a line. In revisions A and B the first dual waits about
1,000 cycles at its next line start and loses that line, with one ``DROPPED_LINE`` on each of its
lanes. In Heron-SDIRX-8 it sends every line within the 14-cycle bound and counts no ``DROPPED_LINE``
or ``SHORT_LINE``. With four singles whose lines start a quarter of a line apart and a position write
for the last of them, each of the other three loses one line in revisions A and B, and none in
Heron-SDIRX-8.

Resets
------

``rst_core_n`` resets the core domain: the lanes, buffers, groups, configuration and counters. Its
release is synchronized to ``clk_core`` in two stages, so the core logic leaves reset on the second
``clk_core`` rising edge after ``rst_core_n`` rises. While the core is in reset, ``xp_valid`` is low,
PHY beats are ignored, and ring accesses to core registers are refused. Configuration returns to its
reset values, which the ring reads after the reset.

``rst_ring_n`` resets the ring domain alone: a frame in progress is lost and the ring outputs are idle.
Traffic through the core and the core registers are not disturbed. The ring side leaves reset on the
second ``clk_ring`` rising edge after ``rst_ring_n`` rises, and bytes that come before it are lost.

Each domain sees the other's reset, synchronized, and keeps its side of the handshake idle while the
other is in reset. On leaving reset, each side takes the other side's current toggle as its last-seen
value, so a reset of one domain alone never makes or repeats a register access. A frame whose first
byte comes after both domains have left reset is carried out normally.

With ``test_mode`` high the reset synchronizers are bypassed and the resets act directly.
