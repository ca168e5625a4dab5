// ============================================================================
// sre_secded_encode.sv
// Extended Hamming (128,120) check bit generator
// ============================================================================

module sre_secded_encode
  import sre_pkg::*;
  import sre_datapath_pkg::*;
(
  input  logic [DATA_BITS-1:0] data,
  output logic [6:0]           check,
  output logic                 parity
);

  always_comb begin
    for (int k = 0; k < 7; k++) begin
      check[k] = ^(data & check_select(3'(k)));
    end
  end

  // Parity over the data bits alone, so it runs beside the check bits
  assign parity = ^(data & parity_select());

endmodule
