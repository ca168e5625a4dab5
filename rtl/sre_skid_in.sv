// ============================================================================
// sre_skid_in.sv
// Registered input channel with two-entry skid queue
// ============================================================================

module sre_skid_in #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             link_rst_n,
  input  logic             port_rst_n,
  input  logic             scan_en,

  // ---------------------------------------------------------------------------
  // Port side
  // ---------------------------------------------------------------------------
  input  logic             port_valid,
  output logic             port_ready,
  input  logic [WIDTH-1:0] port_data,

  // ---------------------------------------------------------------------------
  // Sink side
  // ---------------------------------------------------------------------------
  input  logic             flush,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,

  // ---------------------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------------------
  output logic             accepted,
  output logic             busy
);

  // ---------------------------------------------------------------------------
  // Input registers
  // ---------------------------------------------------------------------------
  logic             capture_valid;
  logic [WIDTH-1:0] capture_data;
  logic             ready_before;

  always_ff @(posedge clk) begin
    capture_valid <= port_valid;
    capture_data  <= port_data;
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      ready_before <= 1'b0;
    end else begin
      ready_before <= port_ready;
    end
  end

  assign accepted = capture_valid && ready_before;

  // ---------------------------------------------------------------------------
  // Skid queue
  // ---------------------------------------------------------------------------
  // The head always sits in the first entry, so the sink sees one
  // multiplexer between the head and the captured beat.
  logic             discard;
  logic [1:0]       queue_count;
  logic [1:0]       queue_count_next;
  logic             enqueue;
  logic             dequeue;
  logic             head_write;
  logic             tail_write;
  logic             head_clk;
  logic             tail_clk;
  logic [WIDTH-1:0] head_data;
  logic [WIDTH-1:0] tail_data;

  assign discard   = flush || !link_rst_n;
  assign out_valid = !discard && ((queue_count != 2'd0) || accepted);
  assign out_data  = (queue_count != 2'd0) ? head_data : capture_data;
  assign busy      = accepted || (queue_count != 2'd0);
  assign dequeue   = (queue_count != 2'd0) && out_ready;
  assign enqueue   = accepted && !((queue_count == 2'd0) && out_ready);

  always_comb begin
    queue_count_next = queue_count;
    if (discard) begin
      queue_count_next = 2'd0;
    end else if (enqueue && !dequeue) begin
      queue_count_next = queue_count + 2'd1;
    end else if (dequeue && !enqueue) begin
      queue_count_next = queue_count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!link_rst_n) begin
      queue_count <= 2'd0;
    end else begin
      queue_count <= queue_count_next;
    end
  end

  // The head takes the tail or the captured beat as it moves on, and the
  // tail takes the captured beat behind a held head
  assign head_write = !discard && ((enqueue && (queue_count_next == 2'd1)) || (dequeue && (queue_count == 2'd2)));
  assign tail_write = !discard && enqueue && (queue_count_next == 2'd2);

  sre_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_write),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  sre_clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (tail_write),
    .test_enable (scan_en),
    .gated_clk   (tail_clk)
  );

  always_ff @(posedge head_clk) begin
    if (queue_count == 2'd2) begin
      head_data <= tail_data;
    end else begin
      head_data <= capture_data;
    end
  end

  always_ff @(posedge tail_clk) begin
    tail_data <= capture_data;
  end

  // ---------------------------------------------------------------------------
  // Ready
  // ---------------------------------------------------------------------------
  // Ready is raised only while the queue can take the beat already on its way
  // and one more, because the port sees the registered ready one edge late.
  always_ff @(posedge clk) begin
    if (!link_rst_n) begin
      port_ready <= 1'b0;
    end else begin
      port_ready <= flush || ((queue_count_next + {1'b0, port_ready}) <= 2'd1);
    end
  end

endmodule
