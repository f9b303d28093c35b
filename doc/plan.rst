Heron-SDIRX specification
=========================

Heron-SDIRX receives ``LANES`` 3G-SDI lanes from the PHYs on the west edge, decodes and aligns each
one, buffers it in its own two-port SRAM, and releases the lanes in groups (single, dual-link and
quad-link) once every lane of a group holds the same video line. The aligned words leave on the east
edge towards the crosspoint. A register ring slave on the south edge configures the block and reads its
counters. Revisions A and B have six lanes, so the chip's two instances take twelve inputs, and
Heron-SDIRX-8 has eight.

This page is the specification that the RTL, the reference model and the testbench are written from.
What is seen at the ports and registers is in the interface page (``doc/interface.rst``); this page
gives the operation behind it, cycle by cycle where the outputs depend on it.

Block structure
---------------

There is one hardened level, the top module ``heron_sdirx``, synthesized and laid out flat, so its
timing is flat too. ``LANES`` is a parameter (even, 6 to 10, 6 in this build; see "Size").

===================== ============= =========================================================================
Module                Instances     Function
===================== ============= =========================================================================
``lane_frontend``     one a lane    NRZI decoding, descrambling, TRS search and alignment, EAV/SAV decoding,
                                    line number flywheel, CRC check
``payload_id_reader`` one a lane    SMPTE ST 352 packets on the Y stream, format and link number
``skew_buffer``       one a lane    write packer, SRAM wrapper, write control, line start table
``group_aligner``     one a quad    fill and read state of its lanes, the release decision, read stepping,
                      (and one a    substitution, line end, counters of the read side
                      last pair)
``lane_crossbar``     one           unpacking, group ordering, 2SI interleave, substitution, east registers
``ring_slave``        one           ring frames on ``clk_ring``, handshake to the core registers and counters
``sram_2p_256x32``    one a lane    wrapper of ``RM_IHPSG13_2P_256x32_c2_bm_bist``
``clock_gate``        several       wrapper of ``sg13g2_slgcp_1``
``sync_bit``,         several       synchronizers
``reset_sync`` 
===================== ============= =========================================================================

Timing convention
-----------------

"Cycle n" is a period of ``clk_core``. A value computed in cycle ``n`` and registered is visible in
cycle ``n + 1``. A beat whose ``phy_valid`` is high at the west pins in cycle ``c`` is registered at the
end of cycle ``c`` (edge 1). The table gives the base pipeline for one word.

====== ====================  ==============================================================================
Edge   End of cycle          Stage
====== ====================  ==============================================================================
1      ``c``                 input register: descrambled beat, valid and lock (decoding sits ahead of it)
2      ``c + 1``             TRS search, alignment and packing; the next word to write is registered
3      ``c + 2``             SRAM port A write; the lane's visible pointer moves at the same edge
4      ``c + 3``             release decision or read step; the read address goes to SRAM port B
5      ``c + 4``             read data captured beside the macro
6      ``c + 5``             unpacking to a 40-bit beat
7      ``c + 6``             crossbar, substitution and east output register; at the pins in ``c + 7``
====== ====================  ==============================================================================

Three waits come on top, and the latency bound of 14 cycles counts them: the aligner's wait for the next
raw beat (an aligned beat takes bits from two raw beats), the packer's wait for the next beat to
complete a word that holds a beat's tail, and one cycle for the fifth word of four beats. The PHY rule
of the interface (valid beats 1 to 3 cycles apart) bounds the first two at 3 cycles each, so the worst
case is 7 + 3 + 3 + 1 = 14. The EAV's first beat needs one more look. Its words become visible only
when its resolve word is written, the first word that the packer queues with the TRS1 beat. The line
end and the next release therefore fall in one cycle whenever every lane already holds the next line
(section "Groups in line"), and otherwise the release comes in the cycle after the resolve word's
write. That word is written at most 3 cycles after the TRS0 beat is aligned (the packer's wait, and
any queued words drain within it). The release reads the TRS start word first, which is the resolve
word itself when the TRS was open (section "Packer"), and the words behind it follow one a cycle, so
the EAV's words also meet 14 cycles.

Lane front end
--------------

Decoding (ahead of edge 1)
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane keeps the last 10 raw bits of its previous valid beat, ``h[0..9]`` (``h[9]`` latest), which
start at zero and are updated by every valid beat, locked or not. With raw bits ``r[k]`` of the beat
(``r[-1] = h[9]``, ``r[-10] = h[0]``):

* NRZI: ``n[k] = r[k] xor r[k-1]``
* descrambling: ``d[k] = n[k] xor n[k-4] xor n[k-9]``

for ``k = 0..39``. Edge 1 registers the descrambled beat ``D``, the valid bit, and ``lock1 = phy_lock and
LANE_ENABLE[i]``, the last in every cycle. The lane is *locked* in a cycle whose ``lock1`` is 1.

Alignment (edge 2)
~~~~~~~~~~~~~~~~~~

The aligner holds the previous descrambled beat ``P`` with a flag ``pv``, an offset ``k`` (0 to 39)
and a flag ``aligned``. In a cycle in which the lane is locked and a registered beat ``D`` is valid:

1. If ``pv`` is set, form the 80-bit window ``W = {D, P}`` (``P`` in bits 39:0). A TRS starts at offset
   ``j`` when ``W[j+39 : j] = 40'h00000_FFFFF``, that is twenty ones followed by twenty zeros (C and Y of
   0x3FF, then C and Y of 0x000). Take the smallest such ``j``.
2. If a TRS starts at ``j``: set ``aligned``, set ``k = j``, and emit the beat ``W[j+39 : j]`` marked TRS0.
3. Otherwise, if ``aligned``: emit the beat ``W[k+39 : k]``.
4. Set ``P = D`` and ``pv``.

A TRS found at a new offset realigns the lane at once. The beat right after a TRS0 beat is not
searched: it is always taken as the TRS1. In a cycle in which the lane is not locked,
``pv`` and ``aligned`` are cleared and no beat is emitted.

The beat emitted right after a TRS0 beat is its TRS1 beat (``000 000 XYZ XYZ``). Its XYZ word is bits
29:20, and bit 6 of it (H) tells an EAV (1) from a SAV (0). The beat after an EAV's TRS1 is the LN beat
and the one after that the CRC beat. The protection bits of XYZ are not checked. A TRS0 beat that comes
where an LN or CRC beat was due ends that sequence, and that line then has no LN, CRC or flywheel step.

Line number and CRC
~~~~~~~~~~~~~~~~~~~

The received line number of an EAV is ``{Y_LN1[5:2], Y_LN0[8:2]}``, with ``Y_LN0`` bits 19:10 and
``Y_LN1`` bits 39:30 of the LN beat. The received CRC of each stream is ``{CR1[8:0], CR0[8:0]}``, with
the CRC beat holding C ``CR0`` in bits 9:0, Y ``CR0`` in 19:10, C ``CR1`` in 29:20 and Y ``CR1`` in
39:30.

Each stream (C words in bits 9:0 and 29:20, Y words in bits 19:10 and 39:30, earlier word first) has its
own 18-bit CRC ``c[17:0]`` with the polynomial x^18 + x^5 + x^4 + 1, fed least significant bit first.
For each input bit ``x``: ``f = x xor c[0]``, then ``c`` shifts down one place (``c[i] = c[i+1]``),
``c[17] = f``, and ``f`` is also XORed into the new ``c[12]`` and ``c[13]``. The CRC is cleared after
a SAV's TRS1 beat and takes every word from the next beat through the LN beat of the following EAV
(the active words, the EAV's four words and the two LN words). At the CRC beat it is compared with the
received value. The check *passes* when a SAV's TRS1 came after the previous EAV's TRS1, the lane
stayed locked from that SAV to the CRC beat, and both streams agree. Each EAV's TRS1 takes the
SAV-seen flag for its line and clears it. Otherwise, if such a SAV was seen, the line counts as a CRC error
(counter ``CRC_ERROR``); with no such SAV the line is not checked.

Line number flywheel
~~~~~~~~~~~~~~~~~~~~

The flywheel gives each line its marker at the EAV, before the LN words arrive. It holds ``fw`` (11
bits), the frame length ``F`` that the lane has learnt (0 while unknown), and a flag ``loaded``. The
lane's markers use its group's frame length ``G``, which is the ``F`` of the lowest-numbered lane of
the group whose ``F`` is not 0, with the group as the configuration registers give it (0 when no lane
has one). A single's ``G`` is its own ``F``. ``succ(x)`` is 1 when ``G`` is not 0 and ``x = G``, and
otherwise ``x + 1`` modulo 2048.

* At each EAV's TRS1 beat: if ``loaded``, the line's marker is ``succ(fw)`` and ``fw`` takes that value.
  If not loaded, the line has no marker and is not written (``DROPPED_LINE``).
* At the CRC beat, with received ``ln`` and the check result ``good`` (the check passed):

  - not ``loaded``: if ``good``, ``fw = ln`` and ``loaded`` is set.
  - ``loaded``: if ``ln != fw``, count ``LN_MISMATCH``. If ``good`` and ``ln != fw``, and the previous
    line was also a good line that disagreed, with ``ln = succ(previous ln)``, then ``fw = ln``
    (reload). Otherwise a good disagreeing line is remembered for the next, and any other line forgets.
  - ``F`` is learnt from a frame wrap that three good lines in a row show. If ``good`` and ``ln = 2``,
    the previous line was good with ``ln = 1``, and the line before that was good and *in
    sequence*, ``F`` takes that line's ``ln``. A good line is in sequence when it agreed, or when
    the line before it was good and its ``ln`` is that line's ``ln`` plus one (modulo 2048). All of
    this step uses the ``F`` and ``G`` from before it. A line *agreed* when the flywheel was loaded at its CRC
    beat and its ``ln`` equalled ``fw`` there, before that beat's step; a line that loads the
    flywheel, or comes while it is not loaded, does not agree and is not good for this rule.

One wrong LN word, even a 1 on a frame's last line, cannot set ``F``, because the lines after it do
not read 1 and then 2. A wrong ``F``, which a source switch can leave, is mended at the next true wrap:
the frame's last line follows its predecessor by one, so it is in sequence although the flywheel
wrapped early or late. Where no lane of the group has ``F`` yet, as after reset, the first wrap sets
``F`` at line 2's CRC beat, and lines 1 and 2 of that frame get the markers ``F + 1`` and ``F + 2``,
until line 2 reloads the flywheel.

Because the release compares the markers themselves, every lane of a group must wrap at the same
line. With one ``G`` for the whole group they do, whichever lane learnt ``F`` and whenever the others
locked. A lane that locks after the others have learnt ``F`` gives the group's markers across its
first frame wrap, and a lane that locks again after its source changed frame length takes the new
length from a partner that has learnt it. When the source of a whole group changes frame length, all
its lanes wrap at the old length once and learn the new one at the next true wrap.

``G`` changes when a lane of the group learns ``F``, at that lane's CRC beat of a line 2, and the
lanes behind it may then still have to give line 2 its marker. Where the marker depends on ``G``, as
when the frames become one line shorter and ``fw`` equals the old ``G``, they would give line 2
another marker. So each lane keeps its own copy of ``G`` for its flywheel steps (``succ`` in the
marker and in the reload test). It takes ``G`` at each of its CRC beats, and follows ``G`` in every
cycle while not loaded. The lanes of a group are less than a line apart, so every lane takes ``G``
at its line 1 CRC beat before any lane learns ``F`` at line 2. All of them give line 2 its marker
with the old ``G`` and line 3 with ``fw = 2``, which ``G`` does not change. For example, with lines
of 160 beats and frames falling from 17 lines to 16, both lanes of a dual give line 1 of the second
short frame the marker 17 and line 2 the marker 1, and line 2 reloads both flywheels to 2.

The *previous line* is the line of the lane's previous CRC beat, checked or not. A line that reloads
the flywheel is not remembered for the reload rule, and nothing is remembered while the flywheel is
not loaded.

When the lane stops being locked, ``loaded``, ``F``, the remembered lines, the SAV-seen flag and any
expected TRS1, LN or CRC beat are cleared, and ``fw`` is kept. The source may have changed while the
lock was lost, so a lane that locks again learns ``F`` anew, and meanwhile uses its partners' ``F``
through ``G``. A single bad LN word counts once and changes no marker, and a frame wrap needs no LN
word.

Payload ID reader
-----------------

The reader watches the Y stream of the aligned beats (two Y words a beat, bits 19:10 then 39:30) for an
ST 352 packet: ``000 3FF 3FF``, DID 0x241, SDID 0x101, DC 0x104, four user words and a checksum. The
checksum is right when its bits 8:0 equal the 9-bit sum of DID through the fourth user word and its bit
9 is the inverse of its bit 8. A right packet gives the lane's *format* (first user word, bits 7:0) and
*link number* (fourth user word, bits 7:6). Every 11-word match counts, overlapping ones included, the
user words' parity bits are not checked, and the search starts afresh in every cycle in which the lane
is not locked.

Each right packet is checked against the lane's group as the configuration registers give it. The link
number must equal the lane's position in that group (0 for a single link, bit 0 of the position
field in a dual link, as in "Groups" below, whatever the rest of the field holds). The format is
compared line by line with the packets of the group's *base*, its lowest-numbered lane. A packet's
*line number* is the flywheel's ``fw`` in the cycle in which the packet is checked, and the packet has
a line only while the flywheel is loaded. Its *age* is the number of EAVs that the lane's flywheel has
taken since that cycle, counted up to 3, so it grows by one in each cycle in which ``fw`` moves on to
a new line. Each lane keeps its last packet's format, line number and age, and that packet stops
counting once the lane's flywheel is not loaded. Two packets are *of the same line* when their line
numbers agree and neither is more than 2 lines old.

