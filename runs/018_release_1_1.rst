=====================================
Release 1.1 with the mutant cases
=====================================

Run 016 released the ECO layout with the bench of release 1.0. Run 017 then added bench
cases for the three mutant survivors, which the gate-level and release checks had not yet
run. This run repeats the release from a fresh clone at commit 6ad41f0, with ``build/``
linked to an empty folder: ``make final eco``, ``make signoff``, the release sign-off of the
ECO configuration and ``make handoff``, one after another. The flow took 8 minutes, the
sign-off part 107 minutes with 8 jobs, the release sign-off 30 minutes and the hand-off
22 minutes. Proofs of run 017 ran on the same machine during the first hour,
which accounts for the longer times against run 016.

The 1.0 database
================

The files of the flow are compared with those of run 012 in the following table, as whole
files, header lines included (the first 12 digits of each SHA-256).

==================== ============ ============ =========
File                 Run 012      Run 018      Result
==================== ============ ============ =========
Synthesized netlist  7f01101b4030 7f01101b4030 identical
6_final.def          185499024e5c 185499024e5c identical
Routed netlist       e5d81a800ee8 e5d81a800ee8 identical
==================== ============ ============ =========

The ECO's final DEF is 06078bed16ad and its routed netlist 9650683049ea. Run 016 did not
record these two, so they are given here for the next run to compare.

Verdicts
========

::

   make signoff
   SIGNOFF PASS ocelot_sre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ocelot_sre_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

   signoff run signoff/ocelot_sre_eco.toml --release -j 8 --out build/signoff/eco-release
   PASS  frozen       6 of 6      PASS  goals       13 of 13
   PASS  slack       48 of 48     PASS  clocks      19 of 19
   PASS  bench       18 of 18     PASS  gatesim     24 of 24
   PASS  coverage     3 of 3      PASS  mutants      2 of 2
   PASS  drc          3 of 3      PASS  lvs          7 of 7
   PASS  record      18 of 18
   SIGNOFF PASS ocelot_sre_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The release commit, 418f2a4, adds to commit 6ad41f0 only documents, run records, the
undecided proof case abort_shadow and a row of the project's own in the sign-off pending
list. The same clone took that commit and ran the release sign-off again on the same
layout:

::

   signoff run signoff/ocelot_sre_eco.toml --release -j 8 --out build/signoff/eco-release-2
   SIGNOFF PASS ocelot_sre_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every project script passed on both layouts, and every fault case failed its own line:
the placed-design check, the final-layout check, the clock report in both modes at three
corners, the scan shift of all 16 chains, and the port buffer check. Gate-level simulation
ran the new bench cases on the synthesized and the routed netlist from three random starts
and from all ones, and passed.

The frozen check kept logic, pins, pin order, outline, clock tree and placement with no
change, and gave 3 cells added, none removed, resized or moved, and 6 nets rerouted, as in
run 016.

Figures against runs 012 and 016
================================

Every worst slack of both modes at SS, TT and FF equals that of run 016: setup +25.1 ps
(func SS), hold +11.9 ps (FF), shift setup +1369 ps at SS. Cell area (9797.7 um2), power
(60.0 mW), IR drop (10.3 mV, 1.48%), coverage (98.8% of lines, 98.3% of branches) and the
mutant figures (93.3% and 95%, survivors 9, 12 and 96) are unchanged as well.

Hand-off
========

``make handoff`` ended with exit status 0. Every view of both modes at SS, TT and FF read
back within its tolerance, each hold report agreed with the sign-off run's worst hold of
its mode and corner (27.8, 18.5 and 11.9 ps at SS, TT and FF in both modes), and all nine
fault cases failed on their own lines. The excerpt rows of the functional view at SS and
the scan_in[0] rows at all three corners that the integration notes give from run 016
came out the same to 0.1 ps; the other rows were not compared with run 016, whose
read-back files were not kept.

Continuous integration
======================

``.ci/run`` ran in a fresh clone at commit 6ee0abe with an empty HOME and passed its seven
steps (unit tests, reset check, sign-off function checks, flow to placement, placed-design
check, early sign-off and equivalence) in 18 minutes.

Not checked
===========

The rule deck ran its default draw of 97 windows, as in run 016, which does not cover the
south-east corner where the ECO's buffers stand (run 015). The proofs of run 017 were not
repeated in this clone.
