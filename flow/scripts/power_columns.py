#!/usr/bin/env python3
import argparse
import csv
import sys

ROLES = [
    ("clock_tree", "Clock-tree buffers"),
    ("clock_gate", "Clock gates"),
    ("gated_flop", "Flip-flops behind a gate"),
    ("free_flop", "Flip-flops on the free clock"),
    ("feedback_mux", "Feedback multiplexers"),
    ("hold_buffer", "Hold buffers"),
    ("logic", "Other logic"),
    ("physical", "Physical cells"),
]
UNITS = [
    "tile_port", "tile_buffer", "row_prefetch", "position", "lanes[0].window_extract",
    "lanes[1].window_extract", "lanes[0].lane", "lanes[1].lane", "output_port", "ring", "job_sync", "top",
]


def fail(message):
    print(f"FAIL power columns: {message}")
    sys.exit(1)


def read_split(path):
    table = {}
    try:
        with open(path) as source:
            for row in csv.reader(source, delimiter="\t"):
                if not row or row[0].startswith("#") or row[0] == "role":
                    continue
                if len(row) != 3:
                    fail(f"{path}: a row of {len(row)} fields: {row}")
                try:
                    table[(row[0], row[1])] = float(row[2])
                except ValueError:
                    fail(f"{path}: no number in {row}")
    except OSError as error:
        fail(f"{path}: {error}")
    if not table:
        fail(f"{path}: no rows")
    return table


def list_table(title, first, rows, labels):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", "", f"   * - {first}"]
    lines += [f"     - {label}" for label in labels]
    for name, values in rows:
        lines.append(f"   * - {name}")
        lines += [f"     - {value:.3f}" for value in values]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="LABEL=power_split.tsv, one for each column")
    arguments = parser.parse_args()
    labels, tables = [], []
    for run in arguments.runs:
        label, separator, path = run.partition("=")
        if not separator:
            fail(f"'{run}' is not LABEL=PATH")
        labels.append(label)
        tables.append(read_split(path))

    known_roles = {role for role, _ in ROLES}
    for table, label in zip(tables, labels):
        for role, unit in table:
            if role not in known_roles:
                fail(f"{label}: unknown role {role}")
            if unit not in UNITS and unit != "none":
                fail(f"{label}: unknown unit {unit}")

    by_role = [(name, [sum(v for (r, _), v in t.items() if r == role) for t in tables]) for role, name in ROLES]
    by_unit = [(f"``{unit}``", [sum(v for (_, u), v in t.items() if u == unit) for t in tables]) for unit in UNITS]
    totals = [sum(t.values()) for t in tables]
    print(".. written by flow/scripts/power_columns.py from "
          + ", ".join(arguments.runs) + "\n")
    print(list_table("Power without the SRAMs by cell role (mW)", "Role", by_role + [("Total", totals)], labels))
    print(list_table("Power without the SRAMs by unit (mW)", "Unit", by_unit + [("Total", totals)], labels))


if __name__ == "__main__":
    main()
