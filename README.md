# Ocelot-SRE

Ocelot-SRE is the user-state snapshot and restore engine of an FPGA fabric die: one flat
ASAP7 block with eleven SRAM macros and 58,465 placed cells (taps included, filler
excluded), in two speed grades: clk_core at 1.25 GHz (release 3.0) and at 1.0625 GHz
(release 2.0), pin for pin in the same outline. It freezes 64 clock regions on one core
cycle, reads their configuration frames, corrects each SEC-DED beat, packs the bits that the
user-state mask selects and writes them to DDR over AXI4, and restores them without
disturbing any other bit. A restore first checks its table and length, and ends before it
freezes anything when they disagree. The specification is in `doc/spec.rst` and
`doc/interface.rst`, the notes for chip integration in `doc/integration.rst`, and the review
findings in `doc/design_review.rst`.

![Routed layout of release 3.0, run 025](runs/layout.png)

## Status

This is **release 3.0**, the 1.25 GHz grade (clk_core 800 ps, clk_ctl 1,600 ps), at commit
7f24af3. The commits after it change documents, comments, the pictures,
`runs/signoff.csv`, the text of one pending row, the proofs about mutant survivors and
one analysis target (`make hold-trace`), none of which the layout or its sign-off reads,
and the figures below are those of that commit's layout. Its plan is section 12 of the
Block Specification, and its release runs are run 025 (`runs/025_release_3_0.rst`). Run
026 (`runs/026_hold_trace_proofs.rst`) traced its hold cells and unreached branches and
decided the proofs of every mutant survivor.
Release 3.0 is **not signed off**: `make signoff` gives SIGNOFF OPEN and the release
sign-off SIGNOFF FAIL, on power, IR drop and the power goal, which stay open on one race
of the locked bench. Every other check passed.

| Grade | clk_core | Release | Commit | Sign-off |
|---|---|---|---|---|
| 1.25 GHz | 800 ps | 3.0 | 7f24af3 | SIGNOFF OPEN; release sign-off FAIL on the open rows; run 025 |
| 1.0625 GHz | 941.176 ps | 2.0 | 0b296f1 | SIGNOFF PASS, run 023 |

Earlier releases, all of the 1.0625 GHz grade: 1.2 is 5b18245, 1.1 is 418f2a4 and 1.0 is
e6780b9. `make releases` rebuilt releases 1.0, 1.1, 1.2 and 2.0 byte for byte in a clean
clone in run 025 (11 files).

Closed in run 025, from a clean clone of commit 7f24af3:

- `make final` gave the synthesized netlist aef9ab7afc3f, final DEF a50f5f499528 and routed
  netlist 8078690a946e, the files of the working checkout.
- `make signoff`: `SIGNOFF OPEN ocelot_sre_1250: 27 passed; open: power, ir, goals`, with
  the frozen check (pins, pin order and outline against the release 2.0 layout) passed, and
  every project script passed at the 1.25 GHz limits: the placed and final-layout checks,
  the clock report in both modes at SS, TT and FF on the sign-off extraction, the scan
  shift and the port buffer check, each with its fault cases.
- The release sign-off (`signoff run signoff/ocelot_sre_1250.toml --release`): `SIGNOFF
  FAIL ocelot_sre_1250: 27 passed; failed: power, ir, goals`, the release bars failing
  the three open rows of the bench race; the lock and the frozen check passed.
- `make handoff`: exit status 0, every view written and read back within its tolerance
  (worst difference 2.5 ps), all six hold reports equal to the sign-off run, and all nine
  fault cases failing on their own lines.
- `make hold-classes`, `make cell-kinds` and `make port-table` on the same layout passed,
  with their fault cases (6,328 hold cells in 8 classes, worst 10.9 ps at FF).
- `.ci/run`, with an empty HOME, in another clean clone of 7f24af3: 7 steps passed in 12
  minutes.
