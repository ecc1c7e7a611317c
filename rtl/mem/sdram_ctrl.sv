// Controller for one 16M x 32 SDR SDRAM channel at CAS latency 3. Bursts
// leave a four-entry queue in order and rows stay open, while the entries
// behind the running burst precharge and activate their own banks. The mode
// register sets full-page bursts, which we cut to length with the next
// READ/WRITE, a BURST TERMINATE or, for a read followed by a row miss in the
// same bank, its PRECHARGE. The command bus stays free during every transfer
// (a burst length of 1 would fill it with one READ per word).
module sdram_ctrl
  import mem_pkg::*;
#(
  parameter int INIT_CYCLES    = 13400,   // 100 us at 133.33 MHz, rounded up
  parameter int REFRESH_CYCLES = 1024,    // 7.68 us
  parameter int READ_CAPTURE   = 4,
  parameter int RETURN_DEPTH   = 32
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        req_valid,
  output logic        req_ready,
  input  chan_req_t   req,

  output logic [3:0]  write_beat,
  input  logic [31:0] write_word,
  output logic        write_done,

  output logic        ret_valid,
  output logic [7:0]  ret_onehot,
  input  logic [7:0]  source_busy,
  output chan_ret_t   ret,

  output logic        init_done,
  output logic [4:0]  stat_read_words,
  output logic [4:0]  stat_write_words,
  output logic        stat_activate,
  output logic        stat_refresh,

  output sdram_out_t  pins_out,
  input  logic [31:0] dq_in
);

  logic rst_local;

  reset_copy local_reset (.clk(clk), .rst_in(rst), .rst_out(rst_local));

  // part timing in cycles of 7.5 ns
  localparam int T_RCD = 3;
  localparam int T_RP  = 3;
  localparam int T_RC  = 9;
  localparam int T_RAS = 6;
  localparam int T_WR  = 2;
  localparam int T_MRD = 2;
  localparam int T_RFC = 9;

  // A WRITE waits this many cycles after a read burst ends, because the
  // last read word is still on the pins about 6 cycles after the decision
  // to end the burst.
  localparam int READ_TO_WRITE = 6;

  // mode register: full-page burst, sequential, CAS latency 3
  localparam logic [12:0] MODE_WORD = 13'b000_0_00_011_0_111;

  localparam int QUEUE_DEPTH = 4;
  localparam int PIPE_LEN    = READ_CAPTURE + 2;
  localparam int RET_AW      = $clog2(RETURN_DEPTH);

  typedef enum logic [2:0] {
    INIT_WAIT, INIT_PRECHARGE, INIT_REFRESH, INIT_MODE, INIT_SETTLE, RUN
  } init_state_e;

  // request queue
  chan_req_t              queue       [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] queue_valid;
  logic                   queue_pop;

  chan_req_t              queue_next [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] valid_next;

  // One register stage in front of the queue cuts the path from the
  // arbiter. A request is granted only while the queue and the stage hold
  // three or fewer, so the staged request always finds room. The queue
  // fills from the front, so that count is read off two valid bits, and
  // the ready flag is registered from next cycle's state.
  chan_req_t stage;
  logic      stage_valid;

  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local) begin
      stage_valid <= 1'b0;
      req_ready   <= 1'b1;
    end else begin
      stage_valid <= req_valid && req_ready;
      req_ready   <= req_valid && req_ready ? !valid_next[QUEUE_DEPTH-2] : !valid_next[QUEUE_DEPTH-1];
    end
  end

  always_ff @(posedge clk) stage <= req;

  // Source, epoch and tag are only needed when the head issues, so they wait
  // in a small memory in request order instead of moving down the queue.
  // The queue and the stage hold at most five requests.
  logic [19:0] info_mem [8];
  logic [2:0]  info_wr, info_rd;
  logic [2:0]  head_source;
  logic        head_epoch;
  logic [15:0] head_tag;

  always_ff @(posedge clk) begin
    if (req_valid && req_ready) info_mem[info_wr] <= {req.source, req.epoch, req.tag};
  end

  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local) begin
      info_wr <= '0;
      info_rd <= '0;
    end else begin
      if (req_valid && req_ready) info_wr <= info_wr + 1'b1;
      if (queue_pop)              info_rd <= info_rd + 1'b1;
    end
  end

  assign {head_source, head_epoch, head_tag} = info_mem[info_rd];

  // Where the staged request lands, worked out for both outcomes of this
  // cycle, so the pop only drives the last multiplexer.
  logic [QUEUE_DEPTH-1:0] insert_if_pop, insert_if_keep;

  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      insert_if_keep[i] = stage_valid && !queue_valid[i] && (i == 0 || queue_valid[i > 0 ? i - 1 : 0]);
      insert_if_pop[i]  = stage_valid && (i == QUEUE_DEPTH - 1 || !queue_valid[i < QUEUE_DEPTH - 1 ? i + 1 : i])
                       && (i == 0 || queue_valid[i]);
      if (queue_pop) begin
        queue_next[i] = insert_if_pop[i] || i == QUEUE_DEPTH - 1 ? stage : queue[i < QUEUE_DEPTH - 1 ? i + 1 : i];
        valid_next[i] = insert_if_pop[i] || (i < QUEUE_DEPTH - 1 && queue_valid[i < QUEUE_DEPTH - 1 ? i + 1 : i]);
      end else begin
        queue_next[i] = insert_if_keep[i] ? stage : queue[i];
        valid_next[i] = insert_if_keep[i] || queue_valid[i];
      end
    end
  end

  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local) queue_valid <= '0;
    else     queue_valid <= valid_next;
  end

  always_ff @(posedge clk) queue <= queue_next;

  // How long each entry's bank must stay open after its READ/WRITE, kept
  // beside the queue so the precharge timer update needs no adder
  logic [4:0] queue_hold [QUEUE_DEPTH];
  logic [4:0] stage_hold;

  assign stage_hold = stage.write ? {1'b0, stage.last_word} + 5'(T_WR - 1) : {1'b0, stage.last_word};

  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (queue_pop) queue_hold[i] <= insert_if_pop[i] || i == QUEUE_DEPTH - 1 ? stage_hold
                                    : queue_hold[i < QUEUE_DEPTH - 1 ? i + 1 : i];
      else           queue_hold[i] <= insert_if_keep[i] ? stage_hold : queue_hold[i];
    end
  end

  // bank state
  logic        bank_open    [4];
  logic [12:0] bank_row     [4];
  logic [3:0]  wait_act     [4];   // until ACTIVATE (tRC, tRP, tRFC)
  logic [1:0]  wait_rw      [4];   // until READ/WRITE (tRCD)
  logic [4:0]  wait_pre     [4];   // until PRECHARGE (tRAS, burst end, tWR)
  logic [2:0]  wait_turn;          // until WRITE after a read

  // burst in progress: it must be cut with READ/WRITE, TERMINATE or a
  // PRECHARGE of its bank in the cycle where burst_end is set
  logic       burst_active;
  logic       burst_read;
  logic [3:0] burst_select;
  logic       idle_bus, slot_free, read_cut, burst_cut;
  logic [3:0] burst_left;
  logic       burst_end;

  logic [RET_AW:0] credits;
  logic [RET_AW:0] credits_next;
  logic            credit_ok;
  logic            read_q;
  logic [4:0]      read_words_q, read_debit;

  // init and refresh
  logic        run;
  init_state_e init_state;
  logic        init_second;
  logic [13:0] timer;          // init waits, then the refresh interval
  logic        refresh_zero;   // timer is zero while running
  logic        refresh_one;    // timer is one while running
  logic        refresh_due;

  // One-hot command of this cycle. The take_* terms are mutually exclusive
  // while running, and the init sequence only issues while run is low.
  logic        take_rw, take_plan, take_precharge_all, take_refresh;
  logic        init_fire, init_precharge, init_refresh, init_mode;
  logic        cmd_activate, cmd_precharge, cmd_precharge_all, cmd_refresh, cmd_mode;
  logic        issue_read, issue_write;
  logic [3:0]  head_select, activate_bank, precharge_bank, burst_bank;

  // Queue entry status. Each cycle we compare every entry with the bank
  // table and register the result, so the command choice only sees flags.
  // The flags lag the bank table, so a bank that took an ACTIVATE or
  // PRECHARGE in the last two cycles is skipped. That costs nothing, because
  // tRCD and tRP keep the next command to that bank three cycles away.
  logic [1:0]             entry_hit;            // head and the entry behind it
  logic [QUEUE_DEPTH-1:0] entry_first;
  logic [QUEUE_DEPTH-1:0] need_pre, need_act;   // first in its bank and needing PRECHARGE or ACTIVATE
  logic [QUEUE_DEPTH-1:0] hit_next, open_next, first_next;
  logic [QUEUE_DEPTH-1:0] calc_hit, calc_open, first_keep, first_pop;
  logic                   stage_open;
  logic [3:0]             rw_ready;  // untouched last cycle and past tRCD next cycle
  logic [3:0]             blocked;   // banks that took any command last cycle

  // Row compares run a cycle ahead into match, one bit per entry and bank,
  // which moves with the queue. After an ACTIVATE, match still holds the old
  // row for a cycle, so act_last marks the bank and the hit is taken from
  // the bank's first entry instead, which is the entry the row was opened
  // for. The other entries of that bank may show the old row for that cycle,
  // which is harmless, because they cannot go before the first entry and
  // tRCD keeps the bank from any READ or WRITE for two more cycles. An entry
  // from the stage starts with no match and is young for a cycle, so it has
  // no hit and is not first in its bank until its own compare is in. That
  // delays it by two cycles, which shows only when the queue was empty, and
  // keeps the compare off the insert multiplexer.
  logic [3:0]             match [QUEUE_DEPTH];
  logic [3:0]             match_next [QUEUE_DEPTH];
  logic [3:0]             act_last;
  logic [QUEUE_DEPTH-1:0] young;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int i = 0; i < QUEUE_DEPTH; i++) match_next[i][b] = queue_valid[i] && bank_row[b] == queue[i].row;
    end
  end

  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local) act_last <= '0;
    else     act_last <= activate_bank;
  end

  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local) begin
      young <= '0;
    end else begin
      for (int i = 0; i < QUEUE_DEPTH; i++) young[i] <= queue_pop ? insert_if_pop[i] : insert_if_keep[i];
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (queue_pop) match[i] <= i < QUEUE_DEPTH - 1 ? match_next[i < QUEUE_DEPTH - 1 ? i + 1 : i] : 4'b0000;
      else           match[i] <= match_next[i];
    end
  end

  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      calc_hit[i]   = bank_open[queue[i].bank]
                   && (match[i][queue[i].bank] || act_last[queue[i].bank] && entry_first[i]);
      calc_open[i]  = bank_open[queue[i].bank];
      first_keep[i] = 1'b1;
      first_pop[i]  = 1'b1;
      for (int j = 0; j < i; j++) begin
        if (queue_valid[j] && queue[j].bank == queue[i].bank) begin
          first_keep[i] = 1'b0;
          if (j > 0) first_pop[i] = 1'b0;
        end
      end
    end

    stage_open = bank_open[stage.bank];
  end

  // First is only ever set on a valid, settled entry, so the plan needs no
  // other qualifier, and the plan's two cases are registered here as well.
  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (queue_pop ? insert_if_pop[i] : insert_if_keep[i]) begin
        hit_next[i]   = 1'b0;
        open_next[i]  = stage_open;
        first_next[i] = 1'b0;
      end else if (queue_pop) begin
        if (i < QUEUE_DEPTH - 1) begin
          hit_next[i]   = calc_hit[i < QUEUE_DEPTH - 1 ? i + 1 : i] && !young[i < QUEUE_DEPTH - 1 ? i + 1 : i];
          open_next[i]  = calc_open[i < QUEUE_DEPTH - 1 ? i + 1 : i];
          first_next[i] = first_pop[i < QUEUE_DEPTH - 1 ? i + 1 : i] && queue_valid[i < QUEUE_DEPTH - 1 ? i + 1 : i]
                       && !young[i < QUEUE_DEPTH - 1 ? i + 1 : i];
        end else begin
          hit_next[i]   = 1'b0;
          open_next[i]  = 1'b0;
          first_next[i] = 1'b0;
        end
      end else begin
        hit_next[i]   = calc_hit[i] && !young[i];
        open_next[i]  = calc_open[i];
        first_next[i] = first_keep[i] && queue_valid[i] && !young[i];
      end
    end
  end

  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local) begin
      entry_hit   <= '0;
      entry_first <= '0;
      need_pre    <= '0;
      need_act    <= '0;
    end else begin
      entry_hit   <= hit_next[1:0];
      entry_first <= first_next;
      need_pre    <= first_next & open_next & ~hit_next;
      need_act    <= first_next & ~open_next;
    end
  end

  // head of the queue
  logic [1:0] head_bank;
  logic [4:0] head_words;

  assign head_bank  = queue[0].bank;
  assign head_words = {1'b0, queue[0].last_word} + 5'd1;

  // head_go says the head may take READ/WRITE now. It is worked out a cycle
  // ahead for both outcomes of the current choice, so the choice only picks
  // one of two registered answers. The plan is registered the same way but
  // does not see the command issued while it is worked out, so blocked drops
  // it for a cycle when that command touched its bank.
  logic        head_go;
  logic        refresh_soon;
  logic        plan_valid;
  logic [1:0]  plan_bank;
  logic [3:0]  plan_select;
  logic [3:0]  plan_act_sel, plan_pre_sel;
  logic [12:0] plan_row;
  logic        rrd_ok;

  function automatic logic ready_as_head(input logic [1:0] bank, input logic write, input logic hit,
                                         input logic read_now);
    logic turn_ok, credit_ready;
    turn_ok      = wait_turn <= 3'd1 && !read_now && !(burst_active && burst_read);
    credit_ready = credit_ok && !read_q && !read_now;
    return hit && rw_ready[bank] && !refresh_soon
        && (write ? turn_ok : credit_ready);
  endfunction

  assign refresh_soon = refresh_due || refresh_zero;

  // A plan may be made next cycle while running with no refresh due. The
  // flag goes into each bank's registered pre_ok and act_ok, which keeps it
  // off the plan chain.
  logic plan_enable;

  assign plan_enable = run && !(refresh_zero || refresh_due && !take_refresh) && !refresh_one;

  // Only queue entries are candidates, and a new entry has no hit until its
  // compare is in, so the stage stays out of head_go. A plan for the head's
  // bank holds the head whether or not it is taken, which only matters for
  // stale flags.
  logic ready_keep, ready_pop;

  always_comb begin
    ready_keep = queue_valid[0] && ready_as_head(queue[0].bank, queue[0].write, entry_hit[0], 1'b0)
              && !(plan_valid && plan_select[queue[0].bank]);
    ready_pop  = queue_valid[1] && ready_as_head(queue[1].bank, queue[1].write, entry_hit[1], !queue[0].write);
  end

  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local) head_go <= 1'b0;
    else     head_go <= run && (take_rw ? ready_pop : ready_keep);
  end

  // The plan takes the oldest entry that is first in its bank and whose
  // bank can take PRECHARGE or ACTIVATE next cycle. Timer checks come from
  // registered per-bank flags. The row to open is kept per bank, since the
  // first entry of a bank that needs ACTIVATE cannot leave the queue before
  // the ACTIVATE is issued.
  logic [3:0]             pre_ok, act_ok;
  logic [12:0]            act_row [4];
  logic [12:0]            act_row_next [4];
  logic [QUEUE_DEPTH-1:0] go_precharge, go_activate;
  logic [1:0]             plan_bank_next;
  logic [3:0]             plan_act_next, plan_pre_next;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      act_row_next[b] = '0;
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        if (entry_first[i] && queue[i].bank == 2'(b)) act_row_next[b] = act_row_next[b] | queue[i].row;
      end
    end

    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      go_precharge[i] = need_pre[i] && pre_ok[queue[i].bank];
      go_activate[i]  = need_act[i] && act_ok[queue[i].bank];
    end

    plan_bank_next = '0;
    plan_act_next  = '0;
    plan_pre_next  = '0;
    for (int i = QUEUE_DEPTH - 1; i >= 0; i--) begin
      if (go_precharge[i] || go_activate[i]) begin
        plan_bank_next = queue[i].bank;
        plan_act_next  = go_activate[i] ? 4'b0001 << queue[i].bank : 4'b0000;
        plan_pre_next  = go_activate[i] ? 4'b0000 : 4'b0001 << queue[i].bank;
      end
    end

  end

  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local) begin
      plan_act_sel  <= '0;
      plan_pre_sel  <= '0;
      rrd_ok        <= 1'b1;
    end else begin
      // tRRD is two cycles, so an ACTIVATE only blocks the next cycle
      rrd_ok        <= !cmd_activate;
      plan_act_sel  <= plan_act_next;
      plan_pre_sel  <= plan_pre_next;
    end
  end

  // bank and row are read only under a plan select
  always_ff @(posedge clk) begin
    plan_bank <= plan_bank_next;
    act_row   <= act_row_next;
  end

  assign plan_select = plan_act_sel | plan_pre_sel;
  assign plan_valid  = plan_select != '0;

  // Only an ACTIVATE plan drives its row, so a PRECHARGE plan leaves A10 low
  always_comb begin
    plan_row = '0;
    for (int b = 0; b < 4; b++) begin
      if (plan_act_sel[b]) plan_row = plan_row | act_row[b];
    end
  end

  // Refresh readiness from last cycle's bank state. A quiet cycle before it
  // means no command has moved a timer or opened a bank since, so a timer at
  // one then is at zero now.
  logic quiet, any_open_q, pre_idle_q, act_idle_q;

  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local) begin
      quiet      <= 1'b0;
      any_open_q <= 1'b0;
      pre_idle_q <= 1'b0;
      act_idle_q <= 1'b0;
    end else begin
      quiet      <= !(take_rw || take_plan || take_precharge_all || take_refresh);
      any_open_q <= bank_open[0] || bank_open[1] || bank_open[2] || bank_open[3];
      pre_idle_q <= wait_pre[0] <= 5'd1 && wait_pre[1] <= 5'd1 && wait_pre[2] <= 5'd1 && wait_pre[3] <= 5'd1;
      act_idle_q <= wait_act[0] <= 4'd1 && wait_act[1] <= 4'd1 && wait_act[2] <= 4'd1 && wait_act[3] <= 4'd1;
    end
  end

  // command choice
  // In order of need: the end of a burst must be filled with READ/WRITE,
  // TERMINATE or PRECHARGE, ACTIVATE and PRECHARGE may run under a burst,
  // refresh waits for the bus to go idle, then the head burst, then the plan.
  // The plan is held per bank and command, so each bank's ACTIVATE and
  // PRECHARGE enable is two levels from registers. The bank, row and address
  // multiplexers only see the OR of them. A read burst's last slot can carry
  // the PRECHARGE of its own bank, because a PRECHARGE ends a read burst
  // exactly like a BURST TERMINATE (CAS latency less one before the last
  // word). That saves a cycle on every row miss behind a read in one bank.
  logic [3:0] plan_act_go, plan_pre_go, pre_slots;

  always_comb begin
    idle_bus           = !burst_active;
    slot_free          = !burst_end && !(idle_bus && head_go);
    read_cut           = burst_end && burst_read && !head_go;
    burst_cut          = burst_end && !head_go;
    pre_slots          = slot_free ? 4'b1111 : read_cut ? burst_select : 4'b0000;
    take_rw            = head_go && (burst_end || idle_bus);
    plan_act_go        = rrd_ok && slot_free ? plan_act_sel & ~blocked : 4'b0000;
    plan_pre_go        = plan_pre_sel & ~blocked & pre_slots;
    take_plan          = (plan_act_go | plan_pre_go) != '0;
    take_precharge_all = idle_bus && refresh_due && quiet && any_open_q && pre_idle_q;
    take_refresh       = idle_bus && refresh_due && quiet && !any_open_q && act_idle_q;

    init_fire         = !run && timer == '0;
    cmd_activate      = plan_act_go != '0;
    cmd_precharge     = plan_pre_go != '0;
    cmd_precharge_all = take_precharge_all || init_precharge;
    cmd_refresh       = take_refresh || init_refresh;
    cmd_mode          = init_mode;

    for (int b = 0; b < 4; b++) begin
      head_select[b]    = head_bank == 2'(b);
      activate_bank[b]  = plan_act_go[b];
      precharge_bank[b] = plan_pre_go[b] || cmd_precharge_all;
      burst_bank[b]     = take_rw && head_select[b];
    end
  end

  assign issue_read  = take_rw && !queue[0].write;
  assign issue_write = take_rw && queue[0].write;
  assign queue_pop   = take_rw;

  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local) begin
      rw_ready <= '0;
      blocked <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        rw_ready[b] <= !(activate_bank[b] || precharge_bank[b] || cmd_refresh) && wait_rw[b] <= 2'd2;
      end
      blocked <= activate_bank | precharge_bank | {4{cmd_refresh}} | burst_bank;
    end
  end

  // Init sequence and refresh timer. The init commands leave a cycle after
  // the sequence fires them, which keeps the wait counter off the command
  // path. Every gap of the sequence shifts with them, and the last one still
  // gives tMRD before the first command of normal operation.
  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local) begin
      init_precharge <= 1'b0;
      init_refresh   <= 1'b0;
      init_mode      <= 1'b0;
    end else begin
      init_precharge <= init_fire && init_state == INIT_PRECHARGE;
      init_refresh   <= init_fire && init_state == INIT_REFRESH;
      init_mode      <= init_fire && init_state == INIT_MODE;
    end
  end

  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local) begin
      init_state    <= INIT_WAIT;
      timer         <= 14'(INIT_CYCLES - 1);
      init_second   <= 1'b0;
      refresh_zero  <= 1'b0;
      refresh_one   <= 1'b0;
      refresh_due   <= 1'b0;
    end else if (!run) begin
      if (timer != '0) timer <= timer - 1'b1;
      refresh_one <= init_state == INIT_SETTLE && timer == '0 && REFRESH_CYCLES == 2;

      case (init_state)
        INIT_WAIT: if (timer == '0) init_state <= INIT_PRECHARGE;
        INIT_PRECHARGE: if (timer == '0) begin
          init_state <= INIT_REFRESH;
          timer      <= 14'(T_RP - 1);
        end
        INIT_REFRESH: if (timer == '0) begin
          init_second <= 1'b1;
          timer       <= 14'(T_RFC - 1);
          if (init_second) init_state <= INIT_MODE;
        end
        INIT_MODE: if (timer == '0) begin
          init_state <= INIT_SETTLE;
          timer      <= 14'(T_MRD - 1);
        end
        INIT_SETTLE: if (timer == '0) begin
          init_state <= RUN;
          timer      <= 14'(REFRESH_CYCLES - 1);
        end
        default: ;
      endcase
    end else begin
      timer        <= refresh_zero ? 14'(REFRESH_CYCLES - 1) : timer - 1'b1;
      refresh_zero <= timer == 14'd1;
      refresh_one  <= refresh_zero ? REFRESH_CYCLES == 2 : timer == 14'd2;
      if (refresh_zero)      refresh_due <= 1'b1;
      else if (take_refresh) refresh_due <= 1'b0;
    end
  end

  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local) run <= 1'b0;
    else     run <= run || (init_state == INIT_SETTLE && timer == '0);
  end

  assign init_done = run;

  // bank and bus timers
  // precharge wait after a READ/WRITE of the head, the larger of the
  // running count and the head's hold time
  logic [4:0] pre_after_burst [4];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      pre_after_burst[b] = wait_pre[b] > queue_hold[0] ? wait_pre[b] - 1'b1 : queue_hold[0];
    end
  end

  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local) begin
      for (int b = 0; b < 4; b++) begin
        bank_open[b] <= 1'b0;
        wait_act[b]  <= '0;
        wait_rw[b]   <= '0;
        wait_pre[b]  <= '0;
        pre_ok[b]    <= 1'b0;
        act_ok[b]    <= 1'b0;
      end
      wait_turn    <= '0;
      burst_active <= 1'b0;
      burst_read   <= 1'b0;
      burst_select <= '0;
      burst_left   <= '0;
      burst_end    <= 1'b0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (activate_bank[b]) begin
          bank_open[b] <= 1'b1;
          wait_act[b]  <= 4'(T_RC - 1);
          wait_rw[b]   <= 2'(T_RCD - 1);
          wait_pre[b]  <= 5'(T_RAS - 1);
          pre_ok[b]    <= 1'b0;
          act_ok[b]    <= 1'b0;
        end else begin
          if (wait_rw[b] != '0) wait_rw[b] <= wait_rw[b] - 1'b1;

          if (cmd_refresh)                                    wait_act[b] <= 4'(T_RFC - 1);
          else if (precharge_bank[b] && wait_act[b] < 4'(T_RP)) wait_act[b] <= 4'(T_RP - 1);
          else if (wait_act[b] != '0)                         wait_act[b] <= wait_act[b] - 1'b1;

          if (precharge_bank[b]) bank_open[b] <= 1'b0;

          if (burst_bank[b])          wait_pre[b] <= pre_after_burst[b];
          else if (wait_pre[b] != '0) wait_pre[b] <= wait_pre[b] - 1'b1;

          // Timers at one or below, and the bank untouched this cycle. After
          // a burst the wait is the larger of wait_pre - 1 and the hold, which
          // is at most one exactly when wait_pre is at most two and the hold
          // at most one, so the compare of the two stays off this flag.
          act_ok[b] <= plan_enable && !(precharge_bank[b] || cmd_refresh) && wait_act[b] <= 4'd2;
          pre_ok[b] <= plan_enable && !(precharge_bank[b] || cmd_refresh) && wait_pre[b] <= 5'd2
                    && !(burst_bank[b] && queue_hold[0] > 5'd1);
        end
      end

      if (wait_turn != '0) wait_turn <= wait_turn - 1'b1;
      if (burst_active && burst_read) wait_turn <= 3'(READ_TO_WRITE - 1);

      if (burst_left != '0) burst_left <= burst_left - 1'b1;
      burst_end <= burst_active && burst_left == 4'd1;
      if (take_rw) begin
        burst_active <= 1'b1;
        burst_read   <= !queue[0].write;
        burst_select <= head_select;
        burst_left   <= queue[0].last_word;
        burst_end    <= queue[0].last_word == '0;
      end else if (burst_cut) begin
        burst_active <= 1'b0;
        burst_end    <= 1'b0;
      end
    end
  end

  // a row compare only counts while its bank is open
  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (activate_bank[b]) bank_row[b] <= act_row[b];
    end
  end

  // pins, registered here and again in the I/O cells
  logic        pin_cke, pin_ras_n, pin_cas_n, pin_we_n, pin_dq_oe;
  logic [1:0]  pin_ba;
  logic [12:0] pin_a;
  logic [3:0]  pin_dqm;
  logic [31:0] pin_dq;

  assign pins_out = '{cke: pin_cke, ras_n: pin_ras_n, cas_n: pin_cas_n, we_n: pin_we_n,
                      ba: pin_ba, a: pin_a, dqm: pin_dqm, dq: pin_dq, dq_oe: pin_dq_oe};

  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local) begin
      pin_cke   <= 1'b0;
      pin_ras_n <= 1'b1;
      pin_cas_n <= 1'b1;
      pin_we_n  <= 1'b1;
      pin_ba    <= '0;
      pin_a     <= '0;
      pin_dqm   <= '1;
    end else begin
      pin_cke <= 1'b1;
      pin_dqm <= run ? 4'b0000 : 4'b1111;

      // Bank and address follow the head's burst or else the plan, whether
      // or not a command goes with them, which keeps the command choice off
      // these multiplexers. The bank loads only from a valid head or plan,
      // so an empty queue's undefined bank never reaches the pins after
      // reset, and it stays at zero through the init sequence.
      if (take_rw)         pin_ba <= head_bank;
      else if (plan_valid) pin_ba <= plan_bank;
      pin_a  <= take_rw           ? {4'b0000, queue[0].column}
              : cmd_precharge_all ? 13'h0400
              : init_mode         ? MODE_WORD
              : plan_row;

      pin_ras_n <= !(cmd_activate || cmd_precharge || cmd_precharge_all || cmd_refresh || cmd_mode);
      pin_cas_n <= !(take_rw || cmd_refresh || cmd_mode);
      // a TERMINATE and a PRECHARGE both drive WE low, so the cut of a burst
      // needs no look at which of them fills its slot
      pin_we_n  <= !(issue_write || burst_cut || cmd_precharge || cmd_precharge_all || cmd_mode);
    end
  end

  // Write data. Beat 0 is presented while idle, so the word for a WRITE is
  // already on write_word in the cycle the command is chosen. The rest of the
  // burst runs from a kept copy of the WRITE a cycle later, which presents
  // beat 1 in that cycle, so the command choice only loads that copy, the
  // output enable and WE. A WRITE of one word reports its end a cycle later
  // than a longer one would.
  (* keep *) logic write_start;
  logic            write_run, write_final, run_now, final_now;
  logic [3:0]      write_last, head_last_q, beat_q, beat_now, last_now;

  (* keep *)
  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local) write_start <= 1'b0;
    else     write_start <= issue_write;
  end

  always_ff @(posedge clk) head_last_q <= queue[0].last_word;

  assign run_now    = write_start ? head_last_q != '0 : write_run;
  assign final_now  = write_start ? head_last_q == 4'd1 : write_final;
  assign beat_now   = write_start ? 4'd1 : beat_q;
  assign last_now   = write_start ? head_last_q : write_last;
  assign write_beat = beat_now;

  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local) begin
      write_run   <= 1'b0;
      write_final <= 1'b0;
      beat_q      <= '0;
      write_done  <= 1'b0;
      pin_dq_oe   <= 1'b0;
    end else begin
      pin_dq_oe   <= issue_write || run_now;
      write_run   <= run_now && !final_now;
      write_final <= beat_now + 1'b1 == last_now;
      beat_q      <= run_now && !final_now ? beat_now + 1'b1 : '0;
      write_done  <= (write_start && head_last_q == '0) || (run_now && final_now);
    end
  end

  always_ff @(posedge clk) write_last <= last_now;

  always_ff @(posedge clk) pin_dq <= write_word;

  // Read capture. A READ chosen in cycle n is in the fabric pin register in
  // n+1 and leaves the I/O register at the edge that starts n+2. With
  // clk_mem_shift lagging by 2.25 ns, the same 4 ns output delay on the clock
  // and command pins and 0.5 ns of trace each way, the part samples the READ
  // 6.75 ns after that edge and drives the first word tAC after its edge
  // CL - 1 = 2 cycles later. The word is valid at the FPGA pins from 27.65 ns
  // to 32.25 ns after the launching edge (tAC 5.4, tOH 2.5), so the IFS1P3DX
  // registers it on the fourth clk_mem rising edge after it (READ_CAPTURE),
  // which starts cycle n+6, with 2.35 ns of setup and 2.25 ns of hold. One
  // fabric register follows, so beat 0 is in dq_capture in n+7.
  logic [31:0] dq_capture;

  always_ff @(posedge clk) dq_capture <= dq_in;

  // Source, epoch and tag of each READ wait in a small memory until its last
  // word is captured, so only the valid and last bits travel down the capture
  // pipe. READs are at least three cycles apart, which keeps fewer than nine
  // bursts in flight. The pipe starts from a registered copy of the READ and
  // of the head, a cycle after the READ and one stage shorter, which keeps the
  // command choice's fan-out to a few registers. The copy has a keep block of
  // its own, so it is not merged with read_q, which the command choice reads.
  (* keep *) logic     capture_start;
  logic [PIPE_LEN-1:0] pipe_valid, pipe_last;
  logic                run_valid, run_last;
  logic [3:0]          run_beat, read_last;
  logic [19:0]         flight_mem [16];
  logic [3:0]          flight_wr;
  logic [19:0]         read_info_q;
  logic [3:0]          read_last_word_q;

  always_ff @(posedge clk) begin
    read_info_q      <= {head_source, head_epoch, head_tag};
    read_last_word_q <= queue[0].last_word;
  end

  (* keep *)
  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local) capture_start <= 1'b0;
    else     capture_start <= issue_read;
  end

  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local) begin
      run_valid  <= 1'b0;
      pipe_valid <= '0;
      flight_wr  <= '0;
    end else begin
      if (capture_start) begin
        pipe_valid[0] <= 1'b1;
        run_valid     <= read_last_word_q != '0;
        flight_wr     <= flight_wr + 1'b1;
      end else begin
        pipe_valid[0] <= run_valid;
        if (run_valid) run_valid <= !run_last;
      end
      pipe_valid[PIPE_LEN-1:1] <= pipe_valid[PIPE_LEN-2:0];
    end
  end

  always_ff @(posedge clk) begin
    if (capture_start) begin
      flight_mem[flight_wr] <= read_info_q;
      pipe_last[0] <= read_last_word_q == '0;
      run_beat     <= 4'd1;
      run_last     <= read_last_word_q == 4'd1;
      read_last    <= read_last_word_q;
    end else begin
      pipe_last[0] <= run_last;
      if (run_valid) begin
        run_beat <= run_beat + 1'b1;
        run_last <= run_beat + 1'b1 == read_last;
      end
    end
    pipe_last[PIPE_LEN-1:1] <= pipe_last[PIPE_LEN-2:0];
  end

  // Return FIFO with the output register behind it. The RAM is read
  // asynchronously, so the output register loads straight from it and is the
  // only stage that waits for the consumer's ready. Credits count the FIFO
  // entries and are taken a cycle after the READ is issued, so no READ may
  // follow within two cycles. A READ always waits for room for a full
  // 16-word burst, which keeps the check to a registered flag. Each entry
  // keeps its source one-hot beside the word (mem_source_e has six values).
  localparam int RET_W = $bits(chan_ret_t);

  logic [RET_W+5:0] ret_mem [RETURN_DEPTH];
  logic [RET_AW:0]  ret_wr_ptr, ret_rd_ptr, ret_wr_next;
  logic             ret_push, ret_load, ret_load_q;
  logic             ret_waiting, waiting_if_load, waiting_if_keep;
  logic [3:0]       flight_rd, captured_beat;
  logic [2:0]       captured_source;
  logic             captured_epoch, captured_last;
  logic [15:0]      captured_tag;
  logic [5:0]       out_onehot;

  assign {captured_source, captured_epoch, captured_tag} = flight_mem[flight_rd];
  assign captured_last = pipe_last[PIPE_LEN-1];
  assign ret_push      = pipe_valid[PIPE_LEN-1];
  assign ret_onehot    = {2'b00, out_onehot};

  // The consumer takes the word unless its source is busy, two levels from
  // registers. The take is kept as a net of its own, because synthesis
  // otherwise built it four levels deep out of the consumer's routing logic.
  (* keep *) logic ret_take;

  assign ret_take = ret_valid && (ret_onehot & source_busy) == '0;
  assign ret_load = ret_waiting && (!ret_valid || ret_take);

  // whether the RAM holds a word next cycle, for both outcomes of the load
  assign ret_wr_next     = ret_wr_ptr + (RET_AW + 1)'(ret_push);
  assign waiting_if_load = ret_wr_next != ret_rd_ptr + 1'b1;
  assign waiting_if_keep = ret_wr_next != ret_rd_ptr;

  assign credits_next = credits + (RET_AW + 1)'(ret_load_q) - (RET_AW + 1)'(read_debit);

  always_ff @(posedge clk) begin
    if (ret_push) begin
      ret_mem[ret_wr_ptr[RET_AW-1:0]] <= {6'(1) << captured_source,
                                          captured_source, captured_epoch, captured_tag,
                                          captured_beat, captured_last, dq_capture};
    end
    if (ret_load) {out_onehot, ret} <= ret_mem[ret_rd_ptr[RET_AW-1:0]];
    read_words_q <= head_words;
  end

  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local) begin
      ret_wr_ptr    <= '0;
      ret_rd_ptr    <= '0;
      flight_rd     <= '0;
      captured_beat <= '0;
      ret_valid     <= 1'b0;
      ret_waiting   <= 1'b0;
      ret_load_q    <= 1'b0;
      read_debit    <= '0;
      credits       <= (RET_AW + 1)'(RETURN_DEPTH);
      credit_ok     <= 1'b1;
    end else begin
      ret_wr_ptr  <= ret_wr_next;
      ret_waiting <= ret_load ? waiting_if_load : waiting_if_keep;
      if (ret_push) begin
        captured_beat <= captured_last ? 4'd0 : captured_beat + 1'b1;
        if (captured_last) flight_rd <= flight_rd + 1'b1;
      end
      if (ret_load)      ret_rd_ptr <= ret_rd_ptr + 1'b1;
      if (ret_load)      ret_valid <= 1'b1;
      else if (ret_take) ret_valid <= 1'b0;
      ret_load_q  <= ret_load;
      read_debit  <= issue_read ? head_words : '0;
      credits     <= credits_next;
      credit_ok   <= credits_next >= (RET_AW + 1)'(16);
    end
  end

  (* keep *)
  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local) read_q <= 1'b0;
    else     read_q <= issue_read;
  end

  // statistics
  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local) begin
      stat_read_words  <= '0;
      stat_write_words <= '0;
      stat_activate    <= 1'b0;
      stat_refresh     <= 1'b0;
    end else begin
      stat_read_words  <= read_q ? read_words_q : '0;
      stat_write_words <= write_start ? {1'b0, head_last_q} + 5'd1 : '0;
      stat_activate    <= cmd_activate;
      stat_refresh     <= cmd_refresh;
    end
  end

endmodule
