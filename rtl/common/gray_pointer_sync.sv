// FIFO pointer carried into another domain in Gray code, decoded into a register
module gray_pointer_sync #(
  parameter int WIDTH = 5
) (
  input  logic             src_clk,
  input  logic             src_rst,
  input  logic             src_clear,
  input  logic [WIDTH-1:0] src_ptr,

  input  logic             dst_clk,
  input  logic             dst_rst,
  input  logic             dst_clear,
  output logic [WIDTH-1:0] dst_ptr
);

  function automatic logic [WIDTH-1:0] to_gray(input logic [WIDTH-1:0] b);
    return b ^ (b >> 1);
  endfunction

  function automatic logic [WIDTH-1:0] from_gray(input logic [WIDTH-1:0] g);
    logic [WIDTH-1:0] b;
    b[WIDTH-1] = g[WIDTH-1];
    for (int i = WIDTH - 2; i >= 0; i--) b[i] = b[i+1] ^ g[i];
    return b;
  endfunction

  // The Gray register must be the only logic between the pointer and the
  // crossing, so a caller passes the value the pointer takes at this edge.
  (* keep *) logic [WIDTH-1:0] src_gray;

  always_ff @(posedge src_clk or posedge src_rst) begin
    if (src_rst)        src_gray <= '0;
    else if (src_clear) src_gray <= '0;
    else                src_gray <= to_gray(src_ptr);
  end

  // The decode is registered to keep it off the consumer's compare.
  (* keep *) logic [WIDTH-1:0] dst_gray [2];

  always_ff @(posedge dst_clk or posedge dst_rst) begin
    if (dst_rst) begin
      dst_gray[0] <= '0;
      dst_gray[1] <= '0;
      dst_ptr     <= '0;
    end else if (dst_clear) begin
      dst_gray[0] <= '0;
      dst_gray[1] <= '0;
      dst_ptr     <= '0;
    end else begin
      dst_gray[0] <= src_gray;
      dst_gray[1] <= dst_gray[0];
      dst_ptr     <= from_gray(dst_gray[1]);
    end
  end

endmodule
