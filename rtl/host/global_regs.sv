// Domain 0 registers, on the host clock
module global_regs
  import jcr_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        reg_valid,
  input  reg_req_t    reg_req,
  output logic        reg_resp_valid,
  output reg_resp_t   reg_resp,

  input  logic [6:0]  domain_in_reset,
  input  logic [3:0]  rx_clock_present,
  input  logic [2:0]  pll_locked,
  output logic [6:0]  soft_reset,

  input  logic        bus_error,
  input  logic [23:0] bus_error_addr,

  output logic [3:0]  phy_reset,
  input  logic [3:0]  phy_int,

  output logic [1:0]  mdc,
  inout  wire  [1:0]  mdio
);

  localparam logic [31:0] ID_VALUE      = 32'h4A43_5231;
  localparam logic [31:0] VERSION_VALUE = 32'h0001_0000;

  localparam logic [19:0] ADDR_ID             = 20'h00000;
  localparam logic [19:0] ADDR_VERSION        = 20'h00004;
  localparam logic [19:0] ADDR_SOFT_RESET     = 20'h00008;
  localparam logic [19:0] ADDR_RESET_STATUS   = 20'h0000C;
  localparam logic [19:0] ADDR_BUS_ERRORS     = 20'h00010;
  localparam logic [19:0] ADDR_BUS_ERROR_ADDR = 20'h00014;
  localparam logic [19:0] ADDR_SCRATCH        = 20'h00018;
  localparam logic [19:0] ADDR_MDIO_CTRL      = 20'h00020;
  localparam logic [19:0] ADDR_MDIO_DATA      = 20'h00024;
  localparam logic [19:0] ADDR_PHY_RESET      = 20'h00028;
  localparam logic [19:0] ADDR_PHY_INT        = 20'h0002C;

  localparam int MEM_DOMAIN = 2;

  // management interface
  logic        mdio_start, mdio_busy;
  logic [11:0] mdio_ctrl;
  logic [15:0] mdio_wdata, mdio_rdata;
  logic        mdio_read_pending;

  mdio_master mdio_unit (
    .clk(clk), .rst(rst),
    .start(mdio_start), .write(mdio_ctrl[11]), .bus(mdio_ctrl[10]),
    .phy_addr(mdio_ctrl[9:5]), .reg_addr(mdio_ctrl[4:0]), .wdata(mdio_wdata),
    .busy(mdio_busy), .rdata(mdio_rdata),
    .mdc(mdc), .mdio(mdio)
  );

  // register file
  logic        mem_lost;
  logic [31:0] bus_errors, scratch;
  logic [23:0] last_error_addr;
  logic [31:0] reset_status;
  logic        write, read;

  assign write = reg_valid && reg_req.write;
  assign read  = reg_valid && !reg_req.write;

  assign reset_status = {15'd0, mem_lost, 1'b0, pll_locked[2], pll_locked[1], pll_locked[0],
                         rx_clock_present, 1'b0, domain_in_reset};

  // MEM_LOST comes out of reset set, because SDRAM holds no loaded image at
  // power-up and a host reset cannot tell whether a mem reset went unread.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      soft_reset        <= '0;
      mem_lost          <= 1'b1;
      bus_errors        <= '0;
      last_error_addr   <= '0;
      scratch           <= '0;
      mdio_ctrl         <= '0;
      mdio_wdata        <= '0;
      mdio_start        <= 1'b0;
      mdio_read_pending <= 1'b0;
      phy_reset         <= '0;
      reg_resp_valid    <= 1'b0;
      reg_resp          <= '0;
    end else begin
      reg_resp_valid <= reg_valid;
      reg_resp       <= '0;
      mdio_start     <= 1'b0;

      // sticky and counting state
      if (domain_in_reset[MEM_DOMAIN]) mem_lost <= 1'b1;
      else if (write && reg_req.addr == ADDR_RESET_STATUS && reg_req.wdata[16]) mem_lost <= 1'b0;

      if (write && reg_req.addr == ADDR_BUS_ERRORS) bus_errors <= {31'd0, bus_error};
      else if (bus_error) bus_errors <= bus_errors + 1'b1;

      if (bus_error) last_error_addr <= bus_error_addr;

      if (mdio_read_pending && !mdio_busy && !mdio_start) begin
        mdio_wdata        <= mdio_rdata;
        mdio_read_pending <= 1'b0;
      end

      // writes
      if (write) begin
        case (reg_req.addr)
          ADDR_SOFT_RESET:   soft_reset <= reg_req.wdata[6:0];
          ADDR_RESET_STATUS,
          ADDR_BUS_ERRORS:   ;
          ADDR_SCRATCH:      scratch <= reg_req.wdata;
          ADDR_MDIO_CTRL: begin
            if (mdio_busy || mdio_start) begin
              reg_resp.error <= 1'b1;
            end else begin
              mdio_ctrl         <= reg_req.wdata[11:0];
              mdio_start        <= reg_req.wdata[31];
              mdio_read_pending <= reg_req.wdata[31] && !reg_req.wdata[11];
            end
          end
          ADDR_MDIO_DATA: begin
            if (mdio_busy || mdio_start) reg_resp.error <= 1'b1;
            else                         mdio_wdata <= reg_req.wdata[15:0];
          end
          ADDR_PHY_RESET:    phy_reset <= reg_req.wdata[3:0];
          default:           reg_resp.error <= 1'b1;
        endcase
      end

      // reads
      if (read) begin
        case (reg_req.addr)
          ADDR_ID:             reg_resp.rdata <= ID_VALUE;
          ADDR_VERSION:        reg_resp.rdata <= VERSION_VALUE;
          ADDR_SOFT_RESET:     reg_resp.rdata <= {25'd0, soft_reset};
          ADDR_RESET_STATUS:   reg_resp.rdata <= reset_status;
          ADDR_BUS_ERRORS:     reg_resp.rdata <= bus_errors;
          ADDR_BUS_ERROR_ADDR: reg_resp.rdata <= {8'd0, last_error_addr};
          ADDR_SCRATCH:        reg_resp.rdata <= scratch;
          ADDR_MDIO_CTRL:      reg_resp.rdata <= {mdio_busy || mdio_start, 19'd0, mdio_ctrl};
          ADDR_MDIO_DATA:      reg_resp.rdata <= {16'd0, mdio_wdata};
          ADDR_PHY_RESET:      reg_resp.rdata <= {28'd0, phy_reset};
          ADDR_PHY_INT:        reg_resp.rdata <= {28'd0, phy_int};
          default:             reg_resp.error <= 1'b1;
        endcase
      end
    end
  end

endmodule
