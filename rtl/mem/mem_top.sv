// Memory unit: two SDRAM channels shared by descriptor fetches, the four
// ports' line reads and the host loader. Requests cross into the mem domain
// through dual-clock FIFOs, and each channel serves descriptors first, then the
// ports in turn, then the loader. Port data is written straight into the
// transmit buffers, and each port's lines are retired in request order even
// when the two channels finish out of order.
module mem_top
  import jcr_pkg::*;
  import mem_pkg::*;
#(
  parameter int INIT_CYCLES    = 13400,
  parameter int REFRESH_CYCLES = 1024
) (
  input  logic         clk_mem,
  input  logic         clk_mem_shift,
  input  logic         rst_mem,

  input  logic         reg_valid,
  input  reg_req_t     reg_req,
  output logic         reg_resp_valid,
  output reg_resp_t    reg_resp,

  input  logic         clk_sched,
  input  logic         rst_sched,
  input  logic         desc_req_valid,
  output logic         desc_req_ready,
  input  logic [22:0]  desc_req_addr,
  input  logic [15:0]  desc_req_tag,
  output logic         desc_rsp_valid,
  input  logic         desc_rsp_ready,
  output logic [15:0]  desc_rsp_tag,
  output logic [127:0] desc_rsp_data,

  input  logic         clk_tx,
  input  logic         rst_tx,
  input  logic         line_req_valid      [NUM_PORTS],
  output logic         line_req_ready      [NUM_PORTS],
  input  logic [20:0]  line_req_line       [NUM_PORTS],
  input  logic [1:0]   line_req_first_unit [NUM_PORTS],
  input  logic [1:0]   line_req_unit_count [NUM_PORTS],
  input  logic [9:0]   line_req_buf_unit   [NUM_PORTS],
  input  logic [4:0]   line_req_slot       [NUM_PORTS],

  output logic         buf_wr_en           [NUM_PORTS],
  output logic [11:0]  buf_wr_addr         [NUM_PORTS],
  output logic [31:0]  buf_wr_data         [NUM_PORTS],
  output logic         line_retired        [NUM_PORTS],

  input  logic         clk_host,
  input  logic         rst_host,
  input  logic         loader_cmd_valid,
  output logic         loader_cmd_ready,
  input  logic         loader_cmd_write,
  input  logic [24:0]  loader_cmd_word_addr,
  input  logic [15:0]  loader_cmd_words,
  input  logic         loader_wdata_valid,
  output logic         loader_wdata_ready,
  input  logic [31:0]  loader_wdata,
  output logic         loader_rdata_valid,
  input  logic         loader_rdata_ready,
  output logic [31:0]  loader_rdata,
  output logic         loader_done_valid,
  input  logic         loader_done_ready,

  output logic         sdr_a_clk,
  output logic         sdr_a_cke,
  output logic         sdr_a_ras_n,
  output logic         sdr_a_cas_n,
  output logic         sdr_a_we_n,
  output logic [1:0]   sdr_a_ba,
  output logic [12:0]  sdr_a_a,
  output logic [3:0]   sdr_a_dqm,
  inout  wire  [31:0]  sdr_a_dq,

  output logic         sdr_b_clk,
  output logic         sdr_b_cke,
  output logic         sdr_b_ras_n,
  output logic         sdr_b_cas_n,
  output logic         sdr_b_we_n,
  output logic [1:0]   sdr_b_ba,
  output logic [12:0]  sdr_b_a,
  output logic [3:0]   sdr_b_dqm,
  inout  wire  [31:0]  sdr_b_dq
);

  sdram_out_t  pins_out [2];
  logic [31:0] dq_in    [2];

  mem_core #(
    .INIT_CYCLES(INIT_CYCLES),
    .REFRESH_CYCLES(REFRESH_CYCLES)
  ) core (
    .clk_mem, .rst_mem,
    .reg_valid, .reg_req, .reg_resp_valid, .reg_resp,
    .clk_sched, .rst_sched,
    .desc_req_valid, .desc_req_ready, .desc_req_addr, .desc_req_tag,
    .desc_rsp_valid, .desc_rsp_ready, .desc_rsp_tag, .desc_rsp_data,
    .clk_tx, .rst_tx,
    .line_req_valid, .line_req_ready, .line_req_line, .line_req_first_unit,
    .line_req_unit_count, .line_req_buf_unit, .line_req_slot,
    .buf_wr_en, .buf_wr_addr, .buf_wr_data, .line_retired,
    .clk_host, .rst_host,
    .loader_cmd_valid, .loader_cmd_ready, .loader_cmd_write, .loader_cmd_word_addr, .loader_cmd_words,
    .loader_wdata_valid, .loader_wdata_ready, .loader_wdata,
    .loader_rdata_valid, .loader_rdata_ready, .loader_rdata,
    .loader_done_valid, .loader_done_ready,
    .pins_out, .dq_in
  );

  sdram_io io_a (
    .clk(clk_mem), .clk_shift(clk_mem_shift), .rst(rst_mem),
    .pins_out(pins_out[0]), .dq_in(dq_in[0]),
    .sdr_clk(sdr_a_clk), .sdr_cke(sdr_a_cke), .sdr_ras_n(sdr_a_ras_n), .sdr_cas_n(sdr_a_cas_n),
    .sdr_we_n(sdr_a_we_n), .sdr_ba(sdr_a_ba), .sdr_a(sdr_a_a), .sdr_dqm(sdr_a_dqm), .sdr_dq(sdr_a_dq)
  );

  sdram_io io_b (
    .clk(clk_mem), .clk_shift(clk_mem_shift), .rst(rst_mem),
    .pins_out(pins_out[1]), .dq_in(dq_in[1]),
    .sdr_clk(sdr_b_clk), .sdr_cke(sdr_b_cke), .sdr_ras_n(sdr_b_ras_n), .sdr_cas_n(sdr_b_cas_n),
    .sdr_we_n(sdr_b_we_n), .sdr_ba(sdr_b_ba), .sdr_a(sdr_b_a), .sdr_dqm(sdr_b_dqm), .sdr_dq(sdr_b_dq)
  );

endmodule
