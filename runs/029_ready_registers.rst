=====================================================
AXI4-Lite readies on clk_ctl edges and a new layout
=====================================================

Run 028 found that in the layout of commit 634f8cf the AXI4-Lite readies fell through the
asynchronous clears of the core reset synchronizer and of core_live's synchronizer, at an
instant unrelated to the clk_ctl_out edge, and that the slave's captures took the same
fall on paths of their own. Master and slave could then disagree on a transfer: a request
taken twice, or one that the master counted as taken and the slave never answered. This
run removes the cause and lays the block out again for both grades.

Change
======

The plan was reviewed before the RTL was frozen by a reviewer given only the requirements
and the changed plan (design review rows K1 to K10). The control register unit loses
core_live and its synchronizer. Each ready pin is its registered ready ANDed with the
synchronized rst_ctl_n, and each capture takes its request on the registered ready, so the
readies change only just after a clk_ctl_out rising edge. The core reset enters the slave
only through core_ready_q. Section 3.2 of the interface description now gives what follows:
a request can still be taken on the clk_ctl_out edges after the assertion before the clock
stops, at most one a channel, and is answered once after the reset; a ready that is high
when the clock stops stays high; a command write taken there gets SLVERR or, where the
slave has not sampled the core's reset, runs once after the release with OKAY. The rule
for the top and the rule that the readies are low one clk_core period after the assertion
are withdrawn.