The age is needed because line numbers repeat every frame, and a source may send one packet a
frame (ST 352 places it on line 10 of a progressive 1125-line frame). The lanes of a group arrive
less than one line apart, so when the later of two packets of one line is checked, the lane of the
earlier one has at most begun the next line, and the earlier packet is at most 1 line old. A packet
with the same line number one frame earlier, on either lane, is then at least ``F`` - 1 lines old,
that is 7 or more, because a frame has at least 8 lines. The limit of 2 lies between the two.

For example, take lane 1 of a dual 20 cycles ahead of lane 0, with a packet on line 10 of every
frame. Lane 1's packet of a new frame finds lane 0's last packet, of line 10 of the frame before,
at age 3. It waits, and about 20 cycles later it is compared with lane 0's packet of its own frame.

* The link number is checked in the cycle in which the packet is checked.
* From the next cycle on, a packet of another lane that has a line and the right link number
  *waits* until the base's last packet is of the same line, and its format is then compared with
  that packet's. A base packet of the same cycle is the base's last packet from the next cycle on,
  so the two are compared then. A waiting packet is dropped unchecked when it is 3 lines old, when
  its lane's next packet arrives or when its lane's flywheel stops being loaded.
* The base's own packets, and packets without a line, are checked for the link number only.

A disagreement sets the lane's ``PID_STATUS`` bit and counts ``PID_MISMATCH`` once for the packet. A
packet that arrives sets the bit to its link number's verdict, and a format that then disagrees sets
it. A lane ahead of its base is therefore judged when the base's packet of the line comes, and a lane
whose base is not locked is checked for its link number only. The check never holds or changes the
data.

The reader registers the beat's Y words and then the packet's verdict, so a packet is checked in
the second core cycle after the aligned beat that holds its checksum. Each step uses the
``GROUP_MODE`` and ``LANE_POSITION`` values that the core holds in its cycle, as written and not as
the group aligners have applied them, and ``PID_STATUS`` and ``PID_MISMATCH`` change in the next
cycle. A packet that arrives while a regroup waits for its groups to fall idle is therefore checked
against the new grouping.

Skew buffer
-----------

Packer (edge 2)
~~~~~~~~~~~~~~~

Each beat emitted by the aligner is packed into 32-bit SRAM words, four beats to five words, earliest
bit in bit 0. The packer holds a partial word of up to three bytes and a queue of whole words. Every
EAV must start a word, because the read side starts a line at a word boundary, and a SAV is packed as
data, so that a SAV lost to a bit error changes nothing after it. The TRS0 beat does not show the
kind, which comes with the TRS1 beat, the next beat that the aligner emits.

1. A beat that is not a TRS0 beat is appended to the partial word. Every 32 bits make a whole word,
   queued in order.
2. A TRS0 beat with an empty partial word is appended in the same way, and its first word is tagged
   *TRS start*.
3. A TRS0 beat with ``p`` bytes in the partial word (1 to 3) completes that word with its first
   ``4 - p`` bytes and queues it, and nothing more. Its TRS stays *open* until the TRS1 beat. This
   word serves either kind. As data it is the SAV's, and for an EAV it is the previous line's last
   word, whose bytes after the line's end the read side never sends.
4. The TRS1 beat of an open TRS packs the rest of it. For an EAV it queues the TRS0 beat's first
   word (0x000FFFFF) tagged *TRS start*, then the word of the TRS0 beat's last byte and the TRS1
   beat's first three bytes. For a SAV it appends the TRS0 beat's last ``p + 1`` bytes and then
   itself, as data. The TRS0 bytes are constants, so the open TRS needs only one flag, and for
   ``p = 3`` the four held bytes make the word 0x00000FFF.
5. The first word queued in the cycle of a TRS1 beat is tagged *resolve*, with the TRS kind and,
   for an EAV, the marker, whether the flywheel was loaded and whether the line is late. For an EAV
   of an open TRS this is the TRS start word itself.
6. At the end of every cycle the oldest queued word, if any, moves into the write register, from which
   it is written at the end of the next cycle.

No beat queues more than two words, and under the PHY rule the queue never holds more than three.
Against packing both kinds as data, an open TRS queues one word fewer with its TRS0 beat and at most
one more with its TRS1 beat, so its resolve word is not written later.

A damaged EAV merges its line into the line before, and costs nothing more. A damaged SAV is packed
as data, like the SAV it replaces, so only its own words are wrong. Neither changes how any later
TRS is packed, whatever the line lengths.

Write control (edge 3)
~~~~~~~~~~~~~~~~~~~~~~

The write side keeps the write pointer ``wp`` and the *visible pointer* ``vp``, and the read side the
read pointer ``rp``. Pointers are 9 bits, an 8-bit SRAM address and a wrap bit. ``fill = vp - rp``
modulo 512 counts the words that the read side may read, 0 to 256. The buffer is *full* when
``wp - rp = 256``. The write side is in *writing* mode or in *drop* mode; it starts in drop mode.

While a TRS's kind is unknown its words are written but not visible: a *pending* TRS at address
``pa`` holds ``vp`` at ``pa``. Otherwise ``vp = wp``. All decisions of one cycle use the values
registered at its start, except that a TRS1 beat or resolve word is judged against a wait that a
release of the same cycle sets (section "Late lines").

In each cycle with a word in the write register:

* If the buffer is full, the word is not written. In writing mode the lane enters drop mode and counts
  ``DROPPED_LINE``, and the line is closed (below). In drop mode a pending TRS is abandoned (``wp = pa``),
  and so is the TRS of a refused *TRS start* word, in either mode, so the packer is emptied at the end
  of that cycle even when no TRS was pending before it; no EAV can be accepted until the next TRS.
* Otherwise the word is written at ``wp`` and ``wp`` advances. A *TRS start* word makes a pending TRS
  at its address. A *resolve* word ends it, and a word that is both makes and ends it at once:

  - SAV in writing mode: the words become visible. SAV in drop mode: ``wp = pa``, and the lane stays
    in drop mode.
  - EAV: the line is *accepted* when the flywheel was loaded, the line is not late (see "Late lines"),
    the table has at least two free entries at the start of the cycle, and no pending TRS was
    abandoned. An accepted EAV adds an entry ``EAV(pa, marker)`` to the
    line start table, makes the words visible, and puts the lane in writing mode. A line that is not
    accepted counts ``LATE_LINE`` if it is late, else ``DROPPED_LINE``; then ``wp = pa``, and in
    writing mode the line is closed and the lane enters drop mode.

  For a word that is both, ``pa`` is its own address. A resolve word of a SAV that did not start a
  word ends no pending TRS, because the SAV's words were
  visible when written, and nothing more happens.

*Closing* a line adds an entry ``BREAK(a)`` at the address ``a`` where the next word would have gone
(``pa`` when a TRS is pending, after setting ``wp = pa``; else ``wp``).

At the end of a cycle in which the write side entered drop mode, or stayed in drop mode after resolving
or abandoning a TRS, the packer is emptied, including words queued in that same cycle, and it then ignores
beats until the next TRS0 beat. The write register takes no word at the end of such a cycle. An EAV
whose TRS1 beat comes while the packer ignores beats counts ``LATE_LINE`` in that cycle if it is late,
else ``DROPPED_LINE``. An EAV
whose TRS1 beat or resolve word is thrown away with the packer's contents in the cycle the packer is
emptied, or whose resolve word is refused for a full buffer, is not counted; every other EAV that is
not accepted counts once. In drop mode a TRS0 beat starts packing again, tentatively, and its
words stay invisible until its EAV is accepted.

When the lane stops being locked (``lock1`` falls), the write register is not written in that cycle,
the packer is emptied, a pending TRS is abandoned (``wp = pa``), and in writing mode the line is closed.
The lane stays in drop mode until an EAV is accepted.

Line start table
~~~~~~~~~~~~~~~~

The table is a queue of eight entries in flops: ``EAV(address, marker)`` for each accepted line and
``BREAK(address)`` for each closed one, in write order. The read side removes entries from its head.
An EAV needs two free entries, so a BREAK always finds one.

Each entry has a *stale* flag. When a lane counts ``DROPPED_LINE``, or stops being locked, every entry
then in its table becomes stale, because a later line of that lane is lost and the older line starts
can no longer meet their partners in step. An entry added in the same cycle is not stale. The read
side treats a stale EAV entry as it treats a BREAK when it decides a release (see "Idle groups"); a
stale entry still ends a line that is being read.

Read side
---------

Groups
~~~~~~

Lanes are grouped by quads (lanes ``4q`` to ``4q + 3``). ``GROUP_MODE`` gives four single groups, two
dual groups (lanes ``4q, 4q+1`` and ``4q+2, 4q+3``), or one quad group of kind 2SI or square division.
A last pair (``LANES`` 6 or 10) gives two singles or one dual. A group's *base* is its lowest lane, its
members are its lanes, and each member has a position from ``LANE_POSITION``. A disabled lane stays a
member and is never locked.

The group aligner works from an *applied* copy of ``LANE_ENABLE``, ``GROUP_MODE`` and
``LANE_POSITION``. When the registers of a quad (or the pair) differ from its applied copy, its groups
make no new release, and once every group of the quad is idle the applied copy takes the registers'
values at the end of that cycle. Decisions under the new grouping start in the next cycle. This is
the rule of revisions A and B. Heron-SDIRX-8 applies each group's own fields when that group is idle
(section "Configuration per group").

A group is *idle* between lines and *in line* while it sends one. It starts idle.

