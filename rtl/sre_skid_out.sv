// ============================================================================
// sre_skid_out.sv
// Registered output channel with skid entry
// ============================================================================

module sre_skid_out #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             link_rst_n,
  input  logic             port_rst_n,
  input  logic             scan_en,

  // ---------------------------------------------------------------------------
  // Source side
  // ---------------------------------------------------------------------------
  input  logic             flush,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  input  logic             fill_valid,
  input  logic [WIDTH-1:0] fill_data,

  // ---------------------------------------------------------------------------
  // Port side
  // ---------------------------------------------------------------------------
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,

  // ---------------------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------------------
  output logic             sent,
  output logic             busy
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             take;
  logic             output_load;
  logic             output_clk;
  logic             skid_clk;

  // An offered beat may change only after the edge that takes it, so the
  // port ready must act in its own cycle. It reaches only the output clock
  // gate and three flags, and the skid entry keeps it off the FIFO pointers.
  assign in_ready    = !skid_valid;
  assign take        = in_valid && !skid_valid;
  assign output_load = !out_valid || out_ready;
  assign busy        = out_valid || skid_valid || sent;

  // ---------------------------------------------------------------------------
  // Valid flags
  // ---------------------------------------------------------------------------
  // A link reset without a port reset leaves the partner running, and the
  // protocol forbids withdrawing a valid. The beat on offer is therefore held
  // until taken, and only the skid entry, not yet offered, is dropped.
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else if (!link_rst_n) begin
      out_valid  <= out_valid && !out_ready;
      skid_valid <= 1'b0;
    end else begin
      if (output_load) begin
        out_valid <= (skid_valid && !flush) || take || fill_valid;
      end
      skid_valid <= !flush && (skid_valid || take) && !output_load;
    end
  end

  // A transfer on the edge before a link reset still counts
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      sent <= 1'b0;
    end else begin
      sent <= out_valid && out_ready;
    end
  end

  // ---------------------------------------------------------------------------
  // Data registers
  // ---------------------------------------------------------------------------
  sre_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  sre_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge output_clk) begin
    if (fill_valid) begin
      out_data <= fill_data;
    end else if (skid_valid) begin
      out_data <= skid_data;
    end else begin
      out_data <= in_data;
    end
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= in_data;
  end

endmodule
