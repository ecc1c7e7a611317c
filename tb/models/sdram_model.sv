// One 16M x 32 SDR SDRAM (4 banks, 8,192 rows, 512 columns) with timing checks.
// Commands are taken on the rising edge of clk, and every violation or
// unexpected command ends the simulation. Storage is sparse, and the image can
// be loaded through the back door from a scenario's memory.seg.
`timescale 1ns/1ps
module sdram_model #(
  parameter string NAME      = "sdram",
  parameter bit    CHANNEL   = 1'b0,
  parameter int    CAS       = 3,
  parameter int    T_RCD     = 3,
  parameter int    T_RP      = 3,
  parameter int    T_RC      = 9,
  parameter int    T_RAS     = 6,
  parameter int    T_WR      = 2,
  parameter int    T_MRD     = 2,
  parameter real   T_AC_NS   = 5.4,
  parameter real   T_OH_NS   = 2.5,
  parameter real   TRACE_NS  = 0.5,
  parameter real   T_IS_NS   = 1.5,
  parameter real   T_IH_NS   = 0.8,
  parameter real   POWER_UP_NS      = 100_000.0,
  parameter real   REFRESH_NS       = 7_812.5,
  parameter int    REFRESH_POSTPONE = 2
) (
  input  logic        clk,
  input  logic        cke_pin,
  input  logic        ras_n_pin,
  input  logic        cas_n_pin,
  input  logic        we_n_pin,
  input  logic [1:0]  ba_pin,
  input  logic [12:0] a_pin,
  input  logic [3:0]  dqm_pin,
  inout  wire  [31:0] dq
);

  // Board between the FPGA output registers and the part. Every input, the
  // clock from its ODDRX1F included, reaches the part output_ns plus the trace
  // after it leaves its I/O cell. +sdram_out_ns=X sets the clock-to-pin delay.
  typedef struct packed {
    logic        cke;
    logic        ras_n;
    logic        cas_n;
    logic        we_n;
    logic [1:0]  ba;
    logic [12:0] a;
    logic [3:0]  dqm;
  } control_t;

  typedef struct {
    real         arrival;
    control_t    control;
    logic [31:0] data;
  } change_t;

  real      output_ns = 4.0;
  change_t  changes[$];
  control_t control_pins;
  real      control_changed_ns, data_changed_ns, last_edge_ns;

  logic        cke, ras_n, cas_n, we_n;
  logic [1:0]  ba;
  logic [12:0] a;
  logic [3:0]  dqm;
  logic [31:0] dq_sample;

  assign control_pins = '{cke: cke_pin, ras_n: ras_n_pin, cas_n: cas_n_pin, we_n: we_n_pin, ba: ba_pin,
                          a: a_pin, dqm: dqm_pin};

  initial begin
    void'($value$plusargs("sdram_out_ns=%f", output_ns));
    control_changed_ns = -1.0e9;
    data_changed_ns    = -1.0e9;
    last_edge_ns       = -1.0e9;
    changes.push_back('{arrival: -1.0e9, control: '0, data: '0});
  end

  always @(control_pins or dq)
    changes.push_back('{arrival: $realtime + output_ns + TRACE_NS, control: control_pins, data: dq});

  // Inputs as the part sees them at this edge, with setup and hold checked
  // on the command, address and masks (and on data when writing).
  function automatic void sample_inputs(real edge_ns);
    bit checked;
    checked = cke_held_low && cke && control_pins.cke;
    while (changes.size() > 1 && changes[1].arrival <= edge_ns) begin
      if (changes[1].control != changes[0].control) begin
        if (checked && changes[1].arrival < last_edge_ns + T_IH_NS)
          violation($sformatf("command or address changed %0.2f ns after the clock, tIH %0.1f ns",
                              changes[1].arrival - last_edge_ns, T_IH_NS));
        control_changed_ns = changes[1].arrival;
      end
      if (changes[1].data != changes[0].data) data_changed_ns = changes[1].arrival;
      void'(changes.pop_front());
    end
    if (checked && edge_ns - control_changed_ns < T_IS_NS)
      violation($sformatf("command or address changed %0.2f ns before the clock, tIS %0.1f ns",
                          edge_ns - control_changed_ns, T_IS_NS));
    {cke, ras_n, cas_n, we_n, ba, a, dqm} = changes[0].control;
    dq_sample = changes[0].data;
    last_edge_ns = edge_ns;
  endfunction

  typedef enum int {CMD_NOP, CMD_ACTIVE, CMD_READ, CMD_WRITE, CMD_TERMINATE, CMD_PRECHARGE,
                    CMD_REFRESH, CMD_MODE} command_e;

  localparam longint NEVER = -1_000_000;

  // storage, word address {row, bank, column}
  logic [31:0] storage [int unsigned];
  longint      reads_unwritten;

  // Words that crossed the data pins and rows opened, for the bandwidth
  // figures. A masked read word is never driven and a fully masked write
  // word stores nothing, so neither counts.
  longint      words_read, words_written, activates;

  // bank state
  bit          bank_open      [4];
  int unsigned bank_row       [4];
  longint      bank_activated [4];
  longint      bank_precharged[4];
  longint      bank_last_write[4];
  bit          bank_auto_pre  [4];
  longint      bank_auto_at   [4];

  // mode and initialisation
  bit     mode_set, init_precharged, running, nop_seen;
  bit     cke_held_low = 1'b0;
  int     init_refreshes;
  int     burst_length;
  bit     single_write;
  longint cycle, mode_cycle, refresh_cycle;
  real    clock_start_ns, init_done_ns;
  longint refreshes;

  // burst in progress
  bit          burst_active, burst_write;
  int          burst_bank, burst_left;
  int unsigned burst_row, burst_column, burst_start_column;

  // read data pipeline, indexed by output cycle
  bit          out_valid [longint];
  logic [31:0] out_data  [longint];
  logic [3:0]  dqm_history [longint];

  logic [31:0] dq_drive;
  logic        dq_enable;

  assign dq = dq_enable ? dq_drive : 32'bz;

  initial begin
    dq_enable       = 1'b0;
    dq_drive        = '0;
    cycle           = 0;
    clock_start_ns  = -1.0;
    reads_unwritten = 0;
    words_read      = 0;
    words_written   = 0;
    activates       = 0;
    reset_state();
  end

  function automatic void reset_state();
    for (int b = 0; b < 4; b++) begin
      bank_open[b]       = 1'b0;
      bank_activated[b]  = NEVER;
      bank_precharged[b] = NEVER;
      bank_last_write[b] = NEVER;
      bank_auto_pre[b]   = 1'b0;
    end
    mode_set        = 1'b0;
    init_precharged = 1'b0;
    init_refreshes  = 0;
    running         = 1'b0;
    mode_cycle      = NEVER;
    refresh_cycle   = NEVER;
    refreshes       = 0;
    burst_active    = 1'b0;
    burst_length    = 1;
    single_write    = 1'b0;
    nop_seen        = 1'b0;
  endfunction

  function automatic void violation(string text);
    $display("%s: ERROR at %0.3f us (cycle %0d): %s", NAME, $realtime / 1000.0, cycle, text);
    $fatal(1, "%s: SDRAM protocol violation", NAME);
  endfunction

  function automatic int unsigned word_index(int bank, int unsigned row, int unsigned column);
    return (row << 11) | (bank << 9) | column;
  endfunction

  // back door
  function automatic int load_word(int unsigned byte_addr, logic [31:0] data);
    int unsigned row, bank, column;
    if ((^byte_addr[26:6]) != CHANNEL) return 0;
    row    = byte_addr[26:14];
    bank   = byte_addr[13:12];
    column = {byte_addr[11:7], byte_addr[5:2]};
    storage[word_index(bank, row, column)] = data;
    return 1;
  endfunction

  function automatic logic [31:0] peek_word(int unsigned byte_addr);
    int unsigned index;
    index = word_index(byte_addr[13:12], byte_addr[26:14], {byte_addr[11:7], byte_addr[5:2]});
    return storage.exists(index) ? storage[index] : 32'h0;
  endfunction

  task automatic load_segments(string path, output int words);
    int          fd, addr, length, value;
    logic [31:0] word;
    words = 0;
    fd = $fopen(path, "rb");
    if (fd == 0) $fatal(1, "%s: cannot open %s", NAME, path);
    forever begin
      if (!read_u32(fd, addr)) break;
      if (!read_u32(fd, length)) $fatal(1, "%s: %s: truncated record header", NAME, path);
      for (int offset = 0; offset < ((length + 3) & ~3); offset += 4) begin
        if (!read_u32(fd, value)) $fatal(1, "%s: %s: record at 0x%08x is truncated", NAME, path, addr);
        word = value;
        if ((addr + offset) % 4 != 0) $fatal(1, "%s: %s: record at 0x%08x is not aligned", NAME, path, addr);
        words += load_word(addr + offset, word);
      end
    end
    $fclose(fd);
  endtask

  function automatic bit read_u32(int fd, output int value);
    int character;
    value = 0;
    for (int i = 0; i < 4; i++) begin
      character = $fgetc(fd);
      if (character < 0) return 1'b0;
      value |= (character & 8'hFF) << (8 * i);
    end
    return 1'b1;
  endfunction

  // clock stability for the power-up wait
  always @(posedge clk) if (clock_start_ns < 0.0) clock_start_ns = $realtime;

  // command decode
  function automatic command_e decode();
    case ({ras_n, cas_n, we_n})
      3'b111:  return CMD_NOP;
      3'b011:  return CMD_ACTIVE;
      3'b101:  return CMD_READ;
      3'b100:  return CMD_WRITE;
      3'b110:  return CMD_TERMINATE;
      3'b010:  return CMD_PRECHARGE;
      3'b001:  return CMD_REFRESH;
      default: return CMD_MODE;
    endcase
  endfunction

  function automatic bit all_idle();
    for (int b = 0; b < 4; b++) if (bank_open[b] || bank_auto_pre[b]) return 1'b0;
    return 1'b1;
  endfunction

  function automatic void need_gap(longint since, int cycles, string what);
    if (cycle - since < cycles)
      violation($sformatf("%s after %0d cycles, needs %0d", what, cycle - since, cycles));
  endfunction

  // Auto precharge starts once the burst is done (read) or tWR after the last
  // data word (write), and never before tRAS.
  function automatic void finish_auto_precharge();
    for (int b = 0; b < 4; b++) begin
      if (bank_auto_pre[b] && cycle >= bank_auto_at[b]) begin
        bank_auto_pre[b]   = 1'b0;
        bank_open[b]       = 1'b0;
        bank_precharged[b] = bank_auto_at[b];
      end
    end
  endfunction

  function automatic void stop_burst();
    if (burst_active && bank_auto_pre[burst_bank])
      violation("burst with auto precharge interrupted");
    burst_active = 1'b0;
  endfunction

  function automatic void start_burst(bit write);
    int    bank;
    string name;
    bank = int'(ba);
    if (write) name = "WRITE";
    else name = "READ";
    if (!bank_open[bank]) violation($sformatf("%s to bank %0d, which has no open row", name, bank));
    need_gap(bank_activated[bank], T_RCD, $sformatf("%s to bank %0d after ACTIVE", name, bank));
    stop_burst();
    burst_active       = 1'b1;
    burst_write        = write;
    burst_bank         = bank;
    burst_row          = bank_row[bank];
    burst_column       = a[8:0];
    burst_start_column = a[8:0];
    burst_left         = (write && single_write) ? 1 : burst_length;
    if (a[10]) begin
      if (burst_length == 512) violation("auto precharge with a full-page burst");
      bank_auto_pre[bank] = 1'b1;
      bank_auto_at[bank]  = write ? cycle + burst_left - 1 + T_WR : cycle + burst_left;
      if (bank_auto_at[bank] < bank_activated[bank] + T_RAS) bank_auto_at[bank] = bank_activated[bank] + T_RAS;
    end
  endfunction

  // one column of the current burst
  function automatic void burst_step();
    int unsigned index, mask_span;
    logic [31:0] word;
    if (!burst_active) return;
    index = word_index(burst_bank, burst_row, burst_column);
    if (burst_write) begin
      if ($realtime - data_changed_ns < T_IS_NS)
        violation($sformatf("write data changed %0.2f ns before the clock, tIS %0.1f ns",
                            $realtime - data_changed_ns, T_IS_NS));
      word = storage.exists(index) ? storage[index] : 32'h0;
      for (int lane = 0; lane < 4; lane++)
        if (!dqm[lane]) word[8*lane +: 8] = dq_sample[8*lane +: 8];
      storage[index]               = word;
      bank_last_write[burst_bank]  = cycle;
      if (dqm != 4'hF) words_written++;
    end else begin
      if (!storage.exists(index)) reads_unwritten++;
      out_valid[cycle + CAS] = 1'b1;
      out_data[cycle + CAS]  = storage.exists(index) ? storage[index] : 32'h0;
    end
    mask_span = burst_length == 512 ? 512 : burst_length;
    burst_column = (burst_start_column & ~(mask_span - 1)) | ((burst_column + 1) & (mask_span - 1));
    burst_left--;
    if (burst_left == 0) burst_active = 1'b0;
  endfunction

  // Output for the edge at_cycle appears tAC after the edge before it and is
  // held tOH past its own edge. Both are seen at the FPGA pins later by the
  // clock and data traces, as the board budget assumes.
  task automatic drive_output(longint at_cycle);
    logic [31:0] data;
    data = out_data[at_cycle];
    if (dqm_history.exists(at_cycle - 2) && dqm_history[at_cycle - 2] != 4'h0) return;
    #(T_AC_NS + TRACE_NS);
    if (!out_valid.exists(at_cycle)) return;
    dq_drive  = data;
    dq_enable = 1'b1;
    words_read++;
    @(part_edge);
    out_valid.delete(at_cycle);
    out_data.delete(at_cycle);
    #(T_OH_NS + 2.0 * TRACE_NS);
    if (dq_drive === data) dq_enable = 1'b0;
  endtask

  event part_edge;

  always @(posedge clk) begin
    #(output_ns + TRACE_NS);
    -> part_edge;
    clock_edge();
  end

  task automatic clock_edge();
    command_e command;
    cycle++;
    sample_inputs($realtime);
    command = decode();
    dqm_history[cycle] = dqm;
    if (dqm_history.exists(cycle - 8)) dqm_history.delete(cycle - 8);

    // Pins are trusted once the controller holds CKE low after the first
    // microsecond. Before that the design has not yet asserted its power-up
    // reset, and an unconfigured FPGA would not drive them either.
    if (!cke && $realtime > 1000.0) cke_held_low = 1'b1;
    if (!cke_held_low) return;

    // power-down and self refresh are not used
    if (!cke) begin
      if (running || init_precharged || mode_set) begin
        $display("%s: CKE low at %0.3f us, content is lost and initialisation starts again", NAME,
                 $realtime / 1000.0);
        storage.delete();
        reset_state();
        clock_start_ns = $realtime;
      end
      return;
    end

    finish_auto_precharge();

    // a WRITE takes the bus from a read burst
    if (command == CMD_WRITE && out_valid.exists(cycle) && dqm_history[cycle - 2] == 4'h0)
      violation("WRITE while read data is on the bus");
    if (command == CMD_WRITE) begin
      foreach (out_valid[c]) if (c > cycle) begin
        out_valid.delete(c);
        out_data.delete(c);
      end
    end

    // command checks
    if (command != CMD_NOP) begin
      if ($realtime - clock_start_ns < POWER_UP_NS)
        violation($sformatf("%s during the power-up wait", command.name()));
      if (!nop_seen) violation($sformatf("%s without a NOP before it since power-up", command.name()));
      need_gap(mode_cycle, T_MRD, $sformatf("%s after LOAD MODE", command.name()));
      need_gap(refresh_cycle, T_RC, $sformatf("%s after REFRESH", command.name()));
      if (!running && command inside {CMD_ACTIVE, CMD_READ, CMD_WRITE})
        violation($sformatf("%s before initialisation (precharge all %0d, refreshes %0d, mode %0d)",
                            command.name(), init_precharged, init_refreshes, mode_set));
    end

    case (command)
      CMD_NOP: nop_seen = 1'b1;

      CMD_ACTIVE: begin
        int bank;
        bank = int'(ba);
        if (bank_open[bank] || bank_auto_pre[bank]) violation($sformatf("ACTIVE to open bank %0d", bank));
        need_gap(bank_precharged[bank], T_RP, $sformatf("ACTIVE to bank %0d after PRECHARGE", bank));
        need_gap(bank_activated[bank], T_RC, $sformatf("ACTIVE to bank %0d after ACTIVE", bank));
        bank_open[bank]      = 1'b1;
        bank_row[bank]       = a;
        bank_activated[bank] = cycle;
        activates++;
      end

      CMD_READ:  start_burst(1'b0);
      CMD_WRITE: start_burst(1'b1);

      CMD_TERMINATE: stop_burst();

      CMD_PRECHARGE: begin
        for (int b = 0; b < 4; b++) begin
          if (!(a[10] || b == int'(ba))) continue;
          if (bank_auto_pre[b]) violation($sformatf("PRECHARGE to bank %0d during auto precharge", b));
          if (bank_open[b]) begin
            need_gap(bank_activated[b], T_RAS, $sformatf("PRECHARGE to bank %0d after ACTIVE", b));
            need_gap(bank_last_write[b], T_WR, $sformatf("PRECHARGE to bank %0d after write data", b));
            bank_open[b]       = 1'b0;
            bank_precharged[b] = cycle;
          end
          if (burst_active && burst_bank == b) burst_active = 1'b0;
        end
        if (a[10] && !running) init_precharged = 1'b1;
      end

      CMD_REFRESH: begin
        if (!all_idle()) violation("REFRESH with a bank open");
        for (int b = 0; b < 4; b++)
          need_gap(bank_precharged[b], T_RP, $sformatf("REFRESH after PRECHARGE of bank %0d", b));
        refresh_cycle = cycle;
        if (running) refreshes++;
        else if (!init_precharged) violation("REFRESH before PRECHARGE ALL in initialisation");
        else init_refreshes++;
      end

      CMD_MODE: begin
        if (!all_idle()) violation("LOAD MODE with a bank open");
        if (!init_precharged && !running) violation("LOAD MODE before PRECHARGE ALL in initialisation");
        if (a[6:4] != 3'(CAS)) violation($sformatf("mode register sets CAS latency %0d", a[6:4]));
        if (a[3]) violation("interleaved burst type");
        if (a[8:7] != 2'b00 || ba != 2'b00) violation("reserved mode register bits set");
        case (a[2:0])
          3'd0: burst_length = 1;
          3'd1: burst_length = 2;
          3'd2: burst_length = 4;
          3'd3: burst_length = 8;
          3'd7: burst_length = 512;
          default: violation($sformatf("reserved burst length code %0d", a[2:0]));
        endcase
        single_write = a[9];
        mode_set     = 1'b1;
        mode_cycle   = cycle;
      end

      default: violation("unknown command");
    endcase

    if (!running && mode_set && init_precharged && init_refreshes >= 2) begin
      running      = 1'b1;
      init_done_ns = $realtime;
      refreshes    = 0;
      $display("%s: initialised at %0.3f us, burst length %0d", NAME, $realtime / 1000.0, burst_length);
    end

    // Refresh may fall behind the average rate by a couple of intervals, to
    // let the controller finish a burst, but not by more.
    if (running && ($realtime - init_done_ns) / REFRESH_NS > real'(refreshes + REFRESH_POSTPONE))
      violation($sformatf("refresh overdue: %0d refreshes in %0.1f us", refreshes,
                          ($realtime - init_done_ns) / 1000.0));

    // bursts advance on the command edge and every edge after
    if (command inside {CMD_READ, CMD_WRITE}) burst_step();
    else if (burst_active) burst_step();

    if (out_valid.exists(cycle + 1)) fork drive_output(cycle + 1); join_none
  endtask

endmodule
