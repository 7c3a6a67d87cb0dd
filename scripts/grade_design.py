#!/usr/bin/env python3
import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source", help="design description of the copy with release 1.2's change")
parser.add_argument("out")
parser.add_argument("--root", required=True, help="folder of the copy, relative to the project's root")
parser.add_argument("--clock", default="core_clk")
parser.add_argument("--period-ns", type=float, required=True)
args = parser.parse_args()

design = json.load(open(args.source))


def rooted(path):
    return path if path.startswith(args.root + "/") else args.root + "/" + path


design["files"] = [rooted(path) for path in design["files"]]
design["bench"]["files"] = [rooted(path) for path in design["bench"]["files"]]

# only the named clock follows the grade; hclk keeps its own period
clocks = [clock for clock in design["clocks"] if clock["port"] == args.clock]
if len(clocks) != 1:
    sys.exit(f"grade_design: {args.source} has {len(clocks)} clocks on port {args.clock}")
clocks[0]["period_ns"] = args.period_ns
clocks[0]["target_ns"] = args.period_ns

with open(args.out, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
