#!/usr/bin/env python3
"""Generate the approved ASAP7 cell list and its dont-use list from the kit's Liberty."""

import argparse
import collections
import gzip
import os
import re
import sys

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
FAMILIES = ("AO", "OA", "INVBUF", "SIMPLE", "SEQ")


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def liberty_files(liberty_dir, corner):
    files = []
    for flavour in FLAVOURS.values():
        for family in FAMILIES:
            pattern = re.compile(
                rf"asap7sc7p5t_{family}_{flavour}_{corner}_nldm_\d+\.lib(\.gz)?$")
            found = sorted(name for name in os.listdir(liberty_dir) if pattern.match(name))
            if not found:
                sys.exit(f"cell_list: no {family} {flavour} {corner} Liberty in {liberty_dir}")
            files.append(os.path.join(liberty_dir, found[-1]))
    return files


def read_cells(path):
    """Return {cell: {"kind": ..., "functions": [...]}} for one Liberty file."""
    cells = {}
    name = None
    depth = 0
    cell_depth = None
    with open_text(path) as handle:
        for line in handle:
            match = re.match(r"\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
            if match and cell_depth is None:
                name = match.group(1)
                cell_depth = depth
                cells[name] = {"kind": "combinational", "functions": []}
            elif cell_depth is not None:
                if re.match(r"\s*ff\s*\(", line):
                    cells[name]["kind"] = "flop"
                elif re.match(r"\s*latch\s*\(", line):
                    cells[name]["kind"] = "latch"
                elif "clock_gating_integrated_cell" in line:
                    cells[name]["kind"] = "clock gate"
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", line)
                if function:
                    cells[name]["functions"].append(function.group(1))
            depth += line.count("{") - line.count("}")
            if cell_depth is not None and depth <= cell_depth:
                cell_depth = None
    return cells


def physical_cells(lef_dir):
    """Cells of the kit's LEF with no logic: taps, fillers and decaps."""
    cells = {}
    for short in FLAVOURS:
        path = os.path.join(lef_dir, f"asap7sc7p5t_28_{short}_1x_220121a.lef")
        if not os.path.exists(path):
            sys.exit(f"cell_list: missing {path}")
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif macro and words[:1] == ["CLASS"]:
                    if words[1] == "CORE" and len(words) > 2 and words[2] in ("WELLTAP", "SPACER", "ENDCAP"):
                        cells[macro] = words[2].lower()
                    macro = None
    return cells


def split_name(cell):
    match = re.match(r"(.+)_ASAP7_75t_(R|L|SL)$", cell)
    if not match:
        return cell, None
    return match.group(1), FLAVOURS[match.group(2)]


def drive_of(base):
    match = re.search(r"x(\d*p\d+|\d+)[A-Za-z]*$", base)
    return match.group(1) if match else None


def complex_gate_tree(base):
    """Parse AOI/OAI names into a tree of ('and'|'or', children), leaves as 1."""
    match = re.match(r"(AOI|OAI)(\d+)x", base)
    if match:
        groups = [int(digit) for digit in match.group(2)]
        inner, outer = ("and", "or") if match.group(1) == "AOI" else ("or", "and")
        children = [(inner, [1] * size) if size > 1 else 1 for size in groups]
        return (outer, children)
    match = re.match(r"((?:[AO]\d)+)Ix", base)
    if match:
        steps = re.findall(r"([AO])(\d)", match.group(1))
        operator = {"A": "and", "O": "or"}
        first, size = steps[0]
        node = (operator[first], [1] * int(size)) if int(size) > 1 else 1
        for letter, size in steps[1:]:
            node = (operator[letter], [node] + [1] * int(size))
        return node
    return None


def series_depth(node, network):
    """Longest series chain: the pull-down puts AND in series, the pull-up OR."""
    if node == 1:
        return 1
    kind, children = node
    depths = [series_depth(child, network) for child in children]
    in_series = (kind == "and") == (network == "pull-down")
    return sum(depths) if in_series else max(depths)


def leaves(node):
    if node == 1:
        return 1
    return sum(leaves(child) for child in node[1])


def describe(node):
    if node == 1:
        return "x"
    kind, children = node
    joiner = "*" if kind == "and" else "+"
    return "(" + joiner.join(describe(child) for child in children) + ")"


def classify(cell, info):
    base, flavour = split_name(cell)
    reasons = []
    notes = []
    kind = info["kind"]
    drive = drive_of(base)

    if drive and "p" in drive:
        reasons.append(("fractional drive", f"fractional drive x{drive}"))

    tree = complex_gate_tree(base)
    if tree is not None:
        pull_down = series_depth(tree, "pull-down")
        pull_up = series_depth(tree, "pull-up")
        pins = set()
        for function in info["functions"]:
            pins.update(re.findall(r"[A-Z]\d?", function))
        if info["functions"] and len(pins) != leaves(tree):
            sys.exit(f"cell_list: {cell} has {len(pins)} inputs, its name says {leaves(tree)}")
        stack = max(pull_down, pull_up)
        notes.append(f"!{describe(tree)} pull-down {pull_down}, pull-up {pull_up} in series")
        if stack >= 3:
            reasons.append(("three or more in series", f"{stack} transistors in series"))

    if flavour == "SLVT" and kind in ("flop", "latch", "clock gate"):
        reasons.append((f"SLVT {kind}", f"SLVT {kind}"))

    return reasons, notes


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    parser.add_argument("--liberty-dir", default=os.path.join(platform, "lib", "NLDM"))
    parser.add_argument("--lef-dir", default=os.path.join(platform, "lef"))
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--out", default="build/cells")
    parser.add_argument("--quiet", action="store_true", help="print the summary only")
    args = parser.parse_args()

    cells = {}
    for path in liberty_files(args.liberty_dir, args.corner):
        cells.update(read_cells(path))

    os.makedirs(args.out, exist_ok=True)
    approved = []
    removed = []
    counts = collections.Counter()
    with open(os.path.join(args.out, "reasons.tsv"), "w") as table:
        table.write("cell\tkind\tdecision\treason\tstructure\n")
        for cell in sorted(cells):
            info = cells[cell]
            reasons, notes = classify(cell, info)
            decision = "removed" if reasons else "kept"
            details = ", ".join(detail for _, detail in reasons)
            table.write(f"{cell}\t{info['kind']}\t{decision}\t{details}\t{'; '.join(notes)}\n")
            if reasons:
                removed.append(cell)
                for category, _ in reasons:
                    counts["removed: " + category] += 1
            else:
                approved.append(cell)
                counts[f"kept: {info['kind']}"] += 1
            if notes and not args.quiet:
                print(f"{cell:28s} {decision:8s} {notes[0]}" + (f" -> {details}" if reasons else ""))

    physical = physical_cells(args.lef_dir)
    for cell in sorted(physical):
        if cell not in cells:
            approved.append(cell)
            counts[f"kept: physical ({physical[cell]})"] += 1

    with open(os.path.join(args.out, "approved.txt"), "w") as handle:
        handle.write("\n".join(sorted(approved)) + "\n")
    with open(os.path.join(args.out, "dont_use.txt"), "w") as handle:
        handle.write("\n".join(sorted(removed)) + "\n")

    print(f"liberty cells {len(cells)}, approved {len(approved)}, removed {len(removed)}")
    for key in sorted(counts):
        print(f"  {key:40s} {counts[key]}")
    for cell, expected in (("AOI211x1_ASAP7_75t_R", "removed"),
                           ("AOI221x1_ASAP7_75t_R", "removed"),
                           ("AO33x2_ASAP7_75t_R", "kept"),
                           ("ICGx2p67DC_ASAP7_75t_R", "removed")):
        actual = "removed" if cell in removed else "kept" if cell in approved else "missing"
        print(f"  {cell:40s} {actual}")
        if actual != expected:
            sys.exit(f"cell_list: {cell} is {actual}, the list rule says {expected}")


if __name__ == "__main__":
    main()
