# Ocelot-SRE

Ocelot-SRE is the user-state snapshot and restore engine of an FPGA fabric die: one flat
ASAP7 block with eleven SRAM macros and 56,208 placed cells by the sign-off's count, in two speed grades from one layout: clk_core at 1.25 GHz (release 3.1) and at
1.0625 GHz (release 2.1), pin for pin in the outline of release 2.0. It freezes 64 clock
regions on one core cycle, reads their configuration frames, corrects each SEC-DED beat,
packs the bits that the user-state mask selects and writes them to DDR over AXI4, and
restores them without disturbing any other bit. A restore first checks its table and
length, and ends before it freezes anything when they disagree. The specification is in
`doc/spec.rst` and `doc/interface.rst`, the notes for chip integration in
`doc/integration.rst`, and the review findings in `doc/design_review.rst`.

![Routed layout of releases 2.1 and 3.1, run 027](runs/layout.png)

## Status

This is **release 3.1**, the 1.25 GHz grade (clk_core 800 ps, clk_ctl 1,600 ps), and
**release 2.1**, the 1.0625 GHz grade (clk_core 941.176 ps), both on the layout built from
commit 634f8cf. The later commits change the bench, the sign-off configurations' crossing
entry and comments, `runs/signoff.csv`, the hand-off target of the 1.0625 GHz grade, the
project checks, documents, the pictures and the run records, none of which the layout
reads, and the figures below are those of that layout. The plan is section 13 of the Block
Specification, and the runs are runs 027 (`runs/027_port_mends.rst`) and 028
(`runs/028_bench_gaps_ready_window.rst`).

**Neither grade is signed off.** The sign-off command gives SIGNOFF PASS at both grades
with the bench of run 028, but the project check `make ready-window`, which stands in for
timing that the command does not do, fails: the path from rst_core_n through the reset
synchronizers' asynchronous clears to the AXI4-Lite readies misses the constraints' bound
by 573.7 ps at SS (441.0 ps in the 1.0625 GHz grade), and the slave can take a request
whose ready is already low at its pin. Both rows stand in `signoff/pending`, and the
interface description gives the rule that a top must keep (Open items and limits below).

| Grade | clk_core | Release | Layout commit | Sign-off |
|---|---|---|---|---|
| 1.25 GHz | 800 ps | 3.1 | 634f8cf | Command SIGNOFF PASS (`make signoff`, 30 passed, run 028); `make ready-window` FAIL; not signed off |
| 1.0625 GHz | 941.176 ps | 2.1 | 634f8cf | Command SIGNOFF PASS (`make signoff-1062`, 30 passed, run 028); `make ready-window` FAIL; not signed off |

Earlier releases: 3.0 (1.25 GHz) is 7f24af3, 2.0 is 0b296f1, 1.2 is 5b18245, 1.1 is 418f2a4
and 1.0 is e6780b9, all but 3.0 of the 1.0625 GHz grade. Releases 1.0 to 2.0 and 3.0 have
the three port defects that releases 2.1 and 3.1 mend. `make releases` rebuilt releases 1.0,
1.1, 1.2 and 2.0 byte for byte in a clean clone in run 027 (11 files). The ECO stages,
scripts and bench patches of releases 1.1 and 1.2 are in the tree of commit 5b18245, where
`make releases` runs them, outside the build of this layout and outside CI, which needs
none of them.

Run 028 ran in the working checkout on the layout of run 027, with the sign-off command
1.6d, with the bench and RTL of commit 98650d4:

- `make signoff`: `SIGNOFF PASS ocelot_sre_1250: 30 passed`, with coverage of 99.19% of
  lines and 99.02% of branches (6 branches not reached) and mutant scores of 93.3% and
  95%, and every project check but `ready-window` passed.
- `make signoff-1062`: `SIGNOFF PASS ocelot_sre_1062: 30 passed`.
- `make ready-window`: FAIL at SS, TT and FF (bound slack -573.7, -332.7 and -197.6 ps at
  1.25 GHz, -441.0 and -64.9 ps at SS and FF at 1.0625 GHz; the slave can take a request
  whose ready is low at its pin), and the turned case passed.
- `make bench-depths` (72 of 72 runs) and `make bench-faults` (12 of 12) passed, and `make
  bench-faults-1.2` (12 of 12) at commit 2b564d2, whose restore check cases are the same.
- `.ci/run` passed with an empty HOME in clean clones of commits e830ff5 and 24ba8c2 (7
  steps each).

Closed in run 027, in a clean clone whose build folder started empty, at the commits from
634f8cf to d964f87, with the sign-off command 1.6d:

- `make releases`: 11 files identical to runs 018, 021 and 023.
- `make final`: synthesized netlist b946e1f21e43, final DEF bd394f576ae4 and routed
  netlist d6fd80120a5c (first 12 digits of each SHA-256).
- `make signoff`: `SIGNOFF PASS ocelot_sre_1250: 30 passed`, with the frozen check (pins,
  pin order and outline against the release 2.0 layout) passed, and every project script
  passed at the 1.25 GHz limits with its fault cases: the placed and final-layout checks
  (hold cells 2.76% of the cell area, SLVT 5.69% of the cells), the clock report in both
  modes at SS, TT and FF, the scan shift of all 16 chains and the port buffer check of all
  940 data ports.
