// FIFO pointer carried into another domain in Gray code, decoded into a register
module gray_pointer_sync #(
  parameter int WIDTH = 5
) (
  input  logic             from_clk,
  input  logic             from_rst,
  input  logic             from_clear,
  input  logic [WIDTH-1:0] from_ptr,

  input  logic             to_clk,
  input  logic             to_rst,
  input  logic             to_clear,
  output logic [WIDTH-1:0] to_ptr
);

  function automatic logic [WIDTH-1:0] gray_of(input logic [WIDTH-1:0] b);
    return b ^ (b >> 1);
  endfunction

  function automatic logic [WIDTH-1:0] binary_of(input logic [WIDTH-1:0] g);
    logic [WIDTH-1:0] b;
    b[WIDTH-1] = g[WIDTH-1];
    for (int i = WIDTH - 2; i >= 0; i--) b[i] = b[i+1] ^ g[i];
    return b;
  endfunction

  // The Gray register must be the only logic between the pointer and the
  // crossing, so a caller passes the value the pointer takes at this edge.
  (* keep *) logic [WIDTH-1:0] from_gray;

  always_ff @(posedge from_clk or posedge from_rst) begin
    if (from_rst)        from_gray <= '0;
    else if (from_clear) from_gray <= '0;
    else                 from_gray <= gray_of(from_ptr);
  end

  // The decode is registered to keep it off the consumer's compare.
  (* keep *) logic [WIDTH-1:0] to_gray [2];

  always_ff @(posedge to_clk or posedge to_rst) begin
    if (to_rst) begin
      to_gray[0] <= '0;
      to_gray[1] <= '0;
      to_ptr     <= '0;
    end else if (to_clear) begin
      to_gray[0] <= '0;
      to_gray[1] <= '0;
      to_ptr     <= '0;
    end else begin
      to_gray[0] <= from_gray;
      to_gray[1] <= to_gray[0];
      to_ptr     <= binary_of(to_gray[1]);
    end
  end

endmodule
