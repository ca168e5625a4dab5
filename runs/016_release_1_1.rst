=====================================
Release 1.1
=====================================

A fresh clone at commit fc406c5, with ``build/`` linked to an empty folder, ran ``make
final eco`` and then ``make signoff``. The flow rebuilt the database of release 1.0 and
ran the ECO on it in 4 minutes with 4 threads for the flow and 8 for the ECO. The sign-off
part took 62 minutes with 8 jobs: the sign-off command on both configurations, the
project scripts on the released layout and those of a final layout on the ECO layout.
The clone then took commit 5ab3132, which changed only the record of the main figures,
ran ``make handoff`` and the release sign-off of the ECO configuration.

The 1.0 database
================

The files of the flow are compared with those of run 012 in the following table, as whole
files, header lines included.

==================== ============ ============ =========
File                 Run 012      Run 016      Result
==================== ============ ============ =========
Synthesized netlist  7f01101b4030 7f01101b4030 identical
6_final.def          185499024e5c 185499024e5c identical
Routed netlist       e5d81a800ee8 e5d81a800ee8 identical
==================== ============ ============ =========

The ECO's DEF and routed netlist were also identical to those of run 015, which had run on
the layout of run 012.

Verdicts
========

::

   SIGNOFF PASS ocelot_sre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   FAIL  record       10 of 11 items passed
           fail listed: 7 figures are not in runs/signoff.csv (--record writes them):
           bench_restore_cycles_per_frame, bench_snapshot_cycles_per_frame, ...
   SIGNOFF FAIL ocelot_sre_eco (not signed off): 29 passed; failed: record; not applicable:
   antenna, rebuilt, levels, faults

The record of the ECO configuration had been written by a run with only the placement,
routing, power, slack and size checks, so the bench and constraint figures were missing.
They were written by ``--only bench,sdc,constrained,exceptions --record`` on the same ECO
layout (commit 5ab3132). Every project script passed on both layouts, and every fault case
failed its own line: the placed-design check, the final-layout check, the clock report in
both modes at three corners, the scan shift of all 16 chains, and the port buffer check,
which passed the ECO layout and failed the released one on scan_in[0] at 108.0 um.

The release sign-off of the ECO configuration ran at commit 5ab3132 on the same layout:

::

   signoff run signoff/ocelot_sre_eco.toml --release -j 8 --out build/signoff/eco-release

   PASS  frozen       6 of 6      PASS  goals       13 of 13
   PASS  slack       48 of 48     PASS  clocks      19 of 19
   PASS  equiv        6 of 6      PASS  rtl          7 of 7
   PASS  gatesim     24 of 24     PASS  drc          3 of 3
   PASS  lvs          7 of 7      PASS  record      18 of 18
   PASS  coverage     3 of 3      PASS  mutants      2 of 2
   SIGNOFF PASS ocelot_sre_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Coverage is 98.8% of lines and 98.3% of branches, and 93.3% of all mutants and 95% of the
control mutants are caught. The survivors are 9, 12 and 96, as in release 1.0, because this
run used the bench of release 1.0.

Frozen figures
==============

The frozen check kept logic, pins, pin order, outline, clock tree and placement against the
final DEF of release 1.0, and gave the following figures, each within the goals of the ECO
configuration.

============== ====== ====
Figure         Value  Goal
============== ====== ====
cells_added    3      3
cells_removed  0      0
cells_resized  0      0
cells_moved    0      0
nets_rerouted  6      6
============== ====== ====

Timing and clocks against run 012
=================================

Every worst slack of both modes at SS, TT and FF equals that of run 012, except the shift
setup at TT, which moved from 1469.014 to 1469.015 ps. The clock report gave the same
figures to 0.1 ps in both modes at every corner, and cell area, power and IR drop are
unchanged (9,797.7 um2, 60.0 mW, 1.48% on VDD). Wire length grew by 10 um, to 486,501 um.

Hand-off
========

``make handoff`` took 12.5 minutes and ended with exit status 0. Every view of both modes
at SS, TT and FF read back within its tolerance, each hold report agreed with the sign-off
run, and all nine fault cases failed on their own lines. The scan_in[0] rows before and
after the ECO are given in the following table (slack in ps, Diff is View less Flat).

====== ====== ============ ============ ========== ============ ============ ==========
Corner Check  Flat, 1.0    View, 1.0    Diff, 1.0  Flat, 1.1    View, 1.1    Diff, 1.1
====== ====== ============ ============ ========== ============ ============ ==========
SS     setup  5386.4       5366.1       -20.3      5414.8       5414.7       -0.0
SS     hold   137.3        155.6        +18.4      117.8        119.4        +1.5
TT     setup  5477.6       5462.8       -14.9      5496.3       5496.4       +0.0
TT     hold   99.6         113.1        +13.5      78.2         79.1         +0.8
FF     setup  5525.3       5514.9       -10.4      5544.0       5544.1       +0.1
FF     hold   71.8         81.8         +10.0      54.7         55.3         +0.6
====== ====== ============ ============ ========== ============ ============ ==========

The largest difference of any other row was 2.3 ps (csr_wdata[0] hold at SS, after its
16.1 ps reconvergence credit), and the clk_ctl_out arc agreed within 1.6 ps.

Not checked
===========

The rule deck's windows of the three draws on the ECO layout did not include the
south-east corner where the new buffers stand (run 015). Mutant survivors are given in the
README.