Because the whole quad waits, a write for one group of a quad also stops the quad's other groups at
their next line start, until the last group of the quad has ended its line. This is a known
limitation of revisions A and B. A 3G lane writes about 0.68 words a cycle, so its 256 words last
about 370 cycles, while a 1080p line (1,100 beats, 1,375 words) takes about 2,000. A group whose
wait at a line start is shorter than its buffers last sends the line late by the wait, and the
14-cycle latency bound does not hold for it. A group that waits longer fills its buffers, so each of its lanes closes the line
as full and counts ``DROPPED_LINE`` (section "Write control"). Its line starts go stale and are
removed once the change is applied, and the group goes on with its next line, so it loses exactly
that line. The wait is at most the rest of the last group's line, so a write never costs a group
more than one line. With 1080p lines on quad 0:

====  ==============================================  ==============================  ===========================
Case  Grouping and write                              Wait of the untouched groups    Outcome for them
====  ==============================================  ==============================  ===========================
1     two duals whose lines start 1,000 cycles        lanes 0 and 1, about 1,000      that line is lost, and each
      apart; bit 3 of ``LANE_ENABLE`` cleared, or     cycles at their next line       lane counts one
      the fields of lanes 2 and 3 in                  start                           ``DROPPED_LINE``
      ``LANE_POSITION`` swapped, just after lanes
      2 and 3 start a line
2     case 1 with bit 3 set again while lanes 2 and   lanes 0 and 1, from their       the next line leaves two
      3 wait for lane 3's lock                        line end to the next cycle      cycles late, none is lost
3     four singles whose lines start 500 cycles       lane 0 about 1,500 cycles,      one line lost on each, one
      apart; lane 3's field of ``LANE_POSITION``      lane 1 about 1,000, lane 2      ``DROPPED_LINE`` each
      written just after lane 3 starts a line         about 500
====  ==============================================  ==============================  ===========================

No untouched lane counts ``SHORT_LINE`` or ``LONG_LINE``, and their other lines meet the latency
bound. The bench runs ``group_duals`` and ``group_singles`` check these outcomes on both revisions.

The registered hold ``hold`` is ``xp_hold`` of the previous cycle. While ``hold`` is 1 no group
releases or steps; the rest of the idle work goes on.

Idle groups
~~~~~~~~~~~

An idle group does the following in each cycle, in this order of priority:

1. Every member lane whose table is empty discards its words: ``rp = vp``. This goes with any of the
   steps below.
2. If any member's head entry is a BREAK or stale, those heads are removed, and nothing else happens
   this cycle. In the steps below, an *EAV head* is a head entry that is an EAV and not stale.
3. Otherwise, if a configuration change is waiting for the quad, or ``hold`` is 1, nothing happens.
4. If every member has an EAV head and all their markers are equal, the line is released normally with
   that marker.
5. Otherwise, if every member lane is locked and some member with an EAV head has ``fill >= THRESHOLD``
   or fewer than two free table entries, the line is released by force with the *oldest* marker among
   the members' EAV heads, taken from the lowest-positioned member that holds it. Members whose EAV
   head has that marker are read; the others are *substituted* for the whole line and count
   ``SUBST_LINE``, and each of them awaits that marker for discarding (see "Late lines").

   A marker ``a`` is *older* than a marker ``b`` when ``b`` is ``succ(a)`` or ``succ(succ(a))``, with
   the group's frame length ``G``. The oldest marker is one that no other EAV head
   of the group is older than. Because a group's lanes arrive less than a line apart, and stale line
   starts are removed, their heads never lie more than two lines apart. Releasing the oldest line keeps
   every lane's lines in order: a lane past the threshold with a younger line waits one more line.
   With lines shorter than about 103 beats a buffer can hold three line starts, and after a dropped
   line two heads can then lie three lines apart. Neither is then older than the other, both count as
   oldest, and the lowest-positioned one is taken, so a younger line can leave first. 3G-SDI lines are
   far longer, and the bench's short lines meet this case once (run ``hold``).
   The order is judged from registered flags, so a decision uses ``G`` as it stood in the cycle
   before: a new ``F`` takes part from the third cycle after its CRC beat's stage-2 cycle. When
   no head is the oldest (possible only with frames of a few lines), the group does not force.
6. Otherwise the group waits.

A release in cycle ``m`` pops the head entry of every read member, reads the first word of the line
(``rp = head address``, which goes to SRAM port B, and ``rp`` then advances by one), makes the group in
line from cycle ``m + 1``, and takes the lowest-positioned read member as the *reference*.

Consecutive substitutions
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane counts the lines in a row for which it was substituted, up to 15. A release that reads the
lane sets the count to zero. A release that substitutes it adds one, and when the count is then at
``SUBST_LIMIT`` or above the lane's ``ERROR`` bit is set. A set and a clear of ``ERROR`` in one cycle
leave it set.

Groups in line
~~~~~~~~~~~~~~

A read member is *at its end* when its table is not empty and its head address equals its ``rp``. In
each cycle of a group in line, with ``hold`` 0:

1. The line ends when the reference is at its end and every other read member that is not done is at
   its end or has ``fill >= 1``. No word of the line is read in that cycle, and each other read member
   that is neither done nor at its end counts ``LONG_LINE`` (its excess words are skipped at the next
   release). If, in the same cycle, no configuration change waits for the quad and every member has an
   EAV head with equal markers (idle step 4), the next line is released in that same cycle, exactly as
   from idle. Otherwise the group is idle from the next cycle.
2. Otherwise, if the reference is not at its end and has ``fill >= 1``, every other read member that is
   at its end becomes *done*, counts ``SHORT_LINE``, and sends substitute beats for the rest of the
   line.
3. The group steps when the reference is not at its end and every read member that is not done (after
   step 2) has ``fill >= 1``. A step reads one word of each such member at ``rp`` and advances its
   ``rp``.

A step reads all members of a group at once, so their words stay in step. Substituted and done members
are not read. A member is judged short or long only against a reference that holds a word, so lanes a
few words apart in time end their lines together without being counted.

A single link takes position 0, and a dual link bit 0 of its lanes' position fields. When two lanes of
a group have the same position, the lower-numbered lane is used, and an output position that no lane
holds stays idle (``xp_valid`` low and all zero). A 2SI output lane is built from two positions (0 and
1, or 2 and 3) and stays idle unless both are held.

Late lines
~~~~~~~~~~

A member substituted for a line with marker ``M`` awaits ``M`` for discarding, from the release cycle
on. The lane's next EAV ends the wait, at its TRS1 beat in stage 2 (an EAV whose TRS1 beat comes in the
release cycle itself already counts), whatever becomes of it afterwards. The line is *late* when the
flywheel was loaded and its marker is ``M``: it is then never accepted and counts ``LATE_LINE``, whether
its resolve word is written later or the packer ignores it. A later substitution replaces the awaited
marker. Ending the wait at the TRS1 beat rather than at a written resolve word means that a wait
cannot outlive its line when the lane's EAVs are lost at a full buffer.

A wait that begins after the TRS1 beat of an EAV and before that EAV's resolve word is written (the
lane was substituted in between) is judged at the resolve word instead: the line is then late when
the flywheel was loaded and its marker is the awaited one, and that resolve word ends the wait. A
resolve word written in the release cycle itself is judged against the wait that the release sets,
as a TRS1 beat of that cycle is. Without this, the line that the forced release has just substituted would still enter the table and
leave a second time.
This follows "Implementing the L1 trigger path", section 4.2, where an event that misses its timeout
is filled with a substitute entry and its late arrival is counted and thrown away.

Lost lock
~~~~~~~~~

A lane that loses lock while its group is in line closes its line with a BREAK entry. When the
read side reaches it, the lane is done and sends substitute beats to the end of the reference's line;
when the lane is the reference, the line ends there. So the group always finishes its line and
becomes idle, and a configuration change waiting for its quad is applied then, whether or not the
lane relocks.

In revision A an idle group with a member that is not locked makes no forced release (step 5 needs
every member locked), so it waits for the lock to return. Its other lanes fill their buffers and close
their lines when full. Each such line counts ``DROPPED_LINE``, which makes the lane's table entries
stale, so the idle group removes them (step 2) and discards the lane's words (step 1), and the lane
starts writing again at its next accepted EAV. No lane therefore stays above the threshold with
words that nobody reads, however long the lock is lost. The group restarts with the first line start
that all its lanes hold, or by force once the lanes are locked.
The signal that carries each lane's lock into the decision is ``lane_locked`` in ``group_aligner``.

``LOST_LANE_ENABLE`` is stored and read back, and has no effect in revision A. Revision B uses it to
keep the group running without the lost lane, and to hand the reference over when the lost lane is
the reference (section "Revision B").

