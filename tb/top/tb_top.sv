// Top-level testbench of jcr_top with SDRAM, PHY and bridge models.
// The host program, the PHY timeline and the SDRAM image come from a prepared
// scenario folder (+scenario=DIR). Every launch is logged with the time base
// of its decision cycle, matched to its launch report and to the frame seen on
// the pins, and written as observed.jsonl for the comparison with the model.
`timescale 1ns/1ps
`include "tb_probes.svh"
module tb_top #(
  parameter logic [3:0] TX_EXTRA_STAGE = '0
);
  import jcr_pkg::*;

  // The planner decides LAUNCH_LEAD tx cycles ahead of the launch, and
  // launch_pulse, link_event and the launch report belong to that decision.
  localparam int LAUNCH_LEAD = 7;

  // The first preamble nibble reaches the pins one output register after the
  // launch cycle. At 100 Mb/s TXC rises one tx cycle after the nibble is set.
  localparam int PIN_CYCLES_1000 = LAUNCH_LEAD + 1;
  localparam int PIN_CYCLES_100  = LAUNCH_LEAD + 2;

  // pins
  logic        clk_ref = 1'b0;
  logic        ref_in  = 1'b0;
  wire         usb_clk;
  wire  [7:0]  usb_d;
  wire         usb_rxf_n, usb_txe_n, usb_rd_n, usb_wr_n, usb_oe_n;
  wire         sdr_a_clk, sdr_a_cke, sdr_a_ras_n, sdr_a_cas_n, sdr_a_we_n;
  wire  [1:0]  sdr_a_ba;
  wire  [12:0] sdr_a_a;
  wire  [3:0]  sdr_a_dqm;
  wire  [31:0] sdr_a_dq;
  wire         sdr_b_clk, sdr_b_cke, sdr_b_ras_n, sdr_b_cas_n, sdr_b_we_n;
  wire  [1:0]  sdr_b_ba;
  wire  [12:0] sdr_b_a;
  wire  [3:0]  sdr_b_dqm;
  wire  [31:0] sdr_b_dq;
  wire  [3:0]  rgmii_txc, rgmii_tx_ctl, rgmii_rxc, rgmii_rx_ctl;
  wire  [15:0] rgmii_txd, rgmii_rxd;
  wire  [3:0]  phy_reset_n;
  logic [3:0]  phy_int_n;
  wire  [1:0]  mdc, mdio;

  always #20 clk_ref = !clk_ref;

`ifdef GATE_NETLIST
  jcr_top dut (
`else
  jcr_top #(.TX_EXTRA_STAGE(TX_EXTRA_STAGE)) dut (
