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

  // A request raised just after a rising edge instead of at a falling edge,
  // so that the next rising edge is the first to sample it
  bit      launch_after_rise = 1'b0;
  realtime launch_edge_ns    = -1.0;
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

  task automatic launch();
    if (launch_after_rise) begin
      @(posedge clk);
      launch_edge_ns = $realtime;
      #(LAUNCH_NS);
    end else begin
      @(negedge clk);
    end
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

      launch();
      csr_awaddr = write_address;
      csr_wdata  = write_data;
      csr_wstrb  = write_strobe;
      csr_bready = 1'b1;
      if (write_order != ORDER_DATA_LEAD) csr_awvalid = 1'b1;
      if (write_order != ORDER_ADDRESS_LEAD) csr_wvalid = 1'b1;
      if (launch_after_rise) -> launch_event;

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

      launch();
      csr_araddr  = read_address;
      csr_arvalid = 1'b1;
      csr_rready  = 1'b1;
      if (launch_after_rise) -> launch_event;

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
  int addresses_written  = 0;
  int data_written       = 0;
  int writes_answered    = 0;
  int addresses_read     = 0;
  int reads_answered     = 0;
  bit stray_write        = 1'b0;
  bit stray_read         = 1'b0;
  int core_release_edges = 100;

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

    // The readies rise on the second edge after a core reset ends, outside scan mode
    if (rst_core_n !== 1'b1) core_release_edges = 0;
    else if (core_release_edges < 100) core_release_edges++;
    if (judge && (aw_fire || w_fire || ar_fire)) begin
      if (rst_core_n !== 1'b1)
        fail($sformatf("AXI4-Lite transfer taken with rst_core_n asserted (aw %b w %b ar %b)", aw_fire, w_fire, ar_fire));
      else if (!scan_mode && core_release_edges <= 2)
        fail($sformatf("AXI4-Lite transfer taken on edge %0d after the core reset release (aw %b w %b ar %b)",
                       core_release_edges, aw_fire, w_fire, ar_fire));
    end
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
