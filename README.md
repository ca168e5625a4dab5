# Ocelot-SRE

Ocelot-SRE is the user-state snapshot and restore engine of an FPGA fabric die: one flat
ASAP7 block with eleven SRAM macros and 58,025 placed cells by the sign-off's count, in two
speed grades from one layout: clk_core at 1.25 GHz (release 3.1) and at
1.0625 GHz (release 2.1), pin for pin in the outline of release 2.0. It freezes 64 clock
regions on one core cycle, reads their configuration frames, corrects each SEC-DED beat,
packs the bits that the user-state mask selects and writes them to DDR over AXI4, and
restores them without disturbing any other bit. A restore first checks its table and
length, and ends before it freezes anything when they disagree. The specification is in
`doc/spec.rst` and `doc/interface.rst`, the notes for chip integration in
`doc/integration.rst`, and the review findings in `doc/design_review.rst`.

![Routed layout of releases 2.1 and 3.1, run 029](runs/layout.png)

## Status

This is **release 3.1**, the 1.25 GHz grade (clk_core 800 ps, clk_ctl 1,600 ps), and
**release 2.1**, the 1.0625 GHz grade (clk_core 941.176 ps), both on the layout built from
commit 8a17a33. That layout replaces the one of commit 634f8cf, in which master and slave
could disagree on an AXI4-Lite transfer at a core reset: the readies and their captures now
change only on clk_ctl edges. The plan is section 13 of the Block Specification, and the
run is run 029 (`runs/029_ready_registers.rst`). The figures below are those of that layout.

| Grade | clk_core | Release | Layout commit | Sign-off |
|---|---|---|---|---|
| 1.25 GHz | 800 ps | 3.1 | 8a17a33 | SIGNOFF PASS (`signoff run signoff/ocelot_sre_1250.toml --release`, 30 passed, run 029); every project check of `make signoff` passed |
| 1.0625 GHz | 941.176 ps | 2.1 | 8a17a33 | SIGNOFF PASS (`signoff run signoff/ocelot_sre_1062.toml --release`, 30 passed, run 029) |

Earlier releases: 3.0 (1.25 GHz) is 7f24af3, 2.0 is 0b296f1, 1.2 is 5b18245, 1.1 is 418f2a4
and 1.0 is e6780b9, all but 3.0 of the 1.0625 GHz grade. Releases 1.0 to 2.0 and 3.0 have
the three port defects that releases 2.1 and 3.1 mend. `make releases` rebuilt releases 1.0,
1.1, 1.2 and 2.0 byte for byte in a clean clone in run 027 (11 files). The ECO stages,
scripts and bench patches of releases 1.1 and 1.2 are in the tree of commit 5b18245, where
`make releases` runs them, outside the build of this layout and outside CI, which needs
none of them.

Run 029 ran in the working checkout with the sign-off command 1.6d:

- `make final`: synthesized netlist adf73aef81ec, final DEF b99eab994476 and routed
  netlist dc6c523201de (first 12 digits of each SHA-256).
- `make signoff` on that layout: every project script passed with its fault cases (the
  placed and final-layout checks with hold cells at 3.76% of the cell area and SLVT at
  3.32% of the cells, the clock report in both modes at SS, TT and FF, the scan shift of all
  16 chains, the port buffer check of all 940 data ports, `make ready-window` at five
  corners and `make ready-sim` at three), and the command gave SIGNOFF FAIL on its record
  check alone, since `runs/signoff.csv` held the figures of the layout of commit 634f8cf.
- `signoff run signoff/ocelot_sre_1250.toml --record` on the same layout wrote the new
  figures: `SIGNOFF PASS ocelot_sre_1250: 29 passed`, with coverage of 99.19% of lines and
  99.02% of branches and mutant scores of 93.3% and 95%.
- `signoff run signoff/ocelot_sre_1062.toml --record`: `SIGNOFF PASS ocelot_sre_1062:
  29 passed`.