`endif
    .clk_ref(clk_ref), .ref_in(ref_in),
    .usb_clk(usb_clk), .usb_d(usb_d), .usb_rxf_n(usb_rxf_n), .usb_txe_n(usb_txe_n),
    .usb_rd_n(usb_rd_n), .usb_wr_n(usb_wr_n), .usb_oe_n(usb_oe_n),
    .sdr_a_clk(sdr_a_clk), .sdr_a_cke(sdr_a_cke), .sdr_a_ras_n(sdr_a_ras_n), .sdr_a_cas_n(sdr_a_cas_n),
    .sdr_a_we_n(sdr_a_we_n), .sdr_a_ba(sdr_a_ba), .sdr_a_a(sdr_a_a), .sdr_a_dqm(sdr_a_dqm), .sdr_a_dq(sdr_a_dq),
    .sdr_b_clk(sdr_b_clk), .sdr_b_cke(sdr_b_cke), .sdr_b_ras_n(sdr_b_ras_n), .sdr_b_cas_n(sdr_b_cas_n),
    .sdr_b_we_n(sdr_b_we_n), .sdr_b_ba(sdr_b_ba), .sdr_b_a(sdr_b_a), .sdr_b_dqm(sdr_b_dqm), .sdr_b_dq(sdr_b_dq),
    .rgmii_txc(rgmii_txc), .rgmii_tx_ctl(rgmii_tx_ctl), .rgmii_txd(rgmii_txd),
    .rgmii_rxc(rgmii_rxc), .rgmii_rx_ctl(rgmii_rx_ctl), .rgmii_rxd(rgmii_rxd),
    .phy_reset_n(phy_reset_n), .phy_int_n(phy_int_n), .mdc(mdc), .mdio(mdio)
  );

  // memory
  sdram_model #(.NAME("sdram_a"), .CHANNEL(1'b0)) sdram_a (
    .clk(sdr_a_clk), .cke_pin(sdr_a_cke), .ras_n_pin(sdr_a_ras_n), .cas_n_pin(sdr_a_cas_n),
    .we_n_pin(sdr_a_we_n), .ba_pin(sdr_a_ba), .a_pin(sdr_a_a), .dqm_pin(sdr_a_dqm), .dq(sdr_a_dq)
  );

  sdram_model #(.NAME("sdram_b"), .CHANNEL(1'b1)) sdram_b (
    .clk(sdr_b_clk), .cke_pin(sdr_b_cke), .ras_n_pin(sdr_b_ras_n), .cas_n_pin(sdr_b_cas_n),
    .we_n_pin(sdr_b_we_n), .ba_pin(sdr_b_ba), .a_pin(sdr_b_a), .dqm_pin(sdr_b_dqm), .dq(sdr_b_dq)
  );

  // time base, read where the design keeps it
  logic [63:0] now_ns;
  assign now_ns = {`PROBE_TICK, 3'b000};

  // host
  usb_bridge bridge (
    .usb_clk(usb_clk), .usb_d(usb_d), .usb_rxf_n(usb_rxf_n), .usb_txe_n(usb_txe_n),
    .usb_rd_n(usb_rd_n), .usb_wr_n(usb_wr_n), .usb_oe_n(usb_oe_n), .now_ns(now_ns)
  );

  // PHY management registers
  // Each bus carries the PHYs of its two ports at addresses 0 and 1. A PHY
  // answers clause 22 reads and writes, loses its registers while RESET_N is
  // low, and asserts INT_N while bit 15 of its register 31 is set.
  logic [15:0] phy_registers [NUM_PORTS][32];
  logic [1:0]  mdio_drive = 2'b00;
  logic [1:0]  mdio_out = 2'b11;

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_phy_management
    assign phy_int_n[p] = !phy_registers[p][31][15];

    always @(phy_reset_n[p])
      if (!phy_reset_n[p]) foreach (phy_registers[p][r]) phy_registers[p][r] = '0;

    initial foreach (phy_registers[p][r]) phy_registers[p][r] = '0;
  end

  for (genvar b = 0; b < 2; b++) begin : g_mdio
    assign mdio[b] = mdio_drive[b] ? mdio_out[b] : 1'bz;

    // frame bit position of the bit just sampled, -1 in the preamble
    int          ones = 0;
    int          position = -1;
    logic [12:0] header;
    logic [15:0] data;
    int          target;
    bit          reading;

    always @(posedge mdc[b]) begin
      if (position < 0) begin
        if (mdio[b] === 1'b0 && ones >= 32) position = 32;
        else ones = mdio[b] === 1'b1 ? ones + 1 : 0;
      end else begin
        position++;
        if (position <= 45) header = {header[11:0], mdio[b] === 1'b1};
        if (position == 45) begin
          target  = header[9:5] < 2 ? 2 * b + int'(header[9:5]) : -1;
          reading = header[11:10] == 2'b10 && target >= 0 && phy_reset_n[target];
          if (header[12] !== 1'b1 || header[11:10] inside {2'b00, 2'b11})
            fail($sformatf("MDIO bus %0d: bad start or opcode %b", b, header[12:10]));
          if (reading) data = phy_registers[target][header[4:0]];
        end
        if (!reading && position >= 48) data = {data[14:0], mdio[b] === 1'b1};

        // The PHY's read data changes 10 ns after the rising edge.
        if (reading && position >= 46 && position < 63) begin
          #10;
          mdio_drive[b] = 1'b1;
          mdio_out[b]   = position == 46 ? 1'b0 : data[62 - position];
        end
        if (position == 63) begin
          #10;
          mdio_drive[b] = 1'b0;
          if (!reading && header[11:10] == 2'b01 && target >= 0 && phy_reset_n[target])
            phy_registers[target][header[4:0]] = data;
          position = -1;
          ones     = 0;
        end
      end
    end
  end

  // PHY actions, queued per port by the timeline below
  typedef struct {
    string action;
    longint value;
    longint count;
    longint period;
  } phy_action_t;

  phy_action_t phy_actions [NUM_PORTS][$];
  int          errors = 0;

  // Received frames given byte for byte by the scenario, and each port's
  // transmit copied into another port's receive
  typedef struct {
    byte data[$];
    int  error_at;
    bit  odd;
    bit  lead;
  } rx_frame_t;

  rx_frame_t rx_frames[$];
  int        forward_to [NUM_PORTS] = '{-1, -1, -1, -1};
  longint    forward_delay [NUM_PORTS];
  string     rx_lines [NUM_PORTS][$];
  string     rx_clock_lines[$];
  int        rx_collected = 0;

  function automatic void fail(string text);
    $display("tb: ERROR at %0.3f us: %s", $realtime / 1000.0, text);
    errors++;
  endfunction

  // launch records per port
  typedef struct {
    longint tick;
    real    sim_ns;
  } stamp_t;

  typedef struct {
    longint start_ns;
    longint end_ns;
  } wire_t;

`ifndef GATE_NETLIST
  // group epoch of a report or post, counted without a wrap
  localparam longint EPOCH_WRAP = 64'(1) << GROUP_EPOCH_W;

  typedef struct {
    longint                   count;
    logic [GROUP_EPOCH_W-1:0] bits;
    real                      made;
  } epoch_tag_t;

  function automatic string report_key(launch_report_t report);
    return $sformatf("%0d %0d %0d %0d %0d", report.stream, report.sched_time, report.launch_time, report.dropped,
                     report.epoch);
  endfunction

  function automatic string post_key(launch_post_t post);
    return $sformatf("%0d %0d %0d", post.ring_index, post.posted_time, post.epoch);
  endfunction
`endif

  stamp_t         launches [NUM_PORTS][$];
  launch_report_t reports  [NUM_PORTS][$];
  longint         departure_seq [NUM_PORTS][$];
  longint         departure_posted [NUM_PORTS][$];
  ring_entry_t    ring_entries [NUM_PORTS][$];
  string          event_lines[$];
  longint         go_time_ns = -1;
  int             pin_cycles [2] = '{-1, -1};
  bit             gigabit [NUM_PORTS];

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_phy
    rgmii_phy #(.PORT(p)) phy (
      .txc(rgmii_txc[p]), .tx_ctl(rgmii_tx_ctl[p]), .txd(rgmii_txd[4*p +: 4]),
      .rxc(rgmii_rxc[p]), .rx_ctl(rgmii_rx_ctl[p]), .rxd(rgmii_rxd[4*p +: 4]), .now_ns(now_ns)
    );

    // actions on this port, in order
    initial forever begin
      phy_action_t item;
      wait (phy_actions[p].size() != 0);
      item = phy_actions[p].pop_front();
      case (item.action)
        "good", "crc", "alignment", "symbol", "dribble", "runt", "oversized":
                     repeat (item.count) phy.receive_frame(item.action, int'(item.value));
        "pause":     repeat (item.count) phy.receive_frame("pause", 64, int'(item.value));
        "send":      for (longint i = 0; i < item.count; i++) begin
                       int id;
                       id = int'(item.value + i % item.period);
                       phy.receive_bytes(rx_frames[id].data, rx_frames[id].error_at, rx_frames[id].odd, id,
                                         rx_frames[id].lead);
                     end
        "link":      phy.link = item.value != 0;
        "duplex":    phy.full_duplex = item.value != 0;
        "loopback":  phy.loopback = item.value != 0;
        "ppm":       phy.ppm = real'(item.value);
        "speed":     begin
                       phy.gigabit = item.value == 1000;
                       gigabit[p]  = item.value == 1000;
                     end
        "clockstop": begin
                       phy.clock_run = 1'b0;
                       #(real'(item.value));
                       phy.clock_run = 1'b1;
                     end
        default:     fail($sformatf("unknown PHY action %s", item.action));
      endcase
    end

    // bytes on the pins after the SFD, FCS included
    longint wire_bytes = 0;

    // transmit copied to another port's receive
    int forwarded = 0;

    always @(posedge `PROBE_CLK_TX) begin
      while (forwarded < phy.sent.size()) begin
        if (forward_to[p] >= 0) begin
          fork
            automatic byte    burst[$] = phy.sent[forwarded].data;
            automatic int     target = forward_to[p];
            automatic longint delay = forward_delay[p];
            begin
              burst.push_front(8'hD5);
              repeat (7) burst.push_front(8'h55);
              #(real'(delay));
              deliver(target, burst, -2 - p);
            end
          join_none
        end
        forwarded++;
      end
    end

    // bursts driven on the receive side, for the receive model
    always @(collect) begin
      foreach (phy.rx_driven[i])
        rx_lines[p].push_back($sformatf("{\"port\": %0d, \"id\": %0d, \"data\": \"%s\", \"odd\": %s, \"lead\": %s, \"error_at\": %0d, \"gigabit\": %s, \"start_ns\": %0d, \"end_ns\": %0d, \"start_sim_ns\": %0.3f}",
                                        p, phy.rx_driven[i].id, hex_string(phy.rx_driven[i].data),
                                        phy.rx_driven[i].odd ? "true" : "false",
                                        phy.rx_driven[i].lead ? "true" : "false", phy.rx_driven[i].error_at,
                                        phy.rx_driven[i].gigabit ? "true" : "false", phy.rx_driven[i].start_ns,
                                        phy.rx_driven[i].end_ns, phy.rx_driven[i].start_sim));
      foreach (phy.clock_stop_ns[i])
        rx_clock_lines.push_back($sformatf("%0d %0d %0d %0.3f %0.3f", p, phy.clock_stop_ns[i],
                                           i < phy.clock_start_ns.size() ? phy.clock_start_ns[i] : -1,
                                           phy.clock_stop_sim[i],
                                           i < phy.clock_start_sim.size() ? phy.clock_start_sim[i] : -1.0));
      if (phy.rx_pending.size() != 0)
        $display("tb: port %0d: %0d received bursts not yet driven at the end", p, phy.rx_pending.size());
      rx_collected++;
    end

    // launches and reports
    logic           report_taken, post_taken;
    launch_report_t report_seen;

`ifdef GATE_NETLIST
    assign report_seen  = `PROBE_REPORT_IN;
    assign report_taken = `PROBE_REPORT_PUSH && report_seen.port == 2'(p);
    assign post_taken   = `PROBE_POST_PUSH(p);

    // The netlist drops the report bits that the slip loop does not read, so
    // stream, length and sequence number come from the ring entries, which
    // leave each port in the order they were written. The leaves of end
    // markers cannot be told apart there, so a marker fails the run.
    always @(posedge `PROBE_CLK_SCHED) begin
      if (`PROBE_RING_WRITE(p)) begin
        ring_entry_t entry;
        entry = `PROBE_RING_ENTRY(p);
        if (entry.flags[FLAG_FINAL] && !entry.flags[FLAG_LAST]) begin
          fail($sformatf("port %0d: end marker written, which needs the RTL build", p));
        end else begin
          ring_entries[p].push_back(entry);
          departure_seq[p].push_back(longint'(entry.seq));
        end
      end
    end
`else
    assign report_seen  = `PROBE_REPORT(p);
    assign report_taken = `PROBE_REPORT_VALID(p) && `PROBE_REPORT_READY(p);
    assign post_taken   = `PROBE_POST_VALID(p) && `PROBE_POST_READY(p);

    // End markers leave the planner and the port like drops, but are no
    // departures and have no report that the bench keeps.
    always @(posedge `PROBE_CLK_TX)
      if (`PROBE_DEPART(p) && !(`PROBE_DEPART_FLAGS(p)[FLAG_FINAL] && !`PROBE_DEPART_FLAGS(p)[FLAG_LAST]))
        departure_seq[p].push_back(longint'(`PROBE_DEPART_SEQ(p)));
`endif

    // The RTL build keeps each leave's report as the port makes it, because
    // the turn collects a run of drops as one report, and takes them in the
    // order the turn collects them. Reports that a tx reset cleared before the
    // turn took them lie ahead of the first one it takes after the reset and
    // are left out, as the collected reports leave them out. The netlist has
    // only the collected reports, so a run fails the run there.
    launch_report_t made [$];

    function automatic bit same_made(launch_report_t a, launch_report_t b);
      return a.stream == b.stream && a.sched_time == b.sched_time && a.launch_time == b.launch_time
             && a.dropped == b.dropped && a.marker == b.marker && a.epoch == b.epoch;
    endfunction

    always @(posedge `PROBE_CLK_TX) begin
      if (`PROBE_LAUNCH(p)) launches[p].push_back('{tick: longint'(`PROBE_TICK), sim_ns: $realtime});
`ifdef GATE_NETLIST
      if (report_taken && report_seen.run != '0)
        fail($sformatf("port %0d: run of %0d drops reported, which needs the RTL build", p, report_seen.run + 1));
      if (report_taken && !report_seen.marker) reports[p].push_back(report_seen);
`else
      if (`PROBE_REPORT_MADE(p)) made.push_back(`PROBE_REPORT_NEW(p));
      if (report_taken) begin
        launch_report_t first, r;
        int at;
        first     = report_seen;
        first.run = '0;
        at = -1;
        foreach (made[i])
          if (at < 0 && same_made(made[i], first)) at = i;
        if (at < 0) begin
          fail($sformatf("port %0d: collected report of stream %0d that the port never made", p, report_seen.stream));
        end else begin
          repeat (at) void'(made.pop_front());
          for (int i = 0; i <= int'(report_seen.run); i++) begin
            if (made.size() == 0) begin
              fail($sformatf("port %0d: run of %0d drops longer than the leaves made", p, report_seen.run + 1));
              break;
            end
            r = made.pop_front();
            if (report_seen.run != '0 && (!r.dropped || r.marker || r.epoch != report_seen.epoch))
              fail($sformatf("port %0d: run of %0d drops covers stream %0d s %0d, dropped %0d marker %0d",
                             p, report_seen.run + 1, r.stream, r.sched_time, r.dropped, r.marker));
            if (!r.marker) reports[p].push_back(r);
          end
        end
      end
`endif
    end

    // Posted launch times are kept with their departures and checked against
    // the model's launch times after the run. A tx, sched or mem reset clears
    // the posts with the rings, and the new entries reuse the ring indexes.
    longint posted [int];

    always @(posedge `PROBE_RST_TX or posedge `PROBE_RST_SCHED or posedge `PROBE_RST_MEM) posted.delete();

    always @(posedge `PROBE_CLK_SCHED) begin
      launch_post_t post;
      post = launch_post_t'(`PROBE_POST(p));
      if (post_taken) posted[int'(post.ring_index)] = longint'(post.posted_time);
    end

    always @(posedge `PROBE_CLK_TX) begin
      if (`PROBE_LEAVE(p) && !`PROBE_HEAD_MARKER(p)) begin
        int index;
        index = int'(`PROBE_HEAD_INDEX(p));
        departure_posted[p].push_back(posted.exists(index) ? posted[index] : -1);
        posted.delete(index);
      end
    end

    // crossing hooks
`ifdef GATE_NETLIST
    initial begin
      wait (configured);
      if (hold_watermark_to[p] != 0 || hold_pointer_to[p] != 0 || delay_pointer_to[p] != 0 || delay_up[p]
          || stale_post_value[p] != 0 || delay_ring_clear[p] != 0 || drop_posts_to[p] != 0)
        fail($sformatf("port %0d: crossing hooks need the RTL build", p));
    end
`else
    initial begin
      wait (configured);
      if (hold_watermark_to[p] != 0) begin
        while (now_ns < 64'(hold_watermark_from[p])) #8;
        force `PROBE_WM_READY(p) = 1'b0;
        while (now_ns < 64'(hold_watermark_to[p])) #8;
        release `PROBE_WM_READY(p);
      end
    end

    logic [RING_PTR_W:0] held_pointer;

    initial begin
      wait (configured);
      if (hold_pointer_to[p] != 0) begin
        while (now_ns < 64'(hold_pointer_from[p])) #8;
        held_pointer = `PROBE_WR_PTR_TX(p);
        force `PROBE_WR_PTR_TX(p) = held_pointer;
        while (now_ns < 64'(hold_pointer_to[p])) #8;
        release `PROBE_WR_PTR_TX(p);
      end
    end

    // highest ring occupancy, written entries less the slots tx has freed
    int ring_level_max = 0;

    always @(posedge `PROBE_CLK_SCHED)
      if (int'(`PROBE_RING_LEVEL(p)) > ring_level_max) ring_level_max = int'(`PROBE_RING_LEVEL(p));

    // Certain drops that wait for their data, counted once each, and the
    // longest wait. Their lead assumes the refill is that far ahead.
    int certain_data_waits = 0;
    int certain_data_wait_max = 0;
    int certain_data_wait = 0;

    always @(posedge `PROBE_CLK_TX)
      if (`PROBE_CERTAIN_DATA_WAIT(p)) begin
        if (certain_data_wait == 0) certain_data_waits++;
        certain_data_wait++;
        if (certain_data_wait > certain_data_wait_max) certain_data_wait_max = certain_data_wait;
      end else begin
        certain_data_wait = 0;
      end

    // The scheduler's ring credits, the depth less the entries sent in the
    // session and not yet freed, must stay between 0 and the depth.
    int credit_max = 0;
    int credit_errors = 0;

    always @(posedge `PROBE_CLK_SCHED) begin
      if (`PROBE_RING_SESSION(p)) begin
        logic [RING_PTR_W:0] held;
        int                  credits;
        held    = `PROBE_RING_SENT(p) - `PROBE_RING_FREED(p);
        credits = RING_DEPTH - int'($signed(held));
        if (credits > credit_max) credit_max = credits;
        if (credits > RING_DEPTH || credits < 0) begin
          if (credit_errors == 0)
            fail($sformatf("port %0d: the scheduler counts %0d ring credits, the ring holds %0d", p, credits,
                           RING_DEPTH));
          credit_errors++;
        end
      end
    end

    // Group epoch wrap. The bench counts this port's epoch steps without a
    // wrap and tags every report and post with the count of the epoch it
    // carries, so that a post can be told how many steps old it is when it
    // reaches the planner. A loop cleared by a reset carries epoch 0, the
    // count of the last tx reset.
    longint     epoch_count = 0, epoch_base = 0;
    bit         epoch_in_reset = 1'b0;
    int         epoch_errors = 0;
    epoch_tag_t report_tags [string];
    epoch_tag_t post_tags [string][$];
    epoch_tag_t loop_tag = '{count: 0, bits: '0, made: 0.0};
    epoch_tag_t post_pending = '{count: 0, bits: '0, made: 0.0};
    longint     epoch_lag_max = 0, epoch_lag_reported_max = 0;
    real        report_wait_max = 0.0, post_wait_max = 0.0;
    int         reports_traced = 0, posts_traced = 0;

    function automatic void epoch_error(string text);
      if (epoch_errors++ == 0) fail($sformatf("port %0d: %s", p, text));
    endfunction

    // A post that reaches the planner after the port has reported in its
    // epoch must be fewer than EPOCH_WRAP steps old, because the planner
    // compares only the low bits of the count and would take it as current.
    always @(posedge `PROBE_CLK_TX) begin
      if (`PROBE_PLAN_RST(p)) begin
        if (!epoch_in_reset) begin
          epoch_count++;
          epoch_base = epoch_count;
        end
        epoch_in_reset = 1'b1;
      end else begin
        epoch_in_reset = 1'b0;
        if (GROUP_EPOCH_W'(epoch_count - epoch_base) != `PROBE_EPOCH(p))
          epoch_error($sformatf("group epoch %0d, the bench counts %0d steps since the tx reset", `PROBE_EPOCH(p),
                                epoch_count - epoch_base));

        if (`PROBE_REPORT_MADE(p)) begin
          launch_report_t report;
          report = `PROBE_REPORT_NEW(p);
          if (!report.marker)
            report_tags[report_key(report)] = '{count: epoch_count, bits: report.epoch, made: $realtime};
        end

        if (`PROBE_POST_ARRIVE(p)) begin
          launch_post_t post;
          string        key;
          post = `PROBE_POST_ARRIVED(p);
          key  = post_key(post);
          if (!post_tags.exists(key) || post_tags[key].size() == 0) begin
            epoch_error($sformatf("post for ring index %0d reached the planner untraced", post.ring_index));
          end else begin
            epoch_tag_t tag;
            longint     lag;
            tag = post_tags[key].pop_front();
            lag = epoch_count - tag.count;
            posts_traced++;
            if (lag > epoch_lag_max) epoch_lag_max = lag;
            if ($realtime - tag.made > post_wait_max) post_wait_max = $realtime - tag.made;
            if (`PROBE_EPOCH_REPORTED(p)) begin
              if (lag > epoch_lag_reported_max) epoch_lag_reported_max = lag;
              if (lag >= EPOCH_WRAP)
                fail($sformatf("port %0d: post for ring index %0d reached the planner %0d epoch steps old, after the port had reported in its epoch%s",
                               p, post.ring_index, lag, post.epoch == `PROBE_EPOCH(p) ? ", and was taken as current" : ""));
            end
          end
        end

        if (`PROBE_EPOCH_STEP(p)) epoch_count++;
      end
    end

    always @(posedge `PROBE_CLK_SCHED) begin
      launch_report_t report;
      report = `PROBE_LOOP_REPORT;
      if (`PROBE_LOOP_EPOCH(p) != loop_tag.bits && !`PROBE_LOOP_RST)
        epoch_error($sformatf("slip loop holds epoch %0d, the bench traced %0d", `PROBE_LOOP_EPOCH(p), loop_tag.bits));

      if (`PROBE_LOOP_POST_WRITE && int'(`PROBE_LOOP_POST_PORT) == p)
        post_pending = '{count: loop_tag.count, bits: loop_tag.bits, made: $realtime};

      if (post_taken) begin
        launch_post_t post;
        post = launch_post_t'(`PROBE_POST(p));
        if (post.epoch != post_pending.bits)
          epoch_error($sformatf("post for ring index %0d carries epoch %0d, the bench traced %0d", post.ring_index,
                                post.epoch, post_pending.bits));
        post_tags[post_key(post)].push_back(post_pending);
      end

      if (`PROBE_LOOP_RST || `PROBE_LOOP_CLEAR(p)) begin
        loop_tag = '{count: epoch_base, bits: '0, made: $realtime};
      end else if (`PROBE_LOOP_APPLY && int'(report.port) == p) begin
        string key;
        key = report_key(report);
        if (!report_tags.exists(key)) begin
          epoch_error($sformatf("report of stream %0d launched at %0d reached the loop untraced", report.stream,
                                report.launch_time));
        end else begin
          loop_tag = report_tags[key];
          reports_traced++;
          if ($realtime - loop_tag.made > report_wait_max) report_wait_max = $realtime - loop_tag.made;
          report_tags.delete(key);
        end
      end
    end

    // Posts of the slip loop for this port are dropped before the planner's
    // FIFO from from_ns to to_ns, as a loop too busy to post would leave them.
    initial begin
      wait (configured);
      if (drop_posts_to[p] != 0) begin
        while (now_ns < 64'(drop_posts_from[p])) #8;
        force `PROBE_POST_SEND(p) = 1'b0;
        $display("tb: port %0d: posts dropped from %0d ns", p, now_ns);
        while (now_ns < 64'(drop_posts_to[p])) #8;
        release `PROBE_POST_SEND(p);
      end
    end

    // The tx side's published read pointer keeps its value from a sched reset
    // until delay_ring_clear sched cycles after the release, as a clear of the
    // tx side that lags the scheduler's release would leave it.
    initial begin
      wait (configured);
      if (delay_ring_clear[p] != 0) begin
        logic [RING_PTR_W:0] held_free;
        @(posedge `PROBE_RST_SCHED iff go_time_ns >= 0);
        held_free = `PROBE_FREE_GRAY(p);
        force `PROBE_FREE_GRAY(p) = held_free;
        $display("tb: port %0d: tx read pointer held at Gray %0h from the sched reset at %0d ns", p, held_free, now_ns);
        @(negedge `PROBE_RST_SCHED);
        repeat (delay_ring_clear[p]) @(posedge `PROBE_CLK_SCHED);
        #1;
        release `PROBE_FREE_GRAY(p);
        $display("tb: port %0d: tx read pointer released at %0d ns", p, now_ns);
      end
    end

    // A post for the head is injected from from_ns and held until the head
    // leaves, standing for a bound the slip loop made before a group event.
    // It is current when injected, so the port's epoch is marked as reported,
    // and only a later step of the group epoch can void it.
    initial begin
      wait (configured);
      if (stale_post_value[p] != 0) begin
        while (now_ns < 64'(stale_post_from[p])) #8;
        force `PROBE_EPOCH_REPORTED(p) = 1'b1;
        @(posedge `PROBE_CLK_TX);
        #1;
        release `PROBE_EPOCH_REPORTED(p);
        force `PROBE_HEAD_POSTED(p) = 64'(stale_post_value[p]);
        $display("tb: port %0d: post of %0d ns injected at %0d ns", p, stale_post_value[p], now_ns);
        @(posedge `PROBE_CLK_TX iff `PROBE_LEAVE(p));
        #1;
        release `PROBE_HEAD_POSTED(p);
      end
    end

    // The tx copy of the ring's write pointer lags one more tx cycle. The
    // value the register would take is worked out from its own inputs.
    logic [RING_PTR_W:0] pointer_now, pointer_before;
    bit                  pointer_forced = 1'b0;

    always @(posedge `PROBE_CLK_TX) begin
      if (configured && delay_pointer_to[p] != 0) begin
        logic [RING_PTR_W:0] gray, next;
        gray = `PROBE_WR_GRAY_SYNC(p);
        next[RING_PTR_W] = gray[RING_PTR_W];
        for (int i = RING_PTR_W - 1; i >= 0; i--) next[i] = next[i+1] ^ gray[i];
        if (`PROBE_RING_CLEAR(p) || !`PROBE_RING_READY(p)) next = '0;
        pointer_before = pointer_now;
        pointer_now    = next;
        if (!pointer_forced && now_ns >= 64'(delay_pointer_from[p]) && now_ns < 64'(delay_pointer_to[p])) begin
          force `PROBE_WR_PTR_TX(p) = pointer_before;
          pointer_forced = 1'b1;
          $display("tb: port %0d: copy of the ring write pointer delayed from %0d ns", p, now_ns);
        end else if (pointer_forced && now_ns >= 64'(delay_pointer_to[p])) begin
          release `PROBE_WR_PTR_TX(p);
          pointer_forced = 1'b0;
        end
      end
    end

    // The tx copy of the scheduler's up bit falls one tx cycle late.
    always @(negedge `PROBE_SCHED_UP(p)) begin
      if (configured && delay_up[p] && go_time_ns >= 0) begin
        force `PROBE_UP_COPY(p) = 2'b11;
        $display("tb: port %0d: copy of the scheduler's up held at %0d ns", p, now_ns);
        @(posedge `PROBE_CLK_TX);
        #1;
        release `PROBE_UP_COPY(p);
      end
    end
`endif

    // Time base at the first preamble nibble on the pins, sampled where the
    // PHY samples it. The output register adds one tx cycle, and at 100 Mb/s
    // TXC rises one more cycle after the nibble is set, so these are taken off.
    longint wire_starts[$];
    bit     wire_busy = 1'b0;

    always @(posedge rgmii_txc[p]) begin
      #2;
      if (rgmii_txc[p]) begin
        if (rgmii_tx_ctl[p] && !wire_busy)
          wire_starts.push_back(longint'(now_ns) - (gigabit[p] ? 8 : 16));
        wire_busy = rgmii_tx_ctl[p];
      end
    end

    // Frames on the wire as launch and end times, for the pause response
    wire_t  wire_frames[$];
    longint last_end_seen = 0;

    always @(posedge `PROBE_CLK_TX) begin
      if (longint'(`PROBE_LAST_END(p)) != last_end_seen && launches[p].size() != 0) begin
        last_end_seen = longint'(`PROBE_LAST_END(p));
        wire_frames.push_back('{start_ns: (launches[p][$].tick + LAUNCH_LEAD) * 8, end_ns: last_end_seen});
      end
    end

    // A frame on the wire when the tx reset asserts is cut short
    always @(posedge `PROBE_RST_TX)
      if (phy.in_frame) phy.tx_reset_cut = 1'b1;

    // link state of the port
    logic port_up, link_event;

`ifdef GATE_NETLIST
    // The port's up and link_event registers are removed by synthesis, so
    // they are rebuilt here from the same inputs and in the same cycle.
    always @(posedge `PROBE_CLK_TX or posedge `PROBE_RST_TX) begin
      if (`PROBE_RST_TX) begin
        port_up    <= 1'b0;
        link_event <= 1'b0;
      end else begin
        port_up    <= `PROBE_PHYS_UP(p) && !`PROBE_SWEEPING(p);
        link_event <= port_up != (`PROBE_PHYS_UP(p) && !`PROBE_SWEEPING(p));
      end
    end
`else
    assign port_up    = `PROBE_PORT_UP(p);
    assign link_event = `PROBE_LINK_EVENT(p);
`endif

    // Pause and link events, at the time base they take effect. A pause
    // starts at the decision time or at the end of the frame on the wire.
    always @(posedge `PROBE_CLK_TX) begin
      longint effect, tick;
      tick = longint'(`PROBE_TICK);
      if (`PROBE_PAUSE_APPLIED(p)) begin
        effect = (tick + LAUNCH_LEAD) * 8;
        if (longint'(`PROBE_LAST_END(p)) > effect) effect = longint'(`PROBE_LAST_END(p));
        if (phy.rx_pause_quanta.size() == 0) fail($sformatf("port %0d applied a pause it never received", p));
        else begin
          longint received;
          int     quanta;
          received = phy.rx_pause_end_tb.pop_front();
          quanta   = phy.rx_pause_quanta.pop_front();
          check_pause_response(p, received, effect, wire_frames);
          event_lines.push_back($sformatf("{\"port\": %0d, \"tx_cycle\": %0d, \"kind\": \"pause\", \"quanta\": %0d}",
                                          p, effect / 8, quanta));
        end
      end
      if (link_event) begin
        string kind;
        kind = port_up ? "link_up" : "link_down";
        event_lines.push_back($sformatf("{\"port\": %0d, \"tx_cycle\": %0d, \"kind\": \"%s\"}",
                                        p, tick + LAUNCH_LEAD, kind));
      end
    end

    // Time-base loads, as the decision times just before and just after the
    // jump, so that the model can move a running pause to the new time base.
    // Time valid also falls while a PLL is out of lock, which is no load.
    longint tick_before = 0;
    logic   valid_before = 1'b0;

    always @(posedge `PROBE_CLK_TX) begin
      if (valid_before && !`PROBE_TIME_VALID && &`PROBE_PLL_LOCKED)
        event_lines.push_back($sformatf("{\"port\": %0d, \"tx_cycle\": %0d, \"kind\": \"time_load\", \"to_cycle\": %0d}",
                                        p, tick_before + LAUNCH_LEAD, longint'(`PROBE_TICK) + LAUNCH_LEAD));
      valid_before = `PROBE_TIME_VALID;
      tick_before  = longint'(`PROBE_TICK);
    end

    // Reports give stream, s and flags, the departing head its sequence
    // number, pulses the launch time and the PHY the bytes.
    always @(collect) begin
      int     sent_index;
      longint launch_time, wire_time;
      string  frame;
      bit     cut;
      sent_index = 0;

      // decisions discarded by a flush
      begin
        stamp_t kept[$];
        bit reported_at [longint];
        foreach (reports[p][j])
          if (!reports[p][j].dropped) reported_at[longint'(reports[p][j].launch_time)] = 1'b1;
        foreach (launches[p][i]) begin
          if (!reported_at.exists((launches[p][i].tick + LAUNCH_LEAD) * 8) && flushed_decision(launches[p][i].tick))
            $display("tb: port %0d: decision for %0d discarded by a flush, no report", p,
                     (launches[p][i].tick + LAUNCH_LEAD) * 8);
          else
            kept.push_back(launches[p][i]);
        end
        launches[p] = kept;
      end

      foreach (reports[p][i]) begin
        launch_report_t report;
        report      = reports[p][i];
        frame       = "";
`ifdef GATE_NETLIST
        if (i >= ring_entries[p].size()) begin
          fail($sformatf("port %0d: report %0d without a ring entry", p, i));
          break;
        end
        if (ring_entries[p][i].sched_time != report.sched_time)
          fail($sformatf("port %0d: report %0d has s %0d, its ring entry %0d", p, i, report.sched_time,
                         ring_entries[p][i].sched_time));
        report.stream = ring_entries[p][i].stream;
        report.length = ring_entries[p][i].length;
`endif
        launch_time = longint'(report.launch_time);
        wire_time   = -1;
        cut         = 1'b0;
        if (report.port != 2'(p)) fail($sformatf("port %0d carries a report of port %0d", p, report.port));
        if (!report.dropped) begin
          if (sent_index >= launches[p].size()) begin
            fail($sformatf("port %0d: report of stream %0d without a launch pulse", p, report.stream));
            break;
          end
          launch_time = (launches[p][sent_index].tick + LAUNCH_LEAD) * 8;
          if (launch_time != longint'(report.launch_time))
            fail($sformatf("port %0d: launch at %0d reported as %0d", p, launch_time, report.launch_time));
          if (sent_index < wire_starts.size()) wire_time = wire_starts[sent_index];
          if (sent_index < phy.sent.size()) begin
            frame = hex_string(phy.sent[sent_index].data);
            cut   = phy.sent[sent_index].cut;
            check_pin_delay(p, launches[p][sent_index].sim_ns, phy.sent[sent_index].start_ns);
          end else begin
            fail($sformatf("port %0d: launch at %0d never reached the pins", p, launch_time));
          end
          sent_index++;
        end
        if (i >= departure_seq[p].size()) begin
          fail($sformatf("port %0d: more reports than departures", p));
          break;
        end
        observed_lines[p].push_back(observed_line(p, report, departure_seq[p][i], launch_time, frame,
                                                  departure_posted[p][i], wire_time, cut));
      end
      if (launches[p].size() != sent_index)
        fail($sformatf("port %0d: %0d launch pulses, %0d reports of sent frames", p, launches[p].size(), sent_index));
`ifndef GATE_NETLIST
      $display("tb: port %0d: %0d reports and %0d posts traced, posts at most %0d epoch steps old on arrival (%0d after a report of the epoch), reports in the loop within %0.0f ns, posts in the planner within %0.0f ns",
               p, reports_traced, posts_traced, epoch_lag_max, epoch_lag_reported_max, report_wait_max, post_wait_max);
`endif
      if (phy.looped != 0) $display("tb: port %0d looped %0d frames back", p, phy.looped);
      if (phy.sent.size() != sent_index)
        fail($sformatf("port %0d: %0d frames on the pins, %0d launches", p, phy.sent.size(), sent_index));
      if (wire_starts.size() != phy.sent.size())
        fail($sformatf("port %0d: %0d frame starts seen on the pins, %0d frames logged by the PHY", p,
                       wire_starts.size(), phy.sent.size()));
      foreach (phy.sent[i]) wire_bytes += longint'(phy.sent[i].data.size());
      collected++;
    end
  end

  // Reset edges in time base units. A tx reset takes every port down without
  // a link event, so the events are added here.
  string reset_lines[$];
  longint flush_asserts[$];

`ifndef GATE_NETLIST
  // Ring slots freed on the tx side that the scheduler side has not seen yet
  function automatic void show_returns_in_flight();
    int freed [NUM_PORTS];
    freed[0] = int'(`PROBE_FREE_TX(0) - `PROBE_FREE_SCHED(0));
    freed[1] = int'(`PROBE_FREE_TX(1) - `PROBE_FREE_SCHED(1));
    freed[2] = int'(`PROBE_FREE_TX(2) - `PROBE_FREE_SCHED(2));
    freed[3] = int'(`PROBE_FREE_TX(3) - `PROBE_FREE_SCHED(3));
    foreach (freed[p])
      $display("tb: tx reset at %0d ns: port %0d has %0d ring returns in flight", now_ns, p, freed[p]);
    $display("tb: tx reset at %0d ns: posts queued for the planner %0d %0d %0d %0d", now_ns,
             `PROBE_POSTS_QUEUED(0), `PROBE_POSTS_QUEUED(1), `PROBE_POSTS_QUEUED(2), `PROBE_POSTS_QUEUED(3));
  endfunction
`endif

  // A decision that a sched or mem flush reaches before its launch cycle is
  // discarded with no report and no frame, so its pulse is taken out before
  // pulses and reports are paired. Only a pulse from the lead before a flush
  // to the few cycles the flush takes to reach tx qualifies.
  localparam int FLUSH_REACH_CYCLES = 9;

  bit every_decision_reported = 1'b0;

  function automatic bit flushed_decision(longint tick);
    longint decided;
    decided = tick * 8;
    if (every_decision_reported) return 1'b0;
    foreach (flush_asserts[f])
      if (decided >= flush_asserts[f] - 8 * LAUNCH_LEAD && decided <= flush_asserts[f] + 8 * FLUSH_REACH_CYCLES)
        return 1'b1;
    return 1'b0;
  endfunction

  logic  reset_level [8];
  string reset_names [8] = '{"tx", "sched", "mem", "host", "rx0", "rx1", "rx2", "rx3"};

  assign reset_level[0] = `PROBE_RST_TX;
  assign reset_level[1] = `PROBE_RST_SCHED;
  assign reset_level[2] = `PROBE_RST_MEM;
  assign reset_level[3] = `PROBE_RST_HOST;
  assign reset_level[4] = `PROBE_RST_RX(0);
  assign reset_level[5] = `PROBE_RST_RX(1);
  assign reset_level[6] = `PROBE_RST_RX(2);
  assign reset_level[7] = `PROBE_RST_RX(3);

  // The time base of the last tx cycle, for a relock that clears the time base
  // in the cycle the tx reset asserts
  longint tx_time_before = 0;

  always @(posedge `PROBE_CLK_TX) tx_time_before = longint'(now_ns);

  for (genvar r = 0; r < 8; r++) begin : g_reset
    always @(posedge reset_level[r]) begin
      if (go_time_ns >= 0) begin
        reset_lines.push_back($sformatf("%s assert %0d", reset_names[r], now_ns));
        if (r == 0) reset_lines.push_back($sformatf("tx_before %0d", tx_time_before));
        if (r == 1 || r == 2) flush_asserts.push_back(longint'(now_ns));
`ifndef GATE_NETLIST
        if (r == 0) show_returns_in_flight();
`endif
        if (r == 0)
          for (int p = 0; p < NUM_PORTS; p++)
            event_lines.push_back($sformatf("{\"port\": %0d, \"tx_cycle\": %0d, \"kind\": \"link_down\", \"reset\": true}",
                                            p, (now_ns >> 3) + LAUNCH_LEAD));
      end
    end

    always @(negedge reset_level[r])
      if (go_time_ns >= 0) reset_lines.push_back($sformatf("%s release %0d", reset_names[r], now_ns));
  end

  // Jumps of the time base after the go, with the simulated time of the tx
  // cycle that shows the new value. Cycles in which it holds are left out.
  string  time_jump_lines[$];
  longint time_before = -1;

  always @(posedge `PROBE_CLK_TX) begin
    if (go_time_ns >= 0 && time_before >= 0 && longint'(now_ns) != time_before + 8
        && longint'(now_ns) != time_before)
      time_jump_lines.push_back($sformatf("%0.3f %0d %0d", $realtime, time_before, now_ns));
    time_before = longint'(now_ns);
  end

  // Slip register accesses as the slip loop takes them, in sched cycles from
  // the last release of the sched reset (-1 before any)
  string  slip_access_lines[$];
  longint sched_cycles = -1;

  always @(posedge `PROBE_CLK_SCHED) begin
    if (`PROBE_RST_SCHED) sched_cycles = 0;
    else if (sched_cycles >= 0) sched_cycles++;
  end

`ifndef GATE_NETLIST
  always @(posedge `PROBE_CLK_SCHED) begin
    reg_req_t request;
    request = `PROBE_SLIP_REQ;
    if (`PROBE_SLIP_REQ_VALID && go_time_ns >= 0)
      slip_access_lines.push_back($sformatf("%05x %0d %0d", request.addr, sched_cycles, now_ns));
  end
`endif

  // A pause must take effect within 64 byte times of the end of the pause
  // frame, or at the end of the frame on the wire at that point.

  function automatic void check_pause_response(int port, longint received, longint effect, ref wire_t frames[$]);
    longint limit, allowed;
    limit   = received + (gigabit[port] ? 64 * 8 : 64 * 80);
    allowed = limit;
    foreach (frames[i])
      if (frames[i].start_ns <= limit && frames[i].end_ns > allowed) allowed = frames[i].end_ns;
    if (effect > allowed)
      fail($sformatf("port %0d: pause received at %0d took effect at %0d, limit %0d", port, received, effect, allowed));
  endfunction

  // go time, as the scheduler judged the starts
  logic        go_started;
  logic [63:0] go_limit;

`ifdef GATE_NETLIST
  // The netlist has no driven go_limit. It takes limit in the cycle after the
  // GO write enters the scheduler's request register, which is where the
  // write is seen here. A refused GO write is taken for a go as well.
  reg_req_t request_seen, request_q = '0;

  assign request_seen = `PROBE_SCHED_REQUEST;
  assign go_limit     = `PROBE_SCHED_LIMIT;
  always @(posedge `PROBE_CLK_SCHED) request_q <= request_seen;
  assign go_started = request_seen != request_q && request_seen.write && request_seen.addr == 20'h10000
                      && request_seen.wdata[0] && !request_seen.wdata[1];
`else
  logic go_active_q = 1'b0;

  assign go_limit = `PROBE_GO_LIMIT;
  always @(posedge `PROBE_CLK_SCHED) go_active_q <= `PROBE_GO_ACTIVE;
  assign go_started = `PROBE_GO_ACTIVE && !go_active_q;
`endif

  // Later gos are kept for the model, which judges their starts against them.
  longint go_times[$];

  always @(posedge `PROBE_CLK_SCHED) begin
    if (go_started) begin
      go_times.push_back(longint'(go_limit) - 100_000);
      if (go_time_ns < 0) go_time_ns = go_times[0];
      else $display("tb: go %0d started, judged at %0d ns", go_times.size(), go_times[$]);
    end
  end

`ifndef GATE_NETLIST
  // A stream stop, at the time base from which the scheduler took its limit
  always @(posedge `PROBE_CLK_SCHED) begin
    if (`PROBE_STOP_WRITE && go_time_ns >= 0)
      event_lines.push_back($sformatf("{\"port\": %0d, \"tx_cycle\": %0d, \"kind\": \"stop\", \"stream\": %0d}",
                                      `PROBE_STOP_PORT, (longint'(`PROBE_STOP_LIMIT) - 100_000) / 8,
                                      `PROBE_STOP_STREAM));
  end
`endif

`ifndef GATE_NETLIST
  // Register decisions: by sched cycle each clear of SCHED_STATUS bit 4, each
  // GROUP_MAP or RATE write with the bit in its deciding cycle, and each CTRL
  // write that arms a stream with the go sweep's position when it is applied; by
  // tx cycle each clear of a port's PORT_STATUS bit 5 and each PORT_CFG write
  // that changes the speed, with the bit in its deciding cycle.
  string  decision_lines[$];
  longint sched_count = 0;
  bit     locked_before = 1'b1;

  always @(posedge `PROBE_CLK_SCHED) begin
    reg_req_t request;
    bit       locked;
    request = `PROBE_REG_REQ;
    locked  = `PROBE_CONFIG_LOCKED;
    sched_count++;
    if (!locked && locked_before) decision_lines.push_back($sformatf("lock_clear %0d %0d", sched_count, now_ns));
    locked_before = locked;
    if (int'(`PROBE_REG_STATE) == 1 && request.write && (request.addr == 20'h10010 || request.addr[19:4] == 16'h1002))
      decision_lines.push_back($sformatf("config %0d %0d %05x %08x %0d", sched_count, now_ns, request.addr,
                                            request.wdata, locked));
    if (`PROBE_REG_STREAM_DONE && request.write && request.addr[19:15] == '0 && request.addr[4:0] == '0
        && request.wdata[4])
      decision_lines.push_back($sformatf("arm %0d %0d %0d %0d %0d", sched_count, now_ns, request.addr[14:5],
                                            `PROBE_GO_ACTIVE, `PROBE_GO_INDEX));
  end

  longint                tx_count = 0;
  logic [NUM_PORTS-1:0]  speed_locked_before = '1;

  always @(posedge `PROBE_CLK_TX) begin
    logic [NUM_PORTS-1:0] locked;
    int                   port;
    locked = `PROBE_TX_REGS.speed_locked;
    port   = int'(`PROBE_TX_REGS.port);
    tx_count++;
    for (int p = 0; p < NUM_PORTS; p++)
      if (!locked[p] && speed_locked_before[p])
        decision_lines.push_back($sformatf("speed_clear %0d %0d %0d", tx_count, now_ns, p));
    speed_locked_before = locked;
    if (`PROBE_TX_REGS.reg_valid_q && int'(`PROBE_TX_REGS.access) == 8 && `PROBE_TX_REGS.write
        && `PROBE_TX_REGS.wdata[0] != `PROBE_TX_REGS.gigabit[port])
      decision_lines.push_back($sformatf("speed %0d %0d %0d %08x %0d", tx_count, now_ns, port,
                                         `PROBE_TX_REGS.wdata, locked[port]));
  end
`endif

  // SDRAM words and activates, sampled every microsecond of time base from the go
  string word_lines[$];

  function automatic string word_sample();
    return $sformatf("%0d %0d %0d %0d %0d %0d %0d", now_ns,
                     sdram_a.words_read, sdram_a.words_written, sdram_a.activates,
                     sdram_b.words_read, sdram_b.words_written, sdram_b.activates);
  endfunction

  always @(posedge `PROBE_CLK_TX)
    if (go_time_ns >= 0 && now_ns % 1000 == 0) word_lines.push_back(word_sample());

  // Hooks force a crossing to lag, as synchronizer skew could. The
  // simulation has no such skew of its own.
  longint hold_watermark_from [NUM_PORTS], hold_watermark_to [NUM_PORTS];
  longint hold_pointer_from [NUM_PORTS], hold_pointer_to [NUM_PORTS];
  bit     delay_up [NUM_PORTS];
  longint delay_pointer_from [NUM_PORTS], delay_pointer_to [NUM_PORTS];
  longint stale_post_from [NUM_PORTS], stale_post_value [NUM_PORTS];
  int     delay_ring_clear [NUM_PORTS];
  longint drop_posts_from [NUM_PORTS], drop_posts_to [NUM_PORTS];
  bit     configured = 1'b0;

  // A PLL loses lock at a time base value and regains it after a span of
  // simulated time, because a tx relock restarts the time base from zero.
  longint pll_unlock_from = 0, pll_unlock_ns = 0;
  int     pll_unlock_index = 0;

`ifdef GATE_NETLIST
  initial begin
    wait (configured);
    if (pll_unlock_ns != 0) fail("the PLL hook needs the RTL build");
  end
`else
  initial begin
    wait (configured);
    if (pll_unlock_ns != 0) begin
      logic [2:0] locked;
      while (now_ns < 64'(pll_unlock_from)) #8;
      locked = `PROBE_PLL_LOCKED;
      locked[pll_unlock_index] = 1'b0;
      force `PROBE_PLL_LOCKED = locked;
      $display("tb: PLL %0d unlocked at time base %0d ns for %0d ns", pll_unlock_index, now_ns, pll_unlock_ns);
      #(real'(pll_unlock_ns));
      release `PROBE_PLL_LOCKED;
      $display("tb: PLL %0d locked again", pll_unlock_index);
    end
  end
`endif

  // scenario
  string  folder;
  longint end_ns;
  longint limit_ns = 0;

  task automatic read_config(string path);
    int     fd, port;
    string  line, keyword, action;
    longint at_ns, value, count;
    real    ppm;
    fd = $fopen(path, "r");
    if (fd == 0) $fatal(1, "tb: cannot open %s", path);
    while (!$feof(fd)) begin
      line = "";
      if ($fgets(line, fd) == 0) break;
      keyword = "";
      if ($sscanf(line, "%s", keyword) != 1 || keyword.substr(0, 0) == "#") continue;
      case (keyword)
        "END_NS": void'($sscanf(line, "END_NS %d", end_ns));
        "LIMIT_NS": void'($sscanf(line, "LIMIT_NS %d", limit_ns));
        "EVERY_DECISION_REPORTED": every_decision_reported = 1'b1;
        "SPEED": begin
          void'($sscanf(line, "SPEED %d %d", port, value));
          gigabit[port] = value == 1000;
        end
        "HOOK": begin
          longint from_ns, to_ns;
          if ($sscanf(line, "HOOK %d %d %s %d", from_ns, to_ns, action, port) != 4)
            $fatal(1, "tb: %s: bad line %s", path, line);
          if (action == "hold_watermark") begin
            hold_watermark_from[port] = from_ns;
            hold_watermark_to[port]   = to_ns;
          end else if (action == "delay_pointer") begin
            delay_pointer_from[port] = from_ns;
            delay_pointer_to[port]   = to_ns;
          end else if (action == "delay_up") begin
            delay_up[port] = 1'b1;
          end else if (action == "stale_post") begin
            if ($sscanf(line, "HOOK %d %d %s %d %d", from_ns, to_ns, action, port, value) != 5 || value <= 0)
              $fatal(1, "tb: %s: stale_post needs a posted time", path);
            stale_post_from[port]  = from_ns;
            stale_post_value[port] = value;
          end else if (action == "drop_posts") begin
            drop_posts_from[port] = from_ns;
            drop_posts_to[port]   = to_ns;
          end else if (action == "delay_ring_clear") begin
            if ($sscanf(line, "HOOK %d %d %s %d %d", from_ns, to_ns, action, port, value) != 5 || value <= 0)
              $fatal(1, "tb: %s: delay_ring_clear needs a number of sched cycles", path);
            delay_ring_clear[port] = int'(value);
          end else if (action == "pll_unlock") begin
            pll_unlock_from  = from_ns;
            pll_unlock_ns    = to_ns - from_ns;
            pll_unlock_index = port;
          end else if (action == "hold_pointer") begin
            hold_pointer_from[port] = from_ns;
            hold_pointer_to[port]   = to_ns;
          end else $fatal(1, "tb: %s: unknown hook %s", path, action);
        end
        "PPM": begin
          void'($sscanf(line, "PPM %d %f", port, ppm));
          set_ppm(port, ppm);
        end
        "PHY": begin
          count = 1;
          if ($sscanf(line, "PHY %d %d %s %d %d", at_ns, port, action, value, count) < 4)
            $fatal(1, "tb: %s: bad line %s", path, line);
          fork
            automatic longint at = at_ns;
            automatic int     target = port;
            automatic phy_action_t item = '{action: action, value: value, count: count, period: 1};
            begin
              while (now_ns < 64'(at)) #8;
              phy_actions[target].push_back(item);
            end
          join_none
        end
        "RXFRAME": begin
          int    id, error_at, odd, lead;
          string text;
          if ($sscanf(line, "RXFRAME %d %d %d %d %s", id, error_at, odd, lead, text) != 5 || id != rx_frames.size()
              || text.len() % 2 != 0)
            $fatal(1, "tb: %s: bad line %s", path, line);
          rx_frames.push_back('{data: '{}, error_at: error_at, odd: odd != 0, lead: lead != 0});
          for (int i = 0; i < text.len(); i += 2) rx_frames[id].data.push_back(byte'(text.substr(i, i + 1).atohex()));
        end
        "RXSEND": begin
          longint first, period;
          if ($sscanf(line, "RXSEND %d %d %d %d %d", at_ns, port, first, period, count) != 5
              || first + period > rx_frames.size() || period < 1)
            $fatal(1, "tb: %s: bad line %s", path, line);
          fork
            automatic longint at = at_ns;
            automatic int     target = port;
            automatic phy_action_t item = '{action: "send", value: first, count: count, period: period};
            begin
              while (now_ns < 64'(at)) #8;
              phy_actions[target].push_back(item);
            end
          join_none
        end
        "FORWARD": begin
          int target;
          if ($sscanf(line, "FORWARD %d %d %d", port, target, value) != 3) $fatal(1, "tb: %s: bad line %s", path, line);
          forward_to[port]    = target;
          forward_delay[port] = value;
        end
        default: $fatal(1, "tb: %s: unknown line %s", path, line);
      endcase
    end
    $fclose(fd);
  endtask

  function automatic void set_ppm(int port, real ppm);
    case (port)
      0: g_phy[0].phy.ppm = ppm;
      1: g_phy[1].phy.ppm = ppm;
      2: g_phy[2].phy.ppm = ppm;
      default: g_phy[3].phy.ppm = ppm;
    endcase
  endfunction

  task automatic deliver(int port, byte data[$], int id);
    case (port)
      0: g_phy[0].phy.receive_bytes(data, -1, 1'b0, id);
      1: g_phy[1].phy.receive_bytes(data, -1, 1'b0, id);
      2: g_phy[2].phy.receive_bytes(data, -1, 1'b0, id);
      default: g_phy[3].phy.receive_bytes(data, -1, 1'b0, id);
    endcase
  endtask

  function automatic void set_gigabit(int port, bit value);
    case (port)
      0: g_phy[0].phy.gigabit = value;
      1: g_phy[1].phy.gigabit = value;
      2: g_phy[2].phy.gigabit = value;
      default: g_phy[3].phy.gigabit = value;
    endcase
  endfunction

  // observed departures, assembled by each port's block
  event   collect;
  int     collected = 0;
  string  observed_lines [NUM_PORTS][$];

  function automatic string hex_string(byte data[$]);
    string text;
    text = "";
    foreach (data[i]) text = {text, $sformatf("%02x", data[i])};
    return text;
  endfunction

  function automatic string observed_line(int port, launch_report_t report, longint number, longint launch_time,
                                          string frame, longint posted, longint wire_time, bit cut);
    string dropped, short_gap;
    dropped   = report.dropped ? "true" : "false";
    short_gap = report.short_gap ? "true" : "false";
    return $sformatf("{\"port\": %0d, \"stream\": %0d, \"seq\": %0d, \"sched_time\": %0d, \"launch_time\": %0d, \"dropped\": %s, \"short_gap\": %s, \"length\": %0d, \"frame\": \"%s\", \"posted\": %0d, \"wire_time\": %0d, \"cut\": %s}",
                     port, report.stream, number, report.sched_time, launch_time, dropped, short_gap,
                     report.length, frame, posted, wire_time, cut ? "true" : "false");
  endfunction

  // The first preamble nibble must reach the pins a fixed number of tx cycles
  // after the decision, the same for every frame at a speed.
  function automatic void check_pin_delay(int port, real pulse_ns, real pin_ns);
    int cycles, speed;
    cycles = int'((pin_ns - pulse_ns) / 8.0 + 0.5);
    speed  = gigabit[port] ? 1 : 0;
    if (pin_cycles[speed] < 0) pin_cycles[speed] = cycles;
    if (cycles != (gigabit[port] ? PIN_CYCLES_1000 : PIN_CYCLES_100))
      fail($sformatf("port %0d: preamble reached the pins %0d cycles after the decision, expected %0d",
                     port, cycles, gigabit[port] ? PIN_CYCLES_1000 : PIN_CYCLES_100));
  endfunction

  task automatic write_events(string path);
    int fd;
    fd = $fopen(path, "w");
    $fdisplay(fd, "{\"events\": [");
    foreach (event_lines[i]) $fdisplay(fd, "  %s%s", event_lines[i], i + 1 < event_lines.size() ? "," : "");
    $fdisplay(fd, "]}");
    $fclose(fd);
  endtask

  // run
  longint progress_ns = 0, progress_next = 0;

  initial begin
    int words_a, words_b;
    if (!$value$plusargs("scenario=%s", folder)) $fatal(1, "tb: +scenario=DIR is required");

    // settings go in after every model's own defaults
    #0.5;
    end_ns = 0;
    foreach (gigabit[p]) gigabit[p] = 1'b1;
    foreach (hold_watermark_to[p]) begin
      delay_up[p]          = 1'b0;
      delay_pointer_to[p]  = 0;
      hold_watermark_to[p] = 0;
      hold_pointer_to[p]   = 0;
      stale_post_value[p]  = 0;
      delay_ring_clear[p]  = 0;
      drop_posts_to[p]     = 0;
    end
    read_config({folder, "/tb_config.txt"});
    configured = 1'b1;
    if (limit_ns == 0) limit_ns = end_ns + 2_000_000;
    for (int p = 0; p < NUM_PORTS; p++) set_gigabit(p, gigabit[p]);

    sdram_a.load_segments({folder, "/scenario/memory.seg"}, words_a);
    sdram_b.load_segments({folder, "/scenario/memory.seg"}, words_b);
    $display("tb: image loaded, %0d words in channel A, %0d in channel B", words_a, words_b);

    fork
      bridge.run({folder, "/host.txt"}, {folder, "/reads.txt"});
    join_none

    // +progress_ns=N prints the simulated time every N ns, for runs of hours
    if ($value$plusargs("progress_ns=%d", progress_ns) && progress_ns > 0) progress_next = progress_ns;
    while (!(bridge.done && now_ns >= 64'(end_ns))) begin
      #1000;
      if (progress_next > 0 && $realtime >= real'(progress_next)) begin
        $display("progress: %0d us simulated, time base %0d ns", progress_next / 1000, now_ns);
        $fflush();
        progress_next += progress_ns;
      end
      if ($realtime > real'(limit_ns)) begin
        fail($sformatf("time-out: host program at command %0d, time base %0d ns", bridge.commands, now_ns));
        break;
      end
    end
    finish_run();
  end

  task automatic finish_run();
    int fd, total;
`ifndef GATE_NETLIST
    longint epoch_lag_max [NUM_PORTS], epoch_lag_reported_max [NUM_PORTS];
    longint report_wait_max [NUM_PORTS], post_wait_max [NUM_PORTS];
`endif
    -> collect;
    wait (collected == NUM_PORTS && rx_collected == NUM_PORTS);
    fd = $fopen({folder, "/observed.jsonl"}, "w");
    for (int p = 0; p < NUM_PORTS; p++) foreach (observed_lines[p][i]) $fdisplay(fd, "%s", observed_lines[p][i]);
    $fclose(fd);
    write_events({folder, "/events.json"});
    fd = $fopen({folder, "/rx_frames.jsonl"}, "w");
    for (int p = 0; p < NUM_PORTS; p++) foreach (rx_lines[p][i]) $fdisplay(fd, "%s", rx_lines[p][i]);
    $fclose(fd);
    total = errors + bridge.errors + g_phy[0].phy.errors + g_phy[1].phy.errors + g_phy[2].phy.errors
            + g_phy[3].phy.errors;
    fd = $fopen({folder, "/rx_clock.txt"}, "w");
    $fdisplay(fd, "# port stop_ns start_ns stop_sim_ns start_sim_ns");
    foreach (rx_clock_lines[i]) $fdisplay(fd, "%s", rx_clock_lines[i]);
    $fclose(fd);
    fd = $fopen({folder, "/time_jumps.txt"}, "w");
    $fdisplay(fd, "# sim_ns before_ns after_ns");
    foreach (time_jump_lines[i]) $fdisplay(fd, "%s", time_jump_lines[i]);
    $fclose(fd);
    fd = $fopen({folder, "/tb_summary.txt"}, "w");
    $fdisplay(fd, "go_time_ns %0d", go_time_ns);
    $fdisplay(fd, "go_count %0d", go_times.size());
    foreach (go_times[i]) if (i > 0) $fdisplay(fd, "go_time_ns_%0d %0d", i + 1, go_times[i]);
    $fdisplay(fd, "pin_cycles_1000 %0d", pin_cycles[1]);
    $fdisplay(fd, "pin_cycles_100 %0d", pin_cycles[0]);
    $fdisplay(fd, "host_commands %0d", bridge.commands);
    $fdisplay(fd, "unwritten_reads %0d", sdram_a.reads_unwritten + sdram_b.reads_unwritten);
    $fdisplay(fd, "errors %0d", total);
    $fdisplay(fd, "simulated_ns %0d", longint'($realtime));
    $fdisplay(fd, "wire_frames_0 %0d", g_phy[0].phy.sent.size());
    $fdisplay(fd, "wire_frames_1 %0d", g_phy[1].phy.sent.size());
    $fdisplay(fd, "wire_frames_2 %0d", g_phy[2].phy.sent.size());
    $fdisplay(fd, "wire_frames_3 %0d", g_phy[3].phy.sent.size());
    $fdisplay(fd, "wire_bytes_0 %0d", g_phy[0].wire_bytes);
    $fdisplay(fd, "wire_bytes_1 %0d", g_phy[1].wire_bytes);
    $fdisplay(fd, "wire_bytes_2 %0d", g_phy[2].wire_bytes);
    $fdisplay(fd, "wire_bytes_3 %0d", g_phy[3].wire_bytes);
`ifndef GATE_NETLIST
    epoch_lag_max          = '{g_phy[0].epoch_lag_max, g_phy[1].epoch_lag_max, g_phy[2].epoch_lag_max,
                               g_phy[3].epoch_lag_max};
    epoch_lag_reported_max = '{g_phy[0].epoch_lag_reported_max, g_phy[1].epoch_lag_reported_max,
                               g_phy[2].epoch_lag_reported_max, g_phy[3].epoch_lag_reported_max};
    report_wait_max        = '{longint'(g_phy[0].report_wait_max), longint'(g_phy[1].report_wait_max),
                               longint'(g_phy[2].report_wait_max), longint'(g_phy[3].report_wait_max)};
    post_wait_max          = '{longint'(g_phy[0].post_wait_max), longint'(g_phy[1].post_wait_max),
                               longint'(g_phy[2].post_wait_max), longint'(g_phy[3].post_wait_max)};
    $fdisplay(fd, "ring_level_max_0 %0d", g_phy[0].ring_level_max);
    $fdisplay(fd, "ring_level_max_1 %0d", g_phy[1].ring_level_max);
    $fdisplay(fd, "ring_level_max_2 %0d", g_phy[2].ring_level_max);
    $fdisplay(fd, "ring_level_max_3 %0d", g_phy[3].ring_level_max);
    $fdisplay(fd, "credit_max_0 %0d", g_phy[0].credit_max);
    $fdisplay(fd, "credit_max_1 %0d", g_phy[1].credit_max);
    $fdisplay(fd, "credit_max_2 %0d", g_phy[2].credit_max);
    $fdisplay(fd, "credit_max_3 %0d", g_phy[3].credit_max);
    $fdisplay(fd, "certain_data_waits_0 %0d", g_phy[0].certain_data_waits);
    $fdisplay(fd, "certain_data_waits_1 %0d", g_phy[1].certain_data_waits);
    $fdisplay(fd, "certain_data_waits_2 %0d", g_phy[2].certain_data_waits);
    $fdisplay(fd, "certain_data_waits_3 %0d", g_phy[3].certain_data_waits);
    $fdisplay(fd, "certain_data_wait_max_ns_0 %0d", g_phy[0].certain_data_wait_max * 8);
    $fdisplay(fd, "certain_data_wait_max_ns_1 %0d", g_phy[1].certain_data_wait_max * 8);
    $fdisplay(fd, "certain_data_wait_max_ns_2 %0d", g_phy[2].certain_data_wait_max * 8);
    $fdisplay(fd, "certain_data_wait_max_ns_3 %0d", g_phy[3].certain_data_wait_max * 8);
    foreach (epoch_lag_max[p]) begin
      $fdisplay(fd, "epoch_lag_max_%0d %0d", p, epoch_lag_max[p]);
      $fdisplay(fd, "epoch_lag_reported_max_%0d %0d", p, epoch_lag_reported_max[p]);
      $fdisplay(fd, "report_wait_max_ns_%0d %0d", p, report_wait_max[p]);
      $fdisplay(fd, "post_wait_max_ns_%0d %0d", p, post_wait_max[p]);
    end
`endif
    $fclose(fd);
    fd = $fopen({folder, "/sdram_words.txt"}, "w");
    $fdisplay(fd, "# time_ns a_read a_written a_activates b_read b_written b_activates");
    foreach (word_lines[i]) $fdisplay(fd, "%s", word_lines[i]);
    $fdisplay(fd, "%s", word_sample());
    $fclose(fd);
    fd = $fopen({folder, "/slip_accesses.txt"}, "w");
    $fdisplay(fd, "# address sched_cycles_after_release time_ns");
    foreach (slip_access_lines[i]) $fdisplay(fd, "%s", slip_access_lines[i]);
    $fclose(fd);
`ifndef GATE_NETLIST
    fd = $fopen({folder, "/decisions.txt"}, "w");
    foreach (decision_lines[i]) $fdisplay(fd, "%s", decision_lines[i]);
    $fclose(fd);
`endif
    fd = $fopen({folder, "/resets.txt"}, "w");
    foreach (reset_lines[i]) $fdisplay(fd, "%s", reset_lines[i]);
    $fclose(fd);
    if (go_time_ns < 0) $display("tb: ERROR: no go seen");
    $display("tb: %0d errors, go at %0d ns, preamble %0d cycles after the decision, end at %0d ns",
             total, go_time_ns, pin_cycles[1], now_ns);
    $display("tb: simulation %s", total == 0 && go_time_ns >= 0 ? "passed" : "failed");
    $finish;
  endtask

endmodule
