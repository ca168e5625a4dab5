==============================
Ocelot-SRE Block Specification
==============================

1. Design
=========

Ocelot-SRE is the user-state snapshot and restore engine of one FPGA fabric die. It is one
flat ASAP7 block, ``ocelot_sre``, with eleven SRAM macros and 64,847 placed standard cells
(taps included, filler excluded), clocked at 1.0625 GHz in its core. A snapshot freezes the 64 clock regions of the
fabric on one core cycle, reads every frame that the frame-order table lists, corrects each
128-bit beat with its SEC-DED code, keeps the data bits that the user-state mask selects,
packs them densely and writes the packed image to DDR. A restore reads the image back and
writes the selected bits into the current frames without disturbing any other bit.

What is seen at the ports and in the registers is defined in the Ocelot-SRE Interface and
Register Description. This document gives the internal organization, the clocking, the
memories, the floorplan and the budgets from which the implementation is built.

2. Units
========

The block is divided into the units listed in the following table, with the plan's
estimate and the cells measured on the closing layout (run 012). Synthesis flattens the
design and names about a third of its cells by unit, so the others are counted with the
unit that their fan-out reaches, or else their fan-in.

===================== ========= ============================================================ ========== =========== ========
Unit                  Domain    Function                                                     Estimate   Synthesized Placed
===================== ========= ============================================================ ========== =========== ========
sre_frame_datapath    core      SEC-DED check and correct, mask, prefix popcount, compress   18,000     23,921      23,629
                                and pack, unpack and expand, merge, SEC-DED encode
sre_staging_banks     core      Two ping-pong banks of four SRAMs, registered write fan-out, 3,500      5,634       5,345
                                registered read tree, 8-beat return queue
sre_mask_cache        core      Two SRAMs, 16 mask classes of 24 beats                       600        650         643
sre_frame_sequencer   core      Job control, frame-order table walk, frame commands          1,200      2,055       2,002
sre_cut_sequencer     core      64 freeze enables, acknowledge synchronizers, trigger        1,500      1,769       1,763
                                fan-out, release order
sre_frame_port        cfg, core Frame command, read, write and response channels and their   5,500      4,749       5,128
                                crossing FIFOs
sre_noc_master        noc, core AXI4 master and its crossing FIFOs                           6,500      6,447       6,556
sre_control_regs      ctl       AXI4-Lite slave and register bank                            3,000      1,105       1,141
sre_clock_reset       all       Divider, scan clock multiplexers, reset synchronizers        100        46          59
Top level             all       Port ties and glue                                           none       42          128
Total of the units                                                                           40,000     46,418      46,394
===================== ========= ============================================================ ========== =========== ========

The layout adds the cells listed in the following table (run 012).

================================= ========
Cells added by the layout         Count
================================= ========
Hold buffers and delay cells      6,429
Setup and design repair buffers   1,735
Clock trees                       946
scan_en tree                      765
Port and scan port buffers        296
Lockup latches and tie cells      30
Taps and end caps                 8,252
Total placed, filler excluded     64,847
================================= ========

The ECO of release 1.1 adds three scan input buffers to this layout (section 9), so the
released block has 64,850 placed cells.

The plan estimated about 40,000 synthesized and 50,000 placed cells, and the block has
46,418 and 64,847. Synthesis maps every register to a flip-flop with only a QN output,
whose scan twin has only QN too, so 10,420 of the synthesized cells are single inverters,
most of which restore Q. The datapath's
popcount, compress and expand networks came to 30% over their estimate, and the staging
banks' registered fan-out and read tree to 60%. Taps at the kit's spacing (8,252) and the
hold cells (6,429) make up most of the rest. The sign-off size check counts 46,346 cells,
buffers and ties aside, against its bar of 75,000.

Kit cells and macros appear only inside the wrappers sre_sram_256x128, sre_sram_256x32,
sre_clock_gate, sre_clock_mux, sre_clock_buffer, sre_sync_cell and sre_reset_sync. The
crossing FIFO is sre_async_fifo.

2.1 Snapshot pipeline
---------------------

The snapshot path in the core domain has the following register stages.

1. Read of the frame read FIFO, and the mask cache read request for the beat.
2. Syndrome computation while the mask beat arrives from the mask cache.
3. Correction, double-error flag and masking of the 120 data bits.
4. Local prefix counts over sixteen 8-bit groups, and the group totals.
5. Group offsets, formed as carry-save sums.
6. The 7-bit prefix count of every bit.
7. First half of the compress network.
8. Second half of the compress network.
9. Funnel shift into a 255-bit accumulator, and emission of every full 128-bit beat.
10. Write into the staging bank.

The prefix popcount follows the composition of counters and an adder tree in On-Chip
Reconfigurable Hardware Accelerators for Popcount Computations (Section 4 and Figure 4).
Small counters give the count of each 8-bit group, and an adder tree of full-adder
compressors forms the offsets of the groups. The LUT counters of that design are replaced
by full adders. The 16-operand offset sum is split over stages 5 and 6, because in one stage
it needs about 750 ps against a budget of about 690 ps (section 8.1).

At the end of the table walk the accumulator is padded with zeros to a whole beat, the
part-filled staging bank is handed to the drain, and the image length in bits is reported.

2.2 Restore pipeline
--------------------

The restore path reads packed beats from the staging return queue into a 256-bit stream
buffer. The current frame beat passes through the same check and correct stages as in a
snapshot, and its mask beat through the same prefix count. The unpacker takes as many bits
from the stream buffer as the mask beat selects and expands them to their mask positions
through the inverse of the compress network, controlled by the same prefix counts. The
merge forms ``(current AND NOT mask) OR (expanded AND mask)``, which is the set mask
``expanded AND mask`` and the reset mask ``NOT expanded AND mask`` applied together. The
SEC-DED encoder then computes fresh check bits, and the beat enters the outbound FIFO.
Snapshot and restore never run at once, so one prefix popcount and its control serve both.

A frame in which any beat read back has a double error is not committed. Its last beat
carries the discard flag, and the restore stops with that frame's address. Correcting the
beat and encoding it again would turn an uncorrectable error into a valid codeword that the
fabric could no longer detect.

A restore stalls stages 1 to 8 and the merge register together, from one register decided a
cycle ahead, when the stream buffer runs short, when the write buffer fills, or, within a
frame, when a beat waits on the write side and the read FIFO shows no beat for the next
cycle. The last cause keeps gaps out of the stages while a frame is open, because a hub
may take a frame's write command only after its last read beat (Interface and Register
Description, section 4.1). The block then holds the whole frame before any write beat of
it leaves, as listed in the following table for CROSSING_FIFO_DEPTH D.

=============================== ============
Place                           Beats
=============================== ============
Frame port input skid queue     2
Read FIFO                       D
Stages 1 to 8, merge register   9
Write buffer                    2
Write FIFO                      D
Total                           13 + 2D
=============================== ============

Gaps can enter the stages only while nothing waits on the write side, and each later beat
pushes one out, so at most one gap is left when the write side fills. The block therefore
holds at least 12 + 2D beats, 24 at D = 6, and a hub that takes the write command only
after the frame's read still gets all 24 read beats. A hub that returns read
beats only as write beats arrive still receives every write beat, since the stages move on
without a beat whenever the write side is empty, at a lower rate. The read FIFO reports a
second entry behind its head from its Gray pointers, so a beat alone in it waits one cycle
before it is popped, which the rate of section 8.5 absorbs.

2.3 Staging banks and the NoC path
----------------------------------

Each staging bank holds 1024 beats in four SRAMs, beat i in SRAM i[9:8] at row i[7:0]. One
bank is written while the other is read. In a snapshot the datapath writes and the drain
reads. In a restore the AXI4 read data is written and the unpacker reads. A bank is handed
to the reader when it is full, or at the end of the image with any number of beats.

A staging read takes five to six core cycles: address register, SRAM, pair multiplexer,
bank multiplexer and bank select. Reads are therefore issued ahead against the free entries
of an 8-beat return queue, from which both the drain and the unpacker read. Neither the
SRAM latency nor the depth of the crossing FIFOs sets the rate.

The AXI4 master writes INCR bursts of 16 beats, with a final burst of 1 to 16 beats, and
keeps at most eight bursts outstanding in each direction (section 8.5). The write beats of a
burst may leave from the cycle in which its address is offered, because the NoC may wait
for WVALID before it raises AWREADY. The owed beats of a burst are counted from that offer,
so a flush completes every burst whose address is on offer with zero beats, while the
address stays on offer until it is taken.

2.4 Job control
---------------

The frame sequencer holds the job state. It executes the commands of the register bank,
walks the frame-order table, issues one read command per frame (and in a restore one write
command after it), and sends each frame's class and address to the datapath. A block RAM
frame waits until its region counts as frozen under the ordered acknowledge rule. A restore
read of a frame whose write is still outstanding waits for that write's response. At the
end of every job the sequencer waits until both ports owe nothing, posts the status, and
then starts the ordered release.

