#!/usr/bin/env python3
"""Draw the used tiles of a routed ECP5 design from its text configuration as a small PNG."""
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


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: placement_png.py DESIGN.config OUT.png")
    usage, kinds = read_config(sys.argv[1])
    rows = max(r for r, _ in kinds) + 1
    columns = max(c for _, c in kinds) + 1
    scale = 4
    grid = [[(255, 255, 255)] * columns for _ in range(rows)]
    for (row, column), kind in kinds.items():
        if usage[(row, column)]:
            grid[row][column] = colour(kind, usage[(row, column)])
    pixels = [[grid[r // scale][c // scale] for c in range(columns * scale)] for r in range(rows * scale)]
    write_png(sys.argv[2], pixels, columns * scale, rows * scale)


if __name__ == "__main__":
    main()
