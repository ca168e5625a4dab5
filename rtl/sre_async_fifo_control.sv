// ============================================================================
// sre_async_fifo_control.sv
// Gray pointers and flags of an asynchronous FIFO
// ============================================================================

module sre_async_fifo_control #(
  parameter int DEPTH = 4
) (
  // ---------------------------------------------------------------------------
  // Write side
  // ---------------------------------------------------------------------------
  input  logic                     wr_clk,
  input  logic                     wr_rst_n,
  input  logic                     wr_valid,
  output logic                     wr_ready,
  output logic [$clog2(DEPTH)-1:0] wr_index,
  output logic                     wr_empty,

  // ---------------------------------------------------------------------------
  // Read side
  // ---------------------------------------------------------------------------
  input  logic                     rd_clk,
  input  logic                     rd_rst_n,
  output logic                     rd_valid,
  output logic                     rd_more,
  input  logic                     rd_ready,
  output logic [$clog2(DEPTH)-1:0] rd_index
);

  localparam int INDEX_W = $clog2(DEPTH);
  localparam int CODE_W  = $clog2(2 * DEPTH);

  // Pointers count modulo 2*DEPTH through the middle 2*DEPTH codes of the
  // reflected Gray code of width CODE_W. Its mirror symmetry makes the wrap
  // from the last code to the first a one-bit change, which the plain code
  // lacks when DEPTH is not a power of two (6 and 10).
  localparam int OFFSET  = ((1 << CODE_W) - 2 * DEPTH) / 2;

  function automatic logic [CODE_W-1:0] gray_code(
    input logic               lap,
    input logic [INDEX_W-1:0] index
  );
    logic [CODE_W-1:0] position;
    position = CODE_W'(OFFSET) + CODE_W'(index);
    if (lap) begin
      position = position + CODE_W'(DEPTH);
    end
    return position ^ (position >> 1);
  endfunction

  // ---------------------------------------------------------------------------
  // Write pointer
  // ---------------------------------------------------------------------------
  logic               write_lap;
  logic               write_lap_next;
  logic [INDEX_W-1:0] write_index_next;
  logic [CODE_W-1:0]  write_gray;
  logic [CODE_W-1:0]  write_gray_half_lap;
  logic [CODE_W-1:0]  read_gray_at_write;
  logic               write_push;

  // Full when the read pointer is half a lap behind. Empty as seen from the
  // write side means every entry written has been read.
  assign wr_ready   = wr_rst_n && (read_gray_at_write != write_gray_half_lap);
  assign write_push = wr_valid && wr_ready;
  assign wr_empty   = (read_gray_at_write == write_gray);

  always_comb begin
    write_index_next = wr_index;
    write_lap_next   = write_lap;
    if (write_push) begin
      if (wr_index == INDEX_W'(DEPTH - 1)) begin
        write_index_next = '0;
        write_lap_next   = !write_lap;
      end else begin
        write_index_next = wr_index + 1'b1;
      end
    end
  end

  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      wr_index            <= '0;
      write_lap           <= 1'b0;
      write_gray          <= gray_code(1'b0, '0);
      write_gray_half_lap <= gray_code(1'b1, '0);
    end else begin
      wr_index            <= write_index_next;
      write_lap           <= write_lap_next;
      write_gray          <= gray_code(write_lap_next, write_index_next);
      write_gray_half_lap <= gray_code(!write_lap_next, write_index_next);
    end
  end

  // ---------------------------------------------------------------------------
  // Read pointer
  // ---------------------------------------------------------------------------
  logic               read_lap;
  logic               read_lap_next;
  logic [INDEX_W-1:0] read_index_next;
  logic [CODE_W-1:0]  read_gray;
  logic [CODE_W-1:0]  read_gray_ahead;
  logic [CODE_W-1:0]  write_gray_at_read;
  logic               read_pop;

  // rd_more shows a second entry behind the head
  assign read_gray_ahead = (rd_index == INDEX_W'(DEPTH - 1)) ? gray_code(!read_lap, '0)
                                                             : gray_code(read_lap, rd_index + 1'b1);
  assign rd_valid = rd_rst_n && (write_gray_at_read != read_gray);
  assign rd_more  = rd_valid && (write_gray_at_read != read_gray_ahead);
  assign read_pop = rd_valid && rd_ready;

  always_comb begin
    read_index_next = rd_index;
    read_lap_next   = read_lap;
    if (read_pop) begin
      if (rd_index == INDEX_W'(DEPTH - 1)) begin
        read_index_next = '0;
        read_lap_next   = !read_lap;
      end else begin
        read_index_next = rd_index + 1'b1;
      end
    end
  end

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      rd_index  <= '0;
      read_lap  <= 1'b0;
      read_gray <= gray_code(1'b0, '0);
    end else begin
      rd_index  <= read_index_next;
      read_lap  <= read_lap_next;
      read_gray <= gray_code(read_lap_next, read_index_next);
    end
  end

  // ---------------------------------------------------------------------------
  // Pointer synchronizers
  // ---------------------------------------------------------------------------
  sre_sync_cell #(
    .WIDTH (CODE_W)
  ) u_read_gray_sync (
    .clk (wr_clk),
    .d   (read_gray),
    .q   (read_gray_at_write)
  );

  sre_sync_cell #(
    .WIDTH (CODE_W)
  ) u_write_gray_sync (
    .clk (rd_clk),
    .d   (write_gray),
    .q   (write_gray_at_read)
  );

endmodule
