// ==============================================================================
// sre_pad_check.sv
// Invariants after the final pad of a snapshot
// ==============================================================================

module sre_pad_check
  import sre_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [TABLE_LEN_W-1:0]   cfg_table_len,
  input  logic [BASE_W-1:0]        cfg_base,
  input  logic [IMAGE_BITS_W-1:0]  cfg_restore_bits,
  input  logic [TIMEOUT_W-1:0]     cfg_ack_timeout,
  input  logic                     cmd_req,
  input  logic [2:0]               cmd_kind,
  input  logic [MASK_ADDR_W-1:0]   cmd_addr,
  input  logic [DATA_BITS-1:0]     cmd_data,
  input  logic                     trig_event,
  input  logic                     all_frozen,
  input  logic                     sts_released,
  input  logic [REGIONS-1:0]       region_frozen,
  input  logic [DATA_BITS-1:0]     mask_rd_data,
  input  logic [6:0]               count_rd_data,
  input  logic                     count_rd_valid,
  input  logic                     fcmd_ready,
  input  logic                     fwr_done,
  input  logic                     frd_valid,
  input  logic                     frd_more,
  input  logic [127:0]             frd_data,
  input  logic                     fwr_ready,
  input  logic                     fwr_empty,
  input  logic                     frame_quiet,
  input  logic                     frame_link_reset,
  input  logic [11:0]              stage_wr_free,
  input  logic                     rq_valid,
  input  logic [127:0]             rq_data,
  input  logic                     noc_done,
  input  logic                     noc_error,
  input  logic                     noc_quiet,
  input  logic                     noc_link_reset,
  output logic                     bad
);

  logic                            cmd_ack;
  logic                            cmd_err;
  logic                            sts_busy;
  logic                            sts_done;
  logic [3:0]                      sts_code;
  logic [FRAME_ADDR_W-1:0]         sts_err_frame;
  logic [COUNT_W-1:0]              sts_derr_count;
  logic [COUNT_W-1:0]              sts_corr_count;
  logic [IMAGE_BITS_W-1:0]         sts_image_bits;
  logic                            freeze_req;
  logic                            release_req;
  logic                            mask_wr_en;
  logic [MASK_ADDR_W-1:0]          mask_wr_addr;
  logic [DATA_BITS-1:0]            mask_wr_data;
  logic                            count_rd_en;
  logic [MASK_ADDR_W-1:0]          count_rd_addr;
  logic                            mask_rd_en;
  logic [MASK_ADDR_W-1:0]          mask_rd_addr;
  logic                            job_abort;
  logic                            fcmd_valid;
  logic                            fcmd_write;
  logic [FRAME_ADDR_W-1:0]         fcmd_frame;
  logic                            frd_ready;
  logic                            fwr_valid;
  logic [127:0]                    fwr_data;
  logic                            fwr_last;
  logic                            fwr_discard;
  logic                            job_start;
  logic                            job_active;
  logic                            job_restore;
  logic [BASE_W-1:0]               job_base;
  logic [IMAGE_BEATS_W-1:0]        job_image_beats;
  logic                            pack_wr_valid;
  logic [127:0]                    pack_wr_data;
  logic                            pack_wr_end;
  logic                            unpack_ready;
  logic                            hint;
  logic [7:0]                      predicted;

  sre_pad_hints u_hints (.*);

  assign bad = hint;

endmodule
