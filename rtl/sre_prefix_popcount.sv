// ============================================================================
// sre_prefix_popcount.sv
// Prefix count of unselected bits, three stages
// ============================================================================

// Counters over 8-bit groups followed by an adder tree, after On-Chip
// Reconfigurable Hardware Accelerators for Popcount Computations, Section 4 and
// Figure 4, with full-adder compressors in place of the LUT counters.
module sre_prefix_popcount
  import sre_pkg::*;
  import sre_datapath_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 scan_en,
  input  logic                                 load_local,
  input  logic                                 load_offset,
  input  logic                                 load_prefix,
  input  logic [DATA_BITS-1:0]                 mask,
  output logic [DATA_BITS-1:0][COUNT_BITS-1:0] zeros_below,
  output logic [COUNT_BITS-1:0]                selected
);

  // ---------------------------------------------------------------------------
  // Compressors
  // ---------------------------------------------------------------------------
  function automatic logic [1:0] full_adder(input logic a, input logic b, input logic c);
    full_adder = {(a & b) | (a & c) | (b & c), a ^ b ^ c};
  endfunction

  function automatic logic [1:0] half_adder(input logic a, input logic b);
    half_adder = {a & b, a ^ b};
  endfunction

  // Offsets of groups 1 to 13 come from trees of up to 13 operands, which
  // five 3:2 levels reduce to two rows. The last group adds one more total in
  // the next stage, because fourteen operands would need a sixth level.
  localparam int OPERANDS = GROUPS - 2;
  localparam int LEVELS   = 5;

  // Operand rows left after each level of 3:2 reduction
  function automatic int rows_after(input int level);
    rows_after = OPERANDS;
    for (int step = 0; step < level; step++) begin
      rows_after = 2 * (rows_after / 3) + rows_after % 3;
    end
  endfunction

  // Carry-save sum of the operands, returned as {carry, sum}
  function automatic logic [2*COUNT_BITS-1:0] carry_save_sum(
    input logic [OPERANDS-1:0][COUNT_BITS-1:0] operand
  );
    logic [OPERANDS-1:0][COUNT_BITS-1:0] row;
    logic [OPERANDS-1:0][COUNT_BITS-1:0] next_row;
    int                                  rows;
    int                                  triples;
    row = operand;
    for (int level = 0; level < LEVELS; level++) begin
      rows     = rows_after(level);
      triples  = rows / 3;
      next_row = '0;
      for (int t = 0; t < triples; t++) begin
        next_row[2*t]   = row[3*t] ^ row[3*t+1] ^ row[3*t+2];
        next_row[2*t+1] = ((row[3*t] & row[3*t+1]) | (row[3*t] & row[3*t+2])
                          | (row[3*t+1] & row[3*t+2])) << 1;
      end
      for (int r = 3 * triples; r < rows; r++) begin
        next_row[r - triples] = row[r];
      end
      row = next_row;
    end
    carry_save_sum = {row[1], row[0]};
  endfunction

  // ---------------------------------------------------------------------------
  // Local counts and group totals
  // ---------------------------------------------------------------------------
  // local_count[g][b] counts the unselected bits below bit b of group g.
  logic [GROUPS-1:0][GROUP_BITS-1:0][2:0] local_count;
  logic [GROUPS-1:0][3:0]                 group_total;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      logic [GROUP_BITS-1:0] unselected;
      logic [1:0]            low;
      logic [1:0]            middle;
      logic [1:0]            pair;
      logic [1:0]            step0;
      logic [1:0]            step1;
      logic [1:0]            bit0;
      logic [1:0]            bit1;
      logic [1:0]            bit1_carry;
      logic [1:0]            bit2;

      unselected = ~mask[GROUP_BITS*g +: GROUP_BITS];
      low        = full_adder(unselected[0], unselected[1], unselected[2]);
      middle     = full_adder(unselected[3], unselected[4], unselected[5]);

      local_count[g][0] = 3'd0;
      local_count[g][1] = {2'b00, unselected[0]};
      local_count[g][2] = {1'b0, half_adder(unselected[0], unselected[1])};
      local_count[g][3] = {1'b0, low};

      step0             = half_adder(low[0], unselected[3]);
      step1             = half_adder(low[1], step0[1]);
      local_count[g][4] = {step1, step0[0]};

      pair              = half_adder(unselected[3], unselected[4]);
      step0             = half_adder(low[0], pair[0]);
      step1             = full_adder(low[1], pair[1], step0[1]);
      local_count[g][5] = {step1, step0[0]};

      step0             = half_adder(low[0], middle[0]);
      step1             = full_adder(low[1], middle[1], step0[1]);
      local_count[g][6] = {step1, step0[0]};

      step0             = full_adder(low[0], middle[0], unselected[6]);
      step1             = full_adder(low[1], middle[1], step0[1]);
      local_count[g][7] = {step1, step0[0]};

      pair           = half_adder(unselected[6], unselected[7]);
      bit0           = full_adder(low[0], middle[0], pair[0]);
      bit1           = full_adder(low[1], middle[1], pair[1]);
      bit1_carry     = half_adder(bit1[0], bit0[1]);
      bit2           = half_adder(bit1[1], bit1_carry[1]);
      group_total[g] = {bit2, bit1_carry[0], bit0[0]};
    end
  end

  logic [GROUPS-1:0][GROUP_BITS-1:0][2:0] local_count_q;
  logic [GROUPS-1:0][3:0]                 group_total_q;

  sre_pipe_register #(
    .WIDTH (GROUPS * GROUP_BITS * 3 + GROUPS * 4)
  ) u_local_stage (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (load_local),
    .d       ({local_count, group_total}),
    .q       ({local_count_q, group_total_q})
  );

  // ---------------------------------------------------------------------------
  // Group offsets
  // ---------------------------------------------------------------------------
  logic [OPERANDS:1][COUNT_BITS-1:0] offset_sum;
  logic [OPERANDS:1][COUNT_BITS-1:0] offset_carry;

  always_comb begin
    for (int g = 1; g <= OPERANDS; g++) begin
      logic [OPERANDS-1:0][COUNT_BITS-1:0] operand;
      operand = '0;
      for (int h = 0; h < g; h++) begin
        operand[h] = COUNT_BITS'(group_total_q[h]);
      end
      {offset_carry[g], offset_sum[g]} = carry_save_sum(operand);
    end
  end

  logic [GROUPS-1:0][GROUP_BITS-1:0][2:0] local_offset_q;
  logic [OPERANDS:1][COUNT_BITS-1:0]      offset_sum_q;
  logic [OPERANDS:1][COUNT_BITS-1:0]      offset_carry_q;
  logic [1:0][3:0]                        last_totals_q;

  sre_pipe_register #(
    .WIDTH (GROUPS * GROUP_BITS * 3 + 2 * OPERANDS * COUNT_BITS + 8)
  ) u_offset_stage (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (load_offset),
    .d       ({local_count_q, offset_sum, offset_carry, group_total_q[GROUPS-1:GROUPS-2]}),
    .q       ({local_offset_q, offset_sum_q, offset_carry_q, last_totals_q})
  );

  // ---------------------------------------------------------------------------
  // Prefix count of every bit
  // ---------------------------------------------------------------------------
  logic [DATA_BITS-1:0][COUNT_BITS-1:0] prefix;
  logic [COUNT_BITS-1:0]                unselected_total;
  logic [COUNT_BITS-1:0]                selected_total;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      logic [COUNT_BITS-1:0] offset;
      if (g == 0) begin
        offset = '0;
      end else if (g <= OPERANDS) begin
        offset = offset_sum_q[g] + offset_carry_q[g];
      end else begin
        offset = offset_sum_q[OPERANDS] + offset_carry_q[OPERANDS]
               + COUNT_BITS'(last_totals_q[0]);
      end
      for (int b = 0; b < GROUP_BITS; b++) begin
        prefix[GROUP_BITS*g+b] = offset + COUNT_BITS'(local_offset_q[g][b]);
      end
    end
  end

  assign unselected_total = offset_sum_q[OPERANDS] + offset_carry_q[OPERANDS]
                          + COUNT_BITS'(last_totals_q[0]) + COUNT_BITS'(last_totals_q[1]);
  assign selected_total   = COUNT_BITS'(DATA_BITS) - unselected_total;

  sre_pipe_register #(
    .WIDTH (DATA_BITS * COUNT_BITS + COUNT_BITS)
  ) u_prefix_stage (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (load_prefix),
    .d       ({prefix, selected_total}),
    .q       ({zeros_below, selected})
  );

endmodule