- `make signoff-1062`: `SIGNOFF PASS ocelot_sre_1062: 30 passed`, the same layout under
  the 1.0625 GHz limits.
- The release sign-offs (`signoff run signoff/ocelot_sre_1250.toml --release` and the same
  for `ocelot_sre_1062.toml`, in the clone at commit d964f87): `SIGNOFF PASS
  ocelot_sre_1250: 30 passed` and `SIGNOFF PASS ocelot_sre_1062: 30 passed`. The lock, the
  frozen check and the record of `runs/signoff.csv` passed in both.
- `make handoff`: exit status 0, every view read back within its tolerance, all six hold
  reports equal to the sign-off run, and all nine fault cases failing on their own lines.
  `make handoff-1062` did the same for the 1.0625 GHz views, which carry clk_core at
  941.176 ps.
- `make hold-classes`, `make cell-kinds` and `make port-table` passed with their fault
  cases (4,158 hold cells in 8 classes, worst 10.6 ps at FF on the SRAM input buses).
- In the working checkout: `make bench-depths` (72 runs at depths 6, 8 and 10 and both
  periods), `make bench-faults` (9 of 9 faults caught, 5 of them new), `make
  bench-faults-1.2` (12 of 12), `make unit` and `make proofs` (12 of 12) passed.
- `.ci/run` passed with an empty HOME in other clean clones of commits 75fa076 and
  90e530b (7 steps each).

### Changed since release 3.0

- The AXI4-Lite slave takes a request only on an edge at which its ready is high at the
  pin: each capture takes the registered ready and core_live, as the pin does (Interface
  and Register Description, section 3.2). A request held across the start of a core reset
  is taken once, after the readies rise again.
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
on the layout of run 027, at both grades, beside release 3.0 (run 025).

| Target | Limit | Release 3.1, 800 ps | Release 2.1, 941.176 ps | Release 3.0, 800 ps | Source |
|---|---|---|---|---|---|
| Setup, both modes, SS, TT, FF | 0 ps | +32.4 ps (func SS), +75.8 (TT), +99.0 (FF); shift +987 ps | +145.5, +208.5, +231.7 ps; shift +987 ps | +33.0, +74.9, +96.8 ps | sign-off slack |
| Hold, both modes, SS, TT, FF | 0 ps | +7.4 ps (FF), +14.4 (TT), +21.1 (SS) | the same | +10.6, +19.0, +29.9 ps | sign-off slack |
| Clock skew per domain | 80 ps | 55.3 ps clk_core (func SS); scan_clk as one domain 66.8, 50.1, 39.1 ps (SS, TT, FF) | the same | 43.1 ps; 49.5, 35.1, 34.8 ps | clock report |
| Insertion delay | 350 ps, clk_ctl 420 ps | 285.0 ps clk_core, 263.0 ps clk_ctl, 316.5 ps scan_clk (SS) | the same | 289.4, 278.2, 326.6 ps | clock report |
| Clock slew | 60 ps | 33.5 ps | 33.5 ps | 33.4 ps | sign-off clocks |
| Hold buffers and delay cells | under 10% of cell area | 2.76% | the same | 3.94% | final-layout check |
| SLVT cells | at most 28% | 5.69% | the same | 4.34% | final-layout check |
| Outline and pins | release 2.0's | kept | kept | kept | sign-off frozen |
| Static IR drop, worst rail | 3% | 1.76% (12.3 mV), estimate | 1.52% (10.7 mV) | 1.48% at 799 ps | sign-off ir |
| Snapshot and restore rate | 24 clk_cfg cycles per frame | 24 and 24 | 24 and 24 | 24 and 24 | bench workload |
| Trigger to freeze | 4 core cycles | 3 | 3 | 3 | bench workload |
| Restore check, full table | 32 x 256 + 32 = 8,224 core cycles | 6,158 | 6,158 | 6,158 | bench hazard |
| Coverage | 90% lines and branches | 98.7% and 98.4% | 98.7% and 98.4% | 98.7% and 98.4% | sign-off coverage |
| Mutants | 85% of 30, 70% of 20 | 93.3% and 95% | 93.3% and 95% | 93.3% and 95% | sign-off mutants |
| Size | about 50,000 placed cells | 47,269 by the sign-off count, 47,380 synthesized | the same | 47,284, 47,397 | sign-off size |
| Scan | 16 chains within one register | 1056 to 1057, 4 lockup latches | the same | 1056 to 1057, 4 | scan shift |
| Port buffers | one within 10 um of each data port | all 940, worst 7.1 um | the same | all 940, worst 7.1 um | port buffer check |
| Power (goals 37.0 and 32.5 mW) | plan | 35.16 mW at TT, estimate | 31.21 mW | 35.28 mW at 799 ps | sign-off power |
| Macro power | | 19.96 mW | 17.31 mW | 20.14 mW at 799 ps | sign-off power |
| Cell area (goal 10,300 um2) | plan | 9,903.8 um2 | 9,903.8 um2 | 10,015.9 um2 | sign-off goals |
| Synthesized cells (goal 47,550) | plan | 47,380 | 47,380 | 47,397 | sign-off goals |

