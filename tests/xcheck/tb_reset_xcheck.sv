// ============================================================================
// tb_reset_xcheck.sv
// No unknown control output after reset
// ============================================================================

module tb_reset_xcheck;

  timeunit 1ns;
  timeprecision 1fs;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  localparam realtime CORE_PERIOD = 0.941176;
  localparam realtime CFG_PERIOD  = 1.25;
  localparam realtime NOC_PERIOD  = 1.0;
  localparam realtime SCAN_PERIOD = 10.0;
  localparam realtime CFG_OFFSET  = 0.313;
  localparam realtime NOC_OFFSET  = 0.171;

  logic clk_core = 1'b0;
  logic clk_cfg  = 1'b0;
  logic clk_noc  = 1'b0;
  logic scan_clk = 1'b0;

  // Edges are placed from absolute time, so rounding never accumulates
  initial begin : core_clock
    static longint edges = 0;
    forever begin
      edges++;
      #(edges * CORE_PERIOD / 2.0 - $realtime);
      clk_core = ~clk_core;
    end
  end

  initial begin : cfg_clock
    static longint edges = 0;
    forever begin
      edges++;
      #(CFG_OFFSET + edges * CFG_PERIOD / 2.0 - $realtime);
      clk_cfg = ~clk_cfg;
    end
  end

  initial begin : noc_clock
    static longint edges = 0;
    forever begin
      edges++;
      #(NOC_OFFSET + edges * NOC_PERIOD / 2.0 - $realtime);
      clk_noc = ~clk_noc;
    end
  end

  initial begin : scan_clock
    static longint edges = 0;
    forever begin
      edges++;
      #(edges * SCAN_PERIOD / 2.0 - $realtime);
      scan_clk = ~scan_clk;
    end
  end

  // --------------------------------------------------------------------------
  // Inputs
  // --------------------------------------------------------------------------
  // Every request input is idle and every ready input is asserted. The resets
  // fall shortly after time 0, because an initial value gives the asynchronous
  // reset of the synchronizers no edge.
  logic         rst_core_n     = 1'b1;
  logic         rst_ctl_n      = 1'b1;
  logic         rst_cfg_n      = 1'b1;
  logic         rst_noc_n      = 1'b1;

  logic         frm_cmd_ready  = 1'b1;
  logic         frm_rd_valid   = 1'b0;
  logic [127:0] frm_rd_data    = '0;
  logic         frm_wr_ready   = 1'b1;
  logic         frm_wrsp_valid = 1'b0;

  logic         noc_awready    = 1'b1;
  logic         noc_wready     = 1'b1;
  logic         noc_bvalid     = 1'b0;
  logic [1:0]   noc_bresp      = 2'b00;
  logic         noc_arready    = 1'b1;
  logic         noc_rvalid     = 1'b0;
  logic [127:0] noc_rdata      = '0;
  logic [1:0]   noc_rresp      = 2'b00;

  logic         csr_awvalid    = 1'b0;
  logic [11:0]  csr_awaddr     = '0;
  logic         csr_wvalid     = 1'b0;
  logic [31:0]  csr_wdata      = '0;
  logic [3:0]   csr_wstrb      = '0;
  logic         csr_bready     = 1'b1;
  logic         csr_arvalid    = 1'b0;
  logic [11:0]  csr_araddr     = '0;
  logic         csr_rready     = 1'b1;

  logic [63:0]  frz_ack        = '0;
  logic         dbg_trig       = 1'b0;

  logic         scan_mode      = 1'b0;
  logic         scan_en        = 1'b0;
  logic [15:0]  scan_in        = '0;

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------
  logic         clk_ctl_out;

  logic         frm_cmd_valid;
  logic         frm_cmd_write;
  logic [15:0]  frm_cmd_frame;
  logic         frm_rd_ready;
  logic         frm_wr_valid;
  logic [127:0] frm_wr_data;
  logic         frm_wr_last;
  logic         frm_wr_discard;
  logic         frm_wrsp_ready;

  logic         noc_awvalid;
  logic [39:0]  noc_awaddr;
  logic [7:0]   noc_awlen;
  logic         noc_wvalid;
  logic [127:0] noc_wdata;
  logic [15:0]  noc_wstrb;
  logic         noc_wlast;
  logic         noc_bready;
  logic         noc_arvalid;
  logic [39:0]  noc_araddr;
  logic [7:0]   noc_arlen;
  logic         noc_rready;

  logic         csr_awready;
  logic         csr_wready;
  logic         csr_bvalid;
  logic [1:0]   csr_bresp;
  logic         csr_arready;
  logic         csr_rvalid;
  logic [31:0]  csr_rdata;
  logic [1:0]   csr_rresp;
  logic         csr_irq;

  logic [63:0]  frz_clk_en;
  logic [15:0]  scan_out;

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------
  ocelot_sre dut (
    .clk_core       (clk_core),
    .clk_cfg        (clk_cfg),
    .clk_noc        (clk_noc),
    .scan_clk       (scan_clk),
    .clk_ctl_out    (clk_ctl_out),
    .rst_core_n     (rst_core_n),
    .rst_ctl_n      (rst_ctl_n),
    .rst_cfg_n      (rst_cfg_n),
    .rst_noc_n      (rst_noc_n),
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
    .frm_wrsp_ready (frm_wrsp_ready),
    .noc_awvalid    (noc_awvalid),
    .noc_awready    (noc_awready),
    .noc_awaddr     (noc_awaddr),
    .noc_awlen      (noc_awlen),
    .noc_wvalid     (noc_wvalid),
    .noc_wready     (noc_wready),
    .noc_wdata      (noc_wdata),
    .noc_wstrb      (noc_wstrb),
    .noc_wlast      (noc_wlast),
    .noc_bvalid     (noc_bvalid),
    .noc_bready     (noc_bready),
    .noc_bresp      (noc_bresp),
    .noc_arvalid    (noc_arvalid),
    .noc_arready    (noc_arready),
    .noc_araddr     (noc_araddr),
    .noc_arlen      (noc_arlen),
    .noc_rvalid     (noc_rvalid),
    .noc_rready     (noc_rready),
    .noc_rdata      (noc_rdata),
    .noc_rresp      (noc_rresp),
    .csr_awvalid    (csr_awvalid),
    .csr_awready    (csr_awready),
    .csr_awaddr     (csr_awaddr),
    .csr_wvalid     (csr_wvalid),
    .csr_wready     (csr_wready),
    .csr_wdata      (csr_wdata),
    .csr_wstrb      (csr_wstrb),
    .csr_bvalid     (csr_bvalid),
    .csr_bready     (csr_bready),
    .csr_bresp      (csr_bresp),
    .csr_arvalid    (csr_arvalid),
    .csr_arready    (csr_arready),
    .csr_araddr     (csr_araddr),
    .csr_rvalid     (csr_rvalid),
    .csr_rready     (csr_rready),
    .csr_rdata      (csr_rdata),
    .csr_rresp      (csr_rresp),
    .csr_irq        (csr_irq),
    .frz_clk_en     (frz_clk_en),
    .frz_ack        (frz_ack),
    .dbg_trig       (dbg_trig),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // --------------------------------------------------------------------------
  // Watched outputs
  // --------------------------------------------------------------------------
  typedef struct {
    string       name;
    int unsigned unknown;
    int unsigned idle_unknown;
    realtime     first;
    realtime     last;
  } watch_t;

  watch_t      watches[$];
  int          watch_index[string];
  int unsigned samples = 0;
  bit          checking = 1'b0;

  // A value counts as unknown only while its qualifier is 1. Unknown values
  // under a qualifier of 0 are counted apart, for the record.
  function automatic void observe(string name, logic qualifier, logic [127:0] value);
    int index;
    if (!watch_index.exists(name)) begin
      watch_index[name] = watches.size();
      watches.push_back('{name, 0, 0, 0.0, 0.0});
    end
    index = watch_index[name];
    if (!$isunknown(value)) begin
      return;
    end
    if (qualifier !== 1'b1) begin
      watches[index].idle_unknown++;
      return;
    end
    if (watches[index].unknown == 0) begin
      watches[index].first = $realtime;
    end
    watches[index].last = $realtime;
    watches[index].unknown++;
  endfunction

  // Control outputs must be known in every cycle. Payloads, which carry no
  // reset, need to be known only while the valid of their channel is
  // asserted. They are the frame command fields, the frame write beat with
  // its last and discard flags, the AXI4 address, length, data, strobe and
  // last fields, and the AXI4-Lite responses and read data.
  function automatic void sample_outputs();
    observe("clk_ctl_out",    1'b1, clk_ctl_out);

    observe("frm_cmd_valid",  1'b1, frm_cmd_valid);
    observe("frm_rd_ready",   1'b1, frm_rd_ready);
    observe("frm_wr_valid",   1'b1, frm_wr_valid);
    observe("frm_wrsp_ready", 1'b1, frm_wrsp_ready);

    observe("noc_awvalid",    1'b1, noc_awvalid);
    observe("noc_wvalid",     1'b1, noc_wvalid);
    observe("noc_bready",     1'b1, noc_bready);
    observe("noc_arvalid",    1'b1, noc_arvalid);
    observe("noc_rready",     1'b1, noc_rready);

    observe("csr_awready",    1'b1, csr_awready);
    observe("csr_wready",     1'b1, csr_wready);
    observe("csr_bvalid",     1'b1, csr_bvalid);
    observe("csr_arready",    1'b1, csr_arready);
    observe("csr_rvalid",     1'b1, csr_rvalid);
    observe("csr_irq",        1'b1, csr_irq);

    for (int region = 0; region < 64; region++) begin
      observe($sformatf("frz_clk_en[%0d]", region), 1'b1, frz_clk_en[region]);
    end
    observe("scan_out",       1'b1, scan_out);

    observe("frm_cmd_write",  frm_cmd_valid, frm_cmd_write);
    observe("frm_cmd_frame",  frm_cmd_valid, frm_cmd_frame);
    observe("frm_wr_data",    frm_wr_valid,  frm_wr_data);
    observe("frm_wr_last",    frm_wr_valid,  frm_wr_last);
    observe("frm_wr_discard", frm_wr_valid,  frm_wr_discard);

    observe("noc_awaddr",     noc_awvalid,   noc_awaddr);
    observe("noc_awlen",      noc_awvalid,   noc_awlen);
    observe("noc_wdata",      noc_wvalid,    noc_wdata);
    observe("noc_wstrb",      noc_wvalid,    noc_wstrb);
    observe("noc_wlast",      noc_wvalid,    noc_wlast);
    observe("noc_araddr",     noc_arvalid,   noc_araddr);
    observe("noc_arlen",      noc_arvalid,   noc_arlen);

    observe("csr_bresp",      csr_bvalid,    csr_bresp);
    observe("csr_rdata",      csr_rvalid,    csr_rdata);
    observe("csr_rresp",      csr_rvalid,    csr_rresp);
  endfunction

  // Each domain is sampled in the middle of every one of its cycles
  always @(negedge clk_core or negedge clk_cfg or negedge clk_noc) begin
    if (checking) begin
      samples++;
      sample_outputs();
    end
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  localparam realtime RESET_FALL = 1.0;
  localparam realtime RESET_TIME = 200.2;
  localparam realtime CHECK_TIME = 5000.0;

  int passed = 0;
  int failed = 0;

  initial begin
    #(RESET_FALL);
    rst_core_n = 1'b0;
    rst_ctl_n  = 1'b0;
    rst_cfg_n  = 1'b0;
    rst_noc_n  = 1'b0;

    #(RESET_TIME - RESET_FALL);
    rst_core_n = 1'b1;
    rst_ctl_n  = 1'b1;
    rst_cfg_n  = 1'b1;
    rst_noc_n  = 1'b1;
    checking   = 1'b1;

    #(CHECK_TIME);
    checking = 1'b0;

    foreach (watches[index]) begin
      automatic watch_t watch = watches[index];
      if (watch.unknown == 0) begin
        passed++;
      end else begin
        failed++;
        $display("FAIL %s unknown in %0d of %0d samples, %.1f to %.1f ns after release",
                 watch.name, watch.unknown, samples,
                 watch.first - RESET_TIME, watch.last - RESET_TIME);
      end
      if (watch.idle_unknown != 0) begin
        $display("NOTE %s unknown without its valid in %0d of %0d samples",
                 watch.name, watch.idle_unknown, samples);
      end
    end

    if (samples == 0) begin
      failed++;
      $display("FAIL no output was sampled");
    end

    $display("%0d samples over %.0f ns after release", samples, CHECK_TIME);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1);
    end
    $finish;
  end

endmodule
