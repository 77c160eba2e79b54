#!/usr/bin/env python3
# ===========================================================================
# placement_png.py : picture of shell and core cells on the device
# ===========================================================================

import argparse
import json
import os
import re
import struct
import sys
import zlib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "flow"))
from cell_keys import is_core, is_shell  # noqa: E402

COLUMNS, ROWS = 127, 96
SCALE = 6
MARGIN = 19

BACKGROUND = (24, 24, 28)
EMPTY = (52, 52, 58)
SHELL = (235, 140, 40)
CORE = (60, 140, 235)
OTHER = (230, 230, 230)
# per-port units of the core, with --ports
PORT_COLOURS = [(230, 70, 70), (240, 200, 60), (90, 200, 90), (70, 200, 210),
                (150, 110, 230), (230, 110, 190), (160, 120, 70), (250, 250, 250)]
PORT_UNIT = re.compile(r"u_core\.g_port\[(\d)\]\.")

# Logic tiles hold 8 LUTs and 8 flip-flops.
TILE_CAPACITY = 16
LOGIC = {"TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW"}


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                     + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def blend(base, colour, share):
    share = max(0.0, min(1.0, share))
    return tuple(int(b + (c - b) * share) for b, c in zip(base, colour))


def main():
    parser = argparse.ArgumentParser(description="Draw a placement dump as a PNG.")
    parser.add_argument("placement")
    parser.add_argument("png")
    parser.add_argument("--ports", action="store_true",
                        help="colour each port's guard, parser, access check, shaper and editor")
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.placement):
        print("placement_png: ERROR: %s not found" % arguments.placement)
        return 1
    with open(arguments.placement) as handle:
        dump = json.load(handle)

    tiles = {}
    for entry in dump.values():
        match = re.match(r"X(\d+)/Y(\d+)/", entry.get("bel") or "")
        if not match:
            continue
        tile = tiles.setdefault((int(match.group(1)), int(match.group(2))),
                                {"shell": 0, "core": 0, "other": 0, "logic": 0, "ports": [0] * 8})
        key = entry.get("key") or ""
        part = "shell" if is_shell(key) else "core" if is_core(key) else "other"
        port = PORT_UNIT.search(key) if arguments.ports else None
        if port is not None:
            tile["ports"][int(port.group(1))] += 1
        tile[part] += 1
        if entry["type"] in LOGIC:
            tile["logic"] += 1

    width = COLUMNS * SCALE + 2 * MARGIN
    height = ROWS * SCALE + 2 * MARGIN
    pixels = bytearray(BACKGROUND * (width * height))
    for x in range(COLUMNS):
        for y in range(ROWS):
            tile = tiles.get((x, y))
            if tile is None:
                colour = EMPTY
            else:
                total = tile["shell"] + tile["core"] + tile["other"]
                if tile["shell"] >= tile["core"] and tile["shell"] >= tile["other"]:
                    colour = SHELL
                elif tile["core"] >= tile["other"]:
                    colour = CORE
                    if max(tile["ports"]) * 2 > tile["core"]:
                        colour = PORT_COLOURS[tile["ports"].index(max(tile["ports"]))]
                else:
                    colour = OTHER
                share = 0.35 + 0.65 * min(1.0, total / float(TILE_CAPACITY))
                colour = blend(EMPTY, colour, share)
            for dy in range(SCALE - 1):
                row = MARGIN + y * SCALE + dy
                start = (row * width + MARGIN + x * SCALE) * 3
                pixels[start:start + (SCALE - 1) * 3] = bytes(colour) * (SCALE - 1)

    write_png(arguments.png, width, height, pixels)
    counts = {part: sum(t[part] for t in tiles.values()) for part in ("shell", "core", "other")}
    print("placement_png: %s, %d shell, %d core and %d other cells"
          % (arguments.png, counts["shell"], counts["core"], counts["other"]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
