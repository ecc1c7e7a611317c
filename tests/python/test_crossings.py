import copy
import json
import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
TOOL = ROOT / "tools" / "crossings.py"

TABLE = """Clocks and crossings
====================

Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Users
   * - ref
     - 25 MHz
     - oscillator
     - reset controller
   * - tx
     - 125 MHz
     - PLL
     - transmit
   * - mem
     - 133.33 MHz
     - PLL
     - memory
   * - sched
     - 85 MHz
     - PLL
     - scheduler
   * - rx0 to rx3
     - 125 or 25 MHz
     - PHY RXC
     - receive
   * - host
     - 60 MHz
     - bridge CLKOUT
     - host

Clock crossings
===============

.. list-table::
   :header-rows: 1

   * - From
     - To
     - What
     - Synchronizer
     - Bound
   * - tx
     - sched
     - launch reports
     - ``async_fifo``
     - pointers 8 and 11.7 ns, data 23.5 ns
   * - tx
     - sched
     - time base count
     - ``gray_count_sync``
     - 8 ns per bit
   * - tx
     - sched
     - ``port_gigabit``
     - ``sync_bits``
     - 23.5 ns
"""

SYNC_BITS = """module sync_bits (
  input  logic clk,
  input  logic d,
  output logic q
);
  logic stage;

  always_ff @(posedge clk) begin
    stage <= d;
    q <= stage;
  end
endmodule
"""

ASYNC_FIFO = """module async_fifo (
  input  logic wr_clk,
  input  logic rd_clk,
  input  logic wr_data,
  output logic rd_data
);
endmodule
"""

GRAY_POINTER_SYNC = """module gray_pointer_sync (
  input  logic from_clk,
  input  logic from_ptr,
  input  logic to_clk,
  output logic to_ptr
);
  logic from_gray;
  logic to_gray [2];

  always_ff @(posedge to_clk) begin
    to_gray[0] <= from_gray;
  end
endmodule
"""

GRAY_COUNT_SYNC = """module gray_count_sync (
  input  logic src_clk,
  input  logic src_count,
  input  logic dst_clk,
  output logic dst_count
);
  logic src_gray;
  logic dst_gray [2];
endmodule
"""

FF_PORTS = {"CLK": "input", "DI": "input", "Q": "output"}


def flop(clock, data, q, src=""):
    return {"type": "TRELLIS_FF", "attributes": {"src": src}, "port_directions": FF_PORTS,
            "connections": {"CLK": [clock], "DI": [data], "Q": [q]}}


