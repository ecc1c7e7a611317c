// Sixteen match rules of one port.
// Each rule judges the four bytes at its offset once four further bytes have arrived,
// so a window that reaches into the FCS never hits. At the end of a good frame a
// walker visits the rules in order, one per cycle, applies the chain bits and pushes
// one increment for each counter index hit, however many rules share it.
module rx_match (
  input  logic        clk,
  input  logic        rst,

  input  logic        cfg_write,
  input  logic [5:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic [31:0] cfg_rdata,

  input  logic        sfd,
  input  logic        byte_valid,
  input  logic [10:0] byte_position,
  input  logic [31:0] window_bytes,

  input  logic        frame_done,
  input  logic        frame_good,
  output logic        snapshot,

  output logic        push_valid,
  output logic [7:0]  push_index,
  output logic        walk_done,
  output logic [15:0] rule_hits
);

  localparam int RULES = 16;

  // rule registers
  logic [10:0] offset  [RULES];
  logic [11:0] trigger [RULES];
  logic [7:0]  index   [RULES];
  logic        chain   [RULES];
  logic        enable  [RULES];
  logic [31:0] value   [RULES];
  logic [31:0] mask    [RULES];

  logic [3:0] cfg_rule;
  assign cfg_rule = cfg_addr[5:2];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      for (int r = 0; r < RULES; r++) begin
        offset[r]  <= '0;
        trigger[r] <= 12'd7;
        index[r]   <= '0;
        chain[r]   <= 1'b0;
        enable[r]  <= 1'b0;
        value[r]   <= '0;
        mask[r]    <= '0;
      end
    end else if (cfg_write) begin
      case (cfg_addr[1:0])
        2'd0: begin
          offset[cfg_rule]  <= cfg_wdata[10:0];
          trigger[cfg_rule] <= {1'b0, cfg_wdata[10:0]} + 12'd7;
          index[cfg_rule]   <= cfg_wdata[23:16];
          chain[cfg_rule]   <= cfg_wdata[24];
          enable[cfg_rule]  <= cfg_wdata[31];
        end
        2'd1:    value[cfg_rule] <= cfg_wdata;
        default: mask[cfg_rule]  <= cfg_wdata;
      endcase
    end
  end

  // read back, one cycle after the address
  logic [31:0] read_ctrl, read_value, read_mask;
  logic [1:0]  read_select;

  always_ff @(posedge clk) begin
    read_ctrl   <= {enable[cfg_rule], 6'd0, chain[cfg_rule], index[cfg_rule], 5'd0, offset[cfg_rule]};
    read_value  <= value[cfg_rule];
    read_mask   <= mask[cfg_rule];
    read_select <= cfg_addr[1:0];
  end

  always_comb begin
    case (read_select)
      2'd0:    cfg_rdata = read_ctrl;
      2'd1:    cfg_rdata = read_value;
      default: cfg_rdata = read_mask;
    endcase
  end

  // window compare
  // Index and chain are kept with the compare result, so each rule is judged wholly by
  // the setting it had when its window closed, even if the host rewrites it later.
  logic [RULES-1:0] window_closes, hit_raw, hit_chain;
  logic [7:0]       hit_index [RULES];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) window_closes <= '0;
    else for (int r = 0; r < RULES; r++) window_closes[r] <= byte_valid && {1'b0, byte_position} == trigger[r];
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      hit_raw   <= '0;
      hit_chain <= '0;
      for (int r = 0; r < RULES; r++) hit_index[r] <= '0;
    end else begin
      if (sfd) hit_raw <= '0;
      for (int r = 0; r < RULES; r++) begin
        if (window_closes[r]) begin
          hit_raw[r]   <= enable[r] && ((window_bytes ^ value[r]) & mask[r]) == 32'd0;
          hit_chain[r] <= chain[r];
          hit_index[r] <= index[r];
        end
      end
    end
  end

  // walker
  logic             busy, armed, walking, candidate_valid, candidate_last;
  logic [3:0]       step;
  logic [RULES-1:0] walk_raw, walk_chain;
  logic [7:0]       walk_index [RULES];
  logic             previous_hit, this_hit;
  logic             candidate_hit;
  logic [7:0]       candidate_index;
  logic [7:0]       counted [RULES];
  logic [RULES-1:0] counted_valid, counted_same;

  assign snapshot = frame_done && !busy;
  assign this_hit = walk_raw[0] && (!walk_chain[0] || previous_hit);

  always_comb begin
    for (int k = 0; k < RULES; k++) counted_same[k] = counted_valid[k] && counted[k] == candidate_index;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      busy            <= 1'b0;
      armed           <= 1'b0;
      walking         <= 1'b0;
      step            <= '0;
      walk_raw        <= '0;
      walk_chain      <= '0;
      for (int r = 0; r < RULES; r++) begin
        walk_index[r] <= '0;
        counted[r]    <= '0;
      end
      previous_hit    <= 1'b1;
      rule_hits       <= '0;
      candidate_valid <= 1'b0;
      candidate_last  <= 1'b0;
      candidate_hit   <= 1'b0;
      candidate_index <= '0;
      counted_valid   <= '0;
      push_valid      <= 1'b0;
      push_index      <= '0;
      walk_done       <= 1'b0;
    end else begin
      push_valid <= 1'b0;
      walk_done  <= 1'b0;

      // The frame is taken before we know it is good, because the next SFD may clear
      // the compare results in the cycle after frame_done.
      if (snapshot) begin
        busy       <= 1'b1;
        armed      <= 1'b1;
        walk_raw   <= hit_raw;
        walk_chain <= hit_chain;
        walk_index <= hit_index;
      end

      if (armed) begin
        armed         <= 1'b0;
        walking       <= frame_good;
        busy          <= frame_good;
        step          <= '0;
        previous_hit  <= 1'b1;
        counted_valid <= '0;
      end

      // chain, one rule per cycle
      if (walking) begin
        previous_hit <= this_hit;
        rule_hits    <= {this_hit, rule_hits[RULES-1:1]};
        walk_raw     <= walk_raw >> 1;
        walk_chain   <= walk_chain >> 1;
        for (int r = 0; r < RULES - 1; r++) walk_index[r] <= walk_index[r+1];
        step <= step + 1'b1;
        if (step == 4'(RULES - 1)) walking <= 1'b0;
      end
      candidate_valid <= walking;
      candidate_last  <= walking && step == 4'(RULES - 1);
      candidate_hit   <= this_hit;
      candidate_index <= walk_index[0];

      // one increment per index
      if (candidate_valid) begin
        push_valid <= candidate_hit && !(|counted_same) && candidate_index >= 8'd10;
        push_index <= candidate_index;
        if (candidate_hit) begin
          for (int k = 1; k < RULES; k++) counted[k] <= counted[k-1];
          counted[0]    <= candidate_index;
          counted_valid <= {counted_valid[RULES-2:0], 1'b1};
        end
      end
      if (candidate_last) begin
        walk_done <= 1'b1;
        busy      <= 1'b0;
      end
    end
  end

endmodule
