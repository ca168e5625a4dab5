// ============================================================================
// tb_control_regs.sv
// Unit testbench of the AXI4-Lite slave and register bank
// ============================================================================

module tb_control_regs;

  timeunit 1ps;
  timeprecision 1ps;

  import sre_pkg::*;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------
  localparam int CORE_PERIOD = 942;

  logic clk_core = 1'b0;
  logic clk_cfg  = 1'b0;
  logic clk_noc  = 1'b0;
  logic scan_clk = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en   = 1'b0;
  logic rst_core_n;
  logic rst_ctl_n;
  logic rst_cfg_n;
  logic rst_noc_n;

  always #(CORE_PERIOD / 2) clk_core = !clk_core;
  always #625  clk_cfg  = !clk_cfg;
  always #500  clk_noc  = !clk_noc;
  always #5000 scan_clk = !scan_clk;

  logic core_clk;
  logic ctl_clk;
  logic cfg_clk;
  logic noc_clk;
  logic clk_ctl_out;
  logic rst_core_sync_n;
  logic rst_ctl_sync_n;
  logic rst_cfg_sync_n;
  logic rst_noc_sync_n;
  logic frame_link_rst_core_n;
  logic frame_link_rst_cfg_n;
  logic noc_link_rst_core_n;
  logic noc_link_rst_noc_n;

  sre_clock_reset u_clock_reset (
    .clk_core              (clk_core),
    .clk_cfg               (clk_cfg),
    .clk_noc               (clk_noc),
    .scan_clk              (scan_clk),
    .scan_mode             (scan_mode),
    .rst_core_n            (rst_core_n),
    .rst_ctl_n             (rst_ctl_n),
    .rst_cfg_n             (rst_cfg_n),
    .rst_noc_n             (rst_noc_n),
    .core_clk              (core_clk),
    .ctl_clk               (ctl_clk),
    .cfg_clk               (cfg_clk),
    .noc_clk               (noc_clk),
    .clk_ctl_out           (clk_ctl_out),
    .rst_core_sync_n       (rst_core_sync_n),
    .rst_ctl_sync_n        (rst_ctl_sync_n),
    .rst_cfg_sync_n        (rst_cfg_sync_n),
    .rst_noc_sync_n        (rst_noc_sync_n),
    .frame_link_rst_core_n (frame_link_rst_core_n),
    .frame_link_rst_cfg_n  (frame_link_rst_cfg_n),
    .noc_link_rst_core_n   (noc_link_rst_core_n),
    .noc_link_rst_noc_n    (noc_link_rst_noc_n)
  );

  // The core model can also be held in reset alone, with clk_ctl running
  logic core_enable = 1'b1;
  logic core_ready;

  assign core_ready = rst_core_sync_n & core_enable;

  // ---------------------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------------------
  logic         csr_awvalid = 1'b0;
  logic         csr_awready;
  logic [11:0]  csr_awaddr  = '0;
  logic         csr_wvalid  = 1'b0;
  logic         csr_wready;
  logic [31:0]  csr_wdata   = '0;
  logic [3:0]   csr_wstrb   = '0;
  logic         csr_bvalid;
  logic         csr_bready  = 1'b0;
  logic [1:0]   csr_bresp;
  logic         csr_arvalid = 1'b0;
  logic         csr_arready;
  logic [11:0]  csr_araddr  = '0;
  logic         csr_rvalid;
  logic         csr_rready  = 1'b0;
  logic [31:0]  csr_rdata;
  logic [1:0]   csr_rresp;
  logic         csr_irq;
  logic         cfg_trig_arm;
  logic [8:0]   cfg_table_len;
  logic [27:0]  cfg_base;
  logic [25:0]  cfg_restore_bits;
  logic [15:0]  cfg_ack_timeout;
  logic         cmd_req;
  logic [2:0]   cmd_kind;
  logic [8:0]   cmd_addr;
  logic [119:0] cmd_data;
  logic         cmd_ack;
  logic         cmd_err;
  logic         sts_busy       = 1'b0;
  logic         sts_done       = 1'b0;
  logic [3:0]   sts_code       = '0;
  logic         sts_released   = 1'b0;
  logic [15:0]  sts_err_frame  = '0;
  logic [15:0]  sts_derr_count = '0;
  logic [15:0]  sts_corr_count = '0;
  logic [25:0]  sts_image_bits = '0;

  sre_control_regs u_dut (
    .clk              (ctl_clk),
    .rst_n            (rst_ctl_sync_n),
    .core_ready       (core_ready),
    .scan_en          (scan_en),
    .csr_awvalid      (csr_awvalid),
    .csr_awready      (csr_awready),
    .csr_awaddr       (csr_awaddr),
    .csr_wvalid       (csr_wvalid),
    .csr_wready       (csr_wready),
    .csr_wdata        (csr_wdata),
    .csr_wstrb        (csr_wstrb),
    .csr_bvalid       (csr_bvalid),
    .csr_bready       (csr_bready),
    .csr_bresp        (csr_bresp),
    .csr_arvalid      (csr_arvalid),
    .csr_arready      (csr_arready),
    .csr_araddr       (csr_araddr),
    .csr_rvalid       (csr_rvalid),
    .csr_rready       (csr_rready),
    .csr_rdata        (csr_rdata),
    .csr_rresp        (csr_rresp),
    .csr_irq          (csr_irq),
    .cfg_trig_arm     (cfg_trig_arm),
    .cfg_table_len    (cfg_table_len),
    .cfg_base         (cfg_base),
    .cfg_restore_bits (cfg_restore_bits),
    .cfg_ack_timeout  (cfg_ack_timeout),
    .cmd_req          (cmd_req),
    .cmd_kind         (cmd_kind),
    .cmd_addr         (cmd_addr),
    .cmd_data         (cmd_data),
    .cmd_ack          (cmd_ack),
    .cmd_err          (cmd_err),
    .sts_busy         (sts_busy),
    .sts_done         (sts_done),
    .sts_code         (sts_code),
    .sts_released     (sts_released),
    .sts_err_frame    (sts_err_frame),
    .sts_derr_count   (sts_derr_count),
    .sts_corr_count   (sts_corr_count),
    .sts_image_bits   (sts_image_bits)
  );

  // ---------------------------------------------------------------------------
  // Result counting
  // ---------------------------------------------------------------------------
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0t: %s", $time, message);
    end
  endtask

  // A hung handshake ends the run as a failure
  initial begin
    #(50_000_000);
    failed++;
    $display("FAIL %0t: run did not finish", $time);
    $display("%0d passed, %0d failed", passed, failed);
    $fatal(1);
  end

  // ---------------------------------------------------------------------------
  // Core model
  // ---------------------------------------------------------------------------
  // Executes each request once, ack_delay core cycles after it first sees it,
  // and answers with ack_error. It takes the payload on that first edge, and
  // drops the acknowledge release_delay cycles after the request falls.
  typedef struct {
    logic [2:0]   kind;
    logic [8:0]   addr;
    logic [119:0] data;
  } command_t;

  command_t executed [$];
  int       ack_delay = 2;
  int       release_delay = 0;
  bit       ack_error = 1'b0;
  bit       core_busy = 1'b0;
  int       core_wait = 0;
  int       release_wait = 0;
  time      ack_time = 0;
  bit       response_before_ack = 1'b0;
  bit       request_during_ack = 1'b0;
  logic     last_req = 1'b0;
  logic     core_rst_q;

  always @(posedge core_clk) begin
    core_rst_q <= core_ready;
    if (!core_rst_q) begin
      cmd_ack      <= 1'b0;
      cmd_err      <= 1'b0;
      core_busy    = 1'b0;
      release_wait = 0;
    end else begin
      if (cmd_req && !last_req && cmd_ack) begin
        request_during_ack = 1'b1;
      end
      if (cmd_req && !cmd_ack && !core_busy) begin
        executed.push_back('{cmd_kind, cmd_addr, cmd_data});
        core_busy = 1'b1;
        core_wait = ack_delay;
      end else if (core_busy) begin
        if (core_wait == 0) begin
          cmd_ack   <= 1'b1;
          cmd_err   <= ack_error;
          core_busy = 1'b0;
          ack_time  = $time;
          if (csr_bvalid) begin
            response_before_ack = 1'b1;
          end
        end else begin
          core_wait--;
        end
      end
      if (cmd_ack && !cmd_req) begin
        if (release_wait >= release_delay) begin
          cmd_ack      <= 1'b0;
          release_wait = 0;
        end else begin
          release_wait++;
        end
      end
    end
    last_req = cmd_req;
  end

  // ---------------------------------------------------------------------------
  // Device outputs at each rising edge of clk_ctl_out
  // ---------------------------------------------------------------------------
  // The outputs are registered, so their value at the falling edge is the one
  // that the next rising edge sees. The master model reads only these copies.
  logic        edge_awready = 1'b0;
  logic        edge_wready  = 1'b0;
  logic        edge_bvalid  = 1'b0;
  logic [1:0]  edge_bresp   = '0;
  logic        edge_arready = 1'b0;
  logic        edge_rvalid  = 1'b0;
  logic [31:0] edge_rdata   = '0;
  logic [1:0]  edge_rresp   = '0;
  logic        edge_bready  = 1'b0;
  logic        edge_rready  = 1'b0;

  // ---------------------------------------------------------------------------
  // AXI4-Lite protocol monitor
  // ---------------------------------------------------------------------------
  bit  protocol_check = 1'b0;
  int  protocol_errors = 0;
  time response_time = 0;

  always @(negedge clk_ctl_out) begin
    if (protocol_check) begin
      if (edge_bvalid && !edge_bready && (csr_bvalid !== 1'b1 || csr_bresp !== edge_bresp)) begin
        protocol_errors++;
        $display("FAIL %0t: write response changed before it was accepted", $time);
      end
      if (edge_rvalid && !edge_rready &&
          (csr_rvalid !== 1'b1 || csr_rdata !== edge_rdata || csr_rresp !== edge_rresp)) begin
        protocol_errors++;
        $display("FAIL %0t: read response changed before it was accepted", $time);
      end
      if ($isunknown({csr_awready, csr_wready, csr_bvalid, csr_bresp, csr_arready,
                      csr_rvalid, csr_rresp, csr_irq, cmd_req, cmd_kind, cmd_addr})) begin
        protocol_errors++;
        $display("FAIL %0t: unknown control output", $time);
      end
    end
    edge_awready = csr_awready;
    edge_wready  = csr_wready;
    edge_bvalid  = csr_bvalid;
    edge_bresp   = csr_bresp;
    edge_arready = csr_arready;
    edge_rvalid  = csr_rvalid;
    edge_rdata   = csr_rdata;
    edge_rresp   = csr_rresp;
    edge_bready  = csr_bready;
    edge_rready  = csr_rready;
  end

  // ---------------------------------------------------------------------------
  // AXI4-Lite master model
  // ---------------------------------------------------------------------------
  // The master drives its outputs 1 ps after each rising edge of clk_ctl_out.
  // A process woken by that derived clock can otherwise run, in some
  // simulators, before the registers on clk_ctl have taken the same edge.
  task automatic next_edge();
    @(posedge clk_ctl_out);
    #1;
  endtask

  // Address and data go out after their own delays, in either order
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data,
                           input logic [3:0] strobe, input int address_delay,
                           input int data_delay, input int response_delay,
                           output logic [1:0] response);
    int address_wait;
    int data_wait;
    bit address_done;
    bit data_done;
    address_wait = address_delay;
    data_wait    = data_delay;
    address_done = 1'b0;
    data_done    = 1'b0;
    while (!address_done || !data_done) begin
      if (!address_done) begin
        if (address_wait == 0) begin
          csr_awvalid <= 1'b1;
          csr_awaddr  <= address;
        end else begin
          address_wait--;
        end
      end
      if (!data_done) begin
        if (data_wait == 0) begin
          csr_wvalid <= 1'b1;
          csr_wdata  <= data;
          csr_wstrb  <= strobe;
        end else begin
          data_wait--;
        end
      end
      next_edge();
      if (csr_awvalid && edge_awready) begin
        address_done = 1'b1;
        csr_awvalid <= 1'b0;
      end
      if (csr_wvalid && edge_wready) begin
        data_done = 1'b1;
        csr_wvalid <= 1'b0;
      end
    end
    repeat (response_delay) next_edge();
    csr_bready <= 1'b1;
    do next_edge(); while (edge_bvalid !== 1'b1 || edge_bready !== 1'b1);
    response      = edge_bresp;
    response_time = $time;
    csr_bready <= 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, input int response_delay,
                          output logic [31:0] data, output logic [1:0] response);
    csr_arvalid <= 1'b1;
    csr_araddr  <= address;
    do next_edge(); while (edge_arready !== 1'b1);
    csr_arvalid <= 1'b0;
    repeat (response_delay) next_edge();
    csr_rready <= 1'b1;
    do next_edge(); while (edge_rvalid !== 1'b1 || edge_rready !== 1'b1);
    data     = edge_rdata;
    response = edge_rresp;
    csr_rready <= 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Register model
  // ---------------------------------------------------------------------------
  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam int MAPPED = 22;
  localparam logic [11:0] MAPPED_OFFSET [MAPPED] = '{
    12'h000, 12'h004, 12'h008, 12'h00C, 12'h010, 12'h014, 12'h018, 12'h01C,
    12'h020, 12'h024, 12'h028, 12'h02C, 12'h030, 12'h034, 12'h038, 12'h040,
    12'h044, 12'h048, 12'h050, 12'h054, 12'h058, 12'h05C
  };

  logic [31:0] shadow [1024];

  function automatic logic [31:0] writable_bits(input logic [11:0] offset);
    case (offset)
      12'h00C: return 32'h0000_0001;
      12'h014: return 32'h0000_0001;
      12'h018: return 32'h0000_01FF;
      12'h01C: return 32'hFFFF_F000;
      12'h020: return 32'h0000_00FF;
      12'h024: return 32'h03FF_FFFF;
      12'h028: return 32'h0000_FFFF;
      12'h040: return 32'h0000_00FF;
      12'h048: return 32'h0000_01FF;
      12'h050: return 32'hFFFF_FFFF;
      12'h054: return 32'hFFFF_FFFF;
      12'h058: return 32'hFFFF_FFFF;
      default: return 32'h0000_0000;
    endcase
  endfunction

  function automatic logic [31:0] strobe_bits(input logic [3:0] strobe);
    return {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
  endfunction

  function automatic logic [31:0] expected_value(input logic [11:0] offset);
    case (offset)
      12'h000: return 32'h5352_0001;
      12'h004: return 32'h0;
      12'h008: return {24'd0, sts_code, 1'b0, sts_released, sts_done, sts_busy};
      12'h010: return {31'd0, sts_done};
      12'h02C: return {6'd0, sts_image_bits};
      12'h030: return {16'd0, sts_err_frame};
      12'h034: return {16'd0, sts_derr_count};
      12'h038: return {16'd0, sts_corr_count};
      12'h044: return 32'h0;
      default: return shadow[offset[11:2]];
    endcase
  endfunction

  function automatic bit is_mapped(input logic [11:0] offset);
    for (int index = 0; index < MAPPED; index++) begin
      if (MAPPED_OFFSET[index] == offset) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic reset_shadow();
    for (int index = 0; index < 1024; index++) begin
      shadow[index] = '0;
    end
    shadow[12'h028 >> 2] = 32'd4096;
  endtask

  task automatic check_all_registers(input string context_name);
    logic [31:0] data;
    logic [1:0]  response;
    for (int index = 0; index < MAPPED; index++) begin
      axi_read(MAPPED_OFFSET[index], index % 3, data, response);
      check(response == OKAY && data == expected_value(MAPPED_OFFSET[index]),
            $sformatf("%s: read 0x%03h gave %h/%0d, expected %h", context_name,
                      MAPPED_OFFSET[index], data, response,
                      expected_value(MAPPED_OFFSET[index])));
    end
    check(cfg_trig_arm == shadow[12'h014 >> 2][0] &&
          cfg_table_len == shadow[12'h018 >> 2][8:0] &&
          cfg_base == {shadow[12'h020 >> 2][7:0], shadow[12'h01C >> 2][31:12]} &&
          cfg_restore_bits == shadow[12'h024 >> 2][25:0] &&
          cfg_ack_timeout == shadow[12'h028 >> 2][15:0],
          {context_name, ": job parameter outputs match the registers"});
  endtask

  // Plain write, with the expected response and the register model updated
  task automatic write_register(input logic [11:0] offset, input logic [31:0] data,
                                input logic [3:0] strobe, input int address_delay = 0,
                                input int data_delay = 0, input int response_delay = 0);
    logic [1:0]  response;
    logic [31:0] changed;
    axi_write(offset, data, strobe, address_delay, data_delay, response_delay, response);
    check(response == (is_mapped(offset) ? OKAY : SLVERR),
          $sformatf("write 0x%03h response %0d", offset, response));
    changed = writable_bits(offset) & strobe_bits(strobe);
    shadow[offset[11:2]] = (shadow[offset[11:2]] & ~changed) | (data & changed);
  endtask

  task automatic read_expect(input logic [11:0] offset, input logic [31:0] expected,
                             input logic [1:0] expected_response, input string message);
    logic [31:0] data;
    logic [1:0]  response;
    axi_read(offset, 0, data, response);
    check(data == expected && response == expected_response,
          $sformatf("%s: read 0x%03h gave %h/%0d", message, offset, data, response));
  endtask

  // Command write: checks the command the core saw and the response
  task automatic write_command(input logic [11:0] offset, input logic [31:0] data,
                               input logic [3:0] strobe, input bit error,
                               input logic [2:0] kind, input logic [8:0] address,
                               input logic [119:0] payload, input logic [119:0] payload_mask,
                               input string message, input int address_delay = 0,
                               input int data_delay = 0);
    logic [1:0] response;
    int         previous_count;
    previous_count    = executed.size();
    ack_error = error;
    response_before_ack = 1'b0;
    axi_write(offset, data, strobe, address_delay, data_delay, 0, response);
    check(executed.size() == previous_count + 1, $sformatf("%s: core executed %0d commands", message,
                                                   executed.size() - previous_count));
    if (executed.size() == previous_count + 1) begin
      check(executed[previous_count].kind == kind &&
            (executed[previous_count].addr == address ||
             !(kind inside {CMD_TABLE_WRITE, CMD_MASK_WRITE})) &&
            (executed[previous_count].data & payload_mask) == (payload & payload_mask),
            $sformatf("%s: command %0d at %h, payload %h", message, executed[previous_count].kind,
                      executed[previous_count].addr, executed[previous_count].data));
    end
    check(response == (error ? SLVERR : OKAY), $sformatf("%s: response %0d", message, response));
    check(!response_before_ack && response_time > ack_time,
          {message, ": response only after the acknowledge"});
    ack_error = 1'b0;
  endtask

  task automatic wait_ctl(input int cycles);
    repeat (cycles) next_edge();
  endtask

  // ---------------------------------------------------------------------------
  // Test data
  // ---------------------------------------------------------------------------
  logic [31:0]  data;
  logic [31:0]  value;
  logic [1:0]   response;
  logic [119:0] mask_beat;
  int           previous_count;

  localparam logic [119:0] ALL_DATA = {120{1'b1}};
  localparam logic [119:0] LOW_WORD = {88'd0, 32'hFFFF_FFFF};
  localparam logic [119:0] NO_DATA  = '0;

  localparam logic [11:0] RW_OFFSET [12] = '{
    12'h00C, 12'h014, 12'h018, 12'h01C, 12'h020, 12'h024, 12'h028, 12'h040,
    12'h048, 12'h050, 12'h054, 12'h058
  };

  localparam logic [11:0] UNMAPPED_OFFSET [12] = '{
    12'h03C, 12'h04C, 12'h060, 12'h100, 12'hFFC, 12'h001, 12'h002, 12'h003,
    12'h005, 12'h011, 12'h045, 12'h05D
  };

  // ---------------------------------------------------------------------------
  // Bring-up
  // ---------------------------------------------------------------------------
  task automatic bring_up();
    #1;
    rst_core_n = 1'b0;
    rst_ctl_n  = 1'b0;
    rst_cfg_n  = 1'b0;
    rst_noc_n  = 1'b0;
    #(10 * CORE_PERIOD);
    rst_core_n = 1'b1;
    rst_cfg_n  = 1'b1;
    rst_noc_n  = 1'b1;
    wait_ctl(3);
    #100;
    rst_ctl_n = 1'b1;
    wait_ctl(4);
    protocol_check = 1'b1;

    sts_code       = 4'h5;
    sts_done       = 1'b1;
    sts_released   = 1'b1;
    sts_err_frame  = 16'hBEEF;
    sts_derr_count = 16'h0102;
    sts_corr_count = 16'h0304;
    sts_image_bits = 26'h2AB_CDEF;
  endtask

  // ---------------------------------------------------------------------------
  // Reset values
  // ---------------------------------------------------------------------------
  task automatic test_reset_values();
    check(cmd_req === 1'b0 && csr_irq === 1'b0, "no request and no interrupt after reset");
    check_all_registers("reset values");
    sts_busy = 1'b1;
    sts_done = 1'b0;
    sts_code = 4'hA;
    read_expect(12'h008, 32'h0000_00A5, OKAY, "STATUS busy");
    read_expect(12'h010, 32'h0, OKAY, "IRQ_STATUS clear");
    sts_busy = 1'b0;
    sts_done = 1'b1;
    sts_released = 1'b0;
    read_expect(12'h008, 32'h0000_00A2, OKAY, "STATUS done, not released");
  endtask

  // ---------------------------------------------------------------------------
  // RW registers with every strobe
  // ---------------------------------------------------------------------------
  task automatic test_read_write();
    for (int index = 0; index < 12; index++) begin
      write_register(RW_OFFSET[index], 32'hFFFF_FFFF, 4'hF);
    end
    check_all_registers("all ones");
    for (int index = 0; index < 12; index++) begin
      write_register(RW_OFFSET[index], 32'h0, 4'hF);
    end
    check_all_registers("all zeros");
    for (int index = 0; index < 12; index++) begin
      for (int lane = 0; lane < 4; lane++) begin
        write_register(RW_OFFSET[index], $urandom(), 4'b0001 << lane);
      end
      write_register(RW_OFFSET[index], $urandom(), 4'(index + 3));
    end
    check_all_registers("single lanes");
    write_register(12'h01C, 32'h1234_5FFF, 4'hF);
    read_expect(12'h01C, 32'h1234_5000, OKAY, "BASE_LO low bits read 0");
    write_register(12'h028, 32'hABCD_0055, 4'b0000);
    check_all_registers("no strobes");
  endtask

  // ---------------------------------------------------------------------------
  // RO registers and unmapped addresses
  // ---------------------------------------------------------------------------
  task automatic test_unmapped();
    previous_count = executed.size();
    foreach (MAPPED_OFFSET[index]) begin
      if (MAPPED_OFFSET[index] inside {12'h000, 12'h008, 12'h02C, 12'h030, 12'h034, 12'h038}) begin
        write_register(MAPPED_OFFSET[index], $urandom(), 4'hF);
      end
    end
    foreach (UNMAPPED_OFFSET[index]) begin
      write_register(UNMAPPED_OFFSET[index], 32'hFFFF_FFFF, 4'hF);
      read_expect(UNMAPPED_OFFSET[index], 32'h0, SLVERR, "unmapped read");
    end
    check(executed.size() == previous_count, "unmapped and RO writes issue no command");
    check_all_registers("after RO and unmapped writes");
  endtask

  // ---------------------------------------------------------------------------
  // Start and clear commands
  // ---------------------------------------------------------------------------
  task automatic test_start_clear();
    write_command(12'h004, 32'h0000_0001, 4'hF, 1'b0, CMD_START_SNAPSHOT, '0, NO_DATA, NO_DATA,
                  "start snapshot");
    write_command(12'h004, 32'h0000_0003, 4'h0, 1'b0, CMD_START_RESTORE, '0, NO_DATA, NO_DATA,
                  "start restore without strobes");
    write_command(12'h004, 32'h0000_0001, 4'h1, 1'b1, CMD_START_SNAPSHOT, '0, NO_DATA, NO_DATA,
                  "start refused by the core");
    previous_count = executed.size();
    write_register(12'h004, 32'hFFFF_FFFE, 4'hF);
    write_register(12'h010, 32'hFFFF_FFFE, 4'hF);
    check(executed.size() == previous_count, "START = 0 and IRQ_STATUS bit 0 = 0 issue nothing");
    write_command(12'h010, 32'h0000_0001, 4'h0, 1'b0, CMD_CLEAR_DONE, '0, NO_DATA, NO_DATA,
                  "clear done");
    ack_delay = 30;
    write_command(12'h010, 32'h0000_0001, 4'hF, 1'b0, CMD_CLEAR_DONE, '0, NO_DATA, NO_DATA,
                  "clear done with a slow core");
    ack_delay = 2;
  endtask

  // ---------------------------------------------------------------------------
  // Table window
  // ---------------------------------------------------------------------------
  task automatic test_table_window();
    write_register(12'h040, 32'h0000_00FE, 4'h1);
    write_command(12'h044, 32'hCAFE_0001, 4'hF, 1'b0, CMD_TABLE_WRITE, 9'h0FE,
                  {88'd0, 32'hCAFE_0001}, LOW_WORD, "table entry 254");
    write_command(12'h044, 32'hCAFE_0002, 4'h2, 1'b0, CMD_TABLE_WRITE, 9'h0FF,
                  {88'd0, 32'hCAFE_0002}, LOW_WORD, "table entry 255, partial strobes");
    read_expect(12'h040, 32'h0, OKAY, "TABLE_INDEX wraps to 0");
    write_command(12'h044, 32'hCAFE_0003, 4'hF, 1'b1, CMD_TABLE_WRITE, 9'h000,
                  {88'd0, 32'hCAFE_0003}, LOW_WORD, "table entry refused");
    read_expect(12'h040, 32'h0, OKAY, "TABLE_INDEX kept after a refused entry");
    shadow[12'h040 >> 2] = 32'h0;
    write_command(12'h044, 32'hCAFE_0004, 4'hF, 1'b0, CMD_TABLE_WRITE, 9'h000,
                  {88'd0, 32'hCAFE_0004}, LOW_WORD, "table entry 0");
    shadow[12'h040 >> 2] = 32'h1;
    check_all_registers("after table writes");
  endtask

  // ---------------------------------------------------------------------------
  // Mask window
  // ---------------------------------------------------------------------------
  task automatic test_mask_window();
    write_register(12'h050, 32'h0123_4567, 4'hF);
    write_register(12'h054, 32'h89AB_CDEF, 4'hF);
    write_register(12'h058, 32'h0F1E_2D3C, 4'hF);
    write_register(12'h048, {23'd0, 4'd3, 5'd22}, 4'h3);
    mask_beat = {24'h00BB_00, shadow[12'h058 >> 2], shadow[12'h054 >> 2], shadow[12'h050 >> 2]};
    write_command(12'h05C, 32'hFFAA_BBCC, 4'b0010, 1'b0, CMD_MASK_WRITE, {4'd3, 5'd22},
                  mask_beat, ALL_DATA, "mask beat 22 of class 3, one lane");
    shadow[12'h05C >> 2] = 32'h0000_BB00;
    shadow[12'h048 >> 2] = {23'd0, 4'd3, 5'd23};
    check_all_registers("after a mask beat");
    mask_beat = {24'h4455_66, shadow[12'h058 >> 2], shadow[12'h054 >> 2], shadow[12'h050 >> 2]};
    write_command(12'h05C, 32'h0044_5566, 4'hF, 1'b0, CMD_MASK_WRITE, {4'd3, 5'd23},
                  mask_beat, ALL_DATA, "mask beat 23 of class 3");
    shadow[12'h05C >> 2] = 32'h0044_5566;
    read_expect(12'h048, {23'd0, 4'd4, 5'd0}, OKAY, "MASK_INDEX moves to the next class");
    write_register(12'h048, {23'd0, 4'd15, 5'd23}, 4'h3);
    mask_beat = {24'h7755_66, shadow[12'h058 >> 2], shadow[12'h054 >> 2], shadow[12'h050 >> 2]};
    write_command(12'h05C, 32'h0077_9966, 4'b0100, 1'b1, CMD_MASK_WRITE, {4'd15, 5'd23},
                  mask_beat, ALL_DATA, "mask beat refused");
    check_all_registers("after a refused mask beat");
    write_command(12'h05C, 32'h0077_9966, 4'b0100, 1'b0, CMD_MASK_WRITE, {4'd15, 5'd23},
                  mask_beat, ALL_DATA, "mask beat 23 of class 15");
    shadow[12'h05C >> 2] = 32'h0077_5566;
    shadow[12'h048 >> 2] = 32'h0;
    check_all_registers("after mask wrap");
    write_register(12'h048, {23'd0, 4'd6, 5'd30}, 4'h1);
    write_command(12'h05C, 32'h0, 4'h0, 1'b0, CMD_MASK_WRITE, {4'd6, 5'd30},
                  NO_DATA, NO_DATA, "mask beat past 23");
    shadow[12'h048 >> 2] = {23'd0, 4'd7, 5'd0};
    check_all_registers("after a beat past 23");
  endtask

  // ---------------------------------------------------------------------------
  // Address and data in either order, with gaps
  // ---------------------------------------------------------------------------
  task automatic test_ordering();
    for (int order = 0; order < 6; order++) begin
      int address_delay;
      int data_delay;
      address_delay = (order % 3 == 1) ? order + 1 : 0;
      data_delay    = (order % 3 == 2) ? order + 1 : 0;
      write_register(12'h020, $urandom(), 4'hF, address_delay, data_delay, order % 2 * 3);
      write_register(12'h024, $urandom(), 4'b1010, address_delay, data_delay, order % 2);
      value = shadow[12'h040 >> 2];
      write_command(12'h044, 32'h5000_0000 + order, 4'hF, 1'b0, CMD_TABLE_WRITE, {1'b0, value[7:0]},
                    {88'd0, 32'h5000_0000 + order}, LOW_WORD, $sformatf("table write, order %0d", order),
                    address_delay, data_delay);
      shadow[12'h040 >> 2] = value + 1;
    end
    check_all_registers("after reordered writes");

    // A read runs beside a command that waits for the core
    ack_delay = 40;
    fork
      write_command(12'h004, 32'h1, 4'hF, 1'b0, CMD_START_SNAPSHOT, '0, NO_DATA, NO_DATA,
                    "start beside reads");
      begin
        wait_ctl(4);
        read_expect(12'h008, expected_value(12'h008), OKAY, "STATUS during a command");
        @(negedge clk_ctl_out);
        check(cmd_req && !csr_bvalid, "read completes while the command waits");
        read_expect(12'h01C, shadow[12'h01C >> 2], OKAY, "BASE_LO during a command");
      end
    join
    ack_delay = 2;

    // Write and read of one register at once: the read gives the old or new value
    value = shadow[12'h020 >> 2];
    fork
      write_register(12'h020, 32'h0000_005A, 4'hF);
      begin
        axi_read(12'h020, 0, data, response);
        check(response == OKAY && (data == value || data == 32'h5A), "read beside a write");
      end
    join
  endtask

  // ---------------------------------------------------------------------------
  // Interrupt
  // ---------------------------------------------------------------------------
  task automatic test_interrupt();
    sts_done = 1'b0;
    write_register(12'h00C, 32'h1, 4'h1);
    wait_ctl(3);
    check(csr_irq === 1'b0, "no interrupt without DONE");
    sts_done = 1'b1;
    wait_ctl(3);
    check(csr_irq === 1'b1, "interrupt on DONE");
    write_register(12'h00C, 32'h0, 4'h1);
    wait_ctl(3);
    check(csr_irq === 1'b0, "interrupt masked");
  endtask

  // ---------------------------------------------------------------------------
  // Control reset alone between address and data
  // ---------------------------------------------------------------------------
  task automatic test_control_reset_idle();
    write_register(12'h018, 32'h0000_0123, 4'hF);
    write_register(12'h014, 32'h1, 4'hF);
    csr_awvalid <= 1'b1;
    csr_awaddr  <= 12'h024;
    do next_edge(); while (edge_awready !== 1'b1);
    csr_awvalid <= 1'b0;
    #300;
    protocol_check = 1'b0;
    rst_ctl_n = 1'b0;
    wait_ctl(2);
    #1;
    check(!csr_awready && !csr_wready && !csr_arready && !csr_bvalid && !csr_rvalid,
          "ports closed two edges into the control reset");
    wait_ctl(3);
    #200;
    rst_ctl_n = 1'b1;
    reset_shadow();
    next_edge();
    protocol_check = 1'b1;
    write_register(12'h01C, 32'hABCD_E000, 4'hF);
    check_all_registers("after a control reset between address and data");
  endtask

  // ---------------------------------------------------------------------------
  // Control reset alone while a command waits for the core
  // ---------------------------------------------------------------------------
  task automatic test_control_reset_command();
    write_register(12'h040, 32'h0000_0077, 4'h1);
    ack_delay     = 3;
    release_delay = 60;
    previous_count        = executed.size();
    csr_awvalid <= 1'b1;
    csr_awaddr  <= 12'h044;
    csr_wvalid  <= 1'b1;
    csr_wdata   <= 32'hDEAD_0001;
    csr_wstrb   <= 4'hF;
    fork
      begin
        do next_edge(); while (edge_awready !== 1'b1);
        csr_awvalid <= 1'b0;
      end
      begin
        do next_edge(); while (edge_wready !== 1'b1);
        csr_wvalid <= 1'b0;
      end
    join
    wait (cmd_req === 1'b1);
    #300;
    protocol_check = 1'b0;
    rst_ctl_n = 1'b0;
    wait_ctl(2);
    #1;
    check(cmd_req === 1'b0, "request withdrawn by the control reset");
    check(csr_bvalid === 1'b0, "no write response after the control reset");
    wait_ctl(2);
    #400;
    rst_ctl_n = 1'b1;
    reset_shadow();
    next_edge();
    protocol_check = 1'b1;
    check(cmd_ack === 1'b1, "core still holds the acknowledge of the withdrawn request");
    write_command(12'h044, 32'hDEAD_0002, 4'hF, 1'b0, CMD_TABLE_WRITE, 9'h000,
                  {88'd0, 32'hDEAD_0002}, LOW_WORD, "table write in the first cycle after reset");
    check(executed.size() == previous_count + 2, "withdrawn request executed once, new one once");
    check(!request_during_ack, "no request raised while the core acknowledges");
    ack_delay     = 2;
    release_delay = 0;
    shadow[12'h040 >> 2] = 32'h1;
    sts_code = 4'h3;
    check_all_registers("after a control reset during a command");
  endtask

  // ---------------------------------------------------------------------------
  // Core not ready: nothing accepted
  // ---------------------------------------------------------------------------
  task automatic test_core_not_ready();
    int responses;
    @(posedge clk_core);
    core_enable <= 1'b0;
    wait_ctl(3);
    previous_count = executed.size();
    fork
      write_register(12'h020, 32'h0000_0042, 4'hF);
      read_expect(12'h000, 32'h5352_0001, OKAY, "read after the core is ready");
      begin
        for (int cycle = 0; cycle < 20; cycle++) begin
          next_edge();
          check(!edge_awready && !edge_wready && !edge_arready,
                "nothing accepted while the core is not ready");
        end
        @(posedge clk_core);
        core_enable <= 1'b1;
      end
    join

    // A command that meets the core's reset is withdrawn with SLVERR
    ack_delay = 40;
    previous_count = executed.size();
    fork
      begin
        axi_write(12'h044, 32'hBAD0_0001, 4'hF, 0, 0, 0, response);
        check(response == SLVERR, "command withdrawn by a core reset gets SLVERR");
      end
      begin
        wait (cmd_req === 1'b1);
        wait_ctl(4);
        @(posedge clk_core);
        core_enable <= 1'b0;
        wait (cmd_req === 1'b0);
        wait_ctl(3);
        @(posedge clk_core);
        core_enable <= 1'b1;
      end
    join
    wait_ctl(60);
    check(executed.size() == previous_count + 1, "no command repeated after the core reset");
    check_all_registers("after a command met a core reset");

    // The readies change only on clk_ctl edges. Readies offered before the
    // core's ready falls take a write on the next edge, which gets SLVERR, and
    // nothing is accepted from the edge after that until the core is back.
    ack_delay = 2;
    previous_count = executed.size();
    do next_edge(); while (edge_awready !== 1'b0 || edge_wready !== 1'b0);
    csr_awvalid <= 1'b1;
    csr_awaddr  <= 12'h044;
    csr_wvalid  <= 1'b1;
    csr_wdata   <= 32'hBAD0_0002;
    csr_wstrb   <= 4'hF;
    csr_bready  <= 1'b1;
    #200;
    core_enable = 1'b0;
    next_edge();
    check(edge_awready && edge_wready, "write taken on the edge after the core's ready falls");
    csr_awvalid <= 1'b0;
    csr_wvalid  <= 1'b0;
    responses = 0;
    repeat (6) begin
      next_edge();
      check(!edge_awready && !edge_wready, "no address or data accepted while the core is not ready");
      if (edge_bvalid) begin
        responses++;
        check(edge_bresp == SLVERR, "write taken as the core's ready fell gets SLVERR");
      end
    end
    check(responses == 1, "write taken as the core's ready fell gets one response");

    // A write offered while the core is not ready waits and completes once
    csr_awvalid <= 1'b1;
    csr_wvalid  <= 1'b1;
    csr_wdata   <= 32'hBAD0_0003;
    repeat (6) begin
      next_edge();
      check(!edge_awready && !edge_wready, "no address or data accepted while the core is not ready");
    end
    check(executed.size() == previous_count && cmd_req === 1'b0, "held write never reached the core in reset");
    @(posedge clk_core);
    core_enable <= 1'b1;
    do next_edge(); while (edge_awready !== 1'b1);
    csr_awvalid <= 1'b0;
    csr_wvalid  <= 1'b0;
    do next_edge(); while (edge_bvalid !== 1'b1);
    check(edge_bresp == OKAY, "held write completes once the core is ready");
    csr_bready <= 1'b0;
    wait_ctl(4);
    check(executed.size() == previous_count + 1, "held write executed once");
    shadow[12'h040 >> 2] = (shadow[12'h040 >> 2] + 32'h1) & 32'hFF;
    check_all_registers("after a write held by the core reset");
  endtask

  // ---------------------------------------------------------------------------
  // Core reset: clk_ctl stops, the register bank keeps its contents
  // ---------------------------------------------------------------------------
  task automatic test_core_reset();
    write_register(12'h024, 32'h0155_AA55, 4'hF);
    write_register(12'h014, 32'h1, 4'hF);
    ack_delay = 40;
    previous_count = executed.size();
    fork
      begin
        axi_write(12'h004, 32'h1, 4'hF, 0, 0, 0, response);
        check(response == SLVERR, "start withdrawn by rst_core_n gets SLVERR");
      end
      begin
        wait (cmd_req === 1'b1);
        wait_ctl(3);
        #100;
        rst_core_n = 1'b0;
        repeat (3) @(posedge clk_core);
        #1;
        check(clk_ctl_out === 1'b0 && ctl_clk === 1'b0, "clk_ctl stopped low");
        repeat (30) @(posedge clk_core);
        #300;
        rst_core_n = 1'b1;
      end
    join
    wait_ctl(60);
    check(executed.size() == previous_count + 1, "no command repeated after rst_core_n");
    check_all_registers("after rst_core_n");
    ack_delay = 2;
    write_command(12'h004, 32'h3, 4'hF, 1'b0, CMD_START_RESTORE, '0, NO_DATA, NO_DATA,
                  "start after rst_core_n");
  endtask

  // ---------------------------------------------------------------------------
  // Test sequence
  // ---------------------------------------------------------------------------
  initial begin
    reset_shadow();
    bring_up();
    test_reset_values();
    test_read_write();
    test_unmapped();
    test_start_clear();
    test_table_window();
    test_mask_window();
    test_ordering();
    test_interrupt();
    test_control_reset_idle();
    test_control_reset_command();
    test_core_not_ready();
    test_core_reset();

    check(protocol_errors == 0, $sformatf("%0d protocol errors", protocol_errors));

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1);
    end
    $finish;
  end

endmodule
