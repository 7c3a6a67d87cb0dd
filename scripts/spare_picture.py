#!/usr/bin/env python3
"""Picture of a level's placement with its spare modules marked: hard blocks dark, other cells light, spares red,
and spares that a metal-only change put to use blue, the cells whose pins it moved green and the wires of the
nets it changed black; optionally only a window of the die."""

import argparse
import glob
import os
import re
import struct
import sys
import zlib

COLOURS = {
    "background": (255, 255, 255),
    "die": (60, 60, 60),
    "block": (150, 150, 160),
    "cell": (215, 215, 220),
    "spare": (220, 30, 30),
    "used": (30, 80, 230),
    "pin": (20, 170, 60),
    "wire": (0, 0, 0),
}


def fail(message):
    print(f"spare_picture: {message}", file=sys.stderr)
    sys.exit(2)


def read_sizes(paths):
    sizes = {}
    blocks = set()
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and macro and words[1] == "BLOCK":
                blocks.add(macro)
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes, blocks


def read_def(path):
    units = 1000
    die = None
    components = []
    section = False
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = int(words[3])
        elif words[0] == "DIEAREA":
            numbers = [int(n) for n in re.findall(r"-?\d+", line)]
            die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
        elif words[0] == "COMPONENTS":
            section = True
        elif words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
            section = False
        elif section and words[0] == "-":
            match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", line)
            if match:
                components.append((words[1].replace("\\", ""), words[2], int(match.group(1)), int(match.group(2)),
                                   match.group(3)))
    if die is None:
        fail(f"{path} has no DIEAREA")
    return units, die, components


def read_wires(path, names):
    """Straight segments of the routing of the named nets, in DEF units."""
    segments = []
    net = None
    section = False
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "NETS":
            section = True
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == "NETS":
            break
        if not section:
            continue
        if words[0] == "-":
            net = words[1].replace("\\", "")
        if net not in names:
            continue
        points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", line)
        last = None
        for x, y in points:
            x = last[0] if x == "*" and last else (int(x) if x != "*" else None)
            y = last[1] if y == "*" and last else (int(y) if y != "*" else None)
            if x is None or y is None:
                continue
            if last:
                segments.append((last[0], last[1], x, y))
            last = (x, y)
    return segments


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs or folders of LEFs")
    parser.add_argument("--spare-prefix", default=os.environ.get("SPARE_PREFIX", ""))
    parser.add_argument("--used", help="file of spares put to use, one a line")
    parser.add_argument("--pins", help="file of instances whose pins a metal-only change moved, one a line")
    parser.add_argument("--nets", help="file of nets whose wires are drawn, one a line")
    parser.add_argument("--window", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"),
                        help="the part of the die to draw, in um")
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if not args.spare_prefix:
        fail("no spare prefix")

    paths = []
    for entry in args.lef:
        paths += sorted(glob.glob(os.path.join(entry, "*.lef"))) if os.path.isdir(entry) else [entry]
    sizes, blocks = read_sizes(paths)
    units, die, components = read_def(args.def_path)
    used = set(open(args.used).read().split()) if args.used else set()
    moved = set(open(args.pins).read().split()) if args.pins else set()

    if args.window:
        die = tuple(int(value * units) for value in args.window)
    scale = args.width / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale) + 1
    pixels = [bytearray(COLOURS["background"] * args.width) for _ in range(height)]

    def fill(x0, y0, x1, y1, colour, grow=0):
        left = max(0, int((x0 - die[0]) * scale) - grow)
        right = min(args.width - 1, int((x1 - die[0]) * scale) + grow)
        top = max(0, height - 1 - int((y1 - die[1]) * scale) - grow)
        bottom = min(height - 1, height - 1 - int((y0 - die[1]) * scale) + grow)
        if left > right or top > bottom:
            return
        for row in range(top, bottom + 1):
            pixels[row][left * 3:(right + 1) * 3] = bytes(colour) * (right - left + 1)

    spare = re.compile(re.escape(args.spare_prefix) + r"\d+_")
    layers = {"block": [], "cell": [], "spare": [], "used": [], "pin": []}
    missing = set()
    for name, master, x, y, orient in components:
        if master not in sizes:
            missing.add(master)
            continue
        width, tall = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, tall = tall, width
        box = (x, y, x + width * units, y + tall * units)
        if master in blocks:
            layers["block"].append(box)
        elif re.match(r"(FILLER|DECAP|TAPCELL)", master):
            continue
        elif name in used:
            layers["used"].append(box)
        elif spare.match(name):
            layers["spare"].append(box)
        else:
            layers["cell"].append(box)
        if name in moved:
            layers["pin"].append(box)
    if missing:
        fail(f"masters in no LEF: {sorted(missing)[:5]}")
    for kind, grow in (("block", 0), ("cell", 0), ("spare", 1), ("used", 2), ("pin", 2)):
        for box in layers[kind]:
            fill(*box, COLOURS[kind], grow)
    wires = read_wires(args.def_path, set(open(args.nets).read().split())) if args.nets else []
    for x0, y0, x1, y1 in wires:
        fill(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1), COLOURS["wire"])
    for x0, y0, x1, y1 in [(die[0], die[1], die[2], die[1]), (die[0], die[3], die[2], die[3]),
                           (die[0], die[1], die[0], die[3]), (die[2], die[1], die[2], die[3])]:
        fill(x0, y0, x1, y1, COLOURS["die"])
    write_png(args.out, args.width, height, pixels)
    print(f"spare_picture: {args.out}: {len(layers['spare']) + len(layers['used'])} spares, {len(layers['used'])} used, "
          f"{len(layers['pin'])} cells with moved pins, {len(wires)} wire segments")


if __name__ == "__main__":
    main()
