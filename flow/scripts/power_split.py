import argparse
import collections
import json
import math
import os
import re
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
FIXED_UNITS = ["tile_port", "tile_buffer", "row_prefetch", "position", "output_port", "ring", "job_sync", "top"]
LANE_UNIT = re.compile(r"lanes\[(\d+)\]\.(window_extract|lane)$")
MAP_ROLES = {role for role, _ in ROLES} | {"sram"}
SRAM_CELL = "fakeram_256x128"
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
TOLERANCE_MW = 0.001


def fail(message):
    print(f"FAIL power split: {message}")
    sys.exit(1)


def known_unit(unit):
    return unit in FIXED_UNITS or unit == "none" or LANE_UNIT.match(unit)


# MAP
# One line per instance: name, role, and either one unit or unit:count pairs whose counts give the weights.
def read_map(path):
    entries = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3 or fields[1] not in MAP_ROLES:
                fail(f"{path} line {number} cannot be parsed: {line.strip()}")
            name, role, spec = fields
            weights = {}
            for part in spec.split(","):
                unit, _, count = part.partition(":")
                count = count or "1"
                if not known_unit(unit) or not count.isdigit() or int(count) == 0 or unit in weights:
                    fail(f"{path} line {number} has a bad unit list: {spec}")
                weights[unit] = int(count)
            if (role == "physical") != ("none" in weights) or "none" in weights and len(weights) > 1:
                fail(f"{path} line {number}: only physical cells go without a unit, and only they")
            if name in entries:
                fail(f"{path} line {number}: {name} appears twice")
            total = sum(weights.values())
            entries[name] = (role, {unit: count / total for unit, count in weights.items()})
    return entries


