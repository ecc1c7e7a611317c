// Domain 3 registers: channel status and traffic counters
module mem_regs
  import jcr_pkg::*;
(
  input  logic       clk,
  input  logic       rst,

  input  logic       reg_valid,
  // every register here is read-only, so wdata is never used
  // verilator lint_off UNUSEDSIGNAL
  input  reg_req_t   reg_req,
  // verilator lint_on UNUSEDSIGNAL
  output logic       reg_resp_valid,
  output reg_resp_t  reg_resp,

  input  logic       init_done        [2],
  input  logic [4:0] stat_read_words  [2],
  input  logic [4:0] stat_write_words [2],
  input  logic       stat_activate    [2],
  input  logic       stat_refresh     [2]
);

  logic [63:0] read_words  [2];
  logic [63:0] write_words [2];
  logic [63:0] activates   [2];
  logic [31:0] refreshes   [2];
  logic [31:0] high_latch;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      for (int c = 0; c < 2; c++) begin
        read_words[c]  <= '0;
        write_words[c] <= '0;
        activates[c]   <= '0;
        refreshes[c]   <= '0;
      end
    end else begin
      for (int c = 0; c < 2; c++) begin
        read_words[c]  <= read_words[c] + {59'd0, stat_read_words[c]};
        write_words[c] <= write_words[c] + {59'd0, stat_write_words[c]};
        activates[c]   <= activates[c] + {63'd0, stat_activate[c]};
        refreshes[c]   <= refreshes[c] + {31'd0, stat_refresh[c]};
      end
    end
  end

  // channel A counters sit at 0x10..0x2F, channel B at 0x30..0x4F
  logic in_channel;

  logic       which;
  logic [4:0] local_offset;

  assign in_channel = reg_req.addr[19:7] == '0 && reg_req.addr[6:0] >= 7'h10 && reg_req.addr[6:0] < 7'h50;
  assign {which, local_offset} = 6'(reg_req.addr[6:0] - 7'h10);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      reg_resp_valid <= 1'b0;
      reg_resp       <= '0;
      high_latch     <= '0;
    end else begin
      reg_resp_valid <= reg_valid;
      if (reg_valid) begin
        reg_resp.rdata <= '0;
        reg_resp.error <= 1'b0;
        if (reg_req.write) begin
          reg_resp.error <= 1'b1;
        end else if (reg_req.addr == 20'h00000) begin
          reg_resp.rdata <= {30'd0, init_done[1], init_done[0]};
        end else if (in_channel) begin
          case (local_offset)
            5'h00: begin reg_resp.rdata <= read_words[which][31:0];  high_latch <= read_words[which][63:32];  end
            5'h08: begin reg_resp.rdata <= write_words[which][31:0]; high_latch <= write_words[which][63:32]; end
            5'h10: begin reg_resp.rdata <= activates[which][31:0];   high_latch <= activates[which][63:32];   end
            5'h04, 5'h0C, 5'h14: reg_resp.rdata <= high_latch;
            5'h18: reg_resp.rdata <= refreshes[which];
            default: reg_resp.error <= 1'b1;
          endcase
        end else begin
          reg_resp.error <= 1'b1;
        end
      end
    end
  end

endmodule
