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

  localparam int LEVELS = 10;                 // levels 1..10 below the top register
  localparam int CNT_W  = 11;
  localparam int IDX_W  = LEVELS - 1;         // index of a node inside its level
  localparam logic [KEY_W-1:0] INF = '1;

  typedef struct packed {
    logic [KEY_W-1:0] key;
    logic             inf;                    // key is +infinity
    logic [CNT_W-1:0] count;                  // +infinity nodes in the subtree
  } node_t;

  // stage inputs, one entry per level 0..10
  logic              st_valid   [LEVELS+1];
  logic              st_insert  [LEVELS+1];
  logic [1:0]        st_port    [LEVELS+1];
  logic [IDX_W-1:0]  st_idx     [LEVELS+1];
  logic [KEY_W-1:0]  st_key     [LEVELS+1];
  logic              st_key_inf [LEVELS+1];
  logic              st_key_first [LEVELS+1];  // insert key is at or below the node
  node_t             st_node    [LEVELS+1];

  // stage cycle flags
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

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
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

  // A reset starts the clear, which empties the tops in its first cycle, so the
  // tops need no reset of their own.
  always_ff @(posedge clk) begin
    if (clearing) begin
      for (int p = 0; p < NUM_PORTS; p++) top[p] <= TOP_EMPTY;
    end else if (wr_valid[0]) begin
      top[wr_port[0]] <= wr_node[0];
    end
  end

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) top_key[p] = top[p].key;
  end

  // op entry
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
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

    // Levels 4 and up go to block RAM, because LUT RAM of this width costs more
    // logic than the device can spare. A word read on the edge that writes its own
    // address is never used, so no_rw_check drops the collision logic yosys adds.
    (* ram_style = (level >= 4) ? "block" : "distributed", no_rw_check *) logic [W-1:0] mem_left [DEPTH];
    logic [W-1:0]  q_left;
    logic [AW-1:0] rd_addr, wr_addr;
    logic          wr_side;
    logic [W-1:0]  wr_data, clear_data;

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

    assign wr_data    = {wr_node[level].key, wr_node[level].inf, wr_node[level].count[CW-1:0]};
    assign clear_data = {INF, 1'b1, CW'((1 << (CNT_W - level)) - 1)};
    assign rd_left[level-1] = '{key: q_left[W-1 -: KEY_W], inf: q_left[CW], count: CNT_W'(q_left[CW-1:0])};

    always_ff @(posedge clk) begin
      if (clearing) begin
        if (clear_count < 11'(DEPTH)) mem_left[clear_count[AW-1:0]] <= clear_data;
      end else if (wr_valid[level] && !wr_side) begin
        mem_left[wr_addr] <= wr_data;
      end
      q_left <= mem_left[rd_addr];
    end

    // the root has one child, so its right one reads as full
    if (level == 1) begin : g_right_none
      assign rd_right[0] = '{key: INF, inf: 1'b1, count: '0};
    end else begin : g_right
      (* ram_style = (level >= 4) ? "block" : "distributed", no_rw_check *) logic [W-1:0] mem_right [DEPTH];
      logic [W-1:0] q_right;

      always_ff @(posedge clk) begin
        if (clearing) begin
          if (clear_count < 11'(DEPTH)) mem_right[clear_count[AW-1:0]] <= clear_data;
        end else if (wr_valid[level] && wr_side) begin
          mem_right[wr_addr] <= wr_data;
        end
        q_right <= mem_right[rd_addr];
      end

      assign rd_right[level-1] = '{key: q_right[W-1 -: KEY_W], inf: q_right[CW], count: CNT_W'(q_right[CW-1:0])};
    end

`ifndef SYNTHESIS
    // a word read on the edge that writes its own address is never used
    logic read_clash;

    always_ff @(posedge clk) begin
      read_clash <= !clearing && wr_valid[level] && wr_addr == rd_addr;
      if (read_clash && !clearing && (st_c1[level-1] || st_c2[level-1] || st_c3[level-1]))
        $error("sched_heap: level %0d read a word in the cycle it was written", level);
    end
`endif
  end

  assign rd_left[LEVELS]  = '0;
  assign rd_right[LEVELS] = '0;

  // stages
  for (genvar level = 0; level <= LEVELS; level++) begin : g_stage
    always_ff @(posedge clk or posedge rst) begin
      if (rst) begin
        st_c1[level] <= 1'b0;
        st_c2[level] <= 1'b0;
        st_c3[level] <= 1'b0;
      end else begin
        st_c1[level] <= st_valid[level] && !clearing;
        st_c2[level] <= st_c1[level] && !clearing;
        st_c3[level] <= st_c2[level] && !clearing;
      end
    end

    assign wr_valid[level] = st_c3[level] && !clearing;
    assign wr_port[level]  = st_port[level];
    assign wr_idx[level]   = st_idx[level];

    if (level == LEVELS) begin : g_leaf
      assign wr_node[level] = '{key: st_key[level], inf: st_key_inf[level], count: CNT_W'(st_key_inf[level])};
    end else begin : g_inner
      node_t left, right, node, chosen;
      logic  insert, pick_right, key_wins, key_first;
      logic  chosen_below;
      logic [CNT_W-1:0] count_next;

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

      // Levels 1 to 3 are LUT RAM read into registers, which hold the children from
      // the second cycle to the fourth, so the pick is compared first and the key
      // against the picked child after it. Block RAM outputs are too slow to compare
      // straight away, so deeper stages register the children and compare the key
      // against both of them while the pick is being compared.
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
      end else begin : g_copied
        logic left_first, left_full, left_below, right_below;

        always_ff @(posedge clk) begin
          if (st_c1[level]) begin
            left  <= rd_left[level];
            right <= rd_right[level];
          end
        end

        always_ff @(posedge clk) begin
          if (st_c2[level]) begin
            left_first  <= !(right.key < left.key);
            left_full   <= left.count == '0;
            left_below  <= left.key < st_key[level];
            right_below <= right.key < st_key[level];
            count_next  <= node.count + (insert ? '1 : CNT_W'(st_key_inf[level]));
          end
        end

        assign pick_right   = insert ? left_full : !left_first;
        assign chosen_below = pick_right ? right_below : left_below;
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

      // pick, decide and write
      logic take_key, descend, lift_node;

      assign chosen       = pick_right ? right : left;
      assign key_wins     = insert ? key_first : !chosen_below;
      assign take_key     = key_wins || (insert && node.inf);
      assign descend      = insert ? !node.inf : !key_wins;
      assign lift_node    = insert && key_wins;

      assign wr_node[level] = take_key ? '{key: st_key[level], inf: st_key_inf[level], count: count_next}
                                       : (insert ? '{key: node.key, inf: node.inf, count: count_next}
                                                 : '{key: chosen.key, inf: chosen.inf, count: count_next});

      always_ff @(posedge clk or posedge rst) begin
        if (rst) st_valid[level+1] <= 1'b0;
        else     st_valid[level+1] <= st_c3[level] && descend && !clearing;
      end

      always_ff @(posedge clk) begin
        if (st_c3[level]) begin
          st_insert[level+1]    <= insert;
          st_port[level+1]      <= st_port[level];
          st_idx[level+1]       <= (level == 0) ? '0 : {st_idx[level][IDX_W-2:0], pick_right};
          st_key[level+1]       <= lift_node ? node.key : st_key[level];
          st_key_inf[level+1]   <= lift_node ? node.inf : st_key_inf[level];
          st_key_first[level+1] <= lift_node || !chosen_below;
          st_node[level+1]      <= chosen;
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
