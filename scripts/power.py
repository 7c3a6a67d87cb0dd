#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift import model_copies

GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad")


class CheckError(Exception):
    pass


def run(command, log_path, timeout, env=None):
    with open(log_path + ".cmd", "w") as handle:
        handle.write(" ".join(shlex.quote(c) for c in command) + "\n")
    start = time.time()
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout,
                                    env=env).returncode
    except subprocess.TimeoutExpired:
        raise CheckError("%s ran past %d s (%s)" % (command[0], timeout, log_path))
    with open(log_path, errors="replace") as handle:
        text = handle.read()
    return status, text, time.time() - start


def simulate(args, name, files):
    """One testbench run on the netlist, dumped whole, and the window that the run names."""
    dump = os.path.join(args.work, name + ".vcd")
    log_path = os.path.join(args.work, name + ".sim.log")
    if args.reuse_dumps and os.path.isfile(dump) and os.path.isfile(log_path):
        with open(log_path, errors="replace") as handle:
            log = handle.read()
        status, seconds = 0, 0.0
        print("%s run: dump of an earlier run reused" % name)
    else:
        command = shlex.split(args.simulator) + ["-f", files, "--top", args.bench_top,
                                                 "+test=" + name, "+period_ns=%s" % args.period_ns]
        command += shlex.split(args.dump_option) + [dump]
        status, log, seconds = run(command, log_path, args.timeout)
    own = [line for line in log.splitlines() if line.strip() and not line.startswith("- ")
           and "warning" not in line]
    if status != 0 or not own or own[-1].strip() != "BENCH PASS" or "BENCH FAIL" in log:
        tail = "\n".join(log.splitlines()[-10:])
        raise CheckError("the %s run did not pass on the netlist (exit %d):\n%s" % (name, status, tail))
    figures = dict(re.findall(r"^FIGURE (\S+) (\S+)$", log, re.M))
    try:
        begin = float(figures[name + "_begin_ns"])
        end = float(figures[name + "_end_ns"])
    except KeyError:
        raise CheckError("the %s run prints no FIGURE %s_begin_ns and %s_end_ns" % (name, name, name))
    if not end > begin:
        raise CheckError("the %s window is empty (%s to %s ns)" % (name, begin, end))
    print("%s run: %.0f s, window %.1f to %.1f ns" % (name, seconds, begin, end))
    return dump, begin, end


SCALAR = re.compile(rb"^([01xzXZ])(\S+)$", re.M)
VECTOR = re.compile(rb"^([bBrR]\S+) (\S+)$", re.M)
STAMP = re.compile(rb"^#(\d+)$", re.M)
CHUNK = 1 << 25


def chunks(handle):
    """The rest of a file in large pieces that end at a line's end."""
    rest = b""
    while True:
        data = handle.read(CHUNK)
        if not data:
            if rest:
                yield rest + b"\n"
            return
        data = rest + data
        cut = data.rfind(b"\n") + 1
        rest = data[cut:]
        if cut:
            yield data[:cut]


def window(source, target, begin_ns, end_ns):
    """Copies the part of a VCD file between two times, shifted to start at zero.

    The state at the window's start becomes the dump at time zero, so that the power tool counts neither
    the reset nor the set-up ahead of the window.
    """
    scale = None
    state = {}
    with open(source, "rb") as vcd, open(target, "wb") as out:
        header = []
        for line in vcd:
            header.append(line)
            if line.startswith(b"$timescale"):
                text = line.decode()
                while "$end" not in text:
                    more = next(vcd)
                    header.append(more)
                    text += more.decode()
                match = re.search(r"(\d+)\s*(s|ms|us|ns|ps|fs)", text)
                if not match:
                    raise CheckError("unreadable timescale in %s" % source)
                unit = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}[match.group(2)]
                scale = int(match.group(1)) * unit
            if line.startswith(b"$enddefinitions"):
                break
        else:
            raise CheckError("%s ends inside its header" % source)
        if scale is None:
            raise CheckError("%s has no timescale" % source)
        out.writelines(header)
        begin = round(begin_ns / scale)
        end = round(end_ns / scale)
        inside = False
        written = 0
        last = 0
        for data in chunks(vcd):
            stamps = STAMP.finditer(data)
            if not inside:
                # the state before the window, up to the first time past its start
                split = len(data)
                for match in stamps:
                    last = int(match.group(1))
                    if last > begin:
                        split = match.start()
                        break
                for value, code in SCALAR.findall(data, 0, split):
                    state[code] = value
                for value, code in VECTOR.findall(data, 0, split):
                    state[code] = value
                if split == len(data):
                    continue
                out.write(b"#0\n$dumpvars\n")
                for code, value in state.items():
                    out.write(value + (b" " if len(value) > 1 else b"") + code + b"\n")
                out.write(b"$end\n")
                state = None
                inside = True
                data = data[split:]
                stamps = STAMP.finditer(data)

            # inside the window: every time shifted, up to the first time past its end
            stop = len(data)
            for match in stamps:
                last = int(match.group(1))
                if last > end:
                    stop = match.start()
                    break
                written = last - begin
            out.write(STAMP.sub(lambda m: b"#%d" % (int(m.group(1)) - begin), data[:stop]))
            if stop < len(data):
                if written < end - begin:
                    out.write(b"#%d\n" % (end - begin))
                return
    if not inside or last < end:
        raise CheckError("%s ends at %s ns, before the window's end" % (source, last * scale))


