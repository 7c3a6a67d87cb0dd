#!/usr/bin/env python3
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", re.M)
KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
THRESHOLDS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}

# taps, fillers and decaps carry no logic and are left out of the share
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class CheckError(Exception):
    pass


def count_cells(path):
    with open(path) as handle:
        text = handle.read()
    modules = re.findall(r"^\s*module\s+(\S+?)\s*[(;]", text, re.M)
    if len(modules) != 1:
        raise CheckError("%s holds %d modules, a flat netlist of one was expected" % (path, len(modules)))
    counts = {"RVT": 0, "LVT": 0, "SLVT": 0}
    others = {}
    physical = 0
    for cell, _ in INSTANCE.findall(text):
        if cell in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        match = KIT_CELL.search(cell)
        if match and PHYSICAL.match(cell):
            physical += 1
        elif match:
            counts[THRESHOLDS[match.group(1)]] += 1
        else:
            others[cell] = others.get(cell, 0) + 1
    if sum(counts.values()) == 0:
        raise CheckError("%s has no cell of the kit" % path)
    return modules[0], counts, others, physical


def main():
    parser = argparse.ArgumentParser(description="share of SLVT cells in a netlist, and in the whole design "
                                                 "when the netlists of its hardened blocks are given")
    parser.add_argument("netlist")
    parser.add_argument("--block", action="append", default=[], metavar="NETLIST",
                        help="netlist of a hardened block, counted once for each of its instances")
    parser.add_argument("--limit", type=float, default=32.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    top, counts, others, physical = count_cells(args.netlist)
    levels = [(top, counts, 1)]
    total = dict(counts)
    for path in args.block:
        name, block_counts, _, _ = count_cells(path)
        copies = others.pop(name, 0)
        if copies == 0:
            raise CheckError("%s has no instance of %s" % (args.netlist, name))
        levels.append((name, block_counts, copies))
        for vt in total:
            total[vt] += copies * block_counts[vt]

    print("%-12s %7s %9s %9s %9s %7s" % ("level", "copies", "RVT", "LVT", "SLVT", "SLVT %"))
    failing = False
    for name, level_counts, copies in levels:
        cells = sum(level_counts.values())
        share = 100.0 * level_counts["SLVT"] / cells
        print("%-12s %7d %9d %9d %9d %7.2f" % (name, copies, level_counts["RVT"], level_counts["LVT"],
                                               level_counts["SLVT"], share))
        print("FIGURE slvt_pct_%s %.2f" % (name, share))
        failing |= share > args.limit
    if len(levels) > 1:
        cells = sum(total.values())
        share = 100.0 * total["SLVT"] / cells
        print("%-12s %7s %9d %9d %9d %7.2f" % ("all", "", total["RVT"], total["LVT"], total["SLVT"], share))
        print("FIGURE slvt_pct_all_levels %.2f" % share)
        failing |= share > args.limit
    for cell, count in sorted(others.items()):
        print("not counted: %d instances of %s" % (count, cell))
    if physical:
        print("not counted: %d taps, fillers and decaps" % physical)
    if failing:
        print("SLVT share over %.0f%%" % args.limit)
    return 1 if failing else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError) as error:
        print("vt share: %s" % error, file=sys.stderr)
        print("vt share: FAIL, the check could not run", file=sys.stderr)
        sys.exit(2)
