// ============================================================================
// tb_frame_datapath.sv
// Unit testbench for the frame datapath
// ============================================================================

module tb_frame_datapath;

  localparam int FRAME_BEATS = 24;
  localparam int MAX_FRAMES  = 64;
  localparam int MAX_BEATS   = MAX_FRAMES * FRAME_BEATS;
  localparam int MAX_IMAGE   = MAX_BEATS;
  localparam int TIMEOUT     = 20000;

  // ---------------------------------------------------------------------------
  // Clock and design under test
  // ---------------------------------------------------------------------------
  logic clk = 1'b0;

  always #1 clk = !clk;

  logic         rst_n;
  logic         job_start;
  logic         job_active;
  logic         job_restore;
  logic         job_abort;
  logic [18:0]  job_image_beats;
  logic [25:0]  job_restore_bits;
  logic         desc_valid;
  logic         desc_ready;
  logic [3:0]   desc_class;
  logic [15:0]  desc_frame;
  logic         walk_done;
  logic         frd_valid;
  logic         frd_more;
  logic         frd_ready;
  logic [127:0] frd_data;
  logic         mask_rd_en;
  logic [8:0]   mask_rd_addr;
  logic [119:0] mask_rd_data;
  logic         pack_wr_valid;
  logic [127:0] pack_wr_data;
  logic         pack_wr_end;
  logic [11:0]  stage_wr_free;
  logic         rq_valid;
  logic [127:0] rq_data;
  logic         unpack_ready;
  logic         fwr_valid;
  logic         fwr_ready;
  logic [127:0] fwr_data;
  logic         fwr_last;
  logic         fwr_discard;
  logic         corr_event;
  logic         derr_event;
  logic [15:0]  derr_frame;
  logic         flush_done;
  logic         restore_done;
  logic [25:0]  image_bits;
  logic         length_error;

  sre_frame_datapath u_dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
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
    .fwr_empty       (1'b1),
    .fwr_data        (fwr_data),
    .fwr_last        (fwr_last),
    .fwr_discard     (fwr_discard),
    .corr_event      (corr_event),
    .derr_event      (derr_event),
    .derr_frame      (derr_frame),
    .flush_done      (flush_done),
    .restore_done    (restore_done),
    .image_bits      (image_bits),
    .length_error    (length_error)
  );

  // ---------------------------------------------------------------------------
  // Scoreboard
  // ---------------------------------------------------------------------------
  int passed;
  int failed;
  int errors;
  int cycle;

  task automatic fail(string text);
    errors++;
    if (errors <= 10) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endtask

  task automatic report(string name);
    if (errors == 0) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s (%0d errors)", name, errors);
    end
    errors = 0;
  endtask

  // ---------------------------------------------------------------------------
  // Reference code, from the beat format
  // ---------------------------------------------------------------------------
  // Data bit i at the i-th position from 3 to 127 that is not a power of two,
  // check bit k at position 2^k, overall parity in bit 127.
  function automatic logic [127:0] encode(input logic [119:0] data);
    logic [127:0] code;
    logic [6:0]   check;
    int           next;
    code = '0;
    next = 0;
    for (int position = 3; position < 128; position++) begin
      if ((position & (position - 1)) != 0) begin
        code[position] = data[next];
        next++;
      end
    end
    for (int k = 0; k < 7; k++) begin
      check[k] = 1'b0;
      for (int position = 3; position < 128; position++) begin
        if (((position >> k) & 1) == 1) begin
          check[k] = check[k] ^ code[position];
        end
      end
    end
    encode      = {1'b0, check, data};
    encode[127] = ^encode[126:0];
  endfunction

  function automatic int count_ones(input logic [119:0] value);
    count_ones = 0;
    for (int i = 0; i < 120; i++) begin
      count_ones += int'(value[i]);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Masks, frames and image
  // ---------------------------------------------------------------------------
  logic [119:0] mask_mem [16][FRAME_BEATS];

  int           frames;
  logic [3:0]   frame_class [MAX_FRAMES];
  logic [15:0]  frame_addr  [MAX_FRAMES];
  logic [127:0] read_beat   [MAX_BEATS];
  logic [119:0] clean_data  [MAX_BEATS];
  logic [119:0] read_data   [MAX_BEATS];
  int           beat_error  [MAX_BEATS];

  int           image_length;
  logic [127:0] image       [MAX_IMAGE];
  int           image_total_bits;

  function automatic logic [119:0] random_data();
    return 120'({$urandom(), $urandom(), $urandom(), $urandom()});
  endfunction

  // Error kinds: 0 none, 1 single data, 2 single check or parity, 3 double
  task automatic build_frames(input int count, input int error_rate, input int double_rate);
    frames = count;
    for (int f = 0; f < count; f++) begin
      frame_addr[f] = 16'($urandom());
      for (int b = 0; b < FRAME_BEATS; b++) begin
        int           index;
        int           roll;
        int           first;
        int           second;
        logic [127:0] beat;
        index             = f * FRAME_BEATS + b;
        clean_data[index] = random_data();
        beat              = encode(clean_data[index]);
        roll              = $urandom_range(99);
        beat_error[index] = 0;
        if (roll < double_rate) begin
          first  = $urandom_range(127);
          second = (first + 1 + $urandom_range(126)) % 128;
          beat[first]       = !beat[first];
          beat[second]      = !beat[second];
          beat_error[index] = 3;
        end else if (roll < double_rate + error_rate) begin
          first             = $urandom_range(127);
          beat[first]       = !beat[first];
          beat_error[index] = (first < 120) ? 1 : 2;
        end
        read_beat[index] = beat;
        read_data[index] = (beat_error[index] == 3) ? beat[119:0] : clean_data[index];
      end
    end
  endtask

  // Packed stream of the selected bits, zero-padded to whole beats
  task automatic build_image();
    int bit_count;
    bit_count = 0;
    for (int i = 0; i < MAX_IMAGE; i++) begin
      image[i] = '0;
    end
    for (int f = 0; f < frames; f++) begin
      for (int b = 0; b < FRAME_BEATS; b++) begin
        logic [119:0] mask;
        mask = mask_mem[frame_class[f]][b];
        for (int i = 0; i < 120; i++) begin
          if (mask[i]) begin
            image[bit_count / 128][bit_count % 128] = read_data[f * FRAME_BEATS + b][i];
            bit_count++;
          end
        end
      end
    end
    image_total_bits = bit_count;
    image_length     = (bit_count + 127) / 128;
  endtask

  // ---------------------------------------------------------------------------
  // Mask cache model, three cycles from request to data
  // ---------------------------------------------------------------------------
  // Data is scrambled in cycles that follow no read, to catch a wrong pairing.
  logic         mask_en_1;
  logic         mask_en_2;
  logic [8:0]   mask_addr_1;
  logic [119:0] mask_data_2;

  always @(posedge clk) begin
    mask_en_1    <= mask_rd_en;
    mask_addr_1  <= mask_rd_addr;
    mask_en_2    <= mask_en_1;
    mask_data_2  <= mask_en_1 ? mask_mem[mask_addr_1[8:5]][mask_addr_1[4:0]] : random_data();
    mask_rd_data <= mask_en_2 ? mask_data_2 : random_data();
    if (checking && mask_rd_en && mask_rd_addr[4:0] >= 5'(FRAME_BEATS)) begin
      fail($sformatf("mask read of beat %0d", mask_rd_addr[4:0]));
    end
  end

  // ---------------------------------------------------------------------------
  // Sources and sinks
  // ---------------------------------------------------------------------------
  logic job_running;
  int   desc_rate;
  int   frd_rate;
  int   rq_rate;
  int   fwr_rate;
  int   desc_next;
  int   frd_next;
  int   rq_next;
  int   rq_limit;
  logic desc_fire;
  logic frd_fire;
  logic rq_fire;

  int           pack_count;
  logic [127:0] pack_beats [MAX_IMAGE];
  int           last_pack_cycle;
  int           pack_end_count;
  int           pack_end_cycle;
  int           flush_count;
  int           flush_cycle;
  logic [25:0]  flush_bits;
  int           restore_done_count;
  int           length_error_count;
  int           corr_count;
  int           derr_count;
  logic [15:0]  derr_frames [$];
  int           fwr_count;
  logic [129:0] fwr_beats [MAX_BEATS];
  int           first_pop_cycle;
  int           second_pop_cycle;
  int           first_pack_cycle;
  int           last_pop_cycle;
  int           first_write_cycle;
  int           last_write_cycle;

  logic         checking;
  logic         paced;
  int           paced_phase;
  int           paced_arrived;
  int           paced_queued;
  logic         job_active_q;
  logic         job_abort_q;
  logic         credit_limited;
  int           credit_period;
  int           credit_amount;

  always @(posedge clk) begin
    cycle     <= cycle + 1;
    desc_fire = desc_valid & desc_ready;
    frd_fire  = frd_valid & frd_ready;
    rq_fire   = rq_valid & unpack_ready;
    if (desc_fire) begin
      desc_next++;
    end
    if (frd_fire) begin
      if (frd_next == 0) begin
        first_pop_cycle = cycle;
      end
      if (frd_next == 1) begin
        second_pop_cycle = cycle;
      end
      last_pop_cycle = cycle;
      frd_next++;
    end
    if (rq_fire) begin
      rq_next++;
    end
    if (checking && frd_ready && (!job_active_q || job_abort_q)) begin
      fail("frd_ready outside a job");
    end
    job_active_q <= job_active;
    job_abort_q  <= job_abort;

    if (pack_wr_valid) begin
      if (checking && stage_wr_free == '0) begin
        fail("staging write without a free beat");
      end
      if (pack_count < MAX_IMAGE) begin
        pack_beats[pack_count] = pack_wr_data;
      end
      if (pack_count == 0) begin
        first_pack_cycle = cycle;
      end
      pack_count++;
      last_pack_cycle = cycle;
    end
    if (pack_wr_end) begin
      pack_end_count++;
      pack_end_cycle = cycle;
      if (checking && pack_wr_valid) begin
        fail("pack_wr_end together with a beat");
      end
    end
    if (flush_done) begin
      flush_count++;
      flush_cycle = cycle;
      flush_bits  = image_bits;
    end
    if (restore_done) begin
      restore_done_count++;
    end
    if (length_error) begin
      length_error_count++;
    end
    if (corr_event) begin
      corr_count++;
    end
    if (derr_event) begin
      derr_count++;
      derr_frames.push_back(derr_frame);
    end
    if (fwr_valid && fwr_ready) begin
      if (fwr_count == 0) begin
        first_write_cycle = cycle;
      end
      last_write_cycle = cycle;
      if (fwr_count < MAX_BEATS) begin
        fwr_beats[fwr_count] = {fwr_last, fwr_discard, fwr_data};
      end
      fwr_count++;
    end

    // Frame port at the clk_cfg pace: beats arrive and leave 0.753 times per
    // core cycle, and written beats wait in an 8-entry crossing FIFO
    paced_phase = paced_phase + 753;
    if (paced_phase >= 1000) begin
      paced_phase   = paced_phase - 1000;
      paced_arrived = paced_arrived + 1;
      if (paced_queued > 0) begin
        paced_queued = paced_queued - 1;
      end
    end
    if (fwr_valid && fwr_ready) begin
      paced_queued = paced_queued + 1;
    end

    // Staging free count, updated a cycle after each write as the banks do
    if (!credit_limited) begin
      stage_wr_free <= 12'd2048;
    end else if (credit_period > 0 && cycle % credit_period == 0) begin
      stage_wr_free <= stage_wr_free - 12'(pack_wr_valid) + 12'(credit_amount);
    end else begin
      stage_wr_free <= stage_wr_free - 12'(pack_wr_valid);
    end
  end

  logic frd_promised = 1'b0;

  function automatic logic frd_offer(int beat);
    return beat < frames * FRAME_BEATS && (paced ? beat < paced_arrived : $urandom_range(99) < frd_rate);
  endfunction

  assign frd_more = (frd_valid & !frd_ready) | frd_promised;

  always @(negedge clk) begin
    if (!job_running) begin
      desc_valid <= 1'b0;
      frd_valid  <= 1'b0;
      frd_promised <= 1'b0;
      rq_valid   <= 1'b0;
      walk_done  <= 1'b0;
      fwr_ready  <= 1'b0;
    end else begin
      if (!desc_valid || desc_fire) begin
        if (desc_next < frames && $urandom_range(99) < desc_rate) begin
          desc_valid <= 1'b1;
          desc_class <= frame_class[desc_next];
          desc_frame <= frame_addr[desc_next];
        end else begin
          desc_valid <= 1'b0;
        end
      end
      walk_done <= desc_next == frames;

      // A promised beat is offered at the next chance, so that frd_more can
      // announce it a cycle ahead as the read FIFO does
      if (!frd_valid || frd_fire) begin
        if (frd_next < frames * FRAME_BEATS && (frd_promised || frd_offer(frd_next))) begin
          frd_valid    <= 1'b1;
          frd_data     <= read_beat[frd_next];
          frd_promised <= frd_offer(frd_next + 1);
        end else begin
          frd_valid    <= 1'b0;
          frd_promised <= frd_offer(frd_next);
        end
      end else if (!frd_promised) begin
        frd_promised <= frd_offer(frd_next + 1);
      end

      if (!rq_valid || rq_fire) begin
        if (rq_next < rq_limit && $urandom_range(99) < rq_rate) begin
          rq_valid <= 1'b1;
          rq_data  <= image[rq_next];
        end else begin
          rq_valid <= 1'b0;
        end
      end

      fwr_ready <= paced ? paced_queued < 8 : $urandom_range(99) < fwr_rate;
    end
    desc_fire = 1'b0;
    frd_fire  = 1'b0;
    rq_fire   = 1'b0;
  end

  // ---------------------------------------------------------------------------
  // Job control
  // ---------------------------------------------------------------------------
  task automatic clear_counts();
    desc_next          = 0;
    frd_next           = 0;
    rq_next            = 0;
    pack_count         = 0;
    pack_end_count     = 0;
    flush_count        = 0;
    restore_done_count = 0;
    length_error_count = 0;
    corr_count         = 0;
    derr_count         = 0;
    fwr_count          = 0;
    last_pack_cycle    = 0;
    pack_end_cycle     = 0;
    flush_cycle        = 0;
    derr_frames.delete();
  endtask

  // The image is read as whole beats, ceil(restore_bits / 128) of them
  task automatic start_job(input logic restore, input int restore_bits);
    int image_beats;
    image_beats = (restore_bits + 127) / 128;
    @(negedge clk);
    clear_counts();
    job_restore      = restore;
    job_image_beats  = 19'(image_beats);
    job_restore_bits = 26'(restore_bits);
    rq_limit         = image_beats;
    job_start       = 1'b1;
    job_active      = 1'b1;
    @(negedge clk);
    job_start   = 1'b0;
    job_running = 1'b1;
  endtask

  task automatic end_job();
    @(negedge clk);
    job_running = 1'b0;
    job_active  = 1'b0;
    repeat (4) @(negedge clk);
  endtask

  task automatic wait_for_end(input logic restore);
    int waited;
    waited = 0;
    while (waited < TIMEOUT) begin
      @(posedge clk);
      waited++;
      if (!restore && flush_count > 0) begin
        break;
      end
      if (restore && (restore_done_count + length_error_count) > 0 && fwr_count >= frames * FRAME_BEATS) begin
        break;
      end
      if (restore && length_error_count > 0) begin
        break;
      end
    end
    if (waited >= TIMEOUT) begin
      fail("job did not end");
    end
    repeat (8) @(posedge clk);
  endtask

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  task automatic check_snapshot();
    int expected_corr;
    int expected_derr;
    logic [15:0] expected_frames [$];
    build_image();
    if (pack_count != image_length) begin
      fail($sformatf("%0d packed beats, expected %0d", pack_count, image_length));
    end
    for (int i = 0; i < pack_count && i < image_length; i++) begin
      if (pack_beats[i] !== image[i]) begin
        fail($sformatf("packed beat %0d is %h, expected %h", i, pack_beats[i], image[i]));
      end
    end
    if (flush_count != 1 || pack_end_count != 1) begin
      fail($sformatf("flush_done %0d times, pack_wr_end %0d times", flush_count, pack_end_count));
    end
    if (pack_count > 0 && pack_end_cycle <= last_pack_cycle) begin
      fail("pack_wr_end before the last beat");
    end
    if (flush_cycle <= pack_end_cycle) begin
      fail("flush_done before pack_wr_end");
    end
    if (int'(flush_bits) != image_total_bits) begin
      fail($sformatf("image_bits %0d, expected %0d", flush_bits, image_total_bits));
    end
    expected_corr = 0;
    expected_derr = 0;
    for (int i = 0; i < frames * FRAME_BEATS; i++) begin
      if (beat_error[i] == 1 || beat_error[i] == 2) begin
        expected_corr++;
      end
      if (beat_error[i] == 3) begin
        expected_derr++;
        expected_frames.push_back(frame_addr[i / FRAME_BEATS]);
      end
    end
    if (corr_count != expected_corr || derr_count != expected_derr) begin
      fail($sformatf("%0d corrected and %0d double, expected %0d and %0d",
                     corr_count, derr_count, expected_corr, expected_derr));
    end
    for (int i = 0; i < derr_frames.size() && i < expected_frames.size(); i++) begin
      if (derr_frames[i] != expected_frames[i]) begin
        fail($sformatf("double error frame %h, expected %h", derr_frames[i], expected_frames[i]));
      end
    end
    if (frd_next != frames * FRAME_BEATS) begin
      fail($sformatf("%0d beats read, expected %0d", frd_next, frames * FRAME_BEATS));
    end
  endtask

  // Restore of the image into the frames now in read_beat
  task automatic check_restore(input logic expect_length_error);
    int    stream_bit;
    int    discards;
    string problem;
    stream_bit = 0;
    discards   = 0;
    if (!expect_length_error) begin
      if (fwr_count != frames * FRAME_BEATS) begin
        fail($sformatf("%0d frame beats written, expected %0d", fwr_count, frames * FRAME_BEATS));
      end
      if (restore_done_count != 1 || length_error_count != 0) begin
        fail($sformatf("restore_done %0d times, length_error %0d times",
                       restore_done_count, length_error_count));
      end
    end else if (length_error_count != 1 || restore_done_count != 0) begin
      fail($sformatf("restore_done %0d times, length_error %0d times, expected a length error",
                     restore_done_count, length_error_count));
    end
    for (int f = 0; f < frames; f++) begin
      logic frame_double;
      frame_double = 1'b0;
      for (int b = 0; b < FRAME_BEATS; b++) begin
        frame_double |= beat_error[f * FRAME_BEATS + b] == 3;
      end
      for (int b = 0; b < FRAME_BEATS; b++) begin
        int           index;
        logic [119:0] mask;
        logic [119:0] expanded;
        logic [119:0] merged;
        logic [129:0] expected;
        index    = f * FRAME_BEATS + b;
        mask     = mask_mem[frame_class[f]][b];
        expanded = '0;
        for (int i = 0; i < 120; i++) begin
          if (mask[i]) begin
            expanded[i] = image[stream_bit / 128][stream_bit % 128];
            stream_bit++;
          end
        end
        merged   = (read_data[index] & ~mask) | (expanded & mask);
        expected = {b == FRAME_BEATS - 1, (b == FRAME_BEATS - 1) & frame_double, encode(merged)};
        if (index < fwr_count && fwr_beats[index] !== expected) begin
          problem = $sformatf("frame %0d beat %0d written %h, expected %h",
                              f, b, fwr_beats[index], expected);
          fail(problem);
        end
      end
      if (frame_double) begin
        discards++;
        if (derr_frames.size() > 0 && derr_frames[0] != frame_addr[f] && discards == 1) begin
          fail($sformatf("double error frame %h, expected %h", derr_frames[0], frame_addr[f]));
        end
      end
    end
    if (!expect_length_error && derr_count != discards) begin
      fail($sformatf("%0d double error events, expected %0d", derr_count, discards));
    end
  endtask

  // Restored data bits that the mask selects match the saved frames
  logic [119:0] saved_data [MAX_BEATS];

  task automatic check_round_trip();
    for (int f = 0; f < frames; f++) begin
      for (int b = 0; b < FRAME_BEATS; b++) begin
        int           index;
        logic [119:0] mask;
        index = f * FRAME_BEATS + b;
        mask  = mask_mem[frame_class[f]][b];
        if (index < fwr_count
            && (fwr_beats[index][119:0] & mask) !== (saved_data[index] & mask)) begin
          fail($sformatf("frame %0d beat %0d selected bits not restored", f, b));
        end
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Tests
  // ---------------------------------------------------------------------------
  localparam logic [3:0] ALL_ONES   = 4'd0;
  localparam logic [3:0] ALL_ZEROS  = 4'd1;
  localparam logic [3:0] RANDOM     = 4'd2;
  localparam logic [3:0] SPARSE     = 4'd3;
  localparam logic [3:0] DENSE      = 4'd9;
  localparam logic [3:0] RANDOM_BRAM = 4'd12;

  task automatic set_rates(input int desc, input int frd, input int rq, input int fwr);
    desc_rate = desc;
    frd_rate  = frd;
    rq_rate   = rq;
    fwr_rate  = fwr;
  endtask

  task automatic mixed_classes(input int count);
    logic [3:0] choice [6];
    choice = '{ALL_ONES, ALL_ZEROS, RANDOM, SPARSE, DENSE, RANDOM_BRAM};
    for (int f = 0; f < count; f++) begin
      frame_class[f] = choice[$urandom_range(5)];
    end
  endtask

  task automatic uniform_class(input int count, input logic [3:0] mask_class);
    for (int f = 0; f < count; f++) begin
      frame_class[f] = mask_class;
    end
  endtask

  task automatic run_snapshot(string name);
    start_job(1'b0, 0);
    wait_for_end(1'b0);
    check_snapshot();
    end_job();
    report(name);
  endtask

  int  snapshot_latency;
  int  restore_latency;
  real snapshot_rate;
  real restore_read_rate;
  real restore_write_rate;
  real paced_rate;

  initial begin
    passed          = 0;
    failed          = 0;
    errors          = 0;
    cycle           = 0;
    rst_n           = 1'b0;
    job_start       = 1'b0;
    job_active      = 1'b0;
    job_restore     = 1'b0;
    job_abort       = 1'b0;
    job_restore_bits = '0;
    job_image_beats = '0;
    job_running     = 1'b0;
    job_active_q    = 1'b0;
    checking        = 1'b0;
    paced           = 1'b0;
    paced_phase     = 0;
    paced_arrived   = 0;
    paced_queued    = 0;
    job_abort_q     = 1'b0;
    credit_limited  = 1'b0;
    credit_period   = 0;
    credit_amount   = 0;
    stage_wr_free   = 12'd2048;
    desc_valid      = 1'b0;
    frd_valid       = 1'b0;
    rq_valid        = 1'b0;
    fwr_ready       = 1'b0;
    walk_done       = 1'b0;
    desc_class      = '0;
    desc_frame      = '0;
    frd_data        = '0;
    rq_data         = '0;
    clear_counts();

    for (int c = 0; c < 16; c++) begin
      for (int b = 0; b < FRAME_BEATS; b++) begin
        logic [119:0] a;
        logic [119:0] m;
        a = random_data();
        m = random_data();
        unique case (4'(c))
          ALL_ONES:  mask_mem[c][b] = '1;
          ALL_ZEROS: mask_mem[c][b] = '0;
          SPARSE:    mask_mem[c][b] = a & m & random_data();
          DENSE:     mask_mem[c][b] = a | m;
          default:   mask_mem[c][b] = a;
        endcase
      end
    end

    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(negedge clk);
    checking = 1'b1;

    // Snapshot, one mask of each kind, with single and double errors
    set_rates(70, 80, 100, 100);
    build_frames(3, 0, 0);
    frame_class[0] = ALL_ONES;
    frame_class[1] = ALL_ZEROS;
    frame_class[2] = RANDOM;
    run_snapshot("snapshot_masks");

    build_frames(12, 20, 5);
    mixed_classes(12);
    run_snapshot("snapshot_errors");

    uniform_class(4, ALL_ZEROS);
    build_frames(4, 10, 0);
    run_snapshot("snapshot_no_bits");

    frames = 0;
    run_snapshot("snapshot_empty_walk");

    // Snapshot with the staging banks nearly full
    credit_limited = 1'b1;
    credit_period  = 37;
    credit_amount  = 5;
    stage_wr_free  = 12'd2;
    set_rates(100, 100, 100, 100);
    build_frames(10, 5, 0);
    uniform_class(10, ALL_ONES);
    run_snapshot("snapshot_staging_credit");
    credit_limited = 1'b0;

    // Round trip: save frames, then restore into other contents
    set_rates(80, 90, 70, 80);
    build_frames(16, 10, 0);
    mixed_classes(16);
    start_job(1'b0, 0);
    wait_for_end(1'b0);
    check_snapshot();
    end_job();
    for (int i = 0; i < frames * FRAME_BEATS; i++) begin
      saved_data[i] = read_data[i];
    end
    build_image();
    build_frames(16, 10, 0);
    start_job(1'b1, image_total_bits);
    wait_for_end(1'b1);
    check_restore(1'b0);
    check_round_trip();
    end_job();
    report("restore_round_trip");

    // Restore with slow frame writes and a starved stream
    set_rates(100, 100, 30, 40);
    build_frames(8, 10, 0);
    mixed_classes(8);
    build_image();
    for (int i = 0; i < image_length; i++) begin
      image[i] = {random_data(), 8'($urandom())};
    end
    start_job(1'b1, image_total_bits);
    wait_for_end(1'b1);
    check_restore(1'b0);
    end_job();
    report("restore_backpressure");

    // Double error in a frame read back for restore
    set_rates(100, 100, 100, 100);
    build_frames(5, 0, 0);
    mixed_classes(5);
    frame_class[2] = SPARSE;
    begin
      int index;
      index = 2 * FRAME_BEATS + 7;
      read_beat[index][118] = !read_beat[index][118];
      read_beat[index][3]   = !read_beat[index][3];
      beat_error[index]     = 3;
      read_data[index]      = read_beat[index][119:0];
    end
    build_image();
    start_job(1'b1, image_total_bits);
    wait_for_end(1'b1);
    check_restore(1'b0);
    if (derr_count != 1 || derr_frames.size() != 1 || derr_frames[0] != frame_addr[2]) begin
      fail("restore double error not reported once with its frame");
    end
    end_job();
    report("restore_double_error");

    // Restore of frames whose masks select nothing, from an empty image
    build_frames(3, 10, 0);
    uniform_class(3, ALL_ZEROS);
    build_image();
    start_job(1'b1, 0);
    wait_for_end(1'b1);
    check_restore(1'b0);
    end_job();
    report("restore_no_bits");

    // Image lengths that do not match the walk
    build_frames(6, 0, 0);
    uniform_class(6, RANDOM);
    build_image();
    start_job(1'b1, image_total_bits - 128);
    wait_for_end(1'b1);
    check_restore(1'b1);
    end_job();
    report("restore_image_short");

    build_frames(6, 0, 0);
    uniform_class(6, RANDOM);
    build_image();
    start_job(1'b1, image_total_bits + 128);
    wait_for_end(1'b1);
    check_restore(1'b1);
    end_job();
    report("restore_image_long");

    // Restore lengths a few bits off the walk within the image's last beat. One
    // all-ones frame selects 2880 bits, 64 of them in the last beat; two select
    // 5760 bits, whole beats.
    set_rates(100, 100, 100, 100);
    begin
      int frame_count [2];
      int offsets [5];
      frame_count = '{1, 2};
      offsets     = '{10, 1, -1, -3, -10};
      foreach (frame_count[n]) begin
        foreach (offsets[k]) begin
          if (frame_count[n] == 2 && offsets[k] > 0) begin
            continue;
          end
          build_frames(frame_count[n], 0, 0);
          uniform_class(frame_count[n], ALL_ONES);
          build_image();
          start_job(1'b1, image_total_bits + offsets[k]);
          if (job_image_beats != 19'(image_length)) begin
            fail($sformatf("%0d image beats for %0d bits", job_image_beats, job_restore_bits));
          end
          wait_for_end(1'b1);
          check_restore(1'b1);
          end_job();
          report($sformatf("restore_bits_%0d_frame%s_%0s%0d", frame_count[n], frame_count[n] > 1 ? "s" : "",
                           offsets[k] > 0 ? "plus" : "minus", offsets[k] > 0 ? offsets[k] : -offsets[k]));
        end
      end
    end

    // The same walks with the exact length
    for (int n = 1; n <= 2; n++) begin
      build_frames(n, 0, 0);
      uniform_class(n, ALL_ONES);
      build_image();
      start_job(1'b1, image_total_bits);
      wait_for_end(1'b1);
      check_restore(1'b0);
      end_job();
      report($sformatf("restore_bits_%0d_exact", image_total_bits));
    end

    // Random masks, the last beat part-filled, one bit more and one fewer
    set_rates(80, 90, 70, 80);
    for (int attempt = 0; attempt < 2; attempt++) begin
      do begin
        build_frames(5, 0, 0);
        uniform_class(5, RANDOM);
        build_image();
      end while (image_total_bits % 128 < 2);
      start_job(1'b1, image_total_bits + ((attempt == 0) ? -1 : 1) * (1 + image_total_bits % 2));
      wait_for_end(1'b1);
      check_restore(1'b1);
      end_job();
      report($sformatf("restore_bits_random_%0s", (attempt == 0) ? "short" : "long"));
    end

    // Abort in mid-snapshot, then a clean job
    set_rates(100, 100, 100, 100);
    build_frames(10, 0, 0);
    mixed_classes(10);
    start_job(1'b0, 0);
    repeat (60) @(negedge clk);
    job_abort   = 1'b1;
    job_running = 1'b0;
    repeat (3) @(negedge clk);
    job_abort  = 1'b0;
    job_active = 1'b0;
    repeat (3) @(negedge clk);
    build_frames(5, 5, 0);
    mixed_classes(5);
    run_snapshot("snapshot_after_abort");

    // Sustained rates with every input ready
    set_rates(100, 100, 100, 100);
    build_frames(40, 0, 0);
    uniform_class(40, ALL_ONES);
    start_job(1'b0, 0);
    wait_for_end(1'b0);
    check_snapshot();
    snapshot_rate    = real'(frd_next) / real'(last_pop_cycle - first_pop_cycle + 1);
    snapshot_latency = first_pack_cycle - second_pop_cycle;
    end_job();
    if (snapshot_rate < 0.99) begin
      fail($sformatf("snapshot rate %0.3f beats per cycle", snapshot_rate));
    end
    report("snapshot_rate");

    build_image();
    build_frames(40, 0, 0);
    start_job(1'b1, image_total_bits);
    wait_for_end(1'b1);
    check_restore(1'b0);
    restore_read_rate  = real'(frd_next) / real'(last_pop_cycle - first_pop_cycle + 1);
    restore_write_rate = real'(fwr_count) / real'(last_write_cycle - first_write_cycle + 1);
    restore_latency    = first_write_cycle - first_pop_cycle;
    end_job();
    if (restore_read_rate < 0.9 || restore_write_rate < 0.9) begin
      fail($sformatf("restore rate %0.3f read, %0.3f written", restore_read_rate, restore_write_rate));
    end
    report("restore_rate");

    // Restore at the frame port's pace, random masks
    set_rates(100, 100, 100, 100);
    build_frames(24, 0, 0);
    uniform_class(24, RANDOM);
    build_image();
    build_frames(24, 0, 0);
    paced         = 1'b1;
    paced_arrived = 0;
    paced_queued  = 0;
    start_job(1'b1, image_total_bits);
    wait_for_end(1'b1);
    check_restore(1'b0);
    paced_rate = real'(fwr_count) / real'(last_write_cycle - first_write_cycle + 1);
    paced      = 1'b0;
    end_job();
    if (paced_rate < 0.74) begin
      fail($sformatf("restore at frame port pace %0.3f beats per cycle", paced_rate));
    end
    report("restore_paced_rate");

    $display("RATE snapshot %0.3f beats per cycle, all-ones mask", snapshot_rate);
    $display("RATE restore %0.3f read, %0.3f written beats per cycle, all-ones mask",
             restore_read_rate, restore_write_rate);
    $display("RATE restore %0.3f written beats per cycle, frame port at 0.753 each way", paced_rate);
    $display("LATENCY snapshot %0d cycles from frame read to staging write", snapshot_latency);
    $display("LATENCY restore %0d cycles from frame read to frame write", restore_latency);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "unit test failed");
    end
    $finish;
  end

endmodule