- `make bench-faults` and `make bench-faults-1.2` at 800 ps in the working checkout: all 4
  and all 12 faults caught by their cases.
- `make signoff-2.0` (in a clean clone of 8db2c81, whose release 2.0 files are the same):
  `SIGNOFF PASS ocelot_sre_2_0: 30 passed`, and every project script passed on the release
  2.0 layout.

A first clean clone of 8db2c81 gave the same verdicts on an earlier layout, but `make
hold-classes` failed on it: the scan reorder had left one delay cell, which repair had put
on a scan input, without loads. Commit 7f24af3 removes such cells as it did buffers, and
the layout was built again (run 025).

Open:

- **Power, IR drop and the power goal at 800 ps.** The locked bench releases its resets at
  30.0 ns, on a clk_core rising edge at 800 ps. The power run's netlist takes the release on
  that edge, and the bench's clock monitor then reports clk_ctl_out on the second edge after
  it (Block Specification, section 12.6). The same run passes at 799 and 801 ps, and the
  sign-off's gate-level runs pass at 800 ps. `make power-799` runs the same check with
  clk_core at 799 ps, which the check takes as the signed-off period: 35.28 mW (goal 37.0)
  and 1.48% IR drop (that run ends with SIGNOFF FAIL, since at 799 ps nothing fails
  under the pending rows of the race). The fix is a bench change, and the bench is locked
  in this release.
- The AXI4-Lite slave can take a request on the last clk_ctl_out edge of a core reset and
  again after it (review row G2, Block Specification, section 12.7), in every release since
  1.0. The fix changes the function at the ports and needs a bench case, so it is left for
  a release that may change both.
- The items listed below under "Open items and limits".

### Changed since release 2.0

- clk_core runs at 800 ps and clk_ctl at 1,600 ps. `constraints/grade_1250.sdc` and
  `grade_1062.sdc` set the clk_core period once, and `constraints/func.sdc` derives every
  other figure from it: the setup uncertainties (3%, 24 and 48 ps) and every bound that
  follows a period. Make's `GRADE` picks the grade (1250 by default).
- The RTL and the locked bench are those of release 2.0. Synthesis reads the grade's
  constraints: 47,397 cells, 250 more than at 941 ps.
- The scan stitching step removes every buffer that placement left on scan_en before it
  builds the scan_en tree, which ended 45 slew misses on clock gate test enables.
- The paths from rst_core_n and rst_ctl_n to the AXI4-Lite outputs have bounds derived
  again (Block Specification, section 12.4): 952 ps from rst_core_n, a clk_core period plus
  the least clk_ctl_out latency to its pin less the clk_ctl setup uncertainty, which the
  clock report holds at every corner (370.9, 269.5 and 210.7 ps at SS, TT and FF against
  200 ps), and one clk_ctl period from rst_ctl_n.
- The scan reorder after the clock tree removes delay cells left without loads, as it did
  buffers: at 800 ps repair also buffers with delay cells, and one was left driving
  nothing in the first layout of run 025.
- `make releases` also rebuilds release 2.0 from commit 0b296f1 in `build/releases/2.0`,
  and `make signoff-2.0` runs its sign-off there.
- The project scripts judge the grade's limits; the clock report reads the sign-off
  extraction of each corner.

The following table gives each target of the specification against its measured figure
on the release 3.0 layout of run 025, beside release 2.0 (run 023, commit 0b296f1).

