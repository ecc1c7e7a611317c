// Time copies of depth 2, 3 and 4 against the time base, across a time set
module tb_time_copy;
  import jcr_pkg::*;

  parameter int ADD_OFFSET = 0;

  logic clk = 1'b0;
  always #4 clk = !clk;

  // time base with the freeze of a time set
  logic [TICK_W-1:0] base = '0;
  logic [1:0]        freeze = '0;
  logic              load = 1'b0;
  logic [TICK_W-1:0] set_value = '0;
  logic              set_request = 1'b0;

  always_ff @(posedge clk) begin
    if (set_request) begin
      base   <= set_value;
      freeze <= 2'd3;
    end else if (freeze != 0) begin
      freeze <= freeze - 1'b1;
    end else begin
      base <= base + 1'b1;
    end
  end

  // A copy is loaded at power-up and in the first running cycle after a set.
  // The last frozen cycle would be one too early, because the count does not
  // step after it.
  logic power_up = 1'b1;
  logic frozen = 1'b0;
  always_ff @(posedge clk) begin
    power_up <= 1'b0;
    frozen   <= freeze != 0;
  end
  assign load = power_up || (frozen && freeze == 0);

  logic              valid [3];
  logic [TICK_W-1:0] tick  [3];

  tx_time_copy #(.DEPTH(2), .ADD(2 + ADD_OFFSET)) copy2 (.clk(clk), .load(load), .load_tick(base), .valid(valid[0]), .tick(tick[0]));
  tx_time_copy #(.DEPTH(3), .ADD(3 + ADD_OFFSET)) copy3 (.clk(clk), .load(load), .load_tick(base), .valid(valid[1]), .tick(tick[1]));
  tx_time_copy #(.DEPTH(4), .ADD(4 + ADD_OFFSET)) copy4 (.clk(clk), .load(load), .load_tick(base), .valid(valid[2]), .tick(tick[2]));

  // Copies are compared while the time base runs and no load is in flight,
  // which stands for the time-valid level of the design.
  int settle = 8;
  int checks = 0;
  int errors = 0;

  always_ff @(posedge clk) begin
    if (load || freeze != 0) settle <= 8;
    else if (settle != 0) settle <= settle - 1;
    else begin
      checks <= checks + 3;
      for (int i = 0; i < 3; i++)
        if (!valid[i] || tick[i] != base) begin
          errors <= errors + 1;
          if (errors < 5) $display("ERROR: copy of depth %0d reads %0d at time base %0d", i + 2, tick[i], base);
        end
    end
  end

  initial begin
    repeat (200) @(posedge clk);
    set_value   = 61'd1_000_000;
    set_request = 1'b1;
    @(posedge clk);
    set_request = 1'b0;
    repeat (200) @(posedge clk);
    $display("tb_time_copy: %0d checks, %0d errors", checks, errors);
    $display("tb_time_copy: %0d passed, %0d failed", errors == 0 ? 1 : 0, errors == 0 ? 0 : 1);
    $finish;
  end

endmodule
