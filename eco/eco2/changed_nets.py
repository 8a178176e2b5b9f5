import argparse
import re
import sys


# The routing of every net as the set of its wire and via statements, with the net's bounding box in DBU.
def read_routes(path):
    routes = {}
    boxes = {}
    name = None
    statements = []
    inside = False
    with open(path) as source:
        for line in source:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            if line.startswith("    - "):
                name = line.split()[1]
                statements = []
                routes[name] = statements
                boxes[name] = [None, None, None, None]
            for match in re.finditer(r"(?:ROUTED|NEW) (\w+ [^N;]*)", line):
                statements.append(match.group(1).strip())
                for x, y in re.findall(r"\( (\d+) (\d+)", match.group(1)):
                    box = boxes[name]
                    x, y = int(x), int(y)
                    box[0] = x if box[0] is None else min(box[0], x)
                    box[1] = y if box[1] is None else min(box[1], y)
                    box[2] = x if box[2] is None else max(box[2], x)
                    box[3] = y if box[3] is None else max(box[3], y)
    return {net: frozenset(items) for net, items in routes.items()}, boxes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="the start's DEF")
    parser.add_argument("--final", required=True, help="the ECO's DEF")
    parser.add_argument("--groups", required=True, help="the group report of spare_report.tcl")
    parser.add_argument("--sweep", required=True, help="the sweep report of the ECO stage")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    start, _ = read_routes(arguments.start)
    final, boxes = read_routes(arguments.final)
    if not start or not final:
        sys.exit("a DEF holds no routed net")
    changed = sorted(net for net in final if start.get(net) != final[net])
    removed = sorted(net for net in start if net not in final)

    groups = {}
    with open(arguments.groups) as source:
        for line in source:
            match = re.match(r"group (\d+) centre \S+ \S+ box (\S+) (\S+) (\S+) (\S+)", line)
            if match:
                groups[match.group(1)] = [round(float(value) * 1000) for value in match.group(2, 3, 4, 5)]
    if not groups:
        sys.exit(f"{arguments.groups} lists no group")
    lightened = set()
    with open(arguments.sweep) as source:
        for line in source:
            fields = line.split()
            if fields and fields[0] == "removed":
                lightened.add(fields[4].replace("\\", ""))

    # A changed net belongs to a group when it is the group's tie net or its wires reach within 2 um of the
    # group's cells, to the sweep when it lost a pin there, and to neither otherwise.
    owners = {}
    for net in changed:
        match = re.match(r"spare_(\d+)_low$", net)
        if match:
            owners[net] = match.group(1)
            continue
        if net.replace("\\", "") in lightened:
            owners[net] = "sweep"
            continue
        box = boxes[net]
        owner = "other"
        for group, (x_min, y_min, x_max, y_max) in groups.items():
            if box[0] is not None and box[0] <= x_max + 2000 and box[2] >= x_min - 2000 and \
                    box[1] <= y_max + 2000 and box[3] >= y_min - 2000:
                owner = group
                break
        owners[net] = owner

    with open(arguments.report, "w") as target:
        for owner in sorted(set(owners.values())):
            nets = [net for net in changed if owners[net] == owner]
            target.write(f"{owner} {len(nets)} {' '.join(nets)}\n")
        target.write(f"removed {len(removed)} {' '.join(removed)}\n")
        target.write(f"total changed {len(changed)} removed {len(removed)}\n")
    print(f"{len(changed)} nets changed their wires and {len(removed)} nets were removed")


if __name__ == "__main__":
    main()
