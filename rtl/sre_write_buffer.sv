// ============================================================================
// sre_write_buffer.sv
// Two-entry output buffer with registered outputs
// ============================================================================

// The spare entry takes the beat that arrives in the cycle the output stalls,
// because the sender only learns of a stall one cycle later.
module sre_write_buffer #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             clear,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,
  output logic             full_next,
  output logic             empty_next,
  output logic             empty
);

  logic             head_valid_q;
  logic             spare_valid_q;
  logic [WIDTH-1:0] spare_q;
  logic             pop;
  logic             head_valid_next;
  logic             spare_valid_next;

  assign pop              = head_valid_q & out_ready;
  assign head_valid_next  = spare_valid_q | in_valid | (head_valid_q & !pop);
  assign spare_valid_next = spare_valid_q ? (!pop | in_valid) : (in_valid & head_valid_q & !pop);
  assign full_next        = head_valid_next & spare_valid_next;
  assign empty_next       = !head_valid_next & !spare_valid_next;
  assign empty            = !head_valid_q & !spare_valid_q;

  always_ff @(posedge clk) begin
    if (clear) begin
      head_valid_q  <= 1'b0;
      spare_valid_q <= 1'b0;
    end else begin
      head_valid_q  <= head_valid_next;
      spare_valid_q <= spare_valid_next;
    end
  end

  sre_pipe_register #(
    .WIDTH (WIDTH)
  ) u_head (
    .clk     (clk),
    .scan_en (scan_en),
    .load    ((!head_valid_q | pop) & (spare_valid_q | in_valid)),
    .d       (spare_valid_q ? spare_q : in_data),
    .q       (out_data)
  );

  sre_pipe_register #(
    .WIDTH (WIDTH)
  ) u_spare (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (in_valid & (spare_valid_q ? pop : (head_valid_q & !pop))),
    .d       (in_data),
    .q       (spare_q)
  );

  assign out_valid = head_valid_q;

endmodule