The cut sequencer drives the freeze enables. The debug trigger passes through the input
register, one decision register, eight replicated fan-out registers and the 64 output
registers, so all 64 enables fall three core cycles after the trigger is first sampled.
Pipelining cannot shorten this path below the fan-out, and the replicated registers keep
each register's load to eight enables along the south edge.

2.5 Restore check
-----------------

Release 1.2 checks a restore before it freezes anything (section 5.3 of the interface
description). The check is a job state of its own in the frame sequencer, entered from a
CTRL restore start in place of the freeze, and the mask cache gains a count read for it. No
other unit changes, and the datapath, the staging banks and both ports are idle throughout.

The check reads u_table through the sequencer's table address register and entry register,
one entry at a time, exactly as the walk fetches them. The entry is taken into the frame,
run, class and wrap registers of the walk, so an entry out of range ends the job from the
wrap flag, one cycle after the take, with ERR_FRAME loaded from the frame register as in the
walk. For an entry in range the sequencer issues 24 count reads, one a cycle, at
{class, beat}, and takes the next entry with the last of them, so the reads of a whole table
follow each other without a gap. The reads pass through the mask cache's write-or-read
multiplexer into its input registers (ce_q and addr_q), so the SRAM pins are still driven
only from those registers. The mask cache counts the set bits of each returned beat in two
stages, eight groups of 15 bits and then their sum, and returns the 7-bit count with a
valid flag five cycles after the read. The sequencer registers the count, adds the 24
counts of an entry into a 12-bit total, and multiplies the total by RUN + 1 in two parts
(RUN[2:0] + 1 and RUN[5:3]), which a 27-bit sum then adds. RUN is kept from the entry's last
read, since the next entry has replaced it in the frame registers by the time the total is
complete. The largest sum of 256 entries, 256 x 64 x 2,880 = 47,185,920, fits in
RESTORE_BITS, and the extra sum bit keeps a TABLE_LEN of up to 511 from wrapping. After the
last entry the sum is compared with the captured RESTORE_BITS, read from job_image_beats and
job_restore_bits[6:0], which hold it unchanged until freeze_req rounds the beat count up.
Only a pass raises freeze_req.

Each entry takes 24 cycles, and the first fetch, the read latency, the two multiply and sum
stages and the compare add 14 cycles, so a full table takes 6,158 core cycles, well within
the interface's bound of 32 x TABLE_LEN + 32 cycles.

The end of a restore needs no release when its check fails, because no enable fell. A flag
set by freeze_req or by a trigger event during the job, or a trigger event in the cycle
that posts the status, decides whether the end of the job raises release_req. A restore
start therefore lets a release in progress run on during the check.

Every stage of the check meets the core stage budget (section 8.1) with its inputs taken
from registers in the same unit: the 15-bit group counts and their sum in the mask cache,
and the multiply parts, the 27-bit three-input add and the compare in the sequencer. Only
the registered count crosses from the mask cache to the sequencer.

The new registers are listed in the following table. Every register is a scan flip-flop of
the core domain, clocked from a new leaf buffer of the clk_core tree beside it, and stitched
into a chain between two core-domain registers, or between lockup latches where a chain
has no two such registers next to each other. The count and multiply registers load every
cycle, and a valid flag marks their content. In release 1.2 the total, RUN and sum
registers held their value through an enable multiplexer, because a new gate would have
added its own insertion delay below a leaf of the tree that the ECO kept. Release 2.0
rebuilds the tree and gives each of the three groups a clock gate (section 11.2).

=============================== ================ ====== ================================
Register                        Unit             Bits   Load
=============================== ================ ====== ================================
Read flag and beat counter      Frame sequencer  6      Every cycle
Reads in flight                 Frame sequencer  3      Every cycle
Returned count and valid flag   Frame sequencer  8      Every cycle
Return counter                  Frame sequencer  5      Every cycle
Entry total and valid flag      Frame sequencer  13     Enable from the count valid flag
RUN of the entry                Frame sequencer  6      Enable from the last read
Multiply parts and valid flag   Frame sequencer  31     Every cycle
Sum, valid flag and compare     Frame sequencer  29     Enable from the parts' valid flag
Frozen-by-job flag              Frame sequencer  1      Every cycle
Count read flags                Mask cache       5      Every cycle
Group counts                    Mask cache       32     Every cycle
Beat count                      Mask cache       7      Every cycle
Total                                            146
=============================== ================ ====== ================================

The size of the change is planned in the following table, in synthesized cells. The
QN-only flip-flops need an inverter each, and a full adder maps to about three cells.

=============================================== ==========
Part                                            Cells
=============================================== ==========
146 registers and their inverters               300
Counts of 15 bits and their sum (about 110 FA)  330
Entry total and the two multiply parts          250
Sum adder and compare, 27 bits                  150
Check control and enable multiplexers           120
Changed cones of existing sequencer registers   150
Total                                           1,300
=============================================== ==========

The two units have about 2,700 synthesized cells. The ECO that adds the change to the
release 1.1 layout is described in section 9.

3. Clocks and modes
===================

3.1 Clocks
----------

The block has four functional clocks and one test clock, as listed in the following table.

============ ============================================= ============ ===========================================
Clock        Source                                        Period (ns)  Drives
============ ============================================= ============ ===========================================
clk_core     Port on the north edge                        0.941176     Sequencers, datapath, all SRAMs
clk_ctl      clk_core divided by two, on the block          1.882353     AXI4-Lite slave and register bank
clk_ctl_out  clk_ctl forwarded to its output port           1.882353     The outside AXI4-Lite master
clk_cfg      Port on the west edge, asynchronous            1.25         Frame port side of its FIFOs
clk_noc      Port on the east edge, asynchronous            1.0          AXI4 master side of its FIFOs
scan_clk     Port on the north edge, test controller        10.0         Every register in shift mode
============ ============================================= ============ ===========================================

The divider is one flip-flop on clk_core followed by an instantiated clock buffer, and the
generated clock clk_ctl is defined on the buffer's output. The divider stands beside the
clk_core port and is clocked from the root of the clk_core tree, ahead of balancing, so that
the clk_ctl insertion delay (root, divider, buffer, multiplexer and its own tree) stays
within 420 ps. clk_ctl and clk_core are synchronous, and paths between them are timed in
both directions without exceptions. The clk_core tree is therefore balanced to arrive within
about 30 ps of the clk_ctl registers.

The divider's reset is rst_core_n synchronized to clk_core in both directions and applied
as a synchronous reset. A divided clock with an asynchronous clear could end a high phase
after a few picoseconds, so that some clk_ctl registers see an edge and others do not. With
the synchronous reset every phase of clk_ctl lasts one full clk_core period, and the clock
stops low while the core is in reset.

3.2 Modes
---------

In the functional mode (``func``) the four functional clocks run, and scan_mode and
scan_en are 0. In the shift mode (``shift``) scan_mode and scan_en are 1, and scan_clk
replaces every functional clock through a clock multiplexer at the root of each tree, after
the divider for clk_ctl.

4. Resets
=========

Each domain has its own reset port, asserted asynchronously and released through a
two-stage reset synchronizer in its own domain. The synchronizer outputs are registered
again in each unit and used as synchronous resets, because the kit has no scan flip-flop
with an asynchronous reset. Only control state is reset. Data pipeline registers, FIFO
storage and SRAM data registers have no reset.

Every crossing FIFO is reset on both sides whenever either side's reset is asserted. The
two resets are combined ahead of a synchronizer in each domain, so each side releases
through its own synchronizer and a Gray pointer never moves on one side alone. A port side
keeps its counts of owed transfers through such a link reset, and only its own domain's
reset clears them, since that reset also resets the partner. The effect of each reset
alone, and the rules for owed transfers, are given in the Interface and Register
Description, sections 3.2 and 3.3.

In shift mode each synchronized reset follows its reset port, so that the tester controls
it. The reset synchronizers are the only registers outside the scan chains.

5. Memories
===========

Every memory is a kit SRAM behind a wrapper, as listed in the following table. Both macros
have a typical-only Liberty view, so every SRAM timing figure is an estimate and is timed
with a 10% derate.

=================== ================= ============= ==========================================
Instance            Macro             Size (um)     Use
=================== ================= ============= ==========================================
u_table             fakeram7_256x32   8.36 x 42.0   Frame-order table, 256 entries
u_mask0, u_mask1    fakeram_256x128   16.72 x 84.0  Mask cache, classes 0 to 7 and 8 to 15
u_stage_a0 to a3    fakeram_256x128   16.72 x 84.0  Staging bank A, 1024 beats
u_stage_b0 to b3    fakeram_256x128   16.72 x 84.0  Staging bank B, 1024 beats
=================== ================= ============= ==========================================

