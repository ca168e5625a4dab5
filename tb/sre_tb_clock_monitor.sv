// ============================================================================
// sre_tb_clock_monitor.sv
// Phases of the forwarded control clock
// ============================================================================

module sre_tb_clock_monitor (
  input  logic clk_core,
  input  logic clk_ctl_out,
  input  logic rst_core_n,
  input  logic judge
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime SLACK_NS = 0.002;

  int      errors          = 0;
  realtime core_period     = 0.0;
  realtime last_core_rise  = -1.0;
  realtime last_ctl_edge   = -1.0;
  realtime last_reset_move = 0.0;
  logic    reset_seen      = 1'b0;
  int      reset_edges     = 0;
  bit      reset_reported  = 1'b0;
  int      release_edges   = 100;

  sre_tb_sampler #(.WIDTH(1)) u_sampler (
    .value (clk_ctl_out)
  );

  function automatic void fail(string text);
    errors++;
    $display("ERROR %0t clock: %s", $time, text);
  endfunction

  always @(posedge clk_core) begin
    if (last_core_rise >= 0.0) core_period = $realtime - last_core_rise;
    last_core_rise = $realtime;
    if (rst_core_n !== reset_seen) last_reset_move = $realtime;
    reset_seen = rst_core_n;
    if (rst_core_n !== 1'b1) begin
      reset_edges++;
      release_edges = 0;
      // A high phase under way when the reset takes effect still ends a period later
      if (judge && reset_edges >= 4 && !reset_reported && u_sampler.at_edge() !== 1'b0) begin
        reset_reported = 1'b1;
        fail("clk_ctl_out not low in core reset");
      end
    end else begin
      reset_edges    = 0;
      reset_reported = 1'b0;
      if (release_edges < 100) release_edges++;
    end
  end

  // The clk_core process of this time step may not have run yet
  always @(clk_ctl_out) begin
    realtime phase;
    bit      core_edge_now;
    int      edge_index;

    core_edge_now = last_core_rise == $realtime;
    edge_index    = core_edge_now ? release_edges : release_edges + 1;
    phase         = $realtime - last_ctl_edge;
    if (judge && last_ctl_edge >= 0.0 && core_period > 0.0 && !$isunknown(clk_ctl_out)) begin
      if (phase < core_period - SLACK_NS)
        fail($sformatf("clk_ctl_out %s phase of %.3f ns, shorter than a clk_core period", clk_ctl_out ? "low" : "high", phase));
      // Only a core reset may stretch a low phase
      if (clk_ctl_out === 1'b0 && phase > core_period + SLACK_NS)
        fail($sformatf("clk_ctl_out high phase of %.3f ns", phase));
      if (clk_ctl_out === 1'b1 && phase > core_period + SLACK_NS && last_reset_move < last_ctl_edge && rst_core_n === reset_seen)
        fail($sformatf("clk_ctl_out low phase of %.3f ns without a core reset", phase));
    end
    if (judge && clk_ctl_out === 1'b1) begin
      if (clk_core !== 1'b1 || (!core_edge_now && $realtime - last_core_rise < core_period - SLACK_NS))
        fail("clk_ctl_out rose away from a clk_core rising edge");
      if (rst_core_n === 1'b1 && edge_index < 3)
        fail($sformatf("clk_ctl_out rose on clk_core edge %0d after the core reset release", edge_index));
    end
    if (judge && $isunknown(clk_ctl_out)) fail("clk_ctl_out unknown");
    last_ctl_edge = $realtime;
  end

endmodule
