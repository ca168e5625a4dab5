// ============================================================================
// sre_tb_csr_master.sv
// AXI4-Lite master on the slave's clock
// ============================================================================

module sre_tb_csr_master (
  input  logic        clk,
  input  logic        rst_ctl_n,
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

  localparam int ORDER_TOGETHER     = 0;
  localparam int ORDER_ADDRESS_LEAD = 1;
  localparam int ORDER_DATA_LEAD    = 2;

  int      write_order       = ORDER_TOGETHER;
  int      limit_cycles      = 4000;
  int      errors            = 0;
  realtime write_response_ns = 0.0;
  event    write_taken_event;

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

      @(negedge clk);
      csr_awaddr = write_address;
      csr_wdata  = write_data;
      csr_wstrb  = write_strobe;
      csr_bready = 1'b1;
      if (write_order != ORDER_DATA_LEAD) csr_awvalid = 1'b1;
      if (write_order != ORDER_ADDRESS_LEAD) csr_wvalid = 1'b1;

      while (!response_done) begin
        @(posedge clk);
        sample();
        cycles++;
        if (csr_awvalid && awready === 1'b1) address_done = 1'b1;
        if (csr_wvalid && wready === 1'b1) data_done = 1'b1;
        if (address_done && data_done && (csr_awvalid || csr_wvalid)) -> write_taken_event;
        if (bvalid === 1'b1 && csr_bready) begin
          if (!(address_done && data_done)) fail($sformatf("write response at %h before address and data were taken", write_address));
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

      @(negedge clk);
      csr_araddr  = read_address;
      csr_arvalid = 1'b1;
      csr_rready  = 1'b1;

      while (!data_done) begin
        @(posedge clk);
        sample();
        cycles++;
        if (csr_arvalid && arready === 1'b1) address_done = 1'b1;
        if (rvalid === 1'b1 && csr_rready) begin
          if (!address_done) fail($sformatf("read data at %h before the address was taken", read_address));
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
