=====================================
Scan input buffers of release 1.0
=====================================

The shift-mode timing views of release 1.0 failed their read-back on scan_in[0], because
about 106 um of wire lay between the pin and the first cell. Scan stitching places a port
buffer at every scan input pin, so the layout of run 012 was searched for the stage that
moved it. The port buffer check (``scripts/port_buffers.py``) was run on the final DEF of
run 012 for the distance from each signal pin to its first cell, and the DEF of each stage
and the log of the clock tree stage were read.

Cause
=====

After scan stitching (3_3_place_gp.def) every scan input drives its own buffer beside its
pin, scan_in_buffer_0 at (211.02, 2.16) um for example. Placement repair resized them and
left each 2.5 to 5.7 um from its pin. In 4_cts.def three of them are gone, and their pins drive cells of
the repair in the middle of the south edge. Their loads and places are given in the
following table.

=========== =================== ================== ============== ==============
Port        Buffer in 3_place   First cell, 4_cts  Place (um)     Distance (um)
=========== =================== ================== ============== ==============
scan_in[0]  scan_in_buffer_0    load_slew4413      105.14, 2.16   108.0
scan_in[11] scan_in_buffer_11   load_slew4425      148.88, 17.01  79.3
scan_in[13] scan_in_buffer_13   rebuffer4508       120.69, 2.16   92.8
=========== =================== ================== ============== ==============

The clock tree stage removed them in its setup repair, which ran on the functional
constraints ahead of hold repair. Its log shows the repair working on every cell and not
only on failing paths:

::

   [INFO RSZ-0059] Removed 458 buffers.
   [INFO RSZ-0040] Inserted 395 buffers.
   [INFO RSZ-9969] Before detailed routing all cells are sized together, for slack and
   area, whichever ends fail: most of these are on paths that met.

In the functional mode the scan inputs are bound only by a maximum delay of one clk_core
period, which they meet by far, so their nets were buffered again for area and slew, with
the new buffer placed near the loads. The chain reorder in the
same stage removed only one buffer, one without loads (``Scan order: 21 runs, 15501 scan
inputs moved, 1 buffers without loads removed``). The port buffers were ordinary cells to
the repair, since the flow marks none of them.

Every port
==========

The same run of the check covers every signal port. The ports whose own buffer the repair
of the clock tree stage replaced are the three scan inputs above, scan_out[4], [12] and
[15], rst_core_n (first cell 51.4 um from its pin) and noc_bready (16.6 um). The scan
outputs are driven from the end of their chains, so their buffers stand 44 to 377 um from
their pins by design, and the shift-mode views read them back within 1 ps. The other ports
were buffered by the flow at placement, and global placement puts those buffers between
the pin and the logic. Their distances are given in the following table.

========= ====================== ========= ============ ============ =========
Direction Ports with one buffer  Up to 10  10 to 20 um  20 to 40 um  Over 40
========= ====================== ========= ============ ============ =========
Input     403                    315       45           38           5
Output    478                    435       5            11           27
========= ====================== ========= ============ ============ =========

The largest are the AXI4 outputs on the east edge (noc_arlen[3] at 65.7 um) and a group of
frame outputs at the south-west corner (45 to 57 um). The functional views sample
frm_rd_data[0], frm_wr_data[0], noc_rdata[0], noc_wdata[0], csr_wdata[0], csr_rdata[0],
dbg_trig and frz_clk_en[0], and each agreed with flat timing within 3 ps in run 012.
rst_core_n was not sampled by the read-back of release 1.0. The read-back of release 1.1
times its combinational path to csr_awready in shift mode, and the view agreed with flat
timing within 1.0 ps at every corner (run 016), so its 51.4 um net did not upset the view
on that path. Its paths in the functional mode are not read back.

scan_en reaches the root of its buffer tree 74.4 um from its pin. It is held by case
analysis in both modes, so the views carry no arc from it.

Fix
===

Release 1.1 brings a buffer to each of the three scan input pins by an ECO on the released
database (run 015). The flow's scripts stay as released, so that ``make final`` still
rebuilds the database of run 012. The change for the next full build is in scan stitching:
each scan port buffer is marked do-not-touch when it is created, so that no repair can
remove or resize it, and the port buffer check joins the final-layout check for every
scan input. The check fails the released layout on the three scan inputs above, which
serves as its fault case.
