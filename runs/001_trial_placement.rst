=======================
Trial placement, size
=======================

The full design was synthesized and placed with scan flip-flops, clock gates, a 5% derate
and the setup uncertainty plus 30 ps of skew allowance, at the slow corner.

At CROSSING_FIFO_DEPTH 8 synthesis gave 47,324 cells and 17,589 registers, and placement
59,620 instances (51,327 cells and 8,293 taps, filler excluded), against about 50,000
planned. About 10,000 of the cells are inverters on the outputs of the kit's scan
flip-flop, which has only an inverted output, and the staging banks and the datapath came
out above their estimates (5,404 and 24,083 cells against 3,500 and 18,000).

At depth 6, the legal depth nearest 50,000, synthesis gave 45,571 cells and placement
57,476 instances on a 210.3 um core (die 214.65 um), at 54.6% utilization. The worst setup
slack was +47.5 ps (limit -47 ps), so no RTL timing fix was needed. The depth-6 NoC path
unit run sustains 0.99 beats per ns at a 100 ns latency.

========== ========== ========== ===========
Depth      Cells      Placed     Worst slack
========== ========== ========== ===========
8          47,324     59,620     +16.6 ps
6          45,571     57,476     +47.5 ps
========== ========== ========== ===========

The first depth-8 run missed by 118 ps on a scan chain that ran from clk_ctl straight into
clk_noc, which the constraints do not relate. Chains were then ordered so that every
change of domain is between related clocks. Unchecked here: hold, clock trees and routing.
