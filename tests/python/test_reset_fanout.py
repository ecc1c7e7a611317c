import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "tools" / "reset_fanout.py"


class Netlist:
    """A flattened netlist of flip-flops and nets, written as yosys JSON."""

    def __init__(self):
        self.cells = {}
        self.netnames = {}
        self.next_bit = 10

    def net(self, *names):
        bit = self.next_bit
        self.next_bit += 1
        for name in names:
            self.netnames[name] = {"hide_name": 0, "bits": [bit], "attributes": {}}
        return bit

    def flip_flop(self, name, reset, data=None):
        q = self.net(name)
        self.cells[f"{name}_TRELLIS_FF_Q"] = {
            "type": "TRELLIS_FF",
            "port_directions": {"CLK": "input", "DI": "input", "LSR": "input", "Q": "output"},
            "connections": {"CLK": [2], "DI": [data if data is not None else 3], "LSR": [reset], "Q": [q]},
        }
        return q

    def write(self, path):
        design = {"modules": {"jcr_top": {"attributes": {"top": "1"}, "ports": {},
                                          "cells": self.cells, "netnames": self.netnames}}}
        path.write_text(json.dumps(design))
        return path


def run(path):
    return subprocess.run([sys.executable, str(SCRIPT), str(path)], capture_output=True, text=True,
                          timeout=60)


def test_local_copies_pass(tmp_path):
    netlist = Netlist()
    for port in range(4):
        stage = netlist.flip_flop(f"transmit.g_port[{port}].port.tx_reset.stage[0]", "0", data=4)
        copy = netlist.flip_flop(f"transmit.g_port[{port}].port.tx_reset.stage[1]", "0", data=stage)
        for index in range(300):
            netlist.flip_flop(f"transmit.g_port[{port}].port.state[{index}]", copy)
    result = run(netlist.write(tmp_path / "good.json"))
    assert result.returncode == 0, result.stdout
    assert "reset_fanout: pass" in result.stdout


def test_large_reset_net_fails(tmp_path):
    netlist = Netlist()
    copy = netlist.flip_flop("scheduler.local_reset.stage[1]", "0")
    for index in range(1201):
        netlist.flip_flop(f"scheduler.state[{index}]", copy)
    result = run(netlist.write(tmp_path / "large.json"))
    assert result.returncode == 1
    assert "1201 reset sinks, above 1200" in result.stdout


def test_reset_from_another_port_fails(tmp_path):
    netlist = Netlist()
    seen = netlist.flip_flop("transmit.g_port[3].port.flush_seen", "0")
    for port in range(4):
        for index in range(100):
            netlist.flip_flop(f"transmit.g_port[{port}].port.ring.state[{index}]", seen)
    result = run(netlist.write(tmp_path / "merged.json"))
    assert result.returncode == 1
    assert "300 of 400 reset sinks lie in other units" in result.stdout


def test_unreadable_reset_pin_fails(tmp_path):
    netlist = Netlist()
    netlist.flip_flop("slip.state", "0")
    del netlist.cells["slip.state_TRELLIS_FF_Q"]["connections"]["LSR"]
    result = run(netlist.write(tmp_path / "broken.json"))
    assert result.returncode == 1


def test_empty_netlist_fails(tmp_path):
    result = run(Netlist().write(tmp_path / "empty.json"))
    assert result.returncode == 1
    assert "no flip-flops" in result.stdout


def test_register_named_behind_logic_is_not_placed(tmp_path):
    # yosys can name a register after a net that its output reaches through LUTs,
    # here a net of another port, which says nothing of where the register is
    netlist = Netlist()
    copy = netlist.flip_flop("transmit.g_port[0].port.post_reset", "0")
    for index in range(28):
        netlist.flip_flop(f"transmit.g_port[0].port.post_fifo.state[{index}]", copy)
    for index in range(149):
        q = netlist.net(f"transmit.g_port[2].port.epoch_step_LUT4_Z_D_LUT4_B_{index}")
        netlist.cells[f"transmit.g_port[2].port.epoch_step_LUT4_Z_D_TRELLIS_FF_Q_{index}"] = {
            "type": "TRELLIS_FF",
            "port_directions": {"CLK": "input", "DI": "input", "LSR": "input", "Q": "output"},
            "connections": {"CLK": [2], "DI": [3], "LSR": [copy], "Q": [q]},
        }
    result = run(netlist.write(tmp_path / "named_behind_logic.json"))
    assert result.returncode == 0, result.stdout
    assert "reset_fanout: pass" in result.stdout
