// Per-domain resets, worked out on the 25 MHz reference clock.
// Each domain has a reset request made of power-up, its PLL lock, its SOFT_RESET
// bit and, for an rx domain, the presence of its receive clock. A request holds
// the domain for at least 32 reference cycles after it ends, and the domain sees
// it through its own reset_sync, so assertion is immediate and release is clean.
module reset_ctrl
  import jcr_pkg::*;
(
  input  logic       clk_ref,
  input  logic       clk_tx,
  input  logic       clk_mem,
  input  logic       clk_sched,
  input  logic       clk_host,
  input  logic       clk_rx [NUM_PORTS],

  input  logic [2:0] pll_locked,
  input  logic [6:0] soft_reset,

  output logic       rst_time,
  output logic       rst_tx,
  output logic       rst_mem,
  output logic       rst_sched,
  output logic       rst_host,
  output logic       rst_rx [NUM_PORTS],

  output logic [6:0] domain_in_reset,
  output logic [3:0] rx_clock_present,
  output logic       flush_sched,
  output logic       flush_tx,
  output logic       ring_clear
);

  localparam int REF_PERIOD_NS = 40;
  localparam int HOLD_CYCLES = 32;
  localparam int DIVIDED_HALF_CYCLES = 8;
  localparam int LOSS_CYCLES = RXCLK_LOSS_NS / REF_PERIOD_NS + DIVIDED_HALF_CYCLES;
  localparam int NUM_MONITORED = NUM_PORTS + 1;

  // power-up
  // verilator lint_off PROCASSINIT
  logic [5:0] power_on_count = '0;
  logic       power_on = 1'b1;
  // verilator lint_on PROCASSINIT
  logic       rst_ref;

  always_ff @(posedge clk_ref) begin
    if (power_on_count != 6'd63) power_on_count <= power_on_count + 1'b1;
    power_on <= power_on_count != 6'd63;
  end

  reset_sync ref_reset (.clk(clk_ref), .rst_in(power_on), .rst_out(rst_ref));

  // clock monitors
  // Each monitored clock divides itself by 16 and the reference clock watches
  // that bit, which stays well under half the reference rate at 125 MHz. The
  // dividers carry no reset because they have to run while their domain is held.
  // A 25 MHz clock may have run for up to 8 reference cycles after the last
  // change of its divided bit, so the silence limit is 2 us plus those 8 cycles,
  // and a stopped clock is declared lost between 2.0 and 2.5 us after it stops.
  logic monitored_clk [NUM_MONITORED];
  logic [NUM_MONITORED-1:0] divided, divided_at_ref, divided_before, clock_present;

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_rx_clock
    assign monitored_clk[p] = clk_rx[p];
  end

  assign monitored_clk[NUM_PORTS] = clk_host;

  for (genvar m = 0; m < NUM_MONITORED; m++) begin : g_monitor
    // verilator lint_off PROCASSINIT
    logic [3:0] divider = '0;
    // verilator lint_on PROCASSINIT
    logic [5:0] silent;

    always_ff @(posedge monitored_clk[m]) divider <= divider + 1'b1;

    assign divided[m] = divider[3];

    always_ff @(posedge clk_ref or posedge rst_ref) begin
      if (rst_ref) begin
        divided_before[m] <= 1'b0;
        silent            <= 6'(LOSS_CYCLES);
        clock_present[m]  <= 1'b0;
      end else begin
        divided_before[m] <= divided_at_ref[m];
        if (divided_at_ref[m] != divided_before[m]) silent <= '0;
        else if (silent != 6'(LOSS_CYCLES)) silent <= silent + 1'b1;
        clock_present[m] <= silent != 6'(LOSS_CYCLES);
      end
    end
  end

  sync_bits #(.WIDTH(NUM_MONITORED), .STAGES(3)) sync_divided (
    .clk(clk_ref), .rst(rst_ref), .d(divided), .q(divided_at_ref)
  );

  assign rx_clock_present = clock_present[NUM_PORTS-1:0];

  // requests into the reference clock
  logic [2:0] locked;
  logic [6:0] soft_request;

  sync_bits #(.WIDTH(10)) sync_requests (
    .clk(clk_ref), .rst(rst_ref), .d({pll_locked, soft_reset}), .q({locked, soft_request})
  );

  // Domain order: tx, sched, mem, rx0..rx3, host, time base.
  logic [8:0] request, held_next, held;

  assign request[0] = !locked[0] || soft_request[0];
  assign request[1] = !locked[2] || soft_request[1];
  assign request[2] = !locked[1] || soft_request[2];
  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_rx_request
    assign request[3+p] = soft_request[3+p] || !clock_present[p];
  end
  assign request[7] = !clock_present[NUM_PORTS];
  assign request[8] = !locked[0];

  for (genvar d = 0; d < 9; d++) begin : g_hold
    logic [5:0] count;

    assign held_next[d] = request[d] || count != 0;

    always_ff @(posedge clk_ref or posedge rst_ref) begin
      if (rst_ref) begin
        count   <= 6'(HOLD_CYCLES);
        held[d] <= 1'b1;
      end else begin
        if (request[d]) count <= 6'(HOLD_CYCLES);
        else if (count != 0) count <= count - 1'b1;
        held[d] <= held_next[d];
      end
    end
  end

  assign domain_in_reset = held[6:0];
  assign flush_sched     = held[2];

  // combined holds
  // An OR of two holds can pulse low when one hold ends as the other begins, and
  // a synchronizer could take the pulse, so each OR is a register of its own. It
  // is fed from the next hold values and changes in the same cycle as the holds.
  // A flush that overlaps a tx hold reaches tx only while its synchronizer is
  // still held in reset, and is gone or nearly gone at the release, too briefly
  // for the planner to forget its streams. The flush is therefore held for
  // FLUSH_TAIL cycles past the end of any tx hold that it overlapped.
  localparam int FLUSH_TAIL = 8;

  logic [3:0] flush_tail;
  logic       flush_overlap, flush_in_tx_hold;

  assign flush_in_tx_hold = held_next[0] && (flush_overlap || held_next[1] || held_next[2]);

  always_ff @(posedge clk_ref or posedge rst_ref) begin
    if (rst_ref) begin
      flush_tx      <= 1'b1;
      flush_tail    <= 4'(FLUSH_TAIL);
      flush_overlap <= 1'b1;
      ring_clear    <= 1'b1;
    end else begin
      flush_overlap <= flush_in_tx_hold;
      if (flush_in_tx_hold)     flush_tail <= 4'(FLUSH_TAIL);
      else if (flush_tail != 0) flush_tail <= flush_tail - 1'b1;
      flush_tx   <= held_next[1] || held_next[2] || flush_tail > 4'd1 || flush_in_tx_hold;
      ring_clear <= held_next[0] || held_next[2];
    end
  end

  // release in each domain
  reset_sync tx_reset    (.clk(clk_tx),    .rst_in(held[0]), .rst_out(rst_tx));
  reset_sync sched_reset (.clk(clk_sched), .rst_in(held[1]), .rst_out(rst_sched));
  reset_sync mem_reset   (.clk(clk_mem),   .rst_in(held[2]), .rst_out(rst_mem));
  reset_sync host_reset  (.clk(clk_host),  .rst_in(held[7]), .rst_out(rst_host));
  reset_sync time_reset  (.clk(clk_tx),    .rst_in(held[8]), .rst_out(rst_time));

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_rx_reset
    reset_sync rx_reset (.clk(clk_rx[p]), .rst_in(held[3+p]), .rst_out(rst_rx[p]));
  end

endmodule
