=====================================
Release 1.0 sign-off
=====================================

The release ran in the clean clone of run 012, on the layout that run built, after the
record of the main figures had been renewed (commit a0089d5). The sign-off command ran
with its release bars, under which no item may stay open:

::

   signoff run signoff/ocelot_sre.toml --release -j 8 --out build/signoff/release

   PASS  structure    7 of 7      PASS  crossings    6 of 6
   PASS  electrical  13 of 13     PASS  slack       48 of 48
   PASS  equiv        6 of 6      PASS  rtl          7 of 7
   PASS  gatesim     24 of 24     PASS  power        6 of 6
   PASS  ir           2 of 2      PASS  drc          3 of 3
   PASS  clocks      19 of 19     PASS  sdc         23 of 23
   PASS  mutants      2 of 2      PASS  goals        8 of 8
   PASS  record      18 of 18     PASS  lock         2 of 2
   SIGNOFF PASS ocelot_sre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equals that of run 012, since the layout is the same. The command's notes
that bear on the verdict: paths through the SRAMs, power and IR drop are estimates on the
typical-only SRAM views; LVS traced metal to the cells' pins, because the kit has no LVS
deck; the RTL check rests on 20,000 random cycles for 22 of its 52,262 compare points
(syndrome bits of the check stage); and the crossings check does not search shift mode.

The rule deck samples the die in windows, 97 of 484 in each draw. It was run twice more
with other draws, as listed in the following table. Counted by the windows' centres, the
three draws together covered at least 173 distinct windows of the 484. No draw found a
marker of a class beyond a stock block's.

======================= ============ ============ =====================================
Draw                    Windows      Time         Result
======================= ============ ============ =====================================
Release run             97           785 s        PASS  drc  3 of 3
``--only drc --seed 1`` 97           658 s        PASS  drc  3 of 3
``--only drc --seed 2`` 97           695 s        PASS  drc  3 of 3
======================= ============ ============ =====================================

``make handoff`` then built every view of the hand-off set from the same layout and the
sign-off run of run 012. Its read-back passed for the abstract (947 pins as laid, supply on
M9, keep-out and obstructions), for the standalone constraints of both modes at three
corners (every port path endpoint within 0.00 ps of the sign-off constraints) and for the
functional Liberty views at SS, TT and FF. It failed for the shift-mode views on
``scan_in[0]``, as given in the following table (slack in ps, tolerance 10 ps for scan
ports).

===== ======= ========= ========= ========= =========
Corner Check  Flat      View      Diff      Result
===== ======= ========= ========= ========= =========
SS    setup   5386.4    5366.1    -20.3     FAIL
SS    hold    137.3     155.6     +18.4     FAIL
TT    setup   5477.6    5462.8    -14.9     FAIL
TT    hold    99.6      113.1     +13.5     FAIL
FF    setup   5525.3    5514.9    -10.4     FAIL
FF    hold    71.8      81.8      +10.0     PASS
===== ======= ========= ========= ========= =========

The scan input runs about 106 um of wire to its first buffer, and the view lumps it into
the pin's load, so the view reads its hold optimistic. The integration notes tell the top to
time the scan inputs flat. The check was left as it is, and ``make handoff`` ends on it.
The hold reports in the hand-off are copied from the sign-off run and were not read back.
