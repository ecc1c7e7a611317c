// Domain 3 registers: channel status and traffic counters. The eight counters
// live in LUT RAM and share one adder. Each cycle one counter takes the
// increments it gathered over the last eight cycles, its low half first and
// its high half with the carry a cycle later. A counter read waits for that
// counter's turn and answers with the registered sum, so LO and HI come from
// one update.
module mem_regs
  import jcr_pkg::*;
(
  input  logic       clk,
  input  logic       rst,

  input  logic       reg_valid,
  // every register here is read-only, so wdata is never used
  // verilator lint_off UNUSEDSIGNAL
  input  reg_req_t   reg_req,
  // verilator lint_on UNUSEDSIGNAL
  output logic       reg_resp_valid,
  output reg_resp_t  reg_resp,

  input  logic       init_done        [2],
  input  logic [4:0] stat_read_words  [2],
  input  logic [4:0] stat_write_words [2],
  input  logic       stat_activate    [2],
  input  logic       stat_refresh     [2]
);

  logic rst_local;

  reset_copy local_reset (.clk(clk), .rst_in(rst), .rst_out(rst_local));

  // counter index {channel, kind}
  localparam int KIND_READ     = 0;
  localparam int KIND_WRITE    = 1;
  localparam int KIND_ACTIVATE = 2;
  localparam int KIND_REFRESH  = 3;

  // Pending increments. A counter is visited every eight cycles and takes at
  // most 16 per cycle, so eight bits never overflow, and four are enough for
  // activates and refreshes.
  logic [7:0] pending   [8];
  logic [7:0] increment [8];
  logic [7:0] taken;
  logic [2:0] turn, turn_low, turn_high;
  logic       clear_low, clear_high;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      increment[4 * c + KIND_READ]     = 8'(stat_read_words[c]);
      increment[4 * c + KIND_WRITE]    = 8'(stat_write_words[c]);
      increment[4 * c + KIND_ACTIVATE] = 8'(stat_activate[c]);
      increment[4 * c + KIND_REFRESH]  = 8'(stat_refresh[c]);
    end
  end

  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local) begin
      for (int k = 0; k < 8; k++) pending[k] <= '0;
    end else begin
      for (int k = 0; k < 8; k++) begin
        if (k % 4 < KIND_ACTIVATE) pending[k] <= (turn == 3'(k) ? 8'd0 : pending[k]) + increment[k];
        else                       pending[k] <= {4'd0, (turn == 3'(k) ? 4'd0 : pending[k][3:0]) + increment[k][3:0]};
      end
    end
  end

  always_ff @(posedge clk) taken <= pending[turn];

  // The RAM has no reset, so the first round after reset writes every
  // counter from zero.
  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local) begin
      turn       <= '0;
      turn_low   <= '0;
      turn_high  <= '0;
      clear_low  <= 1'b1;
      clear_high <= 1'b1;
    end else begin
      turn       <= turn + 1'b1;
      turn_low   <= turn;
      turn_high  <= turn_low;
      clear_high <= clear_low;
      if (turn_low == 3'd7) clear_low <= 1'b0;
    end
  end

  // low half, then high half with the carry
  logic [31:0] low_mem  [8];
  logic [31:0] high_mem [8];
  logic [32:0] low_sum;
  logic [31:0] high_sum;
  logic        carry_q;

  assign low_sum  = {1'b0, clear_low ? 32'd0 : low_mem[turn_low]} + {25'd0, taken};
  assign high_sum = (clear_high ? 32'd0 : high_mem[turn_high]) + {31'd0, carry_q};

  // The sums are registered for the register reads, so the adders end in
  // flip-flops and not in the response multiplexer.
  logic [31:0] low_result, high_result;

  always_ff @(posedge clk) begin
    low_mem[turn_low]   <= low_sum[31:0];
    high_mem[turn_high] <= high_sum;
    carry_q             <= low_sum[32];
    low_result          <= low_sum[31:0];
    high_result         <= high_sum;
  end

  // Register access. Channel A's counters sit at 0x10..0x2F and channel B's
  // at 0x30..0x4F. A counter read is answered in its counter's turn.
  logic       in_channel, which;
  logic [4:0] local_offset;

  assign in_channel = reg_req.addr[19:7] == '0 && reg_req.addr[6:0] >= 7'h10 && reg_req.addr[6:0] < 7'h50;
  assign {which, local_offset} = 6'(reg_req.addr[6:0] - 7'h10);

  logic        wait_low, wait_high, latch_high;
  logic [2:0]  wanted;
  logic [31:0] high_latch;

  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local) begin
      reg_resp_valid <= 1'b0;
      reg_resp       <= '0;
      high_latch     <= '0;
      wait_low       <= 1'b0;
      wait_high      <= 1'b0;
      latch_high     <= 1'b0;
      wanted         <= '0;
    end else begin
      reg_resp_valid <= 1'b0;

      if (reg_valid) begin
        reg_resp.rdata <= '0;
        reg_resp.error <= 1'b0;
        reg_resp_valid <= 1'b1;
        if (reg_req.write) begin
          reg_resp.error <= 1'b1;
        end else if (reg_req.addr == 20'h00000) begin
          reg_resp.rdata <= {30'd0, init_done[1], init_done[0]};
        end else if (in_channel) begin
          case (local_offset)
            5'h00, 5'h08, 5'h10, 5'h18: begin
              reg_resp_valid <= 1'b0;
              wait_low       <= 1'b1;
              latch_high     <= local_offset != 5'h18;
              wanted         <= {which, local_offset[4:3]};
            end
            5'h04, 5'h0C, 5'h14: reg_resp.rdata <= high_latch;
            default: reg_resp.error <= 1'b1;
          endcase
        end else begin
          reg_resp.error <= 1'b1;
        end
      end

      if (wait_low && turn_high == wanted) begin
        reg_resp.rdata <= low_result;
        wait_low       <= 1'b0;
        wait_high      <= 1'b1;
      end

      if (wait_high) begin
        wait_high      <= 1'b0;
        reg_resp_valid <= 1'b1;
        if (latch_high) high_latch <= high_result;
      end
    end
  end

endmodule
