#!/usr/bin/env python3
"""Registers carry their module path in their names, while synthesized logic and leaf clock gates do not, so
each of those is counted with the unit of the nearest register that it feeds, or failing that, of the nearest
one that feeds it."""

import argparse
import collections
import glob
import hashlib
import os
import re
import sys

KINDS = ["registers", "leaf clock gates", "logic", "clock tree", "hold buffers", "repair buffers",
         "port buffers", "ties", "spares", "hard blocks"]

FLOW_NAMES = [
    ("hold buffers", r"hold\d+$"),
    ("clock tree", r"(clkbuf_|clock_trunk|clock_tap|clock_tree_delay|.*_clock_buffer\d+$)"),
    ("repair buffers", r"(load_slew|rebuffer|max_length|max_cap|split|remap|wire|fanout)\d+$"),
    ("port buffers", r"(input\d+|output\d+|scan_(in|out)_\d+_buffer)$"),
]


if not os.environ.get("SPARE_PREFIX"):
    print("cell_counts: SPARE_PREFIX is not set", file=sys.stderr)
    sys.exit(2)
SPARE = re.compile(re.escape(os.environ["SPARE_PREFIX"]) + r"\d+_")


def fail(message):
    print(f"cell_counts: {message}", file=sys.stderr)
    sys.exit(2)


def unescape(name):
    return name.replace("\\", "")


def read_lefs(paths):
    pins = collections.defaultdict(dict)
    blocks = set()
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, pin = words[1], None
                elif words[0] == "PIN" and macro:
                    pin = unescape(words[1])
                elif words[0] == "DIRECTION" and macro and pin:
                    pins[macro][pin] = words[1]
                    pins[macro][re.sub(r"\[\d+\]$", "", pin)] = words[1]
                elif words[0] == "CLASS" and macro and pin is None and words[1] == "BLOCK":
                    blocks.add(macro)
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return pins, blocks


def read_def(path):
    masters = {}
    nets = {}
    section = None
    pending = ""
    with open(path) as layout:
        for line in layout:
            if line.startswith("COMPONENTS"):
                section = "components"
                continue
            if line.startswith("NETS"):
                section = "nets"
                continue
            if line.startswith("END COMPONENTS") or line.startswith("END NETS"):
                section = None
                continue
            if section == "components":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    masters[unescape(match.group(1))] = match.group(2)
            elif section == "nets":
                stripped = line.strip()
                if stripped.startswith("- "):
                    pending = stripped
                elif pending:
                    pending += " " + stripped
                else:
                    continue
                # connections come before the first option of the net
                cut = re.search(r"\s\+\s|;\s*$", pending)
                if cut:
                    head = pending[:cut.start()]
                    name = unescape(head.split()[1])
                    nets[name] = [(unescape(instance), unescape(pin))
                                  for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                                  if instance != "PIN"]
                    pending = ""
    if not masters:
        fail(f"no COMPONENTS in {path}")
    if not nets:
        fail(f"no NETS in {path}")
    return masters, nets


def read_verilog(path):
    masters = {}
    nets = collections.defaultdict(list)
    text = open(path).read()
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.S | re.M)
    for master, instance, body in statement.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        instance = unescape(instance)
        masters[instance] = master
        for pin, connection in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", body):
            for net in connection.strip().strip("{}").split(","):
                net = unescape(net.strip())
                if net and not re.match(r"\d+'[bh]", net):
                    nets[net].append((instance, pin))
    if not masters:
        fail(f"no instances in {path}")
    return masters, dict(nets)


def is_register(master):
    return re.match(r"(S?DFF|SDF|DHL|DLL|ASYNC_DFF)", master) is not None


def kind_of(instance, master, blocks):
    if SPARE.match(instance):
        return "spares"
    if re.match(r"(TAPCELL|TAP_)", master):
        return "taps"
    if re.match(r"(FILLER|DECAP|FILL)", master):
        return "fill"
    if master in blocks:
        return "hard blocks"
    if master.startswith("TIE"):
        return "ties"
    for kind, pattern in FLOW_NAMES:
        if re.match(pattern, instance):
            return kind
    if master.startswith("ICG"):
        return "leaf clock gates"
    if is_register(master):
        return "registers"
    return "logic"


def group_of(instance):
    name = re.sub(r"\$.*$", "", instance)
    name = re.sub(r"\[\d+\]", "[*]", name)
    name = re.sub(r"^u_port\d+", "u_port*", name)
    name = re.sub(r"^u_slice\d+", "u_slice*", name)
    parts = name.split(".")
    if len(parts) == 1:
        return ("(own)", parts[0])
    return (parts[0], parts[1])


def attribute(masters, nets, kinds, pins):
    drivers = {}
    inputs = collections.defaultdict(list)
    outputs = collections.defaultdict(list)
    for net, connections in nets.items():
        for instance, pin in connections:
            if instance not in masters:
                continue
            direction = pins.get(masters[instance], {}).get(pin)
            if direction is None:
                fail(f"pin {pin} of {masters[instance]} is in no LEF")
            if direction == "OUTPUT":
                drivers[net] = instance
                outputs[instance].append(net)
            elif direction == "INPUT":
                inputs[instance].append(net)

    seeds = {instance: group_of(instance) for instance, kind in kinds.items()
             if kind == "registers" or (kind == "hard blocks" and "." in instance)}
    movable = {instance for instance, kind in kinds.items() if kind not in ("taps", "fill", "registers", "hard blocks")}
    found = dict(seeds)

    # backward from every register and macro, nearest first, then forward for what feeds none
    for step in ("backward", "forward"):
        frontier = [instance for instance in found]
        while frontier:
            votes = collections.defaultdict(collections.Counter)
            for instance in frontier:
                if step == "backward":
                    reached = [drivers.get(net) for net in inputs[instance]]
                else:
                    reached = [other for net in outputs[instance] for other, _ in nets[net]]
                for other in reached:
                    if other in movable and other not in found:
                        votes[other][found[instance]] += 1
            frontier = []
            for other, counter in votes.items():
                best = max(counter.items(), key=lambda item: (item[1], item[0]))
                found[other] = best[0]
                frontier.append(other)
    return found


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()[:12]


