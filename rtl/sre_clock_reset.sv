// ============================================================================
// sre_clock_reset.sv
// Clock divider, scan clock selection, reset synchronizers
// ============================================================================

module sre_clock_reset (
  input  logic clk_core,
  input  logic clk_cfg,
  input  logic clk_noc,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic rst_core_n,
  input  logic rst_ctl_n,
  input  logic rst_cfg_n,
  input  logic rst_noc_n,
  output logic core_clk,
  output logic ctl_clk,
  output logic cfg_clk,
  output logic noc_clk,
  output logic clk_ctl_out,
  output logic rst_core_sync_n,
  output logic rst_ctl_sync_n,
  output logic rst_cfg_sync_n,
  output logic rst_noc_sync_n,
  output logic frame_link_rst_core_n,
  output logic frame_link_rst_cfg_n,
  output logic noc_link_rst_core_n,
  output logic noc_link_rst_noc_n
);

  // ---------------------------------------------------------------------------
  // Scan clock selection at the tree roots
  // ---------------------------------------------------------------------------
  sre_clock_mux u_core_mux (
    .clk0    (clk_core),
    .clk1    (scan_clk),
    .select  (scan_mode),
    .clk_out (core_clk)
  );

  sre_clock_mux u_cfg_mux (
    .clk0    (clk_cfg),
    .clk1    (scan_clk),
    .select  (scan_mode),
    .clk_out (cfg_clk)
  );

  sre_clock_mux u_noc_mux (
    .clk0    (clk_noc),
    .clk1    (scan_clk),
    .select  (scan_mode),
    .clk_out (noc_clk)
  );

  // ---------------------------------------------------------------------------
  // Divide by two
  // ---------------------------------------------------------------------------
  logic divider_rst_n;
  logic divider;
  logic ctl_divided;

  // Both edges of the divider reset are synchronous, so a reset that falls at any
  // time ends a high phase only on a clk_core edge and never leaves a runt pulse.
  sre_sync_cell #(
    .WIDTH (1)
  ) u_divider_reset_sync (
    .clk (core_clk),
    .d   (rst_core_n),
    .q   (divider_rst_n)
  );

  // The divider sits behind the core scan multiplexer, so it is scanned as any
  // other register. In zero-delay simulation clk_ctl rises after the clk_core
  // registers have taken the same edge, so clk_ctl registers see core values
  // one edge early there, and no clk_ctl gate enable may come from the core.
  always_ff @(posedge core_clk) begin
    if (!divider_rst_n) begin
      divider <= 1'b0;
    end else begin
      divider <= !divider;
    end
  end

  // The generated clock clk_ctl is defined on this buffer's output
  sre_clock_buffer u_ctl_buffer (
    .clk_in  (divider),
    .clk_out (ctl_divided)
  );

  sre_clock_mux u_ctl_mux (
    .clk0    (ctl_divided),
    .clk1    (scan_clk),
    .select  (scan_mode),
    .clk_out (ctl_clk)
  );

  sre_clock_buffer u_ctl_out_buffer (
    .clk_in  (ctl_divided),
    .clk_out (clk_ctl_out)
  );

  // ---------------------------------------------------------------------------
  // Domain resets
  // ---------------------------------------------------------------------------
  sre_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_core_sync_n)
  );

  sre_reset_sync u_ctl_reset_sync (
    .clk       (ctl_clk),
    .rst_in_n  (rst_ctl_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_ctl_sync_n)
  );

  sre_reset_sync u_cfg_reset_sync (
    .clk       (cfg_clk),
    .rst_in_n  (rst_cfg_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_cfg_sync_n)
  );

  sre_reset_sync u_noc_reset_sync (
    .clk       (noc_clk),
    .rst_in_n  (rst_noc_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_noc_sync_n)
  );

  // ---------------------------------------------------------------------------
  // Link resets of the crossing FIFOs
  // ---------------------------------------------------------------------------
  logic frame_link_rst_n;
  logic noc_link_rst_n;

  // Either reset holds both sides of its link. A glitch of the AND, where one
  // reset releases as the other asserts, cannot release a synchronizer, which
  // needs two clock edges with its input high.
  assign frame_link_rst_n = rst_cfg_n & rst_core_n;
  assign noc_link_rst_n   = rst_noc_n & rst_core_n;

  sre_reset_sync u_frame_link_core_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (frame_link_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (frame_link_rst_core_n)
  );

  sre_reset_sync u_frame_link_cfg_reset_sync (
    .clk       (cfg_clk),
    .rst_in_n  (frame_link_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (frame_link_rst_cfg_n)
  );

  sre_reset_sync u_noc_link_core_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (noc_link_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (noc_link_rst_core_n)
  );

  sre_reset_sync u_noc_link_noc_reset_sync (
    .clk       (noc_clk),
    .rst_in_n  (noc_link_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (noc_link_rst_noc_n)
  );

endmodule
