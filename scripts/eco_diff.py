#!/usr/bin/env python3
"""Find the logic of a new netlist that the routed netlist lacks, and write it as a patch.

Both netlists are simulated on the same random patterns, with every register output, port and
macro output as a free input. A net of the new netlist whose signature (or its complement) some net
of the routed netlist carries is taken from there; the rest of the new logic is copied, cell for
cell, back to those nets. Registers keep their names in both netlists, so a register whose data
input differs, or that the routed netlist lacks, marks where the copied logic ends.
"""

import argparse
import functools
import gzip
import os
import re
import subprocess
import sys

import numpy as np

WORDS = 32
CLOCK_PINS = ("CLK", "clk")
SCAN_PINS = ("SE", "SI")
MASK = 0xFFFFFFFFFFFFFFFF
TABLES = {}
BRACE = re.compile(r"[{}]")


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            start = match.end()
            depth = 1
            for brace in BRACE.finditer(text, start):
                depth += 1 if brace.group(0) == "{" else -1
                if depth == 0:
                    position = brace.start()
                    break
            body = text[start:position]
            kind = "comb"
            if re.search(r'\b(ff|latch|statetable)\s*\(', body):
                kind = "seq"
            if "clock_gating_integrated_cell" in body:
                kind = "seq"
            pins = {}
            for pin in re.finditer(r'\bpin\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{', body):
                pin_body = body[pin.end():pin.end() + 4000]
                direction = re.search(r'direction\s*:\s*"?(input|output|inout)"?', pin_body)
                function = re.search(r'function\s*:\s*"([^"]+)"', pin_body.split("timing")[0])
                pins[pin.group(1)] = (direction.group(1) if direction else "input",
                                      function.group(1) if function else None)
            for bus in re.finditer(r'\bbus\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{', body):
                bus_body = body[bus.end():bus.end() + 400]
                direction = re.search(r'direction\s*:\s*"?(input|output|inout)"?', bus_body)
                pins[bus.group(1)] = (direction.group(1) if direction else "input", None)
            if not pins:
                continue
            if kind == "comb" and not any(d == "output" and f for d, f in pins.values()):
                kind = "seq"
            cells[name] = (kind, pins)
    return cells


@functools.lru_cache(maxsize=None)
def python_function(function):
    expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"([A-Za-z_][A-Za-z0-9_]*)", r"v['\1']", expression)
    expression = re.sub(r"(?<![A-Za-z0-9_'])1(?![0-9])", "ONES", expression)
    expression = re.sub(r"(?<![A-Za-z0-9_'])0(?![0-9])", "ZEROS", expression)
    return compile(expression.strip(), function, "eval")


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    body = text[text.index(";", text.index("module")) + 1:]
    ports = {}
    for match in re.finditer(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body, re.M):
        names = [n.strip() for n in match.group(4).split(",")]
        for name in names:
            if match.group(2) is not None:
                high, low = int(match.group(2)), int(match.group(3))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = match.group(1)
            else:
                ports[name] = match.group(1)
    instances = {}
    statement = re.compile(r"^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z0-9_$\[\].]+)\s*\((.*?)\);", re.M | re.S)
    for match in statement.finditer(body):
        cell, name, pins_text = match.group(1), match.group(2), match.group(3)
        if cell in ("input", "output", "wire", "module", "endmodule", "assign"):
            continue
        name = name.lstrip("\\")
        pins = {}
        for pin in re.finditer(r"\.([A-Za-z0-9_]+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", pins_text, re.S):
            value = pin.group(2).strip()
            if value.startswith("{"):
                bits = [b.strip().lstrip("\\") for b in value[1:-1].split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin.group(1)}[{index}]"] = bit
            elif value:
                pins[pin.group(1)] = value.lstrip("\\")
        instances[name] = (cell, pins)
    return ports, instances


