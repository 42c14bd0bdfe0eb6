#!/usr/bin/env python3
"""Placement picture of the partition's units, with each cell coloured by the unit that reaches it first."""

import argparse
import collections
import re
import struct
import sys
import zlib

import numpy as np

COLOURS = {
    "u_lane[0]": (230, 25, 75), "u_lane[1]": (60, 180, 75), "u_lane[2]": (0, 130, 200),
    "u_direct": (245, 130, 48), "u_lane_sum": (145, 30, 180), "u_state": (70, 240, 240),
    "u_seq": (240, 50, 230), "u_hist": (128, 128, 0), "u_regs": (0, 0, 128), None: (200, 200, 200),
}
SKIPPED = ("sg13g2_fill", "sg13g2_decap", "sg13g2_tap")


def unit_of(name):
    match = re.match(r"(u_lane\[\d\]|u_[a-z_]+)\.", name.replace("\\", ""))
    return match.group(1) if match else None


def write_png(image, path):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as output:
        output.write(b"\x89PNG\r\n\x1a\n")
        output.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        output.write(chunk(b"IDAT", zlib.compress(raw, 6)))
        output.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cells")
    parser.add_argument("nets")
    parser.add_argument("picture")
    parser.add_argument("--mark", nargs="*", default=[], help="cells drawn as black squares")
    args = parser.parse_args()

    # Read the cells, named registers giving their unit
    cells = {}
    for line in open(args.cells):
        name, master, x, y, width, height = line.split()
        cells[name] = (master, int(x) / 1000, int(y) / 1000, int(width) / 1000, int(height) / 1000)
    if not cells:
        sys.exit("FAIL placement_groups: no cells in " + args.cells)
    unit = {name: unit_of(name) for name in cells}

    # Give every other cell the unit that reaches it first through the nets
    neighbours = collections.defaultdict(list)
    for line in open(args.nets):
        names = line.split()
        for name in names:
            neighbours[name].extend(names)
    front = [name for name in cells if unit[name]]
    while front:
        reached = []
        for name in front:
            for other in neighbours[name]:
                if other in unit and unit[other] is None:
                    unit[other] = unit[name]
                    reached.append(other)
        front = reached

    # Draw one pixel a micron, memories dark grey
    width = int(max(x + w for _, x, _, w, _ in cells.values())) + 2
    height = int(max(y + h for _, _, y, _, h in cells.values())) + 2
    image = np.full((height, width, 3), 255, np.uint8)
    area = collections.Counter()
    for name, (master, x, y, w, h) in cells.items():
        if master.startswith("RM_"):
            image[int(y):int(y + h), int(x):int(x + w)] = (80, 80, 80)
            continue
        if master.startswith(SKIPPED):
            continue
        image[int(y):int(y + h) + 1, int(x):int(x + w) + 1] = COLOURS.get(unit[name], (0, 0, 0))
        area[unit[name]] += w * h
    for name in args.mark:
        if name not in cells:
            sys.exit("FAIL placement_groups: no cell " + name)
        _, x, y, _, _ = cells[name]
        image[max(0, int(y) - 4):int(y) + 5, max(0, int(x) - 4):int(x) + 5] = (0, 0, 0)
    write_png(image[::-1], args.picture)

    for name, value in area.most_common():
        print(f"placement_groups: {str(name):12s} {value:10.0f} um2")
    print("placement_groups: picture in " + args.picture)


if __name__ == "__main__":
    main()
