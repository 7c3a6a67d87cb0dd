#!/usr/bin/env python3
"""Functional patch of an ECO from two synthesized netlists.

Compares the fan-in cone of every register's data pin in the release netlist and in the netlist of the patched
RTL, checks that the registers whose cones differ are the ones that the change names, and writes the cones of
those registers in the new netlist as a Tcl edit of plain commands. Registers keep their names between the two
netlists, gates and nets do not, so cones are compared by their structure down to register outputs, ports and
macro pins.
"""

import argparse
import fnmatch
import gzip
import random
import re
import sys

OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
REGISTER_PREFIXES = ("DFF", "SDF", "ASYNC_DFF", "ICG", "DHL", "DLL")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\((.*)$")
PIN = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+\s|[^(){}]*?)\s*\)")


def split_bits(text):
    text = text.strip()
    if text.startswith("{"):
        return [bit.strip() for bit in text.strip("{} ").split(",")]
    return [text]


def parse(path, macro_outputs):
    """Instances as {name: (cell, {pin: net})}, and the module's input ports."""
    instances = {}
    inputs = set()
    lines = open(path).read().splitlines()
    index = 0
    while index < len(lines):
        line = lines[index]
        match = re.match(r"^\s*input\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);", line)
        if match:
            high, low, name = match.groups()
            if high is None:
                inputs.add(name)
            else:
                for bit in range(int(low), int(high) + 1):
                    inputs.add(f"{name}[{bit}]")
        match = INSTANCE.match(line)
        if match and match.group(1) not in ("module", "input", "output", "wire"):
            cell, name, text = match.groups()
            name = name[1:] if name.startswith("\\") else name
            while not text.rstrip().endswith(");"):
                index += 1
                text += " " + lines[index].strip()
            pins = {}
            for pin, value in PIN.findall(text):
                bits = split_bits(value)
                width = len(bits)
                for offset, bit in enumerate(bits):
                    key = pin if width == 1 else f"{pin}[{width - 1 - offset}]"
                    pins[key] = bit.strip()
            if not pins and text.strip() != ");":
                sys.exit(f"cones: unparsed instance {name} of {path}")
            instances[name] = (cell, pins)
        index += 1
    for cell, pins in instances.values():
        for pin in pins:
            if cell not in macro_outputs and pin.split("[")[0] not in OUTPUTS and not is_input_pin(cell, pin):
                sys.exit(f"cones: pin {pin} of {cell} has no known direction")
    return instances, inputs


def is_input_pin(cell, pin):
    return pin.split("[")[0] not in OUTPUTS


class Netlist:
    def __init__(self, path, macro_outputs):
        self.instances, self.inputs = parse(path, macro_outputs)
        self.macro_outputs = macro_outputs
        self.driver = {}
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                if self.is_output(cell, pin):
                    if net in self.driver:
                        sys.exit(f"cones: net {net} of {path} has two drivers")
                    self.driver[net] = (name, pin)
        self.values = {}

    def is_output(self, cell, pin):
        if cell in self.macro_outputs:
            return pin.split("[")[0] in self.macro_outputs[cell]
        return pin.split("[")[0] in OUTPUTS

    def is_register(self, cell):
        return cell.startswith(REGISTER_PREFIXES)

    def leaf(self, net):
        """A cone's leaf as a tuple, or None for a net driven by a gate."""
        if net in self.inputs or net in ("core_clk", "hclk"):
            return ("port", net)
        if net not in self.driver:
            sys.exit(f"cones: net {net} has no driver")
        name, pin = self.driver[net]
        cell = self.instances[name][0]
        if cell in self.macro_outputs:
            return ("macro", name, pin)
        if self.is_register(cell):
            return ("register", name, pin)
        return None

    def simulate(self, net, functions, leaves, mask):
        """Bit-parallel value of a net over the patterns given to the leaves."""
        stack = [net]
        values = self.values
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf:
                values[current] = leaves(leaf)
                stack.pop()
                continue
            name, pin = self.driver[current]
            cell, pins = self.instances[name]
            waiting = [net_in for pin_in, net_in in pins.items()
                       if not self.is_output(cell, pin_in) and net_in not in values]
            if waiting:
                stack.extend(waiting)
                continue
            if cell not in functions or pin not in functions[cell]:
                sys.exit(f"cones: no function of {cell} pin {pin}")
            inputs = {pin_in: values[net_in] for pin_in, net_in in pins.items() if not self.is_output(cell, pin_in)}
            values[current] = evaluate(functions[cell][pin], inputs, mask)
            stack.pop()
        return values[net]

    def cone(self, net):
        """Gates of a net's fan-in cone, and its leaves with the gate pins that read them."""
        gates = set()
        leaves = []
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if self.leaf(current):
                continue
            name, _ = self.driver[current]
            gates.add(name)
            cell, pins = self.instances[name]
            for pin_in, net_in in pins.items():
                if not self.is_output(cell, pin_in):
                    stack.append(net_in)
        return gates


