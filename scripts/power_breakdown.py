#!/usr/bin/env python3
"""Break the workload's power down into SRAMs, clock network, flops' clock pins, flops' data and
combinational logic, from the per-instance table of flow/power_breakdown.tcl."""

import argparse
import collections
import csv
import json
import re
import sys
import tomllib

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from cell_breakdown import UNITS  # noqa: E402

GROUPS = ["SRAMs", "clock network", "flops' clock pins", "flops' data", "combinational logic"]


def unit_of(instance):
    for unit, prefixes in UNITS:
        if instance.startswith(prefixes):
            return unit
    return "other"


def read_activity(path):
    activity = {}
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    return activity


def table(rows, header):
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(header[i]).ljust(widths[i]) for i in range(len(header))).rstrip(), rule]
    for row in rows:
        cells = [str(row[0]).ljust(widths[0])] + [str(row[i]).rjust(widths[i]) for i in range(1, len(row))]
        lines.append("  ".join(cells).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--table", required=True, help="instances table of flow/power_breakdown.tcl")
    parser.add_argument("--activity", required=True, help="the sign-off run's activity/activity.tcl")
    parser.add_argument("--report", required=True, help="the sign-off run's report.json")
    parser.add_argument("--limits", required=True, help="limits file with [power] macro_mw")
    parser.add_argument("--json", help="write the figures here too")
    args = parser.parse_args()

    with open(args.limits, "rb") as handle:
        macro_mw = tomllib.load(handle)["power"]["macro_mw"]
    with open(args.report) as handle:
        figures = json.load(handle)["checks"]["power"]["figures"]
    activity = read_activity(args.activity)

    groups = collections.defaultdict(lambda: [0, 0.0, 0.0])
    srams = collections.defaultdict(lambda: [0, 0.0, 0.0, []])
    flops = collections.defaultdict(lambda: [0, 0, 0.0, 0.0])
    gates = collections.Counter()
    with open(args.table) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            cell = row["cell"]
            name = row["instance"]
            total = float(row["total_w"]) * 1e3
            leakage = float(row["leakage_w"]) * 1e3
            if cell in macro_mw:
                kind = srams[cell]
                kind[0] += 1
                kind[1] += total
                kind[2] += macro_mw[cell]
                kind[3].append(activity.get(f"{name}.ce_in", (None, None))[1])
                groups["SRAMs"][0] += 1
                groups["SRAMs"][1] += total + macro_mw[cell]
                groups["SRAMs"][2] += leakage
            elif row["sequential"] == "1":
                clock_pin = float(row["clock_pin_w"]) * 1e3
                groups["flops' clock pins"][0] += 1
                groups["flops' clock pins"][1] += clock_pin
                groups["flops' clock pins"][2] += leakage
                groups["flops' data"][1] += total - clock_pin
                unit = flops[unit_of(name)]
                unit[0] += 1
                running = activity.get(f"{name}.CLK", (0.0, 0.0))[0] > 1.5e9
                unit[1] += running
                unit[2] += clock_pin
                unit[3] += total - clock_pin
            elif row["clock_driver"] == "1" or cell.startswith("ICG"):
                groups["clock network"][0] += 1
                groups["clock network"][1] += total
                groups["clock network"][2] += leakage
                if cell.startswith("ICG"):
                    gates[unit_of(name)] += 1
            elif total > 0.0:
                groups["combinational logic"][0] += 1
                groups["combinational logic"][1] += total
                groups["combinational logic"][2] += leakage

    total = sum(groups[group][1] for group in GROUPS)
    sram_liberty = sum(kind[1] for kind in srams.values())
    sram_stated = sum(kind[2] for kind in srams.values())
    cells = total - sram_liberty - sram_stated
    if abs(total - figures["power_mw"]["value"]) > 0.01:
        sys.exit(f"FAIL the groups add up to {total:.3f} mW, the sign-off run's power_mw is "
                 f"{figures['power_mw']['value']:.3f} mW")

    print(table([[group, f"{groups[group][0]:,}" if groups[group][0] else "", f"{groups[group][1]:.2f}",
                  f"{100 * groups[group][1] / total:.1f}"] for group in GROUPS]
                + [["total", "", f"{total:.2f}", "100.0"]], ["Group", "Instances", "mW", "Share %"]))
    print()
    print(f"standard cells {cells:.2f} mW (total less the SRAMs' {sram_liberty + sram_stated:.2f} mW)")
    print()
    rows = []
    for cell, kind in sorted(srams.items()):
        duties = [duty for duty in kind[3] if duty is not None]
        if len(duties) != kind[0]:
            sys.exit(f"FAIL {cell}: {kind[0] - len(duties)} instances without ce_in activity")
        rows.append([cell, kind[0], f"{kind[1]:.2f}", f"{kind[2]:.1f}", f"{kind[1] + kind[2]:.2f}",
                     f"{100 * min(duties):.1f} to {100 * max(duties):.1f}",
                     f"{100 * sum(duties) / len(duties):.1f}"])
    print(table(rows, ["SRAM", "Count", "Liberty mW", "Stated mW", "Total mW", "Access duty %", "Mean %"]))
    print()
    rows = []
    for unit, _ in UNITS + [("other", ())]:
        if unit in flops:
            count, running, clock_pin, data = flops[unit]
            rows.append([unit, f"{count:,}", f"{running:,}", gates[unit], f"{clock_pin:.2f}", f"{data:.2f}"])
    print(table(rows, ["Unit", "Flops", "Clocked every cycle", "Clock gates", "Clock pins mW", "Data mW"]))

    if args.json:
        with open(args.json, "w") as handle:
            json.dump({"groups": {group: groups[group][1] for group in GROUPS}, "total_mw": total,
                       "standard_cells_mw": cells, "sram_liberty_mw": sram_liberty,
                       "sram_stated_mw": sram_stated,
                       "srams": {cell: kind[:3] + [sum(kind[3]) / len(kind[3])] for cell, kind in srams.items()},
                       "flops": flops}, handle, indent=1)


if __name__ == "__main__":
    main()
