==============================================
Bench gaps and the AXI4-Lite readies at reset
==============================================

The layout is that of run 027 (commit 634f8cf, final DEF bd394f576ae4), unchanged. This
run closed the listed bench gaps of review rows E4, E5, E10 and F1 and three unreached
branches, timed the AXI4-Lite readies and the slave's captures after rst_core_n against
the clk_ctl_out edge, and found that the reset's path to the readies misses its bound and
that the slave can take a request whose ready is already low at the pin.

Bench
=====

The cases were written from the specification by an author other than the RTL's:

- Case j of the restore check (row E4) now accepts only the outcomes that section 8 of
  the interface description gives for a trigger at the end of a job. With csr_irq at
  cycle I, a trigger at I - 4 or earlier must be taken by the ending job and one at I - 1
  or later must start a snapshot, and csr_irq must rise for the ending job where the rule
  says. As first written the case failed at every depth and period, because it took the
  posting edge as I - 1 or I - 2. In zero-delay simulation clk_ctl rises after the
  clk_core registers have taken the same edge, so csr_irq can rise on the posting edge
  itself, and the case now allows either outcome at I - 3 and I - 2.
- Case m: a trigger during a passing check with no release in progress (row E5).
- Case n: TABLE_LEN, BASE and RESTORE_BITS written during a passing and a failing check,
  and rst_noc_n during a failing check (row E10).
- A trigger on the fourth clk_core edge after rst_core_n with owed transfers open, a CTRL
  snapshot started while rst_cfg_n or rst_noc_n is held, and a 63-beat snapshot with a
  slave that raises AWREADY only with WLAST.
- Two hub modes that pace read beats on write beats (row F1), each with a 12-frame
  restore, at 24.00 and 74.67 clk_cfg cycles a frame at 800 ps (80.00 at 941.176 ps).
- A DDR mode that holds AWREADY high and paces WREADY, with a monitor of new write
  addresses offered on the edge after a WLAST beat. Images of 41 to 63 beats never gave
  one, since the master then offers the next address two edges after the WLAST edge, and
  the case's check failed on them at every depth and period. An image of eight frames
  with WREADY one cycle in two and 300 ns to each write response gives three, each with
  one burst owing beats, since eight outstanding bursts hold the next address until a
  response returns. No setting gave two bursts owing beats at that edge.

``make bench-depths`` passed 72 of 72 runs (depths 6, 8 and 10, both periods). ``make
bench-faults`` caught 12 of 12 faults, three of them new (live_check_length in case n,
any_beat_stall in the second hub's restore, freeze_not_quiet in the trigger after a core
reset). ``make bench-faults-1.2`` caught 12 of 12; busy_check is now caught by case j,
ahead of the case written for it. The hazard run takes about 4% more simulated time.

Coverage at 800 ps leaves 6 branches unreached, against 10 in run 026: the trigger just
after a core reset, the start in a port reset and the address offered as a burst closes
now reach theirs. The stimulus with AWREADY only on WLAST alone did not reach the last,
since the RTL of run 027 counts owed bursts from the address offer. The branch for two
bursts owing beats at that edge (sre_noc_master_axi.sv line 325) stays unreached, as run
026 argued.

AXI4-Lite readies at a core reset
=================================

``make ready-window`` (flow/ready_window.tcl) times, at each corner with the sign-off's
parasitics, the fall of each ready at its pin and of its capture's input after rst_core_n,
the clk_ctl arrival at the capture registers and at the clk_ctl_out pin. A first version
followed the timer's default arcs and gave pin falls of 138 to 166 ps at SS. A reviewer
given the finding traced those to the arc from rst_core_n through each reset
synchronizer's scan multiplexer, which scan_mode = 0 makes false, and showed that the
timer skips the synchronizers' asynchronous clears unless told. The script now enables
the clear arcs and times every path through both synchronizers' outputs::

   ready          pin fall    bound  capture D fall   capture clock  setup  hold     clk_ctl_out   lose >  twice <
   csr_awready    576.6   775.2   -573.2   744.0   987.9   220.0   258.8   27.8   0.8   391.3   449.5    100.5    668.6
   csr_wready     576.8   774.8   -572.8   733.8   966.9   220.2   260.3   29.0   0.2   391.3   449.5     89.9    648.2
   csr_arready    577.1   775.7   -573.7   771.3   999.6   220.0   258.9   29.9  -0.3   391.3   449.5    128.4    681.9
   FAIL  AXI4-Lite readies at a core reset, at the slow corner

The following table gives the worst figure of the three readies at each corner, under the
1.25 GHz constraints and, for the bound, the 1.0625 GHz ones.

