=========================================
Release 1.2 from a clean checkout
=========================================

A fresh clone of commit 4f08769, with ``build/`` linked to an empty folder and an empty
HOME, ran ``make final eco eco-restore`` in 37 minutes (4 threads for the flow, 8 for the
ECO). The clone then took commit 6f338da, which adds the bench cases of review rows E4, E5
and E10 and removes the pending row of run 019, and ran ``make signoff`` (51 minutes with 8
jobs). It then took commit 5b18245, which changes only a make target of the run record and
documents, and ran the release sign-off of the release 1.2 configuration and ``make
handoff``.

Released files
==============

``make signoff`` compares the releases 1.0 and 1.1 with run 018 before it signs off release
1.2. The files of the clone are given in the following table (first 12 digits of each
SHA-256, whole files).

==================== ============ ============ =========
File                 Run 018      Run 021      Result
==================== ============ ============ =========
Synthesized netlist  7f01101b4030 7f01101b4030 identical
1.0 6_final.def      185499024e5c 185499024e5c identical
1.0 routed netlist   e5d81a800ee8 e5d81a800ee8 identical
1.1 6_final.def      06078bed16ad 06078bed16ad identical
1.1 routed netlist   9650683049ea 9650683049ea identical
==================== ============ ============ =========

The release 1.2 files of the clone equal those of run 020 in the working checkout: the
synthesized netlist 5ae9382283a7, the ECO's final DEF 95087076a118 and its routed netlist
5f54ce1d5289.

Sign-off
========

The sign-off command in ``make signoff`` gave:

::

   PASS  frozen       6 of 6 items passed, 234 s
   PASS  slack        48 of 48 items passed, 316 s
   PASS  equiv        6 of 6 items passed, 691 s
   PASS  bench        18 of 18 items passed, 895 s
   PASS  gatesim      24 of 24 items passed, 1289 s
   PASS  drc          3 of 3 items passed, 1646 s
   PASS  mutants      2 of 2 items passed, 1721 s
   PASS  goals        13 of 13 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ocelot_sre_1_2: 30 passed; not applicable: antenna, rebuilt, levels, faults

The release sign-off (``signoff run signoff/ocelot_sre_1_2.toml --release``) gave:

::

   PASS  frozen       6 of 6 items passed, 228 s
   PASS  slack        48 of 48 items passed, 281 s
   PASS  equiv        6 of 6 items passed, 419 s
   PASS  bench        18 of 18 items passed, 434 s
   PASS  gatesim      24 of 24 items passed, 1214 s
   PASS  drc          3 of 3 items passed, 1552 s
   PASS  mutants      2 of 2 items passed, 1624 s
   PASS  goals        13 of 13 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ocelot_sre_1_2: 30 passed; not applicable: antenna, rebuilt, levels, faults

It took 28 minutes with 8 jobs.

Every project script passed on the layout, each with its fault cases failing on their own
lines: the frozen exception list against the patch, the placed and final-layout checks, the
clock report in both modes at SS, TT and FF, the scan shift of all 16 chains (1056 to 1057
registers, 8 lockup latches, 15 s) and the port buffer check (16 buffers within 10 um).
``make signoff`` ended with exit status 0. The bench, the gate-level simulation of the
synthesized and the routed netlists and the mutants ran the new restore check cases j, k
and l inside ``test=hazard``.

The frozen figures against their goals are given in the following table.

================= ======== ===========
Figure            Result   Goal
================= ======== ===========
cells_added       2,148    at most 2,442
cells_removed     681      at most 681
cells_resized     0        at most 0
cells_moved       0        at most 0
nets_rerouted     3,959    at most 5,501
================= ======== ===========

Patch
=====

The patch list is that of runs 019 and 020, written to ``build/release_1_2/patch.txt``.

=================================== ========
Item                                Count
=================================== ========
Sinks whose cone changed            482
New registers                       146
Cells added by the patch            1,950
Cells removed                       681
Pins of start cells reconnected     190
New nets                            2,141
Start nets changed                  1,438
Pins joined by the flow             438
Leaf buffers, lockups, repair cells 198
=================================== ========

Figures
=======

The slack and clock figures of run 018 (release 1.1) and of this run are given in the
following table.

============================ ============ ==============
Figure                       Run 018      Run 021
============================ ============ ==============
Setup, func SS               +25.1 ps     +25.1 ps
Setup, func TT, FF           n/a          +72.8, +95.2 ps
Hold, func FF                +11.9 ps     +7.2 ps
Hold, func TT, SS            +18.5, +27.8 +17.8, +28.4 ps
Setup, shift SS              +1369 ps     +1369 ps
clk_core skew, func SS       45.2 ps      54.5 ps
clk_core insertion, SS       291.5 ps     301.6 ps
clk_ctl insertion, SS        n/a          265.7 ps
scan_clk skew SS, TT, FF     36.2, 32.5,  46.9, 37.3,
                             35.2 ps      35.2 ps
