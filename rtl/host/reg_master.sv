// Register bus master in the host domain.
// Bits 23:20 of the address pick the domain. Domain 0 is served locally and the
// others through their own crossing. An access to a domain in reset or behind a
// link that is not ready ends with status 1, and one that sees no acknowledge
// within 4,096 cycles of its start is abandoned with status 2.
module reg_master
  import jcr_pkg::*;
#(
  parameter int NUM_REMOTE = 7
) (
  input  logic                  clk,
  input  logic                  rst,

  input  logic                  acc_valid,
  input  logic                  acc_write,
  input  logic [23:0]           acc_addr,
  input  logic [31:0]           acc_wdata,
  output logic                  acc_done,
  output logic [1:0]            acc_status,
  output logic [31:0]           acc_rdata,

  output logic                  local_valid,
  output reg_req_t              local_req,
  input  logic                  local_resp_valid,
  input  reg_resp_t             local_resp,

  output logic [NUM_REMOTE-1:0] remote_valid,
  output reg_req_t              remote_req,
  output logic [NUM_REMOTE-1:0] remote_abort,
  input  logic [NUM_REMOTE-1:0] remote_idle,
  input  logic [NUM_REMOTE-1:0] remote_link_ready,
  input  logic [NUM_REMOTE-1:0] remote_resp_valid,
  input  reg_resp_t             remote_resp [NUM_REMOTE],
  input  logic [NUM_REMOTE-1:0] remote_in_reset,

  output logic                  error_valid,
  output logic [23:0]           error_addr
);

  localparam logic [1:0] STATUS_OK      = 2'd0;
  localparam logic [1:0] STATUS_RESET   = 2'd1;
  localparam logic [1:0] STATUS_TIMEOUT = 2'd2;
  localparam logic [1:0] STATUS_REFUSED = 2'd3;

  typedef enum logic [2:0] {IDLE, LOCAL_WAIT, REMOTE_IDLE_WAIT, REMOTE_WAIT, FINISH} master_state_e;
  master_state_e state;

  logic [3:0]  domain;
  logic [2:0]  index;
  logic [11:0] timer;
  logic        timer_expired, target_down;
  reg_req_t    request;

  assign index         = domain[2:0] - 3'd1;
  assign timer_expired = timer == 12'hFFF;
  assign target_down   = remote_in_reset[index] || !remote_link_ready[index];
  assign local_req     = request;
  assign remote_req    = request;
  assign error_addr    = {domain, request.addr};

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state        <= IDLE;
      timer        <= '0;
      local_valid  <= 1'b0;
      remote_valid <= '0;
      remote_abort <= '0;
      acc_done     <= 1'b0;
      acc_status   <= STATUS_OK;
      acc_rdata    <= '0;
      error_valid  <= 1'b0;
    end else begin
      local_valid  <= 1'b0;
      remote_valid <= '0;
      remote_abort <= '0;
      acc_done     <= 1'b0;
      error_valid  <= 1'b0;
      if (state != IDLE) timer <= timer + 1'b1;

      case (state)
        IDLE: begin
          timer <= '0;
          if (acc_valid) begin
            acc_rdata <= '0;
            if (acc_addr[1:0] != 2'b00 || acc_addr[23] != 1'b0) begin
              acc_status <= STATUS_REFUSED;
              state      <= FINISH;
            end else if (acc_addr[22:20] == 3'd0) begin
              local_valid <= 1'b1;
              state       <= LOCAL_WAIT;
            end else begin
              state <= REMOTE_IDLE_WAIT;
            end
          end
        end

        LOCAL_WAIT: begin
          if (local_resp_valid) begin
            acc_status <= local_resp.error ? STATUS_REFUSED : STATUS_OK;
            acc_rdata  <= local_resp.error ? '0 : local_resp.rdata;
            state      <= FINISH;
          end
        end

        // An earlier abandoned request may still be outstanding, and its late
        // acknowledge has to come back before the next request can go out.
        REMOTE_IDLE_WAIT: begin
          if (target_down) begin
            acc_status <= STATUS_RESET;
            state      <= FINISH;
          end else if (timer_expired) begin
            acc_status <= STATUS_TIMEOUT;
            state      <= FINISH;
          end else if (remote_idle[index]) begin
            remote_valid[index] <= 1'b1;
            state               <= REMOTE_WAIT;
          end
        end

        REMOTE_WAIT: begin
          if (remote_resp_valid[index]) begin
            acc_status <= remote_resp[index].error ? STATUS_REFUSED : STATUS_OK;
            acc_rdata  <= remote_resp[index].error ? '0 : remote_resp[index].rdata;
            state      <= FINISH;
          end else if (target_down || timer_expired) begin
            remote_abort[index] <= 1'b1;
            acc_status          <= target_down ? STATUS_RESET : STATUS_TIMEOUT;
            state               <= FINISH;
          end
        end

        FINISH: begin
          acc_done    <= 1'b1;
          error_valid <= acc_status != STATUS_OK;
          state       <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end
  end

  // The request is taken in every idle cycle and read only after the state leaves idle.
  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      domain        <= acc_addr[23:20];
      request.write <= acc_write;
      request.addr  <= acc_addr[19:0];
      request.wdata <= acc_wdata;
    end
  end

endmodule
