// Memory commands from the host decoder to the loader ports of mem_top.
// A write passes its words on and reports once the done token is back. A read
// reports its status with the first word and then passes the words on. Any
// failure still consumes every write word the host sends and still delivers every
// read word promised, padding with zeros, so the byte stream stays in step.
module loader_front
  import jcr_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        mem_in_reset,

  input  logic        cmd_valid,
  input  logic        cmd_write,
  input  logic [31:0] cmd_byte_addr,
  input  logic [15:0] cmd_words,
  output logic        status_valid,
  output logic [1:0]  status,

  input  logic        wword_valid,
  output logic        wword_ready,
  input  logic [31:0] wword,

  output logic        rword_valid,
  input  logic        rword_ready,
  output logic [31:0] rword,

  output logic        loader_cmd_valid,
  input  logic        loader_cmd_ready,
  output logic        loader_cmd_write,
  output logic [24:0] loader_cmd_word_addr,
  output logic [15:0] loader_cmd_words,

  output logic        loader_wdata_valid,
  input  logic        loader_wdata_ready,
  output logic [31:0] loader_wdata,

  input  logic        loader_rdata_valid,
  output logic        loader_rdata_ready,
  input  logic [31:0] loader_rdata,

  input  logic        loader_done_valid,
  output logic        loader_done_ready
);

  localparam logic [1:0] STATUS_OK      = 2'd0;
  localparam logic [1:0] STATUS_RESET   = 2'd1;
  localparam logic [1:0] STATUS_TIMEOUT = 2'd2;
  localparam logic [1:0] STATUS_REFUSED = 2'd3;

  typedef enum logic [2:0] {
    IDLE, ISSUE, WRITE_DATA, WRITE_DONE, READ_FIRST, READ_DATA, READ_DONE, DISCARD
  } loader_state_e;
  loader_state_e state;

  logic [15:0] remaining;
  logic [11:0] timer;
  logic        timer_expired, write_mode, padding;
  logic [1:0]  final_status;
  logic [33:0] end_addr;

  assign timer_expired = timer == 12'hFFF;
  assign end_addr      = {2'b00, cmd_byte_addr} + {16'd0, cmd_words, 2'b00};

  // word streams
  always_comb begin
    loader_wdata_valid = state == WRITE_DATA && wword_valid;
    loader_wdata       = wword;
    wword_ready        = (state == WRITE_DATA && loader_wdata_ready) || state == DISCARD;

    rword_valid        = state == READ_DATA && (padding || loader_rdata_valid);
    rword              = padding ? '0 : loader_rdata;
    // Stale words and tokens of an abandoned command are drained while idle
    // and while a failed read is padded.
    loader_rdata_ready = state == IDLE || (state == READ_DATA && (padding || rword_ready));
    loader_done_ready  = state == IDLE || state == WRITE_DONE || state == READ_DONE ||
                         (state == READ_DATA && padding);
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state                <= IDLE;
      remaining            <= '0;
      timer                <= '0;
      write_mode           <= 1'b0;
      padding              <= 1'b0;
      final_status         <= STATUS_OK;
      status_valid         <= 1'b0;
      status               <= STATUS_OK;
      loader_cmd_valid     <= 1'b0;
    end else begin
      status_valid <= 1'b0;
      timer        <= timer + 1'b1;

      case (state)
        IDLE: begin
          timer   <= '0;
          padding <= 1'b0;
          if (cmd_valid) begin
            write_mode <= cmd_write;
            remaining  <= cmd_words;
            if (cmd_words == 0 || cmd_byte_addr[1:0] != 2'b00 || end_addr > 34'h0800_0000) begin
              final_status <= STATUS_REFUSED;
              state        <= cmd_words == 0 ? IDLE : cmd_write ? DISCARD : READ_DATA;
              padding      <= 1'b1;
              status_valid <= !cmd_write || cmd_words == 0;
              status       <= STATUS_REFUSED;
            end else if (mem_in_reset) begin
              final_status <= STATUS_RESET;
              state        <= cmd_write ? DISCARD : READ_DATA;
              padding      <= 1'b1;
              status_valid <= !cmd_write;
              status       <= STATUS_RESET;
            end else begin
              loader_cmd_valid <= 1'b1;
              state            <= ISSUE;
            end
          end
        end

        ISSUE: begin
          if (loader_cmd_ready) begin
            loader_cmd_valid <= 1'b0;
            timer            <= '0;
            state            <= write_mode ? WRITE_DATA : READ_FIRST;
          end else if (mem_in_reset || timer_expired) begin
            loader_cmd_valid <= 1'b0;
            final_status     <= mem_in_reset ? STATUS_RESET : STATUS_TIMEOUT;
            if (write_mode) begin
              state <= DISCARD;
            end else begin
              status_valid <= 1'b1;
              status       <= mem_in_reset ? STATUS_RESET : STATUS_TIMEOUT;
              padding      <= 1'b1;
              state        <= READ_DATA;
            end
          end
        end

        WRITE_DATA: begin
          if (wword_valid && loader_wdata_ready) begin
            timer     <= '0;
            remaining <= remaining - 1'b1;
            if (remaining == 16'd1) state <= WRITE_DONE;
          end else if (mem_in_reset || timer_expired) begin
            final_status <= mem_in_reset ? STATUS_RESET : STATUS_TIMEOUT;
            state        <= DISCARD;
          end
        end

        WRITE_DONE: begin
          if (loader_done_valid) begin
            status_valid <= 1'b1;
            status       <= STATUS_OK;
            state        <= IDLE;
          end else if (mem_in_reset || timer_expired) begin
            status_valid <= 1'b1;
            status       <= mem_in_reset ? STATUS_RESET : STATUS_TIMEOUT;
            state        <= IDLE;
          end
        end

        DISCARD: begin
          if (wword_valid) begin
            remaining <= remaining - 1'b1;
            if (remaining == 16'd1) begin
              status_valid <= 1'b1;
              status       <= final_status;
              state        <= IDLE;
            end
          end
        end

        READ_FIRST: begin
          if (loader_rdata_valid) begin
            status_valid <= 1'b1;
            status       <= STATUS_OK;
            timer        <= '0;
            state        <= READ_DATA;
          end else if (mem_in_reset || timer_expired) begin
            status_valid <= 1'b1;
            status       <= mem_in_reset ? STATUS_RESET : STATUS_TIMEOUT;
            padding      <= 1'b1;
            state        <= READ_DATA;
          end
        end

        // A read that fails before its first word, or part way after its
        // status has gone out, is completed with zero words. The time-out runs
        // only while the memory owes a word, so a host that is slow to take
        // the reply never has its words replaced by zeros.
        READ_DATA: begin
          if (loader_rdata_valid) timer <= '0;
          if (rword_valid && rword_ready) begin
            remaining <= remaining - 1'b1;
            if (remaining == 16'd1) state <= padding ? IDLE : READ_DONE;
          end else if (!padding && (mem_in_reset || timer_expired)) begin
            padding <= 1'b1;
          end
        end

        READ_DONE: begin
          if (loader_done_valid || mem_in_reset || timer_expired) state <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE && cmd_valid) begin
      loader_cmd_write     <= cmd_write;
      loader_cmd_word_addr <= cmd_byte_addr[26:2];
      loader_cmd_words     <= cmd_words;
    end
  end

endmodule
