// ============================================================================
// sre_compress_network.sv
// Ordered-shift compress network, two stages
// ============================================================================

// Every selected bit moves down by the count of unselected bits below it, one
// power of two per step from the smallest up, so no two bits ever meet. The
// move flags of each step are kept for the expand network of a restore.
module sre_compress_network
  import sre_pkg::*;
  import sre_datapath_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  scan_en,
  input  logic                                  restore,
  input  logic                                  load_first,
  input  logic                                  load_second,
  input  logic [DATA_BITS-1:0]                  data,
  input  logic [DATA_BITS-1:0]                  occupied,
  input  logic [DATA_BITS-1:0][COUNT_BITS-1:0]  shift,
  output logic [DATA_BITS-1:0]                  packed_data,
  output logic [SHIFT_STEPS-1:0][DATA_BITS-1:0] moves
);

  localparam int FIRST_STEPS = 3;

  // ---------------------------------------------------------------------------
  // One step
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic [DATA_BITS-1:0]                 data;
    logic [DATA_BITS-1:0]                 occupied;
    logic [DATA_BITS-1:0][COUNT_BITS-1:0] shift;
  } level_t;

  // Flags of the bits that move in step k
  function automatic logic [DATA_BITS-1:0] step_moves(
    input logic [DATA_BITS-1:0]                 present,
    input logic [DATA_BITS-1:0][COUNT_BITS-1:0] amount,
    input int                                   k
  );
    for (int j = 0; j < DATA_BITS; j++) begin
      step_moves[j] = (j >= (1 << k)) & present[j] & amount[j][k];
    end
  endfunction

  function automatic level_t step(input level_t level, input int k);
    logic [DATA_BITS-1:0] moving;
    logic                 stay;
    moving = step_moves(level.occupied, level.shift, k);
    step   = level;
    for (int j = 0; j < DATA_BITS; j++) begin
      stay = level.occupied[j] & !moving[j];
      if (j + (1 << k) < DATA_BITS) begin
        step.occupied[j] = stay | moving[j+(1<<k)];
        step.data[j]     = (stay & level.data[j]) | (moving[j+(1<<k)] & level.data[j+(1<<k)]);
        step.shift[j]    = moving[j+(1<<k)] ? level.shift[j+(1<<k)] : level.shift[j];
      end else begin
        step.occupied[j] = stay;
        step.data[j]     = stay & level.data[j];
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // First half, steps 1 to 4
  // ---------------------------------------------------------------------------
  level_t                                first_level [FIRST_STEPS+1];
  logic [FIRST_STEPS-1:0][DATA_BITS-1:0] first_moves;

  always_comb begin
    first_level[0] = '{data: data, occupied: occupied, shift: shift};
    for (int k = 0; k < FIRST_STEPS; k++) begin
      first_moves[k]   = step_moves(first_level[k].occupied, first_level[k].shift, k);
      first_level[k+1] = step(first_level[k], k);
    end
  end

  // Only the shift bits of the later steps travel on
  logic [DATA_BITS-1:0][SHIFT_STEPS-FIRST_STEPS-1:0] upper_shift;

  always_comb begin
    for (int j = 0; j < DATA_BITS; j++) begin
      upper_shift[j] = first_level[FIRST_STEPS].shift[j][COUNT_BITS-1:FIRST_STEPS];
    end
  end

  logic [DATA_BITS-1:0]                              half_data_q;
  logic [DATA_BITS-1:0]                              half_occupied_q;
  logic [DATA_BITS-1:0][SHIFT_STEPS-FIRST_STEPS-1:0] half_shift_q;
  logic [FIRST_STEPS-1:0][DATA_BITS-1:0]             half_moves_q;

  sre_pipe_register #(
    .WIDTH (DATA_BITS)
  ) u_half_data (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (load_first & !restore),
    .d       (first_level[FIRST_STEPS].data),
    .q       (half_data_q)
  );

  sre_pipe_register #(
    .WIDTH (DATA_BITS * (SHIFT_STEPS - FIRST_STEPS + 1))
  ) u_half_control (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (load_first),
    .d       ({first_level[FIRST_STEPS].occupied, upper_shift}),
    .q       ({half_occupied_q, half_shift_q})
  );

  sre_pipe_register #(
    .WIDTH (FIRST_STEPS * DATA_BITS)
  ) u_half_moves (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (load_first & restore),
    .d       (first_moves),
    .q       (half_moves_q)
  );

  // ---------------------------------------------------------------------------
  // Second half, steps 8 to 64
  // ---------------------------------------------------------------------------
  level_t                                          second_level [FIRST_STEPS:SHIFT_STEPS];
  logic [SHIFT_STEPS-1:FIRST_STEPS][DATA_BITS-1:0] second_moves;

  always_comb begin
    second_level[FIRST_STEPS]          = '0;
    second_level[FIRST_STEPS].data     = half_data_q;
    second_level[FIRST_STEPS].occupied = half_occupied_q;
    for (int j = 0; j < DATA_BITS; j++) begin
      second_level[FIRST_STEPS].shift[j][COUNT_BITS-1:FIRST_STEPS] = half_shift_q[j];
    end
    for (int k = FIRST_STEPS; k < SHIFT_STEPS; k++) begin
      second_moves[k]   = step_moves(second_level[k].occupied, second_level[k].shift, k);
      second_level[k+1] = step(second_level[k], k);
    end
  end

  sre_pipe_register #(
    .WIDTH (DATA_BITS)
  ) u_packed (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (load_second & !restore),
    .d       (second_level[SHIFT_STEPS].data),
    .q       (packed_data)
  );

  sre_pipe_register #(
    .WIDTH (SHIFT_STEPS * DATA_BITS)
  ) u_moves (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (load_second & restore),
    .d       ({second_moves, half_moves_q}),
    .q       (moves)
  );

endmodule
