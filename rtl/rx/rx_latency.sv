// Latency rule of one port: arrival time, latency and histogram bin.
// The arrival time is the rx time base at the SFD, held from the frame end until the
// match walker has read the 8 stamp bytes. The 64-bit latency is then formed from the
// two stamp halves over four cycles, and the frame counts as stamped once the walker
// reports that the named rule hit.
module rx_latency (
  input  logic        clk,
  input  logic        rst,
  input  logic        wipe,

  input  logic        cfg_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] cfg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] cfg_rdata,

  input  logic [63:0] now_ns,
  input  logic        time_valid,
  input  logic        gigabit,

  input  logic        sfd,
  output logic [10:0] stamp_offset,
  input  logic        stamp_fits,
  input  logic        stamp_high_valid,
  input  logic        stamp_low_valid,
  input  logic [31:0] stamp_half,

  input  logic        snapshot,
  input  logic        walk_done,
  input  logic [15:0] rule_hits,

  output logic        stamped,
  output logic        rejected,
  output logic        push_valid,
  output logic [4:0]  push_bin
);

  logic rst_local;

  reset_copy local_reset (.clk(clk), .rst_in(rst), .rst_out(rst_local));

  // LAT_CTRL
  // No reset, so the setting survives a cable pull. The port wipes it before it
  // takes any frame after power-up.
  logic [3:0] stamp_rule;
  logic       stamp_enable;

  always_ff @(posedge clk) begin
    if (wipe) begin
      stamp_offset <= '0;
      stamp_rule   <= '0;
      stamp_enable <= 1'b0;
    end else if (cfg_write) begin
      stamp_offset <= cfg_wdata[10:0];
      stamp_rule   <= cfg_wdata[19:16];
      stamp_enable <= cfg_wdata[31];
    end
  end

  assign cfg_rdata = {stamp_enable, 11'd0, stamp_rule, 5'd0, stamp_offset};

  // arrival time
  // The time base is delayed by one cycle to meet the registered SFD, which keeps the
  // SFD decode off the enables of the 64 capture flip-flops.
  logic [63:0] now_delayed, arrival_now, held_arrival;
  logic        valid_delayed, gigabit_delayed, sfd_delayed;
  logic        arrival_valid, arrival_gigabit;

  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local) begin
      sfd_delayed   <= 1'b0;
      arrival_valid <= 1'b0;
    end else begin
      sfd_delayed <= sfd;
      if (sfd_delayed) arrival_valid <= valid_delayed;
    end
  end

  always_ff @(posedge clk) begin
    now_delayed     <= now_ns;
    valid_delayed   <= time_valid;
    gigabit_delayed <= gigabit;
    if (sfd_delayed) begin
      arrival_now     <= now_delayed;
      arrival_gigabit <= gigabit_delayed;
    end
  end

  // latency in halves
  // L = arrival - stamp first, then less 8 byte times, so that both ends refer to
  // the first preamble byte.
  logic        held_enable, held_time_valid, held_gigabit;
  logic [3:0]  held_rule;
  logic [32:0] difference_low, latency_low;
  logic [31:0] difference_high;
  logic [1:0]  borrows;
  // The low three bits of the latency fall inside bin 0 and are not looked at.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] latency;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        negative, overflow;
  logic [31:0] quotient;
  logic [7:0]  group_any;
  logic [1:0]  group_position [8];
  logic [4:0]  bin;

  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local) begin
      held_enable     <= 1'b0;
      held_time_valid <= 1'b0;
    end else if (snapshot) begin
      held_enable     <= stamp_enable;
      held_time_valid <= arrival_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (snapshot) begin
      held_arrival <= arrival_now;
      held_gigabit <= arrival_gigabit;
      held_rule    <= stamp_rule;
    end
    if (stamp_high_valid) difference_high <= held_arrival[63:32] - stamp_half;
    if (stamp_low_valid)  difference_low  <= {1'b0, held_arrival[31:0]} - {1'b0, stamp_half};
    latency_low <= {1'b0, difference_low[31:0]} - (held_gigabit ? 33'd64 : 33'd640);
  end

  // The halves only change at the stamp strobes, so the latency below is steady
  // from two cycles after the low half until the next walk.
  assign borrows = {1'b0, difference_low[32]} + {1'b0, latency_low[32]};
  assign latency = {difference_high - {30'd0, borrows}, latency_low[31:0]};

  // bin = position of the highest set bit of latency / 8, plus one, found four bits at a time
  assign quotient = {2'b00, latency[32:3]};

  always_ff @(posedge clk) begin
    negative <= latency[63];
    overflow <= |latency[62:33];
    for (int g = 0; g < 8; g++) begin
      group_any[g]      <= |quotient[4*g +: 4];
      group_position[g] <= quotient[4*g+3] ? 2'd3 : quotient[4*g+2] ? 2'd2 : quotient[4*g+1] ? 2'd1 : 2'd0;
    end
    bin <= 5'd0;
    for (int g = 0; g < 8; g++) if (group_any[g]) bin <= 5'(4 * g) + 5'(group_position[g]) + 5'd1;
    if (overflow) bin <= 5'd31;
  end

  // result
  logic stamp_hit;
  assign stamp_hit = held_enable && stamp_fits && rule_hits[held_rule];

  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local) begin
      stamped    <= 1'b0;
      rejected   <= 1'b0;
      push_valid <= 1'b0;
    end else begin
      stamped    <= walk_done && stamp_hit;
      rejected   <= walk_done && stamp_hit && (negative || !held_time_valid);
      push_valid <= walk_done && stamp_hit && !negative && held_time_valid;
    end
  end

  always_ff @(posedge clk) begin
    push_bin <= bin;
  end

endmodule
