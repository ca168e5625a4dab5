// ============================================================================
// sre_noc_master_core.sv
// NoC master, burst engine on the core side
// ============================================================================

module sre_noc_master_core (
  input  logic        clk,
  input  logic        link_rst_n,
  input  logic        scan_en,

  // ---------------------------------------------------------------------------
  // Job control
  // ---------------------------------------------------------------------------
  input  logic        job_start,
  input  logic        job_restore,
  input  logic        job_abort,
  input  logic [27:0] job_base,
  input  logic [18:0] job_image_beats,
  output logic        noc_done,
  output logic        noc_error,
  output logic        abort_q,
  input  logic        abort_echo,
  input  logic        port_quiet,
  output logic        quiet,
  output logic        link_reset,

  // ---------------------------------------------------------------------------
  // Staging banks
  // ---------------------------------------------------------------------------
  input  logic        drain_start,
  input  logic [10:0] drain_beats,
  input  logic        drain_final,
  input  logic        rq_valid,
  output logic        drain_ready,
  output logic        fill_wr_valid,
  output logic        fill_wr_end,
  input  logic [11:0] stage_wr_free,

  // ---------------------------------------------------------------------------
  // Crossing FIFOs, core ends
  // ---------------------------------------------------------------------------
  output logic        aw_valid,
  input  logic        aw_ready,
  output logic [35:0] aw_data,
  input  logic        aw_empty,
  output logic        w_valid,
  input  logic        w_ready,
  output logic        w_last,
  input  logic        w_empty,
  input  logic        b_valid,
  output logic        b_ready,
  input  logic        b_error,
  output logic        ar_valid,
  input  logic        ar_ready,
  output logic [35:0] ar_data,
  input  logic        ar_empty,
  input  logic        r_valid,
  output logic        r_ready,
  input  logic        r_error
);

  localparam logic [3:0] FULL_BURST = 4'd15;

  logic        start_q;
  logic        restore_q;
  logic        active;
  logic        final_q;
  logic        push_enable;
  logic        empty_now;
  logic        empty_before;
  logic        armed;
  logic        link_up;
  logic [27:0] page_address;
  logic [27:0] next_page_address;
  logic [14:0] next_page_low;
  logic [3:0]  page_burst;
  logic [15:0] issue_full_left;
  logic        issue_tail_left;
  logic [15:0] data_full_left;
  logic        data_tail_left;
  logic [4:0]  data_bursts_open;
  logic [3:0]  tail_length;
  logic [3:0]  data_beat;
  logic [4:0]  outstanding;
  logic [7:0]  outstanding_beats;
  logic        room_ok;
  logic        issued_before;
  logic        issued_earlier;
  logic [4:0]  issued_beats;
  logic        issue_in_tail;
  logic        data_in_tail;
  logic [3:0]  issue_length;
  logic [3:0]  data_length;
  logic        data_burst_end;
  logic        issue_open;
  logic        data_open;
  logic        aw_issue;
  logic        ar_issue;
  logic        aw_step;
  logic        ar_step;
  logic        w_step;
  logic        fill_step;
  logic        finish;

  assign link_reset = !link_rst_n;

  // The job's parameters are taken in the cycle after job_start
  always_ff @(posedge clk) begin
    if (!link_rst_n) begin
      abort_q <= 1'b0;
      start_q <= 1'b0;
    end else begin
      abort_q <= job_abort;
      start_q <= job_start;
    end
  end

  // ---------------------------------------------------------------------------
  // Burst arithmetic
  // ---------------------------------------------------------------------------
  // An image is a run of full 16-beat bursts and, last, one short tail burst
  // when its length is not a multiple of 16. Lengths are held as beats minus
  // one. A snapshot learns the image bank by bank, and every bank but the
  // final one holds 1024 beats, so the counts of full bursts simply grow by
  // each bank's share. A flag beside each count marks it zero.
  assign issue_length   = issue_in_tail ? tail_length : FULL_BURST;
  assign data_length    = data_in_tail ? tail_length : FULL_BURST;
  assign data_burst_end = (data_beat == data_length);
  assign issue_open     = active && (!issue_in_tail || issue_tail_left);
  assign data_open      = (data_bursts_open != 5'd0);

  // ---------------------------------------------------------------------------
  // Pushes
  // ---------------------------------------------------------------------------
  // Nothing is pushed from the cycle abort rises until the port side has
  // dropped its copy of it. The raw abort also stops a push in its first
  // cycle, which the registered ready can't. The counters follow the push
  // decision ahead of that gate, because abort clears them on the next edge.
  // After a link reset, pushes wait until the port side reports quiet, so
  // that its flush can't drop them.
  assign push_enable = link_up && !abort_q && !abort_echo;

  assign aw_issue = issue_open && !restore_q && push_enable;
  assign aw_valid = aw_issue && !job_abort;
  assign aw_data  = {page_address, page_burst, issue_length};
  assign aw_step  = aw_issue && aw_ready;

  // A burst's beats are taken only after its address has been pushed
  assign drain_ready = !restore_q && push_enable && w_ready && data_open;
  assign w_valid     = rq_valid && drain_ready && !job_abort;
  assign w_last      = data_burst_end;
  assign w_step      = rq_valid && drain_ready;

  assign ar_issue = issue_open && restore_q && room_ok && !issued_before && !issued_earlier && push_enable;
  assign ar_valid = ar_issue && !job_abort;
  assign ar_data  = {page_address, page_burst, issue_length};
  assign ar_step  = ar_issue && ar_ready;

  // ---------------------------------------------------------------------------
  // Pops
  // ---------------------------------------------------------------------------
  assign b_ready       = 1'b1;
  assign r_ready       = 1'b1;
  assign fill_wr_valid = r_valid && restore_q && !abort_q;
  assign fill_step     = fill_wr_valid;

  // ---------------------------------------------------------------------------
  // Staging room for reads
  // ---------------------------------------------------------------------------
  // A pushed burst reaches the count of beats in flight one cycle later, and
  // the registered check one cycle after that, so the next push waits two
  // cycles. Fill beats lower both sides of the check alike.
  always_ff @(posedge clk) begin
    if (!link_rst_n || abort_q) begin
      room_ok        <= 1'b0;
      issued_before  <= 1'b0;
      issued_earlier <= 1'b0;
    end else begin
      room_ok        <= ({4'd0, outstanding_beats} + {8'd0, issue_length} + 12'd1) <= stage_wr_free;
      issued_before  <= ar_step;
      issued_earlier <= issued_before;
    end
  end

  always_ff @(posedge clk) begin
    issued_beats <= {1'b0, issue_length} + 5'd1;
  end

  // ---------------------------------------------------------------------------
  // Burst counters
  // ---------------------------------------------------------------------------
  // The staging banks announce a bank when it is handed over, which can be
  // while the previous bank is still being read, so announcements are added
  // to the counts rather than loaded.
  logic        bank_start;
  logic [10:0] bank_beats;
  logic        bank_final;
  logic        bank_tail;
  logic        issue_step;
  logic        data_step;

  always_ff @(posedge clk) begin
    if (!link_rst_n || abort_q) begin
      bank_start <= 1'b0;
    end else begin
      bank_start <= drain_start && !restore_q;
    end
  end

  always_ff @(posedge clk) begin
    bank_beats <= drain_beats;
    bank_final <= drain_final;
  end

  assign bank_tail  = bank_final && (bank_beats[3:0] != 4'd0);
  assign issue_step = aw_step || ar_step;
  assign data_step  = (w_step || fill_step) && data_burst_end;

  always_ff @(posedge clk) begin
    if (!link_rst_n || abort_q) begin
      restore_q       <= 1'b0;
      active          <= 1'b0;
      final_q         <= 1'b0;
      issue_tail_left <= 1'b0;
      data_tail_left  <= 1'b0;
      data_beat       <= 4'd0;
    end else if (start_q) begin
      restore_q       <= job_restore;
      active          <= 1'b1;
      final_q         <= 1'b0;
      issue_tail_left <= job_restore && (job_image_beats[3:0] != 4'd0);
      data_tail_left  <= job_restore && (job_image_beats[3:0] != 4'd0);
      data_beat       <= 4'd0;
    end else begin
      if (finish) begin
        active <= 1'b0;
      end
      if (bank_start && bank_final) begin
        final_q <= 1'b1;
      end
      if (bank_start && bank_tail) begin
        issue_tail_left <= 1'b1;
        data_tail_left  <= 1'b1;
      end else begin
        if (issue_step && issue_in_tail) begin
          issue_tail_left <= 1'b0;
        end
        if (data_step && data_in_tail) begin
          data_tail_left <= 1'b0;
        end
      end
      if (w_step || fill_step) begin
        data_beat <= data_burst_end ? 4'd0 : data_beat + 4'd1;
      end
    end
  end

  // Banks come only in a snapshot, where at most two banks and the final one
  // are announced ahead of the data side, so its counts stay below 256 and a
  // bank's share is added in the low byte alone. Both outcomes of a count are
  // formed from registers, and the late step only chooses between them.
  logic [7:0]  bank_share;
  logic [7:0]  issue_bank_sum;
  logic [7:0]  data_bank_sum;
  logic [15:0] issue_left_held;
  logic [15:0] issue_left_stepped;
  logic        issue_held_zero;
  logic        issue_stepped_zero;
  logic [15:0] data_left_held;
  logic [15:0] data_left_stepped;
  logic        data_held_zero;
  logic        data_stepped_zero;

  assign bank_share     = {1'b0, bank_beats[10:4]};
  assign issue_bank_sum = issue_full_left[7:0] + bank_share;
  assign data_bank_sum  = data_full_left[7:0] + bank_share;

  always_comb begin
    if (bank_start) begin
      issue_left_held    = {8'd0, issue_bank_sum};
      issue_left_stepped = {8'd0, issue_bank_sum - 8'd1};
      issue_held_zero    = (issue_bank_sum == 8'd0);
      issue_stepped_zero = (issue_bank_sum == 8'd1);
      data_left_held     = {8'd0, data_bank_sum};
      data_left_stepped  = {8'd0, data_bank_sum - 8'd1};
      data_held_zero     = (data_bank_sum == 8'd0);
      data_stepped_zero  = (data_bank_sum == 8'd1);
    end else begin
      issue_left_held    = issue_full_left;
      issue_left_stepped = issue_full_left - 16'd1;
      issue_held_zero    = issue_in_tail;
      issue_stepped_zero = (issue_full_left == 16'd1);
      data_left_held     = data_full_left;
      data_left_stepped  = data_full_left - 16'd1;
      data_held_zero     = data_in_tail;
      data_stepped_zero  = (data_full_left == 16'd1);
    end
  end

  // The counts are loaded at every job start, so they take no reset
  always_ff @(posedge clk) begin
    if (start_q) begin
      issue_full_left <= job_restore ? {1'b0, job_image_beats[18:4]} : 16'd0;
      issue_in_tail   <= !job_restore || (job_image_beats[18:4] == 15'd0);
      data_full_left  <= job_restore ? {1'b0, job_image_beats[18:4]} : 16'd0;
      data_in_tail    <= !job_restore || (job_image_beats[18:4] == 15'd0);
      tail_length     <= job_image_beats[3:0] - 4'd1;
    end else begin
      if (issue_step && !issue_in_tail) begin
        issue_full_left <= issue_left_stepped;
        issue_in_tail   <= issue_stepped_zero;
      end else begin
        issue_full_left <= issue_left_held;
        issue_in_tail   <= issue_held_zero;
      end
      if (data_step && !data_in_tail) begin
        data_full_left <= data_left_stepped;
        data_in_tail   <= data_stepped_zero;
      end else begin
        data_full_left <= data_left_held;
        data_in_tail   <= data_held_zero;
      end
      if (bank_start && bank_final) begin
        tail_length <= bank_beats[3:0] - 4'd1;
      end
    end
  end

  logic address_clk;

  sre_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (start_q || issue_step),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  // Sixteen bursts fill a 4 KB page. The next page address is formed ahead,
  // one half per cycle, since a page lasts at least sixteen cycles.
  always_ff @(posedge address_clk) begin
    if (start_q) begin
      page_address <= job_base;
      page_burst   <= 4'd0;
    end else begin
      page_burst <= page_burst + 4'd1;
      if (page_burst == 4'd15) begin
        page_address <= next_page_address;
      end
    end
  end

  always_ff @(posedge clk) begin
    next_page_low     <= {1'b0, page_address[13:0]} + 15'd1;
    next_page_address <= {page_address[27:14] + {13'd0, next_page_low[14]}, next_page_low[13:0]};
  end

  // ---------------------------------------------------------------------------
  // Bursts and beats in flight
  // ---------------------------------------------------------------------------
  // The limit of eight bursts in flight is kept at the AXI4 port, so that the
  // crossings add nothing to the latency it covers. Here the count includes
  // bursts in the FIFOs and serves completion alone.
  logic burst_retired;
  logic burst_written;

  assign burst_retired = (b_valid && !restore_q) || (fill_step && data_burst_end);
  assign burst_written = w_step && data_burst_end;

  always_ff @(posedge clk) begin
    if (!link_rst_n || abort_q || start_q) begin
      outstanding       <= 5'd0;
      outstanding_beats <= 8'd0;
      data_bursts_open  <= 5'd0;
    end else begin
      if (aw_step && !burst_written) begin
        data_bursts_open <= data_bursts_open + 5'd1;
      end else if (!aw_step && burst_written) begin
        data_bursts_open <= data_bursts_open - 5'd1;
      end
      if (issue_step && !burst_retired) begin
        outstanding <= outstanding + 5'd1;
      end else if (!issue_step && burst_retired) begin
        outstanding <= outstanding - 5'd1;
      end
      outstanding_beats <= outstanding_beats
                         + (issued_before ? {3'd0, issued_beats} : 8'd0)
                         - {7'd0, fill_step};
    end
  end

  // ---------------------------------------------------------------------------
  // Completion and errors
  // ---------------------------------------------------------------------------
  assign finish = active
               && !issue_open
               && data_in_tail
               && !data_tail_left
               && (outstanding == 5'd0)
               && (restore_q || final_q);

  always_ff @(posedge clk) begin
    if (!link_rst_n || abort_q) begin
      noc_done    <= 1'b0;
      fill_wr_end <= 1'b0;
      noc_error   <= 1'b0;
    end else begin
      noc_done    <= finish;
      fill_wr_end <= finish && restore_q;
      noc_error   <= (b_valid && b_error) || (r_valid && r_error);
    end
  end

  // ---------------------------------------------------------------------------
  // Quiet
  // ---------------------------------------------------------------------------
  // As in the frame port, the FIFOs must have looked empty for two cycles and
  // the port side's quiet is trusted only after it has been seen low.
  assign empty_now = aw_empty
                  && w_empty
                  && ar_empty
                  && !b_valid
                  && !r_valid
                  && !(aw_valid && aw_ready)
                  && !w_valid
                  && !(ar_valid && ar_ready);

  always_ff @(posedge clk) begin
    if (!link_rst_n) begin
      armed        <= 1'b0;
      link_up      <= 1'b0;
      empty_before <= 1'b0;
      quiet        <= 1'b0;
    end else begin
      if (!port_quiet) begin
        armed <= 1'b1;
      end
      if (armed && port_quiet) begin
        link_up <= 1'b1;
      end
      empty_before <= empty_now;
      quiet        <= armed && port_quiet && empty_now && empty_before;
    end
  end

endmodule
