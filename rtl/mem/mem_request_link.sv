// Request link from a sender in one region to a dual-clock FIFO beside its reader.
//
// Requests leave a register beside the sender and reach the FIFO's write side
// through STAGES registers in the sender's clock. The sender counts the
// requests of the current session against the FIFO's depth, and the write side
// returns its freed count, link state and session epoch through as many
// registers. A request of another session is dropped at the write side, so a
// reset of the reader loses the requests on the way, as the FIFO's own clear does.
module mem_request_link #(
  parameter int WIDTH  = 40,
  parameter int STAGES = 4,
  parameter int ADDR_W = 4
) (
  input  logic             wr_clk,
  input  logic             wr_rst,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  input  logic             rd_clk,
  input  logic             rd_rst,
  output logic             rd_valid,
  input  logic             rd_ready,
  output logic [WIDTH-1:0] rd_data,
  output logic             link_up_rd
);

  localparam int LAST  = STAGES - 1;
  localparam int DEPTH = 1 << ADDR_W;

  logic              request_valid [STAGES];
  logic              request_epoch [STAGES];
  logic [WIDTH-1:0]  request_data  [STAGES];
  logic              return_up     [STAGES];
  logic              return_epoch  [STAGES];
  logic [ADDR_W:0]   return_freed  [STAGES];

  logic              session, session_epoch, room, send;
  logic [ADDR_W:0]   sent;
  logic              write_up, write_epoch, write_link, write_ready, push;
  logic [ADDR_W:0]   written, level;

  // sender
  logic rst_sender, rst_writer;

  reset_copy sender_reset (.clk(wr_clk), .rst_in(wr_rst), .rst_out(rst_sender));
  reset_copy writer_reset (.clk(wr_clk), .rst_in(wr_rst), .rst_out(rst_writer));

  assign send     = in_valid && room;
  assign in_ready = room;

  always_ff @(posedge wr_clk or posedge rst_sender) begin
    if (rst_sender) begin
      for (int i = 0; i < STAGES; i++) begin
        request_valid[i] <= 1'b0;
        return_up[i]     <= 1'b0;
      end
      session <= 1'b0;
      room    <= 1'b0;
      sent    <= '0;
    end else begin
      request_valid[0] <= send;
      for (int i = 1; i < STAGES; i++) begin
        request_valid[i] <= request_valid[i-1];
        return_up[i]     <= return_up[i-1];
      end
      return_up[0] <= write_up;

      if (!return_up[LAST] || (session && return_epoch[LAST] != session_epoch)) begin
        session <= 1'b0;
        room    <= 1'b0;
        sent    <= '0;
      end else if (!session) begin
        session <= 1'b1;
      end else begin
        sent <= sent + (ADDR_W + 1)'(send);
        room <= (ADDR_W + 1)'(sent + (ADDR_W + 1)'(send) - return_freed[LAST]) < (ADDR_W + 1)'(DEPTH);
      end
    end
  end

  always_ff @(posedge wr_clk) begin
    if (!session) session_epoch <= return_epoch[LAST];
    request_epoch[0] <= session_epoch;
    request_data[0]  <= in_data;
    for (int i = 1; i < STAGES; i++) begin
      request_epoch[i] <= request_epoch[i-1];
      request_data[i]  <= request_data[i-1];
      return_epoch[i]  <= return_epoch[i-1];
      return_freed[i]  <= return_freed[i-1];
    end
  end

  // write side, beside the reader
  assign push = request_valid[LAST] && request_epoch[LAST] == write_epoch && write_up;

  always_ff @(posedge wr_clk or posedge rst_writer) begin
    if (rst_writer) begin
      write_up    <= 1'b0;
      write_epoch <= 1'b0;
      written     <= '0;
    end else begin
      write_up <= write_link;
      if (write_link && !write_up) write_epoch <= !write_epoch;
      written  <= write_link ? written + (ADDR_W + 1)'(push && write_ready) : '0;
    end
  end

  always_ff @(posedge wr_clk) begin
    return_epoch[0] <= write_epoch;
    return_freed[0] <= written - level;
  end

`ifndef SYNTHESIS
  always_ff @(posedge wr_clk)
    if (push && write_link && !write_ready) $error("mem_request_link: request FIFO overflow");
`endif

  async_fifo #(.WIDTH(WIDTH), .ADDR_W(ADDR_W)) fifo (
    .wr_clk(wr_clk), .wr_rst(rst_writer),
    .wr_valid(push), .wr_ready(write_ready), .wr_data(request_data[LAST]),
    .wr_level(level),
    .rd_clk(rd_clk), .rd_rst(rd_rst),
    .rd_valid(rd_valid), .rd_ready(rd_ready), .rd_data(rd_data),
    .link_up_wr(write_link), .link_up_rd(link_up_rd)
  );

endmodule
