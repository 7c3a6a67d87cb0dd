#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_$][A-Za-z0-9_$]*)
  | (?P<symbol>.)
""", re.S | re.X)

VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")


class NetlistError(Exception):
    pass


class ChainError(Exception):
    pass


def tokens(text):
    result = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group()
        if kind == "escaped":
            value = value + " "
        result.append((kind, value))
    return result


def constant_bits(literal):
    if "'" not in literal:
        value = int(literal)
        return ["const%d" % ((value >> i) & 1) for i in reversed(range(32))]
    size, rest = literal.split("'")
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "")
    width = int(size) if size else 32
    radix = {"b": 2, "h": 16, "d": 10, "o": 8}[base]
    if any(c in "xXzZ?" for c in digits):
        return ["constx"] * width
    value = int(digits, radix)
    return ["const%d" % ((value >> i) & 1) for i in reversed(range(width))]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits_of(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return ["%s[%d]" % (name, i) for i in range(msb, lsb + step, step)]
        return [name]


class Parser:
    def __init__(self, text):
        self.items = tokens(text)
        self.position = 0

    def peek(self):
        return self.items[self.position][1] if self.position < len(self.items) else None

    def take(self, expected=None):
        if self.position >= len(self.items):
            raise NetlistError("netlist ends early")
        value = self.items[self.position][1]
        if expected is not None and value != expected:
            raise NetlistError("expected %r, found %r near token %d" % (expected, value, self.position))
        self.position += 1
        return value

    def range_(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        kind, value = self.items[self.position]
        self.position += 1
        if kind == "number":
            return constant_bits(value)
        if kind not in ("name", "escaped"):
            raise NetlistError("unexpected %r in an expression" % value)
        name = value.strip() if kind == "name" else value
        if self.peek() == "[":
            self.take("[")
            first = int(self.take())
            if self.peek() == ":":
                self.take(":")
                second = int(self.take())
                self.take("]")
                step = -1 if first >= second else 1
                return ["%s[%d]" % (name, i) for i in range(first, second + step, step)]
            self.take("]")
            return ["%s[%d]" % (name, first)]
        return module.bits_of(name)

    def modules(self):
        result = {}
        while self.peek() is not None:
            word = self.take()
            if word != "module":
                raise NetlistError("expected a module, found %r" % word)
            module = self.module()
            result[module.name] = module
        return result

    def module(self):
        module = Module(self.take())
        if self.peek() == "#":
            raise NetlistError("parameterized module %s" % module.name)
        self.take("(")
        while self.peek() != ")":
            word = self.take()
            if word in ("input", "output", "inout"):
                raise NetlistError("ANSI port list in %s" % module.name)
            if word != ",":
                module.ports.append(word.strip())
        self.take(")")
        self.take(";")
        while True:
            word = self.peek()
            if word == "endmodule":
                self.take()
                return module
            if word in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
                self.declaration(module)
            elif word == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError("assign of %d bits from %d in %s" % (len(left), len(right), module.name))
                module.assigns += list(zip(left, right))
            else:
                self.instance(module)

    def declaration(self, module):
        kind = self.take()
        span = None
        if self.peek() == "[":
            span = self.range_()
        while True:
            kind_name, value = self.items[self.position]
            self.position += 1
            name = value.strip() if kind_name == "name" else value
            if span:
                module.ranges[name] = span
            if kind in ("input", "output", "inout"):
                module.direction[name] = kind
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def instance(self, module):
        cell = self.take().strip()
        if self.peek() == "#":
            raise NetlistError("parameterized instance of %s in %s" % (cell, module.name))
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take().strip()
            self.take("(")
            pins[pin] = self.expression(module) if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))


def read_modules(path):
    with open(path) as handle:
        return Parser(handle.read()).modules()


def cell_library(model_files):
    """Pin directions and the kind of each kit cell, from the kit's Verilog models."""
    cells = {}
    header = re.compile(r"^module\s+(\S+)\s*\(([^)]*)\)\s*;(.*?)^endmodule", re.M | re.S)
    for path in model_files:
        with open(path) as handle:
            text = handle.read()
        for match in header.finditer(text):
            name, body = match.group(1), match.group(3)
            function = body.split("// Timing")[0]
            outputs = re.findall(r"^\s*output\s+(?:reg\s+)?([\w, ]+);", function, re.M)
            inputs = re.findall(r"^\s*input\s+([\w, ]+);", function, re.M)
            outputs = [p.strip() for group in outputs for p in group.split(",")]
            inputs = [p.strip() for group in inputs for p in group.split(",")]
            gates = re.findall(r"^\s*(\w+)\s*\(", function.split("// Function")[-1], re.M)
            gates = [g for g in gates if g not in ("specify", "if")]
            kind = "other"
            if "SI" in inputs and "SE" in inputs and len(outputs) == 1:
                kind = "scan"
            elif len(inputs) == 1 and len(outputs) == 1 and gates == ["buf"]:
                kind = "buffer"
            elif len(inputs) == 1 and len(outputs) == 1 and gates == ["not"]:
                kind = "inverter"
            entry = {"inputs": inputs, "outputs": outputs, "kind": kind}
            for vt in ("R", "L", "SL"):
                cells[VT_SUFFIX.sub("_ASAP7_75t_" + vt, name)] = entry
    return cells


