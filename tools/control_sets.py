#!/usr/bin/env python3
"""Flip-flop control sets of a synthesized netlist: control_sets.py NETLIST.json

The eight flip-flops of an ECP5 logic tile share one clock and one LSR signal, and the two
of a slice share one clock enable, so every distinct clock and LSR pair claims whole tiles
of its own. A synchronous set or reset on LSR makes such a pair out of a condition that
often holds for a handful of registers, and at this design's size those pairs left the
placer's legaliser with no tile to put some flip-flops in (Floorplan, "Control
sets"). Synthesis therefore builds every synchronous set and reset in LUT logic.

The check fails on any flip-flop whose LSR is driven by a signal and set to the
synchronous mode, on a netlist without flip-flops, and on a cell it cannot read. It prints
the number of clock and LSR pairs and the fewest tiles they fill when every tile and slice
is packed full.
"""
import argparse
import json
import math
import sys
from collections import Counter, defaultdict

TILE_FFS = 8
SLICE_FFS = 2


def fail(message):
    print(f"control_sets: FAIL {message}")
    sys.exit(1)


def net_names(module):
    names = {}
    for name, net in module.get("netnames", {}).items():
        bits = net["bits"]
        for index, bit in enumerate(bits):
            if not isinstance(bit, int):
                continue
            label = name if len(bits) == 1 else f"{name}[{index}]"
            known = names.get(bit)
            if known is None or (known.startswith("$") and not label.startswith("$")) \
                    or (known.startswith("$") == label.startswith("$") and len(label) < len(known)):
                names[bit] = label
    return names


def is_set(value):
    """Yosys writes an attribute as a binary string or as a number."""
    if isinstance(value, str):
        return value.strip("0") != ""
    return bool(value)


def pin(cell, name, cell_name):
    bits = cell["connections"].get(name)
    if bits is None:
        return None
    if len(bits) != 1:
        fail(f"{cell_name}: pin {name} has {len(bits)} bits")
    return bits[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    args = parser.parse_args()
    try:
        with open(args.netlist) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {args.netlist}: {error}")
    modules = design.get("modules") if isinstance(design, dict) else None
    if not isinstance(modules, dict):
        fail(f"{args.netlist} has no module table")
    tops = [m for m in modules.values() if isinstance(m, dict) and is_set(m.get("attributes", {}).get("top"))]
    if len(tops) != 1:
        fail(f"{args.netlist} has {len(tops)} top modules")
    module = tops[0]
    names = net_names(module)

    pairs = defaultdict(Counter)
    synchronous = []
    flops = 0
    cells = module.get("cells", {})
    if not isinstance(cells, dict):
        fail(f"{args.netlist}: the top module's cells are not a table")
    for cell_name, cell in cells.items():
        if not isinstance(cell, dict) or "type" not in cell or not isinstance(cell.get("connections"), dict):
            fail(f"{cell_name}: no type or connections")
        if cell["type"] != "TRELLIS_FF":
            continue
        flops += 1
        clock = pin(cell, "CLK", cell_name)
        lsr = pin(cell, "LSR", cell_name)
        enable = pin(cell, "CE", cell_name)
        if clock is None:
            fail(f"{cell_name} has no clock")
        params = cell.get("parameters", {})
        mode = params.get("SRMODE", "LSR_OVER_CE")
        if mode not in ("LSR_OVER_CE", "ASYNC"):
            fail(f"{cell_name} has SRMODE {mode}")
        driven = isinstance(lsr, int)
        if driven and mode != "ASYNC":
            synchronous.append((names.get(lsr, str(lsr)), cell_name))
        # nextpnr compares the asynchronous mode of every flip-flop in a tile, whatever drives LSR
        key = (clock, lsr if driven else "-", mode, params.get("CLKMUX", "CLK"), params.get("LSRMUX", "LSR"))
        slice_key = (enable, params.get("CEMUX", "CE"), params.get("GSR", "ENABLED"))
        pairs[key][slice_key] += 1
    if flops == 0:
        fail(f"{args.netlist} has no TRELLIS_FF cells")

    tiles = 0
    for enables in pairs.values():
        slices = sum(math.ceil(count / SLICE_FFS) for count in enables.values())
        tiles += math.ceil(slices / (TILE_FFS // SLICE_FFS))
    print(f"control_sets: {flops} flip-flops in {len(pairs)} clock and LSR pairs, "
          f"at least {tiles} tiles")
    if synchronous:
        signals = Counter(signal for signal, _ in synchronous)
        for signal, count in signals.most_common(10):
            print(f"  {count:6d}  {signal}")
        fail(f"{len(synchronous)} flip-flops take a synchronous set or reset on LSR "
             f"from {len(signals)} signals")
    print("control_sets: pass")


if __name__ == "__main__":
    main()
