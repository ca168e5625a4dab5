=============================================
Ocelot-SRE Interface and Register Description
=============================================

1. Design
=========

Ocelot-SRE saves and restores the user state of one FPGA fabric die. A snapshot freezes
the 64 clock regions of the fabric on one core cycle, reads their configuration frames
through the frame port, corrects each beat with its SEC-DED code, keeps the bits that the
user-state mask selects and writes them densely packed to DDR through the AXI4 master. A
restore reads the packed image back, reads the current contents of every frame, replaces
the selected bits, regenerates the check bits and writes each frame back. Software controls
both jobs through the AXI4-Lite slave, and a debug trigger can start a snapshot.

This document defines what is seen at the ports and in the registers. It is complete
enough to write a testbench from.

2. Ports
========

2.1 Clocks and resets
---------------------

The clock and reset ports are listed in the following table. Every reset is active low and
may be asserted asynchronously.

============== ====== ============================================================
Port           Dir    Description
============== ====== ============================================================
clk_core       in     Core clock, 1.0625 GHz, or 1.25 GHz in the faster grade, fabric
                      clock generator
clk_cfg        in     Frame port clock, 800 MHz, asynchronous to clk_core
clk_noc        in     AXI4 master clock, 1.0 GHz, asynchronous to clk_core
scan_clk       in     Scan shift clock, 100 MHz
clk_ctl_out    out    clk_core divided by two; the AXI4-Lite interface is timed to it
                      outside scan mode (section 3.4)
rst_core_n     in     Core domain reset
rst_ctl_n      in     Control (AXI4-Lite) domain reset
rst_cfg_n      in     Frame port domain reset
rst_noc_n      in     AXI4 master domain reset
============== ====== ============================================================

2.2 Frame port
--------------

The frame port connects to the configuration hub of the fabric. All signals are sampled
and driven on the rising edge of clk_cfg. Each channel transfers when valid and ready are
both high on an edge.

=============== ====== ======= =====================================================
Port            Dir    Width   Description
=============== ====== ======= =====================================================
frm_cmd_valid   out    1       Command valid
frm_cmd_ready   in     1       Command accepted by the hub
frm_cmd_write   out    1       0 reads the frame, 1 writes it
frm_cmd_frame   out    16      Frame address
frm_rd_valid    in     1       Read beat valid
frm_rd_ready    out    1       Read beat accepted
frm_rd_data     in     128     Read beat, one SEC-DED word
frm_wr_valid    out    1       Write beat valid
frm_wr_ready    in     1       Write beat accepted by the hub
frm_wr_data     out    128     Write beat, one SEC-DED word
frm_wr_last     out    1       Beat 23 of the frame
frm_wr_discard  out    1       With frm_wr_last: do not commit this frame
frm_wrsp_valid  in     1       Write response: a frame write has ended
frm_wrsp_ready  out    1       Write response accepted
=============== ====== ======= =====================================================

2.3 AXI4 master
---------------

The AXI4 master connects to the NoC access unit. All signals are sampled and driven on
the rising edge of clk_noc. Signals that AXI4 defines but that the block does not drive
take their AXI4 default values: one ID of value 0, AxSIZE of 16 bytes, INCR bursts, normal
non-secure data access, no cache or QoS hint. RLAST is not used, because the block counts
the beats of each burst.

=============== ====== ======= =====================================================
Port            Dir    Width   Description
=============== ====== ======= =====================================================
noc_awvalid     out    1       Write address valid
noc_awready     in     1       Write address ready
noc_awaddr      out    40      Write burst byte address
noc_awlen       out    8       Beats in the burst minus one, 0 to 15
noc_wvalid      out    1       Write data valid
noc_wready      in     1       Write data ready
noc_wdata       out    128     Write data
noc_wstrb       out    16      Byte strobes, all ones or all zeros
noc_wlast       out    1       Last beat of the burst
noc_bvalid      in     1       Write response valid
noc_bready      out    1       Write response ready
noc_bresp       in     2       Write response
noc_arvalid     out    1       Read address valid
noc_arready     in     1       Read address ready
noc_araddr      out    40      Read burst byte address
noc_arlen       out    8       Beats in the burst minus one, 0 to 15
noc_rvalid      in     1       Read data valid
noc_rready      out    1       Read data ready
noc_rdata       in     128     Read data
noc_rresp       in     2       Read response
=============== ====== ======= =====================================================

