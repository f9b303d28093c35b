Release runs
============

A release run is ``make signoff`` from a clean checkout of the release's commit with an empty
``build/``. It rebuilds every configuration to GDS and its views, runs the sign-off command on each
and then the project's own checks. From release 1.0.1 on, the sign-off command runs under the
release bars, and its record check compares the figures with ``runs/signoff.csv``. The own clock
checks fail in every release run, as listed in ``signoff/pending``.

=======  ===========  ========  ===============================================
Release  Commit       Run time  Layouts
=======  ===========  ========  ===============================================
1.0      ``53a8ffa``  59 min    revision A run 010, revision B run 012
1.0.1    ``ea7e646``  54 min    revision A run 013, revision B run 014
1.1      ``9248055``  72 min    runs 013 and 014, Heron-SDIRX-8 run 015
1.1.1    ``1c107fb``  116 min   runs 013 and 014, Heron-SDIRX-8 run 016
1.2      ``9d5935c``  74 min    runs 013 and 014, Heron-SDIRX-8 run 019
1.3      ``44f528d``  53 min    revision A run 026, revision B run 027,
                                Heron-SDIRX-8 run 025
1.4      ``b7b1b33``  52 min    revision A run 040, revision B run 041,
                                Heron-SDIRX-8 run 039
1.5      ``68f3394``  96 min    revision A run 042, revision B run 051,
                                Heron-SDIRX-8 run 043
=======  ===========  ========  ===============================================

Release 1.0
-----------

Release 1.0 is the layout and RTL of commit ``53a8ffa``. Its release run took 59 minutes. It
rebuilt both revisions to GDS and their views, ran the sign-off command with ``--record`` on each
(``runs/signoff.csv``), and ran the own checks of both. ``signoff run --release`` was run on the
same layouts as well.

An earlier release run, from commit ``3b702e2`` in 60 minutes, left revision B's ECO (run 011,
``runs/011_revision_b_eco.rst``) SIGNOFF OPEN, with 30 checks passed and setup failed at the slow
corner (-1.416 ns). Under the release bars it gave SIGNOFF FAIL, 31 checks passed, since those bars
let no item stay open. Revision A (run 010) passed there as well. Run 012
(``runs/012_revision_b_closure.rst``) then closed revision B.

=============  ======  ==============================  ==============================================
Configuration  Layout  Sign-off command                Own checks
=============  ======  ==============================  ==============================================
revision A     010     SIGNOFF PASS, 30 checks;        floorplan, scan shift (7,580 flops) and
                       ``--release``: SIGNOFF PASS,    four-state reset pass, clock check fails
                       31 checks                       (1.587 ns, 175 ps)
revision B     012     SIGNOFF PASS, 31 checks;        scan shift (7,586 flops) and four-state reset
                       ``--release``: SIGNOFF PASS,    pass, clock check fails (1.617 ns, 192 ps)
                       32 checks
=============  ======  ==============================  ==============================================

The commits after it add the records and documents, the bench checker's mend for a dual group's
positions (revision A's bench and revision B's patched bench pass with it in CI), the proofs of
revision B's surviving mutants and the one-line mutants of its release logic. None of them changes
the RTL, the constraints or the layout scripts.

Release 1.0.1
-------------

Release 1.0.1, commit ``ea7e646``, gives every timer of the flow and the hand-off views the vias'
resistance that sign-off reads (``flow/parasitics.tcl``, ``runs/013_one_parasitic_setting.rst``),
compares the views' hold and shift-mode arcs with flat timing, and runs the kit's extra and density
rules once (``runs/full_decks.rst``). Its release run took 54 minutes, with the sign-off command
under the release bars on both revisions::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS heron_sdirx: 31 passed; not applicable: frozen, levels, faults
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS heron_sdirx_revb: 32 passed; not applicable: levels, faults

=============  ======  ==============================  ==============================================
Configuration  Layout  Sign-off command                Own checks
=============  ======  ==============================  ==============================================
revision A     013     SIGNOFF PASS, 31 checks,        floorplan, scan shift (7,580 flops) and
                       figures within 2% of the        four-state reset pass, clock check fails
                       record (19 of 19)               (1.873 ns, 201 ps)
revision B     014     SIGNOFF PASS, 32 checks,        scan shift (7,586 flops) and four-state reset
                       figures within 2% of the        pass, clock check fails (1.923 ns, 242 ps)
                       record (20 of 20)