def netlist():
    """A tx register synchronized into sched, and a LUT RAM FIFO from tx to sched."""
    cells = {
        "transmit.gigabit_TRELLIS_FF_Q": flop(2, "0", 10),
        "gigabit_to_sched.stage_TRELLIS_FF_Q": flop(3, 10, 11, "sync_bits.sv:8.3-11.6"),
        "time_to_sched.src_gray_TRELLIS_FF_Q": flop(2, "0", 50),
        "time_to_sched.dst_gray[0]_TRELLIS_FF_Q": flop(3, 50, 51, "/usr/share/yosys/lattice/cells_map_trellis.v:16.1-16.9"),
        "transmit.report_fifo.write_pointer.from_gray_TRELLIS_FF_Q": flop(2, "0", 20),
        "transmit.report_fifo.write_pointer.to_gray[0]_TRELLIS_FF_Q": flop(3, 20, 21, "gray_pointer_sync.sv:10.3-12.6"),
        "transmit.report_fifo.wr_data_TRELLIS_FF_Q": flop(2, "0", 30),
        "transmit.report_fifo.wr_addr_TRELLIS_FF_Q": flop(2, "0", 31),
        "transmit.report_fifo.push_TRELLIS_FF_Q": flop(2, "0", 32),
        "transmit.report_fifo.rd_addr_TRELLIS_FF_Q": flop(3, "0", 33),
        "transmit.report_fifo.rd_data_TRELLIS_FF_Q": flop(3, 34, 35),
        "transmit.report_fifo.mem.0.0": {
            "type": "TRELLIS_DPR16X4", "attributes": {},
            "port_directions": {"DI": "input", "WAD": "input", "WRE": "input", "WCK": "input",
                                "RAD": "input", "DO": "output"},
            "connections": {"DI": [30, "0", "0", "0"], "WAD": [31, "0", "0", "0"], "WRE": [32], "WCK": [2],
                            "RAD": [33, "0", "0", "0"], "DO": [34, 40, 41, 42]}},
    }
    names = {
        "clk_tx": [2], "clk_sched": [3], "port_gigabit_tx": [10],
        "gigabit_to_sched.clk": [3], "gigabit_to_sched.d": [10], "gigabit_to_sched.q": [12],
        "gigabit_to_sched.stage": [11],
        "transmit.report_fifo.wr_clk": [2], "transmit.report_fifo.rd_clk": [3],
        "transmit.report_fifo.wr_data": [30], "transmit.report_fifo.rd_data": [35],
        "transmit.report_fifo.write_pointer.from_gray": [20], "transmit.report_fifo.write_pointer.to_gray[0]": [21],
        "transmit.report_fifo.write_pointer.from_clk": [2], "transmit.report_fifo.write_pointer.to_clk": [3],
        "transmit.report_fifo.wr_addr": [31], "transmit.report_fifo.push": [32],
        "transmit.report_fifo.rd_addr": [33],
        "time_to_sched.src_clk": [2], "time_to_sched.dst_clk": [3], "time_to_sched.src_gray": [50],
        "time_to_sched.dst_gray[0]": [51], "time_to_sched.dst_count": [52],
    }
    top = {"attributes": {"top": "00000000000000000000000000000001"},
           "ports": {"clk_tx": {"direction": "input", "bits": [2]},
                     "clk_sched": {"direction": "input", "bits": [3]}},
           "cells": cells,
           "netnames": {name: {"hide_name": 0, "bits": bits} for name, bits in names.items()}}
    return {"modules": {"jcr_top": top}}


def endpoint(cell, port, clock, delay):
    return {"cell": cell, "port": port, "event": f"posedge $glbnet${clock}", "delay": list(delay)}


def report():
    ram = "transmit.report_fifo.mem.0.0$DPRAM_COMB0"
    nets = [
        ("port_gigabit_tx", "transmit.gigabit_TRELLIS_FF_Q",
         [endpoint("gigabit_to_sched.stage_TRELLIS_FF_Q", "DI", "clk_sched", (1.2, 3.1))]),
        ("time_to_sched.src_gray", "time_to_sched.src_gray_TRELLIS_FF_Q",
         [endpoint("time_to_sched.dst_gray[0]_TRELLIS_FF_Q", "DI", "clk_sched", (0.8, 2.4))]),
        ("transmit.report_fifo.write_pointer.from_gray", "transmit.report_fifo.write_pointer.from_gray_TRELLIS_FF_Q",
         [endpoint("transmit.report_fifo.write_pointer.to_gray[0]_TRELLIS_FF_Q", "DI", "clk_sched", (0.9, 1.6))]),
        ("transmit.report_fifo.wr_data", "transmit.report_fifo.wr_data_TRELLIS_FF_Q",
         [endpoint(ram, "WD", "clk_tx", (1.4, 2.5))]),
        ("transmit.report_fifo.wr_addr", "transmit.report_fifo.wr_addr_TRELLIS_FF_Q",
         [endpoint(ram, "WAD0", "clk_tx", (1.9, 3.3))]),
        ("transmit.report_fifo.push", "transmit.report_fifo.push_TRELLIS_FF_Q",
         [endpoint(ram, "WRE", "clk_tx", (2.0, 4.1))]),
    ]
    return {"detailed_net_timings": [{"net": net, "driver": driver, "port": "Q", "event": "posedge $glbnet$clk_tx",
                                      "endpoints": endpoints} for net, driver, endpoints in nets]}


