// ============================================================================
// sre_mask_return_queue.sv
// Holds mask beats that return during a restore stall
// ============================================================================

// Mask reads go out with the frame FIFO reads and return three cycles later. A
// mask that returns while the pipeline stalls waits here for its beat, and one
// that meets its beat passes straight through. Only the beats in stages 1 to 3
// can be waiting, hence three entries.
module sre_mask_return_queue
  import sre_pkg::*;
  import sre_datapath_pkg::*;
(
  input  logic                 clk,
  input  logic                 scan_en,
  input  logic                 clear,
  input  logic                 arrive,
  input  logic [DATA_BITS-1:0] arrive_mask,
  input  logic                 take,
  output logic [DATA_BITS-1:0] mask
);

  localparam int DEPTH = 3;

  // One-hot pointers and a registered empty flag keep the mask path to the
  // counters short
  logic [DEPTH-1:0] read_q;
  logic [DEPTH-1:0] write_q;
  logic [1:0]       count_q;
  logic [1:0]       count_next;
  logic             empty_q;
  logic             push;
  logic             pop;

  assign pop        = take & !empty_q;
  assign push       = arrive & !(take & empty_q);
  assign count_next = count_q + 2'(push) - 2'(pop);

  always_ff @(posedge clk) begin
    if (clear) begin
      read_q  <= DEPTH'(1);
      write_q <= DEPTH'(1);
      count_q <= '0;
      empty_q <= 1'b1;
    end else begin
      if (pop) begin
        read_q <= {read_q[DEPTH-2:0], read_q[DEPTH-1]};
      end
      if (push) begin
        write_q <= {write_q[DEPTH-2:0], write_q[DEPTH-1]};
      end
      count_q <= count_next;
      empty_q <= count_next == '0;
    end
  end

  logic [DEPTH-1:0][DATA_BITS-1:0] entry_q;
  logic [DATA_BITS-1:0]            head;

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    sre_pipe_register #(
      .WIDTH (DATA_BITS)
    ) u_entry (
      .clk     (clk),
      .scan_en (scan_en),
      .load    (push & write_q[e]),
      .d       (arrive_mask),
      .q       (entry_q[e])
    );
  end

  always_comb begin
    head = '0;
    for (int e = 0; e < DEPTH; e++) begin
      head = head | (entry_q[e] & {DATA_BITS{read_q[e]}});
    end
  end

  assign mask = empty_q ? arrive_mask : head;

endmodule
