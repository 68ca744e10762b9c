#!/usr/bin/env python3
"""Derive the die and core from the first synthesis: the cells after scan replacement, the taps
and the macros fill the core to the starting utilization, at the given aspect."""

import argparse
import gzip
import math
import re

SITE_UM = 0.054
ROW_UM = 0.27
MARGIN_UM = 2.16


def liberty_areas(paths, pattern):
    areas = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell = match.group(1) if re.match(pattern, match.group(1)) else None
                    continue
                match = re.match(r"\s*area\s*:\s*([\d.]+)", line)
                if cell and match:
                    areas[cell] = float(match.group(1))
                    cell = None
    return areas


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cells", required=True, help="cell usage report of the synthesis")
    parser.add_argument("--lib", action="append", required=True, help="sequential Liberty files")
    parser.add_argument("--macro-lef", action="append", required=True, help="LEF of each SRAM kind")
    parser.add_argument("--utilization", type=float, default=0.46)
    parser.add_argument("--aspect", type=float, default=1.5)
    parser.add_argument("--tap-share", type=float, required=True,
                        help="tap area over core area, as measured on an earlier floorplan")
    args = parser.parse_args()

    usage = {}
    with open(args.cells) as handle:
        for line in handle:
            match = re.match(r"\s*(\d+)\s+([\d.]+)\s+(\w+)$", line)
            if match and match.group(3).endswith(("_R", "_L", "_SL")) or match and match.group(3).startswith("fakeram"):
                usage[match.group(3)] = (int(match.group(1)), float(match.group(2)))
    areas = liberty_areas(args.lib, r"(DFFHQNx\d|SDFHx\d)_")

    macros = 0.0
    for path in args.macro_lef:
        with open(path) as handle:
            text = handle.read()
        name = re.search(r"^MACRO (\w+)", text, re.M).group(1)
        width, height = (float(value) for value in re.search(r"SIZE ([\d.]+) BY ([\d.]+)", text).groups())
        macros += usage[name][0] * width * height
    cells = sum(area for cell, (count, area) in usage.items() if not cell.startswith("fakeram"))
    scan = 0.0
    flops = 0
    for cell, (count, area) in usage.items():
        match = re.match(r"DFFHQN(x\d)_ASAP7_75t_(\w+)$", cell)
        if match:
            flops += count
            scan += count * (areas[f"SDFH{match.group(1)}_ASAP7_75t_{match.group(2)}"] - areas[cell])

    core_area = (cells + scan + macros) / (args.utilization - args.tap_share)
    width = math.sqrt(args.aspect * core_area)
    height = width / args.aspect
    core_width = math.ceil(width / SITE_UM - 1e-9) * SITE_UM
    core_height = math.ceil(height / ROW_UM - 1e-9) * ROW_UM
    taps = args.tap_share * core_width * core_height
    die_width = core_width + 2 * MARGIN_UM
    die_height = core_height + 2 * MARGIN_UM

    print(f"cells as synthesized   {cells:10.3f} um2")
    print(f"scan replacement       {scan:10.3f} um2 ({flops} flops)")
    print(f"taps                   {taps:10.3f} um2 ({100 * args.tap_share:.3f}% of the core)")
    print(f"macros                 {macros:10.3f} um2")
    print(f"core needed            {core_area:10.3f} um2 at {100 * args.utilization:.0f}%")
    print(f"width, height          {width:.3f} x {height:.3f} um")
    print(f"core                   {core_width:.3f} x {core_height:.3f} um "
          f"({round(core_width / SITE_UM)} sites, {round(core_height / ROW_UM)} rows), {core_width * core_height:.3f} um2")
    print(f"die                    {die_width:.3f} x {die_height:.3f} um, {die_width * die_height:.3f} um2")
    print(f"utilization            {100 * (cells + scan + taps + macros) / (core_width * core_height):.2f}%")


if __name__ == "__main__":
    main()
