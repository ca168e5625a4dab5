Release 1.2 restore check: changes of the frame sequencer, the mask cache and the top level
Applied by make to copies of rtl/ and tb/ under build/release_1_2/src (make sources-1.2).

--- a/rtl/sre_frame_sequencer.sv
+++ b/rtl/sre_frame_sequencer.sv
@@ -46,6 +46,12 @@
   output logic [MASK_ADDR_W-1:0]   mask_wr_addr,
   output logic [DATA_BITS-1:0]     mask_wr_data,
 
+  // Mask cache count reads of the restore check
+  output logic                     count_rd_en,
+  output logic [MASK_ADDR_W-1:0]   count_rd_addr,
+  input  logic [6:0]               count_rd_data,
+  input  logic                     count_rd_valid,
+
   // Job parameters
   output logic                     job_start,
   output logic                     job_active,
@@ -105,13 +111,28 @@
   localparam int WRITES_IN_FLIGHT = 8;
   localparam int DESC_QUEUE_DEPTH = 4;
 
+  // Restore check. An entry selects at most 24 x 120 bits, and its total is
+  // multiplied by RUN + 1 in two parts of three RUN bits each. The sum has one
+  // bit more than RESTORE_BITS, which TABLE_LEN up to 511 cannot overflow.
+  localparam int BEAT_W     = $clog2(FRAME_BEATS);
+  localparam int COUNT_BITS = $clog2(DATA_BITS + 1);
+  localparam int TOTAL_W    = 12;
+  localparam int PART_W     = TOTAL_W + 3;
+  localparam int SUM_W      = IMAGE_BITS_W + 1;
+  localparam int INFLIGHT_W = 3;
+
+  localparam logic [BEAT_W-1:0] LAST_BEAT = BEAT_W'(FRAME_BEATS - 1);
+
+  // JOB_CHECK, the restore check, comes last so that the other states keep
+  // their encodings
   typedef enum logic [2:0] {
     JOB_RESET,
     JOB_SETTLE,
     JOB_IDLE,
     JOB_FREEZE,
     JOB_WALK,
-    JOB_END
+    JOB_END,
+    JOB_CHECK
   } job_state_t;
 
   typedef enum logic [2:0] {
@@ -211,6 +232,31 @@
   logic                       walk_timeout;
   logic                       walk_table_error;
 
+  logic                       check_go;
+  logic                       check_take;
+  logic                       check_last_read;
+  logic                       check_busy;
+  logic                       check_finish;
+  logic                       check_length_error;
+  logic                       check_pass;
+  logic [BEAT_W-1:0]          check_beat;
+  logic                       check_read;
+  logic [INFLIGHT_W-1:0]      check_inflight;
+  logic [COUNT_BITS-1:0]      check_count;
+  logic                       check_count_valid;
+  logic [BEAT_W-1:0]          check_return;
+  logic                       check_return_last;
+  logic [TOTAL_W-1:0]         check_total;
+  logic                       check_total_valid;
+  logic [RUN_W-1:0]           check_run;
+  logic [PART_W-1:0]          check_part_low;
+  logic [PART_W-1:0]          check_part_high;
+  logic                       check_part_valid;
+  logic [SUM_W-1:0]           check_sum;
+  logic                       check_sum_valid;
+  logic                       check_equal;
+  logic                       job_froze;
+
   logic                       desc_full;
   logic                       desc_empty;
   logic                       write_hit;
@@ -229,7 +275,8 @@
   assign cmd_is_mask  = (cmd_kind == CMD_MASK_WRITE);
   assign cmd_is_clear = (cmd_kind == CMD_CLEAR_DONE);
 
-  assign job_busy    = (job_state == JOB_FREEZE) | (job_state == JOB_WALK) | (job_state == JOB_END);
+  assign job_busy    = (job_state == JOB_FREEZE) | (job_state == JOB_WALK) | (job_state == JOB_END)
+                     | (job_state == JOB_CHECK);
   assign cmd_pending = cmd_req & ~cmd_ack;
 
   // A start waits out the post-reset release until region 63 is released, since
@@ -246,6 +293,9 @@
   assign table_write   = cmd_take & cmd_is_table & ~job_busy;
   assign mask_write    = cmd_take & cmd_is_mask & ~job_busy;
 
+  // A restore started from CTRL checks the table and masks before it freezes
+  assign check_go      = command_start & (cmd_kind == CMD_START_RESTORE);
+
   // ---------------------------------------------------------------------------
   // Command handshake
   // ---------------------------------------------------------------------------
@@ -336,7 +386,7 @@
   // ---------------------------------------------------------------------------
   // Job end conditions
   // ---------------------------------------------------------------------------
-  assign job_running = (job_state == JOB_FREEZE) | (job_state == JOB_WALK);
+  assign job_running = (job_state == JOB_FREEZE) | (job_state == JOB_WALK) | (job_state == JOB_CHECK);
 
   always_comb begin
     job_error  = 1'b1;
@@ -353,7 +403,7 @@
       error_code = CODE_NOC_ERROR;
     end else if (dp_derr_event && job_restore) begin
       error_code = CODE_DOUBLE_ERROR;
-    end else if (dp_length_error) begin
+    end else if (dp_length_error || check_length_error) begin
       error_code = CODE_LENGTH_ERROR;
     end else begin
       job_error = 1'b0;
@@ -421,7 +471,16 @@
           end
         end
         JOB_IDLE: begin
-          if (job_go) begin
+          if (check_go) begin
+            job_state <= JOB_CHECK;
+          end else if (job_go) begin
+            job_state <= JOB_FREEZE;
+          end
+        end
+        JOB_CHECK: begin
+          if (job_fail) begin
+            job_state <= JOB_END;
+          end else if (check_pass) begin
             job_state <= JOB_FREEZE;
           end
         end
@@ -453,7 +512,7 @@
   always_ff @(posedge clk) begin
     if (!rst_q) begin
       settle_count <= QUIET_SETTLE;
-    end else if (job_go) begin
+    end else if (job_go || check_pass) begin
       settle_count <= FREEZE_SETTLE;
     end else if (job_fail || job_complete) begin
       settle_count <= QUIET_SETTLE;
@@ -476,8 +535,11 @@
       job_abort   <= 1'b0;
       end_code    <= CODE_DONE;
     end else begin
-      freeze_req  <= job_go;
-      release_req <= job_post | reset_release;
+      // A CTRL restore freezes only once its check has passed. The end of a job
+      // releases only what the job or a trigger froze, also a trigger in the
+      // cycle of job_post itself.
+      freeze_req  <= (job_go & ~check_go) | check_pass;
+      release_req <= (job_post & (job_froze | trig_event)) | reset_release;
       job_start   <= walk_begin;
       if (walk_begin) begin
         job_active <= 1'b1;
@@ -551,7 +613,7 @@
   // ---------------------------------------------------------------------------
   // Frame-order table
   // ---------------------------------------------------------------------------
-  assign fetch_go = (walk_state != WALK_IDLE) & (fetch_index != job_table_len)
+  assign fetch_go = ((walk_state != WALK_IDLE) | (job_state == JOB_CHECK)) & (fetch_index != job_table_len)
                   & ~table_read & ~read_return & (~entry_valid | entry_take);
   assign fetch_done = (fetch_index == job_table_len) & ~table_read & ~read_return & ~entry_valid;
 
@@ -618,7 +680,7 @@
   end
 
   always_ff @(posedge clk) begin
-    if (!rst_q || job_go) begin
+    if (!rst_q || job_go || check_pass) begin
       fetch_index <= '0;
       entry_valid <= 1'b0;
     end else begin
@@ -640,7 +702,7 @@
 
   // A run covers frames start to start + run, and a carry out passes frame 65535
   assign entry_end  = {1'b0, entry_start} + (FRAME_ADDR_W + 1)'(entry_run);
-  assign entry_take = (walk_state == WALK_LOAD) & entry_valid;
+  assign entry_take = ((walk_state == WALK_LOAD) & entry_valid) | check_take;
 
   // ---------------------------------------------------------------------------
   // Frame walk
@@ -656,7 +718,7 @@
   assign frame_advance = frame_end & ~frame_last;
 
   assign walk_timeout     = (walk_state == WALK_CHECK) & region_wait & ack_expired;
-  assign walk_table_error = (walk_state == WALK_CHECK) & frame_wrap;
+  assign walk_table_error = ((walk_state == WALK_CHECK) | check_read) & frame_wrap;
 
   always_ff @(posedge clk) begin
     if (!rst_q) begin
@@ -751,6 +813,125 @@
     end
   end
 
+  // ---------------------------------------------------------------------------
+  // Restore check
+  // ---------------------------------------------------------------------------
+  // Each entry is taken into the walk's frame registers, so an entry out of
+  // range ends the job from frame_wrap in the cycle after the take, while the
+  // read flag is high. Otherwise 24 count reads go out, one a cycle, and the
+  // next entry is taken with the last of them, so the reads of a table follow
+  // each other without a gap. The counts return in order, and the 24th closes
+  // the entry's total, which is multiplied by the RUN kept from its last read.
+  assign check_last_read = check_read & (check_beat == LAST_BEAT);
+  assign check_take      = (job_state == JOB_CHECK) & ~job_fail & entry_valid & (~check_read | check_last_read);
+  assign check_busy      = check_read | (check_inflight != '0) | check_count_valid | check_total_valid
+                         | check_part_valid | check_sum_valid;
+  assign check_finish    = (job_state == JOB_CHECK) & fetch_done & ~check_busy;
+
+  // The captured RESTORE_BITS. Bits 25:7 are read from job_image_beats, which
+  // holds them unchanged from job_go until freeze_req rounds them up, so the
+  // check needs no register bits of job_restore_bits beyond the 7 in use.
+  assign check_length_error = check_finish & ~check_equal;
+  assign check_pass         = check_finish & ~job_error;
+
+  assign count_rd_en   = check_read & ~frame_wrap;
+  assign count_rd_addr = {frame_class, check_beat};
+
+  // Beat counter and read flag
+  always_ff @(posedge clk) begin
+    if (!rst_q || job_state != JOB_CHECK || job_fail) begin
+      check_read <= 1'b0;
+      check_beat <= '0;
+    end else if (check_take) begin
+      check_read <= 1'b1;
+      check_beat <= '0;
+    end else if (check_read) begin
+      check_read <= ~check_last_read;
+      check_beat <= check_beat + 1'b1;
+    end
+  end
+
+  // RUN of the entry whose reads have all gone out
+  always_ff @(posedge clk) begin
+    if (check_last_read) begin
+      check_run <= frames_left;
+    end
+  end
+
+  // Count reads whose count has not yet reached the mask cache's output
+  always_ff @(posedge clk) begin
+    if (!rst_q || job_go) begin
+      check_inflight <= '0;
+    end else if (count_rd_en && !count_rd_valid) begin
+      check_inflight <= check_inflight + 1'b1;
+    end else if (!count_rd_en && count_rd_valid) begin
+      check_inflight <= check_inflight - 1'b1;
+    end
+  end
+
+  // Returned count, registered beside the sequencer
+  always_ff @(posedge clk) begin
+    check_count <= count_rd_data;
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_q || job_go) begin
+      check_count_valid <= 1'b0;
+      check_return      <= '0;
+      check_total_valid <= 1'b0;
+      check_part_valid  <= 1'b0;
+      check_sum_valid   <= rst_q;
+    end else begin
+      check_count_valid <= count_rd_valid;
+      if (check_count_valid) begin
+        check_return <= check_return_last ? '0 : check_return + 1'b1;
+      end
+      check_total_valid <= check_count_valid & check_return_last;
+      check_part_valid  <= check_total_valid;
+      check_sum_valid   <= check_part_valid;
+    end
+  end
+
+  assign check_return_last = (check_return == LAST_BEAT);
+
+  // Total of the entry's 24 counts
+  always_ff @(posedge clk) begin
+    if (check_count_valid) begin
+      check_total <= ((check_return == '0) ? TOTAL_W'(0) : check_total) + TOTAL_W'(check_count);
+    end
+  end
+
+  // Total x (RUN + 1), as total x (RUN[2:0] + 1) and total x RUN[5:3]
+  always_ff @(posedge clk) begin
+    check_part_low  <= PART_W'(check_total) * PART_W'(check_run[2:0]) + PART_W'(check_total);
+    check_part_high <= PART_W'(check_total) * PART_W'(check_run[5:3]);
+  end
+
+  // Sum of the entries, cleared at the start of a job. The valid flag is also
+  // set by the start, so that the compare below follows the cleared sum before
+  // an empty table can finish.
+  always_ff @(posedge clk) begin
+    if (job_go) begin
+      check_sum <= '0;
+    end else if (check_part_valid) begin
+      check_sum <= check_sum + SUM_W'(check_part_low) + (SUM_W'(check_part_high) << 3);
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    check_equal <= (check_sum == {1'b0, job_image_beats, job_restore_bits[6:0]});
+  end
+
+  // Set once the job has frozen the regions, by its own freeze or by a
+  // trigger. A restore that ends in its check without either needs no release.
+  always_ff @(posedge clk) begin
+    if (!rst_q || job_go) begin
+      job_froze <= 1'b0;
+    end else if (freeze_req || trig_event) begin
+      job_froze <= 1'b1;
+    end
+  end
+
   // ---------------------------------------------------------------------------
   // Descriptor queue and write tracking
   // ---------------------------------------------------------------------------
--- a/rtl/sre_mask_cache.sv
+++ b/rtl/sre_mask_cache.sv
@@ -16,7 +16,14 @@
   // Read port, data three cycles after the request
   input  logic         mask_rd_en,
   input  logic [8:0]   mask_rd_addr,
-  output logic [119:0] mask_rd_data
+  output logic [119:0] mask_rd_data,
+
+  // Count read of the restore check, the number of set bits of the beat with
+  // its valid flag four cycles after the request
+  input  logic         count_rd_en,
+  input  logic [8:0]   count_rd_addr,
+  output logic [6:0]   count_rd_data,
+  output logic         count_rd_valid
 );
 
   // ---------------------------------------------------------------------------
@@ -32,14 +39,17 @@
   // Input registers
   // ---------------------------------------------------------------------------
   // Address bit 8 is class bit 3 and picks the macro. A write takes the port
-  // if both arrive together, which job control never allows.
+  // if both arrive together, which job control never allows. A count read of
+  // the restore check comes next, and the datapath never reads during the check.
   logic [8:0]   access_addr;
   logic [1:0]   ce_q;
   logic         we_q;
   logic [7:0]   addr_q;
   logic [1:0]   read_q;
 
-  assign access_addr = mask_wr_en ? mask_wr_addr : mask_rd_addr;
+  assign access_addr = mask_wr_en  ? mask_wr_addr
+                     : count_rd_en ? count_rd_addr
+                     : mask_rd_addr;
 
   always_ff @(posedge clk) begin
     if (!rst_q) begin
@@ -47,8 +57,8 @@
       we_q   <= 1'b0;
       read_q <= '0;
     end else begin
-      ce_q[0] <= (mask_wr_en | mask_rd_en) & !access_addr[8];
-      ce_q[1] <= (mask_wr_en | mask_rd_en) & access_addr[8];
+      ce_q[0] <= (mask_wr_en | count_rd_en | mask_rd_en) & !access_addr[8];
+      ce_q[1] <= (mask_wr_en | count_rd_en | mask_rd_en) & access_addr[8];
       we_q    <= mask_wr_en;
       read_q  <= ce_q & {2{!we_q}};
     end
@@ -119,4 +129,53 @@
 
   assign mask_rd_data = read_data_q;
 
+  // ---------------------------------------------------------------------------
+  // Count read
+  // ---------------------------------------------------------------------------
+  // The count read's flag follows it beside ce_q, read_q and read_data_q. The
+  // set bits of the output register are counted in two stages, eight groups
+  // of 15 bits and then their sum, so the count is valid five cycles after
+  // the request. The count registers load every cycle, and only the flag
+  // marks a count.
+  localparam int GROUPS     = 8;
+  localparam int GROUP_BITS = 15;
+
+  logic                  count_ce_q;
+  logic                  count_read_q;
+  logic                  count_data_q;
+  logic                  count_group_valid_q;
+  logic [GROUPS-1:0][3:0] count_group_q;
+  logic [6:0]            count_q;
+  logic                  count_valid_q;
+
+  always_ff @(posedge clk) begin
+    if (!rst_q) begin
+      count_ce_q          <= 1'b0;
+      count_read_q        <= 1'b0;
+      count_data_q        <= 1'b0;
+      count_group_valid_q <= 1'b0;
+      count_valid_q       <= 1'b0;
+    end else begin
+      count_ce_q          <= count_rd_en & !mask_wr_en;
+      count_read_q        <= count_ce_q;
+      count_data_q        <= count_read_q;
+      count_group_valid_q <= count_data_q;
+      count_valid_q       <= count_group_valid_q;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    for (int group = 0; group < GROUPS; group++) begin
+      count_group_q[group] <= 4'($countones(read_data_q[group * GROUP_BITS +: GROUP_BITS]));
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    count_q <= 7'(count_group_q[0]) + 7'(count_group_q[1]) + 7'(count_group_q[2]) + 7'(count_group_q[3])
+             + 7'(count_group_q[4]) + 7'(count_group_q[5]) + 7'(count_group_q[6]) + 7'(count_group_q[7]);
+  end
+
+  assign count_rd_data  = count_q;
+  assign count_rd_valid = count_valid_q;
+
 endmodule
--- a/rtl/ocelot_sre.sv
+++ b/rtl/ocelot_sre.sv
@@ -240,6 +240,10 @@
   logic         mask_wr_en;
   logic [8:0]   mask_wr_addr;
   logic [119:0] mask_wr_data;
+  logic         count_rd_en;
+  logic [8:0]   count_rd_addr;
+  logic [6:0]   count_rd_data;
+  logic         count_rd_valid;
   logic         job_start;
   logic         job_active;
   logic         job_restore;
@@ -301,6 +305,10 @@
     .mask_wr_en       (mask_wr_en),
     .mask_wr_addr     (mask_wr_addr),
     .mask_wr_data     (mask_wr_data),
+    .count_rd_en      (count_rd_en),
+    .count_rd_addr    (count_rd_addr),
+    .count_rd_data    (count_rd_data),
+    .count_rd_valid   (count_rd_valid),
     .job_start        (job_start),
     .job_active       (job_active),
     .job_restore      (job_restore),
@@ -341,15 +349,19 @@
   logic [119:0] mask_rd_data;
 
   sre_mask_cache u_mask_cache (
-    .clk          (core_clk),
-    .rst_n        (rst_core_sync_n),
-    .scan_en      (scan_en),
-    .mask_wr_en   (mask_wr_en),
-    .mask_wr_addr (mask_wr_addr),
-    .mask_wr_data (mask_wr_data),
-    .mask_rd_en   (mask_rd_en),
-    .mask_rd_addr (mask_rd_addr),
-    .mask_rd_data (mask_rd_data)
+    .clk            (core_clk),
+    .rst_n          (rst_core_sync_n),
+    .scan_en        (scan_en),
+    .mask_wr_en     (mask_wr_en),
+    .mask_wr_addr   (mask_wr_addr),
+    .mask_wr_data   (mask_wr_data),
+    .mask_rd_en     (mask_rd_en),
+    .mask_rd_addr   (mask_rd_addr),
+    .mask_rd_data   (mask_rd_data),
+    .count_rd_en    (count_rd_en),
+    .count_rd_addr  (count_rd_addr),
+    .count_rd_data  (count_rd_data),
+    .count_rd_valid (count_rd_valid)
   );
 
   // ---------------------------------------------------------------------------
