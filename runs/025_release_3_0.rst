=====================================
Release 3.0 from a clean checkout
=====================================

Two fresh clones, each with ``build/`` linked to an empty folder, ran the release runs of
the 1.25 GHz grade. The plan of the grade is commit 9b42d3a (Block Specification, section
12), committed before the first layout of release 3.0.

The first clone, of commit 8db2c81, ran ``make releases``, ``make signoff``, the release
sign-off, ``make handoff`` and ``make signoff-2.0``, then ``make cell-kinds`` and ``make
hold-classes``. Every run gave the verdicts that the second clone gave below, but ``make
hold-classes`` failed on its layout (final DEF ce542fd084b3)::

    load_slew4862 is unclassified, from {core} to {}
    FAIL  1 hold buffers have no class

The layout had one HB1xp67 delay cell without loads. At placement it drove the scan input
of u_noc_master.u_w_fifo.g_entry[2].value[54]; the scan reorder after the tree moved that
input to the register's new predecessor, and then removed the buffers left without loads,
but only BUF cells, since repair had not used delay cells as buffers at 941 ps. The same
run also showed that the fault case of ``make hold-classes`` no longer failed, since the
floorplan's timing repair at 800 ps sizes 18 buffers to delay cells, so the floorplan was
no longer a layout without hold cells. Commit 7f24af3 removes delay cells left without
loads as it does buffers (two were removed), and swaps the fault layout's delay cells back
to buffers of the same pins. No other cell of the first layout drove nothing: its final DEF
had 160 nets with one pin, all SRAM read outputs and tie cells but this one, against 159
after placement.

The second clone, of commit 7f24af3, ran ``make releases``, ``make signoff``, the release
sign-off, ``make handoff``, ``make cell-kinds``, ``make hold-classes`` and ``make
port-table``, one after the other. The figures below are those of the second clone unless
a figure names the first. The commits after 7f24af3 change documents, comments, the
pictures, the record of figures and the text of one pending row.

Release check
=============

``make releases`` took 11 minutes in each clone. It built releases 1.0, 1.1 and 1.2 from
commit 5b18245 and release 2.0 from commit 0b296f1, each with its own Makefile, and
compared 11 files with runs 018, 021 and 023 (first 12 digits of each SHA-256, whole
files). Both clones gave the same result.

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
2.0 synthesized netlist    96bfc29fcccb identical
2.0 6_final.def            f5795e3492c5 identical
2.0 routed netlist         9a1b46884517 identical
========================== ============ =========

Layout
======

``make signoff`` built the 1.25 GHz grade from synthesis: the synthesized netlist
aef9ab7afc3f (as in the first clone), the final DEF a50f5f499528 and the routed netlist
8078690a946e, the files of the working checkout at the same commit. Global routing ended
its sixth extra iteration with 1 track over on 1 gcell edge, which had free tracks, and
detailed routing left no violation. The tree stage placed each SRAM clock gate within 3.9
ps of its leaf registers at the slow corner and 1.9 ps at the fast corner.

Sign-off
========

The sign-off command in ``make signoff`` gave (44 minutes for the build and the checks
with 8 jobs, with the project scripts):

::

   PASS  frozen       3 of 3 items passed, 168 s
   PASS  slack        48 of 48 items passed, 193 s
   OPEN  power        0 of 1 items passed, 412 s
           error run: the workload test=workload fails on the final netlist: BENCH FAIL: 1 errors,
           after: ERROR 32.0 ns clock: clk_ctl_out rose on clk_core edge 2 after the core reset release
   OPEN  ir           0 of 1 items passed, 412 s
   PASS  bench        18 of 18 items passed, 451 s
   PASS  equiv        6 of 6 items passed, 569 s
   PASS  gatesim      24 of 24 items passed, 734 s
   PASS  drc          3 of 3 items passed, 1062 s
   PASS  mutants      2 of 2 items passed, 1107 s
   OPEN  goals        10 of 11 items passed, 0 s
           error power_mw: this run measured no figure power_mw
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF OPEN ocelot_sre_1250 (not signed off): 27 passed; open: power, ir, goals; not applicable: antenna, rebuilt, levels, faults

