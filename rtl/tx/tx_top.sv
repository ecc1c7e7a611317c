// Transmit side of the tester: time base, launch planner and four ports.
// The planner, which is the arbiter with each port's copy beside it, takes each
// decision LEAD cycles ahead of its launch cycle and names that cycle. Every
// port starts the frame when its own time copy reaches it, so launches decided
// together leave together whatever the length of each port's link.
module tx_top
  import jcr_pkg::*;
#(
  parameter logic [NUM_PORTS-1:0] EXTRA_STAGE = '0
) (
  input  logic                  clk_tx,
  input  logic                  rst_tx,
  input  logic                  rst_time,

  input  logic                  reg_valid,
  input  reg_req_t              reg_req,
  output logic                  reg_resp_valid,
  output reg_resp_t             reg_resp,

  output logic [TICK_W-1:0]     tick,
  output logic                  time_valid,
  output logic [LOADS_W-1:0]    time_loads,

  input  logic                  clk_sched,
  input  logic                  rst_sched,
  input  logic                  ring_wr_valid   [NUM_PORTS],
  input  logic                  ring_wr_epoch   [NUM_PORTS],
  input  ring_entry_t           ring_wr_entry   [NUM_PORTS],
  output logic                  ring_up         [NUM_PORTS],
  output logic                  ring_epoch      [NUM_PORTS],
  output logic [RING_PTR_W:0]   ring_freed      [NUM_PORTS],
  input  logic                  wm_valid        [NUM_PORTS],
  input  logic [TIME_W-1:0]     wm_value        [NUM_PORTS],
  input  logic [LOADS_W-1:0]    wm_loads,
  input  logic                  post_valid      [NUM_PORTS],
  output logic                  post_ready      [NUM_PORTS],
  input  launch_post_t          post            [NUM_PORTS],
  output logic                  rep_valid,
  input  logic                  rep_ready,
  output launch_report_t        rep,
  input  logic                  any_enabled,
  input  logic [7:0]            group_map,

  input  logic                  flush,

  output logic                  line_req_valid      [NUM_PORTS],
  input  logic                  line_req_ready      [NUM_PORTS],
  output logic [20:0]           line_req_line       [NUM_PORTS],
  output logic [1:0]            line_req_first_unit [NUM_PORTS],
  output logic [1:0]            line_req_unit_count [NUM_PORTS],
  output logic [9:0]            line_req_buf_unit   [NUM_PORTS],
  output logic [4:0]            line_req_slot       [NUM_PORTS],

  input  logic                  clk_mem,
  input  logic                  rst_mem,
  input  logic                  buf_wr_en       [NUM_PORTS],
  input  logic [11:0]           buf_wr_addr     [NUM_PORTS],
  input  logic [31:0]           buf_wr_data     [NUM_PORTS],
  input  logic                  line_retired    [NUM_PORTS],

  input  logic                  clk_rx          [NUM_PORTS],
  input  logic                  rst_rx          [NUM_PORTS],
  input  logic                  link_up         [NUM_PORTS],
  input  logic                  rx_gigabit      [NUM_PORTS],
  input  logic                  pause_valid     [NUM_PORTS],
  input  logic [15:0]           pause_quanta    [NUM_PORTS],
  input  logic                  rx_clock_present [NUM_PORTS],

  output logic                  rgmii_txc       [NUM_PORTS],
  output logic                  rgmii_tx_ctl    [NUM_PORTS],
  output logic [3:0]            rgmii_txd       [NUM_PORTS],

  output logic [NUM_PORTS-1:0]  port_gigabit,

  output logic                  launch_pulse    [NUM_PORTS],
  output logic                  pause_applied   [NUM_PORTS],
  output logic                  link_event      [NUM_PORTS]
);

  // reset copies
  logic rst_tx_local, rst_time_local;

  reset_copy tx_reset   (.clk(clk_tx), .rst_in(rst_tx),   .rst_out(rst_tx_local));
  reset_copy time_reset (.clk(clk_tx), .rst_in(rst_time), .rst_out(rst_time_local));

  localparam int LEAD  = 7;
  // Certain drops leave from 2,600 cycles (20,800 ns) before their s, five
  // cycles for each of the 520 entries a port can hold.
  localparam int DROP_LEAD = 2600;
  localparam int KEY_W = TIME_W + RANK_W;

  // static configuration from sched
  logic       any_enabled_tx;
  logic [7:0] group_map_tx;

  sync_bits #(.WIDTH(9)) config_sync (
    .clk(clk_tx), .rst(rst_tx_local), .d({any_enabled, group_map}), .q({any_enabled_tx, group_map_tx})
  );

  logic flush_tx;
  sync_bits #(.WIDTH(1), .RESET_VALUE(1'b1)) flush_sync (.clk(clk_tx), .rst(rst_tx_local), .d(flush), .q(flush_tx));

  // Time base. It takes rst_time, asserted only at power-up and PLL lock, so a
  // tx soft reset leaves it running. Leaving reset is handled as a load of 0.
  logic              time_load;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [TIME_W-1:0] time_set;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [TIME_W-1:0] now_ns;
  logic [1:0]        freeze;
  logic [5:0]        settle;
  logic [2:0]        phase;
  logic [TICK_W-1:0] tick_next;

  always_comb begin
    if (time_load)       tick_next = time_set[TIME_W-1:3];
    else if (freeze != 0) tick_next = tick;
    else                 tick_next = tick + 1'b1;
  end

  // The phase within the 40 ns grid is tick mod 5, and 16 mod 5 is 1, so the
  // hex digits of a loaded value are summed while the count is held. The sum
  // is reduced mod 5 by table in two registered steps, which the three frozen
  // cycles allow.
  function automatic logic [191:0] mod5_table();
    for (int i = 0; i < 64; i++) mod5_table[3*i +: 3] = 3'(i % 5);
  endfunction

  localparam logic [191:0] MOD5 = mod5_table();

  logic [5:0] digit_part [4];
  logic [2:0] digit_mod [4];
  logic [5:0] digit_total;
  logic [2:0] digit_phase;

  always_comb begin
    for (int g = 0; g < 3; g++)
      digit_part[g] = 6'(tick[16*g +: 4]) + 6'(tick[16*g+4 +: 4]) + 6'(tick[16*g+8 +: 4]) + 6'(tick[16*g+12 +: 4]);
    digit_part[3] = 6'(tick[48 +: 4]) + 6'(tick[52 +: 4]) + 6'(tick[56 +: 4]) + 6'(tick[TICK_W-1:60]);
  end

  always_ff @(posedge clk_tx) begin
    for (int g = 0; g < 4; g++) digit_mod[g] <= MOD5[3*digit_part[g] +: 3];
  end

  assign digit_total = 6'(digit_mod[0]) + 6'(digit_mod[1]) + 6'(digit_mod[2]) + 6'(digit_mod[3]);

  always_ff @(posedge clk_tx) digit_phase <= MOD5[3*digit_total +: 3];

  always_ff @(posedge clk_tx or posedge rst_time_local) begin
    if (rst_time_local) begin
      tick       <= '0;
      freeze     <= 2'd3;
      settle     <= '1;
      time_valid <= 1'b0;
      phase      <= '0;
    end else begin
      tick <= tick_next;

      if (time_load) begin
        freeze     <= 2'd3;
        settle     <= '1;
        time_valid <= 1'b0;
      end else if (freeze != 0) begin
        freeze <= freeze - 1'b1;
      end else if (settle != 0) begin
        settle <= settle - 1'b1;
      end else begin
        time_valid <= 1'b1;
      end

      if (freeze == 2'd1) phase <= digit_phase;
      else if (freeze == 0) phase <= phase == 3'd4 ? 3'd0 : phase + 3'd1;
    end
  end

  assign now_ns = {tick, 3'b000};

  // Loads are counted in Gray code, so the scheduler can take the count through
  // a level synchronizer and tag its watermarks with it.
  logic [LOADS_W-1:0] loads_next;

  always_ff @(posedge clk_tx or posedge rst_time_local) begin
    if (rst_time_local) loads_next <= LOADS_W'(1);
    else if (time_load) loads_next <= loads_next + 1'b1;
  end

  always_ff @(posedge clk_tx or posedge rst_time_local) begin
    if (rst_time_local) time_loads <= '0;
    else if (time_load) time_loads <= loads_next ^ (loads_next >> 1);
  end

  // Each port and each planner copy gets its own copy of the phase to keep
  // the fan-out local. The next decision time is a 100 Mb/s grid point when
  // tick + LEAD + 1 is a multiple of 5. The copies are marked keep on their
  // blocks, since equal registers are merged otherwise.
  /* verilator lint_off MULTIDRIVEN */
  logic [2:0] port_phase [NUM_PORTS], plan_phase [NUM_PORTS];
  /* verilator lint_on MULTIDRIVEN */

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_phase
    logic rst_port_phase, rst_plan_phase;

    reset_copy port_phase_reset (.clk(clk_tx), .rst_in(rst_time), .rst_out(rst_port_phase));
    reset_copy plan_phase_reset (.clk(clk_tx), .rst_in(rst_time), .rst_out(rst_plan_phase));

    // Each copy also keeps its own freeze count and digit sum, equal to the
    // central ones, so that no register of the time base drives all eight.
    logic [1:0] port_freeze, plan_freeze;
    logic [2:0] port_digit, plan_digit;

    (* keep *) always_ff @(posedge clk_tx or posedge rst_time_local)
      if (rst_time_local) port_freeze <= 2'd3;
      else if (time_load) port_freeze <= 2'd3;
      else if (port_freeze != 0) port_freeze <= port_freeze - 1'b1;

    (* keep *) always_ff @(posedge clk_tx or posedge rst_time_local)
      if (rst_time_local) plan_freeze <= 2'd3;
      else if (time_load) plan_freeze <= 2'd3;
      else if (plan_freeze != 0) plan_freeze <= plan_freeze - 1'b1;

    (* keep *) always_ff @(posedge clk_tx) port_digit <= MOD5[3*digit_total +: 3];
    (* keep *) always_ff @(posedge clk_tx) plan_digit <= MOD5[3*digit_total +: 3];

    (* keep *) always_ff @(posedge clk_tx or posedge rst_port_phase)
      if (rst_port_phase) port_phase[p] <= '0;
      else if (port_freeze == 2'd1) port_phase[p] <= port_digit;
      else if (port_freeze == 0) port_phase[p] <= port_phase[p] == 3'd4 ? 3'd0 : port_phase[p] + 3'd1;

    (* keep *) always_ff @(posedge clk_tx or posedge rst_plan_phase)
      if (rst_plan_phase) plan_phase[p] <= '0;
      else if (plan_freeze == 2'd1) plan_phase[p] <= plan_digit;
      else if (plan_freeze == 0) plan_phase[p] <= plan_phase[p] == 3'd4 ? 3'd0 : plan_phase[p] + 3'd1;
  end

  // time valid for each planner copy, equal to time_valid
  logic [NUM_PORTS-1:0] plan_time_valid;

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_time_valid
    (* keep *) always_ff @(posedge clk_tx or posedge rst_time_local)
      if (rst_time_local) plan_time_valid[p] <= 1'b0;
      else if (time_load) plan_time_valid[p] <= 1'b0;
      else if (freeze == 0 && settle == 0) plan_time_valid[p] <= 1'b1;
  end

`ifndef SYNTHESIS
  /* verilator lint_off SYNCASYNCNET */
  // the copies must never differ from the time base they stand for
  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_copy_check
    always_ff @(posedge clk_tx)
      if (!rst_time_local && (plan_time_valid[p] != time_valid
                              || g_phase[p].port_freeze != freeze || g_phase[p].plan_freeze != freeze
                              || g_phase[p].port_digit != digit_phase || g_phase[p].plan_digit != digit_phase))
        $error("tx_top: port %0d time base copy differs", p);
  end
  /* verilator lint_on SYNCASYNCNET */
`endif

  // The ports' time copies are loaded in the first cycle after a load or a
  // reset in which the count steps, with the tick it holds then.
  logic copy_load;

  always_ff @(posedge clk_tx or posedge rst_time_local)
    if (rst_time_local) copy_load <= 1'b0;
    else          copy_load <= freeze == 2'd1 && !time_load;

  // Every port counts its own decision times (decide_time is LEAD cycles,
  // decide_far LEAD + 3 and decide_early DROP_LEAD more ahead of the count),
  // so only the load is broadcast. The load values are summed a cycle ahead,
  // which is safe because time_set is written by an access of its own before
  // the one that loads it.
  localparam logic [TICK_W-1:0] DECIDE_AHEAD = TICK_W'(LEAD);
  localparam logic [TICK_W-1:0] FAR_AHEAD    = TICK_W'(LEAD + 3);
  localparam logic [TICK_W-1:0] EARLY_AHEAD  = FAR_AHEAD + TICK_W'(DROP_LEAD);

  logic [TICK_W-1:0] decide_load, far_load, early_load;

  always_ff @(posedge clk_tx) begin
    decide_load <= time_set[TIME_W-1:3] + DECIDE_AHEAD;
    far_load    <= time_set[TIME_W-1:3] + FAR_AHEAD;
    early_load  <= time_set[TIME_W-1:3] + EARLY_AHEAD;
  end


  // registers
  logic [NUM_PORTS-1:0] gigabit, tx_enable;
  logic                 profile_valid, profile_write;
  logic [8:0]           profile_word;
  logic [31:0]          profile_wdata;
  logic [1:0]           profile_answered;
  logic [31:0]          profile_rdata [2];
  logic [NUM_PORTS-1:0] sent_event, short_gap_event, dropped_event, pause_event, late_event, mismatch_event;
  logic [11:0]          sent_bytes [NUM_PORTS];
  logic [4:0]           status [NUM_PORTS];
  logic [NUM_PORTS-1:0] sending;

  tx_regs regs (
    .clk(clk_tx), .rst(rst_tx),
    .reg_valid(reg_valid), .reg_req(reg_req), .reg_resp_valid(reg_resp_valid), .reg_resp(reg_resp),
    .now_ns(now_ns), .time_valid(time_valid), .any_enabled(any_enabled_tx),
    .time_load(time_load), .time_set(time_set),
    .gigabit(gigabit), .tx_enable(tx_enable),
    .sent_event(sent_event), .sent_bytes(sent_bytes), .short_gap_event(short_gap_event),
    .dropped_event(dropped_event), .pause_event(pause_event), .late_event(late_event),
    .mismatch_event(mismatch_event), .status(status), .sending(sending),
    .profile_valid(profile_valid), .profile_write(profile_write), .profile_word(profile_word),
    .profile_wdata(profile_wdata), .profile_answered(profile_answered), .profile_rdata(profile_rdata[0])
  );

  // Rewrite profiles, one table on each side of the die for its two ports.
  // Host accesses go to both, and reads are answered from the first.
  logic [NUM_PORTS-1:0]       profile_claim;
  logic [NUM_PORTS-1:0][9:0]  profile_addr;
  logic [NUM_PORTS-1:0][15:0] profile_data;

  for (genvar side = 0; side < 2; side++) begin : g_profile
    tx_profile profiles (
      .clk(clk_tx), .rst(rst_tx),
      .host_valid(profile_valid), .host_write(profile_write), .host_word(profile_word),
      .host_wdata(profile_wdata), .host_answered(profile_answered[side]), .host_rdata(profile_rdata[side]),
      .claim(profile_claim[2*side +: 2]), .read_addr(profile_addr[2*side +: 2]),
      .read_data(profile_data[2*side +: 2])
    );
  end

`ifndef SYNTHESIS
  // a host access must never take a table in a cycle one of its ports reads it
  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_profile_check
    always_ff @(posedge clk_tx)
      if (!rst_tx && g_profile[p / 2].profiles.grant && g_port[p].port.profile_reading)
        $error("tx_top: host access to the profile table while port %0d reads it", p);
  end
`endif

  assign port_gigabit = gigabit;

  // planner
  port_word_t           port_out [NUM_PORTS], port_in [NUM_PORTS];
  decision_t            decision_out [NUM_PORTS], decision_in [NUM_PORTS];
  logic [1:0]           plan_status [NUM_PORTS];
  logic [2:0]           port_status [NUM_PORTS];
  logic [NUM_PORTS-1:0] next_on_grid, launch, link_changed;

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_grid
    assign next_on_grid[p] = gigabit[p] || plan_phase[p] == 3'((9 - LEAD % 5) % 5);
  end

  tx_planner #(.KEY_W(KEY_W), .DECIDE_START(DECIDE_AHEAD), .FAR_START(FAR_AHEAD), .EARLY_START(EARLY_AHEAD)) planner (
    .clk_sched(clk_sched), .rst_sched(rst_sched),
    .post_valid(post_valid), .post_ready(post_ready), .post(post),
    .rep_valid(rep_valid), .rep_ready(rep_ready), .rep(rep),
    .clk_tx(clk_tx), .rst_tx(rst_tx), .rst_time(rst_time), .flush(flush_tx), .group_map(group_map_tx),
    .time_load(time_load), .decide_load(decide_load), .far_load(far_load), .early_load(early_load),
    .time_valid(plan_time_valid),
    .time_loads(time_loads),
    .next_on_grid(next_on_grid), .gigabit(gigabit),
    .port_in(port_in), .decision(decision_out),
    .launch_pulse(launch), .sent_event(sent_event), .sent_bytes(sent_bytes),
    .short_gap_event(short_gap_event), .dropped_event(dropped_event), .pause_event(pause_event),
    .late_event(late_event), .status(plan_status), .link_event(link_changed)
  );

  // Links between the planner and each port, three registers each way: the
  // sender's own, one midway and one at the receiver, and one more on a port
  // given an extra stage. Only the valid and restart bits take the reset. The
  // lead covers one extra stage, and the port's time copy takes the same depth.
  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_link
    localparam int STAGES = EXTRA_STAGE[p] ? 3 : 2;

    logic [3:0] port_control [STAGES];
    logic [1:0] decision_control [STAGES];
    port_word_t port_data [STAGES];
    decision_t  decision_data [STAGES];

    always_ff @(posedge clk_tx or posedge rst_tx_local) begin
      if (rst_tx_local) begin
        for (int i = 0; i < STAGES; i++) begin
          port_control[i]     <= 4'b0010;
          decision_control[i] <= 2'b01;
        end
      end else begin
        port_control[0]     <= {port_out[p].entry_valid, port_out[p].mark_valid, port_out[p].restart,
                                port_out[p].pause_valid};
        decision_control[0] <= {decision_out[p].valid, decision_out[p].restart};
        for (int i = 1; i < STAGES; i++) begin
          port_control[i]     <= port_control[i-1];
          decision_control[i] <= decision_control[i-1];
        end
      end
    end

    always_ff @(posedge clk_tx) begin
      port_data[0]     <= port_out[p];
      decision_data[0] <= decision_out[p];
      for (int i = 1; i < STAGES; i++) begin
        port_data[i]     <= port_data[i-1];
        decision_data[i] <= decision_data[i-1];
      end
    end

    always_comb begin
      port_in[p]             = port_data[STAGES-1];
      port_in[p].entry_valid = port_control[STAGES-1][3];
      port_in[p].mark_valid  = port_control[STAGES-1][2];
      port_in[p].restart     = port_control[STAGES-1][1];
      port_in[p].pause_valid = port_control[STAGES-1][0];
      decision_in[p]         = decision_data[STAGES-1];
      decision_in[p].valid   = decision_control[STAGES-1][1];
      decision_in[p].restart = decision_control[STAGES-1][0];
    end
  end

  // ports
  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port
    tx_port #(.TIME_DEPTH(EXTRA_STAGE[p] ? 4 : 3)) port (
      .clk_sched(clk_sched), .rst_sched(rst_sched),
      .ring_wr_valid(ring_wr_valid[p]), .ring_wr_epoch(ring_wr_epoch[p]), .ring_wr_entry(ring_wr_entry[p]),
      .ring_up(ring_up[p]), .ring_epoch(ring_epoch[p]), .ring_freed(ring_freed[p]),
      .wm_valid(wm_valid[p]), .wm_value(wm_value[p]), .wm_loads(wm_loads),
      .clk_tx(clk_tx), .rst_tx(rst_tx), .flush(flush_tx),
      .time_copy_load(copy_load), .time_copy_tick(tick),
      .phase(port_phase[p]), .gigabit(gigabit[p]), .tx_enable(tx_enable[p]),
      .clk_rx(clk_rx[p]), .rst_rx(rst_rx[p]), .link_up_rx(link_up[p]), .gigabit_rx(rx_gigabit[p]),
      .pause_valid_rx(pause_valid[p]), .pause_quanta_rx(pause_quanta[p]),
      .rx_clock_present(rx_clock_present[p]),
      .line_req_valid(line_req_valid[p]), .line_req_ready(line_req_ready[p]),
      .line_req_line(line_req_line[p]), .line_req_first_unit(line_req_first_unit[p]),
      .line_req_unit_count(line_req_unit_count[p]), .line_req_buf_unit(line_req_buf_unit[p]),
      .line_req_slot(line_req_slot[p]),
      .clk_mem(clk_mem), .rst_mem(rst_mem),
      .buf_wr_en(buf_wr_en[p]), .buf_wr_addr(buf_wr_addr[p]), .buf_wr_data(buf_wr_data[p]),
      .line_retired(line_retired[p]),
      .plan_out(port_out[p]), .decision(decision_in[p]),
      .profile_claim(profile_claim[p]), .profile_addr(profile_addr[p]), .profile_data(profile_data[p]),
      .status(port_status[p]), .sending(sending[p]), .tag_mismatch(mismatch_event[p]),
      .rgmii_txc(rgmii_txc[p]), .rgmii_tx_ctl(rgmii_tx_ctl[p]), .rgmii_txd(rgmii_txd[p])
    );

    assign status[p]        = {port_status[p][2], plan_status[p], port_status[p][1:0]};
    assign launch_pulse[p]  = launch[p];
    assign pause_applied[p] = pause_event[p];
    assign link_event[p]    = link_changed[p];
  end

endmodule
