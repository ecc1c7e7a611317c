// Shared sizes, stored formats and crossing payloads
package jcr_pkg;

  // sizes
  localparam int NUM_PORTS     = 4;
  localparam int NUM_STREAMS   = 1024;
  localparam int STREAM_W      = 10;
  localparam int NUM_GROUPS    = 4;
  localparam int TIME_W        = 64;          // ns
  localparam int TICK_W        = 61;          // tx cycles of 8 ns
  localparam int FRAC_W        = 16;
  localparam int RATE_W        = 32;          // 16.16
  localparam int DELAY_W       = 48;
  localparam int FRAME_ADDR_W  = 24;          // byte address / 8
  localparam int DESC_ADDR_W   = 23;          // byte address / 16
  localparam int LEN_W         = 11;
  localparam int SEQ_W         = 32;
  localparam int OFFSET_W      = 11;
  localparam int RING_DEPTH    = 512;
  localparam int RING_PTR_W    = 9;
  localparam int BYTE_ADDR_W   = 27;          // 128 MiB
  localparam int CHAN_WORD_W   = 24;          // 64 MiB of 32-bit words per channel
  localparam logic [TIME_W-1:0] LOOKAHEAD_NS = 64'd100_000;
  localparam int IFG_BYTES     = 12;
  localparam int PREAMBLE_BYTES = 8;
  localparam int MAX_FRAME_LEN = 1518;        // stored bytes without FCS, VLAN tagged
  localparam int WIRE_W        = 12;          // bytes sent before the FCS, up to 2,051
  localparam int PROFILE_W     = 7;
  localparam int NUM_PROFILES  = 128;
  localparam logic [15:0] TPID_CTAG = 16'h8100;
  localparam logic [15:0] TPID_STAG = 16'h88A8;
  localparam logic [7:0]  IMAGE_FORMAT_FLAGS = 8'd2;   // first image format with flags 6 and 7
  localparam int RXCLK_LOSS_NS = 2000;
  localparam int GROUP_EPOCH_W = 5;
  localparam int LOADS_W       = 3;           // time-base loads, Gray coded
  localparam int RUN_W         = 3;           // further drops in one launch report

  // descriptor flags
  localparam int FLAG_STAMP_SEQ  = 0;
  localparam int FLAG_STAMP_TIME = 1;
  localparam int FLAG_KEEP_FCS   = 2;
  localparam int FLAG_FIRST      = 3;
  localparam int FLAG_LAST       = 4;
  localparam int FLAG_FINAL      = 5;   // ring entries only, set by the scheduler
  localparam int FLAG_TAGGED     = 6;   // stored frame holds TPID 0x8100 at bytes 12 and 13
  localparam int FLAG_FCS_BAD    = 7;   // stored FCS is wrong for the stored bytes

  // A ring entry with FINAL but not LAST is a marker, never a frame. An end
  // marker takes its stream out of the port's seen set, or with FIRST every
  // stream of the port. A join marker, with bit 0 instead, puts a stream that is
  // not in the set into it, dropping. A final departure always carries LAST, so
  // no frame looks like a marker.
  localparam int FLAG_JOIN = 0;
  localparam logic [7:0] MARKER_STREAM = 8'(1) << FLAG_FINAL;
  localparam logic [7:0] MARKER_PORT   = MARKER_STREAM | 8'(1) << FLAG_FIRST;
  localparam logic [7:0] MARKER_JOIN   = MARKER_STREAM | 8'(1) << FLAG_JOIN;

  // checksum kinds
  typedef enum logic [1:0] {
    CSUM_NONE     = 2'd0,
    CSUM_UDP      = 2'd1,   // payload stamps, UDP checksum adjusted
    CSUM_IPID_UDP = 2'd2    // also IPv4 identification = seq[15:0], header checksum adjusted
  } csum_kind_e;

  // VLAN modes
  typedef enum logic [1:0] {
    VLAN_KEEP  = 2'd0,
    VLAN_SET   = 2'd1,
    VLAN_STRIP = 2'd2
  } vlan_mode_e;

  // per-stream rewrite choice, stream table and ring entry
  typedef struct packed {
    logic                 profile_valid;
    logic [PROFILE_W-1:0] profile;
    vlan_mode_e           vlan_mode;
  } rewrite_cfg_t;

  // Descriptor, 16 bytes little-endian in SDRAM (bit 0 = bit 0 of byte 0).
  // Field order here runs from bit 127 down to bit 0.
  typedef struct packed {
    logic [36:0]             reserved;
    logic [DELAY_W-1:0]      delay;        // ns to the next frame of the stream, unscaled
    logic [7:0]              flags;
    logic [LEN_W-1:0]        length;       // bytes without FCS
    logic [FRAME_ADDR_W-1:0] frame_addr;   // byte address / 8
  } descriptor_t;

  // per-stream fields that travel with every departure
  typedef struct packed {
    logic [OFFSET_W-1:0] seq_offset;   // byte offset of the 32-bit sequence stamp
    logic [OFFSET_W-1:0] time_offset;  // byte offset of the 64-bit launch-time stamp
    logic [OFFSET_W-1:0] ip_offset;    // byte offset of the IPv4 header
    csum_kind_e          csum_kind;
  } stamp_cfg_t;

  // ring entry, sched -> tx, one per departure
  typedef struct packed {
    logic [TIME_W-1:0]       sched_time;   // s, integer ns
    logic [STREAM_W-1:0]     stream;
    logic [FRAME_ADDR_W-1:0] frame_addr;
    logic [LEN_W-1:0]        length;
    logic [7:0]              flags;
    logic [SEQ_W-1:0]        seq;
    stamp_cfg_t              stamp;        // offsets as sent, moved for a tag insert or strip
    logic [WIRE_W-1:0]       wire_length;  // bytes sent before the FCS
    rewrite_cfg_t            rewrite;
  } ring_entry_t;
  localparam int RING_ENTRY_W = $bits(ring_entry_t);

  // end or join of a stream lost with a cleared ring, from the slip loop to the scheduler
  typedef struct packed {
    logic [STREAM_W-1:0] stream;
    logic                all;          // a port marker, which ends every stream of the port
    logic                joins;        // a join marker
    logic [TIME_W-1:0]   sched_time;   // s of the lost entry
  } lost_end_t;

  // launch report, tx -> sched
  typedef struct packed {
    logic [1:0]          port;
    logic [STREAM_W-1:0] stream;
    logic [TIME_W-1:0]   sched_time;
    logic [TIME_W-1:0]   launch_time;  // time of the first preamble byte
    logic [LEN_W-1:0]    length;
    logic                dropped;      // port down or waiting for first of set
    logic                short_gap;    // held by the minimum gap
    logic [GROUP_EPOCH_W-1:0] epoch;   // group epoch of the port at the leave
    logic                marker;       // an end marker left, which the slip loop only counts
    logic [RUN_W-1:0]    run;          // dropped entries that follow this one in ring order
  } launch_report_t;

  // ring entry as the launch planner keeps it, sent by the port after sizing
  localparam int RANK_W = 10;

  typedef struct packed {
    logic [TIME_W-1:0]     sched_time;
    logic [RANK_W-1:0]     rank;
    logic [STREAM_W-1:0]   stream;
    logic [7:0]            flags;
    logic [RING_PTR_W-1:0] ring_index;
    logic [5:0]            lines;
    logic [11:0]           wire_bytes;
    logic [LEN_W-1:0]      length;
  } plan_entry_t;

  // port to planner, one word a cycle
  typedef struct packed {
    logic                  entry_valid;
    plan_entry_t           entry;
    logic                  mark_valid;
    logic [TIME_W-1:0]     mark;
    logic [LOADS_W-1:0]    mark_loads;   // time-base loads the scheduler had seen
    logic                  restart;
    logic                  phys_up;
    logic [15:0]           lines_retired;
    logic                  pause_valid;
    logic [15:0]           pause_quanta;
  } port_word_t;

  // planner to port: a launch or a drop of the next entry, in ring order
  typedef struct packed {
    logic                  valid;
    logic                  launch;
    logic [7:0]            cycle;        // low bits of the launch cycle
    logic                  restart;
  } decision_t;

  // posted launch time, sched -> tx, per port
  typedef struct packed {
    logic [RING_PTR_W-1:0] ring_index;
    logic [TIME_W-1:0]     posted_time;
    logic [GROUP_EPOCH_W-1:0] epoch;     // of the port's last report before the post
  } launch_post_t;

  // memory requesters
  typedef enum logic [2:0] {
    REQ_DESC   = 3'd0,
    REQ_PORT0  = 3'd1,
    REQ_PORT1  = 3'd2,
    REQ_PORT2  = 3'd3,
    REQ_PORT3  = 3'd4,
    REQ_LOADER = 3'd5
  } mem_source_e;

  // One read or write inside one 64-byte line of one channel.
  // Units are 16 bytes; a request covers units first_unit .. first_unit+unit_count.
  typedef struct packed {
    logic                   write;
    logic                   channel;
    logic [CHAN_WORD_W-1:0] word_addr;   // channel word address of unit 0 of the line
    logic [1:0]             first_unit;
    logic [1:0]             unit_count;  // units - 1
    logic [15:0]            tag;         // returned with the data
  } mem_req_t;

  // returned read data, one 32-bit word per beat
  typedef struct packed {
    logic [15:0] tag;
    logic [3:0]  beat;         // word index from the first word read
    logic        last;
    logic [31:0] data;
  } mem_rdata_t;

  // Line and channel map. The channel is the parity of the line number, so
  // every aligned pair of lines and every power-of-two stride spreads over both.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic addr_channel(input logic [BYTE_ADDR_W-1:0] byte_addr);
    return ^byte_addr[BYTE_ADDR_W-1:6];
  endfunction

  // channel word address: {row[12:0], bank[1:0], column[8:0]}
  // column = {byte_addr[11:7], byte_addr[5:2]}, bank = byte_addr[13:12], row = byte_addr[26:14]
  function automatic logic [CHAN_WORD_W-1:0] addr_chan_word(input logic [BYTE_ADDR_W-1:0] byte_addr);
    return {byte_addr[26:14], byte_addr[13:12], byte_addr[11:7], byte_addr[5:2]};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // register bus, one per domain after the host crossing
  typedef struct packed {
    logic        write;
    logic [19:0] addr;         // byte address inside the domain, 32-bit aligned
    logic [31:0] wdata;
  } reg_req_t;

  typedef struct packed {
    logic [31:0] rdata;
    logic        error;        // no such register or access refused
  } reg_resp_t;

  // domain select, register address bits 23:20
  localparam logic [3:0] DOM_GLOBAL = 4'h0;
  localparam logic [3:0] DOM_TX     = 4'h1;
  localparam logic [3:0] DOM_SCHED  = 4'h2;
  localparam logic [3:0] DOM_MEM    = 4'h3;
  localparam logic [3:0] DOM_RX0    = 4'h4;   // rx1..rx3 follow

endpackage
