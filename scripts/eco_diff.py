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
import heapq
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

    def cone(self, endpoints):
        """Blocks and leaves of the logic in front of the given register inputs."""
        blocks = []
        leaves = set()
        outputs = []
        seen = set()
        stack = []
        for name, pin in endpoints:
            net = pin if name == "port" else self.instances[name][1][pin]
            outputs.append((f"port:{pin}" if name == "port" else f"pin:{name}:{pin}", net))
            stack.append(net)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.held:
                blocks.append(f".names {net}\n" + ("1\n" if self.held[net] else ""))
                continue
            source = self.driver.get(net)
            if source is None:
                leaves.add((f"port:{net}", net))
                continue
            name, pin = source
            cell, pins = self.instances[name]
            if self.library[cell][0] == "seq":
                leaves.add((f"cut:{name}:{pin}", net))
                continue
            names, rows = truth_table(self.library, cell, pin)
            blocks.append(".names " + " ".join(pins[p] for p in names) + " " + net + "\n" +
                          "".join(row + " 1\n" for row in rows))
            stack.extend(pins[p] for p in names)
        return blocks, leaves, outputs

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
        self.order = {net: index for index, net in enumerate(order)}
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


def evaluate_cell(netlist, name, value_of, forced_pin=None, forced_value=None):
    cell, pins = netlist.instances[name]
    pin_table = netlist.library[cell][1]
    zeros = np.zeros(WORDS, dtype=np.uint64)
    inputs = {p: value_of(n) for p, n in pins.items() if pin_table.get(p, ("input",))[0] != "output"}
    if forced_pin is not None:
        inputs[forced_pin] = forced_value
    results = {}
    for pin, net in pins.items():
        if pin_table.get(pin, ("input",))[0] == "output":
            results[net] = eval(python_function(pin_table[pin][1]), {"v": inputs, "ONES": ~zeros, "ZEROS": zeros})
    return results


def forced_endpoints(netlist, values, name, pin, forced_value, endpoint_of):
    """Endpoint values with one input pin held at a pattern; only the pin's fan-out is simulated again."""
    zeros = np.zeros(WORDS, dtype=np.uint64)
    changed = {}
    value_of = lambda net: changed[net] if net in changed else values.get(net, zeros)
    rank = lambda n: min(netlist.order.get(net, 0) for p, net in netlist.instances[n][1].items()
                         if netlist.direction(netlist.instances[n][0], p) == "output")
    queue = [(rank(name), name)]
    seen = {name}
    reached = set()
    while queue:
        _, current = heapq.heappop(queue)
        if current == name:
            outputs = evaluate_cell(netlist, current, value_of, pin, forced_value)
        else:
            outputs = evaluate_cell(netlist, current, value_of)
        for net, value in outputs.items():
            if net not in changed and np.array_equal(value, values[net]):
                continue
            changed[net] = value
            if net in endpoint_of:
                reached.update(endpoint_of[net])
            for load, load_pin in netlist.loads.get(net, []):
                if netlist.library[netlist.instances[load][0]][0] == "seq":
                    continue
                if load not in seen:
                    seen.add(load)
                    heapq.heappush(queue, (rank(load), load))
    return changed, reached


MUST_PATTERNS = 1
WHOLE_SUPPORT = 24


def register_support(netlist, library, net):
    registers = set()
    seen = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        source = netlist.driver.get(current)
        if source is None:
            continue
        cell, pins = netlist.instances[source[0]]
        if library[cell][0] == "seq":
            registers.add(source[0])
            continue
        stack.extend(n for p, n in pins.items() if library[cell][1][p.split("[")[0]][0] != "output")
    return registers
MAP_SCRIPTS = ("collapse; strash; dch -f; map -a", "dch -f; map -a")


