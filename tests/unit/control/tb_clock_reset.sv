// ============================================================================
// tb_clock_reset.sv
// Unit testbench of the clock divider and reset synchronizers
// ============================================================================

module tb_clock_reset;

  timeunit 1ps;
  timeprecision 1ps;

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------
  localparam int CORE_PERIOD = 942;
  localparam int CFG_PERIOD  = 1250;
  localparam int NOC_PERIOD  = 1000;
  localparam int SCAN_PERIOD = 10000;

  logic clk_core = 1'b0;
  logic clk_cfg  = 1'b0;
  logic clk_noc  = 1'b0;
  logic scan_clk = 1'b0;

  always #(CORE_PERIOD / 2) clk_core = !clk_core;
  always #(CFG_PERIOD / 2)  clk_cfg  = !clk_cfg;
  always #(NOC_PERIOD / 2)  clk_noc  = !clk_noc;
  always #(SCAN_PERIOD / 2) scan_clk = !scan_clk;

  // ---------------------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------------------
  logic scan_mode  = 1'b0;
  logic rst_core_n;
  logic rst_ctl_n;
  logic rst_cfg_n;
  logic rst_noc_n;

  logic core_clk;
  logic ctl_clk;
  logic cfg_clk;
  logic noc_clk;
  logic clk_ctl_out;
  logic rst_core_sync_n;
  logic rst_ctl_sync_n;
  logic rst_cfg_sync_n;
  logic rst_noc_sync_n;
  logic frame_link_rst_core_n;
  logic frame_link_rst_cfg_n;
  logic noc_link_rst_core_n;
  logic noc_link_rst_noc_n;

  sre_clock_reset u_dut (
    .clk_core              (clk_core),
    .clk_cfg               (clk_cfg),
    .clk_noc               (clk_noc),
    .scan_clk              (scan_clk),
    .scan_mode             (scan_mode),
    .rst_core_n            (rst_core_n),
    .rst_ctl_n             (rst_ctl_n),
    .rst_cfg_n             (rst_cfg_n),
    .rst_noc_n             (rst_noc_n),
    .core_clk              (core_clk),
    .ctl_clk               (ctl_clk),
    .cfg_clk               (cfg_clk),
    .noc_clk               (noc_clk),
    .clk_ctl_out           (clk_ctl_out),
    .rst_core_sync_n       (rst_core_sync_n),
    .rst_ctl_sync_n        (rst_ctl_sync_n),
    .rst_cfg_sync_n        (rst_cfg_sync_n),
    .rst_noc_sync_n        (rst_noc_sync_n),
    .frame_link_rst_core_n (frame_link_rst_core_n),
    .frame_link_rst_cfg_n  (frame_link_rst_cfg_n),
    .noc_link_rst_core_n   (noc_link_rst_core_n),
    .noc_link_rst_noc_n    (noc_link_rst_noc_n)
  );

  // ---------------------------------------------------------------------------
  // Result counting
  // ---------------------------------------------------------------------------
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0t: %s", $time, message);
    end
  endtask

  // A run that hangs ends as a failure
  initial begin
    #(50_000_000);
    failed++;
    $display("FAIL %0t: run did not finish", $time);
    $display("%0d passed, %0d failed", passed, failed);
    $fatal(1);
  end

  // ---------------------------------------------------------------------------
  // Synchronized resets and their clocks
  // ---------------------------------------------------------------------------
  localparam int SYNC_CORE       = 0;
  localparam int SYNC_CTL        = 1;
  localparam int SYNC_CFG        = 2;
  localparam int SYNC_NOC        = 3;
  localparam int SYNC_FRAME_CORE = 4;
  localparam int SYNC_FRAME_CFG  = 5;
  localparam int SYNC_NOC_CORE   = 6;
  localparam int SYNC_NOC_NOC    = 7;
  localparam int SYNCS           = 8;

  logic [SYNCS-1:0] sync_clk;
  logic [SYNCS-1:0] sync_out;
  int               edge_count [SYNCS];

  assign sync_clk = {noc_clk, core_clk, cfg_clk, core_clk, noc_clk, cfg_clk, ctl_clk, core_clk};
  assign sync_out = {noc_link_rst_noc_n, noc_link_rst_core_n, frame_link_rst_cfg_n,
                     frame_link_rst_core_n, rst_noc_sync_n, rst_cfg_sync_n, rst_ctl_sync_n,
                     rst_core_sync_n};

  for (genvar index = 0; index < SYNCS; index++) begin : g_edge_count
    initial edge_count[index] = 0;

    always @(posedge sync_clk[index]) begin
      edge_count[index] <= edge_count[index] + 1;
    end
  end

  // Edges of its own clock from the port's release to the output's release
  task automatic check_release(input int index, input string name);
    int edges;
    edges = 0;
    while (sync_out[index] !== 1'b1 && edges < 5) begin
      @(posedge sync_clk[index]);
      #1;
      edges++;
    end
    check(edges == 2, $sformatf("%s released after %0d edges", name, edges));
  endtask

  task automatic check_asserted(input logic [SYNCS-1:0] expected, input string name);
    #1;
    check(sync_out === expected, $sformatf("%s: resets %b, expected %b", name, sync_out, expected));
  endtask

  // Wait for a clock edge, then move clear of it
  task automatic after_edge(input int index, input int offset);
    @(posedge sync_clk[index]);
    #(offset);
  endtask

  // ---------------------------------------------------------------------------
  // Divided clock monitor
  // ---------------------------------------------------------------------------
  bit      monitor_on = 1'b0;
  int      short_phases = 0;
  int      misaligned_edges = 0;
  time     core_rise_time = 0;
  time     ctl_rise_time = 0;
  time     ctl_fall_time = 0;
  time     out_rise_time = 0;

  always @(posedge clk_core) begin
    core_rise_time = $time;
  end

  always @(posedge ctl_clk) begin
    if (monitor_on) begin
      if ($time - ctl_fall_time < time'(CORE_PERIOD)) begin
        short_phases++;
        $display("FAIL %0t: clk_ctl low phase of %0t", $time, $time - ctl_fall_time);
      end
      if ($time != core_rise_time) begin
        misaligned_edges++;
      end
    end
    ctl_rise_time = $time;
  end

  always @(negedge ctl_clk) begin
    if (monitor_on && $time - ctl_rise_time != time'(CORE_PERIOD)) begin
      short_phases++;
      $display("FAIL %0t: clk_ctl high phase of %0t", $time, $time - ctl_rise_time);
    end
    ctl_fall_time = $time;
  end

  always @(posedge clk_ctl_out) begin
    out_rise_time = $time;
  end

  always @(negedge clk_ctl_out) begin
    if (monitor_on && $time - out_rise_time != time'(CORE_PERIOD)) begin
      short_phases++;
      $display("FAIL %0t: clk_ctl_out high phase of %0t", $time, $time - out_rise_time);
    end
  end

  // ---------------------------------------------------------------------------
  // Test sequence
  // ---------------------------------------------------------------------------
  time previous_rise;
  time release_time;
  int  ctl_edges;

  initial begin
    // Power-on: every reset asserted, outputs asserted at once
    #1;
    rst_core_n = 1'b0;
    rst_ctl_n  = 1'b0;
    rst_cfg_n  = 1'b0;
    rst_noc_n  = 1'b0;
    #1;
    check(sync_out === '0, "every synchronized reset asserted at power-on");
    repeat (4) @(posedge clk_core);
    check(clk_ctl_out === 1'b0 && ctl_clk === 1'b0, "divided clock low in core reset");

    // Core release: low for two core edges, then rising on the third
    after_edge(SYNC_CORE, 100);
    rst_core_n = 1'b1;
    release_time = $time;
    check_release(SYNC_CORE, "core reset");
    @(posedge ctl_clk);
    check($time - release_time == 3 * CORE_PERIOD - 100,
          $sformatf("clk_ctl first rose %0t after the core release", $time - release_time));

    // Period and phase of the divided clock
    monitor_on = 1'b1;
    @(posedge ctl_clk);
    previous_rise = $time;
    for (int cycle = 0; cycle < 8; cycle++) begin
      @(posedge ctl_clk);
      check($time - previous_rise == 2 * CORE_PERIOD,
            $sformatf("clk_ctl period %0t", $time - previous_rise));
      check($time == core_rise_time, "clk_ctl rises with clk_core");
      check(clk_ctl_out === ctl_clk, "clk_ctl_out follows clk_ctl");
      previous_rise = $time;
    end

    // Control domain release on the divided clock
    after_edge(SYNC_CTL, 200);
    rst_ctl_n = 1'b1;
    check_release(SYNC_CTL, "ctl reset");

    // Port domain releases; each link follows the later of its two ports
    after_edge(SYNC_CFG, 300);
    rst_cfg_n = 1'b1;
    fork
      check_release(SYNC_CFG, "cfg reset");
      check_release(SYNC_FRAME_CORE, "frame link reset, core side");
      check_release(SYNC_FRAME_CFG, "frame link reset, cfg side");
    join
    after_edge(SYNC_NOC, 300);
    rst_noc_n = 1'b1;
    fork
      check_release(SYNC_NOC, "noc reset");
      check_release(SYNC_NOC_CORE, "noc link reset, core side");
      check_release(SYNC_NOC_NOC, "noc link reset, noc side");
    join
    check(sync_out === '1, "every synchronized reset released");

    // Each port alone
    after_edge(SYNC_CTL, 333);
    rst_ctl_n = 1'b0;
    check_asserted(8'b1111_1101, "ctl reset alone");
    repeat (3) @(posedge ctl_clk);
    #250;
    rst_ctl_n = 1'b1;
    check_release(SYNC_CTL, "ctl reset alone");

    after_edge(SYNC_CFG, 417);
    rst_cfg_n = 1'b0;
    check_asserted(8'b1100_1011, "cfg reset alone");
    repeat (3) @(posedge cfg_clk);
    #333;
    rst_cfg_n = 1'b1;
    fork
      check_release(SYNC_CFG, "cfg reset alone");
      check_release(SYNC_FRAME_CORE, "cfg reset alone, frame link core side");
      check_release(SYNC_FRAME_CFG, "cfg reset alone, frame link cfg side");
    join

    after_edge(SYNC_NOC, 123);
    rst_noc_n = 1'b0;
    check_asserted(8'b0011_0111, "noc reset alone");
    repeat (3) @(posedge noc_clk);
    #321;
    rst_noc_n = 1'b1;
    fork
      check_release(SYNC_NOC, "noc reset alone");
      check_release(SYNC_NOC_CORE, "noc reset alone, noc link core side");
      check_release(SYNC_NOC_NOC, "noc reset alone, noc link noc side");
    join

    // Core reset alone takes both links and stops the divided clock low
    after_edge(SYNC_CORE, 211);
    rst_core_n = 1'b0;
    check_asserted(8'b0000_1110, "core reset alone");
    repeat (3) @(posedge clk_core);
    #1;
    check(ctl_clk === 1'b0 && clk_ctl_out === 1'b0, "clk_ctl low three core edges into reset");
    ctl_edges = edge_count[SYNC_CTL];
    repeat (40) @(posedge clk_core);
    check(edge_count[SYNC_CTL] == ctl_edges && clk_ctl_out === 1'b0,
          "clk_ctl holds low in core reset");
    check(rst_ctl_sync_n === 1'b1, "ctl reset untouched by core reset");
    #100;
    rst_core_n = 1'b1;
    fork
      check_release(SYNC_CORE, "core reset alone");
      check_release(SYNC_FRAME_CORE, "core reset alone, frame link core side");
      check_release(SYNC_FRAME_CFG, "core reset alone, frame link cfg side");
      check_release(SYNC_NOC_CORE, "core reset alone, noc link core side");
      check_release(SYNC_NOC_NOC, "core reset alone, noc link noc side");
    join

    // Core reset falling and rising at every offset within two core periods
    for (int offset = 0; offset < 2 * CORE_PERIOD; offset += 7) begin
      @(posedge clk_core);
      #(offset);
      rst_core_n = 1'b0;
      #1;
      check(rst_core_sync_n === 1'b0, "core reset asserts at once");
      repeat (3 + offset % 4) @(posedge clk_core);
      #((offset * 5) % CORE_PERIOD);
      rst_core_n = 1'b1;
      repeat (6) @(posedge clk_core);
    end
    check(short_phases == 0, $sformatf("%0d clk_ctl phases shorter than one core period", short_phases));
    check(misaligned_edges == 0, $sformatf("%0d clk_ctl edges off the core edges", misaligned_edges));
    monitor_on = 1'b0;

    // Scan mode: every root on scan_clk, resets follow their ports
    scan_mode = 1'b1;
    #1;
    check(core_clk === scan_clk && ctl_clk === scan_clk && cfg_clk === scan_clk &&
          noc_clk === scan_clk, "scan mode selects scan_clk at every root");
    @(posedge scan_clk);
    #1;
    check(core_clk === 1'b1 && ctl_clk === 1'b1 && cfg_clk === 1'b1 && noc_clk === 1'b1,
          "roots follow scan_clk high");
    @(negedge scan_clk);
    #1;
    check(core_clk === 1'b0 && ctl_clk === 1'b0 && cfg_clk === 1'b0 && noc_clk === 1'b0,
          "roots follow scan_clk low");
    rst_core_n = 1'b0;
    rst_ctl_n  = 1'b0;
    rst_cfg_n  = 1'b0;
    rst_noc_n  = 1'b0;
    #1;
    check(sync_out === '0, "scan mode: every reset follows its port low");
    rst_ctl_n = 1'b1;
    #1;
    check(sync_out === 8'b0000_0010, "scan mode: ctl reset follows its port high");
    rst_cfg_n = 1'b1;
    #1;
    check(sync_out === 8'b0000_0110, "scan mode: cfg reset alone leaves the frame link low");
    rst_core_n = 1'b1;
    #1;
    check(sync_out === 8'b0011_0111, "scan mode: frame link follows both ports high");
    rst_noc_n = 1'b1;
    #1;
    check(sync_out === '1, "scan mode: every reset follows its port high");
    scan_mode = 1'b0;

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1);
    end
    $finish;
  end

endmodule