Read pipeline and unpacking
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A release or a step in cycle ``m`` sends the group's record down the pipeline: which members are read,
which are substituted or done, the reference, whether it is the release (the line's first read), and
the applied kind and positions. The read data is captured at the end of ``m + 1``.

Unpacking is done per group in cycle ``m + 2``. The group keeps a residue count ``u`` (0, 8, 16, 24 or
32 bits) shared by its read members, each of which keeps its own residue bits. A release sets ``u`` to 0
first; no other event sets it, because a line's words follow its EAV without padding. The word is
then appended above the residue. When 40 bits or
more are held, the lowest 40 of each member leave as a beat and ``u`` drops by 40. The first beat after
a release is the line's start of line. A substituted or done member gives a black beat
(``40'h10200_10200``) for each beat of the group.

Crossbar and east outputs
~~~~~~~~~~~~~~~~~~~~~~~~~

In cycle ``m + 3`` the crossbar puts each group's beat on its output lanes by position, as the interface
page says, with the kind and position tags and the substitute flag, and the east registers take them at
the end of the cycle. Output lanes without a beat are zero.

Ring slave and registers
------------------------

The ring side stores each frame, forwards it or serves it, as the interface page says. Accesses to core
registers cross by a request toggle with the address, data and write flag held stable, and return by
an acknowledge toggle with the read data held stable. Both toggles pass through two-flop
synchronizers. Each side receives the other's reset through a synchronizer, keeps its side idle while
the other is in reset, and loads its last-seen toggle from the other side when either reset ends. The
counters, their snapshots and every configuration register sit in the core domain.

Size
----

The plan expected about 32,000 cells at eight lanes. The first synthesis of the complete RTL gave
51,275 logic cells (buffers and ties aside) and 9,737 registers at eight lanes, and 37,827 logic cells
and 7,334 registers at six, with the same settings (run 001 in ``runs/``). Six lanes come nearest
the planned size within the range of 6 to 10 that the architects accept, so the block is built with
``LANES`` 6: one quad (lanes 0 to 3) and one pair (lanes 4 and 5), six SRAMs, and twelve inputs for
the two instances of a chip. The largest shares per lane are the front end (about 1,700 cells), the
skew buffer (about 1,800) and the lane's eight counters with their snapshots in the core registers
(about 1,000).

RTL freeze
----------

The RTL is frozen at commit ``20d95da``: 44,626 cells after synthesis (42,706 logic cells, buffers
and ties aside), 7,442 registers, 1.288 mm2 of which the six SRAMs take 0.578 mm2 (run 008). The outline that 52%
utilization gives is fixed from here on:

=================  ================================================
Item               Value
=================  ================================================
die                1,816.32 x 1,519.56 um, long side west to east
core               1,796.2 x 1,496.9 um (1.2 to 1), 10 um inside the die
utilization        52.1% at the floorplan, counted after scan replacement
=================  ================================================

A later RTL change needs a reason from a report, a review or a failing test, and is recorded with
it in ``runs/`` or in the review table.

Two such changes came from the second review (``doc/design_review.rst``, V2 and V6): the packer pads
only a TRS0 that may start an EAV, and the payload ID check compares a link number with the lane's
position in its group. They added 138 registers (the beat counters of the packers) and removed the
unpacker's TRS word compare, for 45,627 cells and 7,580 registers in all, 1.301 mm2 with the SRAMs
(run 009). The outline above stays, now at 52.5% utilization after scan replacement, and the flow takes it
from ``CORE_FROZEN_SIZE`` in its settings rather than from the netlist.

The function faults of review rows F1 to F9 changed the packer, the flywheel, the frame length of a
group and the payload ID check. With them the block has 46,407 cells and 7,668 registers, 1.313 mm2
with the SRAMs (run 042), and the outline stays, at 53.0% utilization at the floorplan.

Floorplan
---------

The outline comes from the synthesized area at 52% utilization, counted as cell area after scan
replacement plus SRAM area, over the core area. With six lanes:

=====================================  ===============================================
Item                                   Value
=====================================  ===============================================
standard cells after synthesis         0.710 mm2 (44,632 cells with buffers)
cells after scan replacement           about 0.82 mm2
SRAMs                                  6 x 702.83 x 136.97 um = 0.578 mm2
core at 52%                            1,796.2 x 1,496.9 um (2.69 mm2), 1.2 to 1, long side west to east
SRAM column                            3 x (2 x 136.97 + 79.2) + 2 x 14.06 = 1,087.5 um
column margin                          409 um of the core height
=====================================  ===============================================

The SRAMs stand in one column at the middle of the die, lane 0 at the south, as facing pairs: the
lower lane of a pair is mirrored (MX) and the upper one upright (R0), so their pins face each other
across a 79.2 um channel that holds the read capture flops and the address and write-data drivers.
Pairs stand back to back, 14.06 um apart, with a keep-out between them. Signals cannot cross a macro on
Metal2 or Metal4, and Metal5 runs west to east over it, so the lane data crosses the column on Metal5.
The floorplan script computes the channel from the core height and stops with a message when the
column does not fit; the fallback is one row of R90 pairs across the middle of the die.

Each channel's two pin edges lie on the global router's 7.2 um grid of gcells, so a channel is 11
whole gcells, and the back-to-back gaps take up the rounding. A gcell that a macro covers only in
part loses every track that the macro covers, and with the column simply centred the first and last
gcell rows of every channel had kept a third of their vertical tracks (run 010). A 15 um keep-out
runs along both sides of the column, and no cell stands under the column's south end, between the
lowest memory and the core edge. Cells placed there were wired to the first channel around the
memory's sides, and those wires crowded the channel's west mouth.

West of the column sit the front ends, payload ID readers and packers of each lane at its SRAM's row,
and east of it the group aligners, the crossbar and the east output registers; the placer puts the
line start tables and the aligners' flags on both sides of the channels' east mouths. The ring slave
sits in the south-east. Lane ``i``'s west pins and output lane ``i``'s east pins face
SRAM row ``i``; ``xp_hold`` is on the east edge at mid-height, and the ring, scan, clocks and resets
are on the south edge. Each input port's buffer stands beside its pin, so the PHY and the
crosspoint drive a short wire. The placer places cells by connectivity inside these bounds. Regions
that hold each aligner and its lanes' tables east of the column, between its memories, were tried
twice (runs 007 and 010) and overflowed global routing both times, because the tables take their
inputs from the write side west of the column, so none is used.

Release loop
~~~~~~~~~~~~

The release decision must take one cycle: each group compares its lanes' fill and line markers, and
the result sets the next read address of every SRAM of the group, four macros for a quad. We closed
the loop in the RTL by making every input of the decision a registered flag. For each lane,
``group_aligner`` keeps ``fill >= THRESHOLD``, ``fill >= 1``, "at its end", the head's kind and stale
mark, the pairwise marker equality of every two lanes of its quad (``marker_equal``) and the pairwise
order of their markers (``older``) in flops. The next value of each flag is prepared in the cycle
before for each outcome that can follow (no read, a step, a release, a pop of the head with the
table's second entry already read out as ``next_head``), and the decision only selects among them.
So the path from the flags to the SRAM read address is a few AND-OR levels, the decision, and the
read-pointer multiplexer, and no cycle is added: the bench's workload run compares the RTL with the
reference model cycle for cycle over the sustained workload (run ``workload``, every lane above the
3G rate).

In the layout each aligner sits east of the column beside the channel mouths of its lanes' SRAMs,
where the placer puts it by connectivity: quad 0 between the first and second channels, the pair
beside the third. The loop's longest wires are the read addresses into the channels and the flags
from the tables. The worst path of the loop at the slow corner is given with each sign-off run in
``runs/`` and in the README.

Power grid
----------

Metal1 rails follow the rows and join TopMetal1 straps (2.2 um wide, 75.6 um pitch, south to north),
which are the block's supply pins. Over the SRAMs, Metal5 straps (2 um, 24 um pitch) cross the
macros' Metal4 ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins and join TopMetal1. TopMetal2 is left to the
chip. The static IR drop limit is 3% per rail at this level.

The rails join TopMetal1 through a stack of vias at every row a strap crosses, and each stack takes
a Metal2 to Metal4 track there. Two straps had stood on the column's sides, where every south-north
wire beside the column runs, and their stacks had cut those gcells' vertical capacity by a third.
The script now picks the straps' offset that keeps them farthest from the column's sides and
channel mouths (3.9 um or more in run 010).

The plan drew Metal5 straps across the cell area too. They would not remove a stack: Metal5 runs
west to east like the rails, so the rails can reach Metal5 or TopMetal1 only through the same stacks
where a TopMetal1 strap crosses them. With Metal5 straps over the rows, a strap of one net covers the
crossing of some rails of the other net, those rails lose their stack, and the grid generator cannot
join the rows between (PDN-0179, "unable to repair all channels", checked again on run 010's
floorplan). Metal5 straps over only same-net rails would need a pitch of whole row pairs and would
take about a sixth of Metal5's west-east tracks, which carry the lane data across the column, for
no need of the drop (0.1% of the 3% limit). So the cell area keeps TopMetal1 straps alone.

Clocks and resets
-----------------

``clk_core`` (137.5 MHz) clocks all but the ring side. ``clk_ring`` (25 MHz) is asynchronous to it. Each
reset is asserted asynchronously and released through a two-stage ``reset_sync`` in its own domain,
which ``test_mode`` bypasses. Clock gates (``clock_gate``) stop lane registers between valid beats and
the registers of idle groups; their test enable is ``scan_en``.

The clock tree builds ``clk_core`` to the register leaves with at most 8 sinks a leaf (the kit's fanout
limit binds clocks too). The twelve SRAM clock pins are clocked about 0.6 ns ahead of the register
leaves: the SRAM's inputs have a large internal clock delay (setup about -0.7 ns, hold 0.85 to 1.05 ns
at the slow corner), and its read access of 5.3 to 5.5 ns leaves the read capture flops the shortest
margin in the block (0.38 ns at placement with ideal clocks). Targets, measured by the project's
own script: skew within 150 ps at the slow corner and insertion delay within 1.5 ns. Each
``group_aligner`` keeps at least 6 spare sinks on ungated leaves beside its release state for the
revision B flops. ``clk_ring`` has its own small tree.

The two clocks are asynchronous. Every crossing is a two-flop ``sync_bit`` or held data qualified by
one, and the constraints bound each crossing to one core period with ``set_max_delay`` and drop its
hold check.

Scan
----

All flops are scan flops, swapped in after the floorplan and stitched by location after the first
global placement: 16 chains in ``clk_core`` of 452 or 453 flops and one of 117 in ``clk_ring``, none
mixing domains and none ending on a synchronizer's first stage. ``scan_en`` has its own buffer tree and
is also the clock gates' test enable. ``test_mode`` bypasses the reset synchronizers. Mode ``shift``
holds both at 1 by case analysis and runs both clocks at 25 MHz; mode ``func`` holds both at 0.

Revision B
----------

Revision B keeps a dual or quad group running when one of its lanes loses lock. The other lanes are
read as in revision A, and the lost lane sends black for whole lines until it can deliver lines
again. Each such group has a bit in ``LOST_LANE_ENABLE``: bit ``k`` for pair ``k`` (lanes ``2k`` and
``2k + 1``) when the pair is a dual group, and bit ``LANES/2 + q`` for quad ``q`` when it is a 2SI or
square-division group. A single group has no bit, because it has no other lane to keep running.
The block is built with ``LANES`` 6 (section "Size"), so bits 2:0 are the pairs and bit 3 is the
quad, and the estimate and the example below are for 6 lanes. At 8 lanes bits 3:0 would be the
pairs and bits 5:4 the two quads.

The change is a functional ECO of the release logic in ``group_aligner`` and ``release_group``. It
adds no datapath and no register to the map, changes no counter's width, and sends black in place of the
lost lane through the substitution that a forced release already uses. All of it hangs on one flag a
lane, ``absent``, which stays 0 while the group's bit is 0. With every bit at 0 from reset the block
therefore behaves as revision A cycle for cycle, and the sections above hold as written. ``ID``
is the same in both revisions, because the ECO stays inside the release logic; software learns the
revision from the chip's own identification.

Absent lanes
~~~~~~~~~~~~

A lane's bit is the bit of the group that it belongs to under the grouping of the next cycle, which
is the new grouping in a cycle that applies a change, and 0 in a single group. In every cycle
``absent`` is registered from that bit and the lane's ``locked`` flag, the value that ``lane_locked``
carries in revision A:

=====================================================  =========================
In cycle ``n``                                         ``absent`` in ``n + 1``
=====================================================  =========================
the bit is 0                                           0
the bit is 1 and the lane is not locked                1
the bit is 1, the lane is locked and rejoins           0
the bit is 1, the lane is locked and does not rejoin   as in ``n``
=====================================================  =========================

The lane *rejoins* in a cycle in which its front end has an EAV's TRS1 beat in stage 2 while its
flywheel is loaded (``eav_beat`` and ``eav_loaded`` at the aligner, see "Implementation"), which is
the first EAV after a lock loss that gets a marker. The core reset clears every flag. A lane disabled
in ``LANE_ENABLE`` is never locked, so a group whose bit is 1 runs without it. A member that is not
absent is *present*.

An absent lane never holds an EAV head, and the rules below rely on this. When ``phy_lock`` of a
locked lane is low at the pins in cycle ``c``, ``lock1`` is 0 from ``c + 1``, the first cycle in which
the lane is not locked. At the end of ``c + 1`` the skew buffer makes every entry of the lane's table
stale, and in the same edge ``absent`` is registered from the same ``locked`` flag. From ``c + 2`` the
lane is therefore absent (with its bit set) and holds no EAV head. While it is not locked it accepts
no EAV, and its first EAV with a marker clears the flag at the TRS1 beat, at least one cycle before
that EAV's resolve word can be written. Two cases around a loss end the same way:

* The lock falls between an EAV's TRS1 beat and its resolve word. The write register is not written
  in ``c + 1`` and the packer is emptied at its end, so a resolve word not yet written is never
  written and its EAV never enters the table. A resolve word written before ``c + 1`` added its entry
  earlier, and that entry becomes stale with the others.
* The lane is disabled in ``LANE_ENABLE``. ``lock1`` takes the register, not the quad's applied copy,
  so a write carried out in cycle ``w`` makes the lane not locked from ``w + 2``, and its entries are
  stale and its flag set from ``w + 3``, whether or not the quad has applied the change. A lane that
  holds an EAV head when the change is applied is handled as a lane whose lock falls. When its group
  releases in ``w + 2``, the lane is read in that line up to its BREAK, as under "Lock loss during a
  line" below.

Releases without a lane
~~~~~~~~~~~~~~~~~~~~~~~

Idle steps 1, 2, 3 and 6 stay as they are, and step 2 removes an absent member's BREAK and stale
heads like any other member's. Steps 4 and 5 become:

4. If at least one member is present and every present member has an EAV head, all with the same
   marker, the line is released. The present members are read, and the reference is the
   lowest-positioned present member. Each absent member is substituted for the whole line and awaits
   the line's marker, which is the reference's head marker, as after a forced release. With no member
   absent this is the normal release of revision A.
5. The forced release needs every member locked or absent. Its candidates, and the members that hold
   the chosen marker, are members with an EAV head that are not absent, so absent members take no
   part in the choice of the oldest marker. They are substituted like every member that lacks the
   chosen marker.

An absent member holds no EAV head, so the qualification in step 5 changes no decision. We keep it
so that neither the forced choice nor the reference depends on the cycle in which the stale marks
appear. The reference of step 4 is chosen from the registered ``absent`` flags and the registered
order of positions, so it is never an absent member and does not depend on the forced release's
choice. With frames of two lines or fewer, which the interface excludes, two equal markers count as
older than each other, so the group never forces, as in revision A, while step 4 is not affected.

In line, step 1 releases the next line in the cycle of the line end under the condition of step 4, so
a group that runs without a lane still starts each line in the cycle in which the previous one ends.
A configuration change waiting for the quad, or ``hold``, stops these releases as it stops any other.
An absent member is not a read member of the line, so in-line steps 1 to 3 pass it by as they pass a
substituted one: it is never stepped, never done, never judged short or long, and it sends black
beats in every step.

In the cycle after a release that substituted an absent member, that member's head entry, if it has
one, is removed and its words are discarded (``rp = vp``). This is decided from the release's record
in the first stage of the read pipeline, so it adds nothing to the release path. It is needed because
the line end and the next release fall in one cycle, so the group is rarely idle and idle steps 1 and
2 alone would leave the lost lane's old entries and words in place. An absent lane makes no word
visible, so its fill is 0 from the first release after the loss and its buffer cannot stay above the
threshold. Having no EAV head, it could not trigger a forced release anyway.

Lock loss during a line
~~~~~~~~~~~~~~~~~~~~~~~

A lane that loses lock during a line in which it is read stays a read member of that line, as in
revision A. Its words up to its BREAK are sent, then it is done and sends black to the end of the
line. It counts ``SHORT_LINE`` when its BREAK is reached before the reference's line end. When the
lock fell after its last word of the line, the BREAK sits at its line end, the lane reaches it in
the same step as the reference, and it counts nothing. From the next release on it is absent. Words
that it had written of a line not yet released are not sent, because the loss made that line's entry
stale, so that line is black.

When the lost lane is the line's reference, the reference is handed over at its BREAK, so the line
goes on with the other lanes. An absent lane holds no EAV head, so an absent reference at its end
stands at its BREAK or at a stale entry. In a cycle in which the reference is at its end and absent,
every other read member that is not done is at its end or has ``fill >= 1``, and at least one of
them is not at its end (the cycle in which revision A would end the line and count ``LONG_LINE``),
the group in line does this instead of in-line step 1:

* The line does not end, no word is read, and no member counts ``LONG_LINE``.
* The reference becomes done, counts ``SHORT_LINE`` and sends black for the rest of the line.
* From the next cycle the reference is the lowest-positioned read member that is not done.

The new reference is picked by a fixed priority over registered flags (read, done, the old reference
and the registered order of positions), so the pick stays off the path from the line end to the SRAM
read addresses. From then on the line follows in-line steps 1 to 3 as any other line and ends at the
new reference's end. When no other read member has words left in the line, each of them being done
or at its end, the line ends at the BREAK as in revision A. That includes a lost reference that was
the last read member not done, such as the one present member of a quad whose other lanes are
absent. With the bit 0 the lane is never absent, so the line ends at the reference's BREAK and the
other read members count ``LONG_LINE``, as in revision A.

A lane whose lock falls in a release cycle is not yet absent in that cycle. It is read in the
released line, and its BREAK comes after the few words it wrote. It is absent from the next cycle,
before the read side can reach that BREAK, so as the reference it hands over there like any other.
A reference that has already rejoined when its BREAK is reached, which takes reads held up for more
than a line as under a long ``hold``, ends the line there as in revision A.

When every member is absent the group releases nothing and its output lanes stay idle, as in
revision A, while idle steps 1 and 2 empty its tables. The first lane to rejoin restarts the group
alone (step 4 with one present member), and the others rejoin one by one as below.

Black
~~~~~

A substituted member sends ``40'h10200_10200`` in every beat of its line, as in revision A: two words
that each hold 0x200 in bits 9:0 and 0x040 in bits 19:10. Revision B keeps these words for every
payload. Choosing them by payload format would change the unpacker and the crossbar, which lie
outside the release logic. Bits 19:10 carry data stream one of a 3G-SDI level A link and bits 9:0
data stream two, so whether the words are black depends on the mapping that the link carries. For
the mappings of SMPTE ST 425-1:

==============================  ===================  ===================  =============================
Mapping                         Data stream one      Data stream two      Result
                                (bits 19:10)         (bits 9:0)
==============================  ===================  ===================  =============================
level A 4:2:2 Y'C'bC'r 10 bit   Y' 0x040             C'b and C'r 0x200    black (1080p50 and 1080p60,
                                                                          and each link of a 2SI or
                                                                          square-division quad)
level A 4:4:4 Y'C'bC'r 10 bit   Y' and alpha 0x040   C'b and C'r 0x200    black, with or without alpha
level A 4:4:4 R'G'B' 10 bit     G' and alpha 0x040   B' and R' 0x200      not black: flat magenta at
                                                                          about half level
level A 4:4:4 12 bit            0x040 in every word  0x200 in every word  not black (R'G'B', Y'C'bC'r
                                                                          and X'Y'Z')
level A 4:2:2 Y'C'bC'r 12 bit   0x040 in every word  0x200 in every word  not black, with or without
                                                                          alpha
level B dual link, dual stream                                            not carried by the block
==============================  ===================  ===================  =============================

The 12-bit mappings spread each sample over more than one word, and these constants do not form
black samples there. Level B is not carried by the block at all: its TRS holds four words of
0x3FF and eight of 0x000, so the front end takes every TRS for a SAV and no line of it is accepted.
Where the words are not black, the lost lane's positions carry a flat line of another colour. That
is a limitation of revision B, and the router customer's approval must accept it. The substitute bit
of ``xp_tag`` marks every such beat in any format, so a later stage can blank it. The black line
holds no TRS, line number, CRC or ancillary data, so it has no payload ID either.

==============  ===================================================================================
Group kind      Output of a lost lane at position ``p`` of the group based at lane ``b``
==============  ===================================================================================
dual, square    output lane ``b + p``: black beats, ``xp_sol`` on the first beat of each line with
division        the rest of the group, tag position ``p``, the group's kind, substitute 1
2SI             output lanes ``b`` and ``b + 1`` for ``p`` 0 or 1, ``b + 2`` and ``b + 3`` for ``p``
                2 or 3: the lost lane's word is 0x10200 (word 0 for an even ``p``, word 1 for an odd
                one) beside its partner's data, and both output lanes are flagged substitute
==============  ===================================================================================

Rejoin
~~~~~~

From the cycle after it rejoins, the lane is an ordinary member. A release of the group's next line
needs its EAV head with an equal marker (idle step 4 or in-line step 1), and the forced release at
``THRESHOLD`` applies to it as before. Its first line with a marker falls in one of two cases:

* The group has already released that marker while the lane was absent, so the lane awaits it. This
  is the usual case when the lane lags the others. The line is late, counts ``LATE_LINE`` and is
  discarded. The lane is read from its next line, at whose start the group waits for it once, as step
  4 waits for any member.
* The group has not released it yet. The line is accepted like any other, and the group reads it
  with the others, waiting at its start if the lane is now the latest.

The rejoin is taken at that TRS1 beat for two reasons. Before its flywheel is loaded the lane cannot
deliver a line, and a group that waited for it then would stall by ``THRESHOLD`` words at every line
of the relock, as revision A does. A rejoin at the first accepted line would never come for a lane
that lags, because every release would substitute the lane before its EAV arrived and make that
line late.

A rejoined lane never holds a head older than the group's next marker, so step 5 cannot release it
alone with a line that the running lanes have already sent. Every line released while the lane was
absent made it await that marker, which refuses the line if it comes afterwards (also when the
release falls between its TRS1 beat and its resolve word, as in "Late lines"), and an absent lane
holds no EAV head that could be older. If the line that the group waits for is refused for another
reason, such as a short table, the group forces at ``THRESHOLD`` as in revision A.

Enable and grouping changes
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A write of ``LOST_LANE_ENABLE`` carried out in cycle ``w`` changes the bit at the end of ``w`` and the
flags at the end of ``w + 1``, so release decisions and the handover of a lost reference use it from
``w + 2``. A line already released keeps its read and substituted members to its end.

* Bit set while a lane is down. An idle group that the unlocked lane stalls releases without it from
  ``w + 2``, once its present members hold a common line again (their stale heads go first). A group
  in line finishes the line as in revision A, and its line end releases the next line without the
  lane if it comes in ``w + 2`` or later. A line end in ``w`` or ``w + 1`` finds the flag still 0,
  so the group becomes idle. Idle step 2 then removes the lost lane's BREAK, and before it any old
  entries ahead of the BREAK, one a cycle, and the next line leaves two cycles after the line end,
  one more for each old entry ahead of the BREAK. A lost reference that reaches its BREAK before
  ``w + 2`` ends the line there as in revision A.
* Bit cleared while a lane is absent. Releases up to ``w + 1`` still leave without it. The line in
  progress ends with the lane black, and at its end the group waits for the lane as in revision A,
  first for its lock and then for its lines, forcing at ``THRESHOLD`` once it is locked. A lost
  reference that reaches its BREAK from ``w + 2`` on ends the line there as in revision A. A lane
  that is locked again but has not rejoined is an ordinary member at once, and the group waits for it
  at every line start, up to ``THRESHOLD`` words, until it delivers lines, as after a relock in
  revision A.
* Regroup while a lane is down. The change waits until the quad's groups are idle, and it stops
  releases without a lane like any other. A group that runs without a lane still ends its line, so
  the change is applied. The flag follows the bit of the grouping of the next cycle, so the lane stays
  absent in its new group when that group's bit is 1 and becomes an ordinary member otherwise, which
  includes every single group.

Counters and ERROR
~~~~~~~~~~~~~~~~~~

A lost lane's lines count by the rules of revision A:

================  ======================================================================================
Counter           Counts around a lost lane
================  ======================================================================================
``SHORT_LINE``    on the lost lane, the line in which its lock fell, when its BREAK is reached before the
                  reference's line end, and on a lost reference when it hands the reference over
``LONG_LINE``     on each other read member not at its end, when the line ends at the BREAK of a lost
                  reference that is not absent there (the bit clear or set too late for it, or the lane
                  already rejoined, as in "Lock loss during a line" and "Enable and grouping changes")
``SUBST_LINE``    on the lost lane, every line released while it was absent
``DROPPED_LINE``  on the lost lane, each EAV after the relock before its flywheel is loaded (one or two)
``LATE_LINE``     on the lost lane, its first line with a marker, when the group had already released it
================  ======================================================================================

The black lines of an absent lane are consecutive substitutions. Each raises the lane's count, and
``ERROR`` is set at the release that brings it to ``SUBST_LIMIT``, so a loss of that many lines leaves
a sticky record beside the live ``LOCK_STATUS``. The first release that reads the lane again sets the
count to zero. ``SUBST_LINE`` stops at 0xFFFF after about one second of 1080p60.

A lane disabled in ``LANE_ENABLE`` in a group whose bit is set is absent for as long as it stays
disabled. It counts ``SUBST_LINE`` at every line and sets its ``ERROR`` bit after ``SUBST_LIMIT``
lines, although nothing was lost. Software clears the group's bit, or the lane's ``ERROR`` bit, as it
needs. Gating the count by the enable would add logic for a case that software already controls.

Latency and lane fill
~~~~~~~~~~~~~~~~~~~~~

A group that runs without a lane follows the rules of revision A for its present members, and each
line still starts in the cycle in which the previous one ends. The 14-cycle bound then holds from the
group's latest present lane. Black beats are valid beats sent in the cycles in which the present
members are read, so every output lane of the group, the lost lane's included, keeps the lane fill of
revision A, at least 54%. The bound is not promised for the running lanes in these cases:

* After the loss of the group's latest lane. The running lanes still hold the words that came while
  the group waited for it, as many as its lag, and a step reads one word a cycle. A 3G lane writes
  about 0.68 words a cycle, so the group is back within the bound after about three cycles for each
  word of that lag.
* At a handover. The cycle in which the lost reference is handed over reads nothing, so the words
  read after it may leave one cycle late until the group has caught up, about three cycles later.
* At the rejoin. From the line at which the group waits for the rejoined lane, the bound holds from
  that lane if it is the latest, and the running lanes' output pauses once for its lag (below
  ``THRESHOLD`` words, or it is substituted). If the lane's table still holds old entries then, idle
  step 2 removes one a cycle before that line can leave, so it may leave that many cycles late plus
  one. This takes more old entries than releases during the loss, which needs a backlog of two lines
  or more in the lane's buffer when it lost lock, as after a long ``hold``.
* At a line end in the two cycles after a write that sets the bit. The next line leaves two cycles
  after that line end, one more for each old entry ahead of the lost lane's BREAK, as above.

Example: a quad losing lane 2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A square-division quad runs on lanes 0 to 3 at positions 0 to 3 with bit 3 of ``LOST_LANE_ENABLE``
set (the quad's bit at 6 lanes, bit 4 at 8 lanes), 1080p lines of 1,100 beats (about 2,040 cycles)
and ``SUBST_LIMIT`` 8. Lane 2 is the group's
latest lane, 12 beats (15 words, about 22 cycles) behind the others, and lane 0 is the reference. Lane
2 loses lock at beat 400 of line 100 and is locked again at beat 400 of line 103.

=====  ========================================================  ===========  ============================
Line   Lane 2                                                    Its output   Lane 2 counts
=====  ========================================================  ===========  ============================
100    lock falls at beat 400, BREAK, read up to it, then done   data, black  ``SHORT_LINE``
101    not locked, released without it, its BREAK head and       black        ``SUBST_LINE``
       words cleared in the next cycle
102    not locked                                                black        ``SUBST_LINE``
103    locked again at beat 400, no TRS before EAV 104           black        ``SUBST_LINE``
104    EAV without a marker, flywheel not loaded                 black        ``SUBST_LINE``, ``DROPPED_LINE``
105    EAV without a marker, its CRC beat loads the flywheel     black        ``SUBST_LINE``, ``DROPPED_LINE``
106    EAV 106 with a marker, rejoin, late                       black        ``SUBST_LINE``, ``LATE_LINE``
107    read with the others                                      data         none
=====  ========================================================  ===========  ============================

Lanes 0, 1 and 3 keep their lines throughout. Once lane 2 is done in line 100, the group reads the
15 words that they hold beyond it, one a cycle, and is back within the bound about 46 cycles later.
Lines 101 to 106 start about 22 cycles earlier than line 100 did. Around the rejoin:

* In cycle ``n`` line 105 ends at lane 0's EAV 106. Lanes 0, 1 and 3 hold EAV 106 and lane 2 is
  absent, so line 106 is released without it in the same cycle, and lane 2 awaits 106.
* About 22 cycles later lane 2's EAV 106 TRS1 beat comes with the flywheel loaded. The line is late,
  and lane 2 is present from the next cycle.
* In cycle ``p`` line 106 ends at lane 0's EAV 107. Lane 2 holds no EAV head, so nothing is released
  and the group is idle from ``p + 1``. Step 1 discards lane 2's words while its table is empty.
* About 22 cycles later lane 2's EAV 107 resolve word is written, and in the next cycle step 4
  releases line 107 on all four lanes with lane 0 as reference. The group runs at the pace of lane 2
  again.

Lane 2 had six black lines in a row, fewer than ``SUBST_LIMIT``, so ``ERROR`` stays clear. Had the
lock stayed away two lines longer, bit 2 of ``ERROR`` would be set at the release of line 108. In a
2SI quad, output lanes 2 and 3 would carry lane 3's words beside black words in lines 101 to 106,
both flagged substitute.

Had lane 0, the reference, lost lock at beat 400 of line 100 instead, the group would read line 100
up to lane 0's BREAK, about 500 words into the line. In the cycle in which lane 0 stands at its BREAK,
it becomes done and counts ``SHORT_LINE``, no word is read, and from the next cycle lane 1 is the
reference. Lanes 1 to 3 send the remaining 875 words or so of line 100 with black on output lane 0,
none of them counts ``LONG_LINE``, and line 101 is released at lane 1's EAV 101 without lane 0, with
lane 1 as reference.

Implementation
~~~~~~~~~~~~~~

The estimate counts the cells on the signals that the change touches, for the 6 lanes of this build
(one quad aligner with its quad and two dual groups, and the pair's aligner with one dual group) and
for 8 lanes (two quad aligners). Replaced cells take one more input than the cells they replace.

=========================================================================  =============  =============
Change                                                                     6 lanes        8 lanes
=========================================================================  =============  =============
``absent`` of each lane, its next value and the rejoin term                18, 6 flops    24, 8 flops
each lane's bit under the next grouping                                    7              10
``lane_locked`` is ``locked`` or ``absent``                                6              8
``head_ready`` is ``head_eav`` or ``absent``, for the agreement alone      6              8
``marker_equal`` also set for a pair with a lane absent in the next cycle  7              12
``pop`` and ``discard`` after a release that substituted an absent lane    12             16
present and absent members of each group, the release without a lane       8              12
EAV heads qualified by ``absent`` for the forced release                   6              8
reference and marker source of a release without a lane                    18             32
handover condition, beside the line end                                    19             30
new reference at a handover, and its load into ``reference``               18             32
**new cells**                                                              **125**        **192**
``read_release`` and ``substitute`` of each member take ``absent``         20 replaced    32 replaced
the marker and late-line choice take the present member's                  10 replaced    16 replaced
``done_now`` and the line end take the handover                            14 replaced    22 replaced
**replaced cells**                                                         **44**         **70**
=========================================================================  =============  =============

With 6 lanes the ECO thus adds about 125 cells and 6 flops and replaces 44 cells, 169 cells or about
0.4% of the block's 45,627 cells. The requirements put revision B at roughly 80 gates and 6 flops, an
estimate made before the design was worked through. Handing a lost reference over, rather than ending
the line on every lane, takes about 37 new cells and 14 replaced ones. Choosing the reference of a
release without a lane among the present members, rather than through the forced release's choice,
takes about 8 more and 10 replaced. The limit that binds the ECO is the specification's: it moves at
most 1% of the instances, and its new flops join existing clock leaves and scan chains. About 170
cells touched in the aligners' area, at 52.5% utilization, are expected to stay well inside it. These
are estimates, and the ECO run gives the real counts.

Synthesized alone, revision B's quad aligner grows by about 150 cells and the pair's by about 65,
with the 6 flops. The ECO of run 012 added 1,925 cells, removed 651, resized 686 and moved 522
(0.93% of the placed cells): most of these are the buffers, larger cells and rebuilt gates with
which the repairs brought the grafted logic into the loop's timing (``runs/012_revision_b_closure.rst``).

The marker agreement compares every pair of members. ``group_aligner`` registers ``marker_equal``
for every ordered pair of its lanes, and ``release_group`` requires all pairs with the lower lane
first to agree: the six pairs of a quad, of which a dual group in the quad uses one, and the one pair
of the last pair's aligner. Revision B sets each of these seven flags also when a lane of the pair
will be absent in the next cycle, so only the present members must agree. The flags with the higher
lane first serve only the forced release's test of which members hold the chosen marker, which takes
present members alone, and they stay as they are.

A release without a lane takes the read-all path of a normal release, with each member's
``read_release`` gated by its being present, so the path from the line end to the SRAM read addresses
keeps its depth. Every new input of the decision is a registered flag or a configuration bit.
``head_ready`` puts one OR of two registered flags ahead of the agreement, and the handover
condition, formed from registered flags beside ``others_ready``, adds one input to the line end's
last gate. The choices of a reference end at the ``reference`` flops and the awaited markers, off the
release path. At a handover the quad takes its new reference from the choice that picks a forced
release's reference, which is idle while the group is in line, and a dual takes its other member.
Single groups are left unchanged.

The rejoin needs an EAV's TRS1 beat and the flywheel's ``loaded`` flag at the aligner. The beat is
there already: the late-line wait (``await_valid``, ``await_marker``) sits in ``group_aligner``, which
takes each front end's ``trs_eav`` as ``eav_beat`` together with ``eav_marker``. The ``loaded`` flag
(``eav_loaded``) goes today only to the lane's skew buffer, whose packer sits west of the SRAM column.
The ECO takes ``eav_loaded`` of each lane to its aligner, which makes six new nets across the column,
one a lane, and the AND with ``eav_beat`` joins the next value of ``absent`` (the first row above).
Decoding the rejoin beside the front end would also need one net a lane, and a cell there. Taking
``eav_loaded`` across keeps the new long wire on a flop output, while ``eav_beat``, which comes
through the aligner's shifter late in the cycle, keeps its existing route. The four
``LOST_LANE_ENABLE`` bits come from the core registers in the ring slave, in the south-east, on the
aligners' side of the column, so they cross no macro. The six ``absent`` flops use the spare sinks
beside the aligners, four in the quad's and two in the pair's, and join the scan chains there. At 8
lanes each quad's aligner would take four.

Eight-lane derivative
---------------------

Heron-SDIRX-8 is the block at ``LANES`` 8, the count that the plan first asked for. It has revision
B's function and is laid out from scratch, not as an ECO. Its RTL is revision B's (the base RTL with
the patches of ``eco/`` applied) under the top module ``heron_sdirx8``, so its LEF macro and GDS cell
have a name of their own. ``make sdirx8-src`` makes the copy in ``build/sdirx8/src`` as revision B's
copy is made, renames the top, sets the default of ``LANES`` to 8, moves the top to
``rtl/heron_sdirx8.sv`` and fails if an edit does not take. Instance names are those of the base
(``u_lane[i].u_skew``, ``u_quad[q].u_aligner`` and so on). With every ``LOST_LANE_ENABLE`` bit at
0 the derivative behaves as revision A, and the sections above hold with 8 lanes in place of 6.

Lanes, quads and pairs
~~~~~~~~~~~~~~~~~~~~~~

Eight lanes make two quads and no last pair, so both group aligners are quad aligners and each
quad's ``GROUP_MODE`` field takes all four values. The dual groups are pairs inside the quads.

=====  =========  ========================  ===================================  ==================
Quad   Lanes      Aligner                   Pairs (dual groups)                  Quad's enable bit
=====  =========  ========================  ===================================  ==================
0      0 to 3     ``u_quad[0].u_aligner``   pair 0 (lanes 0, 1), pair 1 (2, 3)   bit 4
1      4 to 7     ``u_quad[1].u_aligner``   pair 2 (lanes 4, 5), pair 3 (6, 7)   bit 5
=====  =========  ========================  ===================================  ==================

Lanes 4 and 5 as a dual are therefore one of two groups of quad 1, where at 6 lanes they were the
pair's only group. Under the rule of revisions A and B a write for lanes 6 and 7 would then cost
lanes 4 and 5 a line (section "Groups"), so the derivative applies its configuration per group
(below). A 2SI quad 1 leaves on output lanes 4 to 7 as quad 0 does on output lanes 0 to 3.

Configuration per group
~~~~~~~~~~~~~~~~~~~~~~~

In Heron-SDIRX-8 a quad's aligner keeps its applied copy of ``GROUP_MODE`` for the whole quad and
of ``LANE_POSITION`` for each group, and has no applied copy of ``LANE_ENABLE``. A change *waits for
a group* when the quad's ``GROUP_MODE`` field differs from the applied one, or when the position
field of one of the group's members (under the applied grouping) differs from its applied one.
This takes the place of "a configuration change waiting for the quad" in idle step 3 and in-line
step 1, so a group for which nothing waits releases as if no write had come.

* ``LANE_POSITION``. A group whose position fields differ makes no new release, and at the end of
  a cycle that it starts idle its members' applied fields take the registers' values. Decisions
  under the new positions start in the next cycle. A write that changes the fields of several groups
  is applied by each group at its own line end.
* ``LANE_ENABLE``. The register acts only through ``lock1`` (section "Decoding (ahead of edge 1)"),
  and nothing waits.
* ``GROUP_MODE``. The whole quad waits as in revisions A and B, and once every group of the quad is
  idle the applied mode and all four lanes' applied positions take the registers' values at the end
  of that cycle. A position change pending at the same time is applied with it.

The cases of section "Groups" then come out as follows on quad 1:

====  ==============================================  ==============================  ===========================
Case  Grouping and write                              Wait of the untouched groups    Outcome for them
====  ==============================================  ==============================  ===========================
1     two duals whose lines start 1,000 cycles        none                            no line lost, no
      apart; bit 7 of ``LANE_ENABLE`` cleared, or                                     ``DROPPED_LINE`` or
      the fields of lanes 6 and 7 in                                                  ``SHORT_LINE``, latency
      ``LANE_POSITION`` swapped, just after lanes                                     within 14 cycles
      6 and 7 start a line
2     case 1 with bit 7 set again while lanes 6 and   none                            as case 1
      7 wait for lane 7's lock
3     four singles whose lines start 500 cycles       none                            as case 1
      apart; lane 7's field of ``LANE_POSITION``
      written just after lane 7 starts a line
4     any grouping; ``GROUP_MODE`` of quad 1          until every group of quad 1     as in revisions A and B
      written                                         is idle
5     two duals as in case 1; ``GROUP_MODE`` of       until the mode is written       the dual applies its
      quad 1 written, the field of lane 4 or 5 in     back, then one cycle            positions and releases in
      ``LANE_POSITION`` changed, and the mode                                         the next cycle, before
      written back while lanes 4 and 5 are held                                       lanes 6 and 7 end their
      idle                                                                            line
====  ==============================================  ==============================  ===========================

In case 5 the held dual is the one with the position change, and it stops waiting as soon as the
mode is back, because nothing else waits for it. Revisions A and B keep it waiting until lanes 6
and 7 end their line (on quad 0, lanes 2 and 3), and when the duals' lines start 550 cycles apart it
drops that line.

The touched group itself waits for its own line end only. In case 1 lane 7 stays a member of its dual
and is never locked while it is disabled. With the dual's bit in ``LOST_LANE_ENABLE`` clear the dual
then waits for it as after a lock loss (section "Lost lock"), and lane 6 drops its lines until lane
7 is enabled again.

Registers at eight lanes
~~~~~~~~~~~~~~~~~~~~~~~~

The map is the same, with wider fields. ``ID`` reads 0x0801, and the lane registers (``LANE_ENABLE``,
``ERROR``, ``LOCK_STATUS`` and ``PID_STATUS``) hold bits 7:0. The counters take addresses 0x10 to
0x4F. The interface page gives the whole map at 8 lanes. The fields that follow the grouping are:

======================  =====  ================================================================
Register                Bits   Fields
======================  =====  ================================================================
``GROUP_MODE``          3:0    quad 0 in bits 1:0, quad 1 in bits 3:2
``LANE_POSITION``       15:0   lane ``i`` in bits 2i+1:2i, lanes 0 to 7
``LANE_POSITION_HI``    none   reads 0
``LOST_LANE_ENABLE``    5:0    pair ``k`` in bit ``k`` (bits 3:0), quad 0 in bit 4, quad 1 in bit 5
======================  =====  ================================================================

Scan
~~~~

The derivative keeps the base's 17 chains and scan ports: 16 chains in ``clk_core`` and one in
``clk_ring``. Synthesis gives 10,089 registers, of which 117 are in ``clk_ring`` (the ring frame's
115 and the ring reset synchronizer's 2, as at 6 lanes), so the core chains hold 623 or 624 flops
each. The layout swaps and stitches them as in the base.

Size at eight lanes
~~~~~~~~~~~~~~~~~~~

``make sdirx8-synth`` synthesizes the derivative flat with the base's script and settings:
62,620 cells, 10,089 of them registers, and 1.751 mm2, of which the eight SRAMs take 0.770 mm2.
Revision B at 6 lanes gives 45,615 cells, 7,586 registers and 1.301 mm2 with the same script
(``make revb-synth``). The estimate of the layout that synthesis makes meets the clock at both
counts. The derivative's limits give its size as 64,000 cells, and the sign-off command's size check
holds synthesis to 1.5 times that.

The table gives the size by unit. It comes from ``make sdirx8-units``, which synthesizes both
counts again with each unit kept whole and built in place, so its totals are about 1% above the
flat runs. Cells count each SRAM as one cell, and the areas include the SRAMs.

======================  ==========  ===============  =================  =====================
Unit                    Instances   Cells (6 / 8)    Registers (6 / 8)  Area, mm2 (6 / 8)
======================  ==========  ===============  =================  =====================
``lane_frontend``       a lane      10,854 / 14,546  1,542 / 2,056      0.169 / 0.225
``payload_id_reader``   a lane      2,451 / 3,240    342 / 456          0.036 / 0.048
``skew_buffer``         a lane      13,957 / 19,094  2,658 / 3,544      0.809 / 1.082
``payload_id_check``    one         406 / 607        66 / 88            0.007 / 0.009
``group_aligner``       two         5,883 / 8,803    404 / 570          0.073 / 0.108
``lane_crossbar``       one         3,914 / 5,815    823 / 1,097        0.068 / 0.096
``ring_slave``          one         8,419 / 10,917   1,747 / 2,274      0.144 / 0.187
top level               one         160 / 252        4 / 4              0.001 / 0.002
**total**                           46,044 / 63,274  7,586 / 10,089     1.306 / 1.757
======================  ==========  ===============  =================  =====================

At 8 lanes a lane takes about 1,820 cells of front end, 405 of payload ID reader and 2,390 of skew
buffer with its SRAM, and the ring slave grows by about 625 cells a lane for the lane's eight
counters and their snapshots. The group aligners grow by half, because the 6-lane block's second
aligner serves a pair (1,522 cells against 4,361 for a quad aligner), and the crossbar grows with
its output lanes.

Function and its bench
~~~~~~~~~~~~~~~~~~~~~~

The sign-off bench of the derivative is revision B's bench compiled at 8 lanes (``HERON_TB_LANES``
8 in the design description that ``make sdirx8-src`` writes). Its runs are written for any even lane
count from 6: at 8 lanes lanes 6 and 7 take the positions of lanes 4 and 5 with bit 1 set, so that
they form quad 1's second dual or complete quad 1. The twelve runs then cover both quads as 2SI and
square-division groups at once (run ``quads``), quad 1 as two duals in the sustained workload, quad 1
as four singles with a lock loss on lane 6 (run ``errors``), revision B's lost-lane runs on quad 0,
on quad 1 with its own bit alone set, and on the dual of lanes 6 and 7 inside quad 1, and the reset
and register runs. ``make sdirx8-check`` lints the RTL at 8 lanes and runs the sustained workload
against the reference model. The design description also sets ``HERON_TB_GROUP_APPLY``, which
gives the reference model and the bench the derivative's configuration per group.

``make group-apply-check`` runs the bench cases of configuration per group, ``group_duals`` (cases 1
and 2 of section "Configuration per group") and ``group_singles`` (case 3), on quad 1 of the
derivative and on quad 0 of both six-lane revisions, and ``mode_restore`` (case 5) on both quads of
the derivative and on quad 0 of the revisions. The first two use 1080p lines and are not among the
sign-off runs. ``mode_restore`` uses lines of 600 beats and joins the derivative's reset run
(``core_reset,ring_reset,mode_restore``), because the sign-off command takes no more runs. It is
there for a mutant of the sign-off draw on the patched RTL that applied a group's positions while a
mode change still waited (number 31, ``!mode_waiting`` held at 1 in quad 0's aligner), which the
other runs missed and which releases that dual one cycle early in case 5. The run changes one lane's
field at a time, in bit 1, which a dual ignores, and each of the eight lanes takes a turn, because
such a mutant may touch one lane's field alone, and a group whose other lane still waits shows
nothing.

The sign-off command's function checks on the derivative (``signoff run signoff/heron_sdirx8.toml
--only lock,design,bench,coverage,mutants`` at commit ``0603824``) gave:

=======================  ======================  ==============================================
Item                     Limit                   Result
=======================  ======================  ==============================================
bench                    twelve runs pass        all pass, 22 s of simulation together
lane fill (workload)     at least 54%            55.0%
latency (workload)       at most 14 cycles       13 cycles
line coverage            at least 90%            98.9% (1,139 of 1,152)
branch coverage          at least 90%            97.8% (448 of 458)
mutants, all             26 of 30                29 of 30
mutants, control         14 of 20                19 of 20
=======================  ======================  ==============================================

The two survivors are revision B's two at 6 lanes, here in quad 1's aligner: ``read_member``
of a single group held at 1 (mutant 93) and lane 1's comparison of its EAV marker with head 1 in a
dual (mutant 25). ``make sdirx8-mutant-proof`` proves each equal to the RTL from reset on a quad
aligner, and ``make sdirx8-mutant-proof-case`` shows that the same proof finds the comparison with
head 0.

On the RTL with configuration per group, and ``mode_restore`` added to the run
``lost_quad_square``, the same checks give the same figures: the twelve runs pass, coverage is
98.9% of lines and 97.9% of branches, and 29 of 30 and 19 of 20 mutants are caught (run 039). The
survivors are the same two changes (numbers 27 and 95 of that draw, 25 and 97 of run 043's), and
``make sdirx8-mutant-proof`` still proves both.

Outline and floorplan
~~~~~~~~~~~~~~~~~~~~~

The outline comes from the derivative's first synthesis, counted as the base's was: cell area after
scan replacement plus SRAM area, at 52% utilization, 1.2 to 1 with the long side west to east.

=====================================  ===============================================
Item                                   Value
=====================================  ===============================================
cells after scan replacement           1.128 mm2 (1,127,944 um2)
SRAMs                                  8 x 702.83 x 136.97 um = 0.770 mm2
core at 52%                            1.898 mm2 / 0.52 = 3.650 mm2
core, on rows of 3.78 um               2,090.88 x 1,742.58 um (3.644 mm2, 52.1%)
die, with 10.08 and 11.34 um margins   2,111.04 x 1,765.26 um (3.727 mm2), aspect 1.196
SRAM column                            4 x (2 x 136.97 + 79.2) + 3 gaps = 1,454.7 um
column margin                          288 um of the core height
=====================================  ===============================================

From here on the outline is fixed (``CORE_FROZEN_SIZE`` in ``derivative/config.mk``), and the
sign-off configuration holds the die area to it as a goal.

The eight SRAMs stand in one column of four facing pairs at the middle of the die, lane 0 at the
south, as in the base. Two columns were weighed and not taken: each quad's loop would then span
two columns and a channel of cells between them, and every lane's data would cross both columns
on Metal5. In one column the core's height leaves room for the full 80 um channels (rounded to 11
gcells, 79.2 um), and the same rules as the base hold: each pin edge on the 7.2 um gcell grid, 15 um
keep-outs on the column's sides and between pairs, no cells under the column's south end, the
Metal2 corridor beside the column, and every input's buffer at its pin. Quad 0 takes the two
southern pairs and quad 1 the two northern ones, so each quad's loop spans its own 720 um of the
column and never the other quad's. The placer places the aligners and the line start tables by
connectivity, as in the base; regions were not tried again, after runs 007 and 010. Global
placement keeps logic out of the pin channels (soft blockages over them), because the memories'
pin nets need the channels' horizontal tracks, and the detailed placer and the repairs then put
about 700 cells into each. The ring slave's 2,276 registers fill the south-east, east of quad 0's
memories, so quad 0's tables and aligner stand west of the column beside their write side, while
quad 1's tables and aligner stand east of the column at its rows. Both loops close with margin
(1.37 and 1.16 ns at the slow corner, run 039). The crossbar's output registers stand along the
east edge.

Lane ``i``'s west pins and output lane ``i``'s east pins face SRAM row ``i``, as in the base. The
first layout (run 015) kept global routing free of overflow on that order: after repair no gcell
edge was over capacity, the four layers' use was 21 to 23% on Metal2 to Metal4 and 17% on
Metal5, and the tightest gcell, inside the channel of lanes 2 and 3, stood at 107% of what detailed
routing can fill, with 0.1% of the die above 100%. No other order was needed.

Clock distribution
~~~~~~~~~~~~~~~~~~

On this die the tree builder alone made leaves 11 stages deep and missed the targets of section
"Clocks and resets" at the slow corner (1.719 to 1.936 ns and 0.216 ns in run 016). The derivative's
``clk_core`` is therefore carried by a trunk that the layout scripts build from the placed registers,
and the tree builder only builds the local trees under the trunk's taps.

The clock and reset pins stay where pin placement puts them, on the south edge:

================  ==========
Pin               x (um)
================  ==========
``clk_core``      992.06
``clk_ring``      1034.30
``rst_core_n``    1076.54
``rst_ring_n``    1118.78
================  ==========

They lie under the column's south end (y 11.34 to 165.43), which a hard placement blockage closes
to cells. In run 016 the clock root therefore stood about 300 um from its pin, and the resets' first
cells 324 to 493 um from theirs. We open rows beside the pins instead of moving them. A notch of the
blockage, 30 um wider than the pins on each side and 30 um tall (``COLUMN_NOTCH_MARGIN`` and
``COLUMN_NOTCH_HEIGHT``), becomes a soft blockage over x 962.1 to 1149.0 um and y up to 41.3 um.
Global placement still keeps logic out of it, and the clock roots and the reset buffers are placed
in it at their pins. The ring clock's root, ``clock_ring``, stands at ``clk_ring``'s pin, and the
tree builder builds the ring's tree under it.

Two roots, ``clock_root_west`` and ``clock_root_east``, stand beside ``clk_core``'s pin on the
port's net, which also feeds the memory branch. Each root drives the bands of its side of the
column, and each band buffer drives its band's taps and gate taps. Every trunk cell is a
``sg13g2_buf_16``, placed and fixed by the script:

======  =====  ==============  ====  ===============
Side    Bands  Regions a band  Taps  Registers a tap
======  =====  ==============  ====  ===============
west    6      1               6     262 or 263
east    4      3               12    323 or 324
======  =====  ==============  ====  ===============

The trunk is built after global placement, from the placed sinks where the scan chains are
stitched, and fixed before detailed placement, so the regions follow the registers where the placer
put them. Each side's ungated registers are cut into bands from south to north and each band into
regions from west to east, all of equal register count (``CLOCK_TAPS_WEST`` and
``CLOCK_TAPS_EAST`` give bands and regions a band). The east side has larger regions because it also
holds the ring slave's registers. A tap stands at the mean of its registers. Each gate tap drives up
to 8 gates from the mean of its gates, and hangs on the nearest band with a free place, so that no
band drives more than 8 cells (the kit's fanout limit). Run 019 has 55 gate taps. A band buffer
stands at the middle of what it drives.

Of the 9,964 register clock pins of ``clk_core`` in run 019, 5,452 are ungated and 4,512 sit behind
the 96 clock gates. The gate, ``sg13g2_slgcp_1``, is an X1 cell and slower than a ``buf_16`` level
(0.23 against 0.16 ns in the budget below), so a gated branch gets one buffer level fewer than an
ungated one and the gate takes the place of that level. Before the trunk is built, each gate is
copied by location until it drives at most two ``sg13g2_buf_8`` leaf drivers of at most 8 registers
and its registers span at most 120 um in half perimeter (``CLOCK_GATE_SPAN``). The copies share the
gate's enable and test enable. Run 019 has 439 gates (96 and 343 copies) and 758 gated leaf
drivers. The stages from the pin, as routed in run 019:

==========  ==================================================================  ======
Register    Cells from the pin                                                  Count
==========  ==================================================================  ======
ungated     root, band, tap, then two to four levels of the builder's tree      5 to 7
            (``buf_16``, ``buf_8``, ``buf_2``)
gated       root, band, gate tap, gate, leaf driver (``buf_8``)                 5
==========  ==================================================================  ======

The tree builder builds one tree under each tap and none elsewhere. Its nets are the 18 tap nets and
the ring clock's root net, with sinks clustered by 8, a skew bound of 0.1 ns and a slew aim of
0.08 ns at the registers. The kit's fanout limit of 8 is set as a constraint ahead of it, since
without one the builder left a tap buffer driving 12 cells. Root and band nets take a non-default
rule of double width and spacing, and the router chooses their layers from Metal2 to Metal5. The
memories block Metal2 and Metal4 over the column, while Metal3 and Metal5 cross it, so the trunk's
south-north runs pass beside the column.

The memory branch is the base's. One ``buf_16`` at the west mouth of each of the four pin channels
drives one ``buf_8`` leaf in the channel, which clocks the four memory clock pins of its facing pair,
and a ``buf_16`` root feeds the channel buffers from the port's net. The memories are clocked 0.6 ns
ahead of the mean register leaf, and delay cells go ahead of the root while the memories are early
by more than half a cell against that advance. The base places the root at the column's south-west
corner, 462 um from the pin, so that the pin's driver saw the wire to it. In the derivative the
branch's first cell is moved beside the pin once the branch is built, and its wire hangs on a
``buf_16`` instead.

The groups are balanced on the routed database. At the clock-tree stage the placement estimate
prices the long trunk wires at the flow's clock-wire average (2.49 ohm/um), far above Metal4 and
Metal5 at double width. In run 019 it read the taps' inputs at 0.94 to 1.31 ns, 0.14 to 0.42 ns
later than the routed layout did, so balancing at that stage would balance the wrong figures. After
detailed routing an ECO evens out the groups on extracted wires, a group being a tap's tree or a
gate with its leaf drivers. Early groups first get ``sg13g2_buf_8`` delay cells ahead of their tap
or gate, each counted at 0.13 ns and added only where the group stays early. Smaller tap buffers or
gate leaf drivers then take up what is left, and delay cells are added once more. The latest leaf is
never made later.

Insertion budget
^^^^^^^^^^^^^^^^

The budget is printed by ``scripts/clock_budget.py`` (with ``FLOW_HOME`` set, or the Liberty's
path as its argument). It takes the cells' delays and output transitions from the kit's slow
Liberty by interpolation at the slew that reaches each cell, and the wire values and the slow
corner's capacitance scale (1.12) from the flow's parasitic settings. Clock nets above the leaves
are priced at Metal4 and Metal5 values, the trunk's with the resistance halved for double width,
and the register leaves at Metal2 and Metal3 values. Wire delay is the Elmore delay to the latest
sink, and the slew at a net's end adds the wire's ramp to the driver's transition. The geometry is
the floorplan's, with the registers spread evenly over each side, so each band's middle lies at the
middle of its strip, and with the two tree levels under a tap that fanout 8 needs for 262 or 323
registers. The pin-to-root leg is the load-dependent delay of the constraints' driving cell
(``sg13g2_buf_4``), as the timer counts it, into the two roots and the memory branch's first cell
beside the pin. The latest paths at the slow corner:

=============  ==========  ==================  =========  =======  =======  =======  =======  =======
Path           Stage       Cell                Load       Wire     Cell     Wire     Slew     Arrival
                                               (pF)       (um)     (ns)     (ns)     (ns)     (ns)
=============  ==========  ==================  =========  =======  =======  =======  =======  =======
ungated, west  pin         ``sg13g2_buf_4``    0.051      20       0.065    0.000    0.103    0.065
               root        ``sg13g2_buf_16``   0.456      2,226    0.267    0.193    0.331    0.525
               band        ``sg13g2_buf_16``   0.186      582      0.272    0.000    0.102    0.797
               tap         ``sg13g2_buf_16``   0.192      816      0.188    0.012    0.097    0.997
               tree level  ``sg13g2_buf_16``   0.108      345      0.160    0.003    0.065    1.160
               leaf        ``sg13g2_buf_8``    0.052      153      0.141    0.001    0.062    1.302
gated, west    pin         ``sg13g2_buf_4``    0.051      20       0.065    0.000    0.103    0.065
               root        ``sg13g2_buf_16``   0.456      2,226    0.267    0.193    0.331    0.525
               band        ``sg13g2_buf_16``   0.186      582      0.272    0.005    0.102    0.802
               gate tap    ``sg13g2_buf_16``   0.096      412      0.159    0.002    0.061    0.963
               gate        ``sg13g2_slgcp_1``  0.022      30       0.234    0.000    0.154    1.197
               leaf        ``sg13g2_buf_8``    0.043      105      0.178    0.001    0.059    1.375
=============  ==========  ==================  =========  =======  =======  =======  =======  =======

The load is the driven net's wire and pin capacitance, the wire length is the whole net's, and the
slew is the one at the next cell's input. The latest path is the gated one, at 1.375 ns, 125 ps
inside the 1.5 ns target. One more level under a tap costs about 0.16 ns, so that margin holds for
the trunk and the two levels the budget takes, not for a deeper tree.

The budget is an estimate, and it differs from the extracted layout of run 019:

* Its root stage (0.267 ns) is slower than the routed 0.16 ns, and its tap inputs (0.80 ns) lie
  among the routed 0.78 to 0.97 ns. The budget charges the root with the whole net's capacitance,
  where the timer's effective-capacitance delay sees less of it behind the trunk's resistance, and
  even spreading puts the north band 2,226 um of wire from the root against at most 1,911 um
  routed.
* Its latest leaf (1.375 ns) is earlier than the routed 1.477 ns before the ECO, mainly because the
  routed trees have up to four levels under a tap where the budget takes two.
* Its gate tap and gate (0.159 and 0.234 ns) are close to the routed 0.18 and 0.16 to 0.25 ns.

Skew is budgeted at 100 ps for the tree, the builder's own bound, which leaves 50 ps of the 150 ps
limit to routing. The routing term is taken from the first routed layout (run 017). Before the ECO
its leaves spread from 1.154 to 1.547 ns, and the tap inputs alone over 0.19 ns (0.70 to 0.89 ns).
Beyond the tree's 0.1 ns that is a routing term of 0.293 ns, which the balancing ECO has to bring
down to 50 ps, so the skew budget has no margin.
