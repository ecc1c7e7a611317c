// Registers of the tx domain: time base control, port configuration, counters and profiles
module tx_regs
  import jcr_pkg::*;
(
  input  logic              clk,
  input  logic              rst,

  input  logic              reg_valid,
  input  reg_req_t          reg_req,
  output logic              reg_resp_valid,
  output reg_resp_t         reg_resp,

  input  logic [TIME_W-1:0] now_ns,
  input  logic              time_valid,
  input  logic              any_enabled,
  output logic              time_load,
  output logic [TIME_W-1:0] time_set,

  output logic [NUM_PORTS-1:0] gigabit,
  output logic [NUM_PORTS-1:0] tx_enable,

  input  logic [NUM_PORTS-1:0] sent_event,
  input  logic [11:0]          sent_bytes [NUM_PORTS],
  input  logic [NUM_PORTS-1:0] short_gap_event,
  input  logic [NUM_PORTS-1:0] dropped_event,
  input  logic [NUM_PORTS-1:0] pause_event,
  input  logic [NUM_PORTS-1:0] late_event,
  input  logic [NUM_PORTS-1:0] mismatch_event,
  input  logic [4:0]           status [NUM_PORTS],
  input  logic [NUM_PORTS-1:0] sending,

  output logic                 profile_valid,
  output logic                 profile_write,
  output logic [8:0]           profile_word,
  output logic [31:0]          profile_wdata,
  input  logic [1:0]           profile_answered,
  input  logic [31:0]          profile_rdata
);

  logic rst_local;

  reset_copy local_reset (.clk(clk), .rst_in(rst), .rst_out(rst_local));

  // Each port has eight counter slots, so a counter's index is {port, kind}.
  localparam int NUM_KINDS    = 7;
  localparam int KIND_SLOTS   = 8;
  localparam int NUM_COUNTERS = NUM_PORTS * KIND_SLOTS;

  // Events collect in small pending counts, and a sweep folds one counter per
  // cycle into block RAM, so every counter is brought up to date within 32
  // cycles. A read returns the RAM value, which can lag by that much.
  // Kinds: 0 frames, 1 bytes, 2 short gaps, 3 dropped, 4 pauses, 5 late data,
  // 6 tag mismatches. Every kind but bytes counts at most one event a cycle,
  // and a host read holds the sweep one cycle in five at most, so a visit comes
  // within 40 cycles and those counts fit in EVENT_W bits. A tag mismatch comes
  // at most once a frame, 84 cycles or more apart, so one bit holds it.
  localparam int KIND_BYTES    = 1;
  localparam int KIND_MISMATCH = 6;
  localparam int EVENT_W       = 8;

  logic [15:0] pending [NUM_COUNTERS];
  logic [63:0] counter_ram [32];
  logic [4:0]  sweep_index, fold_index;

  // The sweep index is kept in one-hot form as well, so that each pending
  // count sees its turn from one register and not from a far compare.
  logic [NUM_COUNTERS-1:0] sweep_hit;

  // A swept count is first captured next to its port, then taken to the fold
  // a cycle later, because the ports sit far apart. The fold waits for it with
  // the RAM data held, so a host read can still take the RAM in between.
  logic [15:0]          captured [NUM_PORTS];
  logic [NUM_PORTS-1:0] fold_port;
  logic                 fold_valid, fold_valid_q, clearing, clearing_q;
  logic [4:0]           fold_index_q;
  logic [15:0]          fold_amount;
  logic [63:0]          ram_data, ram_data_q;
  logic        host_read, host_read_q, pending_read;
  logic [4:0]  host_index;

  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local) begin
      for (int i = 0; i < NUM_COUNTERS; i++) pending[i] <= '0;
      sweep_index <= '0;
      sweep_hit   <= NUM_COUNTERS'(1);
      for (int p = 0; p < NUM_PORTS; p++) captured[p] <= '0;
      fold_port    <= '0;
      fold_index   <= '0;
      fold_index_q <= '0;
      fold_valid   <= 1'b0;
      fold_valid_q <= 1'b0;
      fold_amount  <= '0;
      clearing     <= 1'b1;
      clearing_q   <= 1'b1;
      host_read_q  <= 1'b0;
    end else begin
      host_read_q  <= host_read;
      clearing_q   <= clearing;
      fold_valid   <= !host_read;
      fold_valid_q <= fold_valid;
      fold_index   <= sweep_index;
      fold_index_q <= fold_index;
      if (!host_read) begin
        sweep_index <= sweep_index == 5'(NUM_COUNTERS - 1) ? '0 : sweep_index + 1'b1;
        sweep_hit   <= {sweep_hit[NUM_COUNTERS-2:0], sweep_hit[NUM_COUNTERS-1]};
        if (sweep_index == 5'(NUM_COUNTERS - 1)) clearing <= 1'b0;
        for (int p = 0; p < NUM_PORTS; p++) begin
          logic [15:0] swept;
          swept = '0;
          for (int k = 0; k < NUM_KINDS; k++)
            if (sweep_hit[p * KIND_SLOTS + k]) swept = swept | pending[p * KIND_SLOTS + k];
          captured[p]  <= swept;
          fold_port[p] <= |sweep_hit[p * KIND_SLOTS +: KIND_SLOTS];
        end
      end

      fold_amount <= '0;
      // a fold of zero onto zero clears the RAM after reset
      for (int p = 0; p < NUM_PORTS; p++)
        if (fold_port[p] && !clearing_q) fold_amount <= captured[p];

      for (int p = 0; p < NUM_PORTS; p++) begin
        logic [15:0] add [NUM_KINDS];
        add[0] = 16'(sent_event[p]);
        add[1] = sent_event[p] ? 16'(sent_bytes[p]) : 16'd0;
        add[2] = 16'(short_gap_event[p]);
        add[3] = 16'(dropped_event[p]);
        add[4] = 16'(pause_event[p]);
        add[5] = 16'(late_event[p]);
        add[6] = 16'(mismatch_event[p]);
        for (int k = 0; k < NUM_KINDS; k++) begin
          if (!host_read && !clearing && sweep_hit[p * KIND_SLOTS + k])
            pending[p * KIND_SLOTS + k] <= add[k];
          else if (k == KIND_BYTES)
            pending[p * KIND_SLOTS + k] <= pending[p * KIND_SLOTS + k] + add[k];
          else if (k == KIND_MISMATCH)
            pending[p * KIND_SLOTS + k] <= 16'(pending[p * KIND_SLOTS + k][0] | add[k][0]);
          else
            pending[p * KIND_SLOTS + k] <= 16'(pending[p * KIND_SLOTS + k][EVENT_W-1:0] + add[k][EVENT_W-1:0]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    ram_data   <= counter_ram[host_read ? host_index : sweep_index];
    ram_data_q <= clearing_q ? 64'd0 : ram_data;
    if (fold_valid_q) counter_ram[fold_index_q] <= ram_data_q + 64'(fold_amount);
  end

  // Decode. The kind of access is worked out as the request is taken, so the
  // answer is a short mux.
  typedef enum logic [3:0] {
    ACCESS_NOW, ACCESS_HIGH, ACCESS_SET_LO, ACCESS_SET_HI, ACCESS_CTRL,
    ACCESS_WRITE_LO, ACCESS_WRITE_HI, ACCESS_LOAD, ACCESS_CONFIG, ACCESS_STATUS,
    ACCESS_COUNTER, ACCESS_PROFILE, ACCESS_BAD
  } access_e;

  function automatic access_e access_kind(input logic write, input logic [19:0] address);
    logic [7:0] offset;
    offset = address[7:0];
    if (address[19:10] == 10'h004) begin
      if (offset == 8'h00)                                 return ACCESS_CONFIG;
      if (offset == 8'h04 && !write)                       return ACCESS_STATUS;
      if (offset >= 8'h08 && offset <= 8'h3C && !write)    return ACCESS_COUNTER;
      return ACCESS_BAD;
    end
    if (address[19:11] == 9'h004)                          return ACCESS_PROFILE;
    case ({write, address})
      {1'b0, 20'h00000}: return ACCESS_NOW;
      {1'b0, 20'h00004}: return ACCESS_HIGH;
      {1'b0, 20'h00008}: return ACCESS_SET_LO;
      {1'b0, 20'h0000C}: return ACCESS_SET_HI;
      {1'b0, 20'h00010}: return ACCESS_CTRL;
      {1'b1, 20'h00008}: return ACCESS_WRITE_LO;
      {1'b1, 20'h0000C}: return ACCESS_WRITE_HI;
      {1'b1, 20'h00010}: return ACCESS_LOAD;
      default:           return ACCESS_BAD;
    endcase
  endfunction

  logic        reg_valid_q, write, high_word;
  access_e     access;
  logic [31:0] wdata;
  logic [1:0]  port;
  logic [2:0]  counter_kind;
  logic [8:0]  word_address;

  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local) begin
      reg_valid_q  <= 1'b0;
      write        <= 1'b0;
      high_word    <= 1'b0;
      access       <= ACCESS_BAD;
      wdata        <= '0;
      port         <= '0;
      counter_kind <= '0;
      word_address <= '0;
    end else begin
      reg_valid_q <= reg_valid;
      if (reg_valid) begin
        write        <= reg_req.write;
        high_word    <= reg_req.addr[2];
        access       <= access_kind(reg_req.write, reg_req.addr);
        wdata        <= reg_req.wdata;
        port         <= reg_req.addr[9:8];
        counter_kind <= 3'(reg_req.addr[7:3] - 5'd1);
        word_address <= reg_req.addr[10:2];
      end
    end
  end

  // A speed change waits until no entry is in flight and the port's own frame has
  // left. The same register answers PORT_STATUS bit 5 and decides the write.
  // A time-base load waits for every port, because the planner forgets the end
  // of the frame on the wire at the load and would start the next over it.
  logic [NUM_PORTS-1:0] speed_locked;

  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local) speed_locked <= '1;
    else     for (int p = 0; p < NUM_PORTS; p++) speed_locked[p] <= any_enabled || sending[p];
  end

  // Profile accesses go to both copies and are answered once both have taken
  // them. A write is refused while any port is locked, as a speed change is.
  // A new request waits until the answers of the last one have fallen.
  logic        profile_start, profile_refused, profile_waiting, profile_done;
  logic [1:0]  answered_q;
  logic [31:0] profile_rdata_q;

  assign profile_refused = write && speed_locked != '0;
  assign profile_start   = reg_valid_q && access == ACCESS_PROFILE && !profile_refused;
  assign profile_done    = profile_valid && answered_q == 2'b11;

  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local) begin
      answered_q      <= '0;
      profile_waiting <= 1'b0;
      profile_valid   <= 1'b0;
    end else begin
      answered_q <= profile_answered;
      if (profile_start) begin
        profile_waiting <= 1'b1;
      end else if (profile_waiting && answered_q == 2'b00) begin
        profile_waiting <= 1'b0;
        profile_valid   <= 1'b1;
      end
      if (profile_done) profile_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    profile_rdata_q <= profile_rdata;
    if (profile_start) begin
      profile_write <= write;
      profile_word  <= word_address;
      profile_wdata <= wdata;
    end
  end

  // access
  logic [31:0] high_latch;

  assign host_read  = pending_read;
  assign host_index = {port, counter_kind};

  // A counter read waits one cycle for the RAM, the other accesses answer at once.
  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local) pending_read <= 1'b0;
    else     pending_read <= reg_valid_q && access == ACCESS_COUNTER;
  end

  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local) begin
      reg_resp_valid <= 1'b0;
      reg_resp       <= '0;
      high_latch     <= '0;
      time_load      <= 1'b0;
      time_set       <= '0;
      gigabit        <= '1;
      tx_enable      <= '0;
    end else begin
      reg_resp_valid <= 1'b0;
      time_load      <= 1'b0;
      if (host_read_q) begin
        reg_resp_valid <= 1'b1;
        reg_resp       <= '{rdata: 32'd0, error: 1'b0};
        if (high_word) begin
          reg_resp.rdata <= high_latch;
        end else begin
          reg_resp.rdata <= ram_data[31:0];
          high_latch     <= ram_data[63:32];
        end
      end else if (profile_done) begin
        reg_resp_valid <= 1'b1;
        reg_resp       <= '{rdata: profile_write ? 32'd0 : profile_rdata_q, error: 1'b0};
      end else if (reg_valid_q && access != ACCESS_COUNTER && !profile_start) begin
        reg_resp_valid <= 1'b1;
        reg_resp       <= '{rdata: 32'd0, error: 1'b0};
        case (access)
          ACCESS_NOW: begin
            reg_resp.rdata <= now_ns[31:0];
            high_latch     <= now_ns[63:32];
          end
          ACCESS_HIGH:     reg_resp.rdata <= high_latch;
          ACCESS_SET_LO:   reg_resp.rdata <= time_set[31:0];
          ACCESS_SET_HI:   reg_resp.rdata <= time_set[63:32];
          ACCESS_CTRL:     reg_resp.rdata <= {30'd0, time_valid, 1'b0};
          ACCESS_WRITE_LO: time_set[31:0]  <= wdata;
          ACCESS_WRITE_HI: time_set[63:32] <= wdata;
          ACCESS_LOAD: begin
            if (wdata[0] && speed_locked != '0) reg_resp.error <= 1'b1;
            else                         time_load      <= wdata[0];
          end
          ACCESS_CONFIG: begin
            if (write && wdata[0] != gigabit[port] && speed_locked[port]) begin
              reg_resp.error <= 1'b1;
            end else if (write) begin
              gigabit[port]   <= wdata[0];
              tx_enable[port] <= wdata[8];
            end else begin
              reg_resp.rdata <= {23'd0, tx_enable[port], 7'd0, gigabit[port]};
            end
          end
          ACCESS_STATUS:   reg_resp.rdata <= {26'd0, speed_locked[port], status[port]};
          default:         reg_resp.error <= 1'b1;
        endcase
      end
    end
  end

endmodule
