// ============================================================================
// tb_mask_cache.sv
// Unit testbench for the mask cache
// ============================================================================

module tb_mask_cache;

  localparam int CLASSES       = 16;
  localparam int FRAME_BEATS   = 24;
  localparam int READ_LATENCY  = 3;
  localparam int COUNT_LATENCY = 5;

  // ---------------------------------------------------------------------------
  // Clock and design under test
  // ---------------------------------------------------------------------------
  logic clk = 1'b0;

  always #1 clk = !clk;

  logic         rst_n;
  logic         mask_wr_en;
  logic [8:0]   mask_wr_addr;
  logic [119:0] mask_wr_data;
  logic         mask_rd_en;
  logic [8:0]   mask_rd_addr;
  logic [119:0] mask_rd_data;
  logic         count_rd_en;
  logic [8:0]   count_rd_addr;
  logic [6:0]   count_rd_data;
  logic         count_rd_valid;

  sre_mask_cache u_dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .mask_wr_en     (mask_wr_en),
    .mask_wr_addr   (mask_wr_addr),
    .mask_wr_data   (mask_wr_data),
    .mask_rd_en     (mask_rd_en),
    .mask_rd_addr   (mask_rd_addr),
    .mask_rd_data   (mask_rd_data),
    .count_rd_en    (count_rd_en),
    .count_rd_addr  (count_rd_addr),
    .count_rd_data  (count_rd_data),
    .count_rd_valid (count_rd_valid)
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

  logic [119:0] mask_model  [CLASSES][FRAME_BEATS];
  int           count_model [CLASSES][FRAME_BEATS];

  function automatic logic [8:0] mask_address(int class_index, int beat);
    return {4'(class_index), 5'(beat)};
  endfunction

  // ---------------------------------------------------------------------------
  // Read checker
  // ---------------------------------------------------------------------------
  // A request in cycle t must show its beat in cycle t + 3. Random data makes
  // consecutive beats differ, so any other latency fails the compare.
  int request_cycle [$];
  int request_class [$];
  int request_beat [$];
  int requested;
  int checked;

  always @(posedge clk) begin
    if (mask_rd_en) begin
      requested++;
      request_cycle.push_back(cycle);
      request_class.push_back(int'(mask_rd_addr[8:5]));
      request_beat.push_back(int'(mask_rd_addr[4:0]));
    end

    if (request_cycle.size() > 0 && request_cycle[0] + READ_LATENCY == cycle) begin
      if (mask_rd_data !== mask_model[request_class[0]][request_beat[0]]) begin
        fail($sformatf("class %0d beat %0d: got %h expected %h", request_class[0],
                       request_beat[0], mask_rd_data,
                       mask_model[request_class[0]][request_beat[0]]));
      end
      void'(request_cycle.pop_front());
      void'(request_class.pop_front());
      void'(request_beat.pop_front());
      checked++;
    end
  end

  // ---------------------------------------------------------------------------
  // Count read checker
  // ---------------------------------------------------------------------------
  // The valid flag is checked in every cycle after reset, so mask reads and
  // writes must leave it low.
  int count_cycle [$];
  int count_class [$];
  int count_beat [$];
  int counts_requested;
  int counts_checked;

  always @(posedge clk) begin
    bit due;

    if (count_rd_en) begin
      counts_requested++;
      count_cycle.push_back(cycle);
      count_class.push_back(int'(count_rd_addr[8:5]));
      count_beat.push_back(int'(count_rd_addr[4:0]));
    end

    due = (count_cycle.size() > 0 && count_cycle[0] + COUNT_LATENCY == cycle);
    if (rst_n && count_rd_valid !== due) begin
      fail($sformatf("count valid %b, expected %b", count_rd_valid, due));
    end

    if (due) begin
      if (count_rd_data !== 7'(count_model[count_class[0]][count_beat[0]])) begin
        fail($sformatf("class %0d beat %0d: count %0d expected %0d", count_class[0],
                       count_beat[0], count_rd_data, count_model[count_class[0]][count_beat[0]]));
      end
      void'(count_cycle.pop_front());
      void'(count_class.pop_front());
      void'(count_beat.pop_front());
      counts_checked++;
    end
  end

  // ---------------------------------------------------------------------------
  // Sequence helpers
  // ---------------------------------------------------------------------------
  task automatic write_beat(int class_index, int beat, logic [119:0] data, int count);
    mask_model[class_index][beat]  = data;
    count_model[class_index][beat] = count;
    mask_wr_en   = 1'b1;
    mask_wr_addr = mask_address(class_index, beat);
    mask_wr_data = data;
    @(negedge clk);
    mask_wr_en = 1'b0;
  endtask

  function automatic logic [119:0] every_nth_bit(int step, int offset);
    logic [119:0] data;

    data = '0;
    for (int position = offset; position < 120; position += step) begin
      data[position] = 1'b1;
    end
    return data;
  endfunction

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  int spaced_beats [5] = '{6, 7, 8, 9, 23};

  initial begin
    logic [127:0] word;

    rst_n            = 1'b0;
    mask_wr_en       = 1'b0;
    mask_wr_addr     = '0;
    mask_wr_data     = '0;
    mask_rd_en       = 1'b0;
    mask_rd_addr     = '0;
    count_rd_en      = 1'b0;
    count_rd_addr    = '0;
    passed           = 0;
    failed           = 0;
    errors           = 0;
    checked          = 0;
    requested        = 0;
    counts_checked   = 0;
    counts_requested = 0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // Load every class with random beats and gaps
    for (int class_index = 0; class_index < CLASSES; class_index++) begin
      for (int beat = 0; beat < FRAME_BEATS; beat++) begin
        word = {8'd0, $urandom(), $urandom(), $urandom(), 24'($urandom())};
        write_beat(class_index, beat, word[119:0], $countones(word));
        repeat ($urandom_range(2)) @(negedge clk);
      end
    end
    repeat (4) @(negedge clk);

    // Class mapping and zero check bits
    for (int class_index = 0; class_index < CLASSES; class_index++) begin
      for (int beat = 0; beat < FRAME_BEATS; beat++) begin
        if (class_index < 8) begin
          word = u_dut.u_mask0.u_ram.memory[{3'(class_index), 5'(beat)}];
        end else begin
          word = u_dut.u_mask1.u_ram.memory[{3'(class_index), 5'(beat)}];
        end
        if (word !== {8'd0, mask_model[class_index][beat]}) begin
          fail($sformatf("class %0d beat %0d stored as %h", class_index, beat, word));
        end
      end
    end
    report("class mapping and zero check bits");

    // Back-to-back reads across both macros
    for (int index = 0; index < 2000; index++) begin
      mask_rd_en   = 1'b1;
      mask_rd_addr = mask_address($urandom_range(CLASSES - 1), $urandom_range(FRAME_BEATS - 1));
      @(negedge clk);
    end
    mask_rd_en = 1'b0;
    repeat (6) @(negedge clk);
    report($sformatf("back-to-back reads, latency %0d", READ_LATENCY));

    // Reads with random gaps
    for (int index = 0; index < 2000; index++) begin
      mask_rd_en   = ($urandom_range(2) != 0);
      mask_rd_addr = mask_address($urandom_range(CLASSES - 1), $urandom_range(FRAME_BEATS - 1));
      @(negedge clk);
    end
    mask_rd_en = 1'b0;
    repeat (6) @(negedge clk);
    report("reads with gaps");

    // Directed counts, group edges and both ends of the range
    write_beat(2,  0,  '0,                        0);
    write_beat(2,  1,  '1,                        120);
    write_beat(2,  2,  120'(1),                   1);
    write_beat(2,  3,  {1'b1, 119'd0},            1);
    write_beat(2,  4,  120'h7fff,                 15);
    write_beat(2,  5,  {15'h7fff, 105'd0},        15);
    write_beat(10, 6,  every_nth_bit(2, 0),       60);
    write_beat(10, 7,  every_nth_bit(15, 14),     8);
    write_beat(10, 8,  ~every_nth_bit(15, 7),     112);
    write_beat(10, 9,  ~(120'(1) << 60),          119);
    write_beat(10, 23, every_nth_bit(3, 1),       40);
    repeat (4) @(negedge clk);

    for (int beat = 0; beat < 6; beat++) begin
      count_rd_en   = 1'b1;
      count_rd_addr = mask_address(2, beat);
      @(negedge clk);
    end
    foreach (spaced_beats[index]) begin
      count_rd_en   = 1'b1;
      count_rd_addr = mask_address(10, spaced_beats[index]);
      @(negedge clk);
      count_rd_en = 1'b0;
      repeat (index + 1) @(negedge clk);
    end
    count_rd_en = 1'b0;
    repeat (8) @(negedge clk);
    report($sformatf("directed counts and valid flag, latency %0d", COUNT_LATENCY));

    // Count reads between mask reads, never in the same cycle
    for (int index = 0; index < 400; index++) begin
      mask_rd_en    = (index % 2 == 0);
      count_rd_en   = (index % 2 == 1);
      mask_rd_addr  = mask_address($urandom_range(CLASSES - 1), $urandom_range(FRAME_BEATS - 1));
      count_rd_addr = mask_address($urandom_range(CLASSES - 1), $urandom_range(FRAME_BEATS - 1));
      @(negedge clk);
    end
    for (int index = 0; index < 2000; index++) begin
      case ($urandom_range(2))
        0:       {mask_rd_en, count_rd_en} = 2'b10;
        1:       {mask_rd_en, count_rd_en} = 2'b01;
        default: {mask_rd_en, count_rd_en} = 2'b00;
      endcase
      mask_rd_addr  = mask_address($urandom_range(CLASSES - 1), $urandom_range(FRAME_BEATS - 1));
      count_rd_addr = mask_address($urandom_range(CLASSES - 1), $urandom_range(FRAME_BEATS - 1));
      @(negedge clk);
    end
    mask_rd_en  = 1'b0;
    count_rd_en = 1'b0;
    repeat (8) @(negedge clk);
    report("count reads between mask reads");

    if (request_cycle.size() != 0 || checked != requested) begin
      fail($sformatf("%0d reads requested, %0d checked", requested, checked));
    end
    report($sformatf("%0d reads checked", checked));

    if (count_cycle.size() != 0 || counts_checked != counts_requested) begin
      fail($sformatf("%0d count reads requested, %0d checked", counts_requested, counts_checked));
    end
    report($sformatf("%0d count reads checked", counts_checked));

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "mask cache tests failed");
    end
    $finish;
  end

endmodule
