// Launch arbiter for the four ports.
// A head launches when it is a candidate and every other port of its group blocks
// only keys above its (s, k) key. A port blocks with its head, with its second
// entry when the head is leaving or dropped, or with its watermark where the queue
// runs out. We compare these keys in a three-stage pipeline tagged with head
// versions, and use a stale relation only where it can hold a frame back.
module tx_arbiter
  import jcr_pkg::*;
#(
  parameter int KEY_W = 74
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [7:0]       group_map,

  input  logic [KEY_W-1:0] head_key   [NUM_PORTS],
  input  logic [KEY_W-1:0] block_key0 [NUM_PORTS],
  input  logic [KEY_W-1:0] block_key1 [NUM_PORTS],
  input  logic [2:0]       version_now  [NUM_PORTS],
  input  logic [2:0]       version_keys [NUM_PORTS],
  input  logic [NUM_PORTS-1:0] candidate,
  input  logic [NUM_PORTS-1:0] dropping_head,
  input  logic [NUM_PORTS-1:0] down,

  output logic [NUM_PORTS-1:0] launch,
  output logic [NUM_PORTS-1:0] launched
);

  localparam int SPLIT = 32;

  // same-group pairs
  logic [NUM_PORTS-1:0] same_group [NUM_PORTS];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      for (int q = 0; q < NUM_PORTS; q++) same_group[q] <= '0;
    end else begin
      for (int q = 0; q < NUM_PORTS; q++)
        for (int p = 0; p < NUM_PORTS; p++)
          same_group[q][p] <= q != p && group_map[2*q +: 2] == group_map[2*p +: 2];
    end
  end

  // stage 1: sample keys and versions
  logic [KEY_W-1:0] head_a [NUM_PORTS];
  logic [KEY_W-1:0] key0_a [NUM_PORTS];
  logic [KEY_W-1:0] key1_a [NUM_PORTS];
  logic [2:0]       version_a [NUM_PORTS];

  always_ff @(posedge clk) begin
    head_a    <= head_key;
    key0_a    <= block_key0;
    key1_a    <= block_key1;
    version_a <= version_keys;
  end

  // stage 2: compare in two slices
  logic [NUM_PORTS-1:0] gt0_high [NUM_PORTS], eq0_high [NUM_PORTS], gt0_low [NUM_PORTS];
  logic [NUM_PORTS-1:0] gt1_high [NUM_PORTS], eq1_high [NUM_PORTS], gt1_low [NUM_PORTS];
  logic [2:0]           version_b [NUM_PORTS];

  always_ff @(posedge clk) begin
    version_b <= version_a;
    for (int q = 0; q < NUM_PORTS; q++) begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        gt0_high[q][p] <= key0_a[q][KEY_W-1:KEY_W-SPLIT] >  head_a[p][KEY_W-1:KEY_W-SPLIT];
        eq0_high[q][p] <= key0_a[q][KEY_W-1:KEY_W-SPLIT] == head_a[p][KEY_W-1:KEY_W-SPLIT];
        gt0_low[q][p]  <= key0_a[q][KEY_W-SPLIT-1:0]     >  head_a[p][KEY_W-SPLIT-1:0];
        gt1_high[q][p] <= key1_a[q][KEY_W-1:KEY_W-SPLIT] >  head_a[p][KEY_W-1:KEY_W-SPLIT];
        eq1_high[q][p] <= key1_a[q][KEY_W-1:KEY_W-SPLIT] == head_a[p][KEY_W-1:KEY_W-SPLIT];
        gt1_low[q][p]  <= key1_a[q][KEY_W-SPLIT-1:0]     >  head_a[p][KEY_W-SPLIT-1:0];
      end
    end
  end

  // stage 3: relations
  logic [NUM_PORTS-1:0] above0 [NUM_PORTS], above1 [NUM_PORTS];
  logic [2:0]           sampled [NUM_PORTS];

  always_ff @(posedge clk) begin
    sampled <= version_b;
    for (int q = 0; q < NUM_PORTS; q++) begin
      above0[q] <= gt0_high[q] | (eq0_high[q] & gt0_low[q]);
      above1[q] <= gt1_high[q] | (eq1_high[q] & gt1_low[q]);
    end
  end

  // Ports see a launch one cycle after the decision, so the arbiter counts it in
  // their head version itself for that cycle.
  logic [2:0] version_seen [NUM_PORTS];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) launched <= '0;
    else     launched <= launch;
  end

  always_comb
    for (int q = 0; q < NUM_PORTS; q++) version_seen[q] = version_now[q] + 3'(launched[q]);

  // decision
  logic [NUM_PORTS-1:0] current, leaving, clear [NUM_PORTS];

  always_comb begin
    for (int q = 0; q < NUM_PORTS; q++) begin
      current[q] = sampled[q] == version_seen[q];
      leaving[q] = (candidate[q] && current[q]) || dropping_head[q];
    end

    for (int q = 0; q < NUM_PORTS; q++) begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        logic [2:0] age;
        age = version_seen[q] - sampled[q];
        if (!same_group[q][p] || down[q])
          clear[q][p] = 1'b1;
        else if (age == 3'd0)
          clear[q][p] = leaving[q] ? above1[q][p] : above0[q][p];
        else if (age == 3'd1 && !leaving[q])
          clear[q][p] = above1[q][p];
        else
          clear[q][p] = 1'b0;
      end
    end

    for (int p = 0; p < NUM_PORTS; p++) begin
      launch[p] = candidate[p] && current[p];
      for (int q = 0; q < NUM_PORTS; q++) launch[p] = launch[p] && clear[q][p];
    end
  end

endmodule
