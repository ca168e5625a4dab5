// ============================================================================
// tb_async_fifo.sv
// Asynchronous FIFO at depths 2 to 10
// ============================================================================

module tb_async_fifo;

  // ---------------------------------------------------------------------------
  // Cases: depth, write period, read period (ns)
  // ---------------------------------------------------------------------------
  // The crossing data FIFOs take depths 6 to 10, and the command and
  // response FIFOs depth 4
  localparam int  CASES = 16;
  localparam int  DEPTHS [CASES] = '{6, 6, 6, 6, 8, 8, 8, 8, 10, 10, 10, 10, 4, 4, 2, 2};
  localparam real WRITE_PERIODS [4] = '{0.941176, 0.941176, 1.25, 5.0};
  localparam real READ_PERIODS [4]  = '{1.25, 1.0, 0.941176, 0.941176};

  logic [CASES-1:0] done;
  int               passed [CASES];
  int               failed [CASES];

  for (genvar index = 0; index < CASES; index++) begin : g_case
    fifo_case #(
      .DEPTH        (DEPTHS[index]),
      .WRITE_PERIOD (WRITE_PERIODS[index % 4]),
      .READ_PERIOD  (READ_PERIODS[index % 4]),
      .SEED         (index + 1)
    ) u_case (
      .done   (done[index]),
      .passed (passed[index]),
      .failed (failed[index])
    );
  end

  initial begin
    int passed_total;
    int failed_total;
    wait (&done);
    passed_total = 0;
    failed_total = 0;
    for (int index = 0; index < CASES; index++) begin
      passed_total += passed[index];
      failed_total += failed[index];
    end
    $display("%0d passed, %0d failed", passed_total, failed_total);
    if (failed_total != 0) begin
      $fatal(1);
    end
    $finish;
  end

  initial begin
    #200us;
    $display("time-out");
    $fatal(1);
  end

endmodule
