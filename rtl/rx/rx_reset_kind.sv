// Whether the latest reset of each rx domain clears its counters and rules (ref clock)
module rx_reset_kind
  import jcr_pkg::*;
(
  input  logic                 clk_ref,
  input  logic [NUM_PORTS-1:0] soft_reset,
  input  logic [NUM_PORTS-1:0] port_in_reset,
  output logic [NUM_PORTS-1:0] clears
);

  logic [NUM_PORTS-1:0] soft_request;

  sync_bits #(.WIDTH(NUM_PORTS)) sync_requests (
    .clk(clk_ref), .rst(1'b0), .d(soft_reset), .q(soft_request)
  );

  // These start as after power-up, which clears, and carry no reset because the
  // ref domain's own reset is part of the power-up they describe.
  // verilator lint_off PROCASSINIT
  logic [NUM_PORTS-1:0] clears_held = '1;
  logic [NUM_PORTS-1:0] in_reset_before = '1;
  logic [3:0]           start_count = '0;
  logic                 starting = 1'b1;
  // verilator lint_on PROCASSINIT

  // The domain holds rise only after the first ref edges, and a rise seen then
  // would pass for a reset of a stopped clock, so none is taken for 16 cycles.
  always_ff @(posedge clk_ref) begin
    if (start_count != 4'd15) start_count <= start_count + 1'b1;
    starting <= start_count != 4'd15;
  end

  // A reset that starts decides afresh, and a SOFT_RESET bit seen at any time
  // during it makes it clear, even when the receive clock stops as well.
  always_ff @(posedge clk_ref) begin
    in_reset_before <= port_in_reset | {NUM_PORTS{starting}};
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (port_in_reset[p] && !in_reset_before[p]) clears_held[p] <= soft_request[p];
      else if (port_in_reset[p] && soft_request[p]) clears_held[p] <= 1'b1;
    end
  end

  assign clears = clears_held;

endmodule
