import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "tools" / "copy_merge.py"


class Netlist:
    """A flattened netlist of flip-flops and LUT RAMs, written as yosys JSON."""

    def __init__(self):
        self.cells = {}
        self.next_bit = 10

    def bit(self):
        self.next_bit += 1
        return self.next_bit

    def flip_flop(self, cell, data):
        q = self.bit()
        self.cells[cell] = {
            "type": "TRELLIS_FF",
            "port_directions": {"CLK": "input", "DI": "input", "LSR": "input", "Q": "output"},
            "connections": {"CLK": [2], "DI": [data], "LSR": ["0"], "Q": [q]},
        }
        return q

    def lut_ram(self, cell, data):
        self.cells[cell] = {
            "type": "TRELLIS_DPR16X4",
            "port_directions": {"DI": "input", "WAD": "input", "DO": "output"},
            "connections": {"DI": [data], "WAD": [3], "DO": [self.bit()]},
        }

    def write(self, path):
        design = {"modules": {"jcr_top": {"attributes": {"top": "1"}, "ports": {},
                                          "cells": self.cells, "netnames": {}}}}
        path.write_text(json.dumps(design))
        return path


def run(path):
    return subprocess.run([sys.executable, str(SCRIPT), str(path)], capture_output=True, text=True,
                          timeout=60)


def test_register_in_every_copy_passes(tmp_path):
    netlist = Netlist()
    for port in range(4):
        word = netlist.flip_flop(f"memory.core.g_port[{port}].word_here_TRELLIS_FF_Q", 4)
        netlist.lut_ram(f"memory.core.g_port[{port}].g_land[0].land_mem.0.7", word)
    result = run(netlist.write(tmp_path / "good.json"))
    assert result.returncode == 0, result.stdout
    assert "copy_merge: pass" in result.stdout


def test_register_merged_across_copies_fails(tmp_path):
    netlist = Netlist()
    word = netlist.flip_flop("memory.core.g_port[1].arrive_word[0]_TRELLIS_FF_Q_56", 4)
    for port in range(4):
        netlist.lut_ram(f"memory.core.g_port[{port}].g_land[0].land_mem.0.7", word)
    result = run(netlist.write(tmp_path / "merged.json"))
    assert result.returncode == 1
    assert "memory.core.g_port[1].arrive_word: 1 flip-flops also drive" in result.stdout
    assert "memory.core.g_port[3].g_land.land_mem" in result.stdout


def test_peer_read_passes(tmp_path):
    # every copy reads copy 0's status into a register of its own purpose
    netlist = Netlist()
    status = netlist.flip_flop("transmit.planner.g_plan[0].plan.status_TRELLIS_FF_Q", 4)
    netlist.flip_flop("transmit.planner.g_plan[0].plan.next_status_TRELLIS_FF_Q", status)
    for port in range(1, 4):
        netlist.flip_flop(f"transmit.planner.g_plan[{port}].plan.peer_status_TRELLIS_FF_Q", status)
    result = run(netlist.write(tmp_path / "peer.json"))
    assert result.returncode == 0, result.stdout


def test_cell_named_after_another_net_is_not_compared(tmp_path):
    netlist = Netlist()
    event = netlist.flip_flop("transmit.planner.g_plan[3].plan.rst_post_TRELLIS_FF_Q", 4)
    netlist.flip_flop("transmit.planner.g_plan[3].plan.epoch_step_TRELLIS_FF_Q", event)
    netlist.flip_flop("transmit.planner.g_plan[0].plan.epoch_step_LUT4_Z_D_TRELLIS_FF_CE", event)
    result = run(netlist.write(tmp_path / "named.json"))
    assert result.returncode == 0, result.stdout


def test_unreadable_netlist_fails(tmp_path):
    path = tmp_path / "broken.json"
    path.write_text("{")
    result = run(path)
    assert result.returncode == 1
    assert "cannot read" in result.stdout


def test_netlist_without_flip_flops_fails(tmp_path):
    netlist = Netlist()
    netlist.lut_ram("memory.core.g_port[0].g_land[0].land_mem.0.7", 4)
    result = run(netlist.write(tmp_path / "empty.json"))
    assert result.returncode == 1
    assert "no flip-flops" in result.stdout