2.4 AXI4-Lite slave
-------------------

The AXI4-Lite slave is clocked by clk_ctl_out, which the block drives. The outside master
samples and drives every signal on the rising edge of clk_ctl_out. Scan mode is the
exception, and section 3.4 gives the slave's clock there.

=============== ====== ======= =====================================================
Port            Dir    Width   Description
=============== ====== ======= =====================================================
csr_awvalid     in     1       Write address valid
csr_awready     out    1       Write address ready
csr_awaddr      in     12      Write byte address
csr_wvalid      in     1       Write data valid
csr_wready      out    1       Write data ready
csr_wdata       in     32      Write data
csr_wstrb       in     4       Byte strobes
csr_bvalid      out    1       Write response valid
csr_bready      in     1       Write response ready
csr_bresp       out    2       OKAY (0) or SLVERR (2)
csr_arvalid     in     1       Read address valid
csr_arready     out    1       Read address ready
csr_araddr      in     12      Read byte address
csr_rvalid      out    1       Read data valid
csr_rready      in     1       Read data ready
csr_rdata       out    32      Read data
csr_rresp       out    2       OKAY (0) or SLVERR (2)
csr_irq         out    1       Interrupt, level, high while DONE and its enable are set
=============== ====== ======= =====================================================

2.5 Freeze, trigger and test
----------------------------

=============== ====== ======= =====================================================
Port            Dir    Width   Description
=============== ====== ======= =====================================================
frz_clk_en      out    64      Clock enable of each fabric region, 1 runs the region
frz_ack         in     64      Acknowledge of each region, asynchronous
dbg_trig        in     1       Debug trigger, sampled on clk_core
scan_mode       in     1       Test mode, 0 in functional operation
scan_en         in     1       Scan shift enable, 0 in functional operation
scan_in         in     16      Scan chain inputs
scan_out        out    16      Scan chain outputs
=============== ====== ======= =====================================================

3. Clocks and resets
====================

3.1 Clocks
----------

clk_ctl_out is clk_core divided by two. It rises on a rising edge of clk_core, and every
high and low phase lasts exactly one clk_core period. From the third clk_core edge after
rst_core_n is asserted, clk_ctl_out holds low, and it rises again on the third clk_core
rising edge after rst_core_n is released. Before that third edge after the assertion it
may still rise once. An assertion within the setup and hold window of a clk_core edge can
be taken one edge later, so that clk_ctl_out holds low from the fourth edge and may rise
twice before it.
clk_cfg and clk_noc are independent of clk_core and of each other.

3.2 Reset of each domain
------------------------

Each reset is synchronized inside the block to its own clock. Its effect reaches the
ports of its domain within four edges of that clock after assertion, and ends two edges
after release. The effect of
each reset asserted alone is given in the following table. "Owed transfers" are defined in
section 3.3.

============ ====================================================================
Reset        Effect
============ ====================================================================
rst_core_n   Ends any job. All 64 freeze enables fall on one clk_core edge, within
             six edges of the assertion, and stay low. clk_ctl_out stops low, and
             the register bank keeps its contents. The frame port and the AXI4
             master accept no transfer. After release, the ports complete their
             owed transfers, then the freeze enables are released as section 6.1
             describes. STATUS.CODE reads 0 (core reset) until the next job ends,
             and IMAGE_BITS, ERR_FRAME and the counts read 0. STATUS.DONE is
             cleared, so csr_irq falls, at the latest on the first clk_ctl_out
             rising edge after the release. The table and the mask cache keep their
             contents. A CTRL start written after the reset is held, and answered,
             once that release has reached region 63. If a trigger starts a
             snapshot before that release has reached region 63, the held start
             gets SLVERR.
rst_ctl_n    Resets the AXI4-Lite slave and the register bank to their reset values.
             A running job continues, because its parameters were captured at its
             start, and STATUS, IMAGE_BITS, ERR_FRAME and the counts stay readable.
rst_cfg_n    Resets the frame port side and clears its owed transfers. The
             configuration hub must be reset with it. A running job, or one started
             while rst_cfg_n is asserted, ends with code 2.