class Netlist:
    def __init__(self, path, library, held):
        self.ports, self.instances = read_netlist(path)
        self.library = library
        self.driver = {}
        self.loads = {}
        for name, (cell, pins) in self.instances.items():
            if cell not in library:
                sys.exit(f"eco_diff: {path}: cell {cell} of {name} is not in the libraries")
            kind, pin_table = library[cell]
            for pin, net in pins.items():
                direction = pin_table.get(pin.split("[")[0], ("input", None))[0]
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.held = held

    def copy(self):
        other = Netlist.__new__(Netlist)
        other.ports = dict(self.ports)
        other.instances = {n: (c, dict(p)) for n, (c, p) in self.instances.items()}
        other.library = self.library
        other.driver = dict(self.driver)
        other.loads = {n: list(l) for n, l in self.loads.items()}
        other.held = self.held
        return other

    def direction(self, cell, pin):
        return self.library[cell][1].get(pin.split("[")[0], ("input", None))[0]

    def add(self, name, cell, pins):
        self.instances[name] = (cell, {})
        for pin, net in pins.items():
            self.connect(name, pin, net)

    def connect(self, name, pin, net):
        cell, pins = self.instances[name]
        old = pins.get(pin)
        if old is not None:
            if self.direction(cell, pin) == "output":
                self.driver.pop(old, None)
            else:
                self.loads[old].remove((name, pin))
        pins[pin] = net
        if self.direction(cell, pin) == "output":
            self.driver[net] = (name, pin)
        else:
            self.loads.setdefault(net, []).append((name, pin))

    def remove(self, name):
        cell, pins = self.instances.pop(name)
        for pin, net in pins.items():
            if self.direction(cell, pin) == "output":
                self.driver.pop(net, None)
            else:
                self.loads[net].remove((name, pin))

    def write_blif(self, path, skip_outputs=(), extra=None):
        """Logic with the registers cut: their outputs are inputs and their data pins outputs."""
        inputs = set()
        outputs = []
        blocks = []
        for name, (cell, pins) in self.instances.items():
            kind, pin_table = self.library[cell]
            for pin, net in sorted(pins.items()):
                direction = self.direction(cell, pin)
                if kind == "seq":
                    if direction == "output":
                        inputs.add((f"cut:{name}:{pin}", net))
                    elif pin not in CLOCK_PINS and pin not in SCAN_PINS:
                        outputs.append((f"pin:{name}:{pin}", net))
                    continue
                if direction != "output":
                    continue
                names, rows = truth_table(self.library, cell, pin)
                blocks.append(".names " + " ".join(pins[p] for p in names) + " " + net + "\n" +
                              "".join(row + " 1\n" for row in rows))
        for port, direction in self.ports.items():
            if direction == "input" and port in self.held:
                blocks.append(f".names {port}\n" + ("1\n" if self.held[port] else ""))
            elif direction == "input":
                inputs.add((f"port:{port}", port))
            elif port.split("[")[0] not in skip_outputs:
                outputs.append((f"port:{port}", port))
        for name, (net, inverted) in (extra or {}).items():
            blocks.append(f".names {net} {name}\n" + ("0 1\n" if inverted else "1 1\n"))
            outputs.append((name, name))
        with open(path, "w") as handle:
            handle.write(".model top\n.inputs " + " ".join(n for n, _ in sorted(inputs)) + "\n")
            handle.write(".outputs " + " ".join(n for n, _ in sorted(outputs)) + "\n")
            for name, net in sorted(inputs):
                handle.write(f".names {name} {net}\n1 1\n")
            for name, net in sorted(outputs):
                if name != net:
                    handle.write(f".names {net} {name}\n1 1\n")
            handle.write("".join(blocks))
            handle.write(".end\n")

    def registers(self):
        return {n for n, (c, p) in self.instances.items() if self.library[c][0] == "seq"}

    def simulate(self, seed_of):
        values = {}
        zeros = np.zeros(WORDS, dtype=np.uint64)
        ones = ~zeros
        order = []
        state = {}
        for net in list(self.driver) + [n for n in self.ports if self.ports[n] == "input"]:
            if net in state:
                continue
            stack = [net]
            while stack:
                current = stack[-1]
                if state.get(current) == 2:
                    stack.pop()
                    continue
                source = self.driver.get(current)
                leaf = source is None or self.library[self.instances[source[0]][0]][0] == "seq"
                if leaf:
                    state[current] = 2
                    order.append(current)
                    stack.pop()
                    continue
                if state.get(current) == 1:
                    state[current] = 2
                    order.append(current)
                    stack.pop()
                    continue
                state[current] = 1
                cell, pins = self.instances[source[0]]
                for pin, net_in in pins.items():
                    if self.library[cell][1].get(pin, ("input",))[0] != "output" and state.get(net_in) is None:
                        stack.append(net_in)
        for net in order:
            source = self.driver.get(net)
            if net in self.held:
                values[net] = ones if self.held[net] else zeros
                continue
            if source is None:
                values[net] = seed_of(("port", net))
                continue
            name, pin = source
            cell, pins = self.instances[name]
            kind, pin_table = self.library[cell]
            if kind == "seq":
                values[net] = seed_of(("register", name, pin))
                continue
            function = pin_table[pin][1]
            inputs = {p: values.get(n, zeros) for p, n in pins.items() if pin_table.get(p, ("input",))[0] != "output"}
            inputs["ONES"] = ones
            inputs["ZEROS"] = zeros
            values[net] = eval(python_function(function), {"v": inputs, "ONES": ones, "ZEROS": zeros})
        return values


