// Registered link between regions, each word tagged with its side's epoch
module region_link #(
  parameter int WIDTH  = 8,
  parameter int STAGES = 2
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             epoch,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic             out_epoch,
  output logic [WIDTH-1:0] out_data
);

  // The stages carry no reset of their own beyond the valid bits, because a
  // clear from the partner's side never reaches them. A word that was sent
  // before the side's epoch stepped must be dropped at the far end instead.
  logic             stage_valid [STAGES];
  logic             stage_epoch [STAGES];
  logic [WIDTH-1:0] stage_data  [STAGES];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      for (int i = 0; i < STAGES; i++) stage_valid[i] <= 1'b0;
    end else begin
      stage_valid[0] <= in_valid;
      for (int i = 1; i < STAGES; i++) stage_valid[i] <= stage_valid[i-1];
    end
  end

  always_ff @(posedge clk) begin
    stage_epoch[0] <= epoch;
    stage_data[0]  <= in_data;
    for (int i = 1; i < STAGES; i++) begin
      stage_epoch[i] <= stage_epoch[i-1];
      stage_data[i]  <= stage_data[i-1];
    end
  end

  assign out_valid = stage_valid[STAGES-1];
  assign out_epoch = stage_epoch[STAGES-1];
  assign out_data  = stage_data[STAGES-1];

endmodule
