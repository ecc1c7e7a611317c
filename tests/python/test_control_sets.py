import json
import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
TOOL = ROOT / "tools" / "control_sets.py"
TOP = "00000000000000000000000000000001"
CONSTANTS = ("0", "1", "x")
SUMMARY = re.compile(r"^control_sets: (\d+) flip-flops in (\d+) clock and LSR pairs, at least (\d+) tiles$",
                     re.MULTILINE)


class Netlist:
    """A top module of ECP5 cells, written as yosys JSON."""

    def __init__(self):
        self.cells = {}
        self.netnames = {}
        self.next_bit = 2
        self.modules = {}

    def net(self, name):
        if name not in self.netnames:
            self.netnames[name] = {"hide_name": 0, "bits": [self.next_bit], "attributes": {}}
            self.next_bit += 1
        return self.netnames[name]["bits"][0]

    def bit(self, value):
        return value if value in CONSTANTS or isinstance(value, int) else self.net(value)

    def flip_flop(self, clock="clk", lsr="0", enable="1", **parameters):
        name = f"ff{len(self.cells)}"
        settings = {"SRMODE": "LSR_OVER_CE", "CLKMUX": "CLK", "LSRMUX": "LSR", "CEMUX": "CE",
                    "GSR": "ENABLED", "REGSET": "RESET"}
        settings.update(parameters)
        connections = {"CLK": clock, "LSR": lsr, "CE": enable, "DI": f"{name}_d", "Q": f"{name}_q"}
        self.cells[name] = {
            "type": "TRELLIS_FF",
            "parameters": {key: value for key, value in settings.items() if value is not None},
            "attributes": {},
            "port_directions": {"CLK": "input", "LSR": "input", "CE": "input", "DI": "input",
                                "Q": "output"},
            "connections": {pin: [self.bit(value)] for pin, value in connections.items()
                            if value is not None},
        }
        return self.cells[name]

    def lut(self):
        name = f"lut{len(self.cells)}"
        self.cells[name] = {
            "type": "TRELLIS_COMB",
            "parameters": {"MODE": "LOGIC", "INITVAL": "0000000000000010"},
            "attributes": {},
            "port_directions": {"A": "input", "F": "output"},
            "connections": {"A": [self.net(f"{name}_a")], "F": [self.net(f"{name}_f")]},
        }

    def design(self, top=TOP):
        attributes = {"top": top} if top is not None else {}
        modules = {"jcr_top": {"attributes": attributes, "ports": {}, "cells": self.cells,
                               "netnames": self.netnames}}
        modules.update(self.modules)
        return {"creator": "Yosys", "modules": modules}

    def write(self, path, top=TOP):
        path.write_text(json.dumps(self.design(top)))
        return path


def run(path):
    return subprocess.run([sys.executable, str(TOOL), str(path)], capture_output=True, text=True,
                          timeout=60)


def summary(result):
    found = SUMMARY.findall(result.stdout)
    assert len(found) == 1, result.stdout
    return tuple(int(value) for value in found[0])


def passes(result):
    assert result.returncode == 0, result.stdout + result.stderr
    assert result.stdout.splitlines()[-1] == "control_sets: pass"
    return summary(result)


def failure(result):
    assert result.returncode == 1, result.stdout + result.stderr
    assert "control_sets: pass" not in result.stdout
    lines = [line for line in (result.stdout + result.stderr).splitlines()
             if line.startswith("control_sets: FAIL")]
    assert len(lines) == 1, result.stdout + result.stderr
    return lines[0]


# Passing netlists

def test_pairs_and_tiles(tmp_path):
    netlist = Netlist()
    for enable in ("load", "load", "shift"):
        netlist.flip_flop(clock="clk_a", lsr="0", enable=enable)
    for _ in range(9):
        netlist.flip_flop(clock="clk_b", lsr="rst_b", enable="1", SRMODE="ASYNC")
    netlist.lut()

    # 2 + 1 flip-flops fill 2 slices in 1 tile, 9 fill 5 slices in 2 tiles
    assert passes(run(netlist.write(tmp_path / "pairs.json"))) == (12, 2, 3)


