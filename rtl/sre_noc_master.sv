// ============================================================================
// sre_noc_master.sv
// AXI4 master with its clock-domain crossings
// ============================================================================

module sre_noc_master #(
  parameter int DEPTH = 8
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         noc_clk,
  input  logic         noc_rst_n,
  input  logic         link_rst_core_n,
  input  logic         link_rst_noc_n,
  input  logic         scan_en,

  // ---------------------------------------------------------------------------
  // Job control
  // ---------------------------------------------------------------------------
  input  logic         job_start,
  input  logic         job_restore,
  input  logic         job_abort,
  input  logic [27:0]  job_base,
  input  logic [18:0]  job_image_beats,
  output logic         noc_done,
  output logic         noc_error,
  output logic         quiet,
  output logic         link_reset,

  // ---------------------------------------------------------------------------
  // Staging banks
  // ---------------------------------------------------------------------------
  input  logic         drain_start,
  input  logic [10:0]  drain_beats,
  input  logic         drain_final,
  input  logic         rq_valid,
  input  logic [127:0] rq_data,
  output logic         drain_ready,
  output logic         fill_wr_valid,
  output logic [127:0] fill_wr_data,
  output logic         fill_wr_end,
  input  logic [11:0]  stage_wr_free,

  // ---------------------------------------------------------------------------
  // AXI4 master, clk_noc
  // ---------------------------------------------------------------------------
  output logic         noc_awvalid,
  input  logic         noc_awready,
  output logic [39:0]  noc_awaddr,
  output logic [7:0]   noc_awlen,
  output logic         noc_wvalid,
  input  logic         noc_wready,
  output logic [127:0] noc_wdata,
  output logic [15:0]  noc_wstrb,
  output logic         noc_wlast,
  input  logic         noc_bvalid,
  output logic         noc_bready,
  input  logic [1:0]   noc_bresp,
  output logic         noc_arvalid,
  input  logic         noc_arready,
  output logic [39:0]  noc_araddr,
  output logic [7:0]   noc_arlen,
  input  logic         noc_rvalid,
  output logic         noc_rready,
  input  logic [127:0] noc_rdata,
  input  logic [1:0]   noc_rresp
);

  localparam int ADDRESS_DEPTH  = 4;
  localparam int RESPONSE_DEPTH = 4;

  // ---------------------------------------------------------------------------
  // Local resets
  // ---------------------------------------------------------------------------
  // The core domain needs only the link reset, which covers its own reset
  logic core_link_rst_q;
  logic noc_port_rst_q;
  logic noc_link_rst_q;

  always_ff @(posedge core_clk) begin
    core_link_rst_q <= link_rst_core_n;
  end

  always_ff @(posedge noc_clk) begin
    noc_port_rst_q <= noc_rst_n;
    noc_link_rst_q <= link_rst_noc_n;
  end

  // ---------------------------------------------------------------------------
  // Crossing FIFOs
  // ---------------------------------------------------------------------------
  logic         core_aw_valid;
  logic         core_aw_ready;
  logic [35:0]  core_aw_data;
  logic         core_aw_empty;
  logic         noc_aw_valid;
  logic         noc_aw_ready;
  logic [35:0]  noc_aw_data;
  logic         core_w_valid;
  logic         core_w_ready;
  logic         core_w_last;
  logic         core_w_empty;
  logic         noc_w_valid;
  logic         noc_w_ready;
  logic [128:0] noc_w_data;
  logic         noc_b_valid;
  logic         noc_b_ready;
  logic         noc_b_error;
  logic         noc_b_empty;
  logic         core_b_valid;
  logic         core_b_ready;
  logic         core_b_error;
  logic         core_ar_valid;
  logic         core_ar_ready;
  logic [35:0]  core_ar_data;
  logic         core_ar_empty;
  logic         noc_ar_valid;
  logic         noc_ar_ready;
  logic [35:0]  noc_ar_data;
  logic         noc_r_valid;
  logic         noc_r_ready;
  logic [128:0] noc_r_data;
  logic         noc_r_empty;
  logic         core_r_valid;
  logic         core_r_ready;
  logic         core_r_error;

  sre_async_fifo #(
    .WIDTH (36),
    .DEPTH (ADDRESS_DEPTH)
  ) u_aw_fifo (
    .wr_clk   (core_clk),
    .wr_rst_n (core_link_rst_q),
    .wr_valid (core_aw_valid),
    .wr_ready (core_aw_ready),
    .wr_data  (core_aw_data),
    .wr_empty (core_aw_empty),
    .rd_clk   (noc_clk),
    .rd_rst_n (noc_link_rst_q),
    .rd_valid (noc_aw_valid),
    .rd_more  (),
    .rd_ready (noc_aw_ready),
    .rd_data  (noc_aw_data),
    .scan_en  (scan_en)
  );

  sre_async_fifo #(
    .WIDTH (129),
    .DEPTH (DEPTH)
  ) u_w_fifo (
    .wr_clk   (core_clk),
    .wr_rst_n (core_link_rst_q),
    .wr_valid (core_w_valid),
    .wr_ready (core_w_ready),
    .wr_data  ({core_w_last, rq_data}),
    .wr_empty (core_w_empty),
    .rd_clk   (noc_clk),
    .rd_rst_n (noc_link_rst_q),
    .rd_valid (noc_w_valid),
    .rd_more  (),
    .rd_ready (noc_w_ready),
    .rd_data  (noc_w_data),
    .scan_en  (scan_en)
  );

  sre_async_fifo #(
    .WIDTH (1),
    .DEPTH (RESPONSE_DEPTH)
  ) u_b_fifo (
    .wr_clk   (noc_clk),
    .wr_rst_n (noc_link_rst_q),
    .wr_valid (noc_b_valid),
    .wr_ready (noc_b_ready),
    .wr_data  (noc_b_error),
    .wr_empty (noc_b_empty),
    .rd_clk   (core_clk),
    .rd_rst_n (core_link_rst_q),
    .rd_valid (core_b_valid),
    .rd_more  (),
    .rd_ready (core_b_ready),
    .rd_data  (core_b_error),
    .scan_en  (scan_en)
  );

  sre_async_fifo #(
    .WIDTH (36),
    .DEPTH (ADDRESS_DEPTH)
  ) u_ar_fifo (
    .wr_clk   (core_clk),
    .wr_rst_n (core_link_rst_q),
    .wr_valid (core_ar_valid),
    .wr_ready (core_ar_ready),
    .wr_data  (core_ar_data),
    .wr_empty (core_ar_empty),
    .rd_clk   (noc_clk),
    .rd_rst_n (noc_link_rst_q),
    .rd_valid (noc_ar_valid),
    .rd_more  (),
    .rd_ready (noc_ar_ready),
    .rd_data  (noc_ar_data),
    .scan_en  (scan_en)
  );

  sre_async_fifo #(
    .WIDTH (129),
    .DEPTH (DEPTH)
  ) u_r_fifo (
    .wr_clk   (noc_clk),
    .wr_rst_n (noc_link_rst_q),
    .wr_valid (noc_r_valid),
    .wr_ready (noc_r_ready),
    .wr_data  (noc_r_data),
    .wr_empty (noc_r_empty),
    .rd_clk   (core_clk),
    .rd_rst_n (core_link_rst_q),
    .rd_valid (core_r_valid),
    .rd_more  (),
    .rd_ready (core_r_ready),
    .rd_data  ({core_r_error, fill_wr_data}),
    .scan_en  (scan_en)
  );

  // ---------------------------------------------------------------------------
  // Status synchronizers
  // ---------------------------------------------------------------------------
  logic core_abort_q;
  logic noc_abort;
  logic core_abort_echo;
  logic noc_quiet;
  logic core_port_quiet;

  sre_sync_cell u_abort_sync (
    .clk (noc_clk),
    .d   (core_abort_q),
    .q   (noc_abort)
  );

  sre_sync_cell u_abort_echo_sync (
    .clk (core_clk),
    .d   (noc_abort),
    .q   (core_abort_echo)
  );

  sre_sync_cell u_quiet_sync (
    .clk (core_clk),
    .d   (noc_quiet),
    .q   (core_port_quiet)
  );

  // ---------------------------------------------------------------------------
  // Core side
  // ---------------------------------------------------------------------------
  sre_noc_master_core u_core (
    .clk             (core_clk),
    .link_rst_n      (core_link_rst_q),
    .scan_en         (scan_en),
    .job_start       (job_start),
    .job_restore     (job_restore),
    .job_abort       (job_abort),
    .job_base        (job_base),
    .job_image_beats (job_image_beats),
    .noc_done        (noc_done),
    .noc_error       (noc_error),
    .abort_q         (core_abort_q),
    .abort_echo      (core_abort_echo),
    .port_quiet      (core_port_quiet),
    .quiet           (quiet),
    .link_reset      (link_reset),
    .drain_start     (drain_start),
    .drain_beats     (drain_beats),
    .drain_final     (drain_final),
    .rq_valid        (rq_valid),
    .drain_ready     (drain_ready),
    .fill_wr_valid   (fill_wr_valid),
    .fill_wr_end     (fill_wr_end),
    .stage_wr_free   (stage_wr_free),
    .aw_valid        (core_aw_valid),
    .aw_ready        (core_aw_ready),
    .aw_data         (core_aw_data),
    .aw_empty        (core_aw_empty),
    .w_valid         (core_w_valid),
    .w_ready         (core_w_ready),
    .w_last          (core_w_last),
    .w_empty         (core_w_empty),
    .b_valid         (core_b_valid),
    .b_ready         (core_b_ready),
    .b_error         (core_b_error),
    .ar_valid        (core_ar_valid),
    .ar_ready        (core_ar_ready),
    .ar_data         (core_ar_data),
    .ar_empty        (core_ar_empty),
    .r_valid         (core_r_valid),
    .r_ready         (core_r_ready),
    .r_error         (core_r_error)
  );

  // ---------------------------------------------------------------------------
  // NoC side
  // ---------------------------------------------------------------------------
  sre_noc_master_axi u_axi (
    .clk         (noc_clk),
    .port_rst_n  (noc_port_rst_q),
    .link_rst_n  (noc_link_rst_q),
    .scan_en     (scan_en),
    .job_abort   (noc_abort),
    .quiet       (noc_quiet),
    .aw_valid    (noc_aw_valid),
    .aw_ready    (noc_aw_ready),
    .aw_data     (noc_aw_data),
    .w_valid     (noc_w_valid),
    .w_ready     (noc_w_ready),
    .w_data      (noc_w_data),
    .b_valid     (noc_b_valid),
    .b_ready     (noc_b_ready),
    .b_error     (noc_b_error),
    .b_empty     (noc_b_empty),
    .ar_valid    (noc_ar_valid),
    .ar_ready    (noc_ar_ready),
    .ar_data     (noc_ar_data),
    .r_valid     (noc_r_valid),
    .r_ready     (noc_r_ready),
    .r_data      (noc_r_data),
    .r_empty     (noc_r_empty),
    .noc_awvalid (noc_awvalid),
    .noc_awready (noc_awready),
    .noc_awaddr  (noc_awaddr),
    .noc_awlen   (noc_awlen),
    .noc_wvalid  (noc_wvalid),
    .noc_wready  (noc_wready),
    .noc_wdata   (noc_wdata),
    .noc_wstrb   (noc_wstrb),
    .noc_wlast   (noc_wlast),
    .noc_bvalid  (noc_bvalid),
    .noc_bready  (noc_bready),
    .noc_bresp   (noc_bresp),
    .noc_arvalid (noc_arvalid),
    .noc_arready (noc_arready),
    .noc_araddr  (noc_araddr),
    .noc_arlen   (noc_arlen),
    .noc_rvalid  (noc_rvalid),
    .noc_rready  (noc_rready),
    .noc_rdata   (noc_rdata),
    .noc_rresp   (noc_rresp)
  );

endmodule
