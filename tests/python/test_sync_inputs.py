import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "tools" / "sync_inputs.py"
CELLS_MAP = "/usr/local/share/yosys/lattice/cells_map_trellis.v:63.157-63.208"


class Netlist:
    """A flattened netlist of flip-flops, LUTs, pins and a PLL, written as yosys JSON."""

    def __init__(self):
        self.cells = {}
        self.netnames = {}
        self.ports = {}
        self.next_bit = 10
        self.clocks = {domain: self.net(f"clk_{domain}") for domain in ("ref", "tx", "sched")}

    def net(self, name=None):
        bit = self.next_bit
        self.next_bit += 1
        if name:
            self.netnames[name] = {"hide_name": 0, "bits": [bit], "attributes": {}}
        return bit

    def register(self, name, bits):
        self.netnames[name] = {"hide_name": 0, "bits": list(bits), "attributes": {}}

    def flip_flop(self, name, domain, data="0", module=None, reset="0"):
        q = self.net()
        source = f"rtl/common/{module}.sv:15.3|{CELLS_MAP}" if module else CELLS_MAP
        self.cells[f"{name}_TRELLIS_FF_Q"] = {
            "type": "TRELLIS_FF",
            "attributes": {"src": source},
            "parameters": {},
            "port_directions": {"CLK": "input", "DI": "input", "LSR": "input", "Q": "output"},
            "connections": {"CLK": [self.clocks[domain]], "DI": [data], "LSR": [reset], "Q": [q]},
        }
        return q

    def lut(self, name, *inputs):
        z = self.net()
        pins = dict(zip("ABCD", list(inputs) + ["0"] * (4 - len(inputs))))
        self.cells[name] = {
            "type": "LUT4",
            "attributes": {},
            "parameters": {"INIT": "1111111111111110"},
            "port_directions": {**{pin: "input" for pin in pins}, "Z": "output"},
            "connections": {**{pin: [bit] for pin, bit in pins.items()}, "Z": [z]},
        }
        return z

    def pll(self, name):
        lock = self.net()
        self.cells[name] = {
            "type": "EHXPLLL",
            "attributes": {},
            "parameters": {},
            "port_directions": {"CLKI": "input", "LOCK": "output"},
            "connections": {"CLKI": [self.clocks["ref"]], "LOCK": [lock]},
        }
        return lock

    def pin(self, name):
        bit = self.net(name)
        self.ports[name] = {"direction": "input", "bits": [bit]}
        return bit

    def sync_bits(self, instance, domain, data):
        first = self.flip_flop(f"{instance}.stage", domain, data, "sync_bits")
        second = self.flip_flop(f"{instance}.stage_1", domain, first, "sync_bits")
        self.register(f"{instance}.stage", [second, first])
        self.register(f"{instance}.d", [data])

    def write(self, path):
        design = {"modules": {"jcr_top": {"attributes": {"top": "1"}, "ports": self.ports,
                                          "cells": self.cells, "netnames": self.netnames}}}
        path.write_text(json.dumps(design))
        return path


def run(path):
    return subprocess.run([sys.executable, str(SCRIPT), str(path)], capture_output=True, text=True,
                          timeout=120)


def good_netlist():
    netlist = Netlist()

    # level from a register of the ref domain
    hold = netlist.flip_flop("resets.flush_tx_ref", "ref")
    netlist.sync_bits("tx_levels", "tx", hold)

    # reset release on the asynchronous set
    release = netlist.flip_flop("resets.sched_reset.rst_in", "ref")
    chain = netlist.flip_flop("resets.sched_reset.chain", "sched", "0", "reset_sync", reset=release)
    chain_next = netlist.flip_flop("resets.sched_reset.chain_1", "sched", chain, "reset_sync", reset=release)
    netlist.register("resets.sched_reset.chain", [chain, chain_next])

    # partner's up through an inverter on the clear
    up = netlist.flip_flop("link.side_b.up_out", "tx")
    clear = netlist.lut("link.side_a.up_sync_LSR_LUT4_Z", up)
    up_first = netlist.flip_flop("link.side_a.up_sync", "sched", "1", "xdom_link_side", reset=clear)
    up_second = netlist.flip_flop("link.side_a.up_sync_1", "sched", up_first, "xdom_link_side", reset=clear)
    netlist.register("link.side_a.up_sync", [up_first, up_second])

    # Gray pointer bit cleared by a register of the destination, in both stages
    gray = netlist.flip_flop("fifo.write_pointer.from_gray", "tx", module="gray_pointer_sync")
    to_clear = netlist.flip_flop("fifo.link.side_b.clear", "sched")
    first_in = netlist.lut("fifo.write_pointer.from_gray_LUT4_C_Z", gray, to_clear)
    first = netlist.flip_flop("fifo.write_pointer.to_gray", "sched", first_in, "gray_pointer_sync")
    second_in = netlist.lut("fifo.write_pointer.to_gray_LUT4_Z", first, to_clear)
    second = netlist.flip_flop("fifo.write_pointer.to_gray_1", "sched", second_in, "gray_pointer_sync")
    netlist.register("fifo.write_pointer.to_gray", [second, first])

    # inverted pin and PLL lock
    interrupt = netlist.lut("host.sync_status.d_LUT4_Z", netlist.pin("phy_int_n"))
    netlist.sync_bits("host.sync_status", "ref", interrupt)
    netlist.sync_bits("host.sync_locks", "ref", netlist.pll("clock_gen.pll_tx"))
    return netlist


