# Ocelot-SRE

Ocelot-SRE is the user-state snapshot and restore engine of an FPGA fabric die: one flat
ASAP7 block at a 1.0625 GHz core clock with eleven SRAM macros and 64,866 placed cells
(taps included, filler excluded). It freezes 64 clock regions on one core cycle, reads their
configuration frames, corrects each SEC-DED beat, packs the bits that the user-state mask
selects and writes them to DDR over AXI4, and restores them without disturbing any other
bit. A restore first checks its table and length, and ends before it freezes anything when
they disagree. The specification is in `doc/spec.rst` and `doc/interface.rst`, the notes
for chip integration in `doc/integration.rst`, and the review findings in
`doc/design_review.rst`.

![Routed layout of release 2.0, run 023](runs/layout.png)

## Status

This is **release 3.0 in progress**: the 1.25 GHz grade (clk_core 800 ps, clk_ctl 1,600
ps), pin for pin with release 2.0, whose plan is section 12 of the Block Specification.
Release 2.0 (the 1.0625 GHz grade) is commit 0b296f1, signed off in run 023, and `make
releases` rebuilds releases 1.0 to 2.0 byte for byte (all 11 files equal in a clean clone at
commit 353af98). Earlier releases: 1.2 is 5b18245, 1.1 is 418f2a4 and 1.0 is e6780b9.

Release 3.0 is **not signed off**. A clean clone of commit 20ceec7 ran `make final` (the
same synthesized netlist aef9ab7afc3f, final DEF ce542fd084b3 and routed netlist
bac4922ec75a as the working checkout) and `make signoff`, which gave `SIGNOFF OPEN
ocelot_sre_1250: 27 passed; open: power, ir, goals`. The power run at exactly 800 ps fails
on a race of the locked bench, whose reset release at 30.0 ns meets a clk_core edge
(Block Specification, section 12.6); `make power-799` gives 35.27 mW and 1.48% IR drop.
The placed and final-layout checks, scan shift and port buffer check passed; the clock
report target failed on a Makefile ordering fault (fixed in the next commit, not yet run
again from a clean clone). The release sign-off (`--release`) and `make handoff` of the
1.25 GHz layout were not run. `.ci/run` passed in a clean clone of 9b42d3a (7 steps).

Figures of the 1.25 GHz layout (working checkout, same files): setup +32.7 ps at SS, hold
+11.2 ps at FF, +19.1 TT, +28.4 SS, SLVT 4.39%, hold cells 3.75% of cell area, cell area
9,993.6 um2, 47,397 synthesized cells, coverage 98.7% and 98.4%, mutants 93.3% and 95%,
16 chains of 1056 to 1057, 940 port buffers within 7.1 um. The tables below are those of
release 2.0.

### Changed since release 1.2

- Every SRAM clock has a clock gate of its own, enabled by the SRAM's ce, so an idle macro
  takes no clock edge. The SRAM views charge 2.69 pJ for each clock cycle whatever ce is,
  and the workload accesses the eleven macros in 8.1% of their cycles, so macro power fell
  from 46.08 to 17.41 mW and the block's from 60.19 to 30.97 mW. Each gate takes the place
  of the leaf buffer that its SRAM had, on the net and with the cell that match the leaf
  registers' arrival within 3.8 ps at SS and FF, so the SRAM input hold and the staging
  read stage keep their margins (Block Specification, sections 7.5 and 11.2).
- The restore check's RUN, entry total and sum registers hold through clock gates instead
  of enable multiplexers.
- Every data port, scan ports, resets and the debug trigger included, has a buffer of its
  own within 7.1 um of its pin, fixed and marked do not touch, for all 940 data ports. In
  the release 1.0 layout, which releases 1.1 and 1.2 kept but for three scan inputs, 180
  of them had none or stood up to 377 um away.
- Hold cells whose paths keep 20 ps without their own delay are taken out on global
  routes. The layout has 4,912 hold cells (319 um2, 3.2% of cell area) against 6,464
  (410 um2) in release 1.2.
- The pins are placed from a table of the release 1.2 layout (`flow/pins_release.tcl`,
  written by `scripts/pin_table.py`), since the pin placer follows the cell placement.
- The RTL of release 1.2 is the RTL in `rtl/`, and the release 1.2 bench is `tb/`, locked.
  `make releases` rebuilds releases 1.0, 1.1 and 1.2 from the release 1.2 commit and
  compares them with runs 018 and 021.
- The register polarity that would absorb the 8,067 inverters behind the QN-only flip-flops,
  threshold recovery and leaner trees were assessed and rejected for this release, with the
  trials and reasons in section 11.2 of the Block Specification.

The following table gives each target of the specification against its measured figure
on the release 2.0 layout of run 023 (commit 0b296f1), beside release 1.2 (run 021).

