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

Not checked
===========

- The window of review row F2 needs wire delays and the top's input delay, and no run
  shows it.
- The second hub of review row F1 (the next frame's first beat, then a wait for the last
  write beat of the frame before) was not run.
