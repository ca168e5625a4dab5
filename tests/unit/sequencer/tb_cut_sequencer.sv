// ============================================================================
// tb_cut_sequencer.sv
// Unit testbench of the cut sequencer
// ============================================================================

module tb_cut_sequencer;

  localparam int REGIONS = 64;
  localparam int HISTORY = 4096;

  localparam int ACK_NORMAL      = 0;
  localparam int ACK_STUCK_HIGH  = 1;
  localparam int ACK_STUCK_LOW   = 2;

  // ---------------------------------------------------------------------------
  // Clock, reset and DUT
  // ---------------------------------------------------------------------------
  logic               clk = 1'b0;
  logic               rst_n;
  logic               dbg_trig;
  logic [REGIONS-1:0] frz_ack;
  logic [REGIONS-1:0] frz_clk_en;
  logic               trig_arm;
  logic [15:0]        ack_timeout;
  logic               freeze_req;
  logic               release_req;
  logic               trig_event;
  logic               all_frozen;
  logic               all_released;
  logic [REGIONS-1:0] region_frozen;

  always #5 clk = ~clk;

  sre_cut_sequencer dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .dbg_trig      (dbg_trig),
    .frz_ack       (frz_ack),
    .frz_clk_en    (frz_clk_en),
    .trig_arm      (trig_arm),
    .ack_timeout   (ack_timeout),
    .freeze_req    (freeze_req),
    .release_req   (release_req),
    .trig_event    (trig_event),
    .all_frozen    (all_frozen),
    .all_released  (all_released),
    .region_frozen (region_frozen)
  );

  // ---------------------------------------------------------------------------
  // Bookkeeping
  // ---------------------------------------------------------------------------
  int passed = 0;
  int failed = 0;
  int edge_count = 0;

  task automatic check(input bit condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL at edge %0d: %s", edge_count, message);
    end
  endtask

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  // ---------------------------------------------------------------------------
  // Region acknowledge model
  // ---------------------------------------------------------------------------
  // Each region acts on every change of its enable a fixed delay after it, and
  // reports frozen (ack high) while the enable it has acted on is low. The
  // history starts frozen, so every acknowledge is stale high at the start. A
  // region delay of 0 takes the common ack_delay.
  logic [REGIONS-1:0] enable_log [HISTORY];
  int                 logged = 0;
  int                 ack_delay = 4;
  int                 region_delay [REGIONS];
  int                 ack_mode [REGIONS];

  initial begin
    for (int i = 0; i < HISTORY; i++) begin
      enable_log[i] = '0;
    end
    for (int r = 0; r < REGIONS; r++) begin
      ack_mode[r]     = ACK_NORMAL;
      region_delay[r] = 0;
    end
  end

  always @(posedge clk) begin
    enable_log[logged % HISTORY] <= frz_clk_en;
    logged                       <= logged + 1;
  end

  function automatic logic acted_enable(input int region);
    int delay;
    delay = (region_delay[region] > 0) ? region_delay[region] : ack_delay;
    if (logged < delay) begin
      return 1'b0;
    end
    return enable_log[(logged - delay) % HISTORY][region] === 1'b1;
  endfunction

  always @(negedge clk) begin
    for (int r = 0; r < REGIONS; r++) begin
      case (ack_mode[r])
        ACK_STUCK_HIGH: frz_ack[r] <= 1'b1;
        ACK_STUCK_LOW:  frz_ack[r] <= 1'b0;
        default:        frz_ack[r] <= !acted_enable(r);
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Enable invariants, checked after every edge
  // ---------------------------------------------------------------------------
  // A fall leaves every enable low, and a rise is exactly the next region above a
  // thermometer of high enables.
  logic [REGIONS-1:0] previous_enable;
  int                 rise_edge [REGIONS];
  int                 fall_edge [REGIONS];
  int                 invariant_errors = 0;
  int                 early_frozen_errors = 0;
  int                 frozen_running_errors = 0;
  int                 running_edges [REGIONS];
  bit                 monitor_on = 1'b0;

  initial begin
    for (int r = 0; r < REGIONS; r++) begin
      rise_edge[r]     = -1;
      fall_edge[r]     = -1;
      running_edges[r] = 0;
    end
  end

  always @(negedge clk) begin
    logic [REGIONS-1:0] rose;
    logic [REGIONS-1:0] fell;
    if (monitor_on && !$isunknown(previous_enable)) begin
      rose = frz_clk_en & ~previous_enable;
      fell = previous_enable & ~frz_clk_en;
      if (fell != '0 && frz_clk_en != '0) begin
        invariant_errors++;
        $display("FAIL at edge %0d: enables fell apart, %h -> %h", edge_count, previous_enable, frz_clk_en);
      end
      if (rose != '0) begin
        if ((previous_enable & (previous_enable + 1'b1)) != '0 || rose != (previous_enable + 1'b1)) begin
          invariant_errors++;
          $display("FAIL at edge %0d: release out of order, %h -> %h", edge_count, previous_enable, frz_clk_en);
        end
      end
      for (int r = 0; r < REGIONS; r++) begin
        if (rose[r]) begin
          rise_edge[r] = edge_count;
        end
        if (fell[r]) begin
          fall_edge[r] = edge_count;
        end
        // A region that counts as frozen must not run its memory ports. Its frozen
        // state may last until its low acknowledge has passed the synchronizer.
        if (ack_mode[r] == ACK_NORMAL && acted_enable(r)) begin
          running_edges[r]++;
        end else begin
          running_edges[r] = 0;
        end
        if (region_frozen[r] && running_edges[r] > 4) begin
          frozen_running_errors++;
          if (frozen_running_errors <= 5) begin
            $display("FAIL at edge %0d: region %0d counts as frozen while it runs", edge_count, r);
          end
        end
        // A region released since its last freeze may count as frozen only once its
        // acknowledge has really answered the new freeze
        if (region_frozen[r] && ack_mode[r] == ACK_NORMAL && rise_edge[r] >= 0
            && fall_edge[r] > rise_edge[r]
            && edge_count < fall_edge[r] + (region_delay[r] > 0 ? region_delay[r] : ack_delay) + 2) begin
          early_frozen_errors++;
          $display("FAIL at edge %0d: region %0d frozen before its acknowledge answered", edge_count, r);
        end
      end
    end
    previous_enable = frz_clk_en;
  end

  // ---------------------------------------------------------------------------
  // Stimulus helpers
  // ---------------------------------------------------------------------------
  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic pulse_release();
    release_req = 1'b1;
    @(negedge clk);
    release_req = 1'b0;
  endtask

  task automatic release_all();
    pulse_release();
    cycles(70);
  endtask

  // Returns at the falling edge just after the edge that raised the region's enable
  task automatic wait_rise(input int region, input int limit, output bit seen);
    seen = 1'b0;
    for (int i = 0; i < limit && !seen; i++) begin
      @(negedge clk);
      seen = frz_clk_en[region];
    end
  endtask

  // Freeze by the trigger, leaving it low again
  task automatic trigger_freeze();
    dbg_trig = 1'b1;
    cycles(4);
    dbg_trig = 1'b0;
    cycles(2);
  endtask

  // Edge at which each acknowledge was last seen rising by the first
  // synchronizer stage, numbered as the monitor numbers enable changes
  logic [REGIONS-1:0] previous_ack = '1;
  int                 ack_rise_edge [REGIONS];

  always @(posedge clk) begin
    for (int r = 0; r < REGIONS; r++) begin
      if (frz_ack[r] === 1'b1 && previous_ack[r] !== 1'b1) begin
        ack_rise_edge[r] = edge_count + 1;
      end
    end
    previous_ack = frz_ack;
  end

  // Raise the trigger before an edge and count the edges from the first one that
  // samples it high until every enable is low. The invariant monitor reports any
  // fall that is not a fall of all enables on one edge.
  task automatic trigger_latency(output int latency, output bit one_edge);
    int first_edge;
    int errors_before;
    errors_before = invariant_errors;
    dbg_trig = 1'b1;
    @(negedge clk);
    first_edge = edge_count;
    latency = -1;
    for (int i = 0; i < 8; i++) begin
      if (latency < 0 && frz_clk_en == '0) begin
        latency = edge_count - first_edge;
      end
      @(negedge clk);
    end
    one_edge = (invariant_errors == errors_before);
  endtask

  int trig_events = 0;

  always @(posedge clk) begin
    if (trig_event) begin
      trig_events <= trig_events + 1;
    end
  end

  // ---------------------------------------------------------------------------
  // Tests
  // ---------------------------------------------------------------------------
  initial begin
    int latency;
    bit one_edge;
    int events_before;
    int release_edge;
    logic [REGIONS-1:0] frozen_snapshot;
    bit order_ok;

    rst_n       = 1'b0;
    dbg_trig    = 1'b0;
    trig_arm    = 1'b0;
    ack_timeout = 16'd100;
    freeze_req  = 1'b0;
    release_req = 1'b0;
    cycles(20);
    rst_n = 1'b1;
    cycles(4);
    monitor_on = 1'b1;

    // Reset leaves the enables low until a release
    cycles(30);
    check(frz_clk_en == '0, "enables low after reset");
    check(all_frozen && !all_released, "summary flags after reset");
    check(region_frozen == '0, "no region counts as frozen after reset");
    check(!$isunknown({frz_clk_en, trig_event, all_frozen, all_released, region_frozen}),
          "no output unknown after reset");

    // Release order, one region per edge from the edge after the request is sampled
    release_req = 1'b1;
    @(negedge clk);
    release_edge = edge_count;
    release_req = 1'b0;
    order_ok = 1'b1;
    for (int i = 0; i < REGIONS + 2; i++) begin
      logic [REGIONS-1:0] expected;
      @(negedge clk);
      expected = '0;
      for (int r = 0; r < REGIONS; r++) begin
        if (edge_count - release_edge >= r + 1) begin
          expected[r] = 1'b1;
        end
      end
      if (frz_clk_en != expected) begin
        order_ok = 1'b0;
        $display("edge %0d: enables %h expected %h", edge_count, frz_clk_en, expected);
      end
    end
    check(order_ok, "release raises region i at i + 1 edges after the request is sampled");
    cycles(2);
    check(all_released && !all_frozen, "all released flag");

    // Trigger not armed
    events_before = trig_events;
    dbg_trig = 1'b1;
    cycles(10);
    dbg_trig = 1'b0;
    cycles(4);
    check(frz_clk_en == '1 && trig_events == events_before, "unarmed trigger is ignored");

    // Trigger to freeze latency
    trig_arm = 1'b1;
    cycles(2);
    events_before = trig_events;
    trigger_latency(latency, one_edge);
    $display("trigger to freeze: %0d edges", latency);
    check(latency == 3, "trigger to freeze takes three edges");
    check(one_edge, "all enables fall on one edge");
    check(trig_events == events_before + 1, "one trig_event per trigger");

    // A held level is one trigger, and a new rise is another
    cycles(20);
    check(trig_events == events_before + 1, "held trigger level gives no second event");
    dbg_trig = 1'b0;
    cycles(2);
    dbg_trig = 1'b1;
    cycles(4);
    check(trig_events == events_before + 2, "new rising edge gives a second event");
    dbg_trig = 1'b0;

    // Acknowledges answer the freeze: every region counts as frozen
    cycles(20);
    check(region_frozen == '1, "regions count as frozen after release and freeze");

    // Trigger during a release stops it and freezes on one edge
    pulse_release();
    cycles(20);
    check(frz_clk_en != '0 && frz_clk_en != '1, "release under way");
    events_before = trig_events;
    trigger_latency(latency, one_edge);
    check(latency == 3 && one_edge, "trigger during a release freezes on one edge in three");
    check(trig_events == events_before + 1, "trigger during a release gives trig_event");
    cycles(100);
    check(frz_clk_en == '0, "release stays stopped after the trigger");
    dbg_trig = 1'b0;

    // Freeze request enters at the decision register, one edge after the trigger input
    release_all();
    cycles(4);
    freeze_req = 1'b1;
    begin
      int first_edge;
      @(negedge clk);
      first_edge = edge_count;
      freeze_req = 1'b0;
      while (frz_clk_en != '0) begin
        @(negedge clk);
      end
      $display("freeze request to freeze: %0d edges", edge_count - first_edge);
      check(edge_count - first_edge == 2, "freeze request to freeze takes two edges");
    end
    check(trig_events == events_before + 1, "freeze request gives no trig_event");

    // Release request together with a freeze decision is dropped
    cycles(20);
    dbg_trig = 1'b1;
    @(negedge clk);
    release_req = 1'b1;
    @(negedge clk);
    release_req = 1'b0;
    cycles(80);
    check(frz_clk_en == '0, "release request meeting a freeze decision is dropped");
    dbg_trig = 1'b0;
    cycles(4);
    dbg_trig = 1'b1;
    @(negedge clk);
    @(negedge clk);
    release_req = 1'b1;
    @(negedge clk);
    release_req = 1'b0;
    cycles(80);
    check(frz_clk_en == '0, "release request one cycle after a freeze decision is dropped");
    dbg_trig = 1'b0;

    // Stale acknowledge: a freeze just after a release, with slow acknowledges.
    // Regions 60 to 63 are high for only a few cycles, and their acknowledges are
    // still high from the earlier freeze when the new freeze comes.
    cycles(40);
    ack_delay = 12;
    cycles(40);
    check(region_frozen == '1, "all regions frozen before the stale test");
    pulse_release();
    cycles(REGIONS + 1);
    check(frz_clk_en == '1, "release complete just before the trigger");
    trigger_latency(latency, one_edge);
    check(latency == 3 && one_edge, "trigger right after a release freezes in three");
    frozen_snapshot = region_frozen;
    check(frozen_snapshot[63:56] == '0, "regions released last do not count as frozen at the freeze");
    cycles(ack_delay + 6);
    check(region_frozen == '1, "every region counts as frozen once its acknowledge answers");
    dbg_trig = 1'b0;
    check(early_frozen_errors == 0, "no region counted frozen on a stale acknowledge");

    // Acknowledge stuck high and one that never rises. Region 9 stops answering
    // while it runs, so it never acknowledges the freeze that follows.
    ack_delay = 4;
    ack_mode[5] = ACK_STUCK_HIGH;
    ack_mode[9] = ACK_STUCK_LOW;
    release_all();
    cycles(4);
    dbg_trig = 1'b1;
    cycles(200);
    dbg_trig = 1'b0;
    check(!region_frozen[5], "acknowledge stuck high never counts as frozen");
    check(!region_frozen[9], "acknowledge that never rises never counts as frozen");
    frozen_snapshot = region_frozen;
    frozen_snapshot[5] = 1'b1;
    frozen_snapshot[9] = 1'b1;
    check(frozen_snapshot == '1, "other regions count as frozen");

    // The release passes the region whose acknowledge is high at once, and waits
    // ack_timeout cycles at the silent one. Its acknowledge then rises just after
    // its enable, too late for the synchronizer samples of the first two cycles,
    // which still show it low and must not count as its answer to the rise.
    begin
      bit seen;
      pulse_release();
      release_edge = edge_count;
      wait_rise(9, 400, seen);
      #1;
      ack_mode[9] = ACK_STUCK_HIGH;
      frz_ack[9]  = 1'b1;
      $display("time-out: region 9 rose %0d edges after region 8, ack_timeout %0d",
               rise_edge[9] - rise_edge[8], ack_timeout);
      check(seen && rise_edge[9] - rise_edge[8] == int'(ack_timeout) + 1,
            "release waits ack_timeout cycles at a region that never acknowledged");
      check(rise_edge[5] == release_edge + 6 && rise_edge[6] == rise_edge[5] + 1,
            "release passes an acknowledge that is high at once");
      cycles(REGIONS);
      check(frz_clk_en == '1 && all_released, "release goes on to region 63 after the time-out");
      trigger_freeze();
      cycles(40);
      check(!region_frozen[9], "low samples of the first two cycles after a rise are not an answer");
      check(region_frozen[8] && region_frozen[10], "neighbours of region 9 count as frozen");
    end

    // Low samples from the third cycle after the rise count. Region 20 shows a
    // low acknowledge up to the sample taken in that cycle, then high for good.
    begin
      bit seen;
      ack_mode[5]  = ACK_NORMAL;
      ack_mode[9]  = ACK_NORMAL;
      ack_mode[20] = ACK_STUCK_LOW;
      cycles(10);
      pulse_release();
      wait_rise(20, 100, seen);
      @(negedge clk);
      #1;
      ack_mode[20] = ACK_STUCK_HIGH;
      frz_ack[20]  = 1'b1;
      cycles(REGIONS);
      trigger_freeze();
      cycles(10);
      check(seen && region_frozen[20], "low sample in the third cycle after a rise counts");
      ack_mode[20] = ACK_NORMAL;
      cycles(10);
    end

    // One low sample clears the frozen state, a later high sets it again
    release_all();
    cycles(4);
    dbg_trig = 1'b1;
    cycles(30);
    dbg_trig = 1'b0;
    check(region_frozen[20], "region 20 frozen before the glitch");
    #2 ack_mode[20] = ACK_STUCK_LOW;
    cycles(2);
    #2 ack_mode[20] = ACK_NORMAL;
    cycles(2);
    check(!region_frozen[20], "low acknowledge sample clears frozen");
    cycles(4);
    check(region_frozen[20], "acknowledge high again counts as frozen");

    // A slow region: its acknowledge answers the freeze only after the release
    // has reached it, and the release waits there for the answer
    begin
      bit seen;
      // A new delay takes effect once the history it reaches back into is steady
      release_all();
      region_delay[7] = 300;
      ack_timeout     = 16'd1000;
      cycles(310);
      trigger_freeze();
      cycles(20);
      pulse_release();
      release_edge = edge_count;
      wait_rise(7, 600, seen);
      cycles(2);
      $display("slow region: region 7 rose %0d edges after its acknowledge, %0d after the release request",
               rise_edge[7] - ack_rise_edge[7], rise_edge[7] - release_edge);
      check(rise_edge[6] == release_edge + 7, "regions below the slow one rise on time");
      check(seen && ack_rise_edge[7] > release_edge + 8 && rise_edge[7] == ack_rise_edge[7] + 3,
            "release waits at the slow region until its acknowledge is seen high");
      check(frz_clk_en[8] && rise_edge[8] == rise_edge[7] + 1, "release goes on at once after the answer");
      cycles(REGIONS);
      check(frz_clk_en == '1, "release complete after the slow region");
      region_delay[7] = 0;
    end

    // A late acknowledge of an earlier freeze is not the answer to a new one.
    // Region 7 takes 2,000 cycles to freeze. A trigger freezes every region, and
    // no frame of region 7 is read, so the job ends about 757 cycles later and
    // releases. A second trigger drops the enables one edge after region 7 has at
    // last acknowledged the first freeze.
    begin
      bit seen;
      int first_fall;
      int second_fall;
      int ack_edge;
      int errors_before;
      release_all();
      region_delay[7] = 2000;
      ack_timeout     = 16'd4096;
      cycles(2010);
      errors_before   = frozen_running_errors;
      dbg_trig = 1'b1;
      cycles(6);
      dbg_trig = 1'b0;
      first_fall = fall_edge[7];
      while (edge_count < first_fall + 757) begin
        @(negedge clk);
      end
      pulse_release();
      release_edge = edge_count;
      cycles(40);
      check(frz_clk_en == 64'h0000_0000_0000_007f, "release waits at region 7, which has not answered");

      // The trigger is first sampled two edges before the acknowledge of region 7
      // rises, so the enables fall one edge after it.
      while (edge_count < first_fall + 2000 - 2) begin
        @(negedge clk);
      end
      dbg_trig = 1'b1;
      wait (frz_clk_en == '0);
      cycles(2);
      dbg_trig    = 1'b0;
      second_fall = fall_edge[0];
      while (ack_rise_edge[7] < first_fall) begin
        @(negedge clk);
      end
      ack_edge = ack_rise_edge[7];
      $display("late acknowledge: enables fell at %0d and %0d, region 7 acknowledged at %0d",
               first_fall - first_fall, second_fall - first_fall, ack_edge - first_fall);
      check(second_fall == ack_edge + 1, "second freeze lands one edge after the late acknowledge");
      check(rise_edge[7] < first_fall, "region 7 not released between the two freezes");
      cycles(10);
      check(region_frozen[7], "region 7 counts as frozen, since its enable never rose");
      check(region_frozen[6:0] == '1, "released regions count as frozen after answering");

      // Region 7 would have acted on a rise by now, had the release raised it
      wait_rise(7, 1200, seen);
      check(!seen && region_frozen[7] && frz_ack[7], "region 7 stays frozen with its acknowledge high");
      check(frozen_running_errors == errors_before, "no region counts as frozen while it runs");
      pulse_release();
      cycles(REGIONS + 2);
      check(frz_clk_en == '1, "next release passes region 7 without waiting");
      ack_timeout = 16'd100;
      cycles(2010);
      region_delay[7] = 0;
    end

    // Core reset during a release drops every enable on one edge
    trigger_freeze();
    cycles(10);
    pulse_release();
    cycles(30);
    check(frz_clk_en != '0 && frz_clk_en != '1, "release under way before the reset");
    rst_n = 1'b0;
    cycles(8);
    check(frz_clk_en == '0, "reset drops the enables");
    rst_n = 1'b1;
    cycles(40);
    check(frz_clk_en == '0, "enables stay low after reset until a release");
    check(invariant_errors == 0, "enables always fall together and rise in order");
    check(frozen_running_errors == 0, "no region ever counts as frozen while it runs");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "tb_cut_sequencer failed");
    end
    $finish;
  end

endmodule
