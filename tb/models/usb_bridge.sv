// Host side of the FT245-style bridge: runs a command file and checks every reply
`timescale 1ns/1ps
module usb_bridge (
  output logic        usb_clk,
  inout  wire  [7:0]  usb_d,
  output logic        usb_rxf_n,
  output logic        usb_txe_n,
  input  logic        usb_rd_n,
  input  logic        usb_wr_n,
  input  logic        usb_oe_n,
  input  logic [63:0] now_ns
);

  localparam real PERIOD_NS   = 1000.0 / 60.0;
  localparam real OUTPUT_NS   = 1.0;
  localparam real REPLY_LIMIT_NS = 400_000.0;

  typedef string string_queue_t[$];
  typedef byte   byte_queue_t[$];

  byte  to_fpga[$];
  byte  from_fpga[$];
  bit   clock_run = 1'b1;
  int   stall_percent = 0;
  bit   rx_stalled, tx_stalled;
  logic [7:0] d_drive;

  int   errors;
  int   commands;
  bit   done;
  int   log_fd;

  assign usb_d = !usb_oe_n ? d_drive : 8'bz;

  initial begin
    usb_clk    = 1'b0;
    usb_rxf_n  = 1'b1;
    usb_txe_n  = 1'b1;
    d_drive    = '0;
    rx_stalled = 1'b0;
    tx_stalled = 1'b0;
    errors     = 0;
    commands   = 0;
    done       = 1'b0;
    log_fd     = 0;
  end

  // CLKOUT, which stops while the host side is held
  initial forever begin
    if (!clock_run) wait (clock_run);
    #(PERIOD_NS / 2.0) usb_clk = 1'b1;
    #(PERIOD_NS / 2.0) usb_clk = 1'b0;
  end

  // FIFO side: bytes move on the rising edge, flags and data change just after it
  always @(posedge usb_clk) begin
    bit took, gave;
    took = !usb_rd_n && !usb_rxf_n;
    gave = !usb_wr_n && !usb_txe_n;
    if (took) void'(to_fpga.pop_front());
    if (gave) from_fpga.push_back(usb_d);
    if (stall_percent > 0) begin
      rx_stalled = $urandom_range(99) < stall_percent;
      tx_stalled = $urandom_range(99) < stall_percent;
    end
    #(OUTPUT_NS);
    usb_rxf_n = to_fpga.size() == 0 || rx_stalled;
    usb_txe_n = tx_stalled;
    d_drive   = to_fpga.size() != 0 ? to_fpga[0] : 8'h00;
  end

  function automatic void fail(string text);
    $display("bridge: ERROR at %0.3f us: %s", $realtime / 1000.0, text);
    errors++;
  endfunction

  task automatic send(byte data[$]);
    foreach (data[i]) to_fpga.push_back(data[i]);
  endtask

  task automatic receive(int count, output byte data[$], input real limit_ns = REPLY_LIMIT_NS);
    real started;
    started = $realtime;
    data = '{};
    while (data.size() < count) begin
      if (from_fpga.size() != 0) data.push_back(from_fpga.pop_front());
      else begin
        if ($realtime - started > limit_ns) begin
          fail($sformatf("no reply after %0.1f us (%0d of %0d bytes)", limit_ns / 1000.0, data.size(), count));
          return;
        end
        @(posedge usb_clk or negedge clock_run);
        if (!clock_run) wait (clock_run);
      end
    end
  endtask

  function automatic byte_queue_t le_bytes(longint value, int count);
    byte_queue_t data;
    for (int i = 0; i < count; i++) data.push_back(byte'(value >> (8 * i)));
    return data;
  endfunction

  // register write and read
  task automatic reg_write(int unsigned addr, int unsigned value, int expect_status);
    byte command[$], reply[$];
    command = '{8'h01};
    command = {command, le_bytes(addr, 3)};
    command = {command, le_bytes(value, 4)};
    send(command);
    receive(2, reply);
    if (reply.size() < 2) return;
    if (reply[0] != 8'h81) fail($sformatf("write %06x: reply code %02x", addr, reply[0]));
    else if (reply[1] != expect_status)
      fail($sformatf("write %06x = %08x: status %0d, expected %0d", addr, value, reply[1], expect_status));
  endtask

  task automatic reg_write_logged(int unsigned addr, int unsigned value, output int status);
    byte command[$], reply[$];
    command = '{8'h01};
    command = {command, le_bytes(addr, 3)};
    command = {command, le_bytes(value, 4)};
    send(command);
    receive(2, reply);
    status = -1;
    if (reply.size() < 2) return;
    if (reply[0] != 8'h81) fail($sformatf("write %06x: reply code %02x", addr, reply[0]));
    else status = reply[1];
  endtask

  task automatic reg_read(int unsigned addr, output int unsigned value, output int status);
    byte command[$], reply[$];
    command = '{8'h02};
    command = {command, le_bytes(addr, 3)};
    send(command);
    receive(6, reply);
    value  = 0;
    status = -1;
    if (reply.size() < 6) return;
    if (reply[0] != 8'h82) begin
      fail($sformatf("read %06x: reply code %02x", addr, reply[0]));
      return;
    end
    status = reply[1];
    for (int i = 0; i < 4; i++) value |= int'(reply[2 + i] & 8'hFF) << (8 * i);
    if (status != 0 && value != 0) fail($sformatf("read %06x: status %0d with data %08x", addr, status, value));
  endtask

  task automatic memory_read(int unsigned addr, int count, output int unsigned words[$], output int status);
    byte command[$], reply[$];
    command = '{8'h04};
    command = {command, le_bytes(addr, 4)};
    command = {command, le_bytes(count, 2)};
    send(command);
    receive(2 + 4 * count, reply, REPLY_LIMIT_NS + 200.0 * count);
    words  = '{};
    status = -1;
    if (reply.size() < 2 + 4 * count) return;
    if (reply[0] != 8'h84) begin
      fail($sformatf("memory read %08x: reply code %02x", addr, reply[0]));
      return;
    end
    status = reply[1];
    for (int w = 0; w < count; w++) begin
      int unsigned value;
      value = 0;
      for (int i = 0; i < 4; i++) value |= int'(reply[2 + 4 * w + i] & 8'hFF) << (8 * i);
      words.push_back(value);
    end
  endtask

  task automatic memory_write(int unsigned addr, int unsigned words[$], int expect_status);
    byte command[$], reply[$];
    command = '{8'h03};
    command = {command, le_bytes(addr, 4)};
    command = {command, le_bytes(words.size(), 2)};
    foreach (words[w]) command = {command, le_bytes(words[w], 4)};
    send(command);
    receive(2, reply, REPLY_LIMIT_NS + 200.0 * words.size());
    if (reply.size() < 2) return;
    if (reply[0] != 8'h83) fail($sformatf("memory write %08x: reply code %02x", addr, reply[0]));
    else if (reply[1] != expect_status)
      fail($sformatf("memory write %08x: status %0d, expected %0d", addr, reply[1], expect_status));
  endtask

  task automatic wait_time(longint until_ns);
    while (now_ns < 64'(until_ns)) #(PERIOD_NS);
  endtask

  // Command file, one command a line:
  //   W addr data [status]           register write and its expected status
  //   R addr expect mask [status]    register read, checked under the mask
  //   P addr expect mask limit_ns     register read repeated until it matches
  //   RR addr expect mask limit_ns [statuses]
  //                                  register read repeated through a reset until it
  //                                  ends with status 0 within the limit, the statuses
  //                                  allowed before that given as a bit mask (default 1)
  //   NZ addr                        register read that must not return zero
  //   L addr name                    register read, logged for the checks after the run
  //   WL addr data name              register write, its status logged for the checks after the run
  //   MR addr count word...          memory read, checked word for word
  //   MF addr count status           memory read that ends with that status, 4N zero bytes
  //   MW addr count word...          memory write
  //   AT ns                          wait until the time base reaches ns
  //   DELAY ns                       wait in simulated time
  //   STALL percent                  random flag stalls on both directions
  //   CLOCKSTOP ns                   stop CLKOUT for a while
  //   END
  // string::atoi() stops at 32 bits, and time base values can be larger
  function automatic longint decimal(string text);
    longint value;
    value = 0;
    for (int i = 0; i < text.len(); i++)
      if (text[i] >= "0" && text[i] <= "9") value = value * 10 + longint'(text[i] - "0");
    return value;
  endfunction

  function automatic string_queue_t split_fields(string line);
    string_queue_t fields;
    string         current;
    current = "";
    for (int i = 0; i < line.len(); i++) begin
      if (line[i] inside {" ", "\t", "\n", "\r"}) begin
        if (current.len() != 0) fields.push_back(current);
        current = "";
      end else current = {current, string'(line[i])};
    end
    if (current.len() != 0) fields.push_back(current);
    return fields;
  endfunction


  task automatic run(string path, string log_path);
    int          fd, status, expect_status;
    string       line, keyword, name;
    int unsigned addr, value, expected, mask;
    longint      time_ns;
    int unsigned words[$], seen[$];
    int          line_number;
    string       fields[$];

    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      done = 1'b1;
      return;
    end
    log_fd = $fopen(log_path, "w");
    line_number = 0;

    while (!$feof(fd)) begin
      line = "";
      if ($fgets(line, fd) == 0) break;
      line_number++;
      fields = split_fields(line);
      if (fields.size() == 0 || fields[0].substr(0, 0) == "#") continue;
      keyword = fields[0];
      if (fields.size() < 2 && keyword != "END") begin
        fail($sformatf("%s:%0d: bad line", path, line_number));
        continue;
      end
      commands++;
      expect_status = 0;

      case (keyword)
        "W": begin
          if (fields.size() < 3) fail($sformatf("%s:%0d: bad line", path, line_number));
          addr  = fields[1].atohex();
          value = fields[2].atohex();
          if (fields.size() > 3) expect_status = fields[3].atoi();
          reg_write(addr, value, expect_status);
        end

        "R": begin
          if (fields.size() < 4) fail($sformatf("%s:%0d: bad line", path, line_number));
          addr     = fields[1].atohex();
          expected = fields[2].atohex();
          mask     = fields[3].atohex();
          if (fields.size() > 4) expect_status = fields[4].atoi();
          reg_read(addr, value, status);
          if (status != expect_status)
            fail($sformatf("read %06x: status %0d, expected %0d", addr, status, expect_status));
          else if ((value & mask) != (expected & mask))
            fail($sformatf("read %06x: %08x, expected %08x under mask %08x", addr, value, expected, mask));
        end

        "P": begin
          real started;
          if (fields.size() < 5) fail($sformatf("%s:%0d: bad line", path, line_number));
          addr     = fields[1].atohex();
          expected = fields[2].atohex();
          mask     = fields[3].atohex();
          time_ns  = decimal(fields[4]);
          started = $realtime;
          forever begin
            reg_read(addr, value, status);
            if (status == 0 && (value & mask) == (expected & mask)) break;
            if ($realtime - started > real'(time_ns)) begin
              fail($sformatf("read %06x: %08x (status %0d) after %0d ns, waiting for %08x under mask %08x",
                             addr, value, status, time_ns, expected, mask));
              break;
            end
            #1000;
          end
        end

        "RR": begin
          real         started;
          int          refusals;
          int unsigned allowed;
          allowed = 32'h2;
          if (fields.size() < 5) fail($sformatf("%s:%0d: bad line", path, line_number));
          addr     = fields[1].atohex();
          expected = fields[2].atohex();
          mask     = fields[3].atohex();
          time_ns  = decimal(fields[4]);
          if (fields.size() > 5) allowed = fields[5].atohex();
          started  = $realtime;
          refusals = 0;
          forever begin
            reg_read(addr, value, status);
            if (status == 0) begin
              if ((value & mask) != (expected & mask))
                fail($sformatf("read %06x after reset: %08x, expected %08x under mask %08x", addr, value, expected, mask));
              break;
            end
            if (status < 0 || status > 31 || !allowed[status]) begin
              fail($sformatf("read %06x around a reset: status %0d", addr, status));
              break;
            end
            refusals++;
            if ($realtime - started > real'(time_ns)) begin
              fail($sformatf("read %06x: still status 1 after %0d ns", addr, time_ns));
              break;
            end
          end
          $fdisplay(log_fd, "first_answer %06x %08x %0d %0d", addr, value, refusals, longint'(now_ns));
        end

        "WL": begin
          if (fields.size() < 4) fail($sformatf("%s:%0d: bad line", path, line_number));
          addr  = fields[1].atohex();
          value = fields[2].atohex();
          reg_write_logged(addr, value, status);
          $fdisplay(log_fd, "%s %06x %08x %0d %0d", fields[3], addr, value, status, longint'(now_ns));
        end

        "NZ": begin
          addr = fields[1].atohex();
          reg_read(addr, value, status);
          if (status != 0 || value == 0) fail($sformatf("read %06x: %08x with status %0d, expected a count", addr, value, status));
        end

        "L": begin
          addr = fields[1].atohex();
          name = fields.size() > 2 ? fields[2] : "";
          reg_read(addr, value, status);
          $fdisplay(log_fd, "%s %06x %08x %0d %0d", name, addr, value, status, longint'(now_ns));
          if (status != 0) fail($sformatf("read %06x (%s): status %0d", addr, name, status));
        end

        "MR", "MW": begin
          addr  = fields.size() > 1 ? fields[1].atohex() : 0;
          value = fields.size() > 2 ? fields[2].atoi() : 0;
          words = '{};
          for (int w = 0; w < int'(value) && w + 3 < fields.size(); w++) words.push_back(fields[w + 3].atohex());
          if (fields.size() < 3 || words.size() != value)
            fail($sformatf("%s:%0d: %0d words expected", path, line_number, value));
          else if (keyword == "MW") memory_write(addr, words, 0);
          else begin
            memory_read(addr, value, seen, status);
            if (status != 0) fail($sformatf("memory read %08x: status %0d", addr, status));
            foreach (words[w])
              if (w < seen.size() && seen[w] != words[w])
                fail($sformatf("memory read %08x word %0d: %08x, expected %08x", addr, w, seen[w], words[w]));
          end
        end

        "MF": begin
          if (fields.size() < 4) fail($sformatf("%s:%0d: bad line", path, line_number));
          addr          = fields[1].atohex();
          value         = fields[2].atoi();
          expect_status = fields[3].atoi();
          memory_read(addr, value, seen, status);
          if (status >= 0 && status != expect_status)
            fail($sformatf("memory read %08x of %0d words: status %0d, expected %0d", addr, value, status,
                           expect_status));
          foreach (seen[w])
            if (seen[w] != 0) begin
              fail($sformatf("memory read %08x with status %0d: word %0d is %08x, expected 0", addr, status, w,
                             seen[w]));
              break;
            end
        end

        "AT": begin
          time_ns = decimal(fields[1]);
          wait_time(time_ns);
        end

        "DELAY": begin
          time_ns = decimal(fields[1]);
          #(real'(time_ns));
        end

        "STALL": stall_percent = fields[1].atoi();

        "CLOCKSTOP": begin
          time_ns = decimal(fields[1]);
          clock_run = 1'b0;
          #(real'(time_ns));
          clock_run = 1'b1;
        end

        "END": break;

        default: fail($sformatf("%s:%0d: unknown command %s", path, line_number, keyword));
      endcase
    end
    $fclose(fd);
    $fclose(log_fd);
    done = 1'b1;
  endtask

endmodule
