==============================
Ocelot-SRE Integration Notes
==============================

1. Design
=========

``ocelot_sre`` is one flat ASAP7 block on a 215.19 um square die, with eleven SRAM macros
and signal routing on M2 to M7. M8 and M9 carry its power grid, and M9 holds its supply
pins. It has four functional clocks and one scan clock, and every interface stands on the
edge of its partner: the frame port on the west, the AXI4 master on the east, the AXI4-Lite
slave on the north and the freeze enables, trigger and test ports on the south. The clock
pins, scan_clk included, stand together near the middle of the north edge.

The behaviour at the ports is defined in the Ocelot-SRE Interface and Register
Description, and the block's organization in the Ocelot-SRE Block Specification. This
document gives what the top level needs to place, connect, power and time the block.

One layout serves both speed grades of the block. It is built from commit 8a17a33 for
clk_core at 800 ps and signed off twice: at 1.25 GHz as release 3.1 (clk_core 800 ps,
clk_ctl 1,600 ps) and at 1.0625 GHz as release 2.1 (clk_core 941.176 ps, clk_ctl
1,882.353 ps). Every other clock and every port budget in ps is the same in both grades.
The layout keeps the pins of release 2.0 (layer, position, size and order on every edge),
the outline, the supply pins, the obstructions and the keep-out of sections 3 and 4, so
the top takes either grade in the place of release 2.0. The figures below are those of
run 029.

1.1 Views and grades
--------------------

Each grade has its own sign-off configuration and its own hand-off set, as listed in the
following table. Both rows are the layout of commit 8a17a33, and both sign-off runs of run
029 passed (SIGNOFF PASS).

=========== ============ ============ ======= ======================== =================================
Grade       clk_core     clk_ctl      Release Sign-off                 Hand-off set
=========== ============ ============ ======= ======================== =================================
1.25 GHz    800 ps       1,600 ps     3.1     ``make signoff``         ``make handoff``, in
                                              (ocelot_sre_1250)        ``build/handoff``
1.0625 GHz  941.176 ps   1,882.353 ps 2.1     ``make signoff-1062``    ``make handoff-1062``, in
                                              (ocelot_sre_1062)        ``build/handoff_1062``
=========== ============ ============ ======= ======================== =================================

A path that meets 800 ps meets 941.176 ps on the same clock trees, and every hold check and
every bound that does not follow the period is the same in both grades. Pins, abstract,
clock trees, scan chains and port buffers are those of the one layout, and the timing views
of the two grades hold the same arcs apart from the minimum period of clk_core. The
constraints, the bounds that follow the period, the slacks at the pins, power and IR drop
follow the grade. Sections 2 to 12 give the 1.25 GHz grade, with the 1.0625 GHz figure
beside it where the two differ.

1.2 Changes for the top level
-----------------------------

What the two releases change for the top level is listed in the following table: release
3.1 against release 3.0 (run 025) and release 2.1 against release 2.0 (run 023). Timing is
at SS unless a row names another corner. The hand-off of run 027, on the layout of commit
634f8cf, is withdrawn: at a core reset its AXI4-Lite slave and master could disagree on a
transfer.

======================== ======================================== ========================================
Item                     Release 3.1 against release 3.0          Release 2.1 against release 2.0
======================== ======================================== ========================================
Sign-off                 SIGNOFF PASS at 800 ps, power and IR     SIGNOFF PASS, as before
                         drop included, where release 3.0 left
                         both open
Layout                   Rebuilt from synthesis on the mended     The 1.25 GHz layout, timed at
                         RTL, with new placement, clock trees     941.176 ps, with new placement, clock
                         and logic                                trees and logic
Pins and abstract        None. The frozen check compared pins,    The same
                         pin order and outline with the release
                         2.0 layout (section 3)
Ports, modes, clocks     None                                     None
Port budgets and bounds  No bound from rst_core_n to the          None in ps. No bound from rst_core_n to
                         AXI4-Lite outputs, since no path runs    the AXI4-Lite outputs, and the bound
                         there (section 7)                        from rst_ctl_n widened from 941.176 ps
                                                                  to 1,882.353 ps (section 7)
AXI4-Lite slave          The readies change only just after a     The same
                         clk_ctl_out rising edge, and a request
                         is taken exactly on an edge at which
                         the master sees its ready high, at any
                         instant of a core reset. A request can
                         still be taken on the clk_ctl_out edges
                         before the clock stops and is answered
                         once after the reset (Interface and
                         Register Description, section 3.2)
Restore                  The block holds a whole frame before     The same
                         the hub takes the frame's write
                         command, so a configuration hub that
                         takes one command at a time completes
                         (Block Specification, section 2.2)
AXI4 master              Write beats may be offered from the      The same
                         cycle in which their burst's address
                         is offered, before AWREADY, and are
                         owed from that offer (Interface and
                         Register Description, sections 3.3 and
                         5.2)
