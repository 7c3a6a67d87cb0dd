#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source", help="design description of the copy with release 1.2's change")
parser.add_argument("out")
parser.add_argument("--root", required=True, help="folder of the copy, relative to the project's root")
parser.add_argument("--clock", default="core_clk")
parser.add_argument("--period-ns", type=float, required=True)
parser.add_argument("--sdc-suffix", required=True, help="the grade's suffix of the flow's constraint files, such as _900")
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

# the flow's constraints are the grade's own
sdcs = []
for path in design["flow"]["sdc"]:
    grade = re.sub(r"^(constraints/[a-z_]+)(\.\w+\.sdc)$", r"\g<1>" + args.sdc_suffix + r"\g<2>", path)
    if grade == path or not os.path.isfile(grade):
        sys.exit(f"grade_design: no grade constraint file for {path} (looked for {grade})")
    sdcs.append(grade)
design["flow"]["sdc"] = sdcs

with open(args.out, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
