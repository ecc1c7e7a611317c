// Controller for one 16M x 32 SDR SDRAM channel at CAS latency 3. Bursts
// leave a four-entry queue in order and rows stay open, while the entries
// behind the running burst precharge and activate their own banks. The mode
// register sets full-page bursts, which we cut to length with the next
// READ/WRITE or a BURST TERMINATE, so the command bus stays free during every
// transfer (a burst length of 1 would fill it with one READ per word).
module sdram_ctrl
  import mem_pkg::*;
#(
  parameter int INIT_CYCLES    = 13400,   // 100 us at 133.33 MHz, rounded up
  parameter int REFRESH_CYCLES = 1024,    // 7.68 us
  parameter int READ_CAPTURE   = 5,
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
  input  logic        ret_ready,
  output chan_ret_t   ret,

  output logic        init_done,
  output logic [4:0]  stat_read_words,
  output logic [4:0]  stat_write_words,
  output logic        stat_activate,
  output logic        stat_refresh,

  output sdram_out_t  pins_out,
  input  logic [31:0] dq_in
);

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
  localparam int PIPE_LEN    = READ_CAPTURE + 3;
  localparam int RET_AW      = $clog2(RETURN_DEPTH);

  typedef enum logic [2:0] {
    CMD_NOP, CMD_ACTIVATE, CMD_READ, CMD_WRITE, CMD_TERMINATE, CMD_PRECHARGE, CMD_REFRESH, CMD_MODE
  } command_e;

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
  // three or fewer, so the staged request always finds room.
  chan_req_t stage;
  logic      stage_valid;
  logic [2:0] occupancy;

  always_comb begin
    occupancy = {2'b00, stage_valid};
    for (int i = 0; i < QUEUE_DEPTH; i++) occupancy = occupancy + {2'b00, queue_valid[i]};
  end

  assign req_ready = occupancy <= 3'd3;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) stage_valid <= 1'b0;
    else     stage_valid <= req_valid && req_ready;
  end

  always_ff @(posedge clk) stage <= req;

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

  always_ff @(posedge clk or posedge rst) begin
    if (rst) queue_valid <= '0;
    else     queue_valid <= valid_next;
  end

  always_ff @(posedge clk) queue <= queue_next;

  // bank state
  logic        bank_open    [4];
  logic [12:0] bank_row     [4];
  logic [3:0]  wait_act     [4];   // until ACTIVATE (tRC, tRP, tRFC)
  logic [1:0]  wait_rw      [4];   // until READ/WRITE (tRCD)
  logic [4:0]  wait_pre     [4];   // until PRECHARGE (tRAS, burst end, tWR)
  logic [2:0]  wait_turn;          // until WRITE after a read

  // burst in progress: it must be cut with READ/WRITE or TERMINATE in the
  // cycle where burst_end is set
  logic       burst_active;
  logic       burst_read;
  logic [3:0] burst_left;
  logic       burst_end;

  logic [RET_AW:0] credits;
  logic [RET_AW:0] credits_next;
  logic            credit_ok;
  logic            read_q;
  logic [4:0]      read_words_q;

  // init and refresh
  logic        run;
  init_state_e init_state;
  logic [13:0] init_wait;
  logic        init_second;
  logic [10:0] refresh_timer;
  logic        refresh_due;

  command_e    command;
  logic        precharge_all;
  logic [1:0]  command_bank;
  logic [12:0] command_row;
  logic        issue_read, issue_write;

  // Queue entry status. Each cycle we compare every entry with the bank
  // table and register the result, so the command choice only sees flags.
  // The flags lag the bank table, so a bank that took an ACTIVATE or
  // PRECHARGE in the last two cycles is skipped. That costs nothing, because
  // tRCD and tRP keep the next command to that bank three cycles away.
  logic [QUEUE_DEPTH-1:0] entry_hit, entry_open, entry_first;
  logic [QUEUE_DEPTH-1:0] calc_hit, calc_open, first_keep, first_pop;
  logic                   stage_hit, stage_open, stage_first_keep, stage_first_pop;
  logic                   touched, touched_all;
  logic [1:0]             touched_bank;

  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      calc_hit[i]   = bank_open[queue[i].bank] && bank_row[queue[i].bank] == queue[i].row;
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

    stage_hit        = bank_open[stage.bank] && bank_row[stage.bank] == stage.row;
    stage_open       = bank_open[stage.bank];
    stage_first_keep = 1'b1;
    stage_first_pop  = 1'b1;
    for (int j = 0; j < QUEUE_DEPTH; j++) begin
      if (queue_valid[j] && queue[j].bank == stage.bank) begin
        stage_first_keep = 1'b0;
        if (j > 0) stage_first_pop = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (queue_pop ? insert_if_pop[i] : insert_if_keep[i]) begin
        entry_hit[i]   <= stage_hit;
        entry_open[i]  <= stage_open;
        entry_first[i] <= queue_pop ? stage_first_pop : stage_first_keep;
      end else if (queue_pop && i < QUEUE_DEPTH - 1) begin
        entry_hit[i]   <= calc_hit[i < QUEUE_DEPTH - 1 ? i + 1 : i];
        entry_open[i]  <= calc_open[i < QUEUE_DEPTH - 1 ? i + 1 : i];
        entry_first[i] <= first_pop[i < QUEUE_DEPTH - 1 ? i + 1 : i];
      end else begin
        entry_hit[i]   <= calc_hit[i];
        entry_open[i]  <= calc_open[i];
        entry_first[i] <= first_keep[i];
      end
    end
  end

  // head of the queue
  logic [1:0] head_bank;
  logic [4:0] head_words;

  assign head_bank  = queue[0].bank;
  assign head_words = {1'b0, queue[0].last_word} + 5'd1;

  // Readiness of the head and the ACTIVATE/PRECHARGE plan are both worked out
  // a cycle ahead and registered, so the command choice itself is a few
  // gates. Neither sees the command issued while it is worked out, so both
  // are dropped for a cycle when that command touched their bank.
  logic        burst_q;
  logic [1:0]  burst_bank_q;
  logic        take_rw, take_terminate, take_plan, take_precharge_all, take_refresh;
  logic        head_ready;
  logic        refresh_soon;
  logic        turn_ok_next, credit_ok_next;
  logic        plan_valid;
  logic        plan_activate;
  logic [1:0]  plan_bank;
  logic [12:0] plan_row;
  logic        plan_ready;
  logic        rrd_ok;

  function automatic logic excluded(input logic [1:0] bank);
    return touched && (touched_all || touched_bank == bank);
  endfunction

  function automatic logic ready_as_head(input logic [1:0] bank, input logic write, input logic hit);
    logic ready;
    ready = hit && !excluded(bank) && wait_rw[bank] <= 2'd1 && !refresh_soon;
    return ready && (write ? turn_ok_next : credit_ok_next);
  endfunction

  assign refresh_soon   = refresh_due || refresh_timer == '0;
  assign turn_ok_next   = wait_turn <= 3'd1 && !issue_read && !(burst_active && burst_read);
  assign credit_ok_next = credit_ok && !read_q && !issue_read;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      head_ready <= 1'b0;
    end else if (queue_pop) begin
      head_ready <= queue_valid[1] ? ready_as_head(queue[1].bank, queue[1].write, entry_hit[1])
                                   : stage_valid && ready_as_head(stage.bank, stage.write, stage_hit);
    end else begin
      head_ready <= queue_valid[0] ? ready_as_head(queue[0].bank, queue[0].write, entry_hit[0])
                                   : stage_valid && ready_as_head(stage.bank, stage.write, stage_hit);
    end
  end

  logic        plan_valid_next;
  logic        plan_activate_next;
  logic [1:0]  plan_bank_next;
  logic [12:0] plan_row_next;

  always_comb begin
    plan_valid_next    = 1'b0;
    plan_activate_next = 1'b0;
    plan_bank_next     = '0;
    plan_row_next      = plan_row;
    for (int i = QUEUE_DEPTH - 1; i >= 0; i--) begin
      logic [1:0] bank;
      logic       usable;
      bank   = queue[i].bank;
      usable = queue_valid[i] && entry_first[i] && !excluded(bank) && !refresh_soon && run;
      if (usable && entry_open[i] && !entry_hit[i] && wait_pre[bank] <= 5'd1) begin
        plan_valid_next    = 1'b1;
        plan_activate_next = 1'b0;
        plan_bank_next     = bank;
      end else if (usable && !entry_open[i] && wait_act[bank] <= 4'd1) begin
        plan_valid_next    = 1'b1;
        plan_activate_next = 1'b1;
        plan_bank_next     = bank;
        plan_row_next      = queue[i].row;
      end
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      plan_valid    <= 1'b0;
      plan_activate <= 1'b0;
      plan_bank     <= '0;
      plan_row      <= '0;
      rrd_ok        <= 1'b1;
    end else begin
      // tRRD is two cycles, so an ACTIVATE only blocks the next cycle
      rrd_ok        <= !(take_plan && plan_activate);
      plan_valid    <= plan_valid_next;
      plan_activate <= plan_activate_next;
      plan_bank     <= plan_bank_next;
      plan_row      <= plan_row_next;
    end
  end

  assign plan_ready = plan_valid && !refresh_due && (rrd_ok || !plan_activate) && !excluded(plan_bank)
                   && !(burst_q && burst_bank_q == plan_bank);

  // command choice
  logic any_open;
  logic all_pre_ok;
  logic all_act_ok;

  always_comb begin
    any_open   = 1'b0;
    all_pre_ok = 1'b1;
    all_act_ok = 1'b1;
    for (int b = 0; b < 4; b++) begin
      any_open   = any_open || bank_open[b];
      all_pre_ok = all_pre_ok && wait_pre[b] == 5'd0;
      all_act_ok = all_act_ok && wait_act[b] == 4'd0;
    end
  end

  // The choice is written as parallel terms rather than a priority chain
  // to keep it shallow. In order: the end of a burst must be filled with
  // READ/WRITE or TERMINATE, ACTIVATE and PRECHARGE may run under a burst,
  // refresh waits for the bus to go idle, then the head burst, then the plan.
  logic idle_bus;

  always_comb begin
    idle_bus           = !burst_active;
    take_rw            = run && head_ready && !excluded(head_bank) && (burst_end || idle_bus);
    take_terminate     = run && burst_end && !(head_ready && !excluded(head_bank));
    take_plan          = run && plan_ready && !burst_end && !(idle_bus && head_ready && !excluded(head_bank));
    take_precharge_all = run && idle_bus && refresh_due && any_open && all_pre_ok;
    take_refresh       = run && idle_bus && refresh_due && !any_open && all_act_ok;

    command       = CMD_NOP;
    precharge_all = 1'b0;
    command_bank  = take_plan ? plan_bank : head_bank;
    command_row   = plan_row;

    if (take_rw)        command = queue[0].write ? CMD_WRITE : CMD_READ;
    if (take_terminate) command = CMD_TERMINATE;
    if (take_plan)      command = plan_activate ? CMD_ACTIVATE : CMD_PRECHARGE;
    if (take_refresh)   command = CMD_REFRESH;
    if (take_precharge_all) begin
      command       = CMD_PRECHARGE;
      precharge_all = 1'b1;
    end


    if (!run && init_wait == '0) begin
      case (init_state)
        INIT_PRECHARGE: begin
          command       = CMD_PRECHARGE;
          precharge_all = 1'b1;
        end
        INIT_REFRESH: command = CMD_REFRESH;
        INIT_MODE:    command = CMD_MODE;
        default: ;
      endcase
    end
  end

  assign issue_read  = take_rw && !queue[0].write;
  assign issue_write = take_rw && queue[0].write;
  assign queue_pop   = take_rw;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      touched      <= 1'b0;
      touched_all  <= 1'b0;
      touched_bank <= '0;
      burst_q      <= 1'b0;
      burst_bank_q <= '0;
    end else begin
      burst_q      <= take_rw;
      burst_bank_q <= head_bank;
      touched      <= command == CMD_ACTIVATE || command == CMD_PRECHARGE || command == CMD_REFRESH;
      touched_all  <= precharge_all || command == CMD_REFRESH;
      touched_bank <= command_bank;
    end
  end

  // init sequence and refresh timer
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      init_state    <= INIT_WAIT;
      init_wait     <= 14'(INIT_CYCLES - 1);
      init_second   <= 1'b0;
      refresh_timer <= 11'(REFRESH_CYCLES - 1);
      refresh_due   <= 1'b0;
    end else begin
      if (init_wait != '0) init_wait <= init_wait - 1'b1;

      case (init_state)
        INIT_WAIT: if (init_wait == '0) init_state <= INIT_PRECHARGE;
        INIT_PRECHARGE: if (init_wait == '0) begin
          init_state <= INIT_REFRESH;
          init_wait  <= 14'(T_RP - 1);
        end
        INIT_REFRESH: if (init_wait == '0) begin
          init_second <= 1'b1;
          init_wait   <= 14'(T_RFC - 1);
          if (init_second) init_state <= INIT_MODE;
        end
        INIT_MODE: if (init_wait == '0) begin
          init_state <= INIT_SETTLE;
          init_wait  <= 14'(T_MRD - 1);
        end
        INIT_SETTLE: if (init_wait == '0) init_state <= RUN;
        default: ;
      endcase

      if (run) begin
        refresh_timer <= refresh_timer == '0 ? 11'(REFRESH_CYCLES - 1) : refresh_timer - 1'b1;
        if (refresh_timer == '0)           refresh_due <= 1'b1;
        else if (command == CMD_REFRESH)   refresh_due <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) run <= 1'b0;
    else     run <= run || (init_state == INIT_SETTLE && init_wait == '0);
  end

  assign init_done = run;

  // bank and bus timers
  logic [3:0] bank_selected;

  always_comb begin
    for (int b = 0; b < 4; b++) bank_selected[b] = precharge_all || command_bank == 2'(b);
  end

  function automatic logic [4:0] at_least(input logic [4:0] current, input logic [4:0] wanted);
    return current > wanted ? current : wanted;
  endfunction

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      for (int b = 0; b < 4; b++) begin
        bank_open[b] <= 1'b0;
        bank_row[b]  <= '0;
        wait_act[b]  <= '0;
        wait_rw[b]   <= '0;
        wait_pre[b]  <= '0;
      end
      wait_turn    <= '0;
      burst_active <= 1'b0;
      burst_read   <= 1'b0;
      burst_left   <= '0;
      burst_end    <= 1'b0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (wait_act[b] != '0) wait_act[b] <= wait_act[b] - 1'b1;
        if (wait_rw[b] != '0)  wait_rw[b]  <= wait_rw[b] - 1'b1;
        if (wait_pre[b] != '0) wait_pre[b] <= wait_pre[b] - 1'b1;

        case (command)
          CMD_ACTIVATE: if (bank_selected[b]) begin
            bank_open[b] <= 1'b1;
            bank_row[b]  <= command_row;
            wait_act[b]  <= 4'(T_RC - 1);
            wait_rw[b]   <= 2'(T_RCD - 1);
            wait_pre[b]  <= 5'(T_RAS - 1);
          end
          CMD_PRECHARGE: if (bank_selected[b]) begin
            bank_open[b] <= 1'b0;
            if (wait_act[b] < 4'(T_RP)) wait_act[b] <= 4'(T_RP - 1);
          end
          CMD_REFRESH: wait_act[b] <= 4'(T_RFC - 1);
          CMD_READ: if (bank_selected[b]) wait_pre[b] <= at_least(wait_pre[b] - 5'(wait_pre[b] != '0), {1'b0, queue[0].last_word});
          CMD_WRITE: if (bank_selected[b]) wait_pre[b] <= at_least(wait_pre[b] - 5'(wait_pre[b] != '0), head_words + 5'(T_WR - 2));
          default: ;
        endcase
      end


      if (wait_turn != '0) wait_turn <= wait_turn - 1'b1;
      if (issue_read || (burst_active && burst_read)) wait_turn <= 3'(READ_TO_WRITE - 1);

      if (burst_left != '0) burst_left <= burst_left - 1'b1;
      burst_end <= burst_active && burst_left == 4'd1;
      if (queue_pop) begin
        burst_active <= 1'b1;
        burst_read   <= issue_read;
        burst_left   <= queue[0].last_word;
        burst_end    <= queue[0].last_word == '0;
      end else if (command == CMD_TERMINATE) begin
        burst_active <= 1'b0;
        burst_end    <= 1'b0;
      end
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

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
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

      // address and bank are don't-care under NOP, so they load every cycle
      pin_ba <= command == CMD_MODE ? 2'b00 : command_bank;
      pin_a  <= take_plan && plan_activate ? plan_row
              : take_rw                   ? {4'b0000, queue[0].column}
              : command == CMD_MODE       ? MODE_WORD
              : {2'b00, precharge_all, 10'd0};

      case (command)
        CMD_ACTIVATE:  {pin_ras_n, pin_cas_n, pin_we_n} <= 3'b011;
        CMD_READ:      {pin_ras_n, pin_cas_n, pin_we_n} <= 3'b101;
        CMD_WRITE:     {pin_ras_n, pin_cas_n, pin_we_n} <= 3'b100;
        CMD_TERMINATE: {pin_ras_n, pin_cas_n, pin_we_n} <= 3'b110;
        CMD_PRECHARGE: {pin_ras_n, pin_cas_n, pin_we_n} <= 3'b010;
        CMD_REFRESH:   {pin_ras_n, pin_cas_n, pin_we_n} <= 3'b001;
        CMD_MODE:      {pin_ras_n, pin_cas_n, pin_we_n} <= 3'b000;
        default:       {pin_ras_n, pin_cas_n, pin_we_n} <= 3'b111;
      endcase
    end
  end

  // write data: beat 0 is presented while idle, so the word for a WRITE is
  // already on write_word in the cycle the command is chosen
  logic       write_run;
  logic [3:0] write_last;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      write_run       <= 1'b0;
      write_beat      <= '0;
      write_last      <= '0;
      write_done      <= 1'b0;
      pin_dq_oe  <= 1'b0;
    end else begin
      write_done     <= 1'b0;
      pin_dq_oe <= issue_write || write_run;
      if (issue_write) begin
        write_last <= queue[0].last_word;
        if (queue[0].last_word == '0) begin
          write_done <= 1'b1;
        end else begin
          write_run  <= 1'b1;
          write_beat <= 4'd1;
        end
      end else if (write_run) begin
        if (write_beat == write_last) begin
          write_run  <= 1'b0;
          write_beat <= '0;
          write_done <= 1'b1;
        end else begin
          write_beat <= write_beat + 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) pin_dq <= write_word;

  // Read capture. A READ chosen in cycle n is in the fabric pin register in
  // n+1 and leaves the I/O register at the edge that starts n+2. The SDRAM
  // samples it on the next clk_mem_shift edge and drives the first word CL = 3
  // of its cycles later, tAC after its edge. With clk_mem_shift lagging clk_mem
  // by about 2.25 ns, 4 ns output delay and 0.5 ns of trace each way, the word
  // is valid at the pins from 5.15 ns to 9.75 ns after the fourth clk_mem edge
  // (tAC 5.4, tOH 2.5), so the IFS1P3DX registers it on the fifth clk_mem rising
  // edge after the one that launched the READ (READ_CAPTURE), which starts
  // cycle n+7. One fabric register follows, so beat 0 is in dq_capture in n+8.
  logic [31:0] dq_capture;

  always_ff @(posedge clk) dq_capture <= dq_in;

  typedef struct packed {
    logic        valid;
    logic [2:0]  source;
    logic        epoch;
    logic [15:0] tag;
    logic [3:0]  beat;
    logic        last;
  } beat_info_t;

  beat_info_t beat_pipe [PIPE_LEN];
  beat_info_t read_run;
  logic [3:0] read_last;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      read_run  <= '0;
      read_last <= '0;
      for (int i = 0; i < PIPE_LEN; i++) beat_pipe[i] <= '0;
    end else begin
      if (issue_read) begin
        beat_pipe[0] <= '{valid: 1'b1, source: queue[0].source, epoch: queue[0].epoch, tag: queue[0].tag,
                          beat: 4'd0, last: queue[0].last_word == '0};
        read_run     <= '{valid: queue[0].last_word != '0, source: queue[0].source, epoch: queue[0].epoch,
                          tag: queue[0].tag, beat: 4'd1, last: queue[0].last_word == 4'd1};
        read_last    <= queue[0].last_word;
      end else begin
        beat_pipe[0] <= read_run;
        if (read_run.valid) begin
          read_run.valid <= !read_run.last;
          read_run.beat  <= read_run.beat + 1'b1;
          read_run.last  <= read_run.beat + 1'b1 == read_last;
        end
      end
      for (int i = 1; i < PIPE_LEN; i++) beat_pipe[i] <= beat_pipe[i-1];
    end
  end

  // Return FIFO with a registered head. Credits count the FIFO entries and
  // are taken a cycle after the READ is issued, so no READ may follow within
  // two cycles. A READ always waits for room for a full 16-word burst, which
  // keeps the check to a registered flag.
  chan_ret_t       ret_mem [RETURN_DEPTH];
  logic [RET_AW:0] ret_wr_ptr, ret_rd_ptr;
  logic            ret_push, ret_load, ret_load_q;
  beat_info_t      captured;

  assign captured     = beat_pipe[PIPE_LEN-1];
  assign ret_push     = captured.valid;
  assign ret_load     = ret_wr_ptr != ret_rd_ptr && (!ret_valid || ret_ready);
  assign credits_next = credits + (RET_AW + 1)'(ret_load_q) - (read_q ? (RET_AW + 1)'(read_words_q) : '0);

  always_ff @(posedge clk) begin
    if (ret_push) begin
      ret_mem[ret_wr_ptr[RET_AW-1:0]] <= '{source: captured.source, epoch: captured.epoch,
                                          tag: captured.tag, beat: captured.beat,
                                          last: captured.last, data: dq_capture};
    end
    if (ret_load) ret <= ret_mem[ret_rd_ptr[RET_AW-1:0]];
    read_words_q <= head_words;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      ret_wr_ptr <= '0;
      ret_rd_ptr <= '0;
      ret_valid  <= 1'b0;
      ret_load_q <= 1'b0;
      read_q     <= 1'b0;
      credits    <= (RET_AW + 1)'(RETURN_DEPTH);
      credit_ok  <= 1'b1;
    end else begin
      if (ret_push) ret_wr_ptr <= ret_wr_ptr + 1'b1;
      if (ret_load) ret_rd_ptr <= ret_rd_ptr + 1'b1;
      if (ret_load)       ret_valid <= 1'b1;
      else if (ret_ready) ret_valid <= 1'b0;
      ret_load_q <= ret_load;
      read_q     <= issue_read;
      credits    <= credits_next;
      credit_ok  <= credits_next >= (RET_AW + 1)'(16);
    end
  end

  // statistics
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      stat_read_words  <= '0;
      stat_write_words <= '0;
      stat_activate    <= 1'b0;
      stat_refresh     <= 1'b0;
    end else begin
      stat_read_words  <= issue_read  ? head_words : '0;
      stat_write_words <= issue_write ? head_words : '0;
      stat_activate    <= command == CMD_ACTIVATE;
      stat_refresh     <= command == CMD_REFRESH;
    end
  end

endmodule
