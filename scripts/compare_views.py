#!/usr/bin/env python3
import argparse
import bisect
import itertools
import math
import re
import sys

TOKEN = re.compile(r'"([^"]*)"|([(){}:;,])|(/\*.*?\*/|//[^\n]*|\\\r?\n|\s+)|([^\s(){}:;,"\\]+)|(.)', re.S)
TIME_UNITS = {"fs": 0.001, "ps": 1.0, "ns": 1000.0, "us": 1.0e6}
CAPACITANCE_UNITS = {"ff": 1.0, "pf": 1000.0}
ARC_KEYS = ("related_pin", "related_bus_pins", "related_output_pin", "timing_type", "timing_sense", "when",
            "sdf_cond")
TIME_ATTRIBUTES = ("max_transition", "min_transition", "min_period", "min_pulse_width_high",
                   "min_pulse_width_low")

# the view writer starts a load axis at the pin's own capacitance and ends a slew axis at the
# clock's max_transition, which a metal change moves, so points within this fraction are the same
AXIS_TOLERANCE = 0.01
ATTRIBUTE_TOLERANCE = 0.01

# bounds by table kind
DELAY_KINDS = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")
TRANSITION_KINDS = ("rise_transition", "fall_transition")

LOAD_AXIS = "total_output_net_capacitance"

# a bus keeps its width and bit order
BUS_KEYS = ("bit_width", "bit_from", "bit_to", "downto")


class ParseError(Exception):
    def __init__(self, message, position):
        super().__init__(message)
        self.position = position


class Group:
    def __init__(self, kind, arguments, position):
        self.kind = kind
        self.arguments = arguments
        self.position = position
        self.attributes = []
        self.complex = []
        self.groups = []


class Table:
    def __init__(self, kind, axes, values):
        self.kind = kind
        self.axes = axes
        self.values = values


class View:
    def __init__(self, path):
        self.path = path
        self.name = ""
        self.header = {}
        self.types = {}
        self.cell = ""
        self.cell_attributes = {}
        self.pins = {}
        self.arcs = {}
        self.time_scale = 1.0
        self.capacitance_scale = 1.0
        self.text = ""

    def line(self, position):
        return self.text.count("\n", 0, position) + 1


# tokens and groups

def tokenize(text):
    tokens = []
    for match in TOKEN.finditer(text):
        string, punctuation, space, word, stray = match.groups()
        if string is not None:
            tokens.append(("string", string, match.start()))
        elif punctuation is not None:
            tokens.append((punctuation, punctuation, match.start()))
        elif word is not None:
            tokens.append(("word", word, match.start()))
        elif stray is not None:
            raise ParseError(f"unexpected character {stray!r}", match.start())
    return tokens


def parse_body(tokens, index, group):
    while index < len(tokens):
        kind, text, position = tokens[index]
        if kind == "}":
            return index + 1
        if kind != "word":
            raise ParseError(f"expected a name, found {text!r}", position)
        index += 1
        if index >= len(tokens):
            break
        separator = tokens[index][0]
        if separator == ":":
            index += 1
            words = []
            while index < len(tokens) and tokens[index][0] in ("word", "string"):
                words.append(tokens[index][1])
                index += 1
            if not words or index >= len(tokens) or tokens[index][0] != ";":
                raise ParseError(f"attribute {text} is not closed by ';'", position)
            group.attributes.append((text, " ".join(words), position))
            index += 1
        elif separator == "(":
            index += 1
            arguments = []
            expect_value = True
            while index < len(tokens) and tokens[index][0] != ")":
                token_kind, token_text, token_position = tokens[index]
                if token_kind in ("word", "string") and expect_value:
                    arguments.append(token_text)
                    expect_value = False
                elif token_kind == "," and not expect_value:
                    expect_value = True
                else:
                    raise ParseError(f"unexpected {token_text!r} in the arguments of {text}", token_position)
                index += 1
            if index >= len(tokens):
                break
            index += 1
            if index < len(tokens) and tokens[index][0] == ";":
                group.complex.append((text, arguments, position))
                index += 1
            elif index < len(tokens) and tokens[index][0] == "{":
                child = Group(text, arguments, position)
                index = parse_body(tokens, index + 1, child)
                group.groups.append(child)
            else:
                raise ParseError(f"{text}(...) is followed by neither ';' nor '{{'", position)
        else:
            raise ParseError(f"{text} is followed by {tokens[index][1]!r}", position)
    raise ParseError("the file ends inside a group", len(tokens) and tokens[-1][2])


