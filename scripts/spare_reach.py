#!/usr/bin/env python3
"""The spare plan's reach: a fix through one spare gate at Manhattan distance d from the path it mends adds the
gate's delay and 2 d of wire, driven at the slow corner by x1 cells. A grid of pitch p keeps every place within p
of a module, so a fix fits an endpoint whose setup slack covers gate, wire and the guard band kept for ECOs."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--gate-ps", type=float, required=True, help="a spare gate's delay at SS, light load")
    parser.add_argument("--wire-ps-per-um", type=float, required=True, help="an x1 driver's delay per um of wire at SS")
    parser.add_argument("--guard-ps", type=float, required=True)
    parser.add_argument("--grid", action="append", required=True, metavar="LEVEL:UNIT:PITCH",
                        help="UNIT is a name prefix, or * for the whole level (slice or top)")
    args = parser.parse_args()

    endpoints = []
    with open(args.report) as report:
        for line in report:
            match = re.match(r"(\S+) \((\S+)\)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", line)
            if match and not re.search(r"/(SE|SI)$", match.group(1)):
                endpoints.append((match.group(1), float(match.group(5))))
    if not endpoints:
        print("spare_reach: no endpoint in %s" % args.report, file=sys.stderr)
        return 2

    print("%-6s %-16s %8s %10s %10s %10s %10s" % ("level", "unit", "pitch um", "needs ps", "endpoints", "covered", "worst ps"))
    for grid in args.grid:
        level, unit, pitch = grid.split(":")
        needed = args.gate_ps + 2 * args.wire_ps_per_um * float(pitch) + args.guard_ps
        chosen = []
        for name, slack in endpoints:
            inside = re.match(r"u_slice\d+/(.*)$", name)
            if (level == "slice") != bool(inside):
                continue
            local = inside.group(1) if inside else name
            if unit == "*" or local.startswith(unit + "."):
                chosen.append(slack)
        if not chosen:
            print("spare_reach: no endpoint of %s %s" % (level, unit), file=sys.stderr)
            return 2
        covered = sum(1 for slack in chosen if slack >= needed)
        print("%-6s %-16s %8s %10.0f %10d %9.1f%% %10.1f" % (level, unit, pitch, needed, len(chosen),
                                                          100.0 * covered / len(chosen), min(chosen)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