- The release sign-offs, with the record of `runs/signoff.csv`, the lock and the frozen
  check: `signoff run signoff/ocelot_sre_1250.toml --release` gave `SIGNOFF PASS
  ocelot_sre_1250: 30 passed`, and `signoff run signoff/ocelot_sre_1062.toml --release`
  gave `SIGNOFF PASS ocelot_sre_1062: 30 passed`.
- `make handoff` and `make handoff-1062`: exit status 0, every view read back within its
  tolerance (1,789 functional and 1,936 shift port path endpoints of the standalone
  constraints within 0.01 ps of sign-off's), all six hold reports of each set equal to
  their sign-off run, and all nine fault cases of each set failing on their own lines.
- `make unit` (1,582 checks), `make xcheck`, `make bench-faults` (12 of 12), `make
  bench-faults-1.2` (12 of 12), `make bench-depths` (72 of 72 runs) and `make proofs` (12 of
  12) passed.
- `.ci/run` passed with an empty HOME in clean clones of commits da50eed and 852666b (7
  steps, 11 min each).

Not run in run 029: `make releases`, since no input of releases 1.0 to 2.0 changed.

### Changed since release 3.0

- The AXI4-Lite readies are registers that change only just after a clk_ctl_out rising
  edge, and each capture takes the registered ready of its pin, so the slave takes a
  request exactly when the master sees it taken, at any instant of a core reset. A request
  can still be taken on the clk_ctl_out edges after rst_core_n is asserted and before the
  clock stops, and is answered once after the reset (Interface and Register Description,
  section 3.2). No path runs from rst_core_n to the AXI4-Lite outputs, and their bound on
  rst_core_n is gone from the constraints.
- A restore holds a whole frame before the hub takes the frame's write command: within a
  frame, with a beat waiting on the write side, the stages advance only with a beat (Block
  Specification, section 2.2). A hub that takes one command at a time completes at every
  depth from 6 to 10.
- The AXI4 master offers a burst's write beats from the cycle in which its address is
  offered, so a slave may wait for WVALID before AWREADY (section 2.3).
- The bench is the project's own again. It takes CROSSING_FIFO_DEPTH from the build
  (`make bench-depths` runs every run at depths 6, 8 and 10 and both periods), has a case
  for each mend, and releases its power-on resets at 30.25 ns, off every clock edge, so the
  power check runs at 800 ps.
- The 1.0625 GHz grade takes the 1.25 GHz layout (`signoff/ocelot_sre_1062.toml`, `make
  signoff-1062`, `make handoff-1062`).
- The locked limits plan 50,000 cells, so the sign-off size bar is 75,000 synthesized
  cells.

The following table gives each target of the specification against its measured figure
on the layout of run 029, at both grades, beside the layout of commit 634f8cf (run 027).

| Target | Limit | Release 3.1, 800 ps | Release 2.1, 941.176 ps | Layout of 634f8cf, 800 ps | Source |
|---|---|---|---|---|---|
| Setup, both modes, SS, TT, FF | 0 ps | +52.8 ps (func SS), +140.7 (TT), +183.1 (FF); shift +1,302 ps | +162.4, +252.6, +301.2 ps; shift +1,302 ps | +32.4, +75.8, +99.0 ps | sign-off slack |
| Hold, both modes, SS, TT, FF | 0 ps | +27.8 ps (SS), +16.5 (TT), +9.8 (FF) | the same | +21.1, +14.4, +7.4 ps | sign-off slack |
| Clock skew per domain | 80 ps | 61.5 ps clk_core (func SS); scan_clk as one domain 66.6, 64.6, 62.5 ps (SS, TT, FF) | the same | 55.3 ps; 66.8, 50.1, 39.1 ps | clock report |
| Insertion delay | 350 ps, clk_ctl 420 ps | 296.6 ps clk_core, 273.7 ps clk_ctl, 335.3 ps scan_clk (SS) | the same | 285.0, 263.0, 316.5 ps | clock report |
| Clock slew | 60 ps | 32.7 ps | 32.7 ps | 33.5 ps | sign-off clocks |
| Hold buffers and delay cells | under 10% of cell area | 3.76% | the same | 2.76% | final-layout check |
| SLVT cells | at most 28% | 3.32% | the same | 5.69% | final-layout check |
| Outline and pins | release 2.0's | kept | kept | kept | sign-off frozen |
| Static IR drop, worst rail | 3% | 1.93% (13.5 mV), estimate | 1.65% (11.6 mV) | 1.76% | sign-off ir |
| Snapshot and restore rate | 24 clk_cfg cycles per frame | 24 and 24 | 24 and 24 | 24 and 24 | bench workload |
| Trigger to freeze | 4 core cycles | 3 | 3 | 3 | bench workload |
| Restore check, full table | 32 x 256 + 32 = 8,224 core cycles | 6,158 | 6,158 | 6,158 | bench hazard |
| Coverage | 90% lines and branches | 99.19% and 99.02% | 99.19% and 99.02% | 99.19% and 99.02% (run 028) | sign-off coverage |
| Mutants | 85% of 30, 70% of 20 | 93.3% and 95% | 93.3% and 95% | 93.3% and 95% | sign-off mutants |
| Size | about 50,000 placed cells | 47,220 by the sign-off count, 47,335 synthesized | the same | 47,269, 47,380 | sign-off size |
| Scan | 16 chains within one register | 1056 to 1057, 4 lockup latches | the same | 1056 to 1057, 4 | scan shift |
| Port buffers | one within 10 um of each data port | all 940, worst 7.1 um | the same | all 940, worst 7.1 um | port buffer check |
| Power (goals 37.0 and 32.5 mW) | plan | 34.94 mW at TT, estimate | 30.99 mW | 35.16 mW | sign-off power |
| Macro power | | 19.96 mW | 17.31 mW | 19.96 mW | sign-off power |
| Cell area (goal 10,300 um2) | plan | 10,053.0 um2 | 10,053.0 um2 | 9,903.8 um2 | sign-off goals |
| Synthesized cells (goal 47,550) | plan | 47,335 | 47,335 | 47,380 | sign-off goals |
| AXI4-Lite at a core reset | master and slave agree on every transfer | ready-window passes at SS, TT, FF; ready-sim 192 of 192 at SS and FF | ready-window at SS, FF; ready-sim 192 of 192 at SS | ready-window fails; ready-sim 45 of 192 failed at SS and FF | project checks |

Power and IR drop rest on the SRAMs' typical-only views and are estimates, as is every
timing figure of a path through an SRAM (10% derate). Each SRAM macro is taken at 1.41 mW
in the 1.25 GHz grade and 1.2 mW in the 1.0625 GHz grade. The run records and the sign-off
report excerpts are in `runs/`.

### Open items and limits

- The sign-off's timing takes no path through an asynchronous clear, so it meets the bound
  from rst_ctl_n to the AXI4-Lite outputs on the reset synchronizer's scan-multiplexer arc
  (452 ps of slack at SS), which scan_mode = 0 makes false. `make ready-window` times the
  path through the clear in its place (182.2 ps of slack at SS), and the 'tool:' row stands
  in `signoff/pending`.
- The slave can still take a request on the clk_ctl_out edges after rst_core_n is asserted
  and before the clock stops, with the core already in reset, and on the first edge after
  a release that the divider's synchronizer takes one clk_core edge before the core's. A
  command write taken there gets SLVERR, or runs once after the release with OKAY (review
  rows K1, K2 and K4). The RTL bench reaches neither the OKAY answer of a write taken in
  the reset nor the SLVERR at such a release, since zero-delay simulation samples the reset
  on the edge that takes the write and resolves both synchronizers alike. The timed test
  accepts either answer with its TABLE_INDEX and does not report which one each write got.
  It reports its timing checks without judging them, and models no metastability.
- core_ready_q is a one-register synchronizer of the core's synchronized reset, as since
  release 1.0; its loads have 1,039.8 ps of setup slack at SS (review row K5).
- A hub that returns the rest of a frame's read beats only after the last write beat of
  the write it took before the read gets 74.67 clk_cfg cycles a frame at 800 ps (80.00 at
  941.176 ps), against 24.00 for a hub that returns read beat 8 + i after write beat i
  (run 028). The interface gives no rate for such hubs. On this design the hub of read
  beat 8 + i never has to hold a beat, so its case shows only that the mode does no harm.
- Mutant survivors 9, 12 and 96 stand as in releases 1.2 to 3.0. Each has a decided proof
  that it is equal to the RTL (fill_pad, settle_short, abort_shadow), and `make proofs`
  passes all 12 cases on the RTL of run 029. The proofs hold scan_en at 0, so they do
  not cover shift mode, compare the SRAM clock pins only through their gate enables, and
  the proof of mutant 96 is sensitive to the engine's heuristics.
- The repair after detailed routing pads endpoints that meet its hold margin narrowly
  (run 026). The layout keeps those cells (2.76% of the cell area against 10%).
- A port reset between the failure of a restore check and its status has no bench case,
  since the interface gives no instant for that failure. Case j allows either outcome for
  a trigger 3 or 2 cycles before csr_irq, since zero-delay simulation can raise csr_irq on
  the posting edge itself.
- With the SRAM clock gated, a macro's output holds its last word instead of turning
  unknown after an edge without ce in simulation, so a reader that took rd_out in the wrong
  cycle would no longer show as an unknown value in the bench.
- The access share, and with it the macro power, depends on the workload's random tables;
  the sign-off run uses the bench's own seed.
- The register polarity that would absorb the Q-restoring inverters needs a polarity
  assignment after synthesis that the sign-off RTL check, which compares stored values
  register by register, cannot follow.
- The sign-off rule deck samples the die in 97 of its 484 windows a draw. ASAP7 has no LVS
  deck, so LVS traced metal to cell pins and extracted no device. The flow's own `make lvs`
  is not used.
- The views keep three top-level constraints that a Liberty file cannot carry: the
  clk_ctl_out clock definition, the AXI4-Lite multicycles and the clk_ctl setup
  uncertainty. The AXI4-Lite arcs read pessimistic by the block's clock reconvergence
  credit. The views' clock tree path arcs carry no derate.
- The RTL check rests on random simulation for part of its compare points, and the
  crossings check does not search shift mode, as the sign-off command notes.
- Coverage lists 6 branches as not reached at 800 ps (runs 028 and 029): two reached only
  at 941 ps, and four argued unreachable from the RTL without a proof, one of them the AXI4
  master's address offer on a burst's last beat with two bursts owing beats, which no
  pacing of the slave produced (run 026 and run 028).

## Hand-off

`make handoff` builds the hand-off set of the 1.25 GHz grade into `build/handoff` from the
layout and its sign-off run, and `make handoff-1062` that of the 1.0625 GHz grade into
`build/handoff_1062` from the same layout with the 941.176 ps constraints and their own
sign-off run. Each reads its set back. None of it is committed. The delay arcs of every view
carry the block's 5% derate, edited in by `scripts/liberty_arcs.py`, and the top must not
derate the block again (integration notes, section 2.5).

| File | Contents |
|---|---|
| `ocelot_sre.gds` | Layout |
| `ocelot_sre.lef` | Abstract: pins on their edges and layers, supply pins on M9, M1 to M7 obstructed, the eFuse keep-out as its own rectangle |
| `ocelot_sre_{func,shift}_{SS,TT,FF}.lib` | Timing views, each written in a session of its own from constraints without input drivers |
| `ocelot_sre.v` | Routed netlist |
| `ocelot_sre_{SS,TT,FF}.spef` | The sign-off command's extraction of each corner |
| `sdc/{func,shift}_{SS,TT,FF}.sdc` | Standalone constraints with the port budgets resolved to numbers |
| `hold/{func,shift}_{SS,TT,FF}.rpt` | The sign-off command's hold report of each mode and corner |

## Use

The sign-off command `signoff` is the project's sign-off, and only SIGNOFF PASS counts. The
tool for each step, and the versions, are in `tools/README.rst`. The flow also needs
OpenROAD-flow-scripts, OpenROAD, KLayout, ImageMagick and Verilator as installed on the
machine.

| Command | Does |
|---|---|
| `make ci` | The test command: unit tests, reset check, sign-off function checks of the 1.25 GHz configuration, flow to placement, placed-design check, early sign-off and equivalence |
| `make place`, `make final` | Flow to placement, and on to the GDS of the 1.25 GHz grade (`GRADE=1062` gives the constraints of the 1.0625 GHz grade) |
| `make releases` | Releases 1.0, 1.1 and 1.2 rebuilt from the release 1.2 commit in `build/releases/src`, release 2.0 from commit 0b296f1 in `build/releases/2.0`, all compared byte for byte with runs 018, 021 and 023 |
| `make signoff` | The whole sign-off of the 1.25 GHz grade, with its frozen check against the release 2.0 layout, and the placed and final-layout checks, the clock report, the scan shift, the port buffer check, `make ready-window` and `make ready-sim` on its layout |
| `make signoff-1062`, `make handoff-1062` | The whole sign-off of the 1.0625 GHz grade on the same layout, and its hand-off set |
| `make signoff-1.0`, `make signoff-1.1`, `make signoff-1.2`, `make signoff-2.0` | The sign-off and project scripts of the earlier releases, with their own RTL, bench and constraints, on the layouts of `make releases` |
| `make check-final`, `make clock-report`, `make scan-shift`, `make port-buffers` | Each project script alone, with its fault cases, on the 1.25 GHz layout |
| `make ready-window` | The structure of the AXI4-Lite slave at a reset, through the reset synchronizers' clears, at SS, TT and FF and at SS and FF of the 1.0625 GHz grade: no path from rst_core_n to an AXI4-Lite output or a clk_ctl register but core_ready_q, each ready and capture on its ready register, and the rst_ctl_n bound, with a fault case that must fail |
| `make ready-sim` | AXI4-Lite requests held across rst_core_n at 32 instants over a clk_ctl_out period, simulated on the routed netlist with the sign-off's delays at SS and FF (SS at 1.0625 GHz) |
| `make power-799`, `make bench-1062` | The sign-off power and IR checks with clk_core at 799 ps, as release 3.0 was measured, and the sign-off bench with clk_core at 941.176 ps |
| `make bench-depths` | Every bench run at CROSSING_FIFO_DEPTH 6, 8 and 10 at both clk_core periods (`RUNS=...` picks runs) |
| `make path-breakdown` | Failing setup paths at SS by class and hold at FF, under the grade's constraints, with its fault case |
| `make hold-classes`, `make path-classes`, `make unit-sizes`, `make cell-kinds` | Hold cells by cause, the worst path of each class, the cells of each unit and the cells by kind, read with the last sign-off run's extraction; `make cell-kinds-1.2` counts the release 1.2 layout |
| `make hold-trace` | Every hold cell of the 1.25 GHz layout and of release 2.0 traced at FF to its endpoint, with its hold budget and the cells added after global routing (after `make signoff` and `make signoff-2.0`) |
| `make views`, `make handoff`, `make views-readback` | Timing views and abstract, the hand-off set of the 1.25 GHz grade in `build/handoff`, and its read-back |
| `make picture` | The placed and routed pictures in `runs/` |
| `make proofs`, `make bench-faults`, `make bench-faults-1.2` | Proofs about the mutant survivors (`make -j` runs them side by side), and the RTL faults that each bench case must catch, at the design description's clk_core period |