def count_level(label, path, pins, blocks, parts):
    if path.endswith(".def"):
        masters, nets = read_def(path)
    else:
        masters, nets = read_verilog(path)
    print(f"read {path} (sha256 {digest(path)})")
    kinds = {instance: kind_of(instance, master, blocks) for instance, master in masters.items()}
    missing = sorted({master for master in masters.values() if master not in pins})
    if missing:
        fail(f"{path}: masters in no LEF: {' '.join(missing[:5])}")
    found = attribute(masters, nets, kinds, pins)

    totals = collections.Counter(kinds.values())
    cells = sum(totals[kind] for kind in KINDS if kind != "hard blocks")
    print(f"\n{label}: {len(masters)} components")
    print(f"  {'kind':<18}{'cells':>9}")
    for kind in KINDS + ["taps", "fill"]:
        print(f"  {kind:<18}{totals[kind]:>9}")
    print(f"  {'placed cells':<18}{cells:>9}   (hard blocks, taps and fill aside)")
    print(f"  {'without spares':<18}{cells - totals['spares']:>9}   (spares {100.0 * totals['spares'] / cells:.2f}% of placed cells)")
    print(f"  {'with taps':<18}{cells + totals['taps']:>9}")
    print(f"  {'with taps, fill':<18}{cells + totals['taps'] + totals['fill']:>9}")

    table = collections.defaultdict(collections.Counter)
    for instance, kind in kinds.items():
        if kind in ("taps", "fill", "hard blocks"):
            continue
        group = found.get(instance, ("(none)", "-"))
        table[group][kind] += 1
    columns = ["registers", "leaf clock gates", "logic", "hold buffers", "repair buffers"]
    units = collections.defaultdict(collections.Counter)
    for (unit, part), counter in table.items():
        units[unit].update(counter)
    header = "".join(f"{name:>11}" for name in ["regs", "gates", "logic", "hold", "repair", "unit total"])
    print(f"\n  {label} by unit (clock tree, port buffers and ties are counted by kind only)")
    print(f"  {'unit / part':<44}{header}")
    for unit in sorted(units):
        counter = units[unit]
        values = [counter[kind] for kind in columns]
        print(f"  {unit:<44}" + "".join(f"{value:>11}" for value in values) + f"{sum(values):>11}")
        for (owner, part), detail in sorted(table.items()):
            if owner != unit or not parts:
                continue
            values = [detail[kind] for kind in columns]
            if sum(values):
                print(f"    {part:<42}" + "".join(f"{value:>11}" for value in values) + f"{sum(values):>11}")
    return cells, totals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice", default="build/rsb_slice/final/rsb_slice.def")
    parser.add_argument("--top", default="build/acrux_rsb/final/acrux_rsb.def")
    parser.add_argument("--netlist", action="append", default=[],
                        help="a synthesized netlist, counted the same way (repeatable)")
    parser.add_argument("--slice-lef", default="build/rsb_slice/views/rsb_slice.lef")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms/asap7/lef"))
    parser.add_argument("--copies", type=int, default=8)
    parser.add_argument("--estimate", type=int, default=208000)
    arguments = parser.parse_args()

    lefs = sorted(glob.glob(os.path.join(arguments.lef_dir, "*.lef"))) + [arguments.slice_lef]
    for path in lefs + [arguments.slice, arguments.top] + arguments.netlist:
        if not os.path.isfile(path):
            fail(f"cannot read {path}")
    pins, blocks = read_lefs(lefs)
    if "rsb_slice" not in blocks:
        fail(f"{arguments.slice_lef} holds no rsb_slice block")

    slice_cells, slice_totals = count_level("rsb_slice", arguments.slice, pins, blocks, False)
    print()
    top_cells, top_totals = count_level("acrux_rsb", arguments.top, pins, blocks, True)
    for path in arguments.netlist:
        print()
        count_level(os.path.basename(path), path, pins, blocks, True)

    slices = arguments.copies * slice_cells
    taps = arguments.copies * slice_totals["taps"] + top_totals["taps"]
    fill = arguments.copies * slice_totals["fill"] + top_totals["fill"]
    whole = slices + top_cells
    print(f"\nwhole block, {arguments.copies} slices and the top")
    print(f"  placed cells, taps and fill aside   {whole:>9}  ({arguments.copies} x {slice_cells} + {top_cells}),"
          f" {100.0 * whole / arguments.estimate:.1f}% of the estimate of {arguments.estimate}")
    print(f"  with taps                           {whole + taps:>9}")
    print(f"  with taps and fill                  {whole + taps + fill:>9}")
    print(f"  register files                      {arguments.copies * slice_totals['hard blocks']:>9}")
    print(f"FIGURE placed_cells_rsb_slice {slice_cells}")
    print(f"FIGURE placed_cells_acrux_rsb {top_cells}")
    print(f"FIGURE placed_cells_all_levels {whole}")
    print(f"FIGURE spare_cells_rsb_slice {slice_totals['spares']}")
    print(f"FIGURE spare_cells_acrux_rsb {top_totals['spares']}")


if __name__ == "__main__":
    main()
