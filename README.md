# Ocelot-SRE

Ocelot-SRE is the user-state snapshot and restore engine of an FPGA fabric die: one flat
ASAP7 block at a 1.0625 GHz core clock with eleven SRAM macros and 64,850 placed cells
(taps included, filler excluded). It freezes 64 clock regions on one core cycle, reads their
configuration frames, corrects each SEC-DED beat, packs the bits that the user-state mask
selects and writes them to DDR over AXI4, and restores them without disturbing any other
bit. The specification is in `doc/spec.rst` and `doc/interface.rst`, the notes for chip
integration in `doc/integration.rst`, and the review findings in `doc/design_review.rst`.

![Routed layout of run 012, to which the ECO of release 1.1 adds three buffers at the south-east corner](runs/layout.png)

## Status

This is **release 1.1**, commit 418f2a4, named by its commit alone. Release 1.0 is commit
e6780b9. A fresh clone of the project carries no tag, so neither release is named by one.

Release 1.1 is the layout of release 1.0 with three scan input buffers put back by an ECO,
complete timing views, and bench cases and proofs for the three mutant survivors. A clean
clone at commit 6ad41f0 ran `make final eco` and `make signoff` (run 018): it rebuilt the
1.0 database byte for byte against run 012, ran the ECO on it, and the sign-off command
gave SIGNOFF PASS on both layouts, with every project script passing on both. The sign-off
command then ran on the ECO layout with its release bars and gave **SIGNOFF PASS**, its
frozen check included, and `make handoff` ended with exit status 0 with every view read
back. The release commit adds to commit 6ad41f0 only documents, run records, a further
proof case and a row of the project's own in the sign-off pending list, and the release
sign-off ran again on it and gave SIGNOFF PASS (run 018). Later commits change only the
scripts of the project's own checks and the documents. An earlier release run of the same
layout (run 016, commit 5ab3132) had the bench of release 1.0. The level is flat, so the
sign-off command's timing is the flat timing itself.

RTL freeze is declared at commit 499adc3, and the RTL has not changed since commit 3f30fb8.
The outline is fixed from the frozen netlist: a 210.87 um square core in a 215.19 um square
die (46,307 um2), 54.6% utilized after placement.

The following table gives each target of the specification against its measured figure
on the ECO layout of run 018 (commit 6ad41f0). Every timing and clock figure equals that
of release 1.0.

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
| Size | about 50,000 placed cells | 64,850 placed, 46,418 synthesized | unit sizes, sign-off size |
| Scan input buffers | within 10 um of the pin | 2.5 to 5.7 um, all 16 | port buffer check |
| ECO size | no more than the change needs | 3 cells added; none moved, resized or removed; 6 nets rerouted | sign-off frozen and goals |
| Timing views | within 3 ps of flat timing, 10 ps on scan ports | every sampled row of 6 views, 1.5 ps on scan_in[0] | view read-back |

Power (60.0 mW at TT on the workload) and IR drop rest on the SRAMs' typical-only views and
are estimates, as is every timing figure of a path through an SRAM (10% derate). The run
records and the sign-off report excerpts are in `runs/`.

### Changed since release 1.0

- The repair after the clock tree had removed the port buffers of scan_in[0], [11] and
  [13] and left up to 108 um of wire ahead of their first cells (run 014). The ECO stage
  (`make eco`) reads the released database, puts a buffer beside each such pin, routes
  only the changed nets and writes a layout of its own (run 015). The released flow is
  unchanged, so `make final` still rebuilds the 1.0 database. The fix for the next full
  build, a do-not-touch mark on the scan port buffers at stitching, is written in run 014
  and not applied.
- The ECO has its own sign-off configuration, `signoff/ocelot_sre_eco.toml`, with the same
  locked limits, a frozen table against the 1.0 layout (logic, pins, pin order, outline,
  clock tree and placement kept) and goals on the size of the change.
- The images run ends a snapshot on the final pad at every level of the last beat, and
  the port reset runs reset at each of 28 cycles after the last frame read and trigger
  the next snapshot as the release begins (run 017). `make bench-faults` shows each case
  failing on an RTL fault that only it catches, and `make proofs` holds the proofs about
  the survivors.