def parse_power(text, name):
    groups = {}
    for group in GROUPS + ("Total",):
        match = re.search(r"^%s\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)" % group, text, re.M)
        if not match:
            raise CheckError("the power report of %s has no %s line" % (name, group))
        groups[group] = [float(v) * 1000.0 for v in match.groups()]
    return groups


POWER_GROUPS = ("clock_tree", "registers", "clock_gates", "logic", "buffers", "spares")


def group_table(body, name, total_mw):
    """Power of each level's own cells by group, in mW, with the slices summed and the whole block."""
    levels = {}
    for level, group, values in re.findall(r"^GROUP (\S+) (\S+) (.+)$", body, re.M):
        parts = [float(v) * 1000.0 for v in values.split()]
        if len(parts) != 4:
            raise CheckError("unreadable group line of %s: %s %s %s" % (name, level, group, values))
        levels.setdefault(level, {})[group] = parts[3]
    if "top" not in levels:
        raise CheckError("the power report of %s gives no groups of the top" % name)
    slices = sorted((level for level in levels if level != "top"), key=lambda level: int(re.sub(r"\D", "", level)))
    summed = {}
    for level in slices:
        for group, value in levels[level].items():
            summed[group] = summed.get(group, 0.0) + value
    block = {}
    for level in ["top"] + slices:
        for group, value in levels[level].items():
            block[group] = block.get(group, 0.0) + value
    grand = sum(block.values())
    if abs(grand - total_mw) > 1e-3 * max(abs(total_mw), 1e-6):
        raise CheckError("the groups of %s add up to %.4f mW, the report's total is %.4f mW" % (name, grand, total_mw))
    rows = [("top", levels["top"]), ("slices", summed)] + [(level, levels[level]) for level in slices]
    rows.append(("block", block))
    for level, groups in rows:
        cells = sum(groups.get(group, 0.0) for group in POWER_GROUPS)
        print("GROUP %s %s %s %.3f %.3f" % (name, level, " ".join("%.3f" % groups.get(group, 0.0)
                                                                  for group in POWER_GROUPS),
                                            cells, groups.get("register_files", 0.0)))


