#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db
import klayout.lay as lay

COLOURS = {
    "spine_lanes": 0xE41A1C,
    "slice_returns": 0x377EB8,
    "resets_scan_enable": 0xFF7F00,
    "gate_enables": 0xF781BF,
    "scan_links": 0x4DAF4A,
    "clock": 0x000000,
    "lane_inputs": 0x984EA3,
    "fetch_outputs": 0xA65628,
    "slice_feeds": 0x00CED1,
    "other": 0x999999,
}


def main():
    parser = argparse.ArgumentParser(description="picture of the top's repeaters, coloured by the net they sit on")
    parser.add_argument("buffers", help="list written by buffer_classes.tcl")
    parser.add_argument("image", help="PNG to write")
    parser.add_argument("--repair", action="append", help="draw only repeaters of this repair (repeatable)")
    parser.add_argument("--width", type=int, default=2400)
    parser.add_argument("--dot-um", type=float, default=1.2)
    args = parser.parse_args()

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("acrux_rsb")
    outline = layout.layer(1, 0)
    slices = layout.layer(2, 0)
    legend = layout.layer(3, 0)
    dots = {name: layout.layer(10 + index, 0) for index, name in enumerate(COLOURS)}

    die = None
    half = args.dot_um / 2
    counts = dict.fromkeys(COLOURS, 0)
    with open(args.buffers) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "DIE":
                die = [float(v) for v in fields[1:5]]
                top.shapes(outline).insert(db.DBox(*die))
            elif fields[0] == "SLICE":
                top.shapes(slices).insert(db.DBox(*[float(v) for v in fields[2:6]]))
                top.shapes(legend).insert(db.DText(fields[1], db.DTrans(float(fields[2]) + 2, float(fields[3]) + 2)))
            elif fields[0] == "BUFFER":
                name, master, repair, net, place, x, y, area = fields[1:9]
                if args.repair and repair not in args.repair:
                    continue
                if net not in dots:
                    raise ValueError("unknown net class %s in %s" % (net, args.buffers))
                x, y = float(x), float(y)
                top.shapes(dots[net]).insert(db.DBox(x - half, y - half, x + half, y + half))
                counts[net] += 1
    if die is None:
        raise ValueError("%s has no DIE line" % args.buffers)

    # legend below the outline
    columns = (len(COLOURS) + 1) // 2
    step = (die[2] - die[0]) / columns
    for index, name in enumerate(COLOURS):
        x = die[0] + (index % columns) * step
        y = die[1] - 10 - 9 * (index // columns)
        top.shapes(dots[name]).insert(db.DBox(x, y, x + 6, y + 6))
        top.shapes(legend).insert(db.DText("%s %d" % (name, counts[name]), db.DTrans(x + 8, y + 1)))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-color", "#000000")
    view.set_config("default-text-size", "3")
    view.set_config("text-font", "1")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.select_cell(view.cellview(index).layout().cell("acrux_rsb").cell_index(), index)

    def add_layer(layer_index, fill, frame, dither):
        node = lay.LayerPropertiesNode()
        info = layout.get_info(layer_index)
        node.source = "%d/%d@%d" % (info.layer, info.datatype, index + 1)
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = dither
        view.insert_layer(view.end_layers(), node)

    add_layer(slices, 0xDDDDDD, 0x808080, 0)
    add_layer(outline, 0xFFFFFF, 0x000000, 1)
    add_layer(legend, 0x000000, 0x000000, 0)
    for name in reversed(list(COLOURS)):
        add_layer(dots[name], COLOURS[name], COLOURS[name], 0)
    view.max_hier()
    view.zoom_box(db.DBox(die[0] - 5, die[1] - 22, die[2] + 5, die[3] + 5))
    height = int(args.width * (die[3] - die[1] + 27) / (die[2] - die[0] + 10))
    view.save_image(args.image, args.width, height)
    print("IMAGE %s %s" % (args.image, " ".join("%s=%d" % item for item in counts.items())))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print("buffer image: %s" % error, file=sys.stderr)
        sys.exit(2)