scan_clk insertion, SS       319.7 ps     330.4 ps
Clock slew, TT               n/a          33.6 ps
Hold cells, share of area    4.17%        4.11%
SLVT share                   2.93%        3.37%
IR drop VDD, VSS             1.48%        1.48%, 1.31%
Power, TT workload           60.0 mW      60.2 mW
Coverage, lines and branches 98.8, 98.3%  98.7, 98.2%
Mutants                      93.3, 95%    93.3, 95%
Restore check, full table    n/a          6,158 cycles
============================ ============ ==============

The worst setup path of the new logic runs from check_run[3] into check_part_high[13], +32.0
ps at SS. The worst hold path is a scan input of the mask cache from the table data
register, +7.2 ps at FF, against +11.9 ps on an SRAM address input in release 1.1.

DRC windows
===========

The rule deck of the sign-off command runs on a draw of 97 of the die's 484 windows. The
draw of runs 020 and 021 is the same. To read more of the ECO's area, three more draws
(``signoff run signoff/ocelot_sre_1_2.toml --only drc --seed N`` for N = 2, 3 and 4, each
with its own ``--out``) ran on the layout of the working checkout, whose DEF and routed
netlist equal those of the clone and whose GDS differs from the clone's only in its time
stamps. Each gave ``PASS  drc  3 of 3 items passed``. ``make drc-windows`` compares the
windows with the ECO's changes, first for the draw of the release sign-off, then for the
four draws together:

::

   Windows checked                97
   Windows that the ECO meets     49
   Cells added                  2148,   929 (43.2%) in a checked window
   Cells removed                 681,   375 (55.1%) in a checked window
   Nets changed                 3279, 34355 of 81653 route points (42.1%) in a checked window

   Windows checked               224
   Windows that the ECO meets     74
   Cells added                  2148,  1858 (86.5%) in a checked window
   Cells removed                 681,   581 (85.3%) in a checked window
   Nets changed                 3279, 67832 of 81653 route points (83.1%) in a checked window

A window's box is taken as the extent of its device, M1 and V1 shapes, which the windows
keep clipped. About 14% of the added cells and 17% of the changed route points stand in
windows that no draw covered. The router reported no violation on them, and LVS traced
the whole layout, but no rule deck has read them.

Hand-off
========

``make handoff`` in the clone ended with exit status 0 after 29 minutes. Every view of both
modes at SS, TT and FF agreed with flat timing within its tolerance, every standalone
constraints file timed its 1,805 (func) or 1,940 (shift) port path endpoints as the sign-off
constraints do, the abstract matched the layout's 947 pins, and the six hold reports
matched the sign-off run (28.4, 17.8 and 7.2 ps at SS, TT and FF in both modes). All nine
fault cases failed on their own lines:

::

   slow_as_fast: FAIL  the view of func mode at FF differs from flat timing beyond its tolerance
   driving_cell: FAIL  the view of func mode at SS differs from flat timing beyond its tolerance
   missing: FAIL  missing file build/flow/handoff/readback/missing.lib
   underated: FAIL  frm_wr_data[0] max: clock-to-output arc 19.7 ps from flat timing, beyond 3 ps
   unforwarded: FAIL  the view does not forward clk_core to clk_ctl_out
   hold_corner: FAIL  build/handoff/hold/func_FF.rpt: worst hold slack 7.2 ps, where sign-off's func SS is 28.4 ps
   hold_mode: FAIL  build/handoff/hold/shift_SS.rpt times scan_clk, which the func constraints do not define
   edited_twice: FAIL  the view was edited already
   unmarked_groups: FAIL  the view does not say which timing groups are early

The clk_ctl_out arrivals at the block's pin and the AXI4-Lite clock reconvergence credits
equal those of run 016.

Open
====

- Coverage leaves 19 lines and 11 branches unreached, the same as in run 019. Among them are
  the sequencer's job start in its reset state, a failure during the freeze, and its
  default state. They were listed here and not traced further.
- The interface description does not state the last cycle at which a trigger is still
  taken by a job that ends. Case j accepts either outcome for a trigger 1 to 5 cycles
  before the interrupt (design review, row E4).
- No bench case drives a trigger during a passing check with no release in progress,
  writes of the job parameters during a check, rst_noc_n during a failing check, or a port
  reset between a failed check and its status.

Continuous integration
======================

``.ci/run`` ran in a fresh clone of commit 3af580b with an empty HOME and passed its eight
steps (unit, reset check, sign-off function checks of releases 1.0 and 1.2, flow to
placement, placed-design check, early sign-off and equivalence) in 23 minutes.