Pin capacitances         frm_cmd_ready 1.38 to 0.80 fF behind a   frm_cmd_ready 1.38 to 0.80 fF behind a
                         BUFx3 in place of a BUFx6f,              BUFx3 in place of a BUFx6f, rst_core_n
                         frm_wr_ready 0.79 to 1.36 fF behind a    0.98 fF behind a BUFx3 in place of a
                         BUFx6f in place of a BUFx3, rst_core_n   BUFx6f, rst_ctl_n 0.88 to 0.81 fF
                         0.98 fF behind a BUFx3 in place of a     behind a BUFx2 and rst_noc_n 0.82 to
                         BUFx6f, rst_noc_n 1.21 fF behind a       1.21 fF behind a BUFx4f, each in place
                         BUFx4f in place of a BUFx2. The other    of a BUFx3. The other inputs keep their
                         inputs keep their cells and were not     cells and were not compared port by
                         compared port by port (section 3.4)      port
Output load limits       csr_awready, csr_wready and csr_arready  The same
                         allow 92.2 fF behind a BUFx2, where
                         release 3.0 allowed 184.3 fF behind a
                         BUFx6f. Every other limit unchanged
                         (section 3.4)
Port timing at the pins  In the read-back's rows (section 2.4):   In the read-back's rows: csr_rdata[0]
                         csr_rdata[0] clock-to-output 584.7 to    clock-to-output 628.9 to 623.7 ps, and
                         623.7 ps, and the arc from rst_ctl_n to  the arc from rst_ctl_n to csr_bvalid
                         csr_bvalid 401.0 to 378.7 ps under its   174.0 to 378.7 ps under its wider bound
                         bound of 1,600 ps
clk_ctl_out timing       Rise at the pin 0.8 to 1.2 ps later:     Rise at the pin 8.6 to 15.5 ps earlier:
                         late 428.1, 310.0 and 241.6 ps at SS,    late 428.1, 310.0 and 241.6 ps at SS,
                         TT and FF, against 426.9, 309.1 and      TT and FF, against 443.6, 321.2 and
                         240.8 (section 5.2)                      250.2
Clock insertion and skew New trees: clk_core latest 289.4 to      New trees: clk_core latest 292.1 to
                         296.6 ps, clk_core skew 43.1 to 61.5 ps  296.6 ps, clk_core skew 44.2 to 61.5 ps
                         and scan_clk skew 49.5 to 66.6 ps        and scan_clk skew 43.6 to 66.6 ps
                         (section 5.2)
Scan chains              Chains 3 to 5 hold 1056 registers and    The same
                         give the value shifted in, where they
                         held 1057 and inverted it (section 8)
Power on the workload    35.28 mW at 799 ps to 34.94 mW at 800    30.97 to 30.99 mW at TT (macros 17.41
                         ps, at TT (macros 20.14 to 19.96 mW)     to 17.31 mW)
Static IR drop           1.48% to 1.93% on VDD and 1.28% to       2.25% to 1.65% on VDD and 2.28% to
                         1.83% on VSS, which leaves the top 7.5   1.56% on VSS, which leaves the top 9.4
                         and 8.2 mV of its 21.0 mV (section 9)    and 10.0 mV of its 21.0 mV
Timing views             Rebuilt from the new layout, read back   Rebuilt from the 1.25 GHz layout under
                         as before                                the 941.176 ps constraints, read back
                                                                  as before
======================== ======================================== ========================================

2. Hand-off views
=================

2.1 Contents
------------

``make handoff`` builds the views of the 1.25 GHz grade that are listed in the following
table into ``build/handoff``, from the layout and the sign-off run of that grade. ``make
handoff-1062`` builds the same files for the 1.0625 GHz grade into ``build/handoff_1062``,
from the same layout with the 941.176 ps constraints and the sign-off run of that grade.
Nothing built is kept in the repository. In run 029 each command wrote every view of its
set, read each one back and listed the set at the end.

============================== ==============================================================
File                           Content
============================== ==============================================================
ocelot_sre.gds                 The routed layout
ocelot_sre.lef                 Abstract with pins, supply pins and obstructions (section 3)
ocelot_sre.v                   Routed netlist
ocelot_sre_MODE_CORNER.lib     Timing view of each mode (func, shift) and corner (SS, TT, FF)
ocelot_sre_CORNER.spef         The sign-off extraction of each corner
sdc/MODE_CORNER.sdc            Standalone constraints of each mode at each corner
hold/MODE_CORNER.rpt           Hold report of each mode and corner from the sign-off run
============================== ==============================================================

The two sets hold the same layout, abstract, netlist, parasitics, shift-mode views and hold
reports, apart from time stamps. Their functional views differ only in the minimum period
of clk_core, and their functional constraints in the clk_core period, the setup
uncertainties and the bounds that follow the period. The parasitics are those that the
sign-off command extracted for its own timing. ASAP7 has one set of extraction rules, so
the three files of a set are identical. Both modes have their own timing views, because the
shift mode times every register on scan_clk through the clock multiplexers and holds every
clock gate open.

2.2 Timing views
----------------

