#!/usr/bin/env python3
"""Registers that synthesis merged across the copies of a generate block.

copy_merge.py NETLIST.json

When every copy of a generate block (g_port[0] to g_port[3], say) registers the
same value, opt_merge keeps one of the registers and lets it drive all the
copies, which may lie a die apart. Such a register is found by its sinks: it
lies in one copy and drives a flip-flop or memory of the same name, indices
aside, in its own copy and in another copy of the same block. A copy that reads
a peer's register for a purpose of its own drives differently named sinks and
passes. Only flip-flops named after their own output and memories are
compared, because yosys may name any other cell after a net nearby.

Exit status 0 when no register is merged, 1 when one is or the netlist cannot
be read.
"""
import argparse
import json
import re
import sys
from collections import defaultdict

from reset_fanout import SUFFIX

REGISTERS = {"TRELLIS_FF", "TRELLIS_DPR16X4", "DP16KD", "OFS1P3DX", "OFS1P3BX", "IFS1P3DX", "IFS1P3BX"}
GENERATE = re.compile(r"^(g_\w+)\[(\d+)\]$")
OWN_Q = re.compile(r"_TRELLIS_FF_Q(_\d+)?$")


def plain(name):
    """A register's or memory's own name, or None when the cell is named after another net.

    A flip-flop named after its own output ends in _TRELLIS_FF_Q; one named
    after a net further on (..._LUT4_Z_..._TRELLIS_FF_CE) says nothing of its
    place, as yosys takes the name of any net nearby.
    """
    if "$" in name:
        return None
    stripped = OWN_Q.sub("", name)
    if SUFFIX.search(stripped):
        return None
    return stripped


def copy_of(name):
    """(scope of the first generate copy, its index, the rest of the name) or None."""
    parts = name.split(".")
    for position, part in enumerate(parts[:-1]):
        match = GENERATE.match(part)
        if match:
            scope = ".".join(parts[:position] + [match.group(1)])
            return scope, int(match.group(2)), ".".join(parts[position + 1:])
    return None


def role(rest):
    """A sink's name inside its copy, without indices and memory bit positions."""
    rest = re.sub(r"\[\d+\]", "", rest)
    return re.sub(r"(\.\d+)+$", "", rest)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    args = parser.parse_args()
    try:
        with open(args.netlist) as handle:
            design = json.load(handle)
        modules = design["modules"]
    except (OSError, ValueError, KeyError) as error:
        print(f"copy_merge: cannot read {args.netlist}: {error}")
        return 1
    top = next((name for name, module in modules.items() if module.get("attributes", {}).get("top")), None)
    if top is None:
        print(f"copy_merge: no top module in {args.netlist}")
        return 1
    cells = modules[top]["cells"]

    sinks = defaultdict(list)
    flip_flops = []
    for name, cell in cells.items():
        directions = cell.get("port_directions", {})
        if cell["type"] in REGISTERS:
            for port, bits in cell["connections"].items():
                if directions.get(port) == "input":
                    for bit in bits:
                        if isinstance(bit, int):
                            sinks[bit].append(name)
        if cell["type"] == "TRELLIS_FF":
            q = cell["connections"].get("Q")
            if not q or len(q) != 1:
                print(f"copy_merge: {name} has no single Q connection")
                return 1
            flip_flops.append((name, q[0]))
    if not flip_flops:
        print(f"copy_merge: no flip-flops in {top}")
        return 1

    merged = defaultdict(lambda: [0, set()])
    for name, q in flip_flops:
        own_name = plain(name)
        own = copy_of(own_name) if own_name else None
        if own is None or not isinstance(q, int):
            continue
        indices = defaultdict(set)
        for sink in sinks.get(q, []):
            sink_name = plain(sink)
            where = copy_of(sink_name) if sink_name else None
            if where is not None and where[0] == own[0]:
                indices[role(where[2])].add(where[1])
        for sink_role, seen in indices.items():
            if own[1] in seen and len(seen) > 1:
                register = re.sub(r"\[\d+\]$", "", own_name)
                merged[register][0] += 1
                merged[register][1].update(f"{own[0]}[{i}].{sink_role}" for i in seen if i != own[1])
                break

    for register, (count, others) in sorted(merged.items()):
        shown = ", ".join(sorted(others)[:3])
        print(f"copy_merge: {register}: {count} flip-flops also drive {shown}")
    print(f"copy_merge: {len(flip_flops)} flip-flops read, {len(merged)} merged across copies")
    if merged:
        print("copy_merge: FAIL")
        return 1
    print("copy_merge: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