def run(tmp_path, design=None, routed=None, table_text=TABLE):
    rtl = tmp_path / "rtl"
    rtl.mkdir(exist_ok=True)
    (rtl / "sync_bits.sv").write_text(SYNC_BITS)
    (rtl / "async_fifo.sv").write_text(ASYNC_FIFO)
    (rtl / "gray_pointer_sync.sv").write_text(GRAY_POINTER_SYNC)
    (rtl / "gray_count_sync.sv").write_text(GRAY_COUNT_SYNC)
    table = tmp_path / "clocks_resets.rst"
    table.write_text(table_text)
    netlist_path = tmp_path / "jcr_top.json"
    netlist_path.write_text(json.dumps(design or netlist()))
    report_path = tmp_path / "report.json"
    report_path.write_text(json.dumps(routed or report()))

    # the tool refuses RTL newer than the netlist
    for source in rtl.iterdir():
        os.utime(source, (1_000_000_000, 1_000_000_000))

    return subprocess.run([sys.executable, str(TOOL), str(report_path), str(netlist_path), "--rtl", str(rtl),
                           "--table", str(table)], capture_output=True, text=True)


def endpoint_of(routed, cell, port):
    return next(e for net in routed["detailed_net_timings"] for e in net["endpoints"]
                if e["cell"] == cell and e["port"] == port)


