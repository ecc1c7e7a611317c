// Descriptor ring of one port: written by the scheduler, read at random in tx
module tx_ring
  import jcr_pkg::*;
(
  input  logic                  clk_sched,
  input  logic                  rst_sched,
  input  logic                  wr_valid,
  output logic                  wr_ready,
  input  ring_entry_t           wr_entry,
  input  logic                  wm_valid,
  input  logic [TIME_W-1:0]     wm_value,

  input  logic                  clk_tx,
  input  logic                  rst_tx,
  input  logic [RING_PTR_W-1:0] rd_index,
  output ring_entry_t           rd_entry,
  output logic [RING_PTR_W:0]   wr_ptr_tx,
  input  logic [RING_PTR_W:0]   free_ptr,
  input  logic [RING_PTR_W:0]   load_ptr,
  output logic [TIME_W-1:0]     watermark,
  output logic                  link_ready
);

  localparam int PW = RING_PTR_W + 1;

  function automatic logic [PW-1:0] to_gray(input logic [PW-1:0] b);
    return b ^ (b >> 1);
  endfunction

  function automatic logic [PW-1:0] from_gray(input logic [PW-1:0] g);
    logic [PW-1:0] b;
    b[PW-1] = g[PW-1];
    for (int i = PW - 2; i >= 0; i--) b[i] = b[i+1] ^ g[i];
    return b;
  endfunction

  logic ready_s, clear_s, ready_t, clear_t;

  xdom_link link (
    .clk_a(clk_sched), .rst_a(rst_sched), .ready_a(ready_s), .clear_a(clear_s),
    .clk_b(clk_tx),    .rst_b(rst_tx),    .ready_b(ready_t), .clear_b(clear_t)
  );

  assign link_ready = ready_t;

  // storage
  ring_entry_t entries [RING_DEPTH];
  logic [PW-1:0] wr_ptr;

  always_ff @(posedge clk_sched) begin
    if (wr_valid && wr_ready) entries[wr_ptr[RING_PTR_W-1:0]] <= wr_entry;
  end

  always_ff @(posedge clk_tx) rd_entry <= entries[rd_index];

  // sched side, with the returned pointer decoded into a register to keep the
  // Gray decode off the write path
  logic [PW-1:0] wr_gray, free_gray, free_sched;
  (* keep *) logic [PW-1:0] free_gray_sync [2];
  logic [PW-1:0] level;

  always_ff @(posedge clk_sched or posedge rst_sched) begin
    if (rst_sched) begin
      free_gray_sync[0] <= '0;
      free_gray_sync[1] <= '0;
      free_sched        <= '0;
    end else if (clear_s) begin
      free_gray_sync[0] <= '0;
      free_gray_sync[1] <= '0;
      free_sched        <= '0;
    end else begin
      free_gray_sync[0] <= free_gray;
      free_gray_sync[1] <= free_gray_sync[0];
      free_sched        <= from_gray(free_gray_sync[1]);
    end
  end

  // The room check is registered and keeps one entry spare, so a write in the
  // cycle it is computed cannot fill the ring behind it.
  logic room;

  assign level = wr_ptr - free_sched;

  always_ff @(posedge clk_sched or posedge rst_sched) begin
    if (rst_sched) room <= 1'b0;
    else           room <= level < PW'(RING_DEPTH - 1);
  end

  assign wr_ready = ready_s && room;

  always_ff @(posedge clk_sched or posedge rst_sched) begin
    if (rst_sched) begin
      wr_ptr  <= '0;
      wr_gray <= '0;
    end else if (clear_s) begin
      wr_ptr  <= '0;
      wr_gray <= '0;
    end else if (wr_valid && wr_ready) begin
      wr_ptr  <= wr_ptr + 1'b1;
      wr_gray <= to_gray(wr_ptr + 1'b1);
    end
  end

  // Watermarks keep only the newest value with the write index that follows it.
  // A value sent while the FIFO is full waits in wm_hold, so none is lost for long.
  localparam int WM_W = TIME_W + PW;

  logic            wm_hold_valid;
  logic [WM_W-1:0] wm_hold;
  logic            wm_fifo_ready;

  always_ff @(posedge clk_sched or posedge rst_sched) begin
    if (rst_sched) begin
      wm_hold_valid <= 1'b0;
      wm_hold       <= '0;
    end else if (clear_s) begin
      wm_hold_valid <= 1'b0;
    end else if (wm_valid) begin
      wm_hold_valid <= 1'b1;
      wm_hold       <= {wm_value, wr_ptr + PW'(wr_valid && wr_ready)};
    end else if (wm_fifo_ready) begin
      wm_hold_valid <= 1'b0;
    end
  end

  logic            wm_rd_valid, wm_rd_ready;
  logic [WM_W-1:0] wm_rd_data;

  /* verilator lint_off PINCONNECTEMPTY */
  async_fifo #(.WIDTH(WM_W), .ADDR_W(2)) wm_fifo (
    .wr_clk(clk_sched), .wr_rst(rst_sched),
    .wr_valid(wm_hold_valid), .wr_ready(wm_fifo_ready), .wr_data(wm_hold), .wr_level(),
    .rd_clk(clk_tx), .rd_rst(rst_tx),
    .rd_valid(wm_rd_valid), .rd_ready(wm_rd_ready), .rd_data(wm_rd_data),
    .link_up_wr(), .link_up_rd()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // tx side
  (* keep *) logic [PW-1:0] wr_gray_sync [2];

  always_ff @(posedge clk_tx or posedge rst_tx) begin
    if (rst_tx) begin
      wr_gray_sync[0] <= '0;
      wr_gray_sync[1] <= '0;
      wr_ptr_tx       <= '0;
      free_gray       <= '0;
    end else if (clear_t || !ready_t) begin
      wr_gray_sync[0] <= '0;
      wr_gray_sync[1] <= '0;
      wr_ptr_tx       <= '0;
      free_gray       <= '0;
    end else begin
      wr_gray_sync[0] <= wr_gray;
      wr_gray_sync[1] <= wr_gray_sync[0];
      wr_ptr_tx       <= from_gray(wr_gray_sync[1]);
      free_gray       <= to_gray(free_ptr);
    end
  end

  // A watermark applies once the loader has taken every entry written before it.
  logic [PW-1:0] wm_distance;

  assign wm_distance = load_ptr - wm_rd_data[PW-1:0];
  assign wm_rd_ready = wm_rd_valid && !wm_distance[PW-1];

  always_ff @(posedge clk_tx or posedge rst_tx) begin
    if (rst_tx) watermark <= '0;
    else if (!ready_t) watermark <= '0;
    else if (wm_rd_ready) watermark <= wm_rd_data[WM_W-1:PW];
  end

endmodule
