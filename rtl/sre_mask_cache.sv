// ============================================================================
// sre_mask_cache.sv
// Mask beat store for 16 classes in two SRAMs
// ============================================================================

module sre_mask_cache (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Write port, used while no job runs
  input  logic         mask_wr_en,
  input  logic [8:0]   mask_wr_addr,
  input  logic [119:0] mask_wr_data,

  // Read port, data three cycles after the request
  input  logic         mask_rd_en,
  input  logic [8:0]   mask_rd_addr,
  output logic [119:0] mask_rd_data,

  // Count read of the restore check, the number of set bits of the beat with
  // its valid flag four cycles after the request
  input  logic         count_rd_en,
  input  logic [8:0]   count_rd_addr,
  output logic [6:0]   count_rd_data,
  output logic         count_rd_valid
);

  // ---------------------------------------------------------------------------
  // Reset
  // ---------------------------------------------------------------------------
  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // ---------------------------------------------------------------------------
  // Input registers
  // ---------------------------------------------------------------------------
  // Address bit 8 is class bit 3 and picks the macro. A write takes the port
  // if both arrive together, which job control never allows. A count read of
  // the restore check comes next, and the datapath never reads during the check.
  logic [8:0]   access_addr;
  logic [1:0]   ce_q;
  logic         we_q;
  logic [7:0]   addr_q;
  logic [1:0]   read_q;

  assign access_addr = mask_wr_en  ? mask_wr_addr
                     : count_rd_en ? count_rd_addr
                     : mask_rd_addr;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      ce_q   <= '0;
      we_q   <= 1'b0;
      read_q <= '0;
    end else begin
      ce_q[0] <= (mask_wr_en | count_rd_en | mask_rd_en) & !access_addr[8];
      ce_q[1] <= (mask_wr_en | count_rd_en | mask_rd_en) & access_addr[8];
      we_q    <= mask_wr_en;
      read_q  <= ce_q & {2{!we_q}};
    end
  end

  always_ff @(posedge clk) begin
    addr_q <= access_addr[7:0];
  end

  logic         write_clk;
  logic [119:0] write_data_q;

  sre_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (mask_wr_en),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data_q <= mask_wr_data;
  end

  // ---------------------------------------------------------------------------
  // Macros
  // ---------------------------------------------------------------------------
  // Check-bit positions 127:120 are stored as zero.
  logic [127:0] sram_wdata;
  logic [127:0] sram_rdata0;
  logic [127:0] sram_rdata1;

  assign sram_wdata = {8'd0, write_data_q};

  sre_sram_256x128 u_mask0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ce_q[0]),
    .we      (we_q),
    .addr    (addr_q),
    .wdata   (sram_wdata),
    .rdata   (sram_rdata0)
  );

  sre_sram_256x128 u_mask1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ce_q[1]),
    .we      (we_q),
    .addr    (addr_q),
    .wdata   (sram_wdata),
    .rdata   (sram_rdata1)
  );

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------
  logic         read_clk;
  logic [119:0] read_data_q;

  sre_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (|read_q),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data_q <= read_q[1] ? sram_rdata1[119:0] : sram_rdata0[119:0];
  end

  assign mask_rd_data = read_data_q;

  // ---------------------------------------------------------------------------
  // Count read
  // ---------------------------------------------------------------------------
  // The count read's flag follows it beside ce_q, read_q and read_data_q. The
  // set bits of the output register are counted in two stages, eight groups
  // of 15 bits and then their sum, so the count is valid five cycles after
  // the request. The count registers load every cycle, and only the flag
  // marks a count.
  localparam int GROUPS     = 8;
  localparam int GROUP_BITS = 15;

  logic                  count_ce_q;
  logic                  count_read_q;
  logic                  count_data_q;
  logic                  count_group_valid_q;
  logic [GROUPS-1:0][3:0] count_group_q;
  logic [6:0]            count_q;
  logic                  count_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      count_ce_q          <= 1'b0;
      count_read_q        <= 1'b0;
      count_data_q        <= 1'b0;
      count_group_valid_q <= 1'b0;
      count_valid_q       <= 1'b0;
    end else begin
      count_ce_q          <= count_rd_en & !mask_wr_en;
      count_read_q        <= count_ce_q;
      count_data_q        <= count_read_q;
      count_group_valid_q <= count_data_q;
      count_valid_q       <= count_group_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    for (int group = 0; group < GROUPS; group++) begin
      count_group_q[group] <= 4'($countones(read_data_q[group * GROUP_BITS +: GROUP_BITS]));
    end
  end

  always_ff @(posedge clk) begin
    count_q <= 7'(count_group_q[0]) + 7'(count_group_q[1]) + 7'(count_group_q[2]) + 7'(count_group_q[3])
             + 7'(count_group_q[4]) + 7'(count_group_q[5]) + 7'(count_group_q[6]) + 7'(count_group_q[7]);
  end

  assign count_rd_data  = count_q;
  assign count_rd_valid = count_valid_q;

endmodule
