// Refill DMA of one port: turns ring entries into line reads of the units each frame covers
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

  input  logic [15:0]             lines_retired,
  output logic [15:0]             lines_issued,
  input  logic [10:0]             units_freed
);

  typedef enum logic [2:0] {IDLE, MEASURE, SIZE, ALLOCATE, ISSUE} state_e;
  state_e state;

  // The frame is sized from its offset in the first unit and its last byte,
  // so no adder is wider than the length.
  logic [22:0] next_unit;
  logic        odd_half;
  logic [11:0] last_byte;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [11:0] last_offset;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [10:0] unit_count, units_left;
  logic [10:0] alloc_ptr, free_ptr, units_room;
  logic [9:0]  buf_unit;

  assign entry_ready = state == IDLE;

  // allocation, with the free space registered
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      free_ptr   <= '0;
      units_room <= '0;
    end else begin
      free_ptr   <= free_ptr + units_freed;
      units_room <= 11'd1024 - (alloc_ptr - free_ptr);
    end
  end

  // Line split. The size and last flag of the next request are registered,
  // from the first unit's offset before the first request and from the units
  // left after each one.
  logic        last_line;
  logic [1:0]  request_units;
  logic [10:0] units_after;
  logic [15:0] outstanding;
  logic        below_limit;

  assign units_after = units_left - 11'(request_units) - 11'd1;
  assign outstanding = lines_issued - lines_retired;

  // One line may issue while the count is registered, so the limit is 31.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) below_limit <= 1'b0;
    else     below_limit <= outstanding < 16'd31;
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
      odd_half      <= 1'b0;
      last_byte     <= '0;
      last_offset   <= '0;
      unit_count    <= '0;
      units_left    <= '0;
      last_line     <= 1'b0;
      request_units <= '0;
      alloc_ptr     <= '0;
      buf_unit      <= '0;
      lines_issued  <= '0;
    end else begin
      case (state)
        IDLE: if (entry_valid) begin
          next_unit <= entry_frame_addr[FRAME_ADDR_W-1:1];
          odd_half  <= entry_frame_addr[0];
          last_byte <= {1'b0, entry_length} + (entry_keep_fcs ? 12'd3 : 12'hFFF);
          state     <= MEASURE;
        end

        MEASURE: begin
          last_offset <= {8'd0, odd_half, 3'b000} + last_byte;
          state       <= SIZE;
        end

        SIZE: begin
          unit_count <= 11'(last_offset[11:4]) + 11'd1;
          units_left <= 11'(last_offset[11:4]) + 11'd1;
          state      <= ALLOCATE;
        end

        ALLOCATE: begin
          last_line     <= units_left <= 11'd4 - 11'(next_unit[1:0]);
          request_units <= units_left <= 11'd4 - 11'(next_unit[1:0]) ? 2'(units_left - 11'd1) : 2'd3 - next_unit[1:0];
          if (units_room >= unit_count) begin
            buf_unit  <= alloc_ptr[9:0];
            alloc_ptr <= alloc_ptr + unit_count;
            state     <= ISSUE;
          end
        end

        ISSUE: if (line_req_valid && line_req_ready) begin
          lines_issued <= lines_issued + 1'b1;
          next_unit    <= {next_unit[22:2] + 21'd1, 2'b00};
          buf_unit     <= buf_unit + 10'(line_req_unit_count) + 10'd1;
          units_left    <= units_after;
          last_line     <= units_after <= 11'd4;
          request_units <= units_after <= 11'd4 ? 2'(units_after - 11'd1) : 2'd3;
          if (last_line) state <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end
  end

endmodule