def truth_table(library, cell, pin):
    key = (cell, pin)
    if key not in TABLES:
        pin_table = library[cell][1]
        names = sorted(p for p, (d, f) in pin_table.items() if d != "output")
        code = python_function(pin_table[pin][1])
        rows = []
        for row in range(2 ** len(names)):
            values = {p: np.uint64(MASK if row >> i & 1 else 0) for i, p in enumerate(names)}
            if int(eval(code, {"v": values, "ONES": np.uint64(MASK), "ZEROS": np.uint64(0)})) & 1:
                rows.append("".join("1" if row >> i & 1 else "0" for i in range(len(names))))
        TABLES[key] = (names, rows)
    return TABLES[key]


def leaf_pattern(generator):
    """Random words, each with its own density of ones, so that rare conditions are reached too."""
    words = np.empty(WORDS, dtype=np.uint64)
    for index in range(WORDS):
        draw = lambda: generator.integers(0, 2 ** 64, dtype=np.uint64, endpoint=False)
        choice = generator.integers(0, 7)
        if choice < 3:
            words[index] = draw()
        elif choice in (3, 4):
            depth = 3 if choice == 3 else 5
            value = draw()
            for _ in range(depth - 1):
                value &= draw()
            words[index] = value
        else:
            depth = 3 if choice == 5 else 5
            value = draw()
            for _ in range(depth - 1):
                value |= draw()
            words[index] = value
    return words


