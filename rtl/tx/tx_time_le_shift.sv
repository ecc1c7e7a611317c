// a <= b in two stages for the head of a queue, which takes the second entry's parts when the queue shifts
module tx_time_le_shift (
  input  logic        clk,
  input  logic        shift,
  input  logic [63:0] head,
  input  logic [63:0] second,
  input  logic [63:0] b,
  output logic        le_next
);

  // Both entries are compared in halves as in tx_time_le, and the shift
  // picks between the parts ahead of the registers. The parts are kept as
  // nets, so that synthesis does not move the pick in front of the compares,
  // where the late shift would run through them.
  (* keep *) logic [3:0] head_parts, second_parts;
  logic [3:0] parts;

  assign head_parts   = {head[63:32] < b[63:32], head[63:48] == b[63:48], head[47:32] == b[47:32],
                         !(b[31:0] < head[31:0])};
  assign second_parts = {second[63:32] < b[63:32], second[63:48] == b[63:48], second[47:32] == b[47:32],
                         !(b[31:0] < second[31:0])};

  always_ff @(posedge clk) parts <= shift ? second_parts : head_parts;

  assign le_next = parts[3] || (parts[2] && parts[1] && parts[0]);

endmodule
