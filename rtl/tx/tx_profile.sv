// Rewrite profile table of one side of the die, read by its two ports.
// Each profile is eight 16-bit halfwords in one block RAM, PROFILE_W0 to W3 in
// order and the high half of each word first. Port A reads for the side's first
// port and port B for its second. A host access waits for a cycle in which
// neither port claims the table, then takes both, port A for the high half of
// the word and port B for the low half.
module tx_profile (
  input  logic        clk,
  input  logic        rst,

  input  logic        host_valid,
  input  logic        host_write,
  input  logic [8:0]  host_word,
  input  logic [31:0] host_wdata,
  output logic        host_answered,
  output logic [31:0] host_rdata,

  input  logic [1:0]       claim,
  input  logic [1:0][9:0]  read_addr,
  output logic [1:0][15:0] read_data
);

  logic rst_local;

  reset_copy local_reset (.clk(clk), .rst_in(rst), .rst_out(rst_local));

  // Host request, registered here because the register slave sits far away.
  // The request registers are kept, since the two tables would otherwise share
  // one set across the die.
  logic        request, served, granted, grant;
  logic        request_write;
  logic [8:0]  request_word;
  logic [31:0] request_data;

  assign grant = request && !served && claim == 2'b00;

  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local) begin
      request       <= 1'b0;
      served        <= 1'b0;
      granted       <= 1'b0;
      host_answered <= 1'b0;
    end else begin
      request       <= host_valid;
      served        <= request && (served || grant);
      granted       <= grant;
      host_answered <= request && (host_answered || granted);
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    request_write <= host_write;
    request_word  <= host_word;
    request_data  <= host_wdata;
  end

  // Profiles keep their words through every reset. The table is zero after
  // configuration, as the block RAM's initial value.
  (* no_rw_check *) logic [15:0] words [1024];
  logic [9:0]  addr_a, addr_b;
  logic [15:0] out_a, out_b;

  // verilator lint_off PROCASSINIT
  initial begin
    for (int i = 0; i < 1024; i++) words[i] = 16'd0;
  end
  // verilator lint_on PROCASSINIT

  assign addr_a = grant ? {request_word, 1'b0} : read_addr[0];
  assign addr_b = grant ? {request_word, 1'b1} : read_addr[1];

  always_ff @(posedge clk) begin
    if (grant && request_write) begin
      words[addr_a] <= request_data[31:16];
      words[addr_b] <= request_data[15:0];
    end
    out_a <= words[addr_a];
    out_b <= words[addr_b];
  end

  // The block RAM output is registered next to it, because the ports that read
  // it sit a region away.
  always_ff @(posedge clk) begin
    read_data[0] <= out_a;
    read_data[1] <= out_b;
    if (granted) host_rdata <= {out_a, out_b};
  end

endmodule
