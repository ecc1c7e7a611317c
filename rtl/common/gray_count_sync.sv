// Free-running binary count carried into another domain in Gray code.
// The count may step by one per source cycle only.
module gray_count_sync #(
  parameter int WIDTH = 61
) (
  input  logic             src_clk,
  input  logic             src_rst,
  input  logic [WIDTH-1:0] src_count,
  input  logic             dst_clk,
  input  logic             dst_rst,
  output logic [WIDTH-1:0] dst_count
);

  (* keep *) logic [WIDTH-1:0] src_gray;
  (* keep *) logic [WIDTH-1:0] dst_gray [2];
  logic [WIDTH-1:0] decoded;

  always_ff @(posedge src_clk or posedge src_rst) begin
    if (src_rst) src_gray <= '0;
    else         src_gray <= src_count ^ (src_count >> 1);
  end

  always_ff @(posedge dst_clk or posedge dst_rst) begin
    if (dst_rst) begin
      dst_gray[0] <= '0;
      dst_gray[1] <= '0;
    end else begin
      dst_gray[0] <= src_gray;
      dst_gray[1] <= dst_gray[0];
    end
  end

  always_comb begin
    decoded[WIDTH-1] = dst_gray[1][WIDTH-1];
    for (int i = WIDTH - 2; i >= 0; i--) decoded[i] = decoded[i+1] ^ dst_gray[1][i];
  end

  always_ff @(posedge dst_clk or posedge dst_rst) begin
    if (dst_rst) dst_count <= '0;
    else         dst_count <= decoded;
  end

endmodule
