// ============================================================================
// sre_control_register.sv
// Register field with one clock gate per byte lane
// ============================================================================

module sre_control_register #(
  parameter int               WIDTH       = 32,
  parameter int               LSB         = 0,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         write,
  input  logic [(LSB+WIDTH-1)/8:LSB/8] wstrb,
  input  logic [LSB+WIDTH-1:LSB]       wdata,
  output logic [WIDTH-1:0]             value
);

  localparam int MSB = LSB + WIDTH - 1;

  // ---------------------------------------------------------------------------
  // Byte lanes
  // ---------------------------------------------------------------------------
  // rst_n is the local synchronous reset, so each gate stays open during reset
  // to load the reset value.
  for (genvar lane = LSB / 8; lane <= MSB / 8; lane++) begin : g_lane
    localparam int LOW  = (lane * 8 > LSB) ? lane * 8 : LSB;
    localparam int HIGH = (lane * 8 + 7 < MSB) ? lane * 8 + 7 : MSB;

    logic              gated_clk;
    logic [HIGH-LOW:0] lane_value;

    sre_clock_gate u_gate (
      .clk         (clk),
      .enable      ((write & wstrb[lane]) | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        lane_value <= RESET_VALUE[HIGH-LSB:LOW-LSB];
      end else begin
        lane_value <= wdata[HIGH:LOW];
      end
    end

    assign value[HIGH-LSB:LOW-LSB] = lane_value;
  end

endmodule
