=========================
Ocelot-SRE Design Review
=========================

1. Scope
========

The plan was reviewed before any design work by reviewers who had only the requirements
and the plan, a second set of cases was raised later against the same plan, and the plan as changed
during the design was reviewed again in the same way (rows V1 to V10). The changes
after the first routed sign-off (power grid, AXI4-Lite readies, clk_ctl_out in shift mode
and repair in both modes) were reviewed in the same way (rows L1 to L6), and so was the scan clock as one domain
(rows C1 to C10). A clock lead at the SRAMs was reviewed the same way before its trial
(rows S1 to S4), and the change was withdrawn after it. The restore check of release 1.2
was reviewed the same way before its RTL was frozen (rows E1 to E10), and the power and area
recovery plan of release 2.0 before its first layout (rows P1 to P7), and the plan of the
1.25 GHz grade before the first layout of release 3.0 (rows G1 to G6), and the port
mends of releases 2.1 and 3.1 before their layout (rows F1 to F7), and the AXI4-Lite readies
and captures that change only on clk_ctl edges before their layout (rows K1 to K10). Each
finding below names a failing case that was worked through the plan, the fix that the
specification now carries, and the test or run that covers it. Bench runs are named by
their plusargs (``test=workload`` and so on), unit runs by their testbench. Runs records
are kept with the run table.

2. Findings
===========

The findings are listed in the following table. Severity is S (serious) or M (minor).

