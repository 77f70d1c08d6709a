#!/usr/bin/env python3
"""Congestion map of a global route, drawn over the level's macros.

Reads the DEF (die, macros, rows) and the router's congestion report, and
writes a PNG in which each overflowing gcell is shaded by its overflow in
tracks: horizontal overflow in red, vertical in blue, both in magenta.
"""

import argparse
import re
import struct
import zlib


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path, sizes):
    units = 1000.0
    die = None
    macros = []
    rows = []
    with open(path) as def_file:
        text = def_file.read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if match:
        units = float(match.group(1))
    match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    die = [float(value) / units for value in match.groups()]
    for row in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y = float(row.group(1)) / units, float(row.group(2)) / units
        count, step = int(row.group(4)), float(row.group(6)) / units
        rows.append((x, y, x + count * step, y + 0.27))
    components = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
    for component in re.finditer(r"- (\S+) (\S+).*?(?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", components, re.S):
        master = component.group(2)
        if master not in sizes:
            continue
        width, height = sizes[master]
        if component.group(5) in ("R90", "R270", "MXR90", "MYR90"):
            width, height = height, width
        x, y = float(component.group(3)) / units, float(component.group(4)) / units
        macros.append((x, y, x + width, y + height))
    return die, macros, rows


def read_congestion(path):
    cells = []
    pattern = re.compile(
        r"violation type: (\w+) congestion.*?congestion:(\d+)\s+"
        r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", re.S)
    with open(path) as report:
        for match in pattern.finditer(report.read()):
            kind = match.group(1)[0]
            overflow = int(match.group(2))
            box = tuple(float(value) for value in match.group(3, 4, 5, 6))
            cells.append((kind, overflow, box))
    return cells


def stacks(macros, max_gap):
    """Macros joined with those stacked on them across a gap of at most
    max_gap, as boxes."""
    boxes = [list(m) for m in macros]
    joined = True
    while joined:
        joined = False
        for a in boxes:
            for b in boxes:
                if a is not b and a[0] < b[2] and b[0] < a[2] and -max_gap <= b[1] - a[3] <= max_gap:
                    a[:] = [min(a[0], b[0]), min(a[1], b[1]), max(a[2], b[2]), max(a[3], b[3])]
                    boxes.remove(b)
                    joined = True
                    break
            if joined:
                break
    return boxes


def region_of(box, macros, reach=25.0, max_gap=6.0):
    """Where a gcell lies: over a macro, in the gap between two macros stacked
    in a column, in a channel between macros that face each other within
    reach, or elsewhere. The slice's gaps are 4.32 um and its channels
    18 um or more, so a gap of up to 6 um is taken as a macro gap."""
    x = (box[0] + box[2]) / 2
    y = (box[1] + box[3]) / 2
    if any(m[0] <= x <= m[2] and m[1] <= y <= m[3] for m in macros):
        return "over macros"
    column = [m for m in macros if m[0] <= x <= m[2]]
    if any(m[3] <= y for m in column) and any(m[1] >= y for m in column):
        below = max(m[3] for m in column if m[3] <= y)
        above = min(m[1] for m in column if m[1] >= y)
        if above - below <= max_gap:
            return "macro gaps"
    beside = [m for m in stacks(macros, max_gap) if m[1] <= y <= m[3]]
    if any(x - reach <= m[2] <= x for m in beside) and any(x <= m[0] <= x + reach for m in beside):
        return "channels"
    return "elsewhere"


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        png.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--report", required=True)
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    die, macros, rows = read_def(args.def_file, read_lef_sizes(args.lef))
    cells = read_congestion(args.report)
    scale = args.width / (die[2] - die[0])
    width = args.width
    height = int((die[3] - die[1]) * scale) + 1
    pixels = bytearray([24, 24, 24] * width * height)

    def fill(box, colour, blend=1.0):
        x0 = max(0, int((box[0] - die[0]) * scale))
        x1 = min(width, max(x0 + 1, int((box[2] - die[0]) * scale)))
        y0 = max(0, int((die[3] - box[3]) * scale))
        y1 = min(height, max(y0 + 1, int((die[3] - box[1]) * scale)))
        for y in range(y0, y1):
            for x in range(x0, x1):
                index = (y * width + x) * 3
                for channel in range(3):
                    old = pixels[index + channel]
                    pixels[index + channel] = int(old + (colour[channel] - old) * blend)

    for row in rows:
        fill(row, (56, 56, 56))
    for macro in macros:
        fill(macro, (150, 170, 120))

    worst = max([overflow for _, overflow, _ in cells] + [1])
    shade = {}
    for kind, overflow, box in cells:
        key = box
        horizontal, vertical = shade.get(key, (0, 0))
        if kind == "H":
            horizontal += overflow
        else:
            vertical += overflow
        shade[key] = (horizontal, vertical)
    for box, (horizontal, vertical) in shade.items():
        level = min(1.0, 0.35 + 0.65 * max(horizontal, vertical) / worst)
        colour = (255 if horizontal else 40, 40, 255 if vertical else 40)
        fill(box, colour, level)

    write_png(args.output, width, height, pixels)
    total = sum(overflow for _, overflow, _ in cells)
    print(f"congestion map: {len(shade)} gcells over capacity, {total} tracks of overflow, worst {worst}")
    regions = {}
    for _, overflow, box in cells:
        region = region_of(box, macros)
        regions[region] = regions.get(region, 0) + overflow
    print("congestion map: overflow by region: " + ", ".join(
        f"{region} {regions.get(region, 0)}" for region in ("channels", "macro gaps", "over macros", "elsewhere")))


if __name__ == "__main__":
    main()
