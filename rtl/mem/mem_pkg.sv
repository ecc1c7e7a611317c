// Request, return and pin bundles inside the memory unit
package mem_pkg;

  // One burst on one channel. A burst never leaves its 64-byte line, so the
  // column's low four bits plus last_word stay within 0..15.
  typedef struct packed {
    logic        write;
    logic [2:0]  source;      // jcr_pkg::mem_source_e
    logic        epoch;
    logic [15:0] tag;
    logic [12:0] row;
    logic [1:0]  bank;
    logic [8:0]  column;
    logic [3:0]  last_word;   // words - 1
  } chan_req_t;

  // The consumer compares epoch with its source's current epoch and drops
  // the word when its requester has been reset since the request
  typedef struct packed {
    logic [2:0]  source;
    logic        epoch;
    logic [15:0] tag;
    logic [3:0]  beat;        // word index from the first word read
    logic        last;
    logic [31:0] data;
  } chan_ret_t;

  // fabric side of the SDRAM pins, one cycle ahead of the I/O registers
  typedef struct packed {
    logic        cke;
    logic        ras_n;
    logic        cas_n;
    logic        we_n;
    logic [1:0]  ba;
    logic [12:0] a;
    logic [3:0]  dqm;
    logic [31:0] dq;
    logic        dq_oe;
  } sdram_out_t;

endpackage