def parse(text):
    tokens = tokenize(text)
    if len(tokens) < 2 or tokens[0][1] != "library":
        raise ParseError("the file does not start with a library group", 0)
    top = Group("", [], 0)
    tokens.append(("}", "}", len(text)))
    end = parse_body(tokens, 0, top)
    if end != len(tokens) or len(top.groups) != 1 or top.attributes or top.complex:
        raise ParseError("text outside the library group", tokens[min(end, len(tokens) - 1)][2])
    return top.groups[0]


# liberty contents

def number(text, position):
    try:
        return float(text)
    except ValueError:
        raise ParseError(f"{text!r} is not a number", position) from None


def unit_scale(text, units, what, position):
    match = re.fullmatch(r"\s*([0-9.]+)\s*([a-zA-Z]+)\s*", text)
    if not match or match.group(2).lower() not in units:
        raise ParseError(f"unknown {what} {text!r}", position)
    return number(match.group(1), position) * units[match.group(2).lower()]


def scaled_attributes(group, view):
    attributes = {}
    for name, value, position in group.attributes:
        scale = 1.0
        if name.endswith("capacitance"):
            scale = view.capacitance_scale
        elif name in TIME_ATTRIBUTES:
            scale = view.time_scale
        try:
            attributes[name] = float(value) * scale
        except ValueError:
            attributes[name] = value
    for name, arguments, position in group.complex:
        if name.endswith("capacitance_range"):
            scale = view.capacitance_scale
            attributes[name] = tuple(number(argument, position) * scale for argument in arguments)
        else:
            attributes[name] = ", ".join(arguments)
    return attributes


def axis_scale(variable, view):
    if "capacitance" in variable:
        return view.capacitance_scale
    if "transition" in variable or "time" in variable:
        return view.time_scale
    return 1.0


def numbers(arguments, position):
    values = []
    for argument in arguments:
        values.extend(number(item, position) for item in argument.replace(",", " ").split())
    return values


def read_templates(library):
    templates = {}
    for group in library.groups:
        if group.kind != "lu_table_template":
            continue
        if len(group.arguments) != 1 or group.groups:
            raise ParseError("malformed lu_table_template", group.position)
        variables = {}
        indexes = {}
        for name, value, position in group.attributes:
            if not re.fullmatch(r"variable_[123]", name):
                raise ParseError(f"unknown template attribute {name}", position)
            variables[int(name[-1])] = value
        for name, arguments, position in group.complex:
            if not re.fullmatch(r"index_[123]", name):
                raise ParseError(f"unknown template attribute {name}", position)
            indexes[int(name[-1])] = numbers(arguments, position)
        if sorted(variables) != list(range(1, len(variables) + 1)):
            raise ParseError("template variables are not numbered from 1", group.position)
        templates[group.arguments[0]] = (variables, indexes)
    return templates


def read_table(group, templates, view):
    if len(group.arguments) != 1:
        raise ParseError(f"group {group.kind} in a timing group is not a table with a template",
                         group.position)
    template = group.arguments[0]
    if template == "scalar":
        variables, indexes = {}, {}
    elif template in templates:
        variables, indexes = templates[template]
        indexes = dict(indexes)
    else:
        raise ParseError(f"table {group.kind} uses the undefined template {template}", group.position)
    values = None
    for name, arguments, position in group.complex:
        if re.fullmatch(r"index_[123]", name) and int(name[-1]) in variables:
            indexes[int(name[-1])] = numbers(arguments, position)
        elif name == "values" and values is None:
            values = numbers(arguments, position)
            rows = len(arguments)
        else:
            raise ParseError(f"unexpected {name} in table {group.kind}", position)
    if group.attributes or group.groups or values is None:
        raise ParseError(f"table {group.kind} holds more than axes and values", group.position)
    axes = []
    for dimension in sorted(variables):
        if dimension not in indexes:
            raise ParseError(f"table {group.kind} has no index_{dimension}", group.position)
        scale = axis_scale(variables[dimension], view)
        axes.append((variables[dimension], tuple(point * scale for point in indexes[dimension])))
    size = math.prod(len(points) for variable, points in axes)
    if len(values) != size or (len(axes) == 2 and rows != len(axes[0][1])):
        raise ParseError(f"table {group.kind} has {len(values)} values for axes of {size} points",
                         group.position)
    return Table(group.kind, axes, [value * view.time_scale for value in values])


