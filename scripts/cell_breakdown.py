#!/usr/bin/env python3
"""Count the standard cells of a flat netlist or DEF by unit and by kind of cell."""

import argparse
import collections
import gzip
import re
import sys

UNITS = [
    ("buffer manager", ("u_bufmgr",)),
    ("h2b ring engine", ("u_ring_h2b",)),
    ("b2h ring engine", ("u_ring_b2h",)),
    ("stream-in ports (2)", ("u_uas_in", "u_pcie_in")),
    ("stream-out ports (2)", ("u_uas_out", "u_pcie_out")),
    ("crossbar", ("u_xbar",)),
    ("bank read registers (16)", ("g_bank",)),
    ("AXI master", ("u_axi",)),
    ("configuration", ("u_cfg", "u_bridge", "u_regs")),
    ("pass-through", ("u_pass0", "u_pass1")),
    ("clock, reset and scan", ("u_rst_core", "u_rst_ctl", "u_rst_flash")),
]
CONTROL = "clock, reset and scan"
UNATTRIBUTED = "unattributed"

PORT_UNITS = [
    (r"^(uas|pcie)_in_", "stream-in ports (2)"),
    (r"^(uas|pcie)_out_", "stream-out ports (2)"),
    (r"^(uas|pcie)_credit", "buffer manager"),
    (r"^cfg_", "configuration"),
    (r"^axi_", "AXI master"),
    (r"^pass[01]_", "pass-through"),
    (r"^(clk_|rst_|scan_|test_mode)", CONTROL),
]
CONTROL_PORTS = re.compile(r"^(clk_core|clk_ctl|clk_flash|rst_core_n|rst_ctl_n|rst_flash_n|scan_en|test_mode)$")

KINDS = ["flops", "clock gates", "inverters", "logic", "buffers", "hold buffers", "clock buffers"]

# names given by the place-and-route tool's repair steps and by the scan stitching
HOLD_NAMES = re.compile(r"^hold\d")
CLOCK_NAMES = re.compile(r"^(clkbuf|clkload)")
REPAIR_NAMES = re.compile(r"^((rebuffer|split|place|input|output|load_slew|wire|max_length|max_cap|fanout)\d+"
                          r"|scan_out_buffer_\d+)$")

FAMILY_KINDS = [
    (re.compile(r"^fakeram"), "macro"),
    (re.compile(r"^(TAPCELL|FILLER|FILLERxp|DECAP)"), "physical"),
    (re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)"), "flops"),
    (re.compile(r"^ICG"), "clock gates"),
    (re.compile(r"^(INV|CKINV)"), "inverters"),
    (re.compile(r"^(BUF|HB)"), "buffers"),
    (re.compile(r"^(AND|OR|NAND|NOR|XOR|XNOR|AO|OA|AOI|OAI|MAJ|MAJI|FA|HA|TIEHI|TIELO|"
                r"A2O1A1I|A2O1A1O1I|O2A1O1I)\d*x"), "logic"),
]

OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L", "rd_out"}


class Design:
    def __init__(self):
        self.cells = {}
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        self.inputs = collections.defaultdict(list)
        self.ports = {}

    def connect(self, instance, pin, net):
        if pin in OUTPUT_PINS:
            self.drivers[net] = instance
        else:
            self.inputs[instance].append((pin, net))
            self.loads[net].append(instance)


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return re.sub(r"\\(.)", r"\1", name)