Every project script passed on the layout at the 1.25 GHz limits: the placed and
final-layout checks with their fault cases (hold cells 3.94% of the cell area, SLVT 4.34%
of the cells), the clock report in both modes at SS, TT and FF on the sign-off run's
extraction of each corner with its three fault cases, the scan shift of all 16 chains
with its fault case, and the port buffer check of all 940 data ports (worst 7.1 um) with
its two fault layouts. The clock report held the early arrival of clk_ctl_out at its pin
above the 200 ps of the reset bound (370.9, 269.5 and 210.7 ps at SS, TT and FF).

The worst setup path at SS is the bounded path from rst_core_n to csr_wready (+33.0 ps),
and the worst register path runs from dbg_trig to the cut sequencer's trigger register
(+38.0 ps). The worst hold path at FF runs from a write data register of the mask cache
to its SRAM's data input (+10.6 ps).

Release sign-off
================

The release sign-off (``signoff run signoff/ocelot_sre_1250.toml --release``, 20 minutes
with 8 jobs) then gave, at commit 7f24af3 in the same clone:

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       3 of 3 items passed, 214 s
   PASS  slack        48 of 48 items passed, 250 s
   PASS  equiv        6 of 6 items passed, 424 s
   ERROR power        0 of 1 items passed, 516 s
   ERROR ir           0 of 1 items passed, 516 s
   PASS  gatesim      24 of 24 items passed, 949 s
   PASS  drc          3 of 3 items passed, 1138 s
   PASS  mutants      2 of 2 items passed, 1203 s
   ERROR goals        10 of 11 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL ocelot_sre_1250 (not signed off): 27 passed; failed: power, ir, goals; not applicable: antenna, rebuilt, levels, faults

The release bars allow no open item, so the three pending rows of the bench race fail it.
The power and IR errors are those of ``make signoff`` above. The lock found none of the 12
locked files missing or changed, no pending row off the locked list, and the locked limits
of this grade included. The frozen check found no change of pins, pin order or outline
against the release 2.0 final DEF that ``make releases`` had just rebuilt (f5795e3492c5).
The first clone's release sign-off, at 8db2c81, gave the same verdict with the same 27
checks passed. Release 3.0 is therefore not signed off.

Hand-off
========

``make handoff`` then ended with exit status 0 in the same clone (14 minutes). Every view
was written in a session of its own and read back within its tolerance: the 1,805 port
path endpoints of each functional constraints file and the 1,940 of each shift file
agreed with the sign-off constraints within 0.01 ps, and every compared slack and arrival
of the views lay within its tolerance of flat timing (the largest difference 2.5 ps, on
the hold of csr_wdata[0] at SS). All six hold reports equalled the sign-off run (29.9,
19.0 and 10.6 ps at SS, TT and FF in both modes), and all nine fault cases failed on their
own lines. The functional views' clk_ctl_out arc gave the flat arrivals at the pin within
1.2 ps: 372.0 and 426.9 ps early and late at SS, 270.6 and 309.1 at TT, 211.8 and 240.8 at
FF. The first clone's hand-off also ended with exit status 0, on its own layout.

Release 2.0
===========

``make signoff-2.0`` ran in the first clone, on the release 2.0 files that ``make
releases`` had rebuilt there (the same three files as in the second clone), with the
release 2.0 configuration, RTL, bench and constraints of commit 0b296f1 (37 minutes):

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       3 of 3 items passed, 174 s
   PASS  slack        48 of 48 items passed, 217 s
   PASS  power        6 of 6 items passed, 759 s
   PASS  ir           2 of 2 items passed, 914 s
   PASS  drc          3 of 3 items passed, 1025 s
   PASS  goals        12 of 12 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ocelot_sre_2_0: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every project script of the release 2.0 commit then passed on that layout: the placed and
