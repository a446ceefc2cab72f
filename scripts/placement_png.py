#!/usr/bin/env python3
"""Draw the placement of a routed nextpnr-ecp5 JSON netlist as a small PNG.

usage: placement_png.py ROUTED_JSON OUT_PNG
"""
import json
import re
import struct
import sys
import zlib

WIDTH, HEIGHT, SCALE = 128, 96, 5
COLOURS = [
    ("partition0.cache", (31, 90, 200)),
    ("partition0.spill", (90, 160, 240)),
    ("partition0.", (150, 200, 250)),
    ("partition1.cache", (200, 50, 40)),
    ("partition1.spill", (240, 120, 90)),
    ("partition1.", (250, 180, 160)),
    ("host.", (40, 160, 60)),
]
OTHER = (120, 120, 120)
BEL = re.compile(r"X(\d+)/Y(\d+)/")


def colour(name):
    for prefix, rgb in COLOURS:
        if name.startswith(prefix):
            return rgb
    return OTHER


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(v for rgb in row for v in rgb) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main(source, target):
    design = json.load(open(source))
    top = next(iter(design["modules"].values()))
    counts = {}
    placed = 0
    for name, cell in top["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        match = BEL.match(bel)
        if not match:
            continue
        placed += 1
        key = (int(match.group(1)), int(match.group(2)))
        counts.setdefault(key, {})
        rgb = colour(name)
        counts[key][rgb] = counts[key].get(rgb, 0) + 1
    if not placed:
        print(f"{source}: no placed cells", file=sys.stderr)
        return 1

    pixels = [[(255, 255, 255)] * (WIDTH * SCALE) for _ in range(HEIGHT * SCALE)]
    for (x, y), tally in counts.items():
        rgb = max(tally, key=tally.get)
        for dy in range(SCALE - 1):
            for dx in range(SCALE - 1):
                pixels[y * SCALE + dy][x * SCALE + dx] = rgb
    write_png(target, pixels, WIDTH * SCALE, HEIGHT * SCALE)
    print(f"{target}: {placed} cells on {len(counts)} tiles")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        print(__doc__.strip(), file=sys.stderr)
        sys.exit(2)
    sys.exit(main(sys.argv[1], sys.argv[2]))
