#!/usr/bin/env python3
# ============================================================================
# congestion_map.py : picture of global-route overflow over the macros
# ============================================================================
import argparse
import re
import struct
import zlib


def macro_sizes(lef_files):
    sizes = {}
    name = None
    for path in lef_files:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*MACRO\s+(\S+)", line)
                if match:
                    name = match.group(1)
                match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
                if match and name:
                    sizes[name] = (float(match.group(1)), float(match.group(2)))
    return sizes


def read_def(path, sizes):
    die = None
    units = 1000.0
    macros = []
    in_components = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(v) for v in re.findall(r"-?\d+", line)]
                die = (numbers[2] / units, numbers[3] / units)
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = re.match(r"\s*- \S+ (\S+) .*\( (-?\d+) (-?\d+) \) (\S+)", line)
                if match and match.group(1) in sizes:
                    width, height = sizes[match.group(1)]
                    if match.group(4) in ("R90", "R270", "MXR90", "MYR90"):
                        width, height = height, width
                    x = int(match.group(2)) / units
                    y = int(match.group(3)) / units
                    macros.append((x, y, x + width, y + height))
    return die, macros


def read_overflow(path):
    cells = []
    with open(path) as handle:
        text = handle.read()
    for block in text.split("violation type:")[1:]:
        level = re.search(r"congestion:(\d+)", block)
        box = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", block)
        if level and box:
            cells.append((int(level.group(1)), *[float(v) for v in box.groups()]))
    return cells


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 6)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--scale", type=float, default=4.0, help="um per pixel")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    die, macros = read_def(args.def_file, macro_sizes(args.lef))
    width = int(die[0] / args.scale) + 1
    height = int(die[1] / args.scale) + 1
    pixels = [[(0, 0, 0)] * width for _ in range(height)]

    def paint(box, colour):
        x0, y0, x1, y1 = (int(v / args.scale) for v in box)
        for row in range(max(y0, 0), min(y1 + 1, height)):
            line = pixels[height - 1 - row]
            for column in range(max(x0, 0), min(x1 + 1, width)):
                line[column] = colour

    # macros in blue, overflow from yellow (one track short) to red
    for box in macros:
        paint(box, (60, 60, 130))
    cells = read_overflow(args.report)
    for level, *box in sorted(cells):
        paint(box, (255, max(0, 230 - 20 * level), 0))
    write_png(args.output, pixels, width, height)
    print(f"{args.output}: {len(cells)} congested gcell edges, {len(macros)} macros")


if __name__ == "__main__":
    main()
