// ============================================================================
// sre_frame_write_track.sv
// Frame writes awaiting their write response
// ============================================================================

module sre_frame_write_track
  import sre_pkg::*;
#(
  parameter int DEPTH = 8
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    clear,
  input  logic                    push,
  input  logic [FRAME_ADDR_W-1:0] push_frame,
  input  logic                    pop,
  input  logic [FRAME_ADDR_W-1:0] probe_frame,
  output logic                    hit,
  output logic                    full,
  output logic                    empty
);

  localparam int POINTER_W = $clog2(DEPTH);

  logic [DEPTH-1:0]        pending;
  logic [DEPTH-1:0]        match;
  logic [POINTER_W-1:0]    head;
  logic [POINTER_W-1:0]    tail;
  logic                    push_accept;
  logic                    pop_accept;

  // Responses return in write-command order, so the oldest entry retires first
  assign push_accept = push & ~pending[tail];
  assign pop_accept  = pop & pending[head];
  assign full        = &pending;
  assign empty       = ~|pending;
  assign hit         = |match;

  // ---------------------------------------------------------------------------
  // Pointers and occupancy
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      head    <= '0;
      tail    <= '0;
      pending <= '0;
    end else begin
      if (push_accept) begin
        tail <= tail + 1'b1;
      end
      if (pop_accept) begin
        head <= head + 1'b1;
      end
      for (int slot = 0; slot < DEPTH; slot++) begin
        if (push_accept && tail == POINTER_W'(slot)) begin
          pending[slot] <= 1'b1;
        end else if (pop_accept && head == POINTER_W'(slot)) begin
          pending[slot] <= 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Frame storage and compare
  // ---------------------------------------------------------------------------
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry

    logic                    write_enable;
    logic                    entry_clk;
    logic [FRAME_ADDR_W-1:0] stored_frame;

    assign write_enable = push_accept & (tail == POINTER_W'(slot));

    sre_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (write_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_frame <= push_frame;
    end

    assign match[slot] = pending[slot] & (stored_frame == probe_frame);

  end

endmodule