def test_good_design_passes(tmp_path):
    result = run(tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "4 pass, 0 fail" in result.stdout
    assert "| time_to_sched | count | sched | 1 | 2.63 | 1.83 | 8.00 | pass |" in result.stdout
    assert "| gigabit_to_sched | level | sched | 1 | 3.33 |  | 23.50 | pass |" in result.stdout
    assert "| transmit.report_fifo | write pointer | sched | 1 | 1.83 | 0.93 | 8.00 | pass |" in result.stdout
    assert "| transmit.report_fifo.mem | RAM write | tx | 3 | 4.37 |  | 8.00 | pass |" in result.stdout


def test_slow_synchronizer_input_fails(tmp_path):
    routed = report()
    endpoint_of(routed, "gigabit_to_sched.stage_TRELLIS_FF_Q", "DI")["delay"] = [1.2, 24.0]
    result = run(tmp_path, routed=routed)
    assert result.returncode == 1
    assert "arrives after 24.23 ns with its setup, bound 23.50 ns" in result.stdout
    assert "3 pass, 1 fail" in result.stdout


def test_slow_gray_pointer_fails(tmp_path):
    routed = report()
    endpoint_of(routed, "transmit.report_fifo.write_pointer.to_gray[0]_TRELLIS_FF_Q", "DI")["delay"] = [0.9, 8.2]
    result = run(tmp_path, routed=routed)
    assert result.returncode == 1
    assert "arrives after 8.43 ns with its setup, bound 8.00 ns" in result.stdout


def test_pointer_of_unknown_role_stops(tmp_path):
    text = json.dumps(netlist()).replace("report_fifo.write_pointer", "report_fifo.pointer")
    routed = json.loads(json.dumps(report()).replace("report_fifo.write_pointer", "report_fifo.pointer"))
    result = run(tmp_path, design=json.loads(text), routed=routed)
    assert result.returncode != 0
    assert "is neither a write_pointer nor a read_pointer" in result.stderr


def test_missing_synchronizer_fails(tmp_path):
    design = netlist()
    del design["modules"]["jcr_top"]["cells"]["gigabit_to_sched.stage_TRELLIS_FF_Q"]
    result = run(tmp_path, design=design)
    assert result.returncode == 1
    assert "tx -> sched: port_gigabit: no crossing of this row found in the netlist" in result.stdout


def test_crossing_missing_from_report_fails(tmp_path):
    routed = report()
    routed["detailed_net_timings"] = [net for net in routed["detailed_net_timings"]
                                      if net["net"] != "port_gigabit_tx"]
    result = run(tmp_path, routed=routed)
    assert result.returncode == 1
    assert "cannot be checked, crossing from ['tx'] has no routed delay in the report" in result.stdout
    assert "FAIL, 1 not in the report" in result.stdout


def test_late_ram_write_fails(tmp_path):
    routed = report()
    endpoint_of(routed, "transmit.report_fifo.mem.0.0$DPRAM_COMB0", "WRE")["delay"] = [2.0, 8.5]
    result = run(tmp_path, routed=routed)
    assert result.returncode == 1
    assert "write side of transmit.report_fifo.mem.0.0 arrives after 8.77 ns, bound 8.00 ns" in result.stdout


def test_unmeasured_ram_write_fails(tmp_path):
    routed = report()
    for net in routed["detailed_net_timings"]:
        net["endpoints"] = [e for e in net["endpoints"] if e["port"] != "WD"]
    result = run(tmp_path, routed=routed)
    assert result.returncode == 1
    assert "transmit.report_fifo.mem.0.0 cannot be checked" in result.stdout
    assert "| transmit.report_fifo.mem | RAM write | tx | 3 | 4.37 |  | 8.00 | FAIL, 1 not in the report |" \
        in result.stdout


def test_ram_without_row_fails(tmp_path):
    design = netlist()
    cells = design["modules"]["jcr_top"]["cells"]
    cells["transmit.other_queue.0.0"] = copy.deepcopy(cells.pop("transmit.report_fifo.mem.0.0"))
    result = run(tmp_path, design=design)
    assert result.returncode == 1
    assert "dual-clock RAM transmit.other_queue.0.0 (tx -> sched) is covered by no table row" in result.stdout


def test_missing_bound_fails(tmp_path):
    result = run(tmp_path)
    assert result.returncode == 0
    table = tmp_path / "clocks_resets.rst"
    table.write_text(TABLE.replace("pointers 8 and 11.7 ns, data 23.5 ns", "data 23.5 ns"))
    result = subprocess.run([sys.executable, str(TOOL), str(tmp_path / "report.json"), str(tmp_path / "jcr_top.json"),
                             "--rtl", str(tmp_path / "rtl"), "--table", str(table)], capture_output=True, text=True)
    assert result.returncode == 1
    assert "the table gives no write pointer bound" in result.stdout


def test_ram_written_from_other_domain_fails(tmp_path):
    design = netlist()
    design["modules"]["jcr_top"]["cells"]["transmit.report_fifo.mem.0.0"]["connections"]["DI"][0] = 33
    result = run(tmp_path, design=design)
    assert result.returncode == 1
    assert "crossing sched -> tx at transmit.report_fifo.mem.0.0.DI[0]" in result.stdout


def test_setup_time_makes_an_arrival_late(tmp_path):
    routed = report()
    endpoint_of(routed, "gigabit_to_sched.stage_TRELLIS_FF_Q", "DI")["delay"] = [1.2, 23.4]
    result = run(tmp_path, routed=routed)
    assert result.returncode == 1
    assert "arrives after 23.63 ns with its setup, bound 23.50 ns" in result.stdout


PLL_ROW = """   * - PLLs
     - sched
     - PLL locks
     - ``sync_bits``
     - 11.7 ns
"""


def with_lock(extra_logic=False, second_sink=False):
    """The sched PLL's LOCK pin into a two-register synchronizer in sched."""
    design = netlist()
    top = design["modules"]["jcr_top"]
    cells = top["cells"]
    cells["clock_gen.pll_sched"] = {"type": "EHXPLLL", "attributes": {},
                                    "port_directions": {"CLKI": "input", "CLKOP": "output", "LOCK": "output"},
                                    "connections": {"CLKI": [2], "CLKOP": [3], "LOCK": [60]}}
    first_input = 60
    if extra_logic:
        cells["lock_gate"] = {"type": "LUT4", "attributes": {},
                              "port_directions": {"A": "input", "B": "input", "Z": "output"},
                              "connections": {"A": [60], "B": [10], "Z": [63]}}
        first_input = 63
    cells["regs.sync_status.stage_TRELLIS_FF_Q"] = flop(3, first_input, 61, "sync_bits.sv:8.3-11.6")
    cells["regs.sync_status.stage_1_TRELLIS_FF_Q"] = flop(3, 61, 62, "sync_bits.sv:8.3-11.6")
    if second_sink:
        cells["lock_user_TRELLIS_FF_Q"] = flop(3, 61, 64)
    top["netnames"].update({"clock_gen.pll_locked": {"hide_name": 0, "bits": [60]},
                            "regs.sync_status.stage": {"hide_name": 0, "bits": [61]},
                            "regs.sync_status.q": {"hide_name": 0, "bits": [62]},
                            "regs.sync_status.clk": {"hide_name": 0, "bits": [3]},
                            "regs.sync_status.d": {"hide_name": 0, "bits": [first_input]}})
    return design


def run_with_lock(tmp_path, design):
    return run(tmp_path, design=design, table_text=TABLE + PLL_ROW)


def test_pll_lock_synchronizer_passes_by_structure(tmp_path):
    result = run_with_lock(tmp_path, with_lock())
    assert result.returncode == 0, result.stdout + result.stderr
    assert "| PLLs -> sched: PLL locks | regs.sync_status | level | sched | 1 | 0.00 |  | 11.70 | " \
        "pass, 1 checked by structure, untimed |" in result.stdout


def test_pll_lock_through_logic_fails(tmp_path):
    result = run_with_lock(tmp_path, with_lock(extra_logic=True))
    assert result.returncode == 1
    assert "not straight from a PLL's LOCK pin" in result.stdout


def test_pll_lock_register_with_two_loads_fails(tmp_path):
    result = run_with_lock(tmp_path, with_lock(second_sink=True))
    assert result.returncode == 1
    assert "the first register drives 2 inputs, not one" in result.stdout


MDIO_ROW = """   * - pins
     - sched
     - MDIO read data
     - ``sync_bits``
     - 11.7 ns
"""


def with_pad():
    """A bidirectional pad driven from sched whose input side is synchronized into sched."""
    design = netlist()
    top = design["modules"]["jcr_top"]
    top["ports"]["mdio"] = {"direction": "inout", "bits": [70]}
    cells = top["cells"]
    cells["mdio_unit.out_TRELLIS_FF_Q"] = flop(3, "0", 71)
    cells["mdio_unit.pad"] = {"type": "TRELLIS_IO", "attributes": {}, "parameters": {"DIR": "BIDIR"},
                              "port_directions": {"B": "inout", "I": "input", "T": "input", "O": "output"},
                              "connections": {"B": [70], "I": [71], "T": [71], "O": [72]}}
    cells["mdio_unit.sync_in.stage_TRELLIS_FF_Q"] = flop(3, 72, 73, "sync_bits.sv:8.3-11.6")
    top["netnames"].update({name: {"hide_name": 0, "bits": bits} for name, bits in {
        "mdio": [70], "mdio_unit.mdio_out": [71], "mdio_unit.mdio_in": [72],
        "mdio_unit.sync_in.clk": [3], "mdio_unit.sync_in.d": [72], "mdio_unit.sync_in.q": [74],
        "mdio_unit.sync_in.stage": [73]}.items()})
    routed = report()
    routed["detailed_net_timings"].append(
        {"net": "mdio_unit.mdio_in", "driver": "mdio_unit.pad", "port": "O", "event": "<async>",
         "endpoints": [endpoint("mdio_unit.sync_in.stage_TRELLIS_FF_Q", "DI", "clk_sched", (1.1, 2.2))]})
    return design, routed


def test_bidirectional_pad_needs_a_row(tmp_path):
    design, routed = with_pad()
    result = run(tmp_path, design=design, routed=routed)
    assert result.returncode == 1
    assert "crossing pins -> sched at mdio_unit.sync_in.stage_TRELLIS_FF_Q.DI" in result.stdout
    assert "is covered by no table row" in result.stdout


def test_bidirectional_pad_with_row_passes(tmp_path):
    design, routed = with_pad()
    result = run(tmp_path, design=design, routed=routed, table_text=TABLE + MDIO_ROW)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "| pins -> sched: MDIO read data | mdio_unit.sync_in | level | sched | 1 | 2.43 |  | 11.70 | pass |" \
        in result.stdout