rst_noc_n    Resets the AXI4 master side and clears its owed transfers. The NoC access
             unit must be reset with it. A running job, or one started while
             rst_noc_n is asserted, ends with code 3.
============ ====================================================================

No port accepts a transfer while its own domain is in reset, and the frame port and the
AXI4 master accept none while the core domain is in reset either: every ready output of
the port is low, and no new transfer is offered. A transfer that was
already offered when rst_core_n was asserted stays offered until the partner takes it,
because AXI4 and the frame port forbid withdrawing a valid. The outside AXI4-Lite master
must be reset with rst_ctl_n, because a transfer in progress is forgotten by the slave. A
command that the core has not executed when rst_ctl_n is asserted is withdrawn. Each reset
must be held low for at least two cycles of the slowest clock of the block.

The AXI4-Lite slave and its register bank belong to the clk_ctl domain, which rst_core_n
does not reset, and the slave takes requests on the few clk_ctl_out edges that still come
after rst_core_n is asserted. Its readies are registers, so they change only just after a
clk_ctl_out rising edge, and the slave takes a request exactly on an edge at which the
master sees its ready high. The slave samples the core's synchronized reset on each
clk_ctl_out rising edge and withdraws its readies on the next. A request can therefore be
taken on each rising edge that comes after the assertion before clk_ctl_out stops (one,
or two for an assertion within the setup and hold window of a clk_core edge, section
3.1), at most one request on each channel, because each ready is withdrawn for the cycle
after it is offered. While clk_ctl_out is stopped, the slave's outputs hold the values of
the last edge and no transfer can complete. A ready that was high at that edge stays high,
and a request that the master holds is then taken on the first clk_ctl_out rising edge
after the release. A ready that the slave withdrew for the core reset rises again on the
second rising edge after the release, so a held request is taken on the third. A ready
that was low for its own off cycle, where the slave had not sampled the core's reset
before the clock stopped, rises on the first edge after the release.

Each request that the slave takes is answered once, after the reset ends when the clock
has stopped first. A register read or write is answered normally. A command write (CTRL
start, IRQ_STATUS clear, TABLE_DATA or MASK_DATA3) that is taken on one of these edges, or
that was waiting for the core when rst_core_n was asserted, gets SLVERR after the reset
ends if the slave sampled the core's reset before the clock stopped. Otherwise it is
executed once after the release and gets OKAY. A command write taken on the first edge
after the release also gets SLVERR when the core's reset synchronizer releases one
clk_core edge after the divider's. A command answered with SLVERR may have stored its
table entry or mask beat, but TABLE_INDEX and MASK_INDEX advance only with OKAY, so writing
it again is safe.

An access in the first cycle after a reset ends is handled normally once the port's
synchronized reset has been released (two edges of its clock after the reset port rises).
Before that, the port's ready outputs stay low and the access waits.

3.3 Owed transfers
------------------

Each port side counts what it owes the partner: read beats of frame read commands sent
(24 each), write beats of frame write commands sent (24 each), frame write responses,
AXI4 write beats of write bursts whose address has been offered, AXI4 write responses and
AXI4 read beats. These
counts are cleared only by the port's own reset, which also resets the partner. When a
job ends early, or after rst_core_n ends, the port side completes what it owes before
status is posted or a new job can start:

- owed AXI4 write beats are sent with WSTRB all zeros and data zero, with WLAST on the
  burst's last beat;
- owed AXI4 read beats and write responses are accepted and discarded;
- an unfinished frame write is completed with zero beats, and its last beat carries
  frm_wr_discard = 1, so the hub does not commit it;
- owed frame read beats and frame write responses are accepted and discarded.

Commands and bursts that were not yet offered are dropped. One already offered is held
until the partner takes it, and then counts as owed like any other. The write beats of a
burst are owed from the offer of its address.

After rst_core_n the release waits until both port sides owe nothing. The AXI4 master
side reports this on the third clk_noc edge after the edge of its last owed transfer, and
the report passes a two-stage synchronizer and four clk_core registers before it reaches
the enables. The enable of region 0 therefore rises no earlier than three clk_noc periods
plus five clk_core periods after the clk_noc edge of the last AXI4 transfer, which is
7.71 ns at the nominal clocks and 7.0 ns in the 1.25 GHz grade. A trigger before that release makes the next release the end
of a job, to which this bound does not apply.

