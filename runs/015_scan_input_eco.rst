=====================================
Scan input ECO on the released layout
=====================================

The ECO stage (``make eco``, ``flow/eco_scan_inputs.tcl``) ran on the final database of
run 012 in the checkout of that run, at commit 9c5388f. It reads the released database,
finds every scan input whose net does not end at one buffer within 10 um of its pin, and
gives each such pin a new buffer in the nearest run of fill cells. Only the fill under the
buffer is taken out, and the rest of each fill cell is filled again. The pin net and the
new buffer's net are routed again, and the final report and GDS merge of the flow then run
on the result as a flow variant of its own. The stage took under a minute. Its log gives
the following lines.

::

   ECO: scan_in[0]   first cell load_slew4413   BUFx4_ASAP7_75t_R   107.9 um, gets a port buffer
   ECO: scan_in[11]  first cell load_slew4425   BUFx2_ASAP7_75t_R    79.3 um, gets a port buffer
   ECO: scan_in[13]  first cell rebuffer4508    INVx3_ASAP7_75t_R    92.8 um, gets a port buffer
   ECO: scan_in_buffer_0 placed at 210.654 2.160, 2.3 um from scan_in[0]
   ECO: scan_in_buffer_11 placed at 210.870 2.430, 2.5 um from scan_in[11]
   ECO: scan_in_buffer_13 placed at 211.194 2.970, 2.9 um from scan_in[13]
   ECO: 3 buffers added, 5 fill cells replaced by 7
   [INFO DRT-0199]   Number of violations = 0.

The other 13 scan inputs already drove a buffer 2.5 to 5.7 um from their pins and were
left alone. The new buffers take the names that stitching had given, since those names
were free.

Timing of the changed paths
===========================

The stage times the three scan input paths in shift mode before and after the change, on
extracted wires in its own session, and stops if a path lost slack below the flow's
margins. In that session the port budgets resolve to another reference register than in
the sign-off timing, so its slacks differ from sign-off's and serve only to compare the
change. Hold gained 13 to 26 ps and setup lost 24 to 30 ps of about 850 ps, and no repair
was needed. The sign-off timing of the same paths is in the read-back below.

Sign-off of the ECO layout
==========================

``signoff run signoff/ocelot_sre_eco.toml`` took 15 minutes with 8 jobs. Every check passed
but record, which had no figures of this configuration yet:

::

   PASS  frozen       6 of 6 items passed
   PASS  goals       13 of 13 items passed
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for ocelot_sre_eco: run once with --record
   SIGNOFF FAIL ocelot_sre_eco (not signed off): 29 passed; failed: record; not applicable:
   antenna, rebuilt, levels, faults

The frozen check kept logic, pins, pin order, outline, clock tree and placement against
the final DEF of run 012. Fill cells are not counted by it. Its figures are the change
itself: ``cells_added=3 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=6``,
each within the configuration's goals. The record was then written with
``--only placement,routing,power,slack,size --record`` (commit 537afde). Every slack of
both modes at the three corners equals that of run 012 to 1 fs, as do the clock report's
figures. The rule deck passed on its own draw and on ``--seed 1`` and ``--seed 2``, each
of about 97 of the 484 windows. By the windows' via layers, those draws covered parts of
the rerouted nets along the south edge (x from 146 to 177 um) but no window at the
south-east corner, where the three buffers stand. Their cells and first wires therefore
rest on the router's own check, which found no violation, and not on the rule deck.

The final-layout check, the clock report in both modes at three corners, the scan shift of
all 16 chains and the port buffer check passed on the ECO layout, and every fault case
failed its own line. The port buffer check passed with 16 buffers within 10 um, and failed
the released layout on scan_in[0] at 108.0 um.

Read-back of the shift views
============================

The shift-mode views of the ECO layout were written and read back with the hand-off
scripts of release 1.0. The scan_in[0] rows before and after the ECO are given in the
following table (slack in ps, difference of the view from flat timing).

====== ====== =========== =========== ========== =========== =========== ==========
Corner Check  Flat, 1.0   View, 1.0   Diff, 1.0  Flat, ECO   View, ECO   Diff, ECO
====== ====== =========== =========== ========== =========== =========== ==========
SS     setup  5386.4      5366.1      -20.3      5414.8      5414.7      -0.0
SS     hold   137.3       155.6       +18.4      117.8       119.4       +1.5
TT     setup  5477.6      5462.8      -14.9      5496.3      5496.4      +0.0
TT     hold   99.6        113.1       +13.5      78.2        79.1        +0.8
FF     setup  5525.3      5514.9      -10.4      5544.0      5544.1      +0.1
FF     hold   71.8        81.8        +10.0      54.7        55.3        +0.6
====== ====== =========== =========== ========== =========== =========== ==========

The port's own driver no longer sees the long net, so the paths became faster: setup
gained 18 to 28 ps and hold lost 17 to 21 ps, with 54.7 ps left at FF. Every difference
now lies within 1.5 ps.
