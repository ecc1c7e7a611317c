// Sender's credit count for a link whose returns carry the epoch
module credit_count #(
  parameter int  DEPTH = 8,
  parameter bit  CHECK_EPOCH = 1'b1
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       clear,
  input  logic                       take,
  input  logic                       return_valid,
  input  logic                       return_epoch,
  input  logic                       epoch,
  output logic                       available,
  output logic [$clog2(DEPTH+1)-1:0] credits
);

  logic counted;

  assign counted   = return_valid && (!CHECK_EPOCH || return_epoch == epoch);
  // Nothing is sent in a clear cycle, because its word would carry the new
  // epoch without having taken a credit.
  assign available = credits != '0 && !clear;

  always_ff @(posedge clk or posedge rst) begin
    if (rst || clear) credits <= ($clog2(DEPTH+1))'(DEPTH);
    else              credits <= credits + ($clog2(DEPTH+1))'(counted) - ($clog2(DEPTH+1))'(take && available);
  end

endmodule
