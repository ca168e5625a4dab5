// ==============================================================================
// sre_walk_pair.sv
// Frame sequencer and datapath joined as at the top
// ==============================================================================

module sre_walk_pair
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

  // Staging banks and NoC master
  output logic                     job_start,
  output logic                     job_active,
  output logic                     job_restore,
  output logic [BASE_W-1:0]        job_base,
  output logic [IMAGE_BEATS_W-1:0] job_image_beats,
  output logic                     pack_wr_valid,
  output logic [127:0]             pack_wr_data,
  output logic                     pack_wr_end,
  input  logic [11:0]              stage_wr_free,
  input  logic                     rq_valid,
  input  logic [127:0]             rq_data,
  output logic                     unpack_ready,
  input  logic                     noc_done,
  input  logic                     noc_error,
  input  logic                     noc_quiet,
  input  logic                     noc_link_reset
);

  // Functional operation, as the sign-off command holds it for its mutants
  logic scan_en;

  assign scan_en = 1'b0;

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

endmodule
