#!/usr/bin/env python3
"""Compare the per-unit cell counts that flow/unit_size.sh keeps for two commits."""

import argparse
import re
import sys
from pathlib import Path

UNITS = ("tx_top", "sched_top", "slip_loop", "rx_port")
CELLS = ("LUT4", "CCU2C", "TRELLIS_DPR16X4", "TRELLIS_FF", "DP16KD")

# LUT positions taken: a carry cell fills two, a 16x4 LUT RAM four
WEIGHTS = {"LUT4": 1, "CCU2C": 2, "TRELLIS_DPR16X4": 4}


class SizeError(Exception):
    pass


def read_stat(path, top):
    try:
        text = path.read_text(encoding="utf-8")
    except OSError as error:
        raise SizeError(f"{path}: {error.strerror}") from None
    heading = text.rfind(f"=== {top} ===")
    if heading < 0:
        raise SizeError(f"{path}: no statistics of {top}")
    counts = {name: 0 for name in CELLS}
    cells_seen = False
    for line in text[heading:].splitlines()[1:]:
        if line.startswith("==="):
            break
        match = re.fullmatch(r"\s+(\d+)\s+(\S+)", line)
        if not match:
            continue
        number, name = int(match.group(1)), match.group(2)
        if name == "cells":
            cells_seen = True
        elif name in counts:
            counts[name] = number
    if not cells_seen:
        raise SizeError(f"{path}: statistics of {top} have no cell count")
    counts["LUT positions"] = sum(counts[name] * weight for name, weight in WEIGHTS.items())
    return counts


def read_dir(folder):
    return {top: read_stat(Path(folder) / f"{top}.stat", top) for top in UNITS}


def table(before, after):
    columns = ("LUT positions",) + CELLS
    lines = ["| Unit | " + " | ".join(columns) + " |", "|---" * (len(columns) + 1) + "|"]
    total = {name: 0 for name in columns}
    for top in UNITS:
        cells = []
        for name in columns:
            change = after[top][name] - before[top][name]
            total[name] += change
            cells.append(f"{before[top][name]:,} to {after[top][name]:,} ({change:+,})")
        lines.append(f"| {top} | " + " | ".join(cells) + " |")
    lines.append("| change | " + " | ".join(f"{total[name]:+,}" for name in columns) + " |")
    return "\n".join(lines), total


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    args = parser.parse_args(argv)
    try:
        text, _ = table(read_dir(args.before), read_dir(args.after))
    except SizeError as error:
        print(f"unit_size: {error}", file=sys.stderr)
        return 1
    print(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
