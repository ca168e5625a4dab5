// ============================================================================
// sre_expand_network.sv
// Inverse compress network and merge, one stage
// ============================================================================

// The steps of the compress network run backwards, from 64 down to 1, each
// steered by the move flags that the same step raised in compression.
module sre_expand_network
  import sre_pkg::*;
  import sre_datapath_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  scan_en,
  input  logic                                  load,
  input  logic [DATA_BITS-1:0]                  window,
  input  logic [SHIFT_STEPS-1:0][DATA_BITS-1:0] moves,
  input  logic [DATA_BITS-1:0]                  current,
  input  logic [DATA_BITS-1:0]                  mask,
  output logic [DATA_BITS-1:0]                  merged
);

  logic [DATA_BITS-1:0] expanded;

  always_comb begin
    expanded = window;
    for (int k = SHIFT_STEPS - 1; k >= 0; k--) begin
      for (int j = DATA_BITS - 1; j >= (1 << k); j--) begin
        expanded[j] = moves[k][j] ? expanded[j-(1<<k)] : expanded[j];
      end
    end
  end

  sre_pipe_register #(
    .WIDTH (DATA_BITS)
  ) u_merge_stage (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (load),
    .d       ((current & ~mask) | (expanded & mask)),
    .q       (merged)
  );

endmodule
