#!/usr/bin/env python3
import argparse
import statistics
import sys

EDGES = ("west", "north", "east", "south")
SUPPLY_USES = ("POWER", "GROUND")

# coordinates are in um with three decimals
TOLERANCE = 0.0005


class Abstract:
    def __init__(self, path):
        self.path = path
        self.macro = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}


def read_abstract(path):
    abstract = Abstract(path)
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        return abstract, f"cannot read {path}: {error}"
    macros = 0
    pin = None
    layer = None
    in_obstruction = False
    for number, line in enumerate(lines, 1):
        words = line.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        keyword = words[0]
        if keyword == "MACRO":
            macros += 1
            abstract.macro = words[1]
        elif keyword == "SIZE" and pin is None and len(words) >= 4:
            abstract.width = float(words[1])
            abstract.height = float(words[3])
        elif keyword == "PIN":
            pin = {"direction": "", "use": "SIGNAL", "shapes": []}
            if words[1] in abstract.pins:
                return abstract, f"{path} line {number}: second pin {words[1]}"
            abstract.pins[words[1]] = pin
            layer = None
        elif keyword == "END" and pin is not None and len(words) == 2 and words[1] in abstract.pins:
            pin = None
        elif keyword == "OBS":
            in_obstruction = True
        elif keyword == "END" and in_obstruction and len(words) == 1:
            in_obstruction = False
        elif in_obstruction:
            continue
        elif pin is not None and keyword == "DIRECTION":
            pin["direction"] = words[1]
        elif pin is not None and keyword == "USE":
            pin["use"] = words[1]
        elif pin is not None and keyword == "LAYER":
            layer = words[1]
        elif pin is not None and keyword == "RECT":
            if layer is None or len(words) != 5:
                return abstract, f"{path} line {number}: malformed RECT in pin"
            left, bottom, right, top = (float(word) for word in words[1:])
            pin["shapes"].append((layer, left, bottom, right, top))
    if macros != 1:
        return abstract, f"{path} holds {macros} macros, not one"
    if not abstract.width or not abstract.height:
        return abstract, f"{path} gives no SIZE for {abstract.macro}"
    return abstract, None


# edge and position of a signal pin: west and east pins are ordered by y, north and south pins by x
def placement(abstract, shapes):
    edges = set()
    for layer, left, bottom, right, top in shapes:
        if abs(left) < TOLERANCE:
            edges.add(("west", (bottom + top) / 2))
        if abs(right - abstract.width) < TOLERANCE:
            edges.add(("east", (bottom + top) / 2))
        if abs(bottom) < TOLERANCE:
            edges.add(("south", (left + right) / 2))
        if abs(top - abstract.height) < TOLERANCE:
            edges.add(("north", (left + right) / 2))
    return sorted(edges)


def edge_length(abstract, edge):
    return abstract.height if edge in ("west", "east") else abstract.width


def prefix(name):
    return name.split("_")[0] + "_" if "_" in name else name


def signal_edges(abstract, failures, side):
    edges = {edge: [] for edge in EDGES}
    where = {}
    for name, pin in abstract.pins.items():
        if pin["use"] in SUPPLY_USES:
            continue
        places = placement(abstract, pin["shapes"])
        if len(places) != 1:
            failures.append(f"pin {name} of the {side} abstract lies on {len(places)} edges")
            continue
        edge, position = places[0]
        edges[edge].append((position, name))
        where[name] = (edge, position)
    for edge in EDGES:
        edges[edge].sort()
    return edges, where


# pins on different layers can share a position, so the pitch is taken on each layer alone
def pitch_text(abstract, pins):
    texts = []
    layers = sorted({shape[0] for position, name in pins for shape in abstract.pins[name]["shapes"]})
    for layer in layers:
        positions = [position for position, name in pins
                     if any(shape[0] == layer for shape in abstract.pins[name]["shapes"])]
        steps = [following - position for position, following in zip(positions, positions[1:])]
        if steps:
            texts.append(f"{layer} {len(positions)} pins at {min(steps):.3f} min and "
                         f"{statistics.median(steps):.3f} median pitch")
        else:
            texts.append(f"{layer} 1 pin")
    return ", ".join(texts)


def strap_text(pin):
    layers = sorted({shape[0] for shape in pin["shapes"]})
    lefts = sorted(shape[1] for shape in pin["shapes"])
    widths = sorted({round(shape[3] - shape[1], 3) for shape in pin["shapes"]})
    spans = sorted({(shape[2], shape[4]) for shape in pin["shapes"]})
    steps = sorted({round(following - left, 3) for left, following in zip(lefts, lefts[1:])})
    span = ", ".join(f"y {bottom:g} to {top:g}" for bottom, top in spans)
    step = f"step {' '.join(f'{step:g}' for step in steps)} um" if steps else "no step"
    return (f"{len(pin['shapes'])} shapes on {' '.join(layers)}, width {' '.join(f'{width:g}' for width in widths)} um, "
            f"x {lefts[0]:g} to {lefts[-1]:g}, {step}, {span}")


