#!/usr/bin/env python3
import argparse
import csv
import sys

# The model's checks are scalars read at the port, and its clock-to-output a table over the load, so the
# database without derates must give the same figures within the table's interpolation.
TOLERANCE_PS = 2.0
JUDGED = ("setup", "hold", "output_max")
ORDER = ["tile_valid", "tile_tag", "tile_data", "out_ready", "core_rst_n", "tile_ready", "out_valid", "out_data",
         "ring_in", "ring_shift", "ring_update", "ring_rst_n", "ring_out", "scan_en", "scan_in", "scan_out"]
CHECKS = {"setup": "setup", "hold": "hold", "output_max": "clock to output, late", "output_min": "clock to output, early"}


def read(path):
    rows = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            key = (row["derate"], row["port"], row["clock"], row["check"], row["transition"])
            rows[key] = (float(row["ps"]), row["sram"] == "1")
    if not rows:
        raise ValueError(f"{path} holds no arcs")
    return rows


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
    plain = {key[1:]: value for key, value in database.items() if key[0] == "plain"}
    derated = {key[1:]: value for key, value in database.items() if key[0] == "derated"}
    modelled = {key[1:]: value for key, value in model.items()}
    for key in sorted(set(plain) | set(modelled)):
        if key[2] not in JUDGED:
            continue
        if key not in modelled:
            faults.append(f"{key[0]} {key[2]} {key[3]}: in the database, not in the model")
        elif key not in plain:
            faults.append(f"{key[0]} {key[2]} {key[3]}: in the model, not in the database")
        elif abs(modelled[key][0] - plain[key][0]) > TOLERANCE_PS:
            faults.append(f"{key[0]} {key[2]} {key[3]}: model {modelled[key][0]:.2f} ps, "
                          f"database {plain[key][0]:.2f} ps")

    # PORT TABLE
    groups = {}
    for key in plain:
        port, clock, check, _ = key
        group = (port.split("[", 1)[0], clock, check)
        entry = groups.setdefault(group, {"model": [], "plain": [], "derated": [], "sram": False})
        entry["plain"].append(plain[key][0])
        entry["sram"] |= plain[key][1]
        if key in derated:
            entry["derated"].append(derated[key][0])
            entry["sram"] |= derated[key][1]
        if key in modelled:
            entry["model"].append(modelled[key][0])
    rank = {name: index for index, name in enumerate(ORDER)}
    lines = ["port\tclock\tcheck\tmodel\tdatabase\tdatabase_derated\tmodel_less_derated\tsram"]
    for group in sorted(groups, key=lambda group: (rank.get(group[0], len(ORDER)), group[1], list(CHECKS).index(group[2]))):
        entry = groups[group]
        check = group[2]
        figures = [worst(entry[name], check) if entry[name] else None for name in ("model", "plain", "derated")]
        difference = "" if None in (figures[0], figures[2]) else f"{figures[0] - figures[2]:.1f}"
        lines.append("\t".join([group[0], group[1], CHECKS[check]]
                               + ["" if figure is None else f"{figure:.1f}" for figure in figures]
                               + [difference, "estimate" if entry["sram"] else ""]))
    with open(arguments.table, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    for fault in faults[:40]:
        print(f"  {fault}")
    judged = sum(1 for key in plain if key[2] in JUDGED)
    if faults:
        print(f"FAIL {arguments.label}: {len(faults)} of {judged} arcs differ from the database, first: {faults[0]}")
        return 1
    print(f"PASS {arguments.label}: {judged} arcs within {TOLERANCE_PS:.0f} ps of the database without derates, "
          f"table in {arguments.table}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
