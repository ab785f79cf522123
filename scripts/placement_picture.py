#!/usr/bin/env python3
"""Placement picture from a routed nextpnr design"""

import argparse
import json
import re
import struct
import sys
import zlib

# unit colours, first match wins
GROUPS = [
    ("channel 0", r"g_channel\[0\]", (230, 60, 50)),
    ("channel 1", r"g_channel\[1\]", (60, 170, 60)),
    ("channel 2", r"g_channel\[2\]", (60, 100, 230)),
    ("memory", r"u_memory", (230, 170, 30)),
    ("host", r"u_host|u_registers", (170, 60, 200)),
    ("trace", r"u_trace", (40, 190, 200)),
    ("other", r".", (140, 140, 140)),
]
SCALE = 4


def write_png(path, width, height, rows):
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                     + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("routed", help="routed JSON written by nextpnr --write")
    parser.add_argument("png")
    args = parser.parse_args(argv)

    print(f"placement: reading {args.routed}", flush=True)
    with open(args.routed) as handle:
        design = json.load(handle)
    module = next(iter(design["modules"].values()))

    # count cells per tile and group
    counts = {}
    placed = 0
    for name, cell in module["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if not bel:
            continue
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if not match:
            continue
        x, y = int(match.group(1)), int(match.group(2))
        group = next(index for index, (_, pattern, _) in enumerate(GROUPS) if re.search(pattern, name))
        counts.setdefault((x, y), [0] * len(GROUPS))[group] += 1
        placed += 1
    if not placed:
        print("placement: no placed cells found", file=sys.stderr)
        return 1

    width = max(x for x, _ in counts) + 1
    height = max(y for _, y in counts) + 1
    image = [[255] * (3 * width * SCALE) for _ in range(height * SCALE)]
    for (x, y), per_group in counts.items():
        colour = GROUPS[max(range(len(GROUPS)), key=lambda index: per_group[index])][2]
        for row in range(y * SCALE, y * SCALE + SCALE - 1):
            for column in range(x * SCALE, x * SCALE + SCALE - 1):
                image[row][3 * column:3 * column + 3] = colour

    write_png(args.png, width * SCALE, height * SCALE, image)
    legend = ", ".join(f"{label} rgb{colour}" for label, _, colour in GROUPS)
    print(f"placement: {placed} cells on a {width} x {height} grid written to {args.png}")
    print(f"placement: colours {legend}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