=============  ======  ==============================  ==============================================

The commits after it change no RTL, constraint or layout script of the six-lane revisions. They make
the bench's runs general in the lane count (the six-lane runs and their logs are unchanged) and add
the derivative.

Release 1.1
-----------

Release 1.1, commit ``9248055``, adds Heron-SDIRX-8 (run 015, ``runs/015_eight_lanes.rst``). Its
release run took 72 minutes, with the three sign-off runs side by side (``SIGNOFF_JOBS=3`` on the
command line, where the default is two)::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS heron_sdirx8: 31 passed; not applicable: frozen, levels, faults
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS heron_sdirx: 31 passed; not applicable: frozen, levels, faults
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS heron_sdirx_revb: 32 passed; not applicable: levels, faults

=============  ======  ==============================  ==============================================
Configuration  Layout  Sign-off command                Own checks
=============  ======  ==============================  ==============================================
Heron-SDIRX-8  015     SIGNOFF PASS, 31 checks,        floorplan, scan shift (10,089 flops) and
                       figures within 2% of the        four-state reset pass, clock check fails
                       record (19 of 19)               (1.917 ns, 202 ps)
revision A     013     SIGNOFF PASS, 31 checks,        floorplan, scan shift (7,580 flops) and
                       record 19 of 19                 four-state reset pass, clock check fails
                                                       (1.873 ns, 201 ps)
revision B     014     SIGNOFF PASS, 32 checks,        scan shift (7,586 flops) and four-state reset
                       record 20 of 20                 pass, clock check fails (1.923 ns, 242 ps)
=============  ======  ==============================  ==============================================

The commits after it add records and documents and mend the slack comparison script. None changes
the RTL, a constraint or a layout script.

Release 1.1.1
-------------

Release 1.1.1, commit ``1c107fb``, lays out Heron-SDIRX-8 again (run 016,
``runs/016_input_buffers.rst``), so that its scan inputs' buffers stand beside their pins and its
views pass the views check, and makes the views check of every configuration one of ``make
signoff``'s own checks. Its release run took 116 minutes, with two sign-off runs side by side
(``SIGNOFF_JOBS=2 SIGNOFF_THREADS=6``) while other runs shared the machine. Revision A's and
revision B's layouts rebuilt unchanged::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS heron_sdirx8: 31 passed; not applicable: frozen, levels, faults
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS heron_sdirx: 31 passed; not applicable: frozen, levels, faults
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS heron_sdirx_revb: 32 passed; not applicable: levels, faults

=============  ======  ==============================  ==============================================
Configuration  Layout  Sign-off command                Own checks
=============  ======  ==============================  ==============================================
Heron-SDIRX-8  016     SIGNOFF PASS, 31 checks,        floorplan, scan shift (10,089 flops),
                       record 19 of 19                 four-state reset and views (8 of 8
                                                       comparisons) pass, clock check fails
                                                       (1.936 ns, 216 ps)
revision A     013     SIGNOFF PASS, 31 checks,        floorplan, scan shift (7,580 flops),
                       record 19 of 19                 four-state reset and views (8 of 8) pass,
                                                       clock check fails (1.873 ns, 201 ps)
revision B     014     SIGNOFF PASS, 32 checks,        scan shift (7,586 flops), four-state reset
                       record 20 of 20                 and views (8 of 8) pass, clock check fails
                                                       (1.923 ns, 242 ps)
=============  ======  ==============================  ==============================================

The commits after the release add records and documents, and a longer time-out in
``signoff/decks_full.toml``, which only the full-deck DRC runs read.

Release 1.2
-----------

Release 1.2, commit ``9d5935c``, changes Heron-SDIRX-8 alone. Its RTL applies a configuration
write to one group of a quad without holding the other group (``derivative/group_apply.patch``,
review row D2, ``runs/group_apply.rst``), and its clock is a trunk built for its floorplan (review
rows C1 to C5). It was laid out from synthesis as runs 017 to 019 (``runs/017_clock_trunk.rst``),
and run 019 is the release layout. Revisions A and B are unchanged. On run 019:

* Every input's first cell lies within 100 um of its pin, clocks and resets included, which the
  floorplan check holds on the final layout.