3.4 Scan mode
-------------

When scan_mode is 1, scan_clk replaces clk_core, clk_cfg and clk_noc, and also the clock of
the AXI4-Lite slave and the register bank. Every register of the block, those of the
AXI4-Lite slave included, is then clocked on the rising edge of scan_clk, and each
synchronized reset follows its reset port directly.

clk_ctl_out is not switched. It stays the output of the clock divider, which then runs on
scan_clk, so it is not the clock of the AXI4-Lite slave in this mode. What it carries is
given in the following table.

============================== ===================================================================
Condition                      clk_ctl_out
============================== ===================================================================
scan_en = 0 (capture)          scan_clk divided by two, changing only on rising edges of scan_clk
scan_en = 1 (shift)            The scan data that passes through the divider register, which
                               stands in a scan chain, changing only on rising edges of scan_clk
rst_core_n asserted            Low, as in functional mode
============================== ===================================================================

The slave offers each ready for one scan_clk cycle and withdraws it for the next, so its
ports change twice in every clk_ctl_out period. The accesses that an outside AXI4-Lite master
can make in scan mode are listed in the following table.

======================================= ===========================================================
Access                                  Outcome
======================================= ===========================================================
Master timed to scan_clk                With scan_en = 0 and rst_ctl_n and rst_core_n released,
                                        reads and writes of the registers complete as in
                                        functional mode, every handshake on a rising edge of
                                        scan_clk
Master timed to clk_ctl_out             Not supported. The slave can take an address on an edge
                                        that such a master never samples, and the access then
                                        waits forever
Any access with scan_en = 1             Not supported. The slave's registers shift scan data
======================================= ===========================================================

A master that must reach the registers in scan mode is therefore timed to scan_clk, and it
is reset with rst_ctl_n when it changes clocks. Jobs are not defined in scan mode.

4. Frame port protocol
======================

4.1 Commands
------------

Each command names one frame. A read command is answered by exactly 24 read beats on the
read channel, beat 0 first. A write command is followed by exactly 24 write beats on the
write channel, beat 0 first, and the hub answers it with one write response after it has
committed or discarded the frame. The hub executes read commands in order and write
commands in order, but may overlap a read with a write. Read beats of successive read
commands return in command order, and write beats are sent in write-command order. The
block sends a write beat only after the write command of that frame has been accepted.
The hub never holds up a command behind one that it accepted later.

The block never sends a read command for a frame while a write command for the same frame
is outstanding (its response not yet received). At most eight frame writes are
outstanding.

4.2 Frame writes and discard
----------------------------

The hub commits a written frame only at its last beat (frm_wr_last = 1). If that beat
carries frm_wr_discard = 1, the hub drops the whole frame and leaves the fabric unchanged.
frm_wr_discard is 0 on every other beat.

4.3 Beat format and check bits
------------------------------

Each beat is one extended Hamming (128,120) codeword. Data bits d[119:0] occupy beat bits
119:0, check bits c[6:0] occupy bits 126:120, and bit 127 is the overall parity p, set so
that the XOR of all 128 bits is 0.

The code uses Hamming positions 1 to 127. Check bit c[k] stands at position 2^k. Data bit
d[i] stands at the i-th position, in ascending order, of the positions from 3 to 127 that
are not powers of two (d[0] at 3, d[1] at 5, d[2] at 6, d[3] at 7, d[4] at 9, and so on,
d[119] at 127). c[k] is the XOR of the data bits whose position has bit k set.

On reading a beat the block computes the syndrome s (recomputed check bits XOR received
check bits) and the parity q (XOR of all 128 received bits):

=========== ========== ===============================================================
q           s          Outcome
=========== ========== ===============================================================
0           0          No error
1           any        Single error at position s, corrected. s = 0 is bit 127, a
                       power of two is a check bit, any other value a data bit
0           not 0      Double error, not correctable
=========== ========== ===============================================================

The hub must compute the check bits of every read beat from the contents it captures at
the time of the read, including user flip-flops that have changed since the frame was
written. The block corrects single errors before it saves or merges the data, so check
bits that did not follow live contents would turn a changed flip-flop back into its old
value.

5. Jobs
=======

5.1 Tables and masks
--------------------

