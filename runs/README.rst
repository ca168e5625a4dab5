====
Runs
====

The runs that decided something are listed in the following table. Figures are at the
slow corner in the functional mode.

=== ============ ============================ ========= ========= ======= ======== ===== =========
No. Commit       Stage reached                WNS (ps)  TNS (ps)  Hold    Overflow DRC   Cell area
=== ============ ============================ ========= ========= ======= ======== ===== =========
001 8737382      Placement, depth 8           0 (+16.6) 0         n/a     n/a      n/a   9822 um2
002 660485e      Placement, depth 6           0 (+47.5) 0         n/a     n/a      n/a   9340 um2
003 abdaa80      GDS, flow report             -136.8    -409.7    +7.6    1 track  0     9986 um2
004 abdaa80      Whole sign-off of run 003    -133.7    n/a       -93.6   n/a      fail  9986 um2
005 5b94474      Whole sign-off of run 003    -129.5    n/a       -99.5   1 track  112   9986 um2
006 50d867d      GDS and whole sign-off       +28.3     0         +4.6    n/a      0     10248 um2
007 2d13525      GDS and whole sign-off       +10.2     0         +11.8   1 track  0     10463 um2
008 f52fa86      make signoff, RTL freeze     +10.2     0         +11.8   1 track  0     10463 um2
009 a5706e6      make signoff, clean clone    +10.2     0         +11.8   1 track  0     10463 um2
010 f1becdb      GDS and whole sign-off       +28.7     0         +10.5   n/a      0     10006 um2
011 c55939d      GDS, flow report (trials)    +19.3     0         +13.4   n/a      n/a   9760 um2
012 7fa4cce      make signoff, clean clone    +25.1     0         +11.9   1 track  0     9797 um2
013 a0089d5      Release sign-off of run 012  +25.1     0         +11.9   1 track  0     9797 um2
014 9c5388f      Port buffer check of run 012 +25.1     0         +11.9   1 track  0     9797 um2
015 9c5388f      ECO and whole sign-off       +25.1     0         +11.9   n/a      0     9798 um2
016 fc406c5      make signoff, ECO release    +25.1     0         +11.9   n/a      0     9798 um2
017 c74710f      Bench, coverage, mutants     n/a       n/a       n/a     n/a      n/a   n/a
018 6ad41f0      make signoff, release 1.1    +25.1     0         +11.9   n/a      0     9798 um2
019 d0e4cb7      Restore check ECO, sign-off  +25.1     0         +6.5    n/a      0     9981 um2
020 4f08769      Net plan, ECO and sign-off   +25.1     0         +7.2    n/a      0     9981 um2
021 5b18245      Clean clone, release 1.2     +25.1     0         +7.2    n/a      0     9981 um2
022 a0de763      Release 2.0 layouts, signoff +14.8     0         +10.0   n/a      0     9891 um2
023 0b296f1      Clean clone, release 2.0     +14.8     0         +10.0   n/a      0     9891 um2
024 353af98      Plan trials at 800 ps        +47.2     0         +10.5   2 tracks n/a   10049 um2
025 7f24af3      Clean clone, release 3.0     +33.0     0         +10.6   1 track  0     10016 um2
026 e29154d      Hold trace, proofs, coverage +33.0     0         +10.6   1 track  0     10016 um2
027 634f8cf      Port mends, clean clone      +32.4     0         +7.4    n/a      0     9904 um2
028 2b564d2      Bench gaps, reset window     +32.4     0         +7.4    n/a      0     9904 um2
029 8a17a33      AXI4-Lite readies, layout    +52.8     0         +9.8    n/a      0     10053 um2
=== ============ ============================ ========= ========= ======= ======== ===== =========

Run 001 and 002 are recorded in the trial placement record. Run 004 is the first whole
sign-off. Its bench and coverage items failed because the bench description then named a
run that the testbench did not yet hold, so those two lines do not describe the design.
Its failing groups were: bench, coverage, gatesim, equiv, rtl, structure, crossings, power,
ir, drc, parasitics, slack, electrical and record, with mutants open. Setup missed by 134 ps
and hold by 94 ps in sign-off's own extraction. None of these was diagnosed in this run.

