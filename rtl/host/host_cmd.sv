// Host command decoder and reply encoder.
// Bytes from the bridge are gathered into a command and its little-endian fields,
// the register or memory access is run, and the reply goes back byte by byte.
// Memory write data is packed into words on the fly, and memory read words are
// unpacked as they arrive. An unknown command byte is echoed after 0xFF.
module host_cmd (
  input  logic        clk,
  input  logic        rst,

  input  logic        rx_valid,
  output logic        rx_ready,
  input  logic [7:0]  rx_data,

  output logic        tx_valid,
  input  logic        tx_ready,
  output logic [7:0]  tx_data,

  output logic        acc_valid,
  output logic        acc_write,
  output logic [23:0] acc_addr,
  output logic [31:0] acc_wdata,
  input  logic        acc_done,
  input  logic [1:0]  acc_status,
  input  logic [31:0] acc_rdata,

  output logic        mem_valid,
  output logic        mem_write,
  output logic [31:0] mem_byte_addr,
  output logic [15:0] mem_words,
  input  logic        mem_status_valid,
  input  logic [1:0]  mem_status,

  output logic        wword_valid,
  input  logic        wword_ready,
  output logic [31:0] wword,

  input  logic        rword_valid,
  output logic        rword_ready,
  input  logic [31:0] rword
);

  localparam logic [7:0] CMD_REG_WRITE = 8'h01;
  localparam logic [7:0] CMD_REG_READ  = 8'h02;
  localparam logic [7:0] CMD_MEM_WRITE = 8'h03;
  localparam logic [7:0] CMD_MEM_READ  = 8'h04;
  localparam logic [7:0] REPLY_UNKNOWN = 8'hFF;

  typedef enum logic [2:0] {
    OPCODE, FIELDS, REG_WAIT, MEM_WRITE_DATA, MEM_WAIT, REPLY, MEM_READ_DATA
  } cmd_state_e;
  cmd_state_e state;

  logic [7:0]  opcode;
  logic [55:0] fields;
  logic [2:0]  field_index, field_count;
  logic [47:0] reply;
  logic [2:0]  reply_left;
  logic [15:0] words_left;
  logic [1:0]  byte_index;
  logic [31:0] word;
  logic        word_full, read_after_reply;

  function automatic logic [2:0] field_count_of(input logic [7:0] code);
    case (code)
      CMD_REG_WRITE:               return 3'd7;
      CMD_REG_READ:                return 3'd3;
      CMD_MEM_WRITE, CMD_MEM_READ: return 3'd6;
      default:                     return 3'd0;
    endcase
  endfunction

  assign rx_ready = state == OPCODE || state == FIELDS ||
                    (state == MEM_WRITE_DATA && !word_full && words_left != 0);

  assign acc_write     = opcode == CMD_REG_WRITE;
  assign acc_addr      = fields[23:0];
  assign acc_wdata     = fields[55:24];
  assign mem_write     = opcode == CMD_MEM_WRITE;
  assign mem_byte_addr = fields[31:0];
  assign mem_words     = fields[47:32];

  assign wword_valid = word_full;
  assign wword       = word;

  // A read word is taken with its first byte and its other bytes are sent from
  // word, so a mem reset that empties the loader in mid-word cannot tear it.
  assign tx_valid    = state == REPLY || (state == MEM_READ_DATA && (rword_valid || byte_index != 2'd0));
  assign tx_data     = state == REPLY ? reply[7:0] :
                       byte_index == 2'd0 ? rword[7:0] : word[8 * byte_index +: 8];
  assign rword_ready = state == MEM_READ_DATA && tx_ready && byte_index == 2'd0;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state            <= OPCODE;
      opcode           <= '0;
      field_index      <= '0;
      field_count      <= '0;
      reply_left       <= '0;
      words_left       <= '0;
      byte_index       <= '0;
      word_full        <= 1'b0;
      read_after_reply <= 1'b0;
      acc_valid        <= 1'b0;
      mem_valid        <= 1'b0;
    end else begin
      acc_valid <= 1'b0;
      mem_valid <= 1'b0;

      case (state)
        OPCODE: begin
          field_index      <= '0;
          byte_index       <= '0;
          read_after_reply <= 1'b0;
          if (rx_valid) begin
            opcode      <= rx_data;
            field_count <= field_count_of(rx_data);
            if (field_count_of(rx_data) != 0) begin
              state <= FIELDS;
            end else begin
              reply_left <= 3'd2;
              state      <= REPLY;
            end
          end
        end

        FIELDS: begin
          if (rx_valid) begin
            field_index <= field_index + 1'b1;
            if (field_index == field_count - 1'b1) begin
              if (opcode == CMD_REG_WRITE || opcode == CMD_REG_READ) begin
                acc_valid <= 1'b1;
                state     <= REG_WAIT;
              end else begin
                mem_valid  <= 1'b1;
                words_left <= {rx_data, fields[39:32]};
                state      <= opcode == CMD_MEM_WRITE ? MEM_WRITE_DATA : MEM_WAIT;
              end
            end
          end
        end

        REG_WAIT: begin
          if (acc_done) begin
            reply_left <= opcode == CMD_REG_READ ? 3'd6 : 3'd2;
            state      <= REPLY;
          end
        end

        // The loader reports a write only after taking every word, refused or not.
        MEM_WRITE_DATA: begin
          if (word_full && wword_ready) word_full <= 1'b0;
          if (rx_valid && rx_ready) begin
            byte_index <= byte_index + 1'b1;
            if (byte_index == 2'd3) begin
              word_full  <= 1'b1;
              words_left <= words_left - 1'b1;
            end
          end
          if (mem_status_valid) begin
            reply_left <= 3'd2;
            state      <= REPLY;
          end
        end

        // A read's words follow its status whatever the status, because the
        // loader sends zeros for every word it cannot read.
        MEM_WAIT: begin
          if (mem_status_valid) begin
            reply_left       <= 3'd2;
            read_after_reply <= words_left != 16'd0;
            state            <= REPLY;
          end
        end

        REPLY: begin
          if (tx_ready) begin
            reply_left <= reply_left - 1'b1;
            if (reply_left == 3'd1) state <= read_after_reply ? MEM_READ_DATA : OPCODE;
          end
        end

        MEM_READ_DATA: begin
          if (tx_valid && tx_ready) begin
            byte_index <= byte_index + 1'b1;
            if (byte_index == 2'd3) begin
              words_left <= words_left - 1'b1;
              if (words_left == 16'd1) state <= OPCODE;
            end
          end
        end

        default: state <= OPCODE;
      endcase
    end
  end

  // command fields, write word and reply bytes
  always_ff @(posedge clk) begin
    case (state)
      OPCODE:         if (rx_valid) reply <= {32'd0, rx_data, REPLY_UNKNOWN};
      FIELDS:         if (rx_valid) fields[8 * field_index +: 8] <= rx_data;
      REG_WAIT:       if (acc_done) reply <= {acc_rdata, 6'd0, acc_status, opcode | 8'h80};
      MEM_WRITE_DATA: begin
        if (rx_valid && rx_ready) word[8 * byte_index +: 8] <= rx_data;
        if (mem_status_valid) reply <= {32'd0, 6'd0, mem_status, CMD_MEM_WRITE | 8'h80};
      end
      MEM_WAIT:       if (mem_status_valid) reply <= {32'd0, 6'd0, mem_status, CMD_MEM_READ | 8'h80};
      REPLY:          if (tx_ready) reply <= reply >> 8;
      MEM_READ_DATA:  if (rword_valid && rword_ready) word <= rword;
      default: ;
    endcase
  end

endmodule