- The delay arcs of every timing view carry the block's 5% derate, the functional views
  carry the clk_ctl_out arc from clk_core, and the hand-off hold reports are read back
  against the sign-off run. The integration notes no longer ask the top for a forwarded
  clock latency, and the top must not derate the block's arcs again.

### Open items and limits

- Mutant survivors 9 (the fill level after the final pad), 12 (a shorter settle count
  after a core reset) and 96 (flush states after an abort) stay survivors of the sign-off
  draw (run 017). Bench cases that end a snapshot on the final pad at every level, and
  that reset a port at each of 28 cycles after the last frame read and trigger the next
  job as the release begins, catch none of them. The proofs in `tests/proofs` show 9 and
  12 equal to the RTL at the outputs of their units under every input in the functional
  mode, so no test can catch them there. Both proofs of 96 over the core domain's job
  logic, a miter and a run on the RTL's registers, ended undecided after 600 s, so `make
  proofs` fails on those two cases. The proofs do not cover shift mode.
- The worst hold path (+11.9 ps at FF) is an SRAM address input, bound by the SRAM's 50 ps
  hold time in its typical-only view. A clock lead at the SRAMs was tried and withdrawn,
  because it spent 31 ps of the scan_clk skew limit for 500 cells (run 011).
- The locked limits plan 100,000 cells where the requirements plan about 50,000 placed
  cells, so the sign-off size bar (150,000) is twice as loose as the requirements imply.
  The design meets either reading: 46,346 cells by the sign-off count. The item stands in
  `signoff/pending` as a row of the project's own, which no check reads.
- The sign-off rule deck samples the die in 97 of its 484 windows a draw. On the ECO layout
  three draws covered parts of the rerouted scan input nets but no window at the
  south-east corner where the three new buffers stand, so those cells and their first
  wires rest on the router's own check, which found no violation (run 015). ASAP7 has no
  LVS deck, so LVS traced metal to cell pins and extracted no device. The flow's own
  `make lvs` is not used.
- The flow's fix for the removed port buffers (a do-not-touch mark at stitching) is written
  in run 014 and waits for the next full build. Until then the port buffer check covers the
  scan inputs only. Other port buffers stand where global placement put them, up to 66 um
  from their pins, and rst_core_n drives a repair buffer 51 um away. The read-back times
  one port of each interface and rst_core_n in shift mode, and all agree with flat timing.
- The views keep three top-level constraints that a Liberty file cannot carry: the
  clk_ctl_out clock definition, the AXI4-Lite multicycles and the clk_ctl setup
  uncertainty. The AXI4-Lite arcs read pessimistic by the block's clock reconvergence
  credit (16.1 ps at SS). The views' clock tree path arcs carry no derate.
- The RTL check rests on random simulation for 22 of its 52,262 compare points, and the
  crossings check does not search shift mode, as the sign-off command notes.
- A restore length error is known only after every frame has been written.

## Hand-off

`make handoff` builds the hand-off set into `build/handoff` from the ECO layout and its
sign-off run, and reads it back. None of it is committed. The delay arcs of every view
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
| `make ci` | The test command: unit tests, reset check, sign-off function checks, flow to placement, placed-design check, early sign-off and equivalence |
| `make place`, `make final` | Flow to placement, and on to the GDS of release 1.0 |
| `make eco` | The scan input ECO on the final database, as a layout of its own |
| `make signoff` | The whole sign-off on the released layout and on the ECO layout, with the placed and final-layout checks, the clock report, the scan shift and the port buffer check |
| `make check-final`, `make clock-report`, `make scan-shift`, `make port-buffers` | Each project script alone, with its fault cases, on the layout that `LAYOUT_VARIANT` names (`base` or `eco`) |
| `make hold-classes`, `make path-classes`, `make unit-sizes` | Hold cells by cause, the worst path of each class and the cells of each unit, read with the last sign-off run's extraction |
| `make views`, `make handoff`, `make views-readback` | Timing views and abstract, the hand-off set in `build/handoff`, and its read-back |
| `make picture` | The placed and routed pictures in `runs/` |
| `make proofs`, `make bench-faults` | Proofs about the mutant survivors (`make -j` runs them side by side), and the RTL faults that each new bench case must catch |
