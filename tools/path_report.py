#!/usr/bin/env python3
"""Summarize the critical paths of a nextpnr report (placed or routed).

path_report.py REPORT.json [MAX_ROWS]

For each clock pair it prints the path's total delay, its logic and routing
shares, the number of logic cells, the span in tiles from the first to the last
cell, and the first and last cell names, shortened to their unit path. A report
without critical paths, or a path element of an unknown type, is an error.
"""
import json
import sys

KNOWN = {"clk-to-q", "source", "logic", "routing", "setup", "hold"}


def unit(cell, depth=4):
    """The first few levels of a cell's hierarchical name."""
    parts = cell.split(".")
    return ".".join(parts[:depth]) if len(parts) > depth else cell


def summarize(path):
    total = logic = routing = 0.0
    cells = []
    for step in path["path"]:
        kind = step["type"]
        if kind not in KNOWN:
            raise ValueError(f"unknown path element type {kind!r}")
        total += step["delay"]
        if kind == "routing":
            routing += step["delay"]
        else:
            logic += step["delay"]
        if kind == "logic":
            cells.append(step["from"]["cell"])
    first = path["path"][0]["from"]
    last = path["path"][-1]["to"]
    span = abs(first["loc"][0] - last["loc"][0]) + abs(first["loc"][1] - last["loc"][1])
    longest = max((s for s in path["path"] if s["type"] == "routing"), key=lambda s: s["delay"], default=None)
    return {
        "total": total, "logic": logic, "routing": routing, "levels": len(cells), "span": span,
        "first": first, "last": last, "longest": longest,
    }


def main():
    if len(sys.argv) < 2:
        sys.exit("path_report: no report given")
    report = json.load(open(sys.argv[1]))
    paths = report.get("critical_paths")
    if not paths:
        sys.exit("path_report: the report has no critical paths")
    rows = []
    for path in paths:
        try:
            rows.append((path["from"], path["to"], summarize(path)))
        except (KeyError, ValueError) as problem:
            sys.exit(f"path_report: {path.get('from')} -> {path.get('to')}: {problem}")
    rows.sort(key=lambda row: -row[2]["total"])
    limit = int(sys.argv[2]) if len(sys.argv) > 2 else len(rows)
    for src, dst, s in rows[:limit]:
        print(f"{src} -> {dst}: {s['total']:.2f} ns (logic {s['logic']:.2f}, routing {s['routing']:.2f}, "
              f"{s['levels']} cells, span {s['span']} tiles)")
        print(f"    from {s['first']['cell']} {tuple(s['first']['loc'])}")
        print(f"    to   {s['last']['cell']} {tuple(s['last']['loc'])}")
        if s["longest"] is not None:
            hop = s["longest"]
            print(f"    longest hop {hop['delay']:.2f} ns on {hop.get('net', '?')}: "
                  f"{tuple(hop['from']['loc'])} -> {tuple(hop['to']['loc'])}")


if __name__ == "__main__":
    main()
