// ============================================================================
// sre_noc_master_axi.sv
// NoC master, AXI4 side
// ============================================================================

module sre_noc_master_axi (
  input  logic         clk,
  input  logic         port_rst_n,
  input  logic         link_rst_n,
  input  logic         scan_en,
  input  logic         job_abort,
  output logic         quiet,

  // ---------------------------------------------------------------------------
  // Crossing FIFOs, NoC ends
  // ---------------------------------------------------------------------------
  input  logic         aw_valid,
  output logic         aw_ready,
  input  logic [35:0]  aw_data,
  input  logic         w_valid,
  output logic         w_ready,
  input  logic [128:0] w_data,
  output logic         b_valid,
  input  logic         b_ready,
  output logic         b_error,
  input  logic         b_empty,
  input  logic         ar_valid,
  output logic         ar_ready,
  input  logic [35:0]  ar_data,
  output logic         r_valid,
  input  logic         r_ready,
  output logic [128:0] r_data,
  input  logic         r_empty,

  // ---------------------------------------------------------------------------
  // AXI4 master
  // ---------------------------------------------------------------------------
  output logic         noc_awvalid,
  input  logic         noc_awready,
  output logic [39:0]  noc_awaddr,
  output logic [7:0]   noc_awlen,
  output logic         noc_wvalid,
  input  logic         noc_wready,
  output logic [127:0] noc_wdata,
  output logic [15:0]  noc_wstrb,
  output logic         noc_wlast,
  input  logic         noc_bvalid,
  output logic         noc_bready,
  input  logic [1:0]   noc_bresp,
  output logic         noc_arvalid,
  input  logic         noc_arready,
  output logic [39:0]  noc_araddr,
  output logic [7:0]   noc_arlen,
  input  logic         noc_rvalid,
  output logic         noc_rready,
  input  logic [127:0] noc_rdata,
  input  logic [1:0]   noc_rresp
);

  localparam logic [3:0] BURSTS_IN_FLIGHT = 4'd8;
  localparam logic [7:0] READ_OWED_LIMIT  = 8'd112;

  logic       reset_flush;
  logic       flush;
  logic       owed;
  logic [1:0] w_bursts_owed;
  logic [3:0] w_head_length;
  logic [3:0] w_next_length;
  logic [3:0] w_beat;
  logic [5:0] w_beats_ahead;
  logic [3:0] b_owed;
  logic [7:0] r_owed;
  logic       w_sent;
  logic       w_burst_closed;
  logic       aw_offered;
  logic       b_accepted;
  logic       r_accepted;
  logic       aw_busy;
  logic       w_busy;
  logic       ar_busy;

  // ---------------------------------------------------------------------------
  // Flush control
  // ---------------------------------------------------------------------------
  // A link reset without a reset of this domain is a core reset, and what is
  // owed to the NoC is completed once it ends. A transfer still on offer from
  // before the reset becomes owed only when it is taken, so the flush also
  // waits for the output channels to empty.
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      reset_flush <= 1'b0;
    end else if (!link_rst_n) begin
      reset_flush <= 1'b1;
    end else if (!owed && !aw_busy && !w_busy && !ar_busy) begin
      reset_flush <= 1'b0;
    end
  end

  assign flush = job_abort || reset_flush;
  assign owed  = (w_bursts_owed != 2'd0)
              || (b_owed != 4'd0)
              || (r_owed != 8'd0);

  // ---------------------------------------------------------------------------
  // Write address channel
  // ---------------------------------------------------------------------------
  // An address leaves only while fewer than eight bursts await their response
  // and at most one earlier burst still owes write beats, so two burst
  // lengths are enough to complete owed bursts. The next address is still
  // accepted while the current burst's beats are sent. Counts are taken net
  // of the transfers of the previous edge, which they have yet to include.
  logic        aw_allowed;
  logic        aw_skid_ready;
  logic        aw_take;
  logic        aw_sent;
  logic [35:0] aw_out;

  assign aw_allowed = !aw_busy
                   && ((w_bursts_owed != 2'd2) || w_burst_closed)
                   && ((b_owed < BURSTS_IN_FLIGHT) || b_accepted);
  assign aw_ready   = flush || (aw_skid_ready && aw_allowed);
  assign aw_take    = aw_valid && aw_allowed && !flush && aw_skid_ready;

  sre_skid_out #(
    .WIDTH (36)
  ) u_aw_skid (
    .clk        (clk),
    .link_rst_n (link_rst_n),
    .port_rst_n (port_rst_n),
    .scan_en    (scan_en),
    .flush      (flush),
    .in_valid   (aw_valid && aw_allowed && !flush),
    .in_ready   (aw_skid_ready),
    .in_data    (aw_data),
    .fill_valid (1'b0),
    .fill_data  (36'd0),
    .out_valid  (noc_awvalid),
    .out_ready  (noc_awready),
    .out_data   (aw_out),
    .sent       (aw_sent),
    .busy       (aw_busy)
  );

  assign noc_awaddr = {aw_out[35:4], 8'd0};
  assign noc_awlen  = {4'd0, aw_out[3:0]};

  // An address taken while the link is up is on offer from the next edge
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      aw_offered <= 1'b0;
    end else begin
      aw_offered <= aw_take && link_rst_n;
    end
  end

  // ---------------------------------------------------------------------------
  // Write data channel
  // ---------------------------------------------------------------------------
  logic w_allowed;
  logic w_skid_ready;
  logic w_take;
  logic w_fill;
  logic w_fill_last;
  logic w_strobe;

  // A burst's beats may leave once its address is on offer, because the NoC
  // may wait for WVALID before it raises AWREADY
  assign w_allowed = (w_beats_ahead != 6'd0) || aw_offered;
  assign w_ready   = flush || (w_skid_ready && w_allowed);
  assign w_take    = w_valid && w_allowed && !flush && w_skid_ready;

  // Owed beats of a flushed burst go out as zeros with no byte enabled
  assign w_fill      = flush && link_rst_n && !noc_wvalid && !w_sent && (w_bursts_owed != 2'd0);
  assign w_fill_last = (w_beat == w_head_length);

  sre_skid_out #(
    .WIDTH (130)
  ) u_w_skid (
    .clk        (clk),
    .link_rst_n (link_rst_n),
    .port_rst_n (port_rst_n),
    .scan_en    (scan_en),
    .flush      (flush),
    .in_valid   (w_valid && w_allowed && !flush),
    .in_ready   (w_skid_ready),
    .in_data    ({1'b1, w_data}),
    .fill_valid (w_fill),
    .fill_data  ({1'b0, w_fill_last, 128'd0}),
    .out_valid  (noc_wvalid),
    .out_ready  (noc_wready),
    .out_data   ({w_strobe, noc_wlast, noc_wdata}),
    .sent       (w_sent),
    .busy       (w_busy)
  );

  assign noc_wstrb = {16{w_strobe}};

  // ---------------------------------------------------------------------------
  // Write response channel
  // ---------------------------------------------------------------------------
  logic       b_busy;
  logic [1:0] b_response;

  sre_skid_in #(
    .WIDTH (2)
  ) u_b_skid (
    .clk        (clk),
    .link_rst_n (link_rst_n),
    .port_rst_n (port_rst_n),
    .scan_en    (scan_en),
    .port_valid (noc_bvalid),
    .port_ready (noc_bready),
    .port_data  (noc_bresp),
    .flush      (flush),
    .out_valid  (b_valid),
    .out_ready  (b_ready),
    .out_data   (b_response),
    .accepted   (b_accepted),
    .busy       (b_busy)
  );

  assign b_error = (b_response != 2'b00);

  // ---------------------------------------------------------------------------
  // Read address channel
  // ---------------------------------------------------------------------------
  logic        ar_allowed;
  logic        ar_skid_ready;
  logic        ar_sent;
  logic [35:0] ar_out;
  logic [3:0]  ar_length_before;

  // Every read burst counts as 16 beats against a limit of 128 beats owed,
  // so at most eight bursts are in flight and the pop needs none of the
  // FIFO's data
  assign ar_allowed = !ar_busy
                   && ((r_owed <= READ_OWED_LIMIT) || ((r_owed == READ_OWED_LIMIT + 8'd1) && r_accepted));
  assign ar_ready   = flush || (ar_skid_ready && ar_allowed);

  sre_skid_out #(
    .WIDTH (36)
  ) u_ar_skid (
    .clk        (clk),
    .link_rst_n (link_rst_n),
    .port_rst_n (port_rst_n),
    .scan_en    (scan_en),
    .flush      (flush),
    .in_valid   (ar_valid && ar_allowed && !flush),
    .in_ready   (ar_skid_ready),
    .in_data    (ar_data),
    .fill_valid (1'b0),
    .fill_data  (36'd0),
    .out_valid  (noc_arvalid),
    .out_ready  (noc_arready),
    .out_data   (ar_out),
    .sent       (ar_sent),
    .busy       (ar_busy)
  );

  assign noc_araddr = {ar_out[35:4], 8'd0};
  assign noc_arlen  = {4'd0, ar_out[3:0]};

  always_ff @(posedge clk) begin
    ar_length_before <= ar_out[3:0];
  end

  // ---------------------------------------------------------------------------
  // Read data channel
  // ---------------------------------------------------------------------------
  logic         r_busy;
  logic [129:0] r_beat;

  sre_skid_in #(
    .WIDTH (130)
  ) u_r_skid (
    .clk        (clk),
    .link_rst_n (link_rst_n),
    .port_rst_n (port_rst_n),
    .scan_en    (scan_en),
    .port_valid (noc_rvalid),
    .port_ready (noc_rready),
    .port_data  ({noc_rresp, noc_rdata}),
    .flush      (flush),
    .out_valid  (r_valid),
    .out_ready  (r_ready),
    .out_data   (r_beat),
    .accepted   (r_accepted),
    .busy       (r_busy)
  );

  assign r_data = {(r_beat[129:128] != 2'b00), r_beat[127:0]};

  // ---------------------------------------------------------------------------
  // Owed transfers
  // ---------------------------------------------------------------------------
  assign w_burst_closed = w_sent && (w_beat == w_head_length);

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      w_bursts_owed <= 2'd0;
      w_head_length <= 4'd0;
      w_next_length <= 4'd0;
      w_beat        <= 4'd0;
      b_owed        <= 4'd0;
      r_owed        <= 8'd0;
    end else begin
      if (w_sent) begin
        w_beat <= w_burst_closed ? 4'd0 : w_beat + 4'd1;
      end

      case ({aw_offered, w_burst_closed})
        2'b10: begin
          w_bursts_owed <= w_bursts_owed + 2'd1;
          if (w_bursts_owed == 2'd0) begin
            w_head_length <= aw_out[3:0];
          end else begin
            w_next_length <= aw_out[3:0];
          end
        end
        2'b01: begin
          w_bursts_owed <= w_bursts_owed - 2'd1;
          w_head_length <= w_next_length;
        end
        2'b11: begin
          if (w_bursts_owed == 2'd1) begin
            w_head_length <= aw_out[3:0];
          end else begin
            w_head_length <= w_next_length;
            w_next_length <= aw_out[3:0];
          end
        end
        default: begin
        end
      endcase

      if (aw_sent && !b_accepted) begin
        b_owed <= b_owed + 4'd1;
      end else if (!aw_sent && b_accepted) begin
        b_owed <= b_owed - 4'd1;
      end

      r_owed <= r_owed
              + (ar_sent ? {4'd0, ar_length_before} + 8'd1 : 8'd0)
              - {7'd0, r_accepted};
    end
  end

  always_ff @(posedge clk) begin
    if (!link_rst_n || flush) begin
      w_beats_ahead <= 6'd0;
    end else begin
      w_beats_ahead <= w_beats_ahead
                     + (aw_offered ? {2'd0, aw_out[3:0]} + 6'd1 : 6'd0)
                     - {5'd0, w_take};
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
            && !aw_valid
            && !w_valid
            && !ar_valid
            && !aw_busy
            && !w_busy
            && !ar_busy
            && !b_busy
            && !r_busy
            && b_empty
            && r_empty;
    end
  end

endmodule