No path runs from rst_core_n to the AXI4-Lite outputs any more, so the constraints drop
that bound and its 200 ps clk_ctl_out latency, and the clock report drops the check of that
latency and its fault case. The sign-off configurations drop the capture crossing entry,
since the captures no longer take a synchronizer's output. Review rows K1 (requests taken
while the core is in reset, before the clock stops) and K4 (a release that the divider's
synchronizer takes one edge before the core's) are kept and stated in section 3.2. The
fixes proposed for them need a synchronous core reset or a clk_core term at the pins, and
were not taken.

Checks
======

``make ready-window`` now checks the mended structure on the layout, with the timer
following the clear arcs, at SS, TT and FF under the 1.25 GHz constraints and at SS and FF
under the 1.0625 GHz ones. It fails on any path from rst_core_n to an AXI4-Lite output or
to any clk_ctl register but core_ready_q, on a ready pin that takes any register but its
ready register and the rst_ctl_n synchronizer, on a capture that does not take its ready
register or takes a register with a clear, and on the rst_ctl_n bound. On the layout of
commit 634f8cf (TT) it failed with nine paths from rst_core_n (the three pins at 534 ps,
the three capture flags at 658 to 678 ps and core_live's synchronizer) and three pins on
core_live's synchronizer. Its fault case takes rst_ctl_n for rst_core_n and fails on ten
paths.

``make ready-sim`` (tb/ocelot_sre_ready_tb.sv, written from the specification by an author
other than the RTL's) simulates the routed netlist with SDF delays written from the
sign-off's parasitics, the maximum delays of SS and the minimum of FF. Three kinds of
request (ID read, TABLE_DATA write, BASE_LO write) are held across rst_core_n asserted at
32 instants 50 ps apart over a clk_ctl_out period, for a master that samples the readies
at its edge and one that samples them 750 ps ahead. Each request that the master sees
taken must get exactly one response, no other response may come, and TABLE_INDEX and
BASE_LO must show one execution. Timing checks are reported, not judged, and flip-flops
take their D value at the clock edge, so metastability is not modelled.

=================================== ================== ==================
ready-sim, cases failed of 192      Commit 634f8cf     This layout
=================================== ================== ==================
SS, 1.25 GHz                        45                 0
FF, 1.25 GHz                        45                 0
SS, 1.0625 GHz                      39                 0
=================================== ================== ==================

On commit 634f8cf a master at its edge saw requests answered twice for assertions 250 to
600 ps (SS) and 100 to 250 ps (FF) before the launching clk_core edge, and a master 750 ps
ahead saw requests never answered for 650 to 950 ps (SS) and 300 to 800 ps (FF). With zero
delays the same test lost requests for the master 750 ps ahead on that RTL.

The top-level bench follows section 3.2 as revised (its author did not write the RTL). The
AXI4-Lite monitor fails a ready that moves away from a clk_ctl_out rising edge, a transfer
with rst_core_n asserted after the second edge or twice on a channel, and a transfer on the
first two edges after the release on a channel whose ready was withdrawn. The held-request
case runs twelve assertion instants over a clk_ctl_out period with the ready offered and
withdrawn, for a TABLE_DATA write and an ID read, and needs both answers of the write (11
OKAY and 13 SLVERR at each grade). A new case raises requests on the edge after the
assertion and while the clock is stopped. A write taken during the reset that then runs
with OKAY, and SLVERR on the first edge after a release that the two synchronizers take
apart, cannot occur in zero-delay simulation and are not reached. For the same reason the
monitor takes every ready that is low when the clock stops as withdrawn for the reset and
fails a transfer on the second edge after the release, where section 3.2 allows one for a
ready that was low for its own off cycle and a reset that the slave never sampled; no
zero-delay run meets that case. On the RTL of commit 634f8cf the monitor fails at the first
idle reset. The three bench-fault rows of the
removed capture terms give way to three that put the core's synchronized reset on a ready
pin without a clock edge.

Layout
======

The first build of the mended RTL (commit f627b8a) failed the sign-off's electrical check:
11 pins over the 320 ps slew limit at SS, worst 572 ps, all on the scan_mode and scan_en
nets. The post-CTS repair had sized a BUFx5 on scan_mode's tree down to HB1xp67, which
then drove 24 fF. Both nets are constant under case analysis in both modes, so the layout
tool's repair takes them as untimed and its limit checks miss them, where OpenSTA and the
sign-off judge them.
The post-CTS step now repairs those nets for slew and load with the case analysis lifted
(commit 8a17a33), and the second build had no slew or capacitance violation.

The layout is rebuilt from synthesis in the same outline, with the same pins and flow:
synthesized netlist adf73aef81ec, final DEF b99eab994476, routed netlist dc6c523201de
(first 12 digits of each SHA-256).

Sign-off
========

``make signoff`` on the second build ran every project check with its fault cases, and all
passed: the placed and final-layout checks, the clock report in both modes at SS, TT and
FF, the scan shift, the port buffer check, ``make ready-window`` at five corners and ``make
ready-sim`` at three. The command itself gave SIGNOFF FAIL on its record check alone, since
runs/signoff.csv still held the figures of the layout of commit 634f8cf::

   FAIL  record       14 of 19 items passed, 0 s
           fail excepted_endpoints: 3116, recorded as 3157 (within 0.02)
           fail exceptions: 19, recorded as 20 (within 0.02)
           fail max_delays_ns: 2.4, recorded as 3.352 (within 0.067)
           fail setup_slack_ns: 0.05284, recorded as 0.032446 (within 0.016)
           fail wire_length_um: 5.1495e+05, recorded as 4.8705e+05 (within 9.74e+03)

The exception and bound figures fall with the removed bound on rst_core_n, and setup
gained 20.4 ps at SS, since that bound held the worst path before. ``signoff run
--record`` of each configuration then wrote the new figures::

   SIGNOFF PASS ocelot_sre_1250: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ocelot_sre_1062: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The release runs (``--release``), whose record, lock and frozen checks passed, then gave::

   SIGNOFF PASS ocelot_sre_1250: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ocelot_sre_1062: 30 passed; not applicable: antenna, rebuilt, levels, faults

``make ready-window`` on the sign-off's parasitics gave the following figures. No path
from rst_core_n reached an AXI4-Lite output or a clk_ctl register but core_ready_q at any
corner, and each ready pin and capture took its own ready register alone.

============================================ ========== ========== ========== ========== ==========
Figure                                       SS         TT         FF         SS, 1.0625 FF, 1.0625
============================================ ========== ========== ========== ========== ==========
rst_ctl_n to csr_rvalid through the clear    667.8      434.9      307.8      667.8      307.8
Slack against the bound, ps                  182.2      415.1      542.2      464.6      824.6
rst_core_n to core_ready_q through the clear 456.2      307.2      224.6      456.2      224.6
Setup slack of core_ready_q's loads, ps      1,039.8    1,214.4    1,310.4    1,313.6    1,584.2
============================================ ========== ========== ========== ========== ==========

The sign-off's own slack check meets the rst_ctl_n bound at 452 ps at SS on the reset
synchronizer's scan-multiplexer arc, so the 'tool:' row stays in signoff/pending with the
rst_ctl_n bound in place of the rst_core_n one, and the row of the ready-window miss is
gone.

The layout's figures against those of commit 634f8cf (run 027) are listed in the following
table, from the sign-off runs and the project checks.

=========================== ============ ============ ============ ============
Figure                      3.1, 634f8cf 3.1, 8a17a33 2.1, 634f8cf 2.1, 8a17a33
=========================== ============ ============ ============ ============
Setup slack at SS, ps       +32.4        +52.8        +145.5       +162.4
Setup slack at TT, ps       +75.8        +140.7       +208.5       +252.6
Hold slack at FF, ps        +7.4         +9.8         +7.4         +9.8
Hold cells, share of area   2.76%        3.76%        2.76%        3.76%
SLVT share                  5.69%        3.32%        5.69%        3.32%
Cell area, um2              9,903.8      10,053.0     9,903.8      10,053.0
Synthesized cells           47,380       47,335       47,380       47,335
Power, mW                   35.16        34.94        31.21        30.99
Static IR drop              1.76%        1.93%        1.52%        1.65%
clk_core skew at SS, ps     55.3         61.5         55.3         61.5
=========================== ============ ============ ============ ============

Hold cells grew from 4,158 to 5,729 (3.76% of the cell area against 10%). The flow's logs
show 2,177 inserted after the clock tree and 4,488 in the repair rounds at global routing,
and none after detailed routing. The growth was not traced further. The worst hold path is
a scan shift path at FF at 9.8 ps.

Other runs: ``make unit`` (1,582 checks), ``make xcheck``, ``make bench-faults`` (12 of 12),
``make bench-faults-1.2`` (12 of 12), ``make bench-depths`` (72 of 72) and ``make proofs``
(12 of 12) passed. ``.ci/run`` passed
with an empty HOME in clean clones of commits da50eed and 852666b (7 steps, 11 min each).

``make handoff`` and ``make handoff-1062`` ended with exit status 0 (12 minutes each): every
view agreed with flat timing within its tolerance, the 1,789 functional and 1,936 shift port
path endpoints of the standalone constraints agreed with sign-off's within 0.01 ps, the six
hold reports of each set equalled their sign-off run (27.8, 16.5 and 9.8 ps at SS, TT and
FF), and all nine fault cases of each set failed on their own lines. The views' arcs from
rst_ctl_n to the AXI4-Lite outputs follow the reset synchronizer's scan multiplexer (378.7
ps to csr_bvalid at SS), where the fall through the clear takes 667.8 ps; the integration
notes list it. ``make port-table`` wrote the table of the integration notes from the
views of this run: the three readies now have a BUFx2 at the pin (92.2 fF of load allowed,
184.3 before), rst_core_n a BUFx3 (0.98 fF), rst_noc_n a BUFx4f (1.21 fF), frm_cmd_ready a
BUFx3 and frm_wr_ready a BUFx6f.

Not run: ``make releases``, since no input of releases 1.0 to 2.0 changed.