The frame-order table has 256 entries of 32 bits. Software writes it through TABLE_INDEX
and TABLE_DATA while no job runs. The entry format is given in the following table.

======== ========== ===================================================================
Bits     Field      Description
======== ========== ===================================================================
15:0     START      First frame address of the run
21:16    RUN        Frames in the run, minus one (1 to 64 frames)
25:22    CLASS      Mask class; classes 8 to 15 are block RAM frames
31:26    REGION     Fabric region (0 to 63) that holds the frames
======== ========== ===================================================================

A job walks entries 0 to TABLE_LEN - 1 in order, and each entry's frames in ascending
address order. An entry with START + RUN greater than 65535 ends the job with code 5
before any of its frames is read, and ERR_FRAME holds its START.

The mask cache holds 16 classes of 24 mask beats of 120 bits. Bit i of mask beat b of
class c selects data bit i of beat b of every frame of that class. Software writes a mask
beat through MASK_INDEX and MASK_DATA0 to MASK_DATA3 while no job runs. Check bits are
never selected.

5.2 Snapshot
------------

A snapshot starts from a write of CTRL with START = 1 and OP = 0, or from the debug trigger
(section 6.2). The block freezes all regions, then walks the table. For each frame it
reads the 24 beats, corrects single errors, and appends the data bits that the mask
selects to the image, in ascending bit order, beat after beat and frame after frame.
Frames of classes 8 to 15 are read only after their region's acknowledge shows it frozen
(section 6.3).

The image is a bit stream. Stream bit k is bit k mod 128 of image beat k / 128, and image
beat j is written to byte address BASE + 16 j. After the last frame the final beat is
padded with zeros. The image length in bits is reported in IMAGE_BITS. An image with no
selected bit writes nothing.

A double error in a snapshot is counted in DERR_COUNT and its frame address is kept in
ERR_FRAME. The beat is saved as read, without correction, and the job continues.

Image beats are written in INCR bursts of 16 beats, except the last burst of the image,
which has 1 to 16 beats. The write beats of a burst may be offered from the cycle in which
its write address is offered, before AWREADY, and an address on offer is held until it is
taken. At most eight write bursts are outstanding. BASE is 4 KB aligned,
so no burst crosses a 4 KB boundary. The job ends after the write response of the last
burst.

5.3 Restore
-----------

A restore starts from a write of CTRL with START = 1 and OP = 1. It first checks the table
and the masks against RESTORE_BITS, then freezes all regions and rewrites the frames.

The check walks entries 0 to TABLE_LEN - 1 in order. An entry with START + RUN greater than
65535 ends the job at once with code 5, and ERR_FRAME holds its START. For every other
entry the check adds (RUN + 1) times the number of bits that the 24 mask beats of the
entry's class select. If the sum over all entries differs from RESTORE_BITS, the job ends
with code 8 and ERR_FRAME keeps its value. The range of an entry is thus checked before the
length, and a table with both faults ends with code 5. A TABLE_LEN above 256 walks the
table modulo 256, as the walk does, and the check counts every entry walked, so a sum that
exceeds the 26 bits of RESTORE_BITS always ends with code 8.

While the check runs, no freeze enable falls (a release in progress goes on raising them,
and STATUS.RELEASED follows the enables), no AXI4 read is issued and no frame command is
sent. A job that ends in the check has frozen no region, read no image
beat and read or written no frame, and ends as section 5.4 states with CORR_COUNT and
DERR_COUNT at 0. The job's parameters are captured at its start, so writes of TABLE_LEN,
BASE or RESTORE_BITS during the check do not affect it. rst_cfg_n or rst_noc_n during the
check ends the job with code 2 or 3, as during any job.

A passing check takes at most 32 x TABLE_LEN + 32 clk_core cycles, counted from the first
clk_core rising edge after the clk_ctl_out rising edge that presents the CTRL write
response (csr_bvalid high) to the clk_core edge at which the freeze enables fall. For a
full table of 256 entries that is 8,224 cycles (7.74 us). A failing check posts its
status, and raises csr_irq if it is enabled, within the same bound.

With TABLE_LEN = 0 the sum is 0. The check then passes only with RESTORE_BITS = 0, and the
restore freezes all regions, reads no image beat, writes no frame and ends with code 1. A
table whose masks select no bit also needs RESTORE_BITS = 0, and each of its frames is then
read and written back with its current contents and fresh check bits.