class Level:
    """One module of the netlist with its connectivity, and the traced chains of the blocks inside it."""

    def __init__(self, module, cells, blocks):
        self.module = module
        self.cells = cells
        self.blocks = blocks
        self.loads = {}
        self.driver = {}
        for index, (cell, name, pins) in enumerate(module.instances):
            if cell in blocks:
                inputs = {p for p in blocks[cell].module.ports if blocks[cell].module.direction.get(p) == "input"}
                port_bits = {}
                for port in blocks[cell].module.ports:
                    port_bits[port] = blocks[cell].module.bits_of(port)
                for pin, bits in pins.items():
                    names = port_bits.get(pin)
                    if names is None or len(names) != len(bits):
                        raise NetlistError("%s.%s: %d bits against the block's %s" %
                                           (name, pin, len(bits), len(names) if names else "no port"))
                    for bit, port_bit in zip(bits, names):
                        port_name = port_bit.replace(pin, "", 1)
                        pin_bit = pin + port_name
                        if pin in inputs:
                            self.loads.setdefault(bit, []).append((index, pin_bit))
                        else:
                            self.driver[bit] = (index, pin_bit)
                continue
            library = cells.get(cell)
            for pin, bits in pins.items():
                for bit in bits:
                    if library and pin in library["outputs"]:
                        self.driver[bit] = (index, pin)
                    else:
                        self.loads.setdefault(bit, []).append((index, pin))
        for left, right in module.assigns:
            self.loads.setdefault(right, []).append(("assign", left))
        self.outputs = {}
        for port in module.ports:
            if module.direction.get(port) == "output":
                for bit in module.bits_of(port):
                    self.outputs[bit] = bit

    def output_bit(self, index, pin):
        cell, name, pins = self.module.instances[index]
        library = self.cells[cell]
        return pins[library["outputs"][0]][0] if pins.get(library["outputs"][0]) else None

    def hops(self, net):
        """Scan elements reached from a net through buffers and inverters: (kind, where, inversions)."""
        found = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            bit, inversions = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if bit in self.outputs and bit.startswith("scan_out["):
                found.append(("port", bit, inversions))
            for index, pin in self.loads.get(bit, []):
                if index == "assign":
                    stack.append((pin, inversions))
                    continue
                cell, name, pins = self.module.instances[index]
                if cell in self.blocks:
                    if pin.startswith("scan_in"):
                        found.append(("block", (index, pin), inversions))
                    continue
                library = self.cells.get(cell)
                if library is None:
                    continue
                if library["kind"] == "scan" and pin == "SI":
                    found.append(("flop", index, inversions))
                elif library["kind"] in ("buffer", "inverter"):
                    output = self.output_bit(index, pin)
                    if output:
                        stack.append((output, inversions + (library["kind"] == "inverter")))
        return found

    def trace(self, scan_input, scan_output):
        """Length and inversions of the chain from one scan input to the scan output that it reaches."""
        length = 0
        inversions = 0
        flops = []
        net = scan_input
        for _ in range(10000000):
            found = self.hops(net)
            if len(found) != 1:
                what = ", ".join("%s %s" % (kind, self.describe(kind, where)) for kind, where, _ in found) or "nothing"
                raise ChainError("chain from %s: after %d flops the net %s reaches %s" %
                                   (scan_input, length, net, what))
            kind, where, hop_inversions = found[0]
            inversions += hop_inversions
            if kind == "port":
                if where != scan_output:
                    raise ChainError("chain from %s ends at %s, not %s" % (scan_input, where, scan_output))
                return length, inversions, flops
            if kind == "flop":
                cell, name, pins = self.module.instances[where]
                library = self.cells[cell]
                output = library["outputs"][0]
                if not pins.get(output):
                    raise ChainError("%s drives nothing from %s" % (name, output))
                flops.append(name)
                length += 1
                inversions += output.endswith("N")
                net = pins[output][0]
                continue
            index, pin = where
            cell, name, pins = self.module.instances[index]
            block = self.blocks[cell]
            chain = int(re.match(r"scan_in\[(\d+)\]", pin).group(1))
            if block.chains[chain] is None:
                raise ChainError("block chain %s/chain%d is broken" % (name, chain))
            block_length, block_inversions = block.chains[chain]
            length += block_length
            inversions += block_inversions
            flops.append("%s/chain%d" % (name, chain))
            out_pin = "scan_out[%d]" % chain
            out_bit = [bit for bit, (driver_index, driver_pin) in self.driver.items()
                       if driver_index == index and driver_pin == out_pin]
            if len(out_bit) != 1:
                raise ChainError("%s.%s drives %d nets" % (name, out_pin, len(out_bit)))
            net = out_bit[0]
        raise ChainError("chain from %s does not end" % scan_input)

    def describe(self, kind, where):
        if kind == "port":
            return where
        if kind == "flop":
            return self.module.instances[where][1]
        return "%s.%s" % (self.module.instances[where[0]][1], where[1])

    def scan_flops(self):
        return [name for cell, name, pins in self.module.instances
                if self.cells.get(cell, {}).get("kind") == "scan"]


