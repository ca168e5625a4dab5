// ==============================================================================
// sre_core_jobs.sv
// Job logic of the core domain, joined as at the top
// ==============================================================================

module sre_core_jobs
  import sre_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // Register bank
  input  logic [TABLE_LEN_W-1:0]   cfg_table_len,
  input  logic [BASE_W-1:0]        cfg_base,
  input  logic [IMAGE_BITS_W-1:0]  cfg_restore_bits,
  input  logic [TIMEOUT_W-1:0]     cfg_ack_timeout,
  input  logic                     cmd_req,
  input  logic [2:0]               cmd_kind,
  input  logic [MASK_ADDR_W-1:0]   cmd_addr,
  input  logic [DATA_BITS-1:0]     cmd_data,
  output logic                     cmd_ack,
  output logic                     cmd_err,
  output logic                     sts_busy,
  output logic                     sts_done,
  output logic [3:0]               sts_code,
  output logic [FRAME_ADDR_W-1:0]  sts_err_frame,
  output logic [COUNT_W-1:0]       sts_derr_count,
  output logic [COUNT_W-1:0]       sts_corr_count,
  output logic [IMAGE_BITS_W-1:0]  sts_image_bits,

  // Cut sequencer
  input  logic                     trig_event,
  input  logic                     all_frozen,
  input  logic                     sts_released,
  input  logic [REGIONS-1:0]       region_frozen,
  output logic                     freeze_req,
  output logic                     release_req,

  // Mask cache
  output logic                     mask_wr_en,
  output logic [MASK_ADDR_W-1:0]   mask_wr_addr,
  output logic [DATA_BITS-1:0]     mask_wr_data,
  output logic                     mask_rd_en,
  output logic [MASK_ADDR_W-1:0]   mask_rd_addr,
  input  logic [DATA_BITS-1:0]     mask_rd_data,
  output logic                     count_rd_en,
  output logic [MASK_ADDR_W-1:0]   count_rd_addr,
  input  logic [6:0]               count_rd_data,
  input  logic                     count_rd_valid,

  // Frame port, core side
  output logic                     job_abort,
  output logic                     fcmd_valid,
  input  logic                     fcmd_ready,
  output logic                     fcmd_write,
  output logic [FRAME_ADDR_W-1:0]  fcmd_frame,
  input  logic                     fwr_done,
  input  logic                     frd_valid,
  input  logic                     frd_more,
  output logic                     frd_ready,
  input  logic [127:0]             frd_data,
  output logic                     fwr_valid,
  input  logic                     fwr_ready,
  input  logic                     fwr_empty,
  output logic [127:0]             fwr_data,
  output logic                     fwr_last,
  output logic                     fwr_discard,
  input  logic                     frame_quiet,
  input  logic                     frame_link_reset,

  // NoC master, core side of its crossings
  input  logic                     noc_link_rst_n,
  output logic                     noc_abort_q,
  input  logic                     noc_abort_echo,
  input  logic                     noc_port_quiet,
  output logic                     aw_valid,
  input  logic                     aw_ready,
  output logic [35:0]              aw_data,
  input  logic                     aw_empty,
  output logic                     w_valid,
  input  logic                     w_ready,
  output logic                     w_last,
  output logic [127:0]             w_data,
  input  logic                     w_empty,
  input  logic                     b_valid,
  output logic                     b_ready,
  input  logic                     b_error,
  output logic                     ar_valid,
  input  logic                     ar_ready,
  output logic [35:0]              ar_data,
  input  logic                     ar_empty,
  input  logic                     r_valid,
  output logic                     r_ready,
  input  logic                     r_error,
  input  logic [127:0]             fill_wr_data
);

  // Functional operation, as the sign-off command holds it for its mutants
  logic scan_en;

  assign scan_en = 1'b0;

  // The cut sequencer and the mask cache are left out, and what they would
  // drive comes in as free inputs. That only adds behaviour, and it halves
  // the registers of the proof.

  // ---------------------------------------------------------------------------
  // Frame sequencer
  // ---------------------------------------------------------------------------
  logic                     job_start;
  logic                     job_active;
  logic                     job_restore;
  logic [BASE_W-1:0]        job_base;
  logic [IMAGE_BEATS_W-1:0] job_image_beats;
  logic [IMAGE_BITS_W-1:0]  job_restore_bits;
  logic                     desc_valid;
  logic                     desc_ready;
  logic [CLASS_W-1:0]       desc_class;
  logic [FRAME_ADDR_W-1:0]  desc_frame;
  logic                     walk_done;
  logic                     dp_corr_event;
  logic                     dp_derr_event;
  logic [FRAME_ADDR_W-1:0]  dp_derr_frame;
  logic                     dp_flush_done;
  logic                     dp_restore_done;
  logic [IMAGE_BITS_W-1:0]  dp_image_bits;
  logic                     dp_length_error;
  logic                     noc_done;
  logic                     noc_error;
  logic                     noc_quiet;
  logic                     noc_link_reset;
  logic                     command_write;
  logic [FRAME_ADDR_W-1:0]  command_frame;

  sre_frame_sequencer u_frame_sequencer (
    .clk              (clk),
    .rst_n            (rst_n),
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
    .fcmd_write       (command_write),
    .fcmd_frame       (command_frame),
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
  // Datapath
  // ---------------------------------------------------------------------------
  logic                     pack_wr_valid;
  logic [127:0]             pack_wr_data;
  logic                     pack_wr_end;
  logic [11:0]              stage_wr_free;
  logic                     rq_valid;
  logic [127:0]             rq_data;
  logic                     unpack_ready;
  logic [127:0]             write_data;
  logic                     write_last;
  logic                     write_discard;

  sre_frame_datapath u_frame_datapath (
    .clk             (clk),
    .rst_n           (rst_n),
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
    .fwr_data        (write_data),
    .fwr_last        (write_last),
    .fwr_discard     (write_discard),
    .corr_event      (dp_corr_event),
    .derr_event      (dp_derr_event),
    .derr_frame      (dp_derr_frame),
    .flush_done      (dp_flush_done),
    .restore_done    (dp_restore_done),
    .image_bits      (dp_image_bits),
    .length_error    (dp_length_error)
  );

  // ---------------------------------------------------------------------------
  // Staging banks and NoC master, core side
  // ---------------------------------------------------------------------------
  logic        fill_wr_valid;
  logic        fill_wr_end;
  logic        drain_start;
  logic [10:0] drain_beats;
  logic        drain_final;
  logic        drain_ready;
  logic        noc_link_rst_q;
  logic [35:0] address_write;
  logic [35:0] address_read;
  logic        data_last;

  sre_staging_banks u_staging_banks (
    .clk           (clk),
    .rst_n         (rst_n),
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

  // The link reset is synchronized from rst_core_n AND rst_noc_n in the core
  // domain, so it is asserted whenever the core reset is. The NoC master
  // registers it once more before the core side.
  always_ff @(posedge clk) begin
    noc_link_rst_q <= rst_n & noc_link_rst_n;
  end

  sre_noc_master_core u_noc_core (
    .clk             (clk),
    .link_rst_n      (noc_link_rst_q),
    .scan_en         (scan_en),
    .job_start       (job_start),
    .job_restore     (job_restore),
    .job_abort       (job_abort),
    .job_base        (job_base),
    .job_image_beats (job_image_beats),
    .noc_done        (noc_done),
    .noc_error       (noc_error),
    .abort_q         (noc_abort_q),
    .abort_echo      (noc_abort_echo),
    .port_quiet      (noc_port_quiet),
    .quiet           (noc_quiet),
    .link_reset      (noc_link_reset),
    .drain_start     (drain_start),
    .drain_beats     (drain_beats),
    .drain_final     (drain_final),
    .rq_valid        (rq_valid),
    .drain_ready     (drain_ready),
    .fill_wr_valid   (fill_wr_valid),
    .fill_wr_end     (fill_wr_end),
    .stage_wr_free   (stage_wr_free),
    .aw_valid        (aw_valid),
    .aw_ready        (aw_ready),
    .aw_data         (address_write),
    .aw_empty        (aw_empty),
    .w_valid         (w_valid),
    .w_ready         (w_ready),
    .w_last          (data_last),
    .w_empty         (w_empty),
    .b_valid         (b_valid),
    .b_ready         (b_ready),
    .b_error         (b_error),
    .ar_valid        (ar_valid),
    .ar_ready        (ar_ready),
    .ar_data         (address_read),
    .ar_empty        (ar_empty),
    .r_valid         (r_valid),
    .r_ready         (r_ready),
    .r_error         (r_error)
  );

  // ---------------------------------------------------------------------------
  // Data into the crossings
  // ---------------------------------------------------------------------------
  // A crossing FIFO stores its data only on a push, and each push needs the
  // valid shown here. Data in other cycles reaches no port, so it is shown
  // as zero.
  assign {fcmd_write, fcmd_frame}          = fcmd_valid ? {command_write, command_frame} : '0;
  assign {fwr_discard, fwr_last, fwr_data} = fwr_valid ? {write_discard, write_last, write_data} : '0;
  assign aw_data                           = aw_valid ? address_write : '0;
  assign ar_data                           = ar_valid ? address_read : '0;
  assign {w_last, w_data}                  = w_valid ? {data_last, rq_data} : '0;

endmodule
