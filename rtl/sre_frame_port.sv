// ============================================================================
// sre_frame_port.sv
// Frame port with its clock-domain crossings
// ============================================================================

module sre_frame_port #(
  parameter int DEPTH = 8
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic         link_rst_core_n,
  input  logic         link_rst_cfg_n,
  input  logic         scan_en,

  // ---------------------------------------------------------------------------
  // Core side
  // ---------------------------------------------------------------------------
  input  logic         fcmd_valid,
  output logic         fcmd_ready,
  input  logic         fcmd_write,
  input  logic [15:0]  fcmd_frame,
  output logic         frd_valid,
  output logic         frd_more,
  input  logic         frd_ready,
  output logic [127:0] frd_data,
  input  logic         fwr_valid,
  output logic         fwr_ready,
  output logic         fwr_empty,
  input  logic [127:0] fwr_data,
  input  logic         fwr_last,
  input  logic         fwr_discard,
  output logic         fwr_done,
  input  logic         abort,
  output logic         quiet,
  output logic         link_reset,

  // ---------------------------------------------------------------------------
  // Frame port, clk_cfg
  // ---------------------------------------------------------------------------
  output logic         frm_cmd_valid,
  input  logic         frm_cmd_ready,
  output logic         frm_cmd_write,
  output logic [15:0]  frm_cmd_frame,
  input  logic         frm_rd_valid,
  output logic         frm_rd_ready,
  input  logic [127:0] frm_rd_data,
  output logic         frm_wr_valid,
  input  logic         frm_wr_ready,
  output logic [127:0] frm_wr_data,
  output logic         frm_wr_last,
  output logic         frm_wr_discard,
  input  logic         frm_wrsp_valid,
  output logic         frm_wrsp_ready
);

  localparam int COMMAND_DEPTH  = 4;
  localparam int RESPONSE_DEPTH = 4;

  // ---------------------------------------------------------------------------
  // Local resets
  // ---------------------------------------------------------------------------
  // The core domain needs only the link reset, which covers its own reset
  logic core_link_rst_q;
  logic cfg_port_rst_q;
  logic cfg_link_rst_q;

  always_ff @(posedge core_clk) begin
    core_link_rst_q <= link_rst_core_n;
  end

  always_ff @(posedge cfg_clk) begin
    cfg_port_rst_q <= cfg_rst_n;
    cfg_link_rst_q <= link_rst_cfg_n;
  end

  // ---------------------------------------------------------------------------
  // Crossing FIFOs
  // ---------------------------------------------------------------------------
  logic         command_push_valid;
  logic         command_push_ready;
  logic         command_empty;
  logic         command_pop_valid;
  logic         command_pop_ready;
  logic [16:0]  command_data;
  logic         read_push_valid;
  logic         read_push_ready;
  logic [127:0] read_push_data;
  logic         read_empty;
  logic         read_pop_valid;
  logic         read_pop_more;
  logic         read_pop_ready;
  logic         write_push_valid;
  logic         write_push_ready;
  logic         write_empty;

  assign fwr_empty = write_empty;
  logic         write_pop_valid;
  logic         write_pop_ready;
  logic [129:0] write_data;
  logic         response_push_valid;
  logic         response_push_ready;
  logic         response_empty;
  logic         response_pop_valid;
  logic         response_pop_ready;

  sre_async_fifo #(
    .WIDTH (17),
    .DEPTH (COMMAND_DEPTH)
  ) u_command_fifo (
    .wr_clk   (core_clk),
    .wr_rst_n (core_link_rst_q),
    .wr_valid (command_push_valid),
    .wr_ready (command_push_ready),
    .wr_data  ({fcmd_write, fcmd_frame}),
    .wr_empty (command_empty),
    .rd_clk   (cfg_clk),
    .rd_rst_n (cfg_link_rst_q),
    .rd_valid (command_pop_valid),
    .rd_more  (),
    .rd_ready (command_pop_ready),
    .rd_data  (command_data),
    .scan_en  (scan_en)
  );

  sre_async_fifo #(
    .WIDTH (128),
    .DEPTH (DEPTH)
  ) u_read_fifo (
    .wr_clk   (cfg_clk),
    .wr_rst_n (cfg_link_rst_q),
    .wr_valid (read_push_valid),
    .wr_ready (read_push_ready),
    .wr_data  (read_push_data),
    .wr_empty (read_empty),
    .rd_clk   (core_clk),
    .rd_rst_n (core_link_rst_q),
    .rd_valid (read_pop_valid),
    .rd_more  (read_pop_more),
    .rd_ready (read_pop_ready),
    .rd_data  (frd_data),
    .scan_en  (scan_en)
  );

  sre_async_fifo #(
    .WIDTH (130),
    .DEPTH (DEPTH)
  ) u_write_fifo (
    .wr_clk   (core_clk),
    .wr_rst_n (core_link_rst_q),
    .wr_valid (write_push_valid),
    .wr_ready (write_push_ready),
    .wr_data  ({fwr_discard, fwr_last, fwr_data}),
    .wr_empty (write_empty),
    .rd_clk   (cfg_clk),
    .rd_rst_n (cfg_link_rst_q),
    .rd_valid (write_pop_valid),
    .rd_more  (),
    .rd_ready (write_pop_ready),
    .rd_data  (write_data),
    .scan_en  (scan_en)
  );

  // Write responses carry no data, so their crossing is a pointer pair alone
  sre_async_fifo_control #(
    .DEPTH (RESPONSE_DEPTH)
  ) u_response_crossing (
    .wr_clk   (cfg_clk),
    .wr_rst_n (cfg_link_rst_q),
    .wr_valid (response_push_valid),
    .wr_ready (response_push_ready),
    .wr_index (),
    .wr_empty (response_empty),
    .rd_clk   (core_clk),
    .rd_rst_n (core_link_rst_q),
    .rd_valid (response_pop_valid),
    .rd_more  (),
    .rd_ready (response_pop_ready),
    .rd_index ()
  );

  // ---------------------------------------------------------------------------
  // Status synchronizers
  // ---------------------------------------------------------------------------
  logic core_abort_q;
  logic cfg_abort;
  logic core_abort_echo;
  logic cfg_quiet;
  logic core_port_quiet;

  sre_sync_cell u_abort_sync (
    .clk (cfg_clk),
    .d   (core_abort_q),
    .q   (cfg_abort)
  );

  sre_sync_cell u_abort_echo_sync (
    .clk (core_clk),
    .d   (cfg_abort),
    .q   (core_abort_echo)
  );

  sre_sync_cell u_quiet_sync (
    .clk (core_clk),
    .d   (cfg_quiet),
    .q   (core_port_quiet)
  );

  // ---------------------------------------------------------------------------
  // Core side
  // ---------------------------------------------------------------------------
  sre_frame_port_core u_core (
    .clk            (core_clk),
    .link_rst_n     (core_link_rst_q),
    .job_abort      (abort),
    .abort_q        (core_abort_q),
    .abort_echo     (core_abort_echo),
    .port_quiet     (core_port_quiet),
    .quiet          (quiet),
    .link_reset     (link_reset),
    .fcmd_valid     (fcmd_valid),
    .fcmd_ready     (fcmd_ready),
    .frd_valid      (frd_valid),
    .frd_more       (frd_more),
    .frd_ready      (frd_ready),
    .fwr_valid      (fwr_valid),
    .fwr_ready      (fwr_ready),
    .fwr_done       (fwr_done),
    .command_valid  (command_push_valid),
    .command_ready  (command_push_ready),
    .command_empty  (command_empty),
    .read_valid     (read_pop_valid),
    .read_more      (read_pop_more),
    .read_ready     (read_pop_ready),
    .write_valid    (write_push_valid),
    .write_ready    (write_push_ready),
    .write_empty    (write_empty),
    .response_valid (response_pop_valid),
    .response_ready (response_pop_ready)
  );

  // ---------------------------------------------------------------------------
  // Configuration side
  // ---------------------------------------------------------------------------
  sre_frame_port_cfg u_cfg (
    .clk            (cfg_clk),
    .port_rst_n     (cfg_port_rst_q),
    .link_rst_n     (cfg_link_rst_q),
    .scan_en        (scan_en),
    .job_abort      (cfg_abort),
    .quiet          (cfg_quiet),
    .command_valid  (command_pop_valid),
    .command_ready  (command_pop_ready),
    .command_data   (command_data),
    .read_valid     (read_push_valid),
    .read_ready     (read_push_ready),
    .read_data      (read_push_data),
    .read_empty     (read_empty),
    .write_valid    (write_pop_valid),
    .write_ready    (write_pop_ready),
    .write_data     (write_data),
    .response_valid (response_push_valid),
    .response_ready (response_push_ready),
    .response_empty (response_empty),
    .frm_cmd_valid  (frm_cmd_valid),
    .frm_cmd_ready  (frm_cmd_ready),
    .frm_cmd_write  (frm_cmd_write),
    .frm_cmd_frame  (frm_cmd_frame),
    .frm_rd_valid   (frm_rd_valid),
    .frm_rd_ready   (frm_rd_ready),
    .frm_rd_data    (frm_rd_data),
    .frm_wr_valid   (frm_wr_valid),
    .frm_wr_ready   (frm_wr_ready),
    .frm_wr_data    (frm_wr_data),
    .frm_wr_last    (frm_wr_last),
    .frm_wr_discard (frm_wr_discard),
    .frm_wrsp_valid (frm_wrsp_valid),
    .frm_wrsp_ready (frm_wrsp_ready)
  );

endmodule
