// ============================================================================
// tb_frame_port.sv
// Frame port: rate, abort and resets
// ============================================================================

module tb_frame_port;

  localparam int      DEPTH       = 6;
  localparam int      BEATS       = 24;
  localparam realtime CORE_PERIOD = 0.941176;
  localparam realtime CFG_PERIOD  = 1.25;
  localparam realtime READ_DELAY  = 30.0;
  localparam realtime REPLY_DELAY = 20.0;
  localparam int      NEVER       = 32'h7FFF_FFFF;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------
  logic core_clk = 1'b0;
  logic cfg_clk  = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_cfg_n  = 1'b0;
  logic rst_core_sync_n;
  logic rst_cfg_sync_n;
  logic link_core_n;
  logic link_cfg_n;

  always #(CORE_PERIOD / 2.0) core_clk = !core_clk;
  always #(CFG_PERIOD / 2.0) cfg_clk = !cfg_clk;

  sre_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (rst_core_n),
    .scan_mode (1'b0),
    .rst_out_n (rst_core_sync_n)
  );

  sre_reset_sync u_cfg_reset (
    .clk       (cfg_clk),
    .rst_in_n  (rst_cfg_n),
    .scan_mode (1'b0),
    .rst_out_n (rst_cfg_sync_n)
  );

  sre_reset_sync u_link_core_reset (
    .clk       (core_clk),
    .rst_in_n  (rst_core_n && rst_cfg_n),
    .scan_mode (1'b0),
    .rst_out_n (link_core_n)
  );

  sre_reset_sync u_link_cfg_reset (
    .clk       (cfg_clk),
    .rst_in_n  (rst_core_n && rst_cfg_n),
    .scan_mode (1'b0),
    .rst_out_n (link_cfg_n)
  );

  // ---------------------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------------------
  logic         fcmd_valid = 1'b0;
  logic         fcmd_ready;
  logic         fcmd_write = 1'b0;
  logic [15:0]  fcmd_frame = '0;
  logic         frd_valid;
  logic         frd_ready = 1'b0;
  logic [127:0] frd_data;
  logic         fwr_valid = 1'b0;
  logic         fwr_ready;
  logic [127:0] fwr_data = '0;
  logic         fwr_last = 1'b0;
  logic         fwr_discard = 1'b0;
  logic         fwr_done;
  logic         abort = 1'b0;
  logic         quiet;
  logic         link_reset;
  logic         frm_cmd_valid;
  logic         frm_cmd_ready = 1'b0;
  logic         frm_cmd_write;
  logic [15:0]  frm_cmd_frame;
  logic         frm_rd_valid = 1'b0;
  logic         frm_rd_ready;
  logic [127:0] frm_rd_data = '0;
  logic         frm_wr_valid;
  logic         frm_wr_ready = 1'b0;
  logic [127:0] frm_wr_data;
  logic         frm_wr_last;
  logic         frm_wr_discard;
  logic         frm_wrsp_valid = 1'b0;
  logic         frm_wrsp_ready;

  sre_frame_port #(
    .DEPTH (DEPTH)
  ) u_dut (
    .core_clk        (core_clk),
    .core_rst_n      (rst_core_sync_n),
    .cfg_clk         (cfg_clk),
    .cfg_rst_n       (rst_cfg_sync_n),
    .link_rst_core_n (link_core_n),
    .link_rst_cfg_n  (link_cfg_n),
    .scan_en         (1'b0),
    .fcmd_valid      (fcmd_valid),
    .fcmd_ready      (fcmd_ready),
    .fcmd_write      (fcmd_write),
    .fcmd_frame      (fcmd_frame),
    .frd_valid       (frd_valid),
    .frd_ready       (frd_ready),
    .frd_data        (frd_data),
    .fwr_valid       (fwr_valid),
    .fwr_ready       (fwr_ready),
    .fwr_data        (fwr_data),
    .fwr_last        (fwr_last),
    .fwr_discard     (fwr_discard),
    .fwr_done        (fwr_done),
    .abort           (abort),
    .quiet           (quiet),
    .link_reset      (link_reset),
    .frm_cmd_valid   (frm_cmd_valid),
    .frm_cmd_ready   (frm_cmd_ready),
    .frm_cmd_write   (frm_cmd_write),
    .frm_cmd_frame   (frm_cmd_frame),
    .frm_rd_valid    (frm_rd_valid),
    .frm_rd_ready    (frm_rd_ready),
    .frm_rd_data     (frm_rd_data),
    .frm_wr_valid    (frm_wr_valid),
    .frm_wr_ready    (frm_wr_ready),
    .frm_wr_data     (frm_wr_data),
    .frm_wr_last     (frm_wr_last),
    .frm_wr_discard  (frm_wr_discard),
    .frm_wrsp_valid  (frm_wrsp_valid),
    .frm_wrsp_ready  (frm_wrsp_ready)
  );

  // ---------------------------------------------------------------------------
  // Results
  // ---------------------------------------------------------------------------
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string name);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0t: %s", $time, name);
    end
  endtask

  // Contents the hub reads, and contents the core writes back
  function automatic logic [127:0] read_word(input int frame, input int beat);
    return {32'hF4A3_0000 + 32'(frame), 32'(beat), ~32'(frame * 31 + beat), 32'(frame) ^ 32'h0F0F_1234};
  endfunction

  function automatic logic [127:0] write_word(input int frame, input int beat);
    return {32'h1E57_0000 + 32'(beat), 32'(frame), 32'(frame * 5 + beat), 32'hA5A5_5A5A};
  endfunction

  // ---------------------------------------------------------------------------
  // Configuration hub model
  // ---------------------------------------------------------------------------
  typedef struct {
    realtime due;
    int      frame;
    int      beat;
  } read_t;

  typedef struct {
    int frame;
    int beat;
    bit discard_seen;
    bit zero_seen;
    bit data_wrong;
    int zero_beats;
  } write_t;

  read_t   read_pending [$];
  write_t  write_pending [$];
  realtime reply_pending [$];
  write_t  discarded [$];

  int      hub_ready_percent = 100;
  int      command_stall_at = NEVER;
  int      write_stall_at = NEVER;
  int      commands_taken = 0;
  bit      command_recorded = 1'b1;
  bit      write_recorded = 1'b1;
  realtime command_take_time = 0.0;
  realtime write_take_time = 0.0;
  logic [129:0] command_taken;
  logic [129:0] write_taken;
  int      read_beats_sent = 0;
  int      write_beats_taken = 0;
  int      frames_committed = 0;
  int      frames_discarded = 0;
  int      hub_errors = 0;
  realtime read_mark_time = 0.0;
  realtime read_last_time = 0.0;
  realtime write_mark_time = 0.0;
  realtime write_last_time = 0.0;

  function automatic int owed_total();
    int total;
    total = reply_pending.size();
    foreach (read_pending[index]) begin
      total += BEATS - read_pending[index].beat;
    end
    foreach (write_pending[index]) begin
      total += 1 + BEATS - write_pending[index].beat;
    end
    return total;
  endfunction

  always @(posedge cfg_clk) begin
    if (!rst_cfg_n) begin
      read_pending.delete();
      write_pending.delete();
      reply_pending.delete();
      frm_cmd_ready  <= 1'b0;
      frm_rd_valid   <= 1'b0;
      frm_wr_ready   <= 1'b0;
      frm_wrsp_valid <= 1'b0;
    end else begin
      // Write beats, before commands of this edge
      if (frm_wr_valid && frm_wr_ready) begin
        if (write_pending.size() == 0) begin
          hub_errors++;
          $display("FAIL %0t: write beat without an accepted command", $time);
        end else begin
          if (frm_wr_last !== (write_pending[0].beat == BEATS - 1)) begin
            hub_errors++;
            $display("FAIL %0t: frm_wr_last %0b at beat %0d", $time, frm_wr_last, write_pending[0].beat);
          end
          if (frm_wr_discard && !frm_wr_last) begin
            hub_errors++;
          end
          if (!write_recorded) begin
            write_recorded  = 1'b1;
            write_take_time = $realtime;
            write_taken     = {frm_wr_data, frm_wr_last, frm_wr_discard};
          end
          if (frm_wr_data == '0) begin
            write_pending[0].zero_seen = 1'b1;
            write_pending[0].zero_beats++;
          end else if (frm_wr_data !== write_word(write_pending[0].frame, write_pending[0].beat)) begin
            write_pending[0].data_wrong = 1'b1;
          end
          write_beats_taken++;
          if (write_beats_taken == 48) begin
            write_mark_time = $realtime;
          end
          write_last_time = $realtime;
          write_pending[0].beat++;
          if (frm_wr_last) begin
            if (frm_wr_discard) begin
              frames_discarded++;
              discarded.push_back(write_pending[0]);
            end else begin
              frames_committed++;
              if (write_pending[0].zero_seen || write_pending[0].data_wrong) begin
                hub_errors++;
                $display("FAIL %0t: frame %0d committed with wrong beats", $time, write_pending[0].frame);
              end
            end
            void'(write_pending.pop_front());
            reply_pending.push_back($realtime + REPLY_DELAY);
          end
        end
      end

      if (frm_cmd_valid && frm_cmd_ready) begin
        commands_taken++;
        if (!command_recorded) begin
          command_recorded  = 1'b1;
          command_take_time = $realtime;
          command_taken     = 130'({frm_cmd_write, frm_cmd_frame});
        end
        if (frm_cmd_write) begin
          write_pending.push_back('{int'(frm_cmd_frame), 0, 1'b0, 1'b0, 1'b0, 0});
        end else begin
          read_pending.push_back('{$realtime + READ_DELAY, int'(frm_cmd_frame), 0});
        end
      end

      if (frm_rd_valid && frm_rd_ready) begin
        read_beats_sent++;
        if (read_beats_sent == 48) begin
          read_mark_time = $realtime;
        end
        read_last_time = $realtime;
        read_pending[0].beat++;
        if (read_pending[0].beat == BEATS) begin
          void'(read_pending.pop_front());
        end
      end

      if (frm_wrsp_valid && frm_wrsp_ready) begin
        void'(reply_pending.pop_front());
      end

      frm_rd_valid   <= (read_pending.size() > 0) && (read_pending[0].due <= $realtime);
      frm_rd_data    <= (read_pending.size() > 0) ? read_word(read_pending[0].frame, read_pending[0].beat) : '0;
      frm_wrsp_valid <= (reply_pending.size() > 0) && (reply_pending[0] <= $realtime);
      frm_cmd_ready  <= (($urandom % 100) < hub_ready_percent) && (commands_taken < command_stall_at);
      frm_wr_ready   <= (($urandom % 100) < hub_ready_percent) && (write_beats_taken < write_stall_at);
    end
  end

  // ---------------------------------------------------------------------------
  // Core model: commands, read sink, write source
  // ---------------------------------------------------------------------------
  int command_total = 0;
  int command_sent = 0;
  bit restore_pattern = 1'b0;
  int frame_base = 0;
  int reads_pushed [$];
  int writes_pushed [$];
  int read_beat = 0;
  int read_errors = 0;
  int reads_done = 0;
  int write_beat = 0;
  int writes_done = 0;
  int responses = 0;
  int core_ready_percent = 100;
  int core_read_beats = 0;

  // Command k of a job: frame base + k / 2, read on even k and write on odd
  // k in the restore pattern, frame base + k and reads only otherwise
  function automatic int command_frame(input int index);
    return restore_pattern ? frame_base + index / 2 : frame_base + index;
  endfunction

  function automatic bit command_is_write(input int index);
    return restore_pattern && (index % 2 == 1);
  endfunction

  always @(posedge core_clk) begin
    if (!rst_core_sync_n || abort) begin
      fcmd_valid <= 1'b0;
      fwr_valid  <= 1'b0;
      frd_ready  <= 1'b0;
      command_total = command_sent;
      reads_pushed.delete();
      writes_pushed.delete();
      read_beat  = 0;
      write_beat = 0;
    end else begin
      if (fcmd_valid && fcmd_ready) begin
        if (fcmd_write) begin
          writes_pushed.push_back(int'(fcmd_frame));
        end else begin
          reads_pushed.push_back(int'(fcmd_frame));
        end
        command_sent++;
      end
      if ((command_sent < command_total) && (writes_done + writes_pushed.size() - responses < 8)) begin
        fcmd_valid <= 1'b1;
        fcmd_write <= command_is_write(command_sent);
        fcmd_frame <= 16'(command_frame(command_sent));
      end else begin
        fcmd_valid <= 1'b0;
      end

      if (frd_valid && frd_ready) begin
        if ((reads_pushed.size() == 0) || (frd_data !== read_word(reads_pushed[0], read_beat))) begin
          read_errors++;
        end
        read_beat++;
        if (read_beat == BEATS) begin
          read_beat = 0;
          reads_done++;
          void'(reads_pushed.pop_front());
        end
      end
      frd_ready <= (($urandom % 100) < core_ready_percent);

      if (fwr_valid && fwr_ready) begin
        write_beat++;
        if (write_beat == BEATS) begin
          write_beat = 0;
          writes_done++;
          void'(writes_pushed.pop_front());
        end
      end
      if (writes_pushed.size() > 0) begin
        fwr_valid   <= 1'b1;
        fwr_data    <= write_word(writes_pushed[0], write_beat);
        fwr_last    <= (write_beat == BEATS - 1);
        fwr_discard <= 1'b0;
      end else begin
        fwr_valid <= 1'b0;
      end
    end

    if (fwr_done) begin
      responses++;
    end
    if (frd_valid && frd_ready) begin
      core_read_beats++;
    end
  end

  // ---------------------------------------------------------------------------
  // Port monitors
  // ---------------------------------------------------------------------------
  // Valid outputs hold until taken, except when the configuration reset
  // drops them. From the second edge of a reset on, every ready output is
  // low and no valid rises. In a configuration reset the valid outputs are
  // low too, while in a core reset alone an offer made before it stays
  // until taken.
  int           reset_recent = 0;
  int           reset_edges = 0;
  int           core_reset_edges = 0;
  int           held_in_reset = 0;
  int           stability_errors = 0;
  int           reset_errors = 0;
  int           quiet_errors = 0;
  logic         command_held;
  logic         write_held;
  logic [16:0]  command_before;
  logic [129:0] write_before;

  always @(posedge cfg_clk) begin
    if (!rst_cfg_n) begin
      reset_recent = 4;
      reset_edges++;
      if ((reset_edges > 2) && (frm_cmd_valid || frm_rd_ready || frm_wr_valid || frm_wrsp_ready)) begin
        reset_errors++;
        $display("FAIL %0t: port active during a configuration reset", $time);
      end
    end else begin
      reset_edges = 0;
      if (reset_recent > 0) begin
        reset_recent--;
      end
    end

    if (!rst_core_n) begin
      core_reset_edges++;
      if (core_reset_edges > 2) begin
        if (frm_rd_ready || frm_wrsp_ready || (frm_cmd_valid && !command_held) || (frm_wr_valid && !write_held)) begin
          reset_errors++;
          $display("FAIL %0t: ready or new valid during a core reset", $time);
        end
        if (frm_cmd_valid || frm_wr_valid) begin
          held_in_reset++;
        end
      end
    end else begin
      core_reset_edges = 0;
    end

    if (reset_recent == 0) begin
      if (command_held && (!frm_cmd_valid || ({frm_cmd_write, frm_cmd_frame} != command_before))) begin
        stability_errors++;
      end
      if (write_held && (!frm_wr_valid || ({frm_wr_data, frm_wr_last, frm_wr_discard} != write_before))) begin
        stability_errors++;
      end
    end
    command_held   <= frm_cmd_valid && !frm_cmd_ready;
    write_held     <= frm_wr_valid && !frm_wr_ready;
    command_before <= {frm_cmd_write, frm_cmd_frame};
    write_before   <= {frm_wr_data, frm_wr_last, frm_wr_discard};
  end

  always @(posedge core_clk) begin
    if (quiet && ((owed_total() != 0) || frm_cmd_valid || frm_wr_valid)) begin
      quiet_errors++;
      if (quiet_errors < 4) begin
        $display("FAIL %0t: quiet while %0d transfers are owed", $time, owed_total());
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Sequencer model
  // ---------------------------------------------------------------------------
  task automatic start_job(input bit restore, input int frames, input int base);
    @(posedge core_clk);
    restore_pattern = restore;
    frame_base      = base;
    command_sent    = 0;
    command_total   = restore ? 2 * frames : frames;
    reads_done      = 0;
    writes_done     = 0;
    responses       = 0;
    read_errors     = 0;
  endtask

  task automatic wait_quiet();
    do begin
      @(posedge core_clk);
    end while (!quiet);
  endtask

  // A job ends when every command was sent and answered
  task automatic finish_job(output bit completed, output bit aborted);
    completed = 1'b0;
    aborted   = 1'b0;
    while (!completed && !aborted) begin
      @(posedge core_clk);
      if ((command_sent == command_total) && (reads_pushed.size() == 0)
          && (writes_pushed.size() == 0) && (responses == writes_done)) begin
        completed = 1'b1;
      end else if (link_reset) begin
        aborted = 1'b1;
      end
    end
    if (aborted) begin
      abort <= 1'b1;
      wait_quiet();
      abort <= 1'b0;
    end
    wait_quiet();
  endtask

  task automatic abort_job();
    @(posedge core_clk);
    abort <= 1'b1;
    wait_quiet();
    abort <= 1'b0;
    wait_quiet();
  endtask

  task automatic pulse_reset(input bit core, input realtime length);
    if (core) begin
      rst_core_n = 1'b0;
    end else begin
      rst_cfg_n = 1'b0;
    end
    #(length);
    rst_core_n = 1'b1;
    rst_cfg_n  = 1'b1;
  endtask

  function automatic bit channel_held(input int channel);
    case (channel)
      0:       return frm_cmd_valid && !frm_cmd_ready && !frm_cmd_write;
      1:       return frm_cmd_valid && !frm_cmd_ready && frm_cmd_write;
      default: return frm_wr_valid && !frm_wr_ready;
    endcase
  endfunction

  function automatic bit channel_offered(input int channel);
    return (channel == 2) ? frm_wr_valid : frm_cmd_valid;
  endfunction

  function automatic logic [129:0] channel_value(input int channel);
    return (channel == 2) ? {frm_wr_data, frm_wr_last, frm_wr_discard} : 130'({frm_cmd_write, frm_cmd_frame});
  endfunction

  // The discarded frame write of the given frame, with the beats that the
  // flush sent as zeros
  function automatic bit discarded_with(input int frame, input int zero_beats);
    foreach (discarded[index]) begin
      if ((discarded[index].frame == frame) && (discarded[index].zero_beats == zero_beats)
          && !discarded[index].data_wrong) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Core reset alone while the hub stalls an offer (0 read command, 1 write
  // command, 2 write beat). The stall ends halfway through the reset, or
  // 40 ns after it. The offer must stay unchanged until taken, what it makes
  // owed must be completed, and quiet must rise only after that.
  task automatic held_offer_reset(input int channel, input bit taken_in_reset, input int base);
    string        name;
    logic [129:0] offered;
    int           held_edges;
    int           frame;
    int           beat;
    int           reads_before;
    int           errors_before;
    int           held_before;
    int           committed_before;
    realtime      reset_time;
    bit           completed;
    bit           aborted;

    name = $sformatf("%s held through a core reset, taken %s",
                     (channel == 0) ? "read command" : (channel == 1) ? "write command" : "write beat",
                     taken_in_reset ? "during it" : "after it");
    errors_before = stability_errors + reset_errors + quiet_errors + hub_errors;
    held_before   = held_in_reset;
    case (channel)
      0:       command_stall_at = commands_taken + int'(taken_in_reset);
      1:       command_stall_at = commands_taken + 1;
      default: write_stall_at   = write_beats_taken + 5;
    endcase
    start_job(channel != 0, (channel == 0) ? 4 : 2, base);

    held_edges = 0;
    while (held_edges < 3) begin
      @(posedge cfg_clk);
      held_edges = channel_held(channel) ? held_edges + 1 : 0;
    end
    offered          = channel_value(channel);
    reads_before     = core_read_beats;
    command_recorded = 1'b0;
    write_recorded   = 1'b0;

    #0.3;
    reset_time = $realtime;
    rst_core_n = 1'b0;
    #15.0;
    if (taken_in_reset) begin
      command_stall_at = NEVER;
      write_stall_at   = NEVER;
    end
    #15.0;
    rst_core_n = 1'b1;
    if (!taken_in_reset) begin
      #40.0;
      check(channel_offered(channel) && (channel_value(channel) == offered) && !quiet,
            {name, ": still offered after the reset"});
      command_stall_at = NEVER;
      write_stall_at   = NEVER;
    end
    wait_quiet();

    check(((channel == 2) ? write_recorded : command_recorded)
          && (((channel == 2) ? write_take_time : command_take_time) > reset_time)
          && (((channel == 2) ? write_taken : command_taken) == offered), {name, ": taken unchanged before quiet"});
    check(held_in_reset > held_before, {name, ": offered during the reset"});
    check(owed_total() == 0, {name, ": owed transfers completed"});
    check(core_read_beats == reads_before, {name, ": no read beat reaches the core"});
    case (channel)
      1: begin
        check(discarded_with(int'(offered[15:0]), BEATS), {name, ": frame sent as zeros and discarded"});
      end
      2: begin
        frame = int'(offered[97:66]);
        beat  = int'(offered[129:98] - 32'h1E57_0000);
        check(!offered[1] && discarded_with(frame, BEATS - 1 - beat),
              {name, ": beat written, rest of the frame sent as zeros and discarded"});
      end
      default: begin
      end
    endcase
    check(stability_errors + reset_errors + quiet_errors + hub_errors == errors_before,
          {name, ": port monitors clean"});

    committed_before = frames_committed;
    start_job(1'b1, 2, base + 10);
    finish_job(completed, aborted);
    check(completed && (read_errors == 0) && (responses == 2) && (frames_committed - committed_before == 2),
          {name, ": clean restore after it"});
  endtask

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------
  initial begin
    bit  completed;
    bit  aborted;
    real rate;
    int  committed_before;
    int  discarded_before;
    int  sweep_errors;
    realtime start_time;

    #20.3;
    check(!$isunknown({quiet, link_reset, fcmd_ready, frd_valid, fwr_ready, fwr_done, frm_cmd_valid, frm_rd_ready, frm_wr_valid, frm_wrsp_ready}), "control outputs known in reset");
    rst_core_n = 1'b1;
    rst_cfg_n  = 1'b1;
    wait_quiet();

    // Snapshot pattern: 40 frame reads
    start_job(1'b0, 40, 100);
    finish_job(completed, aborted);
    rate = (read_beats_sent - 1 - 48) * CFG_PERIOD / (read_last_time - read_mark_time);
    $display("FIGURE frame_read_beats_per_cfg_cycle %5.3f (DEPTH %0d)", rate, DEPTH);
    check(completed && (reads_done == 40) && (read_errors == 0), "40 frames read in order");
    check(rate >= 0.99, "frame reads sustain one beat per clk_cfg cycle");

    // Restore pattern: 40 frames read and written back
    committed_before = frames_committed;
    start_job(1'b1, 40, 200);
    finish_job(completed, aborted);
    rate = (write_beats_taken - 1 - 48) * CFG_PERIOD / (write_last_time - write_mark_time);
    $display("FIGURE frame_write_beats_per_cfg_cycle %5.3f (DEPTH %0d)", rate, DEPTH);
    check(completed && (read_errors == 0) && (responses == 40), "40 frames read and written");
    check(frames_committed - committed_before == 40, "40 frames committed");
    check(rate >= 0.95, "frame writes sustain about one beat per clk_cfg cycle");

    // Stalling hub and core
    hub_ready_percent  = 50;
    core_ready_percent = 40;
    start_job(1'b1, 20, 300);
    finish_job(completed, aborted);
    check(completed && (read_errors == 0) && (responses == 20), "20 frames with stalls on both sides");
    hub_ready_percent  = 100;
    core_ready_percent = 100;

    // Abort mid-restore, then a clean restore
    discarded_before = frames_discarded;
    start_job(1'b1, 30, 400);
    #250.0;
    abort_job();
    check(owed_total() == 0, "owed transfers complete after abort");
    $display("abort: %0d frames discarded", frames_discarded - discarded_before);
    check(frames_discarded > discarded_before, "unfinished frame writes end with frm_wr_discard");
    start_job(1'b1, 10, 500);
    finish_job(completed, aborted);
    check(completed && (read_errors == 0) && (responses == 10), "clean restore after abort");

    // Core reset mid-restore
    discarded_before = frames_discarded;
    start_job(1'b1, 30, 600);
    #250.0;
    pulse_reset(1'b1, 20.0);
    wait_quiet();
    check(owed_total() == 0, "owed transfers complete after core reset");
    check(frames_discarded > discarded_before, "core reset ends unfinished frames with frm_wr_discard");
    start_job(1'b1, 10, 700);
    finish_job(completed, aborted);
    check(completed && (read_errors == 0) && (responses == 10), "clean restore after core reset");

    // Configuration reset mid-restore
    start_job(1'b1, 30, 800);
    #250.0;
    fork
      pulse_reset(1'b0, 20.0);
      finish_job(completed, aborted);
    join
    check(aborted && (owed_total() == 0), "configuration reset ends the job through link_reset");
    start_job(1'b1, 10, 900);
    finish_job(completed, aborted);
    check(completed && (read_errors == 0) && (responses == 10), "clean restore after configuration reset");

    // Core reset mid-snapshot
    start_job(1'b0, 30, 1000);
    #200.0;
    pulse_reset(1'b1, 20.0);
    wait_quiet();
    check(owed_total() == 0, "owed read beats taken after core reset");
    start_job(1'b0, 10, 1100);
    finish_job(completed, aborted);
    check(completed && (reads_done == 10) && (read_errors == 0), "clean snapshot after core reset");

    // Abort at every offset from the first command, so that a command in
    // flight meets abort and quiet at every phase of the synchronizers. A job that
    // must complete follows each one at once.
    sweep_errors = 0;
    for (int offset = 0; offset < 96; offset++) begin
      start_job(offset % 2 == 1, 1, 1200 + offset);
      repeat (offset % 24) @(posedge core_clk);
      abort_job();
      repeat (offset % 5) @(posedge core_clk);
      start_job(1'b0, 1, 1400 + offset);
      finish_job(completed, aborted);
      if (!completed || (reads_done != 1) || (read_errors != 0)) begin
        sweep_errors++;
      end
    end
    check((sweep_errors == 0) && (owed_total() == 0), "jobs after an abort at every offset");

    // A job started in the first core cycle after a configuration reset
    // waits for the port and then runs normally
    pulse_reset(1'b0, 20.0);
    start_job(1'b0, 2, 1500);
    start_time = $realtime;
    while (((command_sent != command_total) || (reads_pushed.size() != 0)) && ($realtime - start_time < 2000.0)) begin
      @(posedge core_clk);
    end
    check((reads_done == 2) && (read_errors == 0), "job started in the first cycle after a configuration reset");
    wait_quiet();

    // Offers held through a core reset while the hub stalls
    for (int channel = 0; channel < 3; channel++) begin
      held_offer_reset(channel, 1'b1, 2000 + 40 * channel);
      held_offer_reset(channel, 1'b0, 2020 + 40 * channel);
    end

    // Monitors
    check(hub_errors == 0, "write beats follow their command, with correct last, discard and data");
    check(stability_errors == 0, "offered transfers held until taken");
    check(reset_errors == 0, "no transfer during a reset");
    check(quiet_errors == 0, "quiet never high while anything is owed");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1);
    end
    $finish;
  end

  initial begin
    #100us;
    $display("time-out");
    $fatal(1);
  end

endmodule