Each view is written in a session that reads only its corner's libraries, the routed
layout and that corner's parasitics, so that no corner's delays leak into another's. The
constraints are those of section 2.3 without their set_driving_cell lines, because the view
would otherwise count the driving cell into every arc from an input, the clock ports
included, and the top level adds its own drivers. Clocks are propagated with zero source
latency, so every arc holds the block's own clock insertion delay. The layout tool would by
default time the inputs of a gate that carry one signal as switching together, which the
sign-off timer does not do, so the views are written with every input timed alone.

The kit's sequential libraries state that an ICG passes the clock only when ENA or SE is
1, which the timer reads as no clock edge once either pin is held at 1. Every session
therefore reads a run-time copy of these libraries without that condition, as the sign-off
timing does, so that the registers behind clock gates are timed in shift mode.

Every arc of a view carries the block's 5% derates, late 1.05 and early 0.95, as the
constraints apply them in flat timing. The model that the layout tool writes derates its
setup and hold arcs itself but leaves its delay arcs underated. These are the arcs from a
clock to an output and the combinational arcs from rst_ctl_n to the AXI4-Lite outputs,
and each is written as an early and a late timing group, the early one
marked by an sdf_cond. ``make handoff`` edits every view after it is written and scales the
early group of each delay arc by the early derate and the late group by the late derate.
The timer derates every cell and net delay of a path by the same factor, and no port path
passes through an SRAM (section 11), so the scaled arc equals the derated path. Slews and
the clock tree path arcs, which give the insertion delay for balancing, stay underated.

In the functional mode the constraints define clk_ctl_out as a clock on its own port, so the
model gives that pin no arc. The edit adds an arc from clk_core, on which both edges of
clk_ctl_out follow a rising edge of clk_core. The arc is timed on the routed layout in the
session that writes the view, with the derates on, at the model's slews of clk_core and at
loads that double up to the pin's load limit. In the shift mode the divider runs on
scan_clk and clk_ctl_out carries data (Interface and Register Description, section 3.4),
so the shift views hold an arc from scan_clk to clk_ctl_out. No path runs from clk_core to
clk_ctl_out in that mode, and the views have no such arc. The only load of the clk_core pin
is the clk_core input of the clock multiplexer, an AO22 whose clk_core term is enabled by
the inverse of scan_mode, and scan_mode at 1 holds that term off.

2.3 Constraints
---------------

The standalone constraints are those that the sign-off timing read, written out after the
clock tree measurements were taken, with no path of the build machine and no procedure of
the sign-off command. Each port budget counts from the mean arrival of its clock at the
registers of the interface. In these files it is resolved at one corner to a delay against
the clock port: the late arrival of the reference register is added for a maximum input
delay, the early one for a minimum, and the same arrivals are taken off output delays. A
comment above each clock's first delay names the reference register and both arrivals. The
clk_ctl_out budgets need no reference register, because they count from that clock's own
port. The files are in ps and fF.

The read-back times every port path endpoint with these files and compares it with the
slacks that the sign-off constraints give in the same session. In run 029 the 1,789
endpoints of each functional file and the 1,936 of each shift file agreed within 0.01 ps,
in both sets.

2.4 Read-back
-------------

``make views-readback`` reads every view back, and ``make handoff`` runs it last. It goes on
past a failed view, so that every view, hold report and fault case is reported. For one
input and one output of each interface, and for one path of each mode that runs from a
reset through a combinational arc (rst_ctl_n to csr_bvalid in the functional mode,
rst_ctl_n to csr_awready in the shift mode), it times the routed block flat with the
standalone constraints. It then times the view alone in a top of its own, with the same
clocks, drivers, loads, port delays and port bounds, and compares the slacks. In the
functional mode it also compares the early and late arrivals of both edges of clk_ctl_out
at the block's pin, through the view's arc, with those of flat timing. The top applies the
block's derates to everything but the block, whose library cell takes a derate of 1.0 as
section 2.5 asks. The abstract is read back against the routed layout, pin by pin, with the
checks of section 3.

A view passes when every slack and arrival lies within 3 ps of flat timing. The scan ports
are held to 10 ps, because the view lumps each port's net into its pin capacitance, where
flat timing also sees the net's resistance. Flat timing credits the clock path that launch
and capture share inside the block, which the view cannot show. On the AXI4-Lite paths that
shared path runs from the clk_core pin through the divider to the point where clk_ctl_out
leaves the clk_ctl tree, so the view reads these slacks pessimistic by the credit. Each flat
path's credit, less the credit that the top still gives, is therefore taken off its flat
slack before the comparison (column Credit, and Diff is View less Flat plus Credit). The
following excerpt is the functional view of the 1.25 GHz grade at SS in run 029 (slack and
arrival in ps).

