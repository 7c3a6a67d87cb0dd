#!/usr/bin/env python3
"""Metal-only patch of an ECO: the new next-state logic built from spare cells.

Simulates the start layout's netlist and the netlist of the patched RTL on the same random patterns, finds the
register data pins and clock-gate enables whose functions change and the registers that are new, and takes the
new logic of those pins from the patched netlist, cut at nets of the start that carry the same function or its
complement. That logic is mapped by synthesis onto the spare modules' gate types and bound to the nearest free
spares of the start layout. A net whose wiring reaches a held layer is never chosen as a cut, since its wiring
would have to change. The result is a Tcl edit of connections only, and the patched start is simulated again
against the patched netlist before the edit is written.
"""

import argparse
import collections
import fnmatch
import json
import math
import os
import random
import re
import subprocess
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cones import Netlist, evaluate, liberty_functions, macro_directions, tcl_name  # noqa: E402

# generic gates of the mapping and the spare that takes each, with its pins in the gate's order
SPARES = {
    "$_NOT_": ("inv", ["A"], "Y"),
    "$_NAND_": ("nand2", ["A", "B"], "Y"),
    "$_NOR_": ("nor2", ["A", "B"], "Y"),
    "$_XOR_": ("xor2", ["A", "B"], "Y"),
    "$_AOI4_": ("aoi22", ["A1", "A2", "B1", "B2"], "Y"),
    "$_OAI4_": ("oai22", ["A1", "A2", "B1", "B2"], "Y"),
}
GENERIC_PINS = {"$_NOT_": ["A"], "$_NAND_": ["A", "B"], "$_NOR_": ["A", "B"], "$_XOR_": ["A", "B"],
                "$_AOI4_": ["A", "B", "C", "D"], "$_OAI4_": ["A", "B", "C", "D"]}
CLOCK_CELLS = ("BUF", "INV", "CKINV", "CLKBUF", "HB")


def fail(message):
    print(f"spare_map: FAIL, {message}", file=sys.stderr)
    sys.exit(1)


def read_def(path, held_layers):
    """Component places, and the nets whose wiring touches a held layer."""
    places = {}
    held = set()
    section = None
    net = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS", "SPECIALNETS") and len(words) > 1:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "NETS", "SPECIALNETS"):
                section = None
                continue
            if section == "COMPONENTS" and words[0] == "-":
                match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    places[words[1].replace("\\", "")] = (words[2], int(match.group(1)), int(match.group(2)))
            elif section == "NETS":
                if words[0] == "-":
                    net = words[1].replace("\\", "")
                if net and any(word in held_layers for word in words):
                    held.add(net)
    return places, held