Once the check has passed, the restore freezes all regions and reads exactly
ceil(RESTORE_BITS / 128) image beats from BASE in bursts as in section 5.2, with at most
eight read bursts outstanding. It walks the table exactly as the snapshot did, and for
each frame reads the current 24 beats, corrects single errors, and replaces the selected
bits with the next bits of the image:

``new = (current AND NOT mask) OR (image bits expanded to the mask positions AND mask)``

It then computes fresh check bits and writes the frame back. Bits that the mask does not
select keep their current values. If any beat of a frame read back has a double error,
the frame is written with frm_wr_discard = 1 on its last beat, so it is not committed,
DERR_COUNT and ERR_FRAME are updated, and the job ends with code 7 after that frame. An
image beat read with an RRESP other than OKAY ends the job with code 6, and no frame that
takes bits of such a beat is committed.

The walk keeps its own checks. If the table needs an image beat beyond
ceil(RESTORE_BITS / 128), the job ends at once with code 8, and if at the end of the walk
the number of image bits used differs from RESTORE_BITS, it also ends with code 8. An entry
out of range ends the walk with code 5 as in section 5.1. Because the table and the mask
cache cannot change while a job runs, none of these can occur after a passed check. The job
ends after the write response of the last frame.

5.4 End of a job
----------------

Every job ends in the same order: the ports complete their owed transfers (section 3.3),
then STATUS.BUSY falls, STATUS.CODE is set and STATUS.DONE rises, and then the freeze
enables are released as section 6.1 describes. STATUS.RELEASED
rises when all 64 enables are high. A restore that ends in its check owes no transfer and
starts no release, because it froze nothing. If a debug trigger froze the regions at any
time from the start of that job until its status is posted (section 6.2), the end of the
job releases them as for any other job. A release that was in progress when the restore
started runs on to region 63 during the check, and no second release follows a failed
check.

The status codes are listed in the following table.

====== ============== ==================================================================
Code   Name           Meaning
====== ============== ==================================================================
0      CORE_RESET     No job has ended since rst_core_n, or the job was ended by it
1      DONE           The job completed
2      CFG_RESET      Ended by rst_cfg_n
3      NOC_RESET      Ended by rst_noc_n
4      ACK_TIMEOUT    A region's acknowledge did not complete in ACK_TIMEOUT core cycles
5      TABLE_ERROR    A table entry runs past frame 65535
6      NOC_ERROR      An AXI4 response other than OKAY
7      DOUBLE_ERROR   A restore read a frame with a double error
8      LENGTH_ERROR   RESTORE_BITS does not match the table and masks
====== ============== ==================================================================

6. Freeze enables and acknowledges
==================================

6.1 Freeze and release
----------------------

A freeze drives all 64 frz_clk_en outputs low on one clk_core edge. A release raises the
enables in ascending region order, region 0 first. It raises a region's enable only once
that region's synchronized acknowledge has been seen high since the enable last fell, or
once the release has waited ACK_TIMEOUT clk_core cycles at that region, and the regions
above it wait too. When every region has answered, the release raises one region per
clk_core cycle. A freeze during a release, also while it waits, stops the release and drops
all enables on one clk_core edge. The release stops on the clk_core edge that registers
the freeze, so no enable rises on the edge before the one on which all fall. Outside a job
and a release the enables are all high, except after rst_core_n, where they stay low until
the release at the end of section 3.2.

A freeze that meets a release can leave a region's enable high for as little as two
clk_core cycles. The region must still answer with its acknowledge, or its next block RAM
frame waits for the time-out.

6.2 Debug trigger
-----------------

While TRIG_CTRL.ARM is set, a rising edge of dbg_trig freezes all regions. All 64 enables
are low at most four clk_core cycles after the first clk_core edge that samples dbg_trig
high; the design takes three. If no job runs, the trigger also starts a snapshot with the
current register settings. A trigger during a release stops the release, freezes every
region on one edge and starts the snapshot. A trigger while a job runs leaves the enables
low and starts nothing. rst_core_n clears the acknowledge history. Until the release that
follows the reset reaches a region, the region counts as frozen only once its acknowledge,
sampled from the second clk_core edge after rst_core_n is released, has been seen low and
then high. A region whose acknowledge stays high from before that edge never counts, so
its block RAM frames end the job with code 4. dbg_trig is synchronous to clk_core. A
rising edge is an edge that samples it high after one that sampled it low. After
rst_core_n, dbg_trig is first sampled on the third clk_core edge after the release, so the
earliest rising edge is seen on the fourth.