Mask beat b of class c is stored at word {c[2:0], b[4:0]} of u_mask0 (c < 8) or u_mask1
(c >= 8), with bits 127:120 written as zero. Words with b of 24 to 31 are unused. The mask
cache returns a beat three core cycles after the request: input register, SRAM and output
register.

Every SRAM input comes straight from a register and every SRAM output is registered before
any logic. These registers stand in the pin channel of their macro.

6. Clock-domain crossings
=========================

The crossings between clk_core and the two asynchronous port clocks use sre_async_fifo, as
listed in the following table. clk_ctl crosses to clk_core without synchronizers, because
the two are synchronous.

=================== ============ ============================ ====================
FIFO                Direction    Width                        Depth
=================== ============ ============================ ====================
Frame command       core to cfg  17 (write, frame)            4
Frame read data     cfg to core  128                          CROSSING_FIFO_DEPTH
Frame write data    core to cfg  130 (data, last, discard)    CROSSING_FIFO_DEPTH
Frame response      cfg to core  1 entry per response         4
AXI4 write address  core to noc  address and length           4
AXI4 write data     core to noc  129 (data, last)             CROSSING_FIFO_DEPTH
AXI4 response       noc to core  2 (response)                 4
AXI4 read address   core to noc  address and length           4
AXI4 read data      noc to core  130 (data, response)         CROSSING_FIFO_DEPTH
=================== ============ ============================ ====================

CROSSING_FIFO_DEPTH is 6. Any even value from 6 to 10 is legal, and the depth was chosen
at trial synthesis to come nearest the planned 50,000 placed instances: depth 8 gave
47,324 synthesized cells and 59,620 placed instances, depth 6 gave 45,571 and 57,476. The
depth changes only how long a NoC stall is absorbed, not the sustained rate. At depth 6 the
NoC path unit run sustains 0.77 beats per ns for writes and 0.78 for reads at a 145 ns
latency, against the 0.75 needed. Each pointer counts
modulo twice the depth in a symmetric Gray sequence, which takes the middle 2D codes of the
reflected Gray code of the next power of two. The plain reflected code changes several bits
at its wrap for depths 6 and 10, and a reader could then capture a pointer that was never
written. Each pointer crosses through a two-stage synchronizer, and each FIFO entry is
clocked through its own clock gate.

The 64 acknowledges and the port status levels (quiet) cross through two-stage
synchronizers.

7. Floorplan
============

7.1 Outline
-----------

Utilization is defined as the standard-cell area (taps included, filler excluded) plus the
macro area, over the core area less the eFuse keep-out, measured after global placement
with scan flip-flops in. The macros take 14,396 um2 (ten of 1,404.5 um2 and one of
351.1 um2). With about 8,600 um2 of standard cells at 54%, the core needs
(14,396 + 8,600) / 0.54 + 900 = 43,485 um2, about 208.5 um on a side. The core starts at
208 x 208 um, with a 2 um margin to the die, and is derived again from the measured area at
trial placement and frozen at RTL freeze.

7.2 Regions
-----------

Data flows from west to east, and the macros follow it, as listed in the following table.
Every fakeram has its pins on one vertical edge, so the macros stand in facing pairs, one
mirrored (MY), with a 12 um pin channel between them. The channel holds the pair's
registered write fan-out and first read-multiplexer stage.

=========================================== ==========================================================
Region                                      Place
=========================================== ==========================================================
Frame port logic and cfg side of its FIFOs  Strip along the west edge, about 22 um wide
Mask cache pair                             North-west, beside the datapath
Frame datapath                              West-centre, between the west strip and the staging banks
Staging bank A, two facing pairs            North row, east of centre, clear of the keep-out
Staging bank B, two facing pairs            South row, under bank A, with an 8 um band between rows
NoC master and noc side of its FIFOs        Strip along the east edge, below the keep-out
Register bank, divider and clk_core root    North strip, west of the keep-out
Frame-order table and frame sequencer       West-centre beside the datapath, or in the west strip
Cut sequencer, trigger fan-out, ack sync    Strip along the south edge
eFuse keep-out                              30 x 30 um at the north-east corner of the die
=========================================== ==========================================================

The eFuse keep-out is a hard placement blockage and a routing blockage on M1 to M7. The
AXI4-Lite pins stand on the north edge west of it, and the AXI4 pins on the east edge below
it. The datapath region is the densest, at about 65% local density by the plan's estimate.
If placement shows congestion there, the table SRAM moves into the west strip or the outline
widens to an aspect ratio of 1.1.

7.3 Pins
--------

Each interface's pins stand on the edge of its partner, as listed in the following table.

======================================================== =====================================
Pins                                                     Edge
======================================================== =====================================
frm_*, clk_cfg, rst_cfg_n                                West
noc_*, clk_noc, rst_noc_n                                East, below the keep-out
csr_*, rst_ctl_n                                         North, west of the keep-out
clk_ctl_out, clk_core, scan_clk                          North, 94 to 114 um from the west corner
frz_clk_en, frz_ack, dbg_trig, rst_core_n                South
scan_mode, scan_en, scan_in, scan_out                    South
======================================================== =====================================

The three clock pins stand near the middle of the north edge in the order clk_ctl_out
(94 to 98 um), clk_core (102 to 106 um) and scan_clk (110 to 114 um), at least 4 um apart.
The clk_core tree root stands beside its port, and scan_clk must reach that root within
about 60 ps (section 8.4). The scan control and data pins stay on the south edge, so the
test controller must deliver scan_clk to the north edge with the skew that the shift
budgets allow.

7.4 Power grid
--------------

Signals route on M1 to M7, and M8 and M9 carry power. The grid has M1 and M2 followpin
rails, sparse M5, M6 and M7 straps, and an M8 and M9 mesh that carries the current, with
the supply pins on M9. The straps are given in the following table.

===== ========== ========== ============ ==========================================
Layer Width (um) Pitch (um) Direction    Connects to
===== ========== ========== ============ ==========================================
M5    0.120      10.8       vertical     M2 rails, M6
M6    0.288      10.8       horizontal   M7
M7    0.544      21.6       vertical     M8 (V6 cut pitch 0.078 um)
M8    1.600      21.6       horizontal   M9 (V8 cut pitch 0.114 um)
M9    1.600      21.6       vertical     supply pins
===== ========== ========== ============ ==========================================

M8 reaches M6 through the M7 straps, because a via stack from M5 to M8 leaves an M6 pad
wider across its direction than the rule deck allows. The M7 straps take about 7% of the
M7 signal tracks. The core grid stops at each SRAM's 2 um halo below M8, so a macro grid
over each SRAM has its own M5 straps at 2.16 um pitch on the macro's M4 supply stripes, and
M6 and M7 straps as in the core. No rail or strap below M8 crosses the keep-out.

7.5 Clock trees
---------------

Each functional clock has its own tree. Each SRAM clock comes from a clock gate of its own
(section 11.2). The gates are taken off the clk_core net before the tree is built, and each
is hung afterwards on the input net of the register leaf driver nearest its SRAM, in place
of a leaf buffer, with the gate cell whose arrival at the SRAM matches the leaf's registers
within 10 ps at the slow and the fast corner. The clk_core tree serves
about 10,000 registers and eleven macros from the north edge. The clk_cfg and clk_noc trees
serve their strips, and clk_ctl starts at the divider beside the clk_core root.

scan_clk is one domain in shift mode and reaches every register through the four tree
multiplexers. Its distribution is built from the tree roots, as listed in the following
table. The port drives the clk_core and clk_ctl multiplexers directly. Each farther branch
is a chain of INVx8_ASAP7_75t_SL inverter pairs about 45 um apart, which runs along the
north edge, turns south 38 um short of the east die edge to stay clear of the keep-out,
and ends at its multiplexer. Delay buffers (BUFx2_ASAP7_75t_SL) in front of the earlier
branches bring every tree's mean register arrival within 10 ps of the reference, the
latest branch without a delay buffer, which never gets one.

============= ================================= =========== ===================================
Multiplexer   Position                          Feed (um)   Balance
============= ================================= =========== ===================================
clk_core      North edge, beside its port       under 10    Direct from the port
clk_ctl       North edge, after the divider     under 10    Direct from the port
clk_cfg       West edge, beside clk_cfg         about 190   Six inverters
clk_noc       East edge, beside clk_noc         about 200   Six inverters
============= ================================= =========== ===================================

The delay buffers are placed on placement estimates after the tree and adjusted once more
on global routes, each mode measured alone. Lockup latches stay at every change of domain
in the scan chains.

8. Budgets and margins
======================

8.1 Core stage
--------------

The logic budget of one clk_core stage at the slow corner is derived in the following
table.