def test_enable_groups_take_own_slices(tmp_path):
    netlist = Netlist()
    netlist.flip_flop(enable="load")
    netlist.flip_flop(enable="load")
    netlist.flip_flop(enable="load", CEMUX="INV")
    netlist.flip_flop(enable="load", GSR="DISABLED")
    for _ in range(3):
        netlist.flip_flop(enable="shift")

    # 1 + 1 + 1 + 2 slices, so 2 tiles where 7 flip-flops alone would fit in one
    assert passes(run(netlist.write(tmp_path / "enables.json"))) == (7, 1, 2)


def test_every_pair_field_splits(tmp_path):
    netlist = Netlist()
    netlist.flip_flop(clock="clk", lsr="rst", SRMODE="ASYNC")
    netlist.flip_flop(clock="clk", lsr="rst", SRMODE="ASYNC")
    netlist.flip_flop(clock="clk_other", lsr="rst", SRMODE="ASYNC")
    netlist.flip_flop(clock="clk", lsr="rst_other", SRMODE="ASYNC")
    netlist.flip_flop(clock="clk", lsr="rst", SRMODE="ASYNC", CLKMUX="INV")
    netlist.flip_flop(clock="clk", lsr="rst", SRMODE="ASYNC", LSRMUX="INV")
    netlist.flip_flop(clock="clk", lsr="0")

    assert passes(run(netlist.write(tmp_path / "fields.json"))) == (7, 6, 6)


def test_constant_or_missing_lsr_is_one_pair(tmp_path):
    netlist = Netlist()
    netlist.flip_flop(lsr="0")
    netlist.flip_flop(lsr="1")
    netlist.flip_flop(lsr=None)

    assert passes(run(netlist.write(tmp_path / "constant.json"))) == (3, 1, 1)


def test_mode_splits_pairs_with_constant_lsr(tmp_path):
    netlist = Netlist()
    netlist.flip_flop(lsr="0", SRMODE="LSR_OVER_CE")
    netlist.flip_flop(lsr="0", SRMODE="ASYNC")

    assert passes(run(netlist.write(tmp_path / "modes.json"))) == (2, 2, 2)


def test_pairs_follow_nets_not_names(tmp_path):
    netlist = Netlist()
    netlist.netnames["clk[0]"] = {"hide_name": 0, "bits": [100], "attributes": {}}
    netlist.netnames["clk"] = {"hide_name": 0, "bits": [101, 102], "attributes": {}}
    netlist.flip_flop(clock=100)
    netlist.flip_flop(clock=101)

    # net 101 is bit 0 of the bus clk, so both clocks read as clk[0]
    assert passes(run(netlist.write(tmp_path / "names.json"))) == (2, 2, 2)


def test_asynchronous_lsr_passes(tmp_path):
    netlist = Netlist()
    for reset in ("rst_a", "rst_a", "rst_b"):
        netlist.flip_flop(lsr=reset, SRMODE="ASYNC")

    assert passes(run(netlist.write(tmp_path / "async.json"))) == (3, 2, 2)


def test_missing_srmode_with_constant_lsr_passes(tmp_path):
    netlist = Netlist()
    netlist.flip_flop(lsr="0", SRMODE=None)

    assert passes(run(netlist.write(tmp_path / "default.json"))) == (1, 1, 1)


def test_other_modules_ignored(tmp_path):
    netlist = Netlist()
    netlist.flip_flop()
    other = Netlist()
    other.flip_flop(lsr="rst")
    netlist.modules["jcr_leaf"] = {"attributes": {}, "ports": {}, "cells": other.cells,
                                   "netnames": other.netnames}

    assert passes(run(netlist.write(tmp_path / "leaf.json"))) == (1, 1, 1)


# Synchronous set or reset on LSR