While a job runs, its check included, a trigger only freezes. A trigger during the check of
a restore (section 5.3) freezes all regions in the same three cycles, also when a release
is in progress, which it stops, and starts nothing. If the check then passes, the restore
runs on the frozen regions. The rows on triggers during a release in section 8 apply only
while no job runs.

6.3 Acknowledge rule
--------------------

Each region drives frz_ack high once its memory ports are frozen and low while it runs.
The block synchronizes each acknowledge with two clk_core flip-flops. A region counts as
frozen only when, after its enable last rose, or after rst_core_n if the enable has not
risen since (section 6.2), its acknowledge was seen low and then, with its enable low,
seen high, in that order. Low samples count only from the third clk_core cycle after the
enable rose, because the first two still show the acknowledge from before the rise. Each
level of frz_ack must be held for at least two clk_core cycles.
Because the release waits for each region's answer, a late acknowledge of one freeze is
not taken as the answer to the next, unless the release timed out at that region. Any low sample while its enable is low
clears the frozen state. An acknowledge that is still high from an earlier freeze
therefore never counts. The frame of a block RAM class waits for its region to count as
frozen. If that takes longer than ACK_TIMEOUT clk_core cycles, the job ends with code 4 and
ERR_FRAME holds the frame. The time-out is declared two cycles after the count expires.

7. Registers
============

7.1 Access rules
----------------

Registers are 32 bits wide at the byte offsets below. A write needs both its address and
its data, which may arrive in either order. One write and one read are handled at a time.
A write to an unmapped or unaligned offset gets SLVERR and changes nothing. A read of one
returns zero with SLVERR. A write to an RO register gets OKAY and changes nothing. RW
registers honour csr_wstrb byte by byte. Command registers act on any write, whatever the
strobes, and their write response is returned only after the core has executed the
command. IRQ_STATUS ignores csr_wstrb. TABLE_DATA stores all 32 bits whatever the strobes,
and MASK_DATA3 updates the bytes that csr_wstrb enables before it stores the beat.

7.2 Register map
----------------

The registers are listed in the following table.

====== ============== ======= =============================================================
Offset Name           Access  Fields
====== ============== ======= =============================================================
0x000  ID             RO      0x53520001
0x004  CTRL           WO      [0] START, [1] OP (0 snapshot, 1 restore). Reads 0
0x008  STATUS         RO      [0] BUSY, [1] DONE, [2] RELEASED, [7:4] CODE
0x00C  IRQ_ENABLE     RW      [0] DONE interrupt enable, reset 0
0x010  IRQ_STATUS     RW1C    [0] DONE. Writing 1 clears DONE
0x014  TRIG_CTRL      RW      [0] ARM, reset 0
0x018  TABLE_LEN      RW      [8:0] entries walked, 0 to 256, reset 0
0x01C  BASE_LO        RW      [31:12] image base address bits 31:12. [11:0] read 0
0x020  BASE_HI        RW      [7:0] image base address bits 39:32
0x024  RESTORE_BITS   RW      [25:0] image length in bits that a restore reads
0x028  ACK_TIMEOUT    RW      [15:0] acknowledge time-out in clk_core cycles, reset 4096
0x02C  IMAGE_BITS     RO      [25:0] image length of the last snapshot that completed
0x030  ERR_FRAME      RO      [15:0] frame of the last error
0x034  DERR_COUNT     RO      [15:0] double-error beats of a snapshot, or frames of a restore
                              discarded for a double error, saturating
0x038  CORR_COUNT     RO      [15:0] corrected beats in the current or last job, saturating
0x040  TABLE_INDEX    RW      [7:0] table entry written next
0x044  TABLE_DATA     WO      Writes the entry at TABLE_INDEX, then TABLE_INDEX increments.
                              Reads 0
