// Self-test of sdram_model: a legal sequence, or one planted fault (+plant=NAME)
`timescale 1ns/1ps
module sdram_model_test;

  logic        clk = 1'b0;
  logic        cke = 1'b0;
  logic        ras_n = 1'b1, cas_n = 1'b1, we_n = 1'b1;
  logic [1:0]  ba = '0;
  logic [12:0] a = '0;
  logic [3:0]  dqm = '1;
  logic [31:0] dq_out = '0;
  logic        dq_enable = 1'b0;
  wire  [31:0] dq;
  string       plant;

  assign dq = dq_enable ? dq_out : 32'bz;

  always #3.75 clk = !clk;

  sdram_model #(.NAME("sdram_test")) memory (
    .clk(clk), .cke_pin(cke), .ras_n_pin(ras_n), .cas_n_pin(cas_n), .we_n_pin(we_n),
    .ba_pin(ba), .a_pin(a), .dqm_pin(dqm), .dq(dq)
  );

  localparam logic [2:0] ACTIVE = 3'b011, READ = 3'b101, WRITE = 3'b100, PRECHARGE = 3'b010,
                         REFRESH = 3'b001, MODE = 3'b000;

  // The planted setup fault moves each ACTIVE to 1 ns before the rising edge.
  // Clock and command share the board delay, so the part also sees 1 ns, under tIS.
  task automatic issue(logic [2:0] command, logic [1:0] bank = '0, logic [12:0] address = '0);
    @(negedge clk);
    if (plant == "setup" && command == ACTIVE) #2.75;
    {ras_n, cas_n, we_n} = command;
    ba = bank;
    a  = address;
  endtask

  task automatic nop(int cycles = 1);
    repeat (cycles) issue(3'b111);
  endtask

  logic [31:0] captured [8];

  initial begin
    if (!$value$plusargs("plant=%s", plant)) plant = "none";

    // power-up and initialisation, CKE held low past the first microsecond
    nop(200);
    cke = 1'b1;
    #100_100;
    nop(1);
    issue(PRECHARGE, 2'd0, 13'h400);
    nop(2);
    repeat (2) begin
      issue(REFRESH);
      nop(8);
    end
    issue(MODE, 2'd0, 13'h033);
    nop(1);

    // burst of eight words written to bank 1, row 5
    issue(ACTIVE, 2'd1, 13'd5);
    nop(plant == "trcd" ? 0 : 2);
    @(negedge clk);
    {ras_n, cas_n, we_n} = WRITE;
    ba = 2'd1;
    a = 13'd8;
    dqm = '0;
    dq_enable = 1'b1;
    for (int i = 0; i < 8; i++) begin
      dq_out = 32'hC0DE_0000 + i;
      @(negedge clk);
      {ras_n, cas_n, we_n} = (i == 7 && plant == "twr") ? PRECHARGE : 3'b111;
    end
    dq_enable = 1'b0;

    // read back
    nop(1);
    issue(READ, 2'd1, 13'd8);
    nop(3);
    fork
      for (int i = 0; i < 8; i++) begin
        @(posedge clk);
        #1.5;
        captured[i] = dq;
      end
      nop(8);
    join
    issue(PRECHARGE, 2'd1, 13'h000);
    nop(plant == "trp" ? 0 : 2);
    if (plant == "trp") issue(ACTIVE, 2'd1, 13'd6);
    for (int i = 0; i < 8; i++)
      if (captured[i] !== 32'hC0DE_0000 + i) $fatal(1, "read word %0d = %08x", i, captured[i]);

    // refresh at the average rate, or stop refreshing
    repeat (6) begin
      #7_000;
      if (plant != "refresh") begin
        issue(REFRESH);
        nop(8);
      end
    end
    if (plant == "command") issue(READ, 2'd3, 13'd0);
    nop(2);
    $display("sdram_model_test: 1 passed, 0 failed (plant %s)", plant);
    $finish;
  end

endmodule
