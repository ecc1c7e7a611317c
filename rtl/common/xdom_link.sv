// Reset handshake between two clock domains.
// Each side toggles its epoch when it leaves reset and raises up only after the
// partner has acknowledged that epoch, and a side clears its crossing state
// whenever it sees the partner's epoch change. A side may transfer only while
// ready, which needs both sides up and the latest partner epoch acknowledged.
// Epochs carry no reset on purpose: a reset shorter than the partner's
// synchronizer would otherwise go unseen. Resets are stretched to at least
// 1 us by the reset controller, so an epoch never toggles twice unseen.
// verilator lint_off SYNCASYNCNET
module xdom_link (
  input  logic clk_a,
  input  logic rst_a,
  output logic ready_a,
  output logic clear_a,

  input  logic clk_b,
  input  logic rst_b,
  output logic ready_b,
  output logic clear_b
);

  // verilator lint_off PROCASSINIT
  logic epoch_a = 1'b0, epoch_b = 1'b0;
  // verilator lint_on PROCASSINIT
  logic up_a, up_b;
  logic ack_a, ack_b;           // partner epoch this side has cleared for
  logic pending_a, pending_b;

  logic epoch_b_at_a, up_b_at_a, ack_b_at_a;
  logic epoch_a_at_b, up_a_at_b, ack_a_at_b;

  sync_bits #(.WIDTH(3)) sync_to_a (
    .clk(clk_a), .rst(rst_a), .d({epoch_b, up_b, ack_b}), .q({epoch_b_at_a, up_b_at_a, ack_b_at_a})
  );

  sync_bits #(.WIDTH(3)) sync_to_b (
    .clk(clk_b), .rst(rst_b), .d({epoch_a, up_a, ack_a}), .q({epoch_a_at_b, up_a_at_b, ack_a_at_b})
  );

  // side a
  always_ff @(posedge clk_a) begin
    if (!rst_a && pending_a) epoch_a <= ~epoch_a;
  end

  always_ff @(posedge clk_a or posedge rst_a) begin
    if (rst_a) begin
      pending_a <= 1'b1;
      up_a      <= 1'b0;
      ack_a     <= 1'b0;
      clear_a   <= 1'b1;
    end else begin
      pending_a <= 1'b0;
      clear_a   <= epoch_b_at_a != ack_a;
      if (epoch_b_at_a != ack_a) ack_a <= epoch_b_at_a;
      if (!pending_a && ack_b_at_a == epoch_a) up_a <= 1'b1;
      if (pending_a) up_a <= 1'b0;
    end
  end

  assign ready_a = up_a && up_b_at_a && ack_a == epoch_b_at_a && !clear_a;

  // side b
  always_ff @(posedge clk_b) begin
    if (!rst_b && pending_b) epoch_b <= ~epoch_b;
  end

  always_ff @(posedge clk_b or posedge rst_b) begin
    if (rst_b) begin
      pending_b <= 1'b1;
      up_b      <= 1'b0;
      ack_b     <= 1'b0;
      clear_b   <= 1'b1;
    end else begin
      pending_b <= 1'b0;
      clear_b   <= epoch_a_at_b != ack_b;
      if (epoch_a_at_b != ack_b) ack_b <= epoch_a_at_b;
      if (!pending_b && ack_a_at_b == epoch_b) up_b <= 1'b1;
      if (pending_b) up_b <= 1'b0;
    end
  end

  assign ready_b = up_b && up_a_at_b && ack_b == epoch_a_at_b && !clear_b;

endmodule
// verilator lint_on SYNCASYNCNET
