// ============================================================================
// tb_frame_sequencer.sv
// Unit testbench of job control with the cut sequencer
// ============================================================================

module tb_frame_sequencer;

  import sre_pkg::*;

  localparam int MAX_DELAY     = 32;
  localparam int COUNT_LATENCY = 5;

  localparam int ACK_NORMAL     = 0;
  localparam int ACK_STUCK_HIGH = 1;
  localparam int ACK_STUCK_LOW  = 2;

  // ---------------------------------------------------------------------------
  // Clock, reset and signals
  // ---------------------------------------------------------------------------
  logic clk = 1'b0;
  logic rst_n;

  always #5 clk = ~clk;

  logic [8:0]   cfg_table_len;
  logic [27:0]  cfg_base;
  logic [25:0]  cfg_restore_bits;
  logic [15:0]  cfg_ack_timeout;
  logic         cfg_trig_arm;
  logic         cmd_req;
  logic [2:0]   cmd_kind;
  logic [8:0]   cmd_addr;
  logic [119:0] cmd_data;
  logic         cmd_ack;
  logic         cmd_err;
  logic         sts_busy;
  logic         sts_done;
  logic [3:0]   sts_code;
  logic         sts_released;
  logic [15:0]  sts_err_frame;
  logic [15:0]  sts_derr_count;
  logic [15:0]  sts_corr_count;
  logic [25:0]  sts_image_bits;
  logic         dbg_trig;
  logic [63:0]  frz_ack;
  logic [63:0]  frz_clk_en;
  logic         freeze_req;
  logic         release_req;
  logic         trig_event;
  logic         all_frozen;
  logic [63:0]  region_frozen;
  logic         mask_wr_en;
  logic [8:0]   mask_wr_addr;
  logic [119:0] mask_wr_data;
  logic         count_rd_en;
  logic [8:0]   count_rd_addr;
  logic [6:0]   count_rd_data;
  logic         count_rd_valid;
  logic         job_start;
  logic         job_active;
  logic         job_restore;
  logic         job_abort;
  logic [27:0]  job_base;
  logic [18:0]  job_image_beats;
  logic [25:0]  job_restore_bits;
  logic         fcmd_valid;
  logic         fcmd_ready;
  logic         fcmd_write;
  logic [15:0]  fcmd_frame;
  logic         fwr_done;
  logic         desc_valid;
  logic         desc_ready;
  logic [3:0]   desc_class;
  logic [15:0]  desc_frame;
  logic         walk_done;
  logic         dp_corr_event;
  logic         dp_derr_event;
  logic [15:0]  dp_derr_frame;
  logic         dp_flush_done;
  logic         dp_restore_done;
  logic [25:0]  dp_image_bits;
  logic         dp_length_error;
  logic         noc_done;
  logic         noc_error;
  logic         frame_quiet;
  logic         frame_link_reset;
  logic         noc_quiet;
  logic         noc_link_reset;

  // ---------------------------------------------------------------------------
  // Units under test
  // ---------------------------------------------------------------------------
  sre_cut_sequencer u_cut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .dbg_trig      (dbg_trig),
    .frz_ack       (frz_ack),
    .frz_clk_en    (frz_clk_en),
    .trig_arm      (cfg_trig_arm),
    .ack_timeout   (cfg_ack_timeout),
    .freeze_req    (freeze_req),
    .release_req   (release_req),
    .trig_event    (trig_event),
    .all_frozen    (all_frozen),
    .all_released  (sts_released),
    .region_frozen (region_frozen)
  );

  sre_frame_sequencer dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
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

  // ---------------------------------------------------------------------------
  // Bookkeeping
  // ---------------------------------------------------------------------------
  int passed = 0;
  int failed = 0;
  int edge_count = 0;

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  task automatic check(input bit condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL at edge %0d: %s", edge_count, message);
    end
  endtask

  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // ---------------------------------------------------------------------------
  // Region acknowledge model
  // ---------------------------------------------------------------------------
  logic [63:0] enable_history [MAX_DELAY];
  int          ack_delay = 6;
  int          ack_mode [64];

  initial begin
    for (int i = 0; i < MAX_DELAY; i++) begin
      enable_history[i] = '0;
    end
    for (int r = 0; r < 64; r++) begin
      ack_mode[r] = ACK_NORMAL;
    end
  end

  always @(posedge clk) begin
    for (int i = MAX_DELAY - 1; i > 0; i--) begin
      enable_history[i] <= enable_history[i-1];
    end
    enable_history[0] <= frz_clk_en;
  end

  always @(negedge clk) begin
    for (int r = 0; r < 64; r++) begin
      case (ack_mode[r])
        ACK_STUCK_HIGH: frz_ack[r] <= 1'b1;
        ACK_STUCK_LOW:  frz_ack[r] <= 1'b0;
        default:        frz_ack[r] <= (enable_history[ack_delay-1][r] !== 1'b1);
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Frame-order table kept by the testbench
  // ---------------------------------------------------------------------------
  int table_start  [256];
  int table_run    [256];
  int table_class  [256];
  int table_region [256];
  int frame_class  [int];
  int frame_region [int];

  // Set bits of each mask beat, as the bench writes them
  int mask_count [16][24];

  // ---------------------------------------------------------------------------
  // Mask cache model
  // ---------------------------------------------------------------------------
  // Beats follow the sequencer's mask writes. A count read returns the set bits
  // of its beat with the valid flag five cycles later, and the count is unknown
  // in every other cycle, as the real output register may be.
  logic [119:0]             mask_beats [512];
  logic [COUNT_LATENCY-1:0] count_valid_pipe;
  logic [6:0]               count_data_pipe [COUNT_LATENCY];
  int                       count_read_log [$];
  int                       count_errors = 0;

  always @(posedge clk) begin
    if (rst_n && mask_wr_en) begin
      mask_beats[mask_wr_addr] <= mask_wr_data;
    end

    if (!rst_n) begin
      count_valid_pipe <= '0;
    end else begin
      count_valid_pipe <= {count_valid_pipe[COUNT_LATENCY-2:0], count_rd_en};
    end
    count_data_pipe[0] <= count_rd_en ? 7'($countones(mask_beats[count_rd_addr])) : 7'bx;
    for (int stage = 1; stage < COUNT_LATENCY; stage++) begin
      count_data_pipe[stage] <= count_valid_pipe[stage-1] ? count_data_pipe[stage-1] : 7'bx;
    end

    if (rst_n && count_rd_en !== 1'b0) begin
      count_read_log.push_back(count_rd_addr);
      if (count_rd_en !== 1'b1 || $isunknown(count_rd_addr) || count_rd_addr[4:0] >= 5'd24
          || mask_wr_en || job_active) begin
        count_errors++;
        $display("FAIL at edge %0d: count read %b at %h outside a restore check", edge_count,
                 count_rd_en, count_rd_addr);
      end
    end
  end

  assign count_rd_valid = count_valid_pipe[COUNT_LATENCY-1];
  assign count_rd_data  = count_data_pipe[COUNT_LATENCY-1];

  // ---------------------------------------------------------------------------
  // Frame port model
  // ---------------------------------------------------------------------------
  bit port_random   = 1'b0;
  int write_latency = 30;
  int pending_frames [$];
  int pending_due    [$];
  int command_log    [$];
  int command_edge   [$];
  int response_edge  [$];
  int hazard_errors  = 0;
  int block_ram_errors = 0;
  int max_pending    = 0;

  always @(negedge clk) begin
    bit ready;
    fwr_done <= 1'b0;
    if (!rst_n || job_abort) begin
      pending_frames.delete();
      pending_due.delete();
    end else if (pending_due.size() > 0 && edge_count >= pending_due[0]) begin
      fwr_done <= 1'b1;
      response_edge.push_back(edge_count + 1);
      void'(pending_due.pop_front());
      void'(pending_frames.pop_front());
    end
    ready = port_random ? ($urandom_range(0, 3) != 0) : 1'b1;
    fcmd_ready <= ready;
    if (rst_n && fcmd_valid && ready) begin
      command_log.push_back({fcmd_write, fcmd_frame});
      command_edge.push_back(edge_count + 1);
      if (fcmd_write) begin
        pending_frames.push_back(fcmd_frame);
        pending_due.push_back(edge_count + write_latency);
        if (pending_frames.size() > max_pending) begin
          max_pending = pending_frames.size();
        end
      end else begin
        foreach (pending_frames[i]) begin
          if (pending_frames[i] == int'(fcmd_frame)) begin
            hazard_errors++;
            $display("FAIL at edge %0d: read of frame %0d while its write is pending", edge_count, fcmd_frame);
          end
        end
        if (frame_class.exists(fcmd_frame) && frame_class[fcmd_frame] >= 8
            && !region_frozen[frame_region[fcmd_frame]]) begin
          block_ram_errors++;
          $display("FAIL at edge %0d: block RAM frame %0d read before region %0d froze",
                   edge_count, fcmd_frame, frame_region[fcmd_frame]);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Datapath model
  // ---------------------------------------------------------------------------
  int dp_frame_time   = 32;
  int dp_busy         = 0;
  bit dp_done_sent    = 1'b0;
  int dp_frames       = 0;
  int dp_derr_index   = -1;
  int dp_length_index = -1;
  bit dp_corr_each    = 1'b0;
  int dp_current      = 0;
  int starve_cycles   = 0;
  int desc_log [$];

  always @(negedge clk) begin
    dp_corr_event   <= 1'b0;
    dp_derr_event   <= 1'b0;
    dp_flush_done   <= 1'b0;
    dp_restore_done <= 1'b0;
    dp_length_error <= 1'b0;
    desc_ready      <= 1'b0;
    if (!rst_n || job_abort || job_start) begin
      dp_busy      = 0;
      dp_done_sent = 1'b0;
      dp_frames    = 0;
    end else if (job_active) begin
      if (dp_busy > 0) begin
        dp_busy--;
        if (dp_busy == 0) begin
          if (dp_frames - 1 == dp_derr_index) begin
            dp_derr_event <= 1'b1;
            dp_derr_frame <= 16'(dp_current);
          end
          if (dp_frames - 1 == dp_length_index) begin
            dp_length_error <= 1'b1;
          end
          if (dp_corr_each) begin
            dp_corr_event <= 1'b1;
          end
        end
      end
      if (dp_busy == 0) begin
        if (desc_valid) begin
          desc_ready <= 1'b1;
          desc_log.push_back({desc_class, desc_frame});
          dp_current = desc_frame;
          dp_busy    = dp_frame_time;
          dp_frames++;
        end else if (walk_done && !dp_done_sent) begin
          dp_done_sent = 1'b1;
          if (job_restore) begin
            dp_restore_done <= 1'b1;
          end else begin
            dp_flush_done <= 1'b1;
            dp_image_bits <= 26'(dp_frames * 1000 + 7);
          end
        end else if (!walk_done && dp_frames > 0) begin
          starve_cycles++;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // NoC model
  // ---------------------------------------------------------------------------
  int noc_latency = 20;
  int noc_due     = -1;

  always @(negedge clk) begin
    noc_done <= 1'b0;
    if (!rst_n || job_abort) begin
      noc_due = -1;
    end else begin
      if (job_start && job_restore) begin
        noc_due = edge_count + noc_latency;
      end
      if (dp_flush_done) begin
        noc_due = edge_count + noc_latency;
      end
      if (noc_due >= 0 && edge_count >= noc_due) begin
        noc_done <= 1'b1;
        noc_due = -1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Monitors
  // ---------------------------------------------------------------------------
  logic [63:0] previous_enable;
  int          enable_errors = 0;
  int          status_errors = 0;
  int          job_starts = 0;
  int          release_edge = -1;
  int          done_edge = -1;
  int          abort_edge = -1;
  int          job_start_edge = -1;
  int          busy_edge = -1;
  int          freeze_edge = -1;
  int          busy_frozen_cycles = 0;
  int          last_mask_addr = -1;
  logic [119:0] last_mask_data;
  bit          previous_done = 1'b0;
  bit          previous_abort = 1'b0;
  bit          previous_busy = 1'b0;
  bit          previous_enable_high = 1'b0;
  bit          previous_quiet = 1'b1;

  always @(negedge clk) begin
    logic [63:0] rose;
    logic [63:0] fell;
    if (rst_n && !$isunknown(previous_enable) && !$isunknown(frz_clk_en)) begin
      rose = frz_clk_en & ~previous_enable;
      fell = previous_enable & ~frz_clk_en;
      if (fell != '0 && frz_clk_en != '0) begin
        enable_errors++;
        $display("FAIL at edge %0d: enables fell apart", edge_count);
      end
      if (rose != '0 && ((previous_enable & (previous_enable + 1'b1)) != '0
                         || rose != (previous_enable + 1'b1))) begin
        enable_errors++;
        $display("FAIL at edge %0d: release out of order", edge_count);
      end
      if (job_active && frz_clk_en != '0) begin
        enable_errors++;
        $display("FAIL at edge %0d: enable high during a job", edge_count);
      end
    end
    previous_enable = frz_clk_en;

    if (rst_n) begin
      if (job_start) begin
        job_starts++;
        job_start_edge = edge_count;
      end
      if (release_req) begin
        release_edge = edge_count;
        if (sts_busy) begin
          status_errors++;
          $display("FAIL at edge %0d: release before status", edge_count);
        end
      end
      if (sts_done && !previous_done) begin
        done_edge = edge_count;
        if (!previous_quiet || job_abort) begin
          status_errors++;
          $display("FAIL at edge %0d: status posted before both ports were quiet", edge_count);
        end
      end
      if (job_abort && !previous_abort) begin
        abort_edge = edge_count;
      end
      if (sts_busy && !previous_busy) begin
        busy_edge = edge_count;
      end
      if (frz_clk_en != '1 && previous_enable_high) begin
        freeze_edge = edge_count;
      end
      if (sts_busy && frz_clk_en != '1) begin
        busy_frozen_cycles++;
      end
      if (mask_wr_en) begin
        last_mask_addr = mask_wr_addr;
        last_mask_data = mask_wr_data;
      end
    end
    previous_done        = sts_done;
    previous_abort       = job_abort;
    previous_busy        = sts_busy;
    previous_enable_high = (frz_clk_en == '1);
    previous_quiet       = frame_quiet & noc_quiet;
  end

  // ---------------------------------------------------------------------------
  // Register bank model
  // ---------------------------------------------------------------------------
  task automatic command(input logic [2:0] kind, input logic [8:0] address,
                         input logic [119:0] data, output bit error);
    while (cmd_ack) begin
      @(negedge clk);
    end
    cmd_kind = kind;
    cmd_addr = address;
    cmd_data = data;
    cmd_req  = 1'b1;
    do begin
      @(negedge clk);
    end while (!cmd_ack);
    error   = cmd_err;
    cmd_req = 1'b0;
    while (cmd_ack) begin
      @(negedge clk);
    end
  endtask

  task automatic store_entry(input int index, input int start, input int run,
                             input int class_id, input int region, output bit error);
    table_start[index]  = start;
    table_run[index]    = run;
    table_class[index]  = class_id;
    table_region[index] = region;
    command(CMD_TABLE_WRITE, 9'(index),
            120'({6'(region), 4'(class_id), 6'(run), 16'(start)}), error);
  endtask

  task automatic write_entry(input int index, input int start, input int run,
                             input int class_id, input int region);
    bit error;
    store_entry(index, start, run, class_id, region, error);
    check(!error, "table write while idle is accepted");
  endtask

  // Mask beat with the given number of set bits at random positions
  function automatic logic [119:0] mask_pattern(input int count);
    logic [119:0] data;
    data = '0;
    while ($countones(data) < count) begin
      data[$urandom_range(119)] = 1'b1;
    end
    return data;
  endfunction

  // Beats of one class, spread evenly over a total, or random where the total is negative
  task automatic write_class_masks(input int class_id, input int total, output int refused);
    bit error;
    int count;
    refused = 0;
    for (int beat = 0; beat < 24; beat++) begin
      count = (total < 0) ? $urandom_range(120) : total / 24 + int'(beat < total % 24);
      mask_count[class_id][beat] = count;
      command(CMD_MASK_WRITE, {4'(class_id), 5'(beat)}, mask_pattern(count), error);
      refused += int'(error);
    end
  endtask

  // Bits that the first count entries select, walked modulo 256
  function automatic int table_bits(input int count);
    int total;
    int bits;
    bits = 0;
    for (int e = 0; e < count; e++) begin
      total = 0;
      for (int beat = 0; beat < 24; beat++) begin
        total += mask_count[table_class[e % 256]][beat];
      end
      bits += (table_run[e % 256] + 1) * total;
    end
    return bits;
  endfunction

  // Count reads of the restore check: 24 per entry at {class, beat}, in table order
  task automatic check_count_reads(input int entries, input string name);
    bit reads_ok;
    reads_ok = (count_read_log.size() == 24 * entries);
    for (int e = 0; e < entries && reads_ok; e++) begin
      for (int beat = 0; beat < 24; beat++) begin
        if (count_read_log[24 * e + beat] != (table_class[e % 256] << 5) + beat) begin
          reads_ok = 1'b0;
        end
      end
    end
    if (!reads_ok) begin
      $display("%s: %0d count reads logged, %0d expected", name, count_read_log.size(), 24 * entries);
    end
    check(reads_ok, {name, ": 24 count reads per entry in table order"});
  endtask

  // Expected frame order of the first count entries
  task automatic expected_frames(input int count, ref int frames [$], ref int classes [$]);
    frames.delete();
    classes.delete();
    frame_class.delete();
    frame_region.delete();
    for (int e = 0; e < count; e++) begin
      for (int f = 0; f <= table_run[e]; f++) begin
        frames.push_back(table_start[e] + f);
        classes.push_back(table_class[e]);
        frame_class[table_start[e] + f]  = table_class[e];
        frame_region[table_start[e] + f] = table_region[e];
      end
    end
  endtask

  task automatic clear_logs();
    count_read_log.delete();
    command_log.delete();
    command_edge.delete();
    response_edge.delete();
    desc_log.delete();
    starve_cycles = 0;
    max_pending   = 0;
  endtask

  task automatic start_job(input bit restore, output bit error);
    clear_logs();
    command(restore ? CMD_START_RESTORE : CMD_START_SNAPSHOT, 9'd0, 120'd0, error);
  endtask

  task automatic wait_done(input int limit, output int waited);
    waited = 0;
    while (!sts_done && waited < limit) begin
      @(negedge clk);
      waited++;
    end
  endtask

  task automatic clear_done();
    bit error;
    command(CMD_CLEAR_DONE, 9'd0, 120'd0, error);
  endtask

  // Compare the command and descriptor logs with the table
  task automatic check_order(input int entries, input bit restore, input string name);
    int frames [$];
    int classes [$];
    bit commands_ok;
    bit descriptors_ok;
    expected_frames(entries, frames, classes);
    commands_ok = (command_log.size() == frames.size() * (restore ? 2 : 1));
    descriptors_ok = (desc_log.size() == frames.size());
    foreach (frames[i]) begin
      if (restore) begin
        if (commands_ok && (command_log[2*i] != frames[i] || command_log[2*i+1] != (frames[i] | 32'h10000))) begin
          commands_ok = 1'b0;
        end
      end else if (commands_ok && command_log[i] != frames[i]) begin
        commands_ok = 1'b0;
      end
      if (descriptors_ok && desc_log[i] != ((classes[i] << 16) | frames[i])) begin
        descriptors_ok = 1'b0;
      end
    end
    if (!commands_ok) begin
      $display("%s: %0d commands logged, %0d frames expected", name, command_log.size(), frames.size());
    end
    check(commands_ok, {name, ": frame commands in table order"});
    check(descriptors_ok, {name, ": descriptors in table order"});
  endtask

  // ---------------------------------------------------------------------------
  // Tests
  // ---------------------------------------------------------------------------
  initial begin
    bit error;
    int waited;

    rst_n            = 1'b0;
    cfg_table_len    = '0;
    cfg_base         = 28'h00ab_cde;
    cfg_restore_bits = '0;
    cfg_ack_timeout  = 16'd4096;
    cfg_trig_arm     = 1'b0;
    cmd_req          = 1'b0;
    cmd_kind         = '0;
    cmd_addr         = '0;
    cmd_data         = '0;
    dbg_trig         = 1'b0;
    noc_error        = 1'b0;
    frame_quiet      = 1'b0;
    noc_quiet        = 1'b0;
    frame_link_reset = 1'b1;
    noc_link_reset   = 1'b1;
    cycles(8);

    // -------------------------------------------------------------------------
    // Reset: release only after both ports are quiet
    // -------------------------------------------------------------------------
    rst_n = 1'b1;
    cycles(3);
    frame_link_reset = 1'b0;
    noc_link_reset   = 1'b0;
    cycles(40);
    check(frz_clk_en == '0 && release_edge < 0, "no release while the ports are not quiet");
    check(sts_code == CODE_CORE_RESET && !sts_busy && !sts_done, "status after reset");
    check(!$isunknown({cmd_ack, cmd_err, sts_busy, sts_done, sts_code, sts_err_frame, sts_derr_count,
                       sts_corr_count, sts_image_bits, freeze_req, release_req, mask_wr_en, job_start,
                       job_active, job_restore, job_abort, fcmd_valid, fcmd_write, desc_valid, walk_done}),
          "no control output unknown after reset");
    noc_quiet = 1'b1;
    cycles(30);
    check(release_edge < 0, "no release while the frame port is not quiet");
    frame_quiet = 1'b1;
    cycles(100);
    check(release_edge > 0 && sts_released, "release after both ports are quiet");

    // -------------------------------------------------------------------------
    // Commands while idle
    // -------------------------------------------------------------------------
    command(CMD_MASK_WRITE, 9'h1a5, 120'h0123_4567_89ab_cdef_0011_2233_4455_66, error);
    cycles(2);
    check(!error && last_mask_addr == 'h1a5 && last_mask_data == 120'h0123_4567_89ab_cdef_0011_2233_4455_66,
          "mask write while idle reaches the mask cache");
    command(3'd7, 9'd0, 120'd0, error);
    check(error, "undefined command kind is refused");
    command(CMD_CLEAR_DONE, 9'd0, 120'd0, error);
    check(!error, "clear done while idle is accepted");

    // -------------------------------------------------------------------------
    // Mask cache contents for the restore checks
    // -------------------------------------------------------------------------
    // Fixed totals set the restore lengths below: class 0 selects every bit,
    // 4 frames of class 3 give 1000 bits, 8 of class 5 give 1024, 25 of class 6
    // give 1025 and 43 of class 7 give 16383.
    begin
      int totals [16];
      int refused;
      int refused_all;
      bit counts_ok;
      totals      = '{2880, -1, -1, 250, -1, 128, 41, 381, -1, -1, -1, -1, -1, -1, -1, -1};
      refused_all = 0;
      foreach (totals[class_id]) begin
        write_class_masks(class_id, totals[class_id], refused);
        refused_all += refused;
      end
      cycles(2);
      counts_ok = 1'b1;
      for (int class_id = 0; class_id < 16; class_id++) begin
        for (int beat = 0; beat < 24; beat++) begin
          if ($countones(mask_beats[{4'(class_id), 5'(beat)}]) != mask_count[class_id][beat]) begin
            counts_ok = 1'b0;
          end
        end
      end
      check(refused_all == 0 && counts_ok, "mask beats of all classes reach the mask cache");
    end

    // -------------------------------------------------------------------------
    // Snapshot with a mix of classes
    // -------------------------------------------------------------------------
    write_entry(0, 100,   3,  2, 0);
    write_entry(1, 2000,  0,  9, 5);
    write_entry(2, 300,   1, 12, 63);
    write_entry(3, 65472, 63, 1, 10);
    write_entry(4, 7,     2,  8, 33);
    cfg_table_len = 9'd5;
    start_job(1'b0, error);
    check(!error, "snapshot start while idle is accepted");
    check(sts_busy && !sts_done, "busy after start");

    // Commands during the job
    cycles(200);
    command(CMD_START_RESTORE, 9'd0, 120'd0, error);
    check(error, "start while busy is refused");
    command(CMD_TABLE_WRITE, 9'd0, 120'h0000_0000_0000_0000_0000_0000_0000_1234, error);
    check(error, "table write while busy is refused");
    last_mask_addr = -1;
    command(CMD_MASK_WRITE, 9'd3, 120'd5, error);
    cycles(2);
    check(error && last_mask_addr == -1, "mask write while busy is refused and not performed");
    command(CMD_CLEAR_DONE, 9'd0, 120'd0, error);
    check(!error, "clear done while busy is accepted");

    wait_done(20000, waited);
    check(sts_done && !sts_busy && sts_code == CODE_DONE, "mixed snapshot completes");
    check(sts_image_bits == 26'(74 * 1000 + 7), "image length posted at the end of the snapshot");
    check(job_base == 28'h00ab_cde && !job_restore, "job parameters captured");
    check_order(5, 1'b0, "mixed snapshot");
    check(block_ram_errors == 0, "block RAM frames only after their region froze");
    check(starve_cycles == 0, "descriptors never starve the datapath");
    $display("mixed snapshot: %0d frames in %0d cycles", desc_log.size(), waited);
    cycles(100);
    check(sts_released, "regions released after the job");

    // The refused table write changed nothing
    clear_done();
    cfg_table_len = 9'd1;
    start_job(1'b0, error);
    wait_done(5000, waited);
    check_order(1, 1'b0, "table after a refused write");

    // -------------------------------------------------------------------------
    // Walk rate with the datapath out of the way
    // -------------------------------------------------------------------------
    cycles(100);
    clear_done();
    dp_frame_time = 1;
    for (int e = 0; e < 32; e++) begin
      write_entry(e, 1000 + 2 * e, 0, e % 8, e);
    end
    cfg_table_len = 9'd32;
    start_job(1'b0, error);
    wait_done(5000, waited);
    check_order(32, 1'b0, "single-frame entries");
    begin
      real rate;
      rate = real'(command_edge[31] - command_edge[0]) / 31.0;
      $display("walk rate, single-frame entries: %0.2f cycles per frame", rate);
      check(rate <= 4.0, "single-frame entries issue within four cycles each");
    end
    cycles(100);
    clear_done();
    write_entry(0, 4000, 63, 3, 3);
    cfg_table_len = 9'd1;
    start_job(1'b0, error);
    wait_done(5000, waited);
    check_order(1, 1'b0, "one 64-frame entry");
    begin
      real rate;
      rate = real'(command_edge[63] - command_edge[0]) / 63.0;
      $display("walk rate, one long entry: %0.2f cycles per frame", rate);
      check(rate <= 3.0, "frames of one entry issue within three cycles each");
    end
    dp_frame_time = 32;

    // -------------------------------------------------------------------------
    // Table wrap error
    // -------------------------------------------------------------------------
    cycles(100);
    clear_done();
    write_entry(0, 10,    1,  0, 0);
    write_entry(1, 65500, 63, 0, 1);
    write_entry(2, 20,    0,  0, 2);
    cfg_table_len = 9'd3;
    start_job(1'b0, error);
    wait_done(5000, waited);
    check(sts_code == CODE_TABLE_ERROR, "wrapping entry ends the job with a table error");
    check(sts_err_frame == 16'd65500, "table error reports the entry start frame");
    check(command_log.size() == 2 && command_log[0] == 10 && command_log[1] == 11,
          "no frame of the wrapping entry is issued");
    check(abort_edge > job_start_edge, "table error aborts the job");

    // -------------------------------------------------------------------------
    // Restore: read held while a write to the same frame is in flight
    // -------------------------------------------------------------------------
    cycles(100);
    clear_done();
    write_latency = 150;
    dp_frame_time = 4;
    write_entry(0, 500, 0, 3, 1);
    write_entry(1, 500, 0, 3, 1);
    write_entry(2, 501, 1, 3, 1);
    cfg_table_len    = 9'd3;
    cfg_restore_bits = 26'd1000;
    start_job(1'b1, error);
    check(!error, "restore start while idle is accepted");
    wait_done(5000, waited);
    check(sts_code == CODE_DONE && job_restore, "restore completes");
    check(job_image_beats == 19'd8, "image beats rounded up from the restore length");
    check_order(3, 1'b1, "restore");
    check(hazard_errors == 0, "no read of a frame with its write in flight");
    check(command_edge.size() >= 3 && response_edge.size() >= 1 && command_edge[2] > response_edge[0],
          "second read of frame 500 waits for the first write response");
    $display("restore: second read of frame 500 at edge %0d, first write answered at edge %0d",
             command_edge[2], response_edge[0]);

    // At most eight frame writes in flight
    cycles(100);
    clear_done();
    write_latency = 400;
    dp_frame_time = 2;
    write_entry(0, 1000, 11, 4, 2);
    cfg_table_len    = 9'd1;
    cfg_restore_bits = 26'(table_bits(1));
    start_job(1'b1, error);
    wait_done(10000, waited);
    check(sts_code == CODE_DONE, "restore with slow write responses completes");
    check(max_pending == 8, "at most eight frame writes in flight");
    check(hazard_errors == 0, "no hazard with slow responses");
    write_latency = 30;
    dp_frame_time = 32;

    // Random command stalls
    cycles(100);
    clear_done();
    port_random = 1'b1;
    write_entry(0, 600, 5, 1, 0);
    write_entry(1, 602, 3, 9, 4);
    write_entry(2, 600, 1, 1, 0);
    cfg_table_len    = 9'd3;
    cfg_restore_bits = 26'(table_bits(3));
    start_job(1'b1, error);
    wait_done(20000, waited);
    check(sts_code == CODE_DONE, "restore with command stalls completes");
    check_order(3, 1'b1, "restore with command stalls");
    check(hazard_errors == 0 && block_ram_errors == 0, "ordering rules hold under stalls");
    port_random = 1'b0;

    // -------------------------------------------------------------------------
    // Restore check: RESTORE_BITS one above the table's image length
    // -------------------------------------------------------------------------
    cycles(100);
    clear_done();
    write_entry(0, 700, 2,  0,  0);
    write_entry(1, 710, 0,  12, 40);
    write_entry(2, 720, 5,  7,  3);
    write_entry(3, 730, 63, 3,  4);
    cfg_table_len    = 9'd4;
    cfg_restore_bits = 26'(table_bits(4) + 1);
    check(sts_released, "regions released before the restore check");
    begin
      int starts_before;
      int err_frame_before;
      starts_before      = job_starts;
      err_frame_before   = sts_err_frame;
      release_edge       = -1;
      busy_frozen_cycles = 0;
      start_job(1'b1, error);
      wait_done(5000, waited);
      check(!error && sts_code == CODE_LENGTH_ERROR, "restore length off by one bit ends in the check with code 8");
      check(sts_err_frame == 16'(err_frame_before) && sts_derr_count == '0 && sts_corr_count == '0,
            "failed check keeps ERR_FRAME and posts zero counts");
      check(job_starts == starts_before && command_log.size() == 0 && desc_log.size() == 0,
            "failed check starts no walk and sends no frame command");
      check(busy_frozen_cycles == 0 && release_edge < 0, "failed check freezes no region and releases none");
      check_count_reads(4, "failed check");
      $display("failed check: abort %0d edges after the start", abort_edge - busy_edge);
      check(abort_edge - busy_edge == 24 * 4 + 14, "failed check takes 24 cycles an entry and 14 more");
      check(abort_edge - busy_edge <= 32 * 4 + 32, "failed check ends within 32 x TABLE_LEN + 32 cycles");
    end

    // The same table with its exact length
    cycles(100);
    clear_done();
    cfg_restore_bits = 26'(table_bits(4));
    start_job(1'b1, error);
    wait_done(20000, waited);
    check(sts_code == CODE_DONE, "restore with the exact length passes the check and completes");
    check_order(4, 1'b1, "restore after the check");
    check_count_reads(4, "passed check");
    $display("passed check: freeze %0d edges after the start", freeze_edge - busy_edge);
    check(freeze_edge > busy_edge && freeze_edge - busy_edge <= 32 * 4 + 32,
          "passed check freezes within 32 x TABLE_LEN + 32 cycles");

    // -------------------------------------------------------------------------
    // Acknowledge time-out: stuck high, then never rising
    // -------------------------------------------------------------------------
    cycles(100);
    clear_done();
    cfg_ack_timeout = 16'd60;

    // The acknowledge must be stuck before a release, or its low phase is already seen
    ack_mode[7] = ACK_STUCK_HIGH;
    cfg_table_len = 9'd0;
    start_job(1'b0, error);
    wait_done(5000, waited);
    cycles(100);
    clear_done();
    write_entry(0, 40, 0, 0,  7);
    write_entry(1, 41, 0, 10, 7);
    cfg_table_len = 9'd2;
    start_job(1'b0, error);
    wait_done(5000, waited);
    check(sts_code == CODE_ACK_TIMEOUT && sts_err_frame == 16'd41, "acknowledge stuck high times out");
    check(command_log.size() == 1 && command_log[0] == 40, "block RAM frame not issued before the time-out");
    $display("time-out: abort %0d edges after the previous read", abort_edge - command_edge[0]);
    check(abort_edge - command_edge[0] >= 60 && abort_edge - command_edge[0] <= 66,
          "time-out after ACK_TIMEOUT cycles of waiting");
    ack_mode[7] = ACK_NORMAL;

    cycles(100);
    clear_done();
    ack_mode[8] = ACK_STUCK_LOW;
    write_entry(0, 42, 0, 15, 8);
    cfg_table_len = 9'd1;
    start_job(1'b0, error);
    wait_done(5000, waited);
    check(sts_code == CODE_ACK_TIMEOUT && sts_err_frame == 16'd42, "acknowledge that never rises times out");
    check(command_log.size() == 0, "no frame issued before the time-out");
    ack_mode[8] = ACK_NORMAL;
    cfg_ack_timeout = 16'd4096;

    // Slow acknowledges are waited for, not timed out
    cycles(100);
    clear_done();
    ack_delay = 25;
    write_entry(0, 43, 2, 11, 9);
    cfg_table_len = 9'd1;
    start_job(1'b0, error);
    wait_done(5000, waited);
    check(sts_code == CODE_DONE && block_ram_errors == 0, "slow acknowledge is waited for");
    ack_delay = 6;

    // -------------------------------------------------------------------------
    // Abort and status order with the quiet signals held low
    // -------------------------------------------------------------------------
    cycles(100);
    clear_done();
    for (int e = 0; e < 8; e++) begin
      write_entry(e, 3000 + 64 * e, 63, 0, e);
    end
    cfg_table_len = 9'd8;
    start_job(1'b0, error);
    cycles(400);
    frame_quiet = 1'b0;
    noc_quiet   = 1'b0;
    noc_error   = 1'b1;
    cycles(1);
    noc_error   = 1'b0;
    cycles(2);
    check(job_abort && sts_busy && !sts_done, "error raises job_abort");
    begin
      bit held;
      held = 1'b1;
      for (int i = 0; i < 80; i++) begin
        if (!job_abort || sts_done || !sts_busy || frz_clk_en != '0) begin
          held = 1'b0;
        end
        cycles(1);
      end
      noc_quiet = 1'b1;
      for (int i = 0; i < 40; i++) begin
        if (!job_abort || sts_done || !sts_busy || frz_clk_en != '0) begin
          held = 1'b0;
        end
        cycles(1);
      end
      check(held, "abort and busy held, status and release withheld, until both ports are quiet");
    end
    frame_quiet = 1'b1;
    wait_done(100, waited);
    check(sts_code == CODE_NOC_ERROR && !job_abort, "NoC error posted after both ports are quiet");
    check(release_edge >= done_edge, "release after status");
    cycles(100);
    check(sts_released, "regions released after the aborted job");

    // Link resets
    clear_done();
    start_job(1'b0, error);
    cycles(300);
    frame_quiet      = 1'b0;
    frame_link_reset = 1'b1;
    cycles(10);
    frame_link_reset = 1'b0;
    cycles(40);
    check(!sts_done, "status withheld while the frame port flushes");
    frame_quiet = 1'b1;
    wait_done(100, waited);
    check(sts_code == CODE_CFG_RESET, "frame link reset ends the job with code 2");

    cycles(100);
    clear_done();
    start_job(1'b0, error);
    cycles(300);
    noc_link_reset = 1'b1;
    noc_quiet      = 1'b0;
    cycles(10);
    noc_link_reset = 1'b0;
    noc_quiet      = 1'b1;
    wait_done(100, waited);
    check(sts_code == CODE_NOC_RESET, "NoC link reset ends the job with code 3");

    // -------------------------------------------------------------------------
    // Datapath errors and counts
    // -------------------------------------------------------------------------
    cycles(100);
    clear_done();
    write_entry(0, 800, 9, 2, 3);
    cfg_table_len    = 9'd1;
    cfg_restore_bits = 26'(table_bits(1));
    dp_derr_index    = 3;
    dp_corr_each     = 1'b1;
    start_job(1'b0, error);
    wait_done(5000, waited);
    check(sts_code == CODE_DONE, "double error in a snapshot does not end it");
    check(sts_derr_count == 16'd1 && sts_err_frame == 16'd803, "double error in a snapshot counted and located");
    check(sts_corr_count == 16'd10, "corrected beats counted");

    cycles(100);
    clear_done();
    start_job(1'b1, error);
    wait_done(5000, waited);
    check(sts_code == CODE_DOUBLE_ERROR && sts_err_frame == 16'd803, "double error ends a restore with code 7");
    check(sts_derr_count == 16'd1, "counts cleared at job start");
    dp_derr_index = -1;
    dp_corr_each  = 1'b0;

    cycles(100);
    clear_done();
    dp_length_index = 2;
    start_job(1'b1, error);
    wait_done(5000, waited);
    check(sts_code == CODE_LENGTH_ERROR, "length error ends a restore with code 8");
    dp_length_index = -1;

    // -------------------------------------------------------------------------
    // Restore length rounding and saturation
    // -------------------------------------------------------------------------
    // The check passes only where the table selects exactly the length, so each
    // length gets a table of its own. The longest walks 365 entries, the first
    // 109 twice: 364 of 64 frames of class 0 and one of 43 frames of class 7.
    begin
      int lengths [4];
      int beats [4];
      int entries [4];
      int refused;
      lengths = '{1024, 1025, 0, 26'h3ff_ffff};
      beats   = '{8, 9, 0, 19'h7_ffff};
      entries = '{1, 1, 0, 365};
      dp_frame_time = 1;
      for (int i = 0; i < 4; i++) begin
        cycles(100);
        clear_done();
        case (i)
          0: write_entry(0, 1200, 7, 5, 0);
          1: write_entry(0, 1300, 24, 6, 0);
          3: begin
            refused = 0;
            for (int e = 0; e < 255; e++) begin
              store_entry(e, 64 * e, 63, 0, e % 64, error);
              refused += int'(error);
            end
            store_entry(255, 64 * 255, 42, 7, 63, error);
            refused += int'(error);
            check(refused == 0, "table of 256 entries written");
          end
          default: begin
          end
        endcase
        cfg_table_len = 9'(entries[i]);
        check(table_bits(entries[i]) == lengths[i], "table selects the restore length");
        cfg_restore_bits = 26'(lengths[i]);
        start_job(1'b1, error);
        cfg_restore_bits = 26'(lengths[i] + 5);
        wait_done(200000, waited);
        $display("restore of %0d bits: %0d entries, %0d frames in %0d cycles", lengths[i], entries[i],
                 desc_log.size(), waited);
        check(job_image_beats == 19'(beats[i]) && sts_code == CODE_DONE, "restore image beats");
        check(job_restore_bits == 26'(lengths[i]), "restore length captured at the start");
      end
      dp_frame_time = 32;
    end

    // -------------------------------------------------------------------------
    // Debug trigger
    // -------------------------------------------------------------------------
    cycles(100);
    clear_done();
    write_entry(0, 900, 1, 0, 0);
    cfg_table_len = 9'd1;
    cfg_trig_arm  = 1'b1;
    clear_logs();
    begin
      int starts_before;
      starts_before = job_starts;
      dbg_trig = 1'b1;
      cycles(4);
      dbg_trig = 1'b0;
      wait_done(5000, waited);
      check(job_starts == starts_before + 1 && !job_restore && sts_code == CODE_DONE,
            "trigger while idle starts a snapshot");

      // Trigger and a software start meeting in one cycle
      cycles(100);
      clear_done();
      clear_logs();
      dbg_trig = 1'b1;
      while (!trig_event) begin
        @(negedge clk);
      end
      cmd_kind = CMD_START_RESTORE;
      cmd_addr = '0;
      cmd_data = '0;
      cmd_req  = 1'b1;
      do begin
        @(negedge clk);
      end while (!cmd_ack);
      error   = cmd_err;
      cmd_req = 1'b0;
      dbg_trig = 1'b0;
      check(error, "software start meeting a trigger is refused");
      check(!job_restore, "the trigger snapshot runs");
      wait_done(5000, waited);

      // Trigger during a job starts nothing
      cycles(100);
      clear_done();
      starts_before = job_starts;
      start_job(1'b0, error);
      cycles(20);
      dbg_trig = 1'b1;
      cycles(4);
      dbg_trig = 1'b0;
      wait_done(5000, waited);
      cycles(200);
      check(job_starts == starts_before + 1 && sts_released, "trigger during a job starts nothing");

      // Trigger during the release after a job stops it and starts a snapshot
      clear_done();
      start_job(1'b0, error);
      wait_done(5000, waited);
      cycles(20);
      check(frz_clk_en != '0 && frz_clk_en != '1, "release under way");
      starts_before = job_starts;
      dbg_trig = 1'b1;
      cycles(4);
      dbg_trig = 1'b0;
      cycles(20);
      check(frz_clk_en == '0 && job_starts == starts_before + 1, "trigger during a release starts a snapshot");
      wait_done(5000, waited);
      check(sts_code == CODE_DONE, "snapshot started during a release completes");
    end
    cfg_trig_arm = 1'b0;

    // -------------------------------------------------------------------------
    // Core reset in mid-job, and a start in the first cycle after it
    // -------------------------------------------------------------------------
    cycles(200);
    clear_done();
    write_entry(0, 5000, 63, 9, 12);
    cfg_table_len = 9'd1;
    start_job(1'b0, error);
    cycles(300);
    rst_n       = 1'b0;
    frame_quiet = 1'b0;
    noc_quiet   = 1'b0;
    cycles(8);
    check(frz_clk_en == '0, "enables low during core reset");
    release_edge = -1;
    rst_n = 1'b1;
    cycles(1);
    begin
      int accept_edge;
      fork
        begin
          command(CMD_START_SNAPSHOT, 9'd0, 120'd0, error);
          accept_edge = edge_count;
        end
        begin
          cycles(2);
          check(sts_code == CODE_CORE_RESET && !sts_done && !sts_busy, "status after a core reset");
          cycles(60);
          check(release_edge < 0, "no release before the ports are quiet");
          frame_quiet = 1'b1;
          noc_quiet   = 1'b1;
        end
      join
      $display("post-reset release at edge %0d, start accepted by edge %0d", release_edge, accept_edge);
      check(!error, "start held over the post-reset release is accepted");
      check(release_edge > 0 && accept_edge > release_edge + 64, "start waits for the post-reset release");
    end
    clear_logs();
    wait_done(10000, waited);
    check(sts_code == CODE_DONE && block_ram_errors == 0, "job after a core reset completes");

    // -------------------------------------------------------------------------
    // Global checks
    // -------------------------------------------------------------------------
    cycles(100);
    check(enable_errors == 0, "enables fall together, rise in order and stay low in a job");
    check(status_errors == 0, "status only after quiet, release only after status");
    check(count_errors == 0, "count reads only in a restore check, at beats 0 to 23");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "tb_frame_sequencer failed");
    end
    $finish;
  end

endmodule
