==============================================
Hold cells, proofs and coverage of release 3.0
==============================================

This run left the release 3.0 layout (commit 7f24af3, run 025) as it was. It traced the
hold cells that the layout gained against release 2.0, decided the proofs about every
mutant survivor, traced the branches that coverage leaves unreached, and ran the power
check at 800 ps once more. The layouts are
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

``make proofs`` fails on any case that is not decided as expected. Five cases had been
undecided since the restore check entered the frame sequencer in release 1.2. Every
survivor now has a decided proof, and ``make proofs`` passes:

- settle_short (mutant 12) is proved equal in a scope whose invariants give the rule of
  the release wait and the mutant's count, two behind the RTL's from the release load
  until it ends. The invariants are part of the proved output, never assumed.
- pad_rest and fill_pad (mutant 9) were not inductive: the datapath starts its flush only
  once the walk offers no more descriptors, and nothing in the scope said so. New
  invariants tie the end of the walk to the datapath (descriptor queue empty and walk idle
  or done once the walk has ended, the two reset registers equal, no frame read during a
  restore stall). pad_rest now holds in 1 s and fill_pad is proved in 17 s, where
  pad_rest had taken 516 s and fill_pad had stayed undecided after 600 s.
- abort_shadow (mutant 96) runs the mutant on the RTL's registers, all but the 18 that
  its flush pulses reach, and the scope now predicts each of the 18. The scope models the
  mutant's flush steps after a reset or an abort (FLUSH, CLOSE, FINISH and the cycle of
  the flush_done pulse), the empty final bank that they announce to the staging banks and
  the NoC master, and the counts that the NoC master keeps until its next bank or job
  start. Its invariants say that the RTL's datapath, staging banks and NoC master are idle
  and empty in those cycles, and that no walk begins before the steps end. The shadow
  wrapper now takes one prediction for each kept register, in the order of the case list.
  The proof decides in 8 s on the design as built, and stays undecided when equivalent
  registers are merged first, so the script now gives the design as built a quarter of
  the time before the merged flow.
- abort_flush, the miter of mutant 96 against the RTL from reset, is dropped, since
  abort_shadow implies it: both copies start from zeros, the kept registers start equal
  to their predictions, and in every cycle the mutant's outputs and next values then equal
  the RTL's or the predictions. A new fault case, abort_close (the mutant of the same line
  that goes to CLOSE), must break the predictions, and does in frame 1.
- Merging by induction can prove a property before reachability starts, which then
  reported "undecided" on an empty design. The script now takes an empty merged design
  with a constant 0 output as proved, and anything else undecided stays a failure.

Two weaknesses of the earlier proofs were found and mended. In every scope with the frame
sequencer its count-read data and valid inputs were left unconnected and so tied to 0,
which held the restore check to one behaviour. They are now free inputs, and an
unconnected input stops the build of a scope. The abort scope now takes what the cut
sequencer and the mask cache drive as free inputs, which halves its registers.

The proof of mutant 96 is fragile: two further invariants, true and proved alone, took it
from 8 s to over 150 s on the design as built. abort_close breaks the datapath's
predictions only, and no fault case aims at the predictions of the NoC master. The proofs
of mutants 9, 12 and 96 hold scan_en at 0 and so do not cover shift mode.

The last ``make proofs`` run in the working checkout (6 minutes with ``-j12``) gave
the results in the following table.

============== ======== ===========================================================
Case           Expected Result
============== ======== ===========================================================
fill_pad       equal    equal: proved in 17 s on the design as built
pad_rest       holds    holds: proved in 1 s on the design as built
fill_clear     differ   differ
fill_shadow    diverges diverges in frame 1
pad_reflush    fails    fails in frame 47
settle_short   equal    equal: proved in 56 s after merging
release_settle holds    holds: proved in 92 s on the design as built
settle_shadow  diverges diverges in frame 18
settle_long    fails    fails in frame 84, found by reachability
state_abort    differ   differ
abort_shadow   equal    equal: proved in 8 s on the design as built
abort_close    diverges diverges in frame 1
============== ======== ===========================================================

Coverage at 800 ps
==================

The sign-off coverage of the twelve bench runs at 800 ps leaves ten branches (19 lines)
unreached. Each was read against the RTL and the bench, the sign-off coverage check was
repeated on a copy of the project with the same ten rows, and the twelve runs were
simulated again with a monitor on each branch's condition, which none of them met. A run
of its own on a copy of the bench (not committed, since the bench is locked) then drove the
four reachable branches at 800 ps and passed. The result is given in the following table.

============================ ========== =========== ==============================================
Branch                       Kind       Reached     Reason or stimulus
============================ ========== =========== ==============================================
sre_frame_sequencer.sv:460   elsif      by a run    A trigger 4 cycles after a core reset ends,
                                                    before the ports are quiet (snapshot ends with
                                                    code 4)
sre_frame_sequencer.sv:488   elsif      by a run    A CTRL snapshot while rst_cfg_n is held low,
                                                    released 60 ns later (code 2); rst_noc_n not
                                                    run
sre_noc_master_axi.sv:316    case 11    by a run    An image of more than 16 beats with AWREADY
                                                    given only on the edge of a WLAST
sre_noc_master_axi.sv:317    if         by a run    As above, 23 times
sre_noc_master_axi.sv:317    else       no          One address enters the skid buffer at a time,
                                                    so two bursts are never owed on that edge;
                                                    read, and a bounded check of 19 clk_noc
                                                    cycles, not proved
sre_frame_datapath.sv:664    elsif      no          The restore check before the freeze ends the
                                                    job when the image is short, so the walk
                                                    never starves; read only
sre_frame_datapath.sv:677    else       no          A flush starts with stages 1 to 8 empty, so
                                                    the fill level is below 128 in its first
                                                    cycle; read only
sre_frame_sequencer.sv:504   default    no          job_state holds only named codes; read only
sre_frame_port_cfg.sv:219    elsif      at 941 ps   At 800 ps the response crossing's pointer
                                                    returns within 3 clk_cfg edges, so at most 3
                                                    responses are pending; at 941 ps a hub that
                                                    batches 8 responses reaches it
sre_frame_port_cfg.sv:221    if         at 941 ps   Follows line 219
============================ ========== =========== ==============================================

The four branches reached by the extra run are bench gaps, listed for a release that may
change the bench. The bound behind lines 219 and 221 at 800 ps rests on zero-delay
simulation and the clock ratio, and a synchronizer that resolves late could reach them
in silicon.

Not run or open
===============

- The layout, its sign-off and the hand-off were not run again, because nothing that
  they read changed. ``.ci/run`` passed with an empty HOME in clean clones of commits
  42094a3 and 473d126 (7 steps in 11 and 12 minutes), and ``make proofs`` passed all 12
  cases in a clean clone of 473d126 (6 minutes with ``-j6``).
- Hold was traced at FF only. The three endpoints below the margin after routing were not
  named by the layout tool beyond the worst, and whether its own extraction needed the
  padded cells was not checked.
- In the proof scopes each SRAM clock gate's output has no driver after the cut, so both
  copies see the macro's clock pin at 0 and only the gate enable is compared. The AXI4
  write response valid is a free input, so the NoC master's outstanding count may wrap
  outside a job inside the abort scope, and no invariant may rest on it.
- Power, IR drop and the power goal at 800 ps, the AXI4-Lite capture in a core reset
  (review row G2) and the other open items of the README stay open.
