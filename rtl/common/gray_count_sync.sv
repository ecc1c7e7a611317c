// Free-running binary count carried into another domain in Gray code.
// The count may step by one per source cycle only.
module gray_count_sync #(
  parameter int WIDTH = 61
) (
  input  logic             src_clk,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic             src_rst,
  input  logic [WIDTH-1:0] src_count,
  input  logic             dst_clk,
  input  logic             dst_rst,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [WIDTH-1:0] dst_count
);

  (* keep *) logic [WIDTH-1:0] src_gray;
  (* keep *) logic [WIDTH-1:0] dst_gray [2];
  logic [WIDTH-1:0] decoded;

  // The Gray copies and the decoded count carry no reset, and the reset
  // ports stay only for the callers. The registers just follow the source
  // count, which runs on or is held at zero by its own reset, and a domain
  // whose clock stopped stays in reset until the clock has been seen again,
  // far longer than the three edges these registers need. A reset here would
  // only show a false zero for three cycles after release.
  always_ff @(posedge src_clk) src_gray <= src_count ^ (src_count >> 1);

  always_ff @(posedge dst_clk) begin
    dst_gray[0] <= src_gray;
    dst_gray[1] <= dst_gray[0];
  end

  always_comb begin
    decoded[WIDTH-1] = dst_gray[1][WIDTH-1];
    for (int i = WIDTH - 2; i >= 0; i--) decoded[i] = decoded[i+1] ^ dst_gray[1][i];
  end

  always_ff @(posedge dst_clk) dst_count <= decoded;

endmodule
