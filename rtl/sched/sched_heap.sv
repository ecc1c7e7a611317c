// Four pipelined min-heaps of 1,024 keys, one per port, sharing one pipeline
//
// Every operation walks from the top down, one level per four-cycle stage. A stage
// reads the two children in its first cycle, compares them and the key in its second
// and third, and picks the child, decides and writes the node in its fourth. A removed
// stream is a replace-top with +infinity, which sinks like any key, and every node
// counts the +infinity nodes below it so an insert can follow a path that still has
// room. Ops on one port must be eight cycles apart, so an op never reads a level
// before the op ahead of it on that port has written it.
module sched_heap
  import jcr_pkg::*;
#(
  parameter int KEY_W = TIME_W + STREAM_W
) (
  input  logic             clk,
  input  logic             rst,

  input  logic             clear,
  output logic             clear_busy,

  // any port every four cycles, the same port every eight
  input  logic             op_valid,
  input  logic             op_insert,
  input  logic [1:0]       op_port,
  input  logic [KEY_W-1:0] op_key,

  output logic [KEY_W-1:0] top_key [NUM_PORTS]
);

  logic rst_local;

  reset_copy local_reset (.clk(clk), .rst_in(rst), .rst_out(rst_local));

  localparam int LEVELS = 10;                 // levels 1..10 below the top register
  localparam int CNT_W  = 11;
  localparam int IDX_W  = LEVELS - 1;         // index of a node inside its level
  localparam logic [KEY_W-1:0] INF = '1;

  typedef struct packed {
    logic [KEY_W-1:0] key;
    logic             inf;                    // key is +infinity
    logic [CNT_W-1:0] count;                  // +infinity nodes in the subtree
  } node_t;

  localparam int NODE_W = $bits(node_t);

  // stage inputs, one entry per level 0..10
  logic              st_valid   [LEVELS+1];
  logic              st_insert  [LEVELS+1];
  logic [1:0]        st_port    [LEVELS+1];
  logic [IDX_W-1:0]  st_idx     [LEVELS+1];
  logic [KEY_W-1:0]  st_key     [LEVELS+1];
  logic              st_key_inf [LEVELS+1];
  logic              st_key_first [LEVELS+1];  // insert key is at or below the node
  node_t             st_node    [LEVELS+1];

  logic              st_insert_copy [LEVELS+1];  // for the block RAM stages

  // stage cycle flags, and each stage's own copy of the clear flag
  logic              stage_clear [LEVELS+1];
  logic              st_c1 [LEVELS+1];
  logic              st_c2 [LEVELS+1];
  logic              st_c3 [LEVELS+1];

  // node writes, in the fourth cycle of a stage
  logic              wr_valid [LEVELS+1];
  logic [1:0]        wr_port  [LEVELS+1];
  logic [IDX_W-1:0]  wr_idx   [LEVELS+1];
  node_t             wr_node  [LEVELS+1];

  // child reads of level l+1 by stage l
  node_t             rd_left  [LEVELS+1];
  node_t             rd_right [LEVELS+1];

  // clear sweep
  logic [10:0]       clear_count;
  logic              clearing;

  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local) begin
      clearing    <= 1'b1;
      clear_count <= '0;
    end else if (clear) begin
      clearing    <= 1'b1;
      clear_count <= '0;
    end else if (clearing) begin
      clear_count <= clear_count + 11'd1;
      if (clear_count == 11'd1023) clearing <= 1'b0;
    end
  end

  assign clear_busy = clearing;

  // top registers
  localparam node_t TOP_EMPTY = '{key: INF, inf: 1'b1, count: CNT_W'(1024)};

  node_t top [NUM_PORTS];

  // Every port's top is emptied by its own copy of the clear flag, to split a net
  // that reached the set input of every top register.
  logic [NUM_PORTS-1:0] clearing_top;

  (* keep *)
  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local)                                clearing_top <= '1;
    else if (clear)                               clearing_top <= '1;
    else if (clearing && clear_count == 11'd1023) clearing_top <= '0;
  end

  // A reset starts the clear, which empties the tops in its first cycle, so the
  // tops need no reset of their own.
  always_ff @(posedge clk) begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (clearing_top[p])                           top[p] <= TOP_EMPTY;
      else if (wr_valid[0] && wr_port[0] == 2'(p)) top[p] <= wr_node[0];
    end
  end

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) top_key[p] = top[p].key;
  end

  // op entry
  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local) begin
      st_valid[0] <= 1'b0;
    end else begin
      st_valid[0] <= op_valid && !clearing;
    end
  end

  always_ff @(posedge clk) begin
    if (op_valid) begin
      st_insert[0]  <= op_insert;
      st_port[0]    <= op_port;
      st_idx[0]     <= '0;
      st_key[0]     <= op_key;
      st_key_inf[0] <= &op_key;
    end
  end

  // level storage
  for (genvar level = 1; level <= LEVELS; level++) begin : g_level
    localparam int AW    = (level == 1) ? 2 : level;
    localparam int CW    = CNT_W - level;
    localparam int W     = KEY_W + 1 + CW;
    localparam int DEPTH = 1 << AW;
    localparam logic [W-1:0] CLEAR_WORD = {INF, 1'b1, CW'((1 << (CNT_W - level)) - 1)};

    logic [AW-1:0] rd_addr, wr_addr;
    logic          wr_side;
    logic [W-1:0]  wr_data;

    // a node's address is its parent's index, its side is its own low bit
    if (level >= 3) begin : g_addr
      assign rd_addr = {st_port[level-1], st_idx[level-1][level-3:0]};
      assign wr_addr = {wr_port[level], wr_idx[level][level-2:1]};
      assign wr_side = wr_idx[level][0];
    end else if (level == 2) begin : g_addr_two
      assign rd_addr = st_port[1];
      assign wr_addr = wr_port[2];
      assign wr_side = wr_idx[2][0];
    end else begin : g_addr_one
      assign rd_addr = st_port[0];
      assign wr_addr = wr_port[1];
      assign wr_side = 1'b0;
    end

    assign wr_data = {wr_node[level].key, wr_node[level].inf, wr_node[level].count[CW-1:0]};

    // Each level sweeps the clear from its own copy of the flag and the count, one
    // cycle behind them, to keep the clear off the shared nets. The sweep wraps on the
    // shallow levels, and its last write lands in the cycle after clear_busy falls,
    // long before an op can reach any level. The keep stops yosys from merging the
    // copies of all levels back into one.
    logic          clear_write;
    logic [AW-1:0] clear_addr;

    (* keep *)
    always_ff @(posedge clk or posedge rst_local) begin
      if (rst_local) clear_write <= 1'b0;
      else     clear_write <= stage_clear[level];
    end

    (* keep *)
    always_ff @(posedge clk) begin
      clear_addr <= clear_count[AW-1:0];
    end

    // write port
    logic          we_left, we_right;
    logic [AW-1:0] ram_addr;
    logic [W-1:0]  ram_data;

    assign we_left  = clear_write || (wr_valid[level] && !wr_side);
    assign we_right = clear_write || (wr_valid[level] && wr_side);
    assign ram_addr = clear_write ? clear_addr : wr_addr;
    assign ram_data = clear_write ? CLEAR_WORD : wr_data;

    // The LUT RAM levels give the word as read, the block RAM levels a copy of it.
    logic [W-1:0] q_left, q_right;

    if (level < 4) begin : g_lutram
      // A word read on the edge that writes its own address is never used, so
      // no_rw_check drops the collision logic yosys adds.
      (* ram_style = "distributed", no_rw_check *) logic [W-1:0] mem_left [DEPTH];

      always_ff @(posedge clk) begin
        if (we_left) mem_left[ram_addr] <= ram_data;
        q_left <= mem_left[rd_addr];
      end

      // the root has one child, so its right one reads as full
      if (level == 1) begin : g_right_none
        assign q_right = {INF, 1'b1, CW'(0)};
      end else begin : g_right
        (* ram_style = "distributed", no_rw_check *) logic [W-1:0] mem_right [DEPTH];

        always_ff @(posedge clk) begin
          if (we_right) mem_right[ram_addr] <= ram_data;
          q_right <= mem_right[rd_addr];
        end
      end
    end else begin : g_ebr
      // Block RAM output is too slow for the compares, so the words are copied into
      // registers in the reading stage's second cycle. The RAM's own output register
      // could hold them instead, but then a child goes from one level's block RAM
      // through the write mux into the next level's in one cycle, and placement
      // does not keep both hops short. The right copy loads on its own copy of the
      // cycle flag, which halves the flag's fan-out.
      (* ram_style = "block", no_rw_check *) logic [W-1:0] mem_left [DEPTH];
      (* ram_style = "block", no_rw_check *) logic [W-1:0] mem_right [DEPTH];
      logic [W-1:0] read_left, read_right;
      logic         hold_right;

      (* keep *)
      always_ff @(posedge clk or posedge rst_local) begin
        if (rst_local) hold_right <= 1'b0;
        else     hold_right <= st_valid[level-1] && !stage_clear[level-1];
      end

      always_ff @(posedge clk) begin
        if (we_left)  mem_left[ram_addr]  <= ram_data;
        if (we_right) mem_right[ram_addr] <= ram_data;
        read_left  <= mem_left[rd_addr];
        read_right <= mem_right[rd_addr];
        if (st_c1[level-1]) q_left  <= read_left;
        if (hold_right)     q_right <= read_right;
      end
    end

    assign rd_left[level-1]  = '{key: q_left[W-1 -: KEY_W], inf: q_left[CW], count: CNT_W'(q_left[CW-1:0])};
    assign rd_right[level-1] = '{key: q_right[W-1 -: KEY_W], inf: q_right[CW], count: CNT_W'(q_right[CW-1:0])};