def liberty_to_verilog(expression, pins):
    tokens = re.findall(r"[A-Za-z_]\w*|[!()*+^&|']|\d", expression)
    out = []
    previous = None
    for token in tokens:
        operand = re.match(r"[A-Za-z_]\w*|\d|\(", token)
        if operand and previous is not None and (re.match(r"[A-Za-z_]\w*|\d|\)|'", previous)):
            out.append("&")
        if token == "!":
            out.append("~")
        elif token in ("*", "&"):
            out.append("&")
        elif token in ("+", "|"):
            out.append("|")
        elif token == "'":
            out.append("^1'b1")
        elif token in ("0", "1"):
            out.append("1'b" + token)
        elif re.match(r"[A-Za-z_]", token):
            out.append(pins[token])
        else:
            out.append(token)
        previous = token
    return " ".join(out)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="netlist of the start layout")
    parser.add_argument("--start-def", required=True, help="DEF of the start layout, for places and held wiring")
    parser.add_argument("--new", required=True, help="netlist of the patched RTL from the release's synthesis")
    parser.add_argument("--registers", required=True, help="file of register name patterns that the change names")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--macro-lef", nargs="*", default=[])
    parser.add_argument("--held-layers", nargs="+", default=["M6", "V6", "M7", "V7", "M8", "V8", "M9"])
    parser.add_argument("--spare-prefix", default=os.environ.get("SPARE_PREFIX", ""))
    parser.add_argument("--constant", action="append", default=[], metavar="PORT=VALUE",
                        help="a port held in functional mode, such as scan_en=0")
    parser.add_argument("--clock", required=True, help="the clock port of the new registers")
    parser.add_argument("--work", required=True)
    parser.add_argument("--edit", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--frozen", required=True, help="the [frozen] exceptions to write: the spare flops put to use")
    parser.add_argument("--avoid", help="file of spares not to use, such as those at violations of an earlier route")
    args = parser.parse_args()
    if not args.spare_prefix:
        fail("no spare prefix")
    os.makedirs(args.work, exist_ok=True)

    macros = macro_directions(args.macro_lef)
    start = Netlist(args.start, macros)
    new = Netlist(args.new, macros)
    functions = liberty_functions(args.liberty)
    places, held = read_def(args.start_def, set(args.held_layers))
    constants = dict(entry.split("=") for entry in args.constant)

    # random patterns on ports by name and registers by name (Q is the state, QN its complement), in blocks in
    # which each bus has a density of its own, so that wide decodes such as a register address switch too
    width = 256
    blocks = 64
    densities = [0.5, 0.5, 0.75, 0.9, 0.97, 0.99, 0.25, 0.1, 0.03, 0.01]
    # the counterexamples of earlier proofs are patterns of their own, after the random ones
    counterexamples_path = os.path.join(args.work, "counterexamples.json")
    counterexamples = json.load(open(counterexamples_path)) if os.path.isfile(counterexamples_path) else []
    mask = (1 << (width * blocks + len(counterexamples))) - 1
    state = {}

    def pattern(key):
        if key not in state:
            generator = random.Random(key)
            bits = 0
            group = re.sub(r"\[\d+\]|\$.*$", "", key)
            for block in range(blocks):
                density = densities[random.Random(f"{block} {group}").randrange(len(densities))]
                chunk = 0
                for bit in range(width):
                    if generator.random() < density:
                        chunk |= 1 << bit
                bits = (bits << width) | chunk
            for example in counterexamples:
                bits = (bits << 1) | (example[key] if key in example else generator.getrandbits(1))
            state[key] = bits
        return state[key]

    def leaves(leaf):
        if leaf[0] == "port":
            if leaf[1] in constants:
                return mask if constants[leaf[1]] == "1" else 0
            return pattern("port " + leaf[1])
        if leaf[0] == "register":
            name, pin = leaf[1], leaf[2]
            value = pattern("register " + name)
            return mask ^ value if pin == "QN" else value
        return pattern("/".join(leaf))

    def value(netlist, net):
        return netlist.simulate(net, functions, leaves, mask)

    # register data pins, and clock gates by the first register they clock
    def clock_gate(netlist, register):
        net = netlist.instances[register][1].get("CLK")
        for _ in range(64):
            if net is None or net not in netlist.driver:
                return None
            driver, _ = netlist.driver[net]
            cell, pins = netlist.instances[driver]
            if cell.startswith("ICG"):
                return driver
            if not cell.startswith(CLOCK_CELLS):
                return None
            net = pins.get("A")
        return None

    def sinks(netlist):
        found = {}
        gates = {}
        for name, (cell, pins) in sorted(netlist.instances.items()):
            if not cell.startswith(("DFF", "SDF")) or "D" not in pins:
                continue
            found[("D", name)] = (name, "D")
            gate = clock_gate(netlist, name)
            if gate and gate not in gates:
                gates[gate] = name
                found[("ENA", name)] = (gate, "ENA")
        return found

    prefix = args.spare_prefix
    start_sinks = {key: pin for key, pin in sinks(start).items() if not key[1].startswith(prefix)}
    new_sinks = sinks(new)
    new_registers = sorted(key[1] for key in new_sinks if key[0] == "D" and key not in start_sinks)
    lost = sorted(key[1] for key in start_sinks if key[0] == "D" and key not in new_sinks)
    if lost:
        fail(f"registers of the start that the patched netlist lacks: {lost[:5]}")

    # clock gates compare by the first register they clock; a register that the start clocks through a gate and
    # the patched netlist does not, or the other way, compares its whole next state
    def next_state(netlist, table, register):
        data = value(netlist, netlist.instances[register][1]["D"])
        key = ("ENA", register)
        gate = clock_gate(netlist, register)
        if gate is None:
            return data
        enable = value(netlist, netlist.instances[gate][1]["ENA"])
        current = leaves(("register", register, "Q"))
        return (enable & data) | (~enable & mask & current)

    registers = sorted(key[1] for key in new_sinks if key[0] == "D" and key in start_sinks)
    changed = [name for name in registers if next_state(start, start_sinks, name) != next_state(new, new_sinks, name)]
    patterns = [line.strip() for line in open(args.registers) if line.strip() and not line.startswith("#")]
    named = sorted(n for n in registers + new_registers if any(fnmatch.fnmatchcase(n, p) for p in patterns))
    print(f"spare_map: {len(registers)} registers, {len(changed)} change their next state, {len(new_registers)} new, "
          f"{len(named)} named by the change")
    for name in changed + new_registers:
        print(f"spare_map: {'new' if name in new_registers else 'changed'}: {name}")
    unnamed = sorted(set(changed + new_registers) - set(named))
    unchanged = sorted(set(named) - set(changed + new_registers))
    for name in unnamed[:20]:
        print(f"spare_map: changed but not named: {name}")
    for name in unchanged[:20]:
        print(f"spare_map: named but not seen to change yet: {name}")
    if unnamed:
        fail("registers change that the change does not name")

    # start nets by value, for cuts: none wired on a held layer, driven by a spare, or behind a patched net
    excluded = set()

    # Of the start nets of one function, the cut is the one whose driver serves a new load best: strong and near
    # the changed registers. A weak driver far from the spares broke the slew limit on the first layout.
    near = [places[name][1:] for name in changed if name in places]
    cx = sum(x for x, _ in near) / max(1, len(near))
    cy = sum(y for _, y in near) / max(1, len(near))

    def strength(master):
        match = re.search(r"x(\d*)p?(\d*)_ASAP7", master)
        if not match:
            return 1.0
        whole, part = match.groups()
        return float(f"{whole or 0}.{part or 0}")

    def cost(net):
        driver = start.driver[net][0]
        master = start.instances[driver][0]
        x, y = places[driver][1:] if driver in places else (cx, cy)
        return (abs(x - cx) + abs(y - cy) + 20000) / max(0.33, strength(master))

    def build_cuts():
        found = {}
        for net, (driver, _) in start.driver.items():
            if net in held or net in excluded or driver.startswith(prefix):
                continue
            bits = value(start, net)
            if bits not in (0, mask) and (bits not in found or cost(net) < cost(found[bits])):
                found[bits] = net
        return found

    # the new registers' outputs are the spare flops' outputs
    flop_outputs = {}
    for name in new_registers:
        for pin, net in new.instances[name][1].items():
            if new.is_output(new.instances[name][0], pin):
                flop_outputs[net] = (name, pin)

    def cut(net, cuts, strict=True):
        if net in flop_outputs:
            return ("flop", net, False)
        leaf = new.leaf(net)
        bits = value(new, net)
        options = [(cost(cuts[bits]), cuts[bits], False)] if bits in cuts else []
        if (mask ^ bits) in cuts:
            options.append((cost(cuts[mask ^ bits]), cuts[mask ^ bits], True))
        if options:
            _, target, inverted = min(options)
            return ("start", target, inverted)
        if bits in (0, mask):
            return ("constant", "1'b1" if bits else "1'b0", False)
        if leaf:
            if not strict:
                return ("blocked", net, False)
            fail(f"{net} ({leaf}) of the patched netlist has no net of the same function in the start that is "
                 f"free of the held layers")
        return None

    def region_size(net, cuts, limit=40):
        """Cells of the new logic behind a net, or None where it needs a start net that only a held wire carries."""
        gates_seen = set()
        stack = [net]
        while stack and len(gates_seen) <= limit:
            current = stack.pop()
            found = cut(current, cuts, strict=False)
            if found and found[0] == "blocked":
                return None
            if current in flop_outputs or found:
                continue
            gate, _ = new.driver[current]
            if gate in gates_seen:
                continue
            gates_seen.add(gate)
            cell, pins = new.instances[gate]
            stack.extend(n for p, n in pins.items() if not new.is_output(cell, p))
        return len(gates_seen)

    # Rectification: a start net whose loads, given a new function, make every register that it reaches compute
    # its new next state. Each candidate is forced to 0 and to 1 in the start; where both values fit a pattern,
    # the new function is free there. The net that mends the most changed registers is taken, and the search
    # repeats on what is left.
    loads = collections.defaultdict(list)
    for name, (cell, pins) in start.instances.items():
        for pin, net in pins.items():
            if not start.is_output(cell, pin):
                loads[net].append((name, pin))

    def sink_registers(net):
        """Registers whose next state a net reaches through logic, and whether it reaches a port or a macro."""
        found = set()
        stack = [net]
        seen = set()
        outside = False
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in start.inputs or re.match(r"^[a-z_]+(\[\d+\])?$", current) and current not in start.driver:
                pass
            for name, pin in loads.get(current, []):
                cell, pins = start.instances[name]
                if cell.startswith(("DFF", "SDF")):
                    if pin == "D":
                        found.add(name)
                elif cell.startswith("ICG"):
                    found.update(gated.get(name, ()))
                elif cell in start.macro_outputs:
                    outside = True
                else:
                    stack.extend(net_out for pin_out, net_out in pins.items() if start.is_output(cell, pin_out))
        return found, seen, outside

    fanouts = {}

    def sink_registers_of(netlist, net):
        """Registers whose data pin or clock gate a net of a netlist reaches through logic."""
        if id(netlist) not in fanouts:
            fanouts[id(netlist)] = collections.defaultdict(list)
            for name, (cell, pins) in netlist.instances.items():
                for pin, each in pins.items():
                    if not netlist.is_output(cell, pin):
                        fanouts[id(netlist)][each].append((name, pin))
        fanout = fanouts[id(netlist)]
        found = set()
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for name, pin in fanout.get(current, []):
                cell, pins = netlist.instances[name]
                if cell.startswith(("DFF", "SDF")):
                    if pin == "D":
                        found.add(name)
                elif cell.startswith("ICG"):
                    found.update(gated.get(name, ()))
                elif cell not in netlist.macro_outputs:
                    stack.extend(n for p, n in pins.items() if netlist.is_output(cell, p))
        return found

    gated = collections.defaultdict(set)
    for name, (cell, pins) in start.instances.items():
        if cell.startswith(("DFF", "SDF")) and not name.startswith(prefix):
            gate = clock_gate(start, name)
            if gate:
                gated[gate].add(name)

    forced = {}

    def forced_value(net, closure, memo):
        if net in memo:
            return memo[net]
        if net not in closure or start.leaf(net):
            return value(start, net) if net not in forced else forced[net]
        name, pin = start.driver[net]
        cell, pins = start.instances[name]
        inputs_now = {p: forced_value(n, closure, memo) for p, n in pins.items() if not start.is_output(cell, p)}
        memo[net] = evaluate(functions[cell][pin], inputs_now, mask)
        return memo[net]

    def start_next(register, closure, memo):
        pins = start.instances[register][1]
        data = forced_value(pins["D"], closure, memo)
        gate = clock_gate(start, register)
        if gate is None:
            return data
        enable = forced_value(start.instances[gate][1]["ENA"], closure, memo)
        return (enable & data) | (~enable & mask & leaves(("register", register, "Q")))

    wanted = {name: next_state(new, new_sinks, name) for name in registers}
    remaining = set(changed)
    candidates = set()
    for name in changed:
        pins = start.instances[name][1]
        stack = [pins["D"]]
        gate = clock_gate(start, name)
        if gate:
            stack.append(start.instances[gate][1]["ENA"])
        while stack:
            net = stack.pop()
            if net in candidates or start.leaf(net):
                continue
            candidates.add(net)
            cell, pins_in = start.instances[start.driver[net][0]]
            stack.extend(n for p, n in pins_in.items() if not start.is_output(cell, p))
    candidates = sorted(net for net in candidates if net not in held and not start.driver[net][0].startswith(prefix))
    print(f"spare_map: {len(candidates)} start nets in the changed registers' cones")

    patches = []
    reach = {}
    for net in candidates:
        registers_reached, closure, outside = sink_registers(net)
        if not outside:
            reach[net] = (registers_reached, closure)
    while remaining:
        options = []
        for net, (registers_reached, closure) in reach.items():
            if net in [patched_net for patched_net, _, _ in patches] or not registers_reached & remaining:
                continue
            # registers already right must stay so; of the others, those that this net alone can mend are taken
            # while their needs agree, and the rest is left to later nets
            care0 = care1 = 0
            fits = True
            mended = set()
            for register in sorted(registers_reached, key=lambda r: r not in remaining):
                values = []
                for level in (0, mask):
                    memo = {net: level}
                    values.append(start_next(register, closure, memo))
                target = wanted[register]
                need0 = ~(target ^ values[0]) & (target ^ values[1]) & mask
                need1 = ~(target ^ values[1]) & (target ^ values[0]) & mask
                possible = not (target ^ values[0]) & (target ^ values[1])
                if register in remaining:
                    if possible and not (care0 | need0) & (care1 | need1):
                        care0 |= need0
                        care1 |= need1
                        mended.add(register)
                elif not possible or (care0 | need0) & (care1 | need1):
                    fits = False
                    break
                else:
                    care0 |= need0
                    care1 |= need1
            if fits and mended:
                options.append((-len(mended), net, mended, care0, care1))
        options.sort(key=lambda option: (option[0], option[1]))

        # the function at the net that mends the most: the net of the patched netlist that fits it with the least
        # new logic; where none fits, the next net is tried
        chosen = None
        for _, net, mended, care0, care1 in options:
            closure = reach[net][1]
            excluded_before = set(excluded)
            excluded.update(closure)
            cuts = build_cuts()
            care = care0 | care1
            fitting = []
            for candidate in new.driver:
                bits = value(new, candidate)
                if (bits & care) == care1:
                    size = region_size(candidate, cuts)
                    if size is not None:
                        fitting.append((size, candidate, False))
                elif ((mask ^ bits) & care) == care1:
                    size = region_size(candidate, cuts)
                    if size is not None:
                        fitting.append((size + 1, candidate, True))
            if fitting:
                chosen = (net, mended, closure, fitting)
                break
            excluded.clear()
            excluded.update(excluded_before)
        if chosen is None:
            fail(f"no start net can be given a function of the patched netlist that mends {sorted(remaining)[:5]}")
        net, mended, closure, fitting = chosen
        size, source, inverted = min(fitting)
        bits = value(new, source) ^ (mask if inverted else 0)
        patches.append((net, source, inverted))
        for stale in closure:
            start.values.pop(stale, None)
        start.values[net] = bits
        remaining -= mended
        for register in changed:
            if register in remaining and next_state(start, start_sinks, register) == wanted[register]:
                remaining.discard(register)
        print(f"spare_map: {net} mends {len(mended)} registers, from {source}{' inverted' if inverted else ''} "
              f"of the patched netlist ({size} cells)")

    # every register now computes its new next state in the patched start
    for register in registers:
        if next_state(start, start_sinks, register) != wanted[register]:
            fail(f"{register} differs after the rectification")

    # the new logic, as a module of the cells' functions between the cuts and the patched nets and new registers
    cuts = build_cuts()
    gates = {}
    inputs = {net: ("flop", net, False) for net in flop_outputs}
    outputs = {}
    stack = [source for _, source, _ in patches]
    for name in new_registers:
        stack.append(new.instances[name][1]["D"])
        gate = clock_gate(new, name)
        if gate:
            stack.append(new.instances[gate][1]["ENA"])
    while stack:
        net = stack.pop()
        found = cut(net, cuts)
        if found:
            inputs[net] = found
            continue
        gate, _ = new.driver[net]
        if gate in gates:
            continue
        gates[gate] = True
        cell, pins = new.instances[gate]
        stack.extend(net_in for pin_in, net_in in pins.items() if not new.is_output(cell, pin_in))

    def wire(net):
        return "w_" + re.sub(r"\W", "_", net)

    # region inputs: a start net, or a new register's QN; an inverted cut is an inversion inside the region
    lines = ["module region("]
    ports = []
    body = []
    sources = {}
    for net in sorted(inputs):
        kind, target, inverted = inputs[net]
        if kind == "constant":
            body.append(f"  wire {wire(net)} = {target};")
            continue
        if kind == "flop":
            name, pin = flop_outputs[net]
            source = ("flop", name)
            inverted = pin == "QN"
        else:
            source = ("start", target)
        port = "i_" + re.sub(r"\W", "_", "_".join(source))
        if port not in sources:
            sources[port] = source
            ports.append(f"  input {port}")
        body.append(f"  wire {wire(net)} = {'~' if inverted else ''}{port};")
    for net, source, inverted in patches:
        port = "o_" + re.sub(r"\W", "_", net)
        outputs[("net", net)] = port
        ports.append(f"  output {port}")
        body.append(f"  assign {port} = {'~' if inverted else ''}{wire(source)};")
    for name in new_registers:
        cell, pins = new.instances[name]
        data = wire(pins["D"])
        gate = clock_gate(new, name)
        state_net = [net for pin, net in pins.items() if new.is_output(cell, pin)][0]
        current = wire(state_net) if not pins.get("QN") == state_net else f"~{wire(state_net)}"
        if gate:
            data = f"({wire(new.instances[gate][1]['ENA'])} & {data}) | (~{wire(new.instances[gate][1]['ENA'])} & {current})"
        port = "o_" + re.sub(r"\W", "_", f"{name}_D")
        outputs[("register", name)] = port
        ports.append(f"  output {port}")
        body.append(f"  assign {port} = {data};")
    lines.append(",\n".join(ports) + "\n);")
    for gate in sorted(gates):
        cell, pins = new.instances[gate]
        for pin, net in pins.items():
            if not new.is_output(cell, pin):
                continue
            if cell not in functions or pin not in functions[cell]:
                fail(f"no function of {cell} pin {pin}")
            names = {p: wire(n) for p, n in pins.items()}
            body.append(f"  wire {wire(net)};")
            body.append(f"  assign {wire(net)} = {liberty_to_verilog(functions[cell][pin], names)};")
    lines += body + ["endmodule"]
    region = os.path.join(args.work, "region.v")
    open(region, "w").write("\n".join(lines) + "\n")

    # synthesis onto the spares' gate types
    mapped = os.path.join(args.work, "region.json")
    script = (f"read_verilog {region}; synth -flatten -top region; abc -g NAND,NOR,XOR,AOI4,OAI4; opt_clean; "
              f"stat; write_json {mapped}")
    run = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True,
                         env=dict(os.environ, TMPDIR="/tmp", TERM=os.environ.get("TERM", "xterm")))
    open(os.path.join(args.work, "region.log"), "w").write(run.stdout + run.stderr)
    if run.returncode != 0 or not os.path.isfile(mapped):
        fail(f"the mapping of the region failed, see {args.work}/region.log")
    module = json.load(open(mapped))["modules"]["region"]
    port_bits = {name: port["bits"][0] for name, port in module["ports"].items()}
    cells = list(module["cells"].values())
    for cell in cells:
        if cell["type"] not in SPARES:
            fail(f"the mapping left a {cell['type']}, which no spare takes")

    # free spares by module, nearest first to the pins they serve
    avoid = set(open(args.avoid).read().split()) if args.avoid and os.path.isfile(args.avoid) else set()
    spares = collections.defaultdict(list)
    for name, (master, x, y) in places.items():
        match = re.match(re.escape(prefix) + r"(\d+)_([a-z0-9]+)_(\d+)$", name)
        if match and name not in avoid:
            spares[match.group(2)].append((name, x, y))
    if avoid:
        print(f"spare_map: {len(avoid)} spares left out: {' '.join(sorted(avoid))}")
    anchors = [places[instance][1:] for kind, name in outputs if kind == "net"
               for instance, _ in loads[name] if instance in places]
    anchors += [places[name][1:] for name in changed if name in places]
    if not anchors:
        fail("no place for the patched pins")
    ax = sum(x for x, _ in anchors) / len(anchors)
    ay = sum(y for _, y in anchors) / len(anchors)
    anchor = (ax, ay)
    used = collections.Counter()
    ops = []

    def take(kind, where):
        """The free spare of a kind nearest a place."""
        if not spares[kind]:
            fail(f"no free spare {kind} is left")
        best = min(range(len(spares[kind])), key=lambda i: abs(spares[kind][i][1] - where[0]) +
                   abs(spares[kind][i][2] - where[1]))
        used[kind] += 1
        return spares[kind].pop(best)[0]

    # the edit: nets of the mapping by bit, the start's nets by name, the spare flops' outputs
    bit_net = {}
    edit = ["# generated by eco/spare_map.py: the change's new logic on spare cells, as connections only",
            "set ::metal_nets {}",
            "proc metal_net {name} {",
            "  set block [ord::get_db_block]",
            "  set net [$block findNet $name]",
            "  if {$net eq \"NULL\"} { set net [odb::dbNet_create $block $name] }",
            "  if {$name ni $::metal_nets} { lappend ::metal_nets $name }",
            "  return $net",
            "}",
            "proc metal_attach {instance pin name} {",
            "  set inst [[ord::get_db_block] findInst $instance]",
            "  if {$inst eq \"NULL\"} { error \"no instance $instance\" }",
            "  set iterm [$inst findITerm $pin]",
            "  set held [$inst isDoNotTouch]",
            "  $inst setDoNotTouch 0",
            "  set old [$iterm getNet]",
            "  if {$old ne \"NULL\"} {",
            "    set held_net [$old isDoNotTouch]",
            "    $old setDoNotTouch 0",
            "    metal_net [$old getName]",
            "    $iterm disconnect",
            "    $old setDoNotTouch $held_net",
            "  }",
            "  $iterm connect [metal_net $name]",
            "  $inst setDoNotTouch $held",
            "}",
            "proc metal_gate {instance connections output net} {",
            "  foreach {pin name} $connections { metal_attach $instance $pin $name }",
            "  metal_attach $instance $output $net",
            "}",
            "proc metal_flop {instance clock qn} {",
            "  metal_attach $instance CLK $clock",
            "  metal_attach $instance QN $qn",
            "}",
            "proc metal_pin {instance pin net} { metal_attach $instance $pin $net }"]
    # a new register's clock: the leaf net of the nearest start register clocked from the port without a gate
    def ungated(register):
        net = start.instances[register][1].get("CLK")
        for _ in range(64):
            if net == args.clock:
                return True
            if net is None or net not in start.driver:
                return False
            cell, pins = start.instances[start.driver[net][0]]
            if not cell.startswith(CLOCK_CELLS):
                return False
            net = pins.get("A")
        return False

    clocked = [name for name, (cell, pins) in start.instances.items()
               if cell.startswith(("DFF", "SDF")) and name in places and pins.get("CLK") not in held and ungated(name)]
    if new_registers and not clocked:
        fail(f"no start register is clocked from {args.clock} without a gate")
    flop_nets = {}
    for name in new_registers:
        flop = take("dffhqn", anchor)
        # The flop's true output is an inverter's, on a net that takes the register's name, by which sign-off pairs
        # it with the RTL's register; the new logic reads that net.
        qn = "metal_%s_qn" % re.sub(r"\W", "_", flop)
        q = re.sub(r"\$.*$", "", name)
        fx, fy = places[flop][1:]
        inverter = take("inv", (fx, fy))
        neighbour = min(clocked, key=lambda r: abs(places[r][1] - fx) + abs(places[r][2] - fy))
        clock = start.instances[neighbour][1]["CLK"]
        flop_nets[name] = (flop, qn, q)
        edit.append(f"metal_flop {tcl_name(flop)} {tcl_name(clock)} {qn}")
        edit.append(f"metal_gate {tcl_name(inverter)} {{A {qn}}} Y {tcl_name(q)}")
        ops += [(flop, "CLK", clock), (flop, "QN", qn), (inverter, "A", qn), (inverter, "Y", q)]
    counter = [0]

    def fresh():
        counter[0] += 1
        return f"metal_net_{counter[0]}"

    def bit_name(bit):
        if bit in ("0", "1"):
            fail("a constant reached a spare's pin")
        if bit not in bit_net:
            bit_net[bit] = fresh()
        return bit_net[bit]

    # region inputs: the start's nets by name, the new registers' true outputs
    for port, (kind, target) in sources.items():
        bit = port_bits[port]
        bit_net[bit] = target if kind == "start" else flop_nets[target][2]

    # Each gate is bound, inputs first, to the free spare nearest the mean place of what it connects to: the
    # drivers of its inputs, bound gates and start cells alike, and the start cells whose pins it will drive.
    where_of = {}
    for port, (kind, target) in sources.items():
        if kind == "start":
            driver = start.driver.get(target, (None,))[0]
            if driver in places:
                where_of[port_bits[port]] = places[driver][1:]
        else:
            where_of[port_bits[port]] = places[flop_nets[target][0]][1:]
    sinks_of = collections.defaultdict(list)
    for (kind, name), port in outputs.items():
        bit = module["ports"][port]["bits"][0]
        if kind == "net":
            sinks_of[bit] += [places[instance][1:] for instance, _ in loads[name] if instance in places]
        else:
            sinks_of[bit].append(places[flop_nets[name][0]][1:])
    driver_cell = {cell["connections"]["Y"][0]: index for index, cell in enumerate(cells)}
    order = []
    visiting = set()

    def visit(index):
        if index in visiting:
            return
        visiting.add(index)
        for generic in GENERIC_PINS[cells[index]["type"]]:
            bit = cells[index]["connections"][generic][0]
            if bit in driver_cell:
                visit(driver_cell[bit])
        order.append(index)

    for index in range(len(cells)):
        visit(index)
    readers = collections.defaultdict(list)
    for index, cell in enumerate(cells):
        for generic in GENERIC_PINS[cell["type"]]:
            readers[cell["connections"][generic][0]].append(index)

    def downstream(bit, depth=0):
        found = list(sinks_of.get(bit, []))
        if depth < 4:
            for reader in readers.get(bit, []):
                found += downstream(cells[reader]["connections"]["Y"][0], depth + 1)
        return found

    for index in order:
        cell = cells[index]
        kind, pins, output = SPARES[cell["type"]]
        points = [where_of[cell["connections"][generic][0]] for generic in GENERIC_PINS[cell["type"]]
                  if cell["connections"][generic][0] in where_of]
        points += downstream(cell["connections"]["Y"][0])
        place = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points)) if points else anchor
        spare = take(kind, place)
        where_of[cell["connections"]["Y"][0]] = places[spare][1:]
        connections = " ".join(f"{pin} {bit_name(cell['connections'][generic][0])}"
                               for pin, generic in zip(pins, GENERIC_PINS[cell["type"]]))
        edit.append(f"metal_gate {tcl_name(spare)} {{{connections}}} {output} {bit_name(cell['connections']['Y'][0])}")
        ops += [(spare, pin, bit_name(cell["connections"][generic][0])) for pin, generic in zip(pins, GENERIC_PINS[cell["type"]])]
        ops.append((spare, output, bit_name(cell["connections"]["Y"][0])))
    # every load of a mended net moves to its new function; a new register's data pin takes its logic
    for (kind, name), port in sorted(outputs.items()):
        bit = module["ports"][port]["bits"][0]
        if kind == "net":
            for instance, pin in sorted(loads[name]):
                edit.append(f"metal_pin {tcl_name(instance)} {pin} {bit_name(bit)}")
                ops.append((instance, pin, bit_name(bit)))
        else:
            edit.append(f"metal_pin {tcl_name(flop_nets[name][0])} D {bit_name(bit)}")
            ops.append((flop_nets[name][0], "D", bit_name(bit)))

    # the start with the edit, simulated again: every register's next state must be the patched netlist's, and
    # each spare flop's that of the new register it stands for
    patched = Netlist.__new__(Netlist)
    patched.macro_outputs = start.macro_outputs
    patched.inputs = start.inputs
    patched.instances = {name: (cell, dict(pins)) for name, (cell, pins) in start.instances.items()}
    for instance, pin, net in ops:
        patched.instances[instance][1][pin] = net
    patched.driver = {}
    for name, (cell, pins) in patched.instances.items():
        for pin, net in pins.items():
            if patched.is_output(cell, pin):
                if net in patched.driver:
                    fail(f"the edit gives {net} two drivers")
                patched.driver[net] = (name, pin)
    patched.values = {}
    stands_for = {flop: name for name, (flop, _, _) in flop_nets.items()}
    plain = leaves

    def leaves(leaf):
        if leaf[0] == "register" and leaf[1] in stands_for:
            return plain(("register", stands_for[leaf[1]], leaf[2]))
        return plain(leaf)

    wrong = [name for name in registers if next_state(patched, start_sinks, name) != wanted[name]]
    for name, (flop, _, _) in flop_nets.items():
        if value(patched, patched.instances[flop][1]["D"]) != next_state(new, new_sinks, name):
            wrong.append(name)
    if wrong:
        fail(f"the edited start differs from the patched netlist at {wrong[:5]}")
    print(f"spare_map: the edited start computes the patched netlist's next state at all {len(registers)} registers "
          f"and {len(flop_nets)} new ones, over {mask.bit_length()} patterns")

    # Proof: the next states of the changed registers, the new ones and every register that a moved pin reaches,
    # in the edited start and in the patched netlist, compared by SAT. A counterexample joins the patterns, and
    # the whole search runs again.
    compared = set(changed)
    for instance, pin, net in ops:
        if start.instances[instance][0].startswith(("DFF", "SDF")) and pin == "D":
            compared.add(instance)
        elif net in start.driver or net in patched.driver:
            compared |= sink_registers_of(patched, net)
    compared = sorted(name for name in compared if name in wanted)
    inputs_of = {}

    def input_name(leaf):
        if leaf[0] == "port" and leaf[1] in constants:
            return None
        key = "port " + leaf[1] if leaf[0] == "port" else (
            "register " + stands_for.get(leaf[1], leaf[1]) if leaf[0] == "register" else "/".join(leaf))
        name = "i_" + re.sub(r"\W", "_", key)
        inputs_of[name] = key
        return name

    def module(netlist, title, targets):
        body = []
        done = set()
        names = {}

        def signal(net):
            if net in names:
                return names[net]
            leaf = netlist.leaf(net)
            if leaf:
                if leaf[0] == "port" and leaf[1] in constants:
                    names[net] = "1'b1" if constants[leaf[1]] == "1" else "1'b0"
                else:
                    base = input_name(leaf)
                    names[net] = f"~{base}" if leaf[0] == "register" and leaf[2] == "QN" else base
                return names[net]
            names[net] = "n_" + re.sub(r"\W", "_", net)
            stack.append(net)
            return names[net]

        outputs_list = []
        for register, (data, enable) in targets.items():
            stack = []
            d = signal(data)
            e = signal(enable) if enable else None
            q = input_name(("register", register, "Q"))
            expression = f"({e} & {d}) | (~{e} & {q})" if e else d
            port = "o_" + re.sub(r"\W", "_", register)
            outputs_list.append(port)
            body.append(f"  assign {port} = {expression};")
            while stack:
                net = stack.pop()
                if net in done:
                    continue
                done.add(net)
                gate, pin = netlist.driver[net]
                cell, pins = netlist.instances[gate]
                arguments = {p: signal(n) for p, n in pins.items() if not netlist.is_output(cell, p)}
                body.append(f"  wire {names[net]} = {liberty_to_verilog(functions[cell][pin], arguments)};")
        return title, outputs_list, body

    def targets_of(netlist, names, alias=None):
        found = {}
        for name in names:
            instance = (alias or {}).get(name, name)
            pins = netlist.instances[instance][1]
            gate = clock_gate(netlist, instance)
            found[name] = (pins["D"], netlist.instances[gate][1]["ENA"] if gate else None)
        return found

    gold = module(new, "gold", targets_of(new, compared + list(flop_nets)))
    gate = module(patched, "gate", targets_of(patched, compared + list(flop_nets),
                                               {name: flop for name, (flop, _, _) in flop_nets.items()}))
    ports = sorted(inputs_of)
    miter_path = os.path.join(args.work, "miter.v")
    with open(miter_path, "w") as out:
        for title, outputs_list, body in (gold, gate):
            out.write(f"module {title}(\n" + ",\n".join([f"  input {p}" for p in ports] +
                                                       [f"  output {o}" for o in outputs_list]) + "\n);\n")
            out.write("\n".join(body) + "\nendmodule\n")
    counterexample = os.path.join(args.work, "counterexample.json")
    if os.path.isfile(counterexample):
        os.remove(counterexample)
    script = (f"read_verilog {miter_path}; miter -equiv -flatten -make_outputs gold gate miter; hierarchy -top miter; "
              f"sat -prove trigger 0 -dump_json {counterexample} miter")
    run = subprocess.run(["yosys", "-p", script], capture_output=True, text=True,
                         env=dict(os.environ, TMPDIR="/tmp", TERM=os.environ.get("TERM", "xterm")))
    open(os.path.join(args.work, "proof.log"), "w").write(run.stdout + run.stderr)
    if run.returncode == 0 and "no model found: SUCCESS!" in run.stdout:
        if unchanged:
            fail(f"registers that the change names do not change: {unchanged[:5]}")
        print(f"spare_map: proved: the edited start and the patched netlist give the same next state at "
              f"{len(compared)} registers and {len(flop_nets)} new ones, after {len(counterexamples)} counterexamples")
    elif run.returncode == 0 and "model found: FAIL!" in run.stdout and os.path.isfile(counterexample):
        example = {}
        for signal_entry in json.load(open(counterexample))["signal"]:
            name = signal_entry["name"]
            if name.startswith("in_") and name[3:] in inputs_of:
                example[inputs_of[name[3:]]] = int(signal_entry["wave"][0])
        counterexamples.append(example)
        if len(counterexamples) > 40:
            fail("no proof after 40 counterexamples")
        json.dump(counterexamples, open(counterexamples_path, "w"))
        print(f"spare_map: counterexample {len(counterexamples)}; the search runs again with it", flush=True)
        os.execv(sys.executable, [sys.executable] + sys.argv)
    else:
        fail(f"the proof did not finish, see {args.work}/proof.log")
    open(args.edit, "w").write("\n".join(edit) + "\n")
    # the spares put to use and the cells whose pins moved, for the picture of the change
    with open(os.path.join(args.work, "used.txt"), "w") as out:
        out.write("\n".join(sorted({instance for instance, _, _ in ops if instance.startswith(prefix)})) + "\n")
    with open(os.path.join(args.work, "pins.txt"), "w") as out:
        out.write("\n".join(sorted({instance for instance, _, _ in ops if not instance.startswith(prefix)})) + "\n")
    with open(args.frozen, "w") as out:
        out.write("# generated by eco/spare_map.py (make metal-edit): the spare flops that the change puts on a clock tree\n")
        out.write("[frozen]\nexcept = [%s]\n" % ", ".join(f'"{flop}"' for flop, _, _ in flop_nets.values()))
        names = ", ".join(f"{name} on {flop}" for name, (flop, _, _) in sorted(flop_nets.items()))
        out.write(f'reason = "the change\'s new registers are spare flops, which join the tree of {args.clock}: {names}"\n')

    touched = set()
    for instance, pin, net in ops:
        touched.add(net)
        old = start.instances[instance][1].get(pin)
        if old:
            touched.add(old)
    summary = {
        "nets_touched": len(touched),
        "nets_mended": len(patches),
        "pins_moved": sum(len(loads[net]) for net, _, _ in patches),
        "registers_new": len(new_registers),
        "cells_region": len(gates),
        "cuts": len(inputs),
        "spares_used": sum(used.values()),
    }
    summary.update({f"spares_{kind}": count for kind, count in sorted(used.items())})
    with open(args.summary, "w") as out:
        for key, count in summary.items():
            out.write(f"{key} {count}\n")
            print(f"spare_map: {key} {count}")


if __name__ == "__main__":
    main()
