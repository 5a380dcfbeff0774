#!/usr/bin/env python3
"""Draw the placed cells of a nextpnr design as a small PNG, coloured by unit."""
import json
import re
import struct
import sys
import zlib

WIDTH, HEIGHT = 128, 96          # LFE5U-85F tile grid
SCALE = 4

COLOURS = [
    ("storage[0].engines", (230, 80, 60)), ("storage[1].engines", (240, 160, 40)),
    ("storage[2].engines", (80, 170, 70)), ("storage[3].engines", (60, 120, 220)),
    ("storage[0]", (150, 60, 50)), ("storage[1]", (160, 110, 30)),
    ("storage[2]", (50, 110, 45)), ("storage[3]", (40, 80, 150)),
    ("output_side", (170, 70, 200)), ("transmit", (120, 40, 140)),
    ("registers", (90, 90, 90)), ("clocks", (0, 0, 0)),
]


def colour_of(name):
    for prefix, colour in COLOURS:
        if name.startswith(prefix) or name.startswith("\\" + prefix):
            return colour
    return (200, 200, 200)


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(c for pixel in row for c in pixel) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main(argv):
    if len(argv) != 3:
        print("usage: placement_png.py PLACED_JSON OUT_PNG")
        return 2
    design = json.load(open(argv[1], encoding="utf-8"))
    module = next(iter(design["modules"].values()))
    pixels = [[(255, 255, 255)] * (WIDTH * SCALE) for _ in range(HEIGHT * SCALE)]
    placed = 0
    for name, cell in module["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        match = re.match(r"X(\d+)/Y(\d+)/(\w+)", bel)
        if not match:
            continue
        x, y = int(match.group(1)), int(match.group(2))
        slot = ord(match.group(3)[-1]) % 4 if match.group(3).startswith("SLICE") else 0
        px, py = x * SCALE + slot % 2 * 2, y * SCALE + slot // 2 * 2
        for dy in range(2):
            for dx in range(2):
                if py + dy < HEIGHT * SCALE and px + dx < WIDTH * SCALE:
                    pixels[py + dy][px + dx] = colour_of(name)
        placed += 1
    if not placed:
        print(f"placement_png: no placed cell in {argv[1]}")
        return 1
    write_png(argv[2], pixels, WIDTH * SCALE, HEIGHT * SCALE)
    print(f"placement_png: {placed} cells drawn into {argv[2]}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