def arc_name(pin, timing):
    words = [pin, timing.get("timing_type", "combinational")]
    if "related_pin" in timing:
        words.append("from " + timing["related_pin"])
    for key in ("related_bus_pins", "related_output_pin", "timing_sense", "when", "sdf_cond"):
        if key in timing:
            words.append(f"{key} {timing[key]}")
    return " ".join(words)


def read_timing(group, pin, templates, view):
    timing = {}
    for name, value, position in group.attributes:
        if name not in ARC_KEYS:
            raise ParseError(f"unknown timing attribute {name}", position)
        timing[name] = value
    if group.complex:
        raise ParseError(f"unexpected {group.complex[0][0]} in a timing group", group.complex[0][2])
    name = arc_name(pin, timing)
    if group.arguments:
        name += " named " + " ".join(group.arguments)
    tables = {}
    for child in group.groups:
        if child.kind in tables:
            raise ParseError(f"second {child.kind} table in one timing group", child.position)
        tables[child.kind] = read_table(child, templates, view)
    if not tables:
        raise ParseError("timing group without tables", group.position)
    occurrence = 2
    unique = name
    while unique in view.arcs:
        unique = f"{name} #{occurrence}"
        occurrence += 1
    view.arcs[unique] = tables


def read_pin(group, templates, view, bus=None):
    if not group.arguments:
        raise ParseError(f"{group.kind} without a name", group.position)
    for pin in group.arguments:
        attributes = scaled_attributes(group, view)
        if bus is not None:
            attributes["bus"] = bus
        if f"{group.kind} {pin}" in view.pins:
            raise ParseError(f"second {group.kind} {pin}", group.position)
        view.pins[f"{group.kind} {pin}"] = attributes
        for child in group.groups:
            if child.kind == "timing":
                read_timing(child, pin, templates, view)
            elif child.kind == "pin" and group.kind in ("bus", "bundle"):
                read_pin(child, templates, view, pin)
            else:
                raise ParseError(f"unexpected group {child.kind} in {group.kind} {pin}", child.position)


def read_view(path):
    view = View(path)
    try:
        with open(path) as handle:
            view.text = handle.read()
    except (OSError, UnicodeDecodeError) as error:
        return view, f"cannot read {path}: {error}"
    try:
        library = parse(view.text)
        view.name = " ".join(library.arguments)

        # units
        header = {name: (value, position) for name, value, position in library.attributes}
        complexes = {name: (arguments, position) for name, arguments, position in library.complex}
        if "time_unit" not in header:
            raise ParseError("the library gives no time_unit", library.position)
        value, position = header["time_unit"]
        view.time_scale = unit_scale(value, TIME_UNITS, "time_unit", position)
        if "capacitive_load_unit" not in complexes:
            raise ParseError("the library gives no capacitive_load_unit", library.position)
        arguments, position = complexes["capacitive_load_unit"]
        view.capacitance_scale = unit_scale("".join(arguments), CAPACITANCE_UNITS, "capacitive_load_unit",
                                            position)
        view.header = {name: value for name, (value, position) in header.items()}
        for name, (arguments, position) in complexes.items():
            view.header[name] = ", ".join(arguments)

        # library groups
        templates = read_templates(library)
        cells = []
        for group in library.groups:
            if group.kind == "type" and len(group.arguments) == 1 and not group.groups:
                view.types[group.arguments[0]] = scaled_attributes(group, view)
            elif group.kind == "cell":
                cells.append(group)
            elif group.kind != "lu_table_template":
                raise ParseError(f"unexpected group {group.kind} in the library", group.position)
        if len(cells) != 1:
            raise ParseError(f"the library holds {len(cells)} cells, not one", library.position)

        # cell
        cell = cells[0]
        view.cell = " ".join(cell.arguments)
        view.cell_attributes = scaled_attributes(cell, view)
        for group in cell.groups:
            if group.kind in ("pin", "pg_pin", "bus", "bundle"):
                read_pin(group, templates, view)
            else:
                raise ParseError(f"unexpected group {group.kind} in cell {view.cell}", group.position)
    except ParseError as error:
        return view, f"cannot parse {path} line {view.line(error.position)}: {error}"
    return view, None


