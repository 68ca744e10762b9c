#!/usr/bin/env python3
"""Hold the placed design and the flow settings to the floorplan and scan targets."""

import argparse
import collections
import glob
import os
import re
import sys

CORE_UTILIZATION = 0.46
ASPECT_RATIO = 1.5
DIE_UM = (366.228, 245.700)
CORE_UM = (361.908, 241.380)
CHANNEL_UM = 17.0
ROW_HALO_UM = 1.0
TAP_ROW_UM = 14.0
CHAIN_LIMIT = 350
SIGNAL_LAYERS = {f"M{n}" for n in range(1, 8)}
SUPPLY_WIRE_LAYERS = {"M1", "M2", "M8", "M9"}

PIN_EDGES = [
    (r"^uas_", "left"),
    (r"^pcie_", "left"),
    (r"^cfg_", "left"),
    (r"^(scan_|test_mode$)", "left"),
    (r"^(clk_core|clk_ctl|rst_core_n|rst_ctl_n)$", "left"),
    (r"^axi_", "right"),
    (r"^(pass[01]_in|clk_flash$|rst_flash_n$)", "bottom"),
    (r"^pass[01]_out", "top"),
]


class Failures:
    def __init__(self):
        self.items = []

    def check(self, condition, message):
        if not condition:
            self.items.append(message)
        return condition


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    sizes[macro] = (float(words[1]), float(words[3]))
                    macro = None
    return sizes


def statements(section):
    return [part.strip() for part in re.split(r";\s*\n", section) if part.strip()]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {}
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(
        r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    design["die"] = die

    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                             text, flags=re.M):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        x0, y0 = int(x) / units, int(y) / units
        rows.append((x0, y0, x0 + int(count_x) * int(step_x) / units, y0 + 0.27))
    design["rows"] = rows

    components = {}
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, flags=re.S | re.M).group(1)
    for statement in statements(section):
        match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                         statement, flags=re.S)
        if match:
            name, master, _, x, y, orientation = match.groups()
            components[name] = (master, int(x) / units, int(y) / units, orientation)
        else:
            name, master = statement.split()[1:3]
            components[name] = (master, None, None, None)
    design["components"] = components

    pins = {}
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, flags=re.S | re.M).group(1)
    for statement in statements(section):
        name = statement.split()[1]
        placed = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        pins[name] = (int(placed.group(1)) / units, int(placed.group(2)) / units) if placed else None
    design["pins"] = pins

    nets = {}
    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, flags=re.S | re.M).group(1)
    for statement in statements(section):
        name = statement.split()[1]
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
        wires = re.findall(r"(?:ROUTED|NEW)\s+(M\d+|Pad)", statement)
        nets[name] = {"pins": connections, "layers": set(wires)}
    design["nets"] = nets

    special = set()
    section = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, flags=re.S | re.M)
    if section:
        # via placements have no width, and DRCFILL pads only give a via stack its minimum area
        for layer, width, shape in re.findall(r"(?:ROUTED|NEW|FIXED|SHIELD)\s+(M\d+|Pad)\s+(\d+)(?:\s+\+\s+SHAPE\s+(\w+))?",
                                              section.group(1)):
            if int(width) > 0 and shape != "DRCFILL":
                special.add(layer)
    design["supply_layers"] = special

    groups = {}
    section = re.search(r"^GROUPS\s+\d+\s*;(.*?)^END GROUPS", text, flags=re.S | re.M)
    if section:
        for statement in statements(section.group(1)):
            words = statement.split()
            region = re.search(r"\+\s+REGION\s+(\S+)", statement)
            groups[words[1]] = {"members": [word for word in words[2:] if not word.startswith("+")
                                            and (not region or word != region.group(1))],
                                "region": region.group(1) if region else None}
    regions = {}
    section = re.search(r"^REGIONS\s+\d+\s*;(.*?)^END REGIONS", text, flags=re.S | re.M)
    if section:
        for statement in statements(section.group(1)):
            name = statement.split()[1]
            boxes = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            regions[name] = [tuple(int(value) / units for value in box) for box in boxes]
    design["groups"] = groups
    design["regions"] = regions
    return design


def unescape(name):
    return name.replace("\\", "")


