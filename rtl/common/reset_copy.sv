// Local copy of a domain reset, two cycles behind its reset_sync output
module reset_copy (
  input  logic clk,
  input  logic rst_in,
  output logic rst_out
);

  // Every copy of one domain has the same input, so the stages are kept to
  // stop synthesis from merging the copies back into one net across the die.
  // verilator lint_off PROCASSINIT
  (* keep *) logic [1:0] stage = '1;
  // verilator lint_on PROCASSINIT

  always_ff @(posedge clk) stage <= {stage[0], rst_in};

  assign rst_out = stage[1];

endmodule
