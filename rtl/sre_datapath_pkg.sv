// ============================================================================
// sre_datapath_pkg.sv
// Frame datapath code positions and sizes
// ============================================================================

package sre_datapath_pkg;

  import sre_pkg::DATA_BITS;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------
  localparam int GROUP_BITS  = 8;
  localparam int GROUPS      = DATA_BITS / GROUP_BITS;
  localparam int COUNT_BITS  = 7;
  localparam int SHIFT_STEPS = 7;

  // ---------------------------------------------------------------------------
  // Extended Hamming (128,120) positions
  // ---------------------------------------------------------------------------
  // Data bit i sits at the i-th position from 3 to 127 that is not a power of two.
  // Counting up from i + 3 and stepping over each power of two on the way keeps the
  // constant evaluation short, which elaboration of the whole block needs.
  function automatic logic [6:0] data_position(input int index);
    int position;
    position = index + 3;
    for (int power = 4; power < 128; power = power * 2) begin
      if (position >= power) begin
        position++;
      end
    end
    data_position = 7'(position);
  endfunction

  // Data bits covered by check bit k
  function automatic logic [DATA_BITS-1:0] check_select(input logic [2:0] k);
    logic [6:0] position;
    for (int index = 0; index < DATA_BITS; index++) begin
      position            = data_position(index);
      check_select[index] = position[k];
    end
  endfunction

  // Data bits that enter the overall parity: positions of even weight
  function automatic logic [DATA_BITS-1:0] parity_select();
    logic [6:0] position;
    for (int index = 0; index < DATA_BITS; index++) begin
      position             = data_position(index);
      parity_select[index] = !(^position);
    end
  endfunction

endpackage
