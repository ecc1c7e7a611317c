// a <= b on 64-bit times in two stages, compared in 32-bit halves
module tx_time_le (
  input  logic        clk,
  input  logic [63:0] a,
  input  logic [63:0] b,
  output logic        le,
  output logic        le_next
);

  logic high_lt, upper_eq, lower_eq, low_le;

  // The low half is written as "not b < a", because synthesis builds <= and >
  // from the carry and an equality tree, and < and >= from the carry alone.
  always_ff @(posedge clk) begin
    high_lt  <= a[63:32] < b[63:32];
    upper_eq <= a[63:48] == b[63:48];
    lower_eq <= a[47:32] == b[47:32];
    low_le   <= !(b[31:0] < a[31:0]);
    le       <= le_next;
  end

  // The equality of the upper half is registered in two parts, each a
  // shallower tree.
  assign le_next = high_lt || (upper_eq && lower_eq && low_le);

endmodule
