// Receive side of one port, clocked by the PHY's RXC.
// RGMII is turned into bytes at either speed, the in-band status gives link, speed
// and duplex, and every frame is sorted into one error class or counted as good.
// Good frames run through the match rules and the latency rule, and good pause frames
// go to the transmitter. Counters and rules survive an rx reset unless it was meant
// to clear them, which the port looks up after every release.
module rx_port
  import jcr_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        reset_clears,

  input  logic        rgmii_rx_ctl,
  input  logic [3:0]  rgmii_rxd,

  input  logic [63:0] now_ns,
  input  logic        time_valid,

  input  logic        reg_valid,
  input  reg_req_t    reg_req,
  output logic        reg_resp_valid,
  output reg_resp_t   reg_resp,

  output logic        link_up,
  output logic        gigabit,
  output logic        pause_valid,
  output logic [15:0] pause_quanta
);

  logic rst_local;

  reset_copy local_reset (.clk(clk), .rst_in(rst), .rst_out(rst_local));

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
  logic full_duplex, status_update;

  assign status_update = !data_valid && !data_error;

  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local) begin
      link_up     <= 1'b0;
      gigabit     <= 1'b0;
      full_duplex <= 1'b0;
    end else if (status_update) begin
      link_up     <= data_rise[0];
      gigabit     <= data_rise[2:1] == 2'b10;
      full_duplex <= data_rise[3];
    end
  end

  // byte assembly
  // At 100 Mb/s one nibble arrives per RXC cycle, low nibble first. Until the SFD every
  // nibble closes a byte with the one before, so 0xD5 is found after a preamble of either parity.
  logic       byte_strobe, byte_error, in_burst, nibble_phase, odd_nibble, hunting;
  logic [7:0] byte_data;
  logic [3:0] low_nibble;

  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local) begin
      byte_strobe  <= 1'b0;
      in_burst     <= 1'b0;
      nibble_phase <= 1'b0;
      hunting      <= 1'b1;
    end else begin
      byte_strobe <= 1'b0;
      in_burst    <= data_valid;
      // The nibble phase is kept after RX_DV falls, because the frame end looks at it
      // for a dribble or alignment error.
      if (data_valid) begin
        if (gigabit) begin
          byte_strobe <= 1'b1;
        end else if (!in_burst) begin
          hunting      <= 1'b1;
          nibble_phase <= 1'b1;
        end else if (!hunting && nibble_phase) begin
          byte_strobe  <= 1'b1;
          nibble_phase <= 1'b0;
        end else if (!hunting) begin
          nibble_phase <= 1'b1;
        end else begin
          byte_strobe <= 1'b1;
          if (data_rise == 4'hD && low_nibble == 4'h5) begin
            hunting      <= 1'b0;
            nibble_phase <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (data_valid) begin
      if (gigabit) begin
        byte_data  <= {data_fall, data_rise};
        byte_error <= data_error;
      end else if (!in_burst || hunting || !nibble_phase) begin
        byte_data  <= {data_rise, low_nibble};
        low_nibble <= data_rise;
        byte_error <= data_error;
      end else begin
        byte_data  <= {data_rise, low_nibble};
        byte_error <= byte_error | data_error;
      end
    end
  end

  assign odd_nibble = nibble_phase && !gigabit;

  // frame parse
  typedef enum logic [1:0] {IDLE, PREAMBLE, BODY, DRAIN} parse_state_e;
  parse_state_e state;

  logic [31:0] crc;
  logic [10:0] byte_count;
  logic        symbol_seen, frame_done, frame_odd, odd_error, sfd;
  logic        crc_good, is_runt, is_oversized, is_pause;
  logic [1:0]  tag_count;
  logic [47:0] destination;
  logic [15:0] ether_type, opcode, quanta_field;

  // The latency offset counts in the untagged layout, so a TPID at bytes 12 and
  // 13, and a second one at 16 and 17, each move the stamp on by 4 bytes.
  function automatic logic is_tpid(input logic [15:0] type_field);
    return type_field == TPID_CTAG || type_field == TPID_STAG;
  endfunction

  function automatic logic [31:0] crc_step(input logic [31:0] c, input logic [7:0] b);
    logic [31:0] next;
    next = c ^ {24'd0, b};
    for (int i = 0; i < 8; i++) next = next[0] ? (next >> 1) ^ 32'hEDB88320 : next >> 1;
    return next;
  endfunction

  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local) begin
      state       <= IDLE;
      byte_count  <= '0;
      symbol_seen <= 1'b0;
      frame_done  <= 1'b0;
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
            if (byte_count != 11'h7FF) byte_count <= byte_count + 1'b1;
            if (byte_error) symbol_seen <= 1'b1;
          end else if (!in_burst) begin
            frame_done <= 1'b1;
            state      <= IDLE;
          end
        end

        DRAIN: if (!in_burst && !byte_strobe) state <= IDLE;

        default: state <= IDLE;
      endcase

      if (state != BODY && byte_strobe && byte_data == 8'hD5) begin
        byte_count  <= '0;
        symbol_seen <= 1'b0;
      end
    end
  end

  // frame contents
  // These are written from the SFD on and read only at the frame end, which always
  // follows an SFD, so they need no reset. The size, FCS, pause and tag checks
  // are registered as RX_DV falls, a cycle ahead of the frame end that reads them.
  always_ff @(posedge clk) begin
    if (state == BODY && byte_strobe) begin
      crc <= crc_step(crc, byte_data);
      if (byte_count < 11'd6) destination <= {destination[39:0], byte_data};
      if (byte_count == 11'd12 || byte_count == 11'd13) ether_type <= {ether_type[7:0], byte_data};
      if (byte_count == 11'd14 || byte_count == 11'd15) opcode <= {opcode[7:0], byte_data};
      if (byte_count == 11'd16 || byte_count == 11'd17) quanta_field <= {quanta_field[7:0], byte_data};
    end

    if (state == BODY && !byte_strobe && !in_burst) begin
      frame_odd    <= odd_nibble;
      odd_error    <= odd_nibble && byte_error;
      crc_good     <= crc == 32'hDEBB20E3;
      is_runt      <= byte_count < 11'd64;
      is_oversized <= byte_count > (ether_type == 16'h8100 ? 11'd1522 : 11'd1518);
      is_pause     <= destination == 48'h0180C2000001 && ether_type == 16'h8808 && opcode == 16'h0001;
      tag_count    <= !is_tpid(ether_type) ? 2'd0 : is_tpid(quanta_field) ? 2'd2 : 2'd1;
    end

    if (state != BODY && byte_strobe && byte_data == 8'hD5) crc <= '1;
  end

  assign sfd = byte_strobe && byte_data == 8'hD5 && (state == IDLE || state == PREAMBLE);

  logic body_byte;
  assign body_byte = state == BODY && byte_strobe;

  // error classes, one per frame in this order of precedence
  // A frame that ends on a half byte is a dribble frame when the CRC over its
  // whole bytes is good and an alignment error otherwise. RX_ER on that half byte
  // still makes it a symbol error.
  localparam logic [2:0] COUNT_CRC       = 3'd2;
  localparam logic [2:0] COUNT_ALIGNMENT = 3'd3;
  localparam logic [2:0] COUNT_SYMBOL    = 3'd4;
  localparam logic [2:0] COUNT_DRIBBLE   = 3'd5;
  localparam logic [2:0] COUNT_RUNT      = 3'd6;
  localparam logic [2:0] COUNT_OVERSIZED = 3'd7;

  logic       is_good;
  logic [2:0] error_index;

  always_comb begin
    is_good     = 1'b0;
    error_index = COUNT_CRC;
    if (symbol_seen || odd_error)    error_index = COUNT_SYMBOL;
    else if (frame_odd && crc_good)  error_index = COUNT_DRIBBLE;
    else if (frame_odd)              error_index = COUNT_ALIGNMENT;
    else if (is_runt)                error_index = COUNT_RUNT;
    else if (is_oversized)           error_index = COUNT_OVERSIZED;
    else if (!crc_good)              error_index = COUNT_CRC;
    else                             is_good     = 1'b1;
  end

  // pause hand-off
  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local) begin
      pause_valid  <= 1'b0;
      pause_quanta <= '0;
    end else begin
      pause_valid <= frame_done && is_good && is_pause;
      if (frame_done) pause_quanta <= quanta_field;
    end
  end

  // reset kind
  // The kind crosses from the ref domain as a level that is steady from well before
  // the release, so after 8 cycles the synchronized copy is settled. Until then no
  // frame is counted and register requests wait in the request register.
  logic       clears_now, settling, wipe, kept;
  logic [2:0] settle_count;

  sync_bits kind_sync (.clk, .rst(rst_local), .d(reset_clears), .q(clears_now));

  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local) begin
      settling     <= 1'b1;
      settle_count <= '0;
      wipe         <= 1'b0;
      kept         <= 1'b0;
    end else begin
      wipe <= settling && settle_count == 3'd6 && clears_now;
      kept <= settling && settle_count == 3'd6 && !clears_now;
      if (settling) begin
        settle_count <= settle_count + 1'b1;
        if (settle_count == 3'd7) settling <= 1'b0;
      end
    end
  end

  // frame result
  // Frames that end during a clear pass are not counted.
  logic        clearing, clear_busy, clear_request, frame_accept;
  logic        frame_valid, frame_good, frame_pause;
  logic [2:0]  frame_class;
  logic [10:0] frame_bytes;

  assign frame_accept = frame_done && !settling && !clear_busy;

  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local) frame_valid <= 1'b0;
    else     frame_valid <= frame_accept;
  end

  always_ff @(posedge clk) begin
    frame_good  <= is_good;
    frame_pause <= is_good && is_pause;
    frame_class <= error_index;
    frame_bytes <= byte_count;
  end

  // rules, latency and counters
  logic        match_write, latency_write, match_read, latency_read, match_done, rules_ready;
  logic [5:0]  match_addr;
  logic [31:0] config_data, match_rdata, latency_rdata;
  logic        snapshot, walk_done, match_push;
  logic [10:0] stamp_offset;
  logic        stamp_fits, stamp_low_valid, stamp_high_valid;
  logic [31:0] stamp_half;
  logic [7:0]  match_index;
  logic [15:0] rule_hits;
  logic        stamped, rejected, bin_push;
  logic [4:0]  bin;
  logic        host_read, host_done;
  logic [8:0]  host_index;
  logic [63:0] host_value;

  rx_match rule_check (
    .clk, .rst, .wipe,
    .cfg_write(match_write), .cfg_read(match_read), .cfg_addr(match_addr), .cfg_wdata(config_data),
    .cfg_done(match_done), .rules_ready, .cfg_rdata(match_rdata),
    .sfd, .byte_valid(body_byte), .byte_position(byte_count), .byte_data,
    .frame_done(frame_accept), .frame_good, .snapshot,
    .stamp_offset, .stamp_tags(tag_count), .stamp_fits, .stamp_low_valid, .stamp_high_valid, .stamp_half,
    .push_valid(match_push), .push_index(match_index), .walk_done, .rule_hits
  );

  rx_latency latency_rule (
    .clk, .rst, .wipe,
    .cfg_write(latency_write), .cfg_wdata(config_data), .cfg_rdata(latency_rdata),
    .now_ns, .time_valid, .gigabit,
    .sfd, .stamp_offset, .stamp_fits, .stamp_low_valid, .stamp_high_valid, .stamp_half,
    .snapshot, .walk_done, .rule_hits,
    .stamped, .rejected, .push_valid(bin_push), .push_bin(bin)
  );

  // The walker pushes its last increment several cycles before walk_done and the bin
  // comes one cycle after it, so the two pushes never meet.
  rx_counters counter_memory (
    .clk, .rst,
    .clear_start(wipe || clear_request),
    .frame_valid, .frame_good, .frame_class, .frame_bytes, .frame_pause,
    .stamped, .rejected,
    .push_valid(match_push || bin_push),
    .push_index(bin_push ? {4'b1000, bin} : {1'b0, match_index}),
    .host_read, .host_index, .host_done, .host_value,
    .clearing, .clear_busy
  );

  // request register
  // The request is taken from the crossing into a plain register before any decode,
  // because the crossing sits near the host side and its register is a die away.
  logic     request_valid, take;
  reg_req_t request;

  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local)      request_valid <= 1'b0;
    else if (reg_valid) request_valid <= 1'b1;
    else if (!settling) request_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (reg_valid) request <= reg_req;
  end

  assign take = request_valid && !settling;

  // address decode
  // The decode is registered as well, so the access below starts from flags.
  logic [19:0] addr;
  logic        command_valid, unaligned;
  logic        is_status, is_latency_ctrl, is_rejected, is_control, is_events, is_counter, is_rule, is_bin;
  reg_req_t    command;

  assign addr = request.addr;

  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local) command_valid <= 1'b0;
    else     command_valid <= take;
  end

  always_ff @(posedge clk) begin
    if (take) begin
      command         <= request;
      unaligned       <= addr[1:0] != 2'b00;
      is_status       <= addr == 20'h000;
      is_latency_ctrl <= addr == 20'h004;
      is_rejected     <= addr[19:3] == 17'h1;
      is_control      <= addr == 20'h010;
      is_events       <= addr == 20'h014;
      is_counter      <= addr >= 20'h100 && addr < 20'h900;
      is_rule         <= addr[19:8] == 12'h009 && addr[3:2] != 2'b11;
      is_bin          <= addr[19:8] == 12'h00A;
    end
  end

  // register slave
  logic        match_read_open, link_lost, half_duplex_seen, response_valid;
  logic [31:0] high_latch;
  reg_resp_t   response;

  // sticky events
  logic link_falls, half_reported, events_write;

  assign link_falls    = status_update && link_up && !data_rise[0];
  assign half_reported = status_update && data_rise[0] && !data_rise[3];
  assign events_write  = command_valid && is_events && command.write;

  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local) begin
      link_lost        <= 1'b0;
      half_duplex_seen <= 1'b0;
    end else begin
      if (events_write && command.wdata[0]) link_lost <= 1'b0;
      if (link_falls || kept) link_lost <= 1'b1;
      if (events_write && command.wdata[1]) half_duplex_seen <= 1'b0;
      if (half_reported) half_duplex_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local) begin
      response_valid  <= 1'b0;
      response        <= '0;
      match_write     <= 1'b0;
      latency_write   <= 1'b0;
      match_read      <= 1'b0;
      latency_read    <= 1'b0;
      match_read_open <= 1'b0;
      host_read       <= 1'b0;
      clear_request   <= 1'b0;
      high_latch      <= '0;
    end else begin
      response_valid <= 1'b0;
      match_write    <= 1'b0;
      latency_write  <= 1'b0;
      match_read     <= 1'b0;
      latency_read   <= 1'b0;
      host_read      <= 1'b0;
      clear_request  <= 1'b0;

      if (command_valid) begin
        response <= '{rdata: 32'd0, error: 1'b1};

        if (unaligned) begin
          response_valid <= 1'b1;
        end else if (is_status && !command.write) begin
          response_valid <= 1'b1;
          response       <= '{rdata: {29'd0, full_duplex, gigabit, link_up}, error: 1'b0};
        end else if (is_events) begin
          response_valid <= 1'b1;
          response       <= '{rdata: {30'd0, half_duplex_seen, link_lost}, error: 1'b0};
        end else if (is_control) begin
          response_valid <= 1'b1;
          response       <= '{rdata: {31'd0, clear_busy}, error: 1'b0};
          clear_request  <= command.write && command.wdata[0];
        end else if (is_latency_ctrl || is_rule) begin
          match_write    <= is_rule && command.write;
          latency_write  <= is_latency_ctrl && command.write;
          match_read     <= is_rule && !command.write;
          latency_read   <= is_latency_ctrl && !command.write;
          // Rule writes in a clear pass are answered once they land.
          response_valid <= command.write && (is_latency_ctrl || rules_ready);
          response.error <= 1'b0;
        end else if ((is_rejected || is_counter || is_bin) && !command.write) begin
          if (clearing) begin
            response_valid <= 1'b1;
          end else if (command.addr[2]) begin
            response_valid <= 1'b1;
            response       <= '{rdata: high_latch, error: 1'b0};
          end else begin
            host_read <= 1'b1;
          end
        end else begin
          response_valid <= 1'b1;
        end
      end

      if (match_read) match_read_open <= 1'b1;
      if (match_done) match_read_open <= 1'b0;

      if (match_done || latency_read) begin
        response_valid <= 1'b1;
        response       <= '{rdata: latency_read ? latency_rdata : match_read_open ? match_rdata : 32'd0, error: 1'b0};
      end

      if (host_done) begin
        response_valid <= 1'b1;
        response       <= '{rdata: host_value[31:0], error: 1'b0};
        high_latch     <= host_value[63:32];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (command_valid) begin
      match_addr  <= {command.addr[7:4], command.addr[3:2]};
      config_data <= command.wdata;
      host_index  <= is_rejected ? 9'd288 : is_bin ? {4'b1000, command.addr[7:3]} : {1'b0, command.addr[10:3] - 8'h20};
    end
  end

  // response register
  // The response leaves from a plain register as well, for the same reason.
  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local) begin
      reg_resp_valid <= 1'b0;
      reg_resp       <= '0;
    end else begin
      reg_resp_valid <= response_valid;
      reg_resp       <= response;
    end
  end

endmodule