::

   Port                             Check       View arc      Flat  Credit      View    Diff  Result
   frame    frm_rd_data[0]          setup           63.4     367.9     0.0     367.8    -0.1  PASS
   frame    frm_wr_data[0]          max            382.5     424.6     0.0     426.1     1.5  PASS
   noc      noc_rdata[0]            hold            44.6      86.2     0.0      87.3     1.1  PASS
   control  csr_wdata[0]            setup          -61.0     451.6    17.1     435.3     0.7  PASS
   control  csr_wdata[0]            hold           153.1     227.3    17.1     212.0     1.8  PASS
   control  csr_rdata[0]            max            623.7     567.6    17.1     551.9     1.4  PASS
   freeze   frz_clk_en[0]           max            437.8     119.3     0.0     119.6     0.3  PASS
   reset    rst_ctl_n>csr_bvalid    max            378.7     469.5     0.0     469.7     0.1  PASS
   clock    clk_ctl_out             rise late      428.1     428.8     0.0     428.1    -0.8  PASS

The functional view of the 1.0625 GHz grade gives the same view arcs and credits. The
slacks of the paths that are timed against clk_core or clk_ctl_out, or bounded by a period,
follow the grade, as the following rows of that view at SS show.

::

   Port                             Check       View arc      Flat  Credit      View    Diff  Result
   control  csr_wdata[0]            setup          -61.0     725.5    17.1     709.2     0.7  PASS
   control  csr_rdata[0]            max            623.7     841.5    17.1     825.8     1.4  PASS
   freeze   frz_clk_en[0]           max            437.8     256.2     0.0     256.5     0.3  PASS
   reset    rst_ctl_n>csr_bvalid    max            378.7     751.9     0.0     752.0     0.1  PASS

Every row of every view passed at every corner in both sets in run 029.

Each hold report of the hand-off is read back against the worst hold slack of its mode and
corner that the sign-off run records. The report's worst slack, removal checks left out,
must equal that figure as the report rounds it, and every clock that the report times
must be defined in the standalone constraints of its mode. In run 029 all six reports of
each set agreed, at 27.8, 16.5 and 9.8 ps at SS, TT and FF in both modes.

Nine fault cases must each fail on their own line: the SS view given as the FF view, a view
written with the input drivers counted in, a missing view, a view whose delay arcs are left
underated, a view without the clk_ctl_out arc, the FF hold report given as the SS one, the
shift-mode hold report given as the functional one, and for the edit of section 2.2, a
view edited twice and a model that does not mark its early timing groups. All nine failed
as required in both sets in run 029.

2.5 Use at the top level
------------------------

The views need the following at the top level.

- Do not derate the block again. Every arc of the views carries the block's 5% derates, so
  the top's own derates must leave the block's cell out, for example with a derate of 1.0
  on its library cell (``set_timing_derate -cell_delay -early 1.0`` and ``-late 1.0`` on
  ``ocelot_sre``), as the read-back's top does.
- Define clk_ctl_out as a clock generated from clk_core, divided by two, on the block's
  clk_ctl_out pin, and propagate it. Its insertion comes from the view's arc and needs no
  source latency, but a timing view cannot define the clock itself.
- The views relate the AXI4-Lite arcs to clk_core, because clk_ctl exists only inside the
  block. Give the AXI4-Lite paths two clk_core cycles for setup (a multicycle of 2 at the
  end from clk_ctl_out to clk_core and at the start from clk_core to clk_ctl_out, with hold
  at 1), and the clk_ctl setup uncertainty on the inputs: 48 ps in the 1.25 GHz grade,
  56.48 ps in the 1.0625 GHz grade.
- The AXI4-Lite slacks read pessimistic by the block's clock reconvergence credit, which
  only flat timing gives (17.1, 11.9 and 9.0 ps at SS, TT and FF in both grades, run 029).
- The views leave out path exceptions with ``-through`` or ``-to``, and no view holds a
  bound. The top level must give again the bounds that start or end at the block's ports
  (the resets, the freeze acknowledges and the scan ports in the functional mode), as the
  read-back's top does. The bounds on the internal clock crossings touch no port path.

3. Pins and abstract
====================

3.1 Pin map
-----------

The pins stand on the edges listed in the following table, in the places of release 2.0,
which the frozen check of both sign-off runs of run 029 confirmed against the release 2.0
layout. Positions run from the south-west corner of the die, along the edge, in um, as the
abstract of run 029 gives them. Every signal pin is 0.024 um wide and 0.084 um deep, at the
die edge.

=========================================== ====== ===== ===== ==================
Pins                                        Edge   Layer Count Position (um)
=========================================== ====== ===== ===== ==================
frm_wr_data, frm_wr_last, frm_wr_discard    West   M4    130   0.8 to 13.2
frm_rd_data                                 West   M4    128   18.3 to 62.1
frm_rd_*, frm_wr_*, frm_wrsp_* handshakes   West   M4    6     64.8 to 69.9
frm_cmd_*                                   West   M4    19    75.7 to 93.4
rst_cfg_n, clk_cfg                          West   M4    2     119.7, 119.9
noc_wdata                                   East   M4    128   2.0 to 160.9
noc_awaddr, noc_araddr, noc_rdata           East   M4    208   104.5 to 181.6
Other noc_* (handshakes, lengths, strobes)  East   M4    47    106.4 to 183.2
clk_noc, rst_noc_n                          East   M4    2     120.9, 122.3
clk_ctl_out, clk_core, scan_clk             North  M5    3     94.09, 102.06, 110.03
csr_*, rst_ctl_n                            North  M5    106   2.0 to 12.1
csr_rresp[0], csr_bresp[0] (constant 0)     North  M5    2     183.1, 183.2
frz_ack, frz_clk_en                         South  M5    128   0.8 to 17.3
rst_core_n, scan_mode, dbg_trig             South  M5    3     8.3 to 10.6
scan_en                                     South  M5    1     77.5
scan_in, scan_out                           South  M5    32    211.0 to 214.4
=========================================== ====== ===== ===== ==================

