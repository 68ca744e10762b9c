#!/usr/bin/env python3
"""Trace the scan chains of a flat gate netlist from each scan input to its scan output."""

import argparse
import re
import sys

SCAN_FLOP = re.compile(r"^SDF")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    loads = {}
    cells = {}
    for statement in text.split(";"):
        match = re.match(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", statement, flags=re.S)
        if not match or match.group(1) in ("module", "input", "output", "wire", "assign"):
            continue
        master, name, body = match.groups()
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body)}
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin in ("SI", "A"):
                loads.setdefault(net, []).append((name, pin))
    ports = {}
    for net, target in re.findall(r"assign\s+(\S+)\s*=\s*(\S+)\s*;", text):
        ports.setdefault(target, []).append(net)
    return cells, loads, ports


def follow(net, cells, loads, ports, output_port):
    """The scan loads reached from net through buffers and inverters: (kind, where, inversions)."""
    found = []
    stack = [(net, 0)]
    seen = set()
    while stack:
        net, inversions = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net == output_port or output_port in ports.get(net, []):
            found.append(("port", output_port, inversions))
        for name, pin in loads.get(net, []):
            master, pins = cells[name]
            if pin == "SI" and SCAN_FLOP.match(master):
                found.append(("flop", name, inversions))
            elif pin == "A" and BUFFER.match(master):
                stack.append((pins.get("Y", ""), inversions))
            elif pin == "A" and INVERTER.match(master):
                stack.append((pins.get("Y", ""), inversions + 1))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, help="default: the width of scan_in")
    parser.add_argument("--limit", type=int, default=350)
    parser.add_argument("--out", required=True, help="one line a chain: index, flops, inversions")
    args = parser.parse_args()

    cells, loads, ports = read_netlist(args.netlist)
    if args.chains is None:
        with open(args.netlist) as handle:
            match = re.search(r"input\s+\[(\d+):0\]\s+scan_in\s*;", handle.read())
        if not match:
            sys.exit(f"scan_chains: no scan_in bus in {args.netlist}")
        args.chains = int(match.group(1)) + 1
    flops = {name for name, (master, _) in cells.items() if SCAN_FLOP.match(master)}
    stitched = set()
    failures = []
    lines = []
    for index in range(args.chains):
        net = f"scan_in[{index}]"
        output_port = f"scan_out[{index}]"
        length = 0
        inversions = 0
        while True:
            found = follow(net, cells, loads, ports, output_port)
            if len(found) != 1:
                failures.append(f"chain {index}: {len(found)} scan loads after {length} flops at {net}")
                break
            kind, where, count = found[0]
            inversions += count
            if kind == "port":
                break
            if where in stitched:
                failures.append(f"chain {index}: {where} is on a chain twice")
                break
            stitched.add(where)
            length += 1
            # the scan flops have only an inverted output
            inversions += 1
            net = cells[where][1].get("QN", "")
        if length > args.limit:
            failures.append(f"chain {index}: {length} flops, over {args.limit}")
        lines.append(f"{index} {length} {inversions % 2}")
        print(f"chain {index}: {length} flops, {'inverting' if inversions % 2 else 'not inverting'}")

    # spare flops stand outside the chains, with their outputs open
    spares = sorted(flop for flop in flops - stitched if flop.lstrip("\\").startswith("spare_"))
    for flop in spares:
        if loads.get(cells[flop][1].get("QN", "")):
            failures.append(f"spare flop {flop} drives a load")
    missing = sorted(flops - stitched - set(spares))
    if missing:
        failures.append(f"{len(missing)} scan flops on no chain, such as {missing[0]}")
    print(f"{len(stitched)} of {len(flops)} scan flops on {args.chains} chains, {len(spares)} spare")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)


if __name__ == "__main__":
    main()