.. list-table::
   :header-rows: 1
   :widths: 6 30 4 30 30

   * - No.
     - Failing case
     - Sev.
     - Fix
     - Covered by
   * - R1
     - With four 16-beat bursts outstanding, a full-mask restore at 100 ns NoC latency takes
       about 33 clk_cfg cycles per frame against 24.
     - S
     - Eight bursts outstanding in each direction. The interface states the latency that
       this sustains (145 ns, after the crossing and port registers).
     - ``test=workload`` (100 ns latency model, both directions, FIGURE lines);
       ``tb_noc_master`` rate at 100, 145 and 150 ns
   * - R2
     - A staging read takes five to six cycles, and the drain and unpacker waited on it,
       so the rate depended on CROSSING_FIFO_DEPTH.
     - S
     - An 8-beat return queue after bank select, reads issued ahead against its free
       entries, shared by drain and unpacker.
     - ``test=workload`` at the chosen depth; ``tb_noc_master`` at depth 6 (0.99 beats per
       ns); ``tb_staging_banks`` (2048 beats in 2048 cycles)
   * - R3
     - An image of 1,096 beats and 112 bits never reached DDR, because a part-filled bank
       and a part-filled accumulator were never flushed.
     - S
     - Zero padding at the end of the walk, drain of the part-filled bank, a final burst of
       1 to 16 beats, image length reported, restore reads exactly that length.
     - ``test=images`` (images ending mid-beat, mid-burst, mid-bank, a 7-beat image);
       ``tb_staging_banks`` lengths 0, 7, 1023 to 3000
   * - R4
     - A freeze two cycles after a release let regions 60 to 63 pass the block RAM check
       on an acknowledge that had never gone low.
     - S
     - The four-phase acknowledge rule with a time-out, made ordered by case C3.
     - ``test=trigger``; ``tb_cut_sequencer`` stale acknowledge case
   * - R5
     - rst_core_n alone moved a Gray pointer on one side only, the NoC side sent stale
       storage, and late responses of an aborted job were counted by the next job.
     - S
     - Every crossing FIFO reset on both sides by either reset, no port accepting in reset,
       owed transfers counted on the port side and completed before status or a new job.
     - ``test=reset_core``, ``test=reset_ctl``, ``test=reset_cfg``, ``test=reset_noc``,
       ``test=noc_error``; ``tb_noc_master`` and ``tb_frame_port`` reset and abort sweeps
   * - R6
     - A restore merged a beat with two flipped unselected bits and wrote it with fresh
       check bits, hiding the corruption from the fabric.
     - S
     - Frames commit at their last beat, and a frame with any double error is discarded
       and stops the restore with its address.
     - ``test=ecc``; ``tb_frame_datapath`` restore double error
   * - R7
     - At depth 6 the reflected Gray pointer wraps from 1110 to 0000, and an empty reader
       could see five entries and read four stale ones.
     - S
     - A symmetric Gray sequence of 2D codes, one bit changing at the wrap.
     - ``tb_async_fifo`` at depths 6, 8 and 10 with wraps at full and empty (fails with the
       plain code)
   * - R8
     - The stage budget of 780 ps ignored scan flop overhead, skew and derate, so a
       16-operand 7-bit sum of about 750 ps missed.
     - S
     - Prefix count split over two stages, budget restated at about 690 ps, 30 ps of skew
       allowance before the tree, LVT on the datapath.
     - Trial placement at the slow corner (runs record 001)
   * - R9
     - With clk_core entering at the south, clk_ctl insertion reached about 635 ps against
       420 ps, and every clk_core to clk_ctl path needed hold buffers.
     - S
     - clk_core enters on the north edge, the divider beside it clocked from the root
       ahead of balancing, the clk_core tree balanced to the clk_ctl registers.
     - Clock report of the final layout, each domain at SS, TT and FF in both modes
       (``make clock-report``); sign-off clocks
   * - R10
     - The plan's structures give about 14,500 registers and 8,600 um2, so a 200 um core
       would sit at 59%.
     - M
     - Outline started at about 208 um and derived from the measured area.
     - Floorplan check on the placed design (runs record 001: 212.2 um core, 54.7%)
   * - R11
     - A divider flop without reset stays unknown in four-state simulation.
     - M
     - The divider is reset by rst_core_n, and clk_ctl stops while that reset is
       asserted. Refined by case C4.
     - Four-state reset run; ``test=reset_core`` (register bank kept)
   * - R12
     - Start frame 65,500 with a run of 64 wrapped to frames 0 to 27.
     - M
     - Such an entry ends the job with a table error before any of its frames.
     - ``test=ecc`` table case; ``tb_frame_sequencer`` wrap cases
   * - C1
     - After a restore, a user flop changes, and a hub that returned stored check bits
       would make the next snapshot correct the flop back to its old value.
     - S
     - The interface requires the hub to compute check bits from the contents captured at
       each read.
     - ``test=workload`` (fabric model changes flops between jobs and encodes on read)
   * - C2
     - rst_noc_n alone mid-burst: whether the owed count survived was undefined, so the
       next job's beats could complete the old burst.
     - S
     - Each port-domain reset clears its owed counts and resets the partner's transactions.
     - ``test=reset_noc``, ``test=reset_cfg``
   * - C3
     - A freeze four cycles after region 63's release, with a stale high acknowledge, met
       both phases of the unordered rule and counted the region as frozen while it ran.
     - S
     - The rule is ordered: low after the enable rose, then high with the enable low. Any
       low sample clears frozen.
     - ``test=trigger``; ``tb_cut_sequencer`` stale acknowledge case
   * - C4
     - rst_core_n falling 40 ps after a clk_ctl rising edge cut the high phase short, so
       some registers saw the edge and others did not.
     - S
     - The divider's reset is synchronized to clk_core on both edges and applied as a
       synchronous reset.
     - ``test=reset_core`` clock monitor; ``tb_clock_reset`` reset at every offset
   * - C5
     - After a core reset, region 0 was released while its frame write was still
       outstanding, and the late write overwrote running flops.
     - S
     - Enables stay low after a reset or any job end until both ports report that they
       owe nothing, then release in order.
     - ``test=reset_core``; ``tb_frame_sequencer`` core reset case
   * - C6
     - The AXI4 port withdrew an offered AWVALID or WVALID when rst_core_n was asserted
       alone, which AXI4 forbids.
     - S
     - An offer in progress is held until taken and then counts as owed.
     - ``tb_noc_master`` and ``tb_frame_port`` core reset during an offer
   * - C7
     - Eight bursts in flight reach 0.75 beats per ns only up to 154 ns, and the crossing
       and port registers take about 9 ns of that, so 150 ns gave 0.748.
     - M
     - The interface states 145 ns.
     - ``tb_noc_master`` rate at 145 and 150 ns
   * - V1
     - A W beat offered before its AW, then rst_core_n alone: the AW was never offered and
       was dropped, and two address-less beats would join the next job's first burst.
     - S
     - A burst's W beats leave only once its AW is on offer, and an AW on offer is held
       until taken, so the rest of that burst counts as owed and is sent as zero beats.
     - ``tb_noc_master`` protocol monitor (W beat before its AW is offered) and core reset
       during an offer; ``test=noc_error`` case of rst_core_n with a write beat on offer
   * - V2
     - A slow region released before it had frozen raised its late acknowledge just after a
       second trigger, counted as frozen, then ran its memory ports while its block RAM
       frames were read.
     - S
     - The release raises a region only after its acknowledge was seen high since the
       enable fell, or after ACK_TIMEOUT cycles there. Low samples count from the third
       cycle after a rise.
     - ``tb_cut_sequencer`` slow region, time-out, late acknowledge and sample-mask cases;
       ``test=trigger``
   * - V3
     - A table write executed in the core as rst_core_n asserted got SLVERR, although the
       entry may have been stored.
     - M
     - The interface states the outcome: the entry may be stored, the index does not
       advance, a retry is safe.
     - ``tb_control_regs`` command met by a core reset
   * - V4
     - rst_ctl_n alone between AW and W left a master that was not reset waiting for B.
     - M
     - The interface requires the outside AXI4-Lite master to be reset with rst_ctl_n.
     - Integration requirement; ``test=reset_ctl`` resets the bench's master with it
   * - V5
     - clk_ctl can give one more edge after rst_core_n falls, and the slave could accept a
       CTRL write while the core was in reset.
     - M
     - The AXI4-Lite readies are also gated by the core's synchronized reset; the interface
       states when clk_ctl_out stops.
     - ``tb_control_regs`` write held by a core reset; four-state reset check
   * - V6
     - A CTRL start during an ordinary release, a trigger before owed transfers complete and
       a held command meeting rst_ctl_n had no stated outcome.
     - M
     - The interface states each: the start freezes like a trigger, the first frame waits
       for owed transfers, rst_ctl_n withdraws a command not yet executed.
     - ``test=trigger`` (trigger during a release); ``tb_frame_sequencer`` post-reset cases
   * - V7
     - A job ending while a read command sits in the command FIFO could see the port quiet
       before the command was offered.
     - M
     - Already handled: the core's quiet needs the port side's echo of the abort and empty
       FIFOs on two successive cycles.
     - ``tb_frame_port`` abort swept over 96 offsets
   * - V8
     - A mask a few bits larger than the image passed the whole-beat length check and shifted
       every later bit.
     - M
     - The restore compares the bits used with RESTORE_BITS exactly and ends with code 8.
     - ``tb_frame_datapath`` length cases off by 1 to 10 bits; ``test=hazard``
   * - V9
     - The specification still gave depth 8, and the rate at depth 6 was not shown.
     - M
     - The specification gives depth 6 with the trial counts and the measured rate.
     - ``tb_noc_master`` at depth 6 and 145 ns
   * - V10
     - A freeze that meets a release can leave an enable high for two cycles, and a short
       acknowledge pulse could be missed by the synchronizer.
     - M
     - The interface requires each acknowledge level to last two core cycles, and the
       release now waits for the answer.
     - ``tb_cut_sequencer`` sample-mask case
   * - L1
     - Each SRAM pin channel leaves 8 um of rows between halos, and an M7 strap pair falls
       inside it for only about 29% of positions, so a channel's rails could lose their
       path to the M8 mesh once the M5 to M8 stacks are gone.
     - S
     - No change. The channel rails reach the mesh through the M5 and M6 straps to the
       nearest M7 pair outside the channel, and each SRAM grid carries an M7 pair of its own.
     - Sign-off grid (check_power_grid on both nets) and ir; final-layout check
       supply_VDD and supply_VSS
   * - L2
     - The clk_ctl_out delay chain would be sized before the tree, where the divider's early
       clock does not show, and need 124 ps at SS rather than about 100.
     - M
     - Already handled: the chain is sized after the tree with propagated clocks, until the
       shift-mode hold slack at the port is 25 ps.
     - Sign-off slack output_hold/shift at SS, TT and FF
   * - L3
     - With the ready registers holding their value through a core reset, the readies rose
       one clk_ctl_out edge later than the plan said.
     - M
     - The interface states when the readies rise after rst_core_n. The gate became a
       two-stage reset synchronizer of the clk_ctl domain, which the crossing rule for
       resets requires.
     - ``test=reset_core``; sign-off crossings reset/rst_core_n
   * - L4
     - Each 0.544 um M7 strap blocks 0.72 um of tracks with its spacing, about 7% of M7, not 5%.
     - M
     - The specification gives about 7%.
     - Sign-off routing (no router violation)
   * - L5
     - An asynchronous clear of the divider would cut a clk_ctl phase short.
     - M
     - No fault: the divider reset is synchronous on both edges.
     - ``tb_clock_reset`` at 270 offsets
   * - L6
     - The deck's rule that a V6 cut match its M7 width might fire on square cuts in a
       0.544 um strap.
     - M
     - No change needed: the deck found no marker of a class that stock blocks lack.
     - Sign-off drc
   * - C1
     - A scan_clk port beside the clk_core root still left the clk_noc feed of about 300 um
       on a buffer chain, so clk_noc set the latest mean (385 ps on placement estimates) and
       the latest sinks would stand near 400 ps at SS.
     - S
     - The clock pins moved to the middle of the north edge, the port drives the clk_core
       and clk_ctl multiplexers directly, and the clk_cfg and clk_noc feeds are chains of
       SLVT inverter pairs. The routed layout reaches every scan_clk sink within 320 ps at
       SS (run 010).
     - Clock report in shift mode at SS, TT and FF
   * - C2
     - The balance loop could move the reference branch too, so every branch climbed with
       16 ps delay buffers against a 10 ps tolerance.
     - S
     - The reference is the latest branch without a delay buffer and never gets one, and
       no branch has a buffer added after one was taken out, or the reverse.
     - Tree-stage and global-route logs name the reference and show it without delay
       buffers (run 010)
   * - C3
     - The 80 ps skew of one domain was not budgeted across four trees, and the balance
       reads SS alone, so the trees could drift apart at TT and FF.
     - S
     - The specification derives the budget (means within 10 ps, each tree at most 45 ps).
       The report judges all three corners.
     - Clock report in shift mode: 36.6, 31.5 and 33.8 ps at SS, TT and FF (run 010)
   * - C4
     - With both modes loaded, the global-route balance read shift arrivals for the
       functional clk_core against clk_ctl balance.
     - M
     - Each balance on global routes measures one mode, with the other mode's
       multiplexers switched away from its clocks.
     - Global-route log against the routed clock report (run 010)
   * - C5
     - The clk_ctl_out delay chain could stop at its buffer cap short of its 25 ps margin
       without an error.
     - M
     - The cap is 24 buffers, and the tree stage stops with an error when the margin is
       not met.
     - Tree-stage log; sign-off slack output_hold/shift at SS, TT and FF
   * - C6
     - scan_clk on the north edge while the scan data pins stay south makes the test
       controller deliver the clock and data at opposite edges.
     - M
     - The integration notes give the shift budgets and the scan_clk position, so the top
       routes both within them.
     - Shift-mode timing views of the hand-off
   * - C7
     - A feed along the north edge would cross the eFuse keep-out on its way east.
     - M
     - The chains turn south 38 um short of the east die edge.
     - Final-layout checks keepout_cells and keepout_wires
   * - C8
     - The specification gave the clock pins no positions, and a switching clock output
       sat 0.4 um from the scan_clk input in the first trial.
     - M
     - The specification gives a window to each of clk_ctl_out, clk_core and scan_clk, 4 um
       or more apart, and the placed check holds the pins to them.
     - Placed check clock_pins, with its fault case
   * - C9
     - Lockup latches are the earliest sinks, and whether they count in the domain's skew
       was not stated.
     - M
     - They count, with their falling-edge arrival less half a period.
     - Clock report in shift mode
   * - C10
     - The shift-mode clock report had no fault case, and the sign-off clock checks hold no
       insertion limit for scan_clk.
     - M
     - A shift-mode fault case must fail on the scan_clk line, and the specification names
       the clock report as the judge of scan_clk.
     - ``make clock-report`` fault case fault_shift
   * - S1
     - An SRAM clock 30 ps ahead of its input registers becomes the earliest sink of clk_core
       and of scan_clk, and nothing in the flow kept the lead inside the 80 ps skew limit.
     - S
     - Withdrawn. The trial left scan_clk with 67.8 ps of skew at SS, against 36.2 ps
       without the lead, for 500 fewer hold cells.
     - Clock report in both modes at SS, TT and FF (run 011)
   * - S2
     - The lead was set on SS arrivals, while its hold benefit is wanted at FF, and hold is
       set by the earliest launching register rather than their mean.
     - S
     - Withdrawn with S1. The SRAM input class keeps its delay cells, and its worst path
       is reported at every corner.
     - ``make path-classes``, SRAM inputs (run 012)
   * - S3
     - Hanging the SRAM buffer higher in the tree loads that net and moves every register
       below it, and a weak drive over a long wire could break the clock slew limit.
     - M
     - Withdrawn with S1. The trial raised the scan_clk insertion from 319.7 to 332.5 ps.
     - Clock report (run 011); sign-off clock slew (run 013)
   * - S4
     - The hazard table named earlier SRAM clocks as the cause of the hold risk, while the
       cause is the SRAM's 50 ps hold time against short pin-channel paths.
     - M
     - The hazard keeps the wording of the requirements, and the run records give the
       mechanism.
     - Hold classes (run 011)
   * - E1
     - With the valid flags and the sum behind their own clock gates, a gate that closes
       after the last count leaves the valid flag set, so the sum keeps adding and a correct
       image ends with code 8. A sum behind a shut gate is also never cleared.
     - S
     - No new register sits behind a clock gate. Valid flags load every cycle with a
       synchronous reset, and the sum is cleared at the start of every job.
     - ``test=hazard``, whose restore check cases run restores one after another and an
       empty table after full ones
   * - E2
     - A 120-bit count in one core stage needs about 11 full-adder levels, about 0.9 to
       1.1 ns at SS against 690 ps of logic.
     - S
     - The count takes two stages (eight 15-bit groups, then their sum), the count is
       registered again beside the sequencer, and the multiply is split in two parts.
     - Sign-off setup at SS, TT and FF on the release 1.2 layout
   * - E3
     - Entries taken one after another, 30 cycles each, leave no margin in the 8,224-cycle
       bound once the count is pipelined.
     - M
     - The next entry is taken with the last read of the current one, and RUN is kept
       from that read, so each entry takes 24 cycles (6,158 for 256 entries).
     - ``test=hazard``, restore check case e (FIGURE restore_check_cycles)
   * - E4
     - A trigger after the check has failed but before BUSY falls leaves every region
       frozen, because only regions frozen during the check were to be released.
     - S
     - The end of the job releases when the job's freeze or a trigger froze the regions at
       any time up to and including the cycle that posts the status.
     - ``test=hazard`` restore check case j (a trigger at each of 24 cycles around the end
       of a failed check); ``make bench-faults-1.2`` rows post_cycle and end_trigger. With
       csr_irq at cycle I, the case requires the ending job to take a trigger at I - 4 or
       earlier and a snapshot to start from one at I - 1 or later, and allows either at
       I - 3 and I - 2, since zero-delay simulation can raise csr_irq on the posting edge.
       csr_irq must rise for the ending job where section 8 says it does (run 028).
   * - E5
     - A trigger during a check that overlaps a release falls under two rules: the
       release rows start a snapshot, the job rows start nothing.
     - M
     - While a job runs, its check included, a trigger only freezes. The release rows apply
       only while no job runs.
     - ``test=hazard`` restore check case k (a trigger during a failing check, and during a
       failing and a passing check that meet a release); ``make bench-faults-1.2`` rows
       release_row and busy_check. Case m: a trigger during a passing check with no
       release in progress (run 028).
   * - E6
     - The walk's own code 8 hides a broken check, since the earlier length cases accept
       any prefix of the walk. After a passed check the walk's length checks cannot be
       reached.
     - S
     - The bench predicts the check up front, and a restore that ends in it must show no
       enable fall, no AXI4 read and no frame command. The walk's checks stay as a
       backstop, listed where coverage or mutants find them unreached.
     - ``test=hazard`` with its restore check cases; ``make bench-faults-1.2``
   * - E7
     - The released netlist keeps only bits 6:0 of the captured RESTORE_BITS, so a compare
       with all 26 bits adds 19 registers that the plan did not count.
     - M
     - The compare reads bits 25:7 from job_image_beats, which holds them until
       freeze_req rounds it up after the check.
     - ``test=hazard`` restore check cases (lengths that are not multiples of 128);
       equivalence of the release 1.2 layout (run 019)
   * - E8
     - A TABLE_LEN above 364 can overflow a 26-bit sum, so a wrapped sum could pass.
     - M
     - The sum has 27 bits, which a TABLE_LEN of up to 511 cannot overflow.
     - ``test=hazard`` restore check case i (largest sum)
   * - E9
     - The plan did not say how the ECO adds its cells, registers and gates to the frozen
       layout, and a new clock gate on a leaf would put its registers about 97 ps after
       the earliest sink.
     - S
     - No new clock gate. Section 9 of the specification describes the patch, the clock
       leaves, the chain stitching, the repair and the frozen table.
     - Clock report in both modes at SS, TT and FF, scan shift of all 16 chains and the
       frozen check on the release 1.2 layout
   * - E10
     - The plan left unstated when the bound starts and ends, what RELEASED shows during a
       check, what writes of the job parameters do during it, and port resets during it.
     - M
     - The interface description states each.
     - ``test=restore_check`` for the bound and RELEASED; case l for rst_cfg_n during a
       passing and a failing check and rst_noc_n during a passing one; ``make
       bench-faults-1.2`` row check_reset. Case n: writes of the job parameters during a
       passing and a failing check, and rst_noc_n during a failing check (run 028, ``make
       bench-faults`` row live_check_length). A port reset between the failure of a check
       and its status has no case, since the interface gives no instant for that failure.
   * - P1
     - An SRAM clock gate in place of the leaf buffer copy arrives late at the macro pin.
       Release 1.2 needed BUFx12f and BUFx16f in SLVT there (about 29 ps at SS), and an
       ICGx1 to ICGx5 in RVT takes up to 75 ps, so the SRAM clock would lag by about 46 ps
       at SS and 19 ps at FF, past the skew and scan_clk insertion limits, with hold at
       the SRAM input buses below zero at FF.
     - S
     - The gate cell is chosen from every drive (ICGx1 to ICGx8DC) in SLVT, LVT and RVT for
       the nearest match at both corners, and a gap over 10 ps at either corner stops the
       flow (specification sections 7.5 and 11.2, hazard 1).
     - The flow's per-SRAM gaps at SS and FF in the release 2.0 run record; clock report
       in both modes at SS, TT and FF; the SRAM input hold class and the read stage's
       setup against run 021
   * - P2
     - The access share was stated in clock edges without saying whether a falling edge
       counts, u_mask1 was missing, and the bench draws its tables at random, so the
       margin of 0.4 mW on macro power was thin.
     - M
     - Accesses per macro cycle, each costing both edges, in a table of all eleven
       macros. The macro bound is 18.0 mW, a third of the gated clock-pin power above the
       plan.
     - Sign-off power of the release 2.0 layout (macro_power_mw goal); the bench's seed
       stays the sign-off command's, which is listed as a limit of the estimate
   * - P3
     - About 600 port cells of release 1.2 were HB delay cells that served as hold delay
       too. Fixed and do not touch from the resize stage on, the port buffers keep their
       first size, so those ports need hold cells of their own: a few hundred cells, not
       30 to 60.
     - M
     - The plan counts 300 to 650 cells and 15 to 35 um2 for the port buffers and their
       hold cells. Delay cells become BUFx2 at insertion.
     - Cells by kind and hold cells by cause on the release 2.0 layout against run 021;
       port buffer check with its two fault cases
   * - P4
     - The surplus hold trial judges the slow and fast scenes only, and two cells on one
       path separated by a gate can both go in one round (75 ps of slack, two 44 ps cells,
       -13 ps after). SRAM input cells rest on a typical-only view.
     - M
     - SRAM input cells stay, the delay taken is the larger of rise and fall, and the hold
       repair after each trial round restores any path that falls short. The trial is
       judged by two layouts, with and without it.
     - Both layouts' hold cells by cause and worst hold slack at global route, and the
       cells that repair puts back, in the release 2.0 run record
   * - P5
     - The margins did not follow from their stated rules (10% of 529 um2 is 53, not 200;
       the measures added to about 9,983 um2, not 9,990) and left out the port hold cells.
     - M
     - Each margin has its own stated rule (2% of cell area from the spread of runs 010 to
       012, a third of the gated clock power, synthesis counts from the release 2.0 RTL).
     - Specification section 11.3; the goals of the release 2.0 configuration
   * - P6
     - Two rejections gave reasons that do not hold: both modes hold scan_en by case
       analysis, so no mode times its tree, and downsizing is an area measure as well as a
       leakage one.
     - M
     - The reasons are corrected: the scan_en tree follows slew and fan-out limits and
       was not tried leaner, downsizing for area was not tried in this release, and the
       sign-off RTL compare is the binding reason against a new register polarity.
     - Specification section 11.2
   * - P7
     - Section 2.5 still said that no restore check register sits behind a clock gate,
       and nothing checks release 2.0 against the function of release 1.2.
     - M
     - Section 2.5 now describes the gates of release 2.0. The locked release 1.2 bench,
       its restore check cases included, runs unchanged on the release 2.0 RTL and on its
       final netlist.
     - Sign-off bench and gate-level simulation of release 2.0 (all twelve runs);
       ``make bench-faults`` and ``make bench-faults-1.2``; scan shift of all 16 chains
   * - G1
     - The plan bounded the paths from rst_core_n and rst_ctl_n to the AXI4-Lite readies
       by one clk_ctl period on the premise that clk_ctl_out rises at most once more, on
       the first clk_core edge. The divider's reset passes a two-stage synchronizer, so a
       clk_ctl_out high at the assertion falls on the first edge and rises on the second.
       With an assertion 10 ps before a fall, that rise comes 810 ps later, and the bound
       lets a handshake complete then.
     - S
     - In release 3.0 the paths from rst_core_n were bounded by one clk_core period and
       200 ps, the least latency of clk_ctl_out at its pin, less its 48 ps of uncertainty.
       From releases 2.1 and 3.1 on, no path runs from rst_core_n to the AXI4-Lite outputs
       and the readies change only on clk_ctl edges (rows F2 and K1 to K10), so that bound
       is gone. The paths from rst_ctl_n, whose master is reset with it, keep one clk_ctl
       period.
     - Sign-off slack of release 3.0 (run 025); ``make ready-window`` from run 029
   * - G2
     - The AXI4-Lite slave takes a request on arready_q, awready_q or wready_q alone while
       the pin's ready is also gated by core_live. With rst_core_n asserted 700 ps before
       the last clk_ctl_out rise and arvalid raised in that phase, the slave takes the
       read address that the master still holds, answers it after the reset and takes it
       again.
     - S
     - Each ready pin is its registered ready and the synchronized rst_ctl_n alone, and
       each capture takes the registered ready (rows F2 and K1 to K10).
     - ``test=reset_core`` case of a TABLE_DATA write or an ID read held across the start
       of a core reset; ``make bench-faults`` rows awready_async, wready_async and
       arready_async
   * - G3
     - The core stage budget divided 606 ps by 1.05 (577 ps), where section 8.1 keeps
       0.929 of the remaining time (563 ps).
     - M
     - Both budgets follow the rule of section 8.1.
     - Specification section 12.3
   * - G4
     - The planned cell area and hold share had no trial figure behind them, the cell
       area margin of 200 um2 was smaller than the 246 um2 spread it cited, the run that
       gives the trial figures had no record, and the SRAM rows were not marked as
       estimates.
     - M
     - The plan takes trial c's figures, the cell area margin is 250 um2, run 024 is
       recorded, and the SRAM rows are marked as estimates.
     - Specification section 12.5; goals of the 1.25 GHz configuration; run 024
   * - G5
     - With power and IR drop open at 800 ps, release 3.0 cannot reach SIGNOFF PASS. A
       design description with period_ns of 0.799 and target_ns of 0.8 would let the
       sign-off run pass them.
     - S
     - Not taken. The design description keeps 800 ps. The bench releases its resets at
       30.25 ns, off every clock edge, from releases 2.1 and 3.1 on, and release 3.0 was
       measured at 799 ps by ``make power-799``.
     - Power and IR checks of the sign-off runs of run 027 at 800 ps; ``make power-799``
       for release 3.0
   * - G6
     - The interface description still gave clk_core at 1.0625 GHz only, and 7.71 ns for
       the release bound, which is 7.0 ns at the 1.25 GHz grade.
     - M
     - Both figures are now given for each grade.
     - Interface and Register Description, sections 2.1 and 3.3
   * - F1
     - A restore whose stages stall on a missing read beat within a frame, whatever the
       write side holds, hangs with a hub that returns read beats only as write beats
       arrive, or one that returns the next frame's first beat and then waits for the
       last write beat of the frame before.
     - S
     - The stages stall on a missing beat only while a beat waits on the write side, so
       they move on without a beat whenever the write side is empty.
     - ``test=hazard``: a 12-frame restore with each of the two hubs (run 028, 24.00
       and 74.67 clk_cfg cycles a frame at 800 ps); ``make bench-faults`` row
       any_beat_stall puts the first rule back, and the second hub's case catches it. On
       this design the first hub never has to hold a beat. The capacity derivation of
       Block Specification, section 2.2
   * - F2
     - The AXI4-Lite readies fall without a clock edge. On a clk_ctl_out rising edge less
       than one clk_core period after rst_core_n is asserted, the capture can see
       core_live low while a master with a long input delay still sees the ready high, so
       that master counts a request as taken that the slave never answers. RTL simulation
       cannot show it.
     - S
     - The readies change only on clk_ctl edges and each capture takes the registered
       ready of its pin, so the slave takes a request exactly when the master sees it
       taken, at any instant of the reset (rows K1 to K10). The rule for the top is
       withdrawn.
     - ``make ready-window`` at SS, TT and FF of both grades (no path from rst_core_n to
       an AXI4-Lite output or a clk_ctl register but core_ready_q); ``make ready-sim``,
       routed netlist with SS and FF delays (it failed 45 of 192 cases at each corner on
       the layout of commit 634f8cf); run 029
   * - F3
     - The unit benches and proof scopes were not changed with the RTL: the datapath bench
       left frd_more open, and the NoC slave model failed every write beat before its
       address.
     - S
     - The datapath bench announces its next beat a cycle ahead as the read FIFO does, the
       slave model holds early beats until their address is taken, and the proof scopes
       take the new inputs as free inputs.
     - ``make unit``; ``make proofs``
   * - F4
     - A beat alone in the read FIFO is popped a cycle later than before, which leaves one
       more entry in use at depth 6 and could cost the rate.
     - M
     - Measured. The rate stays 24.00 clk_cfg cycles a frame in both jobs at depths 6, 8
       and 10 at both grades, and with a hub latency of 40 clk_cfg cycles.
     - ``make bench-depths`` (FIGURE lines of test=workload); run 027
   * - F5
     - The new stall cone runs from the read FIFO's pointers across units into the stall
       register, and the capture gates share the AND gate of the worst setup path.
     - M
     - Timed in the layout of releases 2.1 and 3.1.
     - Sign-off slack of run 027
   * - F6
     - The capacity figure of the plan counted 2 beats of margin per depth step instead of
       4, and left out the gap that can stay in the stages.
     - M
     - The derivation gives 13 + 2D places and at least 12 + 2D beats held.
     - Block Specification, section 2.2
   * - F7
     - Depth now also decides whether a hub that runs one command at a time completes:
       below 6 it would hang.
     - M
     - Every legal depth (6 to 10) holds a frame. The hazard table lists it.
     - Block Specification, section 10, hazard 11; ``test=hazard`` at depths 6, 8 and 10
   * - K1
     - The slave still takes requests on the clk_ctl_out edges after rst_core_n is asserted
       and before clk_ctl_out stops, while the core is already in reset. A TABLE_DATA write
       on offer is taken on such an edge.
     - S
     - Kept, and stated in Interface and Register Description, section 3.2: a request can
       be taken on each of those edges (one, or two for an assertion in a clk_core edge's
       setup and hold window), at most one on each channel, and is answered once after the
       reset. The proposed fix, a core reset asserted from the divider's synchronizer chain
       after the last clk_ctl_out edge, would make the core reset synchronous, need
       clk_core through every core reset and at power-on, and move every core reset effect
       of section 3.2. It was not taken.
     - ``test=reset_core`` (requests held across the start of a core reset, a request
       offered while clk_ctl_out still runs and one offered while it is stopped);
       ``make ready-sim``
   * - K2
     - A command write taken on such an edge, or waiting for the core, gets SLVERR if the
       slave sampled the core's reset before the clock stopped, and is otherwise executed
       after the release with OKAY. The plan gave only the first outcome.
     - M
     - Section 3.2 gives both outcomes, and that TABLE_INDEX and MASK_INDEX advance only
       with OKAY.
     - ``test=reset_core``; ``make ready-sim`` checks TABLE_INDEX against each response
   * - K3
     - A pulse of rst_core_n between two clk_core edges resets the core but never stops
       the divider.
     - S
     - Outside the interface: each reset must be held low for at least two cycles of the
       slowest clock (section 3.2), which both synchronizers of rst_core_n see. No change.
     - None. The minimum width is the top's to keep.
   * - K4
     - At a release inside a clk_core edge's window the divider's synchronizer can release
       one edge before the core's, so a request held on a ready that stayed high is taken
       on the first clk_ctl_out edge while the core's synchronized reset is still low.
     - S
     - Stated in section 3.2: a command write taken there gets SLVERR, since the slave
       samples the core's reset on that edge, and a register access is answered normally.
       Clearing the readies while the clock is stopped would need an asynchronous clear or
       a clk_core term at the pins, the kind of path that this change removes. Not taken.
     - None. Zero-delay and routed-delay simulation resolve both synchronizers alike.
   * - K5
     - core_ready_q is a one-register synchronizer, and where the clock does not stop after
       it samples the fall its loads have less than a clk_ctl period to resolve.
     - M
     - Kept from release 1.0. ``make ready-window`` records the setup slack from
       core_ready_q to its loads at every corner (over 1.2 ns at TT in run 029).
     - ``make ready-window``; sign-off crossings check
   * - K6
     - With the readies registered, a ready pin that changes before the clk_ctl_out edge
       reaches the master would again split master and slave.
     - M
     - The constraints keep the AXI4-Lite output budgets at clk_ctl_out with a minimum of
       0 ps, so the output hold check covers it.
     - Sign-off slack (output hold in both modes at SS and FF, both grades)
   * - K7
     - The planned structural check looked only at the outputs and the capture flags, so
       a second path from rst_core_n into the clk_ctl domain would pass.
     - M
     - ``make ready-window`` fails on any path from rst_core_n, through a clear or not, to
       an AXI4-Lite output or to any clk_ctl register but core_ready_q. It needs the
       layout, so it runs in ``make signoff`` and not in CI.
     - ``make ready-window`` and its fault case (rst_ctl_n taken as the core reset)
   * - K8
     - The routed-delay run needs a step, response and state checks and a time-out, and
       cannot show metastability.
     - M
     - 32 offsets 50 ps apart over a clk_ctl_out period, masters that sample at their edge
       and 750 ps ahead, three kinds of request, one response per request taken, TABLE_INDEX
       and BASE_LO read back, a 400 ns time-out. Timing checks are reported, not judged,
       and flip-flops take their D value at the clock edge.
     - ``make ready-sim``, part of ``make signoff``
   * - K9
     - Power-on and scan of the reset path are not stated in the plan.
     - M
     - Unchanged by this change. The divider and core_ready_q are reset and scanned as
       before.
     - ``make xcheck``; ``make scan-shift``
   * - K10
     - A capture on the clk_ctl_out edge at which rst_ctl_n is asserted could leave a
       request that the master never made.
     - M
     - Unchanged by this change: the registered local reset clears every capture, ready,
       response and command register before a captured write can execute, and the master
       is reset with rst_ctl_n.
     - tb_control_regs (control reset while idle and with a command in flight);
       ``test=reset_ctl``