# POWER TABLE
def read_instances(path):
    rows = {}
    with open(path) as source:
        header = source.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            fail(f"{path} has the columns {header}, expected {COLUMNS}")
        for number, line in enumerate(source, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(COLUMNS):
                    raise ValueError
                values = [float(value) for value in fields[2:]]
                if not all(math.isfinite(value) for value in values):
                    raise ValueError
            except ValueError:
                fail(f"{path} line {number} cannot be parsed: {line.strip()}")
            if fields[0] in rows:
                fail(f"{path} line {number}: {fields[0]} appears twice")
            rows[fields[0]] = (fields[1], dict(zip(COLUMNS[2:], values)))
    return rows


def read_figures(path):
    try:
        with open(path) as source:
            figures = json.load(source)["checks"]["power"]["figures"]
        return figures["power_mw"]["value"], figures["macro_power_mw"]["value"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"no power figures in {path} ({error})")


def unit_order(units):
    lanes = sorted({int(match.group(1)) for match in map(LANE_UNIT.match, units) if match})
    order = FIXED_UNITS[:4]
    order += [f"lanes[{lane}].window_extract" for lane in lanes]
    order += [f"lanes[{lane}].lane" for lane in lanes]
    order += FIXED_UNITS[4:]
    return order + (["none"] if "none" in units else [])


def flavour(cell):
    match = re.search(r"_(L|R|SL)$", cell)
    return match.group(1) if match else "other"


def rst_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}".rstrip() for cell in row[1:]]
    return lines + [""]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--map", required=True)
    parser.add_argument("--report", required=True, help="sign-off folder with report.json and power/instances.tsv")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    instances_path = os.path.join(args.report, "power", "instances.tsv")
    report_path = os.path.join(args.report, "report.json")
    for path in (args.map, instances_path, report_path):
        if not os.path.isfile(path):
            fail(f"{path} not found")
    entries = read_map(args.map)
    rows = read_instances(instances_path)
    power_mw, macro_mw = read_figures(report_path)
    expected_mw = power_mw - macro_mw

    # MATCH
    missing = sorted(set(rows) - set(entries))
    if missing:
        fail(f"the map lacks {len(missing)} of the instances in {instances_path}, first {missing[0]}")
    extra = sorted(set(entries) - set(rows))
    if extra:
        fail(f"{instances_path} lacks {len(extra)} of the instances in the map, first {extra[0]}")
    for name, (cell, _) in rows.items():
        if (entries[name][0] == "sram") != (cell == SRAM_CELL):
            fail(f"{name} ({cell}) is {entries[name][0]} in the map")

    # SPLIT
    matrix = collections.defaultdict(float)
    cells = collections.Counter()
    clock_sizes = collections.Counter()
    clock_size_mw = collections.Counter()
    flavour_cells = collections.Counter()
    flavour_leakage = collections.Counter()
    for name, (cell, power) in rows.items():
        role, weights = entries[name]
        if role == "sram":
            continue
        cells[role] += 1
        for unit, weight in weights.items():
            matrix[role, unit] += 1e3 * power["total_w"] * weight
        if role == "clock_tree":
            size = re.sub(r"_ASAP7_75t_\w+$", "", cell)
            clock_sizes[size] += 1
            clock_size_mw[size] += 1e3 * power["total_w"]
        if role != "physical":
            flavour_cells[flavour(cell)] += 1
            flavour_leakage[flavour(cell)] += power["leakage_w"]

    units = unit_order({unit for _, unit in matrix})
    role_mw = {role: sum(matrix[role, unit] for unit in units) for role, _ in ROLES}
    unit_mw = {unit: sum(matrix[role, unit] for role, _ in ROLES) for unit in units}
    for label, total in (("roles", sum(role_mw.values())), ("units", sum(unit_mw.values()))):
        if abs(total - expected_mw) > TOLERANCE_MW:
            fail(f"the {label} add up to {total:.4f} mW, the report gives {power_mw:.4f} - {macro_mw:.4f} = "
                 f"{expected_mw:.4f} mW")

    # OUTPUTS
    os.makedirs(args.out, exist_ok=True)
    source = f"from {args.map} and {args.report}"
    with open(os.path.join(args.out, "power_split.tsv"), "w") as table:
        table.write(f"# written by flow/scripts/power_split.py (make power-split) {source}\n")
        table.write("role\tunit\tpower_mw\n")
        for role, _ in ROLES:
            for unit in units:
                table.write(f"{role}\t{unit}\t{matrix[role, unit]:.6f}\n")

    def share(value, total):
        return f"{100.0 * value / total:.1f}"

    flops = cells["gated_flop"] + cells["free_flop"]
    standard = sum(flavour_cells.values())
    leakage = sum(flavour_leakage.values())
    role_rows = [[label, f"{cells[role]:,}", f"{role_mw[role]:.3f}", share(role_mw[role], expected_mw)]
                 for role, label in ROLES]
    role_rows.append(["Total", f"{sum(cells.values()):,}", f"{sum(role_mw.values()):.3f}",
                      share(sum(role_mw.values()), expected_mw)])
    unit_rows = [["none (physical cells)" if unit == "none" else f"``{unit}``", f"{unit_mw[unit]:.3f}",
                  share(unit_mw[unit], expected_mw)] for unit in units]
    unit_rows.append(["Total", f"{sum(unit_mw.values()):.3f}", share(sum(unit_mw.values()), expected_mw)])
    count_rows = [
        ["Flip-flops", f"{flops:,}", "100.0"],
        ["Flip-flops behind a gate", f"{cells['gated_flop']:,}", share(cells["gated_flop"], flops)],
        ["Flip-flops on the free clock", f"{cells['free_flop']:,}", share(cells["free_flop"], flops)],
        ["Clock gates", f"{cells['clock_gate']:,}", ""],
    ]
    count_rows += [[f"Clock-tree buffers, {size}", f"{count:,}", ""] for size, count in sorted(clock_sizes.items())]
    count_rows += [
        ["Hold buffers", f"{cells['hold_buffer']:,}", ""],
        ["Feedback multiplexers", f"{cells['feedback_mux']:,}", ""],
    ]
    flavour_rows = [[name, f"{flavour_cells[name]:,}", share(flavour_cells[name], standard),
                     share(flavour_leakage[name], leakage)] for name in ("L", "R", "SL", "other")
                    if flavour_cells[name]]

    lines = [f".. written by flow/scripts/power_split.py (make power-split) {source}", ""]
    lines += rst_table("Power without the SRAMs, by cell role", ["Role", "Cells", "Power (mW)", "Share (%)"], role_rows)
    lines += rst_table("Power without the SRAMs, by unit", ["Unit", "Power (mW)", "Share (%)"], unit_rows)
    lines += rst_table("Cell counts", ["Group", "Count", "Share (%)"], count_rows)
    lines += rst_table("Threshold flavours of the standard cells (fill, decap and taps left out)",
                       ["Flavour", "Cells", "Share of cells (%)", "Share of leakage (%)"], flavour_rows)
    with open(os.path.join(args.out, "power_split.rst"), "w") as document:
        document.write("\n".join(lines))

    for role, label in ROLES:
        print(f"{label:30} {cells[role]:6d} {role_mw[role]:8.3f} mW {share(role_mw[role], expected_mw):>5} %")
    for unit in units:
        print(f"{unit:30} {unit_mw[unit]:15.3f} mW {share(unit_mw[unit], expected_mw):>5} %")
    print(f"flip-flops {flops}: behind a gate {cells['gated_flop']}, on the free clock {cells['free_flop']}; "
          f"clock gates {cells['clock_gate']}; clock-tree buffers "
          + ", ".join(f"{size} {count} ({clock_size_mw[size]:.3f} mW)" for size, count in sorted(clock_sizes.items()))
          + f"; hold buffers {cells['hold_buffer']}; feedback multiplexers {cells['feedback_mux']}")
    print("flavours: " + ", ".join(f"{name} {count} cells ({cell_share}%), {leakage_share}% of leakage"
                                   for name, count, cell_share, leakage_share in flavour_rows))
    print(f"PASS power split: {sum(role_mw.values()):.3f} mW in {len(ROLES)} roles and {len(units)} units, "
          f"report {power_mw:.3f} - {macro_mw:.3f} = {expected_mw:.3f} mW")


if __name__ == "__main__":
    main()