| Target | Limit | Release 2.0 | Release 1.2 | Source |
|---|---|---|---|---|
| Setup, both modes, SS, TT, FF | 0 ps | +14.8 ps (func SS); shift +1308 ps | +25.1 ps | sign-off slack |
| Hold, both modes, SS, TT, FF | 0 ps | +10.0 ps (FF), +17.1 (TT), +28.8 (SS) | +7.2, +17.8, +28.4 ps | sign-off slack |
| Clock skew per domain | 80 ps | 44.2 ps clk_core (func SS); scan_clk as one domain 43.6, 40.0, 38.6 ps (SS, TT, FF) | 54.5 ps; 46.9, 37.3, 35.2 ps | clock report |
| Insertion delay | 350 ps, clk_ctl 420 ps | 292.1 ps clk_core, 273.1 ps clk_ctl, 325.7 ps scan_clk (SS) | 301.6, 265.7, 330.4 ps | clock report |
| Clock slew | 60 ps | 33.3 ps | 33.6 ps | sign-off clocks |
| Hold buffers and delay cells | under 10% of cell area | 3.23% | 4.11% | final-layout check |
| SLVT cells | at most 28% | 2.62% | 3.37% | final-layout check |
| Outline and pins | release 1.2's | kept | | sign-off frozen |
| Static IR drop per rail | 3% | 2.25% VDD (15.8 mV), 2.28% VSS, estimate | 1.48%, 1.30% | sign-off ir |
| Snapshot and restore rate | 24 clk_cfg cycles per frame | 24 and 24 | 24 and 24 | bench workload |
| Trigger to freeze | 4 core cycles | 3 | 3 | bench workload |
| Restore check, full table | 32 x 256 + 32 = 8,224 core cycles | 6,158 | 6,158 | bench hazard |
| Coverage | 90% lines and branches | 98.7% and 98.2% | 98.7% and 98.2% | sign-off coverage |
| Mutants | 85% of 30, 70% of 20 | 93.3% and 95% | 93.3% and 95% | sign-off mutants |
| Size | about 50,000 placed cells | 47,045 by the sign-off count, 47,147 synthesized | 46,958, 47,061 | sign-off size |
| Scan | 16 chains within one register | 1056 to 1057, 4 lockup latches | 1056 to 1057, 8 | scan shift |
| Port buffers | one within 10 um of each data port | all 940, worst 7.1 um | 16 scan inputs checked | port buffer check |
| Power (goal 32.5 mW) | plan | 30.97 mW at TT on the workload, estimate | 60.19 mW | sign-off power |
| Macro power (goal 18.0 mW) | plan | 17.41 mW | 46.08 mW | sign-off power |
| Cell area (goal 10,190 um2) | plan | 9,891.5 um2 | 9,980.9 um2 | sign-off goals |
| Synthesized cells (goal 47,300) | plan | 47,147 | 47,061 | sign-off goals |

Power and IR drop rest on the SRAMs' typical-only views and are estimates, as is every
timing figure of a path through an SRAM (10% derate). The worst IR drop is now at a clock
tree buffer at the end of a row beside a macro halo. The run records and the sign-off
report excerpts are in `runs/`.

### Open items and limits

- The unit benches of the mask cache and the frame sequencer now cover the count reads of
  release 1.2. Before this release they failed on the release 1.2 RTL, which `make unit`
  had not run, since the RTL of release 1.2 was then a patch.
- Mutant survivors 9, 12 and 96 stand as in release 1.2. Their proofs run on the RTL of
  `rtl/`: the proof that mutant 12 is equal (settle_short) is now undecided after 600 s on
  the release 1.2 sequencer, where it had been proved on the release 1.0 RTL, and the
  proofs of 9 and 12 do not cover shift mode. Both proofs of 96 are undecided, and the
  proof case fill_pad is also undecided after 600 s, where run 017 had decided it in 24 s.
  `make proofs` fails on these cases. Each needs a stronger test of its own in a release
  that may change the bench.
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
- The locked limits plan 100,000 cells where the requirements plan about 50,000 placed
  cells, so the sign-off size bar (150,000) is twice as loose as the requirements imply.
  The design meets either reading. The item stands in `signoff/pending` as a row of the
  project's own.
- The sign-off rule deck samples the die in 97 of its 484 windows a draw. ASAP7 has no LVS
  deck, so LVS traced metal to cell pins and extracted no device. The flow's own `make lvs`
  is not used.
- The views keep three top-level constraints that a Liberty file cannot carry: the
  clk_ctl_out clock definition, the AXI4-Lite multicycles and the clk_ctl setup
  uncertainty. The AXI4-Lite arcs read pessimistic by the block's clock reconvergence
  credit. The views' clock tree path arcs carry no derate.
- The RTL check rests on random simulation for part of its compare points, and the
  crossings check does not search shift mode, as the sign-off command notes.
- Coverage lists 19 lines and 11 branches as not reached, which were listed and not traced
  in full.

## Hand-off

`make handoff` builds the hand-off set into `build/handoff` from the release 2.0 layout and
its sign-off run, and reads it back. None of it is committed. The delay arcs of every view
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
| `make ci` | The test command: unit tests, reset check, sign-off function checks of release 2.0, flow to placement, placed-design check, early sign-off and equivalence |
| `make place`, `make final` | Flow to placement, and on to the GDS of release 2.0 |
| `make releases` | Releases 1.0, 1.1 and 1.2 rebuilt from the release 1.2 commit in `build/releases/src` and compared with runs 018 and 021 |
| `make signoff` | The whole sign-off of release 2.0, with its frozen check against the release 1.2 layout, and the placed and final-layout checks, the clock report, the scan shift and the port buffer check on its layout |
| `make signoff-1.0`, `make signoff-1.1`, `make signoff-1.2` | The sign-off and project scripts of the earlier releases, with their own RTL and bench, on the layouts of `make releases` |
| `make check-final`, `make clock-report`, `make scan-shift`, `make port-buffers` | Each project script alone, with its fault cases, on the release 2.0 layout |
| `make hold-classes`, `make path-classes`, `make unit-sizes`, `make cell-kinds` | Hold cells by cause, the worst path of each class, the cells of each unit and the cells by kind, read with the last sign-off run's extraction; `make cell-kinds-1.2` counts the release 1.2 layout |
| `make views`, `make handoff`, `make views-readback` | Timing views and abstract, the hand-off set in `build/handoff`, and its read-back |
| `make picture` | The placed and routed pictures in `runs/` |
| `make proofs`, `make bench-faults`, `make bench-faults-1.2` | Proofs about the mutant survivors (`make -j` runs them side by side), and the RTL faults that each bench case must catch |
