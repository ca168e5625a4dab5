// ============================================================================
// ocelot_sre_tb.sv
// Self-checking top-level testbench of Ocelot-SRE
// ============================================================================

module ocelot_sre_tb #(
  parameter int CROSSING_FIFO_DEPTH = 6
);

  timeunit 1ns;
  timeprecision 1ps;

  import sre_ref_model::*;

  // --------------------------------------------------------------------------
  // Register map and status codes
  // --------------------------------------------------------------------------

  localparam logic [11:0] REG_ID           = 12'h000;
  localparam logic [11:0] REG_CTRL         = 12'h004;
  localparam logic [11:0] REG_STATUS       = 12'h008;
  localparam logic [11:0] REG_IRQ_ENABLE   = 12'h00C;
  localparam logic [11:0] REG_IRQ_STATUS   = 12'h010;
  localparam logic [11:0] REG_TRIG_CTRL    = 12'h014;
  localparam logic [11:0] REG_TABLE_LEN    = 12'h018;
  localparam logic [11:0] REG_BASE_LO      = 12'h01C;
  localparam logic [11:0] REG_BASE_HI      = 12'h020;
  localparam logic [11:0] REG_RESTORE_BITS = 12'h024;
  localparam logic [11:0] REG_ACK_TIMEOUT  = 12'h028;
  localparam logic [11:0] REG_IMAGE_BITS   = 12'h02C;
  localparam logic [11:0] REG_ERR_FRAME    = 12'h030;
  localparam logic [11:0] REG_DERR_COUNT   = 12'h034;
  localparam logic [11:0] REG_CORR_COUNT   = 12'h038;
  localparam logic [11:0] REG_TABLE_INDEX  = 12'h040;
  localparam logic [11:0] REG_TABLE_DATA   = 12'h044;
  localparam logic [11:0] REG_MASK_INDEX   = 12'h048;
  localparam logic [11:0] REG_MASK_DATA0   = 12'h050;
  localparam logic [11:0] REG_MASK_DATA1   = 12'h054;
  localparam logic [11:0] REG_MASK_DATA2   = 12'h058;
  localparam logic [11:0] REG_MASK_DATA3   = 12'h05C;

  localparam logic [1:0]  OKAY   = 2'b00;
  localparam logic [1:0]  SLVERR = 2'b10;

  localparam int CODE_CORE_RESET   = 0;
  localparam int CODE_DONE         = 1;
  localparam int CODE_CFG_RESET    = 2;
  localparam int CODE_NOC_RESET    = 3;
  localparam int CODE_ACK_TIMEOUT  = 4;
  localparam int CODE_TABLE_ERROR  = 5;
  localparam int CODE_NOC_ERROR    = 6;
  localparam int CODE_DOUBLE_ERROR = 7;
  localparam int CODE_LENGTH_ERROR = 8;

  localparam int OP_SNAPSHOT = 0;
  localparam int OP_RESTORE  = 1;

  // Resets are held for two cycles of the slowest clock, scan_clk included
  localparam realtime RESET_NS = 21.0;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  realtime core_period = 0.941176;
  realtime cfg_period  = 1.25;
  realtime noc_period  = 1.0;
  realtime scan_period = 10.0;
  realtime cfg_offset  = 0.313;
  realtime noc_offset  = 0.171;
  bit      clocks_on   = 1'b0;

  logic clk_core = 1'b0;
  logic clk_cfg  = 1'b0;
  logic clk_noc  = 1'b0;
  logic scan_clk = 1'b0;

  // Edges are placed from absolute time, so rounding to the precision never accumulates.
  // A new clk_core period takes effect after a falling edge, so no phase is cut short.
  realtime core_period_request = 0.0;

  initial begin : core_clock
    longint  edges;
    longint  origin_edges;
    realtime origin;
    edges        = 0;
    origin_edges = 0;
    origin       = 0.0;
    wait (clocks_on);
    forever begin
      edges++;
      #(origin + (edges - origin_edges) * core_period / 2.0 - $realtime);
      clk_core = ~clk_core;
      if (!clk_core && core_period_request > 0.0) begin
        origin              = $realtime;
        origin_edges        = edges;
        core_period         = core_period_request;
        core_period_request = 0.0;
      end
    end
  end

  initial begin : cfg_clock
    longint edges;
    edges = 0;
    wait (clocks_on);
    forever begin
      edges++;
      #(cfg_offset + edges * cfg_period / 2.0 - $realtime);
      clk_cfg = ~clk_cfg;
    end
  end

  initial begin : noc_clock
    longint edges;
    edges = 0;
    wait (clocks_on);
    forever begin
      edges++;
      #(noc_offset + edges * noc_period / 2.0 - $realtime);
      clk_noc = ~clk_noc;
    end
  end

  initial begin : scan_clock
    wait (clocks_on);
    forever begin
      #(scan_period / 2.0);
      scan_clk = ~scan_clk;
    end
  end

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------

  logic         rst_core_n = 1'b0;
  logic         rst_ctl_n  = 1'b0;
  logic         rst_cfg_n  = 1'b0;
  logic         rst_noc_n  = 1'b0;
  logic         clk_ctl_out;

  logic         frm_cmd_valid;
  logic         frm_cmd_ready;
  logic         frm_cmd_write;
  logic [15:0]  frm_cmd_frame;
  logic         frm_rd_valid;
  logic         frm_rd_ready;
  logic [127:0] frm_rd_data;
  logic         frm_wr_valid;
  logic         frm_wr_ready;
  logic [127:0] frm_wr_data;
  logic         frm_wr_last;
  logic         frm_wr_discard;
  logic         frm_wrsp_valid;
  logic         frm_wrsp_ready;

  logic         noc_awvalid;
  logic         noc_awready;
  logic [39:0]  noc_awaddr;
  logic [7:0]   noc_awlen;
  logic         noc_wvalid;
  logic         noc_wready;
  logic [127:0] noc_wdata;
  logic [15:0]  noc_wstrb;
  logic         noc_wlast;
  logic         noc_bvalid;
  logic         noc_bready;
  logic [1:0]   noc_bresp;
  logic         noc_arvalid;
  logic         noc_arready;
  logic [39:0]  noc_araddr;
  logic [7:0]   noc_arlen;
  logic         noc_rvalid;
  logic         noc_rready;
  logic [127:0] noc_rdata;
  logic [1:0]   noc_rresp;

  logic         csr_awvalid;
  logic         csr_awready;
  logic [11:0]  csr_awaddr;
  logic         csr_wvalid;
  logic         csr_wready;
  logic [31:0]  csr_wdata;
  logic [3:0]   csr_wstrb;
  logic         csr_bvalid;
  logic         csr_bready;
  logic [1:0]   csr_bresp;
  logic         csr_arvalid;
  logic         csr_arready;
  logic [11:0]  csr_araddr;
  logic         csr_rvalid;
  logic         csr_rready;
  logic [31:0]  csr_rdata;
  logic [1:0]   csr_rresp;
  logic         csr_irq;

  logic [63:0]  frz_clk_en;
  logic [63:0]  frz_ack;
  logic         dbg_trig  = 1'b0;
  logic         scan_mode = 1'b0;
  logic         scan_en   = 1'b0;
  logic [15:0]  scan_out;

  // Changes that a class method wrote straight to the design's resets were
  // lost in Verilator, so the runs request them and this process drives them.
  localparam int RESET_CORE = 3;
  localparam int RESET_CTL  = 2;
  localparam int RESET_CFG  = 1;
  localparam int RESET_NOC  = 0;

  logic [3:0]   reset_request   = 4'b0000;
  logic         trigger_request = 1'b0;
  logic         scan_request    = 1'b0;
  event         drive_inputs;

  always @(drive_inputs) begin
    {rst_core_n, rst_ctl_n, rst_cfg_n, rst_noc_n} = reset_request;
    dbg_trig  = trigger_request;
    scan_mode = scan_request;
  end

  // A core reset that lands while an accepted command write waits for the core
  bit reset_on_write = 1'b0;

  always @(csr.write_taken_event) begin
    if (reset_on_write) begin
      reset_on_write = 1'b0;
      #(0.2);
      reset_request[RESET_CORE] = 1'b0;
      -> drive_inputs;
      #(RESET_NS);
      reset_request[RESET_CORE] = 1'b1;
      -> drive_inputs;
    end
  end

  // The design's parameters stay at their defaults in the sign-off build, which
  // also runs this bench on netlists that have none. Only a build that defines
  // SRE_TB_SETS_DEPTH passes the depth on.
