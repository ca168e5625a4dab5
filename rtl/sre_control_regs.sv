// ============================================================================
// sre_control_regs.sv
// AXI4-Lite slave and control register bank
// ============================================================================

module sre_control_regs
  import sre_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         core_ready,
  input  logic         scan_en,

  // ---------------------------------------------------------------------------
  // AXI4-Lite slave
  // ---------------------------------------------------------------------------
  input  logic         csr_awvalid,
  output logic         csr_awready,
  input  logic [11:0]  csr_awaddr,
  input  logic         csr_wvalid,
  output logic         csr_wready,
  input  logic [31:0]  csr_wdata,
  input  logic [3:0]   csr_wstrb,
  output logic         csr_bvalid,
  input  logic         csr_bready,
  output logic [1:0]   csr_bresp,
  input  logic         csr_arvalid,
  output logic         csr_arready,
  input  logic [11:0]  csr_araddr,
  output logic         csr_rvalid,
  input  logic         csr_rready,
  output logic [31:0]  csr_rdata,
  output logic [1:0]   csr_rresp,
  output logic         csr_irq,

  // ---------------------------------------------------------------------------
  // Job parameters
  // ---------------------------------------------------------------------------
  output logic         cfg_trig_arm,
  output logic [8:0]   cfg_table_len,
  output logic [27:0]  cfg_base,
  output logic [25:0]  cfg_restore_bits,
  output logic [15:0]  cfg_ack_timeout,

  // ---------------------------------------------------------------------------
  // Command handshake
  // ---------------------------------------------------------------------------
  output logic         cmd_req,
  output logic [2:0]   cmd_kind,
  output logic [8:0]   cmd_addr,
  output logic [119:0] cmd_data,
  input  logic         cmd_ack,
  input  logic         cmd_err,

  // ---------------------------------------------------------------------------
  // Job status
  // ---------------------------------------------------------------------------
  input  logic         sts_busy,
  input  logic         sts_done,
  input  logic [3:0]   sts_code,
  input  logic         sts_released,
  input  logic [15:0]  sts_err_frame,
  input  logic [15:0]  sts_derr_count,
  input  logic [15:0]  sts_corr_count,
  input  logic [25:0]  sts_image_bits
);

  // ---------------------------------------------------------------------------
  // Handshake outputs
  // ---------------------------------------------------------------------------
  // The clock of this domain stops while the core is in reset, so a power-on
  // reset of both domains never clocks these registers. Each valid, ready and
  // the interrupt is therefore also held low by the synchronized reset itself,
  // which asserts without a clock edge while the master is held in reset too.
  // The core reset reaches the readies only through core_ready_q, so that they
  // change only on clk_ctl edges and each capture takes the ready at its pin.
  logic awready_q;
  logic wready_q;
  logic arready_q;
  logic bvalid_q;
  logic rvalid_q;
  logic irq_q;

  assign csr_awready = awready_q & rst_n;
  assign csr_wready  = wready_q & rst_n;
  assign csr_arready = arready_q & rst_n;
  assign csr_bvalid  = bvalid_q & rst_n;
  assign csr_rvalid  = rvalid_q & rst_n;
  assign csr_irq     = irq_q & rst_n;


  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------
  localparam int REG_ID           = 0;
  localparam int REG_CTRL         = 1;
  localparam int REG_STATUS       = 2;
  localparam int REG_IRQ_ENABLE   = 3;
  localparam int REG_IRQ_STATUS   = 4;
  localparam int REG_TRIG_CTRL    = 5;
  localparam int REG_TABLE_LEN    = 6;
  localparam int REG_BASE_LO      = 7;
  localparam int REG_BASE_HI      = 8;
  localparam int REG_RESTORE_BITS = 9;
  localparam int REG_ACK_TIMEOUT  = 10;
  localparam int REG_IMAGE_BITS   = 11;
  localparam int REG_ERR_FRAME    = 12;
  localparam int REG_DERR_COUNT   = 13;
  localparam int REG_CORR_COUNT   = 14;
  localparam int REG_TABLE_INDEX  = 15;
  localparam int REG_TABLE_DATA   = 16;
  localparam int REG_MASK_INDEX   = 17;
  localparam int REG_MASK_DATA0   = 18;
  localparam int REG_MASK_DATA1   = 19;
  localparam int REG_MASK_DATA2   = 20;
  localparam int REG_MASK_DATA3   = 21;
  localparam int REGISTERS        = 22;

  localparam logic [11:0] REG_OFFSET [REGISTERS] = '{
    12'h000, 12'h004, 12'h008, 12'h00C, 12'h010, 12'h014, 12'h018, 12'h01C,
    12'h020, 12'h024, 12'h028, 12'h02C, 12'h030, 12'h034, 12'h038, 12'h040,
    12'h044, 12'h048, 12'h050, 12'h054, 12'h058, 12'h05C
  };

  localparam logic [31:0] ID_VALUE            = 32'h5352_0001;
  localparam logic [15:0] ACK_TIMEOUT_DEFAULT = 16'd4096;
  localparam logic [4:0]  LAST_BEAT           = 5'd23;

  // An unaligned or unmapped address selects nothing
  function automatic logic [REGISTERS-1:0] decode(input logic [11:0] address);
    logic [REGISTERS-1:0] select;
    for (int index = 0; index < REGISTERS; index++) begin
      select[index] = (address == REG_OFFSET[index]);
    end
    return select;
  endfunction

  // ---------------------------------------------------------------------------
  // Local reset and core readiness
  // ---------------------------------------------------------------------------
  // core_ready falls asynchronously with rst_core_n, so it is registered once,
  // as the local reset is. Its loads have a full clk_ctl period to resolve, or
  // the whole core reset where clk_ctl stops after the sampling edge.
  logic rst_q;
  logic core_ready_q;

  always_ff @(posedge clk) begin
    rst_q        <= rst_n;
    core_ready_q <= core_ready;
  end

  // ---------------------------------------------------------------------------
  // Write address and data channels
  // ---------------------------------------------------------------------------
  logic        write_address_valid;
  logic        write_data_valid;
  logic [11:0] write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strb;
  logic        write_done;
  logic        write_address_clk;
  logic        write_data_clk;

  assign write_done = bvalid_q & csr_bready;

  // Each ready is offered for one cycle and withdrawn for the next, so that the
  // ports feed registers only. A handshake in the offered cycle has set the
  // valid flag before the next offer is decided.
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      awready_q         <= 1'b0;
      wready_q          <= 1'b0;
      write_address_valid <= 1'b0;
      write_data_valid    <= 1'b0;
    end else begin
      awready_q <= !awready_q & !write_address_valid & core_ready_q;
      wready_q  <= !wready_q & !write_data_valid & core_ready_q;

      if (awready_q) begin
        write_address_valid <= csr_awvalid;
      end else if (write_done) begin
        write_address_valid <= 1'b0;
      end

      if (wready_q) begin
        write_data_valid <= csr_wvalid;
      end else if (write_done) begin
        write_data_valid <= 1'b0;
      end
    end
  end

  sre_clock_gate u_write_address_gate (
    .clk         (clk),
    .enable      (awready_q),
    .test_enable (scan_en),
    .gated_clk   (write_address_clk)
  );

  always_ff @(posedge write_address_clk) begin
    write_address <= csr_awaddr;
  end

  sre_clock_gate u_write_data_gate (
    .clk         (clk),
    .enable      (wready_q),
    .test_enable (scan_en),
    .gated_clk   (write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    write_data <= csr_wdata;
    write_strb <= csr_wstrb;
  end

  // ---------------------------------------------------------------------------
  // Write decode
  // ---------------------------------------------------------------------------
  logic [REGISTERS-1:0] write_select;
  logic                 write_start;
  logic                 start_command;
  logic                 clear_command;
  logic                 table_command;
  logic                 mask_command;
  logic                 write_command;
  logic [2:0]           command_kind;

  assign write_select = decode(write_address);
  assign write_start  = write_address_valid & write_data_valid & !cmd_req & !bvalid_q;

  assign start_command = write_select[REG_CTRL] & write_data[0];
  assign clear_command = write_select[REG_IRQ_STATUS] & write_data[0];
  assign table_command = write_select[REG_TABLE_DATA];
  assign mask_command  = write_select[REG_MASK_DATA3];
  assign write_command = start_command | clear_command | table_command | mask_command;

  always_comb begin
    if (start_command) begin
      command_kind = write_data[1] ? CMD_START_RESTORE : CMD_START_SNAPSHOT;
    end else if (clear_command) begin
      command_kind = CMD_CLEAR_DONE;
    end else if (table_command) begin
      command_kind = CMD_TABLE_WRITE;
    end else begin
      command_kind = CMD_MASK_WRITE;
    end
  end

  // ---------------------------------------------------------------------------
  // Write execution
  // ---------------------------------------------------------------------------
  logic register_write;
  logic command_issue;
  logic command_refuse;
  logic command_done;
  logic command_drop;
  logic command_commit;
  logic command_is_mask;
  logic write_error;

  // A command waits while the core still acknowledges an earlier request, which
  // only happens after a reset of this unit alone.
  assign register_write = write_start & !write_command;
  assign command_issue  = write_start & write_command & core_ready_q & !cmd_ack;
  assign command_refuse = write_start & write_command & !core_ready_q;
  assign command_done   = cmd_req & cmd_ack;
  assign command_drop   = cmd_req & !cmd_ack & !core_ready_q;
  assign command_commit = command_done & !cmd_err;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      cmd_req         <= 1'b0;
      cmd_kind        <= CMD_START_SNAPSHOT;
      command_is_mask <= 1'b0;
    end else if (command_issue) begin
      cmd_req         <= 1'b1;
      cmd_kind        <= command_kind;
      command_is_mask <= mask_command;
    end else if (command_done | command_drop) begin
      cmd_req         <= 1'b0;
    end
  end

  // A command that meets a core reset is dropped with SLVERR, because the core
  // may or may not have executed it.
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      bvalid_q  <= 1'b0;
      write_error <= 1'b0;
    end else if (register_write) begin
      bvalid_q  <= 1'b1;
      write_error <= !(|write_select);
    end else if (command_refuse | command_drop) begin
      bvalid_q  <= 1'b1;
      write_error <= 1'b1;
    end else if (command_done) begin
      bvalid_q  <= 1'b1;
      write_error <= cmd_err;
    end else if (csr_bready) begin
      bvalid_q  <= 1'b0;
    end
  end

  assign csr_bresp = {write_error, 1'b0};

  // ---------------------------------------------------------------------------
  // Control and index registers
  // ---------------------------------------------------------------------------
  logic       irq_enable;
  logic [7:0] table_index;
  logic [8:0] mask_index;
  logic [8:0] mask_index_next;

  always_comb begin
    if (mask_index[4:0] >= LAST_BEAT) begin
      mask_index_next = {mask_index[8:5] + 4'd1, 5'd0};
    end else begin
      mask_index_next = {mask_index[8:5], mask_index[4:0] + 5'd1};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      irq_enable   <= 1'b0;
      cfg_trig_arm <= 1'b0;
      table_index  <= '0;
      mask_index   <= '0;
      irq_q      <= 1'b0;
    end else begin
      if (register_write & write_select[REG_IRQ_ENABLE] & write_strb[0]) begin
        irq_enable <= write_data[0];
      end

      if (register_write & write_select[REG_TRIG_CTRL] & write_strb[0]) begin
        cfg_trig_arm <= write_data[0];
      end

      if (register_write & write_select[REG_TABLE_INDEX] & write_strb[0]) begin
        table_index <= write_data[7:0];
      end else if (command_commit & table_command) begin
        table_index <= table_index + 8'd1;
      end

      if (command_commit & mask_command) begin
        mask_index <= mask_index_next;
      end else if (register_write & write_select[REG_MASK_INDEX]) begin
        if (write_strb[0]) begin
          mask_index[7:0] <= write_data[7:0];
        end
        if (write_strb[1]) begin
          mask_index[8] <= write_data[8];
        end
      end

      irq_q <= irq_enable & sts_done;
    end
  end

  // ---------------------------------------------------------------------------
  // Register bank
  // ---------------------------------------------------------------------------
  logic [19:0] base_lo;
  logic [7:0]  base_hi;
  logic [31:0] mask_data0;
  logic [31:0] mask_data1;
  logic [31:0] mask_data2;
  logic [23:0] mask_data3;

  sre_control_register #(
    .WIDTH (9)
  ) u_table_len (
    .clk     (clk),
    .rst_n   (rst_q),
    .scan_en (scan_en),
    .write   (register_write & write_select[REG_TABLE_LEN]),
    .wstrb   (write_strb[1:0]),
    .wdata   (write_data[8:0]),
    .value   (cfg_table_len)
  );

  sre_control_register #(
    .WIDTH (20),
    .LSB   (12)
  ) u_base_lo (
    .clk     (clk),
    .rst_n   (rst_q),
    .scan_en (scan_en),
    .write   (register_write & write_select[REG_BASE_LO]),
    .wstrb   (write_strb[3:1]),
    .wdata   (write_data[31:12]),
    .value   (base_lo)
  );

  sre_control_register #(
    .WIDTH (8)
  ) u_base_hi (
    .clk     (clk),
    .rst_n   (rst_q),
    .scan_en (scan_en),
    .write   (register_write & write_select[REG_BASE_HI]),
    .wstrb   (write_strb[0]),
    .wdata   (write_data[7:0]),
    .value   (base_hi)
  );

  sre_control_register #(
    .WIDTH (26)
  ) u_restore_bits (
    .clk     (clk),
    .rst_n   (rst_q),
    .scan_en (scan_en),
    .write   (register_write & write_select[REG_RESTORE_BITS]),
    .wstrb   (write_strb[3:0]),
    .wdata   (write_data[25:0]),
    .value   (cfg_restore_bits)
  );

  sre_control_register #(
    .WIDTH       (16),
    .RESET_VALUE (ACK_TIMEOUT_DEFAULT)
  ) u_ack_timeout (
    .clk     (clk),
    .rst_n   (rst_q),
    .scan_en (scan_en),
    .write   (register_write & write_select[REG_ACK_TIMEOUT]),
    .wstrb   (write_strb[1:0]),
    .wdata   (write_data[15:0]),
    .value   (cfg_ack_timeout)
  );

  sre_control_register #(
    .WIDTH (32)
  ) u_mask_data0 (
    .clk     (clk),
    .rst_n   (rst_q),
    .scan_en (scan_en),
    .write   (register_write & write_select[REG_MASK_DATA0]),
    .wstrb   (write_strb[3:0]),
    .wdata   (write_data[31:0]),
    .value   (mask_data0)
  );

  sre_control_register #(
    .WIDTH (32)
  ) u_mask_data1 (
    .clk     (clk),
    .rst_n   (rst_q),
    .scan_en (scan_en),
    .write   (register_write & write_select[REG_MASK_DATA1]),
    .wstrb   (write_strb[3:0]),
    .wdata   (write_data[31:0]),
    .value   (mask_data1)
  );

  sre_control_register #(
    .WIDTH (32)
  ) u_mask_data2 (
    .clk     (clk),
    .rst_n   (rst_q),
    .scan_en (scan_en),
    .write   (register_write & write_select[REG_MASK_DATA2]),
    .wstrb   (write_strb[3:0]),
    .wdata   (write_data[31:0]),
    .value   (mask_data2)
  );

  // MASK_DATA3 changes only once the core has stored the beat. Its gate enable
  // is taken from a register, because a core-domain signal on a clk_ctl gate
  // enable races the divided clock in zero-delay simulation.
  logic mask_commit;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      mask_commit <= 1'b0;
    end else begin
      mask_commit <= command_commit & mask_command;
    end
  end

  sre_control_register #(
    .WIDTH (24)
  ) u_mask_data3 (
    .clk     (clk),
    .rst_n   (rst_q),
    .scan_en (scan_en),
    .write   (mask_commit),
    .wstrb   (write_strb[2:0]),
    .wdata   (write_data[23:0]),
    .value   (mask_data3)
  );

  assign cfg_base = {base_hi, base_lo};

  // ---------------------------------------------------------------------------
  // Command payload
  // ---------------------------------------------------------------------------
  // The payload is taken from registers that hold still while cmd_req is high.
  // The top word carries MASK_DATA3 as the write will leave it.
  logic [23:0] mask_data3_merged;

  for (genvar lane = 0; lane < 3; lane++) begin : g_mask_merge
    assign mask_data3_merged[lane*8 +: 8] = write_strb[lane] ? write_data[lane*8 +: 8]
                                                             : mask_data3[lane*8 +: 8];
  end

  assign cmd_addr = command_is_mask ? mask_index : {1'b0, table_index};
  assign cmd_data = {mask_data3_merged, mask_data2, mask_data1,
                     command_is_mask ? mask_data0 : write_data};

  // ---------------------------------------------------------------------------
  // Read address channel
  // ---------------------------------------------------------------------------
  logic        read_address_valid;
  logic [11:0] read_address;
  logic        read_address_clk;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      arready_q        <= 1'b0;
      read_address_valid <= 1'b0;
    end else begin
      arready_q <= !arready_q & !read_address_valid & !rvalid_q & core_ready_q;

      if (arready_q) begin
        read_address_valid <= csr_arvalid;
      end else begin
        read_address_valid <= 1'b0;
      end
    end
  end

  sre_clock_gate u_read_address_gate (
    .clk         (clk),
    .enable      (arready_q),
    .test_enable (scan_en),
    .gated_clk   (read_address_clk)
  );

  always_ff @(posedge read_address_clk) begin
    read_address <= csr_araddr;
  end

  // ---------------------------------------------------------------------------
  // Read multiplexer
  // ---------------------------------------------------------------------------
  logic [REGISTERS-1:0]       read_select;
  logic [REGISTERS-1:0][31:0] register_value;
  logic [31:0]                read_value;

  assign read_select = decode(read_address);

  assign register_value[REG_ID]           = ID_VALUE;
  assign register_value[REG_CTRL]         = '0;
  assign register_value[REG_STATUS]       = {24'd0, sts_code, 1'b0, sts_released, sts_done, sts_busy};
  assign register_value[REG_IRQ_ENABLE]   = {31'd0, irq_enable};
  assign register_value[REG_IRQ_STATUS]   = {31'd0, sts_done};
  assign register_value[REG_TRIG_CTRL]    = {31'd0, cfg_trig_arm};
  assign register_value[REG_TABLE_LEN]    = {23'd0, cfg_table_len};
  assign register_value[REG_BASE_LO]      = {base_lo, 12'd0};
  assign register_value[REG_BASE_HI]      = {24'd0, base_hi};
  assign register_value[REG_RESTORE_BITS] = {6'd0, cfg_restore_bits};
  assign register_value[REG_ACK_TIMEOUT]  = {16'd0, cfg_ack_timeout};
  assign register_value[REG_IMAGE_BITS]   = {6'd0, sts_image_bits};
  assign register_value[REG_ERR_FRAME]    = {16'd0, sts_err_frame};
  assign register_value[REG_DERR_COUNT]   = {16'd0, sts_derr_count};
  assign register_value[REG_CORR_COUNT]   = {16'd0, sts_corr_count};
  assign register_value[REG_TABLE_INDEX]  = {24'd0, table_index};
  assign register_value[REG_TABLE_DATA]   = '0;
  assign register_value[REG_MASK_INDEX]   = {23'd0, mask_index};
  assign register_value[REG_MASK_DATA0]   = mask_data0;
  assign register_value[REG_MASK_DATA1]   = mask_data1;
  assign register_value[REG_MASK_DATA2]   = mask_data2;
  assign register_value[REG_MASK_DATA3]   = {8'd0, mask_data3};

  always_comb begin
    read_value = '0;
    for (int index = 0; index < REGISTERS; index++) begin
      if (read_select[index]) begin
        read_value = read_value | register_value[index];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read response
  // ---------------------------------------------------------------------------
  logic read_error;
  logic read_data_clk;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      rvalid_q <= 1'b0;
      read_error <= 1'b0;
    end else if (read_address_valid) begin
      rvalid_q <= 1'b1;
      read_error <= !(|read_select);
    end else if (csr_rready) begin
      rvalid_q <= 1'b0;
    end
  end

  sre_clock_gate u_read_data_gate (
    .clk         (clk),
    .enable      (read_address_valid),
    .test_enable (scan_en),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    csr_rdata <= read_value;
  end

  assign csr_rresp = {read_error, 1'b0};

endmodule