===================================================== ===========
Item                                                  ps
===================================================== ===========
Period                                                941.2
Setup uncertainty, 3% of the period                   -28.2
Scan flip-flop clock-to-output and setup              -130
Local skew between launch and capture                 -40
Remaining, before derate                              743
Logic budget after the 5% late derate                 about 690
===================================================== ===========

Before the clock tree is built, 30 ps of skew allowance are added to the setup uncertainty.
The trial placement at the slow corner must show a worst slack no worse than -47 ps, 5% of
the period.

8.2 SRAM stage
--------------

The fakeram clock-to-output is 218 ps, or 240 ps with the 10% derate, so a stage that
starts at an SRAM output has room for one multiplexer level and the route to a register in
the pin channel.

8.3 Ports
---------

The internal share of each port budget follows from the specification's external delays,
as listed in the following table. Delays count from the mean clock arrival at the port
registers.

=================== ========= ============== ============ ==============================
Interface           Clock     External (ps)  Period (ps)  Internal (ps)
=================== ========= ============== ============ ==============================
Frame port in       clk_cfg   625 (min 20)   1250         625 to the first register
Frame port out      clk_cfg   560            1250         690 from the last register
AXI4 in and out     clk_noc   550            1000         450
Freeze enables out  clk_core  470            941          471
Debug trigger in    clk_core  470            941          471
AXI4-Lite in, out   clk_ctl   750            1882         1132, against clk_ctl_out
=================== ========= ============== ============ ==============================

The frame port allows only 20 ps of hold, so its input registers stand at the west edge
with hold margin. Port loads are 3 fF at the abutting frame port, 8 fF across the NoC
channel, 10 fF on the freeze enables and 4 fF elsewhere, each driven by BUFx4_ASAP7_75t_R.
In shift mode every timed port is budgeted at 40% of the scan_clk period each way.

8.4 Clocks
----------

Skew is at most 80 ps within each domain, and insertion delay at most 350 ps, or 420 ps for
clk_ctl from the clk_core port through the divider. Hold buffers and delay cells stay under
10% of the standard-cell area.

Every hold repair, from the tree stage to the repair on routed parasitics, uses the kit's
HB delay cells beside buffers, and the other weak xp gates stay barred. At FF a HB1xp67
gives about 18 ps into 1.44 fF where a BUFx2 gives 14 ps, in 20% less area, so one delay
cell does the work of more than one buffer. The causes of hold cells are handled where they
arise: scan chains are reordered by clock leaf after the tree (section 9), and scan_clk is
balanced as one domain. The SRAM input buses keep their hold cells, because a clock lead at
the SRAMs spent more of the skew limit than the cells it saved (run 011).

In shift mode scan_clk is the clock of every register, so the same limits hold for it as
one domain: every scan_clk sink lies within 80 ps of every other and within 350 ps of the
port, at every corner. A lockup latch counts with its falling-edge arrival less half a
period. The divider is the source of clk_ctl and no sink. The sign-off command's clock
checks bound no insertion delay for scan_clk, so the project's clock report judges it.

The budget follows from the clk_core tree, which reaches its latest register about 290 ps
after its port at SS (run 008). A feed from the south edge crosses 212 um and added about
150 ps in run 008, so scan_clk enters beside the clk_core root. The clk_cfg and clk_noc
trees (190 and 170 ps at SS) then leave 110 to 130 ps for feeds of about 200 um, which a
chain of six SLVT inverters covers. The trees arrive within 10 ps of one another on
average, and each tree spreads by at most 45 ps, so the domain's skew stays under 80 ps.

8.5 Throughput
--------------

A full-mask restore needs 120 of every 128 image bits, so 22.5 image beats per 24-beat
frame. At one frame every 24 clk_cfg cycles (30 ns) that is 0.75 beats per ns at the AXI4
master. With n bursts of 16 beats in flight and a first-beat latency L, the AXI4 path
delivers 16n / (L + 16 ns) beats per ns. Eight bursts sustain 0.75 beats per ns up to
L = 154 ns. The crossing FIFOs, port registers and burst engine add about 9 ns to every
round trip, so the interface states a latency of up to 145 ns. Writes are bounded in the
same way by the write-response latency.

8.6 Area and power
------------------

The plan's structures give about 14,500 registers and 8,600 um2 of standard cells. SLVT
cells are at most 28% of all cells, with LVT and RVT used first. Static IR drop is at most
3% of the supply on each rail at the typical corner, with 1.2 mW in every SRAM macro.

9. Test
=======

Full scan uses 16 chains balanced to within one register. Each chain is ordered by domain,
and a lockup latch (DLLx1) on the launching clock stands at every change of domain. No
chain ends on a synchronizer's first stage. Scan flip-flops are swapped in after the
floorplan and stitched by location after global placement. After the clock tree, the
registers of each run between lockup latches are taken one clock leaf at a time, nearest
first, so that a hop rarely crosses from one leaf to another. The first and last register
of each run keep their places. Clock gates (ICGx1, with their
test enable on scan_en) sit on every FIFO entry, register bank and pipeline enable. The
scan ports are declared in the RTL, with the outputs driven low until stitching.

Every data port, scan ports, resets and the debug trigger included, has a buffer of its
own that stands within 10 um of its pin, so that a timing view of the block sees one buffer
input and a short net at each input and one buffer output at each output. The clock ports
(clk_core, clk_cfg, clk_noc, scan_clk and clk_ctl_out) are driven by the clock trees and
are the only exceptions. Ahead of the repair after global placement, the flow finds the
buffer of each port, inserts one where a port has none (scan_en, scan_mode and outputs tied
to a constant), makes a delay cell into a BUFx2, places each beside its pin and marks it do
not touch and firm, so that no later repair removes, resizes or moves it. A scan output
keeps the stitching's own buffer at the chain's last register and gains a port buffer. In
the layout of release 1.0 the repair after the clock tree had removed three scan input
buffers, which release 1.1 placed again by an ECO. The limit is checked for every data port
on the final layout. scan_mode and scan_en are constant under case analysis in both modes,
so timing repair takes their nets as untimed. The repair after the clock tree therefore
also repairs their nets for slew and load with the case analysis lifted.

Release 1.2 adds the restore check (section 2.5) by a functional ECO on the release 1.1
database, which keeps its floorplan, pins, clock trees and every start cell in place. The
changed RTL is synthesized with the released settings. Every register input, clock gate
input, macro input and output port of the new netlist is simulated on random words from
the register outputs, ports and macro outputs, with the cells' functions from Liberty, and
compared with the released synthesized netlist. Each sink that differs, or is new, gets
its whole cone from the new netlist as new cells, and the cells of the released layout
that then drive nothing are removed. Registers keep their names. The new registers become
scan flip-flops of the released kind (SDFHx1) on the nearest scan_en tree net. They are
grouped by place, up to eight in each 8 um square, and each group gets a leaf buffer of its
own, the same cell as the nearest leaf buffer of clk_core and driven from that buffer's
input net, so that the group arrives with that leaf and no start leaf takes more load. Each is stitched into
the chain, between two core-domain registers, that lengthens the chain least, with the
number of new registers per chain set so that all 16 chains stay within one register of
each other. A chain with no two neighbouring core-domain registers takes its share as one
run between two lockup latches. New cells are placed at the mean of the cells they connect
to and legalized with every start cell locked. Repair on placement estimates and on the
extracted routes sizes and buffers only new cells and the nets that the patch joined,
because every start cell and untouched net is marked do not touch, at the slow and the
fast corner in both modes. The touched nets are routed again incrementally, and fill
follows.

The size of the change is set from the patch list before the layout is changed: the new
and removed cells of the patch, up to four lockup latches, and a quarter of the new cells
again for leaf buffers, repair buffers and hold cells. The nets routed again are the nets
that the patch list adds or changes (every start net that gains or loses a pin, and the
nets of removed cells), one start net for each pin that the flow joins on a new register
(clock, scan enable and chain), two nets for each cell of the margin (its own and the net
that it splits or joins), and a tenth more for nets that the router moves. The sign-off configuration of release 1.2 holds
these as goals, and its frozen check keeps pins, pin order, outline, clock tree and
placement against the release 1.1 layout, with the new registers, their lockup latches and
leaf buffers, and the removed cells as the only exceptions. Logic is not kept, because new registers
and cones are what the change adds, and equivalence with the resynthesized netlist covers
it instead.

10. Hazards
===========

The hazards of the design, and how each is handled, are listed in the following table.

=== ============================================== ===================================================
No. Hazard                                         Handling
=== ============================================== ===================================================
1   SRAM clock pins arrive earlier than registers, Each SRAM clock gate stands in for a leaf buffer
    so the 128-bit buses at ten macros are         and matches its leaf within 10 ps at SS and FF,
    hold-critical at the fast corner               and every SRAM input and output is registered
2   The staging read multiplexer is                A registered tree of pair, bank and bank-select
    setup-critical at the slow corner              stages