| Target | Limit | Release 3.0, 800 ps | Release 2.0, 941.176 ps | Source |
|---|---|---|---|---|
| Setup, both modes, SS, TT, FF | 0 ps | +33.0 ps (func SS), +74.9 (TT), +96.8 (FF); shift +1298 ps | +14.8, +64.3, +85.6 ps; shift +1308 ps | sign-off slack |
| Hold, both modes, SS, TT, FF | 0 ps | +10.6 ps (FF), +19.0 (TT), +29.9 (SS) | +10.0, +17.1, +28.8 ps | sign-off slack |
| Clock skew per domain | 80 ps | 43.1 ps clk_core (func SS); scan_clk as one domain 49.5, 35.1, 34.8 ps (SS, TT, FF) | 44.2 ps; 43.6, 40.0, 38.6 ps | clock report |
| Insertion delay | 350 ps, clk_ctl 420 ps | 289.4 ps clk_core, 278.2 ps clk_ctl, 326.6 ps scan_clk (SS) | 292.1, 273.1, 325.7 ps | clock report |
| Clock slew | 60 ps | 33.4 ps | 33.3 ps | sign-off clocks |
| Hold buffers and delay cells | under 10% of cell area | 3.94% | 3.23% | final-layout check |
| SLVT cells | at most 28% | 4.34% | 2.62% | final-layout check |
| Outline and pins | release 2.0's | kept | release 1.2's, kept | sign-off frozen |
| Static IR drop per rail | 3% | 1.48% VDD (10.4 mV), 1.28% VSS, at 799 ps, estimate | 2.25% VDD, 2.28% VSS | sign-off ir (`make power-799` for 3.0) |
| Snapshot and restore rate | 24 clk_cfg cycles per frame | 24 and 24 | 24 and 24 | bench workload |
| Trigger to freeze | 4 core cycles | 3 | 3 | bench workload |
| Restore check, full table | 32 x 256 + 32 = 8,224 core cycles | 6,158 | 6,158 | bench hazard |
| Coverage | 90% lines and branches | 98.7% and 98.4% | 98.7% and 98.2% | sign-off coverage |
| Mutants | 85% of 30, 70% of 20 | 93.3% and 95% | 93.3% and 95% | sign-off mutants |
| Size | about 50,000 placed cells | 47,284 by the sign-off count, 47,397 synthesized | 47,045, 47,147 | sign-off size |
| Scan | 16 chains within one register | 1056 to 1057, 4 lockup latches | 1056 to 1057, 4 | scan shift |
| Port buffers | one within 10 um of each data port | all 940, worst 7.1 um | all 940, worst 7.1 um | port buffer check |
| Power (goal 37.0 mW) | plan | open at 800 ps; 35.28 mW at 799 ps at TT, estimate | 30.97 mW (goal 32.5) | sign-off power (`make power-799` for 3.0) |
| Macro power | | 20.14 mW at 799 ps | 17.41 mW | sign-off power |
| Cell area (goal 10,300 um2) | plan | 10,015.9 um2 | 9,891.5 um2 (goal 10,190) | sign-off goals |
| Synthesized cells (goal 47,550) | plan | 47,397 | 47,147 (goal 47,300) | sign-off goals |

Power and IR drop rest on the SRAMs' typical-only views and are estimates, as is every
timing figure of a path through an SRAM (10% derate). Each SRAM macro is taken at 1.41 mW in this
grade, against 1.2 mW at 1.0625 GHz. The run records and the sign-off report excerpts are in `runs/`.

### Open items and limits

- Mutant survivors 9, 12 and 96 stand as in releases 1.2 and 2.0 (the RTL of release 3.0
  is that of release 2.0). Since run 026 each has a decided proof that it is equal to the
  RTL (fill_pad, settle_short, abort_shadow), with invariants of the RTL that the proofs
  check, and `make proofs` passes all 12 cases. The proofs hold scan_en at 0, so they do
  not cover shift mode, compare the SRAM clock pins only through their gate enables, and
  the proof of mutant 96 is sensitive to the engine's heuristics (run 026).
- Release 3.0 has 1,416 more hold cells than release 2.0. `make hold-trace` (run 026)
  traced all of them to the repair after detailed routing, which pads endpoints that
  meet the hold margin narrowly: 1,528 cells at 1,210 endpoints, 1,075 of which meet hold
  at FF without any. The layout keeps them (3.94% of the cell area against 10%).
