// ============================================================================
// tb_noc_master.sv
// NoC master: rate, error responses and resets
// ============================================================================

module tb_noc_master #(
  parameter int      DEPTH   = 6,
  parameter realtime LATENCY = 100.0
);

  localparam realtime CORE_PERIOD = 0.941176;
  localparam realtime NOC_PERIOD  = 1.0;
  localparam real     RATE_GOAL   = 0.75;
  localparam int      NEVER       = 32'h7FFF_FFFF;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------
  logic core_clk = 1'b0;
  logic noc_clk  = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_noc_n  = 1'b0;
  logic rst_core_sync_n;
  logic rst_noc_sync_n;
  logic link_core_n;
  logic link_noc_n;

  always #(CORE_PERIOD / 2.0) core_clk = !core_clk;
  always #(NOC_PERIOD / 2.0) noc_clk = !noc_clk;

  sre_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (rst_core_n),
    .scan_mode (1'b0),
    .rst_out_n (rst_core_sync_n)
  );

  sre_reset_sync u_noc_reset (
    .clk       (noc_clk),
    .rst_in_n  (rst_noc_n),
    .scan_mode (1'b0),
    .rst_out_n (rst_noc_sync_n)
  );

  sre_reset_sync u_link_core_reset (
    .clk       (core_clk),
    .rst_in_n  (rst_core_n && rst_noc_n),
    .scan_mode (1'b0),
    .rst_out_n (link_core_n)
  );

  sre_reset_sync u_link_noc_reset (
    .clk       (noc_clk),
    .rst_in_n  (rst_core_n && rst_noc_n),
    .scan_mode (1'b0),
    .rst_out_n (link_noc_n)
  );

  // ---------------------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------------------
  logic         job_start = 1'b0;
  logic         job_restore = 1'b0;
  logic         job_abort = 1'b0;
  logic [27:0]  job_base = '0;
  logic [18:0]  job_image_beats = '0;
  logic         noc_done;
  logic         noc_error;
  logic         quiet;
  logic         link_reset;
  logic         drain_start = 1'b0;
  logic [10:0]  drain_beats = '0;
  logic         drain_final = 1'b0;
  logic         rq_valid;
  logic [127:0] rq_data;
  logic         drain_ready;
  logic         fill_wr_valid;
  logic [127:0] fill_wr_data;
  logic         fill_wr_end;
  logic [11:0]  stage_wr_free = 12'd2048;
  logic         noc_awvalid;
  logic         noc_awready = 1'b0;
  logic [39:0]  noc_awaddr;
  logic [7:0]   noc_awlen;
  logic         noc_wvalid;
  logic         noc_wready = 1'b0;
  logic [127:0] noc_wdata;
  logic [15:0]  noc_wstrb;
  logic         noc_wlast;
  logic         noc_bvalid = 1'b0;
  logic         noc_bready;
  logic [1:0]   noc_bresp = 2'b00;
  logic         noc_arvalid;
  logic         noc_arready = 1'b0;
  logic [39:0]  noc_araddr;
  logic [7:0]   noc_arlen;
  logic         noc_rvalid = 1'b0;
  logic         noc_rready;
  logic [127:0] noc_rdata = '0;
  logic [1:0]   noc_rresp = 2'b00;

  sre_noc_master #(
    .DEPTH (DEPTH)
  ) u_dut (
    .core_clk        (core_clk),
    .core_rst_n      (rst_core_sync_n),
    .noc_clk         (noc_clk),
    .noc_rst_n       (rst_noc_sync_n),
    .link_rst_core_n (link_core_n),
    .link_rst_noc_n  (link_noc_n),
    .scan_en         (1'b0),
    .job_start       (job_start),
    .job_restore     (job_restore),
    .job_abort       (job_abort),
    .job_base        (job_base),
    .job_image_beats (job_image_beats),
    .noc_done        (noc_done),
    .noc_error       (noc_error),
    .quiet           (quiet),
    .link_reset      (link_reset),
    .drain_start     (drain_start),
    .drain_beats     (drain_beats),
    .drain_final     (drain_final),
    .rq_valid        (rq_valid),
    .rq_data         (rq_data),
    .drain_ready     (drain_ready),
    .fill_wr_valid   (fill_wr_valid),
    .fill_wr_data    (fill_wr_data),
    .fill_wr_end     (fill_wr_end),
    .stage_wr_free   (stage_wr_free),
    .noc_awvalid     (noc_awvalid),
    .noc_awready     (noc_awready),
    .noc_awaddr      (noc_awaddr),
    .noc_awlen       (noc_awlen),
    .noc_wvalid      (noc_wvalid),
    .noc_wready      (noc_wready),
    .noc_wdata       (noc_wdata),
    .noc_wstrb       (noc_wstrb),
    .noc_wlast       (noc_wlast),
    .noc_bvalid      (noc_bvalid),
    .noc_bready      (noc_bready),
    .noc_bresp       (noc_bresp),
    .noc_arvalid     (noc_arvalid),
    .noc_arready     (noc_arready),
    .noc_araddr      (noc_araddr),
    .noc_arlen       (noc_arlen),
    .noc_rvalid      (noc_rvalid),
    .noc_rready      (noc_rready),
    .noc_rdata       (noc_rdata),
    .noc_rresp       (noc_rresp)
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

  function automatic logic [127:0] image_word(input int seed, input int index);
    return {32'hC0DE_0000 + 32'(seed), 32'(index), ~32'(index * 7 + seed), 32'(index) ^ 32'h5A5A_A5A5};
  endfunction

  // ---------------------------------------------------------------------------
  // Staging model: drain source and fill sink
  // ---------------------------------------------------------------------------
  int  image_seed = 0;
  int  image_total = 0;
  int  image_written = 0;
  int  image_announced = 0;
  int  image_given = 0;
  int  write_percent = 100;
  bit  source_active = 1'b0;
  bit  final_sent = 1'b0;
  int  fill_count = 0;
  int  fill_expected = 0;
  int  fill_errors = 0;
  int  fill_end_count = 0;
  int  occupancy = 0;
  int  capacity = 2048;
  int  consume_percent = 100;
  int  overflow_errors = 0;
  int  done_count = 0;
  int  error_count = 0;

  // As in the staging banks, the writer fills 1024-beat banks at most two
  // ahead of the reader and announces each bank when it hands it over, which
  // is often while the reader still drains the bank before it. An image
  // that ends on a bank boundary is closed by an empty final announcement.
  assign rq_valid = source_active && (image_given < image_announced);
  assign rq_data  = image_word(image_seed, image_given);

  always @(posedge core_clk) begin
    int occupancy_next;
    drain_start <= 1'b0;

    if (!rst_core_sync_n || job_abort) begin
      source_active <= 1'b0;
    end else if (source_active) begin
      if (rq_valid && drain_ready) begin
        image_given <= image_given + 1;
      end
      if ((image_written < image_total) && (image_written < (image_given / 1024 + 2) * 1024)
          && (($urandom % 100) < write_percent)) begin
        image_written <= image_written + 1;
        if ((image_written + 1) % 1024 == 0) begin
          drain_start     <= 1'b1;
          drain_beats     <= 11'd1024;
          drain_final     <= 1'b0;
          image_announced <= image_written + 1;
        end
      end else if ((image_written == image_total) && !final_sent) begin
        drain_start     <= 1'b1;
        drain_beats     <= 11'(image_total - image_announced);
        drain_final     <= 1'b1;
        image_announced <= image_total;
        final_sent      <= 1'b1;
      end
    end

    occupancy_next = occupancy;
    if (fill_wr_valid) begin
      if (fill_wr_data !== image_word(image_seed, fill_count)) begin
        fill_errors++;
      end
      fill_count     = fill_count + 1;
      occupancy_next = occupancy_next + 1;
    end
    if ((occupancy > 0) && (($urandom % 100) < consume_percent)) begin
      occupancy_next = occupancy_next - 1;
    end
    if (occupancy_next > capacity) begin
      overflow_errors++;
    end
    occupancy     <= occupancy_next;
    stage_wr_free <= 12'(capacity - occupancy_next);

    if (fill_wr_end) begin
      fill_end_count++;
      if (fill_count != fill_expected) begin
        fill_errors++;
      end
    end
    if (noc_done) begin
      done_count++;
    end
    if (noc_error) begin
      error_count++;
    end
  end

  // ---------------------------------------------------------------------------
  // AXI4 slave model
  // ---------------------------------------------------------------------------
  typedef struct {
    longint address;
    int     length;
    int     beat;
  } burst_t;

  typedef struct {
    realtime    due;
    logic [1:0] response;
  } response_t;

  typedef struct {
    realtime      due;
    logic [127:0] data;
    logic [1:0]   response;
  } beat_t;

  burst_t       aw_pending [$];
  response_t    b_pending [$];
  beat_t        r_pending [$];
  logic [127:0] memory [longint];

  int      ready_percent = 100;
  int      aw_stall_at = NEVER;
  int      w_stall_at = NEVER;
  int      ar_stall_at = NEVER;
  int      aw_count = 0;
  int      ar_count = 0;
  int      b_error_burst = -1;
  int      r_error_beat = -1;
  int      ar_beats = 0;
  int      w_count = 0;
  int      w_zero_count = 0;
  int      r_count = 0;
  realtime w_mark_time = 0.0;
  realtime w_last_time = 0.0;
  realtime r_mark_time = 0.0;
  realtime r_last_time = 0.0;
  int      address_errors = 0;
  int      burst_limit_errors = 0;
  int      w_errors = 0;
  bit      aw_recorded = 1'b1;
  bit      w_recorded = 1'b1;
  bit      ar_recorded = 1'b1;
  realtime aw_take_time = 0.0;
  realtime w_take_time = 0.0;
  realtime ar_take_time = 0.0;
  logic [47:0]  aw_taken;
  logic [144:0] w_taken;
  logic [47:0]  ar_taken;

  // A write beat may come before its address (AXI4 lets the slave wait for
  // WVALID before AWREADY), so beats wait here until an address is accepted
  typedef struct {
    logic [127:0] data;
    logic [15:0]  strobe;
    logic         last;
  } w_beat_t;

  w_beat_t w_early [$];

  task automatic take_w(input w_beat_t beat);
    if ((beat.strobe != 16'hFFFF) && (beat.strobe != 16'h0000)) begin
      w_errors++;
    end
    if (beat.last !== (aw_pending[0].beat == aw_pending[0].length - 1)) begin
      w_errors++;
      $display("FAIL %0t: wlast %0b at beat %0d of %0d", $time, beat.last,
               aw_pending[0].beat, aw_pending[0].length);
    end
    if (beat.strobe == 16'hFFFF) begin
      memory[aw_pending[0].address / 16 + aw_pending[0].beat] = beat.data;
    end else begin
      w_zero_count++;
      if (beat.data != '0) begin
        w_errors++;
      end
    end
    w_count++;
    if (!w_recorded) begin
      w_recorded  = 1'b1;
      w_take_time = $realtime;
      w_taken     = {beat.data, beat.strobe, beat.last};
    end
    if (w_count == 128) begin
      w_mark_time = $realtime;
    end
    w_last_time = $realtime;
    aw_pending[0].beat++;
    if (beat.last) begin
      b_pending.push_back('{$realtime + LATENCY,
                            (aw_count - aw_pending.size() == b_error_burst) ? 2'b10 : 2'b00});
      void'(aw_pending.pop_front());
    end
  endtask

  function automatic int owed_total();
    int total;
    total = b_pending.size() + r_pending.size() + aw_pending.size();
    foreach (aw_pending[index]) begin
      total += aw_pending[index].length - aw_pending[index].beat;
    end
    return total;
  endfunction

  always @(posedge noc_clk) begin
    if (!rst_noc_n) begin
      aw_pending.delete();
      b_pending.delete();
      r_pending.delete();
      noc_awready <= 1'b0;
      noc_wready  <= 1'b0;
      noc_arready <= 1'b0;
      noc_bvalid  <= 1'b0;
      noc_rvalid  <= 1'b0;
    end else begin
      // Write data, before addresses of this edge, then the beats that came
      // before their address
      if (noc_wvalid && noc_wready) begin
        if (aw_pending.size() == 0 && !noc_awvalid) begin
          w_errors++;
          $display("FAIL %0t: write beat before its address was offered", $time);
        end
        w_early.push_back('{noc_wdata, noc_wstrb, noc_wlast});
      end
      while (w_early.size() > 0 && aw_pending.size() > 0) begin
        take_w(w_early.pop_front());
      end

      if (aw_pending.size() + b_pending.size() > 8) begin
        burst_limit_errors++;
      end
      if ((r_pending.size() + 15) / 16 > 8) begin
        burst_limit_errors++;
      end

      if (noc_awvalid && noc_awready) begin
        if ((noc_awaddr[7:0] != 8'd0) || (noc_awlen > 8'd15)
            || ((noc_awaddr % 4096) + 16 * (noc_awlen + 1) > 4096)) begin
          address_errors++;
        end
        aw_pending.push_back('{longint'(noc_awaddr), int'(noc_awlen) + 1, 0});
        aw_count++;
        while (w_early.size() > 0 && aw_pending.size() > 0) begin
          take_w(w_early.pop_front());
        end
        if (!aw_recorded) begin
          aw_recorded  = 1'b1;
          aw_take_time = $realtime;
          aw_taken     = {noc_awaddr, noc_awlen};
        end
      end

      if (noc_bvalid && noc_bready) begin
        void'(b_pending.pop_front());
      end

      if (noc_arvalid && noc_arready) begin
        if ((noc_araddr[7:0] != 8'd0) || (noc_arlen > 8'd15)) begin
          address_errors++;
        end
        for (int beat = 0; beat <= int'(noc_arlen); beat++) begin
          logic [127:0] value;
          value = memory.exists(noc_araddr / 16 + beat) ? memory[noc_araddr / 16 + beat] : '0;
          r_pending.push_back('{$realtime + LATENCY, value,
                                (ar_beats == r_error_beat) ? 2'b10 : 2'b00});
          ar_beats++;
        end
        ar_count++;
        if (!ar_recorded) begin
          ar_recorded  = 1'b1;
          ar_take_time = $realtime;
          ar_taken     = {noc_araddr, noc_arlen};
        end
      end

      if (noc_rvalid && noc_rready) begin
        void'(r_pending.pop_front());
        r_count++;
        if (r_count == 128) begin
          r_mark_time = $realtime;
        end
        r_last_time = $realtime;
      end

      noc_bvalid <= (b_pending.size() > 0) && (b_pending[0].due <= $realtime);
      noc_bresp  <= (b_pending.size() > 0) ? b_pending[0].response : 2'b00;
      noc_rvalid <= (r_pending.size() > 0) && (r_pending[0].due <= $realtime);
      noc_rdata  <= (r_pending.size() > 0) ? r_pending[0].data : '0;
      noc_rresp  <= (r_pending.size() > 0) ? r_pending[0].response : 2'b00;
      noc_awready <= (($urandom % 100) < ready_percent) && (aw_count < aw_stall_at);
      noc_wready  <= (($urandom % 100) < ready_percent) && (w_count < w_stall_at);
      noc_arready <= (($urandom % 100) < ready_percent) && (ar_count < ar_stall_at);
    end
  end

  // ---------------------------------------------------------------------------
  // Port monitors
  // ---------------------------------------------------------------------------
  // Valid outputs hold until taken, except when the NoC reset drops them.
  // From the second edge of a reset on, every ready output is low and no
  // valid rises. In a NoC reset the valid outputs are low too, while in a
  // core reset alone an offer made before it stays until taken.
  int          reset_recent = 0;
  int          reset_edges = 0;
  int          core_reset_edges = 0;
  int          held_in_reset = 0;
  int          stability_errors = 0;
  int          reset_errors = 0;
  int          quiet_errors = 0;
  logic        aw_held;
  logic        w_held;
  logic        ar_held;
  logic [47:0] aw_before;
  logic [144:0] w_before;
  logic [47:0] ar_before;

  always @(posedge noc_clk) begin
    if (!rst_noc_n) begin
      reset_recent = 4;
      reset_edges++;
      if ((reset_edges > 2) && (noc_awvalid || noc_wvalid || noc_arvalid || noc_bready || noc_rready)) begin
        reset_errors++;
        $display("FAIL %0t: port active during a NoC reset", $time);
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
        if (noc_bready || noc_rready
            || (noc_awvalid && !aw_held) || (noc_wvalid && !w_held) || (noc_arvalid && !ar_held)) begin
          reset_errors++;
          $display("FAIL %0t: ready or new valid during a core reset", $time);
        end
        if (noc_awvalid || noc_wvalid || noc_arvalid) begin
          held_in_reset++;
        end
      end
    end else begin
      core_reset_edges = 0;
    end

    if (reset_recent == 0) begin
      if (aw_held && (!noc_awvalid || ({noc_awaddr, noc_awlen} != aw_before))) begin
        stability_errors++;
      end
      if (w_held && (!noc_wvalid || ({noc_wdata, noc_wstrb, noc_wlast} != w_before))) begin
        stability_errors++;
      end
      if (ar_held && (!noc_arvalid || ({noc_araddr, noc_arlen} != ar_before))) begin
        stability_errors++;
      end
    end
    aw_held   <= noc_awvalid && !noc_awready;
    w_held    <= noc_wvalid && !noc_wready;
    ar_held   <= noc_arvalid && !noc_arready;
    aw_before <= {noc_awaddr, noc_awlen};
    w_before  <= {noc_wdata, noc_wstrb, noc_wlast};
    ar_before <= {noc_araddr, noc_arlen};
  end

  // Quiet never reads high while the NoC is owed anything or an address or
  // write beat is on offer
  always @(posedge core_clk) begin
    if (quiet && ((owed_total() != 0) || noc_awvalid || noc_wvalid || noc_arvalid)) begin
      quiet_errors++;
      if (quiet_errors < 4) begin
        $display("FAIL %0t: quiet while %0d transfers are owed", $time, owed_total());
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Sequencer model
  // ---------------------------------------------------------------------------
  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic start_job(input bit restore, input int beats, input logic [27:0] base, input int seed);
    @(posedge core_clk);
    image_seed      <= seed;
    image_total     <= beats;
    image_given     <= 0;
    image_written   <= 0;
    image_announced <= 0;
    final_sent      <= 1'b0;
    fill_count       = 0;
    fill_errors      = 0;
    fill_expected    = restore ? beats : 0;
    fill_end_count   = 0;
    done_count       = 0;
    error_count      = 0;
    job_restore     <= restore;
    job_base        <= base;
    job_image_beats <= 19'(beats);
    job_start       <= 1'b1;
    @(posedge core_clk);
    job_start       <= 1'b0;
    source_active   <= !restore;
  endtask

  // Wait for the end of a job, raising abort on an error or a link reset
  // until the port reports quiet, as the frame sequencer does
  task automatic finish_job(output bit completed, output bit aborted);
    completed = 1'b0;
    aborted   = 1'b0;
    while (!completed && !aborted) begin
      @(posedge core_clk);
      if (noc_done) begin
        completed = 1'b1;
      end else if (noc_error || link_reset) begin
        aborted = 1'b1;
      end
    end
    if (aborted) begin
      job_abort <= 1'b1;
      do begin
        @(posedge core_clk);
      end while (!quiet);
      job_abort <= 1'b0;
    end
    do begin
      @(posedge core_clk);
    end while (!quiet);
  endtask

  function automatic bit image_in_memory(input logic [27:0] base, input int beats, input int seed);
    for (int index = 0; index < beats; index++) begin
      if (!memory.exists({base, 8'd0} + index) || (memory[{base, 8'd0} + index] !== image_word(seed, index))) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic pulse_reset(input bit core, input realtime length);
    if (core) begin
      rst_core_n = 1'b0;
    end else begin
      rst_noc_n = 1'b0;
    end
    #(length);
    rst_core_n = 1'b1;
    rst_noc_n  = 1'b1;
  endtask

  function automatic bit channel_offered(input int channel);
    case (channel)
      0:       return noc_awvalid;
      1:       return noc_wvalid;
      default: return noc_arvalid;
    endcase
  endfunction

  function automatic bit channel_ready(input int channel);
    case (channel)
      0:       return noc_awready;
      1:       return noc_wready;
      default: return noc_arready;
    endcase
  endfunction

  function automatic logic [144:0] channel_value(input int channel);
    case (channel)
      0:       return 145'({noc_awaddr, noc_awlen});
      1:       return {noc_wdata, noc_wstrb, noc_wlast};
      default: return 145'({noc_araddr, noc_arlen});
    endcase
  endfunction

  function automatic logic [144:0] channel_taken(input int channel);
    case (channel)
      0:       return 145'(aw_taken);
      1:       return w_taken;
      default: return 145'(ar_taken);
    endcase
  endfunction

  function automatic bit channel_recorded(input int channel);
    case (channel)
      0:       return aw_recorded;
      1:       return w_recorded;
      default: return ar_recorded;
    endcase
  endfunction

  function automatic realtime channel_take_time(input int channel);
    case (channel)
      0:       return aw_take_time;
      1:       return w_take_time;
      default: return ar_take_time;
    endcase
  endfunction

  // Core reset alone while the NoC stalls an offer on one channel (0 AW,
  // 1 W, 2 AR). The stall ends halfway through the reset, or 40 ns after it.
  // The offer must stay unchanged until taken, what it makes owed must be
  // completed, and quiet must rise only after that. A stall that outlasts
  // the reset holds the job's first address, so that nothing else is owed
  // while it waits.
  task automatic held_offer_reset(input int channel, input bit taken_in_reset,
                                  input logic [27:0] base, input int seed);
    string        name;
    logic [144:0] offered;
    int           held_edges;
    int           zero_before;
    int           fill_before;
    int           errors_before;
    int           held_before;
    realtime      reset_time;
    bit           completed;
    bit           aborted;

    name = $sformatf("%s held through a core reset, taken %s", (channel == 0) ? "AW" : (channel == 1) ? "W" : "AR",
                     taken_in_reset ? "during it" : "after it");
    zero_before   = w_zero_count;
    errors_before = stability_errors + reset_errors + quiet_errors + w_errors + address_errors;
    held_before   = held_in_reset;
    case (channel)
      0:       aw_stall_at = aw_count + int'(taken_in_reset);
      1:       w_stall_at  = w_count + 5;
      default: ar_stall_at = ar_count + int'(taken_in_reset);
    endcase
    start_job(channel == 2, 300, base, seed);

    held_edges = 0;
    while (held_edges < 3) begin
      @(posedge noc_clk);
      held_edges = (channel_offered(channel) && !channel_ready(channel)) ? held_edges + 1 : 0;
    end
    offered     = channel_value(channel);
    fill_before = fill_count;
    aw_recorded = 1'b0;
    w_recorded  = 1'b0;
    ar_recorded = 1'b0;

    #0.3;
    reset_time = $realtime;
    rst_core_n = 1'b0;
    #15.0;
    if (taken_in_reset) begin
      aw_stall_at = NEVER;
      w_stall_at  = NEVER;
      ar_stall_at = NEVER;
    end
    #15.0;
    rst_core_n = 1'b1;
    if (!taken_in_reset) begin
      #40.0;
      check(channel_offered(channel) && (channel_value(channel) == offered) && !quiet,
            {name, ": still offered after the reset"});
      aw_stall_at = NEVER;
      w_stall_at  = NEVER;
      ar_stall_at = NEVER;
    end
    do begin
      @(posedge core_clk);
    end while (!quiet);

    check(channel_recorded(channel) && (channel_take_time(channel) > reset_time) && (channel_take_time(channel) < $realtime)
          && (channel_taken(channel) == offered), {name, ": taken unchanged before quiet"});
    check(held_in_reset > held_before, {name, ": offered during the reset"});
    check(owed_total() == 0, {name, ": owed transfers completed"});
    check(fill_count == fill_before, {name, ": no read data reaches the staging banks"});
    case (channel)
      0: begin
        int written;
        written = 0;
        for (int beat = 0; beat <= int'(offered[7:0]); beat++) begin
          written += int'(memory.exists(offered[47:8] / 16 + beat));
        end
        // Beats of the held burst may leave before its address is taken, and
        // the zero beats also count the rest of an earlier burst
        check(written + (w_zero_count - zero_before) >= int'(offered[7:0]) + 1,
              {name, ": its burst completed, the beats owed at the reset with no byte enabled"});
      end
      1: begin
        check((offered[16:1] == 16'hFFFF) && (w_zero_count > zero_before),
              {name, ": beat written, rest of the burst sent with no byte enabled"});
      end
      default: begin
      end
    endcase
    check(stability_errors + reset_errors + quiet_errors + w_errors + address_errors == errors_before,
          {name, ": port monitors clean"});

    start_job(1'b0, 40, base + 28'd1, seed + 1);
    finish_job(completed, aborted);
    check(completed && image_in_memory(base + 28'd1, 40, seed + 1), {name, ": clean snapshot after it"});
    if (channel == 2) begin
      start_job(1'b1, 40, base + 28'd1, seed + 1);
      finish_job(completed, aborted);
      check(completed && (fill_count == 40) && (fill_errors == 0), {name, ": clean restore after it"});
    end
  endtask

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------
  initial begin
    bit      completed;
    bit      aborted;
    real     rate;
    realtime start_time;
    int      sweep_errors;

    #20.3;
    check(!$isunknown({quiet, link_reset, noc_done, noc_error, drain_ready, fill_wr_valid, fill_wr_end, noc_awvalid, noc_wvalid, noc_bready, noc_arvalid, noc_rready}), "control outputs known in reset");
    rst_core_n = 1'b1;
    rst_noc_n  = 1'b1;
    do begin
      @(posedge core_clk);
    end while (!quiet);

    // Snapshot rate: two full banks and a 200-beat bank
    w_count = 0;
    start_job(1'b0, 2248, 28'h0012_345, 1);
    finish_job(completed, aborted);
    rate = (w_count - 1 - 128) / (w_last_time - w_mark_time);
    $display("FIGURE noc_write_beats_per_ns %5.3f (DEPTH %0d, %0.0f ns latency, %0d beats)",
             rate, DEPTH, LATENCY, w_count);
    check(completed && (done_count == 1) && (error_count == 0), "snapshot ends with one noc_done");
    check(image_in_memory(28'h0012_345, 2248, 1), "snapshot image in memory");
    check(rate >= RATE_GOAL, "snapshot sustains 0.75 beats per ns");
    check(w_zero_count == 0, "snapshot writes every byte");

    // Restore rate from the same image
    r_count = 0;
    start_job(1'b1, 2248, 28'h0012_345, 1);
    finish_job(completed, aborted);
    rate = (r_count - 1 - 128) / (r_last_time - r_mark_time);
    $display("FIGURE noc_read_beats_per_ns %5.3f (DEPTH %0d, %0.0f ns latency, %0d beats)",
             rate, DEPTH, LATENCY, r_count);
    check(completed && (done_count == 1) && (fill_end_count == 1), "restore ends with noc_done and fill_wr_end");
    check((fill_count == 2248) && (fill_errors == 0), "restore fills the image in order");
    check(rate >= RATE_GOAL, "restore sustains 0.75 beats per ns");

    // Restore into little staging room with a slow consumer and a slow NoC
    capacity        = 40;
    consume_percent = 20;
    ready_percent   = 60;
    start_job(1'b1, 330, 28'h0012_345, 1);
    finish_job(completed, aborted);
    check(completed && (fill_count == 330) && (fill_errors == 0), "restore with 40 beats of room");
    check(overflow_errors == 0, "reads never exceed the staging room");
    capacity        = 2048;
    consume_percent = 100;

    // Snapshot of 9 beats with a slow NoC
    start_job(1'b0, 9, 28'h0000_100, 3);
    finish_job(completed, aborted);
    check(completed && image_in_memory(28'h0000_100, 9, 3), "9-beat snapshot");

    // Empty restore ends at once
    start_job(1'b1, 0, 28'h0000_100, 3);
    finish_job(completed, aborted);
    check(completed && (fill_end_count == 1) && (fill_count == 0), "empty restore");
    ready_percent = 100;

    // SLVERR on burst 5 of 25, then a clean snapshot
    b_error_burst = aw_count + 5;
    start_job(1'b0, 400, 28'h0000_200, 4);
    finish_job(completed, aborted);
    check(aborted && (error_count > 0), "SLVERR raises noc_error");
    check(owed_total() == 0, "owed bursts complete after SLVERR");
    b_error_burst = -1;
    start_job(1'b0, 300, 28'h0000_300, 5);
    finish_job(completed, aborted);
    check(completed && (error_count == 0) && image_in_memory(28'h0000_300, 300, 5),
          "clean snapshot after SLVERR");

    // Read SLVERR mid-restore, then a clean restore
    r_error_beat = ar_beats + 40;
    start_job(1'b1, 300, 28'h0000_300, 5);
    finish_job(completed, aborted);
    check(aborted && (owed_total() == 0), "read SLVERR ends the job with nothing owed");
    r_error_beat = -1;
    start_job(1'b1, 300, 28'h0000_300, 5);
    finish_job(completed, aborted);
    check(completed && (fill_count == 300) && (fill_errors == 0), "clean restore after read SLVERR");

    // Core reset in mid-snapshot
    start_job(1'b0, 1500, 28'h0000_400, 6);
    #1200.0;
    w_zero_count = 0;
    pulse_reset(1'b1, 20.0);
    start_time = $realtime;
    do begin
      @(posedge core_clk);
    end while (!quiet);
    check(owed_total() == 0, "owed write bursts completed after core reset");
    check(w_zero_count > 0, "owed write beats sent with no byte enabled");
    $display("core reset: quiet %0.1f ns after release, %0d flushed write beats", $realtime - start_time, w_zero_count);
    start_job(1'b0, 300, 28'h0000_500, 7);
    finish_job(completed, aborted);
    check(completed && image_in_memory(28'h0000_500, 300, 7), "clean snapshot after core reset");

    // Core reset in mid-restore
    start_job(1'b1, 1500, 28'h0000_400, 6);
    #300.0;
    pulse_reset(1'b1, 20.0);
    do begin
      @(posedge core_clk);
    end while (!quiet);
    check(owed_total() == 0, "owed read beats taken after core reset");
    start_job(1'b1, 300, 28'h0000_500, 7);
    finish_job(completed, aborted);
    check(completed && (fill_count == 300) && (fill_errors == 0), "clean restore after core reset");

    // NoC reset in mid-snapshot, then in mid-restore
    start_job(1'b0, 1500, 28'h0000_600, 8);
    #1200.0;
    fork
      pulse_reset(1'b0, 20.0);
      finish_job(completed, aborted);
    join
    check(aborted && (owed_total() == 0), "NoC reset ends the snapshot through link_reset");
    start_job(1'b0, 300, 28'h0000_700, 9);
    finish_job(completed, aborted);
    check(completed && image_in_memory(28'h0000_700, 300, 9), "clean snapshot after NoC reset");
    start_job(1'b1, 1500, 28'h0000_400, 6);
    #300.0;
    fork
      pulse_reset(1'b0, 20.0);
      finish_job(completed, aborted);
    join
    check(aborted && (owed_total() == 0), "NoC reset ends the restore through link_reset");
    start_job(1'b1, 300, 28'h0000_700, 9);
    finish_job(completed, aborted);
    check(completed && (fill_count == 300) && (fill_errors == 0), "clean restore after NoC reset");

    // Abort at every offset from the job start, so that a burst in flight
    // meets abort and quiet at every phase of the synchronizers.
    // A job that must complete follows each one at once.
    start_job(1'b0, 20, 28'h0000_800, 10);
    finish_job(completed, aborted);
    sweep_errors = 0;
    for (int offset = 0; offset < 96; offset++) begin
      start_job(offset % 2 == 1, 1 + offset % 20, 28'h0000_800, 10);
      repeat (offset % 24) @(posedge core_clk);
      job_abort <= 1'b1;
      do begin
        @(posedge core_clk);
      end while (!quiet);
      job_abort <= 1'b0;
      repeat (offset % 5) @(posedge core_clk);
      start_job(offset % 2 == 0, 20, 28'h0000_800, 10);
      finish_job(completed, aborted);
      if (!completed || (fill_errors != 0) || (offset % 2 == 1 && !image_in_memory(28'h0000_800, 20, 10))) begin
        sweep_errors++;
      end
    end
    check((sweep_errors == 0) && (owed_total() == 0), "jobs after an abort at every offset");

    // A job started in the first core cycle after the link reset ends waits
    // for the port and then runs normally
    pulse_reset(1'b0, 20.0);
    do begin
      @(posedge core_clk);
    end while (link_reset);
    start_job(1'b0, 20, 28'h0000_900, 11);
    start_time = $realtime;
    while ((done_count == 0) && ($realtime - start_time < 2000.0)) begin
      @(posedge core_clk);
    end
    check((done_count == 1) && image_in_memory(28'h0000_900, 20, 11), "job started in the first cycle after a NoC reset");
    do begin
      @(posedge core_clk);
    end while (!quiet);

    // Offers held through a core reset while the NoC stalls
    for (int channel = 0; channel < 3; channel++) begin
      held_offer_reset(channel, 1'b1, 28'h0000_A00 + 28'(16 * channel), 20 + channel);
      held_offer_reset(channel, 1'b0, 28'h0000_A08 + 28'(16 * channel), 30 + channel);
    end

    // Monitors
    check(w_errors == 0, "write beats follow their address, with correct WLAST and WSTRB");
    check(address_errors == 0, "burst addresses aligned and within 4 KB");
    check(burst_limit_errors == 0, "at most eight bursts in flight each way");
    check(stability_errors == 0, "offered transfers held until taken");
    check(reset_errors == 0, "no transfer during a reset");
    check(quiet_errors == 0, "quiet never high while anything is owed");
    check(overflow_errors == 0, "staging room never exceeded");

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
