=========================================
Release 2.0: first layouts of the rebuild
=========================================

The release 2.0 plan (Block Specification, section 11) was committed at da8a4c0 with its
goals, after its review (design review rows P1 to P7). This run covers the layouts built in
the working checkout from that commit on, up to the layout that went to the whole sign-off
(run 023). Each built from synthesis in about six minutes with four threads. A flow trial
of the port buffer stage alone had run earlier, before the plan was committed, and none of
its figures entered the plan.

Release 1.2 itself was rebuilt first by ``make releases`` from the release 1.2 commit (5.5
minutes), and all eight files equalled those of runs 018 and 021. The breakdown of section
11.1 was measured on that layout, with the hold classes timed on sign-off parasitics of the
same layout.

Tree stage stop
===============

The first layout stopped at the tree stage on the flow's own guard. With each SRAM clock
gate on the input net of its nearest leaf driver, even the strongest gate (ICGx8DC in SLVT)
left the SRAM clock late at SS, by 2.9 to 7.8 ps at ten SRAMs and by 16.2 ps at
u_stage_b2::

   Clock tree: u_staging_banks.u_stage_b2.u_ram  ICGx8DC_ASAP7_75t_SL, +16.2 ps late at the slow corner, +12.2 ps at the fast corner
   [ERROR FLW-0913] Clock tree: the clock gate of u_staging_banks.u_stage_b2.u_ram misses its leaf registers by more than 10 ps

A gate is slower than the leaf buffer whose place it takes, so the flow now also tries the
net one tree level higher and keeps the net and cell that come nearest at both corners.
Every SRAM then came within 3.8 ps of its leaf registers at SS and FF (gates from ICGx2 to
ICGx8DC, in SLVT and LVT).

Layout A and the surplus hold trial
===================================

Layout A and the trial layout B, which adds the surplus hold stage after global routing
(HOLD_RECOVERY_SLACK = 20 ps), were built side by side from the same placement and tree.
A partial sign-off of layout A (slack, electrical, clocks, power, frozen, goals and size)
gave setup +22.4 ps and hold +13.5 ps, 30.95 mW and 17.41 mW in the macros, and failed two
checks:

::

   FAIL  frozen       1 of 3 items passed, 84 s
           fail pins: 836 changes: clk_cfg (was M4 0.0 119.904 0.084 119.928, is M4 0.0 140.64 0.084 140.664) ...
   FAIL  electrical   11 of 13 items passed, 142 s
           fail slew/func/SS: 18 pins over; worst scan_en_tree_1_28/A 0.4092 ns (at most 0.32) ...

The pins move because the pin placer follows the cell placement, which a rebuild changes.
The flow now places every signal pin from a table written by ``scripts/pin_table.py`` from
the release 1.2 DEF, with its layer, centre and size. The slew misses lie on the two nets of
the second scan_en tree level, each driving 17 or 18 tree buffers across half the die.
Release 1.2 had repair buffers on them, which this layout did not get. The levels above the
first now take BUFx12f.

The trial took 1,649 and then 500 hold cells out on global routes, and hold repair put 461
back there and 180 more after detailed routing. It closed with the same worst setup slack
as layout A and 1.2 ps less hold slack in the flow's own timing. The hold cells are compared
in the following table, from ``make cell-kinds``.

==================== ========== ========== ==========
Layout               Hold cells um2        Cell area
==================== ========== ========== ==========
A                    6,770      446.4      10,009.2
B, trial             5,810      384.1      9,946.9
A2, all changes      4,912      319.3      9,891.5
==================== ========== ========== ==========

The trial was kept. Layout A2 has the pin table, the stronger scan_en levels and the hold
stage. On it the frozen check passed (pins, pin order and outline of release 1.2), and so
did electrical, the final-layout check, the port buffer check with both fault layouts and
the scan shift of all 16 chains.

Project check mended
====================

The final-layout check failed on layout A with ``scan_in[12] stops after 1055 registers``
while the scan shift simulation passed all 16 chains. Repair had put a CKINVDCx16 on one
chain link, and the check's chain walk passed only BUF, INV and HB cells. It now passes
CKINV cells too, as the scan chain trace already did.

Not run
=======

The sign-off of the trial layout B alone was not run. Its hold figures rest on the flow's
own timing, and the sign-off of layout A2 (run 023) judges the adopted stage.

Whole sign-off
==============

``make signoff`` ran on layout A2 at commit a0de763 in the working checkout (35 minutes).
Every check of the sign-off command passed but record, which has no row for the new
configuration until a run writes one, and every project script passed on the layout:

::

   PASS  frozen       3 of 3 items passed, 173 s
   PASS  electrical   13 of 13 items passed, 182 s
   PASS  slack        48 of 48 items passed, 187 s
   PASS  bench        18 of 18 items passed, 335 s
   PASS  power        6 of 6 items passed, 549 s
   PASS  gatesim      24 of 24 items passed, 696 s
   PASS  ir           2 of 2 items passed, 760 s
   PASS  drc          3 of 3 items passed, 940 s
   PASS  mutants      2 of 2 items passed, 1005 s
   PASS  goals        12 of 12 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for ocelot_sre_2_0: run once with --record, and commit it
   SIGNOFF FAIL ocelot_sre_2_0 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

The record run on the same layout (``signoff run signoff/ocelot_sre_2_0.toml --record``)
then gave ``SIGNOFF PASS ocelot_sre_2_0: 29 passed; not applicable: antenna, rebuilt,
levels, faults, record`` and wrote the 17 figures of ``runs/signoff.csv``.

The planned figures of the Block Specification, section 11.3, against the results of this
layout are listed in the following table.

=========================== ============ ============ ============ ============
Figure                      Release 1.2  Planned 2.0  Goal bound   Result
=========================== ============ ============ ============ ============
power_mw                    60.19        31.2         32.5         30.97
macro_power_mw              46.08        17.2         18.0         17.41
cell_area_um2               9,980.9      10,005       10,190       9,891.5
synth_cells                 47,061       47,147       47,300       47,147
=========================== ============ ============ ============ ============

Cell area came out 114 um2 under the plan because the plan did not count the surplus hold
stage, which saved 91 um2 of hold cells against release 1.2 on top of what the port hold
cells added. The worst IR drop rose from 1.48% to 2.28%, at a clock tree buffer at the end
of a row beside a macro halo (clkbuf_3_1__f__018240_, 0.684 V), within the 3% limit.
