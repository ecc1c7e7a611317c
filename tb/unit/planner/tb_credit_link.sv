// Credits over registered links with clears at random times
module tb_credit_link;

  parameter bit CHECK_EPOCH = 1'b1;

  localparam int DEPTH  = 4;
  localparam int STAGES = 3;

  logic clk = 1'b0;
  always #4 clk = !clk;

  logic rst = 1'b1;
  logic clear = 1'b0;
  logic epoch = 1'b0;

  // sender
  logic       send, available;
  logic [2:0] credits;
  logic [7:0] next_word = '0;

  credit_count #(.DEPTH(DEPTH), .CHECK_EPOCH(CHECK_EPOCH)) count (
    .clk(clk), .rst(rst), .clear(clear), .take(send),
    .return_valid(return_valid), .return_epoch(return_epoch), .epoch(epoch),
    .available(available), .credits(credits)
  );

  logic       word_valid, word_epoch;
  logic [7:0] word;

  region_link #(.WIDTH(8), .STAGES(STAGES)) forward (
    .clk(clk), .rst(rst), .epoch(epoch), .in_valid(send && available), .in_data(next_word),
    .out_valid(word_valid), .out_epoch(word_epoch), .out_data(word)
  );

  // receiver queue, popped at random, one credit back for each pop
  int   fill = 0;
  logic pop, pop_wanted;
  logic return_valid, return_epoch;

  /* verilator lint_off PINCONNECTEMPTY */
  region_link #(.WIDTH(1), .STAGES(STAGES)) back (
    .clk(clk), .rst(rst), .epoch(epoch), .in_valid(pop), .in_data(1'b0),
    .out_valid(return_valid), .out_epoch(return_epoch), .out_data()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  int errors = 0;
  int words = 0;
  int clears = 0;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      fill <= 0;
    end else begin
      if (word_valid && word_epoch == epoch && fill + (word_valid ? 1 : 0) - (pop ? 1 : 0) > DEPTH) begin
        errors <= errors + 1;
        $display("ERROR: receiver queue overflows at %0t", $time);
      end
      fill  <= fill + ((word_valid && word_epoch == epoch) ? 1 : 0) - (pop ? 1 : 0);
      words <= words + ((word_valid && word_epoch == epoch) ? 1 : 0);
    end
    if (credits > 3'(DEPTH)) begin
      errors <= errors + 1;
      $display("ERROR: %0d credits against a depth of %0d at %0t", credits, DEPTH, $time);
    end
    if (send && available) next_word <= next_word + 1'b1;
  end

  always_ff @(posedge clk) begin
    send <= ($urandom % 3) != 0;
    pop_wanted <= ($urandom % 4) == 0;
  end

  assign pop = !rst && !clear && fill > 0 && pop_wanted;

  // A clear steps the epoch and empties the queue, as the reset handshake does.
  initial begin
    repeat (4) @(posedge clk);
    rst = 1'b0;
    repeat (2000) begin
      @(posedge clk);
      if (($urandom % 40) == 0) begin
        clear  = 1'b1;
        epoch  = !epoch;
        clears = clears + 1;
        @(posedge clk);
        clear = 1'b0;
      end
    end
    $display("tb_credit_link: %0d words, %0d clears, %0d errors", words, clears, errors);
    $display("tb_credit_link: %0d passed, %0d failed", errors == 0 ? 1 : 0, errors == 0 ? 0 : 1);
    $finish;
  end

endmodule