def split_nets(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        expression = expression[1:-1]
    nets = []
    for part in re.findall(r"\\\S+|[^,\s]+", expression):
        if re.match(r"^\d+'[bhd]", part) or part == ",":
            continue
        nets.append(plain(part))
    return nets


def read_verilog(text, design):
    text = re.sub(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", " ", text, flags=re.S)
    keywords = {"module", "endmodule", "wire", "reg", "supply0", "supply1", "tri", "parameter", "localparam"}
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement == "endmodule":
            continue
        head = re.match(r"(input|output|inout)\s+(\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(.*)$", statement, flags=re.S)
        if head:
            names = [plain(name) for name in head.group(5).split(",")]
            for name in names:
                if head.group(2):
                    high, low = int(head.group(3)), int(head.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        design.ports[f"{name}[{bit}]"] = head.group(1)
                else:
                    design.ports[name] = head.group(1)
            continue
        word = re.match(r"([A-Za-z_][\w$]*)", statement)
        if word and word.group(1) in keywords:
            continue
        if word and word.group(1) == "assign":
            sys.exit(f"cell_breakdown: assign statements are not followed: {statement[:80]}")
        instance = re.match(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", statement, flags=re.S)
        if not instance:
            sys.exit(f"cell_breakdown: cannot read statement: {statement[:80]}")
        cell, name, body = instance.group(1), plain(instance.group(2)), instance.group(3)
        design.cells[name] = cell
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:\\\S+\s|[^()\\])*)\)", body):
            for net in split_nets(expression):
                design.connect(name, pin, net)
    for port, direction in design.ports.items():
        if direction == "input":
            design.drivers[port] = "port:" + port
        else:
            design.loads[port].append("port:" + port)


def read_def(text, design):
    components = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, flags=re.S | re.M)
    nets = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, flags=re.S | re.M)
    pins = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, flags=re.S | re.M)
    if not components or not nets or not pins:
        sys.exit("cell_breakdown: the DEF lacks a COMPONENTS, PINS or NETS section")
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)", components.group(1), flags=re.M):
        design.cells[plain(match.group(1))] = match.group(2)
    for entry in pins.group(1).split(";"):
        match = re.search(r"-\s+(\S+).*?\+\s*DIRECTION\s+(\w+)", entry, flags=re.S)
        if match:
            design.ports[plain(match.group(1))] = match.group(2).lower()
    for entry in nets.group(1).split(";"):
        name = re.match(r"\s*-\s+(\S+)", entry)
        if not name:
            continue
        net = plain(name.group(1))
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry):
            if instance == "PIN":
                port = plain(pin)
                if design.ports.get(port) == "input":
                    design.drivers[net] = "port:" + port
                else:
                    design.loads[net].append("port:" + port)
            else:
                design.connect(plain(instance), plain(pin), net)


def kind_of(name, cell):
    for pattern, kind in FAMILY_KINDS:
        if pattern.match(cell):
            if kind in ("macro", "physical", "flops", "clock gates"):
                return kind
            if HOLD_NAMES.match(name):
                return "hold buffers"
            if CLOCK_NAMES.match(name):
                return "clock buffers"
            if REPAIR_NAMES.match(name):
                return "buffers"
            return kind
    return None


def port_unit(port):
    for pattern, unit in PORT_UNITS:
        if re.match(pattern, port):
            return unit
    return None


def prefix_unit(name):
    first = re.split(r"[.\[]", name, maxsplit=1)[0]
    for unit, prefixes in UNITS:
        if first in prefixes:
            return unit
    return None