`ifndef SYNTHESIS
    // A word read on the edge that writes its own address is never used. The
    // check starts at the second edge, because the reset copy powers up
    // asserted and gives the stages no reset edge before the first.
    logic read_clash;
    // verilator lint_off PROCASSINIT
    bit   checking = 1'b0;
    // verilator lint_on PROCASSINIT

    always_ff @(posedge clk) begin
      checking   <= 1'b1;
      read_clash <= (we_left || we_right) && ram_addr == rd_addr;
      if (checking && read_clash && (st_c1[level-1] || st_c2[level-1] || st_c3[level-1]))
        $error("sched_heap: level %0d read a word in the cycle it was written", level);
    end
`endif
  end

  assign rd_left[LEVELS]  = '0;
  assign rd_right[LEVELS] = '0;

  // stages
  for (genvar level = 0; level <= LEVELS; level++) begin : g_stage
    // The clear flag reached about eight registers in every stage, so each stage
    // follows it in a copy of its own that sets and ends with it.
    (* keep *)
    always_ff @(posedge clk or posedge rst_local) begin
      if (rst_local)                                stage_clear[level] <= 1'b1;
      else if (clear)                               stage_clear[level] <= 1'b1;
      else if (clearing && clear_count == 11'd1023) stage_clear[level] <= 1'b0;
    end

    (* keep *)
    always_ff @(posedge clk or posedge rst_local) begin
      if (rst_local) begin
        st_c1[level] <= 1'b0;
        st_c2[level] <= 1'b0;
        st_c3[level] <= 1'b0;
      end else begin
        st_c1[level] <= st_valid[level] && !stage_clear[level];
        st_c2[level] <= st_c1[level] && !stage_clear[level];
        st_c3[level] <= st_c2[level] && !stage_clear[level];
      end
    end

    assign wr_valid[level] = st_c3[level] && !stage_clear[level];
    assign wr_port[level]  = st_port[level];
    assign wr_idx[level]   = st_idx[level];

    if (level == LEVELS) begin : g_leaf
      assign wr_node[level] = '{key: st_key[level], inf: st_key_inf[level], count: CNT_W'(st_key_inf[level])};
    end else begin : g_inner
      node_t left, right, node, chosen;
      logic  insert, pick_right, key_wins, key_first;
      logic  chosen_below;
      logic [CNT_W-1:0] count_next;

      // selects of the low and the high half of the node's bits
      logic [1:0] insert_sel, pick_sel, below_sel;

      assign insert = st_insert[level];

      // The top node is copied in the first cycle so that the later cycles see a
      // register rather than the port mux.
      if (level == 0) begin : g_top_node
        always_ff @(posedge clk) begin
          if (st_valid[0]) node <= top[st_port[0]];
        end
      end else begin : g_node
        assign node = st_node[level];
      end

      // An insert below the top takes its compare against the node from the stage
      // above, which compared the same key with the child that became this node.
      // A node lifted by that stage is at or below the child, so its key wins.
      if (level == 0) begin : g_top_first
        always_ff @(posedge clk) begin
          if (st_c1[0]) key_first <= st_key[0] < node.key;
        end
      end else begin : g_passed_first
        assign key_first = st_key_first[level];
      end

      // Levels 1 to 3 are LUT RAM read into registers, which hold the children from
      // the second cycle to the fourth, so the pick is compared first and the key
      // against the picked child after it. Block RAM outputs are too slow to compare
      // straight away, so deeper stages take copies of the children in the third
      // cycle and compare the key against both of them while the pick is being
      // compared.
      if (level < 3) begin : g_held
        assign left  = rd_left[level];
        assign right = rd_right[level];

        always_ff @(posedge clk) begin
          if (st_c1[level]) begin
            pick_right <= insert ? left.count == '0 : right.key < left.key;
            count_next <= node.count + (insert ? '1 : CNT_W'(st_key_inf[level]));
          end
          if (st_c2[level]) chosen_below <= chosen.key < st_key[level];
        end

        assign insert_sel = {2{insert}};
        assign pick_sel   = {2{pick_right}};
        assign below_sel  = {2{chosen_below}};
      end else begin : g_registered
        // The stage above passes a second copy of the op kind, from which the high
        // half of the node's bits gets selects of its own. One set of selects for the
        // whole node was among the most congested nets next to the block RAM.
        logic left_first, left_full, left_below, right_below;

        assign left  = rd_left[level];
        assign right = rd_right[level];

        always_ff @(posedge clk) begin
          if (st_c2[level]) begin
            left_first  <= !(right.key < left.key);
            left_full   <= left.count == '0;
            left_below  <= left.key < st_key[level];
            right_below <= right.key < st_key[level];
            count_next  <= node.count + (insert ? '1 : CNT_W'(st_key_inf[level]));
          end
        end

        assign insert_sel = {st_insert_copy[level], insert};

        for (genvar half = 0; half < 2; half++) begin : g_pick
          assign pick_sel[half]  = insert_sel[half] ? left_full : !left_first;
          assign below_sel[half] = pick_sel[half] ? right_below : left_below;
        end

        assign pick_right   = pick_sel[0];
        assign chosen_below = below_sel[0];
      end

      // pick, decide and write, each half of the node from its own selects
      localparam int HALF = NODE_W / 2;

      logic [1:0]     use_early, lift_sel;
      node_t          early_word, chosen_word;
      logic [KEY_W:0] key_pair, node_pair, key_next;

      // An insert never writes a child, and whether it writes its key or keeps the
      // node is known before the compares. Its word is formed early, so a child
      // reaches the write port through the pick and one more mux.
      assign early_word  = (insert && !(key_first || node.inf))
                         ? '{key: node.key, inf: node.inf, count: count_next}
                         : '{key: st_key[level], inf: st_key_inf[level], count: count_next};
      assign chosen_word = '{key: chosen.key, inf: chosen.inf, count: count_next};
      assign key_pair    = {st_key[level], st_key_inf[level]};
      assign node_pair   = {node.key, node.inf};

      for (genvar half = 0; half < 2; half++) begin : g_half
        localparam int LOW      = half ? HALF : 0;
        localparam int HIGH     = half ? NODE_W : HALF;
        localparam int KEY_LOW  = half ? (KEY_W + 1) / 2 : 0;
        localparam int KEY_HIGH = half ? KEY_W + 1 : (KEY_W + 1) / 2;

        logic wins;

        assign wins            = insert_sel[half] ? key_first : !below_sel[half];
        assign use_early[half] = insert_sel[half] || wins;
        assign lift_sel[half]  = insert_sel[half] && wins;

        assign chosen[HIGH-1:LOW] = pick_sel[half] ? right[HIGH-1:LOW] : left[HIGH-1:LOW];

        assign wr_node[level][HIGH-1:LOW] = use_early[half] ? early_word[HIGH-1:LOW] : chosen_word[HIGH-1:LOW];

        assign key_next[KEY_HIGH-1:KEY_LOW] = lift_sel[half] ? node_pair[KEY_HIGH-1:KEY_LOW]
                                                             : key_pair[KEY_HIGH-1:KEY_LOW];
      end

      logic descend, lift_node;

      assign key_wins  = insert ? key_first : !chosen_below;
      assign descend   = insert ? !node.inf : !key_wins;
      assign lift_node = lift_sel[0];

      always_ff @(posedge clk or posedge rst_local) begin
        if (rst_local) st_valid[level+1] <= 1'b0;
        else     st_valid[level+1] <= st_c3[level] && descend && !stage_clear[level];
      end

      always_ff @(posedge clk) begin
        if (st_c3[level]) begin
          st_port[level+1]      <= st_port[level];
          st_idx[level+1]       <= (level == 0) ? '0 : {st_idx[level][IDX_W-2:0], pick_right};
          {st_key[level+1], st_key_inf[level+1]} <= key_next;
          st_key_first[level+1] <= lift_node || !chosen_below;
        end
      end

      // The child node and the second copy of the op kind load on their own copy of
      // the last-cycle flag, which splits the enable of the next stage's registers
      // in two. Every copy and its original carry keep, or yosys merges them again.
      logic node_load;

      (* keep *)
      always_ff @(posedge clk or posedge rst_local) begin
        if (rst_local) node_load <= 1'b0;
        else     node_load <= st_c2[level] && !stage_clear[level];
      end

      always_ff @(posedge clk) begin
        if (node_load) st_node[level+1] <= chosen;
      end

      (* keep *)
      always_ff @(posedge clk) begin
        if (st_c3[level]) st_insert[level+1] <= insert;
      end

      if (level + 1 >= 3 && level + 1 < LEVELS) begin : g_insert_copy
        (* keep *)
        always_ff @(posedge clk) begin
          if (node_load) st_insert_copy[level+1] <= insert;
        end
      end
    end
  end

`ifndef SYNTHESIS
  // same-port spacing
  int unsigned last_op [NUM_PORTS];
  int unsigned cycle_count;

  always_ff @(posedge clk) begin
    cycle_count <= cycle_count + 1;
    if (op_valid && !clearing) begin
      if (cycle_count - last_op[op_port] < 8 && last_op[op_port] != 0)
        $error("sched_heap: port %0d ops %0d cycles apart", op_port, cycle_count - last_op[op_port]);
      last_op[op_port] <= cycle_count;
    end
  end
`endif

endmodule
