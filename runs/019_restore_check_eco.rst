=============================================
Release 1.2: restore check by a functional ECO
=============================================

Release 1.1 let a restore with a wrong RESTORE_BITS, or a table entry out of range part way
down the table, write frames before it ended with code 8 or 5. Release 1.2 checks the table
and the masks before it freezes anything (Interface and Register Description, section 5.3;
Block Specification, sections 2.5 and 9). The change was reviewed first (design review rows
E1 to E10) and added to the release 1.1 database by a functional ECO, ``make eco-restore``.
This record covers the ECO's trials and the sign-off runs of its layout in one working
checkout, whose build held the release 1.1 run's databases.

Released files
==============

``make final eco`` in this checkout found every stage of releases 1.0 and 1.1 up to date,
and the files equal those of run 018, as ``make released-files`` compares them
(``signoff/released.sha256``). The compare fails when a checksum is changed by one digit.

==================== ============ ============ =========
File                 Run 018      Run 019      Result
==================== ============ ============ =========
Synthesized netlist  7f01101b4030 7f01101b4030 identical
1.0 6_final.def      185499024e5c 185499024e5c identical
1.0 routed netlist   e5d81a800ee8 e5d81a800ee8 identical
1.1 6_final.def      06078bed16ad 06078bed16ad identical
1.1 routed netlist   9650683049ea 9650683049ea identical
==================== ============ ============ =========

A build from a clean checkout of release 1.2 was not run in this session.

Patch
=====

The changed RTL synthesized to 47,072 cells and 16,920 registers with the released
settings, against 46,418 and 16,774. ``scripts/eco_patch.py`` simulated every net of both
synthesized netlists and of the release 1.1 routed netlist on random words at the register
outputs, ports and macro outputs. On the routed netlist it first reproduced every sink of
the released synthesized netlist except the 16 scan outputs, which shows that the
simulation follows the layout. The patch list of the final trial is:

=================================== ========
Item                                Count
=================================== ========
Sinks whose cone changed            482
New registers                       146
Cells added (gates and registers)   1,950
Cells removed                       681
Pins of start cells reconnected     190
=================================== ========

The full list (changed sinks, added, removed and reconnected cells) is written to
``build/release_1_2/patch.txt`` by every run, and is not committed.

Trials
======

The first trial took inner nets of the routed netlist wherever their simulation word
matched, which needed 1,369 new cells. Its sign-off found 36 registers whose next state
differed from the new synthesized netlist: words of 2,048 bits had matched functions that
differ only in rare states. The patch now copies each changed cone whole. The same run
found 349 nets with partial parasitics, all on pins of new registers, whose names held bare
brackets where the database escapes them. It also failed on 13 bench runs against the
limit of 12, and on two start cells moved by 54 nm in the repair's legalization.

The second trial fixed those. Its sign-off passed bench, gate-level simulation, coverage,
parasitics, slack and DRC, and failed on three counts:

::

   FAIL  frozen       fail placement: 2 changes: _053977_ (... 48.816 129.87 ..., is 48.87 ...)
   FAIL  clocks       fail slew/func/TT: 84.347 ps (at most 60), u_frame_sequencer.check_part_high[13]$_DFF_P_/CLK
   FAIL  equiv        fail registers: 5 of 16924 registers' next states differ from the synthesised netlist:
                      u_frame_sequencer.fcmd_write, frame_region[1], job_active, job_start, table_we

The two moved cells came from the placed repair, which ran before the start cells were
locked, so they now stay locked from the first legalization until fill. Up to a dozen new
registers had joined one clock leaf, so a leaf now takes three at most. The five registers
read job_busy or job_error, whose new terms need the new state encoding or new registers,
which 2,048 random bits did not reach. A sink whose cone reads a new register now counts as
changed, and the words have 32,768 bits, which found all five.

The third trial fixed those. Frozen, equivalence, RTL and gate-level simulation passed, and
the clocks failed again: new registers on start leaf nets raised the clock slew to 95 ps
(104 pins over 60 ps), and where a register had taken a net higher in the tree, clk_core
showed 292.6 ps of skew in the project's clock report. Each group of up to eight new
registers in an 8 um square now gets a leaf buffer of its own, the same cell as the nearest
start leaf buffer and on that buffer's input net: 36 buffers for the 146 registers.

Final layout
============

The fourth trial (commit d0e4cb7) is the release 1.2 layout. Its whole sign-off gave:

::

   PASS  frozen       6 of 6 items passed
   PASS  slack        48 of 48 items passed
   PASS  clocks       19 of 19 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  bench        18 of 18 items passed
   PASS  gatesim      24 of 24 items passed
   FAIL  goals        12 of 13 items passed
           fail nets_rerouted: 3963 (at most 3900)
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for ocelot_sre_1_2: run once with --record, and commit it
   SIGNOFF FAIL ocelot_sre_1_2 (not signed off): 28 passed; failed: goals, record

The goals were written from the patch list after the first trial had run, with the margins
that the configuration states, and were not changed after the results of the later trials.
The goal on nets routed again missed by 63 nets, and stands in ``signoff/pending``. The
project scripts passed on the layout: final-layout check, clock report in both modes at SS,
TT and FF, scan shift of all 16 chains (1056 to 1057 registers, 8 lockup latches) and the
port buffer check, each with its fault cases failing on their own lines.

The frozen figures against their goals are given in the following table.

================= ======== ===========
Figure            Result   Goal
================= ======== ===========
cells_added       2,148    at most 2,442
cells_removed     681      at most 681
cells_resized     0        at most 0
cells_moved       0        at most 0
nets_rerouted     3,963    at most 3,900
================= ======== ===========

The slack and clock figures of run 018 and of this run are given in the following table.

============================ ============ ============
Figure                       Run 018      Run 019
============================ ============ ============
Setup, func SS               +25.1 ps     +25.1 ps
Setup, func TT, FF           n/a          +72.8, +95.2 ps (port paths)
Hold, func FF                +11.9 ps     +6.5 ps
Hold, func TT, SS            +18.5, +27.8 +17.8, +28.2 ps
Setup, shift SS              +1369 ps     +1370 ps
clk_core skew, func SS       45.2 ps      55.0 ps
clk_core insertion, SS       291.5 ps     302.0 ps
scan_clk skew SS, TT, FF     36.2, 32.5,  46.9, 37.2,
                             35.2 ps      35.2 ps
scan_clk insertion, SS       319.7 ps     330.4 ps
Hold cells, share of area    4.17%        4.11%
SLVT share                   2.93%        3.37%
IR drop VDD                  1.48%        1.48%
Power, TT workload           60.0 mW      60.2 mW
Coverage, lines and branches 98.8, 98.3%  98.7, 98.2%
Mutants                      93.3, 95%    93.3, 95%
============================ ============ ============

The worst setup path of the new logic is the multiply part into the sum, +35.5 ps at SS,
and the worst hold path is a scan input of the mask cache from the table data register,
+6.5 ps at FF. The rule deck's windows of the draws were not compared with the area that
the ECO touched in this run. ``make handoff`` ended with exit status 0 in the same checkout: every view of both modes at
SS, TT and FF agreed with flat timing, every hold report matched the sign-off run (func FF
6.5 ps, TT 17.8 ps, SS 28.2 ps), and all nine fault cases failed their own lines. A record
run (``--record``) on the same layout then wrote the main figures into ``runs/signoff.csv``
and gave ``SIGNOFF OPEN ocelot_sre_1_2 (not signed off): 28 passed; open: goals``. The release
sign-off and a build from a clean checkout of release 1.2 were not run.
