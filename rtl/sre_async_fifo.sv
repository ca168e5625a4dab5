// ============================================================================
// sre_async_fifo.sv
// Asynchronous FIFO with clock-gated entries
// ============================================================================

module sre_async_fifo #(
  parameter int WIDTH = 128,
  parameter int DEPTH = 8
) (
  // ---------------------------------------------------------------------------
  // Write side
  // ---------------------------------------------------------------------------
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_valid,
  output logic             wr_ready,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_empty,

  // ---------------------------------------------------------------------------
  // Read side
  // ---------------------------------------------------------------------------
  input  logic             rd_clk,
  input  logic             rd_rst_n,
  output logic             rd_valid,
  output logic             rd_more,
  input  logic             rd_ready,
  output logic [WIDTH-1:0] rd_data,

  input  logic             scan_en
);

  localparam int INDEX_W = $clog2(DEPTH);

  logic               write_push;
  logic [INDEX_W-1:0] write_index;
  logic [INDEX_W-1:0] read_index;

  sre_async_fifo_control #(
    .DEPTH (DEPTH)
  ) u_control (
    .wr_clk   (wr_clk),
    .wr_rst_n (wr_rst_n),
    .wr_valid (wr_valid),
    .wr_ready (wr_ready),
    .wr_index (write_index),
    .wr_empty (wr_empty),
    .rd_clk   (rd_clk),
    .rd_rst_n (rd_rst_n),
    .rd_valid (rd_valid),
    .rd_more  (rd_more),
    .rd_ready (rd_ready),
    .rd_index (read_index)
  );

  assign write_push = wr_valid && wr_ready;

  // ---------------------------------------------------------------------------
  // Storage
  // ---------------------------------------------------------------------------
  logic [WIDTH-1:0] entry_data [DEPTH];

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic             entry_write;
    logic             entry_clk;
    logic [WIDTH-1:0] value;

    assign entry_write = write_push && (write_index == INDEX_W'(entry));

    sre_clock_gate u_gate (
      .clk         (wr_clk),
      .enable      (entry_write),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= wr_data;
    end

    assign entry_data[entry] = value;
  end

  // ---------------------------------------------------------------------------
  // Read multiplexer
  // ---------------------------------------------------------------------------
  always_comb begin
    rd_data = entry_data[0];
    for (int entry = 1; entry < DEPTH; entry++) begin
      if (read_index == INDEX_W'(entry)) begin
        rd_data = entry_data[entry];
      end
    end
  end

endmodule
