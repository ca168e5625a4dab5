=====================================
Closing run from a clean checkout
=====================================

A fresh clone at commit 7fa4cce, with ``build/`` linked to an empty folder, ran ``make
signoff``: synthesis to GDS, the whole sign-off and every project script, in 32 minutes.
The layout carries scan_clk as one domain, the delay cells free to every repair and the
scan chains reordered by clock leaf. The sign-off command's verdict line:

::

   FAIL  record       16 of 18 items passed
           fail cell_area_um2: 9797.4, recorded as 10463 (within 209)
           fail wire_length_um: 4.8649e+05, recorded as 5.0816e+05 (within 1.02e+04)
   SIGNOFF FAIL ocelot_sre (not signed off): 28 passed; failed: record; not applicable:
   frozen, antenna, rebuilt, levels, faults

The record check failed as it must after the figures had moved. The figures of placement,
routing, power, slack and size were then renewed on the same layout with the record
option (runs/signoff.csv, commit a0089d5), and the release run of the same checkout
(run 013) passed every check. Every project script passed: the placed and final-layout
checks, the clock report in both modes at three corners, the scan shift of all 16 chains,
and each of their fault cases failed its own line. ``make hold-classes``, ``make
path-classes`` and ``make unit-sizes`` then ran on the layout with the sign-off
extraction (run 011 gives the hold classes). Their first run failed twice: a delay cell on
a clock-gate enable had no class, and the fault case meant to have no hold cells passed,
because placement repair now uses delay cells too. Commit 1375ff3 counts clock-gate
enables as register endpoints and gives the fault case the floorplan, and the rerun passed
with every fault case failing its own line.

The worst slack of each mode and corner, in ps, is given in the following table.

====== ======= ======= ======= ======= =============================================
Mode   Check   SS      TT      FF      Worst path at its worst corner
====== ======= ======= ======= ======= =============================================
func   setup   +25.1   +73.1   +95.5   rst_ctl_n to csr_bvalid (SS)
func   hold    +27.8   +18.5   +11.9   u_pair_a01.addr_q[5] to u_stage_a1 addr_in[5] (FF)
shift  setup   +1369   +1469   +1524   rst_core_n to csr_awready (SS)
shift  hold    +27.8   +18.5   +11.9   the same SRAM address bit (FF)
====== ======= ======= ======= ======= =============================================

The clock trees at each corner are given in the following table, as late arrivals in ps
from the clock report. scan_clk is judged as one domain over all 16,799 sinks.

============ ============ ============ ============ ============ ============ ============
Clock        SS latest    SS skew      TT latest    TT skew      FF latest    FF skew
============ ============ ============ ============ ============ ============ ============
clk_core     291.5        45.2         218.3        28.1         184.4        25.5
clk_ctl      265.7        11.8         199.4        9.2          163.9        7.9
clk_cfg      167.9        14.6         129.3        12.7         109.6        12.2
clk_noc      168.8        20.0         127.6        15.0         106.3        12.8
scan_clk     319.7        36.2         246.7        32.5         209.6        35.2
============ ============ ============ ============ ============ ============ ============

The worst setup path at SS and the worst hold path at FF of each class are given in the
following table, with the slack of the same path at SS, TT and FF in ps (``make
path-classes``, sign-off extraction). A crossing through an asynchronous FIFO has no hold
check, as its constraints give.