def trace_level(module, cells, blocks, count):
    """Each chain's length and polarity, or None for a broken chain, and the faults found."""
    level = Level(module, cells, blocks)
    level.chains = []
    level.faults = []
    members = []
    for chain in range(count):
        try:
            length, inversions, flops = level.trace("scan_in[%d]" % chain, "scan_out[%d]" % chain)
        except ChainError as error:
            level.chains.append(None)
            level.faults.append("%s chain %d: %s" % (module.name, chain, error))
            continue
        level.chains.append((length, inversions % 2))
        members += flops
    own = [name for name in members if "/chain" not in name]
    # spare flops stay off the chains: their clocks are tied until a metal fix uses them
    spares = [name for cell, name, pins in module.instances
              if re.match(re.escape(os.environ["SPARE_PREFIX"]) + r"\d+_", name.lstrip("\\"))
              and re.match(r"(S?DFF|SDF)", cell)]
    on_chains = sorted(set(spares) & set(own))
    if on_chains:
        level.faults.append("%s: spare flops on a chain (%s)" % (module.name, ", ".join(on_chains[:5])))
    level.spares = len(spares)
    repeated = len(own) - len(set(own))
    missing = set(level.scan_flops()) - set(own)
    if repeated or (missing and None not in level.chains):
        level.faults.append("%s: %d scan flops on no chain (%s), %d on two" %
                            (module.name, len(missing), ", ".join(sorted(missing)[:5]), repeated))
    return level


def model_copies(stock, work, flop_delay):
    """The kit's models for every threshold, with a small clock-to-output delay on flops and latches.

    Without a delay the cell models race in a zero-delay run: a flop whose clock passes one more buffer
    or gate would take its neighbour's new value. The copies stay in the build folder.
    """
    os.makedirs(work, exist_ok=True)
    paths = []
    for name in sorted(os.listdir(stock)):
        if not name.endswith(".v") or name == "dff.v":
            continue
        with open(os.path.join(stock, name)) as handle:
            text = handle.read()
        text, delayed = re.subn(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", r"\1buf #(%s) (\2, \3);" % flop_delay,
                                text, flags=re.M)
        if "_SEQ_" in name and not delayed:
            raise NetlistError("no flop output found to delay in %s" % name)
        for vt in ("R", "L", "SL"):
            path = os.path.join(work, "%s.%s.v" % (name[:-2], vt))
            copy = re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_" + vt, text)
            if vt != "R":
                copy = re.sub(r"`define _udp_def_\w+|primitive .*?endprimitive", "", copy, flags=re.S)
            with open(path, "w") as handle:
                handle.write(copy)
            paths.append(path)
    return paths


