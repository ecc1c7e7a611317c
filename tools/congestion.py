#!/usr/bin/env python3
"""Summary of router2 congestion heatmaps: congestion.py PREFIX ITERATION."""
import ast
import csv
import sys
from pathlib import Path


def floorplan_regions():
    # The regions are read from the floorplan script, which runs inside nextpnr and can't be imported
    path = Path(__file__).resolve().parent.parent / "flow" / "floorplan.py"
    for node in ast.parse(path.read_text()).body:
        if isinstance(node, ast.Assign) and any(getattr(target, "id", "") == "REGIONS" for target in node.targets):
            return ast.literal_eval(node.value)
    raise SystemExit(f"congestion: no REGIONS in {path}")


GENERAL = ("H00", "V00", "H01", "V01", "H02", "V02", "H06", "V06")


def read_grid(path):
    # One line a column x, one field a row y
    columns = []
    with open(path) as handle:
        for line in csv.reader(handle):
            fields = [field for field in line if field != ""]
            if fields:
                columns.append([int(field) for field in fields])
    if not columns:
        raise SystemExit(f"congestion: {path} is empty")
    return columns


def read_wire_types(path):
    # wire type, then counts of wires bound to 0, 1, 2, ... nets
    counts = {}
    with open(path) as handle:
        for line in csv.reader(handle):
            if not line or line[0] == "type":
                continue
            counts[line[0].replace("WIRE_TYPE_", "")] = [int(field) for field in line[1:] if field != ""]
    missing = [kind for kind in GENERAL if kind not in counts]
    if missing:
        raise SystemExit(f"congestion: {path} lacks wire types {', '.join(missing)}")
    return counts


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: congestion.py PREFIX ITERATION")
    prefix, iteration = sys.argv[1], sys.argv[2]
    grid = read_grid(f"{prefix}_congestion_by_coordinate_{iteration}.csv")
    types = read_wire_types(f"{prefix}_congestion_by_wiretype_{iteration}.csv")

    total = sum(map(sum, grid))
    print(f"iteration {iteration}: {total} overused wire uses")

    print("general routing, used and overused:")
    for kind in GENERAL:
        bound = types[kind]
        wires = sum(bound)
        used = sum(bound[1:])
        over = sum(bound[2:])
        print(f"  {kind}  {used:7d} of {wires:7d} ({100 * used / wires:4.1f} %), {over:6d} overused")

    print("overuse by region (regions overlap):")
    for name, (x0, y0, x1, y1) in floorplan_regions().items():
        inside = sum(grid[x][y] for x in range(x0, min(x1 + 1, len(grid)))
                     for y in range(y0, min(y1 + 1, len(grid[x]))))
        print(f"  {name:12s} {inside:7d} ({100 * inside / max(total, 1):4.1f} %)")

    print("overuse by band of eight rows:")
    height = max(len(column) for column in grid)
    for y0 in range(0, height, 8):
        band = sum(column[y] for column in grid for y in range(y0, min(y0 + 8, len(column))))
        print(f"  rows {y0:2d}-{y0 + 7:2d} {band:7d}")


if __name__ == "__main__":
    main()