0x048  MASK_INDEX     RW      [8:5] class, [4:0] beat (0 to 23)
0x050  MASK_DATA0     RW      Mask bits 31:0
0x054  MASK_DATA1     RW      Mask bits 63:32
0x058  MASK_DATA2     RW      Mask bits 95:64
0x05C  MASK_DATA3     RW      [23:0] mask bits 119:96. A write also stores the mask beat
====== ============== ======= =============================================================

Every reset value not given is 0. Unused bits read 0. In a job that ends early,
CORR_COUNT and DERR_COUNT cover only the beats processed before the end, which may be
fewer than the beats delivered.

CTRL with START = 1 while a job runs gets SLVERR and starts nothing. CTRL with START = 0
does nothing. A write of MASK_DATA3 first updates the register, then stores the 120-bit
beat of MASK_DATA0 to MASK_DATA3 at MASK_INDEX, then advances MASK_INDEX to the next beat:
beat 23 of a class is followed by beat 0 of the next class, and class 15 by class 0. A
write of TABLE_DATA stores the entry and increments TABLE_INDEX modulo 256. While a job
runs, writes of TABLE_DATA and MASK_DATA3 get SLVERR and change nothing, neither the
table, the mask cache, the data register nor the index. Software start and such writes are
decided in the core, so a write that meets a job started by the trigger in the same cycle
is refused in the same way.

STATUS.DONE is set at the end of every job and stays set until IRQ_STATUS is written with
bit 0 set. It is also cleared when a new job starts, and by rst_core_n (section 3.2).

8. Ordering where requests meet
===============================

The outcome where two requests meet on one resource is given in the following table.

=================================================== ===========================================================
Case                                                Outcome
=================================================== ===========================================================
Table or mask write while a job runs                SLVERR, nothing changes
CTRL start while a job runs                         SLVERR, the running job is unaffected
CTRL start and trigger in the same core cycle       The trigger's snapshot runs, the CTRL write gets SLVERR
Trigger during a release, no job running            The release stops, all enables fall on one edge, a snapshot starts
CTRL start during a release                         A snapshot: the release stops, all enables fall on one edge, the job starts.
                                                    A restore: the release goes on during the check, and the enables fall when
                                                    the check has passed
Trigger during a job                                No effect on the job; the enables are already low, or during the check of
                                                    a restore they fall on one edge, and the end of the job releases them
TABLE_LEN, BASE or RESTORE_BITS write during a job  Takes effect at the next job; the running job uses the values of its start
TABLE_LEN, BASE or RESTORE_BITS write at a trigger  The snapshot takes the old or the new value
ACK_TIMEOUT write during a job or a release         A job's block RAM waits use the value of its start, and a release loads the
                                                    current value at each region
Trigger before the previous release has finished    As "trigger during a release"
Trigger at the end of a job                         A trigger first sampled high two or more clk_core edges before the edge that
                                                    posts the status is taken by the ending job, and a later one starts a
                                                    snapshot. csr_irq, if enabled, rises on the first clk_ctl_out rising edge
                                                    after the posting edge, one or two clk_core cycles later, unless a
                                                    snapshot that a trigger starts has cleared STATUS.DONE before that edge.
                                                    STATUS.CODE of the ending job stays readable until that snapshot ends
Read of a frame whose write is outstanding          The read waits for the write response
Register read during a job                          Returns the current value; counts may change between reads
rst_ctl_n during a job                              The job continues; registers return to reset values
rst_cfg_n or rst_noc_n during a job                 The job ends with code 2 or 3 after owed transfers complete
rst_core_n during a job                             The job ends; enables stay low until owed transfers complete
Trigger or start before owed transfers complete     The freeze is immediate, or follows the check of a restore, except that a start after rst_core_n is held as section 3.2 states; the first frame waits for the owed transfers
=================================================== ===========================================================

9. Performance
==============

Both jobs sustain one beat per clk_cfg cycle at the frame port, a 24-beat frame every 24
clk_cfg cycles, with a hub that returns the first read beat of a command, and each write
response, within 40 clk_cfg cycles, and with a NoC first-beat and write-response latency
of up to 145 ns. A full mask needs 0.75 image beats per ns at the AXI4 master, which eight
bursts of 16 beats in flight sustain up to that latency. Eight bursts alone would reach
154 ns, and the crossing and port registers take the rest. The debug trigger reaches all
64 enables in three clk_core cycles.
