// ============================================================================
// fifo_case.sv
// One asynchronous FIFO run at one depth and clock pair
// ============================================================================

module fifo_case #(
  parameter int  DEPTH        = 8,
  parameter real WRITE_PERIOD = 0.941,
  parameter real READ_PERIOD  = 1.25,
  parameter int  TRANSFERS    = 3000,
  parameter int  SEED         = 1
) (
  output logic done,
  output int   passed,
  output int   failed
);

  localparam int WIDTH = 16;

  logic             wr_clk = 1'b0;
  logic             rd_clk = 1'b0;
  logic             wr_rst_n = 1'b0;
  logic             rd_rst_n = 1'b0;
  logic             wr_valid = 1'b0;
  logic             wr_ready;
  logic [WIDTH-1:0] wr_data = '0;
  logic             wr_empty;
  logic             rd_valid;
  logic             rd_ready = 1'b0;
  logic [WIDTH-1:0] rd_data;

  always #(WRITE_PERIOD / 2.0) wr_clk = !wr_clk;
  always #(READ_PERIOD / 2.0) rd_clk = !rd_clk;

  sre_async_fifo #(
    .WIDTH (WIDTH),
    .DEPTH (DEPTH)
  ) u_dut (
    .wr_clk   (wr_clk),
    .wr_rst_n (wr_rst_n),
    .wr_valid (wr_valid),
    .wr_ready (wr_ready),
    .wr_data  (wr_data),
    .wr_empty (wr_empty),
    .rd_clk   (rd_clk),
    .rd_rst_n (rd_rst_n),
    .rd_valid (rd_valid),
    .rd_ready (rd_ready),
    .rd_data  (rd_data),
    .scan_en  (1'b0)
  );

  // ---------------------------------------------------------------------------
  // Phases and shared counts
  // ---------------------------------------------------------------------------
  // Full phase: the reader waits for a full FIFO, then takes 1 to DEPTH
  // entries. Empty phase: the writer waits for an empty FIFO, then writes 1 to
  // DEPTH entries. Random phase: both sides stall at random. Waiting for the
  // extremes puts full and empty at every pointer position, the wrap included.
  localparam int PHASE_FULL   = 0;
  localparam int PHASE_EMPTY  = 1;
  localparam int PHASE_RANDOM = 2;

  int pushed = 0;
  int popped = 0;
  int phase;

  always_comb begin
    if (popped < TRANSFERS / 3) begin
      phase = PHASE_FULL;
    end else if (popped < 2 * TRANSFERS / 3) begin
      phase = PHASE_EMPTY;
    end else begin
      phase = PHASE_RANDOM;
    end
  end

  int order_errors   = 0;
  int stale_errors   = 0;
  int bound_errors   = 0;
  int code_errors    = 0;
  int full_at_wrap   = 0;
  int empty_at_wrap  = 0;

  // ---------------------------------------------------------------------------
  // Writer
  // ---------------------------------------------------------------------------
  logic [31:0] write_random = 32'h1234_5678 ^ SEED;
  int          write_burst = 0;

  function automatic logic [31:0] step(input logic [31:0] value);
    return {value[30:0], value[31] ^ value[21] ^ value[1] ^ value[0]};
  endfunction

  always @(posedge wr_clk) begin
    if (wr_rst_n) begin
      if (wr_empty && (pushed != popped)) begin
        bound_errors++;
      end
      if (!wr_ready && (u_dut.u_control.wr_index == '0) && !u_dut.u_control.write_lap) begin
        full_at_wrap++;
      end
      if (wr_valid && wr_ready) begin
        pushed  = pushed + 1;
        wr_data <= wr_data + 1'b1;
        if (pushed - popped > DEPTH) begin
          bound_errors++;
        end
      end

      write_random <= step(write_random);
      if (pushed >= TRANSFERS) begin
        wr_valid <= 1'b0;
      end else begin
        case (phase)
          PHASE_FULL: begin
            wr_valid <= 1'b1;
          end
          PHASE_EMPTY: begin
            if (write_burst > 0) begin
              wr_valid <= 1'b1;
              if (wr_valid && wr_ready) begin
                write_burst <= write_burst - 1;
                wr_valid    <= (write_burst > 1);
              end
            end else if ((pushed == popped) && !rd_valid) begin
              write_burst <= 1 + (write_random[15:0] % DEPTH);
              wr_valid    <= 1'b0;
            end else begin
              wr_valid <= 1'b0;
            end
          end
          default: begin
            wr_valid <= write_random[3];
          end
        endcase
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Reader
  // ---------------------------------------------------------------------------
  logic [31:0]      read_random = 32'h9abc_def0 ^ (SEED * 7);
  int               read_burst = 0;
  logic [WIDTH-1:0] expected = '0;

  always @(posedge rd_clk) begin
    if (rd_rst_n) begin
      if (rd_valid && (pushed == popped)) begin
        stale_errors++;
      end
      if (rd_valid && rd_ready) begin
        if (rd_data !== expected) begin
          order_errors++;
          if (order_errors < 4) begin
            $display("fifo depth %0d: read %0d, expected %0d", DEPTH, rd_data, expected);
          end
        end
        expected = expected + 1'b1;
        popped   = popped + 1;
      end
      if (!rd_valid && (u_dut.u_control.rd_index == '0) && !u_dut.u_control.read_lap) begin
        empty_at_wrap++;
      end

      read_random <= step(read_random);
      case (phase)
        PHASE_FULL: begin
          if (read_burst > 0) begin
            rd_ready <= 1'b1;
            if (rd_valid && rd_ready) begin
              read_burst <= read_burst - 1;
              rd_ready   <= (read_burst > 1);
            end
          end else if (pushed - popped == DEPTH) begin
            read_burst <= 1 + (read_random[15:0] % DEPTH);
            rd_ready   <= 1'b0;
          end else begin
            rd_ready <= (pushed >= TRANSFERS);
          end
        end
        PHASE_EMPTY: begin
          rd_ready <= 1'b1;
        end
        default: begin
          rd_ready <= read_random[5];
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Pointer codes change one bit at a time
  // ---------------------------------------------------------------------------
  localparam int CODE_W = $clog2(2 * DEPTH);

  logic [CODE_W-1:0] write_gray_before;
  logic [CODE_W-1:0] read_gray_before;

  always @(posedge wr_clk) begin
    write_gray_before <= u_dut.u_control.write_gray;
    if (wr_rst_n && (write_gray_before !== u_dut.u_control.write_gray)
        && ($countones(write_gray_before ^ u_dut.u_control.write_gray) != 1)) begin
      code_errors++;
    end
  end

  always @(posedge rd_clk) begin
    read_gray_before <= u_dut.u_control.read_gray;
    if (rd_rst_n && (read_gray_before !== u_dut.u_control.read_gray)
        && ($countones(read_gray_before ^ u_dut.u_control.read_gray) != 1)) begin
      code_errors++;
    end
  end

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------
  initial begin
    done   = 1'b0;
    passed = 0;
    failed = 0;
    #(10 * WRITE_PERIOD + 10 * READ_PERIOD);
    @(posedge wr_clk);
    #0.1 wr_rst_n = 1'b1;
    @(posedge rd_clk);
    #0.1 rd_rst_n = 1'b1;
    wait (popped >= TRANSFERS);
    #(20 * WRITE_PERIOD + 20 * READ_PERIOD);

    if (order_errors == 0) passed++; else failed++;
    if (stale_errors == 0) passed++; else failed++;
    if (bound_errors == 0) passed++; else failed++;
    if (code_errors == 0) passed++; else failed++;
    if (full_at_wrap > 0) passed++; else failed++;
    if (empty_at_wrap > 0) passed++; else failed++;
    $display("fifo depth %2d, write %5.3f ns, read %5.3f ns: %0d transfers, full at wrap %0d, empty at wrap %0d, errors %0d/%0d/%0d/%0d (order/stale/bound/code)",
             DEPTH, WRITE_PERIOD, READ_PERIOD, popped, full_at_wrap, empty_at_wrap,
             order_errors, stale_errors, bound_errors, code_errors);
    done = 1'b1;
  end

endmodule
