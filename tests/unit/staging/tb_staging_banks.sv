// ============================================================================
// tb_staging_banks.sv
// Unit testbench for the staging banks
// ============================================================================

module tb_staging_banks;

  localparam int BANK_BEATS   = 1024;
  localparam int BURST_BEATS  = 16;
  localparam int READ_LATENCY = 6;

  // ---------------------------------------------------------------------------
  // Clock and design under test
  // ---------------------------------------------------------------------------
  logic clk = 1'b0;

  always #1 clk = !clk;

  logic         rst_n;
  logic         job_start;
  logic         job_restore;
  logic         job_abort;
  logic         pack_wr_valid;
  logic [127:0] pack_wr_data;
  logic         pack_wr_end;
  logic         fill_wr_valid;
  logic [127:0] fill_wr_data;
  logic         fill_wr_end;
  logic [11:0]  wr_free;
  logic         drain_start;
  logic [10:0]  drain_beats;
  logic         drain_final;
  logic         rq_valid;
  logic [127:0] rq_data;
  logic         drain_ready;
  logic         unpack_ready;

  sre_staging_banks u_dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .job_start     (job_start),
    .job_restore   (job_restore),
    .job_abort     (job_abort),
    .pack_wr_valid (pack_wr_valid),
    .pack_wr_data  (pack_wr_data),
    .pack_wr_end   (pack_wr_end),
    .fill_wr_valid (fill_wr_valid),
    .fill_wr_data  (fill_wr_data),
    .fill_wr_end   (fill_wr_end),
    .wr_free       (wr_free),
    .drain_start   (drain_start),
    .drain_beats   (drain_beats),
    .drain_final   (drain_final),
    .rq_valid      (rq_valid),
    .rq_data       (rq_data),
    .drain_ready   (drain_ready),
    .unpack_ready  (unpack_ready)
  );

  // ---------------------------------------------------------------------------
  // Scoreboard
  // ---------------------------------------------------------------------------
  int passed;
  int failed;
  int errors;
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(string text);
    errors++;
    if (errors <= 10) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endtask

  function automatic logic [127:0] beat_pattern(int job, int index);
    logic [31:0] job_word;
    logic [31:0] index_word;

    job_word   = 32'(job);
    index_word = 32'(index);
    return {job_word, index_word, index_word * 32'h9e37_79b9, ~index_word ^ (job_word * 32'd7)};
  endfunction

  // ---------------------------------------------------------------------------
  // Job settings, written by the sequence on falling edges
  // ---------------------------------------------------------------------------
  int job_id;
  int job_beats;
  bit job_end_with_last;
  bit burst_source;
  int write_stall_pct;
  int ready_pct;
  bit source_run;

  // ---------------------------------------------------------------------------
  // Write source
  // ---------------------------------------------------------------------------
  // The per-beat source writes whenever wr_free covers the beat. The burst
  // source reserves up to 16 beats of wr_free at a time and writes them
  // later, as the NoC read path does. Both drive their outputs from flops,
  // so the beat driven for the coming cycle is not yet counted in wr_free.
  int sent;
  int granted;
  int to_grant;
  int end_gap;
  bit end_sent;
  int pending;

  always @(posedge clk) begin
    bit           write_now;
    bit           end_now;
    int           burst;
    logic [127:0] data;

    write_now = 1'b0;
    end_now   = 1'b0;
    data      = {4{$urandom()}};

    if (source_run && !end_sent) begin
      if (burst_source) begin
        burst = (to_grant < BURST_BEATS) ? to_grant : BURST_BEATS;
        if (to_grant > 0 && int'(wr_free) >= pending + granted + burst
            && $urandom_range(3) != 0) begin
          granted  += burst;
          to_grant -= burst;
        end
        write_now = (granted > 0) && ($urandom_range(99) >= write_stall_pct);
      end else begin
        write_now = (sent < job_beats) && (int'(wr_free) > pending)
                  && ($urandom_range(99) >= write_stall_pct);
      end

      if (write_now) begin
        data = beat_pattern(job_id, sent);
        sent++;
        if (burst_source) begin
          granted--;
        end
      end

      if (sent == job_beats) begin
        if (write_now && job_end_with_last) begin
          end_now = 1'b1;
        end else if (!write_now || job_beats == 0) begin
          if (end_gap == 0) begin
            end_now = 1'b1;
          end else begin
            end_gap--;
          end
        end
      end

      if (end_now) begin
        end_sent = 1'b1;
      end
    end

    pending = int'(write_now);

    // The source that the job does not use carries noise
    if (job_restore) begin
      fill_wr_valid <= write_now;
      fill_wr_data  <= data;
      fill_wr_end   <= end_now;
      pack_wr_valid <= 1'($urandom_range(1));
      pack_wr_data  <= {4{$urandom()}};
      pack_wr_end   <= 1'($urandom_range(1));
    end else begin
      pack_wr_valid <= write_now;
      pack_wr_data  <= data;
      pack_wr_end   <= end_now;
      fill_wr_valid <= 1'($urandom_range(1));
      fill_wr_data  <= {4{$urandom()}};
      fill_wr_end   <= 1'($urandom_range(1));
    end
  end

  // ---------------------------------------------------------------------------
  // Consumer and checks
  // ---------------------------------------------------------------------------
  int announced_total;
  int announce_count;
  int announce_beats [$];
  bit announce_final [$];
  int received;
  int first_drain_cycle;
  int first_pop_cycle;
  int last_pop_cycle;
  bit consumer_ready;

  assign consumer_ready = job_restore ? unpack_ready : drain_ready;

  always @(posedge clk) begin
    bit ready_next;

    if (drain_start) begin
      announce_beats.push_back(int'(drain_beats));
      announce_final.push_back(drain_final);
      announced_total += int'(drain_beats);
      if (announce_count == 0) begin
        first_drain_cycle = cycle;
      end
      announce_count++;
    end

    if (rq_valid && consumer_ready) begin
      if (received >= announced_total) begin
        fail("beat delivered before its bank was announced");
      end
      if (rq_data !== beat_pattern(job_id, received)) begin
        fail($sformatf("beat %0d: got %h expected %h", received, rq_data,
                       beat_pattern(job_id, received)));
      end
      if (received == 0) begin
        first_pop_cycle = cycle;
      end
      last_pop_cycle = cycle;
      received++;
    end

    ready_next = ($urandom_range(99) < ready_pct);
    if (job_restore) begin
      unpack_ready <= ready_next;
      drain_ready  <= 1'($urandom_range(1));
    end else begin
      drain_ready  <= ready_next;
      unpack_ready <= 1'($urandom_range(1));
    end
  end

  // ---------------------------------------------------------------------------
  // Bank exclusivity and free beats
  // ---------------------------------------------------------------------------
  // Writer and reader never address one bank in the same cycle. The model of
  // wr_free gives a bank back only when its last beat leaves the queue, and
  // reads zero once the end of the stream has been seen.
  int   free_model = 2048;
  int   model_popped;
  bit   stream_ended;
  logic source_valid;
  logic source_end;

  assign source_valid = job_restore ? fill_wr_valid : pack_wr_valid;
  assign source_end   = job_restore ? fill_wr_end : pack_wr_end;

  always @(posedge clk) begin
    bit bank_returned;

    for (int bank = 0; bank < 2; bank++) begin
      if ((|u_dut.pair_write_en[2 * bank +: 2]) && (|u_dut.pair_read_en[2 * bank +: 2])) begin
        fail($sformatf("bank %0d written and read in one cycle", bank));
      end
    end

    if (rst_n && !job_start && !job_abort) begin
      if (int'(wr_free) != free_model) begin
        fail($sformatf("wr_free %0d, expected %0d", wr_free, free_model));
      end
      if (source_valid && wr_free == '0) begin
        fail("write while wr_free is zero");
      end
    end

    bank_returned = 1'b0;
    if (rq_valid && consumer_ready) begin
      model_popped++;
      bank_returned = (model_popped % BANK_BEATS == 0) || (model_popped == job_beats);
    end
    if (!rst_n || job_start || job_abort) begin
      free_model   = 2048;
      stream_ended = 1'b0;
      model_popped = 0;
    end else if (stream_ended || source_end) begin
      free_model   = 0;
      stream_ended = 1'b1;
    end else begin
      free_model = free_model - int'(source_valid) + (bank_returned ? BANK_BEATS : 0);
    end
  end

  // ---------------------------------------------------------------------------
  // Coverage of the stall cases
  // ---------------------------------------------------------------------------
  int queue_full_cycles;
  int ring_full_cycles;
  int writer_wait_cycles;
  int empty_final_banks;

  always @(posedge clk) begin
    if (u_dut.reserved_q == 4'd8) begin
      queue_full_cycles++;
    end
    if (u_dut.u_return_queue.ring_count_q == 3'd7) begin
      ring_full_cycles++;
    end
    if (source_run && !end_sent && sent < job_beats && wr_free == '0) begin
      writer_wait_cycles++;
    end
    if (drain_start && drain_final && drain_beats == '0) begin
      empty_final_banks++;
    end
  end

  // ---------------------------------------------------------------------------
  // Sequence helpers
  // ---------------------------------------------------------------------------
  task automatic start_job(int beats, bit restore, bit end_with_last, int stall, int ready);
    @(negedge clk);
    job_id++;
    job_beats         = beats;
    job_end_with_last = end_with_last;
    burst_source      = restore;
    write_stall_pct   = stall;
    ready_pct         = ready;
    job_restore       = restore;
    sent              = 0;
    granted           = 0;
    to_grant          = beats;
    end_gap           = $urandom_range(5);
    end_sent          = 1'b0;
    pending           = 0;
    received          = 0;
    announced_total   = 0;
    announce_count    = 0;
    announce_beats.delete();
    announce_final.delete();
    errors            = 0;
    job_start         = 1'b1;
    @(negedge clk);
    job_start  = 1'b0;
    source_run = 1'b1;
  endtask

  task automatic finish_job(string name);
    int expected_beats [$];
    bit expected_final [$];
    int full_banks;
    int tail;
    int limit;

    limit = 40 * job_beats + 2000;
    while (!(end_sent && received == job_beats && announce_count > 0
             && announce_final[announce_final.size() - 1]) && limit > 0) begin
      @(negedge clk);
      limit--;
    end
    if (limit == 0) begin
      fail($sformatf("time-out: sent %0d received %0d announcements %0d", sent, received,
                     announce_count));
    end
    repeat (20) @(negedge clk);
    source_run = 1'b0;

    if (received != job_beats) begin
      fail($sformatf("received %0d beats, expected %0d", received, job_beats));
    end
    if (wr_free != '0) begin
      fail($sformatf("wr_free %0d after the final hand-off", wr_free));
    end

    full_banks = job_beats / BANK_BEATS;
    tail       = job_beats % BANK_BEATS;
    if (tail == 0 && job_beats > 0 && job_end_with_last) begin
      full_banks--;
      tail = BANK_BEATS;
    end
    for (int bank = 0; bank < full_banks; bank++) begin
      expected_beats.push_back(BANK_BEATS);
      expected_final.push_back(1'b0);
    end
    expected_beats.push_back(tail);
    expected_final.push_back(1'b1);

    if (announce_beats.size() != expected_beats.size()) begin
      fail($sformatf("%0d drain announcements, expected %0d", announce_beats.size(),
                     expected_beats.size()));
    end else begin
      for (int index = 0; index < expected_beats.size(); index++) begin
        if (announce_beats[index] != expected_beats[index]
            || announce_final[index] != expected_final[index]) begin
          fail($sformatf("announcement %0d: %0d beats final %0d, expected %0d final %0d", index,
                         announce_beats[index], announce_final[index], expected_beats[index],
                         expected_final[index]));
        end
      end
    end

    report(name);
  endtask

  task automatic report(string name);
    if (errors == 0) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s (%0d errors)", name, errors);
    end
  endtask

  task automatic run_job(int beats, bit restore, bit end_with_last, int stall, int ready);
    string name;

    name = $sformatf("%s %0d beats, end %s, stall %0d%%, ready %0d%%",
                     restore ? "restore" : "snapshot", beats,
                     end_with_last ? "with last beat" : "after last beat", stall, ready);
    start_job(beats, restore, end_with_last, stall, ready);
    finish_job(name);
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  int lengths [7] = '{0, 7, 1023, 1024, 1025, 2048, 3000};

  initial begin
    rst_n       = 1'b0;
    job_start   = 1'b0;
    job_restore = 1'b0;
    job_abort   = 1'b0;
    source_run  = 1'b0;
    job_id      = 0;
    passed      = 0;
    failed      = 0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // After reset
    errors = 0;
    if (rq_valid !== 1'b0 || drain_start !== 1'b0 || wr_free !== 12'd2048) begin
      fail($sformatf("after reset: rq_valid %b drain_start %b wr_free %0d", rq_valid,
                     drain_start, wr_free));
    end
    report("state after reset");

    // Lengths in both directions, random stalls and back-pressure
    foreach (lengths[index]) begin
      run_job(lengths[index], 1'b0, 1'b0, 30, 70);
      run_job(lengths[index], 1'b0, 1'b1, 30, 70);
      run_job(lengths[index], 1'b1, 1'b0, 30, 70);
      run_job(lengths[index], 1'b1, 1'b1, 30, 70);
    end
    run_job(3000, 1'b0, 1'b0, 5, 20);
    run_job(3000, 1'b1, 1'b1, 70, 95);

    // Rate and latency with no stall and an always-ready consumer
    start_job(2048, 1'b0, 1'b1, 0, 100);
    finish_job("snapshot 2048 beats, full rate");
    errors = 0;
    $display("read latency: drain_start in cycle %0d, first beat in cycle %0d, %0d cycles",
             first_drain_cycle, first_pop_cycle, first_pop_cycle - first_drain_cycle);
    $display("return queue rate: %0d beats in %0d cycles", received,
             last_pop_cycle - first_pop_cycle + 1);
    if (first_pop_cycle - first_drain_cycle != READ_LATENCY) begin
      fail("read latency");
    end
    if (last_pop_cycle - first_pop_cycle + 1 != received) begin
      fail("return queue does not sustain one beat per cycle");
    end
    report("read latency and one beat per cycle");

    // Abort mid-stream, then a clean job
    start_job(3000, 1'b1, 1'b0, 10, 60);
    while (received < 1500) @(negedge clk);
    job_abort  = 1'b1;
    source_run = 1'b0;
    repeat (3) @(negedge clk);
    job_abort = 1'b0;
    repeat (12) @(negedge clk);
    if (rq_valid !== 1'b0 || wr_free !== 12'd2048) begin
      fail($sformatf("after abort: rq_valid %b wr_free %0d", rq_valid, wr_free));
    end
    report("abort mid-stream");
    run_job(1025, 1'b1, 1'b0, 20, 80);

    // Reset mid-stream, then a clean job
    start_job(3000, 1'b0, 1'b0, 10, 60);
    while (received < 1200) @(negedge clk);
    rst_n      = 1'b0;
    source_run = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (12) @(negedge clk);
    if (rq_valid !== 1'b0 || wr_free !== 12'd2048) begin
      fail($sformatf("after reset: rq_valid %b wr_free %0d", rq_valid, wr_free));
    end
    report("reset mid-stream");
    run_job(2048, 1'b0, 1'b0, 20, 80);

    $display("coverage: %0d cycles with 8 reads reserved, %0d with the ring full, %0d writer waits, %0d empty final banks",
             queue_full_cycles, ring_full_cycles, writer_wait_cycles, empty_final_banks);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "staging bank tests failed");
    end
    $finish;
  end

endmodule