# comparison

def differs(old, new, tolerance):
    if isinstance(old, float) and isinstance(new, float):
        return abs(new - old) > tolerance * max(abs(old), abs(new))
    if isinstance(old, tuple) and isinstance(new, tuple) and len(old) == len(new):
        return any(differs(a, b, tolerance) for a, b in zip(old, new))
    return old != new


def show(value):
    if isinstance(value, float):
        return f"{value:g}"
    if isinstance(value, tuple):
        return "(" + ", ".join(f"{item:g}" for item in value) + ")"
    return str(value)


def compare_attributes(label, old, new, tolerance, lines):
    for name in sorted(set(old) | set(new)):
        if name not in old or name not in new:
            side = "old" if name in old else "new"
            lines.append(f"{label}: {name} only in the {side} file")
        elif differs(old[name], new[name], tolerance):
            change = ""
            if isinstance(old[name], float) and isinstance(new[name], float) and old[name]:
                change = f" ({100.0 * (new[name] - old[name]) / abs(old[name]):+.2f}%)"
            lines.append(f"{label}: {name} {show(old[name])} -> {show(new[name])}{change}")


class InterpolationError(Exception):
    pass


def axis_weights(old_points, new_points, variable, extrapolated):
    if len(new_points) < 2:
        raise InterpolationError(f"the new {variable} axis has fewer than two points")
    if any(following <= point for point, following in zip(new_points, new_points[1:])):
        raise InterpolationError(f"the new {variable} axis does not increase")
    weights = []
    for point in old_points:
        if point < new_points[0] or point > new_points[-1]:
            extrapolated.append(f"{variable} {point:g}")
        lower = min(max(bisect.bisect_right(new_points, point) - 1, 0), len(new_points) - 2)
        fraction = (point - new_points[lower]) / (new_points[lower + 1] - new_points[lower])
        weights.append(((lower, 1.0 - fraction), (lower + 1, fraction)))
    return weights


def resample(old, new):
    if len(old.axes) != len(new.axes):
        raise InterpolationError(f"{len(old.axes)} axes became {len(new.axes)}")
    weights = []
    changed = []
    extrapolated = []
    moved = 0.0
    for (old_variable, old_points), (new_variable, new_points) in zip(old.axes, new.axes):
        if old_variable != new_variable:
            raise InterpolationError(f"axis {old_variable} became {new_variable}")
        if len(old_points) == len(new_points):
            moves = [abs(new_point - old_point) / max(abs(old_point), abs(new_point))
                     for old_point, new_point in zip(old_points, new_points) if old_point != new_point]
            if max(moves, default=0.0) <= AXIS_TOLERANCE:
                moved = max(moved, max(moves, default=0.0))
                weights.append([((index, 1.0),) for index in range(len(old_points))])
                continue
        changed.append(f"{old_variable}({','.join(f'{point:g}' for point in old_points)}) -> "
                       f"({','.join(f'{point:g}' for point in new_points)})")
        weights.append(axis_weights(old_points, new_points, new_variable, extrapolated))
    if not changed:
        return new.values, changed, extrapolated, moved

    # multilinear: bilinear on a two-axis table, linear on a one-axis table
    strides = [1] * len(new.axes)
    for dimension in range(len(new.axes) - 2, -1, -1):
        strides[dimension] = strides[dimension + 1] * len(new.axes[dimension + 1][1])
    values = []
    for point in itertools.product(*weights):
        value = 0.0
        for corner in itertools.product(*point):
            offset = sum(index * stride for (index, weight), stride in zip(corner, strides))
            value += math.prod(weight for index, weight in corner) * new.values[offset]
        values.append(value)
    return values, changed, extrapolated, moved


