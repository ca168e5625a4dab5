// ============================================================================
// sre_ref_model.sv
// Reference model of frame coding, masking and packing
// ============================================================================

package sre_ref_model;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int DATA_BITS   = 120;
  localparam int BEAT_BITS   = 128;
  localparam int FRAME_BEATS = 24;
  localparam int CLASSES     = 16;

  typedef logic [DATA_BITS-1:0] data_t;
  typedef logic [BEAT_BITS-1:0] beat_t;

  typedef enum int {
    CHECK_CLEAN     = 0,
    CHECK_CORRECTED = 1,
    CHECK_DOUBLE    = 2
  } check_t;

  // --------------------------------------------------------------------------
  // SEC-DED (128,120)
  // --------------------------------------------------------------------------

  function automatic bit is_power_of_two(int value);
    return value != 0 && (value & (value - 1)) == 0;
  endfunction

  // XOR of the Hamming positions of every set data bit is the check field
  function automatic logic [6:0] check_bits(data_t data);
    logic [6:0] check;
    int         index;
    check = '0;
    index = 0;
    for (int position = 3; position < BEAT_BITS; position++) begin
      if (!is_power_of_two(position)) begin
        if (data[index]) check ^= position[6:0];
        index++;
      end
    end
    return check;
  endfunction

  function automatic int data_index_of(int position);
    int index;
    index = 0;
    for (int scan = 3; scan < position; scan++) begin
      if (!is_power_of_two(scan)) index++;
    end
    return index;
  endfunction

  function automatic beat_t encode(data_t data);
    logic [6:0] check;
    check = check_bits(data);
    return {^{check, data}, check, data};
  endfunction

  // Beat bit that holds Hamming position 'position' (0 stands for the parity)
  function automatic int beat_bit_of(int position);
    if (position == 0) return 127;
    for (int k = 0; k < 7; k++) begin
      if (position == (1 << k)) return 120 + k;
    end
    return data_index_of(position);
  endfunction

  function automatic check_t check(beat_t beat, output data_t data, output int syndrome);
    logic [6:0] recomputed;
    logic       parity;
    beat_t      fixed;
    recomputed = check_bits(beat[119:0]);
    syndrome   = int'(recomputed ^ beat[126:120]);
    parity     = ^beat;
    data       = beat[119:0];
    if (parity == 1'b0 && syndrome == 0) return CHECK_CLEAN;
    if (parity == 1'b1) begin
      fixed = beat;
      fixed[beat_bit_of(syndrome)] = ~fixed[beat_bit_of(syndrome)];
      data = fixed[119:0];
      return CHECK_CORRECTED;
    end
    return CHECK_DOUBLE;
  endfunction

  function automatic bit is_codeword(beat_t beat);
    return beat == encode(beat[119:0]);
  endfunction

  // --------------------------------------------------------------------------
  // Mask, pack, unpack and merge
  // --------------------------------------------------------------------------

  function automatic int popcount(data_t value);
    int count;
    count = 0;
    for (int i = 0; i < DATA_BITS; i++) count += int'(value[i]);
    return count;
  endfunction

  // Appends the selected bits of one data beat to the packed image
  function automatic void pack(ref beat_t image[$], ref int image_bits, input data_t data, input data_t mask);
    for (int i = 0; i < DATA_BITS; i++) begin
      if (mask[i]) begin
        if (image_bits % BEAT_BITS == 0) image.push_back('0);
        image[image_bits / BEAT_BITS][image_bits % BEAT_BITS] = data[i];
        image_bits++;
      end
    end
  endfunction

  // Takes the next selected bits from the image, expanded to their mask positions
  function automatic data_t unpack(const ref beat_t image[$], ref int position, input data_t mask);
    data_t expanded;
    expanded = '0;
    for (int i = 0; i < DATA_BITS; i++) begin
      if (mask[i]) begin
        if (position / BEAT_BITS < image.size()) expanded[i] = image[position / BEAT_BITS][position % BEAT_BITS];
        position++;
      end
    end
    return expanded;
  endfunction

  function automatic data_t merge(data_t current, data_t expanded, data_t mask);
    return (current & ~mask) | (expanded & mask);
  endfunction

  // --------------------------------------------------------------------------
  // Table entries and filler contents
  // --------------------------------------------------------------------------

  function automatic logic [31:0] table_entry(int start, int frames, int class_index, int region);
    logic [31:0] entry;
    entry[15:0]  = start[15:0];
    entry[21:16] = 6'(frames - 1);
    entry[25:22] = class_index[3:0];
    entry[31:26] = region[5:0];
    return entry;
  endfunction

  function automatic int entry_start(logic [31:0] entry);
    return int'(entry[15:0]);
  endfunction

  function automatic int entry_frames(logic [31:0] entry);
    return int'(entry[21:16]) + 1;
  endfunction

  function automatic int entry_class(logic [31:0] entry);
    return int'(entry[25:22]);
  endfunction

  function automatic int entry_region(logic [31:0] entry);
    return int'(entry[31:26]);
  endfunction

  // Repeatable contents for frames that nothing has written yet
  function automatic logic [31:0] mix(logic [31:0] value);
    value = value ^ (value >> 16);
    value = value * 32'h7feb352d;
    value = value ^ (value >> 15);
    value = value * 32'h846ca68b;
    value = value ^ (value >> 16);
    return value;
  endfunction

  function automatic data_t filler(int frame, int beat, int salt);
    data_t       value;
    logic [31:0] word;
    for (int part = 0; part < 4; part++) begin
      word = mix(32'(frame) * 32'd97 + 32'(beat) * 32'd7919 + 32'(part) * 32'h9e3779b9 + 32'(salt));
      if (part == 3) value[119:96] = word[23:0];
      else value[part*32 +: 32] = word;
    end
    return value;
  endfunction

endpackage
