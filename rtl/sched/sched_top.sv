// Heap scheduler: stream table, descriptor prefetch, rate scaling and the four port heaps
//
// One slot engine takes an event every four cycles (a pop, a descriptor return, a go
// step or a register access), decides it from registered conditions and writes the
// stream back in the first cycle of the next slot, and no event is chosen for a stream
// whose write-back is still pending. A pop writes the departure into its port's ring
// and, after the seven-cycle rate pipeline, replaces the heap top with the stream's next
// time. A stopped or finished stream is replaced by +infinity instead, which sinks like
// any other key, so a removal never lets a key leave its heap out of order. A stopped
// stream's removal writes an end marker into the ring in place of its entry, and the
// end of a stop-all writes one marker into every ring, so tx learns in ring order that
// those streams have ended. The ends and joins that a ring clear lost come back from the
// slip loop and are written as markers before anything else of their port.
module sched_top
  import jcr_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                flush_level,
  input  logic [TIME_W-1:0]   now_ns,
  input  logic                time_valid,
  input  logic [LOADS_W-1:0]  time_loads,

  input  logic                reg_valid,
  input  reg_req_t            reg_req,
  output logic                reg_resp_valid,
  output reg_resp_t           reg_resp,

  output logic                slip_reg_valid,
  output reg_req_t            slip_reg_req,
  input  logic                slip_reg_resp_valid,
  input  reg_resp_t           slip_reg_resp,

  output logic                desc_req_valid,
  input  logic                desc_req_ready,
  output logic [22:0]         desc_req_addr,
  output logic [15:0]         desc_req_tag,
  input  logic                desc_rsp_valid,
  output logic                desc_rsp_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]         desc_rsp_tag,     // stream in the low bits
  input  logic [127:0]        desc_rsp_data,    // reserved bits not kept
  /* verilator lint_on UNUSEDSIGNAL */

  output logic                ring_wr_valid [NUM_PORTS],
  output logic                ring_wr_epoch [NUM_PORTS],
  output ring_entry_t         ring_wr_entry [NUM_PORTS],
  input  logic                ring_up       [NUM_PORTS],
  input  logic                ring_epoch    [NUM_PORTS],
  input  logic [RING_PTR_W:0] ring_freed    [NUM_PORTS],

  output logic                wm_valid [NUM_PORTS],
  output logic [TIME_W-1:0]   wm_value [NUM_PORTS],
  output logic [LOADS_W-1:0]  wm_loads,
  input  logic [NUM_PORTS-1:0] ring_idle,

  input  logic                lost_valid [NUM_PORTS],
  input  lost_end_t           lost_end   [NUM_PORTS],
  output logic                lost_taken [NUM_PORTS],
  input  logic [NUM_PORTS-1:0] lost_busy,

  output logic                config_locked,
  output logic [7:0]          group_map
);

  logic rst_local;

  reset_copy local_reset (.clk(clk), .rst_in(rst), .rst_out(rst_local));

  // The flush level comes from a synchronizer outside the unit and lands in a
  // register of our own before any decision reads it.
  logic flush;

  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local) flush <= 1'b0;
    else           flush <= flush_level;
  end

  localparam int KEY_W      = TIME_W + STREAM_W;
  localparam int ACC_W      = TIME_W + FRAC_W;
  localparam int REQ_DEPTH  = 16;
  localparam logic [KEY_W-1:0] INF = '1;

  // descriptor slot states
  localparam logic [1:0] SLOT_NONE    = 2'd0;
  localparam logic [1:0] SLOT_PENDING = 2'd1;
  localparam logic [1:0] SLOT_FULL    = 2'd2;
  localparam logic [1:0] SLOT_USED    = 2'd3;

  // The rewrite choice takes spare bits of two table words, so the table keeps
  // its 10 and 7 block RAMs. The profile sits in the configuration word, where a
  // stored loops-nonzero flag gave up its bit, and the VLAN mode in the state
  // word, which every CTRL write also writes.
  typedef struct packed {
    logic [1:0]              port;
    logic [1:0]              csum_kind;
    logic [DESC_ADDR_W-1:0]  first_desc;
    logic [31:0]             loops;
    logic [FRAC_W-1:0]       start_frac;
    logic [TIME_W-1:0]       start;
    logic [OFFSET_W-1:0]     seq_offset;
    logic [OFFSET_W-1:0]     time_offset;
    logic [OFFSET_W-1:0]     ip_offset;
    logic                    profile_valid;
    logic [PROFILE_W-1:0]    profile;
  } stream_cfg_t;

  typedef struct packed {
    logic [DESC_ADDR_W-1:0]  ptr;
    logic [1:0]              state;
    logic                    deferred;   // waits for the other slot to learn its successor
  } slot_t;

  typedef struct packed {
    logic                    armed;
    logic                    active;
    logic                    finished;
    logic                    refused;
    logic                    stop;
    logic [SEQ_W-1:0]        seq;
    logic [31:0]             loops_left;
    logic                    last_loop;  // loops_left == 1
    logic                    go_parity;  // arm_parity when armed
    logic                    cur;
    vlan_mode_e              vlan_mode;
    slot_t [1:0]             slot;
  } stream_dyn_t;

  typedef struct packed {
    logic [DELAY_W-1:0]      delay;
    logic [7:0]              flags;
    logic [LEN_W-1:0]        length;
    logic [FRAME_ADDR_W-1:0] frame_addr;
  } desc_t;

  typedef enum logic [2:0] {
    EV_NONE, EV_RSP, EV_REG, EV_POP, EV_GO, EV_MARK
  } event_e;

  // slot phase and clear
  //
  // A flush, a stop-all or the reset sweeps the stream table and the heap levels in
  // 1,024 cycles (12 us). Nothing is popped while the sweep runs, so no ring write
  // happens during it.

  logic [1:0] phase;
  logic       flush_q, clear_req, clear_keep_pending;
  logic       clearing, heap_clear_busy;
  logic [10:0] clear_index;
  logic       clear_wr, clear_swept, clear_done;
  logic [9:0] clear_wr_index, clear_swept_index;

  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local) phase <= '0;
    else     phase <= phase + 2'd1;
  end

  // The second, third and last cycle of a slot load several hundred registers. Each
  // group of about a hundred takes its enable from its own one-hot ring, so that no
  // single net spans the unit. Keep sits on the always block because synthesis
  // merges equal registers otherwise.
  localparam int RINGS = 12;
  logic [3:0] slot_ring [RINGS];
  logic       end_decide, end_decide_low, end_decide_high, end_rate_base, end_rate_delay, end_event;
  logic       load_cfg_low, load_cfg_high, load_dyn_low, load_dyn_high, load_cond, load_cond_count, load_terms, load_wire;

  (* keep *)
  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local) for (int i = 0; i < RINGS; i++) slot_ring[i] <= 4'b0001;
    else     for (int i = 0; i < RINGS; i++) slot_ring[i] <= {slot_ring[i][2:0], slot_ring[i][3]};
  end

  assign load_cfg_low    = slot_ring[0][1];
  assign load_cfg_high   = slot_ring[1][1];
  assign load_dyn_low    = slot_ring[2][1];
  assign load_dyn_high   = slot_ring[3][1];
  assign load_cond       = slot_ring[4][2];
  assign load_cond_count = slot_ring[5][2];
  assign load_terms      = slot_ring[11][1];
  assign load_wire       = slot_ring[10][2];
  assign end_decide      = slot_ring[6][3];
  assign end_decide_low  = slot_ring[7][3];
  assign end_decide_high = slot_ring[8][3];
  assign end_rate_base   = slot_ring[9][3];
  assign end_rate_delay  = slot_ring[0][3];
  assign end_event       = slot_ring[1][3];

  logic stop_all_req;

  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local) begin
      flush_q            <= 1'b0;
      clearing           <= 1'b1;
      clear_keep_pending <= 1'b0;
      clear_index        <= '0;
      clear_wr           <= 1'b0;
      clear_wr_index     <= '0;
      clear_swept        <= 1'b0;
      clear_swept_index  <= '0;
    end else begin
      flush_q           <= flush;
      clear_wr          <= clearing && !clear_index[10];
      clear_wr_index    <= clear_index[9:0];
      clear_swept       <= clear_wr;
      clear_swept_index <= clear_wr_index;
      if (clear_req) begin
        clearing           <= 1'b1;
        clear_keep_pending <= !flush;
        clear_index        <= '0;
      end else if (clearing) begin
        if (!clear_index[10]) begin
          clear_index <= clear_index + 11'd1;
        end else if (clear_done) begin
          clearing    <= 1'b0;
        end
      end
    end
  end

  // flush restarts the sweep for as long as it is held
  assign clear_req = (flush && !flush_q) || stop_all_req || (flush && clearing && clear_index[10]);

  // The sweep after a reset also zeroes the configuration. That flag and a copy of
  // clearing steer the write data of every table word, so each slice of the words
  // gets a copy of its own.
  logic clear_reset [5];
  logic clearing_write [2];

  assign clear_done = !clear_req && clearing && clear_index[10] && !clear_wr && !clear_swept
                      && !heap_clear_busy && !flush;

  (* keep *)
  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local) begin
      for (int i = 0; i < 5; i++) clear_reset[i] <= 1'b1;
      for (int i = 0; i < 2; i++) clearing_write[i] <= 1'b1;
    end else if (clear_req) begin
      for (int i = 0; i < 2; i++) clearing_write[i] <= 1'b1;
    end else if (clear_done) begin
      for (int i = 0; i < 5; i++) clear_reset[i] <= 1'b0;
      for (int i = 0; i < 2; i++) clearing_write[i] <= 1'b0;
    end
  end

  // stream memories

  // A word read on the edge that writes the same stream is never used, so the
  // tables need no read-write collision logic.
  (* no_rw_check *) stream_cfg_t cfg_mem   [NUM_STREAMS];
  (* no_rw_check *) stream_dyn_t dyn_mem   [NUM_STREAMS];
  (* no_rw_check *) desc_t       desc0_mem [NUM_STREAMS];
  (* no_rw_check *) desc_t       desc1_mem [NUM_STREAMS];
  (* no_rw_check *) logic [FRAC_W-1:0] frac_mem [NUM_STREAMS];

  logic [STREAM_W-1:0] rd_stream;
  stream_cfg_t cfg_rd, cfg_q;
  stream_dyn_t dyn_rd, dyn_q;
  desc_t       desc0_q, desc1_q;
  logic [FRAC_W-1:0] frac_q;
  logic [TIME_W-1:0] stop_q;
  logic              stop_we;

  logic        cfg_we, dyn_we, desc0_we, desc1_we, frac_we;
  logic [STREAM_W-1:0] cfg_wa, dyn_wa, desc_wa, frac_wa;
  stream_cfg_t cfg_wd;
  stream_dyn_t dyn_wd;
  desc_t       desc_wd;
  logic [FRAC_W-1:0] frac_wd;

  always_ff @(posedge clk) begin
    if (cfg_we) cfg_mem[cfg_wa] <= cfg_wd;
    cfg_rd <= cfg_mem[rd_stream];
  end

  always_ff @(posedge clk) begin
    if (dyn_we) dyn_mem[dyn_wa] <= dyn_wd;
    dyn_rd <= dyn_mem[rd_stream];
  end

  // Descriptors and fractions are read once a slot and held in the block RAM
  // output, because only a mux stands between them and a register.
  always_ff @(posedge clk) begin
    if (desc0_we) desc0_mem[desc_wa] <= desc_wd;
    if (phase == 2'd0) desc0_q <= desc0_mem[rd_stream];
  end

  always_ff @(posedge clk) begin
    if (desc1_we) desc1_mem[desc_wa] <= desc_wd;
    if (phase == 2'd0) desc1_q <= desc1_mem[rd_stream];
  end

  always_ff @(posedge clk) begin
    if (frac_we) frac_mem[frac_wa] <= frac_wd;
    if (phase == 2'd0) frac_q <= frac_mem[rd_stream];
  end

  // the last-of-set flags feed the conditions, so they get a register of their own
  logic [1:0] last_q;

  always_ff @(posedge clk) begin
    if (phase == 2'd1) last_q <= {desc1_q.flags[FLAG_LAST], desc0_q.flags[FLAG_LAST]};
  end

  // The configuration and state outputs feed compares, so they are registered
  // before the decision. Flags that the decision needs early are stored beside
  // their fields.
  logic [TIME_W-1:0]      go_limit;
  logic [SEQ_W-1:0]       seq_next;
  logic [31:0]            loops_next;
  logic                   start_late;

  localparam int CFG_W   = $bits(stream_cfg_t);
  localparam int CFG_LOW = CFG_W / 2;
  localparam int DYN_W   = $bits(stream_dyn_t);
  localparam int DYN_LOW = DYN_W / 2;

  always_ff @(posedge clk) begin
    if (load_cfg_low)  cfg_q[CFG_LOW-1:0]     <= cfg_rd[CFG_LOW-1:0];
    if (load_cfg_high) cfg_q[CFG_W-1:CFG_LOW] <= cfg_rd[CFG_W-1:CFG_LOW];
    if (load_dyn_low)  dyn_q[DYN_LOW-1:0]     <= dyn_rd[DYN_LOW-1:0];
    if (load_dyn_high) dyn_q[DYN_W-1:DYN_LOW] <= dyn_rd[DYN_W-1:DYN_LOW];
  end

  // copies of the current slot bit for the descriptor selects
  logic cur_for_delay, cur_for_ring;

  (* keep *) always_ff @(posedge clk)
    if (load_dyn_low) cur_for_delay <= dyn_rd.cur;

  (* keep *) always_ff @(posedge clk)
    if (load_dyn_low) cur_for_ring <= dyn_rd.cur;

  assign start_late = cfg_q.start < go_limit;

  logic loops_finite;

  assign loops_finite = cfg_q.loops != '0;

  // heap

  logic             heap_op_valid, heap_op_insert;
  logic [1:0]       heap_op_port;
  logic [KEY_W-1:0] heap_op_key;
  logic [KEY_W-1:0] top_key [NUM_PORTS];

  sched_heap u_heap (
    .clk        (clk),
    .rst        (rst),
    .clear      (clear_req),
    .clear_busy (heap_clear_busy),
    .op_valid   (heap_op_valid),
    .op_insert  (heap_op_insert),
    .op_port    (heap_op_port),
    .op_key     (heap_op_key),
    .top_key    (top_key)
  );

  // global registers

  logic [7:0]          group_map_q;
  logic [RATE_W-1:0]   rate_q [NUM_GROUPS];
  logic [31:0]         refused_count, desc_wait_count;
  logic [10:0]         armed_count, active_count;
  logic [TIME_W-1:0]   limit;           // now + H
  logic                go_active, go_queued, go_busy;
  logic                arm_parity, sweep_parity;
  logic [10:0]         go_index;
  logic [2:0]          go_drain;
  logic                prev_insert;
  logic [1:0]          prev_insert_port;

  assign group_map = group_map_q;

  // Each port's compare and watermark candidate read a copy of their own, so the
  // limit is not one 64-bit net across the heap tops. The copies are packed
  // vectors because yosys maps an unpacked array through a memory, which loses the
  // keep and merges the copies again.
  logic [TIME_W-1:0]                limit_next;
  logic [NUM_PORTS-1:0][TIME_W-1:0] limit_port;

  assign limit_next = now_ns + LOOKAHEAD_NS;

  (* keep *) always_ff @(posedge clk) limit <= limit_next;

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_limit
    (* keep *) always_ff @(posedge clk) limit_port[p] <= limit_next;
  end

  // descriptor request queue

  logic [DESC_ADDR_W+STREAM_W-1:0] req_fifo [REQ_DEPTH];
  logic [4:0] req_wr_ptr, req_rd_ptr;
  logic       req_push;
  logic [DESC_ADDR_W-1:0] req_push_addr;
  logic [STREAM_W-1:0]    req_push_stream;
  logic       req_pop;
  logic [4:0] credits;

  assign desc_req_valid = req_wr_ptr != req_rd_ptr && !flush;
  assign {desc_req_addr, desc_req_tag[STREAM_W-1:0]} = req_fifo[req_rd_ptr[3:0]];
  assign desc_req_tag[15:STREAM_W] = '0;
  assign req_pop = desc_req_valid && desc_req_ready;

  always_ff @(posedge clk) begin
    if (req_push) req_fifo[req_wr_ptr[3:0]] <= {req_push_addr, req_push_stream};
  end

  // descriptor return holding register
  logic                rsp_valid;
  logic [STREAM_W-1:0] rsp_stream;
  desc_t               rsp_desc;
  logic                rsp_take;

  assign desc_rsp_ready = !rsp_valid || flush;

  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local) begin
      rsp_valid <= 1'b0;
    end else if (flush) begin
      rsp_valid <= 1'b0;
    end else if (desc_rsp_valid && desc_rsp_ready) begin
      rsp_valid <= 1'b1;
    end else if (rsp_take) begin
      rsp_valid <= 1'b0;
    end
  end

  // The holding register loads whenever it is empty, from two copies of that
  // state, each for half of the word. A word loaded without a transfer stays
  // unused because rsp_valid remains low, and a flush clears rsp_valid whatever
  // arrives with it.
  logic rsp_empty_low, rsp_empty_high;

  (* keep *) always_ff @(posedge clk or posedge rst_local)
    if (rst_local)                               rsp_empty_low <= 1'b1;
    else if (flush)                              rsp_empty_low <= 1'b1;
    else if (desc_rsp_valid && desc_rsp_ready)   rsp_empty_low <= 1'b0;
    else if (rsp_take)                           rsp_empty_low <= 1'b1;

  (* keep *) always_ff @(posedge clk or posedge rst_local)
    if (rst_local)                               rsp_empty_high <= 1'b1;
    else if (flush)                              rsp_empty_high <= 1'b1;
    else if (desc_rsp_valid && desc_rsp_ready)   rsp_empty_high <= 1'b0;
    else if (rsp_take)                           rsp_empty_high <= 1'b1;

  always_ff @(posedge clk) begin
    if (rsp_empty_low) begin
      rsp_stream     <= desc_rsp_tag[STREAM_W-1:0];
      rsp_desc[40:0] <= desc_rsp_data[40:0];
    end
    if (rsp_empty_high) rsp_desc[90:41] <= desc_rsp_data[90:41];
  end

  // register front end
  //
  // The request and the time-valid level come from other regions, so they land in
  // registers of our own before any decode reads them.
  logic     reg_arrived, time_ok;
  reg_req_t reg_landed;

  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local) begin
      reg_arrived <= 1'b0;
      time_ok     <= 1'b0;
    end else begin
      reg_arrived <= reg_valid;
      time_ok     <= time_valid;
    end
  end

  always_ff @(posedge clk) reg_landed <= reg_req;

  typedef enum logic [2:0] {
    REG_IDLE, REG_LOCAL, REG_STREAM, REG_SLIP, REG_DONE
  } reg_state_e;

  reg_state_e  reg_state;
  reg_req_t    req_q;
  reg_resp_t   resp_q;
  logic        reg_stream_done;
  reg_resp_t   reg_stream_resp;

  // address ranges as bit patterns, to keep them off carry chains
  logic req_is_cfg, req_is_state, req_is_slip;
  assign req_is_cfg   = reg_landed.addr[19:15] == 5'b00000;                                  // below 0x08000
  assign req_is_state = reg_landed.addr[19:14] == 6'b000010;                                 // 0x08000 to 0x0BFFF
  assign req_is_slip  = reg_landed.addr[19:13] == 7'b0001000 && reg_landed.addr[12:8] != '0;  // 0x10100 to 0x11FFF

  logic go_request, stop_request;
  logic in_flight, config_locked_q;

  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local) begin
      reg_state      <= REG_IDLE;
      reg_resp_valid <= 1'b0;
      slip_reg_valid <= 1'b0;
    end else begin
      reg_resp_valid <= 1'b0;
      slip_reg_valid <= 1'b0;
      case (reg_state)
        REG_IDLE: if (reg_arrived) begin
          if (req_is_cfg || req_is_state) begin
            reg_state <= REG_STREAM;
          end else if (req_is_slip) begin
            reg_state      <= REG_SLIP;
            slip_reg_valid <= 1'b1;
          end else begin
            reg_state <= REG_LOCAL;
          end
        end
        REG_LOCAL:  reg_state <= REG_DONE;
        REG_STREAM: if (reg_stream_done) reg_state <= REG_DONE;
        REG_SLIP:   if (slip_reg_resp_valid) reg_state <= REG_DONE;
        default: begin
          reg_state      <= REG_IDLE;
          reg_resp_valid <= 1'b1;
        end
      endcase
    end
  end

  // A go write and a CTRL value that the image format forbids are decoded as the
  // access arrives, to keep wide compares out of the go path and the decision.
  // IMAGE_FORMAT cannot change before the access is answered.
  logic go_write, rewrite_refused;
  logic [7:0] image_format;

  always_ff @(posedge clk) begin
    if (reg_state == REG_IDLE && reg_arrived) begin
      req_q           <= reg_landed;
      go_write        <= reg_landed.write && reg_landed.addr == 20'h10000 && reg_landed.wdata[0] && !reg_landed.wdata[1];
      rewrite_refused <= &reg_landed.wdata[13:12]
                         || (image_format[7:1] == '0 && (reg_landed.wdata[23] || |reg_landed.wdata[13:12]));
    end
  end

  assign slip_reg_req = req_q;
  assign reg_resp     = resp_q;

  // local registers
  logic      local_write, local_known, local_refused;
  logic [31:0] local_rdata;

  always_comb begin
    local_known   = 1'b1;
    local_refused = 1'b0;
    local_rdata   = '0;
    local_write   = req_q.write;
    case (req_q.addr)
      20'h10000: local_refused = local_write && req_q.wdata[0] && !req_q.wdata[1] && (go_queued || clearing);
      20'h10004: begin
        local_rdata   = {27'd0, config_locked_q, in_flight, clearing, go_busy, active_count != '0};
        local_refused = local_write;
      end
      20'h10008: begin
        local_rdata   = refused_count;
        local_refused = local_write;
      end
      20'h1000C: begin
        local_rdata   = desc_wait_count;
        local_refused = local_write;
      end
      20'h10010: begin
        local_rdata   = {24'd0, group_map_q};
        local_refused = local_write && config_locked_q;
      end
      20'h10014: begin
        local_rdata   = {24'd0, image_format};
        local_refused = local_write && config_locked_q;
      end
      20'h10020, 20'h10024, 20'h10028, 20'h1002C: begin
        local_rdata   = rate_q[req_q.addr[3:2]];
        local_refused = local_write && config_locked_q;
      end
      default: local_known = 1'b0;
    endcase
  end

  assign go_request   = reg_state == REG_LOCAL && go_write && !go_queued && !clearing;
  assign stop_request = reg_state == REG_LOCAL && local_write && req_q.addr == 20'h10000
                        && req_q.wdata[1] && !clearing;

  // The stop is registered before it starts the sweep, which reaches every table.
  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local) stop_all_req <= 1'b0;
    else     stop_all_req <= stop_request;
  end

  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local) begin
      group_map_q  <= 8'b11_10_01_00;
      image_format <= 8'd1;
      for (int g = 0; g < NUM_GROUPS; g++) rate_q[g] <= 32'h0001_0000;
    end else if (reg_state == REG_LOCAL && local_write && local_known && !local_refused) begin
      if (req_q.addr == 20'h10010) group_map_q <= req_q.wdata[7:0];
      if (req_q.addr == 20'h10014) image_format <= req_q.wdata[7:0];
      if (req_q.addr[19:4] == 16'h1002) rate_q[req_q.addr[3:2]] <= req_q.wdata;
    end
  end

  always_ff @(posedge clk) begin
    case (reg_state)
      REG_LOCAL:  resp_q <= '{rdata: local_write ? 32'd0 : local_rdata,
                              error: !local_known || local_refused};
      REG_STREAM: resp_q <= reg_stream_resp;
      REG_SLIP:   resp_q <= slip_reg_resp;
      default:    ;
    endcase
  end

  // pop eligibility

  logic [NUM_PORTS-1:0] due, pop_ok, waiting, top_pending, ring_room, mark_pending, mark_ok;
  logic [2:0]           busy [NUM_PORTS];
  logic [1:0]           pop_rr;
  logic [NUM_PORTS-1:0] ring_send_next, ring_sending;

  // one compare per port serves the pop and the watermark
  logic [NUM_PORTS-1:0] top_within;

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) top_within[p] = top_key[p][KEY_W-1 -: TIME_W] <= limit_port[p];
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < NUM_PORTS; p++) due[p] <= top_within[p] && !(&top_key[p]);
  end

  logic       pop_any;
  logic [1:0] pop_port;

  always_comb begin
    pop_any  = 1'b0;
    pop_port = pop_rr;
    for (int i = 1; i <= NUM_PORTS; i++) begin
      if (!pop_any && pop_ok[2'(pop_rr + 2'(i))]) begin
        pop_any  = 1'b1;
        pop_port = 2'(pop_rr + 2'(i));
      end
    end
  end

  // slot engine: choose in the last cycle of a slot

  event_e              ev_kind;
  logic [STREAM_W-1:0] ev_stream;
  logic [1:0]          ev_port;
  logic [TIME_W-1:0]   ev_time;
  logic                ev_lost;           // a marker event writes a lost end
  lost_end_t           ev_lost_end;
  logic [STREAM_W-1:0] reg_stream;
  logic                reg_taken;
  logic                choose;
  logic                go_next;
  event_e              next_kind;

  // Stream accesses are below 0x0C000, so bit 15 alone tells a state read.
  assign reg_stream = req_q.addr[15] ? req_q.addr[13:4] : req_q.addr[14:5];
  assign choose     = phase == 2'd3;

  // The event in its decision cycle writes back while the next one reads, so a
  // candidate on the same stream waits a slot. A go step that was held writes
  // nothing and may follow itself.
  logic ev_writes, rsp_pending, reg_pending, go_pending, go_last;

  assign ev_writes   = ev_kind != EV_NONE;
  assign rsp_pending = ev_writes && rsp_stream == ev_stream;
  assign reg_pending = ev_writes && reg_stream == ev_stream;
  assign go_pending  = ev_writes && ev_kind != EV_GO && go_index[9:0] == ev_stream;
  assign go_last     = go_next && go_index == 11'd1023;

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      top_pending[p] = ev_writes && top_key[p][STREAM_W-1:0] == ev_stream;
      pop_ok[p]      = due[p] && busy[p] == '0 && !waiting[p] && !ring_sending[p] && ring_room[p]
                       && !top_pending[p] && !mark_pending[p] && !lost_busy[p];
      mark_ok[p]     = (lost_valid[p] || (mark_pending[p] && !lost_busy[p])) && !ring_sending[p] && ring_room[p]
                       && !(ev_kind == EV_MARK && ev_port == 2'(p));
    end
  end

  // Candidates are judged one cycle before the choice, from values that cannot
  // change in that cycle or only in the safe direction. A descriptor or access
  // that arrives in that cycle waits for the next slot.
  logic       rsp_ready, reg_ready, go_ready, pop_ready, mark_ready;
  logic [1:0] pop_port_q, mark_port_q;

  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local) begin
      rsp_ready  <= 1'b0;
      reg_ready  <= 1'b0;
      go_ready   <= 1'b0;
      pop_ready  <= 1'b0;
      mark_ready <= 1'b0;
    end else if (phase == 2'd2) begin
      rsp_ready  <= rsp_valid && !rsp_pending;
      reg_ready  <= credits >= 5'd2 && reg_state == REG_STREAM && !reg_taken && !reg_pending;
      go_ready   <= go_active && go_drain == '0 && !go_pending && !go_last;
      pop_ready  <= credits >= 5'd2 && pop_any && time_ok;
      mark_ready <= mark_ok != '0 && time_ok;
    end
  end

  always_ff @(posedge clk)
    if (phase == 2'd2) mark_port_q <= mark_ok[0] ? 2'd0 : mark_ok[1] ? 2'd1 : mark_ok[2] ? 2'd2 : 2'd3;

  // The popped port selects 74 bits of top key and a busy counter, so each group
  // of those gets its own copy of it.
  logic [1:0]           pop_port_low, pop_port_high;
  logic [NUM_PORTS-1:0] pop_hot;

  (* keep *)
  always_ff @(posedge clk) begin
    if (phase == 2'd2) begin
      pop_port_q    <= pop_port;
      pop_port_low  <= pop_port;
      pop_port_high <= pop_port;
      pop_hot       <= NUM_PORTS'(1) << pop_port;
    end
  end

  always_comb begin
    next_kind = EV_NONE;
    if (clearing) begin
      next_kind = EV_NONE;
    end else if (rsp_ready) begin
      next_kind = EV_RSP;
    end else if (reg_ready) begin
      next_kind = EV_REG;
    end else if (mark_ready) begin
      next_kind = EV_MARK;
    end else if (go_ready) begin
      next_kind = EV_GO;
    end else if (pop_ready && !go_busy) begin
      next_kind = EV_POP;
    end
  end

  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local) begin
      ev_kind <= EV_NONE;
      pop_rr  <= '0;
      for (int p = 0; p < NUM_PORTS; p++) busy[p] <= '0;
    end else if (choose) begin
      ev_kind <= next_kind;
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (next_kind == EV_POP && pop_hot[p]) busy[p] <= 3'd4;
        else if (busy[p] != '0)                busy[p] <= busy[p] - 3'd1;
      end
      if (next_kind == EV_POP) pop_rr <= pop_port_q;
    end
  end

  always_ff @(posedge clk) begin
    if (end_event) begin
      case (next_kind)
        EV_RSP:  ev_stream <= rsp_stream;
        EV_REG:  ev_stream <= reg_stream;
        EV_GO:   ev_stream <= go_index[9:0];
        default: ev_stream <= top_key[pop_port_q][STREAM_W-1:0];
      endcase
      ev_port <= next_kind == EV_MARK ? mark_port_q : pop_port_q;
      ev_lost     <= lost_valid[mark_port_q];
      ev_lost_end <= lost_end[mark_port_q];
      ev_time[TIME_W-1:TIME_W/2] <= top_key[pop_port_high][KEY_W-1 -: TIME_W/2];
      ev_time[TIME_W/2-1:0]      <= top_key[pop_port_low][KEY_W-TIME_W/2-1 -: TIME_W/2];
    end
  end

  assign rd_stream = clearing ? clear_index[9:0] : ev_stream;

  // slot engine: conditions in the third cycle, decision in the fourth

  stream_dyn_t dyn_n;
  logic        dec_cfg_we, dec_dyn_we, dec_desc_we, dec_desc_slot;
  logic        dec_ring, dec_heap, dec_insert, dec_scale, dec_remove, dec_push;
  logic [DESC_ADDR_W-1:0] dec_push_addr;
  logic [2:0]  dec_credit_back;
  logic        dec_wait, dec_refused, dec_stop;
  logic signed [2:0] dec_armed_delta, dec_active_delta;
  reg_resp_t   dec_resp;
  desc_t       cur_desc;
  logic        cur_last, other_last, cond_other_last;
  logic [1:0]  cur_state, other_state;
  logic [DESC_ADDR_W-1:0] other_succ, rsp_succ;
  logic        rsp_slot;
  logic        rsp_slot_found;
  logic        final_pop;
  logic [2:0]  field;
  logic [DESC_ADDR_W-1:0] slot_next [2];
  logic [1:0]  next_meets, first_meets;

  // Each slot's successor is compared with the other slot before either is
  // picked as current, so the compares do not wait for the pick.
  always_comb begin
    for (int n = 0; n < 2; n++) begin
      slot_next[n]   = dyn_q.slot[n].ptr + 1'b1;
      next_meets[n]  = slot_next[n] == dyn_q.slot[1-n].ptr;
      first_meets[n] = cfg_q.first_desc == dyn_q.slot[n].ptr;
    end
  end

  always_comb begin
    cur_state   = dyn_q.slot[dyn_q.cur].state;
    other_state = dyn_q.slot[!dyn_q.cur].state;
    cur_desc       = cur_for_ring ? desc1_q : desc0_q;
    cur_desc.delay = cur_for_delay ? desc1_q.delay : desc0_q.delay;
    cur_last    = last_q[dyn_q.cur];
    other_last  = last_q[!dyn_q.cur];
    other_succ  = cond_other_last ? cfg_q.first_desc : slot_next[!dyn_q.cur];
    final_pop   = cur_last && loops_finite && dyn_q.last_loop;

    rsp_slot_found = dyn_q.slot[0].state == SLOT_PENDING || dyn_q.slot[1].state == SLOT_PENDING;
    rsp_slot       = dyn_q.slot[1].state == SLOT_PENDING;
    rsp_succ       = rsp_desc.flags[FLAG_LAST] ? cfg_q.first_desc : slot_next[rsp_slot];
    field          = ev_kind == EV_REG && req_q.addr[15] ? {1'b0, req_q.addr[3:2]} : req_q.addr[4:2];
  end

  logic        ring_busy;

  assign ring_busy = ring_sending[0] || ring_sending[1] || ring_sending[2] || ring_sending[3];

  // Configuration stays locked until every entry handed to a ring has been
  // reported back. The read of SCHED_STATUS and the refusal use this one register.
  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local) begin
      in_flight       <= 1'b1;
      config_locked_q <= 1'b1;
    end else begin
      in_flight       <= ring_busy || !(&ring_idle) || lost_busy != '0;
      config_locked_q <= ring_busy || !(&ring_idle) || lost_busy != '0 || armed_count != '0 || active_count != '0
                         || go_busy || clearing;
    end
  end

  assign config_locked = config_locked_q;

  // conditions, registered so that the decision starts from single bits
  logic        cond_cur_full, cond_other_full, cond_final, cond_loop_end, cond_same;
  logic        cond_rsp_found, cond_rsp_slot, cond_rsp_same, cond_late, cond_go_hold, cond_go_take;
  logic        cond_state_read, cond_reg_stop, cond_reg_refuse, cond_ring_held, cond_removed;
  logic [2:0]  cond_field;
  logic [7:0]  cond_field_hot;
  logic        reg_disarm, reg_arm;
  logic [DESC_ADDR_W-1:0] rsp_succ_q;

  // A CTRL write to an active stream is taken only as a disarm. Otherwise a write
  // is refused while the stream is armed, unless it disarms, and an arm is refused
  // while a descriptor of the previous run is still on its way. Every CTRL write
  // but a stop stores its rewrite bits, so those are checked for all of them.
  assign reg_disarm = field == 3'd0 && !req_q.wdata[4];
  assign reg_arm    = field == 3'd0 && req_q.wdata[4];

  always_ff @(posedge clk) begin
    if (load_cond) begin
      cond_cur_full   <= cur_state == SLOT_FULL;
      cond_other_full <= other_state == SLOT_FULL;
      cond_final      <= final_pop;
      cond_loop_end   <= cur_last && loops_finite;
      cond_same       <= other_last ? first_meets[dyn_q.cur] : next_meets[!dyn_q.cur];
      cond_rsp_found  <= rsp_slot_found;
      cond_rsp_slot   <= rsp_slot;
      cond_rsp_same   <= dyn_q.slot[!rsp_slot].state == SLOT_USED
                         && (rsp_desc.flags[FLAG_LAST] ? first_meets[!rsp_slot] : next_meets[rsp_slot]);
      cond_late       <= start_late;
      cond_go_hold    <= prev_insert && prev_insert_port == cfg_q.port;
      cond_go_take    <= dyn_q.armed && dyn_q.go_parity == sweep_parity;
      cond_state_read <= req_q.addr[15];
      cond_ring_held  <= ring_busy;
      cond_removed    <= !dyn_q.active || (dyn_q.stop && !(ev_time <= stop_q));
      cond_field      <= field;
      cond_field_hot  <= 8'(1) << field;
      cond_reg_stop   <= dyn_q.active && reg_disarm;
      cond_reg_refuse <= dyn_q.active ? !reg_disarm
                         : (dyn_q.armed && !reg_disarm) || (reg_arm && rsp_slot_found) || (field == 3'd0 && rewrite_refused);
      cond_other_last <= other_last;
      rsp_succ_q      <= rsp_succ;
    end
    if (load_cond_count) begin
      seq_next   <= dyn_q.seq + 1'b1;
      loops_next <= dyn_q.loops_left - 1'b1;
    end
  end

  // two inserts on one port must be a slot apart
  assign go_next = ev_kind == EV_GO && !(dyn_q.armed && prev_insert && prev_insert_port == cfg_q.port);

  always_comb begin
    dyn_n            = dyn_q;
    dec_cfg_we       = 1'b0;
    dec_dyn_we       = 1'b0;
    dec_desc_we      = 1'b0;
    dec_desc_slot    = 1'b0;
    dec_ring         = 1'b0;
    dec_heap         = 1'b0;
    dec_insert       = 1'b0;
    dec_scale        = 1'b0;
    dec_remove       = 1'b0;
    dec_push         = 1'b0;
    dec_push_addr    = '0;
    dec_credit_back  = 3'd0;
    dec_wait         = 1'b0;
    dec_refused      = 1'b0;
    dec_stop         = 1'b0;
    dec_armed_delta  = '0;
    dec_active_delta = '0;
    dec_resp         = '{rdata: 32'd0, error: 1'b0};

    case (ev_kind)
      EV_POP: begin
        dec_credit_back = 3'd2;
        if (cond_ring_held) begin
          // held while a ring write waits on the shared entry register
        end else if (cond_removed) begin
          // first entry past the stop limit: replace the top with +infinity and write a marker
          dec_ring          = 1'b1;
          dec_heap          = 1'b1;
          dec_remove        = 1'b1;
          dyn_n.active      = 1'b0;
          dyn_n.stop        = 1'b0;
          dec_dyn_we        = 1'b1;
          dec_active_delta  = -3'sd1;
        end else if (!cond_cur_full) begin
          dec_wait = 1'b1;
        end else begin
          dec_ring   = 1'b1;
          dec_heap   = 1'b1;
          dec_dyn_we = 1'b1;
          dyn_n.seq  = seq_next;
          if (cond_loop_end) dyn_n.loops_left = loops_next;
          if (cond_final) begin
            dec_remove       = 1'b1;
            dyn_n.active     = 1'b0;
            dyn_n.finished   = 1'b1;
            dyn_n.stop       = 1'b0;
            dec_active_delta = -3'sd1;
          end else begin
            dec_scale = 1'b1;
          end

          // free the current slot and refill it with the successor of the other one
          dyn_n.cur                       = !dyn_q.cur;
          dyn_n.slot[dyn_q.cur].state     = SLOT_USED;
          if (!cond_final) begin
            if (cond_other_full) begin
              if (cond_same) begin
                dyn_n.slot[dyn_q.cur].state = SLOT_FULL;
              end else begin
                dyn_n.slot[dyn_q.cur].state = SLOT_PENDING;
                dyn_n.slot[dyn_q.cur].ptr   = other_succ;
                dec_push                    = 1'b1;
                dec_push_addr               = other_succ;
                dec_credit_back             = 3'd1;
              end
            end else begin
              dyn_n.slot[dyn_q.cur].deferred = 1'b1;
              dec_credit_back                = 3'd1;
            end
          end
        end
      end

      EV_RSP: begin
        if (cond_rsp_found) begin
          dec_dyn_we                            = 1'b1;
          dec_desc_we                           = 1'b1;
          dec_desc_slot                         = cond_rsp_slot;
          dyn_n.slot[cond_rsp_slot].state       = SLOT_FULL;
          if (dyn_q.slot[!cond_rsp_slot].deferred) begin
            dyn_n.slot[!cond_rsp_slot].deferred = 1'b0;
            if (!dyn_q.active && !dyn_q.armed) begin
              dec_credit_back = 3'd1;
            end else if (cond_rsp_same) begin
              dyn_n.slot[!cond_rsp_slot].state = SLOT_FULL;
              dec_credit_back                  = 3'd1;
            end else begin
              dyn_n.slot[!cond_rsp_slot].state = SLOT_PENDING;
              dyn_n.slot[!cond_rsp_slot].ptr   = rsp_succ_q;
              dec_push                         = 1'b1;
              dec_push_addr                    = rsp_succ_q;
            end
          end
        end
      end

      EV_GO: begin
        if (cond_go_take && !cond_go_hold) begin
          if (cond_late) begin
            dec_dyn_we      = 1'b1;
            dec_refused     = 1'b1;
            dyn_n.armed     = 1'b0;
            dyn_n.refused   = 1'b1;
            dyn_n.finished  = 1'b0;
            dec_armed_delta = -3'sd1;
          end else begin
            dec_dyn_we       = 1'b1;
            dec_heap         = 1'b1;
            dec_insert       = 1'b1;
            dyn_n.armed      = 1'b0;
            dyn_n.active     = 1'b1;
            dyn_n.finished   = 1'b0;
            dyn_n.refused    = 1'b0;
            dyn_n.stop       = 1'b0;
            dyn_n.seq        = '0;
            dyn_n.loops_left = cfg_q.loops;
            dec_armed_delta  = -3'sd1;
            dec_active_delta = 3'sd1;
          end
        end
      end

      EV_REG: begin
        dec_credit_back = 3'd2;
        if (cond_state_read) begin
          dec_resp.error = req_q.write || cond_field == 3'd3;
          case (cond_field[1:0])
            2'd0:    dec_resp.rdata = {29'd0, dyn_q.refused, dyn_q.finished, dyn_q.active};
            2'd1:    dec_resp.rdata = dyn_q.seq;
            2'd2:    dec_resp.rdata = dyn_q.loops_left;
            default: dec_resp.rdata = '0;
          endcase
        end else if (!req_q.write) begin
          case (cond_field)
            3'd0: dec_resp.rdata = {8'd0, cfg_q.profile_valid, cfg_q.profile, 2'd0, dyn_q.vlan_mode,
                                    2'd0, cfg_q.csum_kind, 3'd0, dyn_q.armed, 2'd0, cfg_q.port};
            3'd1: dec_resp.rdata = {9'd0, cfg_q.first_desc};
            3'd2: dec_resp.rdata = cfg_q.loops;
            3'd3: dec_resp.rdata = {16'd0, cfg_q.start_frac};
            3'd4: dec_resp.rdata = cfg_q.start[31:0];
            3'd5: dec_resp.rdata = cfg_q.start[63:32];
            3'd6: dec_resp.rdata = {5'd0, cfg_q.time_offset, 5'd0, cfg_q.seq_offset};
            default: dec_resp.rdata = {21'd0, cfg_q.ip_offset};
          endcase
        end else if (cond_reg_stop) begin
          // only a disarm is taken, and a repeated stop keeps the first limit
          dyn_n.stop = 1'b1;
          dec_dyn_we = 1'b1;
          dec_stop   = !dyn_q.stop;
        end else if (cond_reg_refuse) begin
          dec_resp.error = 1'b1;
        end else begin
          dec_cfg_we = 1'b1;
          case (cond_field)
            3'd0: begin
              dyn_n.armed     = req_q.wdata[4];
              dyn_n.vlan_mode = vlan_mode_e'(req_q.wdata[13:12]);
              dec_dyn_we      = 1'b1;
              if (!req_q.wdata[4] && dyn_q.armed) dec_armed_delta = -3'sd1;

              // Arming fetches the first descriptor, and its return fetches the
              // second, so the go itself needs no memory traffic.
              if (req_q.wdata[4]) begin
                dec_armed_delta = 3'sd1;
                dyn_n.go_parity = arm_parity;
                dyn_n.cur       = 1'b0;
                dyn_n.slot[0]   = '{ptr: cfg_q.first_desc, state: SLOT_PENDING, deferred: 1'b0};
                dyn_n.slot[1]   = '{ptr: cfg_q.first_desc, state: SLOT_NONE, deferred: 1'b1};
                dec_push        = 1'b1;
                dec_push_addr   = cfg_q.first_desc;
                dec_credit_back = 3'd0;
              end
            end
            default: ;
          endcase
        end
      end

      EV_MARK: begin
        if (!cond_ring_held) dec_ring = 1'b1;
      end

      default: ;
    endcase
  end

  // decision registers, written back in the first cycle of the next slot
  stream_dyn_t dyn_r;
  logic        wb_cfg, wb_dyn, wb_desc, wb_desc_slot, wb_ring, wb_heap, wb_push;
  logic        wb_insert, wb_scale, wb_remove;
  logic [DESC_ADDR_W-1:0] wb_push_addr;
  logic [STREAM_W-1:0] wb_stream;
  logic [1:0]  wb_port;
  logic [2:0]  wb_credit_back;
  logic        wb_wait, wb_refused, wb_stop;
  logic signed [2:0] wb_armed_delta, wb_active_delta;
  logic [TIME_W-1:0] wb_stop_limit;
  logic [ACC_W-1:0] wb_base;
  logic [DELAY_W-1:0] wb_delay;
  logic        wb_phase;
  logic        wb_lost;
  event_e      wb_kind;

  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local) begin
      wb_phase <= 1'b0;
    end else begin
      wb_phase <= phase == 2'd3 && ev_kind != EV_NONE && !clearing;
    end
  end

  always_ff @(posedge clk) begin
    if (end_decide_low)  dyn_r[DYN_LOW-1:0]     <= dyn_n[DYN_LOW-1:0];
    if (end_decide_high) dyn_r[DYN_W-1:DYN_LOW] <= dyn_n[DYN_W-1:DYN_LOW];
    if (end_decide) begin
      wb_kind        <= ev_kind;
      wb_lost        <= ev_lost;
      wb_cfg         <= dec_cfg_we;
      wb_dyn         <= dec_dyn_we;
      wb_desc        <= dec_desc_we;
      wb_desc_slot   <= dec_desc_slot;
      wb_ring        <= dec_ring;
      wb_heap        <= dec_heap;
      wb_insert      <= dec_insert;
      wb_scale       <= dec_scale;
      wb_remove      <= dec_remove;
      wb_push        <= dec_push;
      wb_push_addr   <= dec_push_addr;
      wb_credit_back  <= dec_credit_back;
      wb_wait         <= dec_wait;
      wb_refused      <= dec_refused;
      wb_stop         <= dec_stop;
      wb_stop_limit   <= limit;
      wb_armed_delta  <= dec_armed_delta;
      wb_active_delta <= dec_active_delta;
      wb_stream      <= ev_stream;
      wb_port        <= ev_kind == EV_POP || ev_kind == EV_MARK ? ev_port : cfg_q.port;
    end
  end

  // The rate pipeline takes these in the first cycle of the next slot and reads
  // them until its last, so they change only at the end of a slot.
  always_ff @(posedge clk) begin
    if (end_rate_base)  wb_base  <= ev_kind == EV_GO ? {cfg_q.start, cfg_q.start_frac} : {ev_time, frac_q};
    if (end_rate_delay) wb_delay <= cur_desc.delay;
  end

  // port of an insert in the slot before
  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local) begin
      prev_insert      <= 1'b0;
      prev_insert_port <= '0;
    end else if (phase == 2'd0) begin
      prev_insert      <= wb_phase && wb_heap && wb_insert;
      prev_insert_port <= wb_port;
    end
  end

  // counters and the go sweep, updated from the decision
  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local) begin
      refused_count   <= '0;
      desc_wait_count <= '0;
      armed_count     <= '0;
      active_count    <= '0;
      go_active       <= 1'b0;
      go_queued       <= 1'b0;
      go_busy         <= 1'b0;
      arm_parity      <= 1'b0;
      sweep_parity    <= 1'b0;
      go_index        <= '0;
      go_drain        <= '0;
      waiting         <= '0;
      reg_taken       <= 1'b0;
    end else begin
      if (wb_phase) begin
        armed_count  <= armed_count + 11'(signed'(wb_armed_delta));
        active_count <= active_count + 11'(signed'(wb_active_delta));
        if (wb_refused) refused_count <= refused_count + 1'b1;
        if (wb_wait) begin
          desc_wait_count  <= desc_wait_count + 1'b1;
          waiting[wb_port] <= 1'b1;
        end
        if (wb_kind == EV_RSP) waiting <= '0;
      end

      if (phase == 2'd2 && !clearing && ev_kind != EV_NONE) begin
        if (go_next) begin
          go_index <= go_index + 1'b1;
          if (go_index == 11'd1023) go_drain <= 3'd5;
        end
      end

      // let the last inserts pass the top before pops resume
      if (choose && go_drain != '0) begin
        go_drain <= go_drain - 3'd1;
        if (go_drain == 3'd1) begin
          go_active <= 1'b0;
          go_busy   <= go_queued;
        end
      end

      // A go written during a sweep starts its own sweep, and takes its limit, one
      // cycle after the first ends. Judging it at its write instead could leave up
      // to two sweeps between the limit and the last insert, more than H. go_active
      // is low for that cycle, which the top-level testbench counts as the second
      // go, and go_busy stays set through it.
      if (go_queued && !go_active) begin
        go_active    <= 1'b1;
        go_queued    <= 1'b0;
        sweep_parity <= !sweep_parity;
        go_index     <= '0;
        go_drain     <= '0;
      end

      if (choose && next_kind == EV_REG) reg_taken <= 1'b1;
      if (reg_state != REG_STREAM || clearing) reg_taken <= 1'b0;

      // Each go releases only the streams armed before its write, which carry the
      // arm parity of that moment. A stream armed during a sweep carries the other
      // parity and waits for the next go, even where the sweep has yet to reach it.
      if (go_request) begin
        arm_parity <= !arm_parity;
        go_busy    <= 1'b1;
        if (go_active) begin
          go_queued <= 1'b1;
        end else begin
          go_active    <= 1'b1;
          sweep_parity <= arm_parity;
          go_index     <= '0;
          go_drain     <= '0;
        end
      end

      if (clearing) begin
        armed_count  <= '0;
        active_count <= '0;
        go_active    <= 1'b0;
        go_queued    <= 1'b0;
        go_busy      <= 1'b0;
        go_drain     <= '0;
        waiting      <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (end_decide && ev_kind == EV_REG) reg_stream_resp <= dec_resp;
    if ((go_request || go_queued) && !go_active) go_limit <= limit;
  end

  // A write-back cut off by a sweep leaves its access and its descriptor waiting,
  // so both are taken again once the sweep is done.
  assign reg_stream_done = wb_phase && wb_kind == EV_REG && reg_taken && !clearing;
  assign rsp_take        = wb_phase && wb_kind == EV_RSP && !clearing;

  // The sweep rewrites every stream two cycles behind its read, with the cleared
  // word registered so that the table output does not run straight into its input.
  stream_dyn_t dyn_swept;

  always_ff @(posedge clk) begin
    dyn_swept        <= dyn_rd;
    dyn_swept.armed  <= 1'b0;
    dyn_swept.active <= 1'b0;
    dyn_swept.stop   <= 1'b0;
    for (int s = 0; s < 2; s++) begin
      dyn_swept.slot[s].deferred <= 1'b0;
      if (!(clear_keep_pending && dyn_rd.slot[s].state == SLOT_PENDING)) dyn_swept.slot[s].state <= SLOT_NONE;
    end
  end

  // The configuration word is merged at write-back from cfg_q, which still holds
  // the written stream in the first cycle of the next slot, and from the access
  // that is still waiting for its response.
  stream_cfg_t cfg_merge;

  always_comb begin
    cfg_merge = cfg_q;
    if (cond_field_hot[0]) begin
      cfg_merge.port          = req_q.wdata[1:0];
      cfg_merge.csum_kind     = req_q.wdata[9:8];
      cfg_merge.profile_valid = req_q.wdata[23];
      cfg_merge.profile       = req_q.wdata[22:16];
    end
    if (cond_field_hot[1]) cfg_merge.first_desc   = req_q.wdata[22:0];
    if (cond_field_hot[2]) cfg_merge.loops        = req_q.wdata;
    if (cond_field_hot[3]) cfg_merge.start_frac   = req_q.wdata[15:0];
    if (cond_field_hot[4]) cfg_merge.start[31:0]  = req_q.wdata;
    if (cond_field_hot[5]) cfg_merge.start[63:32] = req_q.wdata;
    if (cond_field_hot[6]) begin
      cfg_merge.seq_offset  = req_q.wdata[10:0];
      cfg_merge.time_offset = req_q.wdata[26:16];
    end
    if (cond_field_hot[7]) cfg_merge.ip_offset = req_q.wdata[10:0];
    for (int i = 0; i < CFG_W; i++) if (clear_reset[i * 3 / CFG_W]) cfg_merge[i] = 1'b0;
  end

  // stop limits, valid only while the stream's stop flag is set
  //
  // The block RAM output is copied in the second cycle of the slot, which is
  // otherwise idle, so the stop compare starts from a register and not from the
  // slow RAM output.
  (* no_rw_check *) logic [TIME_W-1:0] stop_mem [NUM_STREAMS];
  logic [TIME_W-1:0] stop_read;

  always_ff @(posedge clk) begin
    if (stop_we) stop_mem[wb_stream] <= wb_stop_limit;
    if (phase == 2'd0) stop_read <= stop_mem[rd_stream];
  end

  always_ff @(posedge clk) begin
    if (phase == 2'd1) stop_q <= stop_read;
  end

  assign stop_we = wb_phase && wb_stop && !clearing;

  // write back

  always_comb begin
    cfg_we   = 1'b0;
    dyn_we   = 1'b0;
    desc0_we = 1'b0;
    desc1_we = 1'b0;
    cfg_wa   = wb_stream;
    dyn_wa   = wb_stream;
    desc_wa  = wb_stream;
    cfg_wd   = cfg_merge;
    dyn_wd   = dyn_r;
    desc_wd  = rsp_desc;
    dyn_wd.last_loop = dyn_r.loops_left == 32'd1;
    for (int i = 0; i < DYN_W; i++) begin
      if (clearing_write[i * 2 / DYN_W]) dyn_wd[i] = !clear_reset[3 + i * 2 / DYN_W] && dyn_swept[i];
    end

    if (clearing_write[0]) begin
      dyn_we = clear_swept;
      dyn_wa = clear_swept_index;
      if (clear_reset[3]) begin
        cfg_we = clear_swept;
        cfg_wa = clear_swept_index;
      end
    end else if (wb_phase) begin
      cfg_we   = wb_cfg;
      dyn_we   = wb_dyn;
      desc0_we = wb_desc && !wb_desc_slot;
      desc1_we = wb_desc && wb_desc_slot;
    end
  end

  // ring entries
  //
  // ring_wr_valid leaves for the ring link and the slip loop, and ring_sending is
  // the same flag for our own decisions, so neither end of the link pulls the other.
  // The decision copy has no reset, because yosys merges equal flip-flops despite
  // keep. It is low after the first cycle of a reset, since wb_phase is.
  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++)
      ring_send_next[p] = !flush && !clear_req && !clearing && wb_phase && wb_ring && wb_port == 2'(p);
  end

  logic [NUM_PORTS-1:0] ring_valid_link;

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) ring_wr_valid[p] = ring_valid_link[p];
  end

  (* keep *)
  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local) ring_valid_link <= '0;
    else     ring_valid_link <= ring_send_next;
  end

  (* keep *)
  always_ff @(posedge clk) ring_sending <= ring_send_next;

  // ring credits
  //
  // Each ring reports its link state, session epoch and freed pointer through
  // registers. The report lands in status_* and is registered once more in seen_*
  // before the count reads it, so the count can sit beside the pop choice however far
  // the landing registers are placed towards the port. We count the entries sent in
  // the session here. A session starts when the link is seen up again, from zero,
  // and a report that carries another epoch is ignored, so frees that were in
  // flight across a tx reset are not counted twice. The room flag keeps one entry
  // spare because it lags the count by a cycle.
  localparam int PW = RING_PTR_W + 1;

  logic          status_up    [NUM_PORTS];
  logic          status_epoch [NUM_PORTS];
  logic [PW-1:0] status_freed [NUM_PORTS];
  logic          seen_up      [NUM_PORTS];
  logic          seen_epoch   [NUM_PORTS];
  logic [PW-1:0] seen_freed   [NUM_PORTS];
  logic [NUM_PORTS-1:0] session_epoch;
  logic          ring_wr_up   [NUM_PORTS];
  logic [PW-1:0] sent [NUM_PORTS];
  logic [PW-1:0] freed [NUM_PORTS];

  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local) begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        status_up[p]     <= 1'b0;
        status_epoch[p]  <= 1'b0;
        status_freed[p]  <= '0;
        seen_up[p]       <= 1'b0;
        seen_epoch[p]    <= 1'b0;
        seen_freed[p]    <= '0;
        ring_wr_up[p]    <= 1'b0;
        sent[p]          <= '0;
        freed[p]         <= '0;
        ring_room[p]     <= 1'b0;
      end
    end else begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        status_up[p]    <= ring_up[p];
        status_epoch[p] <= ring_epoch[p];
        status_freed[p] <= ring_freed[p];
        seen_up[p]      <= status_up[p];
        seen_epoch[p]   <= status_epoch[p];
        seen_freed[p]   <= status_freed[p];

        if (!seen_up[p]) begin
          ring_wr_up[p] <= 1'b0;
        end else if (!ring_wr_up[p]) begin
          ring_wr_up[p]    <= 1'b1;
          sent[p]          <= '0;
          freed[p]         <= seen_freed[p];
        end else begin
          if (seen_epoch[p] == session_epoch[p]) freed[p] <= seen_freed[p];
          if (ring_sending[p]) sent[p] <= sent[p] + 1'b1;
        end

        ring_room[p] <= ring_wr_up[p] && seen_up[p] && seen_epoch[p] == session_epoch[p]
                        && PW'(sent[p] - freed[p]) < PW'(RING_DEPTH - 1);
      end
    end
  end

  // A session takes the epoch it starts with, and the epoch that leaves for the
  // ring is a copy of it. The session's own copy has no reset, for the same reason
  // as ring_sending, and nothing reads it before the first session starts.
  logic [NUM_PORTS-1:0] epoch_link;

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) ring_wr_epoch[p] = epoch_link[p];
  end

  (* keep *)
  always_ff @(posedge clk) begin
    for (int p = 0; p < NUM_PORTS; p++) if (seen_up[p] && !ring_wr_up[p]) session_epoch[p] <= seen_epoch[p];
  end

  (* keep *)
  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local) epoch_link <= '0;
    else     for (int p = 0; p < NUM_PORTS; p++) if (seen_up[p] && !ring_wr_up[p]) epoch_link[p] <= seen_epoch[p];
  end

  // All four ports share one entry register. A write is sent in a single cycle,
  // and a pop decided while one is sent is held and chosen again later.
  ring_entry_t ring_entry, ring_next;
  logic        ring_load [2];

  // the load is decided in the third cycle from the same terms as cond_ring_held
  (* keep *)
  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local) for (int i = 0; i < 2; i++) ring_load[i] <= 1'b0;
    else     for (int i = 0; i < 2; i++) ring_load[i] <= phase == 2'd2 && (ev_kind == EV_POP || ev_kind == EV_MARK)
                                                          && !ring_busy;
  end

  // Markers. A stop-all ends every stream of every port, so once its sweep is
  // done each port gets one marker, written before anything else is popped
  // for it. Its s is now + H, which no entry already in the ring exceeds and
  // every later start does. The ends and joins that a ring clear lost are written
  // first, each with the s of its lost entry, which no later entry of the port falls
  // below, as it was popped before them.
  logic clear_stop_all;

  always_comb
    for (int p = 0; p < NUM_PORTS; p++)
      lost_taken[p] = ring_send_next[p] && wb_kind == EV_MARK && wb_lost;

  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local) begin
      clear_stop_all <= 1'b0;
      mark_pending   <= '0;
    end else begin
      if (flush)             clear_stop_all <= 1'b0;
      else if (stop_all_req) clear_stop_all <= 1'b1;
      else if (clear_done)   clear_stop_all <= 1'b0;

      if (flush) begin
        mark_pending <= '0;
      end else if (clear_done && clear_stop_all) begin
        mark_pending <= '1;
      end else begin
        for (int p = 0; p < NUM_PORTS; p++)
          if (ring_send_next[p] && wb_kind == EV_MARK && !wb_lost) mark_pending[p] <= 1'b0;
      end
    end
  end

  // Port markers are numbered per port in their stream field, which they leave
  // unused otherwise. A marker written again after a ring clear keeps its number,
  // so tx can tell one that it has already applied.
  logic [STREAM_W-1:0] port_marker_number [NUM_PORTS];

  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local) begin
      for (int p = 0; p < NUM_PORTS; p++) port_marker_number[p] <= '0;
    end else begin
      for (int p = 0; p < NUM_PORTS; p++)
        if (ring_send_next[p] && wb_kind == EV_MARK && !wb_lost) port_marker_number[p] <= port_marker_number[p] + 1'b1;
    end
  end

  logic marker_stream, marker_port, marker_lost;

  assign marker_lost   = ev_kind == EV_MARK && ev_lost;
  assign marker_stream = (ev_kind == EV_POP && cond_removed) || (marker_lost && !ev_lost_end.all);
  assign marker_port   = ev_kind == EV_MARK && !(ev_lost && !ev_lost_end.all);

  // Flag bit 5 of a ring entry is ours, whatever the descriptor holds there.
  logic [7:0] ring_flags;

  always_comb begin
    ring_flags             = cur_desc.flags;
    ring_flags[FLAG_FINAL] = cond_final;
    if (marker_stream) ring_flags = marker_lost && ev_lost_end.joins ? MARKER_JOIN : MARKER_STREAM;
    if (marker_port)   ring_flags = MARKER_PORT;
  end

  // wire length and offsets as sent
  //
  // The descriptors sit in block RAM outputs, which are slow, so the terms of
  // each stored frame are registered in the second cycle of the slot for both
  // descriptors, and the current one's are picked in the third. The rule itself
  // is decided from registers in the fourth, as the entry loads. An insert needs
  // mode set and a removal mode strip, so each length and offset has one sum, +4
  // or -4 by the mode. The tests against 60 are written on the stored length
  // (L + d < 60 is L < 56, L < 60 or L < 64).
  logic [1:0]          desc_long, desc_tagged, desc_below_56, desc_below_60, desc_below_64;

  always_ff @(posedge clk) begin
    if (load_terms) begin
      desc_long     <= {|desc1_q.length[LEN_W-1:4], |desc0_q.length[LEN_W-1:4]};
      desc_tagged   <= {desc1_q.flags[FLAG_TAGGED] && |desc1_q.length[LEN_W-1:4],
                        desc0_q.flags[FLAG_TAGGED] && |desc0_q.length[LEN_W-1:4]};
      desc_below_56 <= {desc1_q.length[LEN_W-1:6] == '0 && desc1_q.length[5:3] != 3'b111,
                        desc0_q.length[LEN_W-1:6] == '0 && desc0_q.length[5:3] != 3'b111};
      desc_below_60 <= {desc1_q.length[LEN_W-1:6] == '0 && desc1_q.length[5:2] != 4'b1111,
                        desc0_q.length[LEN_W-1:6] == '0 && desc0_q.length[5:2] != 4'b1111};
      desc_below_64 <= {desc1_q.length[LEN_W-1:6] == '0, desc0_q.length[LEN_W-1:6] == '0};
    end
  end

  logic [LEN_W-1:0]    pop_length;
  logic                pop_long, pop_tagged, pop_keep, pop_below_60, pop_below_moved;
  logic [OFFSET_W-1:0] offset_stored [3];
  logic [OFFSET_W-1:0] offset_shifted [3];
  logic [2:0]          offset_past;

  assign offset_stored = '{cfg_q.seq_offset, cfg_q.time_offset, cfg_q.ip_offset};

  always_ff @(posedge clk) begin
    if (load_wire) begin
      pop_length      <= cur_desc.length;
      pop_keep        <= cur_desc.flags[FLAG_KEEP_FCS];
      pop_long        <= desc_long[cur_for_ring];
      pop_tagged      <= desc_tagged[cur_for_ring];
      pop_below_60    <= desc_below_60[cur_for_ring];
      pop_below_moved <= dyn_q.vlan_mode == VLAN_SET ? desc_below_56[cur_for_ring] : desc_below_64[cur_for_ring];
      for (int i = 0; i < 3; i++) begin
        offset_shifted[i] <= offset_stored[i] + (dyn_q.vlan_mode == VLAN_SET ? OFFSET_W'(4) : -OFFSET_W'(4));
        offset_past[i]    <= |offset_stored[i][OFFSET_W-1:4] || &offset_stored[i][3:2];
      end
    end
  end

  logic                pop_insert, pop_remove, pop_rewritten;
  logic [WIRE_W-1:0]   pop_moved, wire_length;
  logic [OFFSET_W-1:0] offset_sent [3];

  assign pop_insert    = dyn_q.vlan_mode == VLAN_SET && pop_long && !pop_tagged;
  assign pop_remove    = dyn_q.vlan_mode == VLAN_STRIP && pop_tagged;
  assign pop_rewritten = cfg_q.profile_valid || (dyn_q.vlan_mode == VLAN_SET && pop_long) || pop_remove;
  assign pop_moved     = {1'b0, pop_length} + (dyn_q.vlan_mode == VLAN_SET ? WIRE_W'(4) : -WIRE_W'(4));

  always_comb begin
    if (pop_keep && !pop_rewritten)          wire_length = {1'b0, pop_length};
    else if (pop_insert || pop_remove)       wire_length = pop_below_moved ? WIRE_W'(60) : pop_moved;
    else                                     wire_length = pop_below_60 ? WIRE_W'(60) : {1'b0, pop_length};
    for (int i = 0; i < 3; i++)
      offset_sent[i] = offset_past[i] && (pop_insert || pop_remove) ? offset_shifted[i] : offset_stored[i];
  end

  // A marker has no bytes, so it takes no line read and no buffer unit in tx.
  logic marker_any;

  assign marker_any = marker_stream || marker_port;

  assign ring_next = '{sched_time: marker_lost ? ev_lost_end.sched_time : marker_port ? limit : ev_time,
                       stream: marker_lost ? ev_lost_end.stream : marker_port ? port_marker_number[ev_port] : ev_stream,
                       frame_addr: marker_any ? '0 : cur_desc.frame_addr,
                       length: marker_any ? '0 : cur_desc.length, flags: ring_flags, seq: dyn_q.seq,
                       stamp: '{seq_offset: offset_sent[0], time_offset: offset_sent[1],
                                ip_offset: offset_sent[2], csum_kind: csum_kind_e'(cfg_q.csum_kind)},
                       wire_length: wire_length,
                       rewrite: '{profile_valid: cfg_q.profile_valid, profile: cfg_q.profile,
                                  vlan_mode: dyn_q.vlan_mode}};

  localparam int RING_W   = $bits(ring_entry_t);
  localparam int RING_LOW = RING_W / 2;

  always_ff @(posedge clk) begin
    if (ring_load[0]) ring_entry[RING_LOW-1:0]      <= ring_next[RING_LOW-1:0];
    if (ring_load[1]) ring_entry[RING_W-1:RING_LOW] <= ring_next[RING_W-1:RING_LOW];
  end

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) ring_wr_entry[p] = ring_entry;
  end

  // descriptor requests and credits
  assign req_push        = wb_phase && wb_push && !clearing;
  assign req_push_addr   = wb_push_addr;
  assign req_push_stream = wb_stream;

  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local) begin
      req_wr_ptr <= '0;
      req_rd_ptr <= '0;
      credits    <= 5'(REQ_DEPTH);
    end else if (flush) begin
      req_wr_ptr <= '0;
      req_rd_ptr <= '0;
      credits    <= 5'(REQ_DEPTH);
    end else if (clearing) begin
      // deferred refills are forgotten, so only queued requests hold credits
      if (req_pop) req_rd_ptr <= req_rd_ptr + 1'b1;
      credits <= 5'(REQ_DEPTH) - (req_wr_ptr - req_rd_ptr) + 5'(req_pop);
    end else begin
      if (req_push) req_wr_ptr <= req_wr_ptr + 1'b1;
      if (req_pop)  req_rd_ptr <= req_rd_ptr + 1'b1;
      credits <= credits
                 - ((choose && (next_kind == EV_POP || next_kind == EV_REG)) ? 5'd2 : 5'd0)
                 + (wb_phase ? 5'(wb_credit_back) : 5'd0)
                 + 5'(req_pop);
    end
  end

  // next time and the heap op

  logic [ACC_W-1:0] next_time;
  logic             next_valid;
  logic [1+1+2+STREAM_W-1:0] next_tag;
  logic [1:0]       wb_group;

  assign wb_group = group_map_q[2*wb_port +: 2];

  sched_rate #(.TAG_W(1+1+2+STREAM_W)) u_rate (
    .clk      (clk),
    .rst      (rst),
    .in_valid (wb_phase && wb_heap && !clearing),
    .in_scale (wb_scale),
    .in_tag   ({wb_insert, wb_remove, wb_port, wb_stream}),
    .in_base  (wb_base),
    .in_delay (wb_delay),
    .in_rate  (rate_q[wb_group]),
    .out_valid(next_valid),
    .out_tag  (next_tag),
    .out_time (next_time)
  );

  assign heap_op_valid  = next_valid && !clearing;
  assign heap_op_insert = next_tag[STREAM_W+3];
  assign heap_op_port   = next_tag[STREAM_W +: 2];
  assign heap_op_key    = next_tag[STREAM_W+2] ? INF : {next_time[ACC_W-1 -: TIME_W], next_tag[STREAM_W-1:0]};

  assign frac_we = next_valid && !next_tag[STREAM_W+2] && !clearing;
  assign frac_wa = next_tag[STREAM_W-1:0];
  assign frac_wd = next_time[FRAC_W-1:0];

  // watermarks
  //
  // A port has its turn every eighth cycle and the ports follow each other two
  // cycles apart. Its candidate and the value it last sent are registered in the
  // cycle before its turn, so one compare serves every port. The candidate then
  // holds until the cycle after the turn, so it is also the wm_value of every port.

  logic [TIME_W-1:0] wm_candidate, wm_last;
  logic [TIME_W-1:0] wm_sent [NUM_PORTS];
  logic [NUM_PORTS-1:0] wm_cleared;
  logic [2:0]        wm_turn;
  logic [NUM_PORTS-1:0] wm_send;

  // The port whose turn comes next and the load enable are registered a cycle
  // ahead, one copy for each half of the candidate and of the sent value, to keep
  // the 64-bit selects off one net.
  localparam int HALF = TIME_W / 2;
  logic [1:0] wm_next [4];
  logic       wm_load [4];

  (* keep *)
  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local) begin
      for (int i = 0; i < 4; i++) begin
        wm_next[i] <= '0;
        wm_load[i] <= 1'b0;
      end
    end else begin
      for (int i = 0; i < 4; i++) begin
        wm_next[i] <= 2'((wm_turn + 3'd2) >> 1);
        wm_load[i] <= !wm_turn[0];
      end
    end
  end

  // Every port's candidate is formed in a stage of its own beside its heap top and
  // limit copy, so the compare with the limit never meets the port select. The
  // candidate is then a cycle older, which still bounds every later entry from below.
  // A top equal to the limit gives the same candidate either way.
  logic [TIME_W-1:0] wm_top [NUM_PORTS];
  logic [TIME_W-1:0] wm_link;

  always_ff @(posedge clk) begin
    for (int p = 0; p < NUM_PORTS; p++)
      wm_top[p] <= top_within[p] ? top_key[p][KEY_W-1 -: TIME_W] : limit_port[p];
  end

  // While the time base is invalid after a load the candidate is held at 0, and
  // every port sends it from the second invalid cycle on. The zero replaces any
  // mark of the old time that tx still holds, in order behind it.
  logic time_was_ok;

  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local) time_was_ok <= 1'b0;
    else           time_was_ok <= time_ok;
  end

  always_ff @(posedge clk) begin
    if (!time_ok) begin
      wm_candidate <= '0;
    end else begin
      if (wm_load[0]) wm_candidate[HALF-1:0]      <= wm_top[wm_next[0]][HALF-1:0];
      if (wm_load[1]) wm_candidate[TIME_W-1:HALF] <= wm_top[wm_next[1]][TIME_W-1:HALF];
    end
  end

  always_ff @(posedge clk) begin
    if (wm_load[2]) wm_last[HALF-1:0]      <= wm_cleared[wm_next[2]] ? '0 : wm_sent[wm_next[2]][HALF-1:0];
    if (wm_load[3]) wm_last[TIME_W-1:HALF] <= wm_cleared[wm_next[3]] ? '0 : wm_sent[wm_next[3]][TIME_W-1:HALF];
  end

  // The rings and the slip loop take a copy of the candidate, not the compare's
  // own. The copy trails the candidate by a cycle, and the candidate holds for two,
  // so the copy shows a port's value in the cycle its wm_valid is set.
  always_ff @(posedge clk) wm_link <= wm_candidate;

  // everything but the compare is settled early, so the compare meets one gate
  logic [NUM_PORTS-1:0] wm_gate;
  logic                 wm_ahead;

  assign wm_ahead = wm_candidate > wm_last;

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      wm_gate[p] = wm_turn == 3'(2*p) && !go_busy && busy[p] == '0 && !ring_sending[p] && !clearing;
      wm_send[p] = wm_gate[p] && (time_ok ? wm_ahead : !time_was_ok);
    end
  end

  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local) wm_turn <= '0;
    else     wm_turn <= wm_turn + 1'b1;
  end

  // wm_valid leaves for the rings and wm_sending, the same flag, loads the sent
  // value, so the compare drives eight flip-flops rather than every sent value.
  logic [NUM_PORTS-1:0] wm_sending;

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_wm_valid
    (* keep *)
    always_ff @(posedge clk or posedge rst_local) begin
      if (rst_local) wm_valid[p] <= 1'b0;
      else     wm_valid[p] <= wm_send[p];
    end

    (* keep *)
    always_ff @(posedge clk or posedge rst_local) begin
      if (rst_local) wm_sending[p] <= 1'b0;
      else     wm_sending[p] <= wm_send[p];
    end
  end

  // A sweep marks the sent values as zero rather than clearing 256 flip-flops, and
  // a reset starts the sweep, so the marks need no reset of their own. The sent
  // value is taken in the cycle after the compare, while the candidate still
  // holds it, and is next read six cycles later.
  // A time-base load restarts the marks in the same way, so the first mark
  // after it is sent whatever the port sent before. Time valid stays low for
  // about 45 of our cycles after a load, and the count of loads, which settles
  // within three, is taken then as the tag of every later mark. tx drops a mark
  // whose tag is not the count of its latest load.
  logic [LOADS_W-1:0] wm_loads_q;

  always_ff @(posedge clk)
    if (!time_ok) wm_loads_q <= time_loads;

  assign wm_loads = wm_loads_q;

  always_ff @(posedge clk) begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (clearing || !time_ok) begin
        wm_cleared[p] <= 1'b1;
      end else if (wm_sending[p]) begin
        wm_cleared[p] <= 1'b0;
        wm_sent[p]    <= wm_candidate;
      end
    end
  end

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) wm_value[p] = wm_link;
  end

endmodule