# old points beyond the end of a new axis lie past the new model's max_capacitance or
# max_transition, where its values are extrapolated, so the report leaves them out
def within_new_axes(old, new):
    inside = []
    for (variable, old_points), (new_variable, new_points) in zip(old.axes, new.axes):
        end = new_points[-1] * (1.0 + AXIS_TOLERANCE)
        inside.append([point <= end for point in old_points])
    return [all(flags) for flags in itertools.product(*inside)]


# each arc counts with its largest difference, signed, in its delay and constraint tables and
# in its transition tables
def spread_listing(label, spreads, top, groups):
    listing = []
    for group, unit in groups:
        arcs = [(signed[group], name) for name, signed in spreads if signed.get(group) is not None]
        if not arcs:
            listing.append(f"differences in {group}, {label}: no arc {unit}")
            continue
        arcs.sort(key=lambda item: -abs(item[0][0]))
        magnitudes = [abs(value) for (value, kind, percent), name in arcs]
        (value, kind, percent), name = arcs[0]
        listing.append(f"differences in {group}, {label}: {len(arcs)} arcs {unit}, largest {value:+.2f} ps "
                       f"at {name} ({kind}), mean {sum(magnitudes) / len(magnitudes):.2f} ps, mean signed "
                       f"{sum(value for (value, kind, percent), name in arcs) / len(arcs):+.2f} ps")
        listing.append(f"{min(top, len(arcs))} largest differences in {group}, {label}:")
        for (value, kind, percent), name in arcs[:top]:
            share = "" if percent is None else f", {math.copysign(percent, value):+.2f}%"
            listing.append(f"  {value:+9.2f} ps  {name}  ({kind}{share})")
        for title, key in (("timing type", lambda name: name.split()[1]),
                           ("port prefix and timing type",
                            lambda name: name.split("_")[0] + "_ " + name.split()[1])):
            listing.append(f"differences in {group}, {label}, by {title}:")
            types = {}
            for (value, kind, percent), name in arcs:
                types.setdefault(key(name), []).append(value)
            for timing_type, values in sorted(types.items()):
                listing.append(f"  {timing_type:28s} {len(values):5d} arcs, mean {sum(map(abs, values)) / len(values):7.2f} "
                               f"ps, mean signed {sum(values) / len(values):+7.2f} ps, from {min(values):+8.2f} to "
                               f"{max(values):+8.2f} ps")
    return listing


# a table's value with the given axis variables set and every other axis at its first point
def table_value(table, setting):
    weights = []
    for variable, points in table.axes:
        if variable in setting and len(points) > 1:
            weights.append(axis_weights([setting[variable]], points, variable, [])[0])
        else:
            weights.append(((0, 1.0),))
    strides = [1] * len(table.axes)
    for dimension in range(len(table.axes) - 2, -1, -1):
        strides[dimension] = strides[dimension + 1] * len(table.axes[dimension + 1][1])
    value = 0.0
    for corner in itertools.product(*weights):
        offset = sum(index * stride for (index, weight), stride in zip(corner, strides))
        value += math.prod(weight for index, weight in corner) * table.values[offset]
    return value


# pins' own capacitance and limits by direction
def limit_listing(label, old, new):
    listing = [f"pin capacitance and limits in {label}, old -> new:"]
    for direction in ("input", "output", "inout"):
        for attribute in ("capacitance", "max_capacitance", "max_transition"):
            pairs = [(old.pins[name][attribute], new.pins[name][attribute]) for name in old.pins
                     if name.startswith("pin ") and name in new.pins
                     and old.pins[name].get("direction") == direction
                     and isinstance(old.pins[name].get(attribute), float)
                     and isinstance(new.pins[name].get(attribute), float)]
            if not pairs:
                continue
            changed = sum(1 for before, after in pairs if differs(before, after, ATTRIBUTE_TOLERANCE))
            olds = [before for before, after in pairs]
            news = [after for before, after in pairs]
            listing.append(f"  {direction:6s} {attribute:15s} {len(pairs):5d} pins, {changed:5d} changed, "
                           f"mean {sum(olds) / len(olds):.4g} -> {sum(news) / len(news):.4g}, "
                           f"range {min(olds):.4g} to {max(olds):.4g} -> {min(news):.4g} to {max(news):.4g}")
    return listing


