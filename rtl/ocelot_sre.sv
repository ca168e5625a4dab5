// ============================================================================
// ocelot_sre.sv
// Snapshot and restore engine, top level
// ============================================================================

module ocelot_sre #(
  parameter int CROSSING_FIFO_DEPTH = 6
) (
  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------
  input  logic         clk_core,
  input  logic         clk_cfg,
  input  logic         clk_noc,
  input  logic         scan_clk,
  output logic         clk_ctl_out,
  input  logic         rst_core_n,
  input  logic         rst_ctl_n,
  input  logic         rst_cfg_n,
  input  logic         rst_noc_n,

  // ---------------------------------------------------------------------------
  // Frame port, clk_cfg
  // ---------------------------------------------------------------------------
  output logic         frm_cmd_valid,
  input  logic         frm_cmd_ready,
  output logic         frm_cmd_write,
  output logic [15:0]  frm_cmd_frame,
  input  logic         frm_rd_valid,
  output logic         frm_rd_ready,
  input  logic [127:0] frm_rd_data,
  output logic         frm_wr_valid,
  input  logic         frm_wr_ready,
  output logic [127:0] frm_wr_data,
  output logic         frm_wr_last,
  output logic         frm_wr_discard,
  input  logic         frm_wrsp_valid,
  output logic         frm_wrsp_ready,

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
  input  logic [1:0]   noc_rresp,

  // ---------------------------------------------------------------------------
  // AXI4-Lite slave, clk_ctl_out
  // ---------------------------------------------------------------------------
  input  logic         csr_awvalid,
  output logic         csr_awready,
  input  logic [11:0]  csr_awaddr,
  input  logic         csr_wvalid,
  output logic         csr_wready,
  input  logic [31:0]  csr_wdata,
  input  logic [3:0]   csr_wstrb,
  output logic         csr_bvalid,
  input  logic         csr_bready,
  output logic [1:0]   csr_bresp,
  input  logic         csr_arvalid,
  output logic         csr_arready,
  input  logic [11:0]  csr_araddr,
  output logic         csr_rvalid,
  input  logic         csr_rready,
  output logic [31:0]  csr_rdata,
  output logic [1:0]   csr_rresp,
  output logic         csr_irq,

  // ---------------------------------------------------------------------------
  // Freeze enables, acknowledges and debug trigger
  // ---------------------------------------------------------------------------
  output logic [63:0]  frz_clk_en,
  input  logic [63:0]  frz_ack,
  input  logic         dbg_trig,

  // ---------------------------------------------------------------------------
  // Test
  // ---------------------------------------------------------------------------
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // ---------------------------------------------------------------------------
  // Clocks and synchronized resets
  // ---------------------------------------------------------------------------
  logic core_clk;
  logic ctl_clk;
  logic cfg_clk;
  logic noc_clk;
  logic rst_core_sync_n;
  logic rst_ctl_sync_n;
  logic rst_cfg_sync_n;
  logic rst_noc_sync_n;
  logic frame_link_rst_core_n;
  logic frame_link_rst_cfg_n;
  logic noc_link_rst_core_n;
  logic noc_link_rst_noc_n;

  sre_clock_reset u_clock_reset (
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
  // Control registers, clk_ctl
  // ---------------------------------------------------------------------------
  logic         cfg_trig_arm;
  logic [8:0]   cfg_table_len;
  logic [27:0]  cfg_base;
  logic [25:0]  cfg_restore_bits;
  logic [15:0]  cfg_ack_timeout;
  logic         cmd_req;
  logic [2:0]   cmd_kind;
  logic [8:0]   cmd_addr;
  logic [119:0] cmd_data;
  logic         cmd_ack;
  logic         cmd_err;
  logic         sts_busy;
  logic         sts_done;
  logic [3:0]   sts_code;
  logic         sts_released;
  logic [15:0]  sts_err_frame;
  logic [15:0]  sts_derr_count;
  logic [15:0]  sts_corr_count;
  logic [25:0]  sts_image_bits;

  sre_control_regs u_control_regs (
    .clk              (ctl_clk),
    .rst_n            (rst_ctl_sync_n),
    .core_ready       (rst_core_sync_n),
    .scan_en          (scan_en),
    .csr_awvalid      (csr_awvalid),
    .csr_awready      (csr_awready),
    .csr_awaddr       (csr_awaddr),
    .csr_wvalid       (csr_wvalid),
    .csr_wready       (csr_wready),
    .csr_wdata        (csr_wdata),
    .csr_wstrb        (csr_wstrb),
    .csr_bvalid       (csr_bvalid),
    .csr_bready       (csr_bready),
    .csr_bresp        (csr_bresp),
    .csr_arvalid      (csr_arvalid),
    .csr_arready      (csr_arready),
    .csr_araddr       (csr_araddr),
    .csr_rvalid       (csr_rvalid),
    .csr_rready       (csr_rready),
    .csr_rdata        (csr_rdata),
    .csr_rresp        (csr_rresp),
    .csr_irq          (csr_irq),
    .cfg_trig_arm     (cfg_trig_arm),
    .cfg_table_len    (cfg_table_len),
    .cfg_base         (cfg_base),
    .cfg_restore_bits (cfg_restore_bits),
    .cfg_ack_timeout  (cfg_ack_timeout),
    .cmd_req          (cmd_req),
    .cmd_kind         (cmd_kind),
    .cmd_addr         (cmd_addr),
    .cmd_data         (cmd_data),
    .cmd_ack          (cmd_ack),
    .cmd_err          (cmd_err),
    .sts_busy         (sts_busy),
    .sts_done         (sts_done),
    .sts_code         (sts_code),
    .sts_released     (sts_released),
    .sts_err_frame    (sts_err_frame),
    .sts_derr_count   (sts_derr_count),
    .sts_corr_count   (sts_corr_count),
    .sts_image_bits   (sts_image_bits)
  );

  // ---------------------------------------------------------------------------
  // Cut sequencer, clk_core
  // ---------------------------------------------------------------------------
  logic        freeze_req;
  logic        release_req;
  logic        trig_event;
  logic        all_frozen;
  logic [63:0] region_frozen;

  sre_cut_sequencer u_cut_sequencer (
    .clk           (core_clk),
    .rst_n         (rst_core_sync_n),
    .scan_en       (scan_en),
    .dbg_trig      (dbg_trig),
    .frz_ack       (frz_ack),
    .frz_clk_en    (frz_clk_en),
    .trig_arm      (cfg_trig_arm),
    .ack_timeout   (cfg_ack_timeout),
    .freeze_req    (freeze_req),
    .release_req   (release_req),
    .trig_event    (trig_event),
    .all_frozen    (all_frozen),
    .all_released  (sts_released),
    .region_frozen (region_frozen)
  );

  // ---------------------------------------------------------------------------
  // Frame sequencer and job control, clk_core
  // ---------------------------------------------------------------------------
  logic         mask_wr_en;
  logic [8:0]   mask_wr_addr;
  logic [119:0] mask_wr_data;
  logic         count_rd_en;
  logic [8:0]   count_rd_addr;
  logic [6:0]   count_rd_data;
  logic         count_rd_valid;
  logic         job_start;
  logic         job_active;
  logic         job_restore;
  logic         job_abort;
  logic [27:0]  job_base;
  logic [18:0]  job_image_beats;
  logic [25:0]  job_restore_bits;
  logic         fcmd_valid;
  logic         fcmd_ready;
  logic         fcmd_write;
  logic [15:0]  fcmd_frame;
  logic         fwr_done;
  logic         desc_valid;
  logic         desc_ready;
  logic [3:0]   desc_class;
  logic [15:0]  desc_frame;
  logic         walk_done;
  logic         dp_corr_event;
  logic         dp_derr_event;
  logic [15:0]  dp_derr_frame;
  logic         dp_flush_done;
  logic         dp_restore_done;
  logic [25:0]  dp_image_bits;
  logic         dp_length_error;
  logic         noc_done;
  logic         noc_error;
  logic         frame_quiet;
  logic         frame_link_reset;
  logic         noc_quiet;
  logic         noc_link_reset;

  sre_frame_sequencer u_frame_sequencer (
    .clk              (core_clk),
    .rst_n            (rst_core_sync_n),
    .scan_en          (scan_en),
    .cfg_table_len    (cfg_table_len),
    .cfg_base         (cfg_base),
    .cfg_restore_bits (cfg_restore_bits),
    .cfg_ack_timeout  (cfg_ack_timeout),
    .cmd_req          (cmd_req),
    .cmd_kind         (cmd_kind),
    .cmd_addr         (cmd_addr),
    .cmd_data         (cmd_data),
    .cmd_ack          (cmd_ack),
    .cmd_err          (cmd_err),
    .sts_busy         (sts_busy),
    .sts_done         (sts_done),
    .sts_code         (sts_code),
    .sts_err_frame    (sts_err_frame),
    .sts_derr_count   (sts_derr_count),
    .sts_corr_count   (sts_corr_count),
    .sts_image_bits   (sts_image_bits),
    .trig_event       (trig_event),
    .all_frozen       (all_frozen),
    .all_released     (sts_released),
    .region_frozen    (region_frozen),
    .freeze_req       (freeze_req),
    .release_req      (release_req),
    .mask_wr_en       (mask_wr_en),
    .mask_wr_addr     (mask_wr_addr),
    .mask_wr_data     (mask_wr_data),
    .count_rd_en      (count_rd_en),
    .count_rd_addr    (count_rd_addr),
    .count_rd_data    (count_rd_data),
    .count_rd_valid   (count_rd_valid),
    .job_start        (job_start),
    .job_active       (job_active),
    .job_restore      (job_restore),
    .job_abort        (job_abort),
    .job_base         (job_base),
    .job_image_beats  (job_image_beats),
    .job_restore_bits (job_restore_bits),
    .fcmd_valid       (fcmd_valid),
    .fcmd_ready       (fcmd_ready),
    .fcmd_write       (fcmd_write),
    .fcmd_frame       (fcmd_frame),
    .fwr_done         (fwr_done),
    .desc_valid       (desc_valid),
    .desc_ready       (desc_ready),
    .desc_class       (desc_class),
    .desc_frame       (desc_frame),
    .walk_done        (walk_done),
    .dp_corr_event    (dp_corr_event),
    .dp_derr_event    (dp_derr_event),
    .dp_derr_frame    (dp_derr_frame),
    .dp_flush_done    (dp_flush_done),
    .dp_restore_done  (dp_restore_done),
    .dp_image_bits    (dp_image_bits),
    .dp_length_error  (dp_length_error),
    .noc_done         (noc_done),
    .noc_error        (noc_error),
    .frame_quiet      (frame_quiet),
    .frame_link_reset (frame_link_reset),
    .noc_quiet        (noc_quiet),
    .noc_link_reset   (noc_link_reset)
  );

  // ---------------------------------------------------------------------------
  // Mask cache, clk_core
  // ---------------------------------------------------------------------------
  logic         mask_rd_en;
  logic [8:0]   mask_rd_addr;
  logic [119:0] mask_rd_data;

  sre_mask_cache u_mask_cache (
    .clk            (core_clk),
    .rst_n          (rst_core_sync_n),
    .scan_en        (scan_en),
    .mask_wr_en     (mask_wr_en),
    .mask_wr_addr   (mask_wr_addr),
    .mask_wr_data   (mask_wr_data),
    .mask_rd_en     (mask_rd_en),
    .mask_rd_addr   (mask_rd_addr),
    .mask_rd_data   (mask_rd_data),
    .count_rd_en    (count_rd_en),
    .count_rd_addr  (count_rd_addr),
    .count_rd_data  (count_rd_data),
    .count_rd_valid (count_rd_valid)
  );

  // ---------------------------------------------------------------------------
  // Frame datapath, clk_core
  // ---------------------------------------------------------------------------
  logic         frd_valid;
  logic         frd_more;
  logic         fwr_empty;
  logic         frd_ready;
  logic [127:0] frd_data;
  logic         pack_wr_valid;
  logic [127:0] pack_wr_data;
  logic         pack_wr_end;
  logic [11:0]  stage_wr_free;
  logic         rq_valid;
  logic [127:0] rq_data;
  logic         unpack_ready;
  logic         fwr_valid;
  logic         fwr_ready;
  logic [127:0] fwr_data;
  logic         fwr_last;
  logic         fwr_discard;

  sre_frame_datapath u_frame_datapath (
    .clk             (core_clk),
    .rst_n           (rst_core_sync_n),
    .scan_en         (scan_en),
    .job_start       (job_start),
    .job_active      (job_active),
    .job_restore     (job_restore),
    .job_abort       (job_abort),
    .job_image_beats (job_image_beats),
    .job_restore_bits(job_restore_bits),
    .desc_valid      (desc_valid),
    .desc_ready      (desc_ready),
    .desc_class      (desc_class),
    .desc_frame      (desc_frame),
    .walk_done       (walk_done),
    .frd_valid       (frd_valid),
    .frd_more        (frd_more),
    .frd_ready       (frd_ready),
    .frd_data        (frd_data),
    .mask_rd_en      (mask_rd_en),
    .mask_rd_addr    (mask_rd_addr),
    .mask_rd_data    (mask_rd_data),
    .pack_wr_valid   (pack_wr_valid),
    .pack_wr_data    (pack_wr_data),
    .pack_wr_end     (pack_wr_end),
    .stage_wr_free   (stage_wr_free),
    .rq_valid        (rq_valid),
    .rq_data         (rq_data),
    .unpack_ready    (unpack_ready),
    .fwr_valid       (fwr_valid),
    .fwr_ready       (fwr_ready),
    .fwr_empty       (fwr_empty),
    .fwr_data        (fwr_data),
    .fwr_last        (fwr_last),
    .fwr_discard     (fwr_discard),
    .corr_event      (dp_corr_event),
    .derr_event      (dp_derr_event),
    .derr_frame      (dp_derr_frame),
    .flush_done      (dp_flush_done),
    .restore_done    (dp_restore_done),
    .image_bits      (dp_image_bits),
    .length_error    (dp_length_error)
  );

  // ---------------------------------------------------------------------------
  // Staging banks, clk_core
  // ---------------------------------------------------------------------------
  logic         fill_wr_valid;
  logic [127:0] fill_wr_data;
  logic         fill_wr_end;
  logic         drain_start;
  logic [10:0]  drain_beats;
  logic         drain_final;
  logic         drain_ready;

  sre_staging_banks u_staging_banks (
    .clk           (core_clk),
    .rst_n         (rst_core_sync_n),
    .scan_en       (scan_en),
    .job_start     (job_start),
    .job_restore   (job_restore),
    .job_abort     (job_abort),
    .pack_wr_valid (pack_wr_valid),
    .pack_wr_data  (pack_wr_data),
    .pack_wr_end   (pack_wr_end),
    .fill_wr_valid (fill_wr_valid),
    .fill_wr_data  (fill_wr_data),
    .fill_wr_end   (fill_wr_end),
    .wr_free       (stage_wr_free),
    .drain_start   (drain_start),
    .drain_beats   (drain_beats),
    .drain_final   (drain_final),
    .rq_valid      (rq_valid),
    .rq_data       (rq_data),
    .drain_ready   (drain_ready),
    .unpack_ready  (unpack_ready)
  );

  // ---------------------------------------------------------------------------
  // Frame port, clk_cfg and clk_core
  // ---------------------------------------------------------------------------
  sre_frame_port #(
    .DEPTH (CROSSING_FIFO_DEPTH)
  ) u_frame_port (
    .core_clk       (core_clk),
    .core_rst_n     (rst_core_sync_n),
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (rst_cfg_sync_n),
    .link_rst_core_n(frame_link_rst_core_n),
    .link_rst_cfg_n (frame_link_rst_cfg_n),
    .scan_en        (scan_en),
    .fcmd_valid     (fcmd_valid),
    .fcmd_ready     (fcmd_ready),
    .fcmd_write     (fcmd_write),
    .fcmd_frame     (fcmd_frame),
    .frd_valid      (frd_valid),
    .frd_more       (frd_more),
    .frd_ready      (frd_ready),
    .frd_data       (frd_data),
    .fwr_valid      (fwr_valid),
    .fwr_ready      (fwr_ready),
    .fwr_empty      (fwr_empty),
    .fwr_data       (fwr_data),
    .fwr_last       (fwr_last),
    .fwr_discard    (fwr_discard),
    .fwr_done       (fwr_done),
    .abort          (job_abort),
    .quiet          (frame_quiet),
    .link_reset     (frame_link_reset),
    .frm_cmd_valid  (frm_cmd_valid),
    .frm_cmd_ready  (frm_cmd_ready),
    .frm_cmd_write  (frm_cmd_write),
    .frm_cmd_frame  (frm_cmd_frame),
    .frm_rd_valid   (frm_rd_valid),
    .frm_rd_ready   (frm_rd_ready),
    .frm_rd_data    (frm_rd_data),
    .frm_wr_valid   (frm_wr_valid),
    .frm_wr_ready   (frm_wr_ready),
    .frm_wr_data    (frm_wr_data),
    .frm_wr_last    (frm_wr_last),
    .frm_wr_discard (frm_wr_discard),
    .frm_wrsp_valid (frm_wrsp_valid),
    .frm_wrsp_ready (frm_wrsp_ready)
  );

  // ---------------------------------------------------------------------------
  // NoC master, clk_noc and clk_core
  // ---------------------------------------------------------------------------
  sre_noc_master #(
    .DEPTH (CROSSING_FIFO_DEPTH)
  ) u_noc_master (
    .core_clk        (core_clk),
    .core_rst_n      (rst_core_sync_n),
    .noc_clk         (noc_clk),
    .noc_rst_n       (rst_noc_sync_n),
    .link_rst_core_n (noc_link_rst_core_n),
    .link_rst_noc_n  (noc_link_rst_noc_n),
    .scan_en         (scan_en),
    .job_start       (job_start),
    .job_restore     (job_restore),
    .job_abort       (job_abort),
    .job_base        (job_base),
    .job_image_beats (job_image_beats),
    .noc_done        (noc_done),
    .noc_error       (noc_error),
    .quiet           (noc_quiet),
    .link_reset      (noc_link_reset),
    .drain_start     (drain_start),
    .drain_beats     (drain_beats),
    .drain_final     (drain_final),
    .rq_valid        (rq_valid),
    .rq_data         (rq_data),
    .drain_ready     (drain_ready),
    .fill_wr_valid   (fill_wr_valid),
    .fill_wr_data    (fill_wr_data),
    .fill_wr_end     (fill_wr_end),
    .stage_wr_free   (stage_wr_free),
    .noc_awvalid     (noc_awvalid),
    .noc_awready     (noc_awready),
    .noc_awaddr      (noc_awaddr),
    .noc_awlen       (noc_awlen),
    .noc_wvalid      (noc_wvalid),
    .noc_wready      (noc_wready),
    .noc_wdata       (noc_wdata),
    .noc_wstrb       (noc_wstrb),
    .noc_wlast       (noc_wlast),
    .noc_bvalid      (noc_bvalid),
    .noc_bready      (noc_bready),
    .noc_bresp       (noc_bresp),
    .noc_arvalid     (noc_arvalid),
    .noc_arready     (noc_arready),
    .noc_araddr      (noc_araddr),
    .noc_arlen       (noc_arlen),
    .noc_rvalid      (noc_rvalid),
    .noc_rready      (noc_rready),
    .noc_rdata       (noc_rdata),
    .noc_rresp       (noc_rresp)
  );

  // ---------------------------------------------------------------------------
  // Scan outputs, driven by the chains once they are stitched
  // ---------------------------------------------------------------------------
  assign scan_out = '0;

endmodule
