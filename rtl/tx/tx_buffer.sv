// Transmit buffer of one port: 4096 x 32, written from mem, read in tx
module tx_buffer (
  input  logic        clk_mem,
  input  logic        wr_en,
  input  logic [11:0] wr_addr,
  input  logic [31:0] wr_data,
  input  logic        clk_tx,
  input  logic [11:0] rd_addr,
  output logic [31:0] rd_data
);

  logic [31:0] words [4096];

  always_ff @(posedge clk_mem) begin
    if (wr_en) words[wr_addr] <= wr_data;
  end

  always_ff @(posedge clk_tx) rd_data <= words[rd_addr];

endmodule