def main():
    parser = argparse.ArgumentParser(description="idle and full-load standard-cell power of the netlist from "
                                                 "the testbench's idle and workload runs")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--top-spef", help="extracted parasitics of the top, when the layout is routed")
    parser.add_argument("--slice-spef", help="extracted parasitics of the slice, when the layout is routed")
    parser.add_argument("--top-def", help="placed top, for estimated wires when there is no SPEF")
    parser.add_argument("--slice-def", help="placed slice, for estimated wires when there is no SPEF")
    parser.add_argument("--lef", nargs="+", default=[], help="LEFs that the DEFs need")
    parser.add_argument("--rc", help="wire RC settings of the kit, for estimated wires")
    parser.add_argument("--liberty", nargs="+", required=True, help="typical Liberty of the cells and macros")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--bench", nargs="+", required=True, help="package, models, reference model and testbench")
    parser.add_argument("--bench-top", default="acrux_rsb_tb")
    parser.add_argument("--period-ns", default="1.25")
    parser.add_argument("--models", required=True, help="folder of the kit's cell models")
    parser.add_argument("--simulator", required=True, help="command that compiles and runs a file list")
    parser.add_argument("--dump-option", required=True, help="the simulator's option that dumps every signal to a file")
    parser.add_argument("--layout-tool", default="openroad")
    parser.add_argument("--timing-tool", default="sta")
    parser.add_argument("--tcl", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "power.tcl"))
    parser.add_argument("--runs", nargs=2, default=["idle", "workload"], metavar=("IDLE", "FULL"))
    parser.add_argument("--limit-pct", type=float, default=15.0)
    parser.add_argument("--min-annotated-pct", type=float, default=95.0)
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=5400)
    parser.add_argument("--keep-dumps", action="store_true", help="keep the whole dumps and their windows")
    parser.add_argument("--reuse-dumps", action="store_true",
                        help="take each run's dump, log and window from the work folder where an earlier run kept them")
    parser.add_argument("--also-runs", nargs="+", default=[], metavar="RUN",
                        help="further testbench runs to simulate and report, such as virus")
    parser.add_argument("--groups", action="store_true",
                        help="print every run's power by level and group of cells")
    parser.add_argument("--max-full-mw", type=float, help="fail when full-load standard-cell power is above this")
    parser.add_argument("--max-idle-mw", type=float, help="fail when idle standard-cell power is above this")
    args = parser.parse_args()

    for path in [args.top_netlist, args.slice_netlist, args.sdc, args.tcl] + args.liberty + args.bench:
        if not os.path.isfile(path):
            raise CheckError("missing input %s" % path)
    os.makedirs(args.work, exist_ok=True)

    # parasitics: each level's extracted SPEF where it is routed, else wires estimated from its placed DEF
    spefs = {}
    estimated_levels = []
    for level, spef, def_path in (("slice", args.slice_spef, args.slice_def), ("top", args.top_spef, args.top_def)):
        if spef and os.path.isfile(spef):
            spefs[level] = spef
            continue
        if not def_path:
            print("note: neither SPEF nor placed DEF of the %s was given, so its own wires are left out" % level)
            spefs[level] = ""
            estimated_levels.append(level)
            continue
        for path in [def_path, args.rc] + args.lef:
            if not path or not os.path.isfile(path):
                raise CheckError("the %s has no SPEF, and its placed layout is incomplete: missing %s" % (level, path))
        estimate = os.path.join(args.work, level + ".estimated.spef")
        env = dict(os.environ, POWER_STEP="estimate", POWER_DEF=def_path, POWER_LEFS=" ".join(args.lef),
                   POWER_RC=args.rc, POWER_LIBERTY=" ".join(args.liberty), POWER_SPEF=estimate)
        status, log, seconds = run([args.layout_tool, "-no_init", "-exit", args.tcl],
                                   os.path.join(args.work, level + ".estimate.log"), args.timeout, env)
        if status != 0 or not os.path.isfile(estimate):
            raise CheckError("wire estimate of the %s failed (exit %d):\n%s" %
                             (level, status, "\n".join(log.splitlines()[-10:])))
        spefs[level] = estimate
        estimated_levels.append(level)
    estimated = bool(estimated_levels)

    # testbench runs on the netlist, then each run's window alone
    files = model_copies(args.models, os.path.join(args.work, "models"), "0.01")
    files += args.bench[:1] + [args.slice_netlist, args.top_netlist] + args.bench[1:]
    file_list = os.path.join(args.work, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(os.path.abspath(f) for f in files) + "\n")
    runs = args.runs + [name for name in args.also_runs if name not in args.runs]
    windows = []
    for name in runs:
        dump, begin, end = simulate(args, name, file_list)
        clipped = os.path.join(args.work, name + ".window.vcd")
        if not (args.reuse_dumps and os.path.isfile(clipped) and os.path.getmtime(clipped) > os.path.getmtime(dump)):
            window(dump, clipped, begin, end)
        if not args.keep_dumps:
            os.remove(dump)
        windows.append(clipped)

    # power of both windows in one session
    report = os.path.join(args.work, "power.txt")
    env = dict(os.environ, POWER_STEP="report", POWER_LIBERTY=" ".join(args.liberty),
               POWER_NETLISTS="%s %s" % (args.slice_netlist, args.top_netlist), POWER_SDC=args.sdc,
               POWER_TOP_SPEF=spefs["top"], POWER_SLICE_SPEF=spefs["slice"],
               POWER_SCOPE=args.bench_top + "/dut", POWER_VCDS=" ".join(windows), POWER_RUNS=" ".join(runs),
               POWER_REPORT=report, POWER_GROUPS="1" if args.groups else "0")
    status, log, seconds = run([args.timing_tool, "-no_init", "-exit", args.tcl],
                               os.path.join(args.work, "power.log"), args.timeout, env)
    if status != 0 or not os.path.isfile(report):
        raise CheckError("power report failed (exit %d):\n%s" % (status, "\n".join(log.splitlines()[-10:])))
    with open(report) as handle:
        text = handle.read()
    if not args.keep_dumps:
        for clipped in windows:
            os.remove(clipped)
    sections = re.split(r"^RUN (\S+)$", text, flags=re.M)
    results = {}
    bodies = {}
    for name, body in zip(sections[1::2], sections[2::2]):
        annotated = re.search(r"^ANNOTATED (\d+) OF (\d+)$", body, re.M)
        if not annotated or int(annotated.group(2)) == 0:
            raise CheckError("the power report of %s gives no annotation count" % name)
        share = 100.0 * int(annotated.group(1)) / int(annotated.group(2))
        results[name] = (parse_power(body, name), share)
        bodies[name] = body
    if set(results) != set(runs):
        raise CheckError("the power report covers %s, not %s" % (sorted(results), runs))

    # groups of each run, standard cells and register files apart
    if args.groups:
        print("HEADER GROUP run level %s cells register_files (mW)" % " ".join(POWER_GROUPS))
        for name in runs:
            group_table(bodies[name], name, results[name][0]["Total"][3])

    # standard cells: every group but macros and pads; the clock group holds the tree and its gates
    idle_name, full_name = args.runs
    print("power at the typical corner, %s" % (
        "an estimate: wires of the %s estimated from the placement or left out" % " and ".join(estimated_levels)
        if estimated else "parasitics extracted from both layouts"))
    print("%-10s %10s %10s %10s %10s %10s %10s %9s" % ("run", "sequential", "combinat.", "clock", "cells", "macros",
                                                       "total", "annotated"))
    cells = {}
    for name in args.runs:
        groups, share = results[name]
        cells[name] = sum(groups[g][3] for g in ("Sequential", "Combinational", "Clock"))
        print("%-10s %10.3f %10.3f %10.3f %10.3f %10.3f %10.3f %8.1f%%" % (
            name, groups["Sequential"][3], groups["Combinational"][3], groups["Clock"][3], cells[name],
            groups["Macro"][3], groups["Total"][3], share))
    low = [name for name in args.runs if results[name][1] < args.min_annotated_pct]
    for name in low:
        print("the %s run annotates %.1f%% of the pins, below %.0f%%" % (name, results[name][1], args.min_annotated_pct))
    if cells[full_name] <= 0:
        raise CheckError("full-load standard-cell power is %.4f mW" % cells[full_name])
    ratio = 100.0 * cells[idle_name] / cells[full_name]
    marker = "_estimate" if estimated else ""
    print("idle standard-cell power is %.2f%% of full load (limit %.0f%%)" % (ratio, args.limit_pct))
    print("FIGURE power_idle_mw%s %.3f" % (marker, cells[idle_name]))
    print("FIGURE power_full_load_mw%s %.3f" % (marker, cells[full_name]))
    print("FIGURE power_idle_pct%s %.2f" % (marker, ratio))
    for name in runs[len(args.runs):]:
        groups = results[name][0]
        print("%s run: standard cells %.3f mW, macros %.3f mW" % (
            name, sum(groups[g][3] for g in ("Sequential", "Combinational", "Clock")), groups["Macro"][3]))

    # bounds on the whole block's standard-cell power
    failed = ratio > args.limit_pct or bool(low)
    for label, name, bound in (("full-load", full_name, args.max_full_mw), ("idle", idle_name, args.max_idle_mw)):
        if bound is None:
            continue
        if cells[name] > bound:
            print("FAIL %s standard-cell power %.3f mW is above the bound of %.3f mW" % (label, cells[name], bound))
            failed = True
        else:
            print("%s standard-cell power %.3f mW is within the bound of %.3f mW" % (label, cells[name], bound))
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, ValueError) as error:
        print("power: %s" % error, file=sys.stderr)
        print("power: FAIL, the check could not run", file=sys.stderr)
        sys.exit(2)