The east pins end below the eFuse keep-out and the north pins west of it. The clk_core tree
root, the clk_ctl divider and the clock multiplexers of clk_core and clk_ctl stand inside
the north edge beside the three clock pins. scan_clk enters there, apart from the other
scan ports, because its path to the clk_core multiplexer must be short (Block
Specification, section 7.3). The top level must bring scan_clk from its test controller to
the north edge within the shift budgets of section 7.

3.2 Supply pins
---------------

VDD and VSS are pins on M9 only, as vertical straps 1.6 um wide from y = 2.151 um to
213.039 um, listed in the following table. Pitch and offset follow the block's power grid
(Block Specification, section 7.4).

===== ====== ======================== ====================
Net   Straps x of the west edge (um)   Pitch (um)
===== ====== ======================== ====================
VDD   9      20.26 to 193.06          21.6
VSS   10     9.46 to 203.86           21.6
===== ====== ======================== ====================

Below them, a horizontal M8 mesh of 1.6 um straps at 21.6 um pitch joins M9 through V8
arrays and reaches the M7, M6 and M5 straps and the M1 and M2 rails. The top level feeds
the block on its M9 straps only. Its own M9 supply straps over the block must lie on the
block's straps, at the same x and the same net, and it may add bumps or supply vias
anywhere on them. The top may not route on M8 over the block.

3.3 Obstructions
----------------

The abstract obstructs M1 to M7 over the whole die, and M8 over the whole die for the
block's mesh. M9 carries no obstruction, so the top can lay its straps on the supply pins.
On M1 to M7 the die is written as three rectangles, of which one is exactly the eFuse
keep-out.

3.4 Port loads and drives
-------------------------

Every data port has a buffer of its own within 7.1 um of its pin in run 029 (Block
Specification, section 9), so an input presents one buffer input and a short net, and an
output is driven by one buffer. The pin capacitance of each input and the largest load that
each output allows in the typical functional view are listed in the following table, with
the cell at the pin, as ``make port-table`` writes them from the set of the 1.25 GHz grade.
The views of the 1.0625 GHz grade give the same figures. The clock ports are driven by the
clock trees and have no port buffer. The slow view gives rst_core_n a capacitance 4% lower
and the fast view 7% higher (0.94, 0.98 and 1.04 fF at SS, TT and FF).

.. Generated by scripts/port_table.py from the views and netlist of run 029.

