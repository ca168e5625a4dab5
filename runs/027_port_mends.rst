======================================
Port mends of releases 2.1 and 3.1
======================================

Three defects at the ports had legal input and ended in wrong data or a hang. The AXI4-Lite
slave took a request on the last clk_ctl_out edge of a core reset, whose ready was already
low at the pin, and took it again after the reset. A restore hung with a configuration hub
that takes a command only with no beat outstanding, because the block held fewer than the
24 read beats of a frame before the hub took its write command. A snapshot hung with an
AXI4 slave that raises AWREADY only with WVALID, because write beats waited for the
address handshake. The locked bench was withdrawn from the shared lock, so the bench is
the project's own again, and its power-on reset moved off the clk_core edge that had
kept the power check at 800 ps open.

Mends
=====

- ``sre_control_regs``: each capture takes the registered ready and core_live, the terms
  of its pin other than the domain's own reset. A capture in the first cycle of a ctl
  reset is cleared with the domain, whose master is reset too.
- ``sre_frame_datapath``: within a frame, with a beat on the write side, a restore stalls
  its stages unless the read FIFO shows a beat for the next cycle (``rd_more`` from the
  read side's Gray pointers, ``frd_more`` from the frame port). The stages then carry no
  gap between the beats of a frame, and the block holds at least 12 + 2 x depth beats
  (Block Specification, section 2.2).
- ``sre_noc_master_axi``: a burst's write beats may leave from the edge after its address
  enters the output register, and the owed-beat counts start there.

A reviewer given the requirements, the plan and the change raised rows F1 to F7 of the
design review. The first stall rule, which stalled on a missing beat whatever the write
side held, hangs with a hub that paces read beats on write beats (F1), so the rule was
narrowed to a beat waiting on the write side before any layout was built from it. The
reviewer also found the gate-level window of F2, which stays open.

Bench
=====

The bench gained a parameter for the depth (behind the define ``SRE_TB_SETS_DEPTH``,
since the sign-off refuses a bench that overrides a design parameter and builds the bench
on netlists too), ``make bench-depths``, and one case for each defect: in ``test=reset_core``
a TABLE_DATA write or an ID read held across the start of a core reset, with a monitor that
counts responses against transfers; in ``test=hazard`` a restore of one full-mask frame with
a hub that takes a command only with no beat outstanding, and one of 12 frames with a hub
that also waits for each write response; in ``test=noc_error`` snapshots of 18 and 63
beats with a slave that raises AWREADY only with WVALID, and rst_core_n with a write beat
on offer.

On the RTL before the mends ``make bench-depths`` failed 14 of its 72 runs: reset_core and
noc_error at every depth and period, and hazard at depth 6 at both periods::

    ERROR 41429.0 ns csr: write response with no write transfer owed (1511 addresses and 1511 data taken, 1511 answered)
    ERROR 27779.0 ns bench: one-frame restore with a serial hub: job still running after 10000 ns, STATUS 00000011 (...)
    ERROR 54882.0 ns ddr: noc_awvalid high and noc_wvalid low for 100 cycles with no burst owing beats: the master waits for AWREADY before WVALID

Nothing hung at depth 8 in 160 random restores with either hub mode, although a hang at
depth 8 had been seen in a longer restore. On the mended RTL all 72 runs passed (two
minutes with four jobs). ``make bench-faults`` rows csr_write_capture, csr_data_capture,
csr_read_capture, restore_gaps and w_waits_aw put each defect back in one line, and each
was caught by its case (5 of 5).

Probe runs on uncommitted copies of the hub model, at depth 6 and 800 ps:

============================================= =========================== ==================
Hub                                           RTL before the mends        Mended RTL
============================================= =========================== ==================
One command at a time                         workload, images, ecc hang  all complete
One command at a time, waits for responses    all complete at depth 8     all complete at depth 8
Read beat 8 + i only after write beat i       all complete, 36 cycles     all complete, 80 cycles
First read beat and responses in 40 cycles    not run                     24.00 cycles a frame
============================================= =========================== ==================

Cycles are clk_cfg cycles per frame of the workload's mixed restore. The last row ran at
depths 6 and 10 at both periods, and every figure was 24.00 in both jobs. The pacing hub
of the third row is slower with the mends, since the stages move without a beat only
while the write side is empty.

``make unit`` passed after the datapath bench's source announced its next beat a cycle
ahead and the NoC slave model took beats before their address. The held-AW core reset
case now counts the beats that left before the reset, where it had required every beat of
the burst to be zero. ``make proofs`` passed all 12 cases after the proof scopes took
``frd_more`` and ``fwr_empty`` as free inputs.

Layout trials
=============

Each trial is the flow of release 3.0 from synthesis on the RTL of its commit, with the
1.25 GHz constraints. Figures are from the sign-off command.

=========== ============ ========= ========= ========= ========= ======== ==================
Trial       Commit       Setup SS  Hold FF   Synth     Cell area Power    Sign-off
=========== ============ ========= ========= ========= ========= ======== ==================
a           working tree +31.5     +10.8     47,357                       slack and electrical only
b           f2d145a      +30.6     +12.1     47,476    9,913.4   35.03    FAIL crossings
c           634f8cf      +32.4     +7.4      47,380    9,903.8   35.16    FAIL crossings
=========== ============ ========= ========= ========= ========= ======== ==================

Trial a had the first stall rule. In trial b the crossings check refused rst_ctl_n on the
data inputs of the three capture flags (``stage 1 of 2 (u_control_regs.write_address_valid)
must feed one flip-flop of its own clock and nothing else``). Commit 634f8cf took rst_n off
the captures, and trial c then gave the same finding for rst_core_n through core_live,
which the mend needs. The three flags are listed as a crossing of their own in
``signoff/ocelot_sre.captures.toml``, with its reason, which the sign-off prints as not
verified. In the shared settings the entry failed the earlier releases, whose RTL has no
such path. In trial b the power run passed at 800 ps for the first time (35.03 mW, IR drop
2.11%), so the three pending rows of the bench race went. Trial c is the layout of
releases 2.1 and 3.1. Its worst hold path runs from a staging write data register to
u_stage_b0 (+7.4 ps, an estimate through an SRAM view).

Release runs
============

A clean clone (build folder empty) of the release commit ran ``make releases`` (11 files
identical to runs 018, 021 and 023), the layout of trial c (synthesized netlist
b946e1f21e43, final DEF bd394f576ae4, routed netlist d6fd80120a5c), both sign-offs with
``--record``, then ``make signoff``, ``make signoff-1062``, ``make handoff``, ``make
handoff-1062`` and both release sign-offs. ``make signoff`` gave::

   PASS  frozen       3 of 3 items passed, 106 s
   PASS  crossings    7 of 7 items passed, 159 s
           note: listed with a reason, and not verified: other/rst_core_n
   PASS  bench        18 of 18 items passed, 349 s
   PASS  power        6 of 6 items passed, 479 s
   PASS  ir           2 of 2 items passed, 605 s
   PASS  gatesim      24 of 24 items passed, 657 s
   PASS  drc          3 of 3 items passed, 820 s
   PASS  mutants      2 of 2 items passed, 887 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS ocelot_sre_1250: 30 passed; not applicable: antenna, rebuilt, levels, faults

and every project script passed with its fault cases: hold cells 2.76% of the cell area
(6 buffers and 4,152 delay cells), SLVT 5.69% of the cells, the clock report in both modes
at every corner (clk_core skew 55.3 ps and insertion 285.0 ps at SS, scan_clk as one domain
66.8, 50.1 and 39.1 ps at SS, TT and FF, clk_ctl_out early at its pin 390.3, 283.6 and
221.7 ps against 200), 16 chains of 1056 to 1057 registers shifted, and all 940 data ports
within 7.1 um of their buffers. ``make signoff-1062`` gave ``SIGNOFF PASS ocelot_sre_1062:
30 passed``, with setup +145.5 ps at SS and 31.21 mW. The release sign-offs gave ``SIGNOFF
PASS ocelot_sre_1250: 30 passed`` and ``SIGNOFF PASS ocelot_sre_1062: 30 passed``. ``make handoff`` and ``make
handoff-1062`` ended with exit status 0, every view within its tolerance of flat timing,
the six hold reports equal to their sign-off runs, and the nine fault cases failing on
their own lines.

The first ``make handoff-1062`` overrode the functional constraints for the whole
hand-off and marked the layout as made with ``-o``. The hand-off's read-back is a make of
its own, which does not inherit ``-o``, so that make rebuilt the layout from synthesis
with the 941.176 ps constraints while the first release sign-off ran. Both were stopped.
The target now gives the views alone their constraints, the hand-off's variables are no
longer exported into the settings file that the views source, and the layout was built
again: its synthesized netlist, final DEF and routed netlist were identical to the first
build. ``make signoff-1062``, both release sign-offs and ``make handoff-1062`` then ran
again on it.

``.ci/run`` passed with an empty HOME in clean clones of commits 75fa076 and 90e530b, 7
steps each in about 12 minutes.

Figures of the layout beside release 3.0 (run 025):

============================== ============ ============ ============
Figure                         Release 3.0  Release 3.1  Release 2.1
============================== ============ ============ ============
Setup slack, func SS, ps       +33.0        +32.4        +145.5
Setup slack, func TT, FF, ps   +74.9, +96.8 +75.8, +99.0 +208.5, +231.7
Hold slack, FF, TT, SS, ps     +10.6, +19.0, +7.4, +14.4,  the same
                               +29.9        +21.1
Power, mW                      35.28 (799)  35.16        31.21
Macro power, mW                20.14 (799)  19.96        17.31
Static IR drop                 1.48% (799)  1.76%        1.52%
Cell area, um2                 10,015.9     9,903.8      9,903.8
Synthesized cells              47,397       47,380       47,380
Hold cells                     6,328        4,158        4,158
Logic cells, sign-off count    47,284       47,269       47,269
Wire length, um                488,807      487,049      487,049
============================== ============ ============ ============

Not checked
===========

- The window of review row F2 needs wire delays and the top's input delay, and no run
  shows it.
- The second hub of review row F1 (the next frame's first beat, then a wait for the last
  write beat of the frame before) was not run.
