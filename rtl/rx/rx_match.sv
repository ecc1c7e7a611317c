// Sixteen match rules and the stamp read of one port.
// Frame bytes are written to a two-half block RAM as they arrive, and after a good
// frame a walker reads the rule settings from LUT RAM one rule every two cycles,
// fetches the two words under each window and applies the chain bits. It pushes one
// increment per counter index hit and finally reads the 8 stamp bytes for the latency rule.
module rx_match (
  input  logic        clk,
  input  logic        rst,
  input  logic        wipe,

  input  logic        cfg_write,
  input  logic        cfg_read,
  input  logic [5:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_done,
  output logic        rules_ready,
  output logic [31:0] cfg_rdata,

  input  logic        sfd,
  input  logic        byte_valid,
  input  logic [10:0] byte_position,
  input  logic [7:0]  byte_data,

  input  logic        frame_done,
  input  logic        frame_good,
  output logic        snapshot,

  input  logic [10:0] stamp_offset,
  input  logic [1:0]  stamp_tags,
  output logic        stamp_fits,
  output logic        stamp_low_valid,
  output logic        stamp_high_valid,
  output logic [31:0] stamp_half,

  output logic        push_valid,
  output logic [7:0]  push_index,
  output logic        walk_done,
  output logic [15:0] rule_hits
);

  logic rst_local;

  reset_copy local_reset (.clk(clk), .rst_in(rst), .rst_out(rst_local));

  localparam int RULES = 16;

  // Cycles of one walk, counted from the cycle after the snapshot. Rules take two
  // cycles each and the stamp halves are ready at 37 and 38. The latency rule needs
  // until 42 for its bin, which fixes walk_done.
  localparam logic [5:0] STAMP_READ = 6'd32;
  localparam logic [5:0] WALK_LAST  = 6'd42;

  // rule settings
  // The memories have no reset and keep their contents through an rx reset. A clear
  // pass writes zeros when the port is wiped and holds back host accesses until it ends.
  logic [20:0] control_ram [RULES];
  logic [31:0] value_ram   [RULES];
  logic [31:0] mask_ram    [RULES];

  logic       rule_clear, write_pending, read_pending, write_now, read_now;
  logic [3:0] clear_rule, cfg_rule, write_rule;
  logic       walking;

  assign cfg_rule    = cfg_addr[5:2];
  assign rules_ready = !rule_clear;
  assign write_now   = (cfg_write || write_pending) && !rule_clear;
  assign read_now    = (cfg_read || read_pending) && !rule_clear && !walking;
  assign write_rule  = rule_clear ? clear_rule : cfg_rule;

  logic [20:0] write_control;
  logic [31:0] write_word;

  assign write_control = rule_clear ? '0 : {cfg_wdata[31], cfg_wdata[24:16], cfg_wdata[10:0]};
  assign write_word    = rule_clear ? '0 : cfg_wdata;

  always_ff @(posedge clk) begin
    if (rule_clear || (write_now && cfg_addr[1:0] == 2'd0)) control_ram[write_rule] <= write_control;
    if (rule_clear || (write_now && cfg_addr[1:0] == 2'd1)) value_ram[write_rule]   <= write_word;
    if (rule_clear || (write_now && cfg_addr[1:0] == 2'd2)) mask_ram[write_rule]    <= write_word;
  end

  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local) begin
      rule_clear <= 1'b0;
      clear_rule <= '0;
    end else if (wipe) begin
      rule_clear <= 1'b1;
      clear_rule <= '0;
    end else if (rule_clear) begin
      clear_rule <= clear_rule + 1'b1;
      if (clear_rule == 4'(RULES - 1)) rule_clear <= 1'b0;
    end
  end

  // read ports
  // The control memory is read at the rule fetch and the value and mask memories
  // five cycles later. Host reads wait for the end of a walk.
  logic [5:0]  walk_count;
  logic [3:0]  fetch_rule, compare_rule, rule_number, compare_number, candidate_rule;
  logic [20:0] read_control;
  logic [31:0] read_value, read_mask;

  assign fetch_rule   = walking ? walk_count[4:1] : cfg_rule;
  assign compare_rule = walking ? candidate_rule : cfg_rule;
  assign read_control = control_ram[fetch_rule];
  assign read_value   = value_ram[compare_rule];
  assign read_mask    = mask_ram[compare_rule];

  // host access
  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local) begin
      write_pending <= 1'b0;
      read_pending  <= 1'b0;
      cfg_done      <= 1'b0;
    end else begin
      cfg_done      <= (write_pending && write_now) || read_now;
      write_pending <= (cfg_write || write_pending) && !write_now;
      read_pending  <= (cfg_read || read_pending) && !read_now;
    end
  end

  always_ff @(posedge clk) begin
    if (read_now) begin
      case (cfg_addr[1:0])
        2'd0:    cfg_rdata <= {read_control[20], 6'd0, read_control[19:11], 5'd0, read_control[10:0]};
        2'd1:    cfg_rdata <= read_value;
        default: cfg_rdata <= read_mask;
      endcase
    end
  end

  // frame buffer
  // Only whole words are written. The partial word at the end of a frame holds FCS
  // bytes, which no rule window or stamp that fits can reach. The buffer is kept as
  // two 16-bit halves so that each maps onto one block RAM without an output mux.
  // Each half is read through its block RAM's output register and then one fabric
  // register, because the users of the data can be placed far from the RAM. The
  // walker presents each address a cycle early to pay for the output register. It
  // never reads the half being written, so the ports never meet on one word.
  logic        write_half, walk_half, word_write;
  logic [23:0] assembly;
  logic [9:0]  buffer_address, word_address;
  logic [31:0] buffer_q, buffer_data;

  assign word_address = {write_half, byte_position[10:2]};
  assign word_write   = byte_valid && byte_position[1:0] == 2'd3;

  always_ff @(posedge clk) begin
    if (byte_valid) assembly <= {assembly[15:0], byte_data};
  end

  ebr_ram frame_high (
    .clk(clk), .write(word_write), .write_address(word_address), .write_data(assembly[23:8]),
    .read_address(buffer_address), .read_data(buffer_q[31:16])
  );

  ebr_ram frame_low (
    .clk(clk), .write(word_write), .write_address(word_address), .write_data({assembly[7:0], byte_data}),
    .read_address(buffer_address), .read_data(buffer_q[15:0])
  );

  always_ff @(posedge clk) buffer_data <= buffer_q;

  // A new frame always goes to the half the walker does not own.
  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local) begin
      write_half <= 1'b1;
      walk_half  <= 1'b0;
    end else begin
      if (sfd) write_half <= snapshot ? !write_half : !walk_half;
      if (snapshot) walk_half <= write_half;
    end
  end

  // walk control
  logic        busy, armed;
  logic [10:0] frame_length;
  logic [11:0] walk_stamp_offset;

  assign snapshot = frame_done && !busy;

  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local) begin
      busy              <= 1'b0;
      armed             <= 1'b0;
      walking           <= 1'b0;
      walk_count        <= '0;
      walk_done         <= 1'b0;
    end else begin
      walk_done <= 1'b0;
      if (snapshot) begin
        busy  <= 1'b1;
        armed <= 1'b1;
      end
      if (armed) begin
        armed      <= 1'b0;
        walking    <= frame_good;
        busy       <= frame_good;
        walk_count <= '0;
      end
      if (walking) begin
        walk_count <= walk_count + 1'b1;
        if (walk_count == WALK_LAST) begin
          walking   <= 1'b0;
          busy      <= 1'b0;
          walk_done <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (snapshot) begin
      frame_length      <= byte_position;
      walk_stamp_offset <= {1'b0, stamp_offset} + {8'd0, stamp_tags, 2'b00};
    end
  end

  // rule fetch, one rule per two cycles
  logic [10:0] rule_offset;
  logic [8:0]  rule_second_word;
  logic [7:0]  rule_index, compare_index;
  logic        rule_chain, rule_enable, compare_chain, compare_enable;
  logic        fetch_now, copy_now, compare_now;

  assign fetch_now   = walking && !walk_count[0] && walk_count <= 6'd30;
  assign copy_now    = walking && !walk_count[0] && walk_count >= 6'd2 && walk_count <= 6'd32;
  assign compare_now = walking && !walk_count[0] && walk_count >= 6'd4 && walk_count <= 6'd34;

  always_ff @(posedge clk) begin
    if (fetch_now) begin
      rule_offset <= read_control[10:0];
      rule_second_word <= read_control[10:2] + 9'd1;
      rule_index  <= read_control[18:11];
      rule_chain  <= read_control[19];
      rule_enable <= read_control[20];
      rule_number <= walk_count[4:1];
    end
    if (copy_now) begin
      compare_index  <= rule_index;
      compare_chain  <= rule_chain;
      compare_enable <= rule_enable && {1'b0, rule_offset} + 12'd8 <= {1'b0, frame_length};
      compare_number <= rule_number;
    end
  end

  // Even cycles read the first word of a window, straight from the rule fetch, and odd
  // cycles the second. The three stamp words follow the last rule. Every address but
  // the fetched one is counted ahead, so no adder sits in front of the block RAM.
  logic       stamp_reading;
  logic [8:0] stamp_word;

  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local) stamp_reading <= 1'b0;
    else if (armed) stamp_reading <= 1'b0;
    else if (walking && walk_count == STAMP_READ - 6'd1) stamp_reading <= 1'b1;
  end

  always_ff @(posedge clk) stamp_word <= stamp_reading ? stamp_word + 9'd1 : walk_stamp_offset[10:2];

  assign buffer_address = {walk_half, stamp_reading ? stamp_word
                                    : walk_count[0] ? rule_second_word : read_control[10:2]};

  // byte alignment, shared by the rule windows and the stamp halves
  logic [31:0] first_word, window, window_q;
  logic [63:0] word_pair;
  logic [1:0]  window_shift;

  assign word_pair = {first_word, buffer_data};
  assign window    = word_pair[63 - 8 * window_shift -: 32];

  always_ff @(posedge clk) begin
    first_word <= buffer_data;
    window_q   <= window;
    if (walk_count >= 6'd35) window_shift <= walk_stamp_offset[1:0];
    else if (copy_now)       window_shift <= rule_offset[1:0];
  end

  // masked compare, registered before the reduction for timing
  logic        match_now, reduce_now;
  logic        masked_enable, masked_chain, check_enable, check_chain;
  logic [7:0]  masked_index, check_index;
  logic [31:0] mismatch;

  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local) begin
      match_now  <= 1'b0;
      reduce_now <= 1'b0;
    end else begin
      match_now  <= compare_now;
      reduce_now <= match_now;
    end
  end

  always_ff @(posedge clk) begin
    if (compare_now) begin
      masked_enable  <= compare_enable;
      masked_chain   <= compare_chain;
      masked_index   <= compare_index;
      candidate_rule <= compare_number;
    end
    if (match_now) begin
      mismatch     <= (window_q ^ read_value) & read_mask;
      check_enable <= masked_enable;
      check_chain  <= masked_chain;
      check_index  <= masked_index;
    end
  end

  // chain and one increment per index
  logic             candidate_valid, candidate_raw, candidate_chain;
  logic [7:0]       candidate_index;
  logic             previous_hit, this_hit;
  logic [7:0]       counted [RULES];
  logic [RULES-1:0] counted_valid, counted_same;

  assign this_hit = candidate_raw && (!candidate_chain || previous_hit);

  always_comb begin
    for (int k = 0; k < RULES; k++) counted_same[k] = counted_valid[k] && counted[k] == candidate_index;
  end

  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local) begin
      candidate_valid <= 1'b0;
      previous_hit    <= 1'b1;
      rule_hits       <= '0;
      counted_valid   <= '0;
      push_valid      <= 1'b0;
    end else begin
      push_valid      <= 1'b0;
      candidate_valid <= reduce_now;

      if (armed) begin
        previous_hit  <= 1'b1;
        counted_valid <= '0;
      end

      if (candidate_valid) begin
        previous_hit <= this_hit;
        rule_hits    <= {this_hit, rule_hits[RULES-1:1]};
        push_valid   <= this_hit && !(|counted_same) && candidate_index >= 8'd10;
        if (this_hit) counted_valid <= {counted_valid[RULES-2:0], 1'b1};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reduce_now) begin
      candidate_raw   <= check_enable && mismatch == 32'd0;
      candidate_chain <= check_chain;
      candidate_index <= check_index;
    end

    if (candidate_valid) begin
      push_index <= candidate_index;
      if (this_hit) begin
        for (int k = 1; k < RULES; k++) counted[k] <= counted[k-1];
        counted[0] <= candidate_index;
      end
    end
  end

  // stamp halves, high first
  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local) begin
      stamp_high_valid <= 1'b0;
      stamp_low_valid  <= 1'b0;
      stamp_fits       <= 1'b0;
    end else begin
      stamp_high_valid <= walking && walk_count == STAMP_READ + 6'd4;
      stamp_low_valid  <= walking && walk_count == STAMP_READ + 6'd5;
      if (armed) stamp_fits <= {1'b0, walk_stamp_offset} + 13'd12 <= {2'b00, frame_length};
    end
  end

  always_ff @(posedge clk) begin
    if (walking) stamp_half <= window;
  end

endmodule