def run_check(new_blif, routed_blif, folder):
    result = subprocess.run(["yosys-abc", "-c", f"cec {new_blif} {routed_blif}"], capture_output=True, text=True,
                            cwd=folder, timeout=1800)
    text = result.stdout + result.stderr
    if "Networks are equivalent" in text:
        return []
    match = re.search(r"Verification failed for at least \d+ outputs?:\s*(.*)", text)
    if not match:
        sys.exit("eco_diff: the equivalence check gave no verdict:\n" + text[-2000:])
    return match.group(1).split()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--routed", required=True, help="netlist of the routed database")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--hold", action="append", default=[], help="PORT=0|1, held in both netlists")
    parser.add_argument("--scan-cell", action="append", default=[], help="FLOP=SCANFLOP, the swap of scan insertion")
    parser.add_argument("--skip-output", action="append", default=[], help="output port left out of the comparison")
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--work", required=True, help="folder for the comparison files")
    parser.add_argument("--patch", required=True, help="Tcl patch for the layout stage")
    parser.add_argument("--report", required=True)
    parser.add_argument("--drop-copied", action="store_true",
                        help="leave the last copied cell out of the patch, a fault that the proof must find")
    arguments = parser.parse_args()

    library = read_liberty(arguments.lib)
    held = {h.split("=")[0]: int(h.split("=")[1]) for h in arguments.hold}
    scan_cell = dict(s.split("=") for s in arguments.scan_cell)
    new = Netlist(arguments.new, library, held)
    routed = Netlist(arguments.routed, library, held)
    skip = tuple(arguments.skip_output)

    # the same register, port or macro pin gets the same pattern in both netlists
    generator = np.random.default_rng(1)
    seeds = {}

    def seed_of(key):
        if key not in seeds:
            seeds[key] = leaf_pattern(generator)
        return seeds[key]

    new_values = new.simulate(seed_of)
    routed_values = routed.simulate(seed_of)

    # routed nets by pattern, logic outputs before buffers
    known = {}
    for prefer_logic in (True, False):
        for net, value in routed_values.items():
            if net in routed.held or net not in routed.driver:
                continue
            cell = routed.instances[routed.driver[net][0]][0]
            if library[cell][0] == "seq":
                continue
            if prefer_logic and re.match(r"(BUF|HB|CKINV|INV)", cell):
                continue
            known.setdefault(value.tobytes(), net)
            known.setdefault((~value).tobytes(), "~" + net)

    new_registers = new.registers()
    routed_registers = routed.registers()
    removed_registers = sorted(routed_registers - new_registers)
    if removed_registers:
        sys.exit(f"eco_diff: registers the change removes are not handled: {removed_registers[:5]}")
    added_registers = sorted(new_registers - routed_registers)

    # logic that depends on an added register can't be in the routed netlist
    tainted = set()
    frontier = [net for name in added_registers for pin, net in new.instances[name][1].items()
                if library[new.instances[name][0]][1][pin.split("[")[0]][0] == "output"]
    while frontier:
        net = frontier.pop()
        if net in tainted:
            continue
        tainted.add(net)
        for load, pin in new.loads.get(net, []):
            cell, pins = new.instances[load]
            if library[cell][0] == "seq":
                continue
            frontier.extend(n for p, n in pins.items() if library[cell][1][p.split("[")[0]][0] == "output")

    def data_pins(netlist, name):
        cell, pins = netlist.instances[name]
        return {p: n for p, n in pins.items()
                if library[cell][1][p.split("[")[0]][0] != "output" and p not in CLOCK_PINS and p not in SCAN_PINS}

    # inputs whose patterns differ, then whatever the proof finds
    endpoints = set()
    for name in sorted(new_registers):
        for pin, net in data_pins(new, name).items():
            if name in added_registers:
                endpoints.add((name, pin))
                continue
            routed_net = routed.instances[name][1].get(pin)
            if routed_net is None:
                sys.exit(f"eco_diff: {name}/{pin} is not connected in the routed netlist")
            if net in tainted or not np.array_equal(new_values[net], routed_values[routed_net]):
                endpoints.add((name, pin))
    for port, direction in sorted(new.ports.items()):
        if direction == "output" and port.split("[")[0] not in skip:
            if port in tainted or not np.array_equal(new_values[port], routed_values[port]):
                endpoints.add(("port", port))
    forbidden = set()

    for iteration in range(1, 9):
        patch = build_patch(arguments, library, new, routed, new_values, known, tainted, forbidden, endpoints,
                            added_registers, scan_cell)
        if arguments.drop_copied and patch.cells:
            patch.cells.pop()
        patched = routed.copy()
        patch.apply(patched)
        extra_new = {}
        extra_routed = {}
        for index, (new_net, routed_net) in enumerate(sorted(patch.matches.items())):
            extra_new[f"match:{index}"] = (new_net, False)
            extra_routed[f"match:{index}"] = (routed_net.lstrip("~"), routed_net.startswith("~"))
        new.write_blif(f"{arguments.work}/new.blif", skip, extra_new)
        patched.write_blif(f"{arguments.work}/patched.blif", skip, extra_routed)
        failing = run_check("new.blif", "patched.blif", arguments.work)
        print(f"eco_diff: pass {iteration}: {len(patch.cells)} cells, {len(patch.matches)} nets taken from the "
              f"layout, {len(failing)} points differ")
        if not failing:
            break
        names = sorted(patch.matches)
        for point in failing:
            if point.startswith("match:"):
                forbidden.add(names[int(point.split(":")[1])])
            elif point.startswith("port:"):
                endpoints.add(("port", point[5:]))
            else:
                name, pin = point[4:].rsplit(":", 1)
                endpoints.add((name, pin))
    else:
        sys.exit("eco_diff: the patched netlist still differs after 8 passes")

    removed = patch.unloaded(patched, library)
    patch.write(arguments.patch, removed)
    summary = (f"eco_diff: {len(endpoints)} inputs driven again, {len(added_registers)} registers added, "
               f"{len(patch.cells)} cells added, {len(removed)} cells without loads removed; "
               f"the patched netlist equals the new one, registers matched by name")
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(patch.report + [f"removed {name}" for name in removed] + [summary]) + "\n")
    print(summary)


