#!/usr/bin/env python3
# Congestion picture

import argparse
import re
import struct
import zlib


def read_def(path):
    units = 1000
    die = []
    blocks = []
    with open(path) as file:
        text = file.read()
    found = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if found:
        units = int(found.group(1))
    found = re.search(r"DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text)
    if found:
        die = [(int(x) / units, int(y) / units) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", found.group(1))]
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    for name, master, x, y, orient in re.findall(
            r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", section.group(1)):
        if master.startswith(("ssm_tile", "fakeram")):
            blocks.append((master, int(x) / units, int(y) / units, orient))
    return die, blocks


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as file:
            text = file.read()
        for name, width, height in re.findall(r"^MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def read_congestion(path):
    cells = []
    congestion = None
    with open(path) as file:
        for line in file:
            found = re.search(r"capacity:(\d+)\s+usage:(\d+)", line)
            if found:
                capacity, usage = int(found.group(1)), int(found.group(2))
                congestion = usage / capacity if capacity else 4.0
                continue
            found = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
            if found and congestion is not None:
                cells.append((tuple(float(v) for v in found.groups()), congestion))
                congestion = None
    return cells


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        file.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        file.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--report", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--scale", type=float, default=2.5, help="pixels per um")
    args = parser.parse_args()

    die, blocks = read_def(args.def_file)
    sizes = read_lef_sizes(args.lef)
    cells = read_congestion(args.report)
    print(f"congestion: {len(cells)} crowded gcell edges read from {args.report}")
    if not die:
        raise SystemExit("congestion: no die area in the DEF")

    die_x = max(x for x, _ in die)
    die_y = max(y for _, y in die)
    width = int(die_x * args.scale) + 1
    height = int(die_y * args.scale) + 1
    pixels = [[255, 255, 255] * width for _ in range(height)]

    def fill(x0, y0, x1, y1, colour, outline=False):
        px0, px1 = int(x0 * args.scale), min(width - 1, int(x1 * args.scale))
        py0, py1 = int(y0 * args.scale), min(height - 1, int(y1 * args.scale))
        for py in range(py0, py1 + 1):
            row = pixels[height - 1 - py]
            for px in range(px0, px1 + 1):
                if outline and py0 < py < py1 and px0 < px < px1:
                    continue
                row[3 * px:3 * px + 3] = colour

    # Draw the hard blocks grey, then the crowded gcells from yellow to red
    for master, x, y, orient in blocks:
        w, h = sizes.get(master, (0.0, 0.0))
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        fill(x, y, x + w, y + h, [200, 200, 200])
    for (x0, y0, x1, y1), ratio in sorted(cells, key=lambda cell: cell[1]):
        level = min(1.0, max(0.0, (ratio - 1.0) / 1.0))
        fill(x0, y0, x1, y1, [255, int(220 * (1.0 - level)), 0])
    for master, x, y, orient in blocks:
        w, h = sizes.get(master, (0.0, 0.0))
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        fill(x, y, x + w, y + h, [90, 90, 90], outline=True)

    # Draw the die's edge
    for (x0, y0), (x1, y1) in zip(die, die[1:] + die[:1]):
        fill(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1), [0, 0, 0])
    write_png(args.png, width, height, pixels)
    worst = max((ratio for _, ratio in cells), default=0.0)
    print(f"congestion: wrote {args.png}, {width} x {height} pixels, worst usage {100 * worst:.0f}% of capacity")


if __name__ == "__main__":
    main()
