=====================================
Release 2.0 from a clean checkout
=====================================

A fresh clone of commit ae1ce15, with ``build/`` linked to an empty folder and an empty
HOME, ran ``make releases final`` in 10.5 minutes. It then took commit 0b296f1, which
changes only documents, the port table script and a make target that no stage reads, and
ran ``make signoff``, the release sign-off of the release 2.0 configuration and ``make
handoff``. Continuous integration (``.ci/run``, with an empty HOME) passed in a second
fresh clone of 0b296f1: 7 steps in 11 minutes.

Release check
=============

``make releases`` took the release 1.2 commit 5b18245 from the clone's history, built
releases 1.0, 1.1 and 1.2 with that commit's Makefile, and compared eight files with runs
018 and 021 (first 12 digits of each SHA-256, whole files).

========================== ============ =========
File                       Recorded     Result
========================== ============ =========
1.0 synthesized netlist    7f01101b4030 identical
1.0 6_final.def            185499024e5c identical
1.0 routed netlist         e5d81a800ee8 identical
1.1 6_final.def            06078bed16ad identical
1.1 routed netlist         9650683049ea identical
1.2 synthesized netlist    5ae9382283a7 identical
1.2 6_final.def            95087076a118 identical
1.2 routed netlist         5f54ce1d5289 identical
========================== ============ =========

The clone's release 2.0 files equal those of run 022 in the working checkout: the
synthesized netlist 96bfc29fcccb, the final DEF f5795e3492c5 and the routed netlist
9a1b46884517. Every figure of its sign-off report equals that of run 022.

Sign-off
========

The sign-off command in ``make signoff`` gave (35 minutes with 8 jobs, with the project
scripts):

::

   PASS  frozen       3 of 3 items passed, 187 s
   PASS  slack        48 of 48 items passed, 188 s
   PASS  bench        18 of 18 items passed, 231 s
   PASS  equiv        6 of 6 items passed, 302 s
   PASS  power        6 of 6 items passed, 648 s
   PASS  gatesim      24 of 24 items passed, 752 s
   PASS  ir           2 of 2 items passed, 924 s
   PASS  drc          3 of 3 items passed, 1052 s
   PASS  mutants      2 of 2 items passed, 1117 s
   PASS  goals        12 of 12 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ocelot_sre_2_0: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every project script passed on the layout: the placed and final-layout checks with their
fault cases, the clock report in both modes at SS, TT and FF with its two fault cases, the
scan shift of all 16 chains with its fault case, and the port buffer check of all 940 data
ports with its two fault layouts.

The release sign-off (``signoff run signoff/ocelot_sre_2_0.toml --release``, 19 minutes)
then gave, at commit 0b296f1:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       3 of 3 items passed, 160 s
   PASS  slack        48 of 48 items passed, 210 s
   PASS  drc          3 of 3 items passed, 1046 s
   PASS  mutants      2 of 2 items passed, 1125 s
   PASS  goals        12 of 12 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ocelot_sre_2_0: 30 passed; not applicable: antenna, rebuilt, levels, faults

The frozen check compared the pins (shapes), pin order and outline with the release 1.2
final DEF that ``make releases`` had just rebuilt, and the lock passed on the release 1.2
bench. Release 2.0 is commit 0b296f1.

``make handoff`` then ended with exit status 0 in the same clone (15 minutes). Every view
was written in a session of its own and read back within its tolerance, all six hold
reports equalled the sign-off run (28.8, 17.1 and 10.0 ps at SS, TT and FF in both modes),
and all nine fault cases failed on their own lines. The six timing views equal those of the
working checkout's hand-off byte for byte, so the port table of the integration notes
(section 3.4) and their read-back figures hold for the release.

Planned figures
===============

The planned figures of the Block Specification, section 11.3, are set beside the results
in the following table. Each goal held as an upper bound.

=========================== ============ ============ ============ ============
Figure                      Release 1.2  Planned 2.0  Goal bound   Release 2.0
=========================== ============ ============ ============ ============
power_mw                    60.19        31.2         32.5         30.97
macro_power_mw              46.08        17.2         18.0         17.41
cell_area_um2               9,980.9      10,005       10,190       9,891.5
synth_cells                 47,061       47,147       47,300       47,147
=========================== ============ ============ ============ ============

