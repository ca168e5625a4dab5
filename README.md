# Ocelot-SRE

Ocelot-SRE is the user-state snapshot and restore engine of an FPGA fabric die: one flat
ASAP7 block at a 1.0625 GHz core clock with eleven SRAM macros and 64,847 placed cells
(taps included, filler excluded). It freezes 64 clock regions on one core cycle, reads their
configuration frames, corrects each SEC-DED beat, packs the bits that the user-state mask
selects and writes them to DDR over AXI4, and restores them without disturbing any other
bit. The specification is in `doc/spec.rst` and `doc/interface.rst`, the notes for chip
integration in `doc/integration.rst`, and the review findings in `doc/design_review.rst`.

![Routed layout of run 012](runs/layout.png)

## Status

This is **release 1.0**. The release commit is e6780b9, tagged `v1.0`, which changes only
documents and records after the runs below. The layout was built from a clean checkout at
commit 7fa4cce by `make signoff` (run 012 in `runs/`), and every project script passed
on it. The sign-off command then ran on that same layout with its release bars at commit
a0089d5, after its record of the main figures had been renewed, and gave
**SIGNOFF PASS** (run 013): 29 checks passed in both modes at SS, TT and FF, and frozen,
antenna, rebuilt, levels and faults are not applicable. The figures below come from runs
012 and 013. The level is flat, so the sign-off command's timing is the flat timing itself.

RTL freeze is declared at commit 499adc3, and the RTL has not changed since commit 3f30fb8.
The outline is fixed from the frozen netlist: a 210.87 um square core in a 215.19 um square
die (46,307 um2), 54.6% utilized after placement. The flow repeats exactly: a clean clone
rebuilt the layout of run 008 byte for byte (run 009).

The following table gives each target of the specification against its measured figure.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup, both modes, SS, TT, FF | 0 ps | +25.1 ps (func SS), shift +1369 ps | sign-off slack |
| Hold, both modes, SS, TT, FF | 0 ps | +11.9 ps (FF), +18.5 (TT), +27.8 (SS) | sign-off slack |
| Clock skew per domain | 80 ps | 45.2 ps clk_core (func SS); scan_clk as one domain 36.2, 32.5, 35.2 ps (SS, TT, FF) | clock report |
| Insertion delay | 350 ps, clk_ctl 420 ps | 291.5 ps clk_core, 265.7 ps clk_ctl, 319.7 ps scan_clk (SS) | clock report |
| Hold buffers and delay cells | under 10% of cell area | 4.17% (6,429 cells) | final-layout check |
| SLVT cells | at most 28% | 2.93% | final-layout check |
| Outline at RTL freeze | 46,307 um2, near-square | 46,306.7 um2, square, 54.6% | sign-off goals, placed-design check |
| Static IR drop per rail | 3% | 1.48% VDD (10.3 mV), 1.25% VSS, estimate | sign-off ir |
| Snapshot and restore rate | 24 clk_cfg cycles per frame | 24.00 and 24.00 | bench workload |
| Trigger to freeze | 4 core cycles | 3 | bench workload |
| Round trip of all 64 regions | bit-exact | bit-exact | bench workload |
| Coverage | 90% lines and branches | 98.8% and 98.3% | sign-off coverage |
| Mutants | 85% of 30, 70% of 20 | 93.3% and 95% | sign-off mutants |
| Size | about 50,000 placed cells | 64,847 placed, 46,418 synthesized | unit sizes, sign-off size |

Power (60.0 mW at TT on the workload) and IR drop rest on the SRAMs' typical-only views and
are estimates, as is every timing figure of a path through an SRAM (10% derate). The run
records and the sign-off report excerpts are in `runs/`.

### Closed in this release

- scan_clk is judged as one clock domain in shift mode. Its port stands beside clk_core at
  the middle of the north edge and feeds the far trees through SLVT inverter chains, so
  every scan_clk sink lies within 319.7 ps of the port and 36.2 ps of every other at SS
  (run 010, reviewed in rows C1 to C10 of the design review).
- Hold cells were classified by cause and fixed where they arise (run 011): the scan chains
  are reordered by clock leaf after the tree, scan_clk is balanced as one domain, and the
  kit's delay cells serve every repair stage. They fell from 12,748 cells and 9.25% of the
  cell area to 6,429 and 4.17%, and the placed count from 72,138 to 64,847.
- Mutants 8 and 27 are caught by bench checks, and the AXI4-Lite port is specified in scan
  mode (interface description, section 3.4).
- The worst setup path at SS and hold path at FF of each path class are in run 012.

### Open items and limits

- The read-back of the shift-mode Liberty views fails on `scan_in[0]`: against flat timing
  the view's setup arc is 20.3 ps more pessimistic and its hold arc 18.4 ps more optimistic
  at SS (14.9 and 13.5 ps at TT, 10.4 ps of setup at FF), beyond the 10 ps tolerance for
  scan ports, because the
  long scan input nets are lumped into the view. The functional views and every other port
  agree. `make handoff` writes every view and then ends with this failed read-back. The
  integration notes tell the top to time the scan inputs flat.
- Mutant survivors: 9 (the fill level after the final pad), whose equivalence proof in
  `tests/proofs` stayed undecided after 15 minutes; 12 (a shorter settle count after a core
  reset), which the wait for all regions released hides at the ports, shown by a simulation
  probe over 38 releases and not proven; and 96 (flush states after an abort), which
  differs at the datapath's outputs, so that only a proof over the whole block could show
  it invisible at the ports, and none was attempted.
- The worst hold path (+11.9 ps at FF) is an SRAM address input, bound by the SRAM's 50 ps
  hold time in its typical-only view. A clock lead at the SRAMs was tried and withdrawn,
  because it spent 31 ps of the scan_clk skew limit for 500 cells (run 011).
- The locked limits plan 100,000 cells where the requirements plan about 50,000 placed
  cells, so the sign-off size bar (150,000) is twice as loose as the requirements imply.
  The design meets either reading: 46,346 cells by the sign-off count.
- The sign-off rule deck samples the die in 97 of its 484 windows a draw. The release run
  and two further draws covered at least 173 distinct windows, all clean (run 013). ASAP7
  has no LVS deck, so LVS traced metal to cell pins and extracted no device. The flow's own
  `make lvs` is not used.
- The RTL check rests on random simulation for 22 of its 52,262 compare points, and the
  crossings check does not search shift mode, as the sign-off command notes.
- A restore length error is known only after every frame has been written.
- The Liberty views carry no derate on their clock-to-output arcs, and clk_ctl_out has no
  arc from clk_core. The integration notes give the top's constraints for both.

## Hand-off

`make handoff` builds the hand-off set into `build/handoff` from the final layout and the
last sign-off run, and reads it back. None of it is committed.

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
| `make ci` | The test command: unit tests, reset check, sign-off function checks, flow to placement, placed-design check, early sign-off and equivalence |
| `make place`, `make final` | Flow to placement, and on to GDS |
| `make signoff` | The whole sign-off on the final layout, then the placed and final-layout checks, the clock report and the scan shift |
| `make check-final`, `make clock-report`, `make scan-shift` | Each project script alone, with its fault cases |
| `make hold-classes`, `make path-classes`, `make unit-sizes` | Hold cells by cause, the worst path of each class and the cells of each unit, read with the last sign-off run's extraction |
| `make views`, `make handoff`, `make views-readback` | Timing views and abstract, the hand-off set in `build/handoff`, and its read-back |
| `make picture` | The placed and routed pictures in `runs/` |