3   The frame port allows 20 ps of hold            Input registers at the west edge with hold margin
4   Shift paths cross trees balanced for           scan_clk balanced as one domain over the four
    different functional clocks                    trees, lockup latches and shift-mode hold repair
5   One trigger fans out to 64 registered outputs  Input, decision, eight fan-out and 64 output
    within four core cycles                        registers: three cycles
6   A restore could read a frame while its write   The read waits for the write's response
    is in flight
7   A stale acknowledge from an earlier freeze     Ordered rule: low after the enable rose or
                                                   rst_core_n ended, then high with the enable low;
                                                   time-out on either phase
8   A double error in a restore would be           The frame is discarded at its last beat and the
    re-encoded as a valid word                     job stops
9   A job that ends early leaves owed transfers    The port side completes them before status or a
                                                   new job
10  The packed image rarely ends on a beat, bank   The tail is padded, drained and written with a
    or burst boundary                              short final burst
11  A hub may take a frame's write command only    Within a frame, with a beat on the write side,
    after the frame's last read beat               the stages advance only with a beat, so at least
                                                   12 + 2 x CROSSING_FIFO_DEPTH beats are held
12  The NoC may wait for WVALID before AWREADY     Write beats leave once their address is offered
13  rst_core_n falls at any instant against the   The AXI4-Lite readies and their captures change
    clk_ctl_out edge at which the AXI4-Lite        only on clk_ctl edges, and the core reset enters
    master and slave both sample a ready           the slave through one register
=== ============================================== ===================================================

11. Power and area recovery
===========================

Release 2.0 rebuilds the block from synthesis with the function of release 1.2 and the
same outline, pins, ports, clocks, modes and constraints, so that the chip takes it in
place of release 1.2. The rebuild recovers power and area that the release 1.2 layout
still carries. This section gives the measured breakdown of that layout, the measures
assessed and the planned figures of release 2.0.

11.1 Release 1.2 breakdown
--------------------------

The power of the release 1.2 layout on the workload at TT is listed by group in the
following table, from the sign-off power report of run 021. Leakage is counted inside the
other groups.

========================== ========== ==========
Group                      mW         Share
========================== ========== ==========
Macros                     46.08      76.6%
Sequential                 7.17       11.9%
Clock network              4.62       7.7%
Combinational              2.32       3.9%
Total                      60.19      100%
Leakage, of the above      1.48       2.5%
========================== ========== ==========

The macro power divides as in the following table. Each SRAM view charges 1.345 pJ on
each edge of its clock pin whatever ce_in is, and the specification adds 1.2 mW to every
instance. The eleven clock pins alone take 31.4 mW.

================================================== ==========
Part of the macro power                            mW
================================================== ==========
Clock pins, 2.69 pJ a cycle x 1.0625 GHz x 11      31.44
Specification's 1.2 mW per instance x 11           13.20
Leakage, 128.9 uW per instance x 11                1.42
Address, data and control pins                     0.02
Total                                              46.08
================================================== ==========

The workload run of the bench lasts 39,989 clk_core cycles. The cycles in which each SRAM
has ce_in set are listed in the following table, from a run of the release 1.2 RTL with a
counter on each macro model. Over the eleven macros 35,439 of 439,879 macro cycles are
accesses (8.1%). The bench draws its tables and regions at random, so another seed gives
somewhat other counts. Standard-cell leakage is only 0.06 mW at TT, because 1.42 mW of the
1.48 mW is macro leakage.

=============== ========== ========
SRAM            Accesses   Share
=============== ========== ========
u_mask0         12,193     30.5%
u_mask1         7,594      19.0%
u_stage_a0      2,560      6.4%
u_stage_a1      2,560      6.4%
u_stage_a2      2,560      6.4%
u_stage_a3      2,560      6.4%
u_stage_b0      1,760      4.4%
u_stage_b1      1,536      3.8%
u_stage_b2      1,536      3.8%
u_stage_b3      228        0.6%
u_table         352        0.9%
Total           35,439     8.1%
=============== ========== ========

The standard-cell area of the release 1.2 layout is listed by kind in the following table,
as scripts/cell_kinds.py counts it on the run 021 layout. Taps, end caps and filler are
left out, as in the sign-off figure of 9,980.9 um2. A Q-restoring inverter is an inverter
whose input is a flip-flop's QN output.

========================== ======== ========== ========
Kind                       Cells    um2        Share
========================== ======== ========== ========
Registers                  16,920   6,177.8    61.9%
Q-restoring inverters      8,104    371.1      3.7%
Clock gates                162      66.6       0.7%
Lockup latches             8        1.8        0.0%
Hold cells                 6,464    410.4      4.1%
Clock trees                940      162.1      1.6%
scan_en tree               765      78.1       0.8%
Port buffers               324      24.4       0.2%
Repair buffers             1,580    118.8      1.2%
Tie cells                  202      8.8        0.1%
Logic                      22,585   2,560.9    25.7%
Total                      58,054   9,980.9    100%
Taps and end caps          8,252    240.6
========================== ======== ========== ========

The hold cells are divided by cause in the following table (make hold-classes on the run
021 layout with the sign-off extraction). The slack is the worst hold slack at FF over both
modes of a path through any cell of the class.

================================ ======== ======== ============ ====================
Cause                            Cells    um2      FF slack     Cells at 30 ps or more
================================ ======== ======== ============ ====================
Register paths, gate enables     2,049    121.8    22.9 ps      1,692
SRAM input buses                 1,143    74.7     11.9 ps      916
Input ports                      867      61.1     19.6 ps      397
Scan hops                        854      50.3     12.3 ps      316
Output ports                     671      42.4     21.3 ps      604
Frame port inputs                413      29.8     22.4 ps      297
Between trees                    332      21.4     17.9 ps      243
Synchronizers                    135      8.8      26.0 ps      125
Total                            6,464    410.4
================================ ======== ======== ============ ====================

11.2 Measures
-------------

The measures assessed for release 2.0 are listed in the following table with their
expected effect on the release 1.2 figures. A negative figure is a saving.

=========================================== ========== ========== ========== ==========
Measure                                     Cells      um2        mW         Decision
=========================================== ========== ========== ========== ==========
Clock gate on each SRAM clock               0          +3         -29.0      Taken
Clock gates on the restore check registers  about -45  -4         -0.05      Taken
Own buffer at every data port               +300 to    +15 to +35 none       Taken
                                            +650
Surplus hold cells removed on global routes -600 to    -40 to     -0.05      Trial
                                            -1,500     -100
Register polarity that absorbs the inverter up to      up to      about      Rejected
                                            -8,104     -371       -0.3
Threshold and size recovery by slack        none       none       under 0.05 Rejected
Smaller clock and scan_en trees             none       none       none       Rejected
=========================================== ========== ========== ========== ==========

**SRAM clock gates.** Each SRAM wrapper holds a clock gate (ICGx1, test enable on scan_en)
whose enable is the SRAM's ce input, so the macro takes a clock edge only in the cycles
that access it, and shift mode clocks it as before. The function at the pins is unchanged,
since a macro does nothing on an edge without ce_in. Only the output differs: it now holds
the last read word, where the model gave an unknown value after an edge without ce_in, and
every reader takes rd_out only in the cycle after a read. Each access costs one rising
and one falling edge, 2.69 pJ, so at the workload's 8.1% of macro cycles the clock pins
take 2.53 mW in place of 31.44 mW, a saving of 28.9 mW. The gates add little switching of
their own, and the SRAM clock nets toggle 8.1% as often. Every ce comes straight from a
register (ce_q in the mask cache and in each staging pair, table_ce in the sequencer).

The gate takes the place of the leaf buffer that each SRAM had of its own (section 7.5). It
comes off the clk_core net before the tree is built and afterwards hangs on the input net of
the register leaf driver nearest its SRAM, halfway to the SRAM's clock pin, with the drive
whose arrival at the pin comes nearest to that of the leaf's registers at both the slow and
the fast corner, from every drive of the kit's gate (ICGx1 to ICGx8DC) in SLVT, LVT and
RVT. The leaf buffers of release 1.2 were BUFx12f and BUFx16f in SLVT (about 29 ps at SS),
which an ICGx5 in RVT (about 75 ps) cannot match, while an ICGx8DC in SLVT (about 31 ps) can.
The gate's delay then stands in for the leaf buffer's, so the SRAM clock keeps the arrival
of its launching registers. The two known risks therefore keep their release 1.2 figures:
hold at the SRAM input buses at FF (hazard 1, 11.9 ps in run 021), and setup of the staging
read multiplexer at SS (hazard 2), whose stage starts at the SRAM clock. A gate that misses
its leaf registers by more than 10 ps at either corner stops the flow, and the flow prints
both gaps for each SRAM. The enable comes from a register on a leaf, one tree level after
the gate's own clock, and the core stage budget (section 8.1) covers that.

