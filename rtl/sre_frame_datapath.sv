// ============================================================================
// sre_frame_datapath.sv
// Frame check, mask, pack and unpack pipeline
// ============================================================================

module sre_frame_datapath
  import sre_pkg::*;
  import sre_datapath_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // Job control
  input  logic                     job_start,
  input  logic                     job_active,
  input  logic                     job_restore,
  input  logic                     job_abort,
  input  logic [IMAGE_BEATS_W-1:0] job_image_beats,
  input  logic [IMAGE_BITS_W-1:0]  job_restore_bits,

  // Frame descriptors
  input  logic                     desc_valid,
  output logic                     desc_ready,
  input  logic [CLASS_W-1:0]       desc_class,
  input  logic [FRAME_ADDR_W-1:0]  desc_frame,
  input  logic                     walk_done,

  // Frame read FIFO
  input  logic                     frd_valid,
  input  logic                     frd_more,
  input  logic                     fwr_empty,
  output logic                     frd_ready,
  input  logic [BEAT_BITS-1:0]     frd_data,

  // Mask cache read port
  output logic                     mask_rd_en,
  output logic [MASK_ADDR_W-1:0]   mask_rd_addr,
  input  logic [DATA_BITS-1:0]     mask_rd_data,

  // Staging writes and return queue
  output logic                     pack_wr_valid,
  output logic [BEAT_BITS-1:0]     pack_wr_data,
  output logic                     pack_wr_end,
  input  logic [STAGE_FREE_W-1:0]  stage_wr_free,
  input  logic                     rq_valid,
  input  logic [BEAT_BITS-1:0]     rq_data,
  output logic                     unpack_ready,

  // Frame write FIFO
  output logic                     fwr_valid,
  input  logic                     fwr_ready,
  output logic [BEAT_BITS-1:0]     fwr_data,
  output logic                     fwr_last,
  output logic                     fwr_discard,

  // Events and results
  output logic                     corr_event,
  output logic                     derr_event,
  output logic [FRAME_ADDR_W-1:0]  derr_frame,
  output logic                     flush_done,
  output logic                     restore_done,
  output logic [IMAGE_BITS_W-1:0]  image_bits,
  output logic                     length_error
);

  // ---------------------------------------------------------------------------
  // Reset, job clear and mode
  // ---------------------------------------------------------------------------
  logic rst_q;
  logic clear;
  logic running;
  logic restore_q;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  assign clear   = !rst_q | job_start | job_abort;
  assign running = job_active & !job_abort;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      restore_q <= 1'b0;
    end else begin
      restore_q <= job_restore;
    end
  end

  // ---------------------------------------------------------------------------
  // Job state
  // ---------------------------------------------------------------------------
  typedef enum logic [2:0] {
    IDLE,
    RUN,
    FLUSH,
    CLOSE,
    FINISH
  } state_t;

  state_t state_q;
  logic walk_seen_q;
  logic input_done;
  logic restore_drained;
  logic stall_q;
  logic stall_next;

  // ---------------------------------------------------------------------------
  // Descriptor queue and beat counter
  // ---------------------------------------------------------------------------
  // Two entries, so the next frame's first beat follows the last beat of the
  // current frame without a gap.
  logic                    desc_ready_q;
  logic                    desc_accept;
  logic                    current_valid_q;
  logic                    waiting_valid_q;
  logic [CLASS_W-1:0]      current_class_q;
  logic [FRAME_ADDR_W-1:0] current_frame_q;
  logic [CLASS_W-1:0]      waiting_class_q;
  logic [FRAME_ADDR_W-1:0] waiting_frame_q;
  logic [4:0]              beat_q;
  logic                    frd_ready_q;
  logic                    pop;
  logic                    frame_done;
  logic                    current_load;
  logic                    waiting_load;
  logic                    current_valid_next;
  logic                    waiting_valid_next;
  logic [CLASS_W-1:0]      current_class_next;
  logic [4:0]              beat_next;

  assign desc_accept = desc_valid & desc_ready_q;
  assign pop         = frd_valid & frd_ready_q;
  assign frame_done  = pop & (beat_q == 5'(FRAME_BEATS - 1));

  assign current_load       = frame_done ? (waiting_valid_q | desc_accept)
                                         : (desc_accept & !current_valid_q);
  assign waiting_load       = desc_accept & (frame_done ? waiting_valid_q : current_valid_q);
  assign current_valid_next = frame_done ? (waiting_valid_q | desc_accept)
                                         : (current_valid_q | desc_accept);
  assign waiting_valid_next = frame_done ? (waiting_valid_q & desc_accept)
                                         : (waiting_valid_q | (desc_accept & current_valid_q));
  assign current_class_next = !current_load ? current_class_q
                            : (frame_done & waiting_valid_q) ? waiting_class_q : desc_class;
  assign beat_next          = !pop ? beat_q : (frame_done ? 5'd0 : beat_q + 5'd1);

  always_ff @(posedge clk) begin
    if (clear) begin
      current_valid_q <= 1'b0;
      waiting_valid_q <= 1'b0;
      beat_q          <= '0;
      desc_ready_q    <= 1'b0;
    end else begin
      current_valid_q <= current_valid_next;
      waiting_valid_q <= waiting_valid_next;
      beat_q          <= beat_next;
      desc_ready_q    <= running & (state_q == RUN) & !(current_valid_next & waiting_valid_next);
    end
  end

  sre_pipe_register #(
    .WIDTH (CLASS_W + FRAME_ADDR_W)
  ) u_current_desc (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (current_load),
    .d       ((frame_done & waiting_valid_q) ? {waiting_class_q, waiting_frame_q}
                                             : {desc_class, desc_frame}),
    .q       ({current_class_q, current_frame_q})
  );

  sre_pipe_register #(
    .WIDTH (CLASS_W + FRAME_ADDR_W)
  ) u_waiting_desc (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (waiting_load),
    .d       ({desc_class, desc_frame}),
    .q       ({waiting_class_q, waiting_frame_q})
  );

  assign desc_ready = desc_ready_q;

  // ---------------------------------------------------------------------------
  // Admission and mask read
  // ---------------------------------------------------------------------------
  // A mask read goes out in every cycle of frd_ready, whether or not a beat
  // arrives, so the mask meets its beat at stage 4 three cycles later.
  //
  // A snapshot admits a beat only while the staging banks can take every beat
  // that may still leave the pipeline: one per beat in stages 1 to 8, the
  // accumulator's full and part-filled beats, the beat written now (not yet
  // counted in stage_wr_free) and the beat admitted next.
  logic [3:0]             in_pipe_q;
  logic [1:0]             acc_pending;
  logic                   credit_ok;
  logic [MASK_ADDR_W-1:0] mask_rd_addr_q;

  assign credit_ok = stage_wr_free >= STAGE_FREE_W'(in_pipe_q) + STAGE_FREE_W'(pop)
                                    + STAGE_FREE_W'(acc_pending) + STAGE_FREE_W'(pack_wr_valid)
                                    + STAGE_FREE_W'(1);

  always_ff @(posedge clk) begin
    if (clear) begin
      frd_ready_q    <= 1'b0;
      mask_rd_addr_q <= '0;
    end else begin
      frd_ready_q    <= running & (state_q == RUN) & current_valid_next
                      & (restore_q ? !stall_next : credit_ok);
      mask_rd_addr_q <= {current_class_next, beat_next};
    end
  end

  assign frd_ready    = frd_ready_q;
  assign mask_rd_en   = frd_ready_q;
  assign mask_rd_addr = mask_rd_addr_q;

  // ---------------------------------------------------------------------------
  // Stage valids
  // ---------------------------------------------------------------------------
  // Stages 1 to 8 serve both directions. A restore stalls them all together,
  // and a snapshot never stalls. Within a frame a restore advances only with
  // a beat, so that its 24 beats fill the stages without gaps.
  logic [8:1] valid_q;
  logic       merge_valid_q;
  logic [8:1] load;
  logic       merge_load;
  logic       output_load;

  assign load[1]     = pop;
  assign load[8:2]   = valid_q[7:1] & {7{!stall_q}};
  assign merge_load  = valid_q[8] & restore_q & !stall_q;
  assign output_load = merge_valid_q & !stall_q;

  always_ff @(posedge clk) begin
    if (clear) begin
      valid_q       <= '0;
      merge_valid_q <= 1'b0;
      in_pipe_q     <= '0;
    end else begin
      if (!stall_q) begin
        valid_q       <= {valid_q[7:1], pop};
        merge_valid_q <= valid_q[8] & restore_q;
      end
      in_pipe_q <= in_pipe_q + 4'(pop) - 4'(valid_q[8] & !stall_q);
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 1, frame read
  // ---------------------------------------------------------------------------
  logic [BEAT_BITS-1:0]    beat_s1;
  logic [FRAME_ADDR_W-1:0] frame_s1;
  logic                    first_s1;
  logic                    last_s1;

  sre_pipe_register #(
    .WIDTH (BEAT_BITS + FRAME_ADDR_W + 2)
  ) u_stage1 (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (load[1]),
    .d       ({frd_data, current_frame_q, beat_q == 5'd0, beat_q == 5'(FRAME_BEATS - 1)}),
    .q       ({beat_s1, frame_s1, first_s1, last_s1})
  );

  // ---------------------------------------------------------------------------
  // Stages 2 and 3, check and correct
  // ---------------------------------------------------------------------------
  logic                    single_error;
  logic                    double_error;
  logic [DATA_BITS-1:0]    data_s3;
  logic [FRAME_ADDR_W-1:0] frame_s2;
  logic                    first_s2;
  logic                    last_s2;

  sre_secded_check u_check (
    .clk           (clk),
    .scan_en       (scan_en),
    .load_syndrome (load[2]),
    .load_correct  (load[3]),
    .beat          (beat_s1),
    .single_error  (single_error),
    .double_error  (double_error),
    .corrected     (data_s3)
  );

  sre_pipe_register #(
    .WIDTH (FRAME_ADDR_W + 2)
  ) u_stage2_tag (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (load[2]),
    .d       ({frame_s1, first_s1, last_s1}),
    .q       ({frame_s2, first_s2, last_s2})
  );

  // A frame is discarded on restore if any of its beats had a double error
  logic frame_error_q;
  logic discard_s2;
  logic last_s3;
  logic discard_s3;

  assign discard_s2 = (!first_s2 & frame_error_q) | double_error;

  always_ff @(posedge clk) begin
    if (clear) begin
      frame_error_q <= 1'b0;
    end else if (load[3]) begin
      frame_error_q <= discard_s2;
    end
  end

  sre_pipe_register #(
    .WIDTH (2)
  ) u_stage3_tag (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (load[3]),
    .d       ({last_s2, discard_s2}),
    .q       ({last_s3, discard_s3})
  );

  // ---------------------------------------------------------------------------
  // Error events
  // ---------------------------------------------------------------------------
  // A snapshot reports every double error as it is found. A restore reports a
  // frame once its discarded last beat has left, so the job stops after that
  // frame, and it keeps the first such frame's address.
  logic                    corr_event_q;
  logic                    derr_event_q;
  logic [FRAME_ADDR_W-1:0] derr_frame_q;
  logic                    derr_held_q;
  logic                    discard_pushed;

  assign discard_pushed = fwr_valid & fwr_ready & fwr_last & fwr_discard;

  always_ff @(posedge clk) begin
    if (clear) begin
      corr_event_q <= 1'b0;
      derr_event_q <= 1'b0;
      derr_frame_q <= '0;
      derr_held_q  <= 1'b0;
    end else begin
      corr_event_q <= load[3] & single_error;
      derr_event_q <= restore_q ? discard_pushed : (load[3] & double_error);
      if (load[3] & double_error & !derr_held_q) begin
        derr_frame_q <= frame_s2;
        derr_held_q  <= restore_q;
      end
    end
  end

  assign corr_event = corr_event_q;
  assign derr_event = derr_event_q;
  assign derr_frame = derr_frame_q;

  // ---------------------------------------------------------------------------
  // Stage 4, mask and local counts
  // ---------------------------------------------------------------------------
  logic [2:0]           read_age_q;
  logic [DATA_BITS-1:0] mask_s3;

  always_ff @(posedge clk) begin
    if (clear) begin
      read_age_q <= '0;
    end else begin
      read_age_q <= {read_age_q[1:0], pop};
    end
  end

  sre_mask_return_queue u_mask_queue (
    .clk         (clk),
    .scan_en     (scan_en),
    .clear       (clear),
    .arrive      (read_age_q[2]),
    .arrive_mask (mask_rd_data),
    .take        (load[4]),
    .mask        (mask_s3)
  );

  // ---------------------------------------------------------------------------
  // Stages 4 to 6, prefix popcount of the unselected bits
  // ---------------------------------------------------------------------------
  localparam int CARRY_BITS = 2 * DATA_BITS + 2;

  logic [DATA_BITS-1:0][COUNT_BITS-1:0] zeros_below;
  logic [COUNT_BITS-1:0]                selected_s6;
  logic [CARRY_BITS-1:0]                carry_s4;
  logic [CARRY_BITS-1:0]                carry_s5;
  logic [CARRY_BITS-1:0]                carry_s6;

  sre_prefix_popcount u_popcount (
    .clk         (clk),
    .scan_en     (scan_en),
    .load_local  (load[4]),
    .load_offset (load[5]),
    .load_prefix (load[6]),
    .mask        (mask_s3),
    .zeros_below (zeros_below),
    .selected    (selected_s6)
  );

  sre_pipe_register #(
    .WIDTH (CARRY_BITS)
  ) u_stage4 (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (load[4]),
    .d       ({data_s3, mask_s3, last_s3, discard_s3}),
    .q       (carry_s4)
  );

  sre_pipe_register #(
    .WIDTH (CARRY_BITS)
  ) u_stage5 (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (load[5]),
    .d       (carry_s4),
    .q       (carry_s5)
  );

  sre_pipe_register #(
    .WIDTH (CARRY_BITS)
  ) u_stage6 (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (load[6]),
    .d       (carry_s5),
    .q       (carry_s6)
  );

  logic [DATA_BITS-1:0] data_s6;
  logic [DATA_BITS-1:0] mask_s6;

  assign data_s6 = carry_s6[CARRY_BITS-1 -: DATA_BITS];
  assign mask_s6 = carry_s6[DATA_BITS+1 -: DATA_BITS];

  // ---------------------------------------------------------------------------
  // Stages 7 and 8, compress network
  // ---------------------------------------------------------------------------
  // The mask selects through the occupancy of the network's first step.
  logic [DATA_BITS-1:0]                  packed_s8;
  logic [SHIFT_STEPS-1:0][DATA_BITS-1:0] moves_s8;
  logic [COUNT_BITS-1:0]                 selected_s7;
  logic [COUNT_BITS-1:0]                 selected_s8;

  sre_compress_network u_compress (
    .clk         (clk),
    .scan_en     (scan_en),
    .restore     (restore_q),
    .load_first  (load[7]),
    .load_second (load[8]),
    .data        (data_s6),
    .occupied    (mask_s6),
    .shift       (zeros_below),
    .packed_data (packed_s8),
    .moves       (moves_s8)
  );

  sre_pipe_register #(
    .WIDTH (COUNT_BITS)
  ) u_count_s7 (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (load[7]),
    .d       (selected_s6),
    .q       (selected_s7)
  );

  sre_pipe_register #(
    .WIDTH (COUNT_BITS)
  ) u_count_s8 (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (load[8] & !restore_q),
    .d       (selected_s7),
    .q       (selected_s8)
  );

  // ---------------------------------------------------------------------------
  // Stages 9 and 10, pack accumulator and staging write
  // ---------------------------------------------------------------------------
  logic [7:0]               fill;
  logic [IMAGE_BEATS_W-1:0] full_beats;

  sre_pack_accumulator u_pack (
    .clk           (clk),
    .scan_en       (scan_en),
    .clear         (clear),
    .in_valid      (valid_q[8] & !restore_q),
    .in_data       (packed_s8),
    .in_count      (selected_s8),
    .flush         (state_q == FLUSH),
    .pack_wr_valid (pack_wr_valid),
    .pack_wr_data  (pack_wr_data),
    .fill          (fill),
    .full_beats    (full_beats),
    .pending_beats (acc_pending)
  );

  // ---------------------------------------------------------------------------
  // Restore, current beat beside the compress network
  // ---------------------------------------------------------------------------
  logic [CARRY_BITS-1:0] carry_s7;
  logic [CARRY_BITS-1:0] carry_s8;

  sre_pipe_register #(
    .WIDTH (CARRY_BITS)
  ) u_restore_s7 (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (load[7] & restore_q),
    .d       (carry_s6),
    .q       (carry_s7)
  );

  sre_pipe_register #(
    .WIDTH (CARRY_BITS)
  ) u_restore_s8 (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (load[8] & restore_q),
    .d       (carry_s7),
    .q       (carry_s8)
  );

  // ---------------------------------------------------------------------------
  // Restore, stream buffer
  // ---------------------------------------------------------------------------
  logic                 short_next;
  logic                 starved_next;
  logic [DATA_BITS-1:0] window;
  logic                 length_mismatch;

  sre_unpack_buffer u_unpack (
    .clk          (clk),
    .scan_en      (scan_en),
    .clear        (clear),
    .enable       (restore_q & running),
    .image_beats  (job_image_beats),
    .image_tail   (job_restore_bits[6:0]),
    .rq_valid     (rq_valid),
    .rq_data      (rq_data),
    .unpack_ready (unpack_ready),
    .next_valid   (stall_q ? valid_q[7] : valid_q[6]),
    .next_count   (stall_q ? selected_s7 : selected_s6),
    .stall_next   (stall_next),
    .short_next   (short_next),
    .starved_next (starved_next),
    .window       (window),
    .mismatch     (length_mismatch)
  );

  // ---------------------------------------------------------------------------
  // Restore, expand, merge and encode
  // ---------------------------------------------------------------------------
  logic [DATA_BITS-1:0] merged;
  logic                 last_merge;
  logic                 discard_merge;

  sre_expand_network u_expand (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (merge_load),
    .window  (window),
    .moves   (moves_s8),
    .current (carry_s8[CARRY_BITS-1 -: DATA_BITS]),
    .mask    (carry_s8[DATA_BITS+1 -: DATA_BITS]),
    .merged  (merged)
  );

  sre_pipe_register #(
    .WIDTH (2)
  ) u_merge_tag (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (merge_load),
    .d       (carry_s8[1:0]),
    .q       ({last_merge, discard_merge})
  );

  logic [6:0] check;
  logic       parity;

  sre_secded_encode u_encode (
    .data   (merged),
    .check  (check),
    .parity (parity)
  );

  // ---------------------------------------------------------------------------
  // Restore, frame write buffer
  // ---------------------------------------------------------------------------
  logic write_full_next;
  logic write_empty;
  logic write_empty_next;

  sre_write_buffer #(
    .WIDTH (BEAT_BITS + 2)
  ) u_write (
    .clk       (clk),
    .scan_en   (scan_en),
    .clear     (clear),
    .in_valid  (output_load),
    .in_data   ({last_merge, last_merge & discard_merge, parity, check, merged}),
    .out_valid (fwr_valid),
    .out_ready (fwr_ready),
    .out_data  ({fwr_last, fwr_discard, fwr_data}),
    .full_next (write_full_next),
    .empty_next(write_empty_next),
    .empty     (write_empty)
  );

  // ---------------------------------------------------------------------------
  // Restore stall
  // ---------------------------------------------------------------------------
  // The stall is decided a cycle ahead from the stream buffer, the write
  // buffer and the next beat of the frame, so every stage enable and frd_ready
  // come from one register. A hub that takes the write command of a frame only
  // after its read must leave all 24 read beats in the block, which the stages
  // hold only if no gap enters between the beats of a frame once a beat waits
  // on the write side. With the write side empty the stages move on without a
  // beat, so a hub that paces its reads on the write beats still gets them.
  logic write_idle_next;
  logic starve_next;

  assign write_idle_next = write_empty_next & fwr_empty & !(fwr_valid & fwr_ready);
  assign starve_next     = (beat_next != 5'd0) & !frd_more & !write_idle_next;
  assign stall_next  = restore_q & (short_next | write_full_next | starve_next);

  always_ff @(posedge clk) begin
    if (clear) begin
      stall_q <= 1'b0;
    end else begin
      stall_q <= stall_next;
    end
  end

  // ---------------------------------------------------------------------------
  // End of job
  // ---------------------------------------------------------------------------
  logic                    pack_wr_end_q;
  logic                    flush_done_q;
  logic                    restore_done_q;
  logic                    length_error_q;
  logic [IMAGE_BITS_W-1:0] image_bits_q;

  assign input_done      = walk_seen_q & !current_valid_q & (in_pipe_q == '0);
  assign restore_drained = !merge_valid_q & write_empty;

  always_ff @(posedge clk) begin
    if (!rst_q || job_abort) begin
      state_q        <= IDLE;
      walk_seen_q    <= 1'b0;
      pack_wr_end_q  <= 1'b0;
      flush_done_q   <= 1'b0;
      restore_done_q <= 1'b0;
      length_error_q <= 1'b0;
      image_bits_q   <= '0;
    end else if (job_start) begin
      state_q        <= RUN;
      walk_seen_q    <= 1'b0;
      pack_wr_end_q  <= 1'b0;
      flush_done_q   <= 1'b0;
      restore_done_q <= 1'b0;
      length_error_q <= 1'b0;
      image_bits_q   <= '0;
    end else begin
      walk_seen_q    <= walk_seen_q | walk_done;
      pack_wr_end_q  <= 1'b0;
      flush_done_q   <= 1'b0;
      restore_done_q <= 1'b0;
      length_error_q <= 1'b0;
      unique case (state_q)
        RUN: begin
          if (restore_q) begin
            if (starved_next) begin
              length_error_q <= 1'b1;
              state_q        <= IDLE;
            end else if (input_done & restore_drained) begin
              length_error_q <= length_mismatch;
              restore_done_q <= !length_mismatch;
              state_q        <= IDLE;
            end
          end else if (input_done) begin
            state_q <= FLUSH;
          end
        end
        FLUSH: begin
          if (!fill[7]) begin
            image_bits_q <= {full_beats, fill[6:0]};
            state_q      <= CLOSE;
          end
        end
        CLOSE: begin
          pack_wr_end_q <= 1'b1;
          state_q       <= FINISH;
        end
        FINISH: begin
          flush_done_q <= 1'b1;
          state_q      <= IDLE;
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  assign pack_wr_end  = pack_wr_end_q;
  assign flush_done   = flush_done_q;
  assign restore_done = restore_done_q;
  assign length_error = length_error_q;
  assign image_bits   = image_bits_q;

endmodule
