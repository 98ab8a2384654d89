#!/usr/bin/env python3
"""Picture of global-route overflow over the floorplan: SRAMs grey, overflowing gcell edges red."""

import argparse
import json
import re
import struct
import sys
import zlib
from pathlib import Path

ENTRY = re.compile(r"violation type: (\w+) congestion\s*\n\s*srcs:[^\n]*\n\s*comment: capacity:(\d+) usage:(\d+) "
                   r"congestion:(\d+)\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")

BACKGROUND = (24, 24, 24)
CORE = (48, 48, 48)
MACRO = (150, 150, 150)
MOUTH = (70, 70, 110)
HORIZONTAL = (255, 60, 40)
VERTICAL = (255, 200, 0)


def read_report(path):
    text = Path(path).read_text()
    entries = ENTRY.findall(text)
    if text.count("violation type:") != len(entries):
        sys.exit(f"congestion_map: {path}: {text.count('violation type:')} entries, {len(entries)} parsed")
    return [(kind, int(over), tuple(float(v) for v in box)) for kind, _, _, over, *box in entries]


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(channel for pixel in pixels[row * width:(row + 1) * width] for channel in pixel)
                    for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9))
                           + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True, help="floorplan.json of flow/floorplan.py")
    parser.add_argument("--report", required=True, help="the global router's congestion report")
    parser.add_argument("--out", required=True)
    parser.add_argument("--um-per-pixel", type=float, default=3.0)
    args = parser.parse_args()

    floorplan = json.loads(Path(args.floorplan).read_text())
    entries = read_report(args.report)
    scale = args.um_per_pixel
    die = floorplan["die"]
    width = int(die[2] / scale) + 1
    height = int(die[3] / scale) + 1
    pixels = [BACKGROUND] * (width * height)

    def fill(box, colour, grow=0):
        x0, y0, x1, y1 = (int(v / scale) for v in box)
        for y in range(max(0, y0 - grow), min(height, y1 + 1 + grow)):
            row = (height - 1 - y) * width
            for x in range(max(0, x0 - grow), min(width, x1 + 1 + grow)):
                pixels[row + x] = colour

    fill(floorplan["core"], CORE)
    for mouth in floorplan["mouths"]:
        fill(mouth, MOUTH)
    for macro in floorplan["macros"]:
        fill((macro["x"], macro["y"], macro["x"] + macro["width"], macro["y"] + macro["height"]), MACRO)
    # Each overflowing edge is drawn a few pixels larger, so that single edges stay visible
    for kind, over, box in entries:
        fill(box, HORIZONTAL if kind == "Horizontal" else VERTICAL, grow=min(1 + over, 4))

    write_png(args.out, pixels, width, height)
    total = sum(over for _, over, _ in entries)
    print(f"congestion_map: {len(entries)} gcell edges over the adjusted capacity by {total} tracks, "
          f"{sum(1 for kind, _, _ in entries if kind == 'Horizontal')} of them horizontal; wrote {args.out}")


if __name__ == "__main__":
    main()