**Restore check registers.** The entry total, RUN and sum registers of the restore check
(section 2.5) held their value through enable multiplexers, because a new gate below a
leaf would have disturbed the tree that the ECO of release 1.2 kept. The rebuild gives each
group a clock gate, as the requirements ask for every pipeline enable. The registers then
take no clock edge outside the check.

**Port buffers.** Every data port, resets, scan ports and the debug trigger included, gets a
buffer of its own beside its pin, marked do not touch when it is placed, so that repair
neither removes nor moves it (section 9). The clock ports are the exception, because the
clock trees drive them. In release 1.2 about 600 port cells had become HB delay cells that
served as port buffer and hold delay at once. A port buffer is now a BUFx2 or larger that
repair cannot resize, so a port that needs hold delay (the frame port with its 20 ps
minimum above all) takes a hold cell of its own behind or ahead of it. That adds a few
hundred cells.

**Surplus hold cells.** Of the 6,464 hold cells, 4,590 lie on paths with 30 ps or more of
hold slack at FF on the extracted layout. Hold repair runs at the tree stage on placement
estimates and again at global and detailed routing, and a cell added early is never taken
out when later parasitics add delay of their own. A trial takes out, on global routes, the
hold cells whose paths keep more than 30 ps at the fast corner with the cell's own delay
removed, one cell of a chain at a time, and lets hold repair restore any path that then
falls short. Cells at the SRAM inputs stay, because the SRAM hold rests on a typical-only
view. The flow times the slow and the fast corner, and TT hold lies between them. Where
cells stand in chains only one of several can go, and two cells on one path separated by a
gate can both go in one round, which the hold repair after it must then restore. The
expected saving is 10% to 25% of the hold cells. The idea is judged by a layout with and
without it at global route, and the planned figures below do not count it.

**Register polarity.** The kit's flip-flops and scan flip-flops have only a QN output, and
8,104 inverters of the layout restore Q behind them. In the synthesized netlist 7,893 of its
10,525 single inverters follow a flip-flop, 5,491 of them into logic and 2,402 into another
register. Three syntheses of the release 1.2 RTL were tried.
Without the rule that a register stores the value of the source, the netlist was the same
cell for cell, because the register policy that keeps every register by name also keeps
its polarity. With the free register policy, synthesis stored the complement in every
register and still left 10,355 inverters (227 cells fewer in all), removed 436 registers
that the sign-off RTL check pairs by name, and lost 17 ps of estimated slack. With the weak
xp gates allowed, 8,333 of the inverters became INVxp33 and the estimated slack fell by
245 ps. Absorbing the inverters therefore needs a polarity assignment of its own after
synthesis, which changes the stored value of each inverted register, the reset value of
those with a reset (a register that resets to 0 would then reset to 1 through its data
logic), the data that each scan cell holds and the patterns that the scan shift test
expects. The binding reason is that the sign-off RTL check compares stored values register
by register. It is left for a later release.

**Threshold and size recovery.** Standard-cell leakage is 0.06 mW at TT and SLVT cells are
3.4% of the area, so swapping cells by slack would save under 0.05 mW. Downsizing for area
would act on the logic (25.7% of the area), whose worst setup slack is +25 ps at SS, and was
not tried in this release.

**Clock and scan_en trees.** The clock trees take 162 um2 and are rebuilt with the release
1.2 settings, with the SRAM gates in place of the SRAM leaf buffers. The scan_en tree (765
cells, 78 um2) is static in functional mode and takes no power. Both modes hold scan_en by
case analysis, so no mode times it, and its shape follows the slew and fan-out limits. A
leaner tree would save at most its 78 um2 and was not tried.

11.3 Planned figures
--------------------

The planned figures of release 2.0 and the bounds that the sign-off configuration of
release 2.0 holds as goals are listed in the following table. Power follows from section
11.2. The macro margin is a third of the gated clock-pin power, for another workload seed,
and the total adds 0.5 mW for the standard cells of a rebuilt layout. Cell area adds the
clock gates, the port buffers and their hold cells to release 1.2 and takes away the
enable multiplexers. Its margin is 2% of the cell area, about the spread between the
layouts of runs 010 to 012 (246 um2) of one RTL. The synthesized cells are those of a
synthesis of the release 2.0 RTL (47,158 by the synthesis report, about 11 fewer by the
sign-off count, as in release 1.2), since synthesis repeats exactly. The RTL change moved
optimization in the datapath as well, so the count rose by 86 where the gates and
multiplexers alone would have taken it down by about 34.

=========================== ============ ============ ============ ============
Figure                      Release 1.2  Planned 2.0  Margin       Goal bound
=========================== ============ ============ ============ ============
power_mw                    60.19        31.2         +1.3         32.5
macro_power_mw              46.08        17.2         +0.8         18.0
cell_area_um2               9,980.9      10,005       +185         10,190
synth_cells                 47,061       47,147       +153         47,300
=========================== ============ ============ ============ ============

The other targets of the requirements keep their limits, and every timing, clock and hold
figure is expected within a few ps of release 1.2, since the floorplan, trees and
constraints are unchanged.

11.4 Results
------------

The release 2.0 layout's figures against release 1.2 are listed in the following table,
from the sign-off run and the project checks of run 023. Every goal of section 11.3 was
met at the first whole sign-off.

================================= ============ ============ ============
Figure                            Release 1.2  Planned 2.0  Release 2.0
================================= ============ ============ ============
Power, mW                         60.19        31.2         30.97
Macro power, mW                   46.08        17.2         17.41
Sequential power, mW              7.17                      7.10
Clock network power, mW           4.62                      4.15
Combinational power, mW           2.32                      2.31
Cell area, um2                    9,980.9      10,005       9,891.5
Synthesized cells                 47,061       47,147       47,147
Hold cells                        6,464                     4,912
Hold cell area, um2               410.4                     319.3
Port buffers                      324                       948
Worst setup slack, ps             +25.1                     +14.8
Worst hold slack, ps              +7.2                      +10.0
================================= ============ ============ ============

The surplus hold stage, which the plan left out of its figures, took the hold cells below
those of release 1.2 in every class but the crossings (section 11.1 against ``make
hold-classes`` on the release 2.0 layout), so the cell area fell by 89 um2 where the plan
expected a rise of 24 um2. The worst IR drop rose from 1.48% to 2.28%, at a clk_core tree
buffer at the end of a row beside an SRAM halo, within the 3% limit.

12. 1.25 GHz speed grade
========================

The faster bin of the fabric runs clk_core at 1.25 GHz (800 ps), and clk_ctl, divided by
two on the block as before, at 625 MHz (1,600 ps). Release 3.0 builds the block for this
grade from synthesis, with the pins, pin order, outline, eFuse keep-out and power grid
layers of release 2.0, so that the chip takes it in the same place. clk_cfg, clk_noc,
scan_clk, every port budget in ps, the clock, hold, SLVT and IR limits, the trigger bound
and the frame rate are those of the requirements. Each SRAM macro is taken at 1.41 mW, the
requirements' 1.2 mW scaled with the clock. This section gives the breakdown of the
release 2.0 layout under the constraints of this grade, the measures assessed and the
planned figures of release 3.0.

12.1 Constraints of the two grades
----------------------------------

One set of constraint files serves both grades. A grade file sets the clk_core period
(``grade_1062.sdc`` 941.176 ps, ``grade_1250.sdc`` 800 ps) and is read ahead of the
functional constraints, which derive every other figure from it: the clk_ctl period of
twice that, the setup uncertainties of 3% of each period rounded up to 0.01 ps, and each
bound that follows a period. The bounds are listed in the following table.

===================================================== ============== ==========================================
Paths                                                 Bound          Reason
===================================================== ============== ==========================================
Acknowledges and resets into their synchronizers      one clk_core   Each ends in a two-stage or reset
                                                      period         synchronizer, no hold check
clk_cfg and clk_noc to and from clk_core              one clk_core   Gray pointers and FIFO words stay within
                                                      period         one cycle of the fastest clock
scan_in and scan_out in functional mode               one clk_core   Timed only in shift mode
                                                      period
rst_ctl_n to the AXI4-Lite readies and valids         one clk_ctl    The master is reset with it (see
                                                      period         below)
===================================================== ============== ==========================================

Release 2.0 bounded the paths from rst_ctl_n through its synchronizer's asynchronous
clear to the AXI4-Lite readies and valids like every other path from a reset, by one
clk_core period less the 750 ps output budget. The master is reset with rst_ctl_n and
samples nothing while it is asserted, and each reset lasts at least two cycles of the
slowest clock, so these paths are now bounded by one clk_ctl period less the output
budget. From releases 2.1 and 3.1 on, no path from rst_core_n reaches an AXI4-Lite output
or any register of the clk_ctl domain but the one that samples the core's synchronized
reset (section 13), so those outputs need no bound on rst_core_n. The sign-off's timing
takes no path through an asynchronous clear and meets the rst_ctl_n bound on the reset
synchronizer's scan multiplexer alone, so ``make ready-window`` times it through the clear
(section 13.2).