def liberty_functions(paths):
    """Boolean function of each output pin of each cell, as Liberty writes it."""
    functions = {}
    for path in paths:
        text = gzip.open(path, "rt").read() if path.endswith(".gz") else open(path).read()
        cell = pin = None
        for line in text.splitlines():
            match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match and cell and pin:
                functions.setdefault(cell, {})[pin] = match.group(1)
    return functions


def evaluate(expression, values, mask):
    """A Liberty function over bit-parallel values (Python integers, one bit a pattern)."""
    tokens = re.findall(r"[A-Za-z_]\w*|[!()*+^&|']|\d", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return mask ^ primary()
        if token == "(":
            value = either()
            take()
        elif token == "1":
            value = mask
        elif token == "0":
            value = 0
        else:
            value = values[token]
        while peek() == "'":
            take()
            value = mask ^ value
        return value

    def product():
        value = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            value &= primary()
        return value

    def exclusive():
        value = product()
        while peek() == "^":
            take()
            value ^= product()
        return value

    def either():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value |= exclusive()
        return value

    return either()


def macro_directions(lef_paths):
    outputs = {}
    for path in lef_paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                outputs.setdefault(macro, set())
            elif words[0] == "PIN" and macro:
                pin = words[1].split("[")[0]
            elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                outputs[macro].add(pin)
    return outputs


def tcl_name(name):
    return "{" + name + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="release netlist from synthesis")
    parser.add_argument("--new", required=True, help="netlist of the patched RTL from the same synthesis")
    parser.add_argument("--routed", required=True, help="release netlist of the routed database")
    parser.add_argument("--registers", required=True, help="file of register name patterns that the change names")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty of the cells, for their functions")
    parser.add_argument("--macro-lef", nargs="*", default=[], help="abstracts of the macros, for pin directions")
    parser.add_argument("--edit", required=True, help="Tcl edit to write")
    parser.add_argument("--summary", required=True, help="figures of the patch to write")
    args = parser.parse_args()

    macros = macro_directions(args.macro_lef)
    old = Netlist(args.old, macros)
    new = Netlist(args.new, macros)
    routed = Netlist(args.routed, macros)
    patterns = [line.strip() for line in open(args.registers) if line.strip() and not line.startswith("#")]

    def data_net(netlist, name):
        return netlist.instances[name][1].get("D")

    registers_old = {n for n, (c, p) in old.instances.items() if old.is_register(c) and "D" in p}
    registers_new = {n for n, (c, p) in new.instances.items() if new.is_register(c) and "D" in p}
    if registers_old != registers_new:
        missing = sorted(registers_old ^ registers_new)[:10]
        sys.exit(f"cones: the netlists differ in their registers, e.g. {missing}")
    named = sorted(n for n in registers_new if any(fnmatch.fnmatchcase(n, p) for p in patterns))
    if not named:
        sys.exit("cones: FAIL, the change names no register of the netlist")

    # random patterns on the leaves, some with most bits high or low, so that wide ANDs and ORs switch too
    functions = liberty_functions(args.liberty)
    width = 512
    densities = [0.5, 0.5, 0.5, 0.75, 0.9, 0.97, 0.99, 0.25, 0.1, 0.03]
    mask = (1 << (width * len(densities))) - 1
    patterns = {}

    def leaves(leaf):
        if leaf not in patterns:
            generator = random.Random("/".join(leaf))
            value = 0
            for density in densities:
                block = 0
                for bit in range(width):
                    if generator.random() < density:
                        block |= 1 << bit
                value = (value << width) | block
            patterns[leaf] = value
        return patterns[leaf]

    # registers whose next state changes, by simulation of both netlists
    changed = sorted(n for n in registers_new if old.simulate(data_net(old, n), functions, leaves, mask)
                     != new.simulate(data_net(new, n), functions, leaves, mask))
    unnamed = sorted(set(changed) - set(named))
    unchanged = sorted(set(named) - set(changed))
    print(f"cones: {len(registers_new)} registers, {len(changed)} change their next state, {len(named)} named by the change")
    for name in unnamed[:20]:
        print(f"cones: changed but not named: {name}")
    for name in unchanged[:20]:
        print(f"cones: named but unchanged: {name}")
    if unnamed or unchanged:
        sys.exit("cones: FAIL, the registers that change are not the ones the change names")

    # nets of the release cones that the routed database still has, driven by the same gate, by their values
    old_gates = set()
    for name in named:
        old_gates |= old.cone(data_net(old, name))
    reusable = {}
    remapped = 0
    for net, (driver, _) in old.driver.items():
        if driver not in old_gates or net not in routed.driver or routed.driver[net][0] != driver:
            continue
        value = old.simulate(net, functions, leaves, mask)
        # The routed gate of the same name must still compute the net. Repair rebuilds and remaps gates under
        # their names, and on release 1.2's top a reused net so remapped made the event counters count in the
        # virus run.
        if value in (0, mask):
            continue
        if routed.simulate(net, functions, leaves, mask) != value:
            remapped += 1
            continue
        reusable.setdefault(value, net)
    print(f"cones: {len(reusable)} release nets reusable, {remapped} whose routed gate computes another function")

    def match(net):
        value = new.simulate(net, functions, leaves, mask)
        return reusable.get(value) if value not in (0, mask) else None

    # the new cones down to register outputs, ports, macro pins and release nets of the same function
    gates = {}
    for name in named:
        stack = [data_net(new, name)]
        while stack:
            net = stack.pop()
            if new.leaf(net) or match(net):
                continue
            gate, _ = new.driver[net]
            if gate in gates:
                continue
            gates[gate] = name
            cell, pins = new.instances[gate]
            stack.extend(net_in for pin_in, net_in in pins.items() if not new.is_output(cell, pin_in))

    def leaf_of(net):
        leaf = new.leaf(net)
        if leaf:
            return leaf
        if net not in new.driver or new.driver[net][0] not in gates:
            return ("net", match(net))
        return None

    nets = {}
    def net_of(net):
        if net not in nets:
            nets[net] = f"eco_net_{len(nets)}"
        return nets[net]

    lines = ["# generated by eco/cones.py: the changed registers' cones from the netlist of the patched RTL, down to",
             "# the nets of the routed release database that have the same structure"]
    cells = sorted(gates)
    cell_names = {gate: f"eco_cell_{index}" for index, gate in enumerate(cells)}
    for gate in cells:
        lines.append(f"eco_cell {cell_names[gate]} {new.instances[gate][0]} {tcl_name(gates[gate])}")
    leaves = 0
    for gate in cells:
        cell, pins = new.instances[gate]
        for pin, net in sorted(pins.items()):
            leaf = None if new.is_output(cell, pin) else leaf_of(net)
            if leaf:
                leaves += 1
                lines.append(f"eco_leaf {{{' '.join(tcl_name(part) for part in leaf)}}} {cell_names[gate]} {pin}")
            else:
                lines.append(f"eco_pin {net_of(net)} {cell_names[gate]} {pin}")
    for name in named:
        net = data_net(new, name)
        leaf = leaf_of(net)
        if leaf:
            lines.append(f"eco_data {tcl_name(name)} leaf {{{' '.join(tcl_name(part) for part in leaf)}}}")
        else:
            lines.append(f"eco_data {tcl_name(name)} net {net_of(net)}")
    open(args.edit, "w").write("\n".join(lines) + "\n")

    summary = {
        "registers_named": len(named),
        "registers_changed": len(changed),
        "cells_added": len(gates),
        "nets_added": len(nets),
        "leaf_pins": leaves,
        "cells_release_cones": len(old_gates),
    }
    with open(args.summary, "w") as out:
        for key, value in summary.items():
            out.write(f"{key} {value}\n")
            print(f"cones: {key} {value}")


if __name__ == "__main__":
    main()
