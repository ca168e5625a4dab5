// ============================================================================
// sre_frame_sequencer.sv
// Job control and frame-order table walk
// ============================================================================

module sre_frame_sequencer
  import sre_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // Configuration, captured at job start
  input  logic [TABLE_LEN_W-1:0]   cfg_table_len,
  input  logic [BASE_W-1:0]        cfg_base,
  input  logic [IMAGE_BITS_W-1:0]  cfg_restore_bits,
  input  logic [TIMEOUT_W-1:0]     cfg_ack_timeout,

  // Command handshake
  input  logic                     cmd_req,
  input  logic [2:0]               cmd_kind,
  input  logic [MASK_ADDR_W-1:0]   cmd_addr,
  input  logic [DATA_BITS-1:0]     cmd_data,
  output logic                     cmd_ack,
  output logic                     cmd_err,

  // Status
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
  input  logic                     all_released,
  input  logic [REGIONS-1:0]       region_frozen,
  output logic                     freeze_req,
  output logic                     release_req,

  // Mask cache writes
  output logic                     mask_wr_en,
  output logic [MASK_ADDR_W-1:0]   mask_wr_addr,
  output logic [DATA_BITS-1:0]     mask_wr_data,

  // Mask cache count reads of the restore check
  output logic                     count_rd_en,
  output logic [MASK_ADDR_W-1:0]   count_rd_addr,
  input  logic [6:0]               count_rd_data,
  input  logic                     count_rd_valid,

  // Job parameters
  output logic                     job_start,
  output logic                     job_active,
  output logic                     job_restore,
  output logic                     job_abort,
  output logic [BASE_W-1:0]        job_base,
  output logic [IMAGE_BEATS_W-1:0] job_image_beats,
  output logic [IMAGE_BITS_W-1:0]  job_restore_bits,

  // Frame commands
  output logic                     fcmd_valid,
  input  logic                     fcmd_ready,
  output logic                     fcmd_write,
  output logic [FRAME_ADDR_W-1:0]  fcmd_frame,
  input  logic                     fwr_done,

  // Descriptors
  output logic                     desc_valid,
  input  logic                     desc_ready,
  output logic [CLASS_W-1:0]       desc_class,
  output logic [FRAME_ADDR_W-1:0]  desc_frame,
  output logic                     walk_done,

  // Datapath events
  input  logic                     dp_corr_event,
  input  logic                     dp_derr_event,
  input  logic [FRAME_ADDR_W-1:0]  dp_derr_frame,
  input  logic                     dp_flush_done,
  input  logic                     dp_restore_done,
  input  logic [IMAGE_BITS_W-1:0]  dp_image_bits,
  input  logic                     dp_length_error,

  // Port events
  input  logic                     noc_done,
  input  logic                     noc_error,
  input  logic                     frame_quiet,
  input  logic                     frame_link_reset,
  input  logic                     noc_quiet,
  input  logic                     noc_link_reset
);

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------
  localparam int SETTLE_W = 7;

  // Edges from freeze_req until all_frozen shows the freeze
  localparam logic [SETTLE_W-1:0] FREEZE_SETTLE  = SETTLE_W'(4);

  // Shortest abort and end wait, longer than a synchronizer round trip to either
  // port clock, so that quiet already reflects the abort when it is sampled
  localparam logic [SETTLE_W-1:0] QUIET_SETTLE   = SETTLE_W'(16);

  // Post-reset release, from release_req until region 63 has risen
  localparam logic [SETTLE_W-1:0] RELEASE_SETTLE = SETTLE_W'(REGIONS + 2);

  localparam int WRITES_IN_FLIGHT = 8;
  localparam int DESC_QUEUE_DEPTH = 4;

  // Restore check. An entry selects at most 24 x 120 bits, and its total is
  // multiplied by RUN + 1 in two parts of three RUN bits each. The sum has one
  // bit more than RESTORE_BITS, which TABLE_LEN up to 511 cannot overflow.
  localparam int BEAT_W     = $clog2(FRAME_BEATS);
  localparam int COUNT_BITS = $clog2(DATA_BITS + 1);
  localparam int TOTAL_W    = 12;
  localparam int PART_W     = TOTAL_W + 3;
  localparam int SUM_W      = IMAGE_BITS_W + 1;
  localparam int INFLIGHT_W = 3;

  localparam logic [BEAT_W-1:0] LAST_BEAT = BEAT_W'(FRAME_BEATS - 1);

  // JOB_CHECK, the restore check, comes last so that the other states keep
  // their encodings
  typedef enum logic [2:0] {
    JOB_RESET,
    JOB_SETTLE,
    JOB_IDLE,
    JOB_FREEZE,
    JOB_WALK,
    JOB_END,
    JOB_CHECK
  } job_state_t;

  typedef enum logic [2:0] {
    WALK_IDLE,
    WALK_LOAD,
    WALK_CHECK,
    WALK_READ,
    WALK_WRITE,
    WALK_DONE
  } walk_state_t;

  // ---------------------------------------------------------------------------
  // Local reset
  // ---------------------------------------------------------------------------
  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------
  job_state_t                 job_state;
  walk_state_t                walk_state;
  logic [SETTLE_W-1:0]        settle_count;
  logic                       settle_done;
  logic [TIMEOUT_W-1:0]       ack_count;
  logic                       ack_expired;

  logic                       cmd_is_start;
  logic                       cmd_is_table;
  logic                       cmd_is_mask;
  logic                       cmd_is_clear;
  logic                       cmd_pending;
  logic                       cmd_hold;
  logic                       cmd_take;
  logic                       job_busy;
  logic                       trigger_start;
  logic                       command_start;
  logic                       job_go;
  logic                       table_write;
  logic                       mask_write;

  logic                       job_running;
  logic                       job_error;
  logic [3:0]                 error_code;
  logic                       job_complete;
  logic                       job_fail;
  logic                       job_post;
  logic                       ports_quiet;
  logic                       freeze_ready;
  logic                       reset_release;
  logic                       walk_begin;
  logic [TABLE_LEN_W-1:0]     job_table_len;
  logic [TIMEOUT_W-1:0]       job_ack_timeout;
  logic [3:0]                 end_code;
  logic                       datapath_done;
  logic                       noc_done_seen;
  logic [IMAGE_BITS_W-1:0]    image_bits;

  logic                       table_ce;
  logic                       table_we;
  logic [TABLE_ADDR_W-1:0]    table_addr;
  logic [31:0]                table_wdata;
  logic [31:0]                table_rdata;
  logic [31:0]                entry;
  logic                       entry_valid;
  logic                       table_read;
  logic                       read_return;
  logic [TABLE_LEN_W-1:0]     fetch_index;
  logic                       fetch_go;
  logic                       fetch_done;

  logic [FRAME_ADDR_W-1:0]    entry_start;
  logic [RUN_W-1:0]           entry_run;
  logic [CLASS_W-1:0]         entry_class;
  logic [REGION_W-1:0]        entry_region;
  logic [FRAME_ADDR_W:0]      entry_end;
  logic                       entry_take;
  logic                       frame_wrap;

  logic [FRAME_ADDR_W-1:0]    frame;
  logic [RUN_W-1:0]           frames_left;
  logic [CLASS_W-1:0]         frame_class;
  logic [REGION_W-1:0]        frame_region;
  logic [REGION_W-1:0]        region_next;
  logic                       region_ready;
  logic                       frame_advance;
  logic                       frame_last;
  logic                       region_wait;
  logic                       restore_wait;
  logic                       issue;
  logic                       read_accept;
  logic                       write_accept;
  logic                       frame_end;
  logic                       walk_timeout;
  logic                       walk_table_error;

  logic                       check_go;
  logic                       check_take;
  logic                       check_last_read;
  logic                       check_busy;
  logic                       check_finish;
  logic                       check_length_error;
  logic                       check_pass;
  logic [BEAT_W-1:0]          check_beat;
  logic                       check_read;
  logic [INFLIGHT_W-1:0]      check_inflight;
  logic [COUNT_BITS-1:0]      check_count;
  logic                       check_count_valid;
  logic [BEAT_W-1:0]          check_return;
  logic                       check_return_last;
  logic [TOTAL_W-1:0]         check_total;
  logic                       check_total_valid;
  logic [RUN_W-1:0]           check_run;
  logic [PART_W-1:0]          check_part_low;
  logic [PART_W-1:0]          check_part_high;
  logic                       check_part_valid;
  logic [SUM_W-1:0]           check_sum;
  logic                       check_sum_valid;
  logic                       check_equal;
  logic                       job_froze;

  logic                       desc_full;
  logic                       desc_empty;
  logic                       write_hit;
  logic                       write_full;
  logic                       write_empty;
  logic                       track_clear;

  assign settle_done = (settle_count == '0);
  assign ports_quiet = frame_quiet & noc_quiet;

  // ---------------------------------------------------------------------------
  // Command decode
  // ---------------------------------------------------------------------------
  assign cmd_is_start = (cmd_kind == CMD_START_SNAPSHOT) | (cmd_kind == CMD_START_RESTORE);
  assign cmd_is_table = (cmd_kind == CMD_TABLE_WRITE);
  assign cmd_is_mask  = (cmd_kind == CMD_MASK_WRITE);
  assign cmd_is_clear = (cmd_kind == CMD_CLEAR_DONE);

  assign job_busy    = (job_state == JOB_FREEZE) | (job_state == JOB_WALK) | (job_state == JOB_END)
                     | (job_state == JOB_CHECK);
  assign cmd_pending = cmd_req & ~cmd_ack;

  // A start waits out the post-reset release until region 63 is released, since
  // a region counts as frozen only after it has been released once. The settle
  // count covers the cycles before the release reaches the enables. A trigger that starts a snapshot in the same
  // cycle takes precedence, and the command is then refused in the next cycle.
  assign trigger_start = trig_event & ~job_busy;
  assign cmd_hold      = trigger_start
                       | (cmd_is_start & ((job_state == JOB_RESET) | (job_state == JOB_SETTLE)));
  assign cmd_take      = cmd_pending & ~cmd_hold;

  assign command_start = cmd_take & cmd_is_start & (job_state == JOB_IDLE);
  assign job_go        = trigger_start | command_start;
  assign table_write   = cmd_take & cmd_is_table & ~job_busy;
  assign mask_write    = cmd_take & cmd_is_mask & ~job_busy;

  // A restore started from CTRL checks the table and masks before it freezes
  assign check_go      = command_start & (cmd_kind == CMD_START_RESTORE);

  // ---------------------------------------------------------------------------
  // Command handshake
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      cmd_ack <= 1'b0;
      cmd_err <= 1'b0;
    end else if (cmd_take) begin
      cmd_ack <= 1'b1;
      cmd_err <= ((cmd_is_start | cmd_is_table | cmd_is_mask) & job_busy)
               | ~(cmd_is_start | cmd_is_table | cmd_is_mask | cmd_is_clear);
    end else if (!cmd_req) begin
      cmd_ack <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Mask cache write
  // ---------------------------------------------------------------------------
  logic mask_clk;

  sre_clock_gate u_mask_gate (
    .clk         (clk),
    .enable      (mask_write),
    .test_enable (scan_en),
    .gated_clk   (mask_clk)
  );

  always_ff @(posedge mask_clk) begin
    mask_wr_addr <= cmd_addr;
    mask_wr_data <= cmd_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      mask_wr_en <= 1'b0;
    end else begin
      mask_wr_en <= mask_write;
    end
  end

  // ---------------------------------------------------------------------------
  // Job parameters
  // ---------------------------------------------------------------------------
  logic job_clk;
  logic beats_clk;

  sre_clock_gate u_job_gate (
    .clk         (clk),
    .enable      (job_go),
    .test_enable (scan_en),
    .gated_clk   (job_clk)
  );

  always_ff @(posedge job_clk) begin
    job_table_len    <= cfg_table_len;
    job_ack_timeout  <= cfg_ack_timeout;
    job_base         <= cfg_base;
    job_restore_bits <= cfg_restore_bits;
  end

  // Beats of the restore image, rounded up in the cycle after the capture (while
  // freeze_req is high), so that no adder lies on the path from the register bank.
  // A length past the beat counter saturates.
  sre_clock_gate u_beats_gate (
    .clk         (clk),
    .enable      (job_go | freeze_req),
    .test_enable (scan_en),
    .gated_clk   (beats_clk)
  );

  always_ff @(posedge beats_clk) begin
    if (job_go) begin
      job_image_beats <= cfg_restore_bits[IMAGE_BITS_W-1:7];
    end else begin
      job_image_beats <= job_image_beats + IMAGE_BEATS_W'(|job_restore_bits[6:0] & ~&job_image_beats);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      job_restore <= 1'b0;
    end else if (job_go) begin
      job_restore <= command_start & (cmd_kind == CMD_START_RESTORE);
    end
  end

  // ---------------------------------------------------------------------------
  // Job end conditions
  // ---------------------------------------------------------------------------
  assign job_running = (job_state == JOB_FREEZE) | (job_state == JOB_WALK) | (job_state == JOB_CHECK);

  always_comb begin
    job_error  = 1'b1;
    error_code = CODE_DONE;
    if (frame_link_reset) begin
      error_code = CODE_CFG_RESET;
    end else if (noc_link_reset) begin
      error_code = CODE_NOC_RESET;
    end else if (walk_timeout) begin
      error_code = CODE_ACK_TIMEOUT;
    end else if (walk_table_error) begin
      error_code = CODE_TABLE_ERROR;
    end else if (noc_error) begin
      error_code = CODE_NOC_ERROR;
    end else if (dp_derr_event && job_restore) begin
      error_code = CODE_DOUBLE_ERROR;
    end else if (dp_length_error || check_length_error) begin
      error_code = CODE_LENGTH_ERROR;
    end else begin
      job_error = 1'b0;
    end
  end

  assign job_fail     = job_running & job_error;
  assign job_complete = (job_state == JOB_WALK) & walk_done & datapath_done & noc_done_seen
                      & (~job_restore | write_empty);
  assign freeze_ready = settle_done & all_frozen & ports_quiet;
  assign job_post     = (job_state == JOB_END) & settle_done & ports_quiet;
  assign reset_release = (job_state == JOB_RESET) & settle_done & ports_quiet & ~job_go;
  assign walk_begin    = (job_state == JOB_FREEZE) & ~job_fail & freeze_ready;

  always_ff @(posedge clk) begin
    if (!rst_q || job_go) begin
      datapath_done <= 1'b0;
      noc_done_seen <= 1'b0;
    end else if (job_state == JOB_WALK) begin
      if (job_restore ? dp_restore_done : dp_flush_done) begin
        datapath_done <= 1'b1;
      end
      if (noc_done) begin
        noc_done_seen <= 1'b1;
      end
    end
  end

  logic image_capture;
  logic image_clk;

  assign image_capture = dp_flush_done & ~job_restore & (job_state == JOB_WALK);

  sre_clock_gate u_image_gate (
    .clk         (clk),
    .enable      (image_capture),
    .test_enable (scan_en),
    .gated_clk   (image_clk)
  );

  always_ff @(posedge image_clk) begin
    image_bits <= dp_image_bits;
  end

  // ---------------------------------------------------------------------------
  // Job state
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      job_state <= JOB_RESET;
    end else begin
      case (job_state)
        JOB_RESET: begin
          if (job_go) begin
            job_state <= JOB_FREEZE;
          end else if (reset_release) begin
            job_state <= JOB_SETTLE;
          end
        end
        JOB_SETTLE: begin
          if (job_go) begin
            job_state <= JOB_FREEZE;
          end else if (settle_done && all_released) begin
            job_state <= JOB_IDLE;
          end
        end
        JOB_IDLE: begin
          if (check_go) begin
            job_state <= JOB_CHECK;
          end else if (job_go) begin
            job_state <= JOB_FREEZE;
          end
        end
        JOB_CHECK: begin
          if (job_fail) begin
            job_state <= JOB_END;
          end else if (check_pass) begin
            job_state <= JOB_FREEZE;
          end
        end
        JOB_FREEZE: begin
          if (job_fail) begin
            job_state <= JOB_END;
          end else if (freeze_ready) begin
            job_state <= JOB_WALK;
          end
        end
        JOB_WALK: begin
          if (job_fail || job_complete) begin
            job_state <= JOB_END;
          end
        end
        JOB_END: begin
          if (job_post) begin
            job_state <= JOB_IDLE;
          end
        end
        default: begin
          job_state <= JOB_IDLE;
        end
      endcase
    end
  end

  // Settle counter for the freeze, quiet and release waits
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      settle_count <= QUIET_SETTLE;
    end else if (job_go || check_pass) begin
      settle_count <= FREEZE_SETTLE;
    end else if (job_fail || job_complete) begin
      settle_count <= QUIET_SETTLE;
    end else if (reset_release) begin
      settle_count <= RELEASE_SETTLE;
    end else if (!settle_done) begin
      settle_count <= settle_count - 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Job outputs
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      freeze_req  <= 1'b0;
      release_req <= 1'b0;
      job_start   <= 1'b0;
      job_active  <= 1'b0;
      job_abort   <= 1'b0;
      end_code    <= CODE_DONE;
    end else begin
      // A CTRL restore freezes only once its check has passed. The end of a job
      // releases only what the job or a trigger froze, also a trigger in the
      // cycle of job_post itself.
      freeze_req  <= (job_go & ~check_go) | check_pass;
      release_req <= (job_post & (job_froze | trig_event)) | reset_release;
      job_start   <= walk_begin;
      if (walk_begin) begin
        job_active <= 1'b1;
      end else if (job_post) begin
        job_active <= 1'b0;
      end
      if (job_fail) begin
        job_abort <= 1'b1;
        end_code  <= error_code;
      end else if (job_complete) begin
        end_code  <= CODE_DONE;
      end else if (job_post) begin
        job_abort <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      sts_busy       <= 1'b0;
      sts_done       <= 1'b0;
      sts_code       <= CODE_CORE_RESET;
      sts_image_bits <= '0;
    end else begin
      if (job_go) begin
        sts_busy <= 1'b1;
      end else if (job_post) begin
        sts_busy <= 1'b0;
      end
      if (job_post) begin
        sts_done <= 1'b1;
      end else if (job_go || (cmd_take && cmd_is_clear)) begin
        sts_done <= 1'b0;
      end
      if (job_post) begin
        sts_code <= end_code;
      end
      if (job_post && !job_restore && end_code == CODE_DONE) begin
        sts_image_bits <= image_bits;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      sts_err_frame <= '0;
    end else if (walk_timeout || walk_table_error) begin
      sts_err_frame <= frame;
    end else if (dp_derr_event && job_running) begin
      sts_err_frame <= dp_derr_frame;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q || job_go) begin
      sts_derr_count <= '0;
      sts_corr_count <= '0;
    end else begin
      if (dp_derr_event && sts_derr_count != '1) begin
        sts_derr_count <= sts_derr_count + 1'b1;
      end
      if (dp_corr_event && sts_corr_count != '1) begin
        sts_corr_count <= sts_corr_count + 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Frame-order table
  // ---------------------------------------------------------------------------
  assign fetch_go = ((walk_state != WALK_IDLE) | (job_state == JOB_CHECK)) & (fetch_index != job_table_len)
                  & ~table_read & ~read_return & (~entry_valid | entry_take);
  assign fetch_done = (fetch_index == job_table_len) & ~table_read & ~read_return & ~entry_valid;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      table_ce    <= 1'b0;
      table_we    <= 1'b0;
      read_return <= 1'b0;
    end else begin
      table_ce    <= table_write | fetch_go;
      table_we    <= table_write;
      read_return <= table_read;
    end
  end

  assign table_read = table_ce & ~table_we;

  logic table_addr_clk;
  logic table_data_clk;

  sre_clock_gate u_table_addr_gate (
    .clk         (clk),
    .enable      (table_write | fetch_go),
    .test_enable (scan_en),
    .gated_clk   (table_addr_clk)
  );

  sre_clock_gate u_table_data_gate (
    .clk         (clk),
    .enable      (table_write),
    .test_enable (scan_en),
    .gated_clk   (table_data_clk)
  );

  always_ff @(posedge table_addr_clk) begin
    table_addr <= table_write ? cmd_addr[TABLE_ADDR_W-1:0] : fetch_index[TABLE_ADDR_W-1:0];
  end

  always_ff @(posedge table_data_clk) begin
    table_wdata <= cmd_data[31:0];
  end

  sre_sram_256x32 u_table (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (table_ce),
    .we      (table_we),
    .addr    (table_addr),
    .wdata   (table_wdata),
    .rdata   (table_rdata)
  );

  // Table output register, which is also the one-entry prefetch buffer
  logic entry_clk;

  sre_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (read_return),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry <= table_rdata;
  end

  always_ff @(posedge clk) begin
    if (!rst_q || job_go || check_pass) begin
      fetch_index <= '0;
      entry_valid <= 1'b0;
    end else begin
      if (fetch_go) begin
        fetch_index <= fetch_index + 1'b1;
      end
      if (read_return) begin
        entry_valid <= 1'b1;
      end else if (entry_take) begin
        entry_valid <= 1'b0;
      end
    end
  end

  assign entry_start  = entry[15:0];
  assign entry_run    = entry[21:16];
  assign entry_class  = entry[25:22];
  assign entry_region = entry[31:26];

  // A run covers frames start to start + run, and a carry out passes frame 65535
  assign entry_end  = {1'b0, entry_start} + (FRAME_ADDR_W + 1)'(entry_run);
  assign entry_take = ((walk_state == WALK_LOAD) & entry_valid) | check_take;

  // ---------------------------------------------------------------------------
  // Frame walk
  // ---------------------------------------------------------------------------
  assign frame_last    = (frames_left == '0);
  assign region_wait   = frame_class[CLASS_W-1] & ~region_ready;
  assign restore_wait  = job_restore & (write_hit | write_full);
  assign issue         = (walk_state == WALK_CHECK)
                       & ~frame_wrap & ~region_wait & ~restore_wait & ~desc_full;
  assign read_accept   = (walk_state == WALK_READ) & fcmd_ready;
  assign write_accept  = (walk_state == WALK_WRITE) & fcmd_ready;
  assign frame_end     = (read_accept & ~job_restore) | write_accept;
  assign frame_advance = frame_end & ~frame_last;

  assign walk_timeout     = (walk_state == WALK_CHECK) & region_wait & ack_expired;
  assign walk_table_error = ((walk_state == WALK_CHECK) | check_read) & frame_wrap;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      walk_state <= WALK_IDLE;
      fcmd_valid <= 1'b0;
      fcmd_write <= 1'b0;
    end else if (job_state != JOB_WALK || job_fail) begin
      walk_state <= walk_begin ? WALK_LOAD : WALK_IDLE;
      fcmd_valid <= 1'b0;
      fcmd_write <= 1'b0;
    end else begin
      case (walk_state)
        WALK_LOAD: begin
          if (entry_take) begin
            walk_state <= WALK_CHECK;
          end else if (fetch_done) begin
            walk_state <= WALK_DONE;
          end
        end
        WALK_CHECK: begin
          if (issue) begin
            walk_state <= WALK_READ;
            fcmd_valid <= 1'b1;
            fcmd_write <= 1'b0;
          end
        end
        WALK_READ: begin
          if (read_accept && job_restore) begin
            walk_state <= WALK_WRITE;
            fcmd_write <= 1'b1;
          end else if (read_accept) begin
            walk_state <= frame_last ? WALK_LOAD : WALK_CHECK;
            fcmd_valid <= 1'b0;
          end
        end
        WALK_WRITE: begin
          if (write_accept) begin
            walk_state <= frame_last ? WALK_LOAD : WALK_CHECK;
            fcmd_valid <= 1'b0;
            fcmd_write <= 1'b0;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Frame position. While loading, the region check already looks at the new entry.
  assign region_next = (walk_state == WALK_LOAD) ? entry_region : frame_region;

  // The wrap flag is taken with the entry and ends the job in the first check,
  // before the entry's first frame is issued
  always_ff @(posedge clk) begin
    if (entry_take) begin
      frame        <= entry_start;
      frames_left  <= entry_run;
      frame_class  <= entry_class;
      frame_region <= entry_region;
      frame_wrap   <= entry_end[FRAME_ADDR_W];
    end else if (frame_advance) begin
      frame       <= frame + 1'b1;
      frames_left <= frames_left - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    region_ready <= region_frozen[region_next];
  end

  // Acknowledge time-out, reloaded outside the region check. The expiry flag is
  // registered, so a frame times out after ACK_TIMEOUT + 2 cycles of waiting.
  always_ff @(posedge clk) begin
    if (walk_state != WALK_CHECK) begin
      ack_count   <= job_ack_timeout;
      ack_expired <= 1'b0;
    end else if (region_wait) begin
      if (ack_count != '0) begin
        ack_count <= ack_count - 1'b1;
      end
      ack_expired <= (ack_count == '0);
    end
  end

  assign fcmd_frame = frame;

  always_ff @(posedge clk) begin
    if (!rst_q || job_go || job_post) begin
      walk_done <= 1'b0;
    end else if (walk_state == WALK_DONE && desc_empty) begin
      walk_done <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Restore check
  // ---------------------------------------------------------------------------
  // Each entry is taken into the walk's frame registers, so an entry out of
  // range ends the job from frame_wrap in the cycle after the take, while the
  // read flag is high. Otherwise 24 count reads go out, one a cycle, and the
  // next entry is taken with the last of them, so the reads of a table follow
  // each other without a gap. The counts return in order, and the 24th closes
  // the entry's total, which is multiplied by the RUN kept from its last read.
  assign check_last_read = check_read & (check_beat == LAST_BEAT);
  assign check_take      = (job_state == JOB_CHECK) & ~job_fail & entry_valid & (~check_read | check_last_read);
  assign check_busy      = check_read | (check_inflight != '0) | check_count_valid | check_total_valid
                         | check_part_valid | check_sum_valid;
  assign check_finish    = (job_state == JOB_CHECK) & fetch_done & ~check_busy;

  // The captured RESTORE_BITS. Bits 25:7 are read from job_image_beats, which
  // holds them unchanged from job_go until freeze_req rounds them up, so the
  // check needs no register bits of job_restore_bits beyond the 7 in use.
  assign check_length_error = check_finish & ~check_equal;
  assign check_pass         = check_finish & ~job_error;

  assign count_rd_en   = check_read & ~frame_wrap;
  assign count_rd_addr = {frame_class, check_beat};

  // Beat counter and read flag
  always_ff @(posedge clk) begin
    if (!rst_q || job_state != JOB_CHECK || job_fail) begin
      check_read <= 1'b0;
      check_beat <= '0;
    end else if (check_take) begin
      check_read <= 1'b1;
      check_beat <= '0;
    end else if (check_read) begin
      check_read <= ~check_last_read;
      check_beat <= check_beat + 1'b1;
    end
  end

  // RUN of the entry whose reads have all gone out
  logic check_run_clk;

  sre_clock_gate u_check_run_gate (
    .clk         (clk),
    .enable      (check_last_read),
    .test_enable (scan_en),
    .gated_clk   (check_run_clk)
  );

  always_ff @(posedge check_run_clk) begin
    check_run <= frames_left;
  end

  // Count reads whose count has not yet reached the mask cache's output
  always_ff @(posedge clk) begin
    if (!rst_q || job_go) begin
      check_inflight <= '0;
    end else if (count_rd_en && !count_rd_valid) begin
      check_inflight <= check_inflight + 1'b1;
    end else if (!count_rd_en && count_rd_valid) begin
      check_inflight <= check_inflight - 1'b1;
    end
  end

  // Returned count, registered beside the sequencer
  always_ff @(posedge clk) begin
    check_count <= count_rd_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_q || job_go) begin
      check_count_valid <= 1'b0;
      check_return      <= '0;
      check_total_valid <= 1'b0;
      check_part_valid  <= 1'b0;
      check_sum_valid   <= rst_q;
    end else begin
      check_count_valid <= count_rd_valid;
      if (check_count_valid) begin
        check_return <= check_return_last ? '0 : check_return + 1'b1;
      end
      check_total_valid <= check_count_valid & check_return_last;
      check_part_valid  <= check_total_valid;
      check_sum_valid   <= check_part_valid;
    end
  end

  assign check_return_last = (check_return == LAST_BEAT);

  // Total of the entry's 24 counts
  logic check_total_clk;

  sre_clock_gate u_check_total_gate (
    .clk         (clk),
    .enable      (check_count_valid),
    .test_enable (scan_en),
    .gated_clk   (check_total_clk)
  );

  always_ff @(posedge check_total_clk) begin
    check_total <= ((check_return == '0) ? TOTAL_W'(0) : check_total) + TOTAL_W'(check_count);
  end

  // Total x (RUN + 1), as total x (RUN[2:0] + 1) and total x RUN[5:3]
  always_ff @(posedge clk) begin
    check_part_low  <= PART_W'(check_total) * PART_W'(check_run[2:0]) + PART_W'(check_total);
    check_part_high <= PART_W'(check_total) * PART_W'(check_run[5:3]);
  end

  // Sum of the entries, cleared at the start of a job. The valid flag is also
  // set by the start, so that the compare below follows the cleared sum before
  // an empty table can finish.
  logic check_sum_clk;

  sre_clock_gate u_check_sum_gate (
    .clk         (clk),
    .enable      (job_go | check_part_valid),
    .test_enable (scan_en),
    .gated_clk   (check_sum_clk)
  );

  always_ff @(posedge check_sum_clk) begin
    if (job_go) begin
      check_sum <= '0;
    end else begin
      check_sum <= check_sum + SUM_W'(check_part_low) + (SUM_W'(check_part_high) << 3);
    end
  end

  always_ff @(posedge clk) begin
    check_equal <= (check_sum == {1'b0, job_image_beats, job_restore_bits[6:0]});
  end

  // Set once the job has frozen the regions, by its own freeze or by a
  // trigger. A restore that ends in its check without either needs no release.
  always_ff @(posedge clk) begin
    if (!rst_q || job_go) begin
      job_froze <= 1'b0;
    end else if (freeze_req || trig_event) begin
      job_froze <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Descriptor queue and write tracking
  // ---------------------------------------------------------------------------
  assign track_clear = job_go | job_abort;

  sre_frame_desc_queue #(
    .DEPTH (DESC_QUEUE_DEPTH)
  ) u_desc_queue (
    .clk        (clk),
    .rst_n      (rst_q),
    .scan_en    (scan_en),
    .clear      (track_clear),
    .push       (issue),
    .push_class (frame_class),
    .push_frame (frame),
    .full       (desc_full),
    .empty      (desc_empty),
    .head_valid (desc_valid),
    .head_ready (desc_ready),
    .head_class (desc_class),
    .head_frame (desc_frame)
  );

  sre_frame_write_track #(
    .DEPTH (WRITES_IN_FLIGHT)
  ) u_write_track (
    .clk         (clk),
    .rst_n       (rst_q),
    .scan_en     (scan_en),
    .clear       (track_clear),
    .push        (read_accept & job_restore),
    .push_frame  (frame),
    .pop         (fwr_done),
    .probe_frame (frame),
    .hit         (write_hit),
    .full        (write_full),
    .empty       (write_empty)
  );

endmodule
