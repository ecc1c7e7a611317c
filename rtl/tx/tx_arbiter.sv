// Launch arbiter for the four ports.
// A head launches when it is a candidate and every other port of its group blocks
// only keys above its (s, k) key. Every 64-bit compare runs in a three-stage
// pipeline over the head key and the next key (second or watermark) of each
// port, tagged with the head version it saw, and a port that leaves is sampled
// as it will stand after the leave. The decision itself picks one of three registered
// answers per port pair by how far that port has moved on since, and whether its
// head is leaving, so only a few LUT levels remain in the single-cycle loop.
module tx_arbiter
  import jcr_pkg::*;
#(
  parameter int KEY_W = 74
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [7:0]       group_map,

  input  logic [KEY_W-1:0] head_key   [NUM_PORTS],
  input  logic [KEY_W-1:0] second_key [NUM_PORTS],
  input  logic [KEY_W-1:0] third_key  [NUM_PORTS],
  input  logic [KEY_W-1:0] mark_key   [NUM_PORTS],
  input  logic [2:0]       queue_count  [NUM_PORTS],
  input  logic [2:0]       version_now  [NUM_PORTS],
  input  logic [2:0]       version_keys [NUM_PORTS],
  input  logic [NUM_PORTS-1:0] filled_empty,
  input  logic [NUM_PORTS-1:0] due_sent,
  input  logic [NUM_PORTS-1:0] posted_next,
  input  logic [NUM_PORTS-1:0] leave_recent,
  input  logic [NUM_PORTS-1:0] rejoin_dropping,
  input  logic [NUM_PORTS-1:0] marked_any,
  input  logic [NUM_PORTS-1:0] head_passed,
  input  logic [NUM_PORTS-1:0] head_marker,
  input  logic [NUM_PORTS-1:0] second_marker,
  input  logic [NUM_PORTS-1:0] down,
  input  logic [NUM_PORTS-1:0] down_next,
  input  logic [NUM_PORTS-1:0] drop_ready,

  output logic [NUM_PORTS-1:0] launch,
  output logic [NUM_PORTS-1:0] port_launch,
  output logic [NUM_PORTS-1:0] port_launch_wide
);

  logic rst_local;

  reset_copy local_reset (.clk(clk), .rst_in(rst), .rst_out(rst_local));

  localparam int SPLIT = 32;
  localparam int LOW_W = KEY_W - SPLIT;

  // same-group pairs
  logic [NUM_PORTS-1:0] same_group [NUM_PORTS];

  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local) begin
      for (int q = 0; q < NUM_PORTS; q++) same_group[q] <= '0;
    end else begin
      for (int q = 0; q < NUM_PORTS; q++)
        for (int p = 0; p < NUM_PORTS; p++)
          same_group[q][p] <= q != p && group_map[2*q +: 2] == group_map[2*p +: 2];
    end
  end

  // Stage 1: sample keys and versions. The second key and the watermark key are
  // never needed in one cycle, as stage 3 takes the second key when two heads
  // are visible and the watermark key otherwise, so the pick is made here by
  // the same count that stage 3 would use and one compare serves both. The
  // rank bits of a watermark key are zero.
  // A port that drops its head in this cycle is sampled one entry on, so
  // that its sampled keys are current three cycles after a drop and a port
  // can launch the head behind a drop then. An entry loaded in the same cycle
  // is not seen, and a drop that leaves no sampled head is taken as not
  // sampled, so the keys only ever show fewer entries than the port holds. A
  // launch is not sampled ahead, because the decision would then reach 150
  // selects a port, and the gap holds the next frame far longer anyway.
  localparam int KEY_RANK_W = KEY_W - TIME_W;

  logic [KEY_W-1:0] head_a [NUM_PORTS], next_a [NUM_PORTS];
  logic [2:0]       count_a [NUM_PORTS];
  logic [2:0]       version_a [NUM_PORTS];
  logic [NUM_PORTS-1:0] marker_a, launched, step_a;

  assign step_a = drop_ready;

  always_ff @(posedge clk) begin
    for (int q = 0; q < NUM_PORTS; q++) begin
      logic [KEY_W-1:0] mark_full;
      mark_full = {mark_key[q][KEY_W-1:KEY_RANK_W], KEY_RANK_W'(0)};
      if (step_a[q]) begin
        head_a[q]    <= second_key[q];
        next_a[q]    <= queue_count[q] > 3'd2 ? third_key[q] : mark_full;
        count_a[q]   <= queue_count[q] - 3'd1;
        version_a[q] <= version_keys[q] + 3'(queue_count[q] > 3'd1);
        marker_a[q]  <= second_marker[q];
      end else begin
        head_a[q]    <= head_key[q];
        next_a[q]    <= queue_count[q] > 3'd1 ? second_key[q] : mark_full;
        count_a[q]   <= queue_count[q];
        version_a[q] <= version_keys[q];
        marker_a[q]  <= head_marker[q];
      end
    end
  end

  // Stage 2: the next key of q against the head of p, and each pair of heads
  // once, in two slices. Every "greater" is written as the other key "less",
  // because synthesis builds > from the carry and an equality tree, and < from
  // the carry alone. A port's keys against its own head are never used.
  localparam int EQ_SPLIT   = LOW_W / 2;
  localparam int HIGH_SPLIT = LOW_W + SPLIT / 2;

  logic [NUM_PORTS-1:0] next_gt_high [NUM_PORTS], next_gt_low [NUM_PORTS];
  logic [NUM_PORTS-1:0] next_eq_high [NUM_PORTS][2];
  logic [NUM_PORTS-1:0] head_lt_high [NUM_PORTS], head_lt_low [NUM_PORTS];
  logic [NUM_PORTS-1:0] head_eq_high [NUM_PORTS][2];
  logic [NUM_PORTS-1:0] head_eq_low  [NUM_PORTS][2];
  logic [2:0]           count_b [NUM_PORTS];
  logic [2:0]           version_b [NUM_PORTS];
  logic [NUM_PORTS-1:0] marker_b;

  always_ff @(posedge clk) begin
    count_b   <= count_a;
    version_b <= version_a;
    marker_b  <= marker_a;
    for (int q = 0; q < NUM_PORTS; q++)
      for (int p = 0; p < NUM_PORTS; p++) begin
        next_gt_high[q][p]    <= q != p && head_a[p][KEY_W-1:LOW_W] <  next_a[q][KEY_W-1:LOW_W];
        next_eq_high[q][0][p] <= q != p && next_a[q][HIGH_SPLIT-1:LOW_W] == head_a[p][HIGH_SPLIT-1:LOW_W];
        next_eq_high[q][1][p] <= q != p && next_a[q][KEY_W-1:HIGH_SPLIT] == head_a[p][KEY_W-1:HIGH_SPLIT];
        next_gt_low[q][p]     <= q != p && head_a[p][LOW_W-1:0] < next_a[q][LOW_W-1:0];

        // head of q against the head of p, kept for q < p only
        head_lt_high[q][p]    <= q < p && head_a[q][KEY_W-1:LOW_W] <  head_a[p][KEY_W-1:LOW_W];
        head_eq_high[q][0][p] <= q < p && head_a[q][HIGH_SPLIT-1:LOW_W] == head_a[p][HIGH_SPLIT-1:LOW_W];
        head_eq_high[q][1][p] <= q < p && head_a[q][KEY_W-1:HIGH_SPLIT] == head_a[p][KEY_W-1:HIGH_SPLIT];
        head_lt_low[q][p]     <= q < p && head_a[q][LOW_W-1:0] < head_a[p][LOW_W-1:0];
        head_eq_low[q][0][p] <= q < p && head_a[q][EQ_SPLIT-1:0] == head_a[p][EQ_SPLIT-1:0];
        head_eq_low[q][1][p] <= q < p && head_a[q][LOW_W-1:EQ_SPLIT] == head_a[p][LOW_W-1:EQ_SPLIT];
      end
  end

  // stage 3: whether q clears p, for q unmoved or moved on by one head, with
  // its head staying or leaving
  logic [NUM_PORTS-1:0] head_above [NUM_PORTS], next_above [NUM_PORTS];
  logic [NUM_PORTS-1:0] stay0 [NUM_PORTS], leave0 [NUM_PORTS];
  logic [NUM_PORTS-1:0] stay1 [NUM_PORTS];

  // Equal heads are above neither way, as keys can be equal across ports.
  always_comb
    for (int q = 0; q < NUM_PORTS; q++)
      for (int p = 0; p < NUM_PORTS; p++) begin
        logic below, same;
        below = head_lt_high[q][p] | (head_eq_high[q][0][p] & head_eq_high[q][1][p] & head_lt_low[q][p]);
        same  = head_eq_high[q][0][p] & head_eq_high[q][1][p] & head_eq_low[q][0][p] & head_eq_low[q][1][p];
        next_above[q][p] = next_gt_high[q][p] | (next_eq_high[q][0][p] & next_eq_high[q][1][p] & next_gt_low[q][p]);
        if (q < p)      head_above[q][p] = !below && !same;
        else if (q > p) head_above[q][p] = head_lt_high[p][q] | (head_eq_high[p][0][q] & head_eq_high[p][1][q]
                                                                 & head_lt_low[p][q]);
        else            head_above[q][p] = 1'b0;
      end

  // A candidate with only its head visible blocks at the larger of its
  // watermark and (s, k + 1) of the head. Key q >= key p is the inverse of
  // p above q. An end marker passed over in that place blocks at its own
  // (s, k), because the next frame of q with that s takes the same k.
  always_ff @(posedge clk) begin
    for (int q = 0; q < NUM_PORTS; q++)
      for (int p = 0; p < NUM_PORTS; p++) begin
        stay0[q][p]  <= count_b[q] != 0 ? head_above[q][p] : next_above[q][p];
        leave0[q][p] <= next_above[q][p]
                        || (count_b[q] <= 1 && (marker_b[q] ? head_above[q][p] : !head_above[p][q]));
        stay1[q][p]  <= next_above[q][p];
      end
  end

  // Candidate, dropping state, drop and head step of each port, formed here
  // from the port's registers so that the decision loop stays inside the
  // arbiter. The port's due test takes its own report room, so a port without
  // room is no candidate and its head bounds the peers at its own key.
  logic [NUM_PORTS-1:0] free, candidate, dropping, dropped, version_step;

  assign candidate    = due_sent & free;
  assign dropped      = drop_ready & ~launched & ~head_marker;
  assign version_step = launched | drop_ready | filled_empty;

  always_comb
    for (int q = 0; q < NUM_PORTS; q++)
      dropping[q] = (launched[q] || leave_recent[q]) ? rejoin_dropping[q] : marked_any[q];

  // How far each port will have moved on from its sampled keys in the next
  // cycle. version_step counts a leave or a fill of an empty queue in this
  // cycle, and this cycle's launch adds one more.
  logic [2:0]           ahead [NUM_PORTS];
  logic [NUM_PORTS-1:0] moved0, moved1;

  always_comb
    for (int q = 0; q < NUM_PORTS; q++)
      ahead[q] = version_now[q] + 3'(version_step[q]) - version_b[q];

  // launched has a keep block of its own, because synthesis otherwise
  // merges it with the ports' copies below and the decision loop then runs
  // through a register placed among a port's 64-bit selects.
  (* keep *) always_ff @(posedge clk or posedge rst_local)
    if (rst_local) launched <= '0;
    else           launched <= launch;

  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local) begin
      moved0 <= '0;
      moved1 <= '0;
    end else begin
      for (int q = 0; q < NUM_PORTS; q++) begin
        moved0[q] <= !launch[q] && ahead[q] == 3'd0;
        moved1[q] <= launch[q] ? ahead[q] == 3'd0 : ahead[q] == 3'd1;
      end
    end
  end

  // The ports get copies of launched of their own, one for their control
  // logic and one for the 64-bit selects and enables, so that the copy in the
  // decision loop stays small and close.
  (* keep *) always_ff @(posedge clk or posedge rst_local)
    if (rst_local) port_launch <= '0;
    else     port_launch <= launch;

  (* keep *) always_ff @(posedge clk or posedge rst_local)
    if (rst_local) port_launch_wide <= '0;
    else     port_launch_wide <= launch;

  // Posts. A head is free of its post when the post is due, when its group
  // is unsettled or has just dropped an entry, or when a peer is down. A peer
  // that goes down counts in the cycle its clear does, so a post made before
  // its drop never holds the head longer. Both this and whether a peer is
  // apart, in another group or down, are registered from the next state of
  // their inputs, which keeps them one LUT from the decision.
  logic [NUM_PORTS-1:0] unsettled;
  logic [NUM_PORTS-1:0] apart [NUM_PORTS];
  logic [1:0]           skip [NUM_PORTS];

  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local) begin
      unsettled  <= '1;
      free       <= '1;
      for (int p = 0; p < NUM_PORTS; p++) begin
        skip[p]  <= '0;
        apart[p] <= '1;
      end
    end else begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        logic quiet, drop_seen, peer_down;
        quiet     = !down[p] && !dropping[p];
        drop_seen = dropped[p];
        peer_down = 1'b0;
        for (int q = 0; q < NUM_PORTS; q++)
          if (same_group[q][p]) begin
            quiet     = quiet && !down[q] && !dropping[q];
            drop_seen = drop_seen || dropped[q];
            peer_down = peer_down || down_next[q];
          end
        unsettled[p]  <= !quiet;
        free[p]       <= posted_next[p] || unsettled[p] || skip[p] != 0 || peer_down;

        // A drop in the group sets the count, each own leave takes one off.
        if (drop_seen)                         skip[p] <= 2'd2;
        else if (launched[p] && skip[p] != 0)  skip[p] <= skip[p] - 1'b1;
      end
      for (int q = 0; q < NUM_PORTS; q++)
        for (int p = 0; p < NUM_PORTS; p++) apart[q][p] <= !same_group[q][p] || down_next[q];
    end
  end

  // Decision. Each pair's answer is worked out for a peer that leaves and for
  // one that stays, and the peer's candidate picks in the last LUTs, as it
  // arrives late. A peer can leave only unmoved. A head that will be dropped
  // is passed over, so the peer then bounds by its next key as if the head
  // were leaving. A head that the sampled keys do not show yet stays in
  // place, which holds the group a few cycles longer after each leave.
  logic [NUM_PORTS-1:0] when_leaving [NUM_PORTS], when_staying [NUM_PORTS], clear [NUM_PORTS];
  logic [NUM_PORTS-1:0] passing;

  assign passing = candidate | head_passed;

  always_comb begin
    for (int q = 0; q < NUM_PORTS; q++) begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        when_staying[q][p] = (moved0[q] && stay0[q][p]) || (moved1[q] && stay1[q][p]);
        when_leaving[q][p] = moved0[q] ? leave0[q][p] : moved1[q] && stay1[q][p];
        clear[q][p] = apart[q][p] || (passing[q] ? when_leaving[q][p] : when_staying[q][p]);
      end
    end

    for (int p = 0; p < NUM_PORTS; p++) begin
      launch[p] = candidate[p] && moved0[p];
      for (int q = 0; q < NUM_PORTS; q++) launch[p] = launch[p] && clear[q][p];
    end
  end

endmodule