def test_register_sources_pass(tmp_path):
    result = run(good_netlist().write(tmp_path / "good.json"))
    assert result.returncode == 0, result.stdout
    assert "6 first stages read" in result.stdout
    assert "gated by registers of its own clock: 1 gray_pointer_sync" in result.stdout
    assert "sync_inputs: pass" in result.stdout


def test_or_of_two_registers_fails(tmp_path):
    netlist = good_netlist()
    sched_hold = netlist.flip_flop("resets.sched_reset.rst_in_1", "ref")
    mem_hold = netlist.flip_flop("flush_sched_ref", "ref")
    netlist.sync_bits("sched_levels", "sched", netlist.lut("flush_tx_LUT4_Z", sched_hold, mem_hold))
    result = run(netlist.write(tmp_path / "or.json"))
    assert result.returncode == 1
    assert "FAIL sched_levels.stage (sync_bits), input sched_levels.d: logic combines 2 signals" in result.stdout
    assert "flush_sched_ref (ref), resets.sched_reset.rst_in_1 (ref)" in result.stdout
    assert result.stdout.count("FAIL ") == 1


def test_reconvergent_source_fails(tmp_path):
    netlist = good_netlist()
    level = netlist.flip_flop("resets.level", "ref")
    late = netlist.lut("resets.level_LUT4_Z", level)
    netlist.sync_bits("levels", "tx", netlist.lut("resets.level_LUT4_Z_1", level, late))
    result = run(netlist.write(tmp_path / "reconvergent.json"))
    assert result.returncode == 1
    assert "FAIL levels.stage (sync_bits)" in result.stdout


def test_reset_release_behind_logic_fails(tmp_path):
    netlist = good_netlist()
    lost = netlist.flip_flop("resets.lost", "ref")
    held = netlist.flip_flop("resets.held", "ref")
    release = netlist.lut("resets.rst_in_LUT4_Z", lost, held)
    chain = netlist.flip_flop("resets.tx_reset.chain", "tx", "0", "reset_sync", reset=release)
    netlist.register("resets.tx_reset.chain", [chain])
    result = run(netlist.write(tmp_path / "reset.json"))
    assert result.returncode == 1
    assert "FAIL resets.tx_reset.chain (reset_sync)" in result.stdout


def test_ram_output_fails(tmp_path):
    netlist = good_netlist()
    word = netlist.net()
    netlist.cells["table.mem"] = {
        "type": "DP16KD", "attributes": {}, "parameters": {},
        "port_directions": {"CLKA": "input", "CLKB": "input", "DOB0": "output"},
        "connections": {"CLKA": [netlist.clocks["ref"]], "CLKB": [netlist.clocks["ref"]], "DOB0": [word]},
    }
    netlist.sync_bits("from_table", "tx", word)
    result = run(netlist.write(tmp_path / "ram.json"))
    assert result.returncode == 1
    assert "FAIL from_table.stage (sync_bits), input from_table.d: driven by a DP16KD output" in result.stdout


def test_undriven_input_fails(tmp_path):
    netlist = good_netlist()
    netlist.sync_bits("floating", "tx", netlist.net())
    result = run(netlist.write(tmp_path / "undriven.json"))
    assert result.returncode == 1
    assert "FAIL floating.stage (sync_bits), input floating.d: undriven" in result.stdout


def test_source_of_unknown_clock_fails(tmp_path):
    netlist = good_netlist()
    netlist.clocks["divided"] = netlist.net("divider.q")
    netlist.sync_bits("from_divided", "tx", netlist.flip_flop("divider.level", "divided"))
    result = run(netlist.write(tmp_path / "unknown.json"))
    assert result.returncode == 1
    assert "input from_divided.d: driven by divider.level, a register of no known domain" in result.stdout


def test_gray_count_without_source_line_is_checked(tmp_path):
    # a stage mapped from an unpacked array keeps only the cell library's source line
    netlist = good_netlist()
    count = netlist.flip_flop("time_to_sched.src_gray", "tx")
    other = netlist.flip_flop("time_to_sched.src_gray_1", "tx")
    first = netlist.flip_flop("time_to_sched.dst_gray[0]", "sched", netlist.lut("mix", count, other))
    netlist.register("time_to_sched.dst_gray[0]", [first])
    netlist.net("time_to_sched.src_count")
    netlist.net("time_to_sched.dst_count")
    result = run(netlist.write(tmp_path / "count.json"))
    assert result.returncode == 1
    assert "FAIL time_to_sched.dst_gray (gray_count_sync)" in result.stdout


def test_missing_netlist_fails(tmp_path):
    result = run(tmp_path / "absent.json")
    assert result.returncode == 1
    assert "cannot read" in result.stdout


def test_unreadable_netlist_fails(tmp_path):
    path = tmp_path / "broken.json"
    path.write_text("{")
    result = run(path)
    assert result.returncode == 1
    assert "cannot read" in result.stdout


def test_netlist_without_synchronizers_fails(tmp_path):
    netlist = Netlist()
    netlist.flip_flop("plain", "tx")
    result = run(netlist.write(tmp_path / "none.json"))
    assert result.returncode == 1
    assert "no synchronizer stage" in result.stdout
