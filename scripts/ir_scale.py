#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
import tomllib


class CheckError(Exception):
    pass


def configuration(path):
    """A sign-off configuration with the files that it includes, merged table by table."""
    with open(path, "rb") as handle:
        data = tomllib.load(handle)
    includes = data.pop("include", [])
    for include in [includes] if isinstance(includes, str) else includes:
        merged = configuration(include)
        for key, value in merged.items():
            if isinstance(value, dict) and isinstance(data.get(key), dict):
                data[key] = {**value, **data[key]}
            else:
                data.setdefault(key, value)
    return data


def drops(report_path, name):
    """Static drop of each supply net at the power of the run, in percent of the supply."""
    try:
        with open(report_path) as handle:
            report = json.load(handle)
    except json.JSONDecodeError as error:
        raise CheckError("%s is not readable: %s" % (report_path, error))
    if report.get("early") or report.get("verdict") == "PARTIAL":
        raise CheckError("%s is not from a whole run (verdict %s)" % (report_path, report.get("verdict")))
    if "ir" in report.get("not_run", []) or "ir" not in report.get("checks", {}):
        raise CheckError("%s has no ir section" % report_path)
    check = report["checks"]["ir"]
    if check.get("status") not in ("pass", "fail"):
        raise CheckError("the ir check of %s did not run to a result (status %s)" % (name, check.get("status")))
    per_net = {}
    for item in check.get("items", []):
        net = next((part for part in reversed(re.split(r"[/:]", item.get("name", ""))) if re.match(r"^V[A-Z0-9_]*$", part)), None)
        percent = re.search(r"(\d+(?:\.\d+)?)\s*%", item.get("text", ""))
        if net is None and percent is None:
            continue
        if net is None or percent is None:
            raise CheckError("unreadable ir item of %s: %s" % (name, item))
        per_net[net] = max(per_net.get(net, 0.0), float(percent.group(1)))
    figure = report.get("figures", {}).get("ir_drop_pct", check.get("figures", {}).get("ir_drop_pct"))
    if figure is None:
        raise CheckError("the ir check of %s gives no ir_drop_pct" % name)
    if not per_net:
        raise CheckError("the ir check of %s names no supply net" % name)
    if abs(max(per_net.values()) - float(figure)) > 0.01 + 0.01 * float(figure):
        raise CheckError("the ir items of %s (worst %.3f%%) disagree with its ir_drop_pct %.3f%%" %
                         (name, max(per_net.values()), float(figure)))
    return per_net


def main():
    parser = argparse.ArgumentParser(description="IR drop at a multiple of the power virus's power, scaled from "
                                                 "sign-off's figure at 1x, with the drops of the levels added")
    parser.add_argument("--level", action="append", required=True, metavar="CONFIG=REPORT",
                        help="sign-off configuration of a level and the report.json of its whole run")
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--limit-pct", type=float, default=3.0, help="limit per rail at the scaled power")
    parser.add_argument("--workload", default="virus", help="the run that every level's power must come from")
    parser.add_argument("--sram", default="fakeregfile_128x64=1.5", metavar="MACRO=MW",
                        help="each SRAM's power at the scaled power")
    args = parser.parse_args()

    macro, scaled_mw = args.sram.split("=")
    sram_mw = float(scaled_mw) / args.scale
    totals = {}
    rows = []
    sram_levels = []
    for entry in args.level:
        config_path, report_path = entry.split("=", 1)
        config = configuration(config_path)
        name = config.get("name", os.path.splitext(os.path.basename(config_path))[0])

        # the run must be the virus, with each SRAM at its share of the scaled figure
        power = config.get("power", {})
        workload = str(power.get("workload", ""))
        if args.workload not in workload:
            raise CheckError("%s takes its power from '%s', not the %s run" % (config_path, workload, args.workload))
        given = power.get("macro_mw", {}).get(macro)
        if given is not None:
            if abs(float(given) - sram_mw) > 1e-6:
                raise CheckError("%s counts %s at %s mW, not %.3f mW (%.2f mW at %.2f times)" %
                                 (config_path, macro, given, sram_mw, float(scaled_mw), args.scale))
            sram_levels.append(name)

        for net, percent in sorted(drops(report_path, name).items()):
            rows.append((name, net, percent))
            totals[net] = totals.get(net, 0.0) + percent

    if not sram_levels:
        raise CheckError("no level counts %s at %.3f mW" % (macro, sram_mw))

    print("%-12s %-6s %10s %10s" % ("level", "net", "1x %", "%.2fx %%" % args.scale))
    for name, net, percent in rows:
        print("%-12s %-6s %10.3f %10.3f" % (name, net, percent, percent * args.scale))
    failing = False
    for net, percent in sorted(totals.items()):
        scaled = percent * args.scale
        print("%-12s %-6s %10.3f %10.3f%s" % ("levels", net, percent, scaled,
                                              "  over %.1f%%" % args.limit_pct if scaled > args.limit_pct else ""))
        print("FIGURE ir_drop_pct_scaled_%s %.3f" % (net, scaled))
        failing |= scaled > args.limit_pct
    print("FIGURE ir_drop_pct_scaled %.3f" % (max(totals.values()) * args.scale))
    return 1 if failing else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, ValueError, tomllib.TOMLDecodeError) as error:
        print("ir scale: %s" % error, file=sys.stderr)
        print("ir scale: FAIL, the check could not run", file=sys.stderr)
        sys.exit(2)