final-layout checks (hold cells 3.23%, SLVT 2.62%), the clock report in both modes at SS,
TT and FF, the scan shift and the port buffer check (940 ports, worst 7.1 um).

Planned figures
===============

The planned figures of the Block Specification, section 12.5, committed in 9b42d3a before
the first layout, are set beside the results in the following table. Power and IR drop
are those of ``make power-799`` in the working checkout on the same layout files, since
the power run at 800 ps fails.

================================= ============ ============ ============ ============
Figure                            Release 2.0  Planned 3.0  Bound        Release 3.0
================================= ============ ============ ============ ============
Setup slack at SS, ps             +14.8        +47          0            +33.0
Hold slack at FF, ps              +10.0                     0            +10.6
SLVT share                        2.62%        4.0%         28%          4.34%
Hold cells, share of area         3.23%        3.5%         10%          3.94%
Cell area, um2 (goal)             9,891.5      10,050       10,300       10,015.9
Synthesized cells (goal)          47,147       47,397       47,550       47,397
Power, mW (goal)                  30.97        35.4         37.0         open; 35.28 at 799 ps
Static IR drop                    2.28%        1.6%         3%           open; 1.48% at 799 ps
================================= ============ ============ ============ ============

The goals on cell area and synthesized cells passed in the sign-off run. The power goal
has no figure at 800 ps, and stays open with the power check; at 799 ps the figure is
below the goal. ``make power-799`` ended with SIGNOFF FAIL, because at 799 ps nothing fails
under the pending rows of the race, which the sign-off command then fails; its power and IR
items all passed. Setup came out 14 ps short of the plan's +47 ps, which trial c of run 024
gave before review row G1 tightened the bound of the paths from rst_core_n to the
AXI4-Lite outputs: the worst path at SS is now the bounded path from rst_core_n to
csr_wready. The first clone's layout gave +32.7 ps setup, +11.2 ps hold at FF, 4.39% SLVT,
3.75% hold cells and 9,993.6 um2.

Before and after
================

Slack and clocks (sign-off slack, the clock report and, for clk_ctl_out at its pin, the
hand-off read-back, in ps), against run 023:

============================== ===================== =====================
Figure                         Release 2.0, 941 ps   Release 3.0, 800 ps
============================== ===================== =====================
Setup, func SS / TT / FF       +14.8 / +64.3 / +85.6 +33.0 / +74.9 / +96.8
Setup, shift SS / TT / FF      +1308 / +1426 / +1492 +1298 / +1435 / +1510
Hold, SS / TT / FF, both modes +28.8 / +17.1 / +10.0 +29.9 / +19.0 / +10.6
clk_core skew / insertion, SS  44.2 / 292.1          43.1 / 289.4
clk_ctl skew / insertion, SS   10.7 / 273.1          11.5 / 278.2
clk_cfg skew / insertion, SS   11.6 / 169.6          19.1 / 171.3
clk_noc skew / insertion, SS   14.9 / 155.5          12.4 / 166.1
scan_clk skew, SS / TT / FF    43.6 / 40.0 / 38.6    49.5 / 35.1 / 34.8
scan_clk insertion, SS         325.7                 326.6
clk_ctl_out early / late, SS   387.0 / 443.6         372.0 / 426.9
Clock slew                     33.3                  33.4
IR drop, VDD / VSS             2.25% / 2.28%         1.48% / 1.28% (799 ps)
============================== ===================== =====================

Power on the workload at TT, by group, from the sign-off power reports of run 023 and of
``make power-799``, in mW:

====================== ============ ===================
Group                  Release 2.0  Release 3.0, 799 ps
====================== ============ ===================
Macros                 17.41        20.14
Sequential             7.10         7.76
Clock network          4.15         4.77
Combinational          2.31         2.61
Total                  30.97        35.28
Leakage, of the above  1.47         1.49
====================== ============ ===================