def compare_pair(old, new, arguments, output, record):
    failures = []
    label = new.name or new.path
    output.append(f"== {label}")
    for view, side in ((old, "old"), (new, "new")):
        kinds = [name.split()[0] for name in view.pins]
        buses = kinds.count("bus") + kinds.count("bundle")
        output.append(f"{side}: {view.path}: cell {view.cell}, {kinds.count('pin')} pins, {buses} buses, "
                      f"{kinds.count('pg_pin')} supply pins, {len(view.arcs)} arcs")

    # header, types and cell
    notes = []
    if old.name != new.name:
        notes.append(f"library name {old.name} -> {new.name}")
    if old.cell != new.cell:
        notes.append(f"cell name {old.cell} -> {new.cell}")
    compare_attributes("library", old.header, new.header, 0.0, notes)
    compare_attributes(f"cell {new.cell}", old.cell_attributes, new.cell_attributes, 0.0, notes)
    for name in sorted(set(old.types) | set(new.types)):
        if name in old.types and name in new.types:
            compare_attributes(f"type {name}", old.types[name], new.types[name], 0.0, notes)
            for key in BUS_KEYS:
                if old.types[name].get(key) != new.types[name].get(key):
                    failures.append(f"bus type {name} changed its {key} from {show(old.types[name].get(key))} "
                                    f"to {show(new.types[name].get(key))}")
        else:
            failures.append(f"bus type {name} only in the {'old' if name in old.types else 'new'} file")

    # pins
    for name in sorted(set(old.pins) | set(new.pins)):
        if name not in new.pins:
            failures.append(f"{name} only in the old file (removed)")
        elif name not in old.pins:
            failures.append(f"{name} only in the new file (added)")
        else:
            old_direction = old.pins[name].get("direction")
            new_direction = new.pins[name].get("direction")
            if old_direction != new_direction:
                failures.append(f"direction of {name} changed from {old_direction} to {new_direction}")
            compare_attributes(name, old.pins[name], new.pins[name], ATTRIBUTE_TOLERANCE, notes)
    old_order = [name for name in old.pins if name in new.pins]
    new_order = [name for name in new.pins if name in old.pins]
    if old_order != new_order:
        position = next(index for index, (a, b) in enumerate(zip(old_order, new_order)) if a != b)
        failures.append(f"pin order differs from position {position}: {old_order[position]} -> {new_order[position]}")
    output.append(f"attribute differences: {len(notes)}")
    output.extend("  " + note for note in notes)

    # arcs
    for name in old.arcs:
        if name not in new.arcs:
            failures.append(f"arc {name} only in the old file (removed)")
    for name in new.arcs:
        if name not in old.arcs:
            failures.append(f"arc {name} only in the new file (added)")
    largest = []
    spreads = []
    shortened = []
    axis_lines = []
    moved_arcs = 0
    largest_move = 0.0
    common = 0
    for name, old_tables in old.arcs.items():
        if name not in new.arcs:
            continue
        new_tables = new.arcs[name]
        common += 1
        if set(old_tables) != set(new_tables):
            failures.append(f"tables of arc {name} differ: {' '.join(sorted(old_tables))} -> "
                            f"{' '.join(sorted(new_tables))}")
            continue
        unbounded = [kind for kind in sorted(old_tables) if kind not in DELAY_KINDS + TRANSITION_KINDS]
        if unbounded:
            failures.append(f"arc {name} holds {' '.join(unbounded)}, which neither bound covers")
            continue
        resampled = {}
        changed = []
        axis_changes = []
        extrapolated = []
        moved = 0.0
        for kind in sorted(old_tables):
            try:
                values, axes, outside, move = resample(old_tables[kind], new_tables[kind])
            except InterpolationError as error:
                failures.append(f"{kind} of arc {name} cannot be interpolated onto the old points: {error}")
                continue
            resampled[kind] = values
            moved = max(moved, move)
            if axes:
                changed.append(kind)
                axis_changes.extend(change for change in axes if change not in axis_changes)
                extrapolated.extend(point for point in outside if point not in extrapolated)
        if len(resampled) != len(old_tables):
            continue
        if changed:
            line = (f"  arc {name}: axes differ, compared at the old points in {' '.join(changed)}, "
                    f"{', '.join(axis_changes)}")
            if extrapolated:
                line += f", extrapolated linearly to {', '.join(extrapolated)} outside the new axis"
            axis_lines.append(line)
        elif moved:
            moved_arcs += 1
            largest_move = max(largest_move, moved)
        difference = (0.0, "", None)
        delay = (0.0, "")
        transition = (0.0, "")
        signed = {"delay": None, "transition": None}
        beyond = False
        for kind in sorted(old_tables):
            group = "transition" if kind in TRANSITION_KINDS else "delay"
            inside = within_new_axes(old_tables[kind], new_tables[kind])
            beyond = beyond or not all(inside)
            for old_value, new_value, within in zip(old_tables[kind].values, resampled[kind], inside):
                change = abs(new_value - old_value)
                percent = None
                if kind in TRANSITION_KINDS:
                    percent = 100.0 * change / max(old_value, 1.0)
                    if percent > transition[0]:
                        transition = (percent, kind)
                elif change > delay[0]:
                    delay = (change, kind)
                if change > difference[0]:
                    difference = (change, kind, percent)
                if within and (signed[group] is None or change > abs(signed[group][0])):
                    signed[group] = (new_value - old_value, kind, percent)
        if arguments.load is not None:
            for kind in sorted(old_tables):
                if not any(variable == LOAD_AXIS for variable, points in old_tables[kind].axes):
                    continue
                group = f"{'transition' if kind in TRANSITION_KINDS else 'delay'} at {arguments.load:g} fF"
                setting = {LOAD_AXIS: arguments.load}
                old_value = table_value(old_tables[kind], setting)
                change = table_value(new_tables[kind], setting) - old_value
                percent = 100.0 * abs(change) / max(old_value, 1.0) if kind in TRANSITION_KINDS else None
                if signed.get(group) is None or abs(change) > abs(signed[group][0]):
                    signed[group] = (change, kind, percent)
        largest.append((difference, delay, transition, name))
        spreads.append((name, signed))
        if beyond:
            shortened.append(name)
        if arguments.unbounded:
            continue
        if delay[0] > arguments.max_ps:
            failures.append(f"arc {name} differs by {delay[0]:.2f} ps in {delay[1]}, "
                            f"over the bound of {arguments.max_ps:g} ps")
        if transition[0] > arguments.max_transition_pct:
            failures.append(f"arc {name} differs by {transition[0]:.2f}% in {transition[1]}, "
                            f"over the bound of {arguments.max_transition_pct:g}%")
    if not largest:
        failures.append("no arc of the two files could be compared")

    # listing
    output.append(f"arcs whose axes moved within the {100 * AXIS_TOLERANCE:g}% tolerance: {moved_arcs}, "
                  f"largest move {100 * largest_move:.3f}%")
    axis_lines.insert(0, f"arcs whose axes differ, compared at the old points: {len(axis_lines)}")
    output.extend(axis_lines)
    largest.sort(key=lambda item: -item[0][0])
    over = [(difference, name) for difference, delay, transition, name in largest
            if difference[0] > arguments.print_ps]
    delay = max(largest, key=lambda item: item[1][0], default=None)
    transition = max(largest, key=lambda item: item[2][0], default=None)
    tops = []
    if delay and delay[1][0] > 0.0:
        tops.append(f"largest delay difference {delay[1][0]:.2f} ps at {delay[3]} ({delay[1][1]})")
    else:
        tops.append("no delay table differs")
    if transition and transition[2][0] > 0.0:
        tops.append(f"largest transition difference {transition[2][0]:.2f}% at {transition[3]} "
                    f"({transition[2][1]})")
    else:
        tops.append("no transition table differs")
    summary = (f"summary {label}: {len(largest)} arcs compared of {common} in both, {len(over)} over "
               f"{arguments.print_ps:g} ps, {', '.join(tops)}, {len(axis_lines) - 1} with axes that differ")
    if arguments.unbounded:
        groups = [("delay", "with delay or constraint tables"), ("transition", "with transition tables")]
        if arguments.load is not None:
            groups += [(f"delay at {arguments.load:g} fF", "with a load axis"),
                       (f"transition at {arguments.load:g} fF", "with a load axis")]
        listing = spread_listing(label, spreads, arguments.top, groups)
        summary = (f"summary {label}: {len(largest)} arcs compared of {common} in both, {len(axis_lines) - 1} with "
                   f"axes that differ, {len(shortened)} without their old points beyond the new axes' ends")
        listing.append(f"arcs compared without their old points beyond the new axes' ends in {label}: "
                       f"{len(shortened)}")
        listing.extend(f"  {name}" for name in shortened)
        listing.extend(limit_listing(label, old, new))
    else:
        listing = [f"arcs over {arguments.print_ps:g} ps in {label}: {len(over)}"]
        for (value, kind, percent), name in over:
            share = "" if percent is None else f", {percent:.2f}%"
            listing.append(f"  {value:8.2f} ps  {name}  ({kind}{share})")
    output.extend(listing)
    output.append(summary)
    record.append(summary)
    record.extend(listing)
    record.extend(axis_lines)
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pair", nargs=2, action="append", required=True, metavar=("OLD", "NEW"))
    parser.add_argument("--max-ps", type=float)
    parser.add_argument("--max-transition-pct", type=float)
    parser.add_argument("--unbounded", action="store_true",
                        help="report the delay and transition differences without a bound")
    parser.add_argument("--top", type=int, default=10)
    parser.add_argument("--load", type=float, help="also report the output arcs at this load in fF, other axes "
                        "at their first point")
    parser.add_argument("--print-ps", type=float, default=1.0)
    parser.add_argument("--report")
    arguments = parser.parse_args()
    bounds = (arguments.max_ps, arguments.max_transition_pct)
    if arguments.unbounded and bounds != (None, None):
        parser.error("--unbounded takes neither --max-ps nor --max-transition-pct")
    if not arguments.unbounded and None in bounds:
        parser.error("--max-ps and --max-transition-pct are required without --unbounded")

    output = []
    record = []
    failures = []
    for old_path, new_path in arguments.pair:
        old, old_error = read_view(old_path)
        new, new_error = read_view(new_path)
        errors = [error for error in (old_error, new_error) if error]
        if errors:
            output.append(f"== {new_path}")
            failures.extend(errors)
            record.extend(f"FAIL: {error}" for error in errors)
            output.extend(f"FAIL: {error}" for error in errors)
            continue
        pair_failures = compare_pair(old, new, arguments, output, record)
        failures.extend(pair_failures)
        record.extend(f"FAIL: {failure}" for failure in pair_failures)
        output.extend(f"FAIL: {failure}" for failure in pair_failures)

    if failures:
        verdict = f"views comparison failed: {len(failures)} fault{'s' if len(failures) > 1 else ''}"
    else:
        pairs = f"{len(arguments.pair)} file pair{'s' if len(arguments.pair) > 1 else ''}"
        if arguments.unbounded:
            verdict = (f"views comparison passed: {pairs} with the same pins, directions, buses and arcs, "
                       f"delays and transitions reported without a bound")
        else:
            verdict = (f"views comparison passed: every arc of {pairs} within {arguments.max_ps:g} ps in delay and "
                       f"{arguments.max_transition_pct:g}% in transition")
    output.append(verdict)
    record.append(verdict)
    print("\n".join(output))
    if arguments.report:
        try:
            with open(arguments.report, "w") as handle:
                handle.write("\n".join(record) + "\n")
        except OSError as error:
            print(f"FAIL: cannot write {arguments.report}: {error}")
            return 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
