// Stamper and transmit MAC of one port.
// We send the preamble from the cycle after start and read the frame a few bytes
// ahead of the wire into a small queue. On the way in, the addresses and the VLAN
// tag are edited, the stamps go in and the IPv4 and UDP checksums are fixed up. The
// read address steps over the stored bytes, holding for an inserted tag and
// jumping over a stripped one, while the frame index counts the bytes as sent.
// The UDP adjustment for the stamps is summed one byte a cycle while the preamble
// goes out. The FCS covers the bytes as sent. At 100 Mb/s a byte takes ten cycles
// on the shared one-in-five grid.
module tx_mac
  import jcr_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              gigabit,
  input  logic [2:0]        phase,

  input  logic              start,
  input  logic [TIME_W-1:0] launch_time,
  input  logic [SEQ_W-1:0]  seq,
  input  logic [LEN_W-1:0]  length,
  input  logic [7:0]        flags,
  input  stamp_cfg_t        stamp,
  input  logic [13:0]       start_byte,
  input  logic [5:0]        wire_low,
  input  rewrite_cfg_t      rewrite,

  output logic [11:0]       buf_addr,
  input  logic [31:0]       buf_data,

  output logic [9:0]        profile_addr,
  input  logic [15:0]       profile_data,
  output logic              profile_reading,

  output logic              done,
  output logic              busy,
  output logic              tag_mismatch,

  output logic              rgmii_txc,
  output logic              rgmii_tx_ctl,
  output logic [3:0]        rgmii_txd
);

  logic rst_local;

  reset_copy local_reset (.clk(clk), .rst_in(rst), .rst_out(rst_local));

  function automatic logic [31:0] crc_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] c;
    c = crc;
    for (int i = 0; i < 8; i++) c = (c[0] ^ data[i]) ? (c >> 1) ^ 32'hEDB88320 : c >> 1;
    return c;
  endfunction

  // A local copy of the speed bit, kept apart from the shared one so that the
  // wire side does not wait on a long route. The bit changes only while idle.
  (* keep *) logic gigabit_copy;

  always_ff @(posedge clk) gigabit_copy <= gigabit;

  // frame fields
  logic [TIME_W-1:0]    stamp_time;
  logic [SEQ_W-1:0]     stamp_seq;
  logic [7:0]           frame_flags;
  stamp_cfg_t           cfg;
  logic [5:0]           frame_wire;
  logic [LEN_W:0]       read_length;
  logic [5:0]           pad_length;
  logic                 send_fcs, invert_fcs;
  logic [PROFILE_W-1:0] profile;
  logic                 use_profile, insert_tag, change_tag, strip_tag, check_tag;

  // The tag edit follows descriptor bit 6, and a frame below 16 bytes is never
  // edited. A rewritten frame always gets a computed FCS.
  logic long_frame, stored_tag, inserting, changing, stripping, rewritten;

  assign long_frame = length[LEN_W-1:4] != '0;
  assign stored_tag = flags[FLAG_TAGGED] && long_frame;
  assign inserting  = rewrite.vlan_mode == VLAN_SET && !stored_tag && long_frame;
  assign changing   = rewrite.vlan_mode == VLAN_SET && stored_tag;
  assign stripping  = rewrite.vlan_mode == VLAN_STRIP && stored_tag;
  assign rewritten  = rewrite.profile_valid || inserting || changing || stripping;

  always_ff @(posedge clk) begin
    if (start) begin
      stamp_time  <= launch_time;
      stamp_seq   <= seq;
      frame_flags <= flags;
      cfg         <= stamp;
      frame_wire  <= wire_low;
      read_length <= {1'b0, length} + (stripping ? 12'hFFC
                                       : inserting || (flags[FLAG_KEEP_FCS] && !rewritten) ? 12'd4 : 12'd0);
      send_fcs    <= !flags[FLAG_KEEP_FCS] || rewritten;
      invert_fcs  <= flags[FLAG_KEEP_FCS] && flags[FLAG_FCS_BAD] && rewritten;
      profile     <= rewrite.profile;
      use_profile <= rewrite.profile_valid;
      insert_tag  <= inserting;
      change_tag  <= changing;
      strip_tag   <= stripping;
      check_tag   <= (rewrite.vlan_mode == VLAN_SET || rewrite.vlan_mode == VLAN_STRIP) && long_frame;
    end
  end

  // The start is followed for two cycles. The padding up to the wire length is
  // worked out in the first, and the profile's replace bits and the stored tag
  // word arrive in the second. A frame is padded only up to 60 bytes, so the
  // padding is the difference of the low six bits, and a frame that sends its
  // stored FCS has none.
  logic [1:0] started;

  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local) started <= '0;
    else           started <= {started[0], start};
  end

  always_ff @(posedge clk) begin
    if (started[0]) pad_length <= send_fcs ? frame_wire[5:0] - read_length[5:0] : 6'd0;
  end

  // fetch with credits so the queue never overflows
  localparam int QUEUE_DEPTH = 8;

  typedef enum logic [2:0] {TAG_DATA, TAG_IP_HI, TAG_IP_LO, TAG_UDP_HI, TAG_UDP_LO} tag_e;

  // Credits count the bytes queued and in flight, at most QUEUE_DEPTH (8), so
  // bit 3 marks the queue full.
  logic [LEN_W:0] fetch_index;
  logic           fetching;
  logic [3:0]     credits;
  logic           fetch, fetch_more;

  assign fetch = fetching && fetch_more && !credits[3];

  // The stored bytes are read from read_byte. An inserted tag holds it for
  // frame bytes 12 to 15, and a stripped one is jumped over after byte 11. In
  // the start cycle the buffer reads the word of stored bytes 12 to 15 instead,
  // for the tag check, since the frame starts on a word boundary.
  logic [13:0] read_byte;
  logic        hold_read, skip_tag;

  assign hold_read = insert_tag && fetch_index[LEN_W:4] == '0 && fetch_index[3:2] == 2'b11;
  assign skip_tag  = strip_tag && fetch_index == 12'd11;
  assign buf_addr  = start ? {start_byte[13:4] + 10'(start_byte[3]), !start_byte[3], 1'b1} : read_byte[13:2];

  // Profile halfwords 0 to 5 hold the addresses and 7 the TCI, read beside the
  // bytes they replace. Halfword 6, with the replace bits, is read at the start.
  assign profile_addr = start ? {rewrite.profile, 3'd6}
                              : {profile, fetch_index[3:2] == 2'b11 ? 3'd7 : fetch_index[3:1]};
  assign profile_reading = (start && rewrite.profile_valid)
                           || (use_profile && fetching && fetch_more && fetch_index[LEN_W:4] == '0);

  always_ff @(posedge clk) begin
    if (start)      read_byte <= start_byte;
    else if (fetch) read_byte <= read_byte + (hold_read ? 14'd0 : skip_tag ? 14'd5 : 14'd1);
  end

  // The buffer word is registered once before the lane select, because the
  // block RAM's output without its register takes about 4.3 ns.
  logic           fetched, read_valid, lane_valid;
  logic [LEN_W:0] fetched_index, read_index;
  logic [1:0]     fetched_lane, read_lane;
  logic [31:0]    read_word;
  logic [7:0]     lane_byte;

  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local) begin
      fetched    <= 1'b0;
      read_valid <= 1'b0;
      lane_valid <= 1'b0;
    end else begin
      fetched    <= fetch;
      read_valid <= fetched;
      lane_valid <= read_valid;
    end
  end

  // Bytes 0 to 15 of the frame as sent are edited. The tag constants are put in
  // here: the TPID (0x81, then 0x00) of an inserted tag and a zero TCI for a
  // frame without a profile.
  logic early, tci_edit, constant_now, constant_high;

  assign early         = read_index[LEN_W:4] == '0;
  assign tci_edit      = (insert_tag || change_tag) && read_index[3:1] == 3'b111;
  assign constant_now  = early && ((insert_tag && read_index[3:1] == 3'b110) || (!use_profile && tci_edit));
  assign constant_high = read_index[1:0] == 2'b00;

  always_ff @(posedge clk) begin
    fetched_index <= fetch_index;
    fetched_lane  <= read_byte[1:0];
    read_index    <= fetched_index;
    read_lane     <= fetched_lane;
    read_word     <= buf_data;
    lane_byte     <= constant_now ? {constant_high, 6'd0, constant_high} : read_word[8*read_lane +: 8];
  end

  // Stamp and checksum positions are found a stage early from read_index and
  // registered next to the byte they apply to.
  logic [LEN_W:0]   seq_rel, time_rel, ip_rel;
  logic [4:0]       udp_word;
  logic             csum_udp, csum_ip, udp_known;
  logic             at_time, at_seq, at_id_hi, at_id_lo, at_ihl;
  logic [3:0]       stamp_pos;
  logic             time_hit, seq_hit;
  logic [7:0]       stamped_byte;
  tag_e             stamped_tag;

  assign csum_udp = cfg.csum_kind == CSUM_UDP || cfg.csum_kind == CSUM_IPID_UDP;
  assign csum_ip  = cfg.csum_kind == CSUM_IPID_UDP;
  // The offsets from the stamp and header positions are taken a stage early,
  // from the index of the word being read, so the compares start from registers.
  always_ff @(posedge clk) begin
    seq_rel  <= fetched_index - {1'b0, cfg.seq_offset};
    time_rel <= fetched_index - {1'b0, cfg.time_offset};
    ip_rel   <= fetched_index - {1'b0, cfg.ip_offset};
  end
  // The positions are one bit wider than the offsets, because a frame with an
  // inserted tag or a kept FCS reaches index 2,050, and a stamp may end there.
  assign time_hit = frame_flags[FLAG_STAMP_TIME] && time_rel[LEN_W:3] == '0;
  assign seq_hit  = frame_flags[FLAG_STAMP_SEQ] && seq_rel[LEN_W:2] == '0;

  // The UDP checksum sits at 4 x IHL + 6 from the IPv4 header, so the word
  // number IHL + 1 with the byte in the word is compared, not a full position.
  // The tag of the byte is resolved here too, so the checksum adder that
  // follows it reads one register instead of the whole priority.
  tag_e stamped_tag_ahead;

  always_ff @(posedge clk) begin
    logic id_hi, id_lo, ip_hi, ip_lo, udp_hi, udp_lo;
    id_hi  = csum_ip && ip_rel == 12'd4;
    id_lo  = csum_ip && ip_rel == 12'd5;
    ip_hi  = csum_ip && ip_rel == 12'd10;
    ip_lo  = csum_ip && ip_rel == 12'd11;
    udp_hi = csum_udp && udp_known && ip_rel == {5'd0, udp_word, 2'd2};
    udp_lo = csum_udp && udp_known && ip_rel == {5'd0, udp_word, 2'd3};

    at_time   <= time_hit;
    at_seq    <= seq_hit;
    stamp_pos <= time_hit ? {1'b1, ~time_rel[2:0]} : {2'b00, ~seq_rel[1:0]};
    at_id_hi  <= id_hi;
    at_id_lo  <= id_lo;
    at_ihl    <= ip_rel == 12'd0;

    if (time_hit || seq_hit || id_hi || id_lo) stamped_tag_ahead <= TAG_DATA;
    else if (ip_hi)                            stamped_tag_ahead <= TAG_IP_HI;
    else if (ip_lo)                            stamped_tag_ahead <= TAG_IP_LO;
    else if (udp_hi)                           stamped_tag_ahead <= TAG_UDP_HI;
    else if (udp_lo)                           stamped_tag_ahead <= TAG_UDP_LO;
    else                                       stamped_tag_ahead <= TAG_DATA;
  end

  // Address and TCI bytes from the profile, decided a stage early like the
  // stamps. The profile word read beside the byte arrives with it. A frame
  // without a profile never takes a byte from the table.
  logic        replace_dst, replace_src;
  logic        edit_profile, edit_low;
  logic [15:0] profile_word;
  logic [7:0]  profile_byte, edited_byte;

  always_ff @(posedge clk) begin
    if (started[1]) {replace_src, replace_dst} <= use_profile ? profile_data[1:0] : 2'b00;
    profile_word <= profile_data;
  end

  always_ff @(posedge clk) begin
    edit_profile <= early && ((replace_dst && read_index[3:0] < 4'd6)
                              || (replace_src && read_index[3:0] >= 4'd6 && read_index[3:0] < 4'd12)
                              || (use_profile && tci_edit));
    edit_low     <= read_index[0];
  end

  assign profile_byte = edit_low ? profile_word[7:0] : profile_word[15:8];
  assign edited_byte  = edit_profile ? profile_byte : lane_byte;

  // Stored bytes 12 and 13, read in the start cycle, against descriptor bit 6
  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local) tag_mismatch <= 1'b0;
    else           tag_mismatch <= started[1] && check_tag
                                   && (read_word[15:0] == {TPID_CTAG[7:0], TPID_CTAG[15:8]}) != frame_flags[FLAG_TAGGED];
  end

  // The UDP adjustment adds the stamp bytes one at a time into the high or low
  // half of the sum by their distance from the IPv4 header. Index bit 3 picks
  // the time, bits 2:0 the byte from the low end. The stamps have their own
  // byte select, which keeps the sum off the path into the queue.
  logic [3:0] sum_index;
  logic [7:0] stamp_byte, sum_byte;
  logic       summing, stamp_now, sum_now, seq_odd, time_odd, sum_high, sum_taken;

  assign seq_odd    = cfg.seq_offset[0] ^ cfg.ip_offset[0];
  assign time_odd   = cfg.time_offset[0] ^ cfg.ip_offset[0];
  assign stamp_now  = at_time || at_seq;
  assign stamp_byte = stamp_pos[3] ? stamp_time[{stamp_pos[2:0], 3'b000} +: 8]
                                   : stamp_seq[{stamp_pos[1:0], 3'b000} +: 8];
  assign sum_byte   = sum_index[3] ? stamp_time[{sum_index[2:0], 3'b000} +: 8]
                                   : stamp_seq[{sum_index[1:0], 3'b000} +: 8];

  always_comb begin
    stamped_byte = edited_byte;
    if (at_time || at_seq) stamped_byte = stamp_byte;
    else if (at_id_hi)  stamped_byte = stamp_seq[15:8];
    else if (at_id_lo)  stamped_byte = stamp_seq[7:0];
  end

  assign stamped_tag = stamped_tag_ahead;

  // IHL + 1 as a table, to keep it off a carry chain
  function automatic logic [4:0] next_word(input logic [3:0] ihl);
    case (ihl)
      4'd0: return 5'd1;    4'd1: return 5'd2;    4'd2: return 5'd3;    4'd3: return 5'd4;
      4'd4: return 5'd5;    4'd5: return 5'd6;    4'd6: return 5'd7;    4'd7: return 5'd8;
      4'd8: return 5'd9;    4'd9: return 5'd10;   4'd10: return 5'd11;  4'd11: return 5'd12;
      4'd12: return 5'd13;  4'd13: return 5'd14;  4'd14: return 5'd15;  default: return 5'd16;
    endcase
  endfunction

  always_ff @(posedge clk) begin
    if (start) begin
      udp_known <= 1'b0;
    end else if (lane_valid && at_ihl) begin
      udp_known <= 1'b1;
      udp_word  <= next_word(lane_byte[3:0]);
    end
  end

  // Checksums. The stored UDP checksum joins the stamp bytes in one end-around
  // accumulator, so the sum is complete two cycles after its low byte, and the
  // idle cycles before fold the carry. The stamp bytes are in about 20 cycles after
  // start, before the UDP checksum of any IPv4 header of at least 20 bytes is
  // read, because that lies 27 bytes or more into the frame.
  logic [7:0]  previous_byte;
  logic [15:0] stored_pair, udp_acc, sum_operand, ip_checksum, udp_checksum;
  logic        udp_carry, udp_none, ip_low, udp_low;

  // The IPv4 checksum takes two cycles, its sum and then the end-around carry.
  // The header's checksum bytes are at least four bytes into the queue by then.
  logic        ip_low_q;
  logic [16:0] ip_sum;

  assign stored_pair = {previous_byte, lane_byte};
  assign ip_low      = lane_valid && stamped_tag == TAG_IP_LO;
  assign udp_low     = lane_valid && stamped_tag == TAG_UDP_LO;

  // A stamp or the stored checksum holds the sum for a cycle.
  assign sum_now   = summing && !stamp_now && !udp_low;
  assign sum_high  = sum_index[0] ^ (sum_index[3] ? time_odd : seq_odd);
  assign sum_taken = sum_index[3] ? frame_flags[FLAG_STAMP_TIME] : frame_flags[FLAG_STAMP_SEQ] && !sum_index[2];

  // The stamp byte is registered before the add to keep the byte select and
  // the carry chain in separate cycles. It waits there while the stored
  // checksum is added.
  logic [15:0] stamp_operand;

  always_ff @(posedge clk) begin
    if (start)
      stamp_operand <= 16'd0;
    else if (!udp_low)
      stamp_operand <= !(sum_now && sum_taken) ? 16'd0 : sum_high ? {sum_byte, 8'h00} : {8'h00, sum_byte};
  end

  assign sum_operand = udp_low ? ~stored_pair : stamp_operand;

  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local) begin
      summing   <= 1'b0;
      sum_index <= '0;
    end else if (start) begin
      summing   <= 1'b1;
      sum_index <= '0;
    end else if (sum_now) begin
      summing   <= sum_index != 4'hF;
      sum_index <= sum_index + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (lane_valid) previous_byte <= lane_byte;
    ip_low_q <= ip_low;
    if (ip_low)   ip_sum <= {1'b0, ~stored_pair} + {1'b0, stamp_seq[15:0]};
    if (ip_low_q) ip_checksum <= ~(ip_sum[15:0] + {15'd0, ip_sum[16]});
    if (udp_low) udp_none    <= stored_pair == 16'd0;
    if (start) {udp_carry, udp_acc} <= '0;
    else       {udp_carry, udp_acc} <= {1'b0, udp_acc} + {1'b0, sum_operand} + {16'd0, udp_carry};
    udp_checksum <= udp_none ? 16'd0 : ~udp_acc | {16{udp_acc == 16'hFFFF}};
  end

  // Byte queue, circular, with the entry at the read pointer registered as the
  // head. The queue is a LUT RAM read at the registered address after the head,
  // so the byte taken off only picks between it and the held head.
  localparam int TAG_W = $bits(tag_e);

  logic [TAG_W+7:0] queue [QUEUE_DEPTH];
  logic [2:0] write_ptr, read_ptr, read_after, read_next;
  logic [7:0] head_byte;
  tag_e       head_tag;
  logic       pop;

  assign read_next = read_ptr + 3'(pop);

  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local) begin
      credits     <= '0;
      write_ptr   <= '0;
      read_ptr    <= '0;
      read_after  <= 3'd1;
    end else begin
      credits     <= credits + 4'(fetch) - 4'(pop);
      write_ptr   <= write_ptr + 3'(lane_valid);
      read_ptr    <= read_next;
      read_after  <= read_next + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (lane_valid) queue[write_ptr] <= {stamped_tag, stamped_byte};
    if (lane_valid && write_ptr == read_next) begin
      head_byte <= stamped_byte;
      head_tag  <= stamped_tag;
    end else if (pop) begin
      head_byte <= queue[read_after][7:0];
      head_tag  <= tag_e'(queue[read_after][TAG_W+7:8]);
    end
  end

  // Wire sequence in segments, each with a count of bytes left, so that the byte
  // strobe only meets registered state.
  typedef enum logic [2:0] {SEG_PREAMBLE, SEG_SFD, SEG_DATA, SEG_PAD, SEG_FCS, SEG_END} segment_e;

  segment_e       segment;
  logic [LEN_W:0] left;
  logic           last_of_segment;
  logic           strobe, high_nibble, active, four_now, in_data;
  logic [7:0]     send_byte;
  logic [31:0]    crc;
  logic [1:0]     fcs_index;

  always_ff @(posedge clk) four_now <= phase == 3'd3;

  always_comb begin
    if (gigabit_copy) strobe = active || start;
    else         strobe = four_now && (start || (active && high_nibble));
  end

  always_comb begin
    case (segment)
      SEG_PREAMBLE: send_byte = 8'h55;
      SEG_SFD:      send_byte = 8'hD5;
      SEG_DATA: case (head_tag)
        TAG_IP_HI:  send_byte = ip_checksum[15:8];
        TAG_IP_LO:  send_byte = ip_checksum[7:0];
        TAG_UDP_HI: send_byte = udp_checksum[15:8];
        TAG_UDP_LO: send_byte = udp_checksum[7:0];
        default:    send_byte = head_byte;
      endcase
      SEG_FCS:      send_byte = ~crc[8*fcs_index +: 8] ^ {8{invert_fcs}};
      default:      send_byte = 8'h00;
    endcase
  end

  // in_data mirrors active && segment == SEG_DATA in its own register, which
  // keeps the queue enables off the segment decode.
  assign pop  = in_data && (gigabit_copy || (four_now && high_nibble));
  assign busy = active || fetching;

  // segment after the current one, skipping empty ones
  segment_e       following;
  logic [LEN_W:0] following_length;

  always_comb begin
    following        = SEG_END;
    following_length = '0;
    if (segment == SEG_PREAMBLE) begin
      following        = SEG_SFD;
      following_length = 12'd1;
    end else if (segment == SEG_SFD && read_length != 0) begin
      following        = SEG_DATA;
      following_length = read_length;
    end else if (segment <= SEG_DATA && pad_length != 0) begin
      following        = SEG_PAD;
      following_length = 12'(pad_length);
    end else if (segment <= SEG_PAD && send_fcs) begin
      following        = SEG_FCS;
      following_length = 12'd4;
    end
  end

  // output registers feed the DDR cells
  logic [3:0] txd_rise, txd_fall;
  logic       ctl_out, txc_rise, txc_fall;
  logic [2:0] next_phase;
  logic [3:0] txd_fall_high;

  assign next_phase = phase == 3'd4 ? 3'd0 : phase + 3'd1;

  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local) begin
      active          <= 1'b0;
      fetching        <= 1'b0;
      fetch_index     <= '0;
      fetch_more      <= 1'b0;
      segment         <= SEG_END;
      in_data         <= 1'b0;
      left            <= '0;
      last_of_segment <= 1'b0;
      fcs_index       <= '0;
      high_nibble     <= 1'b0;
      done            <= 1'b0;
      crc             <= '1;
      txd_rise        <= '0;
      txd_fall        <= '0;
      ctl_out         <= 1'b0;
      txc_rise        <= 1'b0;
      txc_fall        <= 1'b0;
    end else begin
      done <= 1'b0;

      if (start) begin
        fetching    <= 1'b1;
        fetch_index <= '0;
        fetch_more  <= length != 0 || (flags[FLAG_KEEP_FCS] && !rewrite.profile_valid);
      end else if (fetch) begin
        // the index stops at the read length, so equality ends the fetch
        fetch_index <= fetch_index + 1'b1;
        fetch_more  <= fetch_index + 1'b1 != read_length;
      end

      // nibble half at 100 Mb/s
      if (!gigabit_copy && four_now) begin
        if (start) high_nibble <= 1'b0;
        else if (active) high_nibble <= !high_nibble;
      end

      if (strobe) begin
        if (start) begin
          active          <= 1'b1;
          crc             <= '1;
          segment         <= SEG_PREAMBLE;
          in_data         <= 1'b0;
          left            <= 12'd6;
          last_of_segment <= 1'b0;
          txd_rise        <= 4'h5;
          txd_fall        <= 4'h5;
          ctl_out         <= 1'b1;
        end else if (segment != SEG_END) begin
          txd_rise <= send_byte[3:0];
          txd_fall <= gigabit_copy ? send_byte[7:4] : send_byte[3:0];
          ctl_out  <= 1'b1;
          if (segment == SEG_DATA || segment == SEG_PAD) crc <= crc_byte(crc, send_byte);
          if (segment == SEG_FCS) fcs_index <= fcs_index + 1'b1;
          if (last_of_segment) begin
            segment         <= following;
            in_data         <= following == SEG_DATA;
            left            <= following_length;
            last_of_segment <= following_length == 12'd1;
            fcs_index       <= '0;
            if (following == SEG_END) begin
              done     <= 1'b1;
              fetching <= 1'b0;
            end
          end else begin
            left            <= left - 1'b1;
            last_of_segment <= left == 12'd2;
          end
        end else begin
          active   <= 1'b0;
          in_data  <= 1'b0;
          txd_rise <= 4'h0;
          txd_fall <= 4'h0;
          ctl_out  <= 1'b0;
        end
      end else if (!gigabit_copy && four_now && active && !high_nibble) begin
        txd_rise <= txd_fall_high;
        txd_fall <= txd_fall_high;
      end

      if (gigabit_copy) begin
        txc_rise <= 1'b1;
        txc_fall <= 1'b0;
      end else begin
        txc_rise <= next_phase == 3'd1 || next_phase == 3'd2 || next_phase == 3'd3;
        txc_fall <= next_phase == 3'd1 || next_phase == 3'd2;
      end
    end
  end

  // high nibble of the byte in flight at 100 Mb/s
  always_ff @(posedge clk) begin
    if (strobe) txd_fall_high <= start ? 4'h5 : send_byte[7:4];
  end

  ddr_out txc_cell (.clk(clk), .d_rise(txc_rise), .d_fall(txc_fall), .q(rgmii_txc));
  ddr_out ctl_cell (.clk(clk), .d_rise(ctl_out), .d_fall(ctl_out), .q(rgmii_tx_ctl));

  for (genvar i = 0; i < 4; i++) begin : g_txd
    ddr_out txd_cell (.clk(clk), .d_rise(txd_rise[i]), .d_fall(txd_fall[i]), .q(rgmii_txd[i]));
  end

endmodule
