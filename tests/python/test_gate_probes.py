import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
TOOL = ROOT / "tb" / "gate" / "gate_probes.py"

PROBES = """`define PROBE_TX                 tb_top.dut.transmit
`define PROBE_TICK               `PROBE_TX.tick
"""


def netlist(flip_flops=3):
    """A register whose own name lost its driver, as yosys leaves the time base after mapping."""
    cells = {"next_sum": {"type": "CCU2C", "port_directions": {"S0": "output"},
                          "connections": {"S0": [10, 11, 12]}}}
    for bit in range(flip_flops):
        cells[f"tick_ff_{bit}"] = {"type": "TRELLIS_FF", "port_directions": {"DI": "input", "Q": "output"},
                                   "connections": {"DI": [10 + bit], "Q": [20 + bit]}}
    netnames = {
        "transmit.tick": {"hide_name": 0, "bits": [100, 101, 102]},
        "transmit.tick_next": {"hide_name": 0, "bits": [10, 11, 12]},
        "transmit.tick_next_CCU2C_S0_TRELLIS_FF_Q": {"hide_name": 0, "bits": [20, 21, 22]},
    }
    top = {"attributes": {"top": "00000000000000000000000000000001"}, "ports": {}, "cells": cells,
           "netnames": netnames}
    return {"modules": {"jcr_top": top}}


def run(tmp_path, design):
    (tmp_path / "jcr_top.json").write_text(json.dumps(design))
    (tmp_path / "tb_probes.svh").write_text(PROBES)
    return subprocess.run([sys.executable, str(TOOL), str(tmp_path / "jcr_top.json"), str(tmp_path / "tb_probes.svh"),
                           str(tmp_path / "probes")], capture_output=True, text=True)


def test_register_read_from_its_flip_flops(tmp_path):
    result = run(tmp_path, netlist())
    assert result.returncode == 0, result.stdout + result.stderr
    header = (tmp_path / "probes" / "tb_probes.svh").read_text()
    net = r"tb_top.dut.\transmit.tick_next_CCU2C_S0_TRELLIS_FF_Q "
    assert f"`define PROBE_TICK ({{{net}[2], {net}[1], {net}[0]}})" in header


def test_register_with_a_lost_flip_flop_is_missing(tmp_path):
    result = run(tmp_path, netlist(flip_flops=2))
    assert result.returncode == 1
    assert "PROBE_TICK: transmit.tick (3 of 3 bits not driven)" in result.stdout
