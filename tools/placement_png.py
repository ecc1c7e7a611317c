#!/usr/bin/env python3
"""Draw an ECP5 placement as a small PNG, from a routed text configuration (tiles in use) or
from a placed nextpnr netlist (cells coloured by unit)."""
import json
import re
import struct
import sys
import zlib
from collections import Counter

TILE = re.compile(r"^\.tile R(\d+)C(\d+):(\S+)")


def read_config(path):
    usage = Counter()
    kinds = {}
    current = None
    with open(path) as handle:
        for line in handle:
            match = TILE.match(line)
            if match:
                row, column, kind = int(match.group(1)), int(match.group(2)), match.group(3)
                current = (row, column)
                kinds[current] = kind
            elif current and line.strip() and not line.startswith("."):
                usage[current] += 1
    if not kinds:
        raise SystemExit(f"placement_png: no tiles in {path}")
    return usage, kinds


def colour(kind, count):
    if count == 0:
        return (255, 255, 255)
    if kind.startswith("PLC"):
        shade = max(40, 230 - 6 * count)
        return (shade, shade, 255)
    if "EBR" in kind or "MIB_EBR" in kind:
        return (0, 160, 0)
    if "DSP" in kind:
        return (200, 120, 0)
    if "PIO" in kind or "PIC" in kind:
        return (200, 0, 0)
    return (150, 150, 150)


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(v for pixel in row for v in pixel) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


# First instance name of a cell's path, by unit
UNITS = {
    "transmit": (0, 90, 220),
    "scheduler": (220, 140, 0),
    "slip": (240, 200, 0),
    "memory": (0, 160, 60),
    "host": (150, 60, 200),
    "g_port": (200, 30, 30),
}
OTHER = (120, 120, 120)
BEL = re.compile(r"^X(\d+)/Y(\d+)/")


def read_placed(path):
    with open(path) as handle:
        design = json.load(handle)
    counts = {}
    for module in design["modules"].values():
        for name, cell in module.get("cells", {}).items():
            bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
            if not bel:
                continue
            match = BEL.match(bel)
            if not match:
                continue
            unit = name.split(".")[0].split("[")[0]
            site = (int(match.group(2)), int(match.group(1)))
            counts.setdefault(site, Counter())[unit] += 1
    if not counts:
        raise SystemExit(f"placement_png: no placed cells in {path}")
    return counts


def write_map(path, colours, sites, scale=4):
    """Colours by (row, column) on a white grid that spans every site, each site scale pixels wide."""
    rows = max(r for r, _ in sites) + 1
    columns = max(c for _, c in sites) + 1
    grid = [[(255, 255, 255)] * columns for _ in range(rows)]
    for (row, column), value in colours.items():
        grid[row][column] = value
    pixels = [[grid[r // scale][c // scale] for c in range(columns * scale)] for r in range(rows * scale)]
    write_png(path, pixels, columns * scale, rows * scale)


def draw_placed(path, out):
    counts = read_placed(path)
    colours = {site: UNITS.get(units.most_common(1)[0][0], OTHER) for site, units in counts.items()}
    write_map(out, colours, counts)


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: placement_png.py DESIGN.config|PLACED.json OUT.png")
    if sys.argv[1].endswith(".json"):
        draw_placed(sys.argv[1], sys.argv[2])
        return
    usage, kinds = read_config(sys.argv[1])
    colours = {site: colour(kind, usage[site]) for site, kind in kinds.items() if usage[site]}
    write_map(sys.argv[2], colours, kinds)


if __name__ == "__main__":
    main()