def macro_box(component, sizes):
    master, x, y, orientation = component
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def check_floorplan(design, sizes, failures, report):
    die = design["die"]
    rows = design["rows"]
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    core_area = core_width * core_height
    report.append(f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, core {core_width:.3f} x {core_height:.3f} um")

    failures.check(abs(die[2] - die[0] - DIE_UM[0]) < 1e-3 and abs(die[3] - die[1] - DIE_UM[1]) < 1e-3,
                   f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, the frozen die is {DIE_UM[0]} x {DIE_UM[1]} um")
    failures.check(abs(core_width - CORE_UM[0]) < 1e-3 and abs(core_height - CORE_UM[1]) < 1e-3,
                   f"core {core_width:.3f} x {core_height:.3f} um, the frozen core is {CORE_UM[0]} x {CORE_UM[1]} um")
    aspect = core_width / core_height
    failures.check(abs(aspect - ASPECT_RATIO) < 0.01 * ASPECT_RATIO,
                   f"core aspect {aspect:.3f}, the target is {ASPECT_RATIO}")

    cell_area = 0.0
    macro_area = 0.0
    macros = {}
    for name, component in design["components"].items():
        master = component[0]
        if master not in sizes:
            failures.check(False, f"{name}: no LEF size for {master}")
            continue
        width, height = sizes[master]
        if master.startswith("fakeram"):
            macro_area += width * height
            macros[unescape(name)] = component
        elif not re.match(r"(FILLER|DECAP)", master):
            cell_area += width * height
    utilization = (cell_area + macro_area) / core_area
    report.append(f"cells and taps {cell_area:.1f} um2, macros {macro_area:.1f} um2, utilization {100 * utilization:.1f}%")
    failures.check(utilization >= CORE_UTILIZATION - 0.01,
                   f"utilization {100 * utilization:.1f}% below the {100 * CORE_UTILIZATION:.0f}% the core was sized for")

    failures.check(len(macros) == 22, f"{len(macros)} SRAM macros placed, 22 expected")
    boxes = {name: macro_box(component, sizes) for name, component in macros.items()}

    # bank rows and pairs
    banks = {}
    for name in macros:
        match = re.search(r"bank\W+(\d+)\W", name)
        if match:
            banks[int(match.group(1))] = name
    failures.check(sorted(banks) == list(range(16)), f"banks found: {sorted(banks)}")
    for index, name in banks.items():
        box = boxes[name]
        orientation = macros[name][3]
        north = index < 8
        failures.check(abs((box[3] if north else box[1]) - (core[3] if north else core[1])) < 0.3,
                       f"bank {index} is not flush with the core's {'top' if north else 'bottom'} edge")
        expected = "FN" if index % 2 == 0 else "N"
        failures.check(orientation == expected, f"bank {index} is {orientation}, {expected} keeps its pins on the channel")
    for row in (0, 8):
        for pair in range(4):
            west, east = banks.get(row + 2 * pair), banks.get(row + 2 * pair + 1)
            if west is None or east is None:
                continue
            channel = boxes[east][0] - boxes[west][2]
            failures.check(channel >= CHANNEL_UM - 1e-3, f"channel of banks {row + 2 * pair} and {row + 2 * pair + 1} is {channel:.3f} um")
            pieces = [r for r in rows if r[0] >= boxes[west][2] - 1e-3 and r[2] <= boxes[east][0] + 1e-3
                      and r[1] >= boxes[west][1] and r[3] <= boxes[west][3]]
            failures.check(pieces, f"no rows in the channel of banks {row + 2 * pair} and {row + 2 * pair + 1}")
            for piece in pieces:
                halo_west = piece[0] - boxes[west][2]
                halo_east = boxes[east][0] - piece[2]
                if not failures.check(max(halo_west, halo_east) <= ROW_HALO_UM + 0.06 and piece[2] - piece[0] >= TAP_ROW_UM,
                                      f"channel row at y {piece[1]:.2f} beside bank {row + 2 * pair}: halo "
                                      f"{halo_west:.2f}/{halo_east:.2f} um, width {piece[2] - piece[0]:.2f} um"):
                    break

    # east column: pins east, tables north, rings south
    for name, box in boxes.items():
        if re.search(r"table|ring", name):
            failures.check(macros[name][3] == "FN", f"{name} is {macros[name][3]}, FN puts its pins east")
            north = "table" in name
            failures.check((box[1] + box[3]) / 2 > (core[1] + core[3]) / 2 if north else (box[1] + box[3]) / 2 < (core[1] + core[3]) / 2,
                           f"{name} is not in the {'north' if north else 'south'}-east")
            failures.check(box[0] > max(b[2] for n, b in boxes.items() if n in banks.values()),
                           f"{name} is not east of the bank field")

    # macros apart from each other
    names = sorted(boxes)
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            a, b = boxes[first], boxes[second]
            failures.check(a[2] <= b[0] + 1e-3 or b[2] <= a[0] + 1e-3 or a[3] <= b[1] + 1e-3 or b[3] <= a[1] + 1e-3,
                           f"{first} overlaps {second}")

    # pass-through stages in their bands
    regions = design["regions"]
    for name, box in regions.items():
        match = re.fullmatch(r"pass([01])_stage([12])", name)
        if not match:
            continue
        middle = (box[0][1] + box[0][3]) / 2
        share = (middle - core[1]) / core_height
        failures.check(abs(share - int(match.group(2)) / 3) < 0.02, f"region {name} sits at {share:.2f} of the height")
    stage_count = collections.Counter()
    for name, component in design["components"].items():
        match = re.match(r"u_pass([01])\.stage([12])_q", unescape(name))
        if not match:
            continue
        region = regions.get(f"pass{match.group(1)}_stage{match.group(2)}")
        if not failures.check(region, f"no region for {unescape(name)}"):
            continue
        stage_count[region[0]] += 1
        x, y = component[1], component[2]
        failures.check(any(b[0] - 1e-3 <= x <= b[2] and b[1] - 1e-3 <= y <= b[3] for b in region),
                       f"{unescape(name)} lies outside its pass-through region")
    failures.check(len(stage_count) == 4, f"pass-through flops found in {len(stage_count)} of 4 regions")
    return core


def check_pins(design, failures, report):
    die = design["die"]
    height = die[3] - die[1]
    counts = collections.Counter()
    for name, location in design["pins"].items():
        if location is None:
            failures.check(False, f"pin {name} is not placed")
            continue
        x, y = location
        edge = ("left" if abs(x - die[0]) < 0.5 else "right" if abs(x - die[2]) < 0.5
                else "bottom" if abs(y - die[1]) < 0.5 else "top" if abs(y - die[3]) < 0.5 else "inside")
        expected = next((side for pattern, side in PIN_EDGES if re.search(pattern, name)), None)
        if expected is None:
            if name not in ("VDD", "VSS"):
                failures.check(False, f"pin {name} has no edge in the plan")
            continue
        counts[edge] += 1
        failures.check(edge == expected, f"pin {name} is on the {edge} edge, the plan puts it {expected}")
        if name.startswith("uas_"):
            failures.check(y > height / 2, f"pin {name} is not in the north half of the west edge")
        if name.startswith("pcie_"):
            failures.check(y < height / 2, f"pin {name} is not in the south half of the west edge")
    report.append("pins by edge: " + ", ".join(f"{edge} {counts[edge]}" for edge in sorted(counts)))


def check_chains(design, package, failures, report):
    with open(package) as handle:
        chain_count = int(re.search(r"SCAN_CHAINS\s*=\s*(\d+)", handle.read()).group(1))
    components = design["components"]
    nets = design["nets"]
    loads = collections.defaultdict(list)
    driver = {}
    pin_net = {}
    for net, data in nets.items():
        for component, pin in data["pins"]:
            pin_net[(component, pin)] = net
            if component == "PIN":
                continue
            master = components.get(component, ("",))[0]
            if pin in ("Y", "QN", "Q", "GCLK", "H", "L"):
                driver[net] = (component, master)
            else:
                loads[net].append((component, pin))

    def clock_of(flop):
        net = pin_net.get((flop, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            ports = [pin for component, pin in nets[net]["pins"] if component == "PIN"]
            if ports:
                return ports[0]
            source = driver.get(net)
            if source is None:
                return None
            component, master = source
            net = pin_net.get((component, "CLK" if master.startswith("ICG") else "A"))
        return None

    def through_buffers(net):
        """Nets reached from net through buffers and inverters, the net itself first."""
        reached = [net]
        frontier = [net]
        for _ in range(32):
            frontier = [pin_net.get((component, "Y")) for n in frontier for component, pin in loads[n]
                        if re.match(r"(BUF|HB|INV|CKINV)", components[component][0])]
            frontier = [n for n in frontier if n]
            reached.extend(frontier)
        return reached

    def next_scan_input(net):
        return [(component, pin) for n in through_buffers(net) for component, pin in loads[n] if pin == "SI"]

    flops = {name for name, component in components.items() if component[0].startswith("SDFH")}
    seen = set()
    for index in range(chain_count):
        start = f"scan_in[{index}]"
        net = next((n for n, data in nets.items() if ("PIN", start) in data["pins"]), None)
        chain = []
        while net is not None:
            following = next_scan_input(net)
            if not following:
                break
            if not failures.check(len(following) == 1, f"chain {index}: {len(following)} scan inputs on one net"):
                break
            flop = following[0][0]
            if flop in seen:
                failures.check(False, f"chain {index}: {flop} is on two chains")
                break
            seen.add(flop)
            chain.append(flop)
            net = pin_net.get((flop, "QN"))
        ends_at_port = net is not None and any(("PIN", f"scan_out[{index}]") in nets[n]["pins"]
                                               for n in through_buffers(net))
        failures.check(ends_at_port, f"chain {index} does not reach scan_out[{index}]")
        clocks = {clock_of(flop) for flop in chain}
        passes = {bool(re.match(r"u_pass\d", unescape(flop))) for flop in chain}
        failures.check(0 < len(chain) <= CHAIN_LIMIT, f"chain {index} has {len(chain)} flops")
        failures.check(len(clocks) == 1 and None not in clocks, f"chain {index} has clocks {sorted(map(str, clocks))}")
        failures.check(len(passes) == 1, f"chain {index} mixes pass-through flops with others")
        if chain:
            failures.check(not re.match(r"u_rst_\w+\.stage1_q", unescape(chain[-1])),
                           f"chain {index} ends on a synchronizer's first stage")
    # spare flops stand outside the chains, with their outputs open
    spares = {flop for flop in flops - seen if unescape(flop).startswith("spare_")}
    for flop in sorted(spares):
        output = pin_net.get((flop, "QN"))
        failures.check(output is None or not loads[output], f"spare flop {flop} drives {output}")
    missing = flops - seen - spares
    failures.check(not missing, f"{len(missing)} scan flops on no chain, such as {sorted(missing)[:3]}")
    report.append(f"scan: {chain_count} chains, {len(seen)} of {len(flops)} flops stitched, {len(spares)} spare")


def check_layers(design, flow_dir, failures, report):
    with open(os.path.join(flow_dir, "setup.tcl")) as handle:
        setup = handle.read()
    with open(os.path.join(flow_dir, "floorplan.tcl")) as handle:
        floorplan = handle.read()
    for name, value in (("die_width", DIE_UM[0]), ("die_height", DIE_UM[1])):
        match = re.search(rf"set {name} ([\d.]+)", floorplan)
        failures.check(match and abs(float(match.group(1)) - value) < 1e-6, f"the floorplan's {name} is not {value} um")
    for text in (setup, floorplan):
        for low, high in re.findall(r"set_routing_layers\s+-signal\s+M(\d)-M(\d)", text):
            failures.check(int(high) <= 7, f"signal routing reaches M{high}")
    with open(os.path.join(flow_dir, "pdn.tcl")) as handle:
        stripes = set(re.findall(r"add_pdn_stripe.*-layer\s+(M\d)", handle.read()))
    failures.check(stripes <= SUPPLY_WIRE_LAYERS, f"supply straps on {sorted(stripes - SUPPLY_WIRE_LAYERS)}")
    failures.check({"M8", "M9"} <= stripes, "no M8 and M9 straps in the power grid")
    extra = design["supply_layers"] - SUPPLY_WIRE_LAYERS
    failures.check(not extra, f"supply wires on {sorted(extra)}")
    signal = set().union(*(data["layers"] for data in design["nets"].values()))
    failures.check(signal <= SIGNAL_LAYERS, f"signal wires on {sorted(signal - SIGNAL_LAYERS)}")
    report.append(f"supply wires on {', '.join(sorted(design['supply_layers']))}; "
                  f"signal wires on {', '.join(sorted(signal)) or 'none yet'}")


def main():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--flow", default="flow")
    parser.add_argument("--package", default="rtl/vailima_pkg.sv")
    parser.add_argument("--lef", action="append",
                        default=sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef")))
                        + [os.path.join(platform, f"{sram}.lef") for sram in
                           ("fakeram_256x128", "fakeram_256x64", "fakeram7_128x64")])
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    design = read_def(args.def_file)
    failures = Failures()
    report = []
    check_floorplan(design, sizes, failures, report)
    check_pins(design, failures, report)
    check_chains(design, args.package, failures, report)
    check_layers(design, args.flow, failures, report)

    for line in report:
        print(line)
    for item in failures.items[:50]:
        print(f"FAIL {item}")
    if len(failures.items) > 50:
        print(f"... {len(failures.items) - 50} more")
    if failures.items:
        sys.exit(1)
    print("floorplan, pins, scan chains and layers match the plan")


if __name__ == "__main__":
    main()