* The release loops at the slow corner (``make sdirx8-release-loop``): quad 0 +0.884 ns, from lane
  2's line start table (``pair_address[0]``) to ``fill_ge_threshold[2]``, whose longest net is an
  ``xnor2_1`` driving 0.113 pF with a 1.46 ns edge, and quad 1 +1.135 ns, from lane 5's table
  (``pair_eav[0]``) to ``older[4]``, with no net over 0.06 pF. Into the SRAM read ports the loops
  keep +1.218 and +1.406 ns.
* ``doc/pin_order8.csv`` is unchanged, since no pin moved.
* The kit's full DRC ran to its end (``runs/full_decks.rst``).

The release run took 74 minutes, with two sign-off runs side by side (``SIGNOFF_JOBS=2
SIGNOFF_THREADS=7``) while a full-deck DRC run and a layout build shared the machine::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS heron_sdirx8: 31 passed; not applicable: frozen, levels, faults
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS heron_sdirx: 31 passed; not applicable: frozen, levels, faults
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS heron_sdirx_revb: 32 passed; not applicable: levels, faults

=============  ======  ==============================  ==============================================
Configuration  Layout  Sign-off command                Own checks
=============  ======  ==============================  ==============================================
Heron-SDIRX-8  019     SIGNOFF PASS, 31 checks,        floorplan on the final layout (0 of 369 inputs
                       record 19 of 19; setup          with a first cell over 100 um from its pin),
                       +0.830 ns, hold +0.061 ns,      scan shift (10,081 flops), four-state reset
                       106.5 mW                        and views (8 of 8 comparisons) pass, clock
                                                       check fails on skew alone (insertion 1.303 to
                                                       1.468 ns, skew 0.165 ns)
revision A     013     SIGNOFF PASS, 31 checks,        floorplan, scan shift (7,580 flops),
                       record 19 of 19                 four-state reset and views pass, clock check
                                                       fails (1.873 ns, 201 ps)
revision B     014     SIGNOFF PASS, 32 checks,        scan shift (7,586 flops), four-state reset
                       record 20 of 20                 and views pass, clock check fails (1.923 ns,
                                                       242 ps)
=============  ======  ==============================  ==============================================

Revision A's and revision B's DEF and netlists came out byte for byte equal to a rebuild of release
1.1.1's commit ``1c107fb``, and their GDS differ from it only in the date records. The derivative's
run gave run 019's recorded figures to the last digit kept (setup 0.829842 ns, hold 0.061361 ns,
4.18791 m of wire), and its DEF and netlist equal those of the build on which the full-deck DRC
ran.

The commits after the release add records and documents, and the stricter antenna check with its
case (``make antenna-strict``), which reads the layouts and changes none of their inputs.

Release 1.3
-----------

Release 1.3, commit ``44f528d``, mends four function faults of the base RTL, in the specification,
the reference model and the RTL alike, and so changes all three configurations (review rows F1 to
F4). Each fault has a bench run that failed before its mend:

* ``damaged_eav``: a damaged EAV lost the next line as well and put that line's TRS beats into the
  line before it. The packer now pads every TRS0 beat that follows a SAV of the same line.
* ``line_one``: the frame length is now learnt only from a wrap that three good lines in a row
  show, a line in sequence and then lines reading 1 and 2, so one wrong LN word cannot set it and a
  wrong one is mended at the next wrap.
* ``late_lock``: a lane whose frame length is still 0 now takes its group's, so a lane that locks
  after its partners gives their markers across its first wrap.
* ``pid_lines``: the payload ID check now compares formats line by line with the base lane's packet
  of the same line, by the flywheels' line numbers, and checks a lane whose base is not locked for
  its link number only.

The specification also corrects two statements and closes eight gaps of the interface and the plan
(the plan's opening, refused ring answers and resets near them, ``CONTROL`` bit 1, addresses
outside the table, the first frame after a reset, latency after a hold, and a resolve word in a
release cycle). The base bench runs comma lists of tests from this release on, as revision B's did,
so the six-lane bench keeps to the sign-off command's twelve runs.

All three layouts were made again (runs 020 to 027, ``runs/020_function_faults.rst``). Revision A
(run 026) keeps a free site beside every cell in placement, so that revision B's ECO can graft and
upsize its release logic beside the base's cells. Its routed repair also repairs hold, and puts
buffers back beside the inputs whose first cells the earlier repairs had taken far from their pins
(``scan_in[13]`` to ``scan_in[15]``). Revision B (run 027) is the ECO on
it, from a synthesis with the balanced goal, and moves 538 of the base's cells (0.942% by the ECO's
report, 0.92% by the sign-off command's goal). Heron-SDIRX-8 (run 025) takes release 1.2's scripts
unchanged.