Power and IR drop rest on the SRAMs' typical-only views and are estimates, as is every
timing figure of a path through an SRAM (10% derate). Each SRAM macro is taken at 1.41 mW
in the 1.25 GHz grade and 1.2 mW in the 1.0625 GHz grade. The run records and the sign-off
report excerpts are in `runs/`.

### Open items and limits

- rst_core_n is asynchronous, and the AXI4-Lite readies fall without a clock edge, through
  the asynchronous clears of two reset synchronizers, which the sign-off's timing does not
  follow (a 'tool:' row in `signoff/pending`). `make ready-window` (run 028) times them
  and fails at SS, TT and FF: the readies reach the pins up to 776 ps after rst_core_n at
  SS, 573.7 ps over the constraints' bound (441.0 ps in the 1.0625 GHz grade), the paths
  to the slave's capture registers miss their bound of one clk_core period by up to 229.5
  ps, and for an assertion from 810 to 127 ps before the clk_core edge that launches a
  clk_ctl_out rising edge (SS) the captures' inputs are still high at the edge while the
  pins are already low, so the slave takes a request that the master offers again and
  answers it twice. A master that samples the readies more than 36 to 90 ps ahead of its
  edge can instead count a request as taken that the slave never answers (review row F2).
  The interface description and the integration notes tell the top to assert rst_core_n
  only while the master offers no request. The mend, readies that change only on clk_ctl
  edges, changes the port's reset behaviour and has not been planned. RTL simulation
  cannot show either case.
- The three AXI4-Lite capture flags take core_live on a data input, which the sign-off's
  reset scheme refuses. They are listed in `signoff/ocelot_sre.captures.toml` as a crossing
  of their own with its reason, which the sign-off takes without verifying its structure.
- A hub that returns the rest of a frame's read beats only after the last write beat of
  the write it took before the read gets 74.67 clk_cfg cycles a frame at 800 ps (80.00 at
  941.176 ps), against 24.00 for a hub that returns read beat 8 + i after write beat i
  (run 028). The interface gives no rate for such hubs. On this design the hub of read
  beat 8 + i never has to hold a beat, so its case shows only that the mode does no harm.
- Mutant survivors 9, 12 and 96 stand as in releases 1.2 to 3.0. Each has a decided proof
  that it is equal to the RTL (fill_pad, settle_short, abort_shadow), and `make proofs`
  passes all 12 cases on the mended RTL (run 027). The proofs hold scan_en at 0, so they do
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
- Coverage lists 6 branches as not reached at 800 ps (run 028): two reached only at 941
  ps, and four argued unreachable from the RTL without a proof, one of them the AXI4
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
| `make signoff` | The whole sign-off of the 1.25 GHz grade, with its frozen check against the release 2.0 layout, and the placed and final-layout checks, the clock report, the scan shift and the port buffer check on its layout |
| `make signoff-1062`, `make handoff-1062` | The whole sign-off of the 1.0625 GHz grade on the same layout, and its hand-off set |
| `make signoff-1.0`, `make signoff-1.1`, `make signoff-1.2`, `make signoff-2.0` | The sign-off and project scripts of the earlier releases, with their own RTL, bench and constraints, on the layouts of `make releases` |
| `make check-final`, `make clock-report`, `make scan-shift`, `make port-buffers` | Each project script alone, with its fault cases, on the 1.25 GHz layout |
| `make ready-window` | The fall of the AXI4-Lite readies and of the slave's captures after rst_core_n against the clk_ctl_out edge, at every corner, with a turned case that must pass |
| `make power-799`, `make bench-1062` | The sign-off power and IR checks with clk_core at 799 ps, as release 3.0 was measured, and the sign-off bench with clk_core at 941.176 ps |
| `make bench-depths` | Every bench run at CROSSING_FIFO_DEPTH 6, 8 and 10 at both clk_core periods (`RUNS=...` picks runs) |
| `make path-breakdown` | Failing setup paths at SS by class and hold at FF, under the grade's constraints, with its fault case |
| `make hold-classes`, `make path-classes`, `make unit-sizes`, `make cell-kinds` | Hold cells by cause, the worst path of each class, the cells of each unit and the cells by kind, read with the last sign-off run's extraction; `make cell-kinds-1.2` counts the release 1.2 layout |
| `make hold-trace` | Every hold cell of the 1.25 GHz layout and of release 2.0 traced at FF to its endpoint, with its hold budget and the cells added after global routing (after `make signoff` and `make signoff-2.0`) |
| `make views`, `make handoff`, `make views-readback` | Timing views and abstract, the hand-off set of the 1.25 GHz grade in `build/handoff`, and its read-back |
| `make picture` | The placed and routed pictures in `runs/` |
| `make proofs`, `make bench-faults`, `make bench-faults-1.2` | Proofs about the mutant survivors (`make -j` runs them side by side), and the RTL faults that each bench case must catch, at the design description's clk_core period |