The macros take 1.41 mW each in this grade against 1.2 mW, and the workload ran 36.4 us
against 38.7 us, so the block's energy on the workload rose from 1,200 to 1,284 nJ.

Cell area by kind, from ``make cell-kinds`` (taps, end caps and filler left out), in cells
and um2:

========================== ================ ================
Kind                       Release 2.0      Release 3.0
========================== ================ ================
Registers                  16,920 / 6,176.2 16,920 / 6,179.0
Q-restoring inverters      8,067 / 368.2    7,930 / 360.2
Clock gates                176 / 76.3       176 / 80.8
Lockup latches             4 / 0.9          4 / 0.9
Hold cells                 4,912 / 319.3    6,328 / 394.4
Clock trees                885 / 154.7      977 / 169.2
scan_en tree               765 / 84.0       765 / 84.0
Port buffers               948 / 71.8       933 / 71.0
Repair buffers             1,670 / 120.6    1,859 / 137.5
Tie cells                  199 / 8.7        200 / 8.7
Logic                      22,068 / 2,510.8 22,373 / 2,530.1
Total, cells / um2         56,614 / 9,891.5 58,465 / 10,015.9
========================== ================ ================

Hold cells by cause (``make hold-classes``, sign-off extraction), with the worst hold slack
at FF over both modes. The classes are those of run 023 under the script's names:

==================== ================ ================
Cause                Release 2.0      Release 3.0
==================== ================ ================
Register paths       1,731, 19.1 ps   2,352, 21.5 ps
SRAM input buses     979, 11.0 ps     1,047, 10.9 ps
Input ports          627, 14.4 ps     900, 23.0 ps
Scan hops            475, 12.8 ps     1,011, 16.9 ps
Output ports         396, 14.8 ps     250, 13.4 ps
Frame port inputs    272, 21.2 ps     417, 23.9 ps
Between trees        333, 27.9 ps     223, 30.2 ps
Synchronizers        99, 17.1 ps      128, 23.0 ps
Total                4,912            6,328
==================== ================ ================

The hold cells grew by 1,416 (75 um2), most on register paths, scan hops and input ports.
The cause was not traced path by path. The hold share stays at 3.94% of the cell area
against 10%.

Port pins: ``make port-table`` on the hand-off views gives every input's capacitance
within -0.57 and +0.09 fF of run 023 (frm_wr_ready fell from 1.36 to 0.79 fF behind a
BUFx3 in place of a BUFx6f) and every output's load limit and cell
unchanged; the table is in section 3.4 of the integration notes.

Sign-off size and layout figures:

============================== ============ ============
Figure                         Release 2.0  Release 3.0
============================== ============ ============
Synthesized cells              47,147       47,397
Logic cells, sign-off count    47,045       47,284
Placed cells                   56,614       58,465
Utilization                    55.2%        55.4%
Wire length, um                484,173      488,807
Vias                           554,312      559,920
Timed endpoints                71,550       71,550
Exceptions / endpoints         18 / 3,142   20 / 3,151
============================== ============ ============

Not run or open
===============

- Power, IR drop and the power goal at 800 ps stay open on the bench race of section 12.6
  of the Block Specification, with their rows in ``signoff/pending``.
- ``.ci/run`` passed with an empty HOME in a third clean clone, of commit 7f24af3: 7
  steps in 12 minutes.
- ``make proofs`` and ``make unit`` were not part of these runs. In the
  working checkout, on the same RTL, ``make unit`` passed (1,573 checks) and ``make
  proofs`` failed on the same cases as at release 2.0 (fill_pad, settle_short and both
  proofs of mutant 96 undecided). ``make bench-faults`` and ``make bench-faults-1.2`` ran at
  800 ps in the working checkout and caught all 4 and all 12 faults.
- ``make bench-1062`` (the sign-off bench at 941.176 ps) passed on the same RTL in the
  working checkout before these runs, and was not repeated.
- The AXI4-Lite capture in a core reset (review row G2), the clock tree path arcs of the
  views, which stay underated, and the other items listed in the README stay open.
