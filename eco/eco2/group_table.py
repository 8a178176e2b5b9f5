import argparse
import re
import sys

# Writes the table of spare groups that the specification includes, from the group report of ECO 2's final
# database and the nets that its routing changed.


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--groups", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--plan", required=True)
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

    rows = []
    with open(arguments.groups) as source:
        for line in source:
            match = re.match(r"group (\d+) centre (\S+) (\S+) box (\S+) (\S+) (\S+) (\S+) cells (\d+) \((.*)\) "
                             r"leaf (\S+) hold (\S+) distance (\S+) via", line)
            if not match:
                continue
            group = match.group(1)
            if group not in layout:
                sys.exit(f"group {group} is not in {arguments.plan}")
            runs, row_count, wires = layout[group]
            width = float(match.group(6)) - float(match.group(4))
            height = float(match.group(7)) - float(match.group(5))
            rows.append([group, f"{float(match.group(2)):.1f}, {float(match.group(3)):.1f}",
                         f"{width:.1f} x {height:.2f}", f"{row_count} rows, {runs} runs", wires,
                         f"``{match.group(10).replace(chr(92), '')}``", match.group(11), match.group(12), str(nets.get(group, 0))])
    if not rows:
        sys.exit(f"{arguments.groups} lists no group")

    header = ["Group", "Centre (um)", "Extent (um)", "Fill taken", "Wires over pins at placement",
              "Nearest core_clk leaf that keeps 13 ps of hold", "Leaf's hold at FF (ps)", "Distance (um)",
              "Nets changed"]
    with open(arguments.output, "w") as target:
        target.write(".. Written by eco/eco2/group_table.py from ECO 2's group and net reports (make eco2-group-table).\n\n")
        target.write(".. list-table:: Spare groups of ECO 2\n   :header-rows: 1\n\n")
        for row in [header] + rows:
            target.write(f"   * - {row[0]}\n")
            for cell in row[1:]:
                target.write(f"     - {cell}\n")
    print(f"{len(rows)} groups written to {arguments.output}")


if __name__ == "__main__":
    main()
