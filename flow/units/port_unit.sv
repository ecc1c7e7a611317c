// One port's transmit and receive side, as placed in its region, for out-of-context timing
module port_unit
  import jcr_pkg::*;
(
  input  logic                  clk_sched,
  input  logic                  rst_sched,
  input  logic                  ring_wr_valid,
  input  logic                  ring_wr_epoch,
  input  ring_entry_t           ring_wr_entry,
  output logic                  ring_up,
  output logic                  ring_epoch,
  output logic [RING_PTR_W:0]   ring_freed,
  input  logic                  wm_valid,
  input  logic [TIME_W-1:0]     wm_value,
  input  logic [LOADS_W-1:0]    wm_loads,

  input  logic                  clk_tx,
  input  logic                  rst_tx,
  input  logic                  flush,
  input  logic                  time_copy_load,
  input  logic [TICK_W-1:0]     time_copy_tick,
  input  logic [2:0]            phase,
  input  logic                  gigabit,
  input  logic                  tx_enable,
  input  logic                  rx_clock_present,

  output logic                  line_req_valid,
  input  logic                  line_req_ready,
  output logic [20:0]           line_req_line,
  output logic [1:0]            line_req_first_unit,
  output logic [1:0]            line_req_unit_count,
  output logic [9:0]            line_req_buf_unit,
  output logic [4:0]            line_req_slot,

  input  logic                  clk_mem,
  input  logic                  rst_mem,
  input  logic                  buf_wr_en,
  input  logic [11:0]           buf_wr_addr,
  input  logic [31:0]           buf_wr_data,
  input  logic                  line_retired,

  output port_word_t            plan_out,
  input  decision_t             decision,
  output logic [2:0]            status,
  output logic                  sending,
  output logic                  tag_mismatch,

  input  logic                  profile_valid,
  input  logic                  profile_write,
  input  logic [8:0]            profile_word,
  input  logic [31:0]           profile_wdata,
  output logic                  profile_answered,
  output logic [31:0]           profile_rdata,
  input  logic                  partner_claim,
  input  logic [9:0]            partner_addr,
  output logic [15:0]           partner_data,

  output logic                  rgmii_txc,
  output logic                  rgmii_tx_ctl,
  output logic [3:0]            rgmii_txd,

  input  logic                  clk_rx,
  input  logic                  rst_rx,
  input  logic                  reset_clears,
  input  logic                  rgmii_rx_ctl,
  input  logic [3:0]            rgmii_rxd,
  input  logic [63:0]           now_ns,
  input  logic                  time_valid,
  input  logic                  reg_valid,
  input  reg_req_t              reg_req,
  output logic                  reg_resp_valid,
  output reg_resp_t             reg_resp
);

  logic        link_up, rx_gigabit, pause_valid;
  logic [15:0] pause_quanta;

  // the profile table of the port's side, shared with the partner port
  logic        profile_claim;
  logic [9:0]  profile_addr;
  logic [15:0] profile_data;

  tx_profile profiles (
    .clk(clk_tx), .rst(rst_tx),
    .host_valid(profile_valid), .host_write(profile_write), .host_word(profile_word),
    .host_wdata(profile_wdata), .host_answered(profile_answered), .host_rdata(profile_rdata),
    .claim({partner_claim, profile_claim}), .read_addr({partner_addr, profile_addr}),
    .read_data({partner_data, profile_data})
  );

  rx_port receive (
    .clk(clk_rx), .rst(rst_rx), .reset_clears(reset_clears),
    .rgmii_rx_ctl(rgmii_rx_ctl), .rgmii_rxd(rgmii_rxd),
    .now_ns(now_ns), .time_valid(time_valid),
    .reg_valid(reg_valid), .reg_req(reg_req), .reg_resp_valid(reg_resp_valid), .reg_resp(reg_resp),
    .link_up(link_up), .gigabit(rx_gigabit), .pause_valid(pause_valid), .pause_quanta(pause_quanta)
  );

  tx_port transmit (
    .clk_sched(clk_sched), .rst_sched(rst_sched),
    .ring_wr_valid(ring_wr_valid), .ring_wr_epoch(ring_wr_epoch), .ring_wr_entry(ring_wr_entry),
    .ring_up(ring_up), .ring_epoch(ring_epoch), .ring_freed(ring_freed),
    .wm_valid(wm_valid), .wm_value(wm_value), .wm_loads(wm_loads),
    .clk_tx(clk_tx), .rst_tx(rst_tx), .flush(flush),
    .time_copy_load(time_copy_load), .time_copy_tick(time_copy_tick),
    .phase(phase), .gigabit(gigabit), .tx_enable(tx_enable),
    .clk_rx(clk_rx), .rst_rx(rst_rx), .link_up_rx(link_up), .gigabit_rx(rx_gigabit),
    .pause_valid_rx(pause_valid), .pause_quanta_rx(pause_quanta), .rx_clock_present(rx_clock_present),
    .line_req_valid(line_req_valid), .line_req_ready(line_req_ready), .line_req_line(line_req_line),
    .line_req_first_unit(line_req_first_unit), .line_req_unit_count(line_req_unit_count),
    .line_req_buf_unit(line_req_buf_unit), .line_req_slot(line_req_slot),
    .clk_mem(clk_mem), .rst_mem(rst_mem),
    .buf_wr_en(buf_wr_en), .buf_wr_addr(buf_wr_addr), .buf_wr_data(buf_wr_data), .line_retired(line_retired),
    .plan_out(plan_out), .decision(decision),
    .profile_claim(profile_claim), .profile_addr(profile_addr), .profile_data(profile_data),
    .status(status), .sending(sending), .tag_mismatch(tag_mismatch),
    .rgmii_txc(rgmii_txc), .rgmii_tx_ctl(rgmii_tx_ctl), .rgmii_txd(rgmii_txd)
  );

endmodule
