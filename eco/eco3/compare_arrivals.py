import argparse
import re
import sys

LINE = re.compile(r"^(\S+) (\S+) (-?\d+\.\d+) (-?\d+\.\d+)$")
CORNERS = ("SS", "FF")


def fail(label, message):
    print(f"FAIL arrivals {label}: {message}")
    sys.exit(1)


# ARRIVALS
# One line per register clock pin: pin, clock net, arrival at SS and at FF in ps.
def read(path, label):
    try:
        with open(path) as source:
            lines = source.read().splitlines()
    except OSError as error:
        fail(label, f"{path}: {error.strerror}")
    registers = {}
    for number, line in enumerate(lines, 1):
        match = LINE.match(line)
        if not match:
            fail(label, f"{path} line {number} is not 'pin net ss_ps ff_ps': {line[:80]!r}")
        pin, net = match.group(1), match.group(2).replace("\\", "")
        if pin in registers:
            fail(label, f"{path} lists {pin} twice")
        registers[pin] = (net, float(match.group(3)), float(match.group(4)))
    if not registers:
        fail(label, f"{path} holds no register")
    return registers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--leaf", required=True, help="clock net that the ECO joins")
    parser.add_argument("--limit", type=float, default=0.5, help="largest move in ps off the joined leaf")
    parser.add_argument("--label", required=True)
    parser.add_argument("--report")
    arguments = parser.parse_args()
    label = arguments.label
    leaf = arguments.leaf.replace("\\", "")
    start = read(arguments.start, label)
    final = read(arguments.final, label)

    # MOVES
    faults = []
    rows = []
    largest = None
    on_leaf = 0
    for pin in sorted(set(start) | set(final)):
        if pin not in final:
            faults.append(f"{pin} is missing")
            rows.append([pin, start[pin][0], "-", *[f"{value:.3f}" for value in start[pin][1:]], "-", "-", "-", "-",
                         "missing"])
            continue
        net = final[pin][0]
        if net == leaf:
            on_leaf += 1
        if pin not in start:
            if net != leaf:
                faults.append(f"{pin} is new off the joined leaf")
            rows.append([pin, "-", net, "-", "-", *[f"{value:.3f}" for value in final[pin][1:]], "-", "-",
                         "new on the leaf" if net == leaf else "new off the leaf"])
            continue
        moves = [final[pin][index] - start[pin][index] for index in (1, 2)]
        status = "on the leaf" if net == leaf else "within the limit"
        if net != leaf:
            for corner, move in zip(CORNERS, moves):
                if largest is None or abs(move) > abs(largest[0]):
                    largest = (move, pin, corner)
                if abs(move) > arguments.limit + 1e-9:
                    faults.append(f"{pin} moves {move:+.3f} ps at {corner}")
                    status = "over the limit"
        rows.append([pin, start[pin][0], net, f"{start[pin][1]:.3f}", f"{start[pin][2]:.3f}", f"{final[pin][1]:.3f}",
                     f"{final[pin][2]:.3f}", f"{moves[0]:+.3f}", f"{moves[1]:+.3f}", status])
    compared = len(set(start) & set(final))
    if not on_leaf:
        faults.insert(0, f"{leaf} clocks no register in {arguments.final}")

    if arguments.report:
        with open(arguments.report, "w") as target:
            target.write("\t".join(["pin", "start_net", "final_net", "start_ss_ps", "start_ff_ps", "final_ss_ps",
                                    "final_ff_ps", "move_ss_ps", "move_ff_ps", "status"]) + "\n")
            target.writelines("\t".join(row) + "\n" for row in rows)

    # VERDICT
    for fault in faults[1:20]:
        print(f"  {fault}")
    if faults:
        fail(label, f"{len(faults)} faults, first: {faults[0]}")
    if largest is None:
        fail(label, f"no register off {leaf} in both files")
    move, pin, corner = largest
    print(f"PASS arrivals {label}: {compared} registers compared, largest move {move:+.3f} ps at {pin} ({corner}) "
          f"outside {leaf}, {on_leaf} on the joined leaf")


if __name__ == "__main__":
    main()
