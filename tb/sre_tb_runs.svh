// ============================================================================
// sre_tb_runs.svh
// Runs and checks of the top-level testbench
// ============================================================================

// Included inside the testbench module, so its methods reach the models and
// ports by name while each method is compiled once.
class sre_tb_runs;

  function new();
    for (int c = 0; c < CLASSES; c++) begin
      for (int b = 0; b < FRAME_BEATS; b++) masks[c][b] = '0;
    end
    for (int i = 0; i < 256; i++) table_entries[i] = '0;
  endfunction

  // --------------------------------------------------------------------------
  // Register access
  // --------------------------------------------------------------------------

  bit vary_write_order = 1'b0;
  bit irq_enabled      = 1'b0;

  task reg_write(input logic [11:0] address, input logic [31:0] data,
                 input logic [3:0] strobe = 4'hf, input logic [1:0] expected = OKAY);
    logic [1:0] response;
    if (vary_write_order) csr.write_order = $urandom_range(2);
    csr.write(address, data, strobe, response);
    if (response !== expected)
      fail($sformatf("write of %h to %h answered %b, expected %b", data, address, response, expected));
  endtask

  task reg_read(input logic [11:0] address, output logic [31:0] data, input logic [1:0] expected = OKAY);
    logic [1:0] response;
    csr.read(address, data, response);
    if (response !== expected)
      fail($sformatf("read of %h answered %b, expected %b", address, response, expected));
  endtask

  task reg_expect(input logic [11:0] address, input logic [31:0] expected, input logic [1:0] response = OKAY);
    logic [31:0] data;
    reg_read(address, data, response);
    if (data !== expected) fail($sformatf("register %h reads %h, expected %h", address, data, expected));
  endtask

  // --------------------------------------------------------------------------
  // Software view: table, masks and base
  // --------------------------------------------------------------------------

  logic [31:0] table_entries [256];
  int          table_length = 0;
  data_t       masks [CLASSES][FRAME_BEATS];
  longint      image_base = 0;
  int          last_image_bits = 0;

  task load_table();
    reg_write(REG_TABLE_INDEX, 32'd0);
    for (int i = 0; i < table_length; i++) reg_write(REG_TABLE_DATA, table_entries[i]);
    reg_write(REG_TABLE_LEN, 32'(table_length));
    describe_table();
  endtask

  function void describe_table();
    hub.forget_frames();
    for (int i = 0; i < table_length; i++) begin
      for (int f = 0; f < entry_frames(table_entries[i]); f++) begin
        hub.describe_frame(entry_start(table_entries[i]) + f, entry_class(table_entries[i]), entry_region(table_entries[i]));
      end
    end
  endfunction

  task load_masks(int first_class, int count);
    reg_write(REG_MASK_INDEX, 32'(first_class) << 5);
    for (int c = first_class; c < first_class + count; c++) begin
      /* verilator unroll_disable */
      for (int b = 0; b < FRAME_BEATS; b++) begin
        reg_write(REG_MASK_DATA0, masks[c][b][31:0]);
        reg_write(REG_MASK_DATA1, masks[c][b][63:32]);
        reg_write(REG_MASK_DATA2, masks[c][b][95:64]);
        reg_write(REG_MASK_DATA3, {8'h00, masks[c][b][119:96]});
      end
    end
  endtask

  task set_base(longint base);
    image_base = base;
    reg_write(REG_BASE_LO, base[31:0]);
    reg_write(REG_BASE_HI, {24'h0, base[39:32]});
  endtask

  function data_t mask_with_bits(int count);
    data_t mask;
    int    other;
    logic  held;
    mask = '0;
    for (int i = 0; i < count; i++) mask[i] = 1'b1;
    for (int i = DATA_BITS - 1; i > 0; i--) begin
      other       = $urandom_range(i);
      held        = mask[i];
      mask[i]     = mask[other];
      mask[other] = held;
    end
    return mask;
  endfunction

  function data_t mask_with_density(int percent);
    data_t mask;
    for (int i = 0; i < DATA_BITS; i++) mask[i] = $urandom_range(99) < percent;
    return mask;
  endfunction

  function void fill_class(int class_index, int percent);
    /* verilator unroll_disable */
    for (int b = 0; b < FRAME_BEATS; b++) masks[class_index][b] = mask_with_density(percent);
  endfunction

  function void fill_class_bits(int class_index, int bits_per_beat);
    /* verilator unroll_disable */
    for (int b = 0; b < FRAME_BEATS; b++) masks[class_index][b] = mask_with_bits(bits_per_beat);
  endfunction

  function void add_entry(int start, int frames, int class_index, int region);
    table_entries[table_length] = table_entry(start, frames, class_index, region);
    table_length++;
  endfunction

  // Frames of the table in walk order, up to the first entry that runs past frame 65535
  function void walk_frames(ref int frames[$]);
    frames.delete();
    for (int i = 0; i < table_length; i++) begin
      if (entry_start(table_entries[i]) + entry_frames(table_entries[i]) - 1 > 65535) return;
      for (int f = 0; f < entry_frames(table_entries[i]); f++) frames.push_back(entry_start(table_entries[i]) + f);
    end
  endfunction

  function int class_of_walk(int index);
    int position;
    position = 0;
    for (int i = 0; i < table_length; i++) begin
      if (index < position + entry_frames(table_entries[i])) return entry_class(table_entries[i]);
      position += entry_frames(table_entries[i]);
    end
    return 0;
  endfunction

  // Flip a few bits of every beat of every frame in the table, as running user logic would
  function void mutate_fabric(int flips);
    int    frames[$];
    data_t value;
    int    flip;
    walk_frames(frames);
    foreach (frames[i]) begin
      /* verilator unroll_disable */
      for (int b = 0; b < FRAME_BEATS; b++) begin
        value = hub.fabric_get(frames[i], b);
        for (int k = 0; k < flips; k++) begin
          flip        = $urandom_range(DATA_BITS - 1);
          value[flip] = ~value[flip];
        end
        hub.fabric_set(frames[i], b, value);
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Snapshot prediction and check
  // --------------------------------------------------------------------------

  beat_t expected_image [$];
  int    expected_bits;
  int    expected_code;
  int    expected_corrected;
  int    expected_double;
  int    expected_error_frame;
  int    expected_reads [$];

  function int saturate(int count);
    return count > 65535 ? 65535 : count;
  endfunction

  function void predict_snapshot();
    beat_t      beat;
    data_t      data;
    int         syndrome;
    check_t     outcome;
    int         start;
    int         frames;
    int         class_index;

    expected_image.delete();
    expected_reads.delete();
    expected_bits        = 0;
    expected_code        = CODE_DONE;
    expected_corrected   = 0;
    expected_double      = 0;
    expected_error_frame = -1;
    for (int i = 0; i < table_length; i++) begin
      start       = entry_start(table_entries[i]);
      frames      = entry_frames(table_entries[i]);
      class_index = entry_class(table_entries[i]);
      if (start + frames - 1 > 65535) begin
        expected_code        = CODE_TABLE_ERROR;
        expected_error_frame = start;
        return;
      end
      for (int f = 0; f < frames; f++) begin
        expected_reads.push_back(start + f);
        /* verilator unroll_disable */
        for (int b = 0; b < FRAME_BEATS; b++) begin
          beat    = hub.read_value(start + f, b);
          outcome = check(beat, data, syndrome);
          if (outcome == CHECK_CORRECTED) expected_corrected++;
          if (outcome == CHECK_DOUBLE) begin
            expected_double++;
            expected_error_frame = start + f;
          end
          pack(expected_image, expected_bits, data, masks[class_index][b]);
        end
      end
    end
  endfunction

  function bit is_prefix(input int part[$], input int whole[$]);
    if (part.size() > whole.size()) return 1'b0;
    foreach (part[i]) if (part[i] != whole[i]) return 1'b0;
    return 1'b1;
  endfunction

  function bit same_list(input int first[$], input int second[$]);
    return first.size() == second.size() && is_prefix(first, second);
  endfunction

  function string list_text(input int values[$]);
    string text;
    text = "";
    foreach (values[i]) begin
      if (i == 12) begin
        text = {text, " ..."};
        break;
      end
      text = {text, $sformatf(" %0d", values[i])};
    end
    return text;
  endfunction

  function void check_read_order(bit whole);
    if (whole && !same_list(hub.read_log, expected_reads)) begin
      fail($sformatf("frames read in the wrong order: %0d reads (%s), expected %0d (%s)", hub.read_log.size(),
                     list_text(hub.read_log), expected_reads.size(), list_text(expected_reads)));
    end else if (!whole && !is_prefix(hub.read_log, expected_reads)) begin
      fail($sformatf("frames read (%s) are not a prefix of the walk (%s)", list_text(hub.read_log), list_text(expected_reads)));
    end
  endfunction

  // Every beat that an ended job wrote must still be the right image beat
  function void check_image_prefix();
    longint index;
    foreach (ddr.written_address[i]) begin
      index = (ddr.written_address[i] - image_base) / 16;
      if (index < 0 || index >= expected_image.size()) begin
        fail($sformatf("image beat written at %h, outside the image", ddr.written_address[i]));
      end else if (ddr.written_data[i] !== expected_image[index]) begin
        fail($sformatf("image beat %0d is %h, expected %h", index, ddr.written_data[i], expected_image[index]));
      end
    end
  endfunction

  task check_snapshot(logic [31:0] status);
    int          beats;
    int          wrong;
    logic [31:0] value;

    expect_value("snapshot status code", int'(status[7:4]), expected_code);
    if (hub.write_log.size() != 0) fail($sformatf("snapshot sent %0d frame writes", hub.write_log.size()));
    beats = (expected_bits + BEAT_BITS - 1) / BEAT_BITS;
    if (int'(status[7:4]) == CODE_DONE && expected_code == CODE_DONE) begin
      reg_expect(REG_IMAGE_BITS, 32'(expected_bits));
      reg_expect(REG_CORR_COUNT, 32'(saturate(expected_corrected)));
      reg_expect(REG_DERR_COUNT, 32'(saturate(expected_double)));
      if (expected_double > 0) reg_expect(REG_ERR_FRAME, 32'(expected_error_frame));
      last_image_bits = expected_bits;
      check_read_order(1'b1);
      expect_value("image beats written", ddr.data_beats, beats);
      expect_value("write bursts", ddr.write_bursts, (beats + 15) / 16);
      expect_value("write beats without strobes", ddr.empty_beats, 0);
      wrong = 0;
      for (int j = 0; j < beats; j++) begin
        if (ddr.memory_get(image_base + 16 * j) !== expected_image[j]) begin
          if (wrong < 4) fail($sformatf("image beat %0d of %0d is %h, expected %h", j, beats,
                                        ddr.memory_get(image_base + 16 * j), expected_image[j]));
          wrong++;
        end
      end
      if (wrong > 0) fail($sformatf("%0d of %0d image beats wrong", wrong, beats));
    end else begin
      reg_expect(REG_IMAGE_BITS, 32'(last_image_bits));
      if (expected_code == CODE_TABLE_ERROR) reg_expect(REG_ERR_FRAME, 32'(expected_error_frame));
      check_read_order(1'b0);
      check_image_prefix();
    end
  endtask

  // --------------------------------------------------------------------------
  // Restore prediction and check
  // --------------------------------------------------------------------------

  data_t before_restore [int];
  data_t after_restore  [int];
  int    expected_commits  [$];
  int    expected_discards [$];
  int    restore_walk      [$];
  int    restore_bits_used;

  function data_t predicted(int frame, int beat);
    if (after_restore.exists(hub.key(frame, beat))) return after_restore[hub.key(frame, beat)];
    return hub.fabric_get(frame, beat);
  endfunction

  // Bits that the 24 mask beats of each class select
  function void count_class_bits(ref int counts[CLASSES]);
    for (int c = 0; c < CLASSES; c++) begin
      counts[c] = 0;
      /* verilator unroll_disable */
      for (int b = 0; b < FRAME_BEATS; b++) counts[c] += popcount(masks[c][b]);
    end
  endfunction

  // Image length that the table and masks select, every entry counted as if in range
  function longint table_bits();
    int     counts [CLASSES];
    longint sum;
    count_class_bits(counts);
    sum = 0;
    for (int i = 0; i < table_length; i++) sum += longint'(entry_frames(table_entries[i])) * counts[entry_class(table_entries[i])];
    return sum;
  endfunction

  // The check before a restore: the range of every entry in table order, then the length
  function int restore_check_code(int restore_bits, output int error_frame);
    int     counts [CLASSES];
    longint sum;
    count_class_bits(counts);
    sum         = 0;
    error_frame = -1;
    for (int i = 0; i < table_length; i++) begin
      if (entry_start(table_entries[i]) + entry_frames(table_entries[i]) - 1 > 65535) begin
        error_frame = entry_start(table_entries[i]);
        return CODE_TABLE_ERROR;
      end
      sum += longint'(entry_frames(table_entries[i])) * counts[entry_class(table_entries[i])];
    end
    return (sum == longint'(restore_bits)) ? CODE_DONE : CODE_LENGTH_ERROR;
  endfunction

  function bit ends_in_check(int code);
    return code == CODE_TABLE_ERROR || code == CODE_LENGTH_ERROR;
  endfunction

  function void predict_restore(int restore_bits);
    beat_t  image [$];
    data_t  merged [FRAME_BEATS];
    beat_t  beat;
    data_t  data;
    int     syndrome;
    check_t outcome;
    int     position;
    int     beats;
    int     start;
    int     frames;
    int     class_index;
    int     check_frame;
    bit     bad_frame;
    bit     stopped;

    before_restore.delete();
    after_restore.delete();
    expected_commits.delete();
    expected_discards.delete();
    expected_reads.delete();
    restore_walk.delete();
    expected_corrected   = 0;
    expected_double      = 0;
    expected_error_frame = -1;
    restore_bits_used    = 0;

    // A restore that fails its check touches no frame, so the walk is not predicted
    expected_code = restore_check_code(restore_bits, check_frame);
    if (ends_in_check(expected_code)) begin
      if (expected_code == CODE_TABLE_ERROR) expected_error_frame = check_frame;
      return;
    end

    beats = (restore_bits + BEAT_BITS - 1) / BEAT_BITS;
    for (int j = 0; j < beats; j++) image.push_back(ddr.memory_get(image_base + 16 * j));

    walk_frames(restore_walk);
    foreach (restore_walk[i]) begin
      /* verilator unroll_disable */
      for (int b = 0; b < FRAME_BEATS; b++) before_restore[hub.key(restore_walk[i], b)] = hub.fabric_get(restore_walk[i], b);
    end

    position = 0;
    stopped  = 1'b0;
    for (int i = 0; i < table_length && !stopped; i++) begin
      start       = entry_start(table_entries[i]);
      frames      = entry_frames(table_entries[i]);
      class_index = entry_class(table_entries[i]);
      for (int f = 0; f < frames && !stopped; f++) begin
        expected_reads.push_back(start + f);
        bad_frame = 1'b0;
        /* verilator unroll_disable */
        for (int b = 0; b < FRAME_BEATS; b++) begin
          beat    = encode(predicted(start + f, b)) ^ hub.inject_get(start + f, b);
          outcome = check(beat, data, syndrome);
          if (outcome == CHECK_CORRECTED) expected_corrected++;
          if (outcome == CHECK_DOUBLE) bad_frame = 1'b1;
          merged[b] = merge(data, unpack(image, position, masks[class_index][b]), masks[class_index][b]);
        end
        if (bad_frame) begin
          expected_double++;
          expected_code        = CODE_DOUBLE_ERROR;
          expected_error_frame = start + f;
          expected_discards.push_back(start + f);
          stopped              = 1'b1;
        end else begin
          /* verilator unroll_disable */
          for (int b = 0; b < FRAME_BEATS; b++) after_restore[hub.key(start + f, b)] = merged[b];
          expected_commits.push_back(start + f);
        end
      end
    end
    restore_bits_used = position;
  endfunction

  function bit discards_follow(int frame);
    int first;
    first = -1;
    foreach (restore_walk[i]) if (first < 0 && restore_walk[i] == frame) first = i;
    foreach (hub.discard_log[i]) begin
      if (first < 0 || hub.discard_log[i] != restore_walk[first + i]) return 1'b0;
    end
    return 1'b1;
  endfunction

  function void check_frames(string when, bit committed_only);
    int wrong;
    int frame;
    bit seen [int];
    wrong = 0;
    foreach (hub.commit_log[i]) seen[hub.commit_log[i]] = 1'b1;
    foreach (restore_walk[i]) begin
      frame = restore_walk[i];
      /* verilator unroll_disable */
      for (int b = 0; b < FRAME_BEATS; b++) begin
        if (!committed_only || seen.exists(frame)) begin
          if (hub.fabric_get(frame, b) !== predicted(frame, b)) begin
            if (wrong < 4) fail($sformatf("%s: frame %0d beat %0d holds %h, expected %h", when, frame, b,
                                          hub.fabric_get(frame, b), predicted(frame, b)));
            wrong++;
          end
        end else if (hub.fabric_get(frame, b) !== before_restore[hub.key(frame, b)]) begin
          if (wrong < 4) fail($sformatf("%s: uncommitted frame %0d beat %0d changed", when, frame, b));
          wrong++;
        end
      end
    end
    if (wrong > 0) fail($sformatf("%s: %0d beats wrong", when, wrong));
  endfunction

  // A restore that ended in its check froze nothing and moved nothing on either port
  int error_frame_before = 0;

  task check_nothing_moved(string when);
    expect_value($sformatf("freeze enable falls in %s", when), enable_falls, 0);
    expect_value($sformatf("rises of noc_arvalid in %s", when), read_address_offers, 0);
    expect_value($sformatf("AXI4 read bursts in %s", when), ddr.read_bursts, 0);
    expect_value($sformatf("AXI4 read beats in %s", when), ddr.read_beats, 0);
    expect_value($sformatf("rises of frm_cmd_valid in %s", when), command_offers, 0);
    expect_value($sformatf("rises of frm_wr_valid in %s", when), write_beat_offers, 0);
    if (hub.read_log.size() != 0 || hub.write_log.size() != 0)
      fail($sformatf("%s: frames read (%s) and written (%s)", when, list_text(hub.read_log), list_text(hub.write_log)));
  endtask

  function int activity();
    return enable_falls + read_address_offers + command_offers + write_beat_offers + ddr.read_beats
           + hub.read_log.size() + hub.write_log.size();
  endfunction

  task check_restore(logic [31:0] status, int restore_bits);
    int beats;
    int code;

    code  = int'(status[7:4]);
    beats = (restore_bits + BEAT_BITS - 1) / BEAT_BITS;
    expect_value("restore status code", code, expected_code);
    expect_value("write bursts in a restore", ddr.write_bursts, 0);
    if (ends_in_check(expected_code)) begin
      if (expected_code == CODE_TABLE_ERROR) reg_expect(REG_ERR_FRAME, 32'(expected_error_frame));
      else reg_expect(REG_ERR_FRAME, 32'(error_frame_before));
      reg_expect(REG_CORR_COUNT, 32'd0);
      reg_expect(REG_DERR_COUNT, 32'd0);
      reg_expect(REG_IMAGE_BITS, 32'(last_image_bits));
      if (status[2] !== 1'b1) fail($sformatf("STATUS %h after a restore that ended in its check, RELEASED low", status));
      check_nothing_moved("a restore that ended in its check");
    end else if (code == CODE_DONE && expected_code == CODE_DONE) begin
      reg_expect(REG_CORR_COUNT, 32'(saturate(expected_corrected)));
      reg_expect(REG_DERR_COUNT, 32'(0));
      check_read_order(1'b1);
      if (!same_list(hub.commit_log, expected_commits))
        fail($sformatf("frames committed (%s), expected (%s)", list_text(hub.commit_log), list_text(expected_commits)));
      if (hub.discard_log.size() != 0) fail($sformatf("%0d frames discarded in a clean restore", hub.discard_log.size()));
      expect_value("image beats read", ddr.read_beats, beats);
      expect_value("read bursts", ddr.read_bursts, (beats + 15) / 16);
      check_frames("restore", 1'b0);
    end else if (code == CODE_DOUBLE_ERROR && expected_code == CODE_DOUBLE_ERROR) begin
      reg_expect(REG_DERR_COUNT, 32'(saturate(expected_double)));
      reg_expect(REG_ERR_FRAME, 32'(expected_error_frame));
      if (!is_prefix(expected_reads, hub.read_log) || !is_prefix(hub.read_log, restore_walk))
        fail($sformatf("frames read (%s) do not cover the walk up to frame %0d", list_text(hub.read_log), expected_error_frame));
      if (!same_list(hub.commit_log, expected_commits))
        fail($sformatf("frames committed (%s), expected (%s)", list_text(hub.commit_log), list_text(expected_commits)));
      // Frame writes already sent after the bad one are owed, and may be completed with a discard
      if (hub.discard_log.size() == 0 || hub.discard_log[0] != expected_error_frame || !discards_follow(expected_error_frame))
        fail($sformatf("frames discarded (%s), expected frame %0d and only later frames", list_text(hub.discard_log), expected_error_frame));
      check_frames("restore with a double error", 1'b0);
    end else begin
      // A job that ended early commits a prefix of the walk, each frame whole
      if (!is_prefix(hub.commit_log, expected_commits) && !is_prefix(hub.commit_log, restore_walk))
        fail($sformatf("frames committed (%s) are not a prefix of the walk", list_text(hub.commit_log)));
      if (!is_prefix(hub.read_log, restore_walk)) fail($sformatf("frames read (%s) are not a prefix of the walk", list_text(hub.read_log)));
      check_frames("restore that ended early", 1'b1);
    end
  endtask

  // Selected bits carry the snapshot, unselected bits keep what the fabric held at the restore
  data_t saved_fabric [int];

  function void save_fabric();
    saved_fabric.delete();
    walk_frames(restore_walk);
    foreach (restore_walk[i]) begin
      /* verilator unroll_disable */
      for (int b = 0; b < FRAME_BEATS; b++) saved_fabric[hub.key(restore_walk[i], b)] = hub.fabric_get(restore_walk[i], b);
    end
  endfunction

  function void check_round_trip();
    int    wrong;
    int    position;
    int    frame;
    data_t mask;
    data_t now;
    wrong    = 0;
    position = 0;
    for (int i = 0; i < table_length; i++) begin
      for (int f = 0; f < entry_frames(table_entries[i]); f++) begin
        frame = entry_start(table_entries[i]) + f;
        /* verilator unroll_disable */
        for (int b = 0; b < FRAME_BEATS; b++) begin
          mask = masks[entry_class(table_entries[i])][b];
          now  = hub.fabric_get(frame, b);
          if ((now & mask) !== (saved_fabric[hub.key(frame, b)] & mask)) wrong++;
          if ((now & ~mask) !== (before_restore[hub.key(frame, b)] & ~mask)) wrong++;
        end
      end
    end
    if (wrong > 0) fail($sformatf("round trip: %0d beats differ from the snapshot or the unselected contents", wrong));
  endfunction

  // --------------------------------------------------------------------------
  // Jobs
  // --------------------------------------------------------------------------

  function void note(string text);
    $display("%0t %s", $time, text);
  endfunction

  realtime ctrl_response_ns = 0.0;

  task prepare_job();
    hub.clear_logs();
    ddr.new_job(image_base);
    clear_activity();
  endtask

  task start_job(int op, bit check_busy = 1'b1, logic [3:0] strobe = 4'hf);
    logic [31:0] status;
    realtime     asked;
    // ERR_FRAME must keep its value through a length error
    if (op == OP_RESTORE && expected_code == CODE_LENGTH_ERROR) begin
      reg_read(REG_ERR_FRAME, status);
      error_frame_before = int'(status);
    end
    prepare_job();
    reg_write(REG_CTRL, (op == OP_RESTORE) ? 32'h3 : 32'h1, strobe);
    ctrl_response_ns = csr.write_response_ns;
    if (check_busy) begin
      // A job that fails at once may already be over. The enables of a
      // restore stay high through its check, and RELEASED with them.
      asked = $realtime;
      reg_read(REG_STATUS, status);
      if (status[0] === 1'b1 && status[1] !== 1'b0) fail($sformatf("STATUS %h just after a start, DONE still set", status));
      if (status[0] === 1'b1 && status[2] !== 1'b0 && !(op == OP_RESTORE && enables_high_since(asked - 4.0 * core_period)))
        fail($sformatf("STATUS %h just after a start, RELEASED still set", status));
      if (status[0] !== 1'b1 && status[1] !== 1'b1) fail($sformatf("STATUS %h just after a start, neither BUSY nor DONE", status));
    end
  endtask

  task wait_job(output logic [31:0] status, input realtime limit_ns = 60000.0);
    realtime deadline;
    deadline = $realtime + limit_ns;
    reg_read(REG_STATUS, status);
    while ((status[0] !== 1'b0 || status[1] !== 1'b1) && $realtime < deadline) begin
      #(20.0);
      reg_read(REG_STATUS, status);
    end
    if (status[0] !== 1'b0 || status[1] !== 1'b1) fail($sformatf("job still running after %0.0f ns, STATUS %h", limit_ns, status));
    // Owed transfers end before DONE rises, and nothing new starts after it
    if (hub_busy || ddr_busy) fail($sformatf("STATUS %h while transfers are owed (hub %b, ddr %b)", status, hub_busy, ddr_busy));
    repeat (3) @(negedge clk_ctl_out);
    if (csr_irq !== irq_enabled) fail($sformatf("csr_irq is %b with DONE set and the enable %b", csr_irq, irq_enabled));
  endtask

  task wait_released(realtime limit_ns = 3000.0);
    realtime     deadline;
    logic [31:0] status;
    deadline = $realtime + limit_ns;
    while (frz_clk_en !== '1 && $realtime < deadline) @(negedge clk_core);
    if (frz_clk_en !== '1) begin
      fail($sformatf("enables %h, not released after %0.0f ns", frz_clk_en, limit_ns));
    end else begin
      reg_read(REG_STATUS, status);
      if (status[2] !== 1'b1) fail($sformatf("STATUS %h with every enable high, RELEASED low", status));
    end
  endtask

  task run_snapshot(int code = CODE_DONE);
    logic [31:0] status;
    predict_snapshot();
    start_job(OP_SNAPSHOT);
    wait_job(status);
    check_snapshot(status);
    expect_value("snapshot status code", int'(status[7:4]), code);
    wait_released();
  endtask

  task run_restore(int restore_bits, int code = CODE_DONE);
    logic [31:0] status;
    reg_write(REG_RESTORE_BITS, 32'(restore_bits));
    predict_restore(restore_bits);
    start_job(OP_RESTORE);
    wait_job(status);
    check_restore(status, restore_bits);
    expect_value("restore status code", int'(status[7:4]), code);
    wait_released();
  endtask

  // --------------------------------------------------------------------------
  // Trigger and resets
  // --------------------------------------------------------------------------

  task set_reset(int which, logic value);
    reset_request[which] = value;
    -> drive_inputs;
  endtask

  task set_trigger(logic value);
    trigger_request = value;
    -> drive_inputs;
  endtask

  // Called at a falling edge of clk_core, so the next rising edge samples the trigger high
  task drive_trigger();
    set_trigger(1'b1);
    repeat (4) @(negedge clk_core);
    set_trigger(1'b0);
    repeat (8) @(negedge clk_core);
  endtask

  task pulse_trigger();
    @(negedge clk_core);
    drive_trigger();
  endtask

  task expect_freeze_latency(string when);
    if (freeze_monitor.trigger_latency < 0 || freeze_monitor.trigger_latency > 4)
      fail($sformatf("%s: enables %h, trigger to freeze %0d cycles", when, frz_clk_en, freeze_monitor.trigger_latency));
    if (frz_clk_en !== '0) fail($sformatf("%s: enables %h after the trigger", when, frz_clk_en));
  endtask

  task power_on_reset();
    set_reset(RESET_CORE, 1'b0);
    set_reset(RESET_CTL, 1'b0);
    set_reset(RESET_CFG, 1'b0);
    set_reset(RESET_NOC, 1'b0);
    #(6.0);
    judge = 1'b1;
    // At power-on the release comes 30.25 ns after the clocks start, at least
    // 250 ps from a rising edge of every clock at both clk_core periods. A
    // release on an edge is taken on that edge or the next by event order alone.
    #(24.25);
    set_reset(RESET_CORE, 1'b1);
    set_reset(RESET_CFG, 1'b1);
    set_reset(RESET_NOC, 1'b1);
    repeat (24) @(posedge clk_core);
    set_reset(RESET_CTL, 1'b1);
    wait_released();
  endtask

  function realtime random_phase(realtime period);
    return period * real'($urandom_range(999)) / 1000.0;
  endfunction

  // --------------------------------------------------------------------------
  // Run: workload
  // --------------------------------------------------------------------------

  function real mean_rate(string what, input longint starts[$]);
    int first;
    int last;
    first = starts.size() / 8;
    last  = starts.size() - 1 - starts.size() / 8;
    if (last - first < 8) begin
      fail($sformatf("%s: only %0d frames", what, starts.size()));
      return 0.0;
    end
    return real'(starts[last] - starts[first]) / real'(last - first);
  endfunction

  task test_workload();
    real         snapshot_mixed;
    real         restore_mixed;
    real         snapshot_full;
    real         restore_full;
    int          regions [64];
    int          density [CLASSES] = '{100, 75, 50, 25, 10, 90, 60, 40, 100, 80, 50, 30, 5, 95, 70, 20};
    int          other;
    int          held;
    int          latency;
    logic [31:0] status;

    watchdog_ns = 150000.0;
    for (int r = 0; r < 64; r++) regions[r] = r;
    for (int r = 63; r > 0; r--) begin
      other          = $urandom_range(r);
      held           = regions[r];
      regions[r]     = regions[other];
      regions[other] = held;
    end

    note("Every region, one to four frames each, every class");
    table_length = 0;
    /* verilator unroll_disable */
    for (int i = 0; i < 64; i++) add_entry(regions[i] * 1000 + $urandom_range(900), 1 + $urandom_range(3), (i + regions[i]) % CLASSES, regions[i]);
    for (int c = 0; c < CLASSES; c++) fill_class(c, density[c]);
    /* verilator unroll_disable */
    for (int r = 0; r < 64; r++) acks.set_region(r, 4.0 + real'($urandom_range(120)) / 10.0);
    load_table();
    load_masks(0, CLASSES);
    set_base(40'h12_3456_7000);
    reg_write(REG_IRQ_ENABLE, 32'h1);
    irq_enabled = 1'b1;
    reg_write(REG_TRIG_CTRL, 32'h1);

    note("Snapshot started by the debug trigger");
    save_fabric();
    predict_snapshot();
    prepare_job();
    pulse_trigger();
    latency = freeze_monitor.trigger_latency;
    expect_freeze_latency("workload trigger");
    $display("FIGURE trigger_to_freeze_cycles %0d", latency);
    wait_job(status);
    check_snapshot(status);
    snapshot_mixed = mean_rate("snapshot", hub.read_start);
    reg_write(REG_IRQ_STATUS, 32'h1);
    repeat (3) @(negedge clk_ctl_out);
    if (csr_irq !== 1'b0) fail("csr_irq still high after DONE was cleared");
    wait_released();

    note("User logic runs, then the snapshot goes back");
    mutate_fabric(3);
    reg_write(REG_RESTORE_BITS, 32'(last_image_bits));
    predict_restore(last_image_bits);
    start_job(OP_RESTORE);
    wait_job(status);
    check_restore(status, last_image_bits);
    check_round_trip();
    restore_mixed = mean_rate("restore", hub.write_start);
    wait_released();

    note("Flip-flops changed after the restore must come back changed");
    mutate_fabric(2);
    run_snapshot();
    reg_write(REG_TRIG_CTRL, 32'h0);

    // Full masks need the most image beats, 22.5 a frame, so both ports run
    // at the NoC's rate limit with eight bursts in flight
    note("Full masks over 48 frames, logic and block RAM");
    table_length = 0;
    for (int i = 0; i < 8; i++) add_entry(30000 + 100 * i, 6, (i % 2 == 0) ? 0 : 8, 8 * i + 3);
    load_table();
    run_snapshot();
    snapshot_full = mean_rate("full-mask snapshot", hub.read_start);
    note($sformatf("AXI4 bursts in flight at most: %0d writes in the full-mask snapshot", ddr.max_writes_out));
    mutate_fabric(3);
    run_restore(last_image_bits);
    restore_full = mean_rate("full-mask restore", hub.write_start);
    note($sformatf("AXI4 bursts in flight at most: %0d reads in the full-mask restore", ddr.max_reads_out));

    note($sformatf("clk_cfg cycles a frame: snapshot %0.2f mixed, %0.2f full; restore %0.2f mixed, %0.2f full",
                   snapshot_mixed, snapshot_full, restore_mixed, restore_full));
    $display("FIGURE snapshot_cycles_per_frame %0.2f", snapshot_mixed > snapshot_full ? snapshot_mixed : snapshot_full);
    $display("FIGURE restore_cycles_per_frame %0.2f", restore_mixed > restore_full ? restore_mixed : restore_full);
  endtask

  // --------------------------------------------------------------------------
  // Run: image lengths
  // --------------------------------------------------------------------------

  task image_round_trip(string name);
    $display("%0t image %s", $time, name);
    load_table();
    run_snapshot();
    mutate_fabric(4);
    run_restore(last_image_bits);
  endtask

  task test_images();
    watchdog_ns = 120000.0;
    fill_class_bits(0, 37);
    /* verilator unroll_disable */
    for (int b = 0; b < FRAME_BEATS; b++) masks[1][b] = mask_with_bits(b < 8 ? 86 : 85);
    fill_class_bits(2, 90);
    for (int b = 0; b < FRAME_BEATS; b++) masks[3][b] = '0;
    fill_class_bits(9, 120);
    load_masks(0, 4);
    load_masks(9, 1);
    set_base(40'h00_8000_0000);

    note("888 bits: seven beats, the last one part filled");
    table_length = 0;
    add_entry(4000, 1, 0, 3);
    image_round_trip("of seven beats");

    note("2048 bits: exactly one burst");
    table_length = 0;
    add_entry(4100, 1, 1, 7);
    image_round_trip("of one whole burst");

    note("140,400 bits: bank A full, bank B with four bursts and eight beats, 112 bits in the last beat");
    table_length = 0;
    add_entry(5000, 40, 2, 12);
    add_entry(6000, 25, 2, 13);
    image_round_trip("ending mid-bank");

    note("69 beats across block RAM and logic frames");
    table_length = 0;
    add_entry(7000, 2, 9, 20);
    add_entry(7100, 1, 0, 21);
    image_round_trip("with block RAM frames");

    note("No bit selected: nothing written, nothing read, frames written back unchanged");
    table_length = 0;
    add_entry(8000, 2, 3, 30);
    image_round_trip("with no selected bit");
    expect_value("image bits of an empty image", last_image_bits, 0);

    pad_levels();
  endtask

  // Frames of classes 4 to 7 select 128, 64, 8 and 1 bits, so a table of them
  // ends its image at any chosen level of the last beat
  function data_t mask_from_bits(int first, int count);
    data_t mask;
    mask = '0;
    for (int i = 0; i < count; i++) mask[(first + 37 * i) % DATA_BITS] = 1'b1;
    return mask;
  endfunction

  function void fill_class_total(int class_index, int total);
    int left;
    int here;
    left = total;
    /* verilator unroll_disable */
    for (int b = 0; b < FRAME_BEATS; b++) begin
      here = (b % 3 == 1) ? 0 : (left > 16 ? 16 : left);
      if (b == FRAME_BEATS - 1) here = left;
      masks[class_index][b] = mask_from_bits($urandom_range(DATA_BITS - 1), here);
      left -= here;
    end
  endfunction

  task pad_levels();
    int counts [4];
    int bits   [4] = '{128, 64, 8, 1};
    int first;
    int frame;
    int level;

    for (int c = 0; c < 4; c++) fill_class_total(4 + c, bits[c]);
    load_masks(4, 4);

    note("The final pad of a snapshot at every level of the last beat, 1 to 127 bits");
    /* verilator unroll_disable */
    for (level = 1; level < BEAT_BITS; level++) begin
      counts[0] = level % 3;
      counts[1] = level / 64;
      counts[2] = (level % 64) / 8;
      counts[3] = level % 8;
      table_length = 0;
      frame = 9000;
      first = level % 4;
      for (int k = 0; k < 4; k++) begin
        if (counts[(first + k) % 4] > 0) begin
          add_entry(frame, counts[(first + k) % 4], 4 + (first + k) % 4, 40 + k);
          frame += 16;
        end
      end
      load_table();
      run_snapshot();
      if (last_image_bits % BEAT_BITS != level)
        fail($sformatf("pad level %0d: the image holds %0d bits", level, last_image_bits));
    end
  endtask

  // --------------------------------------------------------------------------
  // Run: trigger and acknowledges
  // --------------------------------------------------------------------------

  task wait_enables(logic [63:0] value, realtime limit_ns = 30000.0);
    realtime deadline;
    deadline = $realtime + limit_ns;
    @(negedge clk_core);
    while (frz_clk_en !== value && $realtime < deadline) @(negedge clk_core);
    if (frz_clk_en !== value) fail($sformatf("enables never reached %h", value));
  endtask

  task triggered_snapshot(string when);
    logic [31:0] status;
    expect_freeze_latency(when);
    wait_job(status);
    check_snapshot(status);
    wait_released();
  endtask

  function bit read_seen(int frame);
    foreach (hub.read_log[i]) if (hub.read_log[i] == frame) return 1'b1;
    return 1'b0;
  endfunction

  task test_trigger();
    logic [31:0] status;
    int          stuck_frame;
    int          silent_frame;

    watchdog_ns = 80000.0;
    fill_class(2, 50);
    fill_class(9, 60);
    load_masks(2, 1);
    load_masks(9, 1);
    set_base(40'h00_0040_0000);

    note("Logic frames in low regions, block RAM frames in the last regions to be released");
    table_length = 0;
    for (int r = 0; r < 8; r++) add_entry(100 + 10 * r, 1, 2, r);
    for (int r = 56; r < 64; r++) add_entry(1000 + 10 * r, 2, 9, r);
    load_table();
    acks.set_all(6.0);
    for (int r = 56; r < 64; r++) acks.set_region(r, 40.0);
    reg_write(REG_ACK_TIMEOUT, 32'd400);
    stuck_frame  = 1000 + 10 * 60;
    silent_frame = 1000 + 10 * 61;

    note("Not armed: the trigger does nothing");
    prepare_job();
    pulse_trigger();
    if (frz_clk_en !== '1) fail($sformatf("enables %h after a trigger that was not armed", frz_clk_en));
    reg_read(REG_STATUS, status);
    if (status[0] !== 1'b0) fail("trigger started a job while not armed");
    if (hub.read_log.size() != 0) fail("trigger read frames while not armed");

    note("Armed, from idle");
    reg_write(REG_TRIG_CTRL, 32'h1);
    predict_snapshot();
    prepare_job();
    pulse_trigger();
    triggered_snapshot("trigger from idle");

    note("During a release, just after the block RAM regions came up with slow acknowledges");
    start_job(OP_SNAPSHOT);
    wait_enables(64'h0fff_ffff_ffff_ffff);
    prepare_job();
    drive_trigger();
    triggered_snapshot("trigger during a release");

    note("One, two, three and five edges after the last region rose");
    /* verilator unroll_disable */
    for (int gap = 1; gap <= 5; gap++) begin
      if (gap == 4) continue;
      start_job(OP_SNAPSHOT);
      wait_enables('1);
      repeat (gap - 1) @(negedge clk_core);
      prepare_job();
      drive_trigger();
      triggered_snapshot($sformatf("trigger %0d edges after the release", gap));
    end

    // During a running restore: no effect. Once its frames are read, region 60
    // keeps its acknowledge high, so it never reads low after its enable rises.
    mutate_fabric(2);
    reg_write(REG_RESTORE_BITS, 32'(last_image_bits));
    predict_restore(last_image_bits);
    start_job(OP_RESTORE);
    while (hub.commit_log.size() < 3) @(posedge clk_cfg);
    pulse_trigger();
    while (!read_seen(stuck_frame + 1)) @(posedge clk_cfg);
    acks.set_stuck_high(60);
    wait_job(status);
    check_restore(status, last_image_bits);
    wait_released();
    repeat (100) @(negedge clk_core);
    reg_read(REG_STATUS, status);
    if (status[0] !== 1'b0 || frz_clk_en !== '1) fail($sformatf("trigger during a restore left STATUS %h, enables %h", status, frz_clk_en));
    reg_write(REG_TRIG_CTRL, 32'h0);

    note("Acknowledge stuck high, then one that never rises: time-out");
    predict_snapshot();
    expected_code = CODE_ACK_TIMEOUT;
    start_job(OP_SNAPSHOT);
    wait_job(status);
    check_snapshot(status);
    reg_expect(REG_ERR_FRAME, 32'(stuck_frame));
    foreach (hub.read_log[i]) if (hub.read_log[i] == stuck_frame) fail("frame of the stuck region was read");
    wait_released();
    acks.set_region(60, 40.0);

    acks.set_never_rises(61);
    predict_snapshot();
    expected_code = CODE_ACK_TIMEOUT;
    start_job(OP_SNAPSHOT);
    wait_job(status);
    check_snapshot(status);
    reg_expect(REG_ERR_FRAME, 32'(silent_frame));
    foreach (hub.read_log[i]) if (hub.read_log[i] == silent_frame) fail("frame of the silent region was read");
    wait_released();
    acks.set_region(61, 40.0);

    note("Both recover");
    run_snapshot();

    // The frames of every region wait for its own acknowledge, so each
    // synchronizer and frozen flag is on the path of some frame
    note("A block RAM frame in every region, acknowledges of different delays");
    for (int c = 8; c < CLASSES; c++) fill_class(c, 20 + 10 * (c - 8));
    load_masks(8, 8);
    table_length = 0;
    /* verilator unroll_disable */
    for (int r = 0; r < 64; r++) add_entry(20000 + 5 * r, 1 + r % 2, 8 + r % 8, r);
    load_table();
    /* verilator unroll_disable */
    for (int r = 0; r < 64; r++) acks.set_region(r, 2.0 + real'($urandom_range(200)) / 10.0);
    run_snapshot();
    mutate_fabric(2);
    run_restore(last_image_bits);

    // The release times out at each region in turn and raises its enable with
    // the acknowledge still low. The acknowledge rises before the third sample
    // and stays high, so no low sample counts and the next freeze of that
    // region ends in the time-out.
    note("Every region: acknowledge low until its release times out, then high while it runs");
    reg_write(REG_ACK_TIMEOUT, 32'd24);
    acks.set_all(4.0);
    table_length = 0;
    add_entry(100, 1, 2, 0);
    load_table();
    acks.set_late(0);
    run_snapshot();
    /* verilator unroll_disable */
    for (int r = 0; r < 64; r++) begin
      table_length = 0;
      add_entry(40000 + r, 1, 8 + r % 8, r);
      load_table();
      if (r < 63) acks.set_late(r + 1);
      predict_snapshot();
      expected_code = CODE_ACK_TIMEOUT;
      start_job(OP_SNAPSHOT);
      wait_job(status);
      check_snapshot(status);
      reg_expect(REG_ERR_FRAME, 32'(40000 + r));
      if (hub.read_log.size() != 0) fail($sformatf("frame of region %0d read, its acknowledge never low since its enable rose", r));
      wait_released();
      acks.set_region(r, 4.0);
    end

    trigger_after_core_reset();
  endtask

  // --------------------------------------------------------------------------
  // Trigger while a core reset's owed transfers are still open
  // --------------------------------------------------------------------------

  // What the ports owe, as the hub and the DDR model hold it
  function string owed_transfers();
    string items [$];
    string text;
    int    beats;
    if (hub.read_queue.size() > 0)
      items.push_back($sformatf("%0d frame read beats", hub.read_queue.size() * FRAME_BEATS - hub.read_beat));
    if (hub.write_queue.size() > 0)
      items.push_back($sformatf("%0d frame write beats", hub.write_queue.size() * FRAME_BEATS - hub.write_beat));
    if (hub.response_queue.size() > 0) items.push_back($sformatf("%0d frame write responses", hub.response_queue.size()));
    beats = ddr.early_data.size() - ddr.w_beat;
    foreach (ddr.aw_beats[i]) beats += ddr.aw_beats[i];
    if (beats > 0) items.push_back($sformatf("%0d AXI4 write beats", beats));
    if (noc_awvalid === 1'b1) items.push_back("an offered AXI4 write address");
    if (ddr.b_due.size() > 0) items.push_back($sformatf("%0d AXI4 write responses", ddr.b_due.size()));
    beats = -ddr.r_beat;
    foreach (ddr.ar_beats[i]) beats += ddr.ar_beats[i];
    if (beats > 0) items.push_back($sformatf("%0d AXI4 read beats", beats));
    text = "";
    foreach (items[i]) text = (i == 0) ? items[i] : {text, ", ", items[i]};
    return text;
  endfunction

  // The first frame command after the reset, with what the ports still owe
  // once that edge's transfers are done. The logs start again there, since
  // every earlier transfer belongs to the job that the reset ended.
  task wait_first_command(output realtime offered_ns, output string owed, input realtime limit_ns);
    realtime deadline;
    deadline = $realtime + limit_ns;
    do @(negedge clk_cfg);
    while (frm_cmd_valid !== 1'b1 && $realtime < deadline);
    offered_ns = $realtime;
    owed       = owed_transfers();
    hub.clear_logs();
    ddr.new_job(image_base);
  endtask

  task trigger_after_core_reset();
    logic [31:0] status;
    realtime     released_ns;
    realtime     offered_ns;
    string       owed;
    string       first_owed;
    string       what;

    // Full masks fill staging bank A at frame 46 of 64, so image bursts drain
    // while the walk still reads frames
    what = "trigger on the fourth clk_core edge after rst_core_n";
    fill_class(0, 100);
    load_masks(0, 1);
    table_length = 0;
    add_entry(2000, 64, 0, 14);
    load_table();
    reg_write(REG_IRQ_ENABLE, 32'h1);
    irq_enabled = 1'b1;
    reg_write(REG_TRIG_CTRL, 32'h1);
    // The hub takes every command at once, so none is left on offer at the reset
    hub.read_queue_depth = 16;

    note("A trigger on the fourth clk_core edge after rst_core_n, with the owed transfers of the reset still open");
    predict_snapshot();
    start_job(OP_SNAPSHOT);
    wait_traffic(50, 6);
    while (hub.read_queue.size() == 0 || hub.read_beat < 4) @(posedge clk_cfg);
    set_reset(RESET_CORE, 1'b0);
    #(RESET_NS);
    @(negedge clk_core);
    set_reset(RESET_CORE, 1'b1);
    released_ns = $realtime;
    last_image_bits = 0;
    clear_activity();

    // dbg_trig is first sampled on the third edge, so the fourth sees the rising edge
    repeat (3) @(posedge clk_core);
    @(negedge clk_core);
    owed = owed_transfers();
    if (owed == "") fail($sformatf("%s: nothing owed at the trigger", what));
    fork
      drive_trigger();
      wait_first_command(offered_ns, first_owed, 3000.0);
    join
    if (frm_cmd_valid !== 1'b1) begin
      fail($sformatf("%s: no frame command within 3000 ns of the release (enables %h)", what, frz_clk_en));
      wait_released();
    end else begin
      note($sformatf("%s: %s owed at the trigger, first frame command %0.1f ns after the release", what, owed,
                     offered_ns - released_ns));
      if (first_owed != "") fail($sformatf("%s: first frame command offered with %s still owed", what, first_owed));
      if (frz_clk_en !== '0) fail($sformatf("%s: enables %h while the snapshot runs", what, frz_clk_en));
      wait_job(status);
      check_snapshot(status);
      check_release_after_done(what);
      wait_released();
      expect_value($sformatf("freeze enable falls after the release of rst_core_n in %s", what), enable_falls, 0);
    end

    hub.read_queue_depth = 4;
    reg_write(REG_TRIG_CTRL, 32'h0);
    reg_write(REG_IRQ_ENABLE, 32'h0);
    irq_enabled = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Run: SEC-DED errors
  // --------------------------------------------------------------------------

  function beat_t flips_at(int first, int second);
    beat_t flips;
    flips = '0;
    flips[first] = 1'b1;
    if (second >= 0) flips[second] = 1'b1;
    return flips;
  endfunction

  // A beat bit that the mask of this beat leaves out, or selects
  function int pick_bit(data_t mask, bit selected, int avoid);
    int bit_index;
    do bit_index = $urandom_range(DATA_BITS - 1);
    while (mask[bit_index] != selected || bit_index == avoid);
    return bit_index;
  endfunction

  task test_ecc();
    int          frames [$];
    int          frame;
    int          beat;
    int          first;
    data_t       mask;
    logic [31:0] status;

    watchdog_ns = 60000.0;
    fill_class(1, 50);
    fill_class(4, 35);
    fill_class(10, 70);
    load_masks(1, 1);
    load_masks(4, 1);
    load_masks(10, 1);
    set_base(40'h00_0100_0000);
    table_length = 0;
    for (int i = 0; i < 8; i++) add_entry(300 + 3 * i, 2, (i % 3 == 0) ? 1 : (i % 3 == 1) ? 4 : 10, 8 * i);
    load_table();
    walk_frames(frames);

    note("Snapshot: single errors anywhere in the beat, double errors in and out of the mask");
    for (int k = 0; k < 30; k++) hub.inject_set(frames[$urandom_range(frames.size() - 1)], $urandom_range(23), flips_at($urandom_range(127), -1));
    mask = masks[class_of_walk(3)][5];
    first = pick_bit(mask, 1'b1, -1);
    hub.inject_set(frames[3], 5, flips_at(first, pick_bit(mask, 1'b1, first)));
    mask = masks[class_of_walk(7)][0];
    first = pick_bit(mask, 1'b0, -1);
    hub.inject_set(frames[7], 0, flips_at(first, pick_bit(mask, 1'b0, first)));
    hub.inject_set(frames[9], 23, flips_at(121, 127));
    hub.inject_set(frames[9], 11, flips_at(pick_bit(masks[class_of_walk(9)][11], 1'b1, -1), 124));
    hub.inject_set(frames[12], 17, flips_at(60, 125));
    run_snapshot();
    hub.inject_clear();

    note("Restore with single errors on the frames read back");
    mutate_fabric(3);
    for (int k = 0; k < 20; k++) hub.inject_set(frames[$urandom_range(frames.size() - 1)], $urandom_range(23), flips_at($urandom_range(127), -1));
    run_restore(last_image_bits);
    hub.inject_clear();

    note("Restore meets a double error in unselected bits: that frame is discarded and the job stops");
    mutate_fabric(3);
    frame = frames[10];
    beat  = 6;
    mask  = masks[class_of_walk(10)][beat];
    first = pick_bit(mask, 1'b0, -1);
    hub.inject_set(frame, beat, flips_at(first, pick_bit(mask, 1'b0, first)));
    run_restore(last_image_bits, CODE_DOUBLE_ERROR);
    hub.inject_clear();

    note("Clean restore afterwards");
    run_restore(last_image_bits);
  endtask

  // --------------------------------------------------------------------------
  // Run: AXI4 error responses
  // --------------------------------------------------------------------------

  task test_noc_error();
    logic [31:0] status;
    int          bursts;

    watchdog_ns = 60000.0;
    fill_class(0, 100);
    fill_class(5, 80);
    load_masks(0, 1);
    load_masks(5, 1);
    set_base(40'h00_2000_0000);
    table_length = 0;
    add_entry(900, 24, 0, 1);
    add_entry(1900, 16, 5, 2);
    load_table();

    note("SLVERR on the fifth write burst, with later bursts in flight");
    predict_snapshot();
    expected_code = CODE_NOC_ERROR;
    start_job(OP_SNAPSHOT);
    ddr.error_write_burst = 4;
    wait_job(status);
    check_snapshot(status);
    wait_released();
    ddr.error_write_burst = -1;

    note("The next job counts only its own responses");
    run_snapshot();
    bursts = ddr.write_bursts;

    note("SLVERR on the last write response of an image");
    predict_snapshot();
    expected_code = CODE_NOC_ERROR;
    start_job(OP_SNAPSHOT);
    ddr.error_write_burst = bursts - 1;
    wait_job(status);
    check_snapshot(status);
    wait_released();
    ddr.error_write_burst = -1;
    run_snapshot();

    note("SLVERR on the fourth read burst of a restore");
    mutate_fabric(3);
    reg_write(REG_RESTORE_BITS, 32'(last_image_bits));
    predict_restore(last_image_bits);
    expected_code = CODE_NOC_ERROR;
    start_job(OP_RESTORE);
    ddr.error_read_burst = 3;
    wait_job(status);
    check_restore(status, last_image_bits);
    wait_released();
    ddr.error_read_burst = -1;
    run_restore(last_image_bits);

    // Eight responses back to back fill the response crossing, so the port
    // queues them while the core drains it
    note("Write responses returned eight at a time");
    ddr.response_batch = 8;
    run_snapshot();

    note("SLVERR at each place in a batch of eight responses");
    /* verilator unroll_disable */
    for (int place = 0; place < 8; place++) begin
      predict_snapshot();
      expected_code = CODE_NOC_ERROR;
      start_job(OP_SNAPSHOT);
      ddr.error_write_burst = 8 + place;
      wait_job(status);
      check_snapshot(status);
      wait_released();
      ddr.error_write_burst = -1;
    end
    ddr.response_batch = 0;
    run_snapshot();

    // With clk_core at half its rate the response crossing stays full for
    // several cycles, so a batch queues at the AXI4 port
    note("SLVERR at each place in a batch of eight, clk_core at half its rate");
    table_length = 0;
    add_entry(900, 12, 0, 1);
    load_table();
    change_core_period(2.0 * core_period);
    ddr.response_batch = 8;
    run_snapshot();
    /* verilator unroll_disable */
    for (int place = 0; place < 8; place++) begin
      predict_snapshot();
      expected_code = CODE_NOC_ERROR;
      start_job(OP_SNAPSHOT);
      ddr.error_write_burst = 8 + place;
      wait_job(status);
      check_snapshot(status);
      wait_released();
      ddr.error_write_burst = -1;
    end
    ddr.response_batch = 0;
    change_core_period(core_period / 2.0);
    run_snapshot();

    snapshots_with_address_after_data();
    snapshots_with_paced_beats();
  endtask

  // --------------------------------------------------------------------------
  // Snapshot with an AXI4 slave that waits for WVALID before AWREADY
  // --------------------------------------------------------------------------

  localparam longint  AW_AFTER_W_BASE = 40'h00_0e00_0000;
  localparam realtime OFFER_LIMIT_NS  = 5000.0;

  task snapshot_with_address_after_data(string what);
    logic [31:0] status;
    bit          ended;
    predict_snapshot();
    start_job(OP_SNAPSHOT);
    wait_job_or_reset(status, ended, 10000.0, RESET_NOC, what);
    if (ended) begin
      check_snapshot(status);
      expect_value($sformatf("status code of %s", what), int'(status[7:4]), CODE_DONE);
    end
    wait_released();
  endtask

  // rst_core_n falls half a clk_noc cycle after a write beat appears, so the
  // beat, and perhaps its address, are held through the reset
  task core_reset_on_write_beat(int beat);
    logic [31:0] status;
    realtime     deadline;
    string       what;

    what = $sformatf("rst_core_n with image beat %0d on offer", beat);
    predict_snapshot();
    expected_code = CODE_CORE_RESET;
    start_job(OP_SNAPSHOT);
    deadline = $realtime + OFFER_LIMIT_NS;
    do @(negedge clk_noc);
    while (!(noc_wvalid === 1'b1 && ddr.data_beats == beat) && $realtime < deadline);
    if (noc_wvalid !== 1'b1 || ddr.data_beats != beat) begin
      fail($sformatf("%s: beat not offered within %0.0f ns (%0d beats taken, noc_awvalid %b noc_wvalid %b)",
                     what, OFFER_LIMIT_NS, ddr.data_beats, noc_awvalid, noc_wvalid));
      set_reset(RESET_NOC, 1'b0);
      #(RESET_NS);
      set_reset(RESET_NOC, 1'b1);
      wait_job(status);
      wait_released();
      return;
    end
    set_reset(RESET_CORE, 1'b0);
    #(RESET_NS);
    set_reset(RESET_CORE, 1'b1);
    last_image_bits = 0;
    wait_released();
    reg_read(REG_STATUS, status);
    check_snapshot(status);
  endtask

  task snapshots_with_address_after_data();
    watchdog_ns        = $realtime + 80000.0;
    hub.read_latency   = 0;
    ddr.latency_ns     = 0.0;
    ddr.aw_waits_for_w = 1'b1;
    set_base(AW_AFTER_W_BASE);
    fill_class_bits(2, 48);
    load_masks(2, 1);

    note("Snapshot of two frames, 18 beats, with an AXI4 slave that raises AWREADY only with WVALID high");
    table_length = 0;
    add_entry(40, 2, 2, 3);
    load_table();
    snapshot_with_address_after_data("two-frame snapshot with AWREADY after WVALID");

    note("Snapshot of 63 beats, the last burst of 15, with AWREADY only with WVALID high");
    table_length = 0;
    add_entry(40, 2, 2, 3);
    add_entry(1000, 2, 0, 4);
    load_table();
    snapshot_with_address_after_data("63-beat snapshot with AWREADY after WVALID");

    note("rst_core_n with a write beat on offer, first, mid-burst and first of the second burst, AWREADY only with WVALID high");
    core_reset_on_write_beat(0);
    core_reset_on_write_beat(7);
    core_reset_on_write_beat(16);

    ddr.aw_waits_for_w    = 1'b0;
    ddr.aw_waits_for_last = 1'b1;
    note("Snapshot of 63 beats, the last burst of 15, with an AXI4 slave that raises AWREADY only with a WLAST beat");
    table_length = 0;
    add_entry(40, 2, 2, 3);
    add_entry(1000, 2, 0, 4);
    load_table();
    snapshot_with_address_after_data("63-beat snapshot with AWREADY only with WLAST");
    note($sformatf("63-beat snapshot with AWREADY only with WLAST: %0d bursts, up to %0d beats taken ahead of their address",
                   ddr.write_bursts, ddr.max_early_beats));
    ddr.aw_waits_for_last = 1'b0;

    ddr.latency_ns     = 100.0;
    hub.read_latency   = 6;
    run_snapshot();
  endtask

  // --------------------------------------------------------------------------
  // Snapshots with an AXI4 slave that paces write beats
  // --------------------------------------------------------------------------

  localparam longint PACED_BASE = 40'h00_0e10_0000;

  int paced_offers [1:3];

  // Images of 41, 54 and 63 beats, three or four bursts each
  task paced_snapshots(string what, logic [15:0] pattern, int cycles, int gap, int low_percent);
    int offers [1:3];

    ddr.wready_pattern     = pattern;
    ddr.pattern_cycles     = cycles;
    ddr.wlast_gap_cycles   = gap;
    ddr.wready_low_percent = low_percent;
    offers = '{0, 0, 0};
    /* verilator unroll_disable */
    for (int image = 0; image < 3; image++) begin
      table_length = 0;
      case (image)
        0: begin
          add_entry(40, 2, 2, 3);
          add_entry(1000, 1, 0, 4);
        end
        1: begin
          add_entry(1000, 2, 0, 4);
          add_entry(40, 1, 2, 3);
        end
        default: begin
          add_entry(40, 2, 2, 3);
          add_entry(1000, 2, 0, 4);
        end
      endcase
      load_table();
      run_snapshot();
      for (int owed = 1; owed <= 3; owed++) offers[owed] += ddr.offers_after_last[owed];
    end
    for (int owed = 1; owed <= 3; owed++) paced_offers[owed] += offers[owed];
    note($sformatf("%s: %0d write addresses offered just after a WLAST beat, with 1, 2 and 3 or more bursts owing beats at that edge %0d, %0d and %0d times",
                   what, offers[1] + offers[2] + offers[3], offers[1], offers[2], offers[3]));
  endtask

  // Eight write bursts outstanding hold the next address until a response
  // returns, which a long response latency lets meet a WLAST beat.
  task long_paced_snapshot();
    int offers;

    ddr.wready_pattern     = 16'b01;
    ddr.pattern_cycles     = 2;
    ddr.wlast_gap_cycles   = 0;
    ddr.wready_low_percent = 0;
    ddr.latency_ns         = 300.0;
    table_length = 0;
    add_entry(1000, 8, 0, 4);
    load_table();
    run_snapshot();
    ddr.latency_ns = 100.0;
    offers = ddr.offers_after_last[1] + ddr.offers_after_last[2] + ddr.offers_after_last[3];
    for (int owed = 1; owed <= 3; owed++) paced_offers[owed] += ddr.offers_after_last[owed];
    note($sformatf("Eight frames with WREADY one cycle in two and 300 ns to each response: %0d write addresses offered just after a WLAST beat, with 1, 2 and 3 or more bursts owing beats at that edge %0d, %0d and %0d times",
                   offers, ddr.offers_after_last[1], ddr.offers_after_last[2], ddr.offers_after_last[3]));
  endtask

  task snapshots_with_paced_beats();
    set_base(PACED_BASE);
    paced_offers     = '{0, 0, 0};
    ddr.paced_writes = 1'b1;

    note("Snapshots of 41, 54 and 63 beats with AWREADY high and WREADY paced, so a new write address can meet a WLAST beat");
    paced_snapshots("WREADY one cycle in two", 16'b01, 2, 0, 0);
    paced_snapshots("WREADY two cycles in three", 16'b011, 3, 0, 0);
    paced_snapshots("WREADY one cycle in four", 16'b0001, 4, 0, 0);
    paced_snapshots("WREADY low for four cycles after each WLAST", 16'b1, 1, 4, 0);
    paced_snapshots("WREADY low in 40 percent of cycles, seeded", 16'b1, 1, 0, 40);
    long_paced_snapshot();

    ddr.paced_writes = 1'b0;
    if (paced_offers[1] + paced_offers[2] + paced_offers[3] == 0)
      fail("paced write beats: no write address was offered just after an edge that took a WLAST beat");
  endtask

  // --------------------------------------------------------------------------
  // Run: register map
  // --------------------------------------------------------------------------

  task test_register_map();
    logic [11:0] unmapped  [6] = '{12'h03C, 12'h04C, 12'h060, 12'h0FC, 12'h800, 12'hFFC};
    logic [11:0] unaligned [6] = '{12'h001, 12'h002, 12'h00E, 12'h019, 12'h045, 12'h05F};
    logic [31:0] value;
    logic [31:0] id;

    note("Reset values");
    reg_expect(REG_ID, 32'h5352_0001);
    reg_expect(REG_CTRL, 32'h0);
    reg_expect(REG_STATUS, 32'h4);
    reg_expect(REG_IRQ_ENABLE, 32'h0);
    reg_expect(REG_IRQ_STATUS, 32'h0);
    reg_expect(REG_TRIG_CTRL, 32'h0);
    reg_expect(REG_TABLE_LEN, 32'h0);
    reg_expect(REG_BASE_LO, 32'h0);
    reg_expect(REG_BASE_HI, 32'h0);
    reg_expect(REG_RESTORE_BITS, 32'h0);
    reg_expect(REG_ACK_TIMEOUT, 32'd4096);
    reg_expect(REG_IMAGE_BITS, 32'h0);
    reg_expect(REG_ERR_FRAME, 32'h0);
    reg_expect(REG_DERR_COUNT, 32'h0);
    reg_expect(REG_CORR_COUNT, 32'h0);
    reg_expect(REG_TABLE_INDEX, 32'h0);
    reg_expect(REG_TABLE_DATA, 32'h0);
    reg_expect(REG_MASK_INDEX, 32'h0);
    reg_expect(REG_MASK_DATA0, 32'h0);
    reg_expect(REG_MASK_DATA1, 32'h0);
    reg_expect(REG_MASK_DATA2, 32'h0);
    reg_expect(REG_MASK_DATA3, 32'h0);

    note("Field widths");
    reg_write(REG_IRQ_ENABLE, 32'hffff_ffff);
    reg_expect(REG_IRQ_ENABLE, 32'h1);
    reg_write(REG_IRQ_ENABLE, 32'h0);
    reg_write(REG_TRIG_CTRL, 32'hffff_fffe);
    reg_expect(REG_TRIG_CTRL, 32'h0);
    reg_write(REG_TABLE_LEN, 32'h0000_0100);
    reg_expect(REG_TABLE_LEN, 32'h100);
    reg_write(REG_TABLE_LEN, 32'hffff_fe0b);
    reg_expect(REG_TABLE_LEN, 32'h00b);
    reg_write(REG_BASE_LO, 32'hffff_ffff);
    reg_expect(REG_BASE_LO, 32'hffff_f000);
    reg_write(REG_BASE_HI, 32'hffff_ffff);
    reg_expect(REG_BASE_HI, 32'h0000_00ff);
    reg_write(REG_RESTORE_BITS, 32'hffff_ffff);
    reg_expect(REG_RESTORE_BITS, 32'h03ff_ffff);
    reg_write(REG_ACK_TIMEOUT, 32'hffff_ffff);
    reg_expect(REG_ACK_TIMEOUT, 32'h0000_ffff);
    reg_write(REG_TABLE_INDEX, 32'hffff_ff3c);
    reg_expect(REG_TABLE_INDEX, 32'h3c);
    reg_write(REG_MASK_INDEX, 32'hffff_fff6);
    reg_expect(REG_MASK_INDEX, 32'h1f6);
    reg_write(REG_MASK_DATA0, 32'hffff_ffff);
    reg_expect(REG_MASK_DATA0, 32'hffff_ffff);
    reg_write(REG_MASK_DATA1, 32'h8765_4321);
    reg_expect(REG_MASK_DATA1, 32'h8765_4321);
    reg_write(REG_MASK_DATA2, 32'h0f0f_f0f0);
    reg_expect(REG_MASK_DATA2, 32'h0f0f_f0f0);

    note("Byte strobes");
    reg_write(REG_RESTORE_BITS, 32'h0);
    reg_write(REG_RESTORE_BITS, 32'h1234_5678, 4'b0101);
    reg_expect(REG_RESTORE_BITS, 32'h0034_0078);
    reg_write(REG_RESTORE_BITS, 32'haabb_ccdd, 4'b1010);
    reg_expect(REG_RESTORE_BITS, 32'h0234_cc78);
    reg_write(REG_ACK_TIMEOUT, 32'h0000_1234);
    reg_write(REG_ACK_TIMEOUT, 32'hffff_ff56, 4'b0001);
    reg_expect(REG_ACK_TIMEOUT, 32'h0000_1256);
    reg_write(REG_BASE_LO, 32'h1234_5678, 4'b1000);
    reg_expect(REG_BASE_LO, 32'h12ff_f000);
    reg_write(REG_MASK_DATA1, 32'h0000_0000, 4'b0110);
    reg_expect(REG_MASK_DATA1, 32'h8700_0021);

    note("Unmapped and unaligned offsets");
    reg_write(REG_TABLE_LEN, 32'h0000_0020);
    reg_write(REG_TABLE_INDEX, 32'h0000_0010);
    /* verilator unroll_disable */
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hdead_beef, 4'hf, SLVERR);
      reg_expect(unmapped[i], 32'h0, SLVERR);
    end
    /* verilator unroll_disable */
    foreach (unaligned[i]) begin
      reg_write(unaligned[i], 32'h0000_0055, 4'hf, SLVERR);
      reg_expect(unaligned[i], 32'h0, SLVERR);
    end
    reg_expect(REG_TABLE_LEN, 32'h20);
    reg_expect(REG_TABLE_INDEX, 32'h10);
    reg_expect(REG_MASK_INDEX, 32'h1f6);
    reg_expect(REG_RESTORE_BITS, 32'h0234_cc78);

    note("Read-only registers ignore writes");
    reg_write(REG_ID, 32'h0);
    reg_expect(REG_ID, 32'h5352_0001);
    reg_write(REG_IMAGE_BITS, 32'h1234);
    reg_expect(REG_IMAGE_BITS, 32'h0);
    reg_write(REG_STATUS, 32'hffff_ffff);
    reg_expect(REG_STATUS, 32'h4);

    note("A read and a write at once");
    fork
      reg_write(REG_BASE_HI, 32'h0000_0042);
      reg_read(REG_ID, id);
    join
    if (id !== 32'h5352_0001) fail($sformatf("ID read beside a write returned %h", id));
    reg_expect(REG_BASE_HI, 32'h42);
  endtask

  task test_windows();
    data_t       stored;

    note("TABLE_INDEX wraps after entry 255");
    reg_write(REG_TABLE_INDEX, 32'd255);
    reg_write(REG_TABLE_DATA, 32'h0012_3456);
    reg_expect(REG_TABLE_INDEX, 32'd0);
    reg_write(REG_TABLE_DATA, 32'h0000_0000, 4'b0000);
    reg_expect(REG_TABLE_INDEX, 32'd1);

    note("MASK_INDEX runs from beat 23 to the next class and from class 15 to class 0");
    reg_write(REG_MASK_INDEX, {23'h0, 4'd3, 5'd22});
    reg_write(REG_MASK_DATA3, 32'h00ab_cdef);
    reg_expect(REG_MASK_INDEX, {23'h0, 4'd3, 5'd23});
    reg_write(REG_MASK_DATA3, 32'h0000_0000, 4'b0001);
    reg_expect(REG_MASK_INDEX, {23'h0, 4'd4, 5'd0});
    reg_expect(REG_MASK_DATA3, 32'h00ab_cd00);
    reg_write(REG_MASK_INDEX, {23'h0, 4'd15, 5'd23});
    reg_write(REG_MASK_DATA3, 32'h0000_0001);
    reg_expect(REG_MASK_INDEX, 32'h0);
    reg_expect(REG_MASK_DATA3, 32'h0000_0001);
  endtask

  // Every byte lane of every RW register, written alone, changes only that lane.
  // The bus keeps the last data between writes, so a lane that loads when it
  // should not picks up bits that were meant for another lane or register.
  localparam int RW_REGISTERS = 12;

  logic [11:0] rw_address [RW_REGISTERS] = '{REG_IRQ_ENABLE, REG_TRIG_CTRL, REG_TABLE_LEN, REG_BASE_LO, REG_BASE_HI,
                                              REG_RESTORE_BITS, REG_ACK_TIMEOUT, REG_TABLE_INDEX, REG_MASK_INDEX,
                                              REG_MASK_DATA0, REG_MASK_DATA1, REG_MASK_DATA2};
  logic [31:0] rw_field   [RW_REGISTERS] = '{32'h0000_0001, 32'h0000_0001, 32'h0000_01ff, 32'hffff_f000, 32'h0000_00ff,
                                              32'h03ff_ffff, 32'h0000_ffff, 32'h0000_00ff, 32'h0000_01ff,
                                              32'hffff_ffff, 32'hffff_ffff, 32'hffff_ffff};
  logic [31:0] rw_held    [RW_REGISTERS];

  task check_rw_registers(string when);
    logic [31:0] data;
    /* verilator unroll_disable */
    for (int r = 0; r < RW_REGISTERS; r++) begin
      reg_read(rw_address[r], data);
      if (data !== rw_held[r]) fail($sformatf("%s: register %h reads %h, expected %h", when, rw_address[r], data, rw_held[r]));
    end
  endtask

  task write_lanes(int r, logic [31:0] data);
    logic [31:0] lane_bits;
    /* verilator unroll_disable */
    for (int lane = 0; lane < 4; lane++) begin
      lane_bits  = 32'hff << (8 * lane);
      reg_write(rw_address[r], data, 4'(1 << lane));
      rw_held[r] = ((rw_held[r] & ~lane_bits) | (data & lane_bits)) & rw_field[r];
      reg_expect(rw_address[r], rw_held[r]);
    end
  endtask

  task test_isolation();
    logic [31:0] ones;

    note("Each byte lane of each RW register written alone, the other registers holding the opposite value");
    /* verilator unroll_disable */
    for (int r = 0; r < RW_REGISTERS; r++) begin
      reg_write(rw_address[r], 32'h0);
      rw_held[r] = '0;
    end
    check_rw_registers("after clearing every RW register");
    /* verilator unroll_disable */
    for (int r = 0; r < RW_REGISTERS; r++) begin
      // MASK_INDEX keeps its beat field within 0 to 23, TABLE_LEN within 256 entries
      ones = (rw_address[r] == REG_MASK_INDEX) ? 32'hffff_fff7
           : (rw_address[r] == REG_TABLE_LEN)  ? 32'hffff_feff : 32'hffff_ffff;
      write_lanes(r, ones);
      check_rw_registers($sformatf("after setting register %h lane by lane", rw_address[r]));
    end
    /* verilator unroll_disable */
    for (int r = 0; r < RW_REGISTERS; r++) begin
      write_lanes(r, 32'h0);
      check_rw_registers($sformatf("after clearing register %h lane by lane", rw_address[r]));
    end
    reg_write(REG_ACK_TIMEOUT, 32'd4096);
  endtask

  task test_registers();
    logic [31:0] status;
    logic [31:0] value;
    int          stored_index;

    watchdog_ns = 60000.0;
    vary_write_order = 1'b1;
    test_register_map();
    test_windows();
    test_isolation();

    note("Small jobs with the interrupt");
    fill_class(2, 40);
    fill_class(11, 65);
    load_masks(2, 1);
    load_masks(11, 1);
    set_base(40'h03_0000_1000);
    table_length = 0;
    add_entry(10, 3, 2, 4);
    add_entry(65533, 3, 11, 5);
    add_entry(200, 2, 11, 6);
    load_table();
    reg_write(REG_IRQ_ENABLE, 32'h1);
    irq_enabled = 1'b1;
    run_snapshot();
    reg_expect(REG_IRQ_STATUS, 32'h1);
    reg_write(REG_IRQ_STATUS, 32'h0);
    reg_expect(REG_IRQ_STATUS, 32'h1);
    if (csr_irq !== 1'b1) fail("csr_irq low with DONE and its enable set");
    reg_write(REG_IRQ_ENABLE, 32'h0);
    repeat (3) @(negedge clk_ctl_out);
    if (csr_irq !== 1'b0) fail("csr_irq high with its enable clear");
    reg_write(REG_IRQ_ENABLE, 32'h1);
    reg_write(REG_IRQ_STATUS, 32'h1);
    reg_expect(REG_IRQ_STATUS, 32'h0);
    reg_read(REG_STATUS, status);
    if (status[1] !== 1'b0) fail($sformatf("STATUS %h after DONE was cleared", status));
    repeat (3) @(negedge clk_ctl_out);
    if (csr_irq !== 1'b0) fail("csr_irq high after DONE was cleared");

    note("CTRL with START clear does nothing");
    prepare_job();
    reg_write(REG_CTRL, 32'h2);
    repeat (40) @(negedge clk_ctl_out);
    reg_expect(REG_STATUS, {24'h0, 4'(CODE_DONE), 4'h4});
    if (hub.read_log.size() != 0) fail("CTRL without START read frames");

    note("A start with no strobes still acts, and the windows refuse writes while it runs");
    reg_write(REG_MASK_INDEX, {23'h0, 4'd2, 5'd4});
    reg_write(REG_MASK_DATA3, 32'h0000_00aa);
    masks[2][4] = {24'h0000aa, masks[11][23][95:0]};
    stored_index = 1;
    reg_write(REG_TABLE_INDEX, 32'(stored_index));
    predict_snapshot();
    start_job(OP_SNAPSHOT, 1'b1, 4'b0000);
    reg_write(REG_CTRL, 32'h1, 4'hf, SLVERR);
    reg_write(REG_CTRL, 32'h3, 4'hf, SLVERR);
    reg_write(REG_TABLE_DATA, table_entry(0, 64, 3, 1), 4'hf, SLVERR);
    reg_write(REG_MASK_DATA3, 32'h00ff_ffff, 4'hf, SLVERR);
    reg_read(REG_STATUS, status);
    if (status[0] !== 1'b1) fail($sformatf("STATUS %h while a job runs", status));
    reg_expect(REG_TABLE_INDEX, 32'(stored_index));
    reg_expect(REG_MASK_INDEX, {23'h0, 4'd2, 5'd5});
    reg_expect(REG_MASK_DATA3, 32'h0000_00aa);
    wait_job(status);
    check_snapshot(status);
    wait_released();
    reg_write(REG_IRQ_ENABLE, 32'h0);
    irq_enabled = 1'b0;
    run_snapshot();

    note("An entry that runs past frame 65535 ends the job before any of its frames");
    table_length = 0;
    add_entry(40, 2, 2, 9);
    add_entry(65500, 64, 11, 10);
    add_entry(50, 1, 2, 11);
    load_table();
    run_snapshot(CODE_TABLE_ERROR);
    foreach (hub.read_log[i]) begin
      if (hub.read_log[i] >= 65500 || hub.read_log[i] < 28) fail($sformatf("frame %0d of the wrapping entry was read", hub.read_log[i]));
    end

    note("Status of the last job stays until the next one");
    reg_read(REG_STATUS, value);
    expect_value("STATUS code after a table error", int'(value[7:4]), CODE_TABLE_ERROR);
  endtask

  // --------------------------------------------------------------------------
  // Run: hazards and back-pressure
  // --------------------------------------------------------------------------

  task test_hazard();
    watchdog_ns = 80000.0;
    fill_class(1, 55);
    fill_class(2, 100);
    fill_class(3, 15);
    fill_class(12, 45);
    load_masks(1, 3);
    load_masks(12, 1);
    set_base(40'h00_0300_0000);

    note("Frames that come back while their own write is still outstanding");
    table_length = 0;
    add_entry(100, 4, 1, 5);
    add_entry(101, 2, 1, 5);
    add_entry(200, 1, 2, 6);
    add_entry(200, 1, 2, 6);
    add_entry(200, 1, 3, 6);
    add_entry(300, 6, 12, 7);
    add_entry(303, 1, 12, 7);
    load_table();
    hub.response_latency = 90;
    run_snapshot();
    mutate_fabric(3);
    run_restore(last_image_bits);

    note("Random back-pressure on both ports");
    hub.response_latency = 10;
    hub.stall_percent = 25;
    ddr.stall_percent = 25;
    mutate_fabric(3);
    run_snapshot();
    mutate_fabric(3);
    run_restore(last_image_bits);
    hub.stall_percent = 0;
    ddr.stall_percent = 0;

    note("Image length against the table");
    table_length = 0;
    add_entry(500, 3, 1, 8);
    add_entry(600, 2, 3, 9);
    load_table();
    run_snapshot();
    run_restore(((last_image_bits + 127) / 128 - 1) * 128, CODE_LENGTH_ERROR);
    run_restore(((last_image_bits + 127) / 128 + 1) * 128, CODE_LENGTH_ERROR);
    if (last_image_bits % 128 != 1) run_restore(last_image_bits - 1, CODE_LENGTH_ERROR);
    if (last_image_bits % 128 != 0 && last_image_bits % 128 <= 124) run_restore(last_image_bits + 3, CODE_LENGTH_ERROR);
    run_restore(last_image_bits);

    // Read beats then arrive faster than the core takes them, so the read data
    // crossing fills and the AXI4 master must hold RREADY low
    note("clk_core at a third of its rate, below clk_noc and clk_cfg");
    change_core_period(3.0 * core_period);
    table_length = 0;
    add_entry(700, 12, 2, 10);
    add_entry(800, 4, 12, 11);
    load_table();
    run_snapshot();
    mutate_fabric(3);
    run_restore(last_image_bits);
    ddr.stall_percent = 20;
    mutate_fabric(3);
    run_restore(last_image_bits);
    ddr.stall_percent = 0;
    change_core_period(core_period / 3.0);
    run_snapshot();

    restores_with_serial_hub();
    restores_with_paced_hub();
  endtask

  // --------------------------------------------------------------------------
  // Restore with a hub that executes one command at a time
  // --------------------------------------------------------------------------

  localparam longint SERIAL_BASE = 40'h00_0d00_0000;

  // Image beats at the base, as an earlier snapshot would have left them
  function void place_image(int bits);
    for (int j = 0; j < (bits + BEAT_BITS - 1) / BEAT_BITS; j++)
      ddr.memory_set(image_base + 16 * j, {$urandom, $urandom, $urandom, $urandom});
  endfunction

  // A job that the ports hold up is reported, then ended by the reset of one
  // port, so that the run goes on
  task wait_job_or_reset(output logic [31:0] status, output bit ended, input realtime limit_ns, input int port,
                         input string what);
    realtime deadline;
    string   ports;
    deadline = $realtime + limit_ns;
    reg_read(REG_STATUS, status);
    while ((status[0] !== 1'b0 || status[1] !== 1'b1) && $realtime < deadline) begin
      #(20.0);
      reg_read(REG_STATUS, status);
    end
    ended = status[0] === 1'b0 && status[1] === 1'b1;
    if (!ended) begin
      ports = $sformatf("frm_cmd_valid %b write %b, frm_rd_valid %b ready %b, noc_awvalid %b noc_wvalid %b",
                        frm_cmd_valid, frm_cmd_write, frm_rd_valid, frm_rd_ready, noc_awvalid, noc_wvalid);
      fail($sformatf("%s: job still running after %0.0f ns, STATUS %h (%s, hub has %0d read and %0d write beats left)",
                     what, limit_ns, status, ports, hub.read_queue.size() * FRAME_BEATS - hub.read_beat,
                     hub.write_queue.size() * FRAME_BEATS - hub.write_beat));
      set_reset(port, 1'b0);
      #(RESET_NS);
      set_reset(port, 1'b1);
    end
    wait_job(status);
  endtask

  task serial_restore(int mode, int restore_bits, realtime limit_ns, string what);
    logic [31:0] status;
    bit          ended;

    hub.command_mode = mode;
    hub.read_latency = 0;
    hub.read_spread  = 2;
    reg_write(REG_RESTORE_BITS, 32'(restore_bits));
    predict_restore(restore_bits);
    start_job(OP_RESTORE);
    wait_job_or_reset(status, ended, limit_ns, RESET_CFG, what);
    if (ended) begin
      check_restore(status, restore_bits);
      expect_value($sformatf("status code of %s", what), int'(status[7:4]), CODE_DONE);
    end
    wait_released();
    hub.command_mode = hub.COMMANDS_OVERLAP;
    hub.read_latency = 6;
    hub.read_spread  = 0;
  endtask

  task restores_with_serial_hub();
    set_base(SERIAL_BASE);

    note("Restore of one full-mask frame with a hub that takes a command only once no beat is left to transfer");
    for (int b = 0; b < FRAME_BEATS; b++) masks[0][b] = '1;
    load_masks(0, 1);
    table_length = 0;
    add_entry(16'h16, 1, 0, 0);
    load_table();
    place_image(2880);
    mutate_fabric(3);
    serial_restore(hub.COMMANDS_SERIAL, 2880, 10000.0, "one-frame restore with a serial hub");

    note("Restore of 12 frames of five classes with a hub that also waits for each frame write response");
    table_length = 0;
    add_entry(16'h120, 3, 0, 12);
    add_entry(16'h140, 2, 1, 13);
    add_entry(16'h160, 4, 12, 14);
    add_entry(16'h180, 1, 3, 15);
    add_entry(16'h1a0, 2, 2, 16);
    load_table();
    place_image(int'(table_bits()));
    mutate_fabric(3);
    serial_restore(hub.COMMANDS_ANSWERED, int'(table_bits()), 20000.0, "12-frame restore with a hub that waits for responses");
  endtask

  // --------------------------------------------------------------------------
  // Restore with a hub that paces read beats on write beats
  // --------------------------------------------------------------------------

  task paced_restore(int pacing, string what);
    logic [31:0] status;
    bit          ended;
    int          bits;

    hub.read_pacing = pacing;
    bits = int'(table_bits());
    place_image(bits);
    mutate_fabric(3);
    reg_write(REG_RESTORE_BITS, 32'(bits));
    predict_restore(bits);
    start_job(OP_RESTORE);
    wait_job_or_reset(status, ended, 20000.0, RESET_CFG, what);
    if (ended) begin
      check_restore(status, bits);
      expect_value($sformatf("status code of %s", what), int'(status[7:4]), CODE_DONE);
      note($sformatf("%s: %0.2f clk_cfg cycles a frame, a due read beat held %0d cycles for a write beat", what,
                     mean_rate(what, hub.write_start), hub.paced_cycles));
    end
    wait_released();
    hub.read_pacing = hub.READS_FREE;
  endtask

  task restores_with_paced_hub();
    set_base(SERIAL_BASE);
    table_length = 0;
    add_entry(16'h120, 3, 0, 12);
    add_entry(16'h140, 2, 1, 13);
    add_entry(16'h160, 4, 12, 14);
    add_entry(16'h180, 1, 3, 15);
    add_entry(16'h1a0, 2, 2, 16);
    load_table();

    note("Restore of 12 frames with a hub that returns read beat 8 + i of a frame only after write beat i of the write it took before the read");
    paced_restore(hub.READS_AFTER_BEATS, "12-frame restore with read beats after write beats");

    note("Restore of 12 frames with a hub that returns the first read beat of a frame, and the rest only after the last write beat of the write it took before the read");
    paced_restore(hub.READS_AFTER_WRITE, "12-frame restore with read beats after a whole write");
  endtask

  // The clock changes between jobs, after a falling edge, so no phase is cut short
  task change_core_period(realtime period);
    core_period_request = period;
    while (core_period_request > 0.0) @(negedge clk_core);
    repeat (8) @(posedge clk_ctl_out);
  endtask

  // --------------------------------------------------------------------------
  // Runs: resets
  // --------------------------------------------------------------------------

  // A table large enough to keep both ports busy for a few microseconds
  task setup_reset_job(longint base);
    fill_class(0, 100);
    fill_class(6, 60);
    fill_class(13, 85);
    load_masks(0, 1);
    load_masks(6, 1);
    load_masks(13, 1);
    set_base(base);
    table_length = 0;
    add_entry(2000, 20, 0, 14);
    add_entry(2100, 20, 6, 15);
    add_entry(2200, 16, 13, 16);
    load_table();
  endtask

  task wait_traffic(int reads, int bursts);
    while (hub.read_log.size() < reads || ddr.write_bursts < bursts) @(posedge clk_cfg);
  endtask

  task wait_commits(int commits);
    while (hub.commit_log.size() < commits) @(posedge clk_cfg);
  endtask

  task wait_end(output logic [31:0] status, input realtime limit_ns = 30000.0);
    realtime deadline;
    deadline = $realtime + limit_ns;
    reg_read(REG_STATUS, status);
    while (status[0] !== 1'b0 && $realtime < deadline) begin
      #(20.0);
      reg_read(REG_STATUS, status);
    end
    if (status[0] !== 1'b0) fail($sformatf("job still busy after %0.0f ns, STATUS %h", limit_ns, status));
  endtask

  // IMAGE_BITS is core state, outside the register bank, so it returns to zero
  task pulse_core_reset(realtime offset, realtime width);
    @(posedge clk_ctl_out);
    #(offset);
    set_reset(RESET_CORE, 1'b0);
    #(width);
    set_reset(RESET_CORE, 1'b1);
    last_image_bits = 0;
  endtask

  // Registers that the core reset must leave alone
  task write_bank_pattern();
    reg_write(REG_IRQ_ENABLE, 32'h1);
    reg_write(REG_TRIG_CTRL, 32'h0);
    reg_write(REG_RESTORE_BITS, 32'h0155_5555);
    reg_write(REG_ACK_TIMEOUT, 32'h0000_0777);
    reg_write(REG_TABLE_INDEX, 32'h0000_0033);
    reg_write(REG_MASK_INDEX, {23'h0, 4'd9, 5'd4});
    reg_write(REG_MASK_DATA0, 32'h1357_9bdf);
    reg_write(REG_MASK_DATA1, 32'h2468_ace0);
    reg_write(REG_MASK_DATA2, 32'hfedc_ba98);
  endtask

  task check_bank_pattern(string when);
    logic [31:0] status;
    $display("%0t register bank after %s", $time, when);
    reg_expect(REG_IRQ_ENABLE, 32'h1);
    reg_expect(REG_TABLE_LEN, 32'(table_length));
    reg_expect(REG_BASE_LO, {image_base[31:12], 12'h000});
    reg_expect(REG_BASE_HI, {24'h0, image_base[39:32]});
    reg_expect(REG_RESTORE_BITS, 32'h0155_5555);
    reg_expect(REG_ACK_TIMEOUT, 32'h0000_0777);
    reg_expect(REG_TABLE_INDEX, 32'h0000_0033);
    reg_expect(REG_MASK_INDEX, {23'h0, 4'd9, 5'd4});
    reg_expect(REG_MASK_DATA0, 32'h1357_9bdf);
    reg_expect(REG_MASK_DATA1, 32'h2468_ace0);
    reg_expect(REG_MASK_DATA2, 32'hfedc_ba98);
    reg_read(REG_STATUS, status);
    expect_value("STATUS code after a core reset", int'(status[7:4]), CODE_CORE_RESET);
    if (status[0] !== 1'b0) fail($sformatf("STATUS %h after a core reset", status));
  endtask

  task test_reset_core();
    logic [31:0] status;
    logic [31:0] value;
    logic [1:0]  response;
    int          releases;

    watchdog_ns = 80000.0;
    setup_reset_job(40'h00_4000_0000);
    irq_enabled = 1'b0;

    note("Idle resets at eight phases of clk_ctl_out, with an access in the first cycle after");
    write_bank_pattern();
    /* verilator unroll_disable */
    for (int k = 0; k < 8; k++) begin
      pulse_core_reset(real'(k) * core_period / 4.0, RESET_NS + real'(k));
      reg_read(REG_ID, value);
      if (value !== 32'h5352_0001) fail($sformatf("ID reads %h in the first access after a core reset", value));
      wait_released();
      check_bank_pattern($sformatf("an idle core reset at phase %0d", k));
    end

    note("Mid-snapshot: owed transfers complete before any enable rises");
    reg_write(REG_IRQ_ENABLE, 32'h0);
    reg_write(REG_ACK_TIMEOUT, 32'd4096);
    predict_snapshot();
    expected_code = CODE_CORE_RESET;
    start_job(OP_SNAPSHOT);
    wait_traffic(20, 6);
    #(random_phase(core_period));
    set_reset(RESET_CORE, 1'b0);
    #(RESET_NS);
    set_reset(RESET_CORE, 1'b1);
    last_image_bits = 0;
    reg_read(REG_STATUS, status);
    wait_released();
    reg_read(REG_STATUS, status);
    check_snapshot(status);
    reg_expect(REG_TABLE_LEN, 32'(table_length));

    note("Mid-release");
    load_table();
    load_masks(0, 1);
    load_masks(6, 1);
    load_masks(13, 1);
    run_snapshot();
    start_job(OP_SNAPSHOT);
    wait_enables(64'h0000_0000_ffff_ffff);
    #(random_phase(core_period));
    set_reset(RESET_CORE, 1'b0);
    #(RESET_NS);
    set_reset(RESET_CORE, 1'b1);
    last_image_bits = 0;
    wait_released();

    note("Mid-restore: whole frames only");
    load_table();
    load_masks(0, 1);
    load_masks(6, 1);
    load_masks(13, 1);
    run_snapshot();
    mutate_fabric(3);
    reg_write(REG_RESTORE_BITS, 32'(last_image_bits));
    predict_restore(last_image_bits);
    expected_code = CODE_CORE_RESET;
    start_job(OP_RESTORE);
    wait_commits(12);
    #(random_phase(core_period));
    set_reset(RESET_CORE, 1'b0);
    #(RESET_NS);
    set_reset(RESET_CORE, 1'b1);
    last_image_bits = 0;
    reg_read(REG_STATUS, status);
    wait_released();
    reg_read(REG_STATUS, status);
    check_restore(status, last_image_bits);

    note("A start written just after a core reset is answered once the release reaches region 63");
    load_table();
    load_masks(0, 1);
    load_masks(6, 1);
    load_masks(13, 1);
    releases = freeze_monitor.releases;
    predict_snapshot();
    set_reset(RESET_CORE, 1'b0);
    #(RESET_NS);
    set_reset(RESET_CORE, 1'b1);
    last_image_bits = 0;
    start_job(OP_SNAPSHOT, 1'b0);
    if (freeze_monitor.releases == releases) fail("a start after a core reset was answered before the release finished");
    wait_job(status);
    check_snapshot(status);
    wait_released();

    note("A trigger during the release after a core reset: unreleased regions never count as frozen");
    reg_write(REG_TRIG_CTRL, 32'h1);
    reg_write(REG_ACK_TIMEOUT, 32'd300);
    set_reset(RESET_CORE, 1'b0);
    #(RESET_NS);
    set_reset(RESET_CORE, 1'b1);
    last_image_bits = 0;
    predict_snapshot();
    expected_code = CODE_ACK_TIMEOUT;
    prepare_job();
    wait_enables(64'h0000_0000_0000_00ff);
    drive_trigger();
    expect_freeze_latency("trigger during the release after a core reset");
    wait_job(status);
    check_snapshot(status);
    reg_expect(REG_ERR_FRAME, 32'd2200);
    wait_released();
    reg_write(REG_TRIG_CTRL, 32'h0);
    reg_write(REG_ACK_TIMEOUT, 32'd4096);

    note("A start that waits for the core when a core reset lands gets OKAY or SLVERR, and nothing hangs");
    reset_on_write = 1'b1;
    prepare_job();
    csr.write(REG_CTRL, 32'h1, 4'hf, response);
    if (response !== OKAY && response !== SLVERR) fail($sformatf("start cut by a core reset answered %b", response));
    note($sformatf("start cut by a core reset answered %s", response === SLVERR ? "SLVERR" : "OKAY"));
    last_image_bits = 0;
    wait_released();
    reg_read(REG_STATUS, status);
    if (status[0] !== 1'b0 || int'(status[7:4]) != CODE_CORE_RESET) fail($sformatf("STATUS %h after a start cut by a core reset", status));

    note("Jobs run again afterwards");
    load_table();
    load_masks(0, 1);
    load_masks(6, 1);
    load_masks(13, 1);
    run_snapshot();
    mutate_fabric(3);
    run_restore(last_image_bits);

    // Region 10 answers the reset's freeze long after the release reaches it,
    // so the release waits there far longer than one that never waits
    note("A start written just after a core reset, with the release held up at region 10");
    acks.set_region(10, 400.0);
    releases = freeze_monitor.releases;
    predict_snapshot();
    set_reset(RESET_CORE, 1'b0);
    #(RESET_NS);
    set_reset(RESET_CORE, 1'b1);
    last_image_bits = 0;
    start_job(OP_SNAPSHOT, 1'b0);
    if (freeze_monitor.releases == releases)
      fail($sformatf("a start after a core reset was answered before the release reached region 63 (enables %h)", frz_clk_en));
    wait_job(status);
    check_snapshot(status);
    wait_released();
    acks.set_region(10, 8.0);
    run_snapshot();

    requests_across_core_reset();
    requests_in_core_reset();
  endtask

  // --------------------------------------------------------------------------
  // AXI4-Lite requests across a core reset
  // --------------------------------------------------------------------------

  // Assertion instants after the launch edge of a held request, as clk_core
  // rising edges to wait for and a delay after the last of them
  localparam int HELD_OFFSETS = 12;

  // TABLE_INDEX as the answers so far leave it, the writes answered OKAY and
  // SLVERR, and the reads taken in the reset and after it
  int held_index = 0;
  int held_answers [2];
  int held_reads [2];

  function string response_name(logic [1:0] response);
    if (response === OKAY) return "OKAY";
    if (response === SLVERR) return "SLVERR";
    return $sformatf("%b", response);
  endfunction

  function string request_name(bit is_write);
    if (is_write) return "TABLE_DATA write";
    return "ID read";
  endfunction

  function int responses_seen(bit is_write);
    return is_write ? csr.writes_answered : csr.reads_answered;
  endfunction

  function bit taken_after(bit is_write, realtime released_ns);
    return (is_write ? csr.write_edge_ns : csr.read_edge_ns) > released_ns;
  endfunction

  function string taken_at(bit is_write, realtime released_ns);
    int reset_edge;
    int release_edge;
    reset_edge   = is_write ? csr.write_reset_edge : csr.read_reset_edge;
    release_edge = is_write ? csr.write_release_edge : csr.read_release_edge;
    if (reset_edge > 0) return $sformatf("on edge %0d after the assertion", reset_edge);
    if (taken_after(is_write, released_ns)) return $sformatf("on edge %0d after the release", release_edge);
    return "before the assertion";
  endfunction

  // One response. A TABLE_DATA write moves TABLE_INDEX only with OKAY, and
  // only one taken on the first edge after the release may still be refused
  // there.
  task check_reset_request(string what, bit is_write, logic [1:0] response, logic [31:0] data,
                           int responses, realtime released_ns);
    logic [31:0] index;
    int          expected;

    if (responses_seen(is_write) - responses != 1)
      fail($sformatf("%s: %0d responses", what, responses_seen(is_write) - responses));

    if (!is_write) begin
      if (response !== OKAY) fail($sformatf("%s: answered %b", what, response));
      if (data !== 32'h5352_0001) fail($sformatf("%s: ID reads %h", what, data));
      return;
    end

    if (response !== OKAY && response !== SLVERR) fail($sformatf("%s: answered %b", what, response));
    if (response === SLVERR && csr.write_reset_edge == 0 && taken_after(1'b1, released_ns) && csr.write_release_edge > 1)
      fail($sformatf("%s: SLVERR for a write taken on edge %0d after the release", what, csr.write_release_edge));
    expected = held_index + ((response === OKAY) ? 1 : 0);
    reg_read(REG_TABLE_INDEX, index);
    if (index !== 32'(expected)) begin
      fail($sformatf("%s: TABLE_INDEX reads %0d after %s, expected %0d", what, index, response_name(response), expected));
      reg_write(REG_TABLE_INDEX, 32'(expected));
    end
    held_index = expected;
  endtask

  // The request rises just after a clk_ctl_out rising edge at which its
  // readies were offered or withdrawn, and the master holds it through the reset
  task held_request(bit is_write, bit ready, int edges, realtime delay, int reset_cycles);
    logic [31:0] data;
    logic [1:0]  response;
    int          responses;
    realtime     asserted_ns;
    realtime     released_ns;
    string       what;

    responses        = responses_seen(is_write);
    csr.launch_mode  = csr.LAUNCH_AFTER_RISE;
    csr.launch_ready = int'(ready);
    fork
      begin
        if (is_write) csr.write(REG_TABLE_DATA, table_entries[held_index % table_length], 4'hf, response);
        else csr.read(REG_ID, data, response);
      end
      begin
        @(csr.launch_event);
        if (edges == 0) #(csr.launch_edge_ns + delay - $realtime);
        repeat (edges) @(posedge clk_core);
        if (edges > 0) #(delay);
        set_reset(RESET_CORE, 1'b0);
        asserted_ns = $realtime;
        #(real'(reset_cycles) * core_period);
        set_reset(RESET_CORE, 1'b1);
        released_ns = $realtime;
      end
    join
    csr.launch_mode  = csr.LAUNCH_AT_FALL;
    csr.launch_ready = -1;
    last_image_bits  = 0;
    repeat (4) @(posedge clk_ctl_out);

    what = $sformatf("%s offered with ready %0d, rst_core_n asserted %0.3f ns after the edge for %0d cycles",
                     request_name(is_write), ready, asserted_ns - csr.launch_edge_ns, reset_cycles);
    note($sformatf("%s: %s, taken %s", what, response_name(response), taken_at(is_write, released_ns)));
    if (is_write) held_answers[(response === OKAY) ? 0 : 1]++;
    else held_reads[taken_after(1'b0, released_ns) ? 1 : 0]++;
    check_reset_request(what, is_write, response, data, responses, released_ns);
    wait_released();
  endtask

  // Table entries that refused writes left unwritten
  task finish_reset_table();
    while (held_index < table_length) begin
      reg_write(REG_TABLE_DATA, table_entries[held_index]);
      held_index++;
    end
    reg_write(REG_TABLE_LEN, 32'(table_length));
    describe_table();
    run_snapshot();
  endtask

  task requests_across_core_reset();
    int      edges [HELD_OFFSETS] = '{0, 0, 0, 0, 0, 1, 1, 1, 1, 1, 1, 2};
    realtime delays [HELD_OFFSETS];
    int      lengths [3] = '{6, 30, 13};

    // A delay of zero lands on a clk_core edge, where a simulation without
    // delays stands for the setup and hold window of that edge
    delays = '{0.001, 0.25 * core_period, 0.5 * core_period, 0.75 * core_period, core_period - 0.001,
               0.0, 0.001, 0.25 * core_period, 0.5 * core_period, 0.75 * core_period, core_period - 0.001, 0.0};

    note("A TABLE_DATA write or an ID read held across the start of a core reset is taken and answered once");
    table_length = 0;
    for (int k = 0; k < HELD_OFFSETS; k++) add_entry(4000 + 10 * k, 1, (k % 2 == 0) ? 0 : 6, 20 + k);
    reg_write(REG_TABLE_INDEX, 32'd0);
    held_index   = 0;
    held_answers = '{0, 0};
    held_reads   = '{0, 0};
    /* verilator unroll_disable */
    for (int k = 0; k < HELD_OFFSETS; k++) begin
      for (int ready = 1; ready >= 0; ready--) begin
        held_request(1'b1, 1'(ready), edges[k], delays[k], lengths[(2 * k + ready) % 3]);
        held_request(1'b0, 1'(ready), edges[k], delays[k], lengths[(2 * k + ready + 1) % 3]);
      end
    end

    // Both answers of the write, and both places of the read. Without delays
    // the slave always samples the core's reset on the clk_ctl_out edge after
    // the assertion, so a write taken in the reset is always refused, and OKAY
    // comes from writes taken on the first edge after the release. A write
    // taken in the reset and then executed, and the refusal on the first edge
    // after the release for a late core reset synchronizer, are not reached.
    note($sformatf("held TABLE_DATA writes: %0d OKAY, %0d SLVERR; held ID reads: %0d taken in the reset, %0d after it",
                   held_answers[0], held_answers[1], held_reads[0], held_reads[1]));
    if (held_answers[0] == 0) fail("no held TABLE_DATA write was answered OKAY");
    if (held_answers[1] == 0) fail("no held TABLE_DATA write was answered SLVERR");
    if (held_reads[0] == 0) fail("no held ID read was taken in the core reset");
    if (held_reads[1] == 0) fail("no held ID read was taken after the core reset");

    // The entries must sit at their own indices
    finish_reset_table();
  endtask

  // --------------------------------------------------------------------------
  // AXI4-Lite requests raised in a core reset
  // --------------------------------------------------------------------------

  // rst_core_n falls half a clk_core period after a clk_ctl_out rising edge,
  // away from every edge, so clk_ctl_out rises once more and then stops
  task requests_in_core_reset_at(bit stopped);
    logic [31:0] data;
    logic [1:0]  write_response;
    logic [1:0]  read_response;
    int          write_responses;
    int          read_responses;
    realtime     asserted_ns;
    realtime     released_ns;
    string       what;

    if (stopped) what = "while clk_ctl_out is stopped";
    else what = "on the clk_ctl_out edge after the assertion";
    write_responses = responses_seen(1'b1);
    read_responses  = responses_seen(1'b0);

    @(posedge clk_ctl_out);
    #(0.5 * core_period);
    set_reset(RESET_CORE, 1'b0);
    asserted_ns = $realtime;
    if (stopped) begin
      repeat (4) @(posedge clk_core);
      csr.launch_mode = csr.LAUNCH_NOW;
    end else begin
      csr.launch_mode = csr.LAUNCH_AFTER_RISE;
    end
    fork
      csr.write(REG_TABLE_DATA, table_entries[held_index % table_length], 4'hf, write_response);
      csr.read(REG_ID, data, read_response);
      begin
        #(asserted_ns + RESET_NS - $realtime);
        if (csr.launch_edge_ns <= asserted_ns || csr.rise_ns > csr.launch_edge_ns || !(csr_awvalid && csr_wvalid && csr_arvalid))
          fail($sformatf("requests %s: launched at %0.3f ns, last clk_ctl_out rise at %0.3f ns, valids %b%b%b",
                         what, csr.launch_edge_ns, csr.rise_ns, csr_awvalid, csr_wvalid, csr_arvalid));
        set_reset(RESET_CORE, 1'b1);
        released_ns = $realtime;
      end
    join
    csr.launch_mode = csr.LAUNCH_AT_FALL;
    last_image_bits = 0;
    repeat (4) @(posedge clk_ctl_out);

    note($sformatf("TABLE_DATA write offered %s: %s, taken %s", what, response_name(write_response), taken_at(1'b1, released_ns)));
    note($sformatf("ID read offered %s: %s, taken %s", what, response_name(read_response), taken_at(1'b0, released_ns)));
    if (!taken_after(1'b1, released_ns)) fail($sformatf("TABLE_DATA write offered %s: taken before the release", what));
    if (!taken_after(1'b0, released_ns)) fail($sformatf("ID read offered %s: taken before the release", what));
    check_reset_request($sformatf("ID read offered %s", what), 1'b0, read_response, data, read_responses, released_ns);
    check_reset_request($sformatf("TABLE_DATA write offered %s", what), 1'b1, write_response, 32'h0,
                        write_responses, released_ns);
    wait_released();
  endtask

  task requests_in_core_reset();
    note("A TABLE_DATA write and an ID read offered after the assertion of a core reset are taken after the release and answered once");
    table_length = 0;
    add_entry(4200, 1, 0, 40);
    add_entry(4210, 1, 6, 41);
    reg_write(REG_TABLE_INDEX, 32'd0);
    held_index = 0;
    requests_in_core_reset_at(1'b0);
    requests_in_core_reset_at(1'b1);
    finish_reset_table();
  endtask

  task test_reset_ctl();
    logic [31:0] status;
    logic [31:0] value;
    int          saved_length;

    watchdog_ns = 60000.0;
    setup_reset_job(40'h00_5000_0000);
    reg_write(REG_IRQ_ENABLE, 32'h1);

    note("Mid-snapshot: the job goes on, the registers return to their reset values");
    predict_snapshot();
    start_job(OP_SNAPSHOT);
    wait_traffic(15, 4);
    #(random_phase(2.0 * core_period));
    set_reset(RESET_CTL, 1'b0);
    #(RESET_NS);
    set_reset(RESET_CTL, 1'b1);
    reg_expect(REG_ID, 32'h5352_0001);
    reg_expect(REG_TABLE_LEN, 32'h0);
    reg_expect(REG_BASE_LO, 32'h0);
    reg_expect(REG_IRQ_ENABLE, 32'h0);
    reg_expect(REG_ACK_TIMEOUT, 32'd4096);
    irq_enabled = 1'b0;
    wait_job(status);
    check_snapshot(status);
    wait_released();

    note("Idle, with a write in the first cycle after");
    @(posedge clk_ctl_out);
    #(random_phase(2.0 * core_period));
    set_reset(RESET_CTL, 1'b0);
    #(RESET_NS);
    set_reset(RESET_CTL, 1'b1);
    reg_write(REG_TABLE_LEN, 32'(table_length));
    reg_expect(REG_TABLE_LEN, 32'(table_length));
    reg_expect(REG_IMAGE_BITS, 32'(last_image_bits));
    set_base(image_base);
    run_snapshot();
  endtask

  task test_reset_port(bit noc_side);
    logic [31:0] status;
    int          code;

    watchdog_ns = 60000.0;
    setup_reset_job(noc_side ? 40'h00_6000_0000 : 40'h00_7000_0000);
    code = noc_side ? CODE_NOC_RESET : CODE_CFG_RESET;

    note("Mid-snapshot");
    predict_snapshot();
    expected_code = code;
    start_job(OP_SNAPSHOT);
    wait_traffic(20, 6);
    if (noc_side) begin
      @(posedge clk_noc);
      #(random_phase(noc_period));
      set_reset(RESET_NOC, 1'b0);
      #(RESET_NS);
      set_reset(RESET_NOC, 1'b1);
    end else begin
      @(posedge clk_cfg);
      #(random_phase(cfg_period));
      set_reset(RESET_CFG, 1'b0);
      #(RESET_NS);
      set_reset(RESET_CFG, 1'b1);
    end
    wait_job(status);
    check_snapshot(status);
    wait_released();
    run_snapshot();

    note("Mid-restore");
    mutate_fabric(3);
    reg_write(REG_RESTORE_BITS, 32'(last_image_bits));
    predict_restore(last_image_bits);
    expected_code = code;
    start_job(OP_RESTORE);
    wait_commits(10);
    if (noc_side) begin
      set_reset(RESET_NOC, 1'b0);
      #(RESET_NS);
      set_reset(RESET_NOC, 1'b1);
    end else begin
      set_reset(RESET_CFG, 1'b0);
      #(RESET_NS);
      set_reset(RESET_CFG, 1'b1);
    end
    wait_job(status);
    check_restore(status, last_image_bits);
    wait_released();

    note("Idle, with a job started right at the release");
    mutate_fabric(3);
    predict_restore(last_image_bits);
    if (noc_side) set_reset(RESET_NOC, 1'b0);
    else set_reset(RESET_CFG, 1'b0);
    #(RESET_NS);
    if (noc_side) set_reset(RESET_NOC, 1'b1);
    else set_reset(RESET_CFG, 1'b1);
    start_job(OP_RESTORE, 1'b0);
    wait_job(status);
    check_restore(status, last_image_bits);
    wait_released();

    start_in_port_reset(noc_side);
    abort_then_trigger(noc_side);
  endtask

  // The start reaches the core with the port's reset asserted
  localparam realtime RESET_LEAD_NS = 10.0;
  localparam realtime RESET_TAIL_NS = 40.0;

  task start_in_port_reset(bit noc_side);
    logic [31:0] status;
    logic [31:0] at_release;
    int          port;
    string       what;

    port = noc_side ? RESET_NOC : RESET_CFG;
    what = $sformatf("a snapshot started while %s is held low", noc_side ? "rst_noc_n" : "rst_cfg_n");

    note($sformatf("A snapshot started while %s is held low, released %0.0f ns after the CTRL response", noc_side ? "rst_noc_n" : "rst_cfg_n",
                   RESET_TAIL_NS));
    predict_snapshot();
    expected_code = noc_side ? CODE_NOC_RESET : CODE_CFG_RESET;
    set_reset(port, 1'b0);
    #(RESET_LEAD_NS);
    start_job(OP_SNAPSHOT);
    reg_read(REG_STATUS, at_release);
    #(ctrl_response_ns + RESET_TAIL_NS - $realtime);
    set_reset(port, 1'b1);
    wait_job(status);
    check_snapshot(status);
    note($sformatf("%s: STATUS %h in the reset, %0d frames read, %0d image beats written", what, at_release,
                   hub.read_log.size(), ddr.data_beats));
    wait_released();

    note("The next snapshot runs normally");
    run_snapshot();
  endtask

  // The port's reset lands at each core cycle from the last frame read beat
  // on, so the job ends anywhere from the tail of the walk, through the
  // datapath's flush, to the drain of the image. The trigger then starts the
  // next snapshot on the first enable that the release raises.
  localparam int ABORT_STEPS = 28;

  task abort_then_trigger(bit noc_side);
    logic [31:0] status;
    int          frames [$];
    int          port;
    int          code;

    port = noc_side ? RESET_NOC : RESET_CFG;
    code = noc_side ? CODE_NOC_RESET : CODE_CFG_RESET;
    fill_class(7, 45);
    load_masks(7, 1);
    table_length = 0;
    add_entry(2600, 3, 7, 0);
    add_entry(2700, 2, 6, 1);
    load_table();
    walk_frames(frames);
    reg_write(REG_TRIG_CTRL, 32'h1);

    note("The port's reset at each core cycle after the last frame read, and a snapshot triggered as the release begins");
    /* verilator unroll_disable */
    for (int step = 0; step < ABORT_STEPS; step++) begin
      start_job(OP_SNAPSHOT, 1'b0);
      while (hub.read_log.size() < frames.size() || hub_busy) @(posedge clk_cfg);
      repeat (step) @(posedge clk_core);
      #(core_period / 4.0);
      set_reset(port, 1'b0);
      #(RESET_NS);
      set_reset(port, 1'b1);

      while (frz_clk_en[0] !== 1'b1) @(negedge clk_core);
      mutate_fabric(2);
      predict_snapshot();
      prepare_job();
      drive_trigger();
      expect_freeze_latency($sformatf("trigger as the release began, reset at step %0d", step));
      reg_read(REG_STATUS, status);
      expect_value($sformatf("code of the job ended by the reset at step %0d", step), int'(status[7:4]), code);
      wait_job(status);
      check_snapshot(status);
      wait_released();
    end
    reg_write(REG_TRIG_CTRL, 32'h0);
  endtask

  // --------------------------------------------------------------------------
  // Run: scan mode
  // --------------------------------------------------------------------------

  task set_scan_mode(logic value);
    scan_request = value;
    -> drive_inputs;
  endtask

  function bit is_release_step(logic [63:0] value);
    return value != '0 && ((value + 64'd1) & value) == '0;
  endfunction

  // Enables either hold or take the next region, one step per scan_clk edge
  task scan_release(string when);
    logic [63:0] previous;
    int          edges;
    previous = frz_clk_en;
    edges    = 0;
    while (frz_clk_en !== '1 && edges < 400) begin
      @(negedge scan_clk);
      edges++;
      if (frz_clk_en !== previous && !(frz_clk_en == ((previous << 1) | 64'd1) && (previous == '0 || is_release_step(previous))))
        fail($sformatf("%s: enables went from %h to %h on one scan_clk edge", when, previous, frz_clk_en));
      previous = frz_clk_en;
    end
    if (frz_clk_en !== '1) fail($sformatf("%s: enables %h, not released after %0d scan_clk edges", when, frz_clk_en, edges));
  endtask

  function bit port_offers_low();
    return {frm_cmd_valid, frm_wr_valid, noc_awvalid, noc_wvalid, noc_arvalid} === 5'b00000;
  endfunction

  // Sampled in the low phase of scan_clk, a quarter period apart
  task check_scan_ctl_out();
    logic previous;
    logic early;
    logic late;
    @(negedge scan_clk);
    previous = clk_ctl_out;
    repeat (16) begin
      #(scan_period / 4.0);
      early = clk_ctl_out;
      @(negedge scan_clk);
      late = clk_ctl_out;
      if (early !== previous) fail("clk_ctl_out moved on a falling edge of scan_clk");
      if (late === previous || $isunknown(late)) fail($sformatf("clk_ctl_out %b on two scan_clk rising edges in a row", late));
      previous = late;
    end
  endtask

  task scan_register_access();
    logic [31:0] status;
    /* verilator unroll_disable */
    for (int k = 0; k < 4; k++) begin
      repeat (k) @(negedge scan_clk);
      reg_expect(REG_ID, 32'h5352_0001);
      reg_write(REG_ACK_TIMEOUT, 32'h0000_0100 + 32'(k));
      reg_expect(REG_ACK_TIMEOUT, 32'h0000_0100 + 32'(k));
      reg_read(REG_STATUS, status);
      if (status !== 32'h0000_0004) fail($sformatf("STATUS %h in scan mode after the release, expected 00000004", status));
    end
  endtask

  task test_scan();
    int edges;

    watchdog_ns = 30000.0;

    // scan_en stays 0, so every register captures its functional value on scan_clk.
    // The models are timed to the functional clocks, so they stop judging here.
    note("Scan mode entered with every reset asserted");
    set_reset(RESET_CORE, 1'b0);
    set_reset(RESET_CTL, 1'b0);
    set_reset(RESET_CFG, 1'b0);
    set_reset(RESET_NOC, 1'b0);
    #(RESET_NS);
    judge = 1'b0;
    set_scan_mode(1'b1);
    repeat (4) @(negedge scan_clk);
    if (frz_clk_en !== '0) fail($sformatf("enables %h in scan mode with rst_core_n asserted", frz_clk_en));
    if (clk_ctl_out !== 1'b0) fail("clk_ctl_out high in scan mode with rst_core_n asserted");
    if (!port_offers_low()) fail("frame port or AXI4 valid high in scan mode with every reset asserted");

    note("Resets released: the release runs on scan_clk");
    set_reset(RESET_CORE, 1'b1);
    set_reset(RESET_CTL, 1'b1);
    set_reset(RESET_CFG, 1'b1);
    set_reset(RESET_NOC, 1'b1);
    scan_release("release in scan mode");
    if (!port_offers_low()) fail("frame port or AXI4 valid high in scan mode with no job");

    note("clk_ctl_out in scan mode: scan_clk divided by two, moving on its rising edges");
    check_scan_ctl_out();

    note("Registers in scan mode, with the master on scan_clk at each phase of clk_ctl_out");
    csr.limit_cycles = 64;
    scan_register_access();

    // The slave's readies alternate on scan_clk from the control reset release,
    // so releases with clk_ctl_out high and low give both phases against it
    /* verilator unroll_disable */
    for (int level = 0; level < 2; level++) begin
      note($sformatf("The same after a control reset released with clk_ctl_out at %0d", level));
      set_reset(RESET_CTL, 1'b0);
      repeat (3) @(negedge scan_clk);
      while (clk_ctl_out !== 1'(level)) @(negedge scan_clk);
      set_reset(RESET_CTL, 1'b1);
      reg_expect(REG_ACK_TIMEOUT, 32'd4096);
      scan_register_access();
    end
    csr.limit_cycles = 4000;

    note("rst_core_n in scan mode: every enable falls on one scan_clk edge within six");
    repeat (5) @(negedge scan_clk);
    set_reset(RESET_CORE, 1'b0);
    edges = 0;
    while (frz_clk_en === '1 && edges < 6) begin
      @(negedge scan_clk);
      edges++;
    end
    if (frz_clk_en !== '0) fail($sformatf("enables %h %0d scan_clk edges after rst_core_n was asserted in scan mode", frz_clk_en, edges));
    else note($sformatf("enables low %0d scan_clk edges after rst_core_n was asserted", edges));
    repeat (8) begin
      @(negedge scan_clk);
      if (frz_clk_en !== '0) fail($sformatf("enables %h while rst_core_n is asserted in scan mode", frz_clk_en));
      if (clk_ctl_out !== 1'b0) fail("clk_ctl_out runs while rst_core_n is asserted in scan mode");
    end
    set_reset(RESET_CORE, 1'b1);
    scan_release("release after rst_core_n in scan mode");

    note("Back to functional mode under reset, then a snapshot and a restore");
    set_reset(RESET_CORE, 1'b0);
    set_reset(RESET_CTL, 1'b0);
    set_reset(RESET_CFG, 1'b0);
    set_reset(RESET_NOC, 1'b0);
    #(RESET_NS);
    set_scan_mode(1'b0);
    power_on_reset();
    fill_class(4, 70);
    fill_class(14, 45);
    load_masks(4, 1);
    load_masks(14, 1);
    set_base(40'h00_0900_0000);
    table_length = 0;
    add_entry(3000, 6, 4, 17);
    add_entry(3100, 4, 14, 18);
    load_table();
    run_snapshot();
    mutate_fabric(3);
    run_restore(last_image_bits);
  endtask

  // --------------------------------------------------------------------------
  // Run: restore check
  // --------------------------------------------------------------------------

  localparam longint CHECK_BASE_ONE   = 40'h00_0a00_0000;
  localparam longint CHECK_BASE_TWO   = 40'h00_0b00_0000;
  localparam longint CHECK_BASE_THREE = 40'h00_0c00_0000;

  // csr_irq is driven on clk_ctl_out, so it may follow DONE by one of its periods
  localparam int IRQ_LAG_CYCLES = 2;

  int    check_cycles = -1;
  int    image_table  = -1;
  string check_cases  = "abcdefghijklmn";

  function bit case_selected(byte letter);
    for (int i = 0; i < check_cases.len(); i++) if (check_cases[i] == letter) return 1'b1;
    return 1'b0;
  endfunction

  // Every class a different count in every beat, from none to all 120 bits
  function void fill_check_masks();
    for (int c = 0; c < CLASSES; c++) begin
      /* verilator unroll_disable */
      for (int b = 0; b < FRAME_BEATS; b++) begin
        if (c == 3) masks[c][b] = '0;
        else if (c == 15) masks[c][b] = '1;
        else masks[c][b] = mask_with_bits((13 * c + 7 * b) % (DATA_BITS + 1));
      end
    end
  endfunction

  // Six entries, 73 frames: a run of 64, a class with no bit, block RAM, and frame 65535
  function void table_one();
    table_length = 0;
    add_entry(10000, 3, 1, 2);
    add_entry(10010, 64, 5, 9);
    add_entry(10100, 2, 3, 11);
    add_entry(10200, 2, 9, 40);
    add_entry(10300, 1, 12, 63);
    add_entry(65535, 1, 2, 0);
  endfunction

  // 256 entries, 290 frames, entry 128 ending on frame 65535
  function void table_two();
    table_length = 0;
    for (int i = 0; i < 256; i++) begin
      if (i == 128) add_entry(65533, 3, 6, 30);
      else add_entry(20000 + 4 * i, (i % 16 == 5) ? 3 : 1, i % 15, (5 * i) % 64);
    end
  endfunction

  // Two frames, logic and block RAM, for restores repeated many times
  function void table_three();
    table_length = 0;
    add_entry(30000, 1, 1, 21);
    add_entry(30100, 1, 9, 45);
  endfunction

  // The image and the saved fabric follow the table of the last snapshot taken here
  task use_table(int which);
    if (which == 1) table_one();
    else if (which == 2) table_two();
    else table_three();
    set_base(which == 1 ? CHECK_BASE_ONE : which == 2 ? CHECK_BASE_TWO : CHECK_BASE_THREE);
    load_table();
    if (image_table != which) begin
      save_fabric();
      run_snapshot();
      expect_value("image bits against the table", last_image_bits, table_bits());
      image_table = which;
    end
  endtask

  function int cycles_since_start(realtime when);
    return int'((when - ctrl_response_ns) / core_period);
  endfunction

  // A restore whose check ends it or lets it run, with the check's duration
  task checked_restore(int restore_bits, int code, string what);
    logic [31:0] status;
    int          bound;
    int          seen;

    reg_write(REG_RESTORE_BITS, 32'(restore_bits));
    reg_write(REG_IRQ_STATUS, 32'h1);
    predict_restore(restore_bits);
    expect_value($sformatf("predicted code of %s", what), expected_code, code);
    start_job(OP_RESTORE);
    wait_job(status);
    check_restore(status, restore_bits);
    seen = activity();
    expect_value($sformatf("status code of %s", what), int'(status[7:4]), code);

    bound = 32 * table_length + 32;
    if (first_fall_ns >= 0.0) begin
      check_cycles = cycles_since_start(first_fall_ns);
      note($sformatf("%s: enables fell %0d cycles after the CTRL response, bound %0d", what, check_cycles, bound));
      if (check_cycles > bound) fail($sformatf("%s: check took %0d cycles to the freeze, more than %0d", what, check_cycles, bound));
    end else if (irq_rise_ns > ctrl_response_ns) begin
      check_cycles = cycles_since_start(irq_rise_ns);
      note($sformatf("%s: csr_irq rose %0d cycles after the CTRL response, bound %0d", what, check_cycles, bound));
      if (check_cycles > bound + IRQ_LAG_CYCLES)
        fail($sformatf("%s: check took %0d cycles to csr_irq, more than %0d and %0d of lag", what, check_cycles, bound, IRQ_LAG_CYCLES));
    end else begin
      fail($sformatf("%s: no enable fell and csr_irq did not rise after the start", what));
    end

    // Nothing starts late after a check that failed
    if (ends_in_check(code)) begin
      repeat (64) @(negedge clk_core);
      if (activity() != seen)
        fail($sformatf("%s: enables, frame port or AXI4 reads moved after DONE (falls %0d, rises of frm_cmd_valid %0d, noc_arvalid %0d)",
                       what, enable_falls, command_offers, read_address_offers));
    end else if (enable_falls == 0) begin
      fail($sformatf("%s passed its check and froze no region", what));
    end
    wait_released();
  endtask

  task failed_restore(int restore_bits, int code, string what);
    mutate_fabric(3);
    checked_restore(restore_bits, code, what);
  endtask

  task next_restore(int which);
    use_table(which);
    mutate_fabric(3);
    checked_restore(int'(table_bits()), CODE_DONE, "the next restore");
    check_round_trip();
  endtask

  localparam int FREEZE_LAG_CYCLES = 4;

  // Offsets of the trigger from csr_irq of the same failed check without one.
  // csr_irq rises one or two cycles after the edge that posts the status, and
  // the ending job takes a trigger first sampled two or more edges before that
  // edge. In zero-delay simulation clk_ctl rises after the clk_core registers
  // have taken the same edge, so csr_irq can also rise on the posting edge
  // itself. With csr_irq at cycle I the posting edge is then I, I - 1 or I - 2,
  // and no port tells them apart, so offsets -3 and -2 allow either outcome.
  localparam int TAKEN_LAST_OFFSET   = -4;
  localparam int STARTS_FIRST_OFFSET = -1;

  // The trigger passes the input register before it can clear DONE, so a
  // trigger sampled at I - 1 or later leaves DONE set at the edge of csr_irq
  localparam int IRQ_KEPT_FIRST_OFFSET = -1;

  localparam int POST_STEPS        = 24;
  localparam int POST_LEAD         = 21;
  localparam int TRIGGER_CYCLES    = 20;
  localparam int RESET_CYCLES      = 8;

  // Region 62 holds no frame of table three. Its acknowledge is held low, so
  // that each release waits there while the next restore starts.
  localparam int          SLOW_REGION  = 62;
  localparam logic [63:0] HELD_RELEASE = 64'h3fff_ffff_ffff_ffff;

  // Falling edge before a cycle after the CTRL response
  task wait_start_cycles(int cycles, string what);
    realtime due;
    due = ctrl_response_ns + (real'(cycles) - 0.5) * core_period;
    if ($realtime > due + core_period / 4.0) fail($sformatf("%s: cycle %0d after the CTRL response already passed", what, cycles));
    while ($realtime < due - core_period / 4.0) @(negedge clk_core);
  endtask

  function int port_offers();
    return command_offers + write_beat_offers + read_address_offers + write_address_offers;
  endfunction

  // End of a restore in its check
  task check_ended_in_check(logic [31:0] status, int code, int error_frame, int falls, string what);
    expect_value($sformatf("status code of %s", what), int'(status[7:4]), code);
    reg_expect(REG_ERR_FRAME, 32'(error_frame));
    reg_expect(REG_CORR_COUNT, 32'd0);
    reg_expect(REG_DERR_COUNT, 32'd0);
    reg_expect(REG_IMAGE_BITS, 32'(last_image_bits));
    expect_value($sformatf("freeze enable falls in %s", what), enable_falls, falls);
    expect_value($sformatf("rises of noc_arvalid in %s", what), read_address_offers, 0);
    expect_value($sformatf("AXI4 read beats in %s", what), ddr.read_beats, 0);
    expect_value($sformatf("rises of noc_awvalid in %s", what), write_address_offers, 0);
    expect_value($sformatf("AXI4 write bursts in %s", what), ddr.write_bursts, 0);
    expect_value($sformatf("rises of frm_cmd_valid in %s", what), command_offers, 0);
    expect_value($sformatf("rises of frm_wr_valid in %s", what), write_beat_offers, 0);
    if (hub.read_log.size() != 0 || hub.write_log.size() != 0)
      fail($sformatf("%s: frames read (%s) and written (%s)", what, list_text(hub.read_log), list_text(hub.write_log)));
  endtask

  // Release after DONE
  task check_release_after_done(string what);
    if (first_rise_ns >= 0.0 && first_rise_ns < irq_rise_ns - (real'(IRQ_LAG_CYCLES) + 0.25) * core_period)
      fail($sformatf("%s: region 0 rose %0.1f ns before csr_irq, before DONE", what, irq_rise_ns - first_rise_ns));
  endtask

  // Nothing after the release
  task check_quiet_after(string what);
    logic [31:0] status;
    int          seen;
    seen = activity() + write_address_offers;
    repeat (16) @(negedge clk_core);
    reg_read(REG_STATUS, status);
    if (status[1:0] !== 2'b10 || frz_clk_en !== '1 || activity() + write_address_offers != seen)
      fail($sformatf("%s: STATUS %h, enables %h, or port traffic after the release", what, status, frz_clk_en));
  endtask

  // Trigger near the end of a failed check, counted from csr_irq without one
  task trigger_near_end(int restore_bits, int offset, int reference);
    logic [31:0] first;
    logic [31:0] status;
    string       what;
    bit          started;
    int          irq_edge;
    string       outcome;

    what = $sformatf("trigger %0d cycles from csr_irq of a failed check", offset);
    reg_write(REG_RESTORE_BITS, 32'(restore_bits));
    reg_write(REG_IRQ_STATUS, 32'h1);
    predict_snapshot();
    start_job(OP_RESTORE, 1'b0);
    wait_start_cycles(reference + offset, what);
    drive_trigger();
    reg_read(REG_STATUS, first);
    wait_job(status);

    started  = command_offers != 0 || write_address_offers != 0;
    irq_edge = (irq_first_rise_ns >= 0.0) ? cycles_since_start(irq_first_rise_ns) : -1;
    if (started) outcome = "a snapshot started after DONE";
    else outcome = "taken by the ending job";
    if (irq_edge == reference) outcome = {outcome, $sformatf(", csr_irq rose at cycle %0d", irq_edge)};
    else outcome = {outcome, ", csr_irq did not rise for the ending job"};
    note($sformatf("%s: %s", what, outcome));
    if (freeze_monitor.trigger_latency < 0 || freeze_monitor.trigger_latency > FREEZE_LAG_CYCLES)
      fail($sformatf("%s: trigger to freeze %0d cycles", what, freeze_monitor.trigger_latency));
    if (started && offset <= TAKEN_LAST_OFFSET)
      fail($sformatf("%s: a snapshot started, although the trigger came at least two edges before the status was posted", what));
    if (!started && offset >= STARTS_FIRST_OFFSET)
      fail($sformatf("%s: taken by the ending job, although the trigger came less than two edges before the status was posted", what));
    if (irq_edge >= 0 && irq_edge < reference)
      fail($sformatf("%s: csr_irq rose at cycle %0d, before cycle %0d", what, irq_edge, reference));
    else if ((!started || offset >= IRQ_KEPT_FIRST_OFFSET) && irq_edge != reference)
      fail($sformatf("%s: csr_irq did not rise at cycle %0d for the ending job", what, reference));

    if (started) begin
      if (first[0] !== 1'b1 || int'(first[7:4]) != CODE_LENGTH_ERROR)
        fail($sformatf("%s: STATUS %h while its snapshot ran, expected BUSY and the check's code", what, first));
      check_snapshot(status);
      expect_value($sformatf("freeze enable falls in %s", what), enable_falls, 1);
      expect_value($sformatf("rises of noc_arvalid in %s", what), read_address_offers, 0);
      // The snapshot rewrote the image at the table's base, so the next round trip takes a new one
      image_table = -1;
    end else begin
      check_ended_in_check(status, CODE_LENGTH_ERROR, error_frame_before, 1, what);
      check_release_after_done(what);
    end
    wait_released();
    check_quiet_after(what);
  endtask

  // Trigger during a check. A failed check returns with its release held at the slow region.
  task triggered_check(int restore_bits, int code, bit in_release, string what);
    logic [31:0] status;
    int          reference;

    reference = check_cycles;
    mutate_fabric(3);
    reg_write(REG_RESTORE_BITS, 32'(restore_bits));
    reg_write(REG_IRQ_STATUS, 32'h1);
    predict_restore(restore_bits);
    expect_value($sformatf("predicted code of %s", what), expected_code, code);
    start_job(OP_RESTORE);
    wait_start_cycles(TRIGGER_CYCLES, what);
    if (in_release ? (frz_clk_en === '0 || frz_clk_en === '1) : (frz_clk_en !== '1))
      fail($sformatf("%s: enables %h at the trigger", what, frz_clk_en));
    note($sformatf("%s: enables %h at the trigger", what, frz_clk_en));
    drive_trigger();
    expect_freeze_latency(what);
    wait_job(status);

    if (ends_in_check(code)) begin
      check_ended_in_check(status, code, (code == CODE_TABLE_ERROR) ? expected_error_frame : error_frame_before, 1, what);
      check_release_after_done(what);
      wait_enables(HELD_RELEASE);
      expect_value($sformatf("port offers after %s", what), port_offers(), 0);
      expect_value($sformatf("freeze enable falls after %s", what), enable_falls, 1);
    end else begin
      if (TRIGGER_CYCLES + FREEZE_LAG_CYCLES >= reference)
        fail($sformatf("%s: trigger at cycle %0d, not ahead of the check's freeze at %0d", what, TRIGGER_CYCLES, reference));
      check_restore(status, restore_bits);
      expect_value($sformatf("status code of %s", what), int'(status[7:4]), code);
      expect_value($sformatf("freeze enable falls in %s", what), enable_falls, 1);
      expect_value($sformatf("rises of noc_awvalid in %s", what), write_address_offers, 0);
      check_round_trip();
    end
  endtask

  // Port reset during a check
  task reset_in_check(int restore_bits, int port, int code, string what);
    logic [31:0] status;
    logic [31:0] error_frame;
    int          reference;

    reference = check_cycles;
    reg_read(REG_ERR_FRAME, error_frame);
    reg_write(REG_RESTORE_BITS, 32'(restore_bits));
    reg_write(REG_IRQ_STATUS, 32'h1);
    predict_restore(restore_bits);
    start_job(OP_RESTORE, 1'b0);
    wait_start_cycles(RESET_CYCLES, what);
    set_reset(port, 1'b0);
    #(RESET_NS);
    set_reset(port, 1'b1);
    if (cycles_since_start($realtime) >= reference)
      fail($sformatf("%s: reset released at cycle %0d, not ahead of the check's freeze at %0d", what, cycles_since_start($realtime), reference));
    wait_job(status);

    check_ended_in_check(status, code, int'(error_frame), 0, what);
    if (status[2] !== 1'b1) fail($sformatf("STATUS %h after %s, RELEASED low", status, what));
    check_quiet_after(what);
  endtask

  // Parameters written during a check, which the next restore then takes
  localparam longint WRITTEN_BASE = 40'h00_0c10_0000;

  task check_with_written_parameters(int restore_bits, int code, string what);
    logic [31:0] status;
    int          counts [CLASSES];
    int          entry_bits;
    realtime     written_ns;
    realtime     check_end_ns;

    count_class_bits(counts);
    entry_bits = entry_frames(table_entries[0]) * counts[entry_class(table_entries[0])];
    mutate_fabric(3);
    reg_write(REG_RESTORE_BITS, 32'(restore_bits));
    reg_write(REG_IRQ_STATUS, 32'h1);
    predict_restore(restore_bits);
    expect_value($sformatf("predicted code of %s", what), expected_code, code);
    start_job(OP_RESTORE, 1'b0);
    reg_write(REG_TABLE_LEN, 32'd1);
    reg_write(REG_BASE_LO, WRITTEN_BASE[31:0]);
    reg_write(REG_BASE_HI, {24'h0, WRITTEN_BASE[39:32]});
    reg_write(REG_RESTORE_BITS, 32'(entry_bits));
    written_ns = csr.write_response_ns;
    wait_job(status);

    // A failed check posts its status one or two cycles ahead of csr_irq
    check_end_ns = (code == CODE_DONE) ? first_fall_ns : irq_rise_ns - real'(IRQ_LAG_CYCLES) * core_period;
    note($sformatf("%s: last write answered at cycle %0d, check ended at cycle %0d", what,
                   cycles_since_start(written_ns), cycles_since_start(check_end_ns)));
    if (check_end_ns < ctrl_response_ns || written_ns >= check_end_ns)
      fail($sformatf("%s: the writes were not all answered within the check", what));
    if (code == CODE_DONE) begin
      check_restore(status, restore_bits);
      expect_value($sformatf("status code of %s", what), int'(status[7:4]), code);
      check_round_trip();
    end else begin
      check_ended_in_check(status, code, error_frame_before, 0, what);
    end
    reg_expect(REG_TABLE_LEN, 32'd1);
    reg_expect(REG_BASE_LO, WRITTEN_BASE[31:0]);
    reg_expect(REG_BASE_HI, {24'h0, WRITTEN_BASE[39:32]});
    reg_expect(REG_RESTORE_BITS, 32'(entry_bits));
    wait_released();

    // One entry, the written base and its length
    table_length = 1;
    image_base   = WRITTEN_BASE;
    predict_restore(entry_bits);
    start_job(OP_RESTORE);
    wait_job(status);
    check_restore(status, entry_bits);
    expect_value($sformatf("status code of the restore after %s", what), int'(status[7:4]), CODE_DONE);
    wait_released();
  endtask

  task test_restore_check();
    logic [31:0] held [256];
    int          length;
    int          count;
    int          reference;

    watchdog_ns = 400000.0;
    void'($value$plusargs("cases=%s", check_cases));

    note("Masks of every class, and ERR_FRAME set by a snapshot's table error");
    fill_check_masks();
    load_masks(0, CLASSES);
    reg_write(REG_IRQ_ENABLE, 32'h1);
    irq_enabled = 1'b1;
    set_base(CHECK_BASE_ONE);
    table_length = 0;
    add_entry(65500, 64, 1, 5);
    load_table();
    run_snapshot(CODE_TABLE_ERROR);

    if (case_selected("a")) begin
      note("Restore with RESTORE_BITS one below the table's length");
      use_table(1);
      failed_restore(int'(table_bits()) - 1, CODE_LENGTH_ERROR, "a length one bit short");
      next_restore(1);
    end

    if (case_selected("b")) begin
      note("Restore with RESTORE_BITS one above the table's length");
      use_table(1);
      failed_restore(int'(table_bits()) + 1, CODE_LENGTH_ERROR, "a length one bit long");
      next_restore(1);
    end

    // The same low 20 and 25 bits as the right length
    if (case_selected("c")) begin
      note("Restore with RESTORE_BITS a multiple of 2^20 away from the table's length");
      use_table(1);
      failed_restore(int'(table_bits()) + (1 << 20), CODE_LENGTH_ERROR, "a length 2^20 bits long");
      next_restore(1);
      failed_restore(int'(table_bits()) + (1 << 25), CODE_LENGTH_ERROR, "a length 2^25 bits long");
      next_restore(1);
    end

    if (case_selected("d")) begin
      note("Restore with RESTORE_BITS zero and bits selected");
      use_table(1);
      failed_restore(0, CODE_LENGTH_ERROR, "a length of zero");
      next_restore(1);
    end

    if (case_selected("e")) begin
      note("Full table of 256 entries and the right length: the check's duration");
      use_table(2);
      mutate_fabric(3);
      checked_restore(int'(table_bits()), CODE_DONE, "a restore of 256 entries");
      check_round_trip();
      $display("FIGURE restore_check_cycles %0d", check_cycles);
    end

    if (case_selected("f")) begin
      note("Entry 255 of 256 runs past frame 65535");
      use_table(2);
      table_entries[255] = table_entry(65535, 2, 4, 17);
      load_table();
      failed_restore(int'(table_bits()), CODE_TABLE_ERROR, "entry 255 out of range");
      next_restore(2);
    end

    // Two entries out of range, so ERR_FRAME must name the first, and a length one short of the entries in range
    if (case_selected("g")) begin
      note("An entry out of range and a wrong length: the range wins");
      use_table(1);
      length = int'(table_bits()) - 1;
      count  = table_length;
      for (int i = 0; i < count; i++) held[i] = table_entries[i];
      table_length = 0;
      for (int i = 0; i < count; i++) begin
        if (i == 3) add_entry(65530, 64, 7, 12);
        if (i == 4) add_entry(65535, 2, 2, 13);
        table_entries[table_length] = held[i];
        table_length++;
      end
      load_table();
      failed_restore(length, CODE_TABLE_ERROR, "two entries out of range and a wrong length");
      next_restore(1);
    end

    if (case_selected("h")) begin
      note("Empty table and RESTORE_BITS zero: a restore of nothing");
      table_length = 0;
      load_table();
      checked_restore(0, CODE_DONE, "an empty restore");
      expect_value("rises of noc_arvalid in an empty restore", read_address_offers, 0);
      expect_value("rises of frm_cmd_valid in an empty restore", command_offers, 0);
      expect_value("rises of frm_wr_valid in an empty restore", write_beat_offers, 0);

      note("Empty table and RESTORE_BITS not zero");
      checked_restore(1, CODE_LENGTH_ERROR, "an empty table with one bit");
      checked_restore(32'h03ff_ffff, CODE_LENGTH_ERROR, "an empty table with the largest length");
      next_restore(1);
    end

    // The largest sum needs all 26 bits, and one 2^25 short matches its low 25 bits
    if (case_selected("i")) begin
      note("Largest sum of 47,185,920 bits, with RESTORE_BITS one below and 2^25 below");
      table_length = 0;
      for (int i = 0; i < 256; i++) add_entry(64 * i, 64, 15, i % 64);
      load_table();
      length = int'(table_bits());
      checked_restore(length - 1, CODE_LENGTH_ERROR, "the largest table one bit short");
      checked_restore(length - (1 << 25), CODE_LENGTH_ERROR, "the largest table 2^25 bits short");
      next_restore(1);
    end

    // Offsets count from csr_irq of the same restore without a trigger
    if (case_selected("j")) begin
      note("A trigger at each cycle around the end of a failed check");
      use_table(3);
      reg_write(REG_TRIG_CTRL, 32'h1);
      length = int'(table_bits()) + 1;
      failed_restore(length, CODE_LENGTH_ERROR, "the failed check without a trigger");
      reference = check_cycles;
      /* verilator unroll_disable */
      for (int step = 0; step < POST_STEPS; step++) trigger_near_end(length, step - POST_LEAD, reference);
      reg_write(REG_TRIG_CTRL, 32'h0);
      next_restore(3);
    end

    // The first restore times a passed check of table three
    if (case_selected("k")) begin
      note("A trigger during a failing check, then during a failing and a passing check that meet a release");
      next_restore(3);
      length = int'(table_bits());
      reg_write(REG_TRIG_CTRL, 32'h1);
      acks.set_never_rises(SLOW_REGION);
      triggered_check(length + 1, CODE_LENGTH_ERROR, 1'b0, "a trigger during a failing check");

      // A third entry out of range, written while the release waits
      add_entry(65500, 40, 2, 0);
      reg_write(REG_TABLE_INDEX, 32'd2);
      reg_write(REG_TABLE_DATA, table_entries[2]);
      reg_write(REG_TABLE_LEN, 32'd3);
      triggered_check(length, CODE_TABLE_ERROR, 1'b1, "a trigger during a failing check and a release");

      table_length = 2;
      reg_write(REG_TABLE_LEN, 32'd2);
      triggered_check(length, CODE_DONE, 1'b1, "a trigger during a passing check and a release");
      acks.set_region(SLOW_REGION, 8.0);
      wait_released();
      check_quiet_after("a trigger during a passing check and a release");
      reg_write(REG_TRIG_CTRL, 32'h0);
    end

    if (case_selected("l")) begin
      note("A port's reset during a passing and a failing check");
      next_restore(3);
      length = int'(table_bits());
      reset_in_check(length, RESET_CFG, CODE_CFG_RESET, "rst_cfg_n during a passing check");
      next_restore(3);
      reset_in_check(length + 1, RESET_CFG, CODE_CFG_RESET, "rst_cfg_n during a failing check");
      next_restore(3);
      reset_in_check(length, RESET_NOC, CODE_NOC_RESET, "rst_noc_n during a passing check");
      next_restore(3);
    end

    // With every region released, only the trigger freezes, and the passed check leaves the enables low
    if (case_selected("m")) begin
      note("A trigger during a passing check with no release in progress");
      next_restore(3);
      reg_write(REG_TRIG_CTRL, 32'h1);
      triggered_check(int'(table_bits()), CODE_DONE, 1'b0, "a trigger during a passing check");
      note($sformatf("a trigger during a passing check: enables fell %0d cycles after the CTRL response, the check alone freezes at %0d",
                     cycles_since_start(first_fall_ns), check_cycles));
      count = activity() + write_address_offers;
      check_release_after_done("a trigger during a passing check");
      wait_released();
      check_quiet_after("a trigger during a passing check");
      if (activity() + write_address_offers != count)
        fail($sformatf("a trigger during a passing check: enables or ports moved after DONE (falls %0d, rises of frm_cmd_valid %0d, noc_awvalid %0d)",
                       enable_falls, command_offers, write_address_offers));
      reg_expect(REG_IMAGE_BITS, 32'(last_image_bits));
      reg_write(REG_TRIG_CTRL, 32'h0);
    end

    // Each check keeps the table, base and length of its start
    if (case_selected("n")) begin
      note("Writes of TABLE_LEN, BASE and RESTORE_BITS during a passing check");
      next_restore(3);
      length = int'(table_bits());
      check_with_written_parameters(length, CODE_DONE, "writes during a passing check");
      next_restore(3);

      note("Writes of TABLE_LEN, BASE and RESTORE_BITS during a failing check");
      check_with_written_parameters(length + 1, CODE_LENGTH_ERROR, "writes during a failing check");
      next_restore(3);

      note("rst_noc_n during a failing check");
      reset_in_check(length + 1, RESET_NOC, CODE_NOC_RESET, "rst_noc_n during a failing check");
      next_restore(3);
    end
  endtask

  // --------------------------------------------------------------------------
  // Run selection
  // --------------------------------------------------------------------------

  task run(string test);
    case (test)
      "workload":      test_workload();
      "images":        test_images();
      "trigger":       test_trigger();
      "ecc":           test_ecc();
      "noc_error":     test_noc_error();
      "registers":     test_registers();
      // The sign-off bench holds at most 12 runs, so the restore check runs
      // after the hazards, beside the image length cases. It also runs alone.
      "hazard": begin
        test_hazard();
        test_restore_check();
      end
      "reset_core":    test_reset_core();
      "reset_ctl":     test_reset_ctl();
      "reset_cfg":     test_reset_port(1'b0);
      "reset_noc":     test_reset_port(1'b1);
      "scan":          test_scan();
      "restore_check": test_restore_check();
      default:         fail($sformatf("no run named %s", test));
    endcase
  endtask

endclass
