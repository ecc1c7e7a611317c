#!/usr/bin/env python3
"""Cell counts of a synthesized yosys netlist by instance and by signal group."""
import argparse
import json
import re
import sys
from collections import defaultdict

TYPES = {"LUT4": "LUT4", "CCU2C": "CCU2C", "TRELLIS_FF": "FF", "TRELLIS_DPR16X4": "LUT RAM"}
COLUMNS = ["LUT4", "CCU2C", "FF", "LUT RAM"]

# Cells are named by yosys after the first named net found from their output, so
# the leading part up to the first cell type stands for the signal they make.
SPLIT = re.compile(r"_(LUT4|CCU2C|TRELLIS_FF|TRELLIS_DPR16X4|PFUMX|L6MUX21|DP16KD)(_|$)")


def signal_of(name):
    match = SPLIT.search(name)
    return name[:match.start()] if match else name


def instance_of(signal, depth):
    parts = signal.split(".")
    if parts[0].startswith("g_"):
        depth += 1
    return ".".join(parts[:depth]) if len(parts) > depth else "(top)"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--inside", help="instance whose signal groups are listed")
    parser.add_argument("--rows", type=int, default=30)
    args = parser.parse_args()

    module = json.load(open(args.netlist))["modules"].get(args.top)
    if module is None:
        sys.exit(f"cell_groups: no module {args.top} in {args.netlist}")

    instances = defaultdict(lambda: defaultdict(int))
    groups = defaultdict(lambda: defaultdict(int))
    totals = defaultdict(int)
    for name, cell in module["cells"].items():
        kind = TYPES.get(cell["type"])
        if kind is None:
            continue
        signal = signal_of(name)
        instances[instance_of(signal, 1)][kind] += 1
        totals[kind] += 1
        if args.inside and signal.startswith(args.inside + "."):
            rest = signal[len(args.inside) + 1:]
            group = re.sub(r"\[\d+\]$", "", rest.split(".")[0])
            groups[group][kind] += 1

    if not totals:
        sys.exit(f"cell_groups: no ECP5 cells in {args.top}; is the netlist mapped?")
    if args.inside and not groups:
        sys.exit(f"cell_groups: no cells under {args.inside}")

    def table(title, rows, limit=None):
        print(f"| {title} | " + " | ".join(COLUMNS) + " |")
        print("|---|" + "---:|" * len(COLUMNS))
        ordered = sorted(rows.items(), key=lambda item: -(item[1]["LUT4"] + 2 * item[1]["CCU2C"]))
        for key, counts in ordered[:limit]:
            print(f"| {key} | " + " | ".join(f"{counts[c]:,}" for c in COLUMNS) + " |")

    table("Instance", instances)
    print(f"| total | " + " | ".join(f"{totals[c]:,}" for c in COLUMNS) + " |")
    if args.inside:
        print()
        table(f"Group in {args.inside}", groups, args.rows)


if __name__ == "__main__":
    main()