def attribute(design, kinds):
    unit = {}
    for name, kind in kinds.items():
        if kind in ("clock buffers",):
            unit[name] = CONTROL
        else:
            found = prefix_unit(name)
            if found:
                unit[name] = found
            elif name.startswith("scan_out_buffer"):
                unit[name] = CONTROL

    # clock, reset and scan distribution: cells fed only by these nets
    control_nets = set()
    for net, driver in design.drivers.items():
        if driver.startswith("port:") and CONTROL_PORTS.match(driver[5:]):
            control_nets.add(net)
        elif not driver.startswith("port:") and prefix_unit(driver) == CONTROL:
            control_nets.add(net)
    outputs = collections.defaultdict(list)
    for net, driver in design.drivers.items():
        outputs[driver].append(net)
    queue = list(control_nets)
    while queue:
        net = queue.pop()
        for load in design.loads.get(net, []):
            if load.startswith("port:") or load in unit or kinds.get(load) not in ("inverters", "buffers", "logic"):
                continue
            if all(net_in in control_nets for _, net_in in design.inputs[load]):
                unit[load] = CONTROL
                for net_out in outputs[load]:
                    if net_out not in control_nets:
                        control_nets.add(net_out)
                        queue.append(net_out)

    # synthesis leaves combinational cells unnamed, so each takes the unit of most of its loads,
    # deepest first
    votes_cache = {}

    def load_units(name):
        found = collections.Counter()
        for net in outputs[name]:
            for load in design.loads.get(net, []):
                if load.startswith("port:"):
                    port = port_unit(load[5:])
                    if port:
                        found[port] += 1
                elif kinds.get(load) == "macro":
                    continue
                elif load in unit:
                    found[unit[load]] += 1
                elif load in votes_cache and votes_cache[load]:
                    found[votes_cache[load]] += 1
        return found

    pending = [name for name in kinds if name not in unit and kinds[name] not in ("macro", "physical")]
    state = {}
    for start in pending:
        if start in state:
            continue
        stack = [start]
        while stack:
            name = stack[-1]
            if state.get(name) == "done":
                stack.pop()
                continue
            if state.get(name) != "open":
                state[name] = "open"
                for net in outputs[name]:
                    for load in design.loads.get(net, []):
                        if (not load.startswith("port:") and load not in unit and load in kinds
                                and kinds[load] not in ("macro", "physical") and load not in state):
                            stack.append(load)
                continue
            stack.pop()
            state[name] = "done"
            found = load_units(name)
            votes_cache[name] = found.most_common(1)[0][0] if found else None
    for name in pending:
        if votes_cache.get(name):
            unit[name] = votes_cache[name]

    # cells that drive only macros or nothing take their drivers' unit
    changed = True
    while changed:
        changed = False
        for name in pending:
            if name in unit:
                continue
            found = collections.Counter()
            for _, net in design.inputs[name]:
                driver = design.drivers.get(net)
                if driver is None:
                    continue
                if driver.startswith("port:"):
                    port = port_unit(driver[5:])
                    if port and port != CONTROL:
                        found[port] += 1
                elif driver in unit and kinds.get(driver) != "macro":
                    found[unit[driver]] += 1
                elif kinds.get(driver) == "macro":
                    found[prefix_unit(driver)] += 1
            if found:
                unit[name] = found.most_common(1)[0][0]
                changed = True
    for name in pending:
        unit.setdefault(name, UNATTRIBUTED)
    return unit


def hold_endings(design, kinds):
    outputs = collections.defaultdict(list)
    for net, driver in design.drivers.items():
        outputs[driver].append(net)
    pins = collections.defaultdict(list)
    for instance, connections in design.inputs.items():
        for pin, net in connections:
            pins[net].append((instance, pin))
    endings = collections.Counter()
    for name, kind in kinds.items():
        if kind != "hold buffers":
            continue
        stack = [name]
        seen = set()
        ends = set()
        while stack:
            current = stack.pop()
            for net in outputs[current]:
                for load, pin in pins[net]:
                    if kinds.get(load) == "hold buffers":
                        if load not in seen:
                            seen.add(load)
                            stack.append(load)
                    elif pin == "SI":
                        ends.add("scan input")
                    elif kinds.get(load) == "flops":
                        ends.add("flop data input")
                    elif kinds.get(load) == "macro":
                        ends.add("SRAM pin")
                    else:
                        ends.add("logic")
                if any(load.startswith("port:") for load in design.loads.get(net, [])):
                    ends.add("output port")
        for ending in ("scan input", "flop data input", "SRAM pin", "output port", "logic"):
            if ending in ends:
                endings[ending] += 1
                break
    return endings


