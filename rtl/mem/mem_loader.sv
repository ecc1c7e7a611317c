// Host bulk access: each command is cut at 64-byte line boundaries into single
// bursts. One burst is outstanding at a time, so read words come back in order
// from either channel. A write burst's words go ahead of its request into a
// buffer beside the channel that will write them.
module mem_loader
  import jcr_pkg::*;
  import mem_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        link_up,
  input  logic        epoch,

  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic        cmd_write,
  input  logic [24:0] cmd_word_addr,
  input  logic [15:0] cmd_words,

  input  logic        wdata_valid,
  output logic        wdata_ready,
  input  logic [31:0] wdata,

  input  logic [5:0]  rdata_space,
  input  logic        rdata_empty,

  output logic        req_valid,
  input  logic        req_ready,
  output chan_req_t   req,
  output logic        req_channel,

  output logic        fill_valid,
  output logic [3:0]  fill_index,
  output logic [31:0] fill_word,
  input  logic        write_done,
  input  logic        read_done,

  output logic        done_valid,
  input  logic        done_ready
);

  logic rst_local;

  reset_copy local_reset (.clk(clk), .rst_in(rst), .rst_out(rst_local));

  typedef enum logic [2:0] { IDLE, PLAN, FILL, ISSUE, WAIT, FINISH } state_e;

  state_e      state;
  logic        write_mode;
  logic [24:0] word_addr;
  logic [15:0] words_left;
  logic [4:0]  chunk;
  logic [4:0]  filled;
  logic        filling;    // FILL with words still to take
  logic [15:0] count;
  logic        channel;
  logic [1:0]  settle;

  // Registered, because the FIFO level comes through a Gray decode. Space
  // only grows while we wait, so a value one cycle old is safe.
  logic space_ok, drained;

  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local) begin
      space_ok <= 1'b0;
      drained  <= 1'b0;
    end else begin
      space_ok <= {1'b0, rdata_space} >= {2'b00, chunk};
      drained  <= rdata_empty;
    end
  end

  // A write word is seen in one cycle and taken in the next, because the
  // FIFO's valid comes late through its link logic. The FIFO holds the word
  // until it is taken, and takes are at least two cycles apart, several times
  // the bridge's word rate. A word seen just before a host reset may be
  // counted without data, but that burst is then dropped.
  logic word_seen, took, take;

  assign take = word_seen && filling && !took;

  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local) begin
      word_seen <= 1'b0;
      took      <= 1'b0;
    end else begin
      word_seen <= wdata_valid;
      took      <= take;
    end
  end

  logic [4:0] line_room;
  assign line_room = 5'd16 - {1'b0, word_addr[3:0]};

  assign cmd_ready   = state == IDLE && link_up;
  assign wdata_ready = take;
  assign req_valid   = state == ISSUE && (write_mode ? settle == '0 : space_ok);
  assign done_valid  = state == FINISH && (write_mode || drained);
  assign fill_valid  = take;
  assign fill_index  = filled[3:0];
  assign fill_word   = wdata;

  assign req_channel   = channel;
  assign req.write     = write_mode;
  assign req.source    = REQ_LOADER;
  assign req.epoch     = epoch;
  assign req.tag       = count;
  assign req.row       = word_addr[24:12];
  assign req.bank      = word_addr[11:10];
  assign req.column    = {word_addr[9:5], word_addr[3:0]};
  assign req.last_word = 4'(chunk - 5'd1);

  // command position, read only outside IDLE
  always_ff @(posedge clk) begin
    case (state)
      IDLE: if (cmd_valid && cmd_ready) begin
        word_addr  <= cmd_word_addr;
        words_left <= cmd_words;
      end

      PLAN: begin
        channel <= ^word_addr[24:4];
        chunk   <= {11'd0, line_room} < words_left ? line_room : words_left[4:0];
      end

      WAIT: if (write_mode ? write_done : read_done) begin
        word_addr  <= word_addr + {20'd0, chunk};
        words_left <= words_left - {11'd0, chunk};
      end

      default: ;
    endcase
  end

  always_ff @(posedge clk or posedge rst_local) begin
    if (rst_local) begin
      state      <= IDLE;
      write_mode <= 1'b0;
      filled     <= '0;
      filling    <= 1'b0;
      count      <= '0;
      settle     <= '0;
    end else begin
      if (settle != '0) settle <= settle - 1'b1;

      case (state)
        IDLE: if (cmd_valid && cmd_ready) begin
          write_mode <= cmd_write;
          state      <= PLAN;
        end

        PLAN: begin
          filled  <= '0;
          filling <= write_mode && words_left != '0;
          if (words_left == '0) state <= FINISH;
          else                  state <= write_mode ? FILL : ISSUE;
        end

        FILL: begin
          if (take) begin
            filled  <= filled + 1'b1;
            filling <= filled + 1'b1 != chunk;
          end
          // the write buffer is three registers away, so the request waits
          // until the last word has landed
          if (filled == chunk) begin
            state  <= ISSUE;
            settle <= 2'd3;
          end
        end

        ISSUE: if (req_valid && req_ready) begin
          count <= count + 1'b1;
          state <= WAIT;
        end

        WAIT: if (write_mode ? write_done : read_done) begin
          state <= words_left == {11'd0, chunk} ? FINISH : PLAN;
        end

        // a read's token waits until the host has taken every word
        FINISH: if (done_valid && done_ready) state <= IDLE;

        default: state <= IDLE;
      endcase

      // A host reset drops the command, except for a burst already handed to
      // a channel, which we wait for so its words cannot reach a later command.
      if (!link_up && state != WAIT) begin
        state   <= IDLE;
        filling <= 1'b0;
      end
    end
  end

endmodule
