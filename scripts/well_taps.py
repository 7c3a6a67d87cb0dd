import argparse
import sys

import klayout.db as kdb


def fail(message):
    print(f"WELLS ERROR {message}")
    sys.exit(2)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--tap", action="append", required=True, help="name of a tap cell; may repeat")
    parser.add_argument("--nwell", default="1/0", help="layer/datatype of the n-well")
    parser.add_argument("--key", required=True)
    parser.add_argument("--show", type=int, default=5)
    args = parser.parse_args()

    layout = kdb.Layout()
    try:
        layout.read(args.gds)
    except Exception as error:
        fail(f"cannot read {args.gds}: {error}")
    top = layout.cell(args.top)
    if top is None:
        fail(f"{args.gds} has no cell {args.top}")

    layer, datatype = (int(part) for part in args.nwell.split("/"))
    nwell_index = layout.find_layer(layer, datatype)
    if nwell_index is None:
        fail(f"{args.gds} has no layer {args.nwell}")
    wells = kdb.Region(top.begin_shapes_rec(nwell_index)).merged()
    if wells.is_empty():
        fail("no n-well in the layout")

    # each placed tap cell, at any depth, as its outline in the top's coordinates
    taps = kdb.Region()
    tap_cells = [layout.cell(name) for name in args.tap if layout.cell(name) is not None]
    if not tap_cells:
        fail(f"none of the tap cells {', '.join(args.tap)} is in the layout")
    count = 0
    for tap in tap_cells:
        box = tap.bbox()
        iterator = top.begin_instances_rec()
        iterator.targets = [tap.cell_index()]
        while not iterator.at_end():
            transform = iterator.trans() * iterator.inst_trans()
            taps.insert(box.transformed(transform))
            count += 1
            iterator.next()
    if count == 0:
        fail("no tap cell is placed")

    untapped = wells.not_interacting(taps)
    total = wells.count()
    missing = untapped.count()
    scale = layout.dbu
    print(f"{total} n-wells, {count} tap cells placed, {missing} n-wells reach no tap")
    for polygon in list(untapped.each())[: args.show]:
        box = polygon.bbox()
        print(f"  untapped well {box.left * scale:.3f},{box.bottom * scale:.3f} to "
              f"{box.right * scale:.3f},{box.top * scale:.3f} um")
    print(f"FIGURE {args.key} {missing}")
    sys.exit(1 if missing else 0)


if __name__ == "__main__":
    main()
