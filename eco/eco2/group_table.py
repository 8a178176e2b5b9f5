import argparse
import re
import sys

# Writes the table of spare groups that the specification includes, from the group report of ECO 2's final
# database, the nets that its routing changed, the leaves that ECO 3's rules allow and the spares it used.


def plain(name):
    return name.replace("\\", "")


def ordinal(number):
    suffix = "th" if 10 <= number % 100 <= 20 else {1: "st", 2: "nd", 3: "rd"}.get(number % 10, "th")
    return f"{number}{suffix}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--groups", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--leaves", required=True)
    parser.add_argument("--used", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    layout = {}
    with open(arguments.plan) as source:
        for line in source:
            match = re.match(r"group (\d+) .* runs (\d+) rows (\d+) wires_over_pins (\d+)", line)
            if match:
                layout[match.group(1)] = match.group(2, 3, 4)
    nets = {}
    with open(arguments.nets) as source:
        for line in source:
            fields = line.split()
            if len(fields) >= 2 and re.match(r"\d+$", fields[0]):
                nets[fields[0]] = int(fields[1])

    leaves = {}
    with open(arguments.leaves) as source:
        for line in source:
            match = re.match(r"group (\d+) flop \S+ listed (\S+) gate (\S+) leaf (\S+) sink \S+ hold (\S+) trial (\S+) "
                             r"distance (\S+) rank (\S+) search (candidates|widened) of (\d+) rejected \S+$", line)
            if not match:
                sys.exit(f"unparsed line in {arguments.leaves}: {line.rstrip()}")
            leaves[match.group(1)] = match.groups()[1:]
    used = {}
    with open(arguments.used) as source:
        for line in source:
            match = re.match(r"(spare_(\d+)_\w+) \S+$", line)
            if not match:
                sys.exit(f"unparsed line in {arguments.used}: {line.rstrip()}")
            used.setdefault(match.group(2), []).append(f"``{match.group(1)}``")

    rows = []
    with open(arguments.groups) as source:
        for line in source:
            match = re.match(r"group (\d+) centre (\S+) (\S+) box (\S+) (\S+) (\S+) (\S+) cells (\d+) \((.*)\) "
                             r"leaf (\S+) hold (\S+) distance (\S+) via", line)
            if not match:
                sys.exit(f"unparsed line in {arguments.groups}: {line.rstrip()}")
            group = match.group(1)
            if group not in layout:
                sys.exit(f"group {group} is not in {arguments.plan}")
            if group not in leaves:
                sys.exit(f"group {group} is not in {arguments.leaves}")
            runs, row_count, wires = layout[group]
            width = float(match.group(6)) - float(match.group(4))
            height = float(match.group(7)) - float(match.group(5))
            listed, gate, leaf, hold, trial, distance, rank, search, searched = leaves.pop(group)
            if listed != match.group(10):
                sys.exit(f"group {group} lists {match.group(10)} in {arguments.groups} but {listed} in {arguments.leaves}")
            gate = "(free-running)" if gate == "free-running" else f"(below ``{plain(gate)}``)"
            if leaf == "none":
                nearest = f"none, as all {searched} leaves that meet the hold rule exceed 55 ps"
                hold, trial, distance = "", "", ""
            elif search == "widened":
                nearest = f"``{plain(leaf)}`` ({ordinal(int(rank))} nearest, as the {int(rank) - 1} nearer ones exceed 55 ps)"
            else:
                nearest = f"``{plain(leaf)}``"
            rows.append([group, f"{float(match.group(2)):.1f}, {float(match.group(3)):.1f}",
                         f"{width:.1f} x {height:.2f}", f"{row_count} rows, {runs} runs", wires,
                         f"``{plain(listed)}`` {gate}", match.group(11), match.group(12), str(nets.get(group, 0)),
                         nearest, hold, trial, distance, ", ".join(used.pop(group, []))])
    if not rows:
        sys.exit(f"{arguments.groups} lists no group")
    if leaves:
        sys.exit(f"{arguments.leaves} has groups that {arguments.groups} lacks: {', '.join(sorted(leaves))}")
    if used:
        sys.exit(f"{arguments.used} names groups that {arguments.groups} lacks: {', '.join(sorted(used))}")

    header = ["Group", "Centre (um)", "Extent (um)", "Fill taken", "Wires over pins at placement",
              "Nearest core_clk leaf that keeps 13 ps of hold", "Leaf's hold at FF (ps)", "Distance (um)",
              "Nets changed", "Nearest free-running leaf that meets the hold and slew rules", "Its hold at FF (ps)",
              "Trial slew at TT (ps)", "Distance (um)", "Used by ECO 3"]
    with open(arguments.output, "w") as target:
        target.write(".. Written by eco/eco2/group_table.py from ECO 2's group and net reports and ECO 3's leaf and spare "
                     "reports (make spare-group-table).\n\n")
        target.write(".. list-table:: Spare groups of ECO 2\n   :header-rows: 1\n\n")
        for row in [header] + rows:
            target.write(f"   * - {row[0]}\n")
            for cell in row[1:]:
                target.write(f"     - {cell}\n" if cell else "     -\n")
    print(f"{len(rows)} groups written to {arguments.output}")


if __name__ == "__main__":
    main()
