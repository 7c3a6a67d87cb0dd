import argparse
import glob
import os
import re
import shlex
import subprocess
import sys

import klayout.db as kdb

CORNERS = (("slow", "SS"), ("typical", "TT"), ("fast", "FF"))
MODES = ("func", "shift")


def corner_libraries(kit, corner, name, macro_views):
    libraries = []
    for vt in ("LVT", "RVT", "SLVT"):
        found = sorted(glob.glob(os.path.join(kit, "lib", "NLDM", f"asap7sc7p5t_*_{vt}_{corner}_nldm_2*.lib*")))
        if not found:
            raise RuntimeError(f"no {vt} library of corner {corner} in {kit}")
        libraries += found
    libraries.append(os.path.join(kit, "lib", "NLDM", "fakeregfile_128x64.lib"))
    for macro_dir in macro_views:
        libraries += sorted(glob.glob(os.path.join(macro_dir, f"*_{name}.lib")))
    return libraries


def run_session(args, label, environment):
    log = os.path.join(args.work, label.replace(" ", "_") + ".log")
    command = shlex.split(args.router) + ["-threads", str(args.threads), "-exit", args.script]
    try:
        result = subprocess.run(command, env={**os.environ, **environment}, stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        return None, f"no answer in {args.timeout} s"
    with open(log, "w") as stream:
        stream.write(result.stdout)
    output = result.stdout.splitlines()
    lines = [line for line in output if line.startswith("READ ")]
    errors = [line for line in output if line.startswith("[ERROR")]
    errors += [line for line in output if line.startswith("Error")]
    if "SDC start" in output:
        end = output.index("SDC end") if "SDC end" in output else len(output)
        errors += [line for line in output[output.index("SDC start"):end] if line.startswith("[WARNING")]
    if result.returncode != 0 or errors or len(lines) != 1:
        reason = errors[0] if errors else f"exit {result.returncode}, {len(lines)} READ lines"
        return None, f"{reason} (log {log})"
    return lines[0][len("READ "):], None


def read_layout(path, cell_name, required):
    layout = kdb.Layout()
    try:
        layout.read(path)
    except Exception as error:
        return None, f"cannot read {path}: {error}"
    top = layout.cell(cell_name)
    if top is None:
        return None, f"{os.path.basename(path)} has no cell {cell_name}"
    if top.is_empty() or top.bbox().empty():
        return None, f"cell {cell_name} of {os.path.basename(path)} is empty"
    if cell_name not in [cell.name for cell in layout.top_cells()]:
        return None, f"{cell_name} is not a top cell of {os.path.basename(path)}"
    for name in required:
        cell = layout.cell(name)
        if cell is None or cell.is_empty():
            return None, f"{os.path.basename(path)} has no layout for {name}"
    box = top.dbbox()
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
    layers = sum(1 for layer in layout.layer_indexes() if not top.begin_shapes_rec(layer).at_end())
    return (f"layout {os.path.basename(path)}: top cell {cell_name} {box.width():.3f} x {box.height():.3f} um, "
            f"{layout.cells()} cells, shapes on {layers} layers, empty cells {', '.join(empty) or 'none'}"), None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, help="the level's cell name")
    parser.add_argument("--views", required=True, help="the level's views folder")
    parser.add_argument("--router", required=True, help="command of the placer and static timing")
    parser.add_argument("--script", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "read_views.tcl"))
    parser.add_argument("--kit", required=True, help="the platform folder of the kit")
    parser.add_argument("--macro-views", action="append", default=[], help="views folder of a block inside the level")
    parser.add_argument("--layout-cell", action="append", default=[], help="cell that must have layout in the GDS")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    views = os.path.abspath(args.views)
    cell = args.level
    base = {"VIEW_CELL": cell, "VIEW_DIR": views}
    results = []

    # abstract with the placer
    tech_lef = os.path.join(args.kit, "lef", "asap7_tech_1x_201209.lef")
    results.append(("abstract",) + run_session(args, "abstract", {**base, "VIEW_STEP": "abstract",
                                                                   "VIEW_TECH_LEF": tech_lef}))

    # timing model, netlist, parasitics and constraints with static timing, a session each corner and mode
    for name, corner in CORNERS:
        for mode in MODES:
            label = f"timing {corner} {mode}"
            try:
                libraries = corner_libraries(args.kit, corner, name, args.macro_views)
            except RuntimeError as error:
                results.append((label, None, str(error)))
                continue
            environment = {**base, "VIEW_STEP": "timing", "VIEW_CORNER": corner, "VIEW_NAME": name,
                           "VIEW_MODE": mode, "VIEW_LIBS": " ".join(libraries)}
            results.append((label,) + run_session(args, label, environment))

    # the abstract's signal pins against the ports of the netlist and the timing models
    counts = {int(match.group(1)) for label, found, error in results if found
              for match in [re.search(r"(\d+) (?:signal )?pins", found)] if match}
    if len(counts) == 1:
        results.append(("pins", f"pins {cell}: {counts.pop()} signal pins in the abstract, netlist and timing models", None))
    elif counts:
        results.append(("pins", None, f"the abstract, netlist and timing models disagree on the pin count: {sorted(counts)}"))
    else:
        results.append(("pins", None, "no pin count was read to compare"))

    # GDS with the layout reader
    results.append(("layout",) + read_layout(os.path.join(views, f"{cell}.gds"), cell, args.layout_cell))

    failed = 0
    for label, found, error in results:
        if error:
            failed += 1
            print(f"VIEW FAIL {cell} {label}: {error}")
        else:
            print(f"VIEW PASS {found}")
    print(f"VIEWS {cell}: {len(results) - failed} of {len(results)} checks pass")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
