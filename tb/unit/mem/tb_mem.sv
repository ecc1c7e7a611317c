// Unit testbench for mem_top with two SDRAM models
`timescale 1ns / 1ps

module tb_mem;
  import jcr_pkg::*;

  // board delays: FPGA output delay plus trace to the SDRAM
  localparam real T_OUT = 4.5;

  // clocks
  logic clk_mem = 1'b0, clk_mem_shift = 1'b0, clk_tx = 1'b0, clk_sched = 1'b0, clk_host = 1'b0;

  always #3.75 clk_mem = ~clk_mem;
  always @(clk_mem) clk_mem_shift <= #2.25 clk_mem;
  always #4.0  clk_tx = ~clk_tx;
  always #5.88 clk_sched = ~clk_sched;
  always #8.33 clk_host = ~clk_host;

  logic rst_mem = 1'b1, rst_tx = 1'b1, rst_sched = 1'b1, rst_host = 1'b1;

  // unit under test
  logic         reg_valid = 1'b0;
  reg_req_t     reg_req = '0;
  logic         reg_resp_valid;
  reg_resp_t    reg_resp;

  logic         desc_req_valid = 1'b0, desc_req_ready;
  logic [22:0]  desc_req_addr = '0;
  logic [15:0]  desc_req_tag = '0;
  logic         desc_rsp_valid, desc_rsp_ready = 1'b1;
  logic [15:0]  desc_rsp_tag;
  logic [127:0] desc_rsp_data;

  logic         line_req_valid      [NUM_PORTS] = '{default: 1'b0};
  logic         line_req_ready      [NUM_PORTS];
  logic [20:0]  line_req_line       [NUM_PORTS] = '{default: '0};
  logic [1:0]   line_req_first_unit [NUM_PORTS] = '{default: '0};
  logic [1:0]   line_req_unit_count [NUM_PORTS] = '{default: '0};
  logic [9:0]   line_req_buf_unit   [NUM_PORTS] = '{default: '0};
  logic [4:0]   line_req_slot       [NUM_PORTS] = '{default: '0};
  logic         buf_wr_en           [NUM_PORTS];
  logic [11:0]  buf_wr_addr         [NUM_PORTS];
  logic [31:0]  buf_wr_data         [NUM_PORTS];
  logic         line_retired        [NUM_PORTS];

  logic         loader_cmd_valid = 1'b0, loader_cmd_ready, loader_cmd_write = 1'b0;
  logic [24:0]  loader_cmd_word_addr = '0;
  logic [15:0]  loader_cmd_words = '0;
  logic         loader_wdata_valid = 1'b0, loader_wdata_ready;
  logic [31:0]  loader_wdata = '0;
  logic         loader_rdata_valid, loader_rdata_ready = 1'b1;
  logic [31:0]  loader_rdata;
  logic         loader_done_valid, loader_done_ready = 1'b1;

  logic        sdr_clk [2], sdr_cke [2], sdr_ras_n [2], sdr_cas_n [2], sdr_we_n [2];
  logic [1:0]  sdr_ba  [2];
  logic [12:0] sdr_a   [2];
  logic [3:0]  sdr_dqm [2];
  wire  [31:0] sdr_a_dq, sdr_b_dq;

  mem_top dut (
    .clk_mem, .clk_mem_shift, .rst_mem,
    .reg_valid, .reg_req, .reg_resp_valid, .reg_resp,
    .clk_sched, .rst_sched,
    .desc_req_valid, .desc_req_ready, .desc_req_addr, .desc_req_tag,
    .desc_rsp_valid, .desc_rsp_ready, .desc_rsp_tag, .desc_rsp_data,
    .clk_tx, .rst_tx,
    .line_req_valid, .line_req_ready, .line_req_line, .line_req_first_unit, .line_req_unit_count,
    .line_req_buf_unit, .line_req_slot,
    .buf_wr_en, .buf_wr_addr, .buf_wr_data, .line_retired,
    .clk_host, .rst_host,
    .loader_cmd_valid, .loader_cmd_ready, .loader_cmd_write, .loader_cmd_word_addr, .loader_cmd_words,
    .loader_wdata_valid, .loader_wdata_ready, .loader_wdata,
    .loader_rdata_valid, .loader_rdata_ready, .loader_rdata,
    .loader_done_valid, .loader_done_ready,
    .sdr_a_clk(sdr_clk[0]), .sdr_a_cke(sdr_cke[0]), .sdr_a_ras_n(sdr_ras_n[0]), .sdr_a_cas_n(sdr_cas_n[0]),
    .sdr_a_we_n(sdr_we_n[0]), .sdr_a_ba(sdr_ba[0]), .sdr_a_a(sdr_a[0]), .sdr_a_dqm(sdr_dqm[0]), .sdr_a_dq,
    .sdr_b_clk(sdr_clk[1]), .sdr_b_cke(sdr_cke[1]), .sdr_b_ras_n(sdr_ras_n[1]), .sdr_b_cas_n(sdr_cas_n[1]),
    .sdr_b_we_n(sdr_we_n[1]), .sdr_b_ba(sdr_ba[1]), .sdr_b_a(sdr_a[1]), .sdr_b_dqm(sdr_dqm[1]), .sdr_b_dq
  );

  // SDRAM side of the board. The copies below only follow a change, so each
  // starts at the reset value of its pin, which a pin that powers up there
  // never changes from.
  logic        chip_clk   [2];
  logic        chip_cke   [2] = '{default: 1'b0};
  logic        chip_ras_n [2] = '{default: 1'b1};
  logic        chip_cas_n [2] = '{default: 1'b1};
  logic        chip_we_n  [2] = '{default: 1'b1};
  logic [1:0]  chip_ba    [2] = '{default: '0};
  logic [12:0] chip_a     [2] = '{default: '0};
  logic [3:0]  chip_dqm   [2] = '{default: '1};

  // Transport delays. The clock toggles faster than T_OUT, and the simulator
  // keeps only one pending update per signal, so we delay its inverse by
  // T_OUT less half a period instead.
  for (genvar c = 0; c < 2; c++) begin : g_board
    always @(sdr_clk[c])   chip_clk[c]   <= #(T_OUT - 3.75) !sdr_clk[c];
    always @(sdr_cke[c])   chip_cke[c]   <= #(T_OUT) sdr_cke[c];
    always @(sdr_ras_n[c]) chip_ras_n[c] <= #(T_OUT) sdr_ras_n[c];
    always @(sdr_cas_n[c]) chip_cas_n[c] <= #(T_OUT) sdr_cas_n[c];
    always @(sdr_we_n[c])  chip_we_n[c]  <= #(T_OUT) sdr_we_n[c];
    always @(sdr_ba[c])    chip_ba[c]    <= #(T_OUT) sdr_ba[c];
    always @(sdr_a[c])     chip_a[c]     <= #(T_OUT) sdr_a[c];
    always @(sdr_dqm[c])   chip_dqm[c]   <= #(T_OUT) sdr_dqm[c];
  end

  sdram_model #(.NAME("channel A")) chip_a_model (
    .clk(chip_clk[0]), .cke(chip_cke[0]), .ras_n(chip_ras_n[0]), .cas_n(chip_cas_n[0]), .we_n(chip_we_n[0]),
    .ba(chip_ba[0]), .a(chip_a[0]), .dqm(chip_dqm[0]), .dq(sdr_a_dq)
  );

  sdram_model #(.NAME("channel B")) chip_b_model (
    .clk(chip_clk[1]), .cke(chip_cke[1]), .ras_n(chip_ras_n[1]), .cas_n(chip_cas_n[1]), .we_n(chip_we_n[1]),
    .ba(chip_ba[1]), .a(chip_a[1]), .dqm(chip_dqm[1]), .dq(sdr_b_dq)
  );

  // checking
  int errors = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 30) $display("ERROR at %0t ns: %s", $time, text);
  endtask

  // Test content: word w of the loaded region holds pattern(w). The
  // +BAD_PATTERN plusarg makes the read-back expect a different value, to
  // show that the checks can fail.
  logic bad_pattern = 1'b0;

  function automatic logic [31:0] pattern(input logic [24:0] word_addr);
    return {7'd0, word_addr} * 32'h9E37_79B1 + 32'h1234_5678;
  endfunction

  function automatic logic [31:0] expected(input logic [24:0] word_addr);
    return bad_pattern ? pattern(word_addr) ^ 32'h1 : pattern(word_addr);
  endfunction

  // register access
  task automatic reg_read(input logic [19:0] addr, output logic [31:0] data, output logic error);
    @(negedge clk_mem);
    reg_req   = '{write: 1'b0, addr: addr, wdata: '0};
    reg_valid = 1'b1;
    @(negedge clk_mem);
    reg_valid = 1'b0;
    while (!reg_resp_valid) @(negedge clk_mem);
    data  = reg_resp.rdata;
    error = reg_resp.error;
  endtask

  // loader
  int loader_done_count = 0;
  logic [31:0] loader_words_read [$];

  always @(negedge clk_host) begin
    if (loader_done_valid && loader_done_ready) loader_done_count++;
    if (loader_rdata_valid && loader_rdata_ready) loader_words_read.push_back(loader_rdata);
  end

  task automatic loader_command(input logic write, input logic [24:0] addr, input logic [15:0] words);
    @(negedge clk_host);
    loader_cmd_valid     = 1'b1;
    loader_cmd_write     = write;
    loader_cmd_word_addr = addr;
    loader_cmd_words     = words;
    while (!loader_cmd_ready) @(negedge clk_host);
    @(negedge clk_host);
    loader_cmd_valid = 1'b0;
  endtask

  task automatic loader_write(input logic [24:0] addr, input int words);
    int done_before;
    done_before = loader_done_count;
    loader_command(1'b1, addr, 16'(words));
    for (int i = 0; i < words; i++) begin
      loader_wdata_valid = 1'b1;
      loader_wdata       = pattern(addr + 25'(i));
      while (!loader_wdata_ready) @(negedge clk_host);
      @(negedge clk_host);
    end
    loader_wdata_valid = 1'b0;
    while (loader_done_count == done_before) @(negedge clk_host);
  endtask

  task automatic loader_read_check(input logic [24:0] addr, input int words);
    int done_before;
    done_before = loader_done_count;
    loader_words_read.delete();
    loader_command(1'b0, addr, 16'(words));
    while (loader_done_count == done_before) @(negedge clk_host);
    repeat (4) @(negedge clk_host);
    if (loader_words_read.size() != words)
      fail($sformatf("loader read at %h: %0d words returned, %0d expected", addr, loader_words_read.size(), words));
    for (int i = 0; i < loader_words_read.size() && i < words; i++) begin
      if (loader_words_read[i] !== expected(addr + 25'(i)))
        fail($sformatf("loader read word %h: %h, expected %h", addr + 25'(i), loader_words_read[i], expected(addr + 25'(i))));
    end
  endtask

  // traffic counts for the register check
  longint words_read_expected = 0;

  // Loaded regions: whole rows, 4,096 words each across both channels. Row
  // 8191 is the top of memory, and rows 0, 1 and 77 share banks with it, so
  // random lines keep changing rows in every bank.
  localparam int ROW_WORDS = 4096;
  int unsigned loaded_rows [4] = '{0, 1, 77, 8191};
  logic        row_loaded [logic [12:0]];

  function automatic logic [20:0] line_on_channel(input int index, input logic channel);
    logic [20:0] line;
    line = {13'(loaded_rows[(index / 256) % 4]), 8'(index % 256)};
    if (^line != channel) line = line ^ 21'd1;
    return line;
  endfunction

  function automatic logic [20:0] random_line(input logic channel);
    logic [20:0] line;
    int          row;
    do row = int'(loaded_rows[$urandom_range(0, 3)]); while (!row_loaded.exists(13'(row)));
    line = {13'(row), 8'($urandom_range(0, 255))};
    if (^line != channel) line = line ^ 21'd1;
    return line;
  endfunction

  // port line reads and their checks
  typedef struct {
    logic [20:0] line;
    logic [1:0]  first_unit;
    logic [1:0]  unit_count;
    logic [9:0]  buf_unit;
    logic [4:0]  slot;
    int          words_left;
  } line_request_t;

  line_request_t port_issued [NUM_PORTS][$];
  int            port_retired [NUM_PORTS] = '{default: 0};
  logic [31:0]   buffer_expect [NUM_PORTS][4096];
  int            buffer_owner  [NUM_PORTS][4096];
  int            overtakes = 0;
  logic [9:0]    next_unit [NUM_PORTS] = '{default: '0};

  always @(negedge clk_mem) begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (buf_wr_en[p]) begin
        int owner;
        owner = buffer_owner[p][buf_wr_addr[p]];
        if (owner < 0) begin
          fail($sformatf("port %0d: unexpected buffer write at %h", p, buf_wr_addr[p]));
        end else begin
          if (buf_wr_data[p] !== buffer_expect[p][buf_wr_addr[p]])
            fail($sformatf("port %0d: buffer word %h = %h, expected %h", p, buf_wr_addr[p],
                           buf_wr_data[p], buffer_expect[p][buf_wr_addr[p]]));
          buffer_owner[p][buf_wr_addr[p]] = -1;
          port_issued[p][owner].words_left--;
          if (port_issued[p][owner].words_left == 0) begin
            for (int k = port_retired[p]; k < owner; k++) begin
              if (port_issued[p][k].words_left != 0) begin
                overtakes++;
                break;
              end
            end
          end
        end
      end
      if (line_retired[p]) begin
        if (port_retired[p] >= port_issued[p].size()) begin
          fail($sformatf("port %0d: retire without an outstanding line", p));
        end else begin
          if (port_issued[p][port_retired[p]].words_left != 0)
            fail($sformatf("port %0d: line %0d retired with %0d words missing", p, port_retired[p],
                           port_issued[p][port_retired[p]].words_left));
          port_retired[p]++;
        end
      end
    end
  end

  task automatic port_send(input int p, input logic [20:0] line, input logic [1:0] first_unit,
                           input logic [1:0] unit_count);
    line_request_t request;
    int            index;
    request = '{line: line, first_unit: first_unit, unit_count: unit_count, buf_unit: next_unit[p],
                slot: 5'(port_issued[p].size()), words_left: 4 * (int'(unit_count) + 1)};
    next_unit[p] = next_unit[p] + 10'(unit_count) + 10'd1;

    while (port_issued[p].size() - port_retired[p] >= 32) @(negedge clk_tx);

    index = port_issued[p].size();
    for (int w = 0; w < request.words_left; w++) begin
      logic [11:0] buffer_word;
      logic [24:0] word_addr;
      buffer_word = {request.buf_unit, 2'b00} + 12'(w);
      word_addr   = {line, 4'b0000} + {21'd0, first_unit, 2'b00} + 25'(w);
      buffer_expect[p][buffer_word] = expected(word_addr);
      buffer_owner[p][buffer_word]  = index;
    end
    port_issued[p].push_back(request);

    @(negedge clk_tx);
    line_req_valid[p]      = 1'b1;
    line_req_line[p]       = line;
    line_req_first_unit[p] = first_unit;
    line_req_unit_count[p] = unit_count;
    line_req_buf_unit[p]   = request.buf_unit;
    line_req_slot[p]       = request.slot;
    while (!line_req_ready[p]) @(negedge clk_tx);
    @(negedge clk_tx);
    line_req_valid[p] = 1'b0;
  endtask

  task automatic wait_ports_idle(input int limit_us);
    int waited;
    waited = 0;
    while (waited < limit_us * 1000) begin
      logic idle;
      idle = 1'b1;
      for (int p = 0; p < NUM_PORTS; p++) idle = idle && port_retired[p] == port_issued[p].size();
      if (idle) break;
      #100;
      waited += 100;
    end
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (port_retired[p] != port_issued[p].size())
        fail($sformatf("port %0d: %0d of %0d lines retired", p, port_retired[p], port_issued[p].size()));
    end
  endtask

  task automatic port_stream(input int p, input int count);
    for (int i = 0; i < count; i++) begin
      logic [1:0] first_unit, unit_count;
      first_unit = 2'($urandom_range(0, 3));
      unit_count = 2'($urandom_range(0, 3 - int'(first_unit)));
      port_send(p, random_line(1'(i % 2)), first_unit, unit_count);
      words_read_expected += 4 * (longint'(unit_count) + 1);
    end
  endtask

  // descriptor fetches
  logic [127:0] desc_expect [logic [15:0]];
  int           desc_received = 0;

  always @(negedge clk_sched) begin
    if (desc_rsp_valid && desc_rsp_ready) begin
      desc_received++;
      if (!desc_expect.exists(desc_rsp_tag)) begin
        fail($sformatf("descriptor with unknown tag %h", desc_rsp_tag));
      end else begin
        if (desc_rsp_data !== desc_expect[desc_rsp_tag])
          fail($sformatf("descriptor tag %h: %h, expected %h", desc_rsp_tag, desc_rsp_data, desc_expect[desc_rsp_tag]));
        desc_expect.delete(desc_rsp_tag);
      end
    end
  end

  // cycles in which a picked descriptor word waited for room in the response FIFO
  int desc_full_cycles = 0;

  always @(negedge clk_mem) begin
    if (dut.core.desc_pick_q != '0 && !dut.core.desc_room && dut.core.desc_link_local) desc_full_cycles++;
  end

  task automatic desc_send(input logic [22:0] addr, input logic [15:0] tag);
    logic [24:0] word_addr;
    word_addr = {addr, 2'b00};
    desc_expect[tag] = {expected(word_addr + 25'd3), expected(word_addr + 25'd2),
                        expected(word_addr + 25'd1), expected(word_addr)};
    @(negedge clk_sched);
    desc_req_valid = 1'b1;
    desc_req_addr  = addr;
    desc_req_tag   = tag;
    while (!desc_req_ready) @(negedge clk_sched);
    @(negedge clk_sched);
    desc_req_valid = 1'b0;
  endtask



  task automatic clear_port(input int p);
    port_issued[p].delete();
    port_retired[p] = 0;
    next_unit[p]    = '0;
    for (int w = 0; w < 4096; w++) buffer_owner[p][w] = -1;
  endtask

  task automatic wait_ready(input real limit_ns);
    logic [31:0] data;
    logic        error;
    real         start;
    start = $realtime;
    do begin
      #1000;
      reg_read(20'h00000, data, error);
    end while (data[1:0] != 2'b11 && $realtime - start < limit_ns);
    if (data[1:0] != 2'b11) fail("channels not initialized in time");
  endtask

  task automatic load_row(input int row);
    loader_write(25'(row * ROW_WORDS), ROW_WORDS);
    row_loaded[13'(row)] = 1'b1;
  endtask

  longint words_written_expected = 0;

  // words that the unit dropped because their requester was reset meanwhile,
  // and cycles where words of both channels waited at one port
  int stale_drops = 0;
  int port_collisions = 0;

  always @(negedge clk_mem) begin
    if (dut.core.g_port[0].pop != '0 && !dut.core.g_port[0].fresh) stale_drops++;
    if (dut.core.g_port[1].pop != '0 && !dut.core.g_port[1].fresh) stale_drops++;
    if (dut.core.g_port[2].pop != '0 && !dut.core.g_port[2].fresh) stale_drops++;
    if (dut.core.g_port[3].pop != '0 && !dut.core.g_port[3].fresh) stale_drops++;
    if (dut.core.desc_take != '0 && (dut.core.desc_word.epoch != dut.core.desc_epoch_local || !dut.core.desc_link_local)) stale_drops++;
    if (dut.core.g_port[0].land_ready == 2'b11 || dut.core.g_port[1].land_ready == 2'b11
        || dut.core.g_port[2].land_ready == 2'b11 || dut.core.g_port[3].land_ready == 2'b11) port_collisions++;
  end

  // Every word that a controller puts into its return FIFO must belong to a
  // READ it issued. A capture pipe that powers up with set bits pushes words
  // before any READ, which the later data checks can miss when the word has
  // no live requester, so we count both sides from each mem reset.
  longint words_issued [2] = '{0, 0};
  longint words_pushed [2] = '{0, 0};

  for (genvar c = 0; c < 2; c++) begin : g_return_count
    always @(posedge clk_mem) begin
      if (rst_mem) begin
        words_issued[c] = 0;
        words_pushed[c] = 0;
      end else begin
        words_issued[c] += longint'(dut.core.g_channel[c].ctrl.stat_read_words);
        if (dut.core.g_channel[c].ctrl.ret_push) begin
          words_pushed[c]++;
          if (words_pushed[c] > words_issued[c])
            fail($sformatf("channel %0d returned word %0d with only %0d words read", c, words_pushed[c],
                           words_issued[c]));
        end
      end
    end
  end

  task automatic check_returns(input string step);
    for (int c = 0; c < 2; c++)
      if (words_pushed[c] != words_issued[c])
        fail($sformatf("%s: channel %0d returned %0d words for %0d read", step, c, words_pushed[c], words_issued[c]));
  endtask

  // Line read efficiency: every port streams frames of one length out of its
  // own loaded row, and each channel's words are counted against the cycles
  // from the first request to the last retire. In the conflict layout every
  // port starts at bank 0, so the four ports keep closing each other's rows
  // in one bank. In the spread layout port p starts at bank p, as the image
  // builder places concurrent streams.
  logic   measuring = 1'b0;
  longint measure_cycles = 0;
  longint measure_words [2] = '{0, 0};

  always @(posedge clk_mem) begin
    if (measuring) begin
      measure_cycles++;
      for (int c = 0; c < 2; c++) measure_words[c] += longint'(dut.core.stat_read_words[c]);
    end
  end

  task automatic frame_stream(input int p, input int length, input int frames, input bit spread);
    int stride, per_row, start;
    stride  = (length + 7) / 8 * 8;
    per_row = ROW_WORDS * 4 / stride;
    start   = spread ? (p * ROW_WORDS + stride - 1) / stride : 0;
    for (int k = 0; k < frames; k++) begin
      int first_byte, last_byte;
      first_byte = int'(loaded_rows[p]) * ROW_WORDS * 4 + ((start + k) % per_row) * stride;
      last_byte  = first_byte + length - 1;
      for (int line = first_byte / 64; line <= last_byte / 64; line++) begin
        int first_unit, last_unit;
        first_unit = line == first_byte / 64 ? (first_byte % 64) / 16 : 0;
        last_unit  = line == last_byte / 64 ? (last_byte % 64) / 16 : 3;
        port_send(p, 21'(line), 2'(first_unit), 2'(last_unit - first_unit));
        words_read_expected += 4 * (longint'(last_unit - first_unit) + 1);
      end
    end
  endtask

  task automatic measure_efficiency(input int length, input int frames, input bit spread, input real required);
    real channel_a, channel_b;
    measure_cycles = 0;
    measure_words  = '{0, 0};
    @(posedge clk_mem);
    measuring = 1'b1;
    fork
      frame_stream(0, length, frames, spread);
      frame_stream(1, length, frames, spread);
      frame_stream(2, length, frames, spread);
      frame_stream(3, length, frames, spread);
    join
    wait_ports_idle(200);
    @(posedge clk_mem);
    measuring = 1'b0;
    channel_a = real'(measure_words[0]) / real'(measure_cycles);
    channel_b = real'(measure_words[1]) / real'(measure_cycles);
    $display("efficiency of %0d-byte frames, %0s layout: channel A %0.3f, channel B %0.3f, both %0.3f (%0d words in %0d cycles), errors %0d",
             length, spread ? "spread" : "conflict", channel_a, channel_b, (channel_a + channel_b) / 2.0,
             measure_words[0] + measure_words[1], measure_cycles, errors);

    // The spread layout must reach the specification's 70 %. In the conflict
    // layout every burst is a row miss in one bank, which in request order
    // caps a channel at n / (n + 6) for n words a burst (tRCD and tRP), 62.5 %
    // for 65-byte frames and 72.7 % for full lines, less about 1 % of refresh.
    if (channel_a < required || channel_b < required)
      fail($sformatf("%0d-byte frames, %0s layout: efficiency below %0.2f", length,
                     spread ? "spread" : "conflict", required));
  endtask

  initial begin
    logic [31:0] data;
    logic        error;
    int          seed;
    longint      reg_read_words, reg_write_words, reg_refreshes, reg_activates;
    real         ready_time;
    int          refresh_floor;

    if ($test$plusargs("BAD_PATTERN")) bad_pattern = 1'b1;
    if (!$value$plusargs("SEED=%d", seed)) seed = 1;
    void'($urandom(seed));

    for (int p = 0; p < NUM_PORTS; p++) clear_port(p);

    #200;
    rst_host = 1'b0;
    rst_sched = 1'b0;
    rst_tx = 1'b0;
    #100;
    rst_mem = 1'b0;

    // power-up sequence takes 100 us
    wait_ready(200_000);
    ready_time = $realtime;
    $display("channels ready at %0t", $time);

    // loader writes, with row 0 split at an unaligned word
    loader_write(25'h0, 3000);
    loader_write(25'd3000, ROW_WORDS - 3000);
    row_loaded[13'd0] = 1'b1;
    load_row(1);
    load_row(77);
    load_row(8191);
    words_written_expected += 4 * ROW_WORDS;

    // read back across line, channel and row boundaries
    loader_read_check(25'h3, 700);
    loader_read_check(25'd4090, 12);
    loader_read_check(25'h1FFFFFF, 1);
    loader_read_check(25'd1000, 37);
    loader_read_check(25'(77 * ROW_WORDS + 17), 300);
    words_read_expected += 1050;
    $display("loader write and read-back done at %0t, errors %0d", $time, errors);

    // port line reads on both channels, all four ports at once
    fork
      port_stream(0, 64);
      port_stream(1, 64);
      port_stream(2, 64);
      port_stream(3, 64);
    join
    wait_ports_idle(100);
    if (port_collisions == 0) fail("no port ever received words from both channels in one cycle");
    $display("port reads done at %0t, errors %0d, overtakes %0d, same-cycle deliveries %0d",
             $time, errors, overtakes, port_collisions);

    // channel A held busy by descriptor fetches while port 0 alternates channels
    overtakes = 0;
    fork
      begin
        for (int i = 0; i < 200; i++) begin
          desc_send({line_on_channel(i * 7, 1'b0), 2'(i)}, 16'h8000 + 16'(i));
          words_read_expected += 4;
        end
      end
      begin
        #500;
        for (int i = 0; i < 64; i++) begin
          port_send(0, line_on_channel(i * 13, 1'(i % 2)), 2'd0, 2'd3);
          words_read_expected += 16;
        end
      end
    join
    wait_ports_idle(100);
    #2000;
    if (overtakes == 0) fail("no channel B line completed ahead of an earlier channel A line");
    $display("slowed channel A done at %0t, errors %0d, overtakes %0d", $time, errors, overtakes);

    // descriptor fetches on both channels
    for (int i = 0; i < 64; i++) begin
      desc_send({random_line(1'($urandom_range(0, 1))), 2'($urandom_range(0, 3))}, 16'(i));
      words_read_expected += 4;
    end
    #5000;
    if (desc_expect.size() != 0) fail($sformatf("%0d descriptor fetches unanswered", desc_expect.size()));
    $display("descriptor fetches done at %0t, errors %0d, received %0d", $time, errors, desc_received);

    // The scheduler stops taking descriptors and then takes one word in four,
    // so the response FIFO fills and the merge must wait for room.
    desc_full_cycles = 0;
    fork
      for (int i = 0; i < 48; i++) begin
        desc_send({random_line(1'($urandom_range(0, 1))), 2'($urandom_range(0, 3))}, 16'h2000 + 16'(i));
        words_read_expected += 4;
      end
      begin
        desc_rsp_ready = 1'b0;
        #4000;
        repeat (600) begin
          @(negedge clk_sched);
          desc_rsp_ready = $urandom_range(0, 3) == 0;
        end
        desc_rsp_ready = 1'b1;
      end
    join
    #5000;
    if (desc_expect.size() != 0) fail($sformatf("%0d descriptor fetches unanswered after the stall", desc_expect.size()));
    if (desc_full_cycles == 0) fail("the descriptor response FIFO never filled during the stall");
    $display("descriptor stall done at %0t, errors %0d, received %0d, cycles with the merge held %0d", $time, errors,
             desc_received, desc_full_cycles);

    // loader writes behind port reads on the same channels, rewriting the
    // same pattern, so writes follow reads closely on the bus
    fork
      port_stream(1, 48);
      port_stream(2, 48);
      loader_write(25'(ROW_WORDS), 2000);
    join
    words_written_expected += 2000;
    wait_ports_idle(100);
    loader_read_check(25'(ROW_WORDS), 2000);
    words_read_expected += 2000;
    $display("writes among reads done at %0t, errors %0d", $time, errors);

    // four ports of short and long frames
    measure_efficiency(65, 300, 1'b0, 0.60);
    measure_efficiency(1514, 20, 1'b0, 0.70);
    measure_efficiency(65, 300, 1'b1, 0.70);
    measure_efficiency(1514, 20, 1'b1, 0.70);

    // registers
    reg_read_words = 0;
    reg_write_words = 0;
    reg_refreshes = 0;
    reg_activates = 0;
    for (int c = 0; c < 2; c++) begin
      logic [19:0] base;
      base = 20'h00010 + 20'(c * 32);
      reg_read(base + 20'h00, data, error);
      reg_read_words += data;
      reg_read(base + 20'h04, data, error);
      reg_read_words += longint'(data) << 32;
      reg_read(base + 20'h08, data, error);
      reg_write_words += data;
      reg_read(base + 20'h10, data, error);
      reg_activates += data;
      reg_read(base + 20'h18, data, error);
      reg_refreshes += data;
      // two at power-up, then one per 1,024 cycles
      refresh_floor = 2 + int'(($realtime - ready_time) / (1024 * 7.5)) - 1;
      if (data < refresh_floor) fail($sformatf("channel %0d: %0d refreshes, at least %0d expected", c, data, refresh_floor));
    end
    if (reg_read_words != words_read_expected)
      fail($sformatf("READ_WORDS total %0d, expected %0d", reg_read_words, words_read_expected));
    if (reg_write_words != words_written_expected)
      fail($sformatf("WRITE_WORDS total %0d, expected %0d", reg_write_words, words_written_expected));
    if (reg_activates < 50) fail($sformatf("only %0d activates, rows are not changing", reg_activates));
    reg_read(20'h0002C, data, error);
    if (!error) fail("unknown register 0x30002C did not return an error");
    reg_read(20'h00050, data, error);
    if (!error) fail("unknown register 0x300050 did not return an error");
    reg_read(20'h00000, data, error);
    if (error || data != 32'h3) fail($sformatf("MEM_STATUS %h", data));
    $display("registers: read words %0d, write words %0d, activates %0d, refreshes %0d",
             reg_read_words, reg_write_words, reg_activates, reg_refreshes);

    // Carry into a counter's high half. Channel A's READ_WORDS low half is
    // set just below 2^32 in the counter RAM, then 64 words are read there.
    begin
      logic [31:0] high_before, low_after, high_after;
      reg_read(20'h00010, data, error);
      reg_read(20'h00014, high_before, error);
      @(negedge clk_mem);
      dut.core.regs.low_mem[0] = 32'hFFFF_FFF0;
      for (int i = 0; i < 4; i++) begin
        port_send(0, line_on_channel(i * 13, 1'b0), 2'd0, 2'd3);
        words_read_expected += 16;
      end
      wait_ports_idle(100);
      reg_read(20'h00010, low_after, error);
      reg_read(20'h00014, high_after, error);
      if (low_after != 32'h30 || high_after != high_before + 1)
        fail($sformatf("READ_WORDS after the carry %h_%h, expected %h_00000030", high_after, low_after,
                       high_before + 1));
      $display("counter carry: READ_WORDS %h_%h", high_after, low_after);
    end

    // tx reset with port reads in flight: nothing from before may arrive
    // after the mem side has seen the reset, and the first request after it works
    stale_drops = 0;
    fork
      port_stream(0, 32);
      port_stream(1, 32);
      port_stream(2, 32);
      for (int i = 0; i < 32; i++) port_send(3, random_line(1'(i % 2)), 2'd0, 2'd3);
    join_none
    wait (port_issued[3].size() - port_retired[3] >= 8);
    rst_tx = 1'b1;
    wait (dut.core.port_link[3] == 1'b0);
    disable fork;
    line_req_valid = '{default: 1'b0};
    // A port sees its link through two registers after the FIFO, and its
    // buffer write is registered, so writes may land for four more cycles.
    repeat (5) @(negedge clk_mem);
    for (int p = 0; p < NUM_PORTS; p++) clear_port(p);
    #2000;
    rst_tx = 1'b0;
    port_stream(3, 16);
    port_stream(0, 4);
    wait_ports_idle(50);
    if (stale_drops == 0) fail("no read in flight was dropped after the tx reset");
    $display("tx reset done at %0t, errors %0d, stale words dropped %0d", $time, errors, stale_drops);

    // A short tx reset brings the link back while words of the old requests
    // are still queued in the channels. Only their epoch marks them, and any
    // that reached a buffer would show up as an unexpected write.
    stale_drops = 0;
    fork
      for (int i = 0; i < 32; i++) port_send(0, random_line(1'(i % 2)), 2'd0, 2'd3);
      for (int i = 0; i < 32; i++) port_send(1, random_line(1'(i % 2)), 2'd0, 2'd3);
    join_none
    wait (port_issued[0].size() - port_retired[0] >= 16);
    rst_tx = 1'b1;
    wait (dut.core.port_link[0] == 1'b0);
    disable fork;
    line_req_valid = '{default: 1'b0};
    repeat (5) @(negedge clk_mem);
    for (int p = 0; p < NUM_PORTS; p++) clear_port(p);
    rst_tx = 1'b0;
    wait (dut.core.port_link[0] == 1'b1);
    begin
      int dropped_before_link;
      dropped_before_link = stale_drops;
      #3000;
      if (stale_drops == dropped_before_link) fail("no word of the old epoch arrived after the short tx reset");
    end
    port_stream(0, 8);
    port_stream(1, 8);
    wait_ports_idle(50);
    $display("short tx reset done at %0t, errors %0d, stale words dropped %0d", $time, errors, stale_drops);

    // sched reset with descriptor fetches in flight
    fork
      for (int i = 0; i < 40; i++) desc_send({random_line(1'(i % 2)), 2'd1}, 16'h4000 + 16'(i));
    join_none
    wait (desc_expect.size() >= 10);
    rst_sched = 1'b1;
    wait (dut.core.desc_req_up == 1'b0);
    disable fork;
    desc_req_valid = 1'b0;
    desc_expect.delete();
    #2000;
    rst_sched = 1'b0;
    for (int i = 0; i < 8; i++) desc_send({random_line(1'(i % 2)), 2'd2}, 16'h5000 + 16'(i));
    #5000;
    if (desc_expect.size() != 0) fail($sformatf("%0d descriptor fetches unanswered after sched reset", desc_expect.size()));
    $display("sched reset done at %0t, errors %0d", $time, errors);

    // host reset in the middle of a loader read
    loader_command(1'b0, 25'(77 * ROW_WORDS), 16'd2000);
    #3000;
    rst_host = 1'b1;
    wait (dut.core.cmd_link == 1'b0);
    #2000;
    rst_host = 1'b0;
    loader_words_read.delete();
    loader_done_count = 0;
    loader_read_check(25'(8191 * ROW_WORDS + 100), 64);
    $display("host reset done at %0t, errors %0d", $time, errors);

    // mem reset with port reads in flight, then a fresh power-up and load
    fork
      port_stream(2, 24);
    join_none
    wait (port_issued[2].size() >= 8);
    rst_mem = 1'b1;
    disable fork;
    line_req_valid[2] = 1'b0;
    for (int p = 0; p < NUM_PORTS; p++) clear_port(p);
    #2000;
    rst_mem = 1'b0;
    wait_ready(200_000);
    row_loaded.delete();
    load_row(77);
    port_stream(2, 16);
    port_stream(1, 16);
    wait_ports_idle(50);
    begin
      logic [31:0] channel_b;
      reg_read(20'h00018, data, error);
      reg_read(20'h00038, channel_b, error);
      if (data + channel_b != ROW_WORDS) fail($sformatf("WRITE_WORDS after mem reset: %0d + %0d", data, channel_b));
    end
    check_returns("after mem reset");
    $display("mem reset done at %0t, errors %0d", $time, errors);

    errors += chip_a_model.errors + chip_b_model.errors;
    if (errors == 0) $display("PASS tb_mem");
    else             $display("FAIL tb_mem: %0d errors", errors);
    $finish;
  end

  initial begin
    #6_000_000;
    $display("FAIL tb_mem: time-out");
    $finish;
  end

endmodule