def test_synchronous_lsr_fails(tmp_path):
    netlist = Netlist()
    for _ in range(4):
        netlist.flip_flop(lsr="rst", SRMODE="ASYNC")
    netlist.flip_flop(lsr="clear", SRMODE="LSR_OVER_CE")

    line = failure(run(netlist.write(tmp_path / "sync.json")))
    assert [int(value) for value in re.findall(r"\d+", line)] == [1, 1]


def test_failure_counts_flip_flops_and_signals(tmp_path):
    netlist = Netlist()
    for reset in ("clear", "clear", "clear", "flush", "flush"):
        netlist.flip_flop(lsr=reset)
    netlist.flip_flop(lsr="rst", SRMODE="ASYNC")
    netlist.flip_flop(lsr="0")

    line = failure(run(netlist.write(tmp_path / "counts.json")))
    assert [int(value) for value in re.findall(r"\d+", line)] == [5, 2]


def test_missing_srmode_with_net_lsr_fails(tmp_path):
    netlist = Netlist()
    netlist.flip_flop(lsr="rst", SRMODE="ASYNC")
    netlist.flip_flop(lsr="clear", SRMODE=None)

    line = failure(run(netlist.write(tmp_path / "default.json")))
    assert [int(value) for value in re.findall(r"\d+", line)] == [1, 1]


# Bad input

def test_missing_file_fails(tmp_path):
    failure(run(tmp_path / "absent.json"))


def test_folder_fails(tmp_path):
    failure(run(tmp_path))


@pytest.mark.parametrize("text", ["", "{\"modules\": {", "placed and routed\n"])
def test_not_json_fails(tmp_path, text):
    path = tmp_path / "broken.json"
    path.write_text(text)
    failure(run(path))


def test_binary_file_fails(tmp_path):
    path = tmp_path / "binary.json"
    path.write_bytes(bytes(range(256)))
    failure(run(path))


def test_no_top_module_fails(tmp_path):
    netlist = Netlist()
    netlist.flip_flop()
    failure(run(netlist.write(tmp_path / "untopped.json", top=None)))


def test_two_top_modules_fail(tmp_path):
    netlist = Netlist()
    netlist.flip_flop()
    other = Netlist()
    other.flip_flop()
    netlist.modules["jcr_spare"] = {"attributes": {"top": TOP}, "ports": {}, "cells": other.cells,
                                    "netnames": other.netnames}
    failure(run(netlist.write(tmp_path / "two.json")))


def test_no_flip_flops_fails(tmp_path):
    netlist = Netlist()
    netlist.lut()
    failure(run(netlist.write(tmp_path / "logic.json")))


def test_flip_flops_only_outside_top_fail(tmp_path):
    netlist = Netlist()
    netlist.lut()
    other = Netlist()
    other.flip_flop()
    netlist.modules["jcr_leaf"] = {"attributes": {}, "ports": {}, "cells": other.cells,
                                   "netnames": other.netnames}
    failure(run(netlist.write(tmp_path / "leaf.json")))


def test_missing_clock_fails(tmp_path):
    netlist = Netlist()
    netlist.flip_flop()
    netlist.flip_flop(clock=None)
    failure(run(netlist.write(tmp_path / "unclocked.json")))


@pytest.mark.parametrize("pin", ["CLK", "LSR", "CE"])
def test_wide_pin_fails(tmp_path, pin):
    netlist = Netlist()
    netlist.flip_flop()
    cell = netlist.flip_flop(lsr="rst", SRMODE="ASYNC", enable="load")
    cell["connections"][pin].append(netlist.net("extra"))
    failure(run(netlist.write(tmp_path / "wide.json")))


@pytest.mark.parametrize("mode", ["CE_OVER_LSR", "SYNC", ""])
def test_unknown_srmode_fails(tmp_path, mode):
    netlist = Netlist()
    netlist.flip_flop()
    netlist.flip_flop(lsr="0", SRMODE=mode)
    failure(run(netlist.write(tmp_path / "mode.json")))