============== ====== ===== ============= ============= ===============
Port           Dir.   Count Pin cap. (fF) Max load (fF) Cell at the pin
============== ====== ===== ============= ============= ===============
clk_cfg        input  1     0.84          n/a           clock tree
clk_core       input  1     0.92          n/a           clock tree
clk_ctl_out    output 1     n/a           n/a           clock tree
clk_noc        input  1     0.79          n/a           clock tree
csr_araddr     input  12    0.70 to 0.81  n/a           BUFx2
csr_arready    output 1     n/a           92.2          BUFx2
csr_arvalid    input  1     0.77          n/a           BUFx2
csr_awaddr     input  12    0.75 to 0.90  n/a           BUFx2
csr_awready    output 1     n/a           92.2          BUFx2
csr_awvalid    input  1     0.86          n/a           BUFx2
csr_bready     input  1     0.83          n/a           BUFx2
csr_bresp      output 2     n/a           92.2 to 184.3 BUFx2, BUFx4
csr_bvalid     output 1     n/a           92.2          BUFx2
csr_irq        output 1     n/a           92.2          BUFx2
csr_rdata      output 32    n/a           92.2          BUFx2
csr_rready     input  1     0.83          n/a           BUFx2
csr_rresp      output 2     n/a           92.2 to 184.3 BUFx2, BUFx4
csr_rvalid     output 1     n/a           92.2          BUFx2
csr_wdata      input  32    0.73 to 0.92  n/a           BUFx2
csr_wready     output 1     n/a           92.2          BUFx2
csr_wstrb      input  4     0.73 to 0.87  n/a           BUFx2
csr_wvalid     input  1     0.84          n/a           BUFx2
dbg_trig       input  1     0.74          n/a           BUFx2
frm_cmd_frame  output 16    n/a           92.2          BUFx2
frm_cmd_ready  input  1     0.80          n/a           BUFx3
frm_cmd_valid  output 1     n/a           92.2          BUFx2
frm_cmd_write  output 1     n/a           92.2          BUFx2
frm_rd_data    input  128   0.69 to 0.79  n/a           BUFx2
frm_rd_ready   output 1     n/a           92.2          BUFx2
frm_rd_valid   input  1     0.69          n/a           BUFx2
frm_wr_data    output 128   n/a           92.2          BUFx2
frm_wr_discard output 1     n/a           92.2          BUFx2
frm_wr_last    output 1     n/a           92.2          BUFx2
frm_wr_ready   input  1     1.36          n/a           BUFx6f
frm_wr_valid   output 1     n/a           92.2          BUFx2
frm_wrsp_ready output 1     n/a           92.2          BUFx2
frm_wrsp_valid input  1     0.70          n/a           BUFx2
frz_ack        input  64    0.71 to 1.53  n/a           BUFx2
frz_clk_en     output 64    n/a           92.2          BUFx2
noc_araddr     output 40    n/a           92.2 to 184.3 BUFx2, BUFx4
noc_arlen      output 8     n/a           92.2 to 184.3 BUFx2, BUFx4
noc_arready    input  1     0.73          n/a           BUFx2
noc_arvalid    output 1     n/a           92.2          BUFx2
noc_awaddr     output 40    n/a           92.2 to 184.3 BUFx2, BUFx4
noc_awlen      output 8     n/a           92.2 to 184.3 BUFx2, BUFx4
noc_awready    input  1     0.75          n/a           BUFx2
noc_awvalid    output 1     n/a           92.2          BUFx2
noc_bready     output 1     n/a           92.2          BUFx2
noc_bresp      input  2     0.77 to 0.81  n/a           BUFx2
noc_bvalid     input  1     0.79          n/a           BUFx2
noc_rdata      input  128   0.72 to 1.02  n/a           BUFx2
noc_rready     output 1     n/a           92.2          BUFx2
noc_rresp      input  2     0.71 to 0.93  n/a           BUFx2
noc_rvalid     input  1     0.86          n/a           BUFx2
noc_wdata      output 128   n/a           92.2          BUFx2
noc_wlast      output 1     n/a           92.2          BUFx2
noc_wready     input  1     0.75          n/a           BUFx2
noc_wstrb      output 16    n/a           92.2          BUFx2
noc_wvalid     output 1     n/a           92.2          BUFx2
rst_cfg_n      input  1     0.69          n/a           BUFx2
rst_core_n     input  1     0.98          n/a           BUFx3
rst_ctl_n      input  1     0.81          n/a           BUFx2
rst_noc_n      input  1     1.21          n/a           BUFx4f
scan_clk       input  1     12.47         n/a           clock tree
scan_en        input  1     0.73          n/a           BUFx4
scan_in        input  16    0.80 to 1.30  n/a           BUFx4
scan_mode      input  1     0.94          n/a           BUFx4
scan_out       output 16    n/a           184.3         BUFx4
============== ====== ===== ============= ============= ===============

4. eFuse keep-out
=================

The eFuse keep-out is a 30 x 30 um square at the north-east corner of the die, from
(185.19, 185.19) to (215.19, 215.19) um. It holds no cell of the block and no block wire or
via below M8. The block's M8 and M9 supply straps cross it. The top level must keep its own
cells out of it and route nothing there below M8.

5. Clocks
=========

5.1 Sources and periods
-----------------------

The clocks are listed in the following table, with the period of each grade. Only
clk_core and the clocks divided from it differ between the grades.

============ ========================================= ========== ========== ==============
Clock        Source                                    1.25 GHz   1.0625 GHz Mode
                                                       (ns)       (ns)
============ ========================================= ========== ========== ==============
clk_core     Port, north edge                          0.8        0.941176   Functional
clk_ctl      clk_core divided by two inside the block  1.6        1.882353   Functional
clk_ctl_out  clk_ctl forwarded to its output port      1.6        1.882353   Functional
clk_cfg      Port, west edge, asynchronous             1.25       1.25       Functional
clk_noc      Port, east edge, asynchronous             1.0        1.0        Functional
scan_clk     Port, north edge                          10.0       10.0       Shift
============ ========================================= ========== ========== ==============

The setup uncertainty of each clock is 3% of its period: 24 ps on clk_core and 48 ps on
clk_ctl in the 1.25 GHz grade, 28.24 and 56.48 ps in the 1.0625 GHz grade. Hold
uncertainty is 8 ps on every clock in both.

5.2 Insertion delay and skew
----------------------------

For balancing at the top level, the insertion delay from each clock port to the block's
registers is given in the following table, as late arrivals with derates from the clock
report of run 029 (``make clock-report`` on the layout, with the sign-off extraction of
each corner). Both grades share the clock trees and these figures. clk_ctl counts from the
clk_core port through the divider. The scan_clk row is that of shift mode, in which
scan_clk reaches every register through the four tree multiplexers and is judged as one
domain over all 16,940 sinks, with each tree's share listed only as information.

