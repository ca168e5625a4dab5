// ============================================================================
// sre_staging_banks.sv
// Ping-pong staging banks, read tree and return queue
// ============================================================================

module sre_staging_banks (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Job control
  input  logic         job_start,
  input  logic         job_restore,
  input  logic         job_abort,

  // Write sources
  input  logic         pack_wr_valid,
  input  logic [127:0] pack_wr_data,
  input  logic         pack_wr_end,
  input  logic         fill_wr_valid,
  input  logic [127:0] fill_wr_data,
  input  logic         fill_wr_end,
  output logic [11:0]  wr_free,

  // Drain announcements
  output logic         drain_start,
  output logic [10:0]  drain_beats,
  output logic         drain_final,

  // Return queue
  output logic         rq_valid,
  output logic [127:0] rq_data,
  input  logic         drain_ready,
  input  logic         unpack_ready
);

  localparam int          QUEUE_DEPTH = 8;
  localparam logic [11:0] BOTH_FREE   = 12'd2048;

  // ---------------------------------------------------------------------------
  // Reset and job clear
  // ---------------------------------------------------------------------------
  logic rst_q;
  logic clear;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  assign clear = !rst_q | job_start | job_abort;

  // ---------------------------------------------------------------------------
  // Write source and consumer selection
  // ---------------------------------------------------------------------------
  logic         write_valid;
  logic [127:0] write_data;
  logic         write_end;
  logic         consumer_ready;

  assign write_valid    = job_restore ? fill_wr_valid : pack_wr_valid;
  assign write_data     = job_restore ? fill_wr_data : pack_wr_data;
  assign write_end      = job_restore ? fill_wr_end : pack_wr_end;
  assign consumer_ready = job_restore ? unpack_ready : drain_ready;

  // ---------------------------------------------------------------------------
  // Writer
  // ---------------------------------------------------------------------------
  logic        writer_bank_q;
  logic [9:0]  write_index_q;
  logic        writer_done_q;
  logic [10:0] write_index_next;
  logic        bank_full;
  logic        end_event;
  logic [10:0] handoff_beats;
  logic        handoff;

  assign write_index_next = {1'b0, write_index_q} + 11'd1;
  assign bank_full        = write_valid & write_index_next[10];
  assign end_event        = write_end & !writer_done_q;
  assign handoff_beats    = write_valid ? write_index_next : {1'b0, write_index_q};

  // An end with no beat in the writer bank announces an empty final bank and
  // hands no bank over, so it never waits for a bank to come free.
  assign handoff = bank_full | (end_event & (handoff_beats != '0));

  always_ff @(posedge clk) begin
    if (clear) begin
      writer_bank_q <= 1'b0;
      write_index_q <= '0;
      writer_done_q <= 1'b0;
    end else begin
      if (handoff) begin
        writer_bank_q <= !writer_bank_q;
      end

      if (write_valid) begin
        write_index_q <= write_index_next[9:0];
      end

      if (end_event) begin
        writer_done_q <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Drain announcements
  // ---------------------------------------------------------------------------
  logic        drain_start_q;
  logic        drain_final_q;
  logic [10:0] drain_beats_q;

  always_ff @(posedge clk) begin
    if (clear) begin
      drain_start_q <= 1'b0;
      drain_final_q <= 1'b0;
    end else begin
      drain_start_q <= bank_full | end_event;
      drain_final_q <= end_event;
    end
  end

  always_ff @(posedge clk) begin
    drain_beats_q <= handoff_beats;
  end

  // ---------------------------------------------------------------------------
  // Reader
  // ---------------------------------------------------------------------------
  logic        reader_bank_q;
  logic [9:0]  read_index_q;
  logic [3:0]  reserved_q;
  logic [10:0] read_index_next;
  logic        read_issue;
  logic        read_last;
  logic        bank_read_out;
  logic        queue_last;
  logic        pop;
  logic        release_event;

  logic [1:0]  bank_ready_q;
  logic [10:0] bank_beats_q [2];

  assign read_index_next = {1'b0, read_index_q} + 11'd1;
  assign read_issue      = bank_ready_q[reader_bank_q] & (reserved_q != 4'(QUEUE_DEPTH));
  assign read_last       = (read_index_next == bank_beats_q[reader_bank_q]);
  assign bank_read_out   = read_issue & read_last;
  assign pop             = rq_valid & consumer_ready;
  assign release_event   = pop & queue_last;

  always_ff @(posedge clk) begin
    if (clear) begin
      reader_bank_q <= 1'b0;
      read_index_q  <= '0;
      reserved_q    <= '0;
    end else begin
      if (read_issue) begin
        read_index_q <= read_last ? '0 : read_index_next[9:0];
      end

      if (bank_read_out) begin
        reader_bank_q <= !reader_bank_q;
      end

      reserved_q <= reserved_q + 4'(read_issue) - 4'(pop);
    end
  end

  // ---------------------------------------------------------------------------
  // Banks handed to the reader
  // ---------------------------------------------------------------------------
  // A bank is ready from its hand-off until its last read is issued. The
  // writer needs no flag of its own, because wr_free returns a bank only when
  // its last beat leaves the return queue, and the sources write within it.
  always_ff @(posedge clk) begin
    if (clear) begin
      bank_ready_q <= '0;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        bank_ready_q[bank] <= (bank_ready_q[bank]
                               & !(bank_read_out & (reader_bank_q == 1'(bank))))
                            | (handoff & (writer_bank_q == 1'(bank)));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (handoff) begin
      bank_beats_q[writer_bank_q] <= handoff_beats;
    end
  end

  // ---------------------------------------------------------------------------
  // Free beats for the writer
  // ---------------------------------------------------------------------------
  logic [11:0] wr_free_q;

  always_ff @(posedge clk) begin
    if (clear) begin
      wr_free_q <= BOTH_FREE;
    end else if (writer_done_q | end_event) begin
      wr_free_q <= '0;
    end else begin
      wr_free_q <= wr_free_q + {1'b0, release_event, 10'd0} - 12'(write_valid);
    end
  end

  // ---------------------------------------------------------------------------
  // Pair requests
  // ---------------------------------------------------------------------------
  // Pair index is {bank, beat index bit 9}: 0 = a0/a1, 1 = a2/a3, 2 = b0/b1,
  // 3 = b2/b3.
  logic [3:0]   pair_write_en;
  logic [3:0]   pair_read_en;
  logic [1:0]   pair_ce [4];
  logic         pair_we [4];
  logic [7:0]   pair_addr [4];
  logic [127:0] pair_wdata [4];
  logic [127:0] sram_rdata [8];
  logic [3:0]   pair_read_valid;
  logic [127:0] pair_read_data [4];

  always_comb begin
    for (int pair = 0; pair < 4; pair++) begin
      pair_write_en[pair] = write_valid
                          & (writer_bank_q == 1'(pair >> 1))
                          & (write_index_q[9] == 1'(pair));
      pair_read_en[pair]  = read_issue
                          & (reader_bank_q == 1'(pair >> 1))
                          & (read_index_q[9] == 1'(pair));
    end
  end

  // ---------------------------------------------------------------------------
  // Bank A pairs and macros
  // ---------------------------------------------------------------------------
  sre_staging_pair u_pair_a01 (
    .clk         (clk),
    .clear       (clear),
    .scan_en     (scan_en),
    .write_en    (pair_write_en[0]),
    .write_half  (write_index_q[8]),
    .write_row   (write_index_q[7:0]),
    .write_data  (write_data),
    .read_en     (pair_read_en[0]),
    .read_half   (read_index_q[8]),
    .read_row    (read_index_q[7:0]),
    .sram_ce     (pair_ce[0]),
    .sram_we     (pair_we[0]),
    .sram_addr   (pair_addr[0]),
    .sram_wdata  (pair_wdata[0]),
    .sram_rdata0 (sram_rdata[0]),
    .sram_rdata1 (sram_rdata[1]),
    .read_valid  (pair_read_valid[0]),
    .read_data   (pair_read_data[0])
  );

  sre_staging_pair u_pair_a23 (
    .clk         (clk),
    .clear       (clear),
    .scan_en     (scan_en),
    .write_en    (pair_write_en[1]),
    .write_half  (write_index_q[8]),
    .write_row   (write_index_q[7:0]),
    .write_data  (write_data),
    .read_en     (pair_read_en[1]),
    .read_half   (read_index_q[8]),
    .read_row    (read_index_q[7:0]),
    .sram_ce     (pair_ce[1]),
    .sram_we     (pair_we[1]),
    .sram_addr   (pair_addr[1]),
    .sram_wdata  (pair_wdata[1]),
    .sram_rdata0 (sram_rdata[2]),
    .sram_rdata1 (sram_rdata[3]),
    .read_valid  (pair_read_valid[1]),
    .read_data   (pair_read_data[1])
  );

  sre_sram_256x128 u_stage_a0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (pair_ce[0][0]),
    .we      (pair_we[0]),
    .addr    (pair_addr[0]),
    .wdata   (pair_wdata[0]),
    .rdata   (sram_rdata[0])
  );

  sre_sram_256x128 u_stage_a1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (pair_ce[0][1]),
    .we      (pair_we[0]),
    .addr    (pair_addr[0]),
    .wdata   (pair_wdata[0]),
    .rdata   (sram_rdata[1])
  );

  sre_sram_256x128 u_stage_a2 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (pair_ce[1][0]),
    .we      (pair_we[1]),
    .addr    (pair_addr[1]),
    .wdata   (pair_wdata[1]),
    .rdata   (sram_rdata[2])
  );

  sre_sram_256x128 u_stage_a3 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (pair_ce[1][1]),
    .we      (pair_we[1]),
    .addr    (pair_addr[1]),
    .wdata   (pair_wdata[1]),
    .rdata   (sram_rdata[3])
  );

  // ---------------------------------------------------------------------------
  // Bank B pairs and macros
  // ---------------------------------------------------------------------------
  sre_staging_pair u_pair_b01 (
    .clk         (clk),
    .clear       (clear),
    .scan_en     (scan_en),
    .write_en    (pair_write_en[2]),
    .write_half  (write_index_q[8]),
    .write_row   (write_index_q[7:0]),
    .write_data  (write_data),
    .read_en     (pair_read_en[2]),
    .read_half   (read_index_q[8]),
    .read_row    (read_index_q[7:0]),
    .sram_ce     (pair_ce[2]),
    .sram_we     (pair_we[2]),
    .sram_addr   (pair_addr[2]),
    .sram_wdata  (pair_wdata[2]),
    .sram_rdata0 (sram_rdata[4]),
    .sram_rdata1 (sram_rdata[5]),
    .read_valid  (pair_read_valid[2]),
    .read_data   (pair_read_data[2])
  );

  sre_staging_pair u_pair_b23 (
    .clk         (clk),
    .clear       (clear),
    .scan_en     (scan_en),
    .write_en    (pair_write_en[3]),
    .write_half  (write_index_q[8]),
    .write_row   (write_index_q[7:0]),
    .write_data  (write_data),
    .read_en     (pair_read_en[3]),
    .read_half   (read_index_q[8]),
    .read_row    (read_index_q[7:0]),
    .sram_ce     (pair_ce[3]),
    .sram_we     (pair_we[3]),
    .sram_addr   (pair_addr[3]),
    .sram_wdata  (pair_wdata[3]),
    .sram_rdata0 (sram_rdata[6]),
    .sram_rdata1 (sram_rdata[7]),
    .read_valid  (pair_read_valid[3]),
    .read_data   (pair_read_data[3])
  );

  sre_sram_256x128 u_stage_b0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (pair_ce[2][0]),
    .we      (pair_we[2]),
    .addr    (pair_addr[2]),
    .wdata   (pair_wdata[2]),
    .rdata   (sram_rdata[4])
  );

  sre_sram_256x128 u_stage_b1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (pair_ce[2][1]),
    .we      (pair_we[2]),
    .addr    (pair_addr[2]),
    .wdata   (pair_wdata[2]),
    .rdata   (sram_rdata[5])
  );

  sre_sram_256x128 u_stage_b2 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (pair_ce[3][0]),
    .we      (pair_we[3]),
    .addr    (pair_addr[3]),
    .wdata   (pair_wdata[3]),
    .rdata   (sram_rdata[6])
  );

  sre_sram_256x128 u_stage_b3 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (pair_ce[3][1]),
    .we      (pair_we[3]),
    .addr    (pair_addr[3]),
    .wdata   (pair_wdata[3]),
    .rdata   (sram_rdata[7])
  );

  // ---------------------------------------------------------------------------
  // Bank multiplexer registers
  // ---------------------------------------------------------------------------
  logic         bank_a_clk;
  logic         bank_b_clk;
  logic         bank_a_valid_q;
  logic         bank_b_valid_q;
  logic [127:0] bank_a_data_q;
  logic [127:0] bank_b_data_q;

  sre_clock_gate u_bank_a_gate (
    .clk         (clk),
    .enable      (pair_read_valid[0] | pair_read_valid[1]),
    .test_enable (scan_en),
    .gated_clk   (bank_a_clk)
  );

  sre_clock_gate u_bank_b_gate (
    .clk         (clk),
    .enable      (pair_read_valid[2] | pair_read_valid[3]),
    .test_enable (scan_en),
    .gated_clk   (bank_b_clk)
  );

  always_ff @(posedge bank_a_clk) begin
    bank_a_data_q <= pair_read_valid[1] ? pair_read_data[1] : pair_read_data[0];
  end

  always_ff @(posedge bank_b_clk) begin
    bank_b_data_q <= pair_read_valid[3] ? pair_read_data[3] : pair_read_data[2];
  end

  // ---------------------------------------------------------------------------
  // Bank-select register
  // ---------------------------------------------------------------------------
  logic         select_clk;
  logic         select_valid_q;
  logic [127:0] select_data_q;

  sre_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (bank_a_valid_q | bank_b_valid_q),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    select_data_q <= bank_b_valid_q ? bank_b_data_q : bank_a_data_q;
  end

  // ---------------------------------------------------------------------------
  // Read tree valid and last-beat tags
  // ---------------------------------------------------------------------------
  // The last-beat tag follows a bank's final read down the tree, one stage
  // per cycle, and frees the bank when it leaves the return queue.
  logic [4:0] read_last_q;

  always_ff @(posedge clk) begin
    if (clear) begin
      bank_a_valid_q <= 1'b0;
      bank_b_valid_q <= 1'b0;
      select_valid_q <= 1'b0;
      read_last_q    <= '0;
    end else begin
      bank_a_valid_q <= pair_read_valid[0] | pair_read_valid[1];
      bank_b_valid_q <= pair_read_valid[2] | pair_read_valid[3];
      select_valid_q <= bank_a_valid_q | bank_b_valid_q;
      read_last_q    <= {read_last_q[3:0], bank_read_out};
    end
  end

  // ---------------------------------------------------------------------------
  // Return queue
  // ---------------------------------------------------------------------------
  sre_return_queue #(
    .DEPTH (QUEUE_DEPTH),
    .WIDTH (128)
  ) u_return_queue (
    .clk       (clk),
    .clear     (clear),
    .scan_en   (scan_en),
    .in_valid  (select_valid_q),
    .in_data   (select_data_q),
    .in_last   (read_last_q[4]),
    .out_valid (rq_valid),
    .out_data  (rq_data),
    .out_last  (queue_last),
    .out_ready (consumer_ready)
  );

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------
  assign wr_free     = wr_free_q;
  assign drain_start = drain_start_q;
  assign drain_beats = drain_beats_q;
  assign drain_final = drain_final_q;

endmodule
