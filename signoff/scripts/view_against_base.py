#!/usr/bin/env python3
import argparse
import os
import re
import sys

TOLERANCE_PS = 1.0
TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))', re.S)
TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")


# LIBERTY
# A group is (name, arguments, attributes, subgroups). A simple attribute may end at the line's end without
# its semicolon, as the model writer leaves the cell's area.
def tokens(text):
    text = text.replace("\\\n", " ")
    position = 0
    line = 1
    result = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                raise ValueError(f"line {line}: unparsed text {text[position:position + 30]!r}")
            break
        value = match.group(2) or match.group(3) or match.group(4)
        line += text.count("\n", position, match.end() - len(value or ""))
        if value:
            result.append((value, line))
        line += (value or "").count("\n")
        position = match.end()
    return result


def parse(text):
    items = tokens(text)
    index = 0

    def take(expected=None):
        nonlocal index
        if index >= len(items):
            raise ValueError("unexpected end of file")
        value, line = items[index]
        if expected is not None and value != expected:
            raise ValueError(f"line {line}: {expected!r} expected, {value!r} found")
        index += 1
        return value, line

    def peek():
        return items[index][0] if index < len(items) else None

    def body(name, arguments, closing):
        attributes = []
        groups = []
        while peek() != closing:
            key, line = take()
            if not re.match(r"^[A-Za-z_]\w*$", key):
                raise ValueError(f"line {line}: {key!r} where a name was expected")
            if peek() == ":":
                take(":")
                value, _ = take()
                if peek() == ";":
                    take(";")
                attributes.append((key, value.strip('"')))
            elif peek() == "(":
                take("(")
                values = []
                while peek() != ")":
                    value, _ = take()
                    if value != ",":
                        values.append(value.strip('"'))
                take(")")
                if peek() == "{":
                    take("{")
                    groups.append(body(key, values, "}"))
                    take("}")
                else:
                    if peek() == ";":
                        take(";")
                    attributes.append((key, values))
            else:
                raise ValueError(f"line {line}: {key!r} is neither an attribute nor a group")
        return name, arguments, attributes, groups

    return body("file", [], None)


def numbers(values):
    return [float(value) for entry in values for value in entry.split(",") if value.strip()]


# ARCS
# An arc is a timing group of a pin, named by the pin, its related pin, its timing type and its condition.
def arcs(path):
    with open(path) as handle:
        root = parse(handle.read())
    libraries = [group for group in root[3] if group[0] == "library"]
    if len(libraries) != 1:
        raise ValueError(f"{len(libraries)} library groups")
    library = libraries[0]
    time_unit = dict(item for item in library[2] if isinstance(item[1], str)).get("time_unit")
    if time_unit != "1ps":
        raise ValueError(f"time unit {time_unit}, not 1ps")
    templates = {}
    for group in library[3]:
        if group[0] == "lu_table_template":
            templates[group[1][0]] = {key: numbers(value) for key, value in group[2] if key.startswith("index_")}
    cells = [group for group in library[3] if group[0] == "cell"]
    if len(cells) != 1:
        raise ValueError(f"{len(cells)} cells")

    found = {}
    pins = []
    directions = {}
    for group in cells[0][3]:
        if group[0] == "pin":
            pins.append(group)
        elif group[0] == "bus":
            pins.extend(member for member in group[3] if member[0] == "pin")
            bus = dict(item for item in group[2] if isinstance(item[1], str))
            for member in group[3]:
                if member[0] == "pin":
                    directions[member[1][0]] = bus.get("direction", "")
    for pin in pins:
        own = dict(item for item in pin[2] if isinstance(item[1], str))
        directions[pin[1][0]] = own.get("direction", directions.get(pin[1][0], ""))
        for timing in (group for group in pin[3] if group[0] == "timing"):
            attributes = {key: value for key, value in timing[2] if isinstance(value, str)}
            key = (pin[1][0], attributes.pop("related_pin", ""), attributes.pop("timing_type", "combinational"),
                   attributes.pop("when", ""))
            if key in found:
                raise ValueError(f"{describe(key)} appears twice")
            tables = {}
            for table in timing[3]:
                if table[0] not in TABLES or table[0] in tables:
                    raise ValueError(f"{describe(key)}: unknown or repeated table {table[0]}")
                template = table[1][0] if table[1] else "scalar"
                own = {name: numbers(value) for name, value in table[2] if name.startswith("index_")}
                values = [numbers(value) for name, value in table[2] if name == "values"]
                if len(values) != 1:
                    raise ValueError(f"{describe(key)}: {table[0]} holds {len(values)} values attributes")
                if template != "scalar" and template not in templates:
                    raise ValueError(f"{describe(key)}: {table[0]} names an unknown template {template}")
                index = {**templates.get(template, {}), **own}
                tables[table[0]] = (sorted(index.items()), values[0])
            found[key] = (attributes, tables)
    if not found:
        raise ValueError("no arcs")
    return found, directions


def describe(key):
    pin, related, kind, when = key
    text = f"{pin}, related {related or 'none'}, {kind}"
    return f"{text}, when {when}" if when else text


