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
  function automatic logic [6:0] data_position(input int index);
    int found;
    data_position = '0;
    found         = 0;
    for (int position = 3; position < 128; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (found == index) begin
          data_position = 7'(position);
        end
        found++;
      end
    end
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