def compare(old, new, output):
    failures = []
    output.append(f"old: {old.path}: macro {old.macro}, {old.width:g} x {old.height:g} um, {len(old.pins)} pins")
    output.append(f"new: {new.path}: macro {new.macro}, {new.width:g} x {new.height:g} um, {len(new.pins)} pins")
    if old.macro != new.macro:
        failures.append(f"macro name {old.macro} -> {new.macro}")

    # names, directions, uses and layers
    for name in old.pins:
        if name not in new.pins:
            failures.append(f"pin {name} only in the old abstract (removed)")
    for name in new.pins:
        if name not in old.pins:
            failures.append(f"pin {name} only in the new abstract (added)")
    for name, old_pin in old.pins.items():
        new_pin = new.pins.get(name)
        if new_pin is None:
            continue
        for key in ("direction", "use"):
            if old_pin[key] != new_pin[key]:
                failures.append(f"{key} of pin {name} changed from {old_pin[key]} to {new_pin[key]}")
        old_layers = sorted({shape[0] for shape in old_pin["shapes"]})
        new_layers = sorted({shape[0] for shape in new_pin["shapes"]})
        if old_layers != new_layers:
            failures.append(f"layer of pin {name} changed from {' '.join(old_layers)} to {' '.join(new_layers)}")

    # edges and order along each edge
    old_edges, old_where = signal_edges(old, failures, "old")
    new_edges, new_where = signal_edges(new, failures, "new")
    for name in sorted(set(old_where) & set(new_where)):
        if old_where[name][0] != new_where[name][0]:
            failures.append(f"pin {name} moved from the {old_where[name][0]} edge to the {new_where[name][0]}")
    for edge in EDGES:
        old_order = [name for position, name in old_edges[edge] if new_where.get(name, ("",))[0] == edge]
        new_order = [name for position, name in new_edges[edge] if old_where.get(name, ("",))[0] == edge]
        if old_order != new_order:
            first = next(index for index, (a, b) in enumerate(zip(old_order + [""], new_order + [""])) if a != b)
            moved = sum(1 for a, b in zip(old_order, new_order) if a != b)
            failures.append(f"pin order on the {edge} edge differs from position {first} "
                            f"({(old_order + ['end'])[first]} -> {(new_order + ['end'])[first]}), {moved} pins out of place")

    # coordinates by edge
    output.append("signal pins by edge, positions along the edge (west and east from south, north and south "
                  "from west):")
    for edge in EDGES:
        for side, abstract, edges in (("old", old, old_edges), ("new", new, new_edges)):
            pins = edges[edge]
            if not pins:
                output.append(f"  {edge} {side}: length {edge_length(abstract, edge):g} um, no pins")
                continue
            output.append(f"  {edge} {side}: length {edge_length(abstract, edge):g} um, {len(pins)} pins, first "
                          f"{pins[0][1]} at {pins[0][0]:.3f}, last {pins[-1][1]} at {pins[-1][0]:.3f}, "
                          f"{pitch_text(abstract, pins)}")
        groups = {}
        for position, name in new_edges[edge]:
            groups.setdefault(prefix(name), []).append((position, name))
        for group, pins in groups.items():
            old_positions = [old_where[name][1] for position, name in pins if name in old_where]
            span = f"{min(old_positions):.3f} to {max(old_positions):.3f}" if old_positions else "none"
            output.append(f"    {group:8s} {len(pins):4d} pins, new {pins[0][0]:.3f} to {pins[-1][0]:.3f}, old {span}")
    shifts = sorted(((new_where[name][1] - old_where[name][1], name) for name in old_where
                     if name in new_where and old_where[name][0] == new_where[name][0]),
                    key=lambda item: -abs(item[0]))
    if shifts:
        mean = statistics.mean(abs(shift) for shift, name in shifts)
        output.append(f"pin shift along the edge: {len(shifts)} pins, mean {mean:.3f} um, largest "
                      f"{shifts[0][0]:+.3f} um at {shifts[0][1]}")

    # supply pins
    for name in sorted(name for name, pin in new.pins.items() if pin["use"] in SUPPLY_USES):
        output.append(f"supply {name} new: {strap_text(new.pins[name])}")
        if name in old.pins:
            output.append(f"supply {name} old: {strap_text(old.pins[name])}")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--report")
    arguments = parser.parse_args()

    output = []
    old, old_error = read_abstract(arguments.old)
    new, new_error = read_abstract(arguments.new)
    failures = [error for error in (old_error, new_error) if error]
    if not failures:
        failures = compare(old, new, output)
    output.extend(f"FAIL: {failure}" for failure in failures)
    if failures:
        output.append(f"pin comparison failed: {len(failures)} fault{'s' if len(failures) > 1 else ''}")
    else:
        output.append(f"pin comparison passed: {len(new.pins)} pins with the same names, directions, layers, edges "
                      f"and order")
    print("\n".join(output))
    if arguments.report:
        try:
            with open(arguments.report, "w") as handle:
                handle.write("\n".join(output) + "\n")
        except OSError as error:
            print(f"FAIL: cannot write {arguments.report}: {error}")
            return 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
