// ============================================================================
// ocelot_sre_ready_tb.sv
// AXI4-Lite requests held across a core reset
// ============================================================================

module ocelot_sre_ready_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // --------------------------------------------------------------------------
  // Registers and responses
  // --------------------------------------------------------------------------

  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_STATUS      = 12'h008;
  localparam logic [11:0] REG_BASE_LO     = 12'h01C;
  localparam logic [11:0] REG_TABLE_INDEX = 12'h040;
  localparam logic [11:0] REG_TABLE_DATA  = 12'h044;

  localparam logic [31:0] ID_VALUE = 32'h5352_0001;

  localparam logic [1:0]  OKAY   = 2'b00;
  localparam logic [1:0]  SLVERR = 2'b10;

  localparam int KIND_READ  = 0;
  localparam int KIND_TABLE = 1;
  localparam int KIND_BASE  = 2;
  localparam int KINDS      = 3;

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------

  // Resets are held for two cycles of the slowest clock, scan_clk included
  localparam realtime RESET_NS    = 21.0;

  // The master drives its outputs this long after its edge, inside the
  // slave's input budget of 0 to 750 ps.
  localparam realtime LAUNCH_NS   = 0.1;

  localparam realtime TIMEOUT_NS  = 400.0;
  localparam realtime RELEASE_NS  = 3000.0;
  localparam int      QUIET_EDGES = 24;

  realtime core_period = 0.8;
  realtime cfg_period  = 1.25;
  realtime noc_period  = 1.0;
  realtime cfg_offset  = 0.313;
  realtime noc_offset  = 0.171;
  int      offsets     = 32;
  int      advances_ps [$] = '{0, 750};

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  // Edges are placed from absolute time, so rounding never accumulates.
  bit   clocks_on = 1'b0;
  logic clk_core  = 1'b0;
  logic clk_cfg   = 1'b0;
  logic clk_noc   = 1'b0;

  initial begin : core_clock
    static longint edges = 0;
    wait (clocks_on);
    forever begin
      edges++;
      #(edges * core_period / 2.0 - $realtime);
      clk_core = ~clk_core;
    end
  end

  initial begin : cfg_clock
    static longint edges = 0;
    wait (clocks_on);
    forever begin
      edges++;
      #(cfg_offset + edges * cfg_period / 2.0 - $realtime);
      clk_cfg = ~clk_cfg;
    end
  end

  initial begin : noc_clock
    static longint edges = 0;
    wait (clocks_on);
    forever begin
      edges++;
      #(noc_offset + edges * noc_period / 2.0 - $realtime);
      clk_noc = ~clk_noc;
    end
  end

  realtime core_rise_ns = -1.0;

  always @(posedge clk_core) core_rise_ns = $realtime;

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------

  logic         rst_core_n = 1'b0;
  logic         rst_ctl_n  = 1'b0;
  logic         rst_cfg_n  = 1'b0;
  logic         rst_noc_n  = 1'b0;
  wire          clk_ctl_out;

  wire          frm_cmd_valid;
  wire          frm_cmd_write;
  wire  [15:0]  frm_cmd_frame;
  wire          frm_rd_ready;
  wire          frm_wr_valid;
  wire  [127:0] frm_wr_data;
  wire          frm_wr_last;
  wire          frm_wr_discard;
  wire          frm_wrsp_ready;

  wire          noc_awvalid;
  wire  [39:0]  noc_awaddr;
  wire  [7:0]   noc_awlen;
  wire          noc_wvalid;
  wire  [127:0] noc_wdata;
  wire  [15:0]  noc_wstrb;
  wire          noc_wlast;
  wire          noc_bready;
  wire          noc_arvalid;
  wire  [39:0]  noc_araddr;
  wire  [7:0]   noc_arlen;
  wire          noc_rready;

  logic         csr_awvalid = 1'b0;
  wire          csr_awready;
  logic [11:0]  csr_awaddr  = '0;
  logic         csr_wvalid  = 1'b0;
  wire          csr_wready;
  logic [31:0]  csr_wdata   = '0;
  logic [3:0]   csr_wstrb   = 4'hF;
  wire          csr_bvalid;
  logic         csr_bready  = 1'b1;
  wire  [1:0]   csr_bresp;
  logic         csr_arvalid = 1'b0;
  wire          csr_arready;
  logic [11:0]  csr_araddr  = '0;
  wire          csr_rvalid;
  logic         csr_rready  = 1'b1;
  wire  [31:0]  csr_rdata;
  wire  [1:0]   csr_rresp;
  wire          csr_irq;

  wire  [63:0]  frz_clk_en;
  wire  [63:0]  frz_ack;
  wire  [63:0]  region_frozen;
  wire  [15:0]  scan_out;

  // No job is started, so the frame port and the AXI4 master are kept ready
  // and never answered.
  ocelot_sre dut (
    .clk_core       (clk_core),
    .clk_cfg        (clk_cfg),
    .clk_noc        (clk_noc),
    .scan_clk       (1'b0),
    .clk_ctl_out    (clk_ctl_out),
    .rst_core_n     (rst_core_n),
    .rst_ctl_n      (rst_ctl_n),
    .rst_cfg_n      (rst_cfg_n),
    .rst_noc_n      (rst_noc_n),
    .frm_cmd_valid  (frm_cmd_valid),
    .frm_cmd_ready  (1'b1),
    .frm_cmd_write  (frm_cmd_write),
    .frm_cmd_frame  (frm_cmd_frame),
    .frm_rd_valid   (1'b0),
    .frm_rd_ready   (frm_rd_ready),
    .frm_rd_data    ('0),
    .frm_wr_valid   (frm_wr_valid),
    .frm_wr_ready   (1'b1),
    .frm_wr_data    (frm_wr_data),
    .frm_wr_last    (frm_wr_last),
    .frm_wr_discard (frm_wr_discard),
    .frm_wrsp_valid (1'b0),
    .frm_wrsp_ready (frm_wrsp_ready),
    .noc_awvalid    (noc_awvalid),
    .noc_awready    (1'b1),
    .noc_awaddr     (noc_awaddr),
    .noc_awlen      (noc_awlen),
    .noc_wvalid     (noc_wvalid),
    .noc_wready     (1'b1),
    .noc_wdata      (noc_wdata),
    .noc_wstrb      (noc_wstrb),
    .noc_wlast      (noc_wlast),
    .noc_bvalid     (1'b0),
    .noc_bready     (noc_bready),
    .noc_bresp      (2'b00),
    .noc_arvalid    (noc_arvalid),
    .noc_arready    (1'b1),
    .noc_araddr     (noc_araddr),
    .noc_arlen      (noc_arlen),
    .noc_rvalid     (1'b0),
    .noc_rready     (noc_rready),
    .noc_rdata      ('0),
    .noc_rresp      (2'b00),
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
    .dbg_trig       (1'b0),
    .scan_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (16'h0000),
    .scan_out       (scan_out)
  );

  sre_tb_acks acks (
    .frz_clk_en    (frz_clk_en),
    .frz_ack       (frz_ack),
    .region_frozen (region_frozen)
  );

  // Port offers without a job
  int port_offers = 0;

  always @(posedge frm_cmd_valid or posedge frm_wr_valid or posedge noc_awvalid
           or posedge noc_wvalid or posedge noc_arvalid) begin
    if (clocks_on && rst_core_n === 1'b1) port_offers++;
  end

  // --------------------------------------------------------------------------
  // AXI4-Lite master
  // --------------------------------------------------------------------------
  // The master registers the slave's outputs sample_ahead before each rising
  // edge of clk_ctl_out. A copy delayed by that time shows at the edge what
  // the pins carried then.
  realtime sample_ahead = 0.0;

  wire  [40:0] slave_outputs = {csr_awready, csr_wready, csr_arready, csr_bvalid, csr_bresp,
                                csr_rvalid, csr_rresp, csr_rdata};
  logic [40:0] slave_outputs_delayed;

  always @(slave_outputs) slave_outputs_delayed <= #(sample_ahead) slave_outputs;

  typedef struct {
    bit          write;
    logic [1:0]  resp;
    logic [31:0] data;
    realtime     at;
  } response_t;

  int        aw_taken   = 0;
  int        w_taken    = 0;
  int        ar_taken   = 0;
  realtime   aw_taken_ns;
  realtime   w_taken_ns;
  realtime   ar_taken_ns;
  int        unknowns   = 0;
  response_t responses [$];

  always @(posedge clk_ctl_out) begin : master
    logic [40:0] seen;
    logic        awready_seen;
    logic        wready_seen;
    logic        arready_seen;
    logic        bvalid_seen;
    logic        rvalid_seen;
    response_t   response;

    // Handshakes as the master sees them
    seen = sample_ahead > 0.0 ? slave_outputs_delayed : slave_outputs;
    {awready_seen, wready_seen, arready_seen, bvalid_seen, response.resp, rvalid_seen} = seen[40:34];

    if (rst_ctl_n === 1'b1) begin
      if ((csr_awvalid && $isunknown(awready_seen)) || (csr_wvalid && $isunknown(wready_seen))
          || (csr_arvalid && $isunknown(arready_seen)) || $isunknown({bvalid_seen, rvalid_seen}))
        unknowns++;

      if (csr_awvalid && awready_seen === 1'b1) begin
        aw_taken++;
        aw_taken_ns = $realtime;
        csr_awvalid <= #(LAUNCH_NS) 1'b0;
      end
      if (csr_wvalid && wready_seen === 1'b1) begin
        w_taken++;
        w_taken_ns = $realtime;
        csr_wvalid <= #(LAUNCH_NS) 1'b0;
      end
      if (csr_arvalid && arready_seen === 1'b1) begin
        ar_taken++;
        ar_taken_ns = $realtime;
        csr_arvalid <= #(LAUNCH_NS) 1'b0;
      end

      // Responses, with bready and rready held high
      if (bvalid_seen === 1'b1) begin
        response.write = 1'b1;
        response.data  = 'x;
        response.at    = $realtime;
        responses.push_back(response);
      end
      if (rvalid_seen === 1'b1) begin
        response.write = 1'b0;
        response.resp  = seen[33:32];
        response.data  = seen[31:0];
        response.at    = $realtime;
        responses.push_back(response);
      end
    end
  end

  function automatic void master_clear();
    aw_taken = 0;
    w_taken  = 0;
    ar_taken = 0;
    unknowns = 0;
    responses.delete();
  endfunction

  task automatic await_response(realtime limit_ns);
    realtime deadline;
    deadline = $realtime + limit_ns;
    while (responses.size() == 0 && $realtime < deadline) #(core_period);
  endtask

  // --------------------------------------------------------------------------
  // Register reads around the cases
  // --------------------------------------------------------------------------

  int access_faults = 0;

  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    master_clear();
    @(posedge clk_ctl_out);
    #(LAUNCH_NS);
    csr_araddr  = address;
    csr_arvalid = 1'b1;
    await_response(TIMEOUT_NS);
    if (responses.size() != 1 || responses[0].write || responses[0].resp !== OKAY) begin
      access_faults++;
      $display("NOTE  read of %h: %0d responses", address, responses.size());
      data = 'x;
    end else begin
      data = responses[0].data;
    end
    master_clear();
  endtask

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  task automatic wait_released(output bit released);
    realtime deadline;
    deadline = $realtime + RELEASE_NS;
    while (frz_clk_en !== '1 && $realtime < deadline) @(negedge clk_core);
    released = frz_clk_en === '1;
  endtask

  // Control reset, master included
  task automatic reset_control();
    @(negedge clk_core);
    rst_ctl_n   = 1'b0;
    csr_awvalid = 1'b0;
    csr_wvalid  = 1'b0;
    csr_arvalid = 1'b0;
    #(RESET_NS);
    @(negedge clk_core);
    rst_ctl_n = 1'b1;
    repeat (8) @(posedge clk_ctl_out);
    master_clear();
  endtask

  // At power-on the release comes 30.25 ns after the clocks start, off every
  // clock edge.
  task automatic power_on(output bit ready);
    logic [31:0] value;
    bit          released;
    clocks_on = 1'b1;
    #(30.25);
    rst_core_n = 1'b1;
    rst_cfg_n  = 1'b1;
    rst_noc_n  = 1'b1;
    repeat (24) @(posedge clk_core);
    rst_ctl_n = 1'b1;
    wait_released(released);
    repeat (4) @(posedge clk_ctl_out);
    reg_read(REG_ID, value);
    ready = released && value === ID_VALUE;
    reg_read(REG_STATUS, value);
    ready &= value[2] === 1'b1;
    if (!ready) $display("FAIL  power-on: enables %h, ID and STATUS not as expected", frz_clk_en);
  endtask

  // --------------------------------------------------------------------------
  // Cases
  // --------------------------------------------------------------------------

  int cases  = 0;
  int passed = 0;
  int failed = 0;

  function automatic string kind_name(int kind);
    case (kind)
      KIND_READ:  return "read ";
      KIND_TABLE: return "table";
      default:    return "base ";
    endcase
  endfunction

  function automatic string response_text(response_t response, realtime taken_ns);
    return $sformatf("%s %s at %0.3f ns%s", response.write ? "B" : "R",
                     response.resp === OKAY ? "OKAY" : response.resp === SLVERR ? "SLVERR" : "bad",
                     response.at, response.at <= taken_ns ? " before the take" : "");
  endfunction

  // The request is raised on an edge whose ready was high, so the slave
  // withdraws that ready for one cycle and offers it again on the next edge,
  // E. offset_ns places the fall of rst_core_n after the clk_core rising edge
  // that launches E, and the first edge that can take the request is the one
  // after E.
  task automatic run_case(int kind, int number, realtime offset_ns, realtime ahead_ns);
    logic [31:0] index_before;
    logic [31:0] value;
    logic [31:0] data;
    logic        ready_pin;
    realtime     launch_ns;
    realtime     assert_ns;
    realtime     release_ns;
    realtime     taken_ns;
    realtime     deadline;
    bit          taken;
    bit          released;
    int          index_step;
    string       faults [$];
    string       text;
    response_t   answers [$];
    int          steps;

    index_before = '0;
    if (kind == KIND_TABLE) reg_read(REG_TABLE_INDEX, index_before);
    data = kind == KIND_BASE ? {number[19:0], 12'h000} : 32'h00C0_0000 | number;
    master_clear();

    // Request
    steps = 0;
    do begin
      @(posedge clk_ctl_out);
      ready_pin = kind == KIND_READ ? csr_arready : csr_awready;
      steps++;
    end while (ready_pin !== 1'b1 && steps < 8);
    launch_ns = core_rise_ns;
    if (ready_pin !== 1'b1) faults.push_back("ready never high before the request");
    if ($realtime - launch_ns >= core_period)
      faults.push_back($sformatf("clk_ctl_out rose %0.3f ns after clk_core", $realtime - launch_ns));
    #(LAUNCH_NS);
    if (kind == KIND_READ) begin
      csr_araddr  = REG_ID;
      csr_arvalid = 1'b1;
    end else begin
      csr_awaddr  = kind == KIND_TABLE ? REG_TABLE_DATA : REG_BASE_LO;
      csr_wdata   = data;
      csr_awvalid = 1'b1;
      csr_wvalid  = 1'b1;
    end

    // Core reset, released a quarter period after a clk_core rising edge
    assert_ns = launch_ns + 2.0 * core_period + offset_ns;
    #(assert_ns - $realtime);
    rst_core_n = 1'b0;
    release_ns = assert_ns + RESET_NS;
    release_ns = launch_ns + core_period * ($ceil((release_ns - launch_ns) / core_period) + 0.25);
    #(release_ns - $realtime);
    rst_core_n = 1'b1;

    // Take, response, quiet edges
    deadline = $realtime + TIMEOUT_NS;
    forever begin
      taken = kind == KIND_READ ? ar_taken > 0 : aw_taken > 0 && w_taken > 0;
      if ((taken && responses.size() > 0) || $realtime >= deadline) break;
      @(posedge clk_ctl_out or posedge clk_core);
    end
    repeat (QUIET_EDGES) @(posedge clk_ctl_out);
    wait_released(released);
    repeat (QUIET_EDGES) @(posedge clk_ctl_out);

    // Verdict
    answers  = responses;
    taken    = kind == KIND_READ ? ar_taken > 0 : aw_taken > 0 && w_taken > 0;
    taken_ns = kind == KIND_READ ? ar_taken_ns : (aw_taken_ns > w_taken_ns ? aw_taken_ns : w_taken_ns);
    if (!taken) taken_ns = $realtime;
    if (kind == KIND_READ && ar_taken != 1)
      faults.push_back($sformatf("address taken %0d times", ar_taken));
    if (kind != KIND_READ && (aw_taken != 1 || w_taken != 1))
      faults.push_back($sformatf("address taken %0d times, data %0d times", aw_taken, w_taken));
    if (answers.size() != 1)
      faults.push_back($sformatf("%0d responses", answers.size()));
    foreach (answers[i]) begin
      if (answers.size() != 1 || answers[i].write != (kind != KIND_READ) || answers[i].at <= taken_ns)
        faults.push_back(response_text(answers[i], taken_ns));
    end
    if (unknowns > 0) faults.push_back($sformatf("unknown outputs on %0d edges", unknowns));
    if (!released) faults.push_back($sformatf("enables %h not released", frz_clk_en));
    master_clear();

    // State after the case
    case (kind)
      KIND_READ: begin
        if (answers.size() == 1 && (answers[0].resp !== OKAY || answers[0].data !== ID_VALUE))
          faults.push_back($sformatf("ID read %h with response %b", answers[0].data, answers[0].resp));
      end
      KIND_TABLE: begin
        reg_read(REG_TABLE_INDEX, value);
        index_step = value[7:0] - index_before[7:0];
        if (answers.size() != 1 || answers[0].resp === OKAY && index_step != 1
            || answers[0].resp === SLVERR && index_step != 0)
          faults.push_back($sformatf("TABLE_INDEX advanced by %0d", index_step));
        if (answers.size() == 1 && answers[0].resp !== OKAY && answers[0].resp !== SLVERR)
          faults.push_back($sformatf("write response %b", answers[0].resp));
      end
      default: begin
        reg_read(REG_BASE_LO, value);
        if (answers.size() == 1 && (answers[0].resp !== OKAY || value !== data))
          faults.push_back($sformatf("BASE_LO %h after a write of %h", value, data));
      end
    endcase
    if (access_faults > 0) faults.push_back($sformatf("%0d register accesses failed", access_faults));
    access_faults = 0;

    if (faults.size() == 0) begin
      passed++;
      $display("PASS  %s  offset %4.0f ps  advance %3.0f ps", kind_name(kind), offset_ns * 1000.0, ahead_ns * 1000.0);
    end else begin
      failed++;
      text = "";
      foreach (faults[i]) text = {text, i == 0 ? "" : ", ", faults[i]};
      $display("FAIL  %s  offset %4.0f ps  advance %3.0f ps  reset at %0.3f ns, %s: %s", kind_name(kind),
               offset_ns * 1000.0, ahead_ns * 1000.0, assert_ns,
               taken ? $sformatf("taken at %0.3f ns", taken_ns) : "never taken", text);
      // A late response or a half-taken write would reach the next case, so
      // the slave and the master are reset.
      reset_control();
    end
  endtask

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------

  initial begin : main
    bit      ready;
    int      number;
    int      ahead_ps;
    realtime step_ns;
    realtime insertion_ns;

    void'($value$plusargs("core_period_ns=%f", core_period));
    void'($value$plusargs("offsets=%d", offsets));
    if ($value$plusargs("advance_ps=%d", ahead_ps)) advances_ps = '{ahead_ps};
    step_ns = 2.0 * core_period / offsets;
    cases   = KINDS * offsets * advances_ps.size();

    power_on(ready);
    if (!ready) $fatal(1, "the block did not come out of reset");
    @(posedge clk_ctl_out);
    insertion_ns = $realtime - core_rise_ns;
    $display("NOTE  clk_core %0.3f ns, clk_ctl_out %0.0f ps after its clk_core edge, %0d offsets %0.1f ps apart",
             core_period, insertion_ns * 1000.0, offsets, step_ns * 1000.0);

    number = 0;
    foreach (advances_ps[a]) begin
      sample_ahead = advances_ps[a] / 1000.0;
      repeat (4) @(posedge clk_ctl_out);
      for (int kind = 0; kind < KINDS; kind++) begin
        for (int step = 0; step < offsets; step++) begin
          number++;
          run_case(kind, number, step * step_ns, sample_ahead);
        end
      end
    end

    $display("NOTE  %0d cases in %0.1f ns", passed + failed, $realtime);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) $error("%0d of %0d cases failed", failed, passed + failed);
    if (port_offers > 0) $error("the frame port or the AXI4 master offered %0d transfers with no job", port_offers);
    $finish;
  end

  // --------------------------------------------------------------------------
  // Time-out
  // --------------------------------------------------------------------------

  initial begin : watchdog
    realtime limit_ns;
    wait (cases > 0);
    limit_ns = 2000.0 + cases * 1500.0;
    #(limit_ns);
    $display("FAIL  time-out after %0.0f ns", $realtime);
    $fatal(1, "the cases did not finish");
  end

endmodule
