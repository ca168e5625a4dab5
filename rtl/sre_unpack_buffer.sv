// ============================================================================
// sre_unpack_buffer.sv
// Packed stream buffer for restore, 256 bits
// ============================================================================

// Packed beats fill two 128-bit words in turn, and the unread bits run from
// the read pointer up to the word boundary where the next beat goes. A beat is
// taken a cycle ahead of need whenever the bits left after this cycle's
// extraction fit in one word, so the other word is free.
module sre_unpack_buffer
  import sre_pkg::*;
  import sre_datapath_pkg::*;
(
  input  logic                     clk,
  input  logic                     scan_en,
  input  logic                     clear,
  input  logic                     enable,
  input  logic [IMAGE_BEATS_W-1:0] image_beats,
  input  logic [6:0]               image_tail,

  // Staging return queue
  input  logic                     rq_valid,
  input  logic [BEAT_BITS-1:0]     rq_data,
  output logic                     unpack_ready,

  // Beat at the extraction point in the next cycle
  input  logic                     next_valid,
  input  logic [COUNT_BITS-1:0]    next_count,
  input  logic                     stall_next,
  output logic                     short_next,
  output logic                     starved_next,

  // Extracted bits and end check
  output logic [DATA_BITS-1:0]     window,
  output logic                     mismatch
);

  localparam int BUFFER_BITS = 2 * BEAT_BITS;

  // ---------------------------------------------------------------------------
  // Plan for the next cycle
  // ---------------------------------------------------------------------------
  // rest_q is the count of unread bits left once this cycle's beat has taken
  // its bits.
  logic [8:0]               rest_q;
  logic [COUNT_BITS-1:0]    take_count_q;
  logic                     consume_q;
  logic [IMAGE_BEATS_W-1:0] taken_q;
  logic                     unpack_ready_q;
  logic                     take;
  logic                     all_taken;
  logic                     all_taken_next;
  logic [8:0]               available_next;
  logic [9:0]               balance_next;
  logic                     consume_next;
  logic                     room_next;

  assign take           = rq_valid & unpack_ready_q;
  assign all_taken      = taken_q == image_beats;
  assign all_taken_next = take ? (taken_q + 1'b1 == image_beats) : all_taken;

  assign available_next = rest_q + (take ? 9'd128 : 9'd0);
  assign balance_next   = {1'b0, available_next} - {3'b000, next_count};
  assign short_next     = next_valid & balance_next[9];
  assign starved_next   = short_next & all_taken_next;
  assign consume_next   = enable & next_valid & !stall_next;

  // Room for a whole beat once this cycle's bits are gone, with both outcomes
  // compared ahead of the stall decision
  assign room_next = consume_next ? (balance_next <= 10'd128) : (available_next <= 9'd128);

  always_ff @(posedge clk) begin
    if (clear) begin
      rest_q         <= '0;
      take_count_q   <= '0;
      consume_q      <= 1'b0;
      taken_q        <= '0;
      unpack_ready_q <= 1'b0;
    end else begin
      rest_q         <= consume_next ? balance_next[8:0] : available_next;
      take_count_q   <= consume_next ? next_count : '0;
      consume_q      <= consume_next;
      unpack_ready_q <= enable & room_next & !all_taken_next;
      if (take) begin
        taken_q <= taken_q + 1'b1;
      end
    end
  end

  assign unpack_ready = unpack_ready_q;

  // ---------------------------------------------------------------------------
  // Stream bits
  // ---------------------------------------------------------------------------
  logic                      write_word_q;
  logic [7:0]                read_q;
  logic [1:0][BEAT_BITS-1:0] word_q;
  logic [BUFFER_BITS-1:0]    rotated;

  always_ff @(posedge clk) begin
    if (clear) begin
      write_word_q <= 1'b0;
      read_q       <= '0;
    end else begin
      write_word_q <= write_word_q ^ take;
      read_q       <= read_q + 8'(take_count_q);
    end
  end

  for (genvar w = 0; w < 2; w++) begin : g_word
    sre_pipe_register #(
      .WIDTH (BEAT_BITS)
    ) u_word (
      .clk     (clk),
      .scan_en (scan_en),
      .load    (take & (write_word_q == 1'(w))),
      .d       (rq_data),
      .q       (word_q[w])
    );
  end

  // Rotate right by the read pointer, one power of two per level
  always_comb begin
    rotated = word_q;
    for (int k = 0; k < 8; k++) begin
      if (read_q[k]) begin
        rotated = BUFFER_BITS'({rotated, rotated} >> (1 << k));
      end
    end
  end

  sre_pipe_register #(
    .WIDTH (DATA_BITS)
  ) u_window (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (consume_q),
    .d       (rotated[DATA_BITS-1:0]),
    .q       (window)
  );

  // Checked once every beat has taken its bits, when no bits are in flight.
  // Every image beat must have been taken, and the bits left unread must be
  // exactly those above the image's last bit in its last beat, so the bits
  // taken add up to the restore length.
  logic [6:0] padding;

  assign padding  = 7'(0) - image_tail;
  assign mismatch = (rest_q != {2'b00, padding}) | !all_taken;

endmodule