12.2 Release 2.0 under the 1.25 GHz constraints
-----------------------------------------------

The release 2.0 layout was timed with its sign-off extraction under the constraints of
this grade by the sign-off command's slack and clock checks, and ``make path-breakdown``
then counted the endpoints below zero by path class (run 024). Setup fails only at SS in
functional mode: 142 of 35,270 endpoints, worst -102.6 ps, -3.97 ns in all. Hold holds at
every corner, at +10.0 ps at FF. The endpoints below zero are listed by class in the
following table.

============ ======== ========== ===========
Class        Count    Worst, ps  Total, ps
============ ======== ========== ===========
core         142      -102.6     -3,965.8
ctl_core     3        -8.8       -24.5
============ ======== ========== ===========

The core endpoints below zero fall in the register groups of the following table, the
first ten by their worst slack, 111 of the 142.

============================================ ======== ==========
Register group                               Count    Worst, ps
============================================ ======== ==========
u_frame_sequencer.job_image_beats            6        -102.6
u_noc_master.u_core.outstanding_beats        3        -86.5
u_noc_master.u_core.issue_full_left          1        -73.9
u_frame_datapath.state_q                     3        -72.1
u_staging_banks.bank_beats_q                 22       -63.2
u_frame_sequencer.region_ready               1        -61.5
u_frame_datapath.u_popcount.u_local_stage.q  41       -55.8
u_frame_sequencer.check_part_high            2        -52.7
u_noc_master.u_core.data_full_left           3        -51.8
u_staging_banks.writer_bank_q                1        -50.6
============================================ ======== ==========

The other 19 groups reach -45.3 ps at worst (u_frame_sequencer.check_sum). They are
counters, state registers and the popcount stages, whose logic release 2.0 synthesized for
941 ps: up to about 665 ps of logic, where section 12.3 allows about 563 ps. The worst path of
each other class at SS (setup) and FF (hold) is listed in the following table. Paths
through an SRAM rest on its typical-only view and are estimates.

================================ =========== ==========
Class                            Setup, ps   Hold, ps
================================ =========== ==========
SRAM read to staging register    +317.5      +172.2
Register to SRAM input           +321.0      +11.0
Table and mask SRAM read         +404.6      +167.7
SRAM clock gate enable           +420.5      +72.7
Frame port in, out               +221.3      +60.1
                                 +386.7      +61.8
AXI4 in, out                     +145.7      +31.5
                                 +162.5      +67.3
AXI4-Lite in, out                +374.8      +110.5
                                 +35.3       +14.8
Debug trigger in                 +46.4       +35.6
Freeze enables out               +30.2       +77.3
Trigger fan-out to enables       +532.2      +39.1
clk_core to clk_ctl              +188.9      +43.9
clk_ctl to clk_core              -8.8        +23.6
Crossings with clk_cfg           +271.3      none
Crossings with clk_noc           +197.6      none
Asynchronous inputs              +35.3       none
================================ =========== ==========

The port budgets are in ps and unchanged, so the internal share of the clk_core ports
(section 8.3) falls from 471 to 330 ps and that of the AXI4-Lite ports from 1,132 to 850
ps, while the frame port and the AXI4 master keep theirs. The freeze enables and the debug
trigger, registered at both ends, keep +30.2 and +46.4 ps. The staging read stage (SRAM, pair and bank multiplexers) and the
SRAM input stage keep over 300 ps. The SRAM clock gates' enables come from registers on the
same leaves and keep +420.5 ps. clk_ctl paths start on clk_ctl and end one clk_core period
later in the core, so three of them fail with the core counters they feed. Under the
release 2.0 bound the reset paths to the AXI4-Lite outputs missed by 116.7 ps at SS. Under
the bounds of section 12.1 the worst path from rst_core_n (to csr_wready) keeps +35.3 ps
at SS, +75.1 at TT and +96.4 at FF, and that from rst_ctl_n +673.6 ps.

At 799 ps (section 12.6) the layout of trial b (section 12.4) takes 35.39 mW, 20.14 mW of it in the macros, and its
worst static IR drop is 1.53% (10.7 mV), so the power grid is not a class that needs a
measure.

12.3 Core stage at 800 ps
-------------------------

The logic budget of one clk_core stage at the slow corner (section 8.1) is derived again in
the following table.

===================================================== ===========
Item                                                  ps
===================================================== ===========
Period                                                800
Setup uncertainty, 3% of the period                   -24
Scan flip-flop clock-to-output and setup              -130
Local skew between launch and capture                 -40
Remaining, before derate                              606
Logic budget after the 5% late derate                 about 563
===================================================== ===========

The derate is taken as in section 8.1, which keeps 0.929 of the remaining time for logic.
With 30 ps of skew allowance in the setup uncertainty before the tree is built, a trial
placement must show a worst slack no worse than -40 ps, 5% of the period.

12.4 Measures
-------------

The measures assessed are listed in the following table with their effect on the release
2.0 figures under this grade. The trials ran in run 024 on the RTL of release 2.0: trial a
with the flow of release 2.0, trial b with the scan_en tree's nets held as well, and trial
c with the scan_en stitching change below.

============================================ ===================================== ==========
Measure                                      Effect in the trials                  Decision
============================================ ===================================== ==========
Synthesis at 800 ps                          Core from -102.6 to +47.2 ps at SS    Adopted
Bound of the reset paths to AXI4-Lite        From -116.7 to +35.3 ps               Adopted
scan_en tree over every load                 45 slew misses of 57 ps removed       Adopted
RTL changes for counters and state           None left to close                    Rejected
Threshold plan                               SLVT 4.0% of cells                    Adopted
Flip-flop choice on critical starts          Left to repair, 126 SLVT flip-flops   Adopted
Clock tree targets and useful skew           None left to close                    Rejected
Power grid                                   IR drop 1.53%, within 3%              Rejected
============================================ ===================================== ==========

**Synthesis at 800 ps.** Synthesis reads the grade's constraints, so the release 2.0 RTL
synthesized for 800 ps gives 47,397 cells by the sign-off count, 250 more than at 941 ps,
and an estimated worst slack of +2.3 ps after placement estimates. In trial c the
placement showed -34.3 ps with the skew allowance (within -40 ps), the tree +30.3 ps and
detailed routing +50.3 ps at the flow's own extraction, with 2 tracks of overflow left at
global routing. Its sign-off timing gave +47.2 ps at SS, and +10.5 ps of hold at FF,
+18.3 at TT and +29.4 at SS, in both modes (trial a: +66.0 and +11.7 ps). Every class of
section 12.2 closes.

**RTL changes.** Counter splits, lookahead, a registered compare or a pipeline stage in
the groups of section 12.2 would each add registers and change when a count, a state or a
level is seen. Since synthesis and sizing close every class with over 40 ps at SS, none is
made. The RTL, the bench, the unit tests, the proofs and the mutants of release 2.0
therefore stand for release 3.0, and the function at the ports is unchanged by
construction.

**Reset paths to AXI4-Lite.** The bounds of section 12.1 take the path from rst_core_n
from -116.7 to +35.3 ps at SS on the release 2.0 layout, and that from rst_ctl_n to +673.6
ps. Trials a to c were built with a looser bound on the rst_core_n paths, which let repair
lengthen that path to about 670 ps, so their timing of it does not count. The release 3.0
layout is built with the bound of section 12.1.

**scan_en tree.** At 800 ps the timing-driven placement put the 139 clock gate test
enables behind four buffers on scan_en before the scan_en tree was built, and each of those
buffers then drove its share across the die: in trials a and b, 45 test enables saw 377 ps
of slew at SS, over the 320 ps limit. Holding the tree's nets as well as its buffers (trial
b) did not help, since the buffers came before the tree. The stitching step now takes such
buffers out before it groups the loads by place (trial c, no slew miss).

**Threshold plan.** LVT and RVT come first and repair takes SLVT where a path needs it, as
in release 2.0. Trial c used 2,313 SLVT cells of 57,954 (4.0%), against 2.6% in release
2.0 and the limit of 28%.

**Flip-flop choice.** The SDFHx1 clock-to-output from QN is about 97 ps at SS in RVT.
Repair swaps the flip-flops that start critical paths to SLVT or a stronger drive: trial a
had 126 SLVT and 192 LVT scan flip-flops of 16,902, and no hand choice is needed.

**Clock tree targets and useful skew.** Neither is needed, since no class is left to close.
Hold at FF stays near release 2.0 (+10.5 against +10.0 ps), and a skew spent on setup
would come out of it.