- The bench cases for review rows E4, E5 and E10 leave out a trigger during a passing
  check with no release in progress, writes of the job parameters during a check,
  rst_noc_n during a failing check, and a port reset between a failed check and its status.
  The interface description does not state the last cycle at which a trigger is still taken
  by a job that ends, so case j accepts either outcome 1 to 5 cycles before the interrupt.
  The bench is locked in this release, so these stay for a release that may change it.
- With the SRAM clock gated, a macro's output holds its last word instead of turning
  unknown after an edge without ce in simulation, so a reader that took rd_out in the wrong
  cycle would no longer show as an unknown value in the bench.
- The access share, and with it the macro power, depends on the workload's random tables;
  the sign-off run uses the bench's own seed.
- The register polarity that would absorb the Q-restoring inverters needs a polarity
  assignment after synthesis that the sign-off RTL check, which compares stored values
  register by register, cannot follow. It is left for a later release.
- The sign-off rule deck samples the die in 97 of its 484 windows a draw. ASAP7 has no LVS
  deck, so LVS traced metal to cell pins and extracted no device. The flow's own `make lvs`
  is not used.
- The views keep three top-level constraints that a Liberty file cannot carry: the
  clk_ctl_out clock definition, the AXI4-Lite multicycles and the clk_ctl setup
  uncertainty. The AXI4-Lite arcs read pessimistic by the block's clock reconvergence
  credit. The views' clock tree path arcs carry no derate.
- The RTL check rests on random simulation for part of its compare points, and the
  crossings check does not search shift mode, as the sign-off command notes.
- Coverage lists 19 lines and 10 branches as not reached at 800 ps (11 branches at
  941 ps). Run 026 traced the ten: four are reachable and no bench case drives them (a
  trigger just after a core reset, a snapshot started in a frame port reset, AWREADY given
  only with WLAST), two are reached only at 941 ps, and four are argued unreachable from
  the RTL without a proof.

## Hand-off

`make handoff` builds the hand-off set of the 1.25 GHz grade into `build/handoff` from the
release 3.0 layout and its sign-off run, and reads it back. The views of the 1.0625 GHz
grade are those of release 2.0, built by `make handoff` at commit 0b296f1 (run 023). None of it is committed. The delay arcs of every view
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
| `make signoff-1.0`, `make signoff-1.1`, `make signoff-1.2`, `make signoff-2.0` | The sign-off and project scripts of the earlier releases, with their own RTL, bench and constraints, on the layouts of `make releases` |
| `make check-final`, `make clock-report`, `make scan-shift`, `make port-buffers` | Each project script alone, with its fault cases, on the 1.25 GHz layout |
| `make power-799`, `make bench-1062` | The sign-off power and IR checks with clk_core at 799 ps (open at 800 ps, see Status), and the sign-off bench with clk_core at 941.176 ps |
| `make path-breakdown` | Failing setup paths at SS by class and hold at FF, under the grade's constraints, with its fault case |
| `make hold-classes`, `make path-classes`, `make unit-sizes`, `make cell-kinds` | Hold cells by cause, the worst path of each class, the cells of each unit and the cells by kind, read with the last sign-off run's extraction; `make cell-kinds-1.2` counts the release 1.2 layout |
| `make hold-trace` | Every hold cell of the 1.25 GHz layout and of release 2.0 traced at FF to its endpoint, with its hold budget and the cells added after global routing (after `make signoff` and `make signoff-2.0`) |
| `make views`, `make handoff`, `make views-readback` | Timing views and abstract, the hand-off set in `build/handoff`, and its read-back |
| `make picture` | The placed and routed pictures in `runs/` |
| `make proofs`, `make bench-faults`, `make bench-faults-1.2` | Proofs about the mutant survivors (`make -j` runs them side by side), and the RTL faults that each bench case must catch, at the design description's clk_core period |
