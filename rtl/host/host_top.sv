// Host side: bridge, command decoder, register bus, domain 0 and loader front end
module host_top
  import jcr_pkg::*;
#(
  parameter int NUM_REMOTE = 7
) (
  input  logic        clk,
  input  logic        rst,

  inout  wire  [7:0]  usb_d,
  input  logic        usb_rxf_n,
  input  logic        usb_txe_n,
  output logic        usb_rd_n,
  output logic        usb_wr_n,
  output logic        usb_oe_n,

  input  logic        domain_clk [NUM_REMOTE],
  input  logic        domain_rst [NUM_REMOTE],
  output logic        domain_reg_valid [NUM_REMOTE],
  output reg_req_t    domain_reg_req [NUM_REMOTE],
  input  logic        domain_reg_resp_valid [NUM_REMOTE],
  input  reg_resp_t   domain_reg_resp [NUM_REMOTE],

  input  logic [6:0]  domain_in_reset_ref,
  input  logic [3:0]  rx_clock_present_ref,
  input  logic [2:0]  pll_locked_async,
  output logic [6:0]  soft_reset,

  output logic [3:0]  phy_reset_n,
  input  logic [3:0]  phy_int_n,
  output logic [1:0]  mdc,
  inout  wire  [1:0]  mdio,

  output logic        loader_cmd_valid,
  input  logic        loader_cmd_ready,
  output logic        loader_cmd_write,
  output logic [24:0] loader_cmd_word_addr,
  output logic [15:0] loader_cmd_words,
  output logic        loader_wdata_valid,
  input  logic        loader_wdata_ready,
  output logic [31:0] loader_wdata,
  input  logic        loader_rdata_valid,
  output logic        loader_rdata_ready,
  input  logic [31:0] loader_rdata,
  input  logic        loader_done_valid,
  output logic        loader_done_ready
);

  localparam int MEM_DOMAIN = 2;

  // status levels into the host clock
  logic [6:0] domain_in_reset;
  logic [3:0] rx_clock_present, phy_int_n_sync, phy_int;
  logic [2:0] pll_locked;

  sync_bits #(.WIDTH(7), .RESET_VALUE(7'h7F)) sync_in_reset (
    .clk(clk), .rst(rst), .d(domain_in_reset_ref), .q(domain_in_reset)
  );

  // The interrupt pins are inverted after the synchronizer, so that its first
  // stage takes them with no logic in front.
  sync_bits #(.WIDTH(11), .RESET_VALUE(11'h00F)) sync_status (
    .clk(clk), .rst(rst),
    .d({rx_clock_present_ref, pll_locked_async, phy_int_n}),
    .q({rx_clock_present, pll_locked, phy_int_n_sync})
  );

  assign phy_int = ~phy_int_n_sync;

  // byte pipe and decoder
  logic       rx_valid, rx_ready, tx_valid, tx_ready;
  logic [7:0] rx_data, tx_data;

  usb_fifo_bridge bridge (
    .clk(clk), .rst(rst),
    .usb_d(usb_d), .usb_rxf_n(usb_rxf_n), .usb_txe_n(usb_txe_n),
    .usb_rd_n(usb_rd_n), .usb_wr_n(usb_wr_n), .usb_oe_n(usb_oe_n),
    .rx_valid(rx_valid), .rx_ready(rx_ready), .rx_data(rx_data),
    .tx_valid(tx_valid), .tx_ready(tx_ready), .tx_data(tx_data)
  );

  logic        acc_valid, acc_write, acc_done;
  logic [23:0] acc_addr;
  logic [31:0] acc_wdata, acc_rdata;
  logic [1:0]  acc_status;

  logic        mem_valid, mem_write, mem_status_valid;
  logic [31:0] mem_byte_addr;
  logic [15:0] mem_words;
  logic [1:0]  mem_status;
  logic        wword_valid, wword_ready, rword_valid, rword_ready;
  logic [31:0] wword, rword;

  host_cmd decoder (
    .clk(clk), .rst(rst),
    .rx_valid(rx_valid), .rx_ready(rx_ready), .rx_data(rx_data),
    .tx_valid(tx_valid), .tx_ready(tx_ready), .tx_data(tx_data),
    .acc_valid(acc_valid), .acc_write(acc_write), .acc_addr(acc_addr), .acc_wdata(acc_wdata),
    .acc_done(acc_done), .acc_status(acc_status), .acc_rdata(acc_rdata),
    .mem_valid(mem_valid), .mem_write(mem_write), .mem_byte_addr(mem_byte_addr),
    .mem_words(mem_words), .mem_status_valid(mem_status_valid), .mem_status(mem_status),
    .wword_valid(wword_valid), .wword_ready(wword_ready), .wword(wword),
    .rword_valid(rword_valid), .rword_ready(rword_ready), .rword(rword)
  );

  // register bus
  logic                  local_valid, local_resp_valid;
  reg_req_t              local_req, remote_req;
  reg_resp_t             local_resp;
  logic [NUM_REMOTE-1:0] remote_valid, remote_abort, remote_idle, remote_link_ready, remote_resp_valid;
  reg_resp_t             remote_resp [NUM_REMOTE];
  logic                  bus_error;
  logic [23:0]           bus_error_addr;

  reg_master #(.NUM_REMOTE(NUM_REMOTE)) master (
    .clk(clk), .rst(rst),
    .acc_valid(acc_valid), .acc_write(acc_write), .acc_addr(acc_addr), .acc_wdata(acc_wdata),
    .acc_done(acc_done), .acc_status(acc_status), .acc_rdata(acc_rdata),
    .local_valid(local_valid), .local_req(local_req),
    .local_resp_valid(local_resp_valid), .local_resp(local_resp),
    .remote_valid(remote_valid), .remote_req(remote_req), .remote_abort(remote_abort),
    .remote_idle(remote_idle), .remote_link_ready(remote_link_ready),
    .remote_resp_valid(remote_resp_valid), .remote_resp(remote_resp),
    .remote_in_reset(domain_in_reset),
    .error_valid(bus_error), .error_addr(bus_error_addr)
  );

  for (genvar d = 0; d < NUM_REMOTE; d++) begin : g_domain
    reg_xdom crossing (
      .host_clk(clk), .host_rst(rst),
      .host_req_valid(remote_valid[d]), .host_req(remote_req), .host_abort(remote_abort[d]),
      .host_idle(remote_idle[d]), .host_link_ready(remote_link_ready[d]),
      .host_resp_valid(remote_resp_valid[d]), .host_resp(remote_resp[d]),
      .clk(domain_clk[d]), .rst(domain_rst[d]),
      .reg_valid(domain_reg_valid[d]), .reg_req(domain_reg_req[d]),
      .reg_resp_valid(domain_reg_resp_valid[d]), .reg_resp(domain_reg_resp[d])
    );
  end

  // domain 0
  logic [3:0] phy_reset;

  global_regs globals (
    .clk(clk), .rst(rst),
    .reg_valid(local_valid), .reg_req(local_req),
    .reg_resp_valid(local_resp_valid), .reg_resp(local_resp),
    .domain_in_reset(domain_in_reset), .rx_clock_present(rx_clock_present),
    .pll_locked(pll_locked), .soft_reset(soft_reset),
    .bus_error(bus_error), .bus_error_addr(bus_error_addr),
    .phy_reset(phy_reset), .phy_int(phy_int),
    .mdc(mdc), .mdio(mdio)
  );

  assign phy_reset_n = ~phy_reset;

  // memory loader
  loader_front loader (
    .clk(clk), .rst(rst), .mem_in_reset(domain_in_reset[MEM_DOMAIN]),
    .cmd_valid(mem_valid), .cmd_write(mem_write), .cmd_byte_addr(mem_byte_addr),
    .cmd_words(mem_words), .status_valid(mem_status_valid), .status(mem_status),
    .wword_valid(wword_valid), .wword_ready(wword_ready), .wword(wword),
    .rword_valid(rword_valid), .rword_ready(rword_ready), .rword(rword),
    .loader_cmd_valid(loader_cmd_valid), .loader_cmd_ready(loader_cmd_ready),
    .loader_cmd_write(loader_cmd_write), .loader_cmd_word_addr(loader_cmd_word_addr),
    .loader_cmd_words(loader_cmd_words),
    .loader_wdata_valid(loader_wdata_valid), .loader_wdata_ready(loader_wdata_ready),
    .loader_wdata(loader_wdata),
    .loader_rdata_valid(loader_rdata_valid), .loader_rdata_ready(loader_rdata_ready),
    .loader_rdata(loader_rdata),
    .loader_done_valid(loader_done_valid), .loader_done_ready(loader_done_ready)
  );

endmodule