def where(name, index, point):
    # Constraints are indexed by the data pin's transition, delays and output transitions by the load.
    points = dict(index).get("index_1", [])
    if len(index) != 1 or point >= len(points):
        return f"point {point + 1}"
    return f"{points[point]:g} {'ps' if name.endswith('_constraint') else 'fF'}"


# A pin that one model lacks, or whose direction changed, is a fault even where no arc shows it.
def compare_pins(eco, base, release):
    faults = []
    for pin in sorted(set(eco) | set(base)):
        if pin not in base:
            faults.append(f"pin {pin}: {eco[pin] or 'no direction'} in the ECO, no such pin in release {release}")
        elif pin not in eco:
            faults.append(f"pin {pin}: {base[pin] or 'no direction'} in release {release}, no such pin in the ECO")
        elif eco[pin] != base[pin]:
            faults.append(f"pin {pin}: {eco[pin]} in the ECO, {base[pin]} in release {release}")
    return faults


def compare(eco, base, new_pins, release):
    faults = []
    moves = []
    new = 0
    for key in sorted(set(eco) - set(base)):
        if key[0] in new_pins:
            new += 1
        else:
            faults.append(f"{describe(key)}: in the ECO, not in release {release}")
    for key in sorted(set(base) - set(eco)):
        faults.append(f"{describe(key)}: in release {release}, not in the ECO")
    for key in sorted(set(eco) & set(base)):
        eco_attributes, eco_tables = eco[key]
        base_attributes, base_tables = base[key]
        if eco_attributes != base_attributes:
            faults.append(f"{describe(key)}: attributes {eco_attributes} against {base_attributes} "
                          f"in release {release}")
            continue
        if sorted(eco_tables) != sorted(base_tables):
            faults.append(f"{describe(key)}: tables {sorted(eco_tables)} against {sorted(base_tables)} "
                          f"in release {release}")
            continue
        worst = (0.0, "", "")
        shapes = True
        for name in sorted(eco_tables):
            eco_index, eco_values = eco_tables[name]
            base_index, base_values = base_tables[name]
            if eco_index != base_index or len(eco_values) != len(base_values):
                faults.append(f"{describe(key)}: {name} has another index or size than in release {release}")
                shapes = False
                break
            for point, (now, before) in enumerate(zip(eco_values, base_values)):
                if abs(now - before) > abs(worst[0]):
                    worst = (now - before, name, where(name, eco_index, point))
        if shapes and abs(worst[0]) > TOLERANCE_PS:
            moves.append((key, worst))
    return faults, moves, new


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pair", nargs=2, action="append", required=True, metavar=("ECO", "BASE"))
    parser.add_argument("--new-pin", action="append", default=[])
    parser.add_argument("--release", default="1.1")
    parser.add_argument("--table", required=True)
    parser.add_argument("--label", default="against_base")
    arguments = parser.parse_args()
    release = arguments.release

    faults = []
    rows = []
    compared = 0
    new = 0
    for eco_path, base_path in arguments.pair:
        model = os.path.basename(eco_path)
        try:
            eco, eco_pins = arcs(eco_path)
        except (OSError, ValueError, IndexError) as error:
            faults.append(f"{model}: {eco_path}: {error}")
            continue
        try:
            base, base_pins = arcs(base_path)
        except (OSError, ValueError, IndexError) as error:
            faults.append(f"{model}: {base_path}: {error}")
            continue
        faults.extend(f"{model}: {fault}" for fault in compare_pins(eco_pins, base_pins, release))
        model_faults, moves, model_new = compare(eco, base, set(arguments.new_pin), release)
        faults.extend(f"{model}: {fault}" for fault in model_faults)
        compared += len(set(eco) & set(base))
        new += model_new
        for (pin, related, kind, when), (move, name, point) in moves:
            rows.append([model, pin, related, kind + (f" when {when}" if when else ""), f"{move:+.2f}", name, point])

    # MOVED ARCS
    with open(arguments.table, "w") as handle:
        handle.write("\t".join(["model", "pin", "related_pin", "arc", "worst_move_ps", "table", "at"]) + "\n")
        handle.writelines("\t".join(row) + "\n" for row in rows)

    for fault in faults[:40]:
        print(f"  {fault}")
    if faults:
        added = sum(fault.endswith(f"in the ECO, not in release {release}") for fault in faults)
        missing = sum(fault.endswith(f"in release {release}, not in the ECO") for fault in faults)
        print(f"FAIL {arguments.label}: {len(faults)} faults in {len(arguments.pair)} models against release "
              f"{release}, {added} new and {missing} missing arcs, first: {faults[0]}")
        return 1
    added = f"{new} new on {', '.join(arguments.new_pin)}" if arguments.new_pin else "no new arc"
    print(f"PASS {arguments.label}: {len(arguments.pair)} models, {compared} arcs as in release {release} and "
          f"{added}, {len(rows)} moved by more than {TOLERANCE_PS:.0f} ps, table in {arguments.table}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
