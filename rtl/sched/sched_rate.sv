// Next scheduled time of a stream: {s, fraction} + delay x rate, fixed latency of seven cycles,
// at most one operation every four cycles, every operand held for four cycles from in_valid
module sched_rate
  import jcr_pkg::*;
#(
  parameter int TAG_W = 1
) (
  input  logic                    clk,
  input  logic                    rst,

  input  logic                    in_valid,
  input  logic                    in_scale,       // 0 passes the base through
  input  logic [TAG_W-1:0]        in_tag,
  input  logic [TIME_W+FRAC_W-1:0] in_base,       // 64.16
  input  logic [DELAY_W-1:0]      in_delay,       // ns
  input  logic [RATE_W-1:0]       in_rate,        // 16.16

  output logic                    out_valid,
  output logic [TAG_W-1:0]        out_tag,
  output logic [TIME_W+FRAC_W-1:0] out_time
);

  logic rst_local;

  reset_copy local_reset (.clk(clk), .rst_in(rst), .rst_out(rst_local));

  localparam int ACC_W = TIME_W + FRAC_W;
  localparam int DEPTH = 7;

  // The caller holds every operand for the four cycles from in_valid. The tag and
  // the low half of the base are last read in the fourth of them, straight from the
  // input. The other operands are registered every cycle without an enable, which
  // keeps in_valid off their 120 flip-flops. Their last read is in the fifth cycle,
  // when each register still holds the value of the fourth.
  logic             valid_pipe [DEPTH];
  logic [TAG_W-1:0] tag_late;
  logic [ACC_W-1:40] base_high;

  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local) begin
      for (int i = 0; i < DEPTH; i++) valid_pipe[i] <= 1'b0;
    end else begin
      valid_pipe[0] <= in_valid;
      for (int i = 1; i < DEPTH; i++) valid_pipe[i] <= valid_pipe[i-1];
    end
  end

  // operand registers
  logic [15:0] delay_part [3];
  logic [15:0] rate_part  [2];

  always_ff @(posedge clk) begin
    base_high <= in_base[ACC_W-1:40];
    for (int i = 0; i < 3; i++) delay_part[i] <= in_scale ? in_delay[16*i +: 16] : 16'd0;
    for (int j = 0; j < 2; j++) rate_part[j]  <= in_rate[16*j +: 16];
    if (valid_pipe[2]) tag_late <= in_tag;
  end

  // six 16 x 16 partial products, one multiplier each
  logic [31:0] part [3][2];

  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++)
      for (int j = 0; j < 2; j++)
        part[i][j] <= delay_part[i] * rate_part[j];
  end

  // two rows by rate half, steady from the third cycle to the sixth
  logic [63:0] row_low, row_high;

  always_ff @(posedge clk) begin
    row_low  <= {part[2][0], part[0][0]} + {16'd0, part[1][0], 16'd0};
    row_high <= {part[2][1], part[0][1]} + {16'd0, part[1][1], 16'd0};
  end

  // Both additions are split into 40-bit halves with a registered carry, to keep
  // the carry chains short.
  logic [40:0]      first_low;
  logic [ACC_W-1:0] first_sum;
  logic [40:0]      second_low;
  logic [79:40]     second_sum;
  logic [ACC_W-1:0] result;

  always_ff @(posedge clk) begin
    first_low  <= {1'b0, in_base[39:0]} + {1'b0, row_low[39:0]};
    first_sum  <= {base_high[79:40] + {16'd0, row_low[63:40]} + {39'd0, first_low[40]}, first_low[39:0]};
    second_low <= {1'b0, first_sum[39:0]} + {1'b0, row_high[23:0], 16'd0};
    second_sum <= first_sum[79:40];
    result     <= {second_sum[79:40] + row_high[63:24] + {39'd0, second_low[40]}, second_low[39:0]};
  end

  assign out_valid = valid_pipe[DEPTH-1];
  assign out_tag   = tag_late;
  assign out_time  = result;

`ifndef SYNTHESIS
  // operations at least four cycles apart
  logic [2:0] since_last;

  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local) begin
      since_last <= 3'd4;
    end else begin
      if (in_valid && since_last < 3'd4) $error("sched_rate: operations %0d cycles apart", since_last);
      since_last <= in_valid ? 3'd1 : (since_last == 3'd4 ? 3'd4 : since_last + 3'd1);
    end
  end

  // operands held for four cycles, delay and rate only where they are multiplied
  logic [TAG_W-1:0]   tag_seen;
  logic [ACC_W-1:0]   base_seen;
  logic               scale_seen;
  logic [DELAY_W-1:0] delay_seen;
  logic [RATE_W-1:0]  rate_seen;
  logic               held;
  // verilator lint_off PROCASSINIT
  bit                 checking = 1'b0;
  // verilator lint_on PROCASSINIT

  assign held = in_tag == tag_seen && in_base == base_seen && in_scale == scale_seen
                && (!in_scale || (in_delay == delay_seen && in_rate == rate_seen));

  // The check starts at the second edge, because the reset copy powers up
  // asserted and gives the pipeline no reset edge before the first.
  always_ff @(posedge clk) begin
    checking <= 1'b1;
    if (in_valid) begin
      tag_seen   <= in_tag;
      base_seen  <= in_base;
      scale_seen <= in_scale;
      delay_seen <= in_delay;
      rate_seen  <= in_rate;
    end
    if (checking && (valid_pipe[0] || valid_pipe[1] || valid_pipe[2]) && !held)
      $error("sched_rate: operand changed within four cycles of in_valid");
  end
`endif

endmodule
