// Descriptor ring of one port: written by the scheduler, read at random in tx.
// Writes reach the ring memory through two sched-domain stages, with the watermarks
// beside them so both keep their order, and the sched side learns the freed
// pointer through two stages back. Each link session has an epoch bit that steps
// when the link comes up, and a write tagged with another epoch is dropped.
module tx_ring
  import jcr_pkg::*;
(
  input  logic                  clk_sched,
  input  logic                  rst_sched,
  input  logic                  wr_valid,
  input  logic                  wr_epoch,
  input  ring_entry_t           wr_entry,
  input  logic                  wm_valid,
  input  logic [TIME_W-1:0]     wm_value,
  input  logic [LOADS_W-1:0]    wm_loads,
  output logic                  sched_up,
  output logic                  sched_epoch,
  output logic [RING_PTR_W:0]   sched_freed,

  input  logic                  clk_tx,
  input  logic                  rst_tx,
  input  logic [RING_PTR_W-1:0] rd_index,
  output ring_entry_t           rd_entry,
  output logic [RING_PTR_W:0]   wr_ptr_tx,
  input  logic [RING_PTR_W:0]   free_ptr,
  input  logic [RING_PTR_W:0]   load_ptr,
  output logic [TIME_W-1:0]     watermark,
  output logic [LOADS_W-1:0]    watermark_loads,
  output logic                  link_ready
);

  localparam int PW = RING_PTR_W + 1;

  // The tx side takes the port's flush reset, already a local register, and
  // only the sched side needs a copy of its own.
  logic rst_sched_local;

  reset_copy sched_reset (.clk(clk_sched), .rst_in(rst_sched), .rst_out(rst_sched_local));

  logic ready_s, clear_s, ready_t, clear_t;

  xdom_link link (
    .clk_a(clk_sched), .rst_a(rst_sched_local), .ready_a(ready_s), .clear_a(clear_s),
    .clk_b(clk_tx),    .rst_b(rst_tx),          .ready_b(ready_t), .clear_b(clear_t)
  );

  assign link_ready = ready_t;

  // write link from the scheduler
  typedef struct packed {
    logic              valid;
    logic              epoch;
    logic              wm_valid;
    logic [TIME_W-1:0] wm_value;
    logic [LOADS_W-1:0] wm_loads;
  } write_ctrl_t;

  // Every ring gets the same entry bus, so the stages are kept, or synthesis
  // merges the four rings' stages into one that drives all of them.
  (* keep *) write_ctrl_t ctrl_mid, ctrl_near;
  (* keep *) ring_entry_t entry_mid, entry_near;

  always_ff @(posedge clk_sched or posedge rst_sched_local) begin
    if (rst_sched_local) begin
      ctrl_mid.valid     <= 1'b0;
      ctrl_mid.wm_valid  <= 1'b0;
      ctrl_near.valid    <= 1'b0;
      ctrl_near.wm_valid <= 1'b0;
    end else begin
      ctrl_mid.valid     <= wr_valid;
      ctrl_mid.wm_valid  <= wm_valid;
      ctrl_near.valid    <= ctrl_mid.valid;
      ctrl_near.wm_valid <= ctrl_mid.wm_valid;
    end
  end

  always_ff @(posedge clk_sched) begin
    ctrl_mid.epoch     <= wr_epoch;
    ctrl_mid.wm_value  <= wm_value;
    ctrl_mid.wm_loads  <= wm_loads;
    entry_mid          <= wr_entry;
    ctrl_near.epoch    <= ctrl_mid.epoch;
    ctrl_near.wm_value <= ctrl_mid.wm_value;
    ctrl_near.wm_loads <= ctrl_mid.wm_loads;
    entry_near         <= entry_mid;
  end

  // link sessions
  logic epoch, ready_q;

  always_ff @(posedge clk_sched or posedge rst_sched_local) begin
    if (rst_sched_local) begin
      epoch   <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_s;
      if (ready_s && !ready_q) epoch <= !epoch;
    end
  end

  // storage
  ring_entry_t entries [RING_DEPTH];
  logic [PW-1:0] wr_ptr, wr_ptr_next;
  logic          write;

  assign write       = ctrl_near.valid && ctrl_near.epoch == epoch && ready_s && ready_q;
  assign wr_ptr_next = write ? wr_ptr + 1'b1 : wr_ptr;

  always_ff @(posedge clk_sched) begin
    if (write) entries[wr_ptr[RING_PTR_W-1:0]] <= entry_near;
  end

  always_ff @(posedge clk_tx) rd_entry <= entries[rd_index];

  always_ff @(posedge clk_sched or posedge rst_sched_local) begin
    if (rst_sched_local) wr_ptr <= '0;
    else if (clear_s) wr_ptr <= '0;
    else              wr_ptr <= wr_ptr_next;
  end

  // pointer crossings
  logic [PW-1:0] free_sched;

  gray_pointer_sync #(.WIDTH(PW)) write_pointer (
    .from_clk(clk_sched), .from_rst(rst_sched_local), .from_clear(clear_s), .from_ptr(wr_ptr_next),
    .to_clk(clk_tx), .to_rst(rst_tx), .to_clear(clear_t || !ready_t), .to_ptr(wr_ptr_tx)
  );

  gray_pointer_sync #(.WIDTH(PW)) read_pointer (
    .from_clk(clk_tx), .from_rst(rst_tx), .from_clear(clear_t || !ready_t), .from_ptr(free_ptr),
    .to_clk(clk_sched), .to_rst(rst_sched_local), .to_clear(clear_s), .to_ptr(free_sched)
  );

  // status link back to the scheduler, with the same two stages
  logic          up_near, up_mid, epoch_near, epoch_mid;
  logic [PW-1:0] freed_near, freed_mid;

  always_ff @(posedge clk_sched or posedge rst_sched_local) begin
    if (rst_sched_local) begin
      up_near    <= 1'b0;
      up_mid     <= 1'b0;
      epoch_near <= 1'b0;
      epoch_mid  <= 1'b0;
      freed_near <= '0;
      freed_mid  <= '0;
    end else begin
      up_near    <= ready_s && ready_q;
      epoch_near <= epoch;
      freed_near <= free_sched;
      up_mid     <= up_near;
      epoch_mid  <= epoch_near;
      freed_mid  <= freed_near;
    end
  end

  assign sched_up    = up_mid;
  assign sched_epoch = epoch_mid;
  assign sched_freed = freed_mid;

  // Watermarks keep only the newest value with the write index that follows it.
  // A value sent while the FIFO is full waits in wm_hold, so none is lost for long.
  localparam int WM_W = TIME_W + LOADS_W + PW;

  logic            wm_hold_valid;
  logic [WM_W-1:0] wm_hold;
  logic            wm_fifo_ready;

  always_ff @(posedge clk_sched or posedge rst_sched_local) begin
    if (rst_sched_local) begin
      wm_hold_valid <= 1'b0;
      wm_hold       <= '0;
    end else if (clear_s) begin
      wm_hold_valid <= 1'b0;
    end else if (ctrl_near.wm_valid) begin
      wm_hold_valid <= 1'b1;
      wm_hold       <= {ctrl_near.wm_value, ctrl_near.wm_loads, wr_ptr_next};
    end else if (wm_fifo_ready) begin
      wm_hold_valid <= 1'b0;
    end
  end

  logic            wm_rd_valid, wm_rd_ready;
  logic [WM_W-1:0] wm_rd_data;

  /* verilator lint_off PINCONNECTEMPTY */
  async_fifo #(.WIDTH(WM_W), .ADDR_W(2)) wm_fifo (
    .wr_clk(clk_sched), .wr_rst(rst_sched_local),
    .wr_valid(wm_hold_valid), .wr_ready(wm_fifo_ready), .wr_data(wm_hold), .wr_level(),
    .rd_clk(clk_tx), .rd_rst(rst_tx),
    .rd_valid(wm_rd_valid), .rd_ready(wm_rd_ready), .rd_data(wm_rd_data),
    .link_up_wr(), .link_up_rd()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // A watermark applies once the loader has taken every entry written before it.
  logic [PW-1:0] wm_distance;

  assign wm_distance = load_ptr - wm_rd_data[PW-1:0];
  assign wm_rd_ready = wm_rd_valid && !wm_distance[PW-1];

  always_ff @(posedge clk_tx or posedge rst_tx) begin
    if (rst_tx) {watermark, watermark_loads} <= '0;
    else if (!ready_t) {watermark, watermark_loads} <= '0;
    else if (wm_rd_ready) {watermark, watermark_loads} <= wm_rd_data[WM_W-1:PW];
  end

endmodule