Run 005 repeated that sign-off with a working bench and is recorded with its diagnosis
(first routed sign-off). Runs 006 and 007 are recorded with their fixes, and run 007 was the
first SIGNOFF PASS. Run 008 is ``make signoff`` at RTL freeze, on a layout identical to that
of run 007. Run 009 rebuilt it from a clean clone, identical again. Run 010 made scan_clk one
domain, and run 011 covers the hold-cell trials (chain reorder, kept, and an SRAM clock lead,
withdrawn), with flow figures of the withdrawn trial in its row. Run 012 is the closing run
from a clean clone, whose only failed check was the record of the moved figures, and run 013
the release run on the same layout after the record was renewed. Run 014 traced the
scan input buffers that the repair after the tree had removed, run 015 is the first ECO on
the released database with its own sign-off, and run 016 is release 1.1 from a clean clone:
the 1.0 database rebuilt byte for byte, the ECO, both sign-offs, the release sign-off of the
ECO layout and the hand-off, with the bench of release 1.0 (its release sign-off ran at
commit 5ab3132). Run 017 added bench cases and proofs for the three mutant survivors, and
run 018 repeated the release from a clean clone with them, at commit 6ad41f0 and, for the
release sign-off, again at the release commit 418f2a4. Run 019 is the functional ECO of
release 1.2 on the release 1.1 database, with its trials, whose last sign-off passed every
check of the design and missed one goal on the change's size. Run 020 traced that miss to
the plan of nets routed again, corrected the plan, swept the nets that the ECO left without
pins, and repeated the ECO and its sign-off. Run 021 is release 1.2 from a clean clone:
releases 1.0 and 1.1 rebuilt byte for byte, ``make signoff`` with SIGNOFF PASS, the release
sign-off at commit 5b18245 and the hand-off, with further DRC draws over the ECO's area. Run
022 covers the first layouts of release 2.0, a full rebuild from synthesis under the plan
of commit da8a4c0: a tree-stage stop on a late SRAM clock gate, the pin and slew misses of
the first layout, the surplus hold trial, and the whole sign-off of the adopted layout with
its record. Run 023 is release 2.0 from a clean clone: releases 1.0, 1.1
and 1.2 rebuilt byte for byte by ``make releases``, ``make signoff`` and the release
sign-off with SIGNOFF PASS at commit 0b296f1, and the hand-off. The ECOs route only their
changed nets, and their logs give no overflow figure. Run 024 timed the release 2.0 layout
under the constraints of the 1.25 GHz grade and tried three layouts of its RTL synthesized
for 800 ps ahead of the plan of release 3.0; its row gives trial c, whose DRC was not run.
Run 025 is release 3.0, the 1.25 GHz grade, from two clean clones: the first, of commit
8db2c81, found a delay cell without loads that the scan reorder had left (``make
hold-classes`` failed on it), and the second, of commit 7f24af3 with that fixed, ran
``make releases`` (releases 1.0 to 2.0 byte for byte), ``make signoff`` (SIGNOFF OPEN on
the bench race at 800 ps, every other check and project script passed), the release
sign-off (SIGNOFF FAIL on the same three open rows) and the hand-off. ``make signoff-2.0``
gave SIGNOFF PASS in the first clone. Run 026 kept the layout of run
025: it traced the hold cells that release 3.0 gained over release 2.0 to the repair after
detailed routing, decided the proofs of mutants 9, 12 and 96, traced the ten branches
that coverage leaves unreached at 800 ps, and repeated the power check at 800 ps, which
failed on the same bench race.
Run 027 mended three defects at the ports (the AXI4-Lite captures in a core reset, a
restore with a hub that runs one command at a time, write beats before AWREADY), added a
bench case for each, moved the bench's reset release off every clock edge, and built one
layout in three trials, which gives releases 3.1 and 2.1 at the two grades. Both
sign-offs gave SIGNOFF PASS in a clean clone, and the power check ran at 800 ps.
Run 028 closed the bench gaps of review rows E4, E5, E10 and F1 on the same layout, and
found with ``make ready-window`` that the path from rst_core_n through the reset
synchronizers' asynchronous clears to the AXI4-Lite readies misses its bound by 573.7 ps
at SS, which the sign-off's timing, and so the row's WNS, does not include.
Run 029 made the AXI4-Lite readies and their captures change only on clk_ctl edges, so
that master and slave agree on every transfer at a core reset, checked the structure with
``make ready-window`` and the transfers with a simulation of the routed netlist with its
delays (``make ready-sim``), and laid the block out again. The first build failed the
sign-off's slew check on the scan_mode net, which the post-CTS repair now mends, and the
second gave SIGNOFF PASS at both grades.

From run 005 on, WNS, TNS and hold are the sign-off command's worst figures over
both modes and all three corners, the DRC count is the rule deck's markers of classes that
stock blocks lack, and overflow is the global router's (n/a where its log was not kept).
runs/signoff.csv holds the main figures of run 012 and of the ECO layout of run 015, as the
sign-off command's record option wrote them.
