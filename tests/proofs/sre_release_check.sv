// ==============================================================================
// sre_release_check.sv
// Release after a core reset against the settle count
// ==============================================================================

module sre_release_check
  import sre_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     cfg_trig_arm,
  input  logic [TABLE_LEN_W-1:0]   cfg_table_len,
  input  logic [BASE_W-1:0]        cfg_base,
  input  logic [IMAGE_BITS_W-1:0]  cfg_restore_bits,
  input  logic [TIMEOUT_W-1:0]     cfg_ack_timeout,
  input  logic                     cmd_req,
  input  logic [2:0]               cmd_kind,
  input  logic [MASK_ADDR_W-1:0]   cmd_addr,
  input  logic [DATA_BITS-1:0]     cmd_data,
  input  logic [6:0]               count_rd_data,
  input  logic                     count_rd_valid,
  input  logic                     dbg_trig,
  input  logic [REGIONS-1:0]       frz_ack,
  input  logic                     fcmd_ready,
  input  logic                     fwr_done,
  input  logic                     desc_ready,
  input  logic                     dp_corr_event,
  input  logic                     dp_derr_event,
  input  logic [FRAME_ADDR_W-1:0]  dp_derr_frame,
  input  logic                     dp_flush_done,
  input  logic                     dp_restore_done,
  input  logic [IMAGE_BITS_W-1:0]  dp_image_bits,
  input  logic                     dp_length_error,
  input  logic                     noc_done,
  input  logic                     noc_error,
  input  logic                     frame_quiet,
  input  logic                     frame_link_reset,
  input  logic                     noc_quiet,
  input  logic                     noc_link_reset,
  output logic                     bad
);

  logic                            cmd_ack;
  logic                            cmd_err;
  logic                            sts_busy;
  logic                            sts_done;
  logic [3:0]                      sts_code;
  logic                            sts_released;
  logic [FRAME_ADDR_W-1:0]         sts_err_frame;
  logic [COUNT_W-1:0]              sts_derr_count;
  logic [COUNT_W-1:0]              sts_corr_count;
  logic [IMAGE_BITS_W-1:0]         sts_image_bits;
  logic [REGIONS-1:0]              frz_clk_en;
  logic                            mask_wr_en;
  logic [MASK_ADDR_W-1:0]          mask_wr_addr;
  logic [DATA_BITS-1:0]            mask_wr_data;
  logic                            count_rd_en;
  logic [MASK_ADDR_W-1:0]          count_rd_addr;
  logic                            job_start;
  logic                            job_active;
  logic                            job_restore;
  logic                            job_abort;
  logic [BASE_W-1:0]               job_base;
  logic [IMAGE_BEATS_W-1:0]        job_image_beats;
  logic [IMAGE_BITS_W-1:0]         job_restore_bits;
  logic                            fcmd_valid;
  logic                            fcmd_write;
  logic [FRAME_ADDR_W-1:0]         fcmd_frame;
  logic                            desc_valid;
  logic [CLASS_W-1:0]              desc_class;
  logic [FRAME_ADDR_W-1:0]         desc_frame;
  logic                            walk_done;

  sre_release_pair u_pair (.*);

  // The wait after a core reset ends when the count has run out and region 63
  // has risen. Region 63 must never rise while the count still runs.
  localparam logic [2:0] JOB_SETTLE = 3'd1;

  assign bad = (u_pair.u_frame_sequencer.job_state == JOB_SETTLE) && sts_released
             && (u_pair.u_frame_sequencer.settle_count != '0);

endmodule