def print_table(header, lines, rst):
    widths = [max(len(line[column]) for line in [header] + lines) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    rows = [rule, header, rule] + lines + [rule] if rst else [header] + lines
    for line in rows:
        if line is rule:
            print(rule)
        else:
            print("  ".join(text.ljust(widths[i]) if i == 0 else text.rjust(widths[i]) for i, text in enumerate(line)))


def clock_gates(design, kinds):
    """Clock gates by unit, with the flops and SRAMs behind them, traced through clock buffers."""
    driven = collections.defaultdict(list)
    for net, driver in design.drivers.items():
        driven[driver].append(net)
    gates = collections.Counter()
    gated = collections.Counter()
    srams = collections.Counter()
    behind = set()
    for name, cell in design.cells.items():
        if kinds[name] != "clock gates":
            continue
        unit = prefix_unit(name) or UNATTRIBUTED
        gates[unit] += 1
        nets = list(driven[name])
        while nets:
            net = nets.pop()
            for load in design.loads[net]:
                if load.startswith("port:"):
                    continue
                pins = {pin for pin, input_net in design.inputs[load] if input_net == net}
                if kinds[load] == "flops" and "CLK" in pins:
                    gated[unit] += 1
                    behind.add(load)
                elif kinds[load] == "macro" and "clk" in pins:
                    srams[unit] += 1
                elif kinds[load] in ("buffers", "clock buffers", "inverters"):
                    nets.extend(driven[load])
    flops = collections.Counter()
    for name, kind in kinds.items():
        if kind == "flops" and name not in behind:
            flops[prefix_unit(name) or UNATTRIBUTED] += 1
    return gates, gated, srams, flops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="flat Verilog netlist or DEF")
    parser.add_argument("--lef", action="append", default=[], help="cell LEF, to add an area column")
    parser.add_argument("--rst", action="store_true", help="print the table as reStructuredText")
    parser.add_argument("--gates", action="store_true", help="also list the clock gates and what they clock")
    args = parser.parse_args()

    with open_text(args.netlist) as handle:
        text = handle.read()
    design = Design()
    if re.search(r"^\s*DESIGN\s+\S+\s*;", text, flags=re.M):
        read_def(text, design)
    else:
        read_verilog(text, design)
    if not design.cells:
        sys.exit(f"cell_breakdown: no instances in {args.netlist}")

    kinds = {}
    unknown = collections.Counter()
    for name, cell in design.cells.items():
        kind = kind_of(name, cell)
        if kind is None:
            unknown[cell] += 1
        kinds[name] = kind
    if unknown:
        listing = ", ".join(f"{cell} ({count})" for cell, count in sorted(unknown.items()))
        sys.exit(f"cell_breakdown: cells of no known family: {listing}")

    sizes = {}
    for path in args.lef:
        with open_text(path) as handle:
            for macro, width, height in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)",
                                                   handle.read(), flags=re.S | re.M):
                sizes[macro] = float(width) * float(height)

    unit = attribute(design, kinds)
    table = collections.defaultdict(collections.Counter)
    area = collections.Counter()
    macros = 0
    physical = 0
    for name, kind in kinds.items():
        if kind == "macro":
            macros += 1
            continue
        if kind == "physical":
            physical += 1
            continue
        table[unit[name]][kind] += 1
        if args.lef:
            if design.cells[name] not in sizes:
                sys.exit(f"cell_breakdown: no LEF size for {design.cells[name]}")
            area[unit[name]] += sizes[design.cells[name]]

    rows = [name for name, _ in UNITS] + [UNATTRIBUTED]
    header = ["Unit"] + [kind.capitalize() for kind in KINDS] + ["Total"] + (["um2"] if args.lef else [])
    lines = []
    totals = collections.Counter()
    for row in rows:
        counts = table.get(row, collections.Counter())
        if row == UNATTRIBUTED and not counts:
            continue
        cells = [f"{counts[kind]:,}" for kind in KINDS] + [f"{sum(counts.values()):,}"]
        if args.lef:
            cells.append(f"{area[row]:,.0f}")
        lines.append([row] + cells)
        totals.update(counts)
    total_line = ["total"] + [f"{totals[kind]:,}" for kind in KINDS] + [f"{sum(totals.values()):,}"]
    if args.lef:
        total_line.append(f"{sum(area.values()):,.0f}")
    lines.append(total_line)

    print_table(header, lines, args.rst)
    print(f"{args.netlist}: {sum(totals.values()):,} standard cells, {macros} macros, "
          f"{physical:,} tap and fill cells left out")
    if args.gates:
        gates, gated, srams, flops = clock_gates(design, kinds)
        print()
        header = ["Unit", "Clock gates", "Flops behind them", "SRAMs behind them", "Other flops"]
        lines = [[row, f"{gates[row]:,}", f"{gated[row]:,}", f"{srams[row]:,}", f"{flops[row]:,}"]
                 for row in rows if gates[row] or flops[row]]
        lines.append(["total", f"{sum(gates.values()):,}", f"{sum(gated.values()):,}",
                      f"{sum(srams.values()):,}", f"{sum(flops.values()):,}"])
        print_table(header, lines, True)
    endings = hold_endings(design, kinds)
    if endings:
        listing = ", ".join(f"{ending} {count:,}" for ending, count in endings.most_common())
        print(f"hold buffers by the pin their path ends at: {listing}")


if __name__ == "__main__":
    main()
