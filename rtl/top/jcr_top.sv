// Top level of the capture-replay tester
module jcr_top
  import jcr_pkg::*;
#(
  parameter logic [NUM_PORTS-1:0] TX_EXTRA_STAGE = '0
) (
  input  logic        clk_ref,
  // verilator lint_off UNUSEDSIGNAL
  input  logic        ref_in,
  // verilator lint_on UNUSEDSIGNAL

  input  logic        usb_clk,
  inout  wire  [7:0]  usb_d,
  input  logic        usb_rxf_n,
  input  logic        usb_txe_n,
  output logic        usb_rd_n,
  output logic        usb_wr_n,
  output logic        usb_oe_n,

  output logic        sdr_a_clk,
  output logic        sdr_a_cke,
  output logic        sdr_a_ras_n,
  output logic        sdr_a_cas_n,
  output logic        sdr_a_we_n,
  output logic [1:0]  sdr_a_ba,
  output logic [12:0] sdr_a_a,
  output logic [3:0]  sdr_a_dqm,
  inout  wire  [31:0] sdr_a_dq,

  output logic        sdr_b_clk,
  output logic        sdr_b_cke,
  output logic        sdr_b_ras_n,
  output logic        sdr_b_cas_n,
  output logic        sdr_b_we_n,
  output logic [1:0]  sdr_b_ba,
  output logic [12:0] sdr_b_a,
  output logic [3:0]  sdr_b_dqm,
  inout  wire  [31:0] sdr_b_dq,

  output logic [3:0]  rgmii_txc,
  output logic [3:0]  rgmii_tx_ctl,
  output logic [15:0] rgmii_txd,
  input  logic [3:0]  rgmii_rxc,
  input  logic [3:0]  rgmii_rx_ctl,
  input  logic [15:0] rgmii_rxd,

  output logic [3:0]  phy_reset_n,
  input  logic [3:0]  phy_int_n,
  output logic [1:0]  mdc,
  inout  wire  [1:0]  mdio
);

  localparam int NUM_REMOTE = 7;
  localparam int DOMAIN_TX = 0;
  localparam int DOMAIN_SCHED = 1;
  localparam int DOMAIN_MEM = 2;
  localparam int DOMAIN_RX0 = 3;

  // clocks
  logic       clk_tx, clk_mem, clk_mem_shift, clk_sched, clk_host;
  logic       clk_rx [NUM_PORTS];
  logic [2:0] pll_locked;

  clocks clock_gen (
    .clk_ref(clk_ref), .usb_clk(usb_clk), .rgmii_rxc(rgmii_rxc),
    .clk_tx(clk_tx), .clk_mem(clk_mem), .clk_mem_shift(clk_mem_shift),
    .clk_sched(clk_sched), .clk_host(clk_host), .clk_rx(clk_rx),
    .pll_locked(pll_locked)
  );

  // resets
  logic       rst_time, rst_tx, rst_mem, rst_sched, rst_host;
  logic       rst_rx [NUM_PORTS];
  logic [6:0] soft_reset, domain_in_reset;
  logic [3:0] rx_clock_present;
  logic       flush_sched_ref, flush_tx_ref, ring_clear_ref;

  reset_ctrl resets (
    .clk_ref(clk_ref), .clk_tx(clk_tx), .clk_mem(clk_mem), .clk_sched(clk_sched),
    .clk_host(clk_host), .clk_rx(clk_rx),
    .pll_locked(pll_locked), .soft_reset(soft_reset),
    .rst_time(rst_time), .rst_tx(rst_tx), .rst_mem(rst_mem),
    .rst_sched(rst_sched), .rst_host(rst_host), .rst_rx(rst_rx),
    .domain_in_reset(domain_in_reset), .rx_clock_present(rx_clock_present),
    .flush_sched(flush_sched_ref), .flush_tx(flush_tx_ref), .ring_clear(ring_clear_ref)
  );

  logic [NUM_PORTS-1:0] rx_reset_clears;

  rx_reset_kind rx_kind (
    .clk_ref(clk_ref), .soft_reset(soft_reset[DOMAIN_RX0 +: NUM_PORTS]),
    .port_in_reset(domain_in_reset[DOMAIN_RX0 +: NUM_PORTS]), .clears(rx_reset_clears)
  );

  // time base crossings
  logic [TICK_W-1:0] tick, tick_sched;
  logic [TICK_W-1:0] tick_rx [NUM_PORTS];
  logic              time_valid_tx, time_valid_sched;
  logic [LOADS_W-1:0] time_loads_tx, time_loads_sched;
  logic              time_valid_rx [NUM_PORTS];
  logic [TIME_W-1:0] now_sched;
  logic [TIME_W-1:0] now_rx [NUM_PORTS];

  // Each crossing encodes the count in a register beside the time base and
  // passes it through a middle register, so its last tx register can sit with
  // its destination. The two stages add two tx cycles to the count.
  gray_count_sync #(.WIDTH(TICK_W), .SOURCE_STAGES(2)) time_to_sched (
    .src_clk(clk_tx), .src_rst(rst_time), .src_count(tick),
    .dst_clk(clk_sched), .dst_rst(rst_sched), .dst_count(tick_sched)
  );

  assign now_sched = {tick_sched, 3'b000};

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_time_rx
    gray_count_sync #(.WIDTH(TICK_W), .SOURCE_STAGES(2)) time_to_rx (
      .src_clk(clk_tx), .src_rst(rst_time), .src_count(tick),
      .dst_clk(clk_rx[p]), .dst_rst(rst_rx[p]), .dst_count(tick_rx[p])
    );

    assign now_rx[p] = {tick_rx[p], 3'b000};

    logic rst_valid_rx;

    reset_copy valid_rx_reset (.clk(clk_rx[p]), .rst_in(rst_rx[p]), .rst_out(rst_valid_rx));

    sync_bits valid_to_rx (.clk(clk_rx[p]), .rst(rst_valid_rx), .d(time_valid_tx), .q(time_valid_rx[p]));
  end

  // level crossings
  // The rings empty on a tx or mem reset, and the slip loop walks what it
  // snooped of them for the stream ends they held.
  logic                 flush_sched, flush_tx, rings_cleared;
  logic [NUM_PORTS-1:0] port_gigabit_tx, port_gigabit_sched;
  logic                 rst_sched_levels, rst_tx_levels, rst_loads_sched;

  reset_copy sched_levels_reset (.clk(clk_sched), .rst_in(rst_sched), .rst_out(rst_sched_levels));
  reset_copy loads_reset        (.clk(clk_sched), .rst_in(rst_sched), .rst_out(rst_loads_sched));
  reset_copy tx_levels_reset    (.clk(clk_tx),    .rst_in(rst_tx),    .rst_out(rst_tx_levels));

  sync_bits #(.WIDTH(3)) sched_levels (
    .clk(clk_sched), .rst(rst_sched_levels),
    .d({flush_sched_ref, time_valid_tx, ring_clear_ref}),
    .q({flush_sched, time_valid_sched, rings_cleared})
  );

  // The count of time-base loads is read only while time valid is low, long
  // after the count has settled.
  sync_bits #(.WIDTH(LOADS_W)) loads_to_sched (
    .clk(clk_sched), .rst(rst_loads_sched), .d(time_loads_tx), .q(time_loads_sched)
  );

  sync_bits #(.WIDTH(NUM_PORTS)) gigabit_to_sched (
    .clk(clk_sched), .rst(rst_sched_levels), .d(port_gigabit_tx), .q(port_gigabit_sched)
  );

  sync_bits tx_levels (.clk(clk_tx), .rst(rst_tx_levels), .d(flush_tx_ref), .q(flush_tx));

  // register bus
  logic      domain_clk [NUM_REMOTE];
  logic      domain_rst [NUM_REMOTE];
  logic      domain_reg_valid [NUM_REMOTE];
  reg_req_t  domain_reg_req [NUM_REMOTE];
  logic      domain_reg_resp_valid [NUM_REMOTE];
  reg_resp_t domain_reg_resp [NUM_REMOTE];

  assign domain_clk[DOMAIN_TX]    = clk_tx;
  assign domain_clk[DOMAIN_SCHED] = clk_sched;
  assign domain_clk[DOMAIN_MEM]   = clk_mem;
  assign domain_rst[DOMAIN_TX]    = rst_tx;
  assign domain_rst[DOMAIN_SCHED] = rst_sched;
  assign domain_rst[DOMAIN_MEM]   = rst_mem;

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_rx_domain
    assign domain_clk[DOMAIN_RX0+p] = clk_rx[p];
    assign domain_rst[DOMAIN_RX0+p] = rst_rx[p];
  end

  // host
  logic        loader_cmd_valid, loader_cmd_ready, loader_cmd_write;
  logic [24:0] loader_cmd_word_addr;
  logic [15:0] loader_cmd_words;
  logic        loader_wdata_valid, loader_wdata_ready;
  logic [31:0] loader_wdata;
  logic        loader_rdata_valid, loader_rdata_ready;
  logic [31:0] loader_rdata;
  logic        loader_done_valid, loader_done_ready;

  host_top host (
    .clk(clk_host), .rst(rst_host),
    .usb_d(usb_d), .usb_rxf_n(usb_rxf_n), .usb_txe_n(usb_txe_n),
    .usb_rd_n(usb_rd_n), .usb_wr_n(usb_wr_n), .usb_oe_n(usb_oe_n),
    .domain_clk(domain_clk), .domain_rst(domain_rst),
    .domain_reg_valid(domain_reg_valid), .domain_reg_req(domain_reg_req),
    .domain_reg_resp_valid(domain_reg_resp_valid), .domain_reg_resp(domain_reg_resp),
    .domain_in_reset_ref(domain_in_reset), .rx_clock_present_ref(rx_clock_present),
    .pll_locked_async(pll_locked), .soft_reset(soft_reset),
    .phy_reset_n(phy_reset_n), .phy_int_n(phy_int_n), .mdc(mdc), .mdio(mdio),
    .loader_cmd_valid(loader_cmd_valid), .loader_cmd_ready(loader_cmd_ready),
    .loader_cmd_write(loader_cmd_write), .loader_cmd_word_addr(loader_cmd_word_addr),
    .loader_cmd_words(loader_cmd_words),
    .loader_wdata_valid(loader_wdata_valid), .loader_wdata_ready(loader_wdata_ready),
    .loader_wdata(loader_wdata),
    .loader_rdata_valid(loader_rdata_valid), .loader_rdata_ready(loader_rdata_ready),
    .loader_rdata(loader_rdata),
    .loader_done_valid(loader_done_valid), .loader_done_ready(loader_done_ready)
  );

  // scheduler and slip loop
  logic         slip_reg_valid, slip_reg_resp_valid;
  reg_req_t     slip_reg_req;
  reg_resp_t    slip_reg_resp;
  logic         desc_req_valid, desc_req_ready, desc_rsp_valid, desc_rsp_ready;
  logic [22:0]  desc_req_addr;
  logic [15:0]  desc_req_tag, desc_rsp_tag;
  logic [127:0] desc_rsp_data;
  logic         ring_wr_valid [NUM_PORTS];
  logic         ring_wr_epoch [NUM_PORTS];
  ring_entry_t  ring_wr_entry [NUM_PORTS];
  logic         ring_up [NUM_PORTS];
  logic         ring_epoch [NUM_PORTS];
  logic [RING_PTR_W:0] ring_freed [NUM_PORTS];
  logic         wm_valid [NUM_PORTS];
  logic [TIME_W-1:0] wm_value [NUM_PORTS];
  logic [LOADS_W-1:0] wm_loads;
  logic         config_locked;
  logic [NUM_PORTS-1:0] ring_idle;
  logic [7:0]   group_map;
  logic         post_valid [NUM_PORTS];
  logic         post_ready [NUM_PORTS];
  launch_post_t post [NUM_PORTS];
  logic         rep_valid, rep_ready;
  launch_report_t rep;
  logic         lost_valid [NUM_PORTS];
  lost_end_t    lost_end [NUM_PORTS];
  logic         lost_taken [NUM_PORTS];
  logic [NUM_PORTS-1:0] lost_busy;

  sched_top scheduler (
    .clk(clk_sched), .rst(rst_sched), .flush_level(flush_sched),
    .now_ns(now_sched), .time_valid(time_valid_sched), .time_loads(time_loads_sched),
    .reg_valid(domain_reg_valid[DOMAIN_SCHED]), .reg_req(domain_reg_req[DOMAIN_SCHED]),
    .reg_resp_valid(domain_reg_resp_valid[DOMAIN_SCHED]), .reg_resp(domain_reg_resp[DOMAIN_SCHED]),
    .slip_reg_valid(slip_reg_valid), .slip_reg_req(slip_reg_req),
    .slip_reg_resp_valid(slip_reg_resp_valid), .slip_reg_resp(slip_reg_resp),
    .desc_req_valid(desc_req_valid), .desc_req_ready(desc_req_ready),
    .desc_req_addr(desc_req_addr), .desc_req_tag(desc_req_tag),
    .desc_rsp_valid(desc_rsp_valid), .desc_rsp_ready(desc_rsp_ready),
    .desc_rsp_tag(desc_rsp_tag), .desc_rsp_data(desc_rsp_data),
    .ring_wr_valid(ring_wr_valid), .ring_wr_epoch(ring_wr_epoch), .ring_wr_entry(ring_wr_entry),
    .ring_up(ring_up), .ring_epoch(ring_epoch), .ring_freed(ring_freed),
    .wm_valid(wm_valid), .wm_value(wm_value), .wm_loads(wm_loads), .ring_idle(ring_idle),
    .lost_valid(lost_valid), .lost_end(lost_end), .lost_taken(lost_taken), .lost_busy(lost_busy),
    .config_locked(config_locked), .group_map(group_map)
  );

  slip_loop slip (
    .clk(clk_sched), .rst(rst_sched), .now_ns(now_sched),
    .ring_wr_valid(ring_wr_valid), .ring_wr_entry(ring_wr_entry),
    .wm_valid(wm_valid), .wm_value(wm_value), .ring_clear({NUM_PORTS{rings_cleared}}),
    .flush(flush_sched), .time_valid(time_valid_sched),
    .rep_valid(rep_valid), .rep_ready(rep_ready), .rep(rep),
    .group_map(group_map), .port_gigabit(port_gigabit_sched),
    .post_valid(post_valid), .post_ready(post_ready), .post(post),
    .reg_valid(slip_reg_valid), .reg_req(slip_reg_req),
    .reg_resp_valid(slip_reg_resp_valid), .reg_resp(slip_reg_resp),
    .ring_idle(ring_idle),
    .lost_valid(lost_valid), .lost_end(lost_end), .lost_taken(lost_taken), .lost_busy(lost_busy)
  );

  // memory
  logic        line_req_valid [NUM_PORTS];
  logic        line_req_ready [NUM_PORTS];
  logic [20:0] line_req_line [NUM_PORTS];
  logic [1:0]  line_req_first_unit [NUM_PORTS];
  logic [1:0]  line_req_unit_count [NUM_PORTS];
  logic [9:0]  line_req_buf_unit [NUM_PORTS];
  logic [4:0]  line_req_slot [NUM_PORTS];
  /* verilator lint_off MULTIDRIVEN */
  logic        buf_wr_en [NUM_PORTS];
  /* verilator lint_on MULTIDRIVEN */
  logic [11:0] buf_wr_addr [NUM_PORTS];
  logic [31:0] buf_wr_data [NUM_PORTS];
  logic        line_retired [NUM_PORTS];

  mem_top memory (
    .clk_mem(clk_mem), .clk_mem_shift(clk_mem_shift), .rst_mem(rst_mem),
    .reg_valid(domain_reg_valid[DOMAIN_MEM]), .reg_req(domain_reg_req[DOMAIN_MEM]),
    .reg_resp_valid(domain_reg_resp_valid[DOMAIN_MEM]), .reg_resp(domain_reg_resp[DOMAIN_MEM]),
    .clk_sched(clk_sched), .rst_sched(rst_sched),
    .desc_req_valid(desc_req_valid), .desc_req_ready(desc_req_ready),
    .desc_req_addr(desc_req_addr), .desc_req_tag(desc_req_tag),
    .desc_rsp_valid(desc_rsp_valid), .desc_rsp_ready(desc_rsp_ready),
    .desc_rsp_tag(desc_rsp_tag), .desc_rsp_data(desc_rsp_data),
    .clk_tx(clk_tx), .rst_tx(rst_tx),
    .line_req_valid(line_req_valid), .line_req_ready(line_req_ready),
    .line_req_line(line_req_line), .line_req_first_unit(line_req_first_unit),
    .line_req_unit_count(line_req_unit_count), .line_req_buf_unit(line_req_buf_unit),
    .line_req_slot(line_req_slot),
    .buf_wr_en(buf_wr_en), .buf_wr_addr(buf_wr_addr), .buf_wr_data(buf_wr_data),
    .line_retired(line_retired),
    .clk_host(clk_host), .rst_host(rst_host),
    .loader_cmd_valid(loader_cmd_valid), .loader_cmd_ready(loader_cmd_ready),
    .loader_cmd_write(loader_cmd_write), .loader_cmd_word_addr(loader_cmd_word_addr),
    .loader_cmd_words(loader_cmd_words),
    .loader_wdata_valid(loader_wdata_valid), .loader_wdata_ready(loader_wdata_ready),
    .loader_wdata(loader_wdata),
    .loader_rdata_valid(loader_rdata_valid), .loader_rdata_ready(loader_rdata_ready),
    .loader_rdata(loader_rdata),
    .loader_done_valid(loader_done_valid), .loader_done_ready(loader_done_ready),
    .sdr_a_clk(sdr_a_clk), .sdr_a_cke(sdr_a_cke), .sdr_a_ras_n(sdr_a_ras_n),
    .sdr_a_cas_n(sdr_a_cas_n), .sdr_a_we_n(sdr_a_we_n), .sdr_a_ba(sdr_a_ba),
    .sdr_a_a(sdr_a_a), .sdr_a_dqm(sdr_a_dqm), .sdr_a_dq(sdr_a_dq),
    .sdr_b_clk(sdr_b_clk), .sdr_b_cke(sdr_b_cke), .sdr_b_ras_n(sdr_b_ras_n),
    .sdr_b_cas_n(sdr_b_cas_n), .sdr_b_we_n(sdr_b_we_n), .sdr_b_ba(sdr_b_ba),
    .sdr_b_a(sdr_b_a), .sdr_b_dqm(sdr_b_dqm), .sdr_b_dq(sdr_b_dq)
  );

  // ports
  logic        link_up [NUM_PORTS];
  logic        pause_valid [NUM_PORTS];
  logic [15:0] pause_quanta [NUM_PORTS];
  logic        rx_present [NUM_PORTS];
  logic        txc [NUM_PORTS];
  logic        tx_ctl [NUM_PORTS];
  logic [3:0]  txd [NUM_PORTS];

  logic        rx_gigabit [NUM_PORTS];

  // The top-level testbench probes these by hierarchy.
  // verilator lint_off UNUSEDSIGNAL
  logic        launch_pulse [NUM_PORTS];
  logic        pause_applied [NUM_PORTS];
  logic        link_event [NUM_PORTS];
  // verilator lint_on UNUSEDSIGNAL

  tx_top #(.EXTRA_STAGE(TX_EXTRA_STAGE)) transmit (
    .clk_tx(clk_tx), .rst_tx(rst_tx), .rst_time(rst_time),
    .reg_valid(domain_reg_valid[DOMAIN_TX]), .reg_req(domain_reg_req[DOMAIN_TX]),
    .reg_resp_valid(domain_reg_resp_valid[DOMAIN_TX]), .reg_resp(domain_reg_resp[DOMAIN_TX]),
    .tick(tick), .time_valid(time_valid_tx), .time_loads(time_loads_tx),
    .clk_sched(clk_sched), .rst_sched(rst_sched),
    .ring_wr_valid(ring_wr_valid), .ring_wr_epoch(ring_wr_epoch), .ring_wr_entry(ring_wr_entry),
    .ring_up(ring_up), .ring_epoch(ring_epoch), .ring_freed(ring_freed),
    .wm_valid(wm_valid), .wm_value(wm_value), .wm_loads(wm_loads),
    .post_valid(post_valid), .post_ready(post_ready), .post(post),
    .rep_valid(rep_valid), .rep_ready(rep_ready), .rep(rep),
    .any_enabled(config_locked), .group_map(group_map),
    .flush(flush_tx),
    .line_req_valid(line_req_valid), .line_req_ready(line_req_ready),
    .line_req_line(line_req_line), .line_req_first_unit(line_req_first_unit),
    .line_req_unit_count(line_req_unit_count), .line_req_buf_unit(line_req_buf_unit),
    .line_req_slot(line_req_slot),
    .clk_mem(clk_mem), .rst_mem(rst_mem),
    .buf_wr_en(buf_wr_en), .buf_wr_addr(buf_wr_addr), .buf_wr_data(buf_wr_data),
    .line_retired(line_retired),
    .clk_rx(clk_rx), .rst_rx(rst_rx),
    .link_up(link_up), .rx_gigabit(rx_gigabit), .pause_valid(pause_valid), .pause_quanta(pause_quanta),
    .rx_clock_present(rx_present),
    .rgmii_txc(txc), .rgmii_tx_ctl(tx_ctl), .rgmii_txd(txd),
    .port_gigabit(port_gigabit_tx),
    .launch_pulse(launch_pulse), .pause_applied(pause_applied), .link_event(link_event)
  );

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port
    assign rx_present[p]         = rx_clock_present[p];
    assign rgmii_txc[p]          = txc[p];
    assign rgmii_tx_ctl[p]       = tx_ctl[p];
    assign rgmii_txd[4*p +: 4]   = txd[p];

    rx_port receive (
      .clk(clk_rx[p]), .rst(rst_rx[p]), .reset_clears(rx_reset_clears[p]),
      .rgmii_rx_ctl(rgmii_rx_ctl[p]), .rgmii_rxd(rgmii_rxd[4*p +: 4]),
      .now_ns(now_rx[p]), .time_valid(time_valid_rx[p]),
      .reg_valid(domain_reg_valid[DOMAIN_RX0+p]), .reg_req(domain_reg_req[DOMAIN_RX0+p]),
      .reg_resp_valid(domain_reg_resp_valid[DOMAIN_RX0+p]),
      .reg_resp(domain_reg_resp[DOMAIN_RX0+p]),
      .link_up(link_up[p]), .gigabit(rx_gigabit[p]),
      .pause_valid(pause_valid[p]), .pause_quanta(pause_quanta[p])
    );
  end

endmodule
