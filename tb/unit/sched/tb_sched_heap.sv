// Random insert and replace-top traffic on the four heaps against a sorted reference

module tb_sched_heap;
  import jcr_pkg::*;

  localparam int KEY_W = TIME_W + STREAM_W;
  localparam logic [KEY_W-1:0] INF = '1;

  // Reset rises at time zero, so the asynchronous reset acts before the first clock edge
  logic clk;
  logic rst = 1'b0;

  initial rst = 1'b1;

  initial begin
    clk = 0;
    forever #5 clk = ~clk;
  end

  logic             clear = 0;
  logic             clear_busy;
  logic             op_valid = 0;
  logic             op_insert = 0;
  logic [1:0]       op_port = 0;
  logic [KEY_W-1:0] op_key = '0;
  logic [KEY_W-1:0] top_key [NUM_PORTS];

  sched_heap dut (.*);

  logic [KEY_W-1:0] model [NUM_PORTS][$];
  int errors = 0;
  int checked = 0;

  function automatic logic [KEY_W-1:0] model_min(int p);
    automatic logic [KEY_W-1:0] m = INF;
    foreach (model[p][i]) if (model[p][i] < m) m = model[p][i];
    return m;
  endfunction

  function automatic void model_remove_min(int p);
    automatic logic [KEY_W-1:0] m = model_min(p);
    foreach (model[p][i]) if (model[p][i] == m) begin model[p].delete(i); return; end
  endfunction

  // any port every four cycles, the same port every eight
  int last_port = -1;

  task automatic issue(bit insert, int p, logic [KEY_W-1:0] key);
    if (p == last_port) repeat (4) @(posedge clk);
    last_port = p;
    #1;
    op_valid  = 1;
    op_insert = insert;
    op_port   = 2'(p);
    op_key    = key;
    @(posedge clk);
    #1;
    op_valid  = 0;
    repeat (3) @(posedge clk);
  endtask

  task automatic settle_and_check(string where);
    repeat (40) @(posedge clk);
    for (int p = 0; p < NUM_PORTS; p++) begin
      checked++;
      if (top_key[p] !== model_min(p)) begin
        errors++;
        $display("ERROR %s: port %0d top %h expected %h", where, p, top_key[p], model_min(p));
      end
    end
  endtask

  // Replace every top with +infinity, ports in turn, and check the order.
  task automatic drain_all();
    automatic bit busy = 1;
    while (busy) begin
      busy = 0;
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (model[p].size() > 0) begin
          busy = 1;
          checked++;
          if (top_key[p] !== model_min(p)) begin
            errors++;
            $display("ERROR drain: port %0d top %h expected %h", p, top_key[p], model_min(p));
          end
          model_remove_min(p);
          issue(0, p, INF);
        end else begin
          repeat (4) @(posedge clk);
        end
      end
    end
    settle_and_check("after drain");
  endtask

  // narrow rounds make equal times, so ties fall to the stream number
  bit narrow = 0;

  function automatic logic [KEY_W-1:0] random_key(int stream);
    automatic logic [63:0] t = {32'h0, $urandom_range(0, narrow ? 20 : 32'h0fff_ffff)};
    return {t, 10'(stream)};
  endfunction

  initial begin
    automatic int next_stream = 0;
    repeat (3) @(posedge clk);
    #1 rst = 0;
    @(posedge clk);
    while (clear_busy) @(posedge clk);
    settle_and_check("after reset");

    // random mix, spacing exactly four cycles
    for (int round = 0; round < 8; round++) begin
      narrow = round >= 4;
      for (int i = 0; i < 3000; i++) begin
        automatic int p = $urandom_range(0, 3);
        automatic int pick = $urandom_range(0, 99);
        if (model[p].size() == 0 || (pick < 55 && model[p].size() < 1024)) begin
          automatic logic [KEY_W-1:0] key = random_key(next_stream);
          next_stream++;
          model[p].push_back(key);
          issue(1, p, key);
        end else if (pick < 85) begin
          automatic logic [KEY_W-1:0] old = model_min(p);
          automatic logic [KEY_W-1:0] key = {old[KEY_W-1:STREAM_W] + 64'($urandom_range(0, narrow ? 3 : 40000)), old[STREAM_W-1:0]};
          model_remove_min(p);
          model[p].push_back(key);
          issue(0, p, key);
        end else begin
          model_remove_min(p);
          issue(0, p, INF);
        end
      end
      settle_and_check($sformatf("round %0d", round));
      if (round % 2 == 1) drain_all();
    end

    // one port filled to 1,024 keys
    for (int i = 0; i < 1024; i++) begin
      automatic logic [KEY_W-1:0] key = random_key(i);
      model[1].push_back(key);
      issue(1, 1, key);
    end
    settle_and_check("full heap");
    drain_all();

    // clear in the middle of traffic
    for (int i = 0; i < 200; i++) begin
      automatic logic [KEY_W-1:0] key = random_key(i);
      model[i % 4].push_back(key);
      issue(1, i % 4, key);
    end
    #1 clear = 1;
    @(posedge clk);
    #1 clear = 0;
    for (int p = 0; p < NUM_PORTS; p++) model[p].delete();
    @(posedge clk);
    while (clear_busy) @(posedge clk);
    settle_and_check("after clear");
    for (int i = 0; i < 300; i++) begin
      automatic logic [KEY_W-1:0] key = random_key(i);
      model[i % 4].push_back(key);
      issue(1, i % 4, key);
    end
    drain_all();

    $display("tb_sched_heap: %0d checks, %0d errors", checked, errors);
    if (errors != 0) $fatal(1, "tb_sched_heap FAILED");
    $display("tb_sched_heap PASSED");
    $finish;
  end

  initial begin
    #50ms;
    $fatal(1, "tb_sched_heap: time-out");
  end
endmodule