def choose(options, endpoints, banned):
    remaining = set(endpoints)
    touched = set()
    chosen = []
    results = []
    while remaining:
        usable = [o for o in options if o[5] <= remaining and not (o[6] & touched) and (o[1], o[2], o[4]) not in banned]
        if not usable:
            break
        # the most inputs at once, by the change's own signals, where the old logic is earliest
        price, name, pin, form, signal, fixes, covered, depth, fresh, late = max(
            usable, key=lambda o: (len(o[5]), o[8], -o[9], -o[0], -o[7], o[1], o[2], o[4]))
        chosen.append((name, pin, form, signal, covered))
        results.append(f"rectified {name}/{pin} with {form} of {signal} ({price} cells), {len(fixes)} inputs set right")
        remaining -= fixes
        touched |= covered
    return chosen, remaining, results


FORMS = ("s", "~s", "old&s", "old&~s", "old|s", "old|~s")


def form_value(form, old, signal):
    return {"s": signal, "~s": ~signal, "old&s": old & signal, "old&~s": old & ~signal,
            "old|s": old | signal, "old|~s": old | ~signal}[form]


def rectify(library, new, routed, new_values, routed_values, known, endpoints, depth_limit=6, cost_limit=80):
    """Input pins of the routed netlist where one new gate, fed by the pin's old net and one signal of
    the new netlist, gives every endpoint in the pin's fan-out its new value."""
    zeros = np.zeros(WORDS, dtype=np.uint64)
    endpoint_of = {}
    target = {}
    for name, pin in endpoints:
        if name == "port":
            return [], sorted(endpoints), []
        net = routed.instances[name][1][pin]
        endpoint_of.setdefault(net, []).append((name, pin))
        target[(name, pin)] = new_values[new.instances[name][1][pin]]
    for name in routed.registers():
        cell, pins = routed.instances[name]
        for pin, net in pins.items():
            if routed.direction(cell, pin) != "output" and pin not in CLOCK_PINS and pin not in SCAN_PINS:
                endpoint_of.setdefault(net, []).append((name, pin))
                if (name, pin) not in target and name in new.instances and pin in new.instances[name][1]:
                    target[(name, pin)] = new_values[new.instances[name][1][pin]]
    for port, direction in routed.ports.items():
        if direction == "output" and port in new_values:
            endpoint_of.setdefault(port, []).append(("port", port))
            target.setdefault(("port", port), new_values[port])

    # candidate pins in the fan-in of the endpoints
    candidates = []
    seen = set()
    for name, pin in sorted(endpoints):
        frontier = [(name, pin, 0)]
        while frontier:
            current, current_pin, depth = frontier.pop()
            if (current, current_pin) in seen:
                continue
            seen.add((current, current_pin))
            candidates.append((depth, current, current_pin))
            net = routed.instances[current][1][current_pin]
            source = routed.driver.get(net)
            if source is None or depth >= depth_limit:
                continue
            cell, pins = routed.instances[source[0]]
            if library[cell][0] == "seq":
                continue
            for input_pin, input_net in pins.items():
                if routed.direction(cell, input_pin) != "output":
                    frontier.append((source[0], input_pin, depth + 1))

    # signals of the new netlist, with the cells a copy would need
    signal_nets = [n for n in new_values if n not in new.held]
    matrix = np.stack([new_values[n] for n in signal_nets])

    def cost(net, visited):
        if net in visited:
            return 0
        visited.add(net)
        source = new.driver.get(net)
        if source is None or library[new.instances[source[0]][0]][0] == "seq":
            return 0
        if new_values[net].tobytes() in known:
            return 0 if not known[new_values[net].tobytes()].startswith("~") else 1
        if len(visited) > cost_limit:
            return cost_limit
        cell, pins = new.instances[source[0]]
        return 1 + sum(cost(n, visited) for p, n in pins.items() if library[cell][1][p.split("[")[0]][0] != "output")

    def fan_in(nets):
        found = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in found:
                continue
            found.add(net)
            source = new.driver.get(net)
            if source is None or library[new.instances[source[0]][0]][0] == "seq":
                continue
            cell, pins = new.instances[source[0]]
            stack.extend(n for p, n in pins.items() if library[cell][1][p.split("[")[0]][0] != "output")
        return found

    support = {}

    def leaf_registers(net):
        if net not in support:
            support[net] = {new.driver[n][0] for n in fan_in([net]) if n in new.driver
                            and library[new.instances[new.driver[n][0]][0]][0] == "seq"}
        return support[net]

    # logic levels from the registers, a measure of how late a net arrives
    levels = {}

    def level(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in levels:
                stack.pop()
                continue
            source = routed.driver.get(current)
            if source is None or library[routed.instances[source[0]][0]][0] == "seq":
                levels[current] = 0
                stack.pop()
                continue
            cell, pins = routed.instances[source[0]]
            inputs = [n for p, n in pins.items() if library[cell][1][p.split("[")[0]][0] != "output"]
            waiting = [n for n in inputs if n not in levels]
            if waiting:
                stack.extend(waiting)
                continue
            levels[current] = 1 + max([levels[n] for n in inputs] or [0])
            stack.pop()
        return levels[net]

    ones = ~zeros
    options = []
    for depth, name, pin in candidates:
        old = routed_values[routed.instances[name][1][pin]]
        care = {}
        covered = None
        cone = set()
        for value in (0, 1):
            forced = ones if value else zeros
            if library[routed.instances[name][0]][0] == "seq":
                covered = {(name, pin)}
                care[value] = ~(forced ^ target[(name, pin)])
                continue
            changed, reached = forced_endpoints(routed, routed_values, name, pin, forced, endpoint_of)
            covered = reached if covered is None else covered | reached
            cone.update(changed)
            good = ones.copy()
            for endpoint in reached:
                net = endpoint[1] if endpoint[0] == "port" else routed.instances[endpoint[0]][1][endpoint[1]]
                good &= ~(changed.get(net, routed_values[net]) ^ target[endpoint])
            care[value] = good
        fixes = covered & set(endpoints)
        if not fixes or not np.all((care[0] | care[1]) == ones):
            continue
        required = care[1] & ~care[0]
        must = care[0] ^ care[1]
        if int(sum(bin(int(w)).count("1") for w in must)) < MUST_PATTERNS:
            continue
        relevant = fan_in(new.instances[e[0]][1][e[1]] if e[0] != "port" else e[1] for e in fixes)
        indexes = np.array([i for i, n in enumerate(signal_nets) if n in relevant])
        if not len(indexes):
            continue
        found = []
        for form in FORMS:
            values = form_value(form, old[None, :], matrix[indexes])
            wrong = ((values ^ required[None, :]) & must[None, :]).any(axis=1)
            for index in indexes[np.nonzero(~wrong)[0]]:
                match = known.get(matrix[index].tobytes(), "").lstrip("~")
                if match in cone:
                    continue
                price = cost(signal_nets[index], set()) + (0 if form == "s" else 1)
                found.append((price, form, signal_nets[index]))
        # signals that bring registers new to these inputs' logic come first, as the change's own
        old_leaves = {net for _, net in routed.cone(sorted(fixes))[1]}
        old_registers = {routed.driver[n][0] for n in old_leaves if n in routed.driver}
        def fresh_support(signal):
            return not (leaf_registers(signal) <= old_registers)
        for best in sorted(found, key=lambda f: (not fresh_support(f[2]), f[0], f[1], f[2]))[:12]:
            if os.environ.get("ECO_DIFF_DEBUG"):
                bits = lambda a: int(sum(bin(int(w)).count("1") for w in a))
                print(f"option {name}/{pin} {best} must {bits(must)} care0 {bits(care[0])} care1 {bits(care[1])} "
                      f"fixes {len(fixes)} covered {len(covered)}")
            options.append((best[0], name, pin, best[1], best[2], fixes, covered, depth, fresh_support(best[2]),
                            level(routed.instances[name][1][pin])))

    return options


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


def local_check(new, patched, endpoints, folder):
    """The patched logic in front of a few register inputs, proved equal to the new logic there."""
    cones = [new.cone(endpoints), patched.cone(endpoints)]
    leaves = sorted({name for _, leaves, _ in cones for name, _ in leaves})
    for (blocks, own, outputs), path in zip(cones, ("local_new.blif", "local_patched.blif")):
        nets = dict(own)
        with open(f"{folder}/{path}", "w") as handle:
            handle.write(".model top\n.inputs " + " ".join(leaves) + "\n")
            handle.write(".outputs " + " ".join(name for name, _ in sorted(outputs)) + "\n")
            for name in leaves:
                if name in nets:
                    handle.write(f".names {name} {nets[name]}\n1 1\n")
            for name, net in sorted(outputs):
                handle.write(f".names {net} {name}\n1 1\n")
            handle.write("".join(blocks))
            handle.write(".end\n")
    return run_check("local_new.blif", "local_patched.blif", folder)


def run_check(new_blif, routed_blif, folder):
    result = subprocess.run(["yosys-abc", "-c", f"cec {new_blif} {routed_blif}"], capture_output=True, text=True,
                            cwd=folder, timeout=1800)
    text = result.stdout + result.stderr
    if "Networks are equivalent" in text:
        return []
    if "combinational loop" in text:
        return ["loop"]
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
    parser.add_argument("--spare-prefix", help="spare cells of the routed netlist, left out of the logic")
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--work", required=True, help="folder for the comparison files")
    parser.add_argument("--patch", required=True, help="Tcl patch for the layout stage")
    parser.add_argument("--report", required=True)
    parser.add_argument("--rectify", action="store_true",
                        help="drive an input inside the old logic again where one new gate sets its endpoints right")
    parser.add_argument("--spare-kinds", help="comma-separated cells onto which the patch is mapped again")
    parser.add_argument("--keep-unloaded", action="store_true", help="leave cells whose loads go away in place")
    parser.add_argument("--drop-copied", action="store_true",
                        help="leave the last copied cell out of the patch, a fault that the proof must find")
    arguments = parser.parse_args()

    library = read_liberty(arguments.lib)
    held = {h.split("=")[0]: int(h.split("=")[1]) for h in arguments.hold}
    scan_cell = dict(s.split("=") for s in arguments.scan_cell)
    new = Netlist(arguments.new, library, held)
    routed = Netlist(arguments.routed, library, held)
    if arguments.spare_prefix:
        for name in [n for n in routed.instances if n.startswith(arguments.spare_prefix)]:
            routed.remove(name)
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
    rectified = []
    options = []
    banned = set()
    differing = set(endpoints)
    if arguments.rectify:
        options = rectify(library, new, routed, new_values, routed_values, known, endpoints)
        proven = set()
        while True:
            rectified, endpoints, lines = choose(options, differing, banned)
            disproved = None
            for option in rectified:
                if (option[0], option[1], option[3]) in proven:
                    continue
                single = build_patch(arguments, library, new, routed, new_values, known, tainted, forbidden, set(),
                                     added_registers, scan_cell, [option])
                patched = routed.copy()
                single.apply(patched)
                if local_check(new, patched, sorted(option[4]), arguments.work):
                    disproved = option
                    break
                proven.add((option[0], option[1], option[3]))
            if disproved is None:
                break
            banned.add((disproved[0], disproved[1], disproved[3]))
            print(f"eco_diff: {disproved[0]}/{disproved[1]} with {disproved[2]} of {disproved[3]} disproved in its cone")
        for line in lines:
            print("eco_diff: " + line)
    kinds = arguments.spare_kinds.split(",") if arguments.spare_kinds else []
    if kinds:
        spare_library(arguments.lib, kinds, f"{arguments.work}/spare.lib")

    for iteration in range(1, 9):
        patch = build_patch(arguments, library, new, routed, new_values, known, tainted, forbidden, endpoints,
                            added_registers, scan_cell, rectified)
        if kinds:
            patch = remap(patch, library, kinds, arguments.work, arguments.prefix)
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
        if failing == ["loop"] and not rectified:
            sys.exit("eco_diff: the patched netlist has a combinational loop")
        points = {tuple(p[4:].rsplit(":", 1)) for p in failing if p.startswith("pin:")}
        wrong = [r for r in rectified if failing == ["loop"] or r[4] & points]
        if wrong:
            banned.update((r[0], r[1], r[3]) for r in wrong)
            rectified, endpoints, lines = choose(options, differing, banned)
            print(f"eco_diff: {len(wrong)} rectified inputs disproved; " + "; ".join(lines))
            continue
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
    if arguments.keep_unloaded:
        patch.report.extend(f"left in place without loads {name}" for name in removed)
        removed = []
    patch.write(arguments.patch, removed)
    summary = (f"eco_diff: {len(endpoints)} inputs driven again, {len(added_registers)} registers added, "
               f"{len(patch.cells)} cells added, {len(removed)} cells without loads removed; "
               f"the patched netlist equals the new one, registers matched by name")
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(patch.report + [f"removed {name}" for name in removed] + [summary]) + "\n")
    print(summary)


