#!/usr/bin/env python3
import argparse
import csv
import sys

# The model must be no more optimistic than the derated database. The tables are written to 0.01 ps, which
# is the only optimism let through.
TOLERANCE_PS = 3.0
ROUNDING_PS = 0.01
ORDER = ["tile_valid", "tile_tag", "tile_data", "out_ready", "core_rst_n", "tile_ready", "out_valid", "out_data",
         "ring_in", "ring_shift", "ring_update", "ring_rst_n", "ring_out", "scan_en", "scan_in", "scan_out"]
CHECKS = {"setup": "setup", "hold": "hold", "output_max": "clock to output, late",
          "output_min": "clock to output, early"}
UNITS = {"setup": "ps", "hold": "ps", "output_max": "fF", "output_min": "fF"}


def read(path):
    rows = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            if row["check"] not in CHECKS:
                raise ValueError(f"{path}: unknown check {row['check']}")
            key = (row["port"], row["clock"], row["check"], row["transition"], float(row["at"]))
            rows[key] = (float(row["ps"]), row["sram"] == "1")
    if not rows:
        raise ValueError(f"{path} holds no arcs")
    return rows


def pessimism(check, model, database):
    # How far the model lies on the safe side: later checks and clock to output, earlier early output.
    return database - model if check == "output_min" else model - database


def worst(values, check):
    return min(values) if check == "output_min" else max(values)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", required=True)
    parser.add_argument("--database", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--label", default="arcs")
    arguments = parser.parse_args()
    try:
        model = read(arguments.model)
        database = read(arguments.database)
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL {arguments.label}: {error}")
        return 1

    # ARC BY ARC
    faults = []
    counts = {"optimistic": 0, "pessimistic": 0, "missing": 0}
    margins = []
    for key in sorted(set(database) | set(model)):
        port, _, check, transition, point = key
        where = f"{port} {check} {transition} at {point:g} {UNITS[check]}"
        if key not in model:
            faults.append(f"{where}: in the database, not in the model")
            counts["missing"] += 1
        elif key not in database:
            faults.append(f"{where}: in the model, not in the database")
            counts["missing"] += 1
        else:
            margin = pessimism(check, model[key][0], database[key][0])
            margins.append(margin)
            if margin < -ROUNDING_PS or margin > TOLERANCE_PS:
                side = "optimistic" if margin < 0 else "pessimistic"
                counts[side] += 1
                faults.append(f"{where}: model {model[key][0]:.2f} ps, database {database[key][0]:.2f} ps, "
                              f"{abs(margin):.2f} ps {side}")

    # PORT TABLE
    # The worst bit of each port, check and point, and the least and greatest margin of its bits.
    groups = {}
    for key, (value, sram) in database.items():
        port, clock, check, _, point = key
        group = (port.split("[", 1)[0], clock, check, point)
        entry = groups.setdefault(group, {"model": [], "database": [], "margins": [], "sram": False})
        entry["database"].append(value)
        entry["sram"] |= sram
        if key in model:
            entry["model"].append(model[key][0])
            entry["margins"].append(pessimism(check, model[key][0], value))
    rank = {name: index for index, name in enumerate(ORDER)}
    lines = ["port\tclock\tcheck\tat\tmodel\tdatabase_derated\tmodel_less_derated\tleast_margin\tgreatest_margin"
             "\tsram"]
    for group in sorted(groups, key=lambda group: (rank.get(group[0], len(ORDER)), group[1],
                                                   list(CHECKS).index(group[2]), group[3])):
        entry = groups[group]
        check = group[2]
        figures = [worst(entry[name], check) if entry[name] else None for name in ("model", "database")]
        difference = "" if None in figures else f"{figures[0] - figures[1]:.2f}"
        spread = [f"{min(entry['margins']):.2f}", f"{max(entry['margins']):.2f}"] if entry["margins"] else ["", ""]
        lines.append("\t".join([group[0], group[1], CHECKS[check], f"{group[3]:g} {UNITS[check]}"]
                               + ["" if figure is None else f"{figure:.2f}" for figure in figures]
                               + [difference] + spread + ["estimate" if entry["sram"] else ""]))
    with open(arguments.table, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    for fault in faults[:40]:
        print(f"  {fault}")
    if faults:
        print(f"FAIL {arguments.label}: {len(faults)} of {len(set(database) | set(model))} arcs against the derated "
              f"database, {counts['optimistic']} optimistic, {counts['pessimistic']} more than {TOLERANCE_PS:.0f} ps "
              f"pessimistic, {counts['missing']} missing; first: {faults[0]}")
        return 1
    print(f"PASS {arguments.label}: {len(database)} arcs no more optimistic than the derated database and within "
          f"{TOLERANCE_PS:.0f} ps of it (margin {min(margins):.2f} to {max(margins):.2f} ps), table in {arguments.table}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
