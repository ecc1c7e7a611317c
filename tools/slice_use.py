#!/usr/bin/env python3
"""How a placed nextpnr-ecp5 netlist fills the slices, and how far each unit spreads.

slice_use.py PLACED.json [--slices N] [--depth D] [--rows R]

A slice holds two LUT cells (K0, K1), two flip-flops and, in slices A to C, LUT RAM. The
count of slices with any cell in them says more about how full the die is than the LUT count,
because a flip-flop fed from routing (its M input) takes a slice place of its own unless it
finds a free one next to unrelated logic. For every unit (instance path, D levels) it prints
the cells and the box that holds the middle 80 % of them on each axis.
"""
import argparse
import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from place_sta import unit_of  # noqa: E402

SLICE_BEL = re.compile(r"X(\d+)/Y(\d+)/SLICE([A-D])\.(\w+)$")
TILE = re.compile(r"X(\d+)/Y(\d+)/")
SLICE_CELLS = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW")


def percentile(values, fraction):
    values = sorted(values)
    return values[int(fraction * (len(values) - 1))]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("placed")
    # 83,640 LUT cells of the LFE5U-85F, two to a slice
    parser.add_argument("--slices", type=int, default=41820)
    parser.add_argument("--depth", type=int, default=2)
    parser.add_argument("--rows", type=int, default=20)
    args = parser.parse_args()

    module = next(iter(json.load(open(args.placed))["modules"].values()))
    cells = module["cells"]
    driver = {}
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"][port] == "output":
                for bit in bits:
                    if isinstance(bit, int):
                        driver[bit] = name

    slot = {}
    contents = defaultdict(set)
    spread = defaultdict(list)
    for name, cell in cells.items():
        bel = cell["attributes"].get("NEXTPNR_BEL")
        if bel is None:
            sys.exit(f"slice_use: cell {name} has no location; is the netlist placed?")
        if cell["type"] in SLICE_CELLS:
            match = SLICE_BEL.match(bel)
            if match is None:
                sys.exit(f"slice_use: {cell['type']} {name} on an unknown site {bel}")
            x, y, letter, site = match.groups()
            slot[name] = (int(x), int(y), letter)
            contents[slot[name]].add(re.sub(r"\d$", "", site) if site.startswith("FF") else site)
            spread[unit_of(name, args.depth)].append((int(x), int(y)))

    # slices by what they hold
    touched = len(contents)
    print(f"slices with any cell: {touched} of {args.slices} ({100 * touched / args.slices:.1f} %)")
    kinds = Counter()
    for sites in contents.values():
        luts = sum(1 for s in sites if s in ("K0", "K1"))
        flops = "FF" in sites
        kinds[f"{luts} LUT cell{'s' if luts != 1 else ''}" + (", flip-flops" if flops else "")
              + (", LUT RAM write" if "RAMW" in sites else "")] += 1
    for kind, count in kinds.most_common():
        print(f"  {count:7d}  {kind}")

    # flip-flop inputs
    paired = routed = 0
    for name, cell in cells.items():
        if cell["type"] != "TRELLIS_FF":
            continue
        bits = cell["connections"].get("DI", [])
        source = driver.get(bits[0]) if bits and isinstance(bits[0], int) else None
        if source is not None and slot.get(source) == slot.get(name):
            paired += 1
        else:
            routed += 1
    print(f"flip-flops fed by a LUT of their own slice: {paired}, fed from routing: {routed}")

    # unit spread
    print(f"units by cells, middle 80 % box (columns, rows):")
    for unit, points in sorted(spread.items(), key=lambda kv: -len(kv[1]))[:args.rows]:
        xs = [p[0] for p in points]
        ys = [p[1] for p in points]
        x0, x1 = percentile(xs, 0.1), percentile(xs, 0.9)
        y0, y1 = percentile(ys, 0.1), percentile(ys, 0.9)
        print(f"  {len(points):7d}  x {x0:3d} to {x1:3d}  y {y0:3d} to {y1:3d}  {unit}")


if __name__ == "__main__":
    main()
