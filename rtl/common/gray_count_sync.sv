// Free-running binary count carried into another domain in Gray code.
// The count may step by one per source cycle only.
module gray_count_sync #(
  parameter int WIDTH         = 61,
  parameter int SOURCE_STAGES = 0
) (
  input  logic             src_clk,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic             src_rst,
  input  logic [WIDTH-1:0] src_count,
  input  logic             dst_clk,
  input  logic             dst_rst,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [WIDTH-1:0] dst_count
);

  localparam int CHUNK  = 16;
  localparam int CHUNKS = (WIDTH + CHUNK - 1) / CHUNK;

  (* keep *) logic [WIDTH-1:0] src_gray;
  (* keep *) logic [WIDTH-1:0] dst_gray [2];
  logic [WIDTH-1:0] local_bin, local_next;
  logic [WIDTH-1:0] decoded;

  // The Gray copies and the decoded count carry no reset, and the reset
  // ports stay only for the callers. The registers just follow the source
  // count, which runs on or is held at zero by its own reset, and a domain
  // whose clock stopped stays in reset until the clock has been seen again,
  // far longer than the four edges these registers need. A reset here would
  // only show a false zero for four cycles after release.
  //
  //
  // SOURCE_STAGES source registers can stand in front of src_gray. The first
  // encodes the count beside its source, the others copy it towards the
  // destination, and src_gray sits with the destination. A copy of a Gray
  // code still changes one bit per step, and each stage delays the count by
  // one source cycle.
  if (SOURCE_STAGES == 0) begin : g_direct
    always_ff @(posedge src_clk) src_gray <= src_count ^ (src_count >> 1);
  end else begin : g_staged
    (* keep *) logic [WIDTH-1:0] launch_gray;

    always_ff @(posedge src_clk) launch_gray <= src_count ^ (src_count >> 1);

    if (SOURCE_STAGES == 1) begin : g_launch_only
      always_ff @(posedge src_clk) src_gray <= launch_gray;
    end else begin : g_middle
      (* keep *) logic [SOURCE_STAGES-2:0][WIDTH-1:0] middle_gray;

      always_ff @(posedge src_clk) begin
        middle_gray[0] <= launch_gray;
        for (int i = 1; i < SOURCE_STAGES - 1; i++) middle_gray[i] <= middle_gray[i-1];
        src_gray <= middle_gray[SOURCE_STAGES-2];
      end
    end
  end

  always_ff @(posedge dst_clk) begin
    dst_gray[0] <= src_gray;
    dst_gray[1] <= dst_gray[0];
  end

  // The decode takes two cycles. The first decodes each 16-bit chunk on its
  // own (bit i is the XOR of the chunk's Gray bits from its top down to i), so
  // the chunk's lowest bit is the parity of the whole chunk. The second XORs
  // each bit with the parities of the chunks above it. Bit i of the result is
  // then the XOR of all Gray bits from the top down to i, the binary count.
  always_comb begin
    for (int c = 0; c < CHUNKS; c++) begin
      for (int i = CHUNK - 1; i >= 0; i--) begin
        if (c * CHUNK + i < WIDTH) begin
          if (i == CHUNK - 1 || c * CHUNK + i == WIDTH - 1)
            local_next[c * CHUNK + i] = dst_gray[1][c * CHUNK + i];
          else
            local_next[c * CHUNK + i] = local_next[c * CHUNK + i + 1] ^ dst_gray[1][c * CHUNK + i];
        end
      end
    end
  end

  always_ff @(posedge dst_clk) local_bin <= local_next;

  always_comb begin
    logic above;
    above = 1'b0;
    for (int c = CHUNKS - 1; c >= 0; c--) begin
      for (int i = 0; i < CHUNK; i++)
        if (c * CHUNK + i < WIDTH) decoded[c * CHUNK + i] = local_bin[c * CHUNK + i] ^ above;
      above = above ^ local_bin[c * CHUNK];
    end
  end

  always_ff @(posedge dst_clk) dst_count <= decoded;

endmodule
