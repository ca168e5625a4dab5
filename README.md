# Ocelot-SRE

Ocelot-SRE is the user-state snapshot and restore engine of an FPGA fabric die: one flat
ASAP7 block at a 1.0625 GHz core clock with eleven SRAM macros and about 58,000 placed
instances. It freezes 64 clock regions on one core cycle, reads their configuration frames,
corrects each SEC-DED beat, packs the bits that the user-state mask selects and writes them
to DDR over AXI4, and restores them without disturbing any other bit. The specification is
in `doc/spec.rst` and `doc/interface.rst`, and the review findings in `doc/design_review.rst`.

![Placed layout](runs/placement.png)

## Status

The design is **not signed off**. The RTL, testbench, constraints and flow are complete at
full size and the flow reaches GDS, but the first whole sign-off (run 004 in `runs/`)
failed in several groups, and the mutant check catches 22 of 30. RTL freeze is not declared.
Figures below come from commit abdaa80 unless a run says otherwise.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Snapshot rate | 24 clk_cfg cycles per frame | 24.00 | bench workload |
| Restore rate | 24 clk_cfg cycles per frame | 24.00 | bench workload |
| Trigger to freeze | 4 core cycles | 3 | bench workload |
| Trial placement slack | -47 ps | +47.5 ps | run 002 |
| Utilization | 54% | 54.7% | run 003 placement |
| Hold buffers | under 10% of cell area | 4.6% | run 003 flow report |
| Setup, SS func | 0 ps | -133.7 ps (open) | run 004 sign-off |
| Hold, all corners | 0 ps | -93.6 ps (open) | run 004 sign-off |
| Coverage | 90% lines and branches | 98.6% and 97.6% | sign-off function check |
| Mutants | 26 of 30 | 22 of 30 (open) | sign-off function check |

Open: setup and hold closure, the sign-off groups listed in `runs/README.rst`, the mutant
survivors (`signoff/pending`), scan shift simulation, per-corner clock report figures and
the hand-off views.

## Use

The sign-off command `signoff` is the project's sign-off; only SIGNOFF PASS counts. The tool
for each step, and the versions, are in `tools/README.rst`. The flow also needs
OpenROAD-flow-scripts, OpenROAD and Verilator as installed on the machine.

| Command | Does |
|---|---|
| `make ci` | The test command: unit tests, reset check, sign-off function checks, flow to placement, placed-design check, early sign-off and equivalence |
| `make place`, `make final` | Flow to placement, and on to GDS |
| `signoff run signoff/ocelot_sre.toml` | The whole sign-off on the final layout |
