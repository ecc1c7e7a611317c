import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
TOOL = ROOT / "tools" / "place_sta.py"


def flop(x, y, d, q, clk):
    return {
        "type": "TRELLIS_FF",
        "attributes": {"NEXTPNR_BEL": f"X{x}/Y{y}/SLICEA.FF0"},
        "port_directions": {"DI": "input", "CLK": "input", "Q": "output"},
        "connections": {"DI": [d], "CLK": [clk], "Q": [q]},
    }


def lut(x, y, a, f):
    return {
        "type": "TRELLIS_COMB",
        "attributes": {"NEXTPNR_BEL": f"X{x}/Y{y}/SLICEA.K0"},
        "port_directions": {"A": "input", "F": "output"},
        "connections": {"A": [a], "F": [f]},
    }


def netlist(far_x):
    # launch flop at (10, 10), one LUT, capture flop far away on clk_tx
    cells = {
        "launch": flop(10, 10, 5, 2, 1),
        "logic": lut(11, 10, 2, 3),
        "capture": flop(far_x, 10, 3, 4, 1),
    }
    names = {"$glbnet$clk_tx": {"bits": [1]}, "a": {"bits": [2]}, "b": {"bits": [3]},
             "c": {"bits": [4]}, "d": {"bits": [5]}}
    return {"modules": {"top": {"cells": cells, "netnames": names}}}


def run(tmp_path, data):
    path = tmp_path / "placed.json"
    path.write_text(json.dumps(data))
    return subprocess.run([sys.executable, str(TOOL), str(path), "3"], capture_output=True, text=True)


def test_short_path_meets(tmp_path):
    result = run(tmp_path, netlist(12))
    assert result.returncode == 0, result.stderr
    assert "clk_tx: worst" in result.stdout
    assert "0 of 1 endpoints over" in result.stdout


def test_long_path_misses(tmp_path):
    # 110 tiles of wire is about 8.7 ns, more than the 8 ns of clk_tx
    result = run(tmp_path, netlist(121))
    assert result.returncode == 0, result.stderr
    assert "1 of 1 endpoints over" in result.stdout
    assert "1 up to" in result.stdout and "(top) -> (top)" in result.stdout


def test_unplaced_netlist_fails(tmp_path):
    data = netlist(12)
    del data["modules"]["top"]["cells"]["logic"]["attributes"]["NEXTPNR_BEL"]
    result = run(tmp_path, data)
    assert result.returncode != 0
    assert "no location" in result.stderr


def test_unknown_cell_type_fails(tmp_path):
    data = netlist(12)
    data["modules"]["top"]["cells"]["launch"]["type"] = "MYSTERY"
    result = run(tmp_path, data)
    assert result.returncode != 0


def ram_to_flop(regmode):
    # block RAM read port at (10, 10), capture flop 60 tiles away on clk_tx
    ram = {
        "type": "DP16KD",
        "parameters": {"REGMODE_B": regmode},
        "attributes": {"NEXTPNR_BEL": "X10/Y10/EBR"},
        "port_directions": {"CLKB": "input", "DOB0": "output"},
        "connections": {"CLKB": [1], "DOB0": [2]},
    }
    cells = {"ram": ram, "capture": flop(70, 10, 2, 3, 1)}
    names = {"$glbnet$clk_tx": {"bits": [1]}, "a": {"bits": [2]}, "b": {"bits": [3]}}
    return {"modules": {"top": {"cells": cells, "netnames": names}}}


def test_block_ram_output_register(tmp_path):
    # 60 tiles are about 4.9 ns, which misses 8 ns behind the 4.3 ns read and meets behind 0.7
    result = run(tmp_path, ram_to_flop("NOREG"))
    assert result.returncode == 0, result.stderr
    assert "1 of 1 endpoints over" in result.stdout
    result = run(tmp_path, ram_to_flop("OUTREG"))
    assert result.returncode == 0, result.stderr
    assert "0 of 1 endpoints over" in result.stdout