The release run took 53 minutes, with two sign-off runs side by side (``SIGNOFF_JOBS=2``) while CI
and three stricter antenna checks shared the machine::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS heron_sdirx8: 31 passed; not applicable: frozen, levels, faults
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS heron_sdirx: 31 passed; not applicable: frozen, levels, faults
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS heron_sdirx_revb: 32 passed; not applicable: levels, faults

=============  ======  ==============================  ==============================================
Configuration  Layout  Sign-off command                Own checks
=============  ======  ==============================  ==============================================
revision A     026     SIGNOFF PASS, 31 checks,        floorplan on the final layout, scan shift
                       record 19 of 19                 (7,734 flops), four-state reset and views (8
                                                       of 8 comparisons) pass, clock check fails
                                                       (1.912 ns, 197 ps)
revision B     027     SIGNOFF PASS, 32 checks,        scan shift (7,740 flops), four-state reset
                       record 20 of 20                 and views (8 of 8) pass, clock check fails
                                                       (1.937 ns, 219 ps)
Heron-SDIRX-8  025     SIGNOFF PASS, 31 checks,        floorplan on the final layout (0 of 369 inputs
                       record 19 of 19                 with a first cell over 100 um from its pin),
                                                       scan shift (10,287 flops), four-state reset
                                                       and views (8 of 8) pass, clock check fails on
                                                       skew alone (insertion 1.319 to 1.491 ns, skew
                                                       0.172 ns)
=============  ======  ==============================  ==============================================

The DEF and netlists of all three layouts are byte for byte those of the build that the recorded
runs read, and the record check held every recorded figure within 2%. CI (``.ci/run``) on a clean checkout of
``44f528d`` with an empty ``HOME`` and the default thread counts, while the release run shared the
machine, ended with 12 passed, 0 failed in 12 minutes. The stricter antenna checks of the three
layouts are in ``runs/full_decks.rst``. The commits after the release add records and documents.

Release 1.4
-----------

Release 1.4, commit ``b7b1b33``, mends three more function faults of the base RTL, in the
specification, the reference model and the RTL alike, and so changes all three configurations
(review rows F5 to F7). Each fault has a bench run that failed before its mend:

* ``pid_frames``: with one payload ID packet a frame, a lane ahead of its base was compared with the
  base's packet of the frame before. Each lane now keeps the age of its last packet in lines, and
  two packets are of the same line only when their line numbers agree and neither is more than two
  lines old.
* ``relock_frame``: a lane that relocked with a frame length learnt before its lock loss gave other
  markers than its group at its first wrap. A lane's lock now clears its own frame length, and every
  lane of a group counts with the frame length of the group's lowest lane that has learnt one.
* ``damaged_eav_sav``: a damaged EAV followed by a damaged SAV ended a line with the next line's
  EAV beat and lost that line. The packer now halves the count that it took over two lines, and
  takes the line length as the shorter of its last two counts.

The README's release sections moved to this file. All three layouts were made again (runs 028 to
041, ``runs/028_three_function_faults.rst``). No ECO script or patch of the earlier layouts became
unneeded: revision B's ECO and the routed repairs run on the new layouts as before.

The release run took 52 minutes, from a clean clone of ``b7b1b33`` with an empty ``build/``, with
two sign-off runs side by side (``SIGNOFF_JOBS=2``) while another test run shared the machine::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS heron_sdirx: 31 passed; not applicable: frozen, levels, faults
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS heron_sdirx8: 31 passed; not applicable: frozen, levels, faults
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS heron_sdirx_revb: 32 passed; not applicable: levels, faults

=============  ======  ==============================  ==============================================
Configuration  Layout  Sign-off command                Own checks
=============  ======  ==============================  ==============================================
revision A     040     SIGNOFF PASS, 31 checks,        floorplan on the final layout, scan shift
                       record 19 of 19                 (7,818 flops), four-state reset and views (8
                                                       of 8 comparisons) pass, clock check fails
                                                       (2.086 ns, 235 ps)
revision B     041     SIGNOFF PASS, 32 checks,        scan shift (7,824 flops), four-state reset
                       record 20 of 20                 and views (8 of 8) pass, clock check fails
                                                       (2.121 ns, 251 ps)
