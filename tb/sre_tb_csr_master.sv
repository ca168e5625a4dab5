// ============================================================================
// sre_tb_csr_master.sv
// AXI4-Lite master on the slave's clock
// ============================================================================

module sre_tb_csr_master (
  input  logic        clk,
  input  logic        rst_ctl_n,
  input  logic        rst_core_n,
  input  logic        scan_mode,
  input  logic        judge,

  output logic        csr_awvalid,
  input  logic        csr_awready,
  output logic [11:0] csr_awaddr,
  output logic        csr_wvalid,
  input  logic        csr_wready,
  output logic [31:0] csr_wdata,
  output logic [3:0]  csr_wstrb,
  input  logic        csr_bvalid,
  output logic        csr_bready,
  input  logic [1:0]  csr_bresp,
  output logic        csr_arvalid,
  input  logic        csr_arready,
  output logic [11:0] csr_araddr,
  input  logic        csr_rvalid,
  output logic        csr_rready,
  input  logic [31:0] csr_rdata,
  input  logic [1:0]  csr_rresp
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int LAG_CYCLES   = 3;

  // A request launched at a rising edge appears this long after it
  localparam realtime LAUNCH_NS = 0.001;

  localparam int ORDER_TOGETHER     = 0;
  localparam int ORDER_ADDRESS_LEAD = 1;
  localparam int ORDER_DATA_LEAD    = 2;

  int      write_order       = ORDER_TOGETHER;
  int      limit_cycles      = 4000;
  int      errors            = 0;
  realtime write_response_ns = 0.0;
  event    write_taken_event;

  // Request launch
  localparam int LAUNCH_AT_FALL    = 0;
  localparam int LAUNCH_AFTER_RISE = 1;
  localparam int LAUNCH_NOW        = 2;

  // LAUNCH_AFTER_RISE raises a request just after a rising edge, so that the
  // next rising edge is the first to sample it. With launch_ready at 0 or 1 it
  // waits for an edge after which the channel's readies read that value.
  // LAUNCH_NOW raises it at once, also while the clock is stopped.
  int      launch_mode     = LAUNCH_AT_FALL;
  int      launch_ready    = -1;
  int      launch_attempts = 8;
  realtime launch_edge_ns  = -1.0;
  event    launch_event;

  initial begin
    csr_awvalid = 1'b0;
    csr_awaddr  = '0;
    csr_wvalid  = 1'b0;
    csr_wdata   = '0;
    csr_wstrb   = '0;
    csr_bready  = 1'b0;
    csr_arvalid = 1'b0;
    csr_araddr  = '0;
    csr_rready  = 1'b0;
  end

  function automatic void fail(string text);
    errors++;
    $display("ERROR %0t csr: %s", $time, text);
  endfunction

  // --------------------------------------------------------------------------
  // Requests
  // --------------------------------------------------------------------------

  // One process serves each channel, so a call site holds only the hand-over
  logic [11:0] write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic [1:0]  write_response;
  bit          write_taken    = 1'b0;
  int          write_requests = 0;
  int          write_replies  = 0;

  logic [11:0] read_address;
  logic [31:0] read_data;
  logic [1:0]  read_response;
  bit          read_taken     = 1'b0;
  int          read_requests  = 0;
  int          read_replies   = 0;

  task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                       output logic [1:0] response);
    wait (!write_taken);
    write_taken   = 1'b1;
    write_address = address;
    write_data    = data;
    write_strobe  = strobe;
    write_requests++;
    wait (write_replies == write_requests);
    response    = write_response;
    write_taken = 1'b0;
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    wait (!read_taken);
    read_taken   = 1'b1;
    read_address = address;
    read_requests++;
    wait (read_replies == read_requests);
    data       = read_data;
    response   = read_response;
    read_taken = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Slave outputs as sampled at the edge
  // --------------------------------------------------------------------------

  // The slave's registers may update before this model wakes at the same
  // edge, above all on clk_ctl_out, which the design drives. Transfers are
  // judged on the values sampled before the edge, and the model drives its own
  // outputs at the falling edge.
  logic        awready;
  logic        wready;
  logic        bvalid;
  logic [1:0]  bresp;
  logic        arready;
  logic        rvalid;
  logic [31:0] rdata;
  logic [1:0]  rresp;

  sre_tb_sampler #(.WIDTH(41)) u_sampler (
    .value ({csr_awready, csr_wready, csr_bvalid, csr_bresp, csr_arready, csr_rvalid, csr_rdata, csr_rresp})
  );

  function automatic void sample();
    {awready, wready, bvalid, bresp, arready, rvalid, rdata, rresp} = u_sampler.at_edge();
  endfunction

  function automatic logic readies_of(bit is_write);
    if (!is_write) return csr_arready;
    return (csr_awready === csr_wready) ? csr_awready : 1'bx;
  endfunction

  function automatic string channels_of(bit is_write);
    if (is_write) return "write";
    return "read";
  endfunction

  task automatic launch(bit is_write);
    int edges;
    case (launch_mode)
      LAUNCH_NOW: launch_edge_ns = $realtime;
      LAUNCH_AFTER_RISE: begin
        edges = 0;
        do begin
          @(posedge clk);
          launch_edge_ns = $realtime;
          #(LAUNCH_NS);
          edges++;
        end while (launch_ready >= 0 && readies_of(is_write) !== 1'(launch_ready) && edges < launch_attempts);
        if (launch_ready >= 0 && readies_of(is_write) !== 1'(launch_ready))
          fail($sformatf("%s readies never read %0d after %0d edges", channels_of(is_write), launch_ready, edges));
      end
      default: @(negedge clk);
    endcase
  endtask

  // --------------------------------------------------------------------------
  // Write channel
  // --------------------------------------------------------------------------

  initial begin : write_server
    bit address_done;
    bit data_done;
    bit response_done;
    int cycles;

    forever begin
      wait (write_requests != write_replies);
      address_done   = 1'b0;
      data_done      = 1'b0;
      response_done  = 1'b0;
      cycles         = 0;
      write_response = 2'b11;

      launch(1'b1);
      csr_awaddr = write_address;
      csr_wdata  = write_data;
      csr_wstrb  = write_strobe;
      csr_bready = 1'b1;
      if (write_order != ORDER_DATA_LEAD) csr_awvalid = 1'b1;
      if (write_order != ORDER_ADDRESS_LEAD) csr_wvalid = 1'b1;
      if (launch_mode != LAUNCH_AT_FALL) -> launch_event;

      while (!response_done) begin
        @(posedge clk);
        sample();
        cycles++;
        if (csr_awvalid && awready === 1'b1) address_done = 1'b1;
        if (csr_wvalid && wready === 1'b1) data_done = 1'b1;
        if (address_done && data_done && (csr_awvalid || csr_wvalid)) -> write_taken_event;
        // A response ahead of the transfer is the response monitor's error, and the request stays up
        if (bvalid === 1'b1 && csr_bready && address_done && data_done) begin
          write_response    = bresp;
          write_response_ns = $realtime;
          response_done     = 1'b1;
        end
        if (!response_done && cycles > limit_cycles) begin
          fail($sformatf("write at %h not answered", write_address));
          response_done = 1'b1;
        end

        @(negedge clk);
        if (address_done || response_done) csr_awvalid = 1'b0;
        if (data_done || response_done) csr_wvalid = 1'b0;
        if (response_done) csr_bready = 1'b0;
        // The lagging half of a split write follows a few cycles later, whether or not the first was taken
        if (cycles == LAG_CYCLES && write_order == ORDER_ADDRESS_LEAD && !response_done) csr_wvalid = 1'b1;
        if (cycles == LAG_CYCLES && write_order == ORDER_DATA_LEAD && !response_done) csr_awvalid = 1'b1;
      end
      write_replies++;
    end
  end

  // --------------------------------------------------------------------------
  // Read channel
  // --------------------------------------------------------------------------

  initial begin : read_server
    bit address_done;
    bit data_done;
    int cycles;

    forever begin
      wait (read_requests != read_replies);
      address_done  = 1'b0;
      data_done     = 1'b0;
      cycles        = 0;
      read_data     = '0;
      read_response = 2'b11;

      launch(1'b0);
      csr_araddr  = read_address;
      csr_arvalid = 1'b1;
      csr_rready  = 1'b1;
      if (launch_mode != LAUNCH_AT_FALL) -> launch_event;

      while (!data_done) begin
        @(posedge clk);
        sample();
        cycles++;
        if (csr_arvalid && arready === 1'b1) address_done = 1'b1;
        if (rvalid === 1'b1 && csr_rready && address_done) begin
          if ($isunknown({rdata, rresp})) fail($sformatf("read of %h returns unknown bits", read_address));
          read_data     = rdata;
          read_response = rresp;
          data_done     = 1'b1;
        end
        if (!data_done && cycles > limit_cycles) begin
          fail($sformatf("read at %h not answered", read_address));
          data_done = 1'b1;
        end

        @(negedge clk);
        if (address_done || data_done) csr_arvalid = 1'b0;
        if (data_done) csr_rready = 1'b0;
      end
      read_replies++;
    end
  end

  // --------------------------------------------------------------------------
  // Responses against transfers
  // --------------------------------------------------------------------------

  // Each handshake seen at the pins counts once, and every response must
  // answer one counted transfer. The responses of an edge answer transfers of
  // earlier edges, so they are judged before that edge's handshakes count.
  int addresses_written = 0;
  int data_written      = 0;
  int writes_answered   = 0;
  int addresses_read    = 0;
  int reads_answered    = 0;
  bit stray_write       = 1'b0;
  bit stray_read        = 1'b0;

  always @(posedge clk) begin
    logic [40:0] outputs;
    bit          write_owed;
    bit          read_owed;
    bit          aw_fire;
    bit          w_fire;
    bit          ar_fire;

    outputs = u_sampler.at_edge();
    aw_fire = csr_awvalid && outputs[40] === 1'b1;
    w_fire  = csr_wvalid && outputs[39] === 1'b1;
    ar_fire = csr_arvalid && outputs[35] === 1'b1;

    if (rst_ctl_n !== 1'b1) begin
      addresses_written = 0;
      data_written      = 0;
      writes_answered   = 0;
      addresses_read    = 0;
      reads_answered    = 0;
      stray_write       = 1'b0;
      stray_read        = 1'b0;
    end else begin
      write_owed = addresses_written > writes_answered && data_written > writes_answered;
      read_owed  = addresses_read > reads_answered;
      if (outputs[38] === 1'b1 && !write_owed) begin
        if (judge && !stray_write)
          fail($sformatf("write response with no write transfer owed (%0d addresses and %0d data taken, %0d answered)",
                         addresses_written, data_written, writes_answered));
        stray_write = 1'b1;
      end else if (outputs[38] === 1'b1 && csr_bready) begin
        writes_answered++;
      end
      if (outputs[38] !== 1'b1) stray_write = 1'b0;
      if (outputs[34] === 1'b1 && !read_owed) begin
        if (judge && !stray_read)
          fail($sformatf("read response with no read transfer owed (%0d addresses taken, %0d answered)",
                         addresses_read, reads_answered));
        stray_read = 1'b1;
      end else if (outputs[34] === 1'b1 && csr_rready) begin
        reads_answered++;
      end
      if (outputs[34] !== 1'b1) stray_read = 1'b0;

      if (aw_fire) addresses_written++;
      if (w_fire) data_written++;
      if (ar_fire) addresses_read++;
    end

    check_core_reset_transfers({aw_fire, w_fire, ar_fire});
  end

  // --------------------------------------------------------------------------
  // Transfers around a core reset
  // --------------------------------------------------------------------------

  // Channels in the order aw, w, ar
  localparam int CHANNELS   = 3;
  localparam int MANY_EDGES = 100;

  // Edges are counted from the assertion while rst_core_n is low, and from the
  // release after it. The readies that the last edge before the release left
  // are those that were held while clk_ctl_out was stopped.
  int         core_reset_edges   = 0;
  int         core_release_edges = MANY_EDGES;
  int         reset_transfers [CHANNELS];
  logic [2:0] readies_after_rise = 3'b000;
  logic [2:0] readies_held       = 3'b000;

  // Edges of the last transfer of each channel. The reset edge counts from the
  // assertion and is 0 outside a core reset, the release edge from the release.
  int         write_reset_edge   = 0;
  int         write_release_edge = MANY_EDGES;
  realtime    write_edge_ns      = -1.0;
  int         read_reset_edge    = 0;
  int         read_release_edge  = MANY_EDGES;
  realtime    read_edge_ns       = -1.0;

  function automatic string channel_name(int channel);
    if (channel == 0) return "AW";
    if (channel == 1) return "W";
    return "AR";
  endfunction

  always @(posedge clk) begin
    #(LAUNCH_NS);
    readies_after_rise = {csr_awready, csr_wready, csr_arready};
  end

  always @(posedge rst_core_n) readies_held = readies_after_rise;

  function automatic void check_core_reset_transfers(logic [2:0] fired);
    if (rst_core_n !== 1'b1) begin
      if (core_reset_edges == 0) begin
        for (int c = 0; c < CHANNELS; c++) reset_transfers[c] = 0;
      end
      core_reset_edges++;
      core_release_edges = 0;
    end else begin
      core_reset_edges = 0;
      if (core_release_edges < MANY_EDGES) core_release_edges++;
    end

    if (fired[2] || fired[1]) begin
      write_reset_edge   = core_reset_edges;
      write_release_edge = core_release_edges;
      write_edge_ns      = $realtime;
    end
    if (fired[0]) begin
      read_reset_edge   = core_reset_edges;
      read_release_edge = core_release_edges;
      read_edge_ns      = $realtime;
    end
    if (!judge || fired == 3'b000) return;

    // Only the edges before clk_ctl_out stops, and one request a channel
    if (rst_core_n !== 1'b1) begin
      if (core_reset_edges > 2)
        fail($sformatf("AXI4-Lite transfer on edge %0d after the core reset assertion (aw %b w %b ar %b)",
                       core_reset_edges, fired[2], fired[1], fired[0]));
      for (int c = 0; c < CHANNELS; c++) begin
        if (fired[CHANNELS - 1 - c]) begin
          reset_transfers[c]++;
          if (reset_transfers[c] > 1)
            fail($sformatf("%s transfer %0d in one core reset, on edge %0d after the assertion",
                           channel_name(c), reset_transfers[c], core_reset_edges));
        end
      end
      return;
    end

    // A held ready takes a request on the first edge after the release, a withdrawn one from the third
    if (scan_mode || core_release_edges > 2) return;
    for (int c = 0; c < CHANNELS; c++) begin
      if (fired[CHANNELS - 1 - c] && readies_held[CHANNELS - 1 - c] !== 1'b1)
        fail($sformatf("%s transfer on edge %0d after the core reset release, with its ready withdrawn when clk_ctl_out stopped",
                       channel_name(c), core_release_edges));
    end
  endfunction

  // --------------------------------------------------------------------------
  // Readies move only at rising edges
  // --------------------------------------------------------------------------

  // The bench runs without delays, so a ready register moves in the time step
  // of its edge. The check runs a picosecond later, once that edge is recorded.
  realtime rise_ns = -1.0;

  always @(posedge clk) rise_ns = $realtime;

  task automatic check_ready_move(logic [2:0] readies, realtime moved);
    #(LAUNCH_NS);
    if (rise_ns != moved)
      fail($sformatf("AXI4-Lite readies moved to %b (aw, w, ar) at %0.3f ns, away from a rising edge of the slave's clock (last at %0.3f ns)",
                     readies, moved, rise_ns));
  endtask

  always @(csr_awready or csr_wready or csr_arready) begin
    if (judge && rst_ctl_n === 1'b1 && !scan_mode && !$isunknown({csr_awready, csr_wready, csr_arready}))
      fork
        check_ready_move({csr_awready, csr_wready, csr_arready}, $realtime);
      join_none
  end

  // --------------------------------------------------------------------------
  // Reset behaviour of the slave
  // --------------------------------------------------------------------------

  int reset_edges    = 0;
  int release_edges  = 0;
  bit reset_reported = 1'b0;

  always @(posedge clk) begin
    logic [40:0] outputs;
    logic [4:0]  handshakes;
    outputs    = u_sampler.at_edge();
    handshakes = {outputs[40:38], outputs[35:34]};
    if (rst_ctl_n !== 1'b1) begin
      if (judge) reset_edges++;
      release_edges = 0;
      // Two edges of synchronizer, then the boundary register
      if (judge && reset_edges >= 4 && !reset_reported && handshakes !== 5'b00000) begin
        reset_reported = 1'b1;
        fail($sformatf("AXI4-Lite ready or valid high in control reset (aw, w, b, ar, r: %b)", handshakes));
      end
    end else begin
      release_edges++;
      if (judge && reset_edges > 0 && release_edges <= 2 && handshakes !== 5'b00000)
        fail($sformatf("AXI4-Lite ready or valid high within two edges of the control reset release (aw, w, b, ar, r: %b)", handshakes));
      if (release_edges > 2) begin
        reset_edges    = 0;
        reset_reported = 1'b0;
      end
      if (judge && $isunknown(handshakes)) fail("AXI4-Lite ready or valid unknown");
    end
  end

endmodule
