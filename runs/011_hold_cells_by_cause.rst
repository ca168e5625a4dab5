=====================================
Hold cells by cause
=====================================

Run 008 carried 9,789 hold buffers and 2,959 delay cells, 9.25% of the cell area against
the limit of 10%, for about 14,500 registers. ``make hold-classes`` counts every hold
buffer and delay cell once, by the class of the hold paths that it serves, and gives the
worst hold slack through the cells of each class. It reads the final layout with the
sign-off command's own extraction and Liberty copy, one mode and corner a session. Its
fault cases (an unknown corner, the floorplan with no hold cells, and a class table that
does not add up) each failed with their own message.

The cells of run 008 and of the closing layout (run 012) are given by class in the
following table, with the worst slack at FF over both modes.

=========================================== ======= ========= ======= ========= =====================
Class                                       Run 008 FF slack  Run 012 FF slack  Handled by
=========================================== ======= ========= ======= ========= =====================
Scan shift hops within one tree             4,624   16.6      838     19.6      chain order by leaf
Other register paths, clock-gate enables    2,476   16.7      2,032   22.9      delay cells
SRAM input buses                            1,771   16.5      1,143   11.9      delay cells; lead tried
Input ports other than the frame port       1,466   20.8      867     19.9      delay cells
Output ports                                952     22.6      671     21.3      delay cells
Frame port inputs, 20 ps minimum            653     30.2      413     22.9      delay cells
Shift and capture between trees             572     35.2      331     20.1      scan_clk one domain
Synchronizer first stages                   234     20.5      134     23.3      delay cells
Total                                       12,748            6,429
Area and share of cell area                 968.1 um2, 9.25%  408.2 um2, 4.17%
=========================================== ======= ========= ======= ========= =====================

Three changes were made at the causes, one run each, as listed in the following table.

==================================== ======= ======== ========== =========================
Change                               Run     Cells    Share      Placed instances
==================================== ======= ======== ========== =========================
Before                               008     12,748   9.25%      63,875
scan_clk one domain, delay cells     010     10,112   6.23%      60,243
free to every repair
Chains reordered by clock leaf       012     6,429    4.17%      56,584
SRAM clock 30 ps ahead (trial)       none    5,929    3.83%      56,060, withdrawn
==================================== ======= ======== ========== =========================

Scan hops. The chains were stitched by location after global placement, before the tree
existed, and 11,103 of the 16,750 hops ran between two leaf buffers, whose arrivals differ
by up to the tree's skew. After the tree, each run of one domain between lockup latches is
now taken one leaf at a time, nearest first, and 1,337 hops cross leaves. The hop cells fell
from 4,624 to 838.

Between trees. With scan_clk balanced as one domain (run 010) the trees' mean arrivals lie
within 10 ps in shift mode, and the cells between trees fell from 572 to 331. Most of
those left sit on clk_ctl to clk_core paths, which are timed in both modes.

Delay cells. The HB delay cells were barred from every stage but the routed repair. Freed
to every stage, they take the place of buffers, so every class shrank in area and the
placed count fell by 3,600 (run 010).

SRAM inputs. The fakeram views ask 50 ps of hold on every input at every corner, against
paths of one register and a short wire in the pin channel. A trial hung each SRAM clock on
a buffer set to arrive 30 ps ahead of the registers that launch into it, chosen on
placement estimates at SS. It saved 500 cells (0.34 points of share), but the SRAMs became
the earliest sinks of clk_core, and the scan_clk skew at SS rose from 36.2 to 67.8 ps of
the 80 ps limit, with its insertion from 319.7 to 332.5 ps. The trial was withdrawn, and
the SRAM class keeps its delay cells. Its worst path (+11.9 ps at FF, an address bit of
u_stage_a1) is the block's worst hold path, and it rests on the SRAMs' typical-only view.

Margins. Most cells of every class sit on paths with 20 ps or more at FF in sign-off's
extraction, against the 10 ps margin of the repairs. Repair at the tree stage works on
placement estimates, and routing then adds wire delay to the short paths. No margin was
lowered, because the worst paths of the SRAM, scan and input classes still lie within
10 ps of that margin. The frame port's 20 ps minimum input delay binds only in shift mode
(22.9 ps there against 58.9 ps in the functional mode), since shift mode budgets every
input with a minimum delay of 0.

Not changed or not checked: the per-class counts of run 010 were not taken, and the SRAM
trial had no sign-off run. Its figures are from the flow and the clock report.