=========================== ======================== ======================== ==========================================
Class                       Setup SS / TT / FF       Hold SS / TT / FF        Setup end point, hold end point
=========================== ======================== ======================== ==========================================
Core register to register   42.4 / 337.0 / 498.0     30.5 / 18.5 / 13.1       issue_full_left[6]; unpack read_q[1] SI
Staging-bank read mux       448.7 / 517.4 / 554.5    200.5 / 187.2 / 177.0    u_pair_a01 read_data_q; u_pair_b01
SRAM inputs                 465.6 / 609.0 / 688.5    91.3 / 40.9 / 11.9       u_stage_a1 wd_in; u_stage_a1 addr_in[5]
SRAM outputs                554.4 / 592.1 / 611.4    171.4 / 179.8 / 182.6    mask_cache read_data_q; table entry
Frame port in               281.0 / 384.0 / 440.2    110.3 / 78.6 / 58.9      write_skid out_valid; read capture_data
Frame port out              384.9 / 481.4 / 534.7    139.2 / 91.4 / 63.4      frm_cmd_valid; frm_wr_data[111]
AXI4 in                     159.9 / 238.9 / 279.7    86.0 / 56.5 / 38.5       ar_skid clock-gate enable; aw_skid sent
AXI4 out                    133.5 / 234.7 / 291.2    151.6 / 96.5 / 65.0      noc_wdata[117]; noc_awaddr[32]
AXI4-Lite in                594.4 / 751.8 / 840.4    261.6 / 174.8 / 119.3    write_data_valid; write_strb[1]
AXI4-Lite out               25.1 / 75.5 / 103.0      61.5 / 33.2 / 21.3       csr_bvalid from rst_ctl_n; csr_irq
Debug trigger in            181.3 / 274.1 / 321.2    107.2 / 61.2 / 32.5      trig_q
Freeze enables out          154.6 / 250.0 / 302.4    143.7 / 99.7 / 73.3      frz_clk_en[5]; frz_clk_en[39]
Trigger fan-out             673.1 / 754.9 / 798.0    95.0 / 60.6 / 39.7       frz_clk_en[13] D; frz_clk_en[17] SI
clk_core to clk_ctl         272.1 / 303.8 / 320.7    104.7 / 68.7 / 46.7      core_ready_q SI; csr_rdata[12]
clk_ctl to clk_core         263.5 / 475.6 / 587.7    90.2 / 48.1 / 21.4       job_image_beats[6]; job_base[27]
clk_cfg to clk_core FIFO    558.6 / 689.4 / 759.0    no hold check            u_stage1 q[84]
clk_core to clk_cfg FIFO    438.0 / 600.6 / 691.8    no hold check            command_fifo read_gray[0]
clk_noc to clk_core FIFO    458.2 / 626.6 / 718.9    no hold check            u_pair_b01 write_data_q[99]
clk_core to clk_noc FIFO    563.0 / 694.4 / 762.4    no hold check            aw_skid out_data[7]
Shift mode                  1368.9 / 1469.0 / 1524.4 91.3 / 40.9 / 11.9       csr_awready; u_stage_a1 addr_in[5]
=========================== ======================== ======================== ==========================================

Three classes lie within 15 ps of their limit, each in hold at FF. The SRAM input class
(+11.9 ps, in both modes) is limited by the SRAM's 50 ps hold time, derated to 55 ps,
against a register and one delay cell in the pin channel, and rests on the typical-only
SRAM view (run 011 gives the withdrawn clock-lead trial). The core class (+13.1 ps) is a
direct scan hop between two registers on one leaf: the 27 ps clock-to-output of an SDFHx4
meets the 8 ps hold uncertainty, the 6.6 ps hold time and the 5% early and late derates on
the 180 ps clock path, of which the pessimism removal gives back 24.8 ps. The AXI4-Lite
outputs keep 25.1 ps of setup at SS on the combinational path from rst_ctl_n to the
readies, within the 191 ps that the 750 ps output delay leaves of one clk_core period.

Other figures of the run: 56,584 placed cells with taps and filler excluded (64,847 with
taps), cell area 9,797 um2, 55.9% utilization after routing, SLVT 2.93% of the cells,
hold cells 4.17% of the cell area, static IR drop 1.48% on VDD (10.3 mV) and 1.25% on VSS,
60.0 mW at TT on the workload, coverage 98.8% of lines and 98.3% of branches, mutants 28
of 30 caught and 19 of 20 in control logic. Power and IR drop rest on the typical-only SRAM
views and are estimates.