def main():
    parser = argparse.ArgumentParser(description="traces every scan chain of a stitched netlist and shifts a pattern through it")
    parser.add_argument("--netlist", required=True, help="stitched netlist of the level")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--block", action="append", default=[], metavar="NAME=NETLIST:CHAINS",
                        help="hardened block inside the level, with its own stitched netlist")
    parser.add_argument("--harness", required=True, help="harness that shifts the pattern")
    parser.add_argument("--harness-top", default="scan_harness")
    parser.add_argument("--models", required=True, help="folder of the kit's cell models")
    parser.add_argument("--source", action="append", default=[], help="more sources ahead of the design: models, checker")
    parser.add_argument("--simulator", required=True, help="command that compiles and runs a file list")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--key", required=True, help="figure key")
    parser.add_argument("--trace-only", action="store_true", help="trace the chains, run no simulation")
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    stock = [os.path.join(args.models, n) for n in sorted(os.listdir(args.models))
             if n.endswith(".v") and n != "dff.v"]
    cells = cell_library(stock)
    if not any(c["kind"] == "scan" for c in cells.values()):
        raise NetlistError("no scan flop among the cell models in %s" % args.models)

    # chains of the hardened blocks, then of the level
    blocks = {}
    netlists = [args.netlist]
    for entry in args.block:
        name, rest = entry.split("=", 1)
        path, count = rest.rsplit(":", 1)
        modules = read_modules(path)
        if name not in modules:
            raise NetlistError("%s has no module %s" % (path, name))
        blocks[name] = trace_level(modules[name], cells, {}, int(count))
        netlists.append(path)
        print("block %s: chains %s" % (name, " ".join("broken" if c is None else "%d%s" % (c[0], "~" if c[1] else "")
                                                      for c in blocks[name].chains)))
    modules = read_modules(args.netlist)
    if args.top not in modules:
        raise NetlistError("%s has no module %s" % (args.netlist, args.top))
    level = trace_level(modules[args.top], cells, blocks, args.chains)
    expected = level.chains
    flops = len(level.scan_flops())
    print("%s: %d scan flops of its own, %d chains; %d spare flops off the chains" % (args.top, flops, len(expected),
                                                                                   level.spares))
    faults = [fault for block in blocks.values() for fault in block.faults] + level.faults
    for fault in faults:
        print("trace: %s" % fault)
    if args.trace_only:
        for chain, traced in enumerate(expected):
            print("chain %2d  %s" % (chain, "broken" if traced is None else "length %5d  inverted %d" % traced))
        return 1 if faults else 0

    # simulation, sized by the longest traced chain
    longest = max([traced[0] for traced in expected if traced] + [1])
    if None in expected:
        longest += longest // 4
    files = model_copies(args.models, os.path.join(args.work, "models"), "0.01")
    files += args.source + netlists + [args.harness]
    file_list = os.path.join(args.work, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(os.path.abspath(f) for f in files) + "\n")
    command = shlex.split(args.simulator) + ["-f", file_list, "--top", args.harness_top,
                                             "+flush=%d" % (longest + 16), "+pattern=%d" % (longest + 256)]
    log_path = os.path.join(args.work, "sim.log")
    with open(log_path + ".cmd", "w") as handle:
        handle.write(" ".join(shlex.quote(c) for c in command) + "\n")
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        raise NetlistError("the simulation ran past %d s (%s)" % (args.timeout, log_path))
    with open(log_path) as handle:
        log = handle.read()
    measured = {}
    for match in re.finditer(r"^CHAIN (\d+) (.*)$", log, re.M):
        measured[int(match.group(1))] = match.group(2).split()
    if status != 0 or "SHIFT DONE" not in log:
        tail = "\n".join(log.splitlines()[-15:])
        raise NetlistError("the simulation failed (exit %d), %s:\n%s" % (status, log_path, tail))

    # comparison
    failing = 0
    print("chain  traced  inverted  shifted  inverted  mismatches  result")
    for chain, traced in enumerate(expected):
        words = measured.get(chain)
        if traced is None:
            print("%5d  %6s  %8s  %7s  %8s  %10s  broken in the netlist, %s" % (
                chain, "-", "-", "-", "-", "-", " ".join(words or ["no report"])))
            failing += 1
            continue
        length, inverted = traced
        if not words:
            print("%5d  %6d  %8d  %7s  %8s  %10s  no report" % (chain, length, inverted, "-", "-", "-"))
            failing += 1
            continue
        fields = dict(zip(words[0::2], words[1::2]))
        if "unknown" in fields or "lost" in fields:
            print("%5d  %6d  %8d  %7s  %8s  %10s  %s" % (chain, length, inverted, "-", "-", "-", " ".join(words)))
            failing += 1
            continue
        shifted, shifted_inverted, mismatches = int(fields["length"]), int(fields["inverted"]), int(fields["mismatches"])
        good = shifted == length and shifted_inverted == inverted and mismatches == 0
        failing += not good
        print("%5d  %6d  %8d  %7d  %8d  %10d  %s" % (chain, length, inverted, shifted, shifted_inverted, mismatches,
                                                       "pass" if good else "FAIL"))
    off_chain = [fault for fault in level.faults if "on no chain" in fault]
    print("FIGURE %s %d" % (args.key, failing + len(off_chain)))
    return 1 if failing or off_chain else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (NetlistError, OSError, ValueError, KeyError) as error:
        print("scan shift: %s" % error, file=sys.stderr)
        print("scan shift: FAIL, the check could not run", file=sys.stderr)
        sys.exit(2)
