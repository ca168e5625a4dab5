// ============================================================================
// sre_tb_ddr.sv
// DDR memory behind an AXI4 slave for the testbench
// ============================================================================

module sre_tb_ddr
  import sre_ref_model::*;
(
  input  logic         clk_noc,
  input  logic         rst_noc_n,
  input  logic         core_in_reset,
  input  logic         judge,

  input  logic         noc_awvalid,
  output logic         noc_awready,
  input  logic [39:0]  noc_awaddr,
  input  logic [7:0]   noc_awlen,
  input  logic         noc_wvalid,
  output logic         noc_wready,
  input  logic [127:0] noc_wdata,
  input  logic [15:0]  noc_wstrb,
  input  logic         noc_wlast,
  output logic         noc_bvalid,
  input  logic         noc_bready,
  output logic [1:0]   noc_bresp,
  input  logic         noc_arvalid,
  output logic         noc_arready,
  input  logic [39:0]  noc_araddr,
  input  logic [7:0]   noc_arlen,
  output logic         noc_rvalid,
  input  logic         noc_rready,
  output logic [127:0] noc_rdata,
  output logic [1:0]   noc_rresp,

  output logic         busy
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // --------------------------------------------------------------------------
  // Settings and records
  // --------------------------------------------------------------------------

  realtime latency_ns        = 100.0;
  int      stall_percent     = 0;
  int      error_write_burst = -1;
  int      error_read_burst  = -1;

  // Write responses held until this many are due, then returned back to back
  int      response_batch    = 0;
  realtime response_hold_ns  = 400.0;

  // AWREADY only in a cycle with WVALID high, as AXI4 lets a slave wait for
  // WVALID before it accepts the address
  bit      aw_waits_for_w    = 1'b0;

  // AWREADY only on the edge that takes a WLAST beat, so the slave takes every
  // beat of a burst before its address
  bit      aw_waits_for_last = 1'b0;

  // AWREADY held high and WREADY paced by a repeating pattern (bit i in
  // cycle i), a gap after each WLAST beat and seeded low cycles
  bit          paced_writes       = 1'b0;
  logic [15:0] wready_pattern     = 16'h0001;
  int          pattern_cycles     = 1;
  int          wlast_gap_cycles   = 0;
  int          wready_low_percent = 0;

  // A master must offer the beats of a burst without waiting for AWREADY, and
  // an address for each beat it offers. Either wait ends within this bound.
  localparam int OFFER_WAIT_CYCLES = 100;

  int      errors            = 0;
  longint  cycle             = 0;

  // Expected address sequence of the current job
  longint  next_write_address = 0;
  longint  next_read_address  = 0;
  int      write_bursts       = 0;
  int      read_bursts        = 0;
  int      data_beats         = 0;
  int      empty_beats        = 0;
  int      read_beats         = 0;
  int      max_writes_out     = 0;
  int      max_reads_out      = 0;
  int      max_early_beats    = 0;
  realtime last_transfer_ns   = -1.0e6;
  longint  written_address [$];
  beat_t   written_data    [$];

  // New write addresses offered just after an edge that took a WLAST beat,
  // by the bursts that owed beats at that edge (1, 2, 3 or more)
  int      offers_after_last [1:3];

  beat_t   memory [longint];

  function automatic beat_t memory_get(longint address);
    if (memory.exists(address >> 4)) return memory[address >> 4];
    return {8'h5a, filler(int'(address >> 4), 99, 17)};
  endfunction

  function automatic void memory_set(longint address, beat_t value);
    memory[address >> 4] = value;
  endfunction

  function automatic void new_job(longint base);
    next_write_address = base;
    next_read_address  = base;
    write_bursts       = 0;
    read_bursts        = 0;
    data_beats         = 0;
    empty_beats        = 0;
    read_beats         = 0;
    max_writes_out     = 0;
    max_reads_out      = 0;
    max_early_beats    = 0;
    pace_cycle         = 0;
    gap_left           = 0;
    offers_after_last  = '{0, 0, 0};
    written_address.delete();
    written_data.delete();
  endfunction

  function automatic void fail(string text);
    errors++;
    $display("ERROR %0t ddr: %s", $time, text);
  endfunction

  // --------------------------------------------------------------------------
  // Channel state
  // --------------------------------------------------------------------------

  longint  aw_address [$];
  int      aw_beats   [$];
  int      aw_number  [$];
  int      w_beat     = 0;
  realtime b_due      [$];
  int      b_number   [$];
  int      writes_out = 0;
  bit      b_draining = 1'b0;

  // Beats taken ahead of their burst's address
  logic [127:0] early_data   [$];
  logic [15:0]  early_strobe [$];
  logic         early_last   [$];

  longint  ar_address [$];
  int      ar_beats   [$];
  int      ar_number  [$];
  realtime ar_due     [$];
  int      r_beat     = 0;

  int      reset_edges      = 0;
  int      release_edges    = 0;
  int      core_reset_edges = 0;
  bit      reset_reported   = 1'b0;

  int      pace_cycle       = 0;
  int      gap_left         = 0;
  bit      last_taken       = 1'b0;
  int      owed_at_last     = 0;

  int      address_wait     = 0;
  int      beat_wait        = 0;
  logic    awready_q        = 1'b0;

  assign noc_awready = awready_q && (!aw_waits_for_w || noc_wvalid === 1'b1)
                       && (!aw_waits_for_last || (noc_wvalid === 1'b1 && noc_wlast === 1'b1 && noc_wready));

  initial begin
    noc_wready  = 1'b0;
    noc_bvalid  = 1'b0;
    noc_bresp   = OKAY;
    noc_arready = 1'b0;
    noc_rvalid  = 1'b0;
    noc_rdata   = '0;
    noc_rresp   = OKAY;
    busy        = 1'b0;
  end

  function automatic void clear_channels();
    aw_address.delete();
    aw_beats.delete();
    aw_number.delete();
    w_beat = 0;
    b_due.delete();
    b_number.delete();
    writes_out = 0;
    b_draining = 1'b0;
    early_data.delete();
    early_strobe.delete();
    early_last.delete();
    ar_address.delete();
    ar_beats.delete();
    ar_number.delete();
    ar_due.delete();
    r_beat = 0;
  endfunction

  function automatic bit stall();
    return stall_percent > 0 && $urandom_range(99) < stall_percent;
  endfunction

  function automatic bit paced_wready();
    bit ready;
    ready = wready_pattern[pace_cycle % pattern_cycles] && gap_left == 0
            && !(wready_low_percent > 0 && $urandom_range(99) < wready_low_percent);
    pace_cycle++;
    if (gap_left > 0) gap_left--;
    return ready;
  endfunction

  function automatic bit response_released();
    if (response_batch == 0 || b_draining) return 1'b1;
    if (b_due.size() >= response_batch && $realtime >= b_due[response_batch - 1]) return 1'b1;
    return $realtime >= b_due[0] + response_hold_ns;
  endfunction

  // --------------------------------------------------------------------------
  // Design outputs as sampled at the edge
  // --------------------------------------------------------------------------

  logic         awvalid;
  logic [39:0]  awaddr;
  logic [7:0]   awlen;
  logic         wvalid;
  logic [127:0] wdata;
  logic [15:0]  wstrb;
  logic         wlast;
  logic         bready;
  logic         arvalid;
  logic [39:0]  araddr;
  logic [7:0]   arlen;
  logic         rready;

  sre_tb_sampler #(.WIDTH(246)) u_sampler (
    .value ({noc_awvalid, noc_awaddr, noc_awlen, noc_wvalid, noc_wdata, noc_wstrb, noc_wlast, noc_bready,
             noc_arvalid, noc_araddr, noc_arlen, noc_rready})
  );

  function automatic void sample();
    {awvalid, awaddr, awlen, wvalid, wdata, wstrb, wlast, bready, arvalid, araddr, arlen, rready} = u_sampler.at_edge();
  endfunction

  function automatic void check_port_idle(string when);
    if ({awvalid, wvalid, bready, arvalid, rready} !== 5'b00000) begin
      reset_reported = 1'b1;
      fail($sformatf("AXI4 valid or ready high %s (aw %b w %b b %b ar %b r %b)", when,
                     awvalid, wvalid, bready, arvalid, rready));
    end
  endfunction

  // An offer stays up, unchanged, until it is taken. In a core reset the port
  // may hold an offer made before it, but makes no new one and takes nothing.
  logic         held_aw = 1'b0;
  logic [47:0]  held_aw_payload;
  logic         held_w  = 1'b0;
  logic [144:0] held_w_payload;
  logic         held_ar = 1'b0;
  logic [47:0]  held_ar_payload;

  // A beat held from before a core reset may still need its address, which
  // is then offered in the reset
  function automatic void check_offers(bit in_core_reset);
    if (held_aw && (awvalid !== 1'b1 || {awaddr, awlen} !== held_aw_payload)) fail("write address withdrawn or changed before it was taken");
    if (held_w && (wvalid !== 1'b1 || {wdata, wstrb, wlast} !== held_w_payload)) fail("write beat withdrawn or changed before it was taken");
    if (held_ar && (arvalid !== 1'b1 || {araddr, arlen} !== held_ar_payload)) fail("read address withdrawn or changed before it was taken");
    if (in_core_reset) begin
      if ({bready, rready} !== 2'b00) fail($sformatf("AXI4 ready high in core reset (bready %b rready %b)", bready, rready));
      if (awvalid === 1'b1 && !held_aw && !(held_w && aw_address.size() == 0)) fail("write address offered in core reset");
      if (wvalid === 1'b1 && !held_w) fail("write beat offered in core reset");
      if (arvalid === 1'b1 && !held_ar) fail("read address offered in core reset");
    end
  endfunction

  function automatic void hold_offers(bit aw_fire, bit w_fire, bit ar_fire);
    held_aw         = awvalid === 1'b1 && !aw_fire;
    held_aw_payload = {awaddr, awlen};
    held_w          = wvalid === 1'b1 && !w_fire;
    held_w_payload  = {wdata, wstrb, wlast};
    held_ar         = arvalid === 1'b1 && !ar_fire;
    held_ar_payload = {araddr, arlen};
  endfunction

  function automatic void take_write_beat(logic [127:0] data, logic [15:0] strobe, logic last);
    longint address;
    if (aw_address.size() == 0) begin
      fail("write beat taken with no burst address left to take it");
      return;
    end
    address = aw_address[0] + w_beat * 16;
    if ($isunknown({strobe, last})) fail("write beat with unknown strobe or last");
    if (last !== (w_beat == aw_beats[0] - 1))
      fail($sformatf("WLAST %b on beat %0d of a %0d-beat burst", last, w_beat, aw_beats[0]));
    if (strobe === 16'hffff) begin
      memory_set(address, data);
      written_address.push_back(address);
      written_data.push_back(data);
      data_beats++;
    end else if (strobe === 16'h0000) begin
      if (data !== '0) fail($sformatf("write beat with no strobes carries data %h", data));
      empty_beats++;
    end else begin
      fail($sformatf("write strobes %h", strobe));
    end
    w_beat++;
    if (w_beat == aw_beats[0]) begin
      b_due.push_back($realtime + latency_ns);
      b_number.push_back(aw_number[0]);
      void'(aw_address.pop_front());
      void'(aw_beats.pop_front());
      void'(aw_number.pop_front());
      w_beat = 0;
    end
  endfunction

  function automatic void check_burst(string kind, longint address, int beats, longint expected);
    if (address[3:0] != 0) fail($sformatf("%s address %h not beat aligned", kind, address));
    if ((address & 4095) + beats * 16 > 4096) fail($sformatf("%s burst at %h of %0d beats crosses 4 KB", kind, address, beats));
    if (address != expected) fail($sformatf("%s burst at %h, expected %h", kind, address, expected));
  endfunction

  // --------------------------------------------------------------------------
  // Clocked behaviour
  // --------------------------------------------------------------------------

  // Transfers are taken at the rising edge and outputs change at the falling edge
  logic         next_awready = 1'b0;
  logic         next_wready  = 1'b0;
  logic         next_bvalid  = 1'b0;
  logic [1:0]   next_bresp   = OKAY;
  logic         next_arready = 1'b0;
  logic         next_rvalid  = 1'b0;
  logic [127:0] next_rdata   = '0;
  logic [1:0]   next_rresp   = OKAY;
  logic         next_busy    = 1'b0;

  always @(posedge clk_noc) begin
    bit      aw_fire;
    bit      w_fire;
    bit      b_fire;
    bit      ar_fire;
    bit      r_fire;
    longint  address;
    int      beats;
    int      reads_out;

    cycle++;
    sample();
    core_reset_edges = core_in_reset ? core_reset_edges + 1 : 0;

    if (rst_noc_n !== 1'b1) begin
      if (judge) reset_edges++;
      release_edges = 0;
      // Two edges of synchronizer, then the boundary register
      if (judge && reset_edges >= 4 && !reset_reported) check_port_idle("in AXI4 master reset");
      clear_channels();
      last_taken = 1'b0;
      held_aw = 1'b0;
      held_w  = 1'b0;
      held_ar = 1'b0;
      next_awready = 1'b0;
      next_wready  = 1'b0;
      next_bvalid  = 1'b0;
      next_arready = 1'b0;
      next_rvalid  = 1'b0;
      next_busy    = 1'b0;
    end else begin
      release_edges++;
      if (judge && reset_edges > 0 && release_edges <= 2) check_port_idle("within two edges of the AXI4 master reset release");
      if (release_edges > 2) begin
        reset_edges    = 0;
        reset_reported = 1'b0;
      end
      if (judge) check_offers(core_reset_edges >= 4);
      if (judge && core_reset_edges == 0 && $isunknown({awvalid, wvalid, bready, arvalid, rready}))
        fail("AXI4 valid or ready unknown");

      aw_fire = awvalid === 1'b1 && awready_q && (!aw_waits_for_w || wvalid === 1'b1)
                && (!aw_waits_for_last || (wvalid === 1'b1 && wlast === 1'b1 && noc_wready));
      w_fire  = wvalid === 1'b1 && noc_wready;
      b_fire  = noc_bvalid && bready === 1'b1;
      ar_fire = arvalid === 1'b1 && noc_arready;
      r_fire  = noc_rvalid && rready === 1'b1;

      // Address offers after WLAST
      if (last_taken && awvalid === 1'b1 && !held_aw) offers_after_last[owed_at_last > 3 ? 3 : owed_at_last]++;
      last_taken = 1'b0;

      hold_offers(aw_fire, w_fire, ar_fire);
      if (aw_fire || w_fire || b_fire || ar_fire || r_fire) last_transfer_ns = $realtime;

      // Order of address and data offers
      if (awvalid === 1'b1 && !aw_fire && wvalid !== 1'b1 && aw_address.size() == 0) address_wait++;
      else address_wait = 0;
      if (judge && address_wait == OFFER_WAIT_CYCLES)
        fail($sformatf("noc_awvalid high and noc_wvalid low for %0d cycles with no burst owing beats: the master waits for AWREADY before WVALID",
                       OFFER_WAIT_CYCLES));
      if (wvalid === 1'b1 && awvalid !== 1'b1 && aw_address.size() == 0) beat_wait++;
      else beat_wait = 0;
      if (judge && beat_wait == OFFER_WAIT_CYCLES)
        fail($sformatf("write beat offered for %0d cycles with no burst address accepted or offered", OFFER_WAIT_CYCLES));

      // Write address
      if (aw_fire) begin
        if ($isunknown({awaddr, awlen})) fail("write address with unknown bits");
        address = longint'(awaddr);
        beats   = int'(awlen) + 1;
        if (awlen > 15) fail($sformatf("write burst of %0d beats", beats));
        check_burst("write", address, beats, next_write_address);
        next_write_address = address + beats * 16;
        aw_address.push_back(address);
        aw_beats.push_back(beats);
        aw_number.push_back(write_bursts);
        write_bursts++;
        writes_out++;
        if (writes_out > max_writes_out) max_writes_out = writes_out;
        if (writes_out > 8) fail($sformatf("%0d write bursts outstanding", writes_out));
      end

      // Write data
      if (w_fire && wlast === 1'b1) begin
        last_taken   = aw_address.size() > 0;
        owed_at_last = aw_address.size();
        gap_left     = wlast_gap_cycles;
      end
      if (w_fire && aw_address.size() == 0) begin
        early_data.push_back(wdata);
        early_strobe.push_back(wstrb);
        early_last.push_back(wlast);
        if (early_data.size() > max_early_beats) max_early_beats = early_data.size();
      end else if (w_fire) begin
        while (early_data.size() > 0)
          take_write_beat(early_data.pop_front(), early_strobe.pop_front(), early_last.pop_front());
        take_write_beat(wdata, wstrb, wlast);
      end

      // Write response
      if (b_fire) begin
        void'(b_due.pop_front());
        void'(b_number.pop_front());
        writes_out--;
        if (b_due.size() == 0) b_draining = 1'b0;
      end

      // Read address
      if (ar_fire) begin
        if ($isunknown({araddr, arlen})) fail("read address with unknown bits");
        address = longint'(araddr);
        beats   = int'(arlen) + 1;
        if (arlen > 15) fail($sformatf("read burst of %0d beats", beats));
        check_burst("read", address, beats, next_read_address);
        next_read_address = address + beats * 16;
        ar_address.push_back(address);
        ar_beats.push_back(beats);
        ar_number.push_back(read_bursts);
        ar_due.push_back($realtime + latency_ns);
        read_bursts++;
        reads_out = ar_address.size();
        if (reads_out > max_reads_out) max_reads_out = reads_out;
        if (reads_out > 8) fail($sformatf("%0d read bursts outstanding", reads_out));
      end

      // Read data
      if (r_fire) begin
        read_beats++;
        r_beat++;
        if (r_beat == ar_beats[0]) begin
          void'(ar_address.pop_front());
          void'(ar_beats.pop_front());
          void'(ar_number.pop_front());
          void'(ar_due.pop_front());
          r_beat = 0;
        end
      end

      // Outputs for the next cycle
      next_awready = paced_writes || !stall();
      next_arready = !stall();
      if (paced_writes) next_wready = paced_wready() && aw_address.size() > 0;
      else next_wready = (aw_address.size() > 0 || aw_waits_for_last) && !stall();
      if (!(noc_bvalid && !b_fire)) begin
        if (b_due.size() > 0 && $realtime >= b_due[0] && response_released() && !stall()) begin
          next_bvalid = 1'b1;
          b_draining  = 1'b1;
          next_bresp  = (b_number[0] == error_write_burst) ? SLVERR : OKAY;
        end else begin
          next_bvalid = 1'b0;
        end
      end
      if (!(noc_rvalid && !r_fire)) begin
        if (ar_address.size() > 0 && $realtime >= ar_due[0] && !stall()) begin
          next_rvalid = 1'b1;
          next_rdata  = memory_get(ar_address[0] + r_beat * 16);
          next_rresp  = (ar_number[0] == error_read_burst) ? SLVERR : OKAY;
        end else begin
          next_rvalid = 1'b0;
        end
      end
      next_busy = aw_address.size() > 0 || early_data.size() > 0 || b_due.size() > 0 || ar_address.size() > 0;
    end
  end

  always @(negedge clk_noc) begin
    awready_q   = next_awready;
    noc_wready  = next_wready;
    noc_bvalid  = next_bvalid;
    noc_bresp   = next_bresp;
    noc_arready = next_arready;
    noc_rvalid  = next_rvalid;
    noc_rdata   = next_rdata;
    noc_rresp   = next_rresp;
    busy        = next_busy;
  end

endmodule
