==========================================
Hold cells of release 3.0, proofs, power
==========================================

This run left the release 3.0 layout (commit 7f24af3, run 025) as it was. It traced the
hold cells that the layout gained against release 2.0, decided three of the five proofs
that had stayed undecided, and ran the power check at 800 ps once more. The layouts are
those of the second clean clone of run 025, and the release 2.0 sign-off files are those
of its first clone, whose release 2.0 layout has the same final DEF.

Power at 800 ps
===============

The sign-off command of run 025 (version 1.6d) ran the power and IR checks alone on the
release 3.0 layout again, with the same result as the release run::

    OPEN  power   0 of 1 items passed, 142 s
          error run: the workload test=workload fails on the final netlist: BENCH FAIL: 1 errors,
          after: ERROR 32.0 ns clock: clk_ctl_out rose on clk_core edge 2 after the core reset release
    OPEN  ir      0 of 1 items passed, 142 s

The error is stamped 32.0 ns because the bench prints whole nanoseconds there. The rising
edge is that of 31.6 ns, the second after the release at 30.0 ns, and the cause is the
race of section 12.6 of the Block Specification. The three rows stay open. The divider's
reset synchronizer cannot take a third stage to absorb the race, since the interface
description (section 3.1) fixes clk_ctl_out low until two clk_core edges after the
release.

Hold cells against release 2.0
==============================

``make hold-trace`` (new, 22 minutes with four jobs) traces every hold cell of both layouts
at FF in both modes to the endpoint that it protects, with each layout's sign-off
extraction, and splits the endpoint's hold budget into skew, clock-to-output, data path,
library hold time and uncertainty. It counts the cells added after global routing against
each layout's global-route database. Its fault case, a trace without hold cells, failed
as it must. The medians per endpoint, at FF, are given in the following table.

========= ============== ============== ============== ============== ===============
Class     Cells 2.0/3.0  After GR, 3.0  Skew, ps       Need, ps       Met w/o cells
========= ============== ============== ============== ============== ===============
Registers 1,731 / 2,352  926            30.2 / 26.7    -14.5 / -15.5  1,211 / 1,577
Scan hops 475 / 1,011    330            27.6 / 24.0    -7.2 / -9.6    93 / 378
Inputs    627 / 900      136            31.5 / 34.6    28.9 / 30.1    7 / 9
SRAM      979 / 1,047    83             33.1 / 25.2    15.6 / 6.9     34 / 65
Frame     272 / 417      14             33.3 / 37.4    24.4 / 36.1    0 / 0
Sync      99 / 128       38             32.8 / 31.1    -4.7 / -13.3   8 / 40
Crossing  333 / 223      0              30.2 / 22.4    -16.4 / -14.8  108 / 100
Outputs   396 / 250      1              0.5 / 0.3      -58.4 / -55.6  300 / 171
Total     4,912 / 6,328  1,528
========= ============== ============== ============== ============== ===============

"Need" is what the worst path of the endpoint lacks without its hold cells, and "Met w/o
cells" counts the endpoints that meet hold by 10 ps or more without any. The hold need did
not grow: skew fell in most classes, the median clock-to-output of the launching
flip-flops fell from 39.6 to 38.9 ps on register paths, and data paths kept their length.
The flow settings and the stage scripts of hold repair are the same in both releases.

The whole difference comes from the repair after detailed routing. Up to global routing
release 3.0 had 4,799 hold cells, 113 fewer than release 2.0. After detailed routing the
layout tool's own extraction put three endpoints below the 10 ps hold margin (worst 7.8 ps
at csr_arready), and its repair then inserted 1,528 delay cells at 1,210 endpoints, since
it also pads endpoints that meet the margin only narrowly. The release 2.0 layout's worst
routed hold slack was 10.4 ps, so the same step added nothing there. With the sign-off
extraction at FF, 1,075 of those 1,210 endpoints meet hold without any hold cell. The
cells cost 0.4% of the cell area, and the hold share stays at 3.94% against 10%, so the
released layout keeps them. A later layout can give that repair a margin that leaves the
padding out (the tools notes give the setting).

Proofs
======

``make proofs`` fails on any case that is not decided as expected. Three cases had been
undecided since the restore check entered the frame sequencer in release 1.2. They now
decide:

- settle_short (mutant 12) is proved equal in a scope whose invariants give the rule of
  the release wait and the mutant's count, two behind the RTL's from the release load
  until it ends. The invariants are part of the proved output, never assumed.
- pad_rest and fill_pad (mutant 9) were not inductive: the datapath starts its flush only
  once the walk offers no more descriptors, and nothing in the scope said so. New
  invariants tie the end of the walk to the datapath (descriptor queue empty and walk idle
  or done once the walk has ended, the two reset registers equal, no frame read during a
  restore stall). Both now decide in the merging step that follows the bounded search,
  pad_rest in about 10 s and fill_pad in about 170 s, most of it the bounded search,
  against 516 s and undecided after 600 s before.
- Merging by induction can prove a property before reachability starts, which then
  reported "undecided" on an empty design. The script now takes an empty merged design
  with a constant 0 output as proved, and anything else undecided stays a failure.

Two weaknesses of the earlier proofs were found and mended. In every scope with the frame
sequencer its count-read data and valid inputs were left unconnected and so tied to 0,
which held the restore check to one behaviour. They are now free inputs, and an
unconnected input stops the build of a scope. The abort scope (mutant 96) now takes what
the cut sequencer and the mask cache drive as free inputs, which halves its registers.

Both proofs of mutant 96 (abort_flush, abort_shadow) stay undecided after 600 s, with the
bounded search, reachability with and without merging, and the combined engine. Their
induction steps fail between the two copies, where the mutant's kept registers of the NoC
master and the datapath differ from the RTL's in states where the RTL is active. The
shadow wrapper predicts one kept register only, and a prediction for each of the 18 would
be the next step. The proofs of mutants 9 and 12 still do not cover shift mode.

The last ``make proofs`` run in the working checkout (13 minutes with ``-j12``) gave the
results in the following table.

============== ======== ============================================================
Case           Expected Result
============== ======== ============================================================
fill_pad       equal    equal: the merging step leaves the output constant 0
pad_rest       holds    holds: the merging step leaves the output constant 0
fill_clear     differ   differ
fill_shadow    diverges diverges in frame 1
pad_reflush    fails    fails in frame 47
settle_short   equal    equal: proved in 45 s after the 150 s bounded search
release_settle holds    holds: proved in 101 s
settle_shadow  diverges diverges in frame 18
settle_long    fails    fails in frame 86
state_abort    differ   differ
abort_flush    equal    undecided: the combined engine ran out of its 600 s
abort_shadow   equal    undecided: reachability ran out of its 600 s
============== ======== ============================================================

``make proofs`` therefore still fails, on the two cases of mutant 96 alone.

Not run or open
===============

- The layout, its sign-off and the hand-off were not run again, because nothing that
  they read changed.
- Hold was traced at FF only. The three endpoints below the margin after routing were not
  named by the layout tool beyond the worst, and whether its own extraction needed the
  padded cells was not checked.
- In the proof scopes each SRAM clock gate's output has no driver after the cut, so both
  copies see the macro's clock pin at 0 and only the gate enable is compared. The AXI4
  write response valid is a free input, so the NoC master's outstanding count may wrap
  outside a job inside the abort scope, and no invariant may rest on it.
- Power, IR drop and the power goal at 800 ps, the AXI4-Lite capture in a core reset
  (review row G2) and the other open items of the README stay open.
