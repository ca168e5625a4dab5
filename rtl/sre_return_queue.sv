// ============================================================================
// sre_return_queue.sv
// Staging read return queue with registered head
// ============================================================================

module sre_return_queue #(
  parameter int DEPTH = 8,
  parameter int WIDTH = 128
) (
  input  logic             clk,
  input  logic             clear,
  input  logic             scan_en,

  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  input  logic             in_last,

  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  output logic             out_last,
  input  logic             out_ready
);

  // The head register holds one of the DEPTH entries, so the ring holds the
  // rest. The reader issues against DEPTH credits, so the queue never
  // overflows and has no full flag.
  localparam int RING    = DEPTH - 1;
  localparam int PTR_W   = $clog2(RING);
  localparam int COUNT_W = $clog2(DEPTH);

  // ---------------------------------------------------------------------------
  // Head and ring control
  // ---------------------------------------------------------------------------
  logic               head_valid_q;
  logic [PTR_W-1:0]   write_ptr_q;
  logic [PTR_W-1:0]   read_ptr_q;
  logic [COUNT_W-1:0] ring_count_q;
  logic               ring_empty;
  logic               pop;
  logic               head_open;
  logic               head_from_ring;
  logic               head_from_input;
  logic               ring_write;

  assign ring_empty      = (ring_count_q == '0);
  assign pop             = head_valid_q & out_ready;
  assign head_open       = !head_valid_q | pop;
  assign head_from_ring  = head_open & !ring_empty;
  assign head_from_input = head_open & ring_empty & in_valid;
  assign ring_write      = in_valid & !head_from_input;

  always_ff @(posedge clk) begin
    if (clear) begin
      head_valid_q <= 1'b0;
      write_ptr_q  <= '0;
      read_ptr_q   <= '0;
      ring_count_q <= '0;
    end else begin
      head_valid_q <= head_from_ring | head_from_input | (head_valid_q & !pop);

      if (ring_write) begin
        write_ptr_q <= (write_ptr_q == PTR_W'(RING - 1)) ? '0 : write_ptr_q + 1'b1;
      end

      if (head_from_ring) begin
        read_ptr_q <= (read_ptr_q == PTR_W'(RING - 1)) ? '0 : read_ptr_q + 1'b1;
      end

      ring_count_q <= ring_count_q + COUNT_W'(ring_write) - COUNT_W'(head_from_ring);
    end
  end

  // ---------------------------------------------------------------------------
  // Ring entries
  // ---------------------------------------------------------------------------
  logic [WIDTH:0] ring_data [RING];

  for (genvar entry = 0; entry < RING; entry++) begin : g_entry
    logic           entry_clk;
    logic [WIDTH:0] entry_q;

    sre_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (ring_write & (write_ptr_q == PTR_W'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= {in_last, in_data};
    end

    assign ring_data[entry] = entry_q;
  end

  // ---------------------------------------------------------------------------
  // Head register
  // ---------------------------------------------------------------------------
  logic           head_clk;
  logic [WIDTH:0] head_q;
  logic [WIDTH:0] ring_head;

  always_comb begin
    ring_head = '0;
    for (int entry = 0; entry < RING; entry++) begin
      if (read_ptr_q == PTR_W'(entry)) begin
        ring_head = ring_data[entry];
      end
    end
  end

  sre_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_from_ring | head_from_input),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  // The head takes the ring whenever the ring holds a beat, so the 129-bit
  // select depends on registers alone and the consumer's ready only reaches
  // the clock gate.
  always_ff @(posedge head_clk) begin
    head_q <= ring_empty ? {in_last, in_data} : ring_head;
  end

  assign out_valid = head_valid_q;
  assign out_data  = head_q[WIDTH-1:0];
  assign out_last  = head_q[WIDTH];

endmodule
