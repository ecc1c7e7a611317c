// verilator lint_off SYNCASYNCNET
// One side of the handshake
module xdom_link_side (
  input  logic clk,
  input  logic rst,
  output logic epoch_out,
  output logic up_out,
  output logic ack_out,
  input  logic epoch_in,
  input  logic up_in,
  input  logic ack_in,
  output logic ready,
  output logic clear
);

  // verilator lint_off PROCASSINIT
  logic       epoch = 1'b0;
  (* keep *) logic [1:0] epoch_sync = '0, ack_sync = '0;
  // verilator lint_on PROCASSINIT

  logic       pending, seen;

  // The partner's up clears our copy asynchronously, so we stop within gate
  // delays of a partner reset instead of a synchronizer latency later.
  (* keep *) logic [1:0] up_sync;

  always_ff @(posedge clk or negedge up_in) begin
    if (!up_in) up_sync <= '0;
    else        up_sync <= {up_sync[0], 1'b1};
  end
  logic [1:0] seen_delay;
  logic [1:0] confirm;

  always_ff @(posedge clk) begin
    epoch_sync <= {epoch_sync[0], epoch_in};
    ack_sync   <= {ack_sync[0], ack_in};
  end

  // Every link of one domain has the same reset, so without keep yosys merges
  // their pending and epoch registers into one, which then drives links on
  // both sides of the die in one cycle.
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst && pending) epoch <= ~epoch;
  end

  (* keep *)
  always_ff @(posedge clk or posedge rst) begin
    if (rst) pending <= 1'b1;
    else     pending <= 1'b0;
  end

  // The acknowledge leaves two cycles after the clear, once the cleared
  // pointers are on their way, and up waits three cycles of a matching
  // acknowledge so that our copies of the partner's pointers are cleared too.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      seen       <= 1'b0;
      seen_delay <= '0;
      clear      <= 1'b1;
      confirm    <= '0;
      up_out     <= 1'b0;
    end else begin
      clear      <= epoch_sync[1] != seen;
      seen       <= epoch_sync[1];
      seen_delay <= {seen_delay[0], seen};
      if (pending || ack_sync[1] != epoch) confirm <= '0;
      else if (confirm != 2'd3) confirm <= confirm + 1'b1;
      if (pending) up_out <= 1'b0;
      else if (confirm == 2'd3) up_out <= 1'b1;
    end
  end

  assign epoch_out = epoch;
  assign ack_out   = seen_delay[1];
  assign ready     = up_out && up_sync[1] && seen == epoch_sync[1] && !clear;

endmodule
// verilator lint_on SYNCASYNCNET
