// A MAC's own copy of the time base, loaded through a registered link with the link's depth added
module tx_time_copy
  import jcr_pkg::*;
#(
  parameter int DEPTH = 3,
  parameter int ADD   = DEPTH
) (
  input  logic              clk,
  input  logic              load,
  input  logic [TICK_W-1:0] load_tick,
  output logic              valid,
  output logic [TICK_W-1:0] tick
);

  // DEPTH counts the registers from the time base's count to the copy, the
  // copy included. No register here has a reset, so a tx soft reset leaves the
  // copy counting.
  logic              stage_load [DEPTH-1];
  logic [TICK_W-1:0] stage_tick [DEPTH-1];

  // verilator lint_off PROCASSINIT
  initial begin
    valid = 1'b0;
    tick  = '0;
    for (int i = 0; i < DEPTH - 1; i++) stage_load[i] = 1'b0;
  end
  // verilator lint_on PROCASSINIT

  always_ff @(posedge clk) begin
    stage_load[0] <= load;
    stage_tick[0] <= load_tick;
    for (int i = 1; i < DEPTH - 1; i++) begin
      stage_load[i] <= stage_load[i-1];
      stage_tick[i] <= stage_tick[i-1];
    end

    if (stage_load[DEPTH-2]) begin
      tick  <= stage_tick[DEPTH-2] + TICK_W'(ADD);
      valid <= 1'b1;
    end else begin
      tick <= tick + 1'b1;
    end
  end

endmodule
