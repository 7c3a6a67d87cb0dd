#!/usr/bin/env python3
import argparse
import csv
import re
import struct
import sys
import zlib

import numpy


def read_drops(path, supply):
    """Drop in mV of every terminal of one rail's voltage file, with its place in um."""
    points = []
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            volts = float(row["Voltage"])
            drop = supply - volts if supply > 0 else volts
            points.append((row["Instance"], float(row["X location"]), float(row["Y location"]), drop * 1000))
    if not points:
        sys.exit("%s holds no voltages" % path)
    return points


def read_macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        with open(path) as handle:
            text = handle.read()
        for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def read_layout(def_path, sizes):
    """Die size and the outline of every macro instance, in um."""
    with open(def_path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        sys.exit("%s is not a DEF with units" % def_path)
    units = float(units.group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)", text).groups()]
    macros = {}
    for name, master, x, y in re.findall(r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(\S+)\s+(\S+)\s*\)", text):
        if master in sizes:
            width, height = sizes[master]
            macros[name.replace("\\", "")] = (float(x) / units, float(y) / units, width, height)
    return die, macros


def rail_image(points, die, macros, step):
    """Worst drop in each pixel; a macro takes its own drop over its outline, and empty pixels their neighbours'."""
    columns = int(numpy.ceil((die[2] - die[0]) / step))
    rows = int(numpy.ceil((die[3] - die[1]) / step))
    image = numpy.full((rows, columns), numpy.nan)
    macro_drop = {}
    for instance, x, y, drop in points:
        if instance in macros:
            macro_drop[instance] = max(drop, macro_drop.get(instance, drop))
            continue
        column = min(columns - 1, int((x - die[0]) / step))
        row = min(rows - 1, int((y - die[1]) / step))
        if numpy.isnan(image[row, column]) or drop > image[row, column]:
            image[row, column] = drop
    for instance, drop in macro_drop.items():
        x, y, width, height = macros[instance]
        first_column = int((x - die[0]) / step)
        first_row = int((y - die[1]) / step)
        image[first_row:int(numpy.ceil((y + height - die[1]) / step)), first_column:int(numpy.ceil((x + width - die[0]) / step))] = drop

    # fill gaps from the nearest filled pixels, one ring at a time
    while numpy.isnan(image).any():
        padded = numpy.pad(image, 1, constant_values=numpy.nan)
        neighbours = numpy.stack([padded[1 + dy:rows + 1 + dy, 1 + dx:columns + 1 + dx]
                                  for dy in (-1, 0, 1) for dx in (-1, 0, 1) if dy or dx])
        with numpy.errstate(all="ignore"):
            fill = numpy.nanmax(numpy.where(numpy.isnan(neighbours), -numpy.inf, neighbours), axis=0)
        gaps = numpy.isnan(image) & numpy.isfinite(fill)
        if not gaps.any():
            break
        image[gaps] = fill[gaps]
    return numpy.flipud(image)


def colours(values, full_scale):
    """Blue at no drop through green and yellow to red at the full scale."""
    stops = numpy.array([[0, 0, 160], [0, 160, 255], [0, 200, 80], [255, 230, 0], [230, 0, 0]], dtype=float)
    position = numpy.clip(numpy.nan_to_num(values) / full_scale, 0, 1) * (len(stops) - 1)
    lower = numpy.minimum(position.astype(int), len(stops) - 2)
    share = (position - lower)[..., None]
    return (stops[lower] * (1 - share) + stops[lower + 1] * share).astype(numpy.uint8)


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Static IR drop of each rail over a block, as one PNG.")
    parser.add_argument("--ir", required=True, help="folder with NET.voltage.csv of each rail")
    parser.add_argument("--def", dest="def_path", required=True, help="the layout, for the die and the macros")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF files that give the macros' sizes")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--power", default="VDD")
    parser.add_argument("--ground", default="VSS")
    parser.add_argument("--full-scale-mv", type=float, required=True, help="drop drawn in red")
    parser.add_argument("--step", type=float, default=0.5, help="um a pixel")
    parser.add_argument("--zoom", type=int, default=2)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    die, macros = read_layout(arguments.def_path, read_macro_sizes(arguments.lef))
    panels = []
    for net, supply in ((arguments.power, arguments.supply), (arguments.ground, 0.0)):
        points = read_drops("%s/%s.voltage.csv" % (arguments.ir, net), supply)
        image = rail_image(points, die, macros, arguments.step)
        print("%s: worst %.2f mV over %d terminals" % (net, numpy.nanmax(image), len(points)))
        panels.append(colours(image, arguments.full_scale_mv))

    # power rail left, ground rail right, colour scale along the bottom
    height, width, _ = panels[0].shape
    gap = numpy.full((height, 4, 3), 255, dtype=numpy.uint8)
    picture = numpy.concatenate([panels[0], gap, panels[1]], axis=1)
    scale = colours(numpy.tile(numpy.linspace(0, arguments.full_scale_mv, picture.shape[1]), (6, 1)), arguments.full_scale_mv)
    picture = numpy.concatenate([picture, numpy.full((3, picture.shape[1], 3), 255, dtype=numpy.uint8), scale], axis=0)
    picture = picture.repeat(arguments.zoom, axis=0).repeat(arguments.zoom, axis=1)
    write_png(arguments.out, picture)


if __name__ == "__main__":
    main()
