// Unit testbench of host_top with a bridge model, domain slaves and a loader responder
module tb_reg_slave
  import jcr_pkg::*;
#(
  parameter logic [31:0] SEED = 32'h0
) (
  input  logic      clk,
  input  logic      rst,
  input  int        latency,
  input  logic      reg_valid,
  input  reg_req_t  reg_req,
  output logic      reg_resp_valid,
  output reg_resp_t reg_resp
);

  logic [31:0] regs [16];
  logic        busy;
  int          count;
  reg_req_t    held;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      for (int i = 0; i < 16; i++) regs[i] <= SEED + 32'(i);
      busy           <= 1'b0;
      count          <= 0;
      reg_resp_valid <= 1'b0;
      reg_resp       <= '0;
      held           <= '0;
    end else begin
      reg_resp_valid <= 1'b0;
      if (reg_valid) begin
        if (busy) $error("slave %h: second request before the response", SEED);
        busy  <= 1'b1;
        held  <= reg_req;
        count <= latency;
      end else if (busy) begin
        if (count > 0) begin
          count <= count - 1;
        end else begin
          busy           <= 1'b0;
          reg_resp_valid <= 1'b1;
          reg_resp.error <= held.addr[19:6] != 0;
          reg_resp.rdata <= held.write ? 32'd0 : regs[held.addr[5:2]];
          if (held.write && held.addr[19:6] == 0) regs[held.addr[5:2]] <= held.wdata;
        end
      end
    end
  end

endmodule

