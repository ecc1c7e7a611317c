// Registers of the tx domain: time base control, port configuration and counters
module tx_regs
  import jcr_pkg::*;
(
  input  logic              clk,
  input  logic              rst,

  input  logic              reg_valid,
  input  reg_req_t          reg_req,
  output logic              reg_resp_valid,
  output reg_resp_t         reg_resp,

  input  logic [TIME_W-1:0] now_ns,
  input  logic              time_valid,
  input  logic              any_enabled,
  output logic              time_load,
  output logic [TIME_W-1:0] time_set,

  output logic [NUM_PORTS-1:0] gigabit,
  output logic [NUM_PORTS-1:0] tx_enable,

  input  logic [NUM_PORTS-1:0] sent_event,
  input  logic [11:0]          sent_bytes [NUM_PORTS],
  input  logic [NUM_PORTS-1:0] short_gap_event,
  input  logic [NUM_PORTS-1:0] dropped_event,
  input  logic [NUM_PORTS-1:0] pause_event,
  input  logic [NUM_PORTS-1:0] late_event,
  input  logic [3:0]           status [NUM_PORTS]
);

  localparam int NUM_KINDS    = 6;
  localparam int NUM_COUNTERS = NUM_PORTS * NUM_KINDS;

  // Events collect in small pending counts, and a sweep folds one counter per
  // cycle into block RAM, so every counter is brought up to date within 24
  // cycles. A read returns the RAM value, which can lag by that much.
  // Kinds: 0 frames, 1 bytes, 2 short gaps, 3 dropped, 4 pauses, 5 late data.
  logic [15:0] pending [NUM_COUNTERS];
  logic [63:0] counter_ram [32];
  logic [4:0]  sweep_index, fold_index;
  logic        fold_valid, clearing, clearing_q;
  logic [15:0] fold_amount;
  logic [63:0] ram_data;
  logic        host_read, host_read_q, pending_read;
  logic [4:0]  host_index;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      for (int i = 0; i < NUM_COUNTERS; i++) pending[i] <= '0;
      sweep_index <= '0;
      fold_index  <= '0;
      fold_valid  <= 1'b0;
      fold_amount <= '0;
      clearing    <= 1'b1;
      clearing_q  <= 1'b1;
      host_read_q <= 1'b0;
    end else begin
      host_read_q <= host_read;
      clearing_q  <= clearing;
      fold_valid  <= !host_read;
      fold_index  <= sweep_index;
      if (!host_read) begin
        sweep_index <= sweep_index == 5'(NUM_COUNTERS - 1) ? '0 : sweep_index + 1'b1;
        if (sweep_index == 5'(NUM_COUNTERS - 1)) clearing <= 1'b0;
        fold_amount <= clearing ? 16'd0 : pending[sweep_index];
      end

      for (int p = 0; p < NUM_PORTS; p++) begin
        logic [15:0] add [NUM_KINDS];
        add[0] = 16'(sent_event[p]);
        add[1] = sent_event[p] ? 16'(sent_bytes[p]) : 16'd0;
        add[2] = 16'(short_gap_event[p]);
        add[3] = 16'(dropped_event[p]);
        add[4] = 16'(pause_event[p]);
        add[5] = 16'(late_event[p]);
        for (int k = 0; k < NUM_KINDS; k++) begin
          if (!host_read && !clearing && 5'(p * NUM_KINDS + k) == sweep_index)
            pending[p * NUM_KINDS + k] <= add[k];
          else
            pending[p * NUM_KINDS + k] <= pending[p * NUM_KINDS + k] + add[k];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    ram_data <= counter_ram[host_read ? host_index : sweep_index];
    if (fold_valid) counter_ram[fold_index] <= clearing_q ? 64'd0 : ram_data + 64'(fold_amount);
  end

  // decode
  logic        reg_valid_q, write;
  logic [19:0] addr;
  logic [31:0] wdata;
  logic [1:0]  port;
  logic [7:0]  offset;
  logic        port_space;

  assign port       = addr[9:8];
  assign offset     = addr[7:0];
  assign port_space = addr[19:10] == 10'h004;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      reg_valid_q <= 1'b0;
      write   <= 1'b0;
      addr    <= '0;
      wdata   <= '0;
    end else begin
      reg_valid_q <= reg_valid;
      if (reg_valid) begin
        write <= reg_req.write;
        addr  <= reg_req.addr;
        wdata <= reg_req.wdata;
      end
    end
  end

  // access
  logic [31:0] high_latch;
  logic [2:0]  counter_kind;
  logic        counter_space;

  assign counter_kind  = 3'(offset[7:3] - 5'd1);
  assign counter_space = port_space && offset >= 8'h08 && offset <= 8'h34 && !write;
  assign host_read     = pending_read;
  assign host_index    = {1'b0, port, 2'b00} + {2'b00, port, 1'b0} + 5'(counter_kind);

  // A counter read waits one cycle for the RAM, the other accesses answer at once.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) pending_read <= 1'b0;
    else     pending_read <= reg_valid_q && counter_space;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      reg_resp_valid <= 1'b0;
      reg_resp       <= '0;
      high_latch     <= '0;
      time_load      <= 1'b0;
      time_set       <= '0;
      gigabit        <= '1;
      tx_enable      <= '0;
    end else begin
      reg_resp_valid <= 1'b0;
      time_load      <= 1'b0;
      if (host_read_q) begin
        reg_resp_valid <= 1'b1;
        reg_resp       <= '{rdata: 32'd0, error: 1'b0};
        if (offset[2]) begin
          reg_resp.rdata <= high_latch;
        end else begin
          reg_resp.rdata <= ram_data[31:0];
          high_latch     <= ram_data[63:32];
        end
      end else if (reg_valid_q && !counter_space) begin
        reg_resp_valid <= 1'b1;
        reg_resp       <= '{rdata: 32'd0, error: 1'b0};
        if (!port_space) begin
          case ({write, addr})
            {1'b0, 20'h00000}: begin
              reg_resp.rdata <= now_ns[31:0];
              high_latch     <= now_ns[63:32];
            end
            {1'b0, 20'h00004}: reg_resp.rdata <= high_latch;
            {1'b0, 20'h00008}: reg_resp.rdata <= time_set[31:0];
            {1'b0, 20'h0000C}: reg_resp.rdata <= time_set[63:32];
            {1'b0, 20'h00010}: reg_resp.rdata <= {30'd0, time_valid, 1'b0};
            {1'b1, 20'h00008}: time_set[31:0]  <= wdata;
            {1'b1, 20'h0000C}: time_set[63:32] <= wdata;
            {1'b1, 20'h00010}: begin
              if (wdata[0] && any_enabled) reg_resp.error <= 1'b1;
              else                         time_load      <= wdata[0];
            end
            default: reg_resp.error <= 1'b1;
          endcase
        end else if (offset == 8'h00) begin
          if (write && wdata[0] != gigabit[port] && any_enabled) begin
            reg_resp.error <= 1'b1;
          end else if (write) begin
            gigabit[port]   <= wdata[0];
            tx_enable[port] <= wdata[8];
          end else begin
            reg_resp.rdata <= {23'd0, tx_enable[port], 7'd0, gigabit[port]};
          end
        end else if (offset == 8'h04 && !write) begin
          reg_resp.rdata <= {28'd0, status[port]};
        end else begin
          reg_resp.error <= 1'b1;
        end
      end
    end
  end

endmodule
