// ============================================================================
// sre_frame_port_core.sv
// Frame port, core side of the crossings
// ============================================================================

module sre_frame_port_core (
  input  logic clk,
  input  logic link_rst_n,

  // ---------------------------------------------------------------------------
  // Job control
  // ---------------------------------------------------------------------------
  input  logic job_abort,
  output logic abort_q,
  input  logic abort_echo,
  input  logic port_quiet,
  output logic quiet,
  output logic link_reset,

  // ---------------------------------------------------------------------------
  // Core interfaces
  // ---------------------------------------------------------------------------
  input  logic fcmd_valid,
  output logic fcmd_ready,
  output logic frd_valid,
  output logic frd_more,
  input  logic frd_ready,
  input  logic fwr_valid,
  output logic fwr_ready,
  output logic fwr_done,

  // ---------------------------------------------------------------------------
  // Crossing FIFOs, core ends
  // ---------------------------------------------------------------------------
  output logic command_valid,
  input  logic command_ready,
  input  logic command_empty,
  input  logic read_valid,
  input  logic read_more,
  output logic read_ready,
  output logic write_valid,
  input  logic write_ready,
  input  logic write_empty,
  input  logic response_valid,
  output logic response_ready
);

  logic push_enable;
  logic empty_now;
  logic empty_before;
  logic armed;
  logic link_up;

  assign link_reset = !link_rst_n;

  always_ff @(posedge clk) begin
    if (!link_rst_n) begin
      abort_q <= 1'b0;
    end else begin
      abort_q <= job_abort;
    end
  end

  // ---------------------------------------------------------------------------
  // Pushes and pops
  // ---------------------------------------------------------------------------
  // Nothing is pushed from the cycle abort rises until the port side has
  // dropped its copy of it, so no entry of an ended job reaches the next one.
  // The raw abort also stops a push in its first cycle, which the registered
  // ready can't. After a link reset, pushes wait until the port side reports
  // quiet, so that its flush can't drop them.
  assign push_enable   = link_up && !abort_q && !abort_echo;
  assign fcmd_ready    = command_ready && push_enable;
  assign command_valid = fcmd_valid && push_enable && !job_abort;
  assign fwr_ready     = write_ready && push_enable;
  assign write_valid   = fwr_valid && push_enable && !job_abort;

  // Read beats and responses of an ended job are discarded. frd_more tells
  // the datapath a cycle ahead that a beat will be on offer after this
  // cycle's pop.
  assign frd_valid      = read_valid && !abort_q;
  assign frd_more       = !abort_q && (read_more || (read_valid && !read_ready));
  assign read_ready     = frd_ready || abort_q;
  assign response_ready = 1'b1;

  always_ff @(posedge clk) begin
    if (!link_rst_n) begin
      fwr_done <= 1'b0;
    end else begin
      fwr_done <= response_valid && !abort_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Quiet
  // ---------------------------------------------------------------------------
  // The pop of a command and the port side's quiet falling can arrive one
  // edge apart through their synchronizers, so the FIFOs must have looked
  // empty for two cycles. After a link reset the synchronized quiet may still
  // be stale, and it is trusted only once it has been seen low.
  assign empty_now = command_empty
                  && write_empty
                  && !read_valid
                  && !response_valid
                  && !(command_valid && command_ready)
                  && !(write_valid && write_ready);

  always_ff @(posedge clk) begin
    if (!link_rst_n) begin
      armed        <= 1'b0;
      link_up      <= 1'b0;
      empty_before <= 1'b0;
      quiet        <= 1'b0;
    end else begin
      if (!port_quiet) begin
        armed <= 1'b1;
      end
      if (armed && port_quiet) begin
        link_up <= 1'b1;
      end
      empty_before <= empty_now;
      quiet        <= armed && port_quiet && empty_now && empty_before;
    end
  end

endmodule
