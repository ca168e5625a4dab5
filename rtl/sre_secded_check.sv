// ============================================================================
// sre_secded_check.sv
// SEC-DED syndrome and single-error correction, two stages
// ============================================================================

module sre_secded_check
  import sre_pkg::*;
  import sre_datapath_pkg::*;
(
  input  logic                 clk,
  input  logic                 scan_en,
  input  logic                 load_syndrome,
  input  logic                 load_correct,
  input  logic [BEAT_BITS-1:0] beat,
  output logic                 single_error,
  output logic                 double_error,
  output logic [DATA_BITS-1:0] corrected
);

  // ---------------------------------------------------------------------------
  // Syndrome stage
  // ---------------------------------------------------------------------------
  logic [6:0]           recomputed;
  logic [DATA_BITS-1:0] data_q;
  logic [6:0]           syndrome_q;
  logic                 parity_error_q;

  always_comb begin
    for (int k = 0; k < 7; k++) begin
      recomputed[k] = ^(beat[DATA_BITS-1:0] & check_select(3'(k)));
    end
  end

  sre_pipe_register #(
    .WIDTH (DATA_BITS + 8)
  ) u_syndrome_stage (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (load_syndrome),
    .d       ({^beat, recomputed ^ beat[126:120], beat[DATA_BITS-1:0]}),
    .q       ({parity_error_q, syndrome_q, data_q})
  );

  assign single_error = parity_error_q;
  assign double_error = !parity_error_q & (syndrome_q != '0);

  // ---------------------------------------------------------------------------
  // Correction stage
  // ---------------------------------------------------------------------------
  // A single error at a check bit or at bit 127 leaves the data as read.
  logic [DATA_BITS-1:0] flip;

  always_comb begin
    for (int index = 0; index < DATA_BITS; index++) begin
      flip[index] = parity_error_q & (syndrome_q == data_position(index));
    end
  end

  sre_pipe_register #(
    .WIDTH (DATA_BITS)
  ) u_correct_stage (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (load_correct),
    .d       (data_q ^ flip),
    .q       (corrected)
  );

endmodule
