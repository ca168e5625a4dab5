// ============================================================================
// sre_frame_port_cfg.sv
// Frame port, configuration hub side
// ============================================================================

module sre_frame_port_cfg (
  input  logic         clk,
  input  logic         port_rst_n,
  input  logic         link_rst_n,
  input  logic         scan_en,
  input  logic         job_abort,
  output logic         quiet,

  // ---------------------------------------------------------------------------
  // Crossing FIFOs, configuration ends
  // ---------------------------------------------------------------------------
  input  logic         command_valid,
  output logic         command_ready,
  input  logic [16:0]  command_data,
  output logic         read_valid,
  input  logic         read_ready,
  output logic [127:0] read_data,
  input  logic         read_empty,
  input  logic         write_valid,
  output logic         write_ready,
  input  logic [129:0] write_data,
  output logic         response_valid,
  input  logic         response_ready,
  input  logic         response_empty,

  // ---------------------------------------------------------------------------
  // Frame port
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

  localparam logic [4:0] LAST_BEAT = 5'(sre_pkg::FRAME_BEATS - 1);

  // Read commands are held back so that at most eight frames of read beats
  // are owed. Up to three commands sit between the FIFO and the owed count
  // (output register, skid entry, and the transfer being counted).
  localparam logic [3:0] READ_OWED_LIMIT = 4'd5;

  logic       reset_flush;
  logic       flush;
  logic       owed;
  logic [3:0] read_frames_owed;
  logic [4:0] read_beat;
  logic [3:0] write_frames_owed;
  logic [4:0] write_beat;
  logic [3:0] response_owed;
  logic [3:0] write_frames_ahead;
  logic       command_busy;
  logic       write_busy;

  // ---------------------------------------------------------------------------
  // Flush control
  // ---------------------------------------------------------------------------
  // A link reset without a reset of this domain is a core reset, and what is
  // owed to the hub is completed once it ends. A transfer still on offer from
  // before the reset becomes owed only when it is taken, so the flush also
  // waits for the output channels to empty.
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      reset_flush <= 1'b0;
    end else if (!link_rst_n) begin
      reset_flush <= 1'b1;
    end else if (!owed && !command_busy && !write_busy) begin
      reset_flush <= 1'b0;
    end
  end

  assign flush = job_abort || reset_flush;
  assign owed  = (read_frames_owed != 4'd0)
              || (write_frames_owed != 4'd0)
              || (response_owed != 4'd0);

  // ---------------------------------------------------------------------------
  // Command channel
  // ---------------------------------------------------------------------------
  logic command_allowed;
  logic command_skid_ready;
  logic command_sent;
  logic command_write_before;

  assign command_allowed = command_data[16] || (read_frames_owed <= READ_OWED_LIMIT);
  assign command_ready   = flush || (command_skid_ready && command_allowed);

  sre_skid_out #(
    .WIDTH (17)
  ) u_command_skid (
    .clk        (clk),
    .link_rst_n (link_rst_n),
    .port_rst_n (port_rst_n),
    .scan_en    (scan_en),
    .flush      (flush),
    .in_valid   (command_valid && command_allowed && !flush),
    .in_ready   (command_skid_ready),
    .in_data    (command_data),
    .fill_valid (1'b0),
    .fill_data  (17'd0),
    .out_valid  (frm_cmd_valid),
    .out_ready  (frm_cmd_ready),
    .out_data   ({frm_cmd_write, frm_cmd_frame}),
    .sent       (command_sent),
    .busy       (command_busy)
  );

  always_ff @(posedge clk) begin
    command_write_before <= frm_cmd_write;
  end

  // ---------------------------------------------------------------------------
  // Read channel
  // ---------------------------------------------------------------------------
  logic read_accepted;
  logic read_busy;

  sre_skid_in #(
    .WIDTH (128)
  ) u_read_skid (
    .clk        (clk),
    .link_rst_n (link_rst_n),
    .port_rst_n (port_rst_n),
    .scan_en    (scan_en),
    .port_valid (frm_rd_valid),
    .port_ready (frm_rd_ready),
    .port_data  (frm_rd_data),
    .flush      (flush),
    .out_valid  (read_valid),
    .out_ready  (read_ready),
    .out_data   (read_data),
    .accepted   (read_accepted),
    .busy       (read_busy)
  );

  // ---------------------------------------------------------------------------
  // Write channel
  // ---------------------------------------------------------------------------
  logic write_allowed;
  logic write_skid_ready;
  logic write_take_last;
  logic write_fill;
  logic write_fill_last;
  logic write_sent;

  // Beats leave only for frames whose command the hub has accepted
  assign write_allowed   = (write_frames_ahead != 4'd0);
  assign write_ready     = flush || (write_skid_ready && write_allowed);
  assign write_take_last = write_valid && write_allowed && !flush && write_skid_ready && write_data[128];

  // Owed beats of a flushed frame go out as zeros, the last one discarding it
  assign write_fill      = flush && link_rst_n && !frm_wr_valid && !write_sent && (write_frames_owed != 4'd0);
  assign write_fill_last = (write_beat == LAST_BEAT);

  sre_skid_out #(
    .WIDTH (130)
  ) u_write_skid (
    .clk        (clk),
    .link_rst_n (link_rst_n),
    .port_rst_n (port_rst_n),
    .scan_en    (scan_en),
    .flush      (flush),
    .in_valid   (write_valid && write_allowed && !flush),
    .in_ready   (write_skid_ready),
    .in_data    (write_data),
    .fill_valid (write_fill),
    .fill_data  ({write_fill_last, write_fill_last, 128'd0}),
    .out_valid  (frm_wr_valid),
    .out_ready  (frm_wr_ready),
    .out_data   ({frm_wr_discard, frm_wr_last, frm_wr_data}),
    .sent       (write_sent),
    .busy       (write_busy)
  );

  // ---------------------------------------------------------------------------
  // Write response channel
  // ---------------------------------------------------------------------------
  logic       response_capture_valid;
  logic       response_ready_before;
  logic       response_accepted;
  logic       response_discard;
  logic [1:0] response_pending;
  logic [1:0] response_pending_next;

  always_ff @(posedge clk) begin
    response_capture_valid <= frm_wrsp_valid;
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      response_ready_before <= 1'b0;
    end else begin
      response_ready_before <= frm_wrsp_ready;
    end
  end

  assign response_accepted = response_capture_valid && response_ready_before;
  assign response_discard  = flush || !link_rst_n;
  assign response_valid    = !response_discard && ((response_pending != 2'd0) || response_accepted);

  always_comb begin
    response_pending_next = response_pending;
    if (response_discard) begin
      response_pending_next = 2'd0;
    end else if (response_accepted && !(response_valid && response_ready)) begin
      response_pending_next = response_pending + 2'd1;
    end else if (!response_accepted && response_valid && response_ready) begin
      response_pending_next = response_pending - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!link_rst_n) begin
      response_pending <= 2'd0;
      frm_wrsp_ready   <= 1'b0;
    end else begin
      response_pending <= response_pending_next;
      frm_wrsp_ready   <= flush || ((response_pending_next + {1'b0, frm_wrsp_ready}) <= 2'd1);
    end
  end

  // ---------------------------------------------------------------------------
  // Owed transfers
  // ---------------------------------------------------------------------------
  logic read_frame_opened;
  logic read_frame_closed;
  logic write_frame_opened;
  logic write_frame_closed;

  assign read_frame_opened  = command_sent && !command_write_before;
  assign read_frame_closed  = read_accepted && (read_beat == LAST_BEAT);
  assign write_frame_opened = command_sent && command_write_before;
  assign write_frame_closed = write_sent && (write_beat == LAST_BEAT);

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      read_frames_owed  <= 4'd0;
      read_beat         <= 5'd0;
      write_frames_owed <= 4'd0;
      write_beat        <= 5'd0;
      response_owed     <= 4'd0;
    end else begin
      if (read_accepted) begin
        read_beat <= read_frame_closed ? 5'd0 : read_beat + 5'd1;
      end
      if (read_frame_opened && !read_frame_closed) begin
        read_frames_owed <= read_frames_owed + 4'd1;
      end else if (!read_frame_opened && read_frame_closed) begin
        read_frames_owed <= read_frames_owed - 4'd1;
      end

      if (write_sent) begin
        write_beat <= write_frame_closed ? 5'd0 : write_beat + 5'd1;
      end
      if (write_frame_opened && !write_frame_closed) begin
        write_frames_owed <= write_frames_owed + 4'd1;
      end else if (!write_frame_opened && write_frame_closed) begin
        write_frames_owed <= write_frames_owed - 4'd1;
      end

      if (write_frame_opened && !response_accepted) begin
        response_owed <= response_owed + 4'd1;
      end else if (!write_frame_opened && response_accepted) begin
        response_owed <= response_owed - 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!link_rst_n || flush) begin
      write_frames_ahead <= 4'd0;
    end else if (write_frame_opened && !write_take_last) begin
      write_frames_ahead <= write_frames_ahead + 4'd1;
    end else if (!write_frame_opened && write_take_last) begin
      write_frames_ahead <= write_frames_ahead - 4'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Quiet
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!link_rst_n) begin
      quiet <= 1'b0;
    end else begin
      quiet <= !reset_flush
            && !owed
            && !command_valid
            && !write_valid
            && !command_busy
            && !write_busy
            && !read_busy
            && read_empty
            && (response_pending == 2'd0)
            && !response_accepted
            && response_empty;
    end
  end

endmodule
