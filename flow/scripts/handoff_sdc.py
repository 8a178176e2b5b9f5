#!/usr/bin/env python3
import argparse
import csv
import re
import sys

LIBRARY = "source /opt/signoff/sdc.tcl"
PROPAGATED = ["if {[info exists clock_tree_built] && $clock_tree_built} {", "  set_propagated_clock [all_clocks]", "}"]
DRIVERS = "# DRIVERS AND LOADS"


def read_references(path):
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        raise ValueError(f"{path} names no reference register")
    return {row["clock"]: row for row in rows}


def reference_block(names, corner, rows):
    lines = [
        "# PORT REFERENCE REGISTERS",
        "# Every port budget counts from the register whose clock arrival lies nearest the mean of its clock at",
        f"# {corner.upper()}, measured on the final database by make views with this corner alone, as the sign-off times",
        "# it. The register can differ between corners, so each corner has a file of its own.",
    ]
    for variable, clock in names.items():
        row = rows[clock]
        lines.append(f"set {variable} [get_pins {{{row['pin']}}}] ;# {row['arrival_ps']} ps, mean {row['mean_ps']} ps")
    return lines


def convert(sdc_path, corner, rows):
    with open(sdc_path) as handle:
        lines = handle.read().splitlines()
    if DRIVERS not in lines:
        raise ValueError(f"{sdc_path} has no DRIVERS AND LOADS section")

    # Reference variables of the flow's SDC, set from at_mean_arrival
    names = {}
    words = {}
    first = None
    for index, line in enumerate(lines):
        match = re.fullmatch(r"set (\w+)_clock \[at_mean_arrival (\w+)\]", line)
        if match:
            variable = f"{match.group(1)}_reference"
            names[variable] = match.group(2)
            words[f"{{*}}${match.group(1)}_clock"] = f"-clock {match.group(2)} -reference_pin ${variable}"
            first = index if first is None else first
    if not names:
        raise ValueError(f"{sdc_path} calls at_mean_arrival nowhere")
    for clock in names.values():
        if clock not in rows:
            raise ValueError(f"no {corner.upper()} reference register for {clock}")

    # The block goes ahead of the section of the first budget
    header = first
    while header > 0 and not re.fullmatch(r"# [A-Z0-9_ :]+", lines[header]):
        header -= 1

    output = [f"# Written by make views (flow/views.mk, flow/scripts/handoff_sdc.py) from {sdc_path} and the final database"]
    index = 0
    while index < len(lines):
        line = lines[index]
        if index == header:
            output += reference_block(names, corner, rows) + [""]
        if line == LIBRARY or re.fullmatch(r"set \w+_clock \[at_mean_arrival \w+\]", line):
            index += 1
            continue
        if lines[index:index + len(PROPAGATED)] == PROPAGATED:
            output += ["# The netlist holds the built clock tree.", "set_propagated_clock [all_clocks]"]
            index += len(PROPAGATED)
            continue
        for old, new in words.items():
            line = line.replace(old, new)
        output.append(line)
        if line == DRIVERS:
            output.append("# These stand in for the top level's own drivers and loads, which replace them there.")
        index += 1

    text = "\n".join(output) + "\n"
    for leftover in ("at_mean_arrival", "{*}", "/opt/signoff", "clock_tree_built"):
        if leftover in text:
            raise ValueError(f"{sdc_path}: '{leftover}' is left in the hand-off copy")
    return text.replace("\n\n\n", "\n\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--reference", nargs=2, metavar=("CORNER", "TABLE"), required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    try:
        corner, path = arguments.reference
        text = convert(arguments.sdc, corner, read_references(path))
    except (OSError, ValueError, KeyError) as error:
        print(f"handoff_sdc: {error}", file=sys.stderr)
        return 1
    with open(arguments.output, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
