// ============================================================================
// sre_tb_sampler.sv
// Value of design outputs just before a clock edge
// ============================================================================

// A process woken by a clock edge may run before or after the design's
// registers update in the same time step, above all on the divided clock.
// The sampler keeps the value that was stable before the current time, so
// every model sees exactly what the design's own registers would sample.
module sre_tb_sampler #(
  parameter int WIDTH = 1
) (
  input logic [WIDTH-1:0] value
);

  timeunit 1ns;
  timeprecision 1ps;

  logic [WIDTH-1:0] settled = '0;
  logic [WIDTH-1:0] latest  = '0;
  realtime          moved   = -1.0;

  always @(value) begin
    if ($realtime != moved) settled = latest;
    latest = value;
    moved  = $realtime;
  end

  function automatic logic [WIDTH-1:0] at_edge();
    return ($realtime == moved) ? settled : latest;
  endfunction

endmodule
