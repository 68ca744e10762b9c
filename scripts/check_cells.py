#!/usr/bin/env python3
"""Check a gate netlist or DEF against the approved cell list and the SLVT cap."""

import argparse
import collections
import gzip
import re
import sys

VERILOG_KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg",
                    "assign", "supply0", "supply1", "tri", "parameter", "localparam"}


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def verilog_instances(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", " ", text, flags=re.S)
    masters = collections.Counter()
    for statement in text.split(";"):
        match = re.match(r"\s*([A-Za-z_][\w$]*)\s+(#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*(\[[^\]]*\]\s*)?\(",
                         statement, flags=re.S)
        if match and match.group(1) not in VERILOG_KEYWORDS:
            masters[match.group(1)] += 1
    return masters


def def_instances(text):
    masters = collections.Counter()
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, flags=re.S | re.M)
    if section:
        for match in re.finditer(r"^\s*-\s+\S+\s+(\S+)", section.group(1), flags=re.M):
            masters[match.group(1)] += 1
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="Verilog netlist or DEF")
    parser.add_argument("--approved", default="build/cells/approved.txt")
    parser.add_argument("--macro", action="append", default=[],
                        help="a hard macro allowed beside the standard cells")
    parser.add_argument("--slvt-max-pct", type=float,
                        help="fail when SLVT cells exceed this share of the standard-cell instances")
    args = parser.parse_args()

    with open(args.approved) as handle:
        approved = {line.strip() for line in handle if line.strip()}
    with open_text(args.netlist) as handle:
        text = handle.read()
    is_def = re.search(r"^\s*DESIGN\s+\S+\s*;", text, flags=re.M) is not None
    masters = def_instances(text) if is_def else verilog_instances(text)
    if not masters:
        sys.exit(f"check_cells: no instances found in {args.netlist}")

    macros = set(args.macro)
    standard = {master: count for master, count in masters.items()
                if master.endswith(("_ASAP7_75t_R", "_ASAP7_75t_L", "_ASAP7_75t_SL", "_ASAP7_75t_SRAM"))}
    modules = set(re.findall(r"^\s*module\s+(\S+?)\s*[#(;]", text, flags=re.M))
    unknown = {master: count for master, count in masters.items()
               if master not in approved and master not in macros and master not in modules}

    total = sum(standard.values())
    print(f"{args.netlist}: {total} standard-cell instances of {len(standard)} kinds, "
          f"{sum(masters[m] for m in macros if m in masters)} macros")
    failed = False
    for master in sorted(unknown):
        print(f"  not approved: {master} x{unknown[master]}")
        failed = True

    logic = {master: count for master, count in standard.items()
             if not re.match(r"(TAPCELL|FILLER|DECAP)", master)}
    logic_total = sum(logic.values())
    slvt = sum(count for master, count in logic.items() if master.endswith("_ASAP7_75t_SL"))
    share = 100.0 * slvt / logic_total if logic_total else 0.0
    print(f"  SLVT {slvt} of {logic_total} logic instances ({share:.1f}%)")
    if args.slvt_max_pct is not None and share > args.slvt_max_pct:
        print(f"  SLVT share over {args.slvt_max_pct:g}%")
        failed = True

    if failed:
        sys.exit(1)
    print("  every instance is on the approved list")


if __name__ == "__main__":
    main()
