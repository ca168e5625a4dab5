// ============================================================================
// sre_cut_sequencer.sv
// Region freeze enables, trigger fan-out and release order
// ============================================================================

module sre_cut_sequencer
  import sre_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 dbg_trig,
  input  logic [REGIONS-1:0]   frz_ack,
  output logic [REGIONS-1:0]   frz_clk_en,
  input  logic                 trig_arm,
  input  logic [TIMEOUT_W-1:0] ack_timeout,
  input  logic                 freeze_req,
  input  logic                 release_req,
  output logic                 trig_event,
  output logic                 all_frozen,
  output logic                 all_released,
  output logic [REGIONS-1:0]   region_frozen
);

  localparam int GROUP_SIZE = 8;
  localparam int GROUPS     = REGIONS / GROUP_SIZE;

  // ---------------------------------------------------------------------------
  // Local reset
  // ---------------------------------------------------------------------------
  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // ---------------------------------------------------------------------------
  // Trigger input and freeze decision
  // ---------------------------------------------------------------------------
  logic trig_q;
  logic trig_prev;
  logic trigger_rise;
  logic freeze_next;
  logic freeze_decision;

  always_ff @(posedge clk) begin
    trig_q <= dbg_trig;
  end

  // Reset value 1, so a trigger level held through reset is not taken as an edge
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      trig_prev <= 1'b1;
    end else begin
      trig_prev <= trig_q;
    end
  end

  assign trigger_rise = trig_q & ~trig_prev & trig_arm;
  assign freeze_next  = trigger_rise | freeze_req;

  // The reset reaches the enables only through this register and the fan-out copies.
  // The local reset is sampled from an asynchronous assertion, and a direct reset of
  // the 64 enables could then split their fall over two edges.
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      freeze_decision <= 1'b1;
      trig_event      <= 1'b0;
    end else begin
      freeze_decision <= freeze_next;
      trig_event      <= trigger_rise;
    end
  end

  // ---------------------------------------------------------------------------
  // Release order
  // ---------------------------------------------------------------------------
  // One-hot group and member pointers. The region at their crossing rises at the
  // next edge once its acknowledge has answered the last freeze, or once it has
  // waited ack_timeout cycles, and the pointers then move on by one region.
  logic [GROUPS-1:0]     release_group;
  logic [GROUP_SIZE-1:0] release_member;
  logic                  release_start;
  logic                  release_active;
  logic [REGIONS-1:0]    region_answered;
  logic [GROUPS-1:0]     group_answered;
  logic                  pointer_answered;
  logic [TIMEOUT_W-1:0]  wait_count;
  logic                  wait_expired;
  logic                  release_advance;

  // A release request that meets a freeze decision in either of its two cycles is
  // dropped. In the first cycle the clear below takes precedence.
  assign release_start  = release_req & ~freeze_decision;
  assign release_active = |release_group;

  for (genvar group = 0; group < GROUPS; group++) begin : g_answered
    assign group_answered[group] = release_group[group]
                                 & |(release_member & region_answered[group*GROUP_SIZE +: GROUP_SIZE]);
  end

  assign pointer_answered = |group_answered;
  assign wait_expired     = (wait_count == '0);
  assign release_advance  = release_active & (pointer_answered | wait_expired);

  always_ff @(posedge clk) begin
    if (!rst_q || freeze_next) begin
      release_group <= '0;
    end else if (release_start) begin
      release_group <= GROUPS'(1);
    end else if (release_advance && release_member[GROUP_SIZE-1]) begin
      release_group <= release_group << 1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q || release_start) begin
      release_member <= GROUP_SIZE'(1);
    end else if (release_advance) begin
      release_member <= {release_member[GROUP_SIZE-2:0], release_member[GROUP_SIZE-1]};
    end
  end

  // Wait at the region under the pointers, reloaded for every region
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      wait_count <= '0;
    end else if (release_start || release_advance) begin
      wait_count <= ack_timeout;
    end else if (release_active && !wait_expired) begin
      wait_count <= wait_count - 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Region groups
  // ---------------------------------------------------------------------------
  for (genvar group = 0; group < GROUPS; group++) begin : g_group

    // Fan-out copy of the decision for this group of eight enables. The eight copies
    // are equal by design and must stay separate registers, placed along the south
    // edge beside their enables. Synthesis is told to keep them.
    logic freeze_fanout;

    always_ff @(posedge clk) begin
      freeze_fanout <= freeze_decision;
    end

    // Local reset of the group's acknowledge state, placed with the group
    logic rst_group_q;

    always_ff @(posedge clk) begin
      rst_group_q <= rst_n;
    end

    for (genvar member = 0; member < GROUP_SIZE; member++) begin : g_region

      localparam int REGION = group * GROUP_SIZE + member;

      logic       release_step;
      logic       enable_next;
      logic       enable_rise;
      logic       ack_sync;
      logic [1:0] rise_age;
      logic       ack_low_seen;
      logic       answered;
      logic       frozen;

      // Enable output register
      assign release_step = release_group[group] & release_member[member] & (answered | wait_expired);
      assign enable_next  = ~freeze_fanout & (frz_clk_en[REGION] | release_step);
      assign enable_rise  = enable_next & ~frz_clk_en[REGION];

      always_ff @(posedge clk) begin
        frz_clk_en[REGION] <= enable_next;
      end

      // Acknowledge synchronizer
      sre_sync_cell #(
        .WIDTH (1)
      ) u_ack_sync (
        .clk (clk),
        .d   (frz_ack[REGION]),
        .q   (ack_sync)
      );

      // Ordered acknowledge rule and release answer. The two samples after a rise
      // still hold the acknowledge from before the rise, so neither counts as low.
      always_ff @(posedge clk) begin
        if (!rst_group_q) begin
          rise_age     <= '0;
          ack_low_seen <= 1'b0;
          answered     <= 1'b0;
          frozen       <= 1'b0;
        end else begin
          rise_age     <= {rise_age[0], enable_rise};
          ack_low_seen <= ~enable_rise & (ack_low_seen | (~ack_sync & ~|rise_age));
          answered     <= ~frz_clk_en[REGION] & (answered | ack_sync);
          frozen       <= ~frz_clk_en[REGION] & ~enable_rise & ack_sync
                          & (frozen | ack_low_seen);
        end
      end

      assign region_answered[REGION] = answered;
      assign region_frozen[REGION] = frozen;

    end
  end

  // ---------------------------------------------------------------------------
  // Summary flags
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    all_frozen   <= ~|frz_clk_en;
    all_released <= &frz_clk_en;
  end

endmodule
