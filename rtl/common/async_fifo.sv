// Dual-clock FIFO with Gray-coded pointers and the reset handshake.
// Valid-ready on both sides. Neither side transfers while the link is not
// ready, and a reset on either side empties the FIFO on both sides.
module async_fifo #(
  parameter int WIDTH = 32,
  parameter int ADDR_W = 4
) (
  input  logic             wr_clk,
  input  logic             wr_rst,
  input  logic             wr_valid,
  output logic             wr_ready,
  input  logic [WIDTH-1:0] wr_data,
  output logic [ADDR_W:0]  wr_level,

  input  logic             rd_clk,
  input  logic             rd_rst,
  output logic             rd_valid,
  input  logic             rd_ready,
  output logic [WIDTH-1:0] rd_data,
  output logic             link_up_wr,
  output logic             link_up_rd
);

  localparam int DEPTH = 1 << ADDR_W;

  logic link_ready_wr, link_clear_wr, link_ready_rd, link_clear_rd;

  xdom_link link (
    .clk_a(wr_clk), .rst_a(wr_rst), .ready_a(link_ready_wr), .clear_a(link_clear_wr),
    .clk_b(rd_clk), .rst_b(rd_rst), .ready_b(link_ready_rd), .clear_b(link_clear_rd)
  );

  assign link_up_wr = link_ready_wr;
  assign link_up_rd = link_ready_rd;

  logic [WIDTH-1:0] mem [DEPTH];

  logic [ADDR_W:0] wr_ptr, wr_ptr_next, rd_ptr_at_wr;
  logic [ADDR_W:0] rd_ptr, rd_ptr_next, wr_ptr_at_rd;

  // pointer crossings
  // The decoded pointers only lag, which is safe for both the full and the
  // empty test.
  gray_pointer_sync #(.WIDTH(ADDR_W + 1)) write_pointer (
    .from_clk(wr_clk), .from_rst(wr_rst), .from_clear(link_clear_wr), .from_ptr(wr_ptr_next),
    .to_clk(rd_clk), .to_rst(rd_rst), .to_clear(link_clear_rd), .to_ptr(wr_ptr_at_rd)
  );

  gray_pointer_sync #(.WIDTH(ADDR_W + 1)) read_pointer (
    .from_clk(rd_clk), .from_rst(rd_rst), .from_clear(link_clear_rd), .from_ptr(rd_ptr_next),
    .to_clk(wr_clk), .to_rst(wr_rst), .to_clear(link_clear_wr), .to_ptr(rd_ptr_at_wr)
  );

  // write side
  // The full flag is registered to keep the distance off the requester's path.
  logic [ADDR_W:0] level_q, distance;
  logic            full_q, push;

  assign push          = wr_valid && wr_ready;
  assign wr_ptr_next   = push ? wr_ptr + 1'b1 : wr_ptr;
  assign distance      = wr_ptr - rd_ptr_at_wr;
  assign wr_level      = level_q;
  assign wr_ready      = link_ready_wr && !full_q;

  always_ff @(posedge wr_clk or posedge wr_rst) begin
    if (wr_rst) begin
      wr_ptr  <= '0;
      level_q <= '0;
      full_q  <= 1'b0;
    end else if (link_clear_wr) begin
      wr_ptr  <= '0;
      level_q <= '0;
      full_q  <= 1'b0;
    end else begin
      wr_ptr  <= wr_ptr_next;
      level_q <= push ? distance + 1'b1 : distance;
      full_q  <= push ? distance == DEPTH[ADDR_W:0] - 1'b1 : distance == DEPTH[ADDR_W:0];
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_valid && wr_ready) mem[wr_ptr[ADDR_W-1:0]] <= wr_data;
  end

  // one output register in front of the synchronous memory read
  // The held word is hidden as soon as the link drops, because it may predate
  // a reset of the write side.
  logic mem_has_data, fetch, held;

  assign mem_has_data = link_ready_rd && rd_ptr != wr_ptr_at_rd;
  assign fetch        = mem_has_data && (!held || rd_ready);
  assign rd_valid     = held && link_ready_rd;
  assign rd_ptr_next  = fetch ? rd_ptr + 1'b1 : rd_ptr;

  always_ff @(posedge rd_clk or posedge rd_rst) begin
    if (rd_rst) begin
      rd_ptr <= '0;
      held   <= 1'b0;
    end else if (link_clear_rd || !link_ready_rd) begin
      if (link_clear_rd) rd_ptr <= '0;
      held <= 1'b0;
    end else begin
      rd_ptr <= rd_ptr_next;
      if (fetch) held <= 1'b1;
      else if (rd_ready) held <= 1'b0;
    end
  end

  always_ff @(posedge rd_clk) begin
    if (fetch) rd_data <= mem[rd_ptr[ADDR_W-1:0]];
  end

endmodule
