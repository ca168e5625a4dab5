// ============================================================================
// sre_frame_desc_queue.sv
// Frame descriptor queue towards the datapath
// ============================================================================

module sre_frame_desc_queue
  import sre_pkg::*;
#(
  parameter int DEPTH = 4
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    clear,
  input  logic                    push,
  input  logic [CLASS_W-1:0]      push_class,
  input  logic [FRAME_ADDR_W-1:0] push_frame,
  output logic                    full,
  output logic                    empty,
  output logic                    head_valid,
  input  logic                    head_ready,
  output logic [CLASS_W-1:0]      head_class,
  output logic [FRAME_ADDR_W-1:0] head_frame
);

  localparam int POINTER_W = $clog2(DEPTH);
  localparam int ENTRY_W   = CLASS_W + FRAME_ADDR_W;

  logic [DEPTH-1:0]     occupied;
  logic [POINTER_W-1:0] head;
  logic [POINTER_W-1:0] tail;
  logic [ENTRY_W-1:0]   entries [DEPTH];
  logic                 push_accept;
  logic                 pop_accept;

  assign full        = &occupied;
  assign empty       = ~|occupied;
  assign head_valid  = occupied[head];
  assign push_accept = push & ~occupied[tail];
  assign pop_accept  = head_ready & occupied[head];

  // ---------------------------------------------------------------------------
  // Pointers and occupancy
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      head     <= '0;
      tail     <= '0;
      occupied <= '0;
    end else begin
      if (push_accept) begin
        tail <= tail + 1'b1;
      end
      if (pop_accept) begin
        head <= head + 1'b1;
      end
      for (int slot = 0; slot < DEPTH; slot++) begin
        if (push_accept && tail == POINTER_W'(slot)) begin
          occupied[slot] <= 1'b1;
        end else if (pop_accept && head == POINTER_W'(slot)) begin
          occupied[slot] <= 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Entry storage
  // ---------------------------------------------------------------------------
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry

    logic               write_enable;
    logic               entry_clk;
    logic [ENTRY_W-1:0] stored;

    assign write_enable = push_accept & (tail == POINTER_W'(slot));

    sre_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (write_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= {push_class, push_frame};
    end

    assign entries[slot] = stored;

  end

  assign {head_class, head_frame} = entries[head];

endmodule
