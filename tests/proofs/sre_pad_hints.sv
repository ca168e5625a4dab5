// ==============================================================================
// sre_pad_hints.sv
// Frame sequencer and datapath, invariants after the pad
// ==============================================================================

module sre_pad_hints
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
  input  logic                     noc_link_reset,

  // Invariants of the RTL, which a proof about the pair may lean on, and the
  // fill level that the mutant of the final pad holds
  output logic                     hint,
  output logic [7:0]               predicted
);

  sre_walk_pair u_pair (.*);

  // From a pad that no clear meets until the next clear, the fill level stays
  // empty, the accumulator takes no beat, and the datapath neither runs nor
  // flushes, since both read the fill level that the pad left behind. The
  // other terms hold in every cycle and make this inductive: the beat count
  // of stages 1 to 8 matches their valids, frame reads need a current frame
  // and never meet a stall, and a flush starts with stages 1 to 8 empty and
  // reads no more.
  localparam logic [2:0] IDLE   = 3'd0;
  localparam logic [2:0] FLUSH  = 3'd2;
  localparam logic [2:0] CLOSE  = 3'd3;
  localparam logic [2:0] FINISH = 3'd4;

  logic padded;
  logic pad_open;
  logic count_wrong;
  logic read_alone;
  logic read_stalled;
  logic flush_busy;

  always_ff @(posedge clk) begin
    if (u_pair.u_frame_datapath.clear) begin
      padded <= 1'b0;
    end else if (u_pair.u_frame_datapath.u_pack.pad) begin
      padded <= 1'b1;
    end
  end

  assign pad_open     = padded && (u_pair.u_frame_datapath.valid_q != '0
                                   || u_pair.u_frame_datapath.frd_ready_q
                                   || u_pair.u_frame_datapath.u_pack.fill_q != '0
                                   || !(u_pair.u_frame_datapath.state_q inside {CLOSE, FINISH, IDLE}));
  assign count_wrong  = u_pair.u_frame_datapath.in_pipe_q != 4'($countones(u_pair.u_frame_datapath.valid_q));
  assign read_alone   = u_pair.u_frame_datapath.frd_ready_q && !u_pair.u_frame_datapath.current_valid_q;
  assign read_stalled = u_pair.u_frame_datapath.frd_ready_q && u_pair.u_frame_datapath.stall_q;
  assign flush_busy   = u_pair.u_frame_datapath.state_q == FLUSH
                        && (u_pair.u_frame_datapath.frd_ready_q || u_pair.u_frame_datapath.valid_q != '0);

  // Walk end
  // Once the walk is done, and in the datapath until the next job start, the
  // descriptor queue stays empty and the walk issues no frame. A new walk
  // loads its first entry in the cycle of job_start at the earliest.
  localparam logic [2:0] JOB_WALK  = 3'd4;
  localparam logic [2:0] JOB_END   = 3'd5;
  localparam logic [2:0] WALK_IDLE = 3'd0;
  localparam logic [2:0] WALK_LOAD = 3'd1;
  localparam logic [2:0] WALK_DONE = 3'd5;

  logic reset_split;
  logic walk_stray;
  logic done_open;
  logic seen_open;

  assign reset_split = u_pair.u_frame_datapath.rst_q != u_pair.u_frame_sequencer.rst_q;
  assign walk_stray  = u_pair.u_frame_sequencer.walk_state != WALK_IDLE
                       && !(u_pair.u_frame_sequencer.job_state == JOB_WALK
                            || (u_pair.u_frame_sequencer.job_state == JOB_END
                                && u_pair.u_frame_sequencer.walk_state == WALK_DONE));
  assign done_open   = u_pair.u_frame_sequencer.walk_done
                       && !(u_pair.u_frame_sequencer.desc_empty
                            && ((u_pair.u_frame_sequencer.job_state == JOB_WALK
                                 && u_pair.u_frame_sequencer.walk_state == WALK_DONE)
                                || (u_pair.u_frame_sequencer.job_state == JOB_END
                                    && u_pair.u_frame_sequencer.walk_state inside {WALK_IDLE, WALK_DONE})));
  assign seen_open   = u_pair.u_frame_datapath.walk_seen_q
                       && !(u_pair.u_frame_sequencer.desc_empty
                            && (u_pair.u_frame_sequencer.walk_state inside {WALK_IDLE, WALK_DONE}
                                || (u_pair.u_frame_sequencer.walk_state == WALK_LOAD && job_start)));

  assign hint = pad_open || count_wrong || read_alone || read_stalled || flush_busy
                || reset_split || walk_stray || done_open || seen_open;

  // The mutant leaves 64 where the RTL leaves 0, from the pad to the next clear
  assign predicted = padded ? 8'h40 : u_pair.u_frame_datapath.u_pack.fill_q;

endmodule