============ ======== ======== ======== ======== ======== ======== ======== ======== ========
Clock        SS mean  SS max   SS skew  TT mean  TT max   TT skew  FF mean  FF max   FF skew
============ ======== ======== ======== ======== ======== ======== ======== ======== ========
clk_core     251.6    296.6    61.5     193.7    234.6    53.7     163.2    202.5    51.3
clk_ctl      271.1    273.7    4.6      203.7    205.6    4.4      167.4    170.1    5.7
clk_cfg      156.5    162.7    10.5     118.8    125.2    11.7     99.1     105.5    12.9
clk_noc      167.1    172.6    11.3     125.9    131.9    10.8     104.2    110.7    10.9
scan_clk     286.2    335.3    66.6     219.4    268.9    64.6     183.9    232.9    62.5
============ ======== ======== ======== ======== ======== ======== ======== ======== ========

Every row lies within the skew and insertion limits of the Block Specification, section
8.4, and the clock report passed in both modes at every corner in run 029. The clk_core
tree sets the latest scan_clk arrival at every corner.

The arrival of the rising edge of clk_ctl_out at its own output port, early and late, is
given in the following table in ps, from the read-back of run 029 with the sign-off
extraction. The rising edge arrives at the same time in both grades, and the functional
views carry the same arrivals in their clk_ctl_out arc, within 1.0 ps.

=========== ========== ========== ==========
Arrival     SS         TT         FF
=========== ========== ========== ==========
Early       373.3      271.5      212.7
Late        428.1      310.0      241.6
=========== ========== ========== ==========

6. Resets
=========

Each domain has its own active-low reset port, which may be asserted asynchronously and
is released through a two-stage synchronizer on its own clock, as listed in the following
table. Each reset must be held low for at least two cycles of the slowest clock of the
block, 3.2 ns of clk_ctl in functional operation in the 1.25 GHz grade (3.8 ns in the
1.0625 GHz grade). Its effect reaches the ports of its domain within four edges of its
clock after assertion and ends two edges after release.

============ =========== ============================================================
Reset        Clock       Reset with it at the top level
============ =========== ============================================================
rst_core_n   clk_core    No partner. clk_ctl_out stops low while it is asserted
rst_ctl_n    clk_ctl     The outside AXI4-Lite master
rst_cfg_n    clk_cfg     The configuration hub
rst_noc_n    clk_noc     The NoC access unit
============ =========== ============================================================

clk_core must run while rst_core_n is released, because clk_ctl_out starts again only on
clk_core edges after that release (Interface and Register Description, section 3.1). The
AXI4-Lite slave takes a request exactly on a clk_ctl_out edge at which the master sees its
ready high, so the master may hold a request across a core reset at any instant and gets
one response to it. The effect of each
reset alone is given in the Interface and Register Description, sections 3.2 and 3.3. In
shift mode each synchronized reset follows its port, and the reset synchronizers are the
only registers outside the scan chains.

7. Port budgets
===============

The top level must meet the external delays listed in the following table, with each
port driven by BUFx4_ASAP7_75t_R. Delays count from the mean clock arrival at the port
registers (section 2.3), and the AXI4-Lite delays from clk_ctl_out at its pin.

=================== =========== ============ ============ ============ ============ =========
Interface           Clock       In max (ps)  In min (ps)  Out max (ps) Out min (ps) Load (fF)
=================== =========== ============ ============ ============ ============ =========
Frame port          clk_cfg     625          20           560          0            3
AXI4 master         clk_noc     550          0            550          0            8
AXI4-Lite           clk_ctl_out 750          0            750          0            4
Freeze enables      clk_core                              470          0            10
Debug trigger       clk_core    470          0
=================== =========== ============ ============ ============ ============ =========

The budgets are the same in ps in both grades. frz_ack and the four resets are asynchronous
and bounded inside the block, with clock latency ignored, as listed in the following table.
The path from rst_ctl_n to the AXI4-Lite outputs takes one clk_ctl period, which includes
the 750 ps output budget (Block Specification, section 12.1). No path runs from rst_core_n
to the AXI4-Lite outputs.

=================================================== ============ ============
Paths                                               1.25 GHz     1.0625 GHz
=================================================== ============ ============
rst_ctl_n to the AXI4-Lite readies and valids       1,600 ps     1,882.353 ps
Every other path from frz_ack and the resets        800 ps       941.176 ps
=================================================== ============ ============

In the 1.25 GHz grade the tightest output path of the sign-off at SS is the path to
frz_clk_en[16], at +84.8 ps (run 029). In the 1.0625 GHz grade it is the path to
noc_wdata[93], at +162.4 ps (run 029). In shift mode every timed port has 4000 ps each
way, 40% of the scan_clk period, and a load of 4 fF except the AXI4 and freeze ports.

8. Scan
=======

The block has 16 scan chains, from scan_in[i] to scan_out[i], shifted on scan_clk with
scan_mode and scan_en at 1. Each chain is ordered by clock domain, and a lockup latch on the
launching clock stands at each change of domain. Within each run between lockup latches the
registers are ordered by clock leaf (Block Specification, section 9). The chains are listed
in the following table, from the scan shift check of ``make signoff`` in run 029, which
traced every chain and shifted a pattern through each in simulation.