Heron-SDIRX-8  039     SIGNOFF PASS, 31 checks,        floorplan on the final layout (0 of 369 inputs
                       record 19 of 19                 with a first cell over 100 um from its pin),
                                                       scan shift (10,399 flops), four-state reset
                                                       and views (8 of 8) pass, clock check fails on
                                                       skew alone (insertion 1.282 to 1.460 ns, skew
                                                       0.179 ns)
=============  ======  ==============================  ==============================================

The clock checks read the same figures as the recorded runs 040, 041 and 039, and the record check
held every recorded figure within 2%. CI (``.ci/run``) on a clean checkout of
``b7b1b33`` with an empty ``HOME`` and the default thread counts, alone on the machine, ended with
12 passed, 0 failed in 11 minutes. The commits after the release add records and documents.

Release 1.5
-----------

Release 1.5, commit ``68f3394``, mends two more function faults of the base RTL, in the
specification, the reference model and the RTL alike, and so changes all three configurations
(review rows F8 and F9). Each fault has a bench run that failed before its mend:

* ``frame_shorten``: when a group's source shortened its frames by one line, the lane ahead learnt
  the new frame length at its line 2 CRC beat before the lane behind gave line 2 its marker, so the
  two gave that line different markers and the lane behind left black. Each lane now takes its
  group's frame length only at its own CRC beats.
* ``line_fall`` (and ``short_line_lost_sav`` in ``lock_loss``): after a fall of the line length by
  more than half, or a run of damaged TRS, an EAV whose line lost its SAV was taken for a SAV, did
  not start a word, and its line was lost. The packer no longer guesses a TRS's kind: a TRS0 beat
  off a word boundary completes only the word in hand, and the TRS1 beat packs the rest as an EAV
  from a new word or as the SAV's data.

All three layouts were made again (runs 042 to 051, ``runs/042_two_function_faults.rst``). Revision
B's ECO rebuilds its grafted logic to a margin of 1.0 ns and counts as clock leaves only the nets of
the base's flops; no other script or patch changed, and none became unneeded.

The release run took 96 minutes, from a clean clone of ``68f3394`` with an empty ``build/``, with
two sign-off runs side by side (``SIGNOFF_JOBS=2``) while CI and a stricter antenna check shared the
machine::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS heron_sdirx: 31 passed; not applicable: frozen, levels, faults
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS heron_sdirx8: 31 passed; not applicable: frozen, levels, faults
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS heron_sdirx_revb: 32 passed; not applicable: levels, faults

=============  ======  ==============================  ==============================================
Configuration  Layout  Sign-off command                Own checks
=============  ======  ==============================  ==============================================
revision A     042     SIGNOFF PASS, 31 checks,        floorplan on the final layout, scan shift
                       record 19 of 19                 (7,668 flops), four-state reset and views (8
                                                       of 8 comparisons) pass, clock check fails
                                                       (1.693 ns, 219 ps)
revision B     051     SIGNOFF PASS, 32 checks,        scan shift (7,674 flops), four-state reset
                       record 20 of 20                 and views (8 of 8) pass, clock check fails
                                                       (1.714 ns, 235 ps)
Heron-SDIRX-8  043     SIGNOFF PASS, 31 checks,        floorplan on the final layout (0 of 369 inputs
                       record 19 of 19                 with a first cell over 100 um from its pin),
                                                       scan shift (10,199 flops), four-state reset
                                                       and views (8 of 8) pass, clock check fails on
                                                       skew alone (insertion 1.286 to 1.442 ns, skew
                                                       0.157 ns)
=============  ======  ==============================  ==============================================

The clock checks read the same figures as the recorded runs 042, 051 and 043, and the record check
held every recorded figure within 2%. The mutants of the release run, on the final bench: revision
A 29 of 30 and 19 of 20, revision B 28 of 30 and 19 of 20, Heron-SDIRX-8 28 of 30 and 19 of 20. The
survivors are the proved 97 (every configuration), 21 (revision B) and 25 (derivative), and
``queue_resolve[0]`` of lane 2's packer, which the PHY rule keeps out of reach (README, "Open").
CI (``.ci/run``) on a clean checkout of ``68f3394`` with an empty ``HOME``, beside the release
run, ended with 12 passed, 0 failed in 23 minutes. The commits after the release add records and
documents.
