import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
TOOL = ROOT / "tools" / "slice_use.py"


def cell(kind, bel, ports):
    return {
        "type": kind,
        "attributes": {"NEXTPNR_BEL": bel},
        "port_directions": {port: direction for port, (direction, _) in ports.items()},
        "connections": {port: [bit] for port, (_, bit) in ports.items()},
    }


def netlist():
    # a LUT and its flip-flop share slice A, a second flip-flop copies the first from slice B
    cells = {
        "u.logic": cell("TRELLIS_COMB", "X5/Y7/SLICEA.K0", {"A": ("input", 2), "F": ("output", 3)}),
        "u.first": cell("TRELLIS_FF", "X5/Y7/SLICEA.FF0", {"DI": ("input", 3), "Q": ("output", 4)}),
        "u.second": cell("TRELLIS_FF", "X5/Y7/SLICEB.FF1", {"M": ("input", 4), "Q": ("output", 2)}),
    }
    return {"modules": {"top": {"cells": cells, "netnames": {}}}}


def run(tmp_path, data):
    path = tmp_path / "placed.json"
    path.write_text(json.dumps(data))
    return subprocess.run([sys.executable, str(TOOL), str(path), "--slices", "10"],
                          capture_output=True, text=True)


def test_counts(tmp_path):
    result = run(tmp_path, netlist())
    assert result.returncode == 0, result.stderr
    assert "slices with any cell: 2 of 10 (20.0 %)" in result.stdout
    assert "1  1 LUT cell, flip-flops" in result.stdout
    assert "1  0 LUT cells, flip-flops" in result.stdout
    assert "fed by a LUT of their own slice: 1, fed from routing: 1" in result.stdout
    assert "x   5 to   5  y   7 to   7  u" in result.stdout


def test_unplaced_cell_fails(tmp_path):
    data = netlist()
    del data["modules"]["top"]["cells"]["u.first"]["attributes"]["NEXTPNR_BEL"]
    result = run(tmp_path, data)
    assert result.returncode != 0
    assert "no location" in result.stderr


def test_unknown_site_fails(tmp_path):
    data = netlist()
    data["modules"]["top"]["cells"]["u.logic"]["attributes"]["NEXTPNR_BEL"] = "X5/Y7/PLL0"
    result = run(tmp_path, data)
    assert result.returncode != 0
    assert "unknown site" in result.stderr
