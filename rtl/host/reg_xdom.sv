// Register bus crossing from the host clock to one target domain.
// A request is a toggle of req_tag with the request held steady beside it, and the
// target answers by copying the tag it served into ack_tag next to the held
// response. The host treats an acknowledge as the answer only while the request is
// still pending, so a late acknowledge after an abort just makes the crossing idle.
// On the target side the request and the response each pass LINK_STAGES registers
// between the crossing and the target, so neither end reads the other's logic in
// the cycle it is launched.
module reg_xdom
  import jcr_pkg::*;
#(
  parameter int LINK_STAGES = 2
) (
  input  logic      host_clk,
  input  logic      host_rst,
  input  logic      host_req_valid,
  input  reg_req_t  host_req,
  input  logic      host_abort,
  output logic      host_idle,
  output logic      host_link_ready,
  output logic      host_resp_valid,
  output reg_resp_t host_resp,

  input  logic      clk,
  input  logic      rst,
  output logic      reg_valid,
  output reg_req_t  reg_req,
  input  logic      reg_resp_valid,
  input  reg_resp_t reg_resp
);

  logic rst_target;

  reset_copy target_reset (.clk(clk), .rst_in(rst), .rst_out(rst_target));

  logic host_ready, host_clear, target_ready, target_clear;

  xdom_link link (
    .clk_a(host_clk), .rst_a(host_rst),   .ready_a(host_ready), .clear_a(host_clear),
    .clk_b(clk),      .rst_b(rst_target), .ready_b(target_ready), .clear_b(target_clear)
  );

  assign host_link_ready = host_ready;

  // host side
  logic      req_tag, pending, ack_at_host;
  reg_req_t  req_hold;
  logic      ack_tag;
  reg_resp_t resp_hold;

  sync_bits sync_ack (.clk(host_clk), .rst(host_rst), .d(ack_tag), .q(ack_at_host));

  assign host_idle       = ack_at_host == req_tag;
  assign host_resp_valid = pending && host_ready && ack_at_host == req_tag;
  assign host_resp       = resp_hold;

  // The tag returns to zero whenever the link is down, which is also what a
  // reset target expects when it comes back.
  always_ff @(posedge host_clk or posedge host_rst) begin
    if (host_rst) begin
      req_tag  <= 1'b0;
      pending  <= 1'b0;
    end else if (!host_ready || host_clear) begin
      req_tag  <= 1'b0;
      pending  <= 1'b0;
    end else if (host_req_valid) begin
      req_tag  <= ~req_tag;
      pending  <= 1'b1;
    end else if (host_resp_valid || host_abort) begin
      pending  <= 1'b0;
    end
  end

  // Held data is only looked at after a tag change, which this side makes with
  // the request and the target with the response, so neither hold has a reset.
  always_ff @(posedge host_clk) begin
    if (host_ready && !host_clear && host_req_valid) req_hold <= host_req;
  end

  // target side
  logic      req_at_target, served_tag, busy, drop;
  logic      req_launch, resp_arrived;
  reg_req_t  req_launch_data;
  reg_resp_t resp_arrived_data;

  sync_bits sync_req (.clk(clk), .rst(rst_target), .d(req_tag), .q(req_at_target));

  always_ff @(posedge clk or posedge rst_target) begin
    if (rst_target) begin
      served_tag <= 1'b0;
      ack_tag    <= 1'b0;
      busy       <= 1'b0;
      drop       <= 1'b0;
      req_launch <= 1'b0;
    end else begin
      req_launch <= 1'b0;

      if (!target_ready || target_clear) begin
        served_tag <= 1'b0;
        ack_tag    <= 1'b0;
        if (busy && !resp_arrived) drop <= 1'b1;
      end else if (!busy && req_at_target != served_tag) begin
        served_tag <= req_at_target;
        req_launch <= 1'b1;
        busy       <= 1'b1;
      end

      if (busy && resp_arrived) begin
        busy <= 1'b0;
        drop <= 1'b0;
        if (!drop && target_ready && !target_clear) ack_tag <= served_tag;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (target_ready && !target_clear && !busy && req_at_target != served_tag) req_launch_data <= req_hold;
    if (busy && resp_arrived && !drop && target_ready && !target_clear) resp_hold <= resp_arrived_data;
  end

  // links to and from the target
  logic      req_valid_stage  [LINK_STAGES];
  reg_req_t  req_data_stage   [LINK_STAGES];
  logic      resp_valid_stage [LINK_STAGES];
  reg_resp_t resp_data_stage  [LINK_STAGES];

  always_ff @(posedge clk or posedge rst_target) begin
    if (rst_target) begin
      for (int i = 0; i < LINK_STAGES; i++) begin
        req_valid_stage[i]  <= 1'b0;
        resp_valid_stage[i] <= 1'b0;
      end
    end else begin
      req_valid_stage[0]  <= req_launch;
      resp_valid_stage[0] <= reg_resp_valid;
      for (int i = 1; i < LINK_STAGES; i++) begin
        req_valid_stage[i]  <= req_valid_stage[i-1];
        resp_valid_stage[i] <= resp_valid_stage[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    req_data_stage[0]  <= req_launch_data;
    resp_data_stage[0] <= reg_resp;
    for (int i = 1; i < LINK_STAGES; i++) begin
      req_data_stage[i]  <= req_data_stage[i-1];
      resp_data_stage[i] <= resp_data_stage[i-1];
    end
  end

  assign reg_valid         = req_valid_stage[LINK_STAGES-1];
  assign reg_req           = req_data_stage[LINK_STAGES-1];
  assign resp_arrived      = resp_valid_stage[LINK_STAGES-1];
  assign resp_arrived_data = resp_data_stage[LINK_STAGES-1];

endmodule
