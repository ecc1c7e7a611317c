// Counter and histogram memory of one port, one block RAM pair for all 289 entries.
// Each update is a read-modify-write through a six-stage pipeline that takes one
// request per cycle: host reads first, then single increments queued by the match
// walker and the histogram, then the per-frame counters 0 to 9 and LAT_REJECTED.
// The per-frame counts are summed in pending registers and drained a slot at a time,
// so a burst of short error frames is never lost. The memory is cleared only on
// request, and an rx reset leaves its contents alone.
module rx_counters (
  input  logic        clk,
  input  logic        rst,
  input  logic        clear_start,

  input  logic        frame_valid,
  input  logic        frame_good,
  input  logic [2:0]  frame_class,
  input  logic [10:0] frame_bytes,
  input  logic        frame_pause,
  input  logic        stamped,
  input  logic        rejected,

  input  logic        push_valid,
  input  logic [8:0]  push_index,

  input  logic        host_read,
  input  logic [8:0]  host_index,
  output logic        host_done,
  output logic [63:0] host_value,

  output logic        clearing,
  output logic        clear_busy
);

  logic rst_local;

  reset_copy local_reset (.clk(clk), .rst_in(rst), .rst_out(rst_local));

  // Index 0 to 255 are the counters, 256 + b the histogram bins and 288 LAT_REJECTED.
  localparam int SLOTS = 11;
  localparam logic [8:0] REJECTED_INDEX = 9'd288;

  logic memory_clearing;

  function automatic logic [8:0] slot_index(input logic [3:0] slot);
    return slot == 4'd10 ? REJECTED_INDEX : {5'd0, slot};
  endfunction

  // pending per-frame counts
  // A slot waits a few tens of cycles at most before it is drained, so the frame
  // counts are kept in 8 bits and only the byte count (slot 1) in 16.
  function automatic logic [15:0] slot_width(input int slot, input logic [15:0] value);
    return slot == 1 ? value : {8'd0, value[7:0]};
  endfunction

  logic [15:0] slot_add [SLOTS];

  always_comb begin
    for (int k = 0; k < SLOTS; k++) slot_add[k] = '0;
    if (frame_valid && frame_good) begin
      slot_add[0] = 16'd1;
      slot_add[1] = {5'd0, frame_bytes};
      slot_add[8] = {15'd0, frame_pause};
    end
    if (frame_valid && !frame_good) slot_add[4'(frame_class)] = 16'd1;
    slot_add[9]  = {15'd0, stamped};
    slot_add[10] = {15'd0, rejected};
  end

  logic [15:0]      pending [SLOTS];
  logic [15:0]      pending_sum [SLOTS];
  logic [SLOTS-1:0] pending_nonzero, in_use, retire, scan, load;
  logic [3:0]       scan_slot;
  logic             pick_valid, pick_taken, load_pick;
  logic [3:0]       pick_slot;
  logic [15:0]      pick_amount;

  // A slot stays in use from its pick until its write, so it is never read while an
  // older update of the same counter is still in the pipeline. The pick is refilled
  // only when empty, which keeps the issue decision out of the pending adders. A clear
  // pass empties the slots in every cycle, so a frame that ends before the pass ends
  // is not counted.
  assign load      = pick_valid ? '0 : scan & pending_nonzero & ~in_use;
  assign load_pick = |load;

  always_comb begin
    for (int k = 0; k < SLOTS; k++) pending_sum[k] = slot_width(k, pending[k] + slot_add[k]);
  end

  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local) begin
      for (int k = 0; k < SLOTS; k++) pending[k] <= '0;
      pending_nonzero <= '0;
      in_use          <= '0;
      scan            <= SLOTS'(1);
      scan_slot       <= '0;
      pick_valid      <= 1'b0;
    end else if (memory_clearing) begin
      for (int k = 0; k < SLOTS; k++) pending[k] <= '0;
      pending_nonzero <= '0;
      in_use          <= '0;
      pick_valid      <= 1'b0;
    end else begin
      for (int k = 0; k < SLOTS; k++) begin
        if (load[k]) begin
          pending[k]         <= slot_add[k];
          pending_nonzero[k] <= |slot_add[k];
          in_use[k]          <= 1'b1;
        end else begin
          pending[k]         <= pending_sum[k];
          pending_nonzero[k] <= pending_nonzero[k] | (|slot_add[k]);
          if (retire[k]) in_use[k] <= 1'b0;
        end
      end

      scan      <= {scan[SLOTS-2:0], scan[SLOTS-1]};
      scan_slot <= scan_slot == 4'(SLOTS - 1) ? 4'd0 : scan_slot + 1'b1;

      if (load_pick)       pick_valid <= 1'b1;
      else if (pick_taken) pick_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_pick) begin
      pick_slot   <= scan_slot;
      pick_amount <= pending[scan_slot];
    end
  end

  // single increments
  // A good frame queues at most 17 entries and the next good frame ends 66 cycles
  // later at the earliest, so 32 entries cannot overflow.
  logic [8:0] queue [32];
  logic [5:0] queue_write, queue_read, queue_write_next, queue_read_next;
  logic       queue_empty, queue_taken;

  assign queue_write_next = queue_write + {5'd0, push_valid};
  assign queue_read_next  = queue_read + {5'd0, queue_taken};

  always_ff @(posedge clk) begin
    if (push_valid) queue[queue_write[4:0]] <= push_index;
  end

  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local) begin
      queue_write <= '0;
      queue_read  <= '0;
      queue_empty <= 1'b1;
    end else if (memory_clearing) begin
      queue_write <= '0;
      queue_read  <= '0;
      queue_empty <= 1'b1;
    end else begin
      queue_write <= queue_write_next;
      queue_read  <= queue_read_next;
      queue_empty <= queue_write_next == queue_read_next;
    end
  end

  // issue
  logic             host_pending;
  logic [8:0]       host_pending_index;
  logic             issue_valid, issue_host;
  logic [8:0]       issue_index;
  logic [15:0]      issue_amount;
  logic [SLOTS-1:0] issue_slot;

  always_comb begin
    issue_valid  = 1'b0;
    issue_host   = 1'b0;
    issue_index  = queue[queue_read[4:0]];
    issue_amount = 16'd1;
    issue_slot   = '0;
    queue_taken  = 1'b0;
    pick_taken   = 1'b0;
    if (!memory_clearing) begin
      if (host_pending) begin
        issue_valid = 1'b1;
        issue_host  = 1'b1;
        issue_index = host_pending_index;
      end else if (!queue_empty) begin
        issue_valid = 1'b1;
        queue_taken = 1'b1;
      end else if (pick_valid) begin
        issue_valid  = 1'b1;
        issue_index  = slot_index(pick_slot);
        issue_amount = pick_amount;
        issue_slot   = SLOTS'(1) << pick_slot;
        pick_taken   = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local)       host_pending <= 1'b0;
    else if (host_read)  host_pending <= 1'b1;
    else if (issue_host) host_pending <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (host_read) host_pending_index <= host_index;
  end

  // read-modify-write pipeline
  logic [63:0] counters [512];
  logic [63:0] counter_q, stage_value;

  logic             s0_valid, s1_valid, s2_valid, s3_valid, s4_valid;
  logic             s0_host, s1_host, s2_host, s3_host;
  logic [8:0]       s0_index, s1_index, s2_index, s3_index, s4_index;
  logic [15:0]      s0_amount, s1_amount, s2_amount;
  logic [SLOTS-1:0] s0_slot, s1_slot, s2_slot, s3_slot, s4_slot;
  logic [32:0]      low_sum;
  logic [31:0]      high_part;
  logic [63:0]      write_data;

  assign retire = s4_valid ? s4_slot : '0;

  always_ff @(posedge clk) begin
    counter_q   <= counters[s0_index];
    stage_value <= counter_q;
  end

  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local) begin
      {s0_valid, s1_valid, s2_valid, s3_valid, s4_valid} <= '0;
      {s0_host, s1_host, s2_host, s3_host}               <= '0;
      host_done <= 1'b0;
    end else begin
      s0_valid  <= issue_valid;
      s0_host   <= issue_host;
      s1_valid  <= s0_valid;
      s1_host   <= s0_host;
      s2_valid  <= s1_valid;
      s2_host   <= s1_host;
      s3_valid  <= s2_valid;
      s3_host   <= s2_host;
      host_done <= s2_valid && s2_host;
      s4_valid  <= s3_valid && !s3_host;
    end
  end

  always_ff @(posedge clk) begin
    s0_index  <= issue_index;
    s0_amount <= issue_amount;
    s0_slot   <= issue_slot;

    s1_index  <= s0_index;
    s1_amount <= s0_amount;
    s1_slot   <= s0_slot;

    s2_index  <= s1_index;
    s2_amount <= s1_amount;
    s2_slot   <= s1_slot;

    s3_index  <= s2_index;
    s3_slot   <= s2_slot;
    low_sum   <= {1'b0, stage_value[31:0]} + {17'd0, s2_amount};
    high_part <= stage_value[63:32];
    if (s2_valid && s2_host) host_value <= stage_value;

    s4_index   <= s3_index;
    s4_slot    <= s3_slot;
    write_data <= {high_part + {31'd0, low_sum[32]}, low_sum[31:0]};
  end

  // clear pass
  // The memory clear runs on past the 256 cycles in which reads are refused, through
  // the histogram and LAT_REJECTED. Host reads and updates simply wait for its end,
  // and a write still in the pipeline when it starts is dropped.
  localparam logic [8:0] CLEAR_LAST = REJECTED_INDEX;

  logic [8:0] clear_index;

  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local) begin
      clearing        <= 1'b0;
      memory_clearing <= 1'b0;
      clear_index     <= '0;
    end else if (clear_start) begin
      clearing        <= 1'b1;
      memory_clearing <= 1'b1;
      clear_index     <= '0;
    end else if (memory_clearing) begin
      clear_index <= clear_index + 1'b1;
      if (clear_index == 9'd255) clearing <= 1'b0;
      if (clear_index == CLEAR_LAST) memory_clearing <= 1'b0;
    end
  end

  assign clear_busy = memory_clearing;

  always_ff @(posedge clk) begin
    if (memory_clearing)  counters[clear_index] <= '0;
    else if (s4_valid)    counters[s4_index]    <= write_data;
  end

endmodule
