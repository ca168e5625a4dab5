=====================================
Clean rebuild at RTL freeze
=====================================

Run 008 rebuilt only routing and the final stage from a kept build folder. This run
started from a fresh clone at commit a5706e6, whose flow and RTL are those of run 008 and
whose locked limits had gained the die area goal. ``build/`` was a link to an empty
folder, and ``make signoff`` ran synthesis, floorplan, placement, clock tree, routing, the
GDS merge, the whole sign-off and every project script. It took 34 minutes on 4 threads
for the flow and 8 jobs for the sign-off command.

The sign-off command's verdict line:

::

   SIGNOFF PASS ocelot_sre: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check was not applicable in the clone, which lies outside the folder that holds
the locked limits. It passed in run 008 and in the runs of the working checkout. The goals
group now holds 8 goals, the die area among them.

The synthesized netlist, the final DEF and the routed netlist were compared with those of
run 008 with their header lines left out, as listed in the following table.

=================== ============ ============ =========
File                Run 008      Run 009      Result
=================== ============ ============ =========
Synthesized netlist 3a6ea54fbc4d 3a6ea54fbc4d identical
6_final.def         55cc9b1ada19 55cc9b1ada19 identical
Routed netlist      444d825970ca 444d825970ca identical
=================== ============ ============ =========

Every figure of run 008 therefore holds for this run unchanged: setup +10.2 ps and hold
+11.8 ps worst over both modes and three corners, hold share 9.25%, 63,875 placed
instances, clock skew at most 45.3 ps in the functional mode. The project scripts passed,
and each fault case failed its own line. The flow repeats exactly from a clean checkout.
