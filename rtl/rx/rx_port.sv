// Receive side of one port, clocked by the PHY's RXC.
// RGMII is sampled by DDR input cells and turned into bytes at either speed, the
// in-band status gives link and speed between frames, and every frame is checked
// for the receive error classes and counted. Good pause frames are passed to the
// transmitter of the same port with their quanta.
module rx_port
  import jcr_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        rgmii_rx_ctl,
  input  logic [3:0]  rgmii_rxd,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] now_ns,

  input  logic        reg_valid,
  input  reg_req_t    reg_req,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        reg_resp_valid,
  output reg_resp_t   reg_resp,

  output logic        link_up,
  output logic        gigabit,
  output logic        pause_valid,
  output logic [15:0] pause_quanta
);

  // ddr capture
  logic       ctl_rise, ctl_fall;
  logic [3:0] data_rise, data_fall;

  ddr_in ctl_cell (.clk(clk), .d(rgmii_rx_ctl), .q_rise(ctl_rise), .q_fall(ctl_fall));

  for (genvar i = 0; i < 4; i++) begin : g_data
    ddr_in data_cell (.clk(clk), .d(rgmii_rxd[i]), .q_rise(data_rise[i]), .q_fall(data_fall[i]));
  end

  logic data_valid, data_error;
  assign data_valid = ctl_rise;
  assign data_error = ctl_rise ^ ctl_fall;

  // in-band status between frames
  logic full_duplex;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      link_up     <= 1'b0;
      gigabit     <= 1'b0;
      full_duplex <= 1'b0;
    end else if (!data_valid && !data_error) begin
      link_up     <= data_rise[0];
      gigabit     <= data_rise[2:1] == 2'b10;
      full_duplex <= data_rise[3];
    end
  end

  // byte assembly
  // At 100 Mb/s one nibble arrives per RXC cycle, low nibble first.
  logic       byte_strobe, byte_error, in_burst, nibble_phase, odd_nibble;
  logic [7:0] byte_data;
  logic [3:0] low_nibble;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      byte_strobe  <= 1'b0;
      byte_error   <= 1'b0;
      byte_data    <= '0;
      in_burst     <= 1'b0;
      nibble_phase <= 1'b0;
      low_nibble   <= '0;
    end else begin
      byte_strobe <= 1'b0;
      in_burst    <= data_valid;
      if (data_valid) begin
        if (gigabit) begin
          byte_strobe <= 1'b1;
          byte_data   <= {data_fall, data_rise};
          byte_error  <= data_error;
        end else if (!nibble_phase) begin
          low_nibble   <= data_rise;
          nibble_phase <= 1'b1;
          byte_error   <= data_error;
        end else begin
          byte_strobe  <= 1'b1;
          byte_data    <= {data_rise, low_nibble};
          byte_error   <= byte_error | data_error;
          nibble_phase <= 1'b0;
        end
      end else begin
        nibble_phase <= 1'b0;
      end
    end
  end

  assign odd_nibble = nibble_phase;

  // frame parse
  typedef enum logic [1:0] {IDLE, PREAMBLE, BODY, DRAIN} parse_state_e;
  parse_state_e state;

  logic [31:0] crc;
  logic [10:0] byte_count;
  logic        symbol_seen, vlan_tagged, frame_done, frame_odd;
  logic [47:0] destination;
  logic [15:0] ether_type, opcode, quanta_field;

  function automatic logic [31:0] crc_step(input logic [31:0] c, input logic [7:0] b);
    logic [31:0] next;
    next = c ^ {24'd0, b};
    for (int i = 0; i < 8; i++) next = next[0] ? (next >> 1) ^ 32'hEDB88320 : next >> 1;
    return next;
  endfunction

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state           <= IDLE;
      crc             <= '1;
      byte_count      <= '0;
      symbol_seen     <= 1'b0;
      vlan_tagged     <= 1'b0;
      frame_done      <= 1'b0;
      frame_odd       <= 1'b0;
      destination     <= '0;
      ether_type      <= '0;
      opcode          <= '0;
      quanta_field    <= '0;
    end else begin
      frame_done <= 1'b0;

      case (state)
        IDLE: if (byte_strobe) state <= byte_data == 8'hD5 ? BODY : PREAMBLE;

        PREAMBLE: begin
          if (!in_burst && !byte_strobe) state <= IDLE;
          else if (byte_strobe && byte_data == 8'hD5) state <= BODY;
          else if (byte_strobe && byte_data != 8'h55) state <= DRAIN;
        end

        BODY: begin
          if (byte_strobe) begin
            crc             <= crc_step(crc, byte_data);
            if (byte_count != 11'h7FF) byte_count <= byte_count + 1'b1;
            if (byte_error) symbol_seen <= 1'b1;
            if (byte_count < 11'd6) destination <= {destination[39:0], byte_data};
            if (byte_count == 11'd12 || byte_count == 11'd13) ether_type <= {ether_type[7:0], byte_data};
            if (byte_count == 11'd14 || byte_count == 11'd15) opcode <= {opcode[7:0], byte_data};
            if (byte_count == 11'd16 || byte_count == 11'd17) quanta_field <= {quanta_field[7:0], byte_data};
          end else if (!in_burst) begin
            frame_done <= 1'b1;
            frame_odd  <= odd_nibble;
            vlan_tagged <= ether_type == 16'h8100;
            state      <= IDLE;
          end
        end

        DRAIN: if (!in_burst && !byte_strobe) state <= IDLE;

        default: state <= IDLE;
      endcase

      if (state != BODY && byte_strobe && byte_data == 8'hD5) begin
        crc         <= '1;
        byte_count  <= '0;
        symbol_seen <= 1'b0;
      end
    end
  end

  // error classes, one per frame in this order of precedence
  // A frame that ends on a half byte is a dribble frame when the CRC over its
  // whole bytes is good and an alignment error otherwise.
  localparam int COUNT_GOOD_FRAMES = 0;
  localparam int COUNT_GOOD_BYTES  = 1;
  localparam int COUNT_CRC         = 2;
  localparam int COUNT_ALIGNMENT   = 3;
  localparam int COUNT_SYMBOL      = 4;
  localparam int COUNT_DRIBBLE     = 5;
  localparam int COUNT_RUNT        = 6;
  localparam int COUNT_OVERSIZED   = 7;
  localparam int COUNT_PAUSE       = 8;

  logic        crc_good, is_runt, is_oversized, is_good, is_pause;
  logic [7:0]  error_index;
  logic        has_error;

  assign crc_good     = crc == 32'hDEBB20E3;
  assign is_runt      = byte_count < 11'd64;
  assign is_oversized = byte_count > (vlan_tagged ? 11'd1522 : 11'd1518);
  assign is_pause     = destination == 48'h0180C2000001 && ether_type == 16'h8808 && opcode == 16'h0001;

  always_comb begin
    has_error   = 1'b1;
    error_index = 8'(COUNT_CRC);
    if (symbol_seen)                 error_index = 8'(COUNT_SYMBOL);
    else if (frame_odd && crc_good)  error_index = 8'(COUNT_DRIBBLE);
    else if (frame_odd)              error_index = 8'(COUNT_ALIGNMENT);
    else if (is_runt)                error_index = 8'(COUNT_RUNT);
    else if (is_oversized)           error_index = 8'(COUNT_OVERSIZED);
    else if (!crc_good)              error_index = 8'(COUNT_CRC);
    else                             has_error   = 1'b0;
  end

  assign is_good = !has_error;

  // pause hand-off
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      pause_valid  <= 1'b0;
      pause_quanta <= '0;
    end else begin
      pause_valid <= frame_done && is_good && is_pause;
      if (frame_done) pause_quanta <= quanta_field;
    end
  end

  // counter increments, queued and applied by read-modify-write
  localparam int QUEUE_DEPTH = 4;

  logic [7:0]  queue_index  [QUEUE_DEPTH];
  logic [15:0] queue_amount [QUEUE_DEPTH];
  logic [2:0]  queue_count;
  logic        pop;

  logic        push_frame;
  logic [7:0]  push_index [3];
  logic [15:0] push_amount [3];
  logic [1:0]  push_count;

  always_comb begin
    push_frame     = frame_done;
    push_index[0]  = error_index;
    push_amount[0] = 16'd1;
    push_index[1]  = 8'(COUNT_GOOD_BYTES);
    push_amount[1] = {5'd0, byte_count};
    push_index[2]  = 8'(COUNT_PAUSE);
    push_amount[2] = 16'd1;
    push_count     = 2'd1;
    if (is_good) begin
      push_index[0] = 8'(COUNT_GOOD_FRAMES);
      push_count    = is_pause ? 2'd3 : 2'd2;
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      queue_count <= '0;
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        queue_index[i]  <= '0;
        queue_amount[i] <= '0;
      end
    end else begin
      logic [2:0] count;
      count = queue_count;
      if (pop) begin
        for (int i = 0; i < QUEUE_DEPTH - 1; i++) begin
          queue_index[i]  <= queue_index[i+1];
          queue_amount[i] <= queue_amount[i+1];
        end
        count = count - 1'b1;
      end
      // A minimum frame is at least 72 byte times long, so the queue always drains first.
      if (push_frame && count <= 3'(QUEUE_DEPTH - 3)) begin
        for (int j = 0; j < 3; j++) begin
          if (2'(j) < push_count) begin
            queue_index[2'(count + 3'(j))]  <= push_index[j];
            queue_amount[2'(count + 3'(j))] <= push_amount[j];
          end
        end
        count = count + {1'b0, push_count};
      end
      queue_count <= count;
    end
  end

  // The memory output and the 64-bit add each get a cycle of their own.
  typedef enum logic [2:0] {
    COUNTER_IDLE, COUNTER_READ, COUNTER_HOLD, COUNTER_LOW, COUNTER_HIGH, HOST_HOLD, HOST_ANSWER
  } counter_state_e;
  counter_state_e counter_state;

  logic [63:0] counters [256];
  logic [7:0]  counter_addr;
  logic [63:0] counter_read, counter_value;
  logic [32:0] low_sum;
  logic        counter_write;
  logic [63:0] counter_write_data;
  logic [7:0]  write_index;
  logic        host_read_pending;
  logic [7:0]  host_read_index;
  logic        host_answer;

  assign pop         = counter_state == COUNTER_HIGH;
  assign host_answer = counter_state == HOST_ANSWER;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      counter_state <= COUNTER_IDLE;
      counter_write <= 1'b0;
    end else begin
      counter_write <= pop;
      case (counter_state)
        COUNTER_IDLE: begin
          if (host_read_pending) counter_state <= HOST_HOLD;
          else if (queue_count != 0) counter_state <= COUNTER_READ;
        end
        COUNTER_READ:  counter_state <= COUNTER_HOLD;
        COUNTER_HOLD:  counter_state <= COUNTER_LOW;
        COUNTER_LOW:   counter_state <= COUNTER_HIGH;
        HOST_HOLD:     counter_state <= HOST_ANSWER;
        default:       counter_state <= COUNTER_IDLE;
      endcase
    end
  end

  assign counter_addr = host_read_pending && counter_state == COUNTER_IDLE ? host_read_index : queue_index[0];

  always_ff @(posedge clk) begin
    counter_read  <= counters[counter_addr];
    counter_value <= counter_read;
    low_sum       <= {1'b0, counter_value[31:0]} + {17'd0, queue_amount[0]};
    if (pop) begin
      counter_write_data <= {counter_value[63:32] + {31'd0, low_sum[32]}, low_sum[31:0]};
      write_index        <= queue_index[0];
    end
  end

  // Counters start at zero after a reset of this domain.
  logic       clearing;
  logic [7:0] clear_index;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      clearing    <= 1'b1;
      clear_index <= '0;
    end else if (clearing) begin
      clear_index <= clear_index + 1'b1;
      if (clear_index == 8'hFF) clearing <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (clearing)           counters[clear_index] <= '0;
    else if (counter_write) counters[write_index] <= counter_write_data;
  end

  // register slave
  logic [31:0] high_latch;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      reg_resp_valid    <= 1'b0;
      reg_resp          <= '0;
      host_read_pending <= 1'b0;
      host_read_index   <= '0;
      high_latch        <= '0;
    end else begin
      reg_resp_valid <= 1'b0;

      if (reg_valid) begin
        if (!reg_req.write && reg_req.addr == 20'h0) begin
          reg_resp_valid <= 1'b1;
          reg_resp       <= '{rdata: {29'd0, full_duplex, gigabit, link_up}, error: 1'b0};
        end else if (!reg_req.write && reg_req.addr >= 20'h100 && reg_req.addr < 20'h900
                     && reg_req.addr[2] == 1'b0 && !clearing) begin
          host_read_pending <= 1'b1;
          host_read_index   <= reg_req.addr[10:3] - 8'h20;
        end else if (!reg_req.write && reg_req.addr >= 20'h100 && reg_req.addr < 20'h900) begin
          reg_resp_valid <= 1'b1;
          reg_resp       <= '{rdata: high_latch, error: clearing};
        end else begin
          reg_resp_valid <= 1'b1;
          reg_resp       <= '{rdata: 32'd0, error: 1'b1};
        end
      end

      if (host_answer) begin
        host_read_pending <= 1'b0;
        reg_resp_valid    <= 1'b1;
        reg_resp          <= '{rdata: counter_value[31:0], error: 1'b0};
        high_latch        <= counter_value[63:32];
      end
    end
  end

endmodule
