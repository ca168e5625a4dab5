// ============================================================================
// sre_staging_pair.sv
// Pin-channel registers of one facing SRAM pair
// ============================================================================

module sre_staging_pair (
  input  logic         clk,
  input  logic         clear,
  input  logic         scan_en,

  // Write and read requests
  input  logic         write_en,
  input  logic         write_half,
  input  logic [7:0]   write_row,
  input  logic [127:0] write_data,
  input  logic         read_en,
  input  logic         read_half,
  input  logic [7:0]   read_row,

  // SRAM pins
  output logic [1:0]   sram_ce,
  output logic         sram_we,
  output logic [7:0]   sram_addr,
  output logic [127:0] sram_wdata,
  input  logic [127:0] sram_rdata0,
  input  logic [127:0] sram_rdata1,

  // Pair multiplexer register
  output logic         read_valid,
  output logic [127:0] read_data
);

  // ---------------------------------------------------------------------------
  // Access control registers
  // ---------------------------------------------------------------------------
  logic [1:0] ce_q;
  logic       we_q;
  logic [7:0] addr_q;
  logic [1:0] read_q;
  logic       read_valid_q;

  always_ff @(posedge clk) begin
    if (clear) begin
      ce_q         <= '0;
      we_q         <= 1'b0;
      read_q       <= '0;
      read_valid_q <= 1'b0;
    end else begin
      ce_q[0]      <= (write_en & !write_half) | (read_en & !read_half);
      ce_q[1]      <= (write_en & write_half) | (read_en & read_half);
      we_q         <= write_en;
      read_q       <= ce_q & {2{!we_q}};
      read_valid_q <= |read_q;
    end
  end

  // The pair belongs to one bank, which is either written or read, so one
  // address register serves both macros and both directions.
  always_ff @(posedge clk) begin
    addr_q <= write_en ? write_row : read_row;
  end

  // ---------------------------------------------------------------------------
  // Write data fan-out register
  // ---------------------------------------------------------------------------
  logic         write_clk;
  logic [127:0] write_data_q;

  sre_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_en),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data_q <= write_data;
  end

  // ---------------------------------------------------------------------------
  // Pair multiplexer register
  // ---------------------------------------------------------------------------
  logic         read_clk;
  logic [127:0] read_data_q;

  sre_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (|read_q),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  // One 2:1 level between the macro outputs and this register, which the
  // SRAM stage budget allows.
  always_ff @(posedge read_clk) begin
    read_data_q <= read_q[1] ? sram_rdata1 : sram_rdata0;
  end

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------
  assign sram_ce    = ce_q;
  assign sram_we    = we_q;
  assign sram_addr  = addr_q;
  assign sram_wdata = write_data_q;
  assign read_valid = read_valid_q;
  assign read_data  = read_data_q;

endmodule
