// Simple 16M x 32 SDR SDRAM for the memory unit testbench (CL 3, full-page bursts)
module sdram_model #(
  parameter string NAME     = "sdram",
  parameter real   T_AC     = 5.9,    // tAC 5.4 ns plus 0.5 ns trace back
  parameter real   T_OH     = 3.0,    // tOH 2.5 ns plus 0.5 ns trace back
  parameter real   CLOCK_NS = 7.5
) (
  input  logic        clk,
  input  logic        cke,
  input  logic        ras_n,
  input  logic        cas_n,
  input  logic        we_n,
  input  logic [1:0]  ba,
  input  logic [12:0] a,
  input  logic [3:0]  dqm,
  inout  wire  [31:0] dq
);

  localparam int T_RCD = 3, T_RP = 3, T_RC = 9, T_RAS = 6, T_WR = 2, T_RRD = 2, T_MRD = 2;
  // A refresh may wait for the running burst and a precharge, so one gap is
  // allowed to run a little past the 7.8 us average.
  localparam int REFRESH_MAX_CYCLES = 1100;

  logic [31:0] memory [logic [23:0]];

  int          errors = 0;
  longint      cycle = 0;
  logic        bank_open [4] = '{default: 1'b0};
  logic [12:0] bank_row  [4];
  longint      last_act  [4] = '{default: -100};
  longint      last_pre  [4] = '{default: -100};
  longint      last_write_data [4] = '{default: -100};
  longint      last_act_any = -100;
  longint      last_refresh = -1;
  longint      last_mode = -100;
  logic        mode_set = 1'b0;
  int          refreshes = 0;
  longint      last_drive = -100;
  logic        trace = 1'b0;

  initial trace = $test$plusargs("TRACE");

  // burst state
  logic        reading = 1'b0, writing = 1'b0;
  logic [1:0]  burst_bank;
  logic [8:0]  burst_column;

  // read pipeline, CAS latency 3
  logic        pipe_valid [2] = '{default: 1'b0};
  logic [31:0] pipe_data  [2];

  logic [31:0] dq_drive = '0;
  logic        dq_enable = 1'b0;
  assign dq = dq_enable ? dq_drive : 32'bz;

  function automatic logic [23:0] location(input logic [1:0] bank, input logic [12:0] row, input logic [8:0] column);
    return {row, bank, column};
  endfunction

  function automatic logic [31:0] peek(input logic [23:0] address);
    return memory.exists(address) ? memory[address] : 32'hDEAD_BEEF;
  endfunction

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) $display("%s: ERROR at cycle %0d: %s", NAME, cycle, text);
  endtask

  always @(posedge clk) begin
    logic [2:0]  command;
    logic        drive_word;
    logic [31:0] word;

    cycle++;
    command = {ras_n, cas_n, we_n};
    if (trace && command != 3'b111)
      $display("%s: cycle %0d command %b ba %0d a %h dq %h dqm %b", NAME, cycle, command, ba, a, dq, dqm);

    // The word of a READ at edge c leaves tAC after edge c + CL - 1, so it can
    // be sampled at edge c + CL.
    drive_word = pipe_valid[1];
    word       = pipe_data[1];
    pipe_valid[1] = pipe_valid[0];
    pipe_data[1]  = pipe_data[0];
    pipe_valid[0] = 1'b0;

    // CKE low means the controller is in reset and will power up again
    if (!cke) begin
      mode_set     = 1'b0;
      refreshes    = 0;
      last_refresh = -1;
      reading      = 1'b0;
      writing      = 1'b0;
      bank_open    = '{default: 1'b0};
    end

    if (cke) begin
      case (command)
        3'b011: begin  // ACTIVATE
          if (!mode_set) fail("ACTIVATE before mode register set");
          if (bank_open[ba]) fail($sformatf("ACTIVATE to open bank %0d", ba));
          if (cycle - last_act[ba] < T_RC) fail($sformatf("tRC violated on bank %0d", ba));
          if (cycle - last_pre[ba] < T_RP) fail($sformatf("tRP violated on bank %0d", ba));
          if (cycle - last_act_any < T_RRD) fail("tRRD violated");
          if (last_refresh >= 0 && cycle - last_refresh < T_RC) fail("ACTIVATE too soon after REFRESH");
          bank_open[ba] = 1'b1;
          bank_row[ba]  = a;
          last_act[ba]  = cycle;
          last_act_any  = cycle;
        end
        3'b101, 3'b100: begin  // READ, WRITE
          if (!bank_open[ba]) fail($sformatf("READ/WRITE to closed bank %0d", ba));
          if (cycle - last_act[ba] < T_RCD) fail($sformatf("tRCD violated on bank %0d", ba));
          if (a[10]) fail("auto precharge not expected");
          if (command == 3'b100 && cycle - last_drive < 3) fail("WRITE while read data may still be on the bus");
          reading      = command == 3'b101;
          writing      = command == 3'b100;
          burst_bank   = ba;
          burst_column = a[8:0];
        end
        3'b110: begin  // BURST TERMINATE
          if (!reading && !writing) fail("BURST TERMINATE without a burst");
          reading = 1'b0;
          writing = 1'b0;
        end
        3'b010: begin  // PRECHARGE
          for (int b = 0; b < 4; b++) begin
            if (a[10] || ba == 2'(b)) begin
              if (bank_open[b] && cycle - last_act[b] < T_RAS) fail($sformatf("tRAS violated on bank %0d", b));
              if (bank_open[b] && cycle - last_write_data[b] < T_WR) fail($sformatf("tWR violated on bank %0d", b));
              // A PRECHARGE ends a burst of its bank as a BURST TERMINATE
              // does. A write burst cut this way must still meet tWR.
              if ((reading || writing) && burst_bank == 2'(b)) begin
                reading = 1'b0;
                writing = 1'b0;
              end
              bank_open[b] = 1'b0;
              last_pre[b]  = cycle;
            end
          end
        end
        3'b001: begin  // REFRESH
          for (int b = 0; b < 4; b++) begin
            if (bank_open[b]) fail("REFRESH with a bank open");
            if (cycle - last_pre[b] < T_RP) fail("tRP violated before REFRESH");
          end
          if (reading || writing) fail("REFRESH during a burst");
          last_refresh = cycle;
          refreshes++;
        end
        3'b000: begin  // MODE REGISTER SET
          if (a != 13'h037) fail($sformatf("unexpected mode word %h", a));
          if (refreshes < 2) fail("mode register set before two refreshes");
          mode_set  = 1'b1;
          last_mode = cycle;
        end
        default: ;
      endcase

      if (command != 3'b111 && command != 3'b000 && cycle - last_mode < T_MRD) fail("tMRD violated");

      if (mode_set && last_refresh >= 0 && cycle - last_refresh > REFRESH_MAX_CYCLES) fail("refresh overdue");
    end

    // data in or out for the running burst
    if (reading) begin
      pipe_valid[0] = 1'b1;
      pipe_data[0]  = peek(location(burst_bank, bank_row[burst_bank], burst_column));
      burst_column  = burst_column + 1'b1;
    end
    if (writing) begin
      logic [23:0] address;
      address = location(burst_bank, bank_row[burst_bank], burst_column);
      if (dqm == 4'b0000) memory[address] = dq;
      else if (dqm != 4'b1111) fail("partial DQM not expected");
      last_write_data[burst_bank] = cycle;
      burst_column = burst_column + 1'b1;
    end

    // word valid from T_AC after this edge to T_OH after the next; garbage in between
    if (drive_word) begin
      last_drive = cycle;
      dq_enable <= #(T_OH) 1'b1;
      dq_drive  <= #(T_OH) ~word;
      dq_drive  <= #(T_AC) word;
    end else begin
      dq_enable <= #(T_OH) 1'b0;
    end
  end

endmodule
