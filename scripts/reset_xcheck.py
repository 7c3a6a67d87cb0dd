#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift import model_copies


class CheckError(Exception):
    pass


def main():
    parser = argparse.ArgumentParser(description="four-state run from power-up through both resets and the "
                                                 "initialization, in which no control output may stay unknown")
    parser.add_argument("--design", nargs="+", required=True, help="RTL files, or the netlists of every level")
    parser.add_argument("--package", default=None, help="package that the harness imports, for netlist runs")
    parser.add_argument("--harness", required=True)
    parser.add_argument("--models", required=True, help="folder of the kit's cell models")
    parser.add_argument("--source", action="append", default=[], help="more sources ahead of the design: models, checker")
    parser.add_argument("--simulator", required=True, help="command that compiles and runs a file list")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--key", required=True, help="figure key")
    args = parser.parse_args()

    for path in args.design + args.source + [args.harness] + ([args.package] if args.package else []):
        if not os.path.isfile(path):
            raise CheckError("missing input %s" % path)
    os.makedirs(args.work, exist_ok=True)
    files = model_copies(args.models, os.path.join(args.work, "models"), "0.01")
    files += ([args.package] if args.package else []) + args.source + args.design + [args.harness]
    file_list = os.path.join(args.work, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(os.path.abspath(f) for f in files) + "\n")

    command = shlex.split(args.simulator) + ["-f", file_list, "--top", "reset_harness"]
    log_path = os.path.join(args.work, "sim.log")
    with open(log_path + ".cmd", "w") as handle:
        handle.write(" ".join(shlex.quote(c) for c in command) + "\n")
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        raise CheckError("the simulation ran past %d s (%s)" % (args.timeout, log_path))
    with open(log_path) as handle:
        log = handle.read()
    done = re.search(r"^XCHECK DONE (\d+) samples, (\d+) unknown", log, re.M)
    acted = log.find("RESET ACTED")
    if not done or acted < 0:
        tail = "\n".join(log.splitlines()[-15:])
        raise CheckError("the simulation failed (exit %d), %s:\n%s" % (status, log_path, tail))
    samples = int(done.group(1))
    if samples == 0:
        raise CheckError("no output was sampled (%s)" % log_path)

    # errors of the design's own assertions count once the reset has acted; before, its inputs are unknown
    error_line = re.compile(r"^.*\b(ERROR|Error|error|FATAL|Fatal)\b.*$", re.M)
    early = error_line.findall(log[:acted])
    late = [m.group() for m in error_line.finditer(log, acted)]
    if status != 0 and not early and not late:
        raise CheckError("the simulation exited %d with no error reported (%s)" % (status, log_path))
    if early:
        print("note: %d errors before the reset acted, while the design's inputs were unknown (%s)" % (len(early), log_path))
    for line in late[:10]:
        print("error after the reset acted: %s" % line.strip())

    unknown = re.findall(r"^UNKNOWN (.*)$", log, re.M)
    inits = re.findall(r"^INIT (\S+) (\S+)$", log, re.M)
    if not inits:
        raise CheckError("the harness reported no init_done (%s)" % log_path)
    for line in unknown:
        print("unknown after reset: %s" % line)
    stuck = [name for name, value in inits if value != "1"]
    for name in stuck:
        print("init_done of %s is not high after the run" % name)
    print("%d samples of control outputs, %d outputs unknown after the reset acted, %d of %d slices initialized" %
          (samples, len(unknown), len(inits) - len(stuck), len(inits)))
    print("FIGURE %s %d" % (args.key, len(unknown) + len(stuck)))
    return 1 if unknown or stuck or late else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError) as error:
        print("reset check: %s" % error, file=sys.stderr)
        print("reset check: FAIL, the check could not run", file=sys.stderr)
        sys.exit(2)