module host_tb;
  import jcr_pkg::*;

  localparam int NUM_REMOTE = 7;

  // clocks
  logic usb_clk = 1'b0;
  always #8333 usb_clk = ~usb_clk;

  logic domain_clk [NUM_REMOTE];
  logic clock_stopped [NUM_REMOTE] = '{default: 1'b0};
  localparam int HALF_PERIOD [NUM_REMOTE] = '{4000, 5882, 3750, 4000, 4100, 20000, 3950};

  for (genvar d = 0; d < NUM_REMOTE; d++) begin : g_clock
    initial begin
      domain_clk[d] = 1'b0;
      forever begin
        #(HALF_PERIOD[d]);
        if (!clock_stopped[d]) domain_clk[d] = ~domain_clk[d];
      end
    end
  end

  // Resets start low and rise at time zero. A reset that is high from the
  // start has no edge, so it would act only at the first clock edge and leave
  // the registers on their power-up values until then.
  logic       rst_host = 1'b0;
  logic       domain_rst [NUM_REMOTE] = '{default: 1'b0};
  logic [6:0] hold_reset = '0;
  int         latency [NUM_REMOTE];

  for (genvar d = 0; d < NUM_REMOTE; d++) begin : g_reset
    always @(posedge domain_clk[d] or posedge hold_reset[d]) begin
      if (hold_reset[d]) domain_rst[d] <= 1'b1;
      else               domain_rst[d] <= 1'b0;
    end
  end

  // bridge pins
  wire  [7:0] usb_d;
  logic       usb_rxf_n, usb_txe_n;
  wire        usb_rd_n, usb_wr_n, usb_oe_n;
  logic [7:0] model_d;
  logic       model_drive;

  assign usb_d = model_drive ? model_d : 8'hzz;

  logic [3:0] phy_int_n;
  wire  [3:0] phy_reset_n;
  wire  [1:0] mdc;
  wire  [1:0] mdio;

  assign phy_int_n = 4'b1011;
  pullup (mdio[0]);
  pullup (mdio[1]);

  // domain buses
  logic      domain_reg_valid [NUM_REMOTE];
  reg_req_t  domain_reg_req [NUM_REMOTE];
  logic      domain_reg_resp_valid [NUM_REMOTE];
  reg_resp_t domain_reg_resp [NUM_REMOTE];

  for (genvar d = 0; d < NUM_REMOTE; d++) begin : g_slave
    tb_reg_slave #(.SEED(32'(d + 1) << 28)) slave (
      .clk(domain_clk[d]), .rst(domain_rst[d]), .latency(latency[d]),
      .reg_valid(domain_reg_valid[d]), .reg_req(domain_reg_req[d]),
      .reg_resp_valid(domain_reg_resp_valid[d]), .reg_resp(domain_reg_resp[d])
    );
  end

  // loader
  logic        loader_cmd_valid, loader_cmd_ready, loader_cmd_write;
  logic [24:0] loader_cmd_word_addr;
  logic [15:0] loader_cmd_words;
  logic        loader_wdata_valid, loader_wdata_ready;
  logic [31:0] loader_wdata;
  logic        loader_rdata_valid, loader_rdata_ready;
  logic [31:0] loader_rdata;
  logic        loader_done_valid, loader_done_ready;

  // The reset controller holds a domain in reset while its SOFT_RESET bit is set
  logic [6:0]  soft_reset;

  host_top dut (
    .clk(usb_clk), .rst(rst_host),
    .usb_d(usb_d), .usb_rxf_n(usb_rxf_n), .usb_txe_n(usb_txe_n),
    .usb_rd_n(usb_rd_n), .usb_wr_n(usb_wr_n), .usb_oe_n(usb_oe_n),
    .domain_clk(domain_clk), .domain_rst(domain_rst),
    .domain_reg_valid(domain_reg_valid), .domain_reg_req(domain_reg_req),
    .domain_reg_resp_valid(domain_reg_resp_valid), .domain_reg_resp(domain_reg_resp),
    .domain_in_reset_ref(hold_reset | soft_reset), .rx_clock_present_ref(4'b0101), .pll_locked_async(3'b111),
    .soft_reset(soft_reset),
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

  int errors = 0;

  task automatic fail(input string message);
    $display("FAIL %0t: %s", $time, message);
    errors++;
  endtask

  // bridge model
  // Outputs change 2 ns after the rising edge, as the bridge's own outputs do.
  byte unsigned to_fpga [$];
  byte unsigned from_fpga [$];
  int           txe_busy_percent = 0;
  int           rxf_gap_percent = 0;
  logic         oe_n_last;

  initial begin
    usb_rxf_n   = 1'b1;
    usb_txe_n   = 1'b1;
    model_drive = 1'b0;
    model_d     = '0;
    oe_n_last   = 1'b1;
  end

  always @(posedge usb_clk) begin
    logic read_now, write_now;
    read_now  = !usb_rd_n && !usb_rxf_n && !usb_oe_n;
    write_now = !usb_wr_n && !usb_txe_n;
    if (!usb_rd_n && usb_oe_n) fail("RD_N asserted without OE_N");
    if (dut.bridge.d_oe && (!usb_oe_n || !oe_n_last)) fail("FPGA drives D while OE_N is low or just released");
    if (!usb_wr_n && !dut.bridge.d_oe) fail("WR_N asserted with D not driven");
    if (read_now) void'(to_fpga.pop_front());
    if (write_now) from_fpga.push_back(usb_d);
    oe_n_last = usb_oe_n;
    #2000;
    usb_rxf_n   = to_fpga.size() == 0 || ($urandom_range(99) < rxf_gap_percent);
    usb_txe_n   = from_fpga.size() > 4000 || ($urandom_range(99) < txe_busy_percent);
    model_drive = !usb_oe_n;
    model_d     = to_fpga.size() != 0 ? to_fpga[0] : 8'hEE;
  end

  // loader responder
  logic [31:0] memory [logic [24:0]];
  logic [24:0] loader_addr;
  int          loader_left;
  logic        loader_writing, loader_busy;
  int          loader_stall_percent = 30;
  logic        loader_frozen = 1'b0;

  initial begin
    loader_cmd_ready   = 1'b0;
    loader_wdata_ready = 1'b0;
    loader_rdata_valid = 1'b0;
    loader_rdata       = '0;
    loader_done_valid  = 1'b0;
    loader_busy        = 1'b0;
    loader_writing     = 1'b0;
    loader_left        = 0;
    loader_addr        = '0;
  end

  always @(posedge usb_clk) begin
    if (loader_cmd_valid && loader_cmd_ready) begin
      loader_busy    = 1'b1;
      loader_writing = loader_cmd_write;
      loader_addr    = loader_cmd_word_addr;
      loader_left    = int'(loader_cmd_words);
    end
    if (loader_wdata_valid && loader_wdata_ready) begin
      memory[loader_addr] = loader_wdata;
      loader_addr++;
      loader_left--;
    end
    if (loader_rdata_valid && loader_rdata_ready) begin
      loader_addr++;
      loader_left--;
    end
    if (loader_done_valid && loader_done_ready) loader_busy = 1'b0;
    #1000;
    loader_cmd_ready   = !loader_busy && $urandom_range(99) >= loader_stall_percent;
    loader_wdata_ready = loader_busy && loader_writing && loader_left > 0 &&
                         $urandom_range(99) >= loader_stall_percent;
    loader_rdata_valid = loader_busy && !loader_writing && loader_left > 0 && !loader_frozen &&
                         $urandom_range(99) >= loader_stall_percent;
    loader_rdata       = memory.exists(loader_addr) ? memory[loader_addr] : 32'hDEAD_0000 | 32'(loader_addr[15:0]);
    loader_done_valid  = loader_busy && loader_left == 0;
  end

  // host side tasks
  task automatic send(input byte unsigned bytes []);
    foreach (bytes[i]) to_fpga.push_back(bytes[i]);
  endtask

  task automatic receive(input int count, output byte unsigned bytes [], input int limit = 200000);
    int waited = 0;
    while (from_fpga.size() < count && waited < limit) begin
      @(posedge usb_clk);
      waited++;
    end
    bytes = new[count];
    if (from_fpga.size() < count) begin
      fail($sformatf("reply of %0d bytes not complete, %0d received", count, from_fpga.size()));
      from_fpga.delete();
      return;
    end
    foreach (bytes[i]) bytes[i] = from_fpga.pop_front();
  endtask

  task automatic reg_write(input logic [23:0] addr, input logic [31:0] data, input int expect_status);
    byte unsigned reply [];
    send('{8'h01, addr[7:0], addr[15:8], addr[23:16], data[7:0], data[15:8], data[23:16], data[31:24]});
    receive(2, reply);
    if (reply[0] != 8'h81 || int'(reply[1]) != expect_status)
      fail($sformatf("write %06h: reply %02h %02h, expected 81 %02h", addr, reply[0], reply[1], expect_status));
  endtask

  task automatic reg_read(input logic [23:0] addr, output logic [31:0] data, input int expect_status);
    byte unsigned reply [];
    send('{8'h02, addr[7:0], addr[15:8], addr[23:16]});
    receive(6, reply);
    data = {reply[5], reply[4], reply[3], reply[2]};
    if (reply[0] != 8'h82 || int'(reply[1]) != expect_status)
      fail($sformatf("read %06h: reply %02h %02h, expected 82 %02h", addr, reply[0], reply[1], expect_status));
  endtask

  task automatic reg_check(input logic [23:0] addr, input logic [31:0] expected);
    logic [31:0] data;
    reg_read(addr, data, 0);
    if (data != expected) fail($sformatf("read %06h = %08h, expected %08h", addr, data, expected));
  endtask

  task automatic mem_write(input logic [31:0] byte_addr, input logic [31:0] words [], input int expect_status);
    byte unsigned reply [];
    logic [15:0]  count;
    count = 16'(words.size());
    send('{8'h03, byte_addr[7:0], byte_addr[15:8], byte_addr[23:16], byte_addr[31:24], count[7:0], count[15:8]});
    foreach (words[i]) send('{words[i][7:0], words[i][15:8], words[i][23:16], words[i][31:24]});
    receive(2, reply);
    if (reply[0] != 8'h83 || int'(reply[1]) != expect_status)
      fail($sformatf("memory write %08h: reply %02h %02h, expected 83 %02h", byte_addr, reply[0], reply[1], expect_status));
  endtask

  // Every memory read reply carries 4N data bytes whatever its status, and a
  // read that does not end with status 0 here has read no word, so all are zero.
  task automatic mem_read(input logic [31:0] byte_addr, input int count, output logic [31:0] words [],
                          input int expect_status);
    byte unsigned reply [];
    int           waited = 0;
    send('{8'h04, byte_addr[7:0], byte_addr[15:8], byte_addr[23:16], byte_addr[31:24], 8'(count), 8'(count >> 8)});
    receive(2, reply);
    if (reply[0] != 8'h84 || int'(reply[1]) != expect_status)
      fail($sformatf("memory read %08h: reply %02h %02h, expected 84 %02h", byte_addr, reply[0], reply[1], expect_status));

    while (from_fpga.size() < 4 * count && waited < 8000 + 64 * count) begin
      @(posedge usb_clk);
      waited++;
    end
    words = new[count];
    if (from_fpga.size() < 4 * count) begin
      fail($sformatf("memory read %08h (N = %0d), status %0d: %0d data bytes, expected %0d",
                     byte_addr, count, reply[1], from_fpga.size(), 4 * count));
      from_fpga.delete();
      return;
    end
    foreach (words[i])
      for (int b = 0; b < 4; b++) words[i][8*b +: 8] = from_fpga.pop_front();
    if (expect_status != 0)
      foreach (words[i]) if (words[i] != 0) begin
        fail($sformatf("memory read %08h, status %0d: word %0d is %08h, expected 0", byte_addr, expect_status, i,
                       words[i]));
        break;
      end
  endtask

  // A reply must be followed by nothing but the next command's reply
  task automatic check_in_step(input string after);
    byte unsigned reply [];
    repeat (200) @(posedge usb_clk);
    if (from_fpga.size() != 0) begin
      fail($sformatf("%0d stray bytes after %s", from_fpga.size(), after));
      from_fpga.delete();
    end
    send('{8'h02, 8'h00, 8'h00, 8'h00});
    receive(6, reply);
    if (reply[0] != 8'h82 || reply[1] != 8'h00 || {reply[5], reply[4], reply[3], reply[2]} != 32'h4A43_5231)
      fail($sformatf("ID read after %s: reply %02h %02h %02h %02h %02h %02h", after, reply[0], reply[1], reply[2],
                     reply[3], reply[4], reply[5]));
    repeat (200) @(posedge usb_clk);
    if (from_fpga.size() != 0) begin
      fail($sformatf("%0d stray bytes after the ID read that followed %s", from_fpga.size(), after));
      from_fpga.delete();
    end
  endtask

  // PHY model on bus 0, answering reads with 16'hA5C3 after the turnaround
  localparam logic [15:0] PHY_DATA = 16'hA5C3;
  int   phy_edges = 0;
  logic phy_drive = 1'b0, phy_bit = 1'b1;

  assign mdio[0] = phy_drive ? phy_bit : 1'bz;

  always @(posedge mdc[0]) begin
    phy_edges++;
    #100ns;
    phy_drive = phy_edges >= 47 && phy_edges < 64;
    phy_bit   = phy_edges == 47 ? 1'b0 : (phy_edges < 64 ? PHY_DATA[63 - phy_edges] : 1'b1);
  end

  // MDIO frame decoder on bus 1
  logic [63:0] mdio_frame;
  int          mdio_bits = 0;

  always @(posedge mdc[1]) begin
    mdio_frame = {mdio_frame[62:0], mdio[1]};
    mdio_bits++;
  end

  // MDC can rise at time zero from power-up values, before the reset acts
  always @(negedge rst_host) begin
    phy_edges = 0;
    mdio_bits = 0;
  end

  // event counts that show the scenarios reached their cases
  int late_acks = 0;
  int refused_bytes = 0;
  logic ack_before = 1'b0;

  always @(posedge usb_clk) begin
    if (dut.g_domain[1].crossing.ack_at_host != ack_before && !dut.g_domain[1].crossing.pending) late_acks++;
    ack_before = dut.g_domain[1].crossing.ack_at_host;
    if (dut.bridge.write_strobe_q && dut.bridge.txe_n_q) refused_bytes++;
    if (dut.bridge.rx_level > 5'd16) fail("receive buffer overrun");
  end

  // scenarios
  initial begin
    logic [31:0] data, words [], back [], few [];
    int          domain_errors;
    logic [23:0] reset_zero [] = '{24'h000008, 24'h000010, 24'h000014, 24'h000018, 24'h000020, 24'h000024,
                                   24'h000028};

    hold_reset = '0;
    foreach (latency[d]) latency[d] = 3;
    rst_host = 1'b1;
    hold_reset = 7'h7F;
    #200ns;
    rst_host = 1'b0;
    #2us;
    hold_reset = 7'b0000100;
    repeat (200) @(posedge usb_clk);

    $display("reset values");
    if (soft_reset !== '0 || phy_reset_n !== 4'b1111) fail("SOFT_RESET or PHY_RESET driven after reset");
    foreach (reset_zero[i]) reg_check(reset_zero[i], 32'h0);

    $display("global registers");
    reg_check(24'h000000, 32'h4A43_5231);
    reg_check(24'h000004, 32'h0001_0000);
    reg_write(24'h000018, 32'h1234_5678, 0);
    reg_check(24'h000018, 32'h1234_5678);
    reg_write(24'h000000, 32'h0, 3);
    reg_read(24'h000030, data, 3);
    reg_check(24'h00002C, 32'h0000_0004);
    reg_write(24'h000028, 32'h0000_0009, 0);
    if (phy_reset_n !== 4'b0110) fail($sformatf("phy_reset_n = %b", phy_reset_n));
    reg_write(24'h000008, 32'h0000_0041, 0);
    reg_check(24'h000008, 32'h0000_0041);
    if (soft_reset !== 7'h41) fail("SOFT_RESET not driven");
    reg_write(24'h000008, 32'h0, 0);

    $display("reset status and MEM_LOST");
    reg_check(24'h00000C, 32'h0001_7504);
    hold_reset = '0;
    repeat (20) @(posedge usb_clk);
    reg_write(24'h00000C, 32'h0001_0000, 0);
    reg_check(24'h00000C, 32'h0000_7500);

    $display("remote registers");
    repeat (100) @(posedge usb_clk);
    reg_check(24'h100004, 32'h1000_0001);
    reg_write(24'h100008, 32'hCAFE_F00D, 0);
    reg_check(24'h100008, 32'hCAFE_F00D);
    reg_check(24'h40003C, 32'h4000_000F);
    reg_check(24'h70000C, 32'h7000_0003);
    reg_read(24'h300100, data, 3);
    reg_read(24'h800000, data, 3);
    reg_read(24'h100002, data, 3);

    $display("domain held in reset");
    hold_reset = 7'b0001000;
    repeat (10) @(posedge usb_clk);
    reg_read(24'h400000, data, 1);
    reg_write(24'h400004, 32'h1, 1);
    reg_check(24'h000014, 32'h0040_0004);
    hold_reset = '0;
    repeat (100) @(posedge usb_clk);
    reg_check(24'h400008, 32'h4000_0002);

    $display("time-out and late acknowledge");
    latency[1] = 7000;
    reg_read(24'h200010, data, 2);
    latency[1] = 3;
    reg_check(24'h200014, 32'h2000_0005);
    reg_check(24'h200018, 32'h2000_0006);
    reg_check(24'h000014, 32'h0020_0010);
    if (late_acks != 1) fail($sformatf("%0d late acknowledges seen, expected 1", late_acks));

    reg_read(24'h000010, data, 0);
    domain_errors = 8;
    if (data != 32'(domain_errors)) fail($sformatf("BUS_ERRORS = %0d, expected %0d", data, domain_errors));
    reg_write(24'h000010, 32'h0, 0);
    reg_check(24'h000010, 32'h0);

    $display("unknown command");
    send('{8'h55});
    begin
      byte unsigned reply [];
      receive(2, reply);
      if (reply[0] != 8'hFF || reply[1] != 8'h55) fail($sformatf("unknown reply %02h %02h", reply[0], reply[1]));
    end

    $display("memory write and read");
    txe_busy_percent = 20;
    rxf_gap_percent  = 10;
    words = new[300];
    foreach (words[i]) words[i] = $urandom();
    loader_stall_percent = 70;
    mem_write(32'h0000_4000, words, 0);
    loader_stall_percent = 30;
    mem_read(32'h0000_4000, 300, back, 0);
    if (back.size() != 300) fail("memory read length");
    else foreach (words[i]) if (back[i] != words[i]) begin
      fail($sformatf("word %0d read %08h, wrote %08h", i, back[i], words[i]));
      break;
    end
    few = new[4];
    foreach (few[i]) few[i] = words[i];

    $display("refused memory commands");
    mem_write(32'h0000_4002, few, 3);
    check_in_step("write of 4 words at 00004002");
    mem_write(32'h07FF_FFF8, few, 3);
    check_in_step("write of 4 words at 07fffff8");
    mem_read(32'h0000_1002, 2, back, 3);
    check_in_step("read of 2 words at 00001002");
    mem_read(32'h0800_0000, 1, back, 3);
    check_in_step("read of 1 word at 08000000");
    mem_read(32'h07FF_FFFC, 2, back, 3);
    check_in_step("read of 2 words at 07fffffc");
    mem_read(32'h07FF_FF00, 65, back, 3);
    check_in_step("read of 65 words at 07ffff00");
    mem_read(32'h0000_1000, 0, back, 3);
    check_in_step("read of 0 words at 00001000");
    mem_read(32'h07FF_FFFC, 1, back, 0);
    check_in_step("read of 1 word at 07fffffc");
    mem_read(32'h0000_4000, 4, back, 0);
    foreach (back[i]) if (back[i] != words[i]) fail($sformatf("word %0d read %08h after the refusals", i, back[i]));
    reg_check(24'h000018, 32'h1234_5678);
    if (refused_bytes == 0) fail("no byte was refused by TXE_N");

    $display("memory read time-out");
    loader_frozen = 1'b1;
    mem_read(32'h0000_4000, 3, back, 2);
    check_in_step("timed-out read of 3 words at 00004000");
    loader_frozen = 1'b0;
    repeat (200) @(posedge usb_clk);
    mem_read(32'h0000_4010, 4, back, 0);
    foreach (back[i]) if (back[i] != words[i + 4]) fail($sformatf("word %0d read %08h after the time-out", i, back[i]));
    check_in_step("read after the time-out");

    $display("memory domain in reset");
    hold_reset = 7'b0000100;
    repeat (10) @(posedge usb_clk);
    mem_write(32'h0000_0100, few, 1);
    check_in_step("write of 4 words in a mem reset");
    mem_read(32'h0000_0100, 4, back, 1);
    check_in_step("read of 4 words in a mem reset");
    hold_reset = '0;

    $display("memory read with SOFT_RESET holding the mem domain");
    reg_write(24'h000008, 32'h0000_0004, 0);
    repeat (10) @(posedge usb_clk);
    reg_read(24'h00000C, data, 0);
    if (data[6:0] != 7'b0000100) fail($sformatf("RESET_STATUS %08h with SOFT_RESET at 4", data));
    mem_read(32'h0000_1000, 3, back, 1);
    check_in_step("read of 3 words at 00001000 in a mem reset");
    reg_write(24'h000008, 32'h0, 0);
    repeat (10) @(posedge usb_clk);
    mem_read(32'h0000_4000, 4, back, 0);
    foreach (back[i]) if (back[i] != words[i]) fail($sformatf("word %0d read %08h after the mem reset", i, back[i]));
    txe_busy_percent = 0;
    rxf_gap_percent  = 0;

    $display("MDIO write on bus 1");
    reg_write(24'h000024, 32'h0000_BEEF, 0);
    reg_write(24'h000020, 32'h8000_0C00 | (32'd3 << 5) | 32'd17, 0);
    reg_read(24'h000020, data, 0);
    if (!data[31]) fail("MDIO not busy after start");
    repeat (24 * 70) @(posedge usb_clk);
    reg_read(24'h000020, data, 0);
    if (data[31]) fail("MDIO still busy");
    if (mdio_bits != 64 || mdio_frame != {32'hFFFF_FFFF, 2'b01, 2'b01, 5'd3, 5'd17, 2'b10, 16'hBEEF})
      fail($sformatf("MDIO frame %016h after %0d bits", mdio_frame, mdio_bits));

    $display("MDIO read on bus 0");
    reg_write(24'h000020, 32'h8000_0000 | (32'd1 << 5) | 32'd2, 0);
    repeat (24 * 70) @(posedge usb_clk);
    reg_check(24'h000020, 32'h0000_0022);
    reg_check(24'h000024, {16'd0, PHY_DATA});
    if (phy_edges != 64) fail($sformatf("%0d MDC edges on bus 0", phy_edges));

    $display("clock of a domain stops during an access");
    latency[6] = 2000;
    fork
      reg_read(24'h700000, data, 1);
      begin
        repeat (100) @(posedge usb_clk);
        clock_stopped[6] = 1'b1;
        #2500ns;
        hold_reset[6] = 1'b1;
      end
    join
    reg_read(24'h700000, data, 1);
    clock_stopped[6] = 1'b0;
    latency[6] = 3;
    #1us;
    hold_reset[6] = 1'b0;
    repeat (200) @(posedge usb_clk);
    reg_check(24'h700004, 32'h7000_0001);

    $display("host reset alone sets MEM_LOST");
    reg_write(24'h00000C, 32'h0001_0000, 0);
    reg_check(24'h00000C, 32'h0000_7500);
    rst_host = 1'b1;
    #200ns;
    rst_host = 1'b0;
    repeat (200) @(posedge usb_clk);
    reg_check(24'h00000C, 32'h0001_7500);
    reg_write(24'h00000C, 32'h0001_0000, 0);
    reg_check(24'h00000C, 32'h0000_7500);

    repeat (50) @(posedge usb_clk);
    $display("late acknowledges %0d, bytes refused by TXE_N %0d", late_acks, refused_bytes);
    if (errors == 0) $display("PASS host_tb");
    else             $display("FAIL host_tb: %0d errors", errors);
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL host_tb: watchdog");
    $finish;
  end

endmodule
