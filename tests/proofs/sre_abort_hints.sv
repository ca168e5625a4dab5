// ==============================================================================
// sre_abort_hints.sv
// Core job logic, flush steps of the abort mutant
// ==============================================================================

module sre_abort_hints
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
  input  logic [127:0]             fill_wr_data,

  // Invariants of the RTL, and the values of the mutant's kept registers in
  // the order of the case list
  output logic                     hint,
  output logic [2:0]               predicted_0,
  output logic                     predicted_1,
  output logic                     predicted_2,
  output logic [IMAGE_BITS_W-1:0]  predicted_3,
  output logic                     predicted_4,
  output logic                     predicted_5,
  output logic                     predicted_6,
  output logic [11:0]              predicted_7,
  output logic                     predicted_8,
  output logic                     predicted_9,
  output logic                     predicted_10,
  output logic [15:0]              predicted_11,
  output logic                     predicted_12,
  output logic [15:0]              predicted_13,
  output logic                     predicted_14,
  output logic [3:0]               predicted_15,
  output logic                     predicted_16,
  output logic [4:0]               predicted_17
);

  sre_core_jobs u_jobs (.*);

  // ---------------------------------------------------------------------------
  // Datapath flush steps
  // ---------------------------------------------------------------------------
  // The mutant's datapath waits in FLUSH through a reset or an abort, then
  // passes CLOSE and FINISH and pulses pack_wr_end and flush_done. The RTL's
  // datapath stays idle and empty meanwhile.
  localparam logic [2:0] IDLE   = 3'd0;
  localparam logic [2:0] FLUSH  = 3'd2;
  localparam logic [2:0] CLOSE  = 3'd3;
  localparam logic [2:0] FINISH = 3'd4;

  localparam logic [2:0] STEP_NONE   = 3'd0;
  localparam logic [2:0] STEP_FLUSH  = 3'd1;
  localparam logic [2:0] STEP_CLOSE  = 3'd2;
  localparam logic [2:0] STEP_FINISH = 3'd3;
  localparam logic [2:0] STEP_DONE   = 3'd4;

  logic       held;
  logic [2:0] step;

  assign held = !u_jobs.u_frame_datapath.rst_q || job_abort;

  always_ff @(posedge clk) begin
    if (held) begin
      step <= STEP_FLUSH;
    end else if (u_jobs.job_start) begin
      step <= STEP_NONE;
    end else begin
      case (step)
        STEP_FLUSH:  step <= STEP_CLOSE;
        STEP_CLOSE:  step <= STEP_FINISH;
        STEP_FINISH: step <= STEP_DONE;
        default:     step <= STEP_NONE;
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Staging banks
  // ---------------------------------------------------------------------------
  // In a snapshot the extra pack_wr_end ends the writer on an empty bank, so
  // the mutant announces an empty final bank and holds wr_free at zero until
  // the next clear.
  logic stage_clear;
  logic stage_end;
  logic stage_ended;

  assign stage_clear = !u_jobs.u_staging_banks.rst_q || u_jobs.job_start || job_abort;

  always_ff @(posedge clk) begin
    if (stage_clear) begin
      stage_end   <= 1'b0;
      stage_ended <= 1'b0;
    end else begin
      stage_end   <= step == STEP_FINISH && !u_jobs.job_restore && !stage_ended;
      stage_ended <= stage_ended || (step == STEP_FINISH && !u_jobs.job_restore);
    end
  end

  // ---------------------------------------------------------------------------
  // NoC master
  // ---------------------------------------------------------------------------
  // The empty final bank sets final_q, clears the upper byte of both burst
  // counts and loads a tail length of 15. The counts agree with the RTL's
  // again after its own next bank, the tail length after its next final bank.
  logic noc_clear;
  logic bank_pulse;
  logic final_pulse;
  logic final_extra;
  logic counts_differ;
  logic tail_differs;

  assign noc_clear = !u_jobs.noc_link_rst_q || u_jobs.u_noc_core.abort_q;

  always_ff @(posedge clk) begin
    bank_pulse  <= !noc_clear && stage_end && !u_jobs.u_noc_core.restore_q;
    final_pulse <= stage_end;
  end

  always_ff @(posedge clk) begin
    if (noc_clear || u_jobs.u_noc_core.start_q) begin
      final_extra <= 1'b0;
    end else begin
      final_extra <= final_extra || bank_pulse;
    end
  end

  // bank_start and bank_final are kept, so the RTL's are formed without the
  // mutant's pulses. Both copies must give these registers the same next value.
  logic bank_start;
  logic bank_final;

  assign bank_start = u_jobs.u_noc_core.bank_start && !bank_pulse;
  assign bank_final = u_jobs.u_noc_core.bank_final && !final_pulse;

  always_ff @(posedge clk) begin
    if (u_jobs.u_noc_core.start_q) begin
      counts_differ <= 1'b0;
      tail_differs  <= 1'b0;
    end else begin
      counts_differ <= (counts_differ || bank_pulse) && !bank_start;
      tail_differs  <= (tail_differs || bank_pulse) && !(bank_start && bank_final);
    end
  end

  // Mutant's burst length, room and issued beats
  logic [3:0]  length;
  logic [11:0] wr_free;
  logic        room;
  logic [4:0]  issued;

  assign length  = !predicted_12 ? 4'd15 : predicted_15;
  assign wr_free = predicted_7;

  always_ff @(posedge clk) begin
    if (noc_clear) begin
      room <= 1'b0;
    end else begin
      room <= {4'd0, u_jobs.u_noc_core.outstanding_beats} + {8'd0, length} + 12'd1 <= wr_free;
    end
  end

  always_ff @(posedge clk) begin
    issued <= {1'b0, length} + 5'd1;
  end

  // ---------------------------------------------------------------------------
  // Predictions
  // ---------------------------------------------------------------------------
  always_comb begin
    case (step)
      STEP_FLUSH:  predicted_0 = FLUSH;
      STEP_CLOSE:  predicted_0 = CLOSE;
      STEP_FINISH: predicted_0 = FINISH;
      default:     predicted_0 = u_jobs.u_frame_datapath.state_q;
    endcase
  end

  assign predicted_1  = u_jobs.u_frame_datapath.pack_wr_end_q || step == STEP_FINISH;
  assign predicted_2  = u_jobs.u_frame_datapath.flush_done_q || step == STEP_DONE;
  assign predicted_3  = u_jobs.u_frame_datapath.image_bits_q;
  assign predicted_4  = u_jobs.u_staging_banks.writer_done_q || stage_ended;
  assign predicted_5  = u_jobs.u_staging_banks.drain_start_q || stage_end;
  assign predicted_6  = u_jobs.u_staging_banks.drain_final_q || stage_end;
  assign predicted_7  = stage_ended ? 12'd0 : u_jobs.u_staging_banks.wr_free_q;
  assign predicted_8  = u_jobs.u_noc_core.bank_start || bank_pulse;
  assign predicted_9  = u_jobs.u_noc_core.bank_final || final_pulse;
  assign predicted_10 = u_jobs.u_noc_core.final_q || final_extra;
  assign predicted_11 = counts_differ ? {8'd0, u_jobs.u_noc_core.issue_full_left[7:0]}
                                      : u_jobs.u_noc_core.issue_full_left;
  assign predicted_12 = counts_differ ? u_jobs.u_noc_core.issue_full_left[7:0] == 8'd0
                                      : u_jobs.u_noc_core.issue_in_tail;
  assign predicted_13 = counts_differ ? {8'd0, u_jobs.u_noc_core.data_full_left[7:0]}
                                      : u_jobs.u_noc_core.data_full_left;
  assign predicted_14 = counts_differ ? u_jobs.u_noc_core.data_full_left[7:0] == 8'd0
                                      : u_jobs.u_noc_core.data_in_tail;
  assign predicted_15 = tail_differs ? 4'd15 : u_jobs.u_noc_core.tail_length;
  assign predicted_16 = room;
  assign predicted_17 = issued;

  // ---------------------------------------------------------------------------
  // Invariants
  // ---------------------------------------------------------------------------
  localparam logic [2:0] JOB_RESET  = 3'd0;
  localparam logic [2:0] JOB_IDLE   = 3'd2;
  localparam logic [2:0] JOB_FREEZE = 3'd3;
  localparam logic [2:0] JOB_WALK   = 3'd4;
  localparam logic [2:0] JOB_END    = 3'd5;

  logic [2:0] job_state;
  logic [6:0] settle_count;

  assign job_state    = u_jobs.u_frame_sequencer.job_state;
  assign settle_count = u_jobs.u_frame_sequencer.settle_count;

  // Sequencer states
  // The freeze wait counts down from 4, so no walk begins before the flush
  // steps end.
  logic abort_stray;
  logic start_stray;
  logic flush_early;
  logic walk_early;

  assign abort_stray = job_abort && job_state != JOB_END;
  assign start_stray = u_jobs.job_start && job_state != JOB_WALK;
  assign flush_early = step == STEP_FLUSH
                       && !(job_state inside {JOB_IDLE, JOB_RESET} || (job_state == JOB_END && job_abort));
  assign walk_early  = step inside {STEP_CLOSE, STEP_FINISH, STEP_DONE}
                       && (job_state == JOB_WALK
                           || (job_state == JOB_END && !job_abort)
                           || (job_state == JOB_FREEZE && {4'd0, settle_count} + {8'd0, step} < 11'd6));

  // Order of the mutant's steps and pulses
  logic order_wrong;

  assign order_wrong = (stage_end && !(stage_ended && step == STEP_DONE))
                       || (final_pulse && !(step inside {STEP_NONE, STEP_FLUSH}))
                       || (bank_pulse && !final_pulse)
                       || (stage_ended && step inside {STEP_FLUSH, STEP_CLOSE, STEP_FINISH})
                       || step > STEP_DONE;

  // Datapath and staging banks idle
  logic datapath_busy;
  logic staging_busy;

  assign datapath_busy = step != STEP_NONE
                         && (u_jobs.u_frame_datapath.state_q != IDLE
                             || u_jobs.u_frame_datapath.frd_ready_q
                             || u_jobs.u_frame_datapath.valid_q != '0
                             || u_jobs.u_frame_datapath.in_pipe_q != '0
                             || u_jobs.u_frame_datapath.u_pack.fill_q != '0
                             || u_jobs.u_frame_datapath.u_pack.full_beats_q != '0
                             || u_jobs.u_frame_datapath.u_pack.pack_wr_valid_q
                             || u_jobs.u_frame_datapath.pack_wr_end_q
                             || u_jobs.u_frame_datapath.flush_done_q
                             || u_jobs.u_frame_datapath.image_bits_q != '0);
  assign staging_busy  = step != STEP_NONE
                         && (u_jobs.u_staging_banks.write_index_q != '0
                             || u_jobs.u_staging_banks.writer_done_q
                             || u_jobs.u_staging_banks.drain_start_q
                             || u_jobs.u_staging_banks.drain_final_q
                             || u_jobs.u_staging_banks.wr_free_q != 12'd2048
                             || u_jobs.u_staging_banks.bank_ready_q != '0
                             || u_jobs.u_staging_banks.reserved_q != '0
                             || u_jobs.u_staging_banks.read_last_q != '0
                             || u_jobs.u_staging_banks.bank_a_valid_q
                             || u_jobs.u_staging_banks.bank_b_valid_q
                             || u_jobs.u_staging_banks.select_valid_q
                             || u_jobs.rq_valid
                             || (step != STEP_FLUSH && u_jobs.u_staging_banks.drain_beats_q != '0));

  // NoC master idle
  // The NoC master drops its job two cycles after job_abort rises, and an
  // abort lasts for the 16 cycles of the quiet wait at least.
  logic noc_busy;
  logic abort_busy;
  logic bank_busy;
  logic counts_busy;

  assign noc_busy    = u_jobs.u_noc_core.active || u_jobs.u_noc_core.restore_q
                       || u_jobs.u_noc_core.start_q || u_jobs.u_noc_core.fill_wr_end
                       || u_jobs.u_noc_core.data_bursts_open != '0
                       || u_jobs.u_noc_core.outstanding_beats != '0
                       || u_jobs.u_noc_core.bank_start;
  assign abort_busy  = noc_busy && ((job_abort && settle_count < 7'd15)
                                    || (step != STEP_NONE && !held)
                                    || stage_end || final_pulse);
  assign bank_busy   = (stage_end && u_jobs.u_staging_banks.drain_beats_q != '0)
                       || (final_pulse && u_jobs.u_noc_core.bank_beats != '0);
  assign counts_busy = (counts_differ || tail_differs || final_extra || stage_ended)
                       && (u_jobs.u_noc_core.active || u_jobs.u_noc_core.restore_q
                           || u_jobs.u_noc_core.data_bursts_open != '0);

  // No end of the RTL's own after the mutant's
  logic ended_busy;

  assign ended_busy = stage_ended
                      && (u_jobs.u_frame_datapath.state_q != IDLE
                          || u_jobs.u_frame_datapath.pack_wr_end_q
                          || u_jobs.u_noc_core.fill_wr_end);

  // Room and issued beats where a read burst uses them
  // A start follows a clear of the staging banks, so the room check passes in
  // both copies whatever their burst lengths.
  logic start_room;
  logic room_split;
  logic issued_split;

  assign start_room   = u_jobs.u_noc_core.start_q && u_jobs.u_staging_banks.wr_free_q != 12'd2048;
  assign room_split   = u_jobs.u_noc_core.active && room != u_jobs.u_noc_core.room_ok;
  assign issued_split = u_jobs.u_noc_core.issued_before && issued != u_jobs.u_noc_core.issued_beats;

  assign hint = abort_stray || start_stray || flush_early || walk_early || order_wrong
                || datapath_busy || staging_busy || abort_busy || bank_busy || counts_busy
                || ended_busy || start_room || room_split || issued_split;

endmodule