def spare_library(paths, kinds, path):
    """A run-time Liberty file that holds only the spare cells' kinds, for the mapper."""
    header = None
    templates = {}
    bodies = {}
    for library_path in paths:
        opener = gzip.open if library_path.endswith(".gz") else open
        with opener(library_path, "rt") as handle:
            text = handle.read()
        first = re.search(r'\n\s*cell\s*\(', text)
        if first is None:
            continue
        if header is None:
            header = re.sub(r"(?s)/\*.*?\*/", "", text[:first.start()])
            header = re.sub(r"(?s)\n\s*lu_table_template\s*\([^)]*\)\s*\{.*?\n\s*\}", "", header)
        for template in re.finditer(r"(?s)\n\s*lu_table_template\s*\(\s*([^)\s]+)\s*\)\s*\{.*?\n\s*\}",
                                    text[:first.start()]):
            templates.setdefault(template.group(1), template.group(0))
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{', text):
            if match.group(1) not in kinds or match.group(1) in bodies:
                continue
            depth = 1
            for brace in BRACE.finditer(text, match.end()):
                depth += 1 if brace.group(0) == "{" else -1
                if depth == 0:
                    bodies[match.group(1)] = text[match.start():brace.end()]
                    break
    missing = sorted(set(kinds) - set(bodies))
    if header is None or missing:
        sys.exit(f"eco_diff: spare kinds not found in the libraries: {missing}")
    with open(path, "w") as handle:
        handle.write(header + "".join(templates.values()) + "".join(bodies[k] for k in kinds) + "\n}\n")


def remap(patch, library, kinds, folder, prefix):
    """The patch's logic mapped again onto the spare cells' kinds, one output's cone at a time, by
    whichever of two mapping scripts needs fewer gates; its nets to the layout keep their names."""
    driven = {}
    for name, cell, pins in patch.cells:
        for pin, net in pins.items():
            if library[cell][1][pin.split("[")[0]][0] == "output":
                driven[net] = (name, cell, pins)
    used = {net for _, _, net in patch.connections}
    used |= {net for _, _, pins, _ in patch.registers for net in pins.values()}
    mapped = Patch()
    mapped.registers = patch.registers
    mapped.matches = patch.matches
    renamed = {}
    counter = [0]
    gates = 0
    for output_index, output in enumerate(sorted(net for net in used if net in driven)):
        cone = {}
        stack = [output]
        while stack:
            net = stack.pop()
            if net in cone or net not in driven or (net in used and net != output):
                continue
            cone[net] = driven[net]
            name, cell, pins = driven[net]
            stack.extend(n for p, n in pins.items() if library[cell][1][p.split("[")[0]][0] != "output")
        cells = {name: (cell, pins) for name, cell, pins in cone.values()}
        inputs = sorted({net for cell, pins in cells.values() for pin, net in pins.items()
                         if library[cell][1][pin.split("[")[0]][0] != "output" and net not in cone})
        alias = {}
        token = lambda net: alias.setdefault(net, f"n{len(alias)}")
        lines = [".model patch", ".inputs " + " ".join(token(n) for n in inputs), ".outputs " + token(output)]
        for name, (cell, pins) in sorted(cells.items()):
            for pin, net in pins.items():
                if library[cell][1][pin.split("[")[0]][0] != "output":
                    continue
                names, rows = truth_table(library, cell, pin)
                lines.append(".names " + " ".join(token(pins[p]) for p in names) + " " + token(net))
                lines.extend(row + " 1" for row in rows)
        lines.append(".end")
        with open(f"{folder}/patch.blif", "w") as handle:
            handle.write("\n".join(lines) + "\n")
        best = None
        for index, script in enumerate(MAP_SCRIPTS):
            command = (f"read_lib -w spare.lib; read_blif patch.blif; strash; {script}; topo; "
                       f"print_stats; write_blif mapped_{index}.blif")
            result = subprocess.run(["yosys-abc", "-c", command], capture_output=True, text=True, cwd=folder,
                                    timeout=600)
            count = re.search(r"nd =\s*(\d+)", result.stdout)
            if result.returncode != 0 or count is None or not os.path.exists(f"{folder}/mapped_{index}.blif"):
                sys.exit("eco_diff: mapping onto the spare kinds failed:\n" + (result.stdout + result.stderr)[-2000:])
            if best is None or int(count.group(1)) < best[0]:
                best = (int(count.group(1)), index)
        back = {t: n for n, t in alias.items()}

        def fresh_net(name):
            if name in back:
                return back[name]
            counter[0] += 1
            back[name] = f"{prefix}_mapped_{counter[0]}"
            return back[name]

        with open(f"{folder}/mapped_{best[1]}.blif") as handle:
            blocks = handle.read().replace("\\\n", " ").split("\n")
        index = 0
        while index < len(blocks):
            words = blocks[index].split()
            index += 1
            if not words or words[0].startswith("#") or words[0] in (".model", ".inputs", ".outputs", ".end"):
                continue
            if words[0] == ".gate":
                cell = words[1]
                if cell not in kinds:
                    sys.exit(f"eco_diff: the mapper used {cell}, which is not a spare kind")
                gates += 1
                name = f"{prefix}_gate_{gates}"
                pins = {}
                for assignment in words[2:]:
                    pin, net = assignment.split("=")
                    pins[pin] = fresh_net(net)
                mapped.cells.append((name, cell, pins))
                mapped.report.append(f"added {name} {cell}")
                continue
            if words[0] == ".names":
                rows = []
                while index < len(blocks) and blocks[index] and not blocks[index].startswith("."):
                    rows.append(blocks[index].split())
                    index += 1
                if len(words) == 3 and rows == [["1", "1"]]:
                    renamed[fresh_net(words[2])] = fresh_net(words[1])
                    continue
                if len(words) == 2 and rows in ([], [["0"]]):
                    gates += 1
                    mapped.cells.append((f"{prefix}_gate_{gates}", "TIELOx1_ASAP7_75t_R", {"L": fresh_net(words[1])}))
                    continue
                sys.exit(f"eco_diff: the mapper wrote logic that is not a gate: {' '.join(words)} {rows}")
            sys.exit(f"eco_diff: unexpected line in the mapped logic: {' '.join(words)}")
    for name, pin, net in patch.connections:
        mapped.connections.append((name, pin, renamed.get(net, net)))
    for name, cell, pins in mapped.cells:
        for pin in list(pins):
            pins[pin] = renamed.get(pins[pin], pins[pin])
    mapped.report = [r for r in patch.report if not r.startswith("added ")] + mapped.report
    print(f"eco_diff: {len(patch.cells)} cells mapped onto {gates} spare gates")
    return mapped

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
                scan_cell, rectified=()):
    patch = Patch()
    copied = {}
    counter = [0]
    whole = [False]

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
        if net not in tainted and net not in forbidden and signature in known and not whole[0]:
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
    for name, pin, form, signal, covered in rectified:
        old = routed.instances[name][1][pin]
        # a signal of few registers is built whole from them, which maps onto fewer spare gates than
        # logic that starts from nets of the layout
        whole[0] = len(register_support(new, library, signal)) <= WHOLE_SUPPORT
        source = reference(signal)
        whole[0] = False
        if "~" in form:
            inverted = fresh("net")
            add_cell("INVx1_ASAP7_75t_R", {"A": source, "Y": inverted}, f"the complement of {signal}")
            source = inverted
        net = source
        if "old" in form:
            net = fresh("net")
            add_cell("AND2x2_ASAP7_75t_R" if "&" in form else "OR2x2_ASAP7_75t_R", {"A": old, "B": source, "Y": net},
                     f"{form} at {name}/{pin}")
        patch.connections.append((name, pin, net))
        patch.report.append(f"input {pin} of {name} driven again, {form} of its net {old} and {signal}")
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
