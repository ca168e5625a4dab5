Release 1.2 restore check: prediction of the check, port activity counts and the restore_check run of the top-level testbench, with triggers and port resets that meet the check
Applied by make to copies of rtl/ and tb/ under build/release_1_2/src (make sources-1.2).

--- a/tb/ocelot_sre_tb.sv
+++ b/tb/ocelot_sre_tb.sv
@@ -449,6 +449,53 @@
   end
 
   // --------------------------------------------------------------------------
+  // Port activity of a job
+  // --------------------------------------------------------------------------
+
+  // Rises of each valid are counted, so an offer that is never taken still
+  // shows. The runs clear the counts before each job.
+  int          command_offers       = 0;
+  int          write_beat_offers    = 0;
+  int          read_address_offers  = 0;
+  int          write_address_offers = 0;
+  int          enable_falls         = 0;
+  realtime     first_fall_ns        = -1.0;
+  realtime     first_rise_ns        = -1.0;
+  realtime     irq_rise_ns          = -1.0;
+  realtime     enables_left_high_ns = -1.0;
+  logic [63:0] enables_before       = '1;
+
+  always @(posedge frm_cmd_valid) command_offers++;
+  always @(posedge frm_wr_valid) write_beat_offers++;
+  always @(posedge noc_arvalid) read_address_offers++;
+  always @(posedge noc_awvalid) write_address_offers++;
+  always @(posedge csr_irq) irq_rise_ns = $realtime;
+
+  always @(frz_clk_en) begin
+    if ((enables_before & ~frz_clk_en) != '0) begin
+      enable_falls++;
+      if (first_fall_ns < 0.0) first_fall_ns = $realtime;
+    end
+    if ((~enables_before & frz_clk_en) != '0 && first_rise_ns < 0.0) first_rise_ns = $realtime;
+    if (enables_before === '1 && frz_clk_en !== '1) enables_left_high_ns = $realtime;
+    enables_before = frz_clk_en;
+  end
+
+  function automatic void clear_activity();
+    command_offers       = 0;
+    write_beat_offers    = 0;
+    read_address_offers  = 0;
+    write_address_offers = 0;
+    enable_falls         = 0;
+    first_fall_ns        = -1.0;
+    first_rise_ns        = -1.0;
+  endfunction
+
+  function automatic bit enables_high_since(realtime since);
+    return frz_clk_en === '1 || enables_left_high_ns >= since;
+  endfunction
+
+  // --------------------------------------------------------------------------
   // Verdict
   // --------------------------------------------------------------------------
 
--- a/tb/sre_tb_csr_master.sv
+++ b/tb/sre_tb_csr_master.sv
@@ -36,10 +36,11 @@
   localparam int ORDER_ADDRESS_LEAD = 1;
   localparam int ORDER_DATA_LEAD    = 2;
 
-  int   write_order  = ORDER_TOGETHER;
-  int   limit_cycles = 4000;
-  int   errors       = 0;
-  event write_taken_event;
+  int      write_order       = ORDER_TOGETHER;
+  int      limit_cycles      = 4000;
+  int      errors            = 0;
+  realtime write_response_ns = 0.0;
+  event    write_taken_event;
 
   initial begin
     csr_awvalid = 1'b0;
@@ -162,8 +163,9 @@
         if (address_done && data_done && (csr_awvalid || csr_wvalid)) -> write_taken_event;
         if (bvalid === 1'b1 && csr_bready) begin
           if (!(address_done && data_done)) fail($sformatf("write response at %h before address and data were taken", write_address));
-          write_response = bresp;
-          response_done  = 1'b1;
+          write_response    = bresp;
+          write_response_ns = $realtime;
+          response_done     = 1'b1;
         end
         if (!response_done && cycles > limit_cycles) begin
           fail($sformatf("write at %h not answered", write_address));
--- a/tb/sre_tb_runs.svh
+++ b/tb/sre_tb_runs.svh
@@ -312,6 +312,46 @@
     return hub.fabric_get(frame, beat);
   endfunction
 
+  // Bits that the 24 mask beats of each class select
+  function void count_class_bits(ref int counts[CLASSES]);
+    for (int c = 0; c < CLASSES; c++) begin
+      counts[c] = 0;
+      /* verilator unroll_disable */
+      for (int b = 0; b < FRAME_BEATS; b++) counts[c] += popcount(masks[c][b]);
+    end
+  endfunction
+
+  // Image length that the table and masks select, every entry counted as if in range
+  function longint table_bits();
+    int     counts [CLASSES];
+    longint sum;
+    count_class_bits(counts);
+    sum = 0;
+    for (int i = 0; i < table_length; i++) sum += longint'(entry_frames(table_entries[i])) * counts[entry_class(table_entries[i])];
+    return sum;
+  endfunction
+
+  // The check before a restore: the range of every entry in table order, then the length
+  function int restore_check_code(int restore_bits, output int error_frame);
+    int     counts [CLASSES];
+    longint sum;
+    count_class_bits(counts);
+    sum         = 0;
+    error_frame = -1;
+    for (int i = 0; i < table_length; i++) begin
+      if (entry_start(table_entries[i]) + entry_frames(table_entries[i]) - 1 > 65535) begin
+        error_frame = entry_start(table_entries[i]);
+        return CODE_TABLE_ERROR;
+      end
+      sum += longint'(entry_frames(table_entries[i])) * counts[entry_class(table_entries[i])];
+    end
+    return (sum == longint'(restore_bits)) ? CODE_DONE : CODE_LENGTH_ERROR;
+  endfunction
+
+  function bit ends_in_check(int code);
+    return code == CODE_TABLE_ERROR || code == CODE_LENGTH_ERROR;
+  endfunction
+
   function void predict_restore(int restore_bits);
     beat_t  image [$];
     data_t  merged [FRAME_BEATS];
@@ -324,38 +364,43 @@
     int     start;
     int     frames;
     int     class_index;
+    int     check_frame;
     bit     bad_frame;
     bit     stopped;
 
-    beats = (restore_bits + BEAT_BITS - 1) / BEAT_BITS;
-    for (int j = 0; j < beats; j++) image.push_back(ddr.memory_get(image_base + 16 * j));
-
     before_restore.delete();
     after_restore.delete();
     expected_commits.delete();
     expected_discards.delete();
     expected_reads.delete();
+    restore_walk.delete();
+    expected_corrected   = 0;
+    expected_double      = 0;
+    expected_error_frame = -1;
+    restore_bits_used    = 0;
+
+    // A restore that fails its check touches no frame, so the walk is not predicted
+    expected_code = restore_check_code(restore_bits, check_frame);
+    if (ends_in_check(expected_code)) begin
+      if (expected_code == CODE_TABLE_ERROR) expected_error_frame = check_frame;
+      return;
+    end
+
+    beats = (restore_bits + BEAT_BITS - 1) / BEAT_BITS;
+    for (int j = 0; j < beats; j++) image.push_back(ddr.memory_get(image_base + 16 * j));
+
     walk_frames(restore_walk);
     foreach (restore_walk[i]) begin
       /* verilator unroll_disable */
       for (int b = 0; b < FRAME_BEATS; b++) before_restore[hub.key(restore_walk[i], b)] = hub.fabric_get(restore_walk[i], b);
     end
 
-    expected_code        = CODE_DONE;
-    expected_corrected   = 0;
-    expected_double      = 0;
-    expected_error_frame = -1;
-    position             = 0;
-    stopped              = 1'b0;
+    position = 0;
+    stopped  = 1'b0;
     for (int i = 0; i < table_length && !stopped; i++) begin
       start       = entry_start(table_entries[i]);
       frames      = entry_frames(table_entries[i]);
       class_index = entry_class(table_entries[i]);
-      if (start + frames - 1 > 65535) begin
-        expected_code        = CODE_TABLE_ERROR;
-        expected_error_frame = start;
-        stopped              = 1'b1;
-      end
       for (int f = 0; f < frames && !stopped; f++) begin
         expected_reads.push_back(start + f);
         bad_frame = 1'b0;
@@ -380,9 +425,7 @@
         end
       end
     end
-    // The bits used must equal RESTORE_BITS exactly
     restore_bits_used = position;
-    if (expected_code == CODE_DONE && restore_bits != position) expected_code = CODE_LENGTH_ERROR;
   endfunction
 
   function bit discards_follow(int frame);
@@ -420,6 +463,25 @@
     if (wrong > 0) fail($sformatf("%s: %0d beats wrong", when, wrong));
   endfunction
 
+  // A restore that ended in its check froze nothing and moved nothing on either port
+  int error_frame_before = 0;
+
+  task check_nothing_moved(string when);
+    expect_value($sformatf("freeze enable falls in %s", when), enable_falls, 0);
+    expect_value($sformatf("rises of noc_arvalid in %s", when), read_address_offers, 0);
+    expect_value($sformatf("AXI4 read bursts in %s", when), ddr.read_bursts, 0);
+    expect_value($sformatf("AXI4 read beats in %s", when), ddr.read_beats, 0);
+    expect_value($sformatf("rises of frm_cmd_valid in %s", when), command_offers, 0);
+    expect_value($sformatf("rises of frm_wr_valid in %s", when), write_beat_offers, 0);
+    if (hub.read_log.size() != 0 || hub.write_log.size() != 0)
+      fail($sformatf("%s: frames read (%s) and written (%s)", when, list_text(hub.read_log), list_text(hub.write_log)));
+  endtask
+
+  function int activity();
+    return enable_falls + read_address_offers + command_offers + write_beat_offers + ddr.read_beats
+           + hub.read_log.size() + hub.write_log.size();
+  endfunction
+
   task check_restore(logic [31:0] status, int restore_bits);
     int beats;
     int code;
@@ -428,7 +490,15 @@
     beats = (restore_bits + BEAT_BITS - 1) / BEAT_BITS;
     expect_value("restore status code", code, expected_code);
     expect_value("write bursts in a restore", ddr.write_bursts, 0);
-    if (code == CODE_DONE && expected_code == CODE_DONE) begin
+    if (ends_in_check(expected_code)) begin
+      if (expected_code == CODE_TABLE_ERROR) reg_expect(REG_ERR_FRAME, 32'(expected_error_frame));
+      else reg_expect(REG_ERR_FRAME, 32'(error_frame_before));
+      reg_expect(REG_CORR_COUNT, 32'd0);
+      reg_expect(REG_DERR_COUNT, 32'd0);
+      reg_expect(REG_IMAGE_BITS, 32'(last_image_bits));
+      if (status[2] !== 1'b1) fail($sformatf("STATUS %h after a restore that ended in its check, RELEASED low", status));
+      check_nothing_moved("a restore that ended in its check");
+    end else if (code == CODE_DONE && expected_code == CODE_DONE) begin
       reg_expect(REG_CORR_COUNT, 32'(saturate(expected_corrected)));
       reg_expect(REG_DERR_COUNT, 32'(0));
       check_read_order(1'b1);
@@ -454,7 +524,7 @@
       if (!is_prefix(hub.commit_log, expected_commits) && !is_prefix(hub.commit_log, restore_walk))
         fail($sformatf("frames committed (%s) are not a prefix of the walk", list_text(hub.commit_log)));
       if (!is_prefix(hub.read_log, restore_walk)) fail($sformatf("frames read (%s) are not a prefix of the walk", list_text(hub.read_log)));
-      if (expected_code != CODE_LENGTH_ERROR) check_frames("restore that ended early", 1'b1);
+      check_frames("restore that ended early", 1'b1);
     end
   endtask
 
@@ -501,20 +571,33 @@
     $display("%0t %s", $time, text);
   endfunction
 
+  realtime ctrl_response_ns = 0.0;
+
   task prepare_job();
     hub.clear_logs();
     ddr.new_job(image_base);
+    clear_activity();
   endtask
 
   task start_job(int op, bit check_busy = 1'b1, logic [3:0] strobe = 4'hf);
     logic [31:0] status;
+    realtime     asked;
+    // ERR_FRAME must keep its value through a length error
+    if (op == OP_RESTORE && expected_code == CODE_LENGTH_ERROR) begin
+      reg_read(REG_ERR_FRAME, status);
+      error_frame_before = int'(status);
+    end
     prepare_job();
     reg_write(REG_CTRL, (op == OP_RESTORE) ? 32'h3 : 32'h1, strobe);
+    ctrl_response_ns = csr.write_response_ns;
     if (check_busy) begin
-      // A job that fails at once may already be over
+      // A job that fails at once may already be over. The enables of a
+      // restore stay high through its check, and RELEASED with them.
+      asked = $realtime;
       reg_read(REG_STATUS, status);
       if (status[0] === 1'b1 && status[1] !== 1'b0) fail($sformatf("STATUS %h just after a start, DONE still set", status));
-      if (status[0] === 1'b1 && status[2] !== 1'b0) fail($sformatf("STATUS %h just after a start, RELEASED still set", status));
+      if (status[0] === 1'b1 && status[2] !== 1'b0 && !(op == OP_RESTORE && enables_high_since(asked - 4.0 * core_period)))
+        fail($sformatf("STATUS %h just after a start, RELEASED still set", status));
       if (status[0] !== 1'b1 && status[1] !== 1'b1) fail($sformatf("STATUS %h just after a start, neither BUSY nor DONE", status));
     end
   endtask
@@ -2085,24 +2168,495 @@
   endtask
 
   // --------------------------------------------------------------------------
+  // Run: restore check
+  // --------------------------------------------------------------------------
+
+  localparam longint CHECK_BASE_ONE   = 40'h00_0a00_0000;
+  localparam longint CHECK_BASE_TWO   = 40'h00_0b00_0000;
+  localparam longint CHECK_BASE_THREE = 40'h00_0c00_0000;
+
+  // csr_irq is driven on clk_ctl_out, so it may follow DONE by one of its periods
+  localparam int IRQ_LAG_CYCLES = 2;
+
+  int    check_cycles = -1;
+  int    image_table  = -1;
+  string check_cases  = "abcdefghijkl";
+
+  function bit case_selected(byte letter);
+    for (int i = 0; i < check_cases.len(); i++) if (check_cases[i] == letter) return 1'b1;
+    return 1'b0;
+  endfunction
+
+  // Every class a different count in every beat, from none to all 120 bits
+  function void fill_check_masks();
+    for (int c = 0; c < CLASSES; c++) begin
+      /* verilator unroll_disable */
+      for (int b = 0; b < FRAME_BEATS; b++) begin
+        if (c == 3) masks[c][b] = '0;
+        else if (c == 15) masks[c][b] = '1;
+        else masks[c][b] = mask_with_bits((13 * c + 7 * b) % (DATA_BITS + 1));
+      end
+    end
+  endfunction
+
+  // Six entries, 73 frames: a run of 64, a class with no bit, block RAM, and frame 65535
+  function void table_one();
+    table_length = 0;
+    add_entry(10000, 3, 1, 2);
+    add_entry(10010, 64, 5, 9);
+    add_entry(10100, 2, 3, 11);
+    add_entry(10200, 2, 9, 40);
+    add_entry(10300, 1, 12, 63);
+    add_entry(65535, 1, 2, 0);
+  endfunction
+
+  // 256 entries, 290 frames, entry 128 ending on frame 65535
+  function void table_two();
+    table_length = 0;
+    for (int i = 0; i < 256; i++) begin
+      if (i == 128) add_entry(65533, 3, 6, 30);
+      else add_entry(20000 + 4 * i, (i % 16 == 5) ? 3 : 1, i % 15, (5 * i) % 64);
+    end
+  endfunction
+
+  // Two frames, logic and block RAM, for restores repeated many times
+  function void table_three();
+    table_length = 0;
+    add_entry(30000, 1, 1, 21);
+    add_entry(30100, 1, 9, 45);
+  endfunction
+
+  // The image and the saved fabric follow the table of the last snapshot taken here
+  task use_table(int which);
+    if (which == 1) table_one();
+    else if (which == 2) table_two();
+    else table_three();
+    set_base(which == 1 ? CHECK_BASE_ONE : which == 2 ? CHECK_BASE_TWO : CHECK_BASE_THREE);
+    load_table();
+    if (image_table != which) begin
+      save_fabric();
+      run_snapshot();
+      expect_value("image bits against the table", last_image_bits, table_bits());
+      image_table = which;
+    end
+  endtask
+
+  function int cycles_since_start(realtime when);
+    return int'((when - ctrl_response_ns) / core_period);
+  endfunction
+
+  // A restore whose check ends it or lets it run, with the check's duration
+  task checked_restore(int restore_bits, int code, string what);
+    logic [31:0] status;
+    int          bound;
+    int          seen;
+
+    reg_write(REG_RESTORE_BITS, 32'(restore_bits));
+    reg_write(REG_IRQ_STATUS, 32'h1);
+    predict_restore(restore_bits);
+    expect_value($sformatf("predicted code of %s", what), expected_code, code);
+    start_job(OP_RESTORE);
+    wait_job(status);
+    check_restore(status, restore_bits);
+    seen = activity();
+    expect_value($sformatf("status code of %s", what), int'(status[7:4]), code);
+
+    bound = 32 * table_length + 32;
+    if (first_fall_ns >= 0.0) begin
+      check_cycles = cycles_since_start(first_fall_ns);
+      note($sformatf("%s: enables fell %0d cycles after the CTRL response, bound %0d", what, check_cycles, bound));
+      if (check_cycles > bound) fail($sformatf("%s: check took %0d cycles to the freeze, more than %0d", what, check_cycles, bound));
+    end else if (irq_rise_ns > ctrl_response_ns) begin
+      check_cycles = cycles_since_start(irq_rise_ns);
+      note($sformatf("%s: csr_irq rose %0d cycles after the CTRL response, bound %0d", what, check_cycles, bound));
+      if (check_cycles > bound + IRQ_LAG_CYCLES)
+        fail($sformatf("%s: check took %0d cycles to csr_irq, more than %0d and %0d of lag", what, check_cycles, bound, IRQ_LAG_CYCLES));
+    end else begin
+      fail($sformatf("%s: no enable fell and csr_irq did not rise after the start", what));
+    end
+
+    // Nothing starts late after a check that failed
+    if (ends_in_check(code)) begin
+      repeat (64) @(negedge clk_core);
+      if (activity() != seen)
+        fail($sformatf("%s: enables, frame port or AXI4 reads moved after DONE (falls %0d, rises of frm_cmd_valid %0d, noc_arvalid %0d)",
+                       what, enable_falls, command_offers, read_address_offers));
+    end else if (enable_falls == 0) begin
+      fail($sformatf("%s passed its check and froze no region", what));
+    end
+    wait_released();
+  endtask
+
+  task failed_restore(int restore_bits, int code, string what);
+    mutate_fabric(3);
+    checked_restore(restore_bits, code, what);
+  endtask
+
+  task next_restore(int which);
+    use_table(which);
+    mutate_fabric(3);
+    checked_restore(int'(table_bits()), CODE_DONE, "the next restore");
+    check_round_trip();
+  endtask
+
+  // A trigger sampled FREEZE_LAG_CYCLES + IRQ_LAG_CYCLES or more before
+  // csr_irq has frozen the regions before DONE, and one sampled once csr_irq
+  // is high meets no job. Either outcome is taken in between.
+  localparam int FREEZE_LAG_CYCLES = 4;
+  localparam int POST_STEPS        = 24;
+  localparam int POST_LEAD         = 21;
+  localparam int TRIGGER_CYCLES    = 20;
+  localparam int RESET_CYCLES      = 8;
+
+  // Region 62 holds no frame of table three. Its acknowledge is held low, so
+  // that each release waits there while the next restore starts.
+  localparam int          SLOW_REGION  = 62;
+  localparam logic [63:0] HELD_RELEASE = 64'h3fff_ffff_ffff_ffff;
+
+  // Falling edge before a cycle after the CTRL response
+  task wait_start_cycles(int cycles, string what);
+    realtime due;
+    due = ctrl_response_ns + (real'(cycles) - 0.5) * core_period;
+    if ($realtime > due + core_period / 4.0) fail($sformatf("%s: cycle %0d after the CTRL response already passed", what, cycles));
+    while ($realtime < due - core_period / 4.0) @(negedge clk_core);
+  endtask
+
+  function int port_offers();
+    return command_offers + write_beat_offers + read_address_offers + write_address_offers;
+  endfunction
+
+  // End of a restore in its check
+  task check_ended_in_check(logic [31:0] status, int code, int error_frame, int falls, string what);
+    expect_value($sformatf("status code of %s", what), int'(status[7:4]), code);
+    reg_expect(REG_ERR_FRAME, 32'(error_frame));
+    reg_expect(REG_CORR_COUNT, 32'd0);
+    reg_expect(REG_DERR_COUNT, 32'd0);
+    reg_expect(REG_IMAGE_BITS, 32'(last_image_bits));
+    expect_value($sformatf("freeze enable falls in %s", what), enable_falls, falls);
+    expect_value($sformatf("rises of noc_arvalid in %s", what), read_address_offers, 0);
+    expect_value($sformatf("AXI4 read beats in %s", what), ddr.read_beats, 0);
+    expect_value($sformatf("rises of noc_awvalid in %s", what), write_address_offers, 0);
+    expect_value($sformatf("AXI4 write bursts in %s", what), ddr.write_bursts, 0);
+    expect_value($sformatf("rises of frm_cmd_valid in %s", what), command_offers, 0);
+    expect_value($sformatf("rises of frm_wr_valid in %s", what), write_beat_offers, 0);
+    if (hub.read_log.size() != 0 || hub.write_log.size() != 0)
+      fail($sformatf("%s: frames read (%s) and written (%s)", what, list_text(hub.read_log), list_text(hub.write_log)));
+  endtask
+
+  // Release after DONE
+  task check_release_after_done(string what);
+    if (first_rise_ns >= 0.0 && first_rise_ns < irq_rise_ns - (real'(IRQ_LAG_CYCLES) + 0.25) * core_period)
+      fail($sformatf("%s: region 0 rose %0.1f ns before csr_irq, before DONE", what, irq_rise_ns - first_rise_ns));
+  endtask
+
+  // Nothing after the release
+  task check_quiet_after(string what);
+    logic [31:0] status;
+    int          seen;
+    seen = activity() + write_address_offers;
+    repeat (16) @(negedge clk_core);
+    reg_read(REG_STATUS, status);
+    if (status[1:0] !== 2'b10 || frz_clk_en !== '1 || activity() + write_address_offers != seen)
+      fail($sformatf("%s: STATUS %h, enables %h, or port traffic after the release", what, status, frz_clk_en));
+  endtask
+
+  // Trigger near the end of a failed check, counted from csr_irq without one
+  task trigger_near_end(int restore_bits, int offset, int reference);
+    logic [31:0] first;
+    logic [31:0] status;
+    string       what;
+    bit          started;
+
+    what = $sformatf("trigger %0d cycles from csr_irq of a failed check", offset);
+    reg_write(REG_RESTORE_BITS, 32'(restore_bits));
+    reg_write(REG_IRQ_STATUS, 32'h1);
+    predict_snapshot();
+    start_job(OP_RESTORE, 1'b0);
+    wait_start_cycles(reference + offset, what);
+    drive_trigger();
+    reg_read(REG_STATUS, first);
+    wait_job(status);
+
+    started = command_offers != 0 || write_address_offers != 0;
+    if (started) note($sformatf("%s: a snapshot started after DONE", what));
+    else note($sformatf("%s: taken by the running job", what));
+    if (freeze_monitor.trigger_latency < 0 || freeze_monitor.trigger_latency > FREEZE_LAG_CYCLES)
+      fail($sformatf("%s: trigger to freeze %0d cycles", what, freeze_monitor.trigger_latency));
+    if (started && offset <= -(IRQ_LAG_CYCLES + FREEZE_LAG_CYCLES))
+      fail($sformatf("%s: a snapshot started, although the trigger froze the regions before DONE", what));
+    if (!started && offset >= 0)
+      fail($sformatf("%s: no snapshot started, although csr_irq was already high", what));
+
+    if (started) begin
+      if (first[0] !== 1'b1 || int'(first[7:4]) != CODE_LENGTH_ERROR)
+        fail($sformatf("%s: STATUS %h while its snapshot ran, expected BUSY and the check's code", what, first));
+      check_snapshot(status);
+      expect_value($sformatf("freeze enable falls in %s", what), enable_falls, 1);
+      expect_value($sformatf("rises of noc_arvalid in %s", what), read_address_offers, 0);
+      // The snapshot rewrote the image at the table's base, so the next round trip takes a new one
+      image_table = -1;
+    end else begin
+      check_ended_in_check(status, CODE_LENGTH_ERROR, error_frame_before, 1, what);
+      check_release_after_done(what);
+    end
+    wait_released();
+    check_quiet_after(what);
+  endtask
+
+  // Trigger during a check. A failed check returns with its release held at the slow region.
+  task triggered_check(int restore_bits, int code, bit in_release, string what);
+    logic [31:0] status;
+    int          reference;
+
+    reference = check_cycles;
+    mutate_fabric(3);
+    reg_write(REG_RESTORE_BITS, 32'(restore_bits));
+    reg_write(REG_IRQ_STATUS, 32'h1);
+    predict_restore(restore_bits);
+    expect_value($sformatf("predicted code of %s", what), expected_code, code);
+    start_job(OP_RESTORE);
+    wait_start_cycles(TRIGGER_CYCLES, what);
+    if (in_release ? (frz_clk_en === '0 || frz_clk_en === '1) : (frz_clk_en !== '1))
+      fail($sformatf("%s: enables %h at the trigger", what, frz_clk_en));
+    note($sformatf("%s: enables %h at the trigger", what, frz_clk_en));
+    drive_trigger();
+    expect_freeze_latency(what);
+    wait_job(status);
+
+    if (ends_in_check(code)) begin
+      check_ended_in_check(status, code, (code == CODE_TABLE_ERROR) ? expected_error_frame : error_frame_before, 1, what);
+      check_release_after_done(what);
+      wait_enables(HELD_RELEASE);
+      expect_value($sformatf("port offers after %s", what), port_offers(), 0);
+      expect_value($sformatf("freeze enable falls after %s", what), enable_falls, 1);
+    end else begin
+      if (TRIGGER_CYCLES + FREEZE_LAG_CYCLES >= reference)
+        fail($sformatf("%s: trigger at cycle %0d, not ahead of the check's freeze at %0d", what, TRIGGER_CYCLES, reference));
+      check_restore(status, restore_bits);
+      expect_value($sformatf("status code of %s", what), int'(status[7:4]), code);
+      expect_value($sformatf("freeze enable falls in %s", what), enable_falls, 1);
+      expect_value($sformatf("rises of noc_awvalid in %s", what), write_address_offers, 0);
+      check_round_trip();
+    end
+  endtask
+
+  // Port reset during a check
+  task reset_in_check(int restore_bits, int port, int code, string what);
+    logic [31:0] status;
+    logic [31:0] error_frame;
+    int          reference;
+
+    reference = check_cycles;
+    reg_read(REG_ERR_FRAME, error_frame);
+    reg_write(REG_RESTORE_BITS, 32'(restore_bits));
+    reg_write(REG_IRQ_STATUS, 32'h1);
+    predict_restore(restore_bits);
+    start_job(OP_RESTORE, 1'b0);
+    wait_start_cycles(RESET_CYCLES, what);
+    set_reset(port, 1'b0);
+    #(RESET_NS);
+    set_reset(port, 1'b1);
+    if (cycles_since_start($realtime) >= reference)
+      fail($sformatf("%s: reset released at cycle %0d, not ahead of the check's freeze at %0d", what, cycles_since_start($realtime), reference));
+    wait_job(status);
+
+    check_ended_in_check(status, code, int'(error_frame), 0, what);
+    if (status[2] !== 1'b1) fail($sformatf("STATUS %h after %s, RELEASED low", status, what));
+    check_quiet_after(what);
+  endtask
+
+  task test_restore_check();
+    logic [31:0] held [256];
+    int          length;
+    int          count;
+    int          reference;
+
+    watchdog_ns = 400000.0;
+    void'($value$plusargs("cases=%s", check_cases));
+
+    note("Masks of every class, and ERR_FRAME set by a snapshot's table error");
+    fill_check_masks();
+    load_masks(0, CLASSES);
+    reg_write(REG_IRQ_ENABLE, 32'h1);
+    irq_enabled = 1'b1;
+    set_base(CHECK_BASE_ONE);
+    table_length = 0;
+    add_entry(65500, 64, 1, 5);
+    load_table();
+    run_snapshot(CODE_TABLE_ERROR);
+
+    if (case_selected("a")) begin
+      note("Restore with RESTORE_BITS one below the table's length");
+      use_table(1);
+      failed_restore(int'(table_bits()) - 1, CODE_LENGTH_ERROR, "a length one bit short");
+      next_restore(1);
+    end
+
+    if (case_selected("b")) begin
+      note("Restore with RESTORE_BITS one above the table's length");
+      use_table(1);
+      failed_restore(int'(table_bits()) + 1, CODE_LENGTH_ERROR, "a length one bit long");
+      next_restore(1);
+    end
+
+    // The same low 20 and 25 bits as the right length
+    if (case_selected("c")) begin
+      note("Restore with RESTORE_BITS a multiple of 2^20 away from the table's length");
+      use_table(1);
+      failed_restore(int'(table_bits()) + (1 << 20), CODE_LENGTH_ERROR, "a length 2^20 bits long");
+      next_restore(1);
+      failed_restore(int'(table_bits()) + (1 << 25), CODE_LENGTH_ERROR, "a length 2^25 bits long");
+      next_restore(1);
+    end
+
+    if (case_selected("d")) begin
+      note("Restore with RESTORE_BITS zero and bits selected");
+      use_table(1);
+      failed_restore(0, CODE_LENGTH_ERROR, "a length of zero");
+      next_restore(1);
+    end
+
+    if (case_selected("e")) begin
+      note("Full table of 256 entries and the right length: the check's duration");
+      use_table(2);
+      mutate_fabric(3);
+      checked_restore(int'(table_bits()), CODE_DONE, "a restore of 256 entries");
+      check_round_trip();
+      $display("FIGURE restore_check_cycles %0d", check_cycles);
+    end
+
+    if (case_selected("f")) begin
+      note("Entry 255 of 256 runs past frame 65535");
+      use_table(2);
+      table_entries[255] = table_entry(65535, 2, 4, 17);
+      load_table();
+      failed_restore(int'(table_bits()), CODE_TABLE_ERROR, "entry 255 out of range");
+      next_restore(2);
+    end
+
+    // Two entries out of range, so ERR_FRAME must name the first, and a length one short of the entries in range
+    if (case_selected("g")) begin
+      note("An entry out of range and a wrong length: the range wins");
+      use_table(1);
+      length = int'(table_bits()) - 1;
+      count  = table_length;
+      for (int i = 0; i < count; i++) held[i] = table_entries[i];
+      table_length = 0;
+      for (int i = 0; i < count; i++) begin
+        if (i == 3) add_entry(65530, 64, 7, 12);
+        if (i == 4) add_entry(65535, 2, 2, 13);
+        table_entries[table_length] = held[i];
+        table_length++;
+      end
+      load_table();
+      failed_restore(length, CODE_TABLE_ERROR, "two entries out of range and a wrong length");
+      next_restore(1);
+    end
+
+    if (case_selected("h")) begin
+      note("Empty table and RESTORE_BITS zero: a restore of nothing");
+      table_length = 0;
+      load_table();
+      checked_restore(0, CODE_DONE, "an empty restore");
+      expect_value("rises of noc_arvalid in an empty restore", read_address_offers, 0);
+      expect_value("rises of frm_cmd_valid in an empty restore", command_offers, 0);
+      expect_value("rises of frm_wr_valid in an empty restore", write_beat_offers, 0);
+
+      note("Empty table and RESTORE_BITS not zero");
+      checked_restore(1, CODE_LENGTH_ERROR, "an empty table with one bit");
+      checked_restore(32'h03ff_ffff, CODE_LENGTH_ERROR, "an empty table with the largest length");
+      next_restore(1);
+    end
+
+    // The largest sum needs all 26 bits, and one 2^25 short matches its low 25 bits
+    if (case_selected("i")) begin
+      note("Largest sum of 47,185,920 bits, with RESTORE_BITS one below and 2^25 below");
+      table_length = 0;
+      for (int i = 0; i < 256; i++) add_entry(64 * i, 64, 15, i % 64);
+      load_table();
+      length = int'(table_bits());
+      checked_restore(length - 1, CODE_LENGTH_ERROR, "the largest table one bit short");
+      checked_restore(length - (1 << 25), CODE_LENGTH_ERROR, "the largest table 2^25 bits short");
+      next_restore(1);
+    end
+
+    // Offsets count from csr_irq of the same restore without a trigger
+    if (case_selected("j")) begin
+      note("A trigger at each cycle around the end of a failed check");
+      use_table(3);
+      reg_write(REG_TRIG_CTRL, 32'h1);
+      length = int'(table_bits()) + 1;
+      failed_restore(length, CODE_LENGTH_ERROR, "the failed check without a trigger");
+      reference = check_cycles;
+      /* verilator unroll_disable */
+      for (int step = 0; step < POST_STEPS; step++) trigger_near_end(length, step - POST_LEAD, reference);
+      reg_write(REG_TRIG_CTRL, 32'h0);
+      next_restore(3);
+    end
+
+    // The first restore times a passed check of table three
+    if (case_selected("k")) begin
+      note("A trigger during a failing check, then during a failing and a passing check that meet a release");
+      next_restore(3);
+      length = int'(table_bits());
+      reg_write(REG_TRIG_CTRL, 32'h1);
+      acks.set_never_rises(SLOW_REGION);
+      triggered_check(length + 1, CODE_LENGTH_ERROR, 1'b0, "a trigger during a failing check");
+
+      // A third entry out of range, written while the release waits
+      add_entry(65500, 40, 2, 0);
+      reg_write(REG_TABLE_INDEX, 32'd2);
+      reg_write(REG_TABLE_DATA, table_entries[2]);
+      reg_write(REG_TABLE_LEN, 32'd3);
+      triggered_check(length, CODE_TABLE_ERROR, 1'b1, "a trigger during a failing check and a release");
+
+      table_length = 2;
+      reg_write(REG_TABLE_LEN, 32'd2);
+      triggered_check(length, CODE_DONE, 1'b1, "a trigger during a passing check and a release");
+      acks.set_region(SLOW_REGION, 8.0);
+      wait_released();
+      check_quiet_after("a trigger during a passing check and a release");
+      reg_write(REG_TRIG_CTRL, 32'h0);
+    end
+
+    if (case_selected("l")) begin
+      note("A port's reset during a passing and a failing check");
+      next_restore(3);
+      length = int'(table_bits());
+      reset_in_check(length, RESET_CFG, CODE_CFG_RESET, "rst_cfg_n during a passing check");
+      next_restore(3);
+      reset_in_check(length + 1, RESET_CFG, CODE_CFG_RESET, "rst_cfg_n during a failing check");
+      next_restore(3);
+      reset_in_check(length, RESET_NOC, CODE_NOC_RESET, "rst_noc_n during a passing check");
+      next_restore(3);
+    end
+  endtask
+
+  // --------------------------------------------------------------------------
   // Run selection
   // --------------------------------------------------------------------------
 
   task run(string test);
     case (test)
-      "workload":   test_workload();
-      "images":     test_images();
-      "trigger":    test_trigger();
-      "ecc":        test_ecc();
-      "noc_error":  test_noc_error();
-      "registers":  test_registers();
-      "hazard":     test_hazard();
-      "reset_core": test_reset_core();
-      "reset_ctl":  test_reset_ctl();
-      "reset_cfg":  test_reset_port(1'b0);
-      "reset_noc":  test_reset_port(1'b1);
-      "scan":       test_scan();
-      default:      fail($sformatf("no run named %s", test));
+      "workload":      test_workload();
+      "images":        test_images();
+      "trigger":       test_trigger();
+      "ecc":           test_ecc();
+      "noc_error":     test_noc_error();
+      "registers":     test_registers();
+      // The sign-off bench holds at most 12 runs, so the restore check runs
+      // after the hazards, beside the image length cases. It also runs alone.
+      "hazard": begin
+        test_hazard();
+        test_restore_check();
+      end
+      "reset_core":    test_reset_core();
+      "reset_ctl":     test_reset_ctl();
+      "reset_cfg":     test_reset_port(1'b0);
+      "reset_noc":     test_reset_port(1'b1);
+      "scan":          test_scan();
+      "restore_check": test_restore_check();
+      default:         fail($sformatf("no run named %s", test));
     endcase
   endtask
 