`ifdef SRE_TB_SETS_DEPTH
  ocelot_sre #(
    .CROSSING_FIFO_DEPTH (CROSSING_FIFO_DEPTH)
  ) dut (
`else
  ocelot_sre dut (
`endif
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
    .scan_in        (16'h0000),
    .scan_out       (scan_out)
  );

  // --------------------------------------------------------------------------
  // Models and monitors
  // --------------------------------------------------------------------------

  logic        judge = 1'b0;
  logic        core_in_reset;
  logic        hub_busy;
  logic        ddr_busy;
  logic [63:0] region_frozen;

  sre_tb_acks acks (
    .frz_clk_en    (frz_clk_en),
    .frz_ack       (frz_ack),
    .region_frozen (region_frozen)
  );

  sre_tb_hub hub (
    .clk_cfg        (clk_cfg),
    .rst_cfg_n      (rst_cfg_n),
    .core_in_reset  (core_in_reset),
    .judge          (judge),
    .frz_clk_en     (frz_clk_en),
    .region_frozen  (region_frozen),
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
    .busy           (hub_busy)
  );

  sre_tb_ddr ddr (
    .clk_noc       (clk_noc),
    .rst_noc_n     (rst_noc_n),
    .core_in_reset (core_in_reset),
    .judge         (judge),
    .noc_awvalid   (noc_awvalid),
    .noc_awready   (noc_awready),
    .noc_awaddr    (noc_awaddr),
    .noc_awlen     (noc_awlen),
    .noc_wvalid    (noc_wvalid),
    .noc_wready    (noc_wready),
    .noc_wdata     (noc_wdata),
    .noc_wstrb     (noc_wstrb),
    .noc_wlast     (noc_wlast),
    .noc_bvalid    (noc_bvalid),
    .noc_bready    (noc_bready),
    .noc_bresp     (noc_bresp),
    .noc_arvalid   (noc_arvalid),
    .noc_arready   (noc_arready),
    .noc_araddr    (noc_araddr),
    .noc_arlen     (noc_arlen),
    .noc_rvalid    (noc_rvalid),
    .noc_rready    (noc_rready),
    .noc_rdata     (noc_rdata),
    .noc_rresp     (noc_rresp),
    .busy          (ddr_busy)
  );

  // In scan mode the slave runs on scan_clk, and clk_ctl_out is only scan_clk
  // divided by two, so the master follows scan_clk there.
  logic csr_clock;

  assign csr_clock = scan_mode ? scan_clk : clk_ctl_out;

  sre_tb_csr_master csr (
    .clk         (csr_clock),
    .rst_ctl_n   (rst_ctl_n),
    .rst_core_n  (rst_core_n),
    .scan_mode   (scan_mode),
    .judge       (judge),
    .csr_awvalid (csr_awvalid),
    .csr_awready (csr_awready),
    .csr_awaddr  (csr_awaddr),
    .csr_wvalid  (csr_wvalid),
    .csr_wready  (csr_wready),
    .csr_wdata   (csr_wdata),
    .csr_wstrb   (csr_wstrb),
    .csr_bvalid  (csr_bvalid),
    .csr_bready  (csr_bready),
    .csr_bresp   (csr_bresp),
    .csr_arvalid (csr_arvalid),
    .csr_arready (csr_arready),
    .csr_araddr  (csr_araddr),
    .csr_rvalid  (csr_rvalid),
    .csr_rready  (csr_rready),
    .csr_rdata   (csr_rdata),
    .csr_rresp   (csr_rresp)
  );

  sre_tb_freeze_monitor freeze_monitor (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .judge         (judge),
    .dbg_trig      (dbg_trig),
    .frz_clk_en    (frz_clk_en),
    .frz_ack       (frz_ack),
    .hub_busy      (hub_busy),
    .ddr_busy      (ddr_busy),
    .core_in_reset (core_in_reset)
  );

  sre_tb_clock_monitor clock_monitor (
    .clk_core    (clk_core),
    .clk_ctl_out (clk_ctl_out),
    .rst_core_n  (rst_core_n),
    .judge       (judge)
  );

  // --------------------------------------------------------------------------
  // Release after a core reset
  // --------------------------------------------------------------------------

  // The AXI4 side reports quiet on the third clk_noc edge after its last owed
  // transfer, and region 0 rises five to six clk_core edges after that report.
  // A trigger before the release makes the next release the end of a job.
  localparam int      RELEASE_NOC_EDGES  = 3;
  localparam int      RELEASE_CORE_EDGES = 5;
  localparam realtime RELEASE_SLACK_NS   = 0.002;

  bit core_release_open = 1'b0;

  always @(negedge rst_core_n) core_release_open = 1'b1;
  always @(posedge dbg_trig) core_release_open = 1'b0;

  always @(posedge frz_clk_en[0]) begin
    realtime gap;
    realtime least;
    if (judge && core_release_open && rst_core_n === 1'b1) begin
      gap   = $realtime - ddr.last_transfer_ns;
      least = RELEASE_NOC_EDGES * noc_period + RELEASE_CORE_EDGES * core_period;
      if (gap < least - RELEASE_SLACK_NS)
        fail($sformatf("region 0 released %0.3f ns after the last AXI4 transfer, less than %0.3f ns", gap, least));
    end
    core_release_open = 1'b0;
  end

  // --------------------------------------------------------------------------
  // Port activity of a job
  // --------------------------------------------------------------------------

  // Rises of each valid are counted, so an offer that is never taken still
  // shows. The runs clear the counts before each job.
  int          command_offers       = 0;
  int          write_beat_offers    = 0;
  int          read_address_offers  = 0;
  int          write_address_offers = 0;
  int          enable_falls         = 0;
  realtime     first_fall_ns        = -1.0;
  realtime     first_rise_ns        = -1.0;
  realtime     irq_rise_ns          = -1.0;
  realtime     irq_first_rise_ns    = -1.0;
  realtime     enables_left_high_ns = -1.0;
  logic [63:0] enables_before       = '1;

  always @(posedge frm_cmd_valid) command_offers++;
  always @(posedge frm_wr_valid) write_beat_offers++;
  always @(posedge noc_arvalid) read_address_offers++;
  always @(posedge noc_awvalid) write_address_offers++;
  always @(posedge csr_irq) begin
    irq_rise_ns = $realtime;
    if (irq_first_rise_ns < 0.0) irq_first_rise_ns = $realtime;
  end

  always @(frz_clk_en) begin
    if ((enables_before & ~frz_clk_en) != '0) begin
      enable_falls++;
      if (first_fall_ns < 0.0) first_fall_ns = $realtime;
    end
    if ((~enables_before & frz_clk_en) != '0 && first_rise_ns < 0.0) first_rise_ns = $realtime;
    if (enables_before === '1 && frz_clk_en !== '1) enables_left_high_ns = $realtime;
    enables_before = frz_clk_en;
  end

  function automatic void clear_activity();
    command_offers       = 0;
    write_beat_offers    = 0;
    read_address_offers  = 0;
    write_address_offers = 0;
    enable_falls         = 0;
    first_fall_ns        = -1.0;
    first_rise_ns        = -1.0;
    irq_first_rise_ns    = -1.0;
  endfunction

  function automatic bit enables_high_since(realtime since);
    return frz_clk_en === '1 || enables_left_high_ns >= since;
  endfunction

  // --------------------------------------------------------------------------
  // Verdict
  // --------------------------------------------------------------------------

  int      errors      = 0;
  bit      finishing   = 1'b0;
  realtime watchdog_ns = 20000.0;

  function automatic int total_errors();
    return errors + hub.errors + ddr.errors + csr.errors + freeze_monitor.errors + clock_monitor.errors;
  endfunction

  function automatic void fail(string text);
    errors++;
    $display("ERROR %0t bench: %s", $time, text);
  endfunction

  function automatic void expect_value(string what, longint got, longint expected);
    if (got != expected) fail($sformatf("%s is %0d (%h), expected %0d (%h)", what, got, got, expected, expected));
  endfunction

  task automatic finish_bench();
    finishing = 1'b1;
    if (total_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", total_errors());
    end
    $finish;
  endtask

  // Stop early once a fault has cascaded
  always @(posedge clk_core) begin
    if (!finishing && total_errors() >= 25) begin
      finishing = 1'b1;
      $display("BENCH FAIL: stopped after %0d errors", total_errors());
      $finish;
    end
  end

  initial begin : watchdog
    wait (clocks_on);
    while ($realtime < watchdog_ns) #(1000.0);
    if (!finishing) begin
      fail($sformatf("watchdog: run still going after %0.0f ns", watchdog_ns));
      finish_bench();
    end
  end

  // --------------------------------------------------------------------------
  // Runs
  // --------------------------------------------------------------------------

  `include "sre_tb_runs.svh"

  // --------------------------------------------------------------------------
  // Run selection
  // --------------------------------------------------------------------------

  initial begin : main
    sre_tb_runs runs;
    string      test;
    real        period;
    int         seed;

    if (!$value$plusargs("test=%s", test)) test = "workload";
    if ($value$plusargs("period_ns=%f", period) && period > 0.0) core_period = period;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed * 7919 + test.len() * 131 + int'(test[0])));
    hub.fabric_salt = seed;

    $timeformat(-9, 1, " ns", 0);
    // Crossing FIFO depth
    $display("%0t crossing FIFO depth %0d", $time, CROSSING_FIFO_DEPTH);
`ifdef SRE_TB_SETS_DEPTH
    if (dut.CROSSING_FIFO_DEPTH != CROSSING_FIFO_DEPTH)
      fail($sformatf("CROSSING_FIFO_DEPTH is %0d in the design, %0d in the bench", dut.CROSSING_FIFO_DEPTH, CROSSING_FIFO_DEPTH));
`else
    if (CROSSING_FIFO_DEPTH != 6) begin
      fail($sformatf("CROSSING_FIFO_DEPTH %0d asked for, but this build leaves the design at 6", CROSSING_FIFO_DEPTH));
      finish_bench();
    end
`endif
    runs = new();
    clocks_on = 1'b1;
    runs.power_on_reset();
    $display("%0t run %s", $time, test);
    runs.run(test);
    repeat (20) @(posedge clk_core);
    finish_bench();
  end

endmodule