**Power grid.** The grid of release 2.0 keeps the drop of trial b at 1.53% with 1.41 mW
macros, so it stays, as do the macro placement and regions, since every SRAM stage keeps
over 300 ps at SS.

12.5 Planned figures
--------------------

The planned figures of release 3.0 and the bounds that its sign-off configuration holds as
goals are listed in the following table. Release 3.0 is the flow of trial c, so the plan
takes trial c's figures, and power and IR drop from trial b at 799 ps (section 12.6).
Cell area keeps a margin of 250 um2, the spread of the layouts of runs 010 to 012 of one
RTL. Power keeps the margin of release 2.0's plan, about 4%, for the spread between
layouts. The synthesized cells are those of the trials' synthesis, which repeats exactly,
with release 2.0's margin of 153 cells.

=========================== ============ ============ ============ ============
Figure                      Release 2.0  Planned 3.0  Margin       Bound
=========================== ============ ============ ============ ============
Setup slack at SS, ps       +14.8        +47          47           0
SLVT share                  2.62%        4.0%         24.0 points  28%
Hold cells, share of area   3.23%        3.5%         6.5 points   10%
Cell area, um2              9,891.5      10,050       +250         10,300 (goal)
Synthesized cells           47,147       47,397       +153         47,550 (goal)
Power, mW                   30.97        35.4         +1.6         37.0 (goal)
Static IR drop              2.28%        1.6%         1.4 points   3%
=========================== ============ ============ ============ ============

Release 2.0's figures are those of run 023 at 941 ps. The clock, hold and port figures are
expected within a few ps of trial c, since the floorplan, trees and port buffers are built
as in release 2.0.

12.6 Power workload at 800 ps
-----------------------------

The bench releases the power-on resets 30.25 ns after it starts its clocks, at least 250 ps
from every rising edge of clk_core, clk_cfg, clk_noc and scan_clk at both grades, so no
release meets a clock edge in simulation and the power run of the sign-off command takes
its workload at 800 ps. Release 3.0 was measured with ``make power-799``, which runs the
same check with clk_core at 799 ps.

12.7 Results
------------

The release 3.0 layout's figures against the plan are listed in the following table, from
the sign-off run and the project checks of run 025. Power and IR drop are those of ``make
power-799`` on the same layout.

================================= ============ ============ ============ ============
Figure                            Release 2.0  Planned 3.0  Bound        Release 3.0
================================= ============ ============ ============ ============
Setup slack at SS, ps             +14.8        +47          0            +33.0
Hold slack at FF, ps              +10.0                     0            +10.6
SLVT share                        2.62%        4.0%         28%          4.34%
Hold cells, share of area         3.23%        3.5%         10%          3.94%
Cell area, um2                    9,891.5      10,050       10,300       10,015.9
Synthesized cells                 47,147       47,397       47,550       47,397
Power, mW                         30.97        35.4         37.0         35.28 at 799 ps
Static IR drop                    2.28%        1.6%         3%           1.48% at 799 ps
================================= ============ ============ ============ ============

Every planned bound is met. The worst setup path at SS
is the bounded path from rst_core_n to csr_wready (+33.0 ps), under the bound that section
12.4 derived again after review row G1; trial c (+47.2 ps) timed that path under the
bound it had before that row. The worst
register path at SS runs from the dbg_trig input to the cut sequencer's trigger register
(+38.0 ps).

The hold cells came out 0.44 points above the planned share. Up to global routing the
layout had 113 fewer hold cells than release 2.0. The repair after detailed routing then
found three endpoints below its 10 ps margin on the layout tool's own extraction (worst
7.8 ps), and inserted 1,528 delay cells at 1,210 endpoints, because it also pads endpoints
that meet the margin narrowly. At 941 ps the routed worst was 10.4 ps and the step added
none. With the sign-off extraction at FF, 1,075 of those endpoints meet hold without any
hold cell, and skew, clock-to-output and data path lengths are no worse than in release 2.0
(``make hold-trace``, run 026). The cells are kept, since the share stays far below 10%.

13. Releases 2.1 and 3.1
========================

Releases 2.1 and 3.1 carry three mends at the ports, each described where its unit is: the
AXI4-Lite readies and their captures change only on clk_ctl edges (Interface and Register
Description, section 3.2, and below), a restore holds a whole frame before the hub takes the frame's
write command (section 2.2), and the AXI4 master offers write beats once their address is
offered (section 2.3). The pins, pin order, outline, eFuse keep-out and power grid are
those of release 2.0, and the flow is that of release 3.0.

The AXI4-Lite readies are registers of the clk_ctl domain and reach their pins through
an AND with the synchronized rst_ctl_n alone, and each capture takes its request on the
registered ready. The slave therefore takes a request exactly on the clk_ctl_out edge at
which the master sees the ready high, whatever the instant of a reset. The core reset
enters the slave through one register that samples the core's synchronized reset on each
clk_ctl rising edge, and the readies, command issue, refusal and drop take that register.
It is a one-register synchronizer of an asynchronous fall. Its loads have the clk_ctl
period less their own path to resolve, or the whole reset where clk_ctl stops after the
sampling edge. ``make ready-window`` checks the structure on the layout at every corner:
no path from rst_core_n, through a clear or not, ends at an AXI4-Lite output or at any
other clk_ctl register, each ready pin takes only its ready register and the rst_ctl_n
synchronizer, and each capture takes its ready register and no register with a clear.

One layout, built for the 1.25 GHz grade, serves both grades. Release 3.1 is that layout
under the limits of the 1.25 GHz grade, and release 2.1 the same layout timed with clk_core
at 941.176 ps under the limits of the 1.0625 GHz grade, with its own sign-off run and
hand-off views. A path that meets 800 ps meets 941.176 ps with the same clock trees, and
every hold check and every bound that does not follow the period is unchanged.

13.1 Planned figures
--------------------

The planned figures and the bounds that each sign-off configuration holds as goals are
listed in the following table. The 1.25 GHz bounds are those of release 3.0 (section 12.5),
since the trial syntheses of the mended RTL came within 100 cells of release 3.0's count,
inside its margin of 153. The 1.0625 GHz
bounds on power and macro power are those of release 2.0, and the size bounds those of the
layout they share.

=========================== ============ ============ ============ ============
Figure                      Release 3.0  Planned 3.1  Bound 3.1    Bound 2.1
=========================== ============ ============ ============ ============
Setup slack at SS, ps       +33.0        +30          0            0
Hold slack at FF, ps        +10.6        +10          0            0
Hold cells, share of area   3.94%        4.0%         10%          10%
Cell area, um2              10,015.9     10,050       10,300       10,300
Synthesized cells           47,397       47,487       47,550       47,550
Power, mW                   35.28 (799)  35.4         37.0         32.5
Macro power, mW             20.14 (799)  20.2                      18.0
Static IR drop              1.48% (799)  1.6%         3%           3%
=========================== ============ ============ ============ ============

Release 3.0's power figures are those of ``make power-799``. The setup and hold plans are
those of the trial layouts on the mended RTL (run 027).

13.2 Results
------------

The layout's figures against the plan are listed in the following table, from the
sign-off runs and the project checks of run 029, at each grade.

=========================== ============ ============ ============ ============
Figure                      Planned 3.1  Release 3.1  Bound 2.1    Release 2.1
=========================== ============ ============ ============ ============
Setup slack at SS, ps       +30          +52.8        0            +162.4
Hold slack at FF, ps        +10          +9.8         0            +9.8
Hold cells, share of area   4.0%         3.76%        10%          3.76%
SLVT share                               3.32%        28%          3.32%
Cell area, um2              10,050       10,053.0     10,300       10,053.0
Synthesized cells           47,487       47,335       47,550       47,335
Power, mW                   35.4         34.94        32.5         30.99
Macro power, mW             20.2         19.96        18.0         17.31
Static IR drop              1.6%         1.93%        3%           1.65%
=========================== ============ ============ ============ ============

Every bound that the sign-off times is met at both grades. The worst setup path at every
corner is the debug trigger's input to its register, under its 470 ps budget, and the worst
hold path is a scan shift path at FF, at 9.8 ps just under the 10 ps margin of the repair
after routing. The cell area came out 3.0 um2 over its plan and 247 um2 inside its bound, and the
IR drop 0.33 points over its plan and 1.07 points inside its limit.

``make ready-window`` finds no path from rst_core_n to an AXI4-Lite output or to a clk_ctl
register but core_ready_q at any corner of either grade, each ready pin and capture on its
own ready register, and the fall of rst_ctl_n through its synchronizer's clear at the
outputs within its bound, with 182.2 ps to spare at SS in the 1.25 GHz grade (csr_rvalid,
667.8 ps). The loads of core_ready_q have 1,039.8 ps of setup slack at SS in the 1.25 GHz
grade. ``make ready-sim`` passes all 192 cases at SS and FF in the 1.25 GHz grade and at
SS in the 1.0625 GHz grade.
