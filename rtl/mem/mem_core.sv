// Memory unit logic without the I/O cells, so it can be timed out of context.
// Every request source carries an epoch bit that flips when its crossing goes
// down. Words still in flight for an older epoch are dropped on return, so a
// reset on the requesting side never receives data or retires meant for the
// previous run.
module mem_core
  import jcr_pkg::*;
  import mem_pkg::*;
#(
  parameter int INIT_CYCLES    = 13400,
  parameter int REFRESH_CYCLES = 1024
) (
  input  logic         clk_mem,
  input  logic         rst_mem,

  input  logic         reg_valid,
  input  reg_req_t     reg_req,
  output logic         reg_resp_valid,
  output reg_resp_t    reg_resp,

  input  logic         clk_sched,
  input  logic         rst_sched,
  input  logic         desc_req_valid,
  output logic         desc_req_ready,
  input  logic [22:0]  desc_req_addr,
  input  logic [15:0]  desc_req_tag,
  output logic         desc_rsp_valid,
  input  logic         desc_rsp_ready,
  output logic [15:0]  desc_rsp_tag,
  output logic [127:0] desc_rsp_data,

  input  logic         clk_tx,
  input  logic         rst_tx,
  input  logic         line_req_valid      [NUM_PORTS],
  output logic         line_req_ready      [NUM_PORTS],
  input  logic [20:0]  line_req_line       [NUM_PORTS],
  input  logic [1:0]   line_req_first_unit [NUM_PORTS],
  input  logic [1:0]   line_req_unit_count [NUM_PORTS],
  input  logic [9:0]   line_req_buf_unit   [NUM_PORTS],
  input  logic [4:0]   line_req_slot       [NUM_PORTS],

  output logic         buf_wr_en           [NUM_PORTS],
  output logic [11:0]  buf_wr_addr         [NUM_PORTS],
  output logic [31:0]  buf_wr_data         [NUM_PORTS],
  output logic         line_retired        [NUM_PORTS],

  input  logic         clk_host,
  input  logic         rst_host,
  input  logic         loader_cmd_valid,
  output logic         loader_cmd_ready,
  input  logic         loader_cmd_write,
  input  logic [24:0]  loader_cmd_word_addr,
  input  logic [15:0]  loader_cmd_words,
  input  logic         loader_wdata_valid,
  output logic         loader_wdata_ready,
  input  logic [31:0]  loader_wdata,
  output logic         loader_rdata_valid,
  input  logic         loader_rdata_ready,
  output logic [31:0]  loader_rdata,
  output logic         loader_done_valid,
  input  logic         loader_done_ready,

  output sdram_out_t   pins_out            [2],
  input  logic [31:0]  dq_in               [2]
);

  localparam int SOURCES    = 6;
  localparam int SRC_DESC   = int'(REQ_DESC);
  localparam int SRC_PORT0  = int'(REQ_PORT0);
  localparam int SRC_LOADER = int'(REQ_LOADER);

  // Each channel's blocks and each port's landing logic take a reset copy of
  // their own. The arrays that several of them drive are waived for
  // MULTIDRIVEN, which here flags only the different reset nets.
  logic rst_mem_local, rst_sched_local;
  logic rst_channel [2];

  reset_copy mem_reset   (.clk(clk_mem),   .rst_in(rst_mem),   .rst_out(rst_mem_local));
  reset_copy sched_reset (.clk(clk_sched), .rst_in(rst_sched), .rst_out(rst_sched_local));

  for (genvar c = 0; c < 2; c++) begin : g_channel_reset
    reset_copy channel_reset (.clk(clk_mem), .rst_in(rst_mem), .rst_out(rst_channel[c]));
  end

  // crossings
  // verilator lint_off PINCONNECTEMPTY
  logic        desc_valid, desc_pop;
  logic [38:0] desc_head;
  logic        desc_req_up, desc_rsp_link, desc_rsp_push;
  logic [4:0]  desc_rsp_level;
  logic [47:0] desc_rsp_word;
  logic        word_valid, word_ready, word_link;
  logic [47:0] word_data;
  logic [1:0]  word_count;
  logic [95:0] held_words;

  // The request FIFO sits beside the arbiters, and the scheduler's requests
  // reach it through a register beside the scheduler and one at the FIFO.
  mem_request_link #(.WIDTH(39), .STAGES(2)) desc_req_link (
    .wr_clk(clk_sched), .wr_rst(rst_sched),
    .in_valid(desc_req_valid), .in_ready(desc_req_ready), .in_data({desc_req_addr, desc_req_tag}),
    .rd_clk(clk_mem), .rd_rst(rst_mem_local),
    .rd_valid(desc_valid), .rd_ready(desc_pop), .rd_data(desc_head),
    .link_up_rd(desc_req_up)
  );

  // A descriptor crosses as its four words, each with the tag, in beat
  // order. The sched side shifts in the first three and hands the descriptor
  // on with the fourth still in the FIFO's output register. The FIFO sits
  // beside the scheduler with the landing FIFOs and the merge that fill it.
  async_fifo #(.WIDTH(48), .ADDR_W(4)) desc_rsp_fifo (
    .wr_clk(clk_mem), .wr_rst(rst_mem_local),
    .wr_valid(desc_rsp_push), .wr_ready(), .wr_data(desc_rsp_word),
    .wr_level(desc_rsp_level),
    .rd_clk(clk_sched), .rd_rst(rst_sched_local),
    .rd_valid(word_valid), .rd_ready(word_ready), .rd_data(word_data),
    .link_up_wr(desc_rsp_link), .link_up_rd(word_link)
  );

  always_ff @(posedge clk_sched or posedge rst_sched_local) begin
    if (rst_sched_local)               word_count <= '0;
    else if (!word_link)               word_count <= '0;
    else if (word_valid && word_ready) word_count <= word_count + 1'b1;
  end

  always_ff @(posedge clk_sched) begin
    if (word_valid && word_count != 2'd3) held_words <= {word_data[31:0], held_words[95:32]};
  end

  assign word_ready     = word_count != 2'd3 || desc_rsp_ready;
  assign desc_rsp_valid = word_valid && word_count == 2'd3;
  assign desc_rsp_tag   = word_data[47:32];
  assign desc_rsp_data  = {word_data[31:0], held_words};

  // Line requests. Each port's FIFO sits beside the arbiters, and its
  // requests reach the write side through tx-domain stages, launched from a
  // register beside the port.
  logic        port_valid [NUM_PORTS];
  logic        port_pop   [NUM_PORTS];
  logic [39:0] port_head  [NUM_PORTS];
  logic        port_link  [NUM_PORTS];

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_line_fifo
    mem_request_link #(.WIDTH(40), .STAGES(4)) line_link (
      .wr_clk(clk_tx), .wr_rst(rst_tx),
      .in_valid(line_req_valid[p]), .in_ready(line_req_ready[p]),
      .in_data({line_req_line[p], line_req_first_unit[p], line_req_unit_count[p],
                line_req_buf_unit[p], line_req_slot[p]}),
      .rd_clk(clk_mem), .rd_rst(rst_mem_local),
      .rd_valid(port_valid[p]), .rd_ready(port_pop[p]), .rd_data(port_head[p]),
      .link_up_rd(port_link[p])
    );
  end

  logic        cmd_valid, cmd_ready, cmd_write, cmd_link;
  logic [24:0] cmd_word_addr;
  logic [15:0] cmd_words;
  logic        wdata_valid, wdata_ready, wdata_link;
  logic [31:0] wdata;
  logic        rdata_push, rdata_link, rdata_room;
  logic [31:0] rdata_word;
  logic [5:0]  rdata_level;
  logic        done_push, done_space;
  logic        return_valid, return_done;

  async_fifo #(.WIDTH(42), .ADDR_W(2)) loader_cmd_fifo (
    .wr_clk(clk_host), .wr_rst(rst_host),
    .wr_valid(loader_cmd_valid), .wr_ready(loader_cmd_ready),
    .wr_data({loader_cmd_write, loader_cmd_word_addr, loader_cmd_words}),
    .wr_level(),
    .rd_clk(clk_mem), .rd_rst(rst_mem_local),
    .rd_valid(cmd_valid), .rd_ready(cmd_ready), .rd_data({cmd_write, cmd_word_addr, cmd_words}),
    .link_up_wr(), .link_up_rd(cmd_link)
  );

  async_fifo #(.WIDTH(32), .ADDR_W(4)) loader_wdata_fifo (
    .wr_clk(clk_host), .wr_rst(rst_host),
    .wr_valid(loader_wdata_valid), .wr_ready(loader_wdata_ready), .wr_data(loader_wdata),
    .wr_level(),
    .rd_clk(clk_mem), .rd_rst(rst_mem_local),
    .rd_valid(wdata_valid), .rd_ready(wdata_ready), .rd_data(wdata),
    .link_up_wr(), .link_up_rd(wdata_link)
  );

  // Read words and done tokens share one crossing, a token flagged by bit 32.
  // A token only follows the words of its own command, and the host takes
  // both kinds in order.
  async_fifo #(.WIDTH(33), .ADDR_W(5)) loader_rdata_fifo (
    .wr_clk(clk_mem), .wr_rst(rst_mem_local),
    .wr_valid(rdata_push || done_push), .wr_ready(rdata_room),
    .wr_data({!rdata_push, rdata_word}),
    .wr_level(rdata_level),
    .rd_clk(clk_host), .rd_rst(rst_host),
    .rd_valid(return_valid), .rd_ready(return_done ? loader_done_ready : loader_rdata_ready),
    .rd_data({return_done, loader_rdata}),
    .link_up_wr(rdata_link), .link_up_rd()
  );

  assign loader_rdata_valid = return_valid && !return_done;
  assign loader_done_valid  = return_valid && return_done;

  // room for loader words was reserved before their burst was requested
  assign done_space = rdata_room && !rdata_push;

  // verilator lint_on PINCONNECTEMPTY

  // Source epochs. The link AND is kept as a net of its own, so synthesis
  // leaves each FIFO's link logic with the FIFO that uses it. The response
  // FIFO's link comes from beside the scheduler and lands in a register first.
  (* keep *) logic [SOURCES-1:0] source_link;
  logic [SOURCES-1:0] source_link_q, epoch;
  logic               desc_rsp_up;

  always_ff @(posedge clk_mem or posedge rst_mem_local) begin
    if (rst_mem_local) desc_rsp_up <= 1'b0;
    else               desc_rsp_up <= desc_rsp_link;
  end

  always_comb begin
    source_link[SRC_DESC]   = desc_req_up && desc_rsp_up;
    source_link[SRC_LOADER] = cmd_link && wdata_link && rdata_link;
    for (int p = 0; p < NUM_PORTS; p++) source_link[SRC_PORT0 + p] = port_link[p];
  end

  always_ff @(posedge clk_mem or posedge rst_mem_local) begin
    if (rst_mem_local) begin
      source_link_q <= '0;
      epoch         <= '0;
    end else begin
      source_link_q <= source_link;
      epoch         <= epoch ^ (source_link_q & ~source_link);
    end
  end

  // Requests in channel form. Each FIFO head is converted and held in a
  // register with its channel, which keeps the parity and the FIFO read
  // logic out of the arbiters. The loader's request is held the same way.
  chan_req_t          fifo_req       [SOURCES];
  logic [SOURCES-1:0] fifo_valid;
  logic [SOURCES-1:0] fifo_channel;
  chan_req_t          source_req     [SOURCES];
  logic [SOURCES-1:0] source_valid;
  logic [SOURCES-1:0] source_channel;
  logic [SOURCES-1:0] request_send;
  logic               loader_valid, loader_channel, loader_taken;
  chan_req_t          loader_req;

  always_comb begin
    logic [22:0] desc_addr;
    desc_addr = desc_head[38:16];
    fifo_valid[SRC_DESC]   = desc_valid;
    fifo_channel[SRC_DESC] = ^desc_addr[22:2];
    fifo_req[SRC_DESC]     = '{write: 1'b0, source: REQ_DESC, epoch: epoch[SRC_DESC],
                               tag: desc_head[15:0], row: desc_addr[22:10], bank: desc_addr[9:8],
                               column: {desc_addr[7:3], desc_addr[1:0], 2'b00}, last_word: 4'd3};

    for (int p = 0; p < NUM_PORTS; p++) begin
      logic [20:0] line;
      logic [1:0]  first_unit, unit_count;
      logic [9:0]  buf_unit;
      logic [4:0]  slot;
      {line, first_unit, unit_count, buf_unit, slot} = port_head[p];
      fifo_valid[SRC_PORT0 + p]   = port_valid[p];
      fifo_channel[SRC_PORT0 + p] = ^line;
      fifo_req[SRC_PORT0 + p]     = '{write: 1'b0, source: 3'(SRC_PORT0 + p), epoch: epoch[SRC_PORT0 + p],
                                      tag: {1'b0, slot, buf_unit}, row: line[20:8], bank: line[7:6],
                                      column: {line[5:1], first_unit, 2'b00},
                                      last_word: {unit_count, 2'b11}};
    end

    fifo_valid[SRC_LOADER]   = loader_valid;
    fifo_channel[SRC_LOADER] = loader_channel;
    fifo_req[SRC_LOADER]     = loader_req;
  end

  // A FIFO only looks at its ready while it holds a word and its link is up,
  // so the pops leave the link out.
  assign desc_pop     = source_link_q[SRC_DESC] && !source_valid[SRC_DESC];
  assign loader_taken = source_link_q[SRC_LOADER] && !source_valid[SRC_LOADER];

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) port_pop[p] = source_link_q[SRC_PORT0 + p] && !source_valid[SRC_PORT0 + p];
  end

  // A FIFO source drops its held request when its link goes down. The
  // loader's is kept, because the loader waits for every burst it has handed
  // over, and it hands one over only while its link is up.
  for (genvar s = 0; s < SOURCES; s++) begin : g_hold
    always_ff @(posedge clk_mem or posedge rst_mem_local) begin
      if (rst_mem_local) begin
        source_valid[s] <= 1'b0;
      end else if (!source_link_q[s] && s != SRC_LOADER) begin
        source_valid[s] <= 1'b0;
      end else if (!source_valid[s]) begin
        source_valid[s] <= fifo_valid[s] && source_link_q[s];
      end else if (request_send[s]) begin
        source_valid[s] <= 1'b0;
      end
    end

    always_ff @(posedge clk_mem) begin
      if (!source_valid[s]) begin
        source_req[s]     <= fifo_req[s];
        source_channel[s] <= fifo_channel[s];
      end
    end
  end

  // Request links. Each channel's arbiter sits in its corner and picks from
  // request slots of its own, one for each source. A held request leaves for
  // its channel's slot only while that slot is free, as counted here, and it
  // reaches the slot through a middle register. The grant returns the credit
  // through two registers and an arrival register. Both ends are in the mem
  // domain and reset together, so the credits carry no epoch. A request in a
  // slot stays there until it is granted, even after its link goes down,
  // because its epoch is old by then and its words are dropped on return.
  logic [SOURCES-1:0] slot_busy     [2];
  /* verilator lint_off MULTIDRIVEN */
  logic [SOURCES-1:0] request_credit [2];
  /* verilator lint_on MULTIDRIVEN */

  always_comb begin
    for (int s = 0; s < SOURCES; s++) request_send[s] = source_valid[s] && !slot_busy[source_channel[s]][s];
  end

  always_ff @(posedge clk_mem or posedge rst_mem_local) begin
    if (rst_mem_local) begin
      slot_busy[0] <= '0;
      slot_busy[1] <= '0;
    end else begin
      for (int c = 0; c < 2; c++)
        for (int s = 0; s < SOURCES; s++)
          if (request_send[s] && source_channel[s] == 1'(c)) slot_busy[c][s] <= 1'b1;
          else if (request_credit[c][s])                     slot_busy[c][s] <= 1'b0;
    end
  end

  // arbitration per channel
  logic               chan_req_valid [2];
  logic               chan_req_ready [2];
  chan_req_t          chan_req       [2];

  for (genvar c = 0; c < 2; c++) begin : g_arbiter
    logic [SOURCES-1:0]   middle_valid, slot_valid, grant, grant_q, credit_middle;
    chan_req_t            middle_req [SOURCES];
    chan_req_t            slot_req   [SOURCES];
    logic [SOURCES-1:0]   pick, pick_q;
    chan_req_t            selected;
    logic [NUM_PORTS-1:0] ports, upper, ports_pick, upper_pick;
    logic [NUM_PORTS-1:0] at_or_after_turn;

    // link stages
    always_ff @(posedge clk_mem or posedge rst_channel[c]) begin
      if (rst_channel[c]) begin
        middle_valid     <= '0;
        slot_valid       <= '0;
        grant_q          <= '0;
        credit_middle    <= '0;
        request_credit[c] <= '0;
      end else begin
        for (int s = 0; s < SOURCES; s++) middle_valid[s] <= request_send[s] && source_channel[s] == 1'(c);
        slot_valid       <= (slot_valid & ~grant) | middle_valid;
        grant_q          <= grant;
        credit_middle    <= grant_q;
        request_credit[c] <= credit_middle;
      end
    end

    // The enable keeps the two channels' middle registers apart, which would
    // otherwise be merged into one between the corners.
    always_ff @(posedge clk_mem) begin
      for (int s = 0; s < SOURCES; s++) begin
        if (request_send[s] && source_channel[s] == 1'(c)) middle_req[s] <= source_req[s];
        if (middle_valid[s])                      slot_req[s]   <= middle_req[s];
      end
    end

    // Round robin as two priority picks: ports at or after the turn first,
    // then any port. Each channel picks in one cycle and grants in the next,
    // so the pick is a register by the time it selects data and clears its
    // slot. That allows one request every two cycles, half the rate of the
    // shortest read (one 16-byte unit), and a source granted in the issue
    // cycle is already gone from its slot in the next pick.
    always_comb begin
      ports      = slot_valid[SRC_PORT0 +: NUM_PORTS];
      upper      = ports & at_or_after_turn;
      upper_pick = upper & ~(upper << 1) & ~(upper << 2) & ~(upper << 3);
      ports_pick = ports & ~(ports << 1) & ~(ports << 2) & ~(ports << 3);

      pick = '0;
      if (slot_valid[SRC_DESC])        pick[SRC_DESC] = 1'b1;
      else if (upper != '0)            pick[SRC_PORT0 +: NUM_PORTS] = upper_pick;
      else if (ports != '0)            pick[SRC_PORT0 +: NUM_PORTS] = ports_pick;
      else if (slot_valid[SRC_LOADER]) pick[SRC_LOADER] = 1'b1;

      grant = chan_req_ready[c] ? pick_q : '0;

      selected = '0;
      for (int s = 0; s < SOURCES; s++) selected = selected | (pick_q[s] ? slot_req[s] : '0);
    end

    logic issue;

    always_ff @(posedge clk_mem or posedge rst_channel[c]) begin
      if (rst_channel[c]) begin
        issue  <= 1'b0;
        pick_q <= '0;
      end else begin
        issue  <= !issue;
        pick_q <= issue ? '0 : pick;
      end
    end

    assign chan_req_valid[c] = grant != '0;
    assign chan_req[c]       = selected;

    always_ff @(posedge clk_mem or posedge rst_channel[c]) begin
      if (rst_channel[c]) begin
        at_or_after_turn <= '1;
      end else begin
        for (int p = 0; p < NUM_PORTS; p++) begin
          if (grant[SRC_PORT0 + p]) begin
            at_or_after_turn <= p == NUM_PORTS - 1 ? '1 : NUM_PORTS'('1) << (p + 1);
          end
        end
      end
    end
  end

  // channels
  logic [3:0]  write_beat [2];
  logic [31:0] write_word [2];
  logic        write_done [2];
  logic        ret_valid  [2];
  logic [7:0]  source_busy [2];
  logic [7:0]  ret_onehot  [2];
  chan_ret_t   ret        [2];
  logic        init_done  [2];
  logic [4:0]  stat_read_words  [2];
  logic [4:0]  stat_write_words [2];
  logic        stat_activate    [2];
  logic        stat_refresh     [2];

  for (genvar c = 0; c < 2; c++) begin : g_channel
    sdram_ctrl #(
      .INIT_CYCLES(INIT_CYCLES),
      .REFRESH_CYCLES(REFRESH_CYCLES)
    ) ctrl (
      .clk(clk_mem), .rst(rst_mem),
      .req_valid(chan_req_valid[c]), .req_ready(chan_req_ready[c]), .req(chan_req[c]),
      .write_beat(write_beat[c]), .write_word(write_word[c]), .write_done(write_done[c]),
      .ret_valid(ret_valid[c]), .ret_onehot(ret_onehot[c]), .source_busy(source_busy[c]), .ret(ret[c]),
      .init_done(init_done[c]),
      .stat_read_words(stat_read_words[c]), .stat_write_words(stat_write_words[c]),
      .stat_activate(stat_activate[c]), .stat_refresh(stat_refresh[c]),
      .pins_out(pins_out[c]), .dq_in(dq_in[c])
    );
  end

  // Loader write words. Each word of a write burst reaches the buffer beside
  // its channel through three registers before the loader asks for the
  // burst, so the controller reads its data locally. The end of the burst
  // returns to the loader through two registers.
  localparam int FILL_STAGES = 3;

  typedef struct packed {
    logic [3:0]  index;
    logic [31:0] data;
  } fill_word_t;

  logic        fill_valid;
  logic [3:0]  fill_index;
  logic [31:0] fill_word;
  /* verilator lint_off MULTIDRIVEN */
  logic        fill_valid_stage [2][FILL_STAGES];
  /* verilator lint_on MULTIDRIVEN */
  fill_word_t  fill_stage       [2][FILL_STAGES];
  logic [1:0]  write_done_stage;

  for (genvar c = 0; c < 2; c++) begin : g_write_buffer
    logic [31:0] buffer [16];

    always_ff @(posedge clk_mem or posedge rst_channel[c]) begin
      if (rst_channel[c]) begin
        for (int i = 0; i < FILL_STAGES; i++) fill_valid_stage[c][i] <= 1'b0;
      end else begin
        fill_valid_stage[c][0] <= fill_valid && loader_channel == 1'(c);
        for (int i = 1; i < FILL_STAGES; i++) fill_valid_stage[c][i] <= fill_valid_stage[c][i-1];
      end
    end

    always_ff @(posedge clk_mem) begin
      fill_stage[c][0] <= '{index: fill_index, data: fill_word};
      for (int i = 1; i < FILL_STAGES; i++) fill_stage[c][i] <= fill_stage[c][i-1];
      if (fill_valid_stage[c][FILL_STAGES-1]) buffer[fill_stage[c][FILL_STAGES-1].index] <= fill_stage[c][FILL_STAGES-1].data;
    end

    assign write_word[c] = buffer[write_beat[c]];
  end

  always_ff @(posedge clk_mem or posedge rst_mem_local) begin
    if (rst_mem_local) write_done_stage <= '0;
    else         write_done_stage <= {write_done_stage[0], write_done[0] || write_done[1]};
  end

  // loader
  logic loader_read_done;

  mem_loader loader (
    .clk(clk_mem), .rst(rst_mem),
    .link_up(source_link_q[SRC_LOADER]), .epoch(epoch[SRC_LOADER]),
    .cmd_valid, .cmd_ready, .cmd_write, .cmd_word_addr, .cmd_words,
    .wdata_valid, .wdata_ready, .wdata,
    .rdata_space(6'd32 - rdata_level), .rdata_empty(rdata_level == '0),
    .req_valid(loader_valid), .req_ready(loader_taken), .req(loader_req), .req_channel(loader_channel),
    .fill_valid, .fill_index, .fill_word,
    .write_done(write_done_stage[1]), .read_done(loader_read_done),
    .done_valid(done_push), .done_ready(done_space)
  );

  // Return routing. Every word leaves its channel through a register in the
  // channel's corner and reaches its consumer through registered stages with
  // no ready on the way. Port and descriptor words are sent only on a credit
  // for a landing FIFO beside the consumer, and the consumer returns the
  // credit through as many stages when it takes the word. Loader words need
  // no credit, because the loader reserves room in its read FIFO before it
  // requests a burst. Stale words travel like the others and are dropped by
  // the consumer, which keeps registered copies of its source's link and
  // epoch.
  localparam int LAND_DEPTH = 16;
  localparam int LAND_AW    = $clog2(LAND_DEPTH);

  typedef struct packed {
    logic [4:0]  slot;
    logic [11:0] addr;
    logic        last;
    logic        epoch;
    logic [31:0] data;
  } port_word_t;

  typedef struct packed {
    logic [15:0] tag;
    logic        last;
    logic        epoch;
    logic [31:0] data;
  } desc_word_t;

  typedef struct packed {
    logic        last;
    logic        epoch;
    logic [31:0] data;
  } loader_word_t;

  logic [SOURCES-1:0]   ret_source  [2];
  logic                 loader_take [2];
  /* verilator lint_off MULTIDRIVEN */
  logic                 desc_credit_ok [2];
  logic [NUM_PORTS-1:0] port_credit_ok [2];
  /* verilator lint_on MULTIDRIVEN */

  // buffer word address of each channel's head
  logic [11:0] ret_buf_addr [2];

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      ret_buf_addr[c] = {ret[c].tag[9:0], 2'b00} + {8'd0, ret[c].beat};
      ret_source[c]   = ret_valid[c] ? ret_onehot[c][SOURCES-1:0] : '0;
      loader_take[c]  = ret_source[c][SRC_LOADER];

      // the channel holds its word while its link has no credit
      source_busy[c]           = '0;
      source_busy[c][SRC_DESC] = !desc_credit_ok[c];
      for (int p = 0; p < NUM_PORTS; p++) source_busy[c][SRC_PORT0 + p] = !port_credit_ok[c][p];
    end
  end

  // loader word links
  // The burst's done mark is taken from the last word where it is pushed, so
  // the loader sees that word in the FIFO level before it plans the next
  // burst. Only one burst is in flight, so the two channels never deliver in
  // one cycle.
  localparam int LOADER_STAGES = 3;

  /* verilator lint_off MULTIDRIVEN */
  logic         loader_valid_stage [2][LOADER_STAGES];
  /* verilator lint_on MULTIDRIVEN */
  loader_word_t loader_stage       [2][LOADER_STAGES];
  logic         loader_link_local, loader_epoch_local;

  for (genvar c = 0; c < 2; c++) begin : g_loader_link
    always_ff @(posedge clk_mem or posedge rst_channel[c]) begin
      if (rst_channel[c]) begin
        for (int i = 0; i < LOADER_STAGES; i++) loader_valid_stage[c][i] <= 1'b0;
      end else begin
        loader_valid_stage[c][0] <= loader_take[c];
        for (int i = 1; i < LOADER_STAGES; i++) loader_valid_stage[c][i] <= loader_valid_stage[c][i-1];
      end
    end

    always_ff @(posedge clk_mem) begin
      loader_stage[c][0] <= '{last: ret[c].last, epoch: ret[c].epoch, data: ret[c].data};
      for (int i = 1; i < LOADER_STAGES; i++) loader_stage[c][i] <= loader_stage[c][i-1];
    end
  end

  always_ff @(posedge clk_mem or posedge rst_mem_local) begin
    if (rst_mem_local) begin
      loader_link_local  <= 1'b0;
      loader_epoch_local <= 1'b0;
      rdata_push         <= 1'b0;
      loader_read_done   <= 1'b0;
    end else begin
      loader_link_local  <= source_link_q[SRC_LOADER];
      loader_epoch_local <= epoch[SRC_LOADER];
      rdata_push         <= loader_link_local
                         && ((loader_valid_stage[0][LOADER_STAGES-1]
                              && loader_stage[0][LOADER_STAGES-1].epoch == loader_epoch_local)
                          || (loader_valid_stage[1][LOADER_STAGES-1]
                              && loader_stage[1][LOADER_STAGES-1].epoch == loader_epoch_local));
      loader_read_done   <= (loader_valid_stage[0][LOADER_STAGES-1] && loader_stage[0][LOADER_STAGES-1].last)
                         || (loader_valid_stage[1][LOADER_STAGES-1] && loader_stage[1][LOADER_STAGES-1].last);
    end
  end

  always_ff @(posedge clk_mem) begin
    rdata_word <= loader_valid_stage[0][LOADER_STAGES-1] ? loader_stage[0][LOADER_STAGES-1].data
                                                         : loader_stage[1][LOADER_STAGES-1].data;
  end

  // port word links
  localparam int LINK_STAGES = 3;

  /* verilator lint_off MULTIDRIVEN */
  logic [NUM_PORTS-1:0] word_valid_stage [2][LINK_STAGES];
  port_word_t           word_stage       [2][LINK_STAGES];
  logic [NUM_PORTS-1:0] credit_stage     [2][LINK_STAGES];
  logic                 credit_return    [2][NUM_PORTS];
  logic [LAND_AW:0]     port_credit      [2][NUM_PORTS];
  /* verilator lint_on MULTIDRIVEN */

  for (genvar c = 0; c < 2; c++) begin : g_corner
    logic [NUM_PORTS-1:0] send;

    always_comb begin
      for (int p = 0; p < NUM_PORTS; p++) send[p] = ret_source[c][SRC_PORT0 + p] && port_credit_ok[c][p];
    end

    always_ff @(posedge clk_mem or posedge rst_channel[c]) begin
      if (rst_channel[c]) begin
        for (int i = 0; i < LINK_STAGES; i++) begin
          word_valid_stage[c][i] <= '0;
          credit_stage[c][i]     <= '0;
        end
        for (int p = 0; p < NUM_PORTS; p++) port_credit[c][p] <= (LAND_AW + 1)'(LAND_DEPTH);
        port_credit_ok[c] <= '1;
      end else begin
        word_valid_stage[c][0] <= send;
        for (int p = 0; p < NUM_PORTS; p++) credit_stage[c][0][p] <= credit_return[c][p];
        for (int i = 1; i < LINK_STAGES; i++) begin
          word_valid_stage[c][i] <= word_valid_stage[c][i-1];
          credit_stage[c][i]     <= credit_stage[c][i-1];
        end
        for (int p = 0; p < NUM_PORTS; p++) begin
          logic [LAND_AW:0] next;
          next = port_credit[c][p] - (LAND_AW + 1)'(send[p]) + (LAND_AW + 1)'(credit_stage[c][LINK_STAGES-1][p]);
          port_credit[c][p]    <= next;
          port_credit_ok[c][p] <= next != '0;
        end
      end
    end

    always_ff @(posedge clk_mem) begin
      word_stage[c][0] <= '{slot: ret[c].tag[14:10], addr: ret_buf_addr[c], last: ret[c].last,
                            epoch: ret[c].epoch, data: ret[c].data};
      for (int i = 1; i < LINK_STAGES; i++) word_stage[c][i] <= word_stage[c][i-1];
    end
  end

  // A port's request is accepted when it leaves for its channel, so the
  // scoreboard keeps the port's request order whichever channel serves a line
  // first. The accepts reach each retire scoreboard through two registers,
  // and each port keeps its own registered copy of its link and epoch.
  logic [NUM_PORTS-1:0] accept_stage [2];
  logic [4:0]           accept_slot_stage [2][NUM_PORTS];

  always_ff @(posedge clk_mem or posedge rst_mem_local) begin
    if (rst_mem_local) begin
      accept_stage[0] <= '0;
      accept_stage[1] <= '0;
    end else begin
      accept_stage[0] <= request_send[SRC_PORT0 +: NUM_PORTS];
      accept_stage[1] <= accept_stage[0];
    end
  end

  always_ff @(posedge clk_mem) begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      accept_slot_stage[0][p] <= source_req[SRC_PORT0 + p].tag[14:10];
      accept_slot_stage[1][p] <= accept_slot_stage[0][p];
    end
  end

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port
    logic rst_port_mem;

    reset_copy port_mem_reset (.clk(clk_mem), .rst_in(rst_mem), .rst_out(rst_port_mem));

    logic link_local, epoch_local;

    always_ff @(posedge clk_mem or posedge rst_port_mem) begin
      if (rst_port_mem) begin
        link_local  <= 1'b0;
        epoch_local <= 1'b0;
      end else begin
        link_local  <= source_link_q[SRC_PORT0 + p];
        epoch_local <= epoch[SRC_PORT0 + p];
      end
    end

    // landing FIFOs, one per channel
    logic [LAND_AW:0]  land_wr [2], land_rd [2];
    logic [1:0]        land_ready, pop;
    logic              arrive [2];
    port_word_t        land_head [2];
    logic              last_from_b;

    for (genvar c = 0; c < 2; c++) begin : g_land
      port_word_t land_mem [LAND_DEPTH];
      // Every port lands the same channel word, so each port's arrival register
      // is kept, or synthesis merges the four into one that writes all four
      // landing memories across the die.
      (* keep *) port_word_t word_here;

      always_ff @(posedge clk_mem or posedge rst_port_mem) begin
        if (rst_port_mem) arrive[c] <= 1'b0;
        else         arrive[c] <= word_valid_stage[c][LINK_STAGES-1][p];
      end

      always_ff @(posedge clk_mem) begin
        word_here <= word_stage[c][LINK_STAGES-1];
        if (arrive[c]) land_mem[land_wr[c][LAND_AW-1:0]] <= word_here;
      end

      assign land_head[c] = land_mem[land_rd[c][LAND_AW-1:0]];
    end

    // The pointer compare of the next cycle is worked out for both outcomes
    // of this cycle's pop, so the pop only selects the registered flag.
    logic [LAND_AW:0] land_wr_next [2];
    logic [1:0]       ready_if_pop, ready_if_keep;

    always_comb begin
      for (int c = 0; c < 2; c++) begin
        land_wr_next[c]  = land_wr[c] + (LAND_AW + 1)'(arrive[c]);
        ready_if_pop[c]  = land_wr_next[c] != land_rd[c] + 1'b1;
        ready_if_keep[c] = land_wr_next[c] != land_rd[c];
      end
    end

    // the channels take turns while both have words
    assign pop[1] = land_ready[1] && (!land_ready[0] || !last_from_b);
    assign pop[0] = land_ready[0] && !pop[1];

    port_word_t word;
    logic       fresh;

    assign word  = pop[1] ? land_head[1] : land_head[0];
    assign fresh = pop != '0 && word.epoch == epoch_local && link_local;

    logic line_done;
    logic [4:0] line_slot;

    always_ff @(posedge clk_mem or posedge rst_port_mem) begin
      if (rst_port_mem) begin
        for (int c = 0; c < 2; c++) begin
          land_wr[c] <= '0;
          land_rd[c] <= '0;
          credit_return[c][p] <= 1'b0;
        end
        land_ready   <= '0;
        last_from_b  <= 1'b0;
        buf_wr_en[p] <= 1'b0;
        line_done    <= 1'b0;
      end else begin
        for (int c = 0; c < 2; c++) begin
          land_wr[c]    <= land_wr_next[c];
          land_ready[c] <= pop[c] ? ready_if_pop[c] : ready_if_keep[c];
          if (pop[c]) land_rd[c] <= land_rd[c] + 1'b1;
          credit_return[c][p] <= pop[c];
        end
        if (pop != '0) last_from_b <= pop[1];
        buf_wr_en[p] <= fresh;
        line_done    <= fresh && word.last;
      end
    end

    // address, data and slot only count under the write enable or done mark
    always_ff @(posedge clk_mem) begin
      buf_wr_addr[p] <= word.addr;
      buf_wr_data[p] <= word.data;
      line_slot      <= word.slot;
    end

    // The done mark follows the buffer write of the last word, so the
    // retire pulse always leaves after the data is in the buffer. The link
    // bit masks the pulse of the cycle in which the flush starts.
    logic retired;

    mem_retire #(.SLOTS(32)) retire (
      .clk(clk_mem), .rst(rst_mem), .flush(!link_local),
      .accept(accept_stage[1][p]), .accept_slot(accept_slot_stage[1][p]),
      .done(line_done), .done_slot(line_slot),
      .retired(retired)
    );

    assign line_retired[p] = retired && link_local;
  end

  // Descriptor word links. Each channel's words land in a FIFO of their own
  // beside the response FIFO's write side. A descriptor crosses as its four
  // words in order, so the merge stays with one channel from a descriptor's
  // first word to its last and otherwise takes the channels in turn. A stale
  // word is taken whether or not the response FIFO has room.
  localparam int DESC_STAGES = 2;

  /* verilator lint_off MULTIDRIVEN */
  logic       desc_valid_stage  [2][DESC_STAGES];
  /* verilator lint_on MULTIDRIVEN */
  desc_word_t desc_stage        [2][DESC_STAGES];
  /* verilator lint_off MULTIDRIVEN */
  logic       desc_credit_stage [2][DESC_STAGES];
  /* verilator lint_on MULTIDRIVEN */
  logic       desc_credit_return [2];

  for (genvar c = 0; c < 2; c++) begin : g_desc_link
    logic             send;
    logic [LAND_AW:0] credit;

    assign send = ret_source[c][SRC_DESC] && desc_credit_ok[c];

    always_ff @(posedge clk_mem or posedge rst_channel[c]) begin
      if (rst_channel[c]) begin
        for (int i = 0; i < DESC_STAGES; i++) begin
          desc_valid_stage[c][i]  <= 1'b0;
          desc_credit_stage[c][i] <= 1'b0;
        end
        credit            <= (LAND_AW + 1)'(LAND_DEPTH);
        desc_credit_ok[c] <= 1'b1;
      end else begin
        logic [LAND_AW:0] next;
        desc_valid_stage[c][0]  <= send;
        desc_credit_stage[c][0] <= desc_credit_return[c];
        for (int i = 1; i < DESC_STAGES; i++) begin
          desc_valid_stage[c][i]  <= desc_valid_stage[c][i-1];
          desc_credit_stage[c][i] <= desc_credit_stage[c][i-1];
        end
        next = credit - (LAND_AW + 1)'(send) + (LAND_AW + 1)'(desc_credit_stage[c][DESC_STAGES-1]);
        credit            <= next;
        desc_credit_ok[c] <= next != '0;
      end
    end

    always_ff @(posedge clk_mem) begin
      desc_stage[c][0] <= '{tag: ret[c].tag, last: ret[c].last, epoch: ret[c].epoch, data: ret[c].data};
      for (int i = 1; i < DESC_STAGES; i++) desc_stage[c][i] <= desc_stage[c][i-1];
    end
  end

  // Landing FIFOs and merge, beside the response FIFO. As in the arbiter,
  // the merge picks in one cycle and takes in the next, so it moves at most
  // one word every two cycles, several times the descriptor rate of four
  // ports at line rate. The push is registered, so the room flag comes from
  // the FIFO's registered level with room for the pushes that the level may
  // not show yet.
  logic             desc_link_local, desc_epoch_local, desc_room;
  logic             desc_arrive      [2];
  desc_word_t       desc_arrive_word [2];
  desc_word_t       desc_land_head   [2];
  logic [LAND_AW:0] desc_land_wr [2], desc_land_rd [2];
  logic [1:0]       desc_land_ready, desc_pick, desc_pick_q, desc_take;
  logic             desc_owned, desc_owner, desc_last_from_b, desc_phase;
  desc_word_t       desc_word;

  for (genvar c = 0; c < 2; c++) begin : g_desc_land
    desc_word_t land_mem [LAND_DEPTH];

    always_ff @(posedge clk_mem or posedge rst_mem_local) begin
      if (rst_mem_local) desc_arrive[c] <= 1'b0;
      else         desc_arrive[c] <= desc_valid_stage[c][DESC_STAGES-1];
    end

    always_ff @(posedge clk_mem) begin
      desc_arrive_word[c] <= desc_stage[c][DESC_STAGES-1];
      if (desc_arrive[c]) land_mem[desc_land_wr[c][LAND_AW-1:0]] <= desc_arrive_word[c];
    end

    assign desc_land_head[c]  = land_mem[desc_land_rd[c][LAND_AW-1:0]];
    assign desc_land_ready[c] = desc_land_wr[c] != desc_land_rd[c];
  end

  assign desc_pick[1] = desc_land_ready[1] && (desc_owned ? desc_owner : !desc_land_ready[0] || !desc_last_from_b);
  assign desc_pick[0] = desc_land_ready[0] && (desc_owned ? !desc_owner : !desc_pick[1]);
  assign desc_take    = desc_room || !desc_link_local ? desc_pick_q : 2'b00;
  assign desc_word    = desc_pick_q[1] ? desc_land_head[1] : desc_land_head[0];

  always_ff @(posedge clk_mem or posedge rst_mem_local) begin
    if (rst_mem_local) begin
      for (int c = 0; c < 2; c++) begin
        desc_land_wr[c]       <= '0;
        desc_land_rd[c]       <= '0;
        desc_credit_return[c] <= 1'b0;
      end
      desc_owned       <= 1'b0;
      desc_owner       <= 1'b0;
      desc_last_from_b <= 1'b0;
      desc_phase       <= 1'b0;
      desc_pick_q      <= '0;
      desc_link_local  <= 1'b0;
      desc_epoch_local <= 1'b0;
      desc_room        <= 1'b0;
      desc_rsp_push    <= 1'b0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        if (desc_arrive[c]) desc_land_wr[c] <= desc_land_wr[c] + 1'b1;
        if (desc_take[c])   desc_land_rd[c] <= desc_land_rd[c] + 1'b1;
        desc_credit_return[c] <= desc_take[c];
      end
      desc_phase  <= !desc_phase;
      desc_pick_q <= desc_phase ? desc_pick : 2'b00;
      if (desc_take != '0) begin
        desc_owned       <= !desc_word.last;
        desc_owner       <= desc_take[1];
        desc_last_from_b <= desc_take[1];
      end
      desc_link_local  <= source_link_q[SRC_DESC];
      desc_epoch_local <= epoch[SRC_DESC];
      desc_room        <= desc_rsp_level <= 5'd13;
      desc_rsp_push    <= desc_take != '0 && desc_word.epoch == desc_epoch_local && desc_link_local;
    end
  end

  always_ff @(posedge clk_mem) desc_rsp_word <= {desc_word.tag, desc_word.data};

  // registers
  mem_regs regs (
    .clk(clk_mem), .rst(rst_mem),
    .reg_valid, .reg_req, .reg_resp_valid, .reg_resp,
    .init_done, .stat_read_words, .stat_write_words, .stat_activate, .stat_refresh
  );

endmodule