Before and after
================

Power on the workload at TT, by group, from the sign-off power reports of runs 021 and 023,
in mW:

====================== ============ ============
Group                  Release 1.2  Release 2.0
====================== ============ ============
Macros                 46.08        17.41
Sequential             7.17         7.10
Clock network          4.62         4.15
Combinational          2.32         2.31
Total                  60.19        30.97
Leakage, of the above  1.48         1.47
====================== ============ ============

Cell area by kind, from ``make cell-kinds-1.2`` and ``make cell-kinds`` (taps, end caps and
filler left out):

========================== ================ ================
Kind                       Release 1.2      Release 2.0
========================== ================ ================
Registers                  16,920 / 6,177.8 16,920 / 6,176.2
Q-restoring inverters      8,104 / 371.1    8,067 / 368.2
Clock gates                162 / 66.6       176 / 76.3
Lockup latches             8 / 1.8          4 / 0.9
Hold cells                 6,464 / 410.4    4,912 / 319.3
Clock trees                940 / 162.1      885 / 154.7
scan_en tree               765 / 78.1       765 / 84.0
Port buffers               324 / 24.4       948 / 71.8
Repair buffers             1,580 / 118.8    1,670 / 120.6
Tie cells                  202 / 8.8        199 / 8.7
Logic                      22,585 / 2,560.9 22,068 / 2,510.8
Total, cells / um2         58,054 / 9,980.9 56,614 / 9,891.5
========================== ================ ================

Hold cells by cause (``make hold-classes``, sign-off extraction), with the worst hold slack
at FF over both modes:

==================== ================ ================
Cause                Release 1.2      Release 2.0
==================== ================ ================
Register paths       2,049, 22.9 ps   1,731, 19.1 ps
SRAM input buses     1,143, 11.9 ps   979, 11.0 ps
Input ports          867, 19.6 ps     627, 14.4 ps
Scan hops            854, 12.3 ps     475, 12.8 ps
Output ports         671, 21.3 ps     396, 14.8 ps
Frame port inputs    413, 22.4 ps     272, 21.2 ps
Between trees        332, 17.9 ps     333, 27.9 ps
Synchronizers        135, 26.0 ps     99, 17.1 ps
Total                6,464            4,912
==================== ================ ================

Slack and clocks (sign-off slack and the clock report, in ps):

============================== ==================== =====================
Figure                         Release 1.2          Release 2.0
============================== ==================== =====================
Setup, func SS / TT / FF       +25.1 (SS)           +14.8 / +64.3 / +85.6
Setup, shift SS                +1369                +1308
Hold, SS / TT / FF, both modes +28.4 / +17.8 / +7.2 +28.8 / +17.1 / +10.0
clk_core skew / insertion, SS  54.5 / 301.6         44.2 / 292.1
clk_ctl skew / insertion, SS   11.8 / 265.7         10.7 / 273.1
clk_cfg skew / insertion, SS   14.7 / 168.1         11.6 / 169.6
clk_noc skew / insertion, SS   20.0 / 168.8         14.9 / 155.5
scan_clk skew, SS / TT / FF    46.9 / 37.3 / 35.2   43.6 / 40.0 / 38.6
scan_clk insertion, SS         330.4                325.7
Clock slew                     33.6                 33.3
IR drop, VDD / VSS             1.48% / 1.31%        2.25% / 2.28%
============================== ==================== =====================

The worst setup path at SS lost 10 ps against release 1.2 and still meets with +14.8 ps.
The worst IR drop rose, at a clk_core tree buffer at the end of a row beside an SRAM halo,
and the integration notes give the top its smaller share.

Not run or open
===============

``make proofs`` was not part of the release runs. In the working checkout the settle cases
ran on the release 1.2 sequencer: settle_shadow and settle_long passed and settle_short
(mutant 12 equal) ended undecided after 600 s. The other open items are listed in the
README.