============================================ ============ ============ ============
Figure                                       SS           TT           FF
============================================ ============ ============ ============
Pin fall after rst_core_n, ps                577 to 776   400 to 535   301 to 400
Capture input fall after rst_core_n, ps      734 to 1,000 501 to 678   371 to 499
Bound slack, 1.25 GHz, ps                    -573.7       -332.7       -197.6
Bound slack, 1.0625 GHz, ps                  -441.0                    -64.9
Double take for an assertion before the      810 to 127   534 to 74    377 to 48
launching clk_core edge, ps
Lost request for a master sampling more      90           56           36.5
than this ahead of its edge, ps
============================================ ============ ============ ============

The constraints bound the path from rst_core_n to the AXI4-Lite outputs by one clk_core
period and 200 ps of clk_ctl_out latency, less 48 ps and the 750 ps output budget, which
leaves 202 ps at the pin (Block Specification, section 12.1). The sign-off passed that bound
in every run since release 3.0 only on the scan multiplexers' arcs. Through the clears the
readies fall up to 776 ps after rst_core_n at SS, so a master that uses its whole input
budget can see a ready high on an edge one clk_core period after the assertion. The
captures' inputs fall later than the pins, and the capture registers take the edge 65 to
230 ps ahead of the clk_ctl_out pin, so for an assertion in the window of the table the
slave takes a request whose ready is already low at the pin and answers it again when the
master offers it after the reset. The figures carry no credit for the path that the pins
and the captures share, so on one die the windows are narrower (the reviewer put the double
take at 440 to 473 ps wide at SS). The turned case, with every pin fall 1,000 ps later,
passes.

A survey at SS with the clear arcs enabled, in a session of its own, took the worst paths
from each reset port against the constraints' bounds. Besides the three readies, the paths
from rst_core_n to the capture registers miss their bound of one clk_core period by up to
229.5 ps (read_address_valid). Every other reset path meets its bound, the closest being
rst_noc_n to the NoC master's port reset register at +4.2 ps and rst_ctl_n to csr_bvalid
at +38.4 ps::

   rst_core_n csr_arready                                                    -573.7
   rst_core_n u_control_regs.read_address_valid$_DFF_P_/D                    -229.5
   rst_core_n u_control_regs.write_address_valid$_DFFE_PP_/D                 -215.7
   rst_ctl_n  csr_bvalid                                                       38.4
   rst_cfg_n  u_frame_port.cfg_link_rst_q$_DFF_P_/D                           221.4
   rst_noc_n  u_noc_master.noc_port_rst_q$_DFF_P_/D                             4.2

The layout is unchanged. No choice of path delays removes both windows while the readies
fall without a clock edge. Readies that change only on clk_ctl edges, each capture taking
exactly the registered ready of its pin, would remove them, but a ready could then stay
high through the reset while clk_ctl_out is stopped. That changes section 3.2 of the
interface description and is left for a release that may change it. The interface
description, the integration notes and review row F2 give the windows and the rule for the
top: assert rst_core_n only while the AXI4-Lite master offers no request.
``ready-window`` joined the project checks of ``make signoff``, and signoff/pending lists
the miss and the sign-off's blind spot ('tool:').

Sign-off
========

``make signoff`` and ``make signoff-1062`` first ran in the working checkout with the bench
and RTL of commit 2b564d2, before ``ready-window`` joined the project checks::

   PASS  bench        18 of 18 items passed, 541 s
   PASS  coverage     3 of 3 items passed, 544 s
   PASS  gatesim      24 of 24 items passed, 940 s
   PASS  mutants      2 of 2 items passed, 1243 s
   SIGNOFF PASS ocelot_sre_1250: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ocelot_sre_1062: 30 passed; not applicable: antenna, rebuilt, levels, faults

The layout's figures are those of run 027. Coverage rose to 98.98% of lines and 98.69% of
branches, and the mutant scores stayed at 93.3% and 95%. Both ran again with the paced
WREADY case (commit 98650d4). ``make signoff`` gave ``SIGNOFF PASS ocelot_sre_1250: 30
passed``, coverage of 99.19% of lines and 99.02% of branches and the same mutant scores,
and every project check but ``ready-window`` passed again (placed and final-layout checks,
clock report, scan shift, port buffers), so the target ended with ``FAIL ready-window on
the 1.25 GHz layout``. ``make signoff-1062`` gave ``SIGNOFF PASS ocelot_sre_1062: 30
passed``. Its gate-level runs of hazard took 24.5 to 26.0 s and those of noc_error 10.3 to
11.5 s of their 40 s budget.

CI
==

``.ci/run`` passed with an empty HOME in clean clones of commits e830ff5 and 24ba8c2, 7
steps each in about 13 minutes.

Not checked
===========

- A port reset between the failure of a check and its status: the interface gives no
  instant at which a check fails other than the posting edge.
- The first pacing hub never holds a beat on this design, so its case shows only that
  the mode does no harm.
- The RTL comment on clk_ctl rising once after rst_core_n and the constraints' comment on
  the reset bound were left as they are, since either edit would rebuild the layout; the
  reviewer noted that an assertion inside a clk_core edge's setup window can give two more
  clk_ctl rising edges.
- No release sign-off (--release) or hand-off was repeated; the layout and its views are
  those of run 027.
