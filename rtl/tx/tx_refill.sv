// Refill DMA of one port. We take the ring entries in order, allocate each frame's units in the
// transmit buffer and split the frame into line reads of the units it covers. The planner launches
// a frame only once its lines have retired, so an entry that it has decided before we reach it is
// a drop, and we skip it: no reads, no units written, and its lines count as retired at once.
module tx_refill
  import jcr_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,

  input  logic                    entry_valid,
  output logic                    entry_ready,
  input  logic [FRAME_ADDR_W-1:0] entry_frame_addr,
  input  logic [LEN_W-1:0]        entry_length,
  input  logic                    entry_keep_fcs,

  output logic                    line_req_valid,
  input  logic                    line_req_ready,
  output logic [20:0]             line_req_line,
  output logic [1:0]              line_req_first_unit,
  output logic [1:0]              line_req_unit_count,
  output logic [9:0]              line_req_buf_unit,
  output logic [4:0]              line_req_slot,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]             lines_retired,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]             lines_issued,
  input  logic [17:0]             free_unit,
  input  logic [RING_PTR_W+1:0]   decided,
  input  logic                    claim_hold,
  output logic                    skip_valid,
  output logic [6:0]              skip_lines
);

  typedef enum logic [2:0] {IDLE, MEASURE, SIZE, ALLOCATE, ISSUE} state_e;
  state_e state;

  // The frame is sized from its offset in the first unit and its last byte,
  // so no adder is wider than the length. The end offset is that of the last
  // byte plus one unit, so its unit number is the unit count. A frame of at
  // most 2,051 bytes from offset 8 covers at most 129 units, which eight bits
  // hold.
  logic [22:0] next_unit;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [11:0] end_offset;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0]  unit_count, units_left;
  logic [6:0]  entry_lines;
  logic [17:0] alloc_ptr, units_room;
  logic [9:0]  buf_unit;
  logic        room_enough;

  assign entry_ready = state == IDLE;

  // Allocation, with the free space registered. The port frees units by
  // position, and it frees those of entries dropped ahead of us before we
  // reach them, so the free pointer can lead the allocation pointer by up to
  // a ring of frames (513 x 129 units). Skips move the allocation pointer on
  // without room, and while a launched frame holds the free pointer there is
  // no bound on how far, so a skip waits while the room is below -65,536.
  // Both pointers run modulo 2^18 and the room, read as signed, stays within
  // -65,665 and 67,201.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) units_room <= '0;
    else     units_room <= free_unit + 18'd1024 - alloc_ptr;
  end

  assign room_enough = !units_room[17] && (units_room[16:8] != '0 || units_room[7:0] >= unit_count);

  // The drop compare is registered, so we may still claim an entry dropped in
  // the cycle before, which costs only its reads. While the port drops a run,
  // an entry within 32 of its decisions waits to be claimed until the run
  // pauses, as it may be the next drop.
  // The port frees a dropped frame's units while its lines may still be in
  // memory. Without a skip, units come back into use only after at least 192
  // later lines, and at most 32 are outstanding, so those lines have landed.
  // After a skip the next claim waits until no line is outstanding.
  logic [RING_PTR_W+1:0] entries_taken, decided_ahead;
  logic                  entry_dropped, entry_near, skipped, drained;

  assign decided_ahead = decided - entries_taken;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      entry_dropped <= 1'b0;
      entry_near    <= 1'b0;
    end else begin
      entry_dropped <= !decided_ahead[RING_PTR_W+1];
      entry_near    <= &decided_ahead[RING_PTR_W+1:5];
    end
  end

  // Line split. The size and last flag of the next request are registered,
  // from the first unit's offset before the first request and from the units
  // left after each one. Every request between the first and the last takes
  // four units, so the units left after the current one are kept registered
  // and step down by four, which keeps the adder off the request's path.
  logic       last_line;
  logic [1:0] request_units;
  logic [7:0] units_after;
  logic [6:0] outstanding;
  logic       below_limit;

  // whether the units left, from the given first unit, end within this line
  function automatic logic fits_line(input logic [7:0] units, input logic [1:0] first);
    logic fits;
    case (first)
      2'd0:    fits = !units[2] || units[1:0] == 2'd0;
      2'd1:    fits = !units[2];
      2'd2:    fits = !units[2] && !(units[1] && units[0]);
      default: fits = !units[2] && !units[1];
    endcase
    return units[7:3] == 5'd0 && fits;
  endfunction

  function automatic logic [1:0] less_one(input logic [1:0] count);
    return {count[1] ~^ count[0], ~count[0]};
  endfunction

  // 8 x odd half + 4 x keep FCS - 1 + 16, as bits: 15, 19, 23 or 27
  function automatic logic [4:0] end_extra(input logic odd_half, input logic keep_fcs);
    return {odd_half | keep_fcs, odd_half ~^ keep_fcs, ~keep_fcs, 2'b11};
  endfunction

  function automatic logic [2:0] units_taken(input logic [1:0] count);
    case (count)
      2'd0:    return 3'd1;
      2'd1:    return 3'd2;
      2'd2:    return 3'd3;
      default: return 3'd4;
    endcase
  endfunction

  // At most 32 lines are outstanding. The retired count includes the lines of
  // skipped entries, so they are counted here as well, and as they reach the
  // retired count two cycles later the difference can briefly read up to 33
  // lines more, so it takes seven bits.
  logic [6:0] lines_counted;

  assign outstanding = lines_counted - 7'(lines_retired);

  // One line may issue while the count is registered, so the limit is 31.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      below_limit <= 1'b0;
      drained     <= 1'b0;
    end else begin
      below_limit <= outstanding[6:5] == 2'd0 && outstanding[4:0] != 5'h1F;
      drained     <= outstanding == 7'd0;
    end
  end

  assign line_req_valid      = state == ISSUE && below_limit;
  assign line_req_line       = next_unit[22:2];
  assign line_req_first_unit = next_unit[1:0];
  assign line_req_unit_count = request_units;
  assign line_req_buf_unit   = buf_unit;
  assign line_req_slot       = lines_issued[4:0];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state         <= IDLE;
      next_unit     <= '0;
      end_offset    <= '0;
      unit_count    <= '0;
      units_left    <= '0;
      units_after   <= '0;
      last_line     <= 1'b0;
      request_units <= '0;
      alloc_ptr     <= '0;
      buf_unit      <= '0;
      lines_issued  <= '0;
      lines_counted <= '0;
      entries_taken <= '0;
      entry_lines   <= '0;
      skipped       <= 1'b0;
      skip_valid    <= 1'b0;
      skip_lines    <= '0;
    end else begin
      skip_valid <= 1'b0;
      case (state)
        IDLE: if (entry_valid) begin
          next_unit     <= entry_frame_addr[FRAME_ADDR_W-1:1];
          end_offset    <= {1'b0, entry_length} + {7'd0, end_extra(entry_frame_addr[0], entry_keep_fcs)};
          entries_taken <= entries_taken + 1'b1;
          state         <= MEASURE;
        end

        MEASURE: state <= SIZE;

        // the lines from the first unit to the last, as the planner counts them
        SIZE: begin
          unit_count  <= end_offset[11:4];
          units_left  <= end_offset[11:4];
          units_after <= end_offset[11:4] + 8'(next_unit[1:0]) - 8'd4;
          entry_lines <= 7'((9'(end_offset[11:4]) + 9'(next_unit[1:0]) + 9'd3) >> 2);
          state       <= ALLOCATE;
        end

        // A frame of no bytes covers no unit at an even half and needs nothing.
        ALLOCATE: begin
          last_line     <= fits_line(units_left, next_unit[1:0]);
          request_units <= fits_line(units_left, next_unit[1:0]) ? less_one(units_left[1:0]) : ~next_unit[1:0];
          if (unit_count == 8'd0) begin
            state <= IDLE;
          end else if (entry_dropped) begin
            if (!(units_room[17] && !units_room[16])) begin
              alloc_ptr     <= alloc_ptr + 18'(unit_count);
              skip_valid    <= 1'b1;
              skipped       <= 1'b1;
              skip_lines    <= entry_lines;
              lines_counted <= lines_counted + 7'(entry_lines);
              state         <= IDLE;
            end
          end else if (room_enough && !(claim_hold && entry_near) && !(skipped && !drained)) begin
            skipped   <= 1'b0;
            buf_unit  <= alloc_ptr[9:0];
            alloc_ptr <= alloc_ptr + 18'(unit_count);
            state     <= ISSUE;
          end
        end

        ISSUE: if (line_req_valid && line_req_ready) begin
          lines_issued  <= lines_issued + 1'b1;
          lines_counted <= lines_counted + 1'b1;
          next_unit     <= {next_unit[22:2] + 21'd1, 2'b00};
          buf_unit      <= buf_unit + 10'(units_taken(request_units));
          units_after   <= units_after - 8'd4;
          last_line     <= fits_line(units_after, 2'd0);
          request_units <= fits_line(units_after, 2'd0) ? less_one(units_after[1:0]) : 2'd3;
          if (last_line) state <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end
  end

endmodule
