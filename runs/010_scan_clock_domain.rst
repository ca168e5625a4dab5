=====================================
scan_clk as one domain
=====================================

The requirements bound skew to 80 ps within a domain and insertion to 350 ps, and in
shift mode scan_clk is the domain of every register. In run 008 it entered at the
south-west corner and reached the trees through buffer chains with up to 570 ps at SS,
and the clock report judged it only per tree. Judged as one domain, run 008 fails:

::

   scan_clk    16799     491.4   535.2   569.6    78.3      80       350  FAIL

The feed from the south edge to the clk_core root at the north-west corner crossed 212 um
and took about 150 ps, on top of a clk_core tree of up to 292 ps. Three trials on
placement estimates (tree stage only) decided the structure, as listed in the following
table. Figures are the balanced mean arrivals of each tree at SS on placement estimates.

===================================== ======= ======= ======= ======= ==========================
Trial                                 core    ctl     cfg     noc     Finding
===================================== ======= ======= ======= ======= ==========================
Port at the north-west corner,        378     383     379     386     clk_noc's 300 um feed on
buffer chains                                                         buffers sets the level
Port and clk_core root at the middle  336     344     337     342     every branch waits for a
of the north edge, buffer chains                                      41 ps buffer at the port
Middle of the north edge, port drives 329     325     337     332     chosen
the near multiplexers, inverter pairs
===================================== ======= ======= ======= ======= ==========================

The layout of this run (commit f1becdb) also frees the HB delay cells to every hold
repair. Its whole sign-off passed every check but record, which failed as it must when
figures move: the cell area fell from 10,463 to 10,006 um2, more than 2% below the
recorded figure. The lock check was not applicable in the separate work tree used for the
run, and passed in the working checkout. The clock report passed in both modes at every
corner:

::

   Clock trees at the slow corner in shift mode
   scan_clk    16799     283.4   304.8   319.9    36.6      80       350  PASS
   Clock trees at the typical corner in shift mode
   scan_clk    16799     214.4   232.9   245.9    31.5      80       350  PASS
   Clock trees at the fast corner in shift mode
   scan_clk    16799     174.7   194.5   208.6    33.8      80       350  PASS

The figures before and after are given in the following table.

================================= =============== ===============
Figure                            Run 008         Run 010
================================= =============== ===============
scan_clk insertion at SS          569.6 ps        319.9 ps
scan_clk skew at SS, one domain   78.3 ps         36.6 ps
clk_core skew at SS, func         45.3 ps         44.2 ps
Worst setup, func SS              +10.2 ps        +28.7 ps
Worst hold at FF, TT, SS          +11.8, +24.7,   +10.5, +23.4,
                                  +41.2 ps        +37.4 ps
Hold cells, share of cell area    12,748, 9.25%   10,112, 6.23%
Placed instances                  63,875          60,243
Cell area                         10,463 um2      10,006 um2
================================= =============== ===============

The clock balance on global routes had read shift-mode arrivals for its functional
measurement, since both modes were loaded. It now measures one mode at a time, and its
figures (clk_core 284.3 ps, clk_ctl 276.6 ps on global routes) lie within 20 ps of the
routed functional means (268.1 and 262.2 ps). The clk_ctl_out hold chain needed 17
buffers, over its former cap of 16, which the tree stage now raises to 24 with an error
beyond it.
