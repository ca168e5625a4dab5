// ============================================================================
// sre_pack_accumulator.sv
// Funnel shift into the pack accumulator, beat emission
// ============================================================================

module sre_pack_accumulator
  import sre_pkg::*;
  import sre_datapath_pkg::*;
(
  input  logic                     clk,
  input  logic                     scan_en,
  input  logic                     clear,
  input  logic                     in_valid,
  input  logic [DATA_BITS-1:0]     in_data,
  input  logic [COUNT_BITS-1:0]    in_count,
  input  logic                     flush,
  output logic                     pack_wr_valid,
  output logic [BEAT_BITS-1:0]     pack_wr_data,
  output logic [7:0]               fill,
  output logic [IMAGE_BEATS_W-1:0] full_beats,
  output logic [1:0]               pending_beats
);

  // A held beat leaves at most 127 bits behind and a new beat adds at most 120.
  localparam int ACC_BITS  = BEAT_BITS - 1 + DATA_BITS;
  localparam int REST_BITS = BEAT_BITS - 1;

  // ---------------------------------------------------------------------------
  // Accumulator
  // ---------------------------------------------------------------------------
  // Bits at and above the fill level are always zero, so new bits are ORed in.
  // The accumulator has no reset, so an empty fill level discards its contents.
  logic [ACC_BITS-1:0]  acc_q;
  logic [7:0]           fill_q;
  logic                 full;
  logic                 holds_bits;
  logic                 pad;
  logic                 emit;
  logic [REST_BITS-1:0] rest;
  logic [ACC_BITS-1:0]  shifted;

  assign full       = fill_q[7];
  assign holds_bits = fill_q[6:0] != '0;
  assign pad        = flush & !full & holds_bits;
  assign emit       = full | pad;

  assign rest     = full ? REST_BITS'(acc_q[ACC_BITS-1:BEAT_BITS])
                         : (holds_bits ? acc_q[REST_BITS-1:0] : '0);
  // The valid gates the shifter's output, so its fan-out runs beside the shifter
  assign shifted  = ACC_BITS'(in_data) << fill_q[6:0];

  sre_pipe_register #(
    .WIDTH (ACC_BITS)
  ) u_acc (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (in_valid | full),
    .d       (ACC_BITS'(rest) | (shifted & {ACC_BITS{in_valid}})),
    .q       (acc_q)
  );

  always_ff @(posedge clk) begin
    if (clear) begin
      fill_q <= '0;
    end else if (pad) begin
      fill_q <= '0;
    end else begin
      fill_q <= {1'b0, fill_q[6:0]} + (in_valid ? {1'b0, in_count} : 8'd0);
    end
  end

  // ---------------------------------------------------------------------------
  // Beat emission
  // ---------------------------------------------------------------------------
  logic [IMAGE_BEATS_W-1:0] full_beats_q;
  logic                     pack_wr_valid_q;

  always_ff @(posedge clk) begin
    if (clear) begin
      full_beats_q    <= '0;
      pack_wr_valid_q <= 1'b0;
    end else begin
      full_beats_q    <= full_beats_q + IMAGE_BEATS_W'(full);
      pack_wr_valid_q <= emit;
    end
  end

  sre_pipe_register #(
    .WIDTH (BEAT_BITS)
  ) u_write_beat (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (emit),
    .d       (acc_q[BEAT_BITS-1:0]),
    .q       (pack_wr_data)
  );

  assign pack_wr_valid = pack_wr_valid_q;
  assign fill          = fill_q;
  assign full_beats    = full_beats_q;
  assign pending_beats = {1'b0, full} + {1'b0, holds_bits};

endmodule
