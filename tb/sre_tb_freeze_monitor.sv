// ============================================================================
// sre_tb_freeze_monitor.sv
// Freeze enable order, trigger latency and core reset
// ============================================================================

module sre_tb_freeze_monitor (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        judge,
  input  logic        dbg_trig,
  input  logic [63:0] frz_clk_en,
  input  logic [63:0] frz_ack,
  input  logic        hub_busy,
  input  logic        ddr_busy,
  output logic        core_in_reset
);

  timeunit 1ns;
  timeprecision 1ps;

  int     errors          = 0;
  longint cycle           = 0;
  int     releases        = 0;
  int     trigger_latency = -1;
  bit     trigger_pending = 1'b0;
  longint trigger_edge    = 0;

  logic [63:0] previous      = '0;
  logic [63:0] answered      = '0;
  int          answered_wait = 0;
  int          pause_cycles  = 0;
  logic        trigger_seen  = 1'b0;
  int          reset_edges   = 0;
  bit          reset_reported     = 1'b0;
  int          reset_freeze_edges = -1;

  initial core_in_reset = 1'b0;

  sre_tb_sampler #(.WIDTH(64)) u_sampler (
    .value (frz_clk_en)
  );

  function automatic void fail(string text);
    errors++;
    $display("ERROR %0t freeze: %s", $time, text);
  endfunction

  function automatic bit is_release_step(logic [63:0] value);
    return value != '0 && ((value + 64'd1) & value) == '0;
  endfunction

  always @(posedge clk_core) begin
    logic [63:0] current;
    logic [63:0] rose;
    logic [63:0] fell;

    cycle++;
    current = u_sampler.at_edge();

    // Core reset
    // The reset takes two edges to act, and the freeze then has the trigger's four cycles
    if (rst_core_n !== 1'b1) begin
      reset_edges++;
      if (reset_edges >= 2) core_in_reset = 1'b1;
      if (judge && reset_edges > 1 && current === '0 && reset_freeze_edges < 0) begin
        reset_freeze_edges = reset_edges - 1;
        $display("%0t freeze: enables low %0d edges after the core reset was asserted", $time, reset_freeze_edges);
      end
      if (judge && reset_edges >= 7 && current !== '0 && !reset_reported) begin
        reset_reported = 1'b1;
        fail($sformatf("enables %h six edges after the core reset was asserted", current));
      end
    end else begin
      reset_edges        = 0;
      reset_reported     = 1'b0;
      reset_freeze_edges = -1;
      core_in_reset      = 1'b0;
    end

    // Trigger latency, counted from the first edge that samples the trigger high
    if (trigger_pending && current === '0) begin
      trigger_latency = int'(cycle - 1 - trigger_edge);
      trigger_pending = 1'b0;
    end else if (trigger_pending && cycle - trigger_edge > 16) begin
      trigger_pending = 1'b0;
    end
    if (dbg_trig === 1'b1 && trigger_seen === 1'b0 && !trigger_pending) begin
      trigger_edge    = cycle;
      trigger_pending = 1'b1;
      trigger_latency = -1;
    end
    trigger_seen = dbg_trig;

    // Enables fall together and rise one region a cycle in ascending order
    if (judge) begin
      if ($isunknown(current)) begin
        fail("enables unknown");
      end else if (!$isunknown(previous)) begin
        rose = current & ~previous;
        fell = previous & ~current;
        if (fell != '0 && current != '0)
          fail($sformatf("enables fell from %h to %h, not all on one edge", previous, current));
        if (rose != '0) begin
          if (!(current == ((previous << 1) | 64'd1) && (previous == '0 || is_release_step(previous))))
            fail($sformatf("enables rose from %h to %h, not the next region in order", previous, current));
          if (hub_busy || ddr_busy)
            fail($sformatf("enables rose to %h while transfers are owed (hub %b, ddr %b)", current, hub_busy, ddr_busy));
          if (current == '1) releases++;
        end
        // The release waits at a region until its acknowledge has answered the
        // freeze, at most the acknowledge time-out, and no longer once it has
        if (rose == '0 && fell == '0 && is_release_step(previous) && previous != '1 && rst_core_n === 1'b1
            && cycle - trigger_edge > 5) begin
          pause_cycles++;
          if (answered[$countones(previous)]) answered_wait++;
          if (answered_wait > 6)
            fail($sformatf("release paused at %h although region %0d has answered", previous, $countones(previous)));
          if (pause_cycles > 70000)
            fail($sformatf("release paused at %h past any time-out", previous));
        end else begin
          pause_cycles  = 0;
          answered_wait = 0;
        end
      end
    end
    previous = current;
    for (int region = 0; region < 64; region++) begin
      if (current[region] === 1'b1) answered[region] = 1'b0;
      else if (frz_ack[region] === 1'b1) answered[region] = 1'b1;
    end
  end

endmodule
