// Per-port line scoreboard: lines retire in the order they were accepted
module mem_retire #(
  parameter int SLOTS = 32
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     flush,

  input  logic                     accept,
  input  logic [$clog2(SLOTS)-1:0] accept_slot,

  input  logic                     done,
  input  logic [$clog2(SLOTS)-1:0] done_slot,

  output logic                     retired
);

  logic rst_local;

  reset_copy local_reset (.clk(clk), .rst_in(rst), .rst_out(rst_local));

  localparam int SLOT_W = $clog2(SLOTS);

  logic [SLOT_W-1:0] order [SLOTS];
  logic [SLOT_W:0]   order_wr, order_rd;
  logic [SLOTS-1:0]  finished;
  logic              done_q;
  logic [SLOT_W-1:0] done_slot_q;
  logic              head_valid;
  logic [SLOT_W-1:0] head_slot;
  logic              head_load, retire_now;

  // The oldest slot waits in a register, and its finished bit is looked up
  // a cycle before use, so a retire takes three cycles per line. That is
  // still many times the fastest line rate of a port. The lookup only counts
  // when the head was already loaded in the cycle it was made.
  logic head_settled, head_finished;

  assign head_load  = !head_valid && order_wr != order_rd;
  assign retire_now = head_valid && head_settled && head_finished;

  // accepts are registered too, to keep the arbiter away from the slot RAM
  logic              accept_q;
  logic [SLOT_W-1:0] accept_slot_q;

  always_ff @(posedge clk) begin
    accept_slot_q <= accept_slot;
    if (accept_q)  order[order_wr[SLOT_W-1:0]] <= accept_slot_q;
    if (head_load) head_slot <= order[order_rd[SLOT_W-1:0]];
    done_slot_q <= done_slot;
  end

  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local) begin
      order_wr      <= '0;
      order_rd      <= '0;
      finished      <= '0;
      done_q        <= 1'b0;
      accept_q      <= 1'b0;
      head_valid    <= 1'b0;
      retired       <= 1'b0;
      head_settled  <= 1'b0;
      head_finished <= 1'b0;
    end else if (flush) begin
      order_wr      <= '0;
      order_rd      <= '0;
      finished      <= '0;
      done_q        <= 1'b0;
      accept_q      <= 1'b0;
      head_valid    <= 1'b0;
      retired       <= 1'b0;
      head_settled  <= 1'b0;
      head_finished <= 1'b0;
    end else begin
      head_settled  <= head_valid && !retire_now;
      head_finished <= finished[head_slot];
      done_q        <= done;
      accept_q      <= accept;
      retired       <= retire_now;
      if (accept_q)  order_wr <= order_wr + 1'b1;
      if (head_load) order_rd <= order_rd + 1'b1;

      if (head_load)       head_valid <= 1'b1;
      else if (retire_now) head_valid <= 1'b0;

      for (int i = 0; i < SLOTS; i++) begin
        if (retire_now && head_slot == SLOT_W'(i))      finished[i] <= 1'b0;
        else if (done_q && done_slot_q == SLOT_W'(i))   finished[i] <= 1'b1;
      end
    end
  end

endmodule
