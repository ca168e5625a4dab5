// ============================================================================
// sre_tb_hub.sv
// Configuration hub and fabric frames for the testbench
// ============================================================================

module sre_tb_hub
  import sre_ref_model::*;
(
  input  logic         clk_cfg,
  input  logic         rst_cfg_n,
  input  logic         core_in_reset,
  input  logic         judge,
  input  logic [63:0]  frz_clk_en,
  input  logic [63:0]  region_frozen,

  input  logic         frm_cmd_valid,
  output logic         frm_cmd_ready,
  input  logic         frm_cmd_write,
  input  logic [15:0]  frm_cmd_frame,
  output logic         frm_rd_valid,
  input  logic         frm_rd_ready,
  output logic [127:0] frm_rd_data,
  input  logic         frm_wr_valid,
  output logic         frm_wr_ready,
  input  logic [127:0] frm_wr_data,
  input  logic         frm_wr_last,
  input  logic         frm_wr_discard,
  output logic         frm_wrsp_valid,
  input  logic         frm_wrsp_ready,

  output logic         busy
);

  timeunit 1ns;
  timeprecision 1ps;

  // --------------------------------------------------------------------------
  // Settings and records
  // --------------------------------------------------------------------------

  int     read_latency     = 6;
  int     read_spread      = 0;
  int     response_latency = 4;
  int     read_queue_depth = 4;
  int     stall_percent    = 0;

  // Commands overlap by default. A serial hub takes a command only once no
  // read or write beat of an earlier one is left to transfer, and in the
  // second serial mode also once every frame write has been answered.
  localparam int COMMANDS_OVERLAP   = 0;
  localparam int COMMANDS_SERIAL    = 1;
  localparam int COMMANDS_ANSWERED  = 2;

  int     command_mode     = COMMANDS_OVERLAP;

  // Read beats paced by write beats, as in a hub that shares one buffer
  // between the two channels. A read waits only on the last write that the
  // hub took before it, so no command waits on one taken later.
  localparam int READS_FREE        = 0;
  localparam int READS_AFTER_BEATS = 1;
  localparam int READS_AFTER_WRITE = 2;

  int     read_pacing      = READS_FREE;
  int     paced_cycles     = 0;

  int     errors           = 0;
  longint cycle            = 0;

  int     read_log    [$];
  int     write_log   [$];
  int     commit_log  [$];
  int     discard_log [$];
  longint read_start  [$];
  longint write_start [$];

  // --------------------------------------------------------------------------
  // Fabric contents
  // --------------------------------------------------------------------------

  data_t  fabric       [int];
  beat_t  inject       [int];
  int     frame_class  [int];
  int     frame_region [int];
  int     fabric_salt  = 0;

  function automatic int key(int frame, int beat);
    return frame * 32 + beat;
  endfunction

  function automatic data_t fabric_get(int frame, int beat);
    if (fabric.exists(key(frame, beat))) return fabric[key(frame, beat)];
    return filler(frame, beat, fabric_salt);
  endfunction

  function automatic void fabric_set(int frame, int beat, data_t value);
    fabric[key(frame, beat)] = value;
  endfunction

  function automatic beat_t inject_get(int frame, int beat);
    if (inject.exists(key(frame, beat))) return inject[key(frame, beat)];
    return '0;
  endfunction

  function automatic void inject_set(int frame, int beat, beat_t flips);
    inject[key(frame, beat)] = flips;
  endfunction

  function automatic void inject_clear();
    inject.delete();
  endfunction

  // The check bits follow the live contents at the time of each read
  function automatic beat_t read_value(int frame, int beat);
    return encode(fabric_get(frame, beat)) ^ inject_get(frame, beat);
  endfunction

  function automatic void describe_frame(int frame, int class_index, int region);
    frame_class[frame]  = class_index;
    frame_region[frame] = region;
  endfunction

  function automatic void forget_frames();
    frame_class.delete();
    frame_region.delete();
  endfunction

  function automatic void clear_logs();
    read_log.delete();
    write_log.delete();
    commit_log.delete();
    discard_log.delete();
    read_start.delete();
    write_start.delete();
    paced_cycles = 0;
  endfunction

  function automatic void fail(string text);
    errors++;
    $display("ERROR %0t hub: %s", $time, text);
  endfunction

  // --------------------------------------------------------------------------
  // Channel state
  // --------------------------------------------------------------------------

  int     read_queue     [$];
  longint read_due       [$];
  int     read_beat      = 0;
  int     write_queue    [$];
  int     write_beat     = 0;
  beat_t  write_buffer   [FRAME_BEATS];
  int     response_queue [$];
  longint response_due   [$];
  int     pending_write  [int];
  int     writes_outstanding = 0;
  int     read_after     [$];
  int     writes_taken   = 0;
  int     writes_received = 0;

  int     reset_edges      = 0;
  int     release_edges    = 0;
  int     core_reset_edges = 0;
  bit     reset_reported   = 1'b0;

  initial begin
    frm_cmd_ready  = 1'b0;
    frm_rd_valid   = 1'b0;
    frm_rd_data    = '0;
    frm_wr_ready   = 1'b0;
    frm_wrsp_valid = 1'b0;
    busy           = 1'b0;
  end

  function automatic void clear_channels();
    read_queue.delete();
    read_due.delete();
    read_beat = 0;
    write_queue.delete();
    write_beat = 0;
    response_queue.delete();
    response_due.delete();
    pending_write.delete();
    writes_outstanding = 0;
    read_after.delete();
    writes_taken    = 0;
    writes_received = 0;
  endfunction

  function automatic bit stall();
    return stall_percent > 0 && $urandom_range(99) < stall_percent;
  endfunction

  function automatic bit write_beat_received(int write, int beat);
    return write < writes_received || (write == writes_received && write_beat > beat);
  endfunction

  // Beat 8 + i after write beat i, or beat 0 and then the rest after the
  // write's last beat
  function automatic bit read_beat_allowed();
    if (read_after[0] < 0) return 1'b1;
    case (read_pacing)
      READS_AFTER_BEATS: return read_beat < 8 || write_beat_received(read_after[0], read_beat - 8);
      READS_AFTER_WRITE: return read_beat == 0 || write_beat_received(read_after[0], FRAME_BEATS - 1);
      default:           return 1'b1;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Design outputs as sampled at the edge
  // --------------------------------------------------------------------------

  logic         cmd_valid;
  logic         cmd_write;
  logic [15:0]  cmd_frame;
  logic         rd_ready;
  logic         wr_valid;
  logic [127:0] wr_data;
  logic         wr_last;
  logic         wr_discard;
  logic         wrsp_ready;

  sre_tb_sampler #(.WIDTH(151)) u_sampler (
    .value ({frm_cmd_valid, frm_cmd_write, frm_cmd_frame, frm_rd_ready, frm_wr_valid, frm_wr_data,
             frm_wr_last, frm_wr_discard, frm_wrsp_ready})
  );

  logic [63:0]  enables;

  sre_tb_sampler #(.WIDTH(64)) u_enable_sampler (
    .value (frz_clk_en)
  );

  function automatic void sample();
    {cmd_valid, cmd_write, cmd_frame, rd_ready, wr_valid, wr_data, wr_last, wr_discard, wrsp_ready} = u_sampler.at_edge();
    enables = u_enable_sampler.at_edge();
  endfunction

  function automatic void check_port_idle(string when);
    if ({cmd_valid, rd_ready, wr_valid, wrsp_ready} !== 4'b0000) begin
      reset_reported = 1'b1;
      fail($sformatf("frame port valid or ready high %s (cmd_valid %b rd_ready %b wr_valid %b wrsp_ready %b)",
                     when, cmd_valid, rd_ready, wr_valid, wrsp_ready));
    end
  endfunction

  // An offer stays up, unchanged, until it is taken. In a core reset the port
  // may hold an offer made before it, but makes no new one and takes nothing.
  logic         held_cmd  = 1'b0;
  logic [16:0]  held_cmd_payload;
  logic         held_wr   = 1'b0;
  logic [129:0] held_wr_payload;

  function automatic void check_offers(bit in_core_reset);
    if (held_cmd && (cmd_valid !== 1'b1 || {cmd_write, cmd_frame} !== held_cmd_payload))
      fail($sformatf("frame command for %0d withdrawn or changed before it was taken", held_cmd_payload[15:0]));
    if (held_wr && (wr_valid !== 1'b1 || {wr_data, wr_last, wr_discard} !== held_wr_payload))
      fail("frame write beat withdrawn or changed before it was taken");
    if (in_core_reset) begin
      if ({rd_ready, wrsp_ready} !== 2'b00)
        fail($sformatf("frame port ready high in core reset (rd_ready %b wrsp_ready %b)", rd_ready, wrsp_ready));
      if (cmd_valid === 1'b1 && !held_cmd) fail("frame command offered in core reset");
      if (wr_valid === 1'b1 && !held_wr) fail("frame write beat offered in core reset");
    end
  endfunction

  function automatic void hold_offers(bit cmd_fire, bit write_fire);
    held_cmd         = cmd_valid === 1'b1 && !cmd_fire;
    held_cmd_payload = {cmd_write, cmd_frame};
    held_wr          = wr_valid === 1'b1 && !write_fire;
    held_wr_payload  = {wr_data, wr_last, wr_discard};
  endfunction

  // --------------------------------------------------------------------------
  // Command channel
  // --------------------------------------------------------------------------

  function automatic void take_command();
    int frame;
    frame = int'(cmd_frame);
    if ($isunknown({cmd_write, cmd_frame})) fail("command with unknown bits");
    if (enables !== 64'h0) fail($sformatf("command for frame %0d while enables are %h", frame, enables));
    if (cmd_write !== 1'b1) begin
      read_log.push_back(frame);
      if (pending_write.exists(frame) && pending_write[frame] > 0)
        fail($sformatf("read command for frame %0d while its write is outstanding", frame));
      if (frame_class.exists(frame) && frame_class[frame] >= 8 && region_frozen[frame_region[frame]] !== 1'b1)
        fail($sformatf("block RAM frame %0d read before region %0d is frozen", frame, frame_region[frame]));
      read_queue.push_back(frame);
      read_due.push_back(cycle + read_latency + (read_spread > 0 ? $urandom_range(read_spread) : 0));
      read_after.push_back(writes_taken - 1);
    end else begin
      write_log.push_back(frame);
      writes_taken++;
      writes_outstanding++;
      if (writes_outstanding > 8) fail($sformatf("%0d frame writes outstanding", writes_outstanding));
      if (!pending_write.exists(frame)) pending_write[frame] = 0;
      pending_write[frame]++;
      write_queue.push_back(frame);
    end
  endfunction

  // --------------------------------------------------------------------------
  // Write channel
  // --------------------------------------------------------------------------

  function automatic void take_write_beat();
    int frame;
    if (write_beat == 0) write_start.push_back(cycle);
    write_buffer[write_beat] = wr_data;
    if ($isunknown({wr_data, wr_last, wr_discard})) fail("write beat with unknown bits");
    if (wr_last !== (write_beat == FRAME_BEATS - 1))
      fail($sformatf("frm_wr_last is %b on beat %0d of frame %0d", wr_last, write_beat, write_queue[0]));
    if (write_beat != FRAME_BEATS - 1 && wr_discard !== 1'b0)
      fail($sformatf("frm_wr_discard high on beat %0d of frame %0d", write_beat, write_queue[0]));
    write_beat++;
    if (write_beat == FRAME_BEATS) begin
      frame = write_queue.pop_front();
      if (wr_discard === 1'b1) begin
        discard_log.push_back(frame);
      end else begin
        for (int beat = 0; beat < FRAME_BEATS; beat++) begin
          if (!is_codeword(write_buffer[beat]))
            fail($sformatf("frame %0d beat %0d written with wrong check bits (%h)", frame, beat, write_buffer[beat]));
          fabric_set(frame, beat, write_buffer[beat][119:0]);
        end
        commit_log.push_back(frame);
      end
      response_queue.push_back(frame);
      response_due.push_back(cycle + response_latency);
      write_beat = 0;
      writes_received++;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Clocked behaviour
  // --------------------------------------------------------------------------

  // Transfers are taken at the rising edge and outputs change at the falling
  // edge, half a cycle away from every register of the design.
  logic         next_cmd_ready  = 1'b0;
  logic         next_rd_valid   = 1'b0;
  logic [127:0] next_rd_data    = '0;
  logic         next_wr_ready   = 1'b0;
  logic         next_wrsp_valid = 1'b0;
  logic         next_busy       = 1'b0;

  always @(posedge clk_cfg) begin
    bit cmd_fire;
    bit read_fire;
    bit write_fire;
    bit response_fire;
    int frame;

    cycle++;
    sample();
    core_reset_edges = core_in_reset ? core_reset_edges + 1 : 0;

    if (rst_cfg_n !== 1'b1) begin
      if (judge) reset_edges++;
      release_edges = 0;
      // Two edges of synchronizer, then the boundary register
      if (judge && reset_edges >= 4 && !reset_reported) check_port_idle("in frame port reset");
      clear_channels();
      held_cmd = 1'b0;
      held_wr  = 1'b0;
      next_cmd_ready  = 1'b0;
      next_rd_valid   = 1'b0;
      next_wr_ready   = 1'b0;
      next_wrsp_valid = 1'b0;
      next_busy       = 1'b0;
    end else begin
      release_edges++;
      if (judge && reset_edges > 0 && release_edges <= 2) check_port_idle("within two edges of the frame port reset release");
      if (release_edges > 2) begin
        reset_edges    = 0;
        reset_reported = 1'b0;
      end
      if (judge) check_offers(core_reset_edges >= 4);
      if (judge && core_reset_edges == 0 && $isunknown({cmd_valid, rd_ready, wr_valid, wrsp_ready}))
        fail("frame port valid or ready unknown");

      cmd_fire      = cmd_valid === 1'b1 && frm_cmd_ready;
      read_fire     = frm_rd_valid && rd_ready === 1'b1;
      write_fire    = frm_wr_ready && wr_valid === 1'b1;
      response_fire = frm_wrsp_valid && wrsp_ready === 1'b1;

      if (judge && wr_valid === 1'b1 && write_queue.size() == 0)
        fail("write beat offered before its frame write command was accepted");

      if (cmd_fire) take_command();
      if (read_fire) begin
        if (read_beat == 0) read_start.push_back(cycle);
        read_beat++;
        if (read_beat == FRAME_BEATS) begin
          void'(read_queue.pop_front());
          void'(read_due.pop_front());
          void'(read_after.pop_front());
          read_beat = 0;
        end
      end
      hold_offers(cmd_fire, write_fire);
      if (write_fire) take_write_beat();
      if (response_fire) begin
        frame = response_queue.pop_front();
        void'(response_due.pop_front());
        pending_write[frame]--;
        writes_outstanding--;
      end

      // A valid stays up until its transfer, with the same data
      case (command_mode)
        COMMANDS_SERIAL:   next_cmd_ready = read_queue.size() == 0 && write_queue.size() == 0 && !stall();
        COMMANDS_ANSWERED: next_cmd_ready = read_queue.size() == 0 && write_queue.size() == 0
                                            && writes_outstanding == 0 && !stall();
        default:           next_cmd_ready = read_queue.size() < read_queue_depth && !stall();
      endcase
      if (!(frm_rd_valid && !read_fire)) begin
        if (read_queue.size() > 0 && cycle >= read_due[0] && !read_beat_allowed()) paced_cycles++;
        if (read_queue.size() > 0 && cycle >= read_due[0] && read_beat_allowed() && !stall()) begin
          next_rd_valid = 1'b1;
          next_rd_data  = read_value(read_queue[0], read_beat);
        end else begin
          next_rd_valid = 1'b0;
        end
      end
      next_wr_ready = write_queue.size() > 0 && !stall();
      if (!(frm_wrsp_valid && !response_fire)) begin
        next_wrsp_valid = response_queue.size() > 0 && cycle >= response_due[0] && !stall();
      end
      next_busy = read_queue.size() > 0 || write_queue.size() > 0 || response_queue.size() > 0;
    end
  end

  always @(negedge clk_cfg) begin
    frm_cmd_ready  = next_cmd_ready;
    frm_rd_valid   = next_rd_valid;
    frm_rd_data    = next_rd_data;
    frm_wr_ready   = next_wr_ready;
    frm_wrsp_valid = next_wrsp_valid;
    busy           = next_busy;
  end

endmodule
