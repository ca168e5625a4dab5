// ==============================================================================
// sre_release_hints.sv
// Frame and cut sequencers, invariants of the release wait
// ==============================================================================

module sre_release_hints
  import sre_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // Register bank
  input  logic                     cfg_trig_arm,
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
  output logic                     sts_released,
  output logic [FRAME_ADDR_W-1:0]  sts_err_frame,
  output logic [COUNT_W-1:0]       sts_derr_count,
  output logic [COUNT_W-1:0]       sts_corr_count,
  output logic [IMAGE_BITS_W-1:0]  sts_image_bits,

  // Fabric
  input  logic                     dbg_trig,
  input  logic [REGIONS-1:0]       frz_ack,
  output logic [REGIONS-1:0]       frz_clk_en,

  // Mask cache
  output logic                     mask_wr_en,
  output logic [MASK_ADDR_W-1:0]   mask_wr_addr,
  output logic [DATA_BITS-1:0]     mask_wr_data,
  output logic                     count_rd_en,
  output logic [MASK_ADDR_W-1:0]   count_rd_addr,
  input  logic [6:0]               count_rd_data,
  input  logic                     count_rd_valid,

  // Datapath, staging banks and ports
  output logic                     job_start,
  output logic                     job_active,
  output logic                     job_restore,
  output logic                     job_abort,
  output logic [BASE_W-1:0]        job_base,
  output logic [IMAGE_BEATS_W-1:0] job_image_beats,
  output logic [IMAGE_BITS_W-1:0]  job_restore_bits,
  output logic                     fcmd_valid,
  input  logic                     fcmd_ready,
  output logic                     fcmd_write,
  output logic [FRAME_ADDR_W-1:0]  fcmd_frame,
  input  logic                     fwr_done,
  output logic                     desc_valid,
  input  logic                     desc_ready,
  output logic [CLASS_W-1:0]       desc_class,
  output logic [FRAME_ADDR_W-1:0]  desc_frame,
  output logic                     walk_done,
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

  // Invariants of the RTL, which a proof about the pair may lean on, and the
  // settle count that the mutant of the release wait holds
  output logic                     hint,
  output logic [6:0]               predicted
);

  sre_release_pair u_pair (.*);

  localparam logic [2:0] JOB_SETTLE = 3'd1;

  // Set by the load of the release wait and cleared by any other load
  logic release_loaded;

  always_ff @(posedge clk) begin
    if (!u_pair.u_frame_sequencer.rst_q
        || u_pair.u_frame_sequencer.job_go || u_pair.u_frame_sequencer.check_pass
        || u_pair.u_frame_sequencer.job_fail || u_pair.u_frame_sequencer.job_complete) begin
      release_loaded <= 1'b0;
    end else if (u_pair.u_frame_sequencer.reset_release) begin
      release_loaded <= 1'b1;
    end
  end

  // Region 63 never rises while the count runs in the release wait. The
  // release load lasts into the idle state at most, where the count stands
  // at zero.
  localparam logic [2:0] JOB_IDLE  = 3'd2;
  localparam logic [2:0] JOB_CHECK = 3'd6;

  logic release_early;
  logic release_stray;
  logic idle_counting;
  logic state_unknown;

  assign release_early = (u_pair.u_frame_sequencer.job_state == JOB_SETTLE) && sts_released
                         && (u_pair.u_frame_sequencer.settle_count != '0);
  assign release_stray = release_loaded
                         && !(u_pair.u_frame_sequencer.job_state inside {JOB_SETTLE, JOB_IDLE});
  assign idle_counting = (u_pair.u_frame_sequencer.job_state == JOB_IDLE)
                         && (u_pair.u_frame_sequencer.settle_count != '0);
  assign state_unknown = u_pair.u_frame_sequencer.job_state > JOB_CHECK;

  assign hint = release_early || release_stray || idle_counting || state_unknown;

  // The mutant's count runs two behind from the release load until it ends
  assign predicted = !release_loaded ? u_pair.u_frame_sequencer.settle_count
                   : u_pair.u_frame_sequencer.settle_count > 7'd2 ? u_pair.u_frame_sequencer.settle_count - 7'd2
                   : 7'd0;

endmodule
