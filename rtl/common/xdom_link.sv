// Reset handshake between two clock domains.
// Each side toggles its epoch when it leaves reset and raises up only after the
// partner has acknowledged that epoch, and a side clears its crossing state
// whenever it sees the partner's epoch change. A side may transfer only while
// ready, which needs both sides up and the latest partner epoch seen.
// Epochs and synchronizers carry no reset on purpose: a reset shorter than the
// partner's synchronizer would otherwise go unseen, and a freshly reset
// synchronizer would show a stale acknowledge. Resets are stretched to at least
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

  logic epoch_a, up_a, ack_a, epoch_b, up_b, ack_b;

  xdom_link_side side_a (
    .clk(clk_a), .rst(rst_a),
    .epoch_out(epoch_a), .up_out(up_a), .ack_out(ack_a),
    .epoch_in(epoch_b), .up_in(up_b), .ack_in(ack_b),
    .ready(ready_a), .clear(clear_a)
  );

  xdom_link_side side_b (
    .clk(clk_b), .rst(rst_b),
    .epoch_out(epoch_b), .up_out(up_b), .ack_out(ack_b),
    .epoch_in(epoch_a), .up_in(up_a), .ack_in(ack_a),
    .ready(ready_b), .clear(clear_b)
  );


endmodule
// verilator lint_on SYNCASYNCNET
