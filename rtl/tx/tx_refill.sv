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

  typedef enum logic [1:0] {IDLE, SIZE, ALLOCATE, ISSUE} state_e;
  state_e state;

  logic [22:0] first_unit, last_unit, next_unit;
  logic [10:0] unit_count;
  logic [10:0] alloc_ptr, free_ptr;
  logic [9:0]  buf_unit;

  // frame extent in 16-byte units
  /* verilator lint_off UNUSEDSIGNAL */
  logic [BYTE_ADDR_W-1:0] start_byte, end_byte;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [LEN_W:0]         read_bytes;

  assign start_byte = {entry_frame_addr, 3'b000};
  assign read_bytes = {1'b0, entry_length} + (entry_keep_fcs ? 12'd4 : 12'd0);
  assign end_byte   = start_byte + BYTE_ADDR_W'(read_bytes) - BYTE_ADDR_W'(read_bytes != 0);

  assign entry_ready = state == IDLE;

  // allocation
  logic [10:0] units_used;
  assign units_used = alloc_ptr - free_ptr;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) free_ptr <= '0;
    else     free_ptr <= free_ptr + units_freed;
  end

  // line split
  logic        last_line;
  logic [1:0]  last_in_line;
  logic [15:0] outstanding;

  assign last_line    = next_unit[22:2] == last_unit[22:2];
  assign last_in_line = last_line ? last_unit[1:0] : 2'd3;
  assign outstanding  = lines_issued - lines_retired;

  assign line_req_valid      = state == ISSUE && outstanding < 16'd32;
  assign line_req_line       = next_unit[22:2];
  assign line_req_first_unit = next_unit[1:0];
  assign line_req_unit_count = last_in_line - next_unit[1:0];
  assign line_req_buf_unit   = buf_unit;
  assign line_req_slot       = lines_issued[4:0];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state        <= IDLE;
      first_unit   <= '0;
      last_unit    <= '0;
      next_unit    <= '0;
      unit_count   <= '0;
      alloc_ptr    <= '0;
      buf_unit     <= '0;
      lines_issued <= '0;
    end else begin
      case (state)
        IDLE: if (entry_valid) begin
          first_unit <= start_byte[BYTE_ADDR_W-1:4];
          last_unit  <= end_byte[BYTE_ADDR_W-1:4];
          state      <= SIZE;
        end

        SIZE: begin
          unit_count <= 11'(last_unit - first_unit) + 11'd1;
          next_unit  <= first_unit;
          state      <= ALLOCATE;
        end

        ALLOCATE: if (11'd1024 - units_used >= unit_count) begin
          buf_unit  <= alloc_ptr[9:0];
          alloc_ptr <= alloc_ptr + unit_count;
          state     <= ISSUE;
        end

        ISSUE: if (line_req_valid && line_req_ready) begin
          lines_issued <= lines_issued + 1'b1;
          next_unit    <= next_unit + 23'(line_req_unit_count) + 23'd1;
          buf_unit     <= buf_unit + 10'(line_req_unit_count) + 10'd1;
          if (last_line) state <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end
  end

endmodule