class Patch:
    def __init__(self):
        self.cells = []
        self.registers = []
        self.connections = []
        self.matches = {}
        self.report = []

    def apply(self, netlist):
        for name, cell, pins in self.cells + [(n, c, p) for n, c, p, _ in self.registers]:
            netlist.add(name, cell, pins)
        for name, pin, net in self.connections:
            netlist.connect(name, pin, net)

    def unloaded(self, netlist, library):
        removed = []
        changed = True
        while changed:
            changed = False
            for name, (cell, pins) in list(netlist.instances.items()):
                if library[cell][0] == "seq" or name.startswith("eco"):
                    continue
                outputs = [n for p, n in pins.items() if library[cell][1][p.split("[")[0]][0] == "output"]
                if outputs and not any(netlist.loads.get(n) or n in netlist.ports for n in outputs):
                    netlist.remove(name)
                    removed.append(name)
                    changed = True
        return removed

    def write(self, path, removed):
        lines = []
        for name, cell, pins in self.cells:
            lines.append(f"eco_cell {{{name}}} {cell}")
        for name, cell, pins, sibling in self.registers:
            lines.append(f"eco_register {{{name}}} {cell} {{{sibling}}}")
        for name, cell, pins in self.cells:
            for pin, net in sorted(pins.items()):
                lines.append(f"eco_pin {{{name}}} {pin} {{{net}}}")
        for name, cell, pins, sibling in self.registers:
            for pin, net in sorted(pins.items()):
                lines.append(f"eco_pin {{{name}}} {pin} {{{net}}}")
        for name, pin, net in self.connections:
            if name == "port":
                lines.append(f"eco_port {{{pin}}} {{{net}}}")
            else:
                lines.append(f"eco_pin {{{name}}} {pin} {{{net}}}")
        for name in removed:
            lines.append(f"eco_remove {{{name}}}")
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")


def build_patch(arguments, library, new, routed, new_values, known, tainted, forbidden, endpoints, added_registers,
                scan_cell):
    patch = Patch()
    copied = {}
    counter = [0]

    def fresh(kind):
        counter[0] += 1
        return f"{arguments.prefix}_{kind}_{counter[0]}"

    def add_cell(cell, pins, why):
        name = fresh("cell")
        patch.cells.append((name, cell, pins))
        patch.report.append(f"added {name} {cell} for {why}")
        return name

    def reference(net):
        if net in new.held:
            key = ("tie", new.held[net])
            if key not in copied:
                copied[key] = fresh("net")
                add_cell("TIEHIx1_ASAP7_75t_R" if new.held[net] else "TIELOx1_ASAP7_75t_R",
                         {"H" if new.held[net] else "L": copied[key]}, f"constant {new.held[net]}")
            return copied[key]
        if net in copied:
            return copied[net]
        if net not in new.driver and new.ports.get(net) == "input" and routed.ports.get(net) == "input":
            return net
        if net in new.driver:
            name, pin = new.driver[net]
            if library[new.instances[name][0]][0] == "seq" and name in routed.instances:
                return routed.instances[name][1][pin]
        signature = new_values[net].tobytes()
        if net not in tainted and net not in forbidden and signature in known:
            match = known[signature]
            patch.matches[net] = match
            if not match.startswith("~"):
                return match
            key = ("inverted", match)
            if key not in copied:
                copied[key] = fresh("net")
                add_cell("INVx1_ASAP7_75t_R", {"A": match[1:], "Y": copied[key]}, f"the complement of {match[1:]}")
            copied[net] = copied[key]
            return copied[key]
        if net not in new.driver:
            sys.exit(f"eco_diff: net {net} of the new netlist has no driver and no match")
        name, pin = new.driver[net]
        cell, pins = new.instances[name]
        if library[cell][0] == "seq":
            if name in added_registers:
                copied[net] = fresh("net")
                return copied[net]
            sys.exit(f"eco_diff: output {pin} of register {name} has no match in the routed netlist")
        target = fresh("net")
        copied[net] = target
        connections = {pin: target}
        for input_pin, input_net in sorted(pins.items()):
            if library[cell][1][input_pin.split("[")[0]][0] != "output":
                connections[input_pin] = reference(input_net)
        add_cell(cell, connections, net)
        return target

    for name in added_registers:
        cell, pins = new.instances[name]
        clock = pins.get("CLK")
        siblings = [n for n in routed.registers() if n in new.instances and new.instances[n][1].get("CLK") == clock]
        if not siblings:
            sys.exit(f"eco_diff: no register of the layout shares the clock of {name}")
        sibling = max(siblings, key=lambda n: (len(os.path.commonprefix([n, name])), n))
        connections = {}
        for pin, net in pins.items():
            if library[cell][1][pin.split("[")[0]][0] == "output":
                connections[pin] = reference(net)
        patch.registers.append((name, scan_cell.get(cell, cell), connections, sibling))
        patch.report.append(f"added register {name} {scan_cell.get(cell, cell)}, clocked as {sibling}")
    for name, pin in sorted(endpoints):
        if name == "port":
            patch.connections.append(("port", pin, reference(pin)))
            patch.report.append(f"output {pin} driven again")
            continue
        net = new.instances[name][1][pin]
        patch.connections.append((name, pin, reference(net)))
        patch.report.append(f"input {pin} of {name} driven again")
    return patch


if __name__ == "__main__":
    main()