============= ========== ============= ==============================================
Chains        Length     Lockup latch  Output
============= ========== ============= ==============================================
0, 2          1057       none          Inverted
1             1057       1             Inverted
3 to 6, 9 to  1056       none          The value shifted in
13, 15
7, 8, 14      1056       1 each        The value shifted in
============= ========== ============= ==============================================

The four lockup latches are DLLx1 and DLLx2 cells named scan_lockup_0 to scan_lockup_3.
The shift budgets are those of section 7 for the shift mode, with 300 ps of setup and 8 ps
of hold uncertainty on scan_clk, at a 10 ns period.

9. Static IR drop
=================

The sign-off IR check of each grade feeds each rail from the whole length of its M9 straps
at 0.70 V. The worst drops inside the block that it found in run 029 are listed in the
following table, with what is left to the top level of each rail.

===== ================ ================= ================ =================
Rail  Drop, 1.25 GHz   Left for top,     Drop, 1.0625 GHz Left for top,
                       1.25 GHz                           1.0625 GHz
===== ================ ================= ================ =================
VDD   13.5 mV (1.93%)  7.5 mV (1.07%)    11.6 mV (1.65%)  9.4 mV (1.35%)
VSS   12.8 mV (1.83%)  8.2 mV (1.17%)    11.0 mV (1.56%)  10.0 mV (1.44%)
===== ================ ================= ================ =================

In both grades the worst point of both rails is the clock leaf buffer
clkbuf_leaf_16__018235_ at (72.5, 121.8) um on VDD and (72.5, 121.5) um on VSS.

The limit is 3% of the supply on each rail, 21.0 mV, for the block and the top together.
The drops add, so the top level may lose no more than the column "Left for top" between its
supply and the block's M9 straps, and a top that takes either grade keeps to the 1.25 GHz
figures. The block's figures rest on a total power of 34.94 mW in the 1.25 GHz grade and
30.99 mW in the 1.0625 GHz grade, and on an SRAM power estimate of 1.41 and 1.2 mW in
every macro. The power grid is that of release 2.0.

10. Restore check
=================

A restore first checks the table and masks against RESTORE_BITS (Interface and Register
Description, section 5.3), and freezes the fabric only when the check passes. The check
takes 24 clk_core cycles for each table entry. A full table of 256 entries takes 6,158
cycles (4.9 us at 800 ps, 5.8 us at 941.176 ps) from the CTRL write response to the fall of
the freeze enables, in the bench of both sign-off runs of run 029, within the bound that
section 5.3 gives for a passing or a failing check. A restore that fails the check ends
with STATUS.CODE 5 or 8, no region frozen, no image beat read and no frame read or
written. The fabric therefore keeps its state, and software can correct the table, masks
or length and start the restore again. A top that times a restore must allow for the check
ahead of the first AXI4 read.

11. Typical-only SRAM views
===========================

Both SRAM macros have a typical-only timing view, which serves at every corner with a 10%
derate on the macro's delays. Every timing figure of a path through an SRAM is therefore an
estimate, and so is the block's power and IR drop. No port path passes through an SRAM,
because every SRAM input and output is registered inside the block, so the port arcs of the
timing views do not rest on these views.

12. Limits and open items
=========================

The following limits and open items apply to the hand-off of both grades.

- The arcs of the views from rst_ctl_n to the AXI4-Lite readies and valids run through
  the reset synchronizer's scan multiplexer, which scan_mode = 0 makes false: 378.7 ps at
  SS to csr_bvalid, where the fall through the synchronizer's asynchronous clear takes
  667.8 ps to csr_rvalid (``make ready-window``, run 029), within the bound of section 7.
  The master is reset with rst_ctl_n, so the top times nothing across these arcs.
- The views keep three constraints for the top level that a timing view cannot carry: the
  clk_ctl_out clock definition, the AXI4-Lite multicycles and the clk_ctl setup
  uncertainty (section 2.5). The AXI4-Lite arcs read pessimistic by the block's clock
  reconvergence credit. The views leave out exceptions with ``-through`` or ``-to``, and
  the port bounds of section 2.5.
- The clock tree path arcs of the views (the insertion delay of each clock port) carry no
  derate, unlike every delay, setup and hold arc.
- Only one input and one output of each interface, one combinational path of each mode and
  the clk_ctl_out arrivals are compared with flat timing. The standalone constraints are
  compared at every port path endpoint.
- The hold reports are those of the sign-off run, read back against its worst hold slack of
  each mode and corner only.
- The sign-off rule deck ran on 97 of the die's 484 windows in each draw, as the sign-off
  command samples them, and the rest rests on the router's own check. ASAP7 has no LVS
  deck, so LVS traced metal to cell pins only.
- The power and the top's IR budget rest on the workload's SRAM access share, which another
  workload changes. The sign-off runs use the bench's own seed.
