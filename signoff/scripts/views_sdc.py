#!/usr/bin/env python3
import argparse
import csv
import json
import sys

TOLERANCE_PS = 1.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--label", default="sdc")
    arguments = parser.parse_args()
    corner = arguments.corner.upper()

    # SIGN-OFF FIGURES
    try:
        with open(arguments.report) as handle:
            figures = json.load(handle)["figures"]
        signoff = {check: 1000.0 * float(figures[f"{check}_slack_{arguments.mode}_{corner}_ns"])
                   for check in ("setup", "hold")}
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"FAIL {arguments.label}: no sign-off figure in {arguments.report}: {error}")
        return 1

    # HAND-OFF SDC
    try:
        with open(arguments.table) as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
        handoff = {row["check"]: (float(row["ps"]), row["endpoint"]) for row in rows if row["check"] in signoff}
        unchecked = [row["endpoint"] for row in rows if row["check"] == "unchecked"]
        spares = [int(row["ps"]) for row in rows if row["check"] == "spares"]
        if len(spares) != 1:
            raise ValueError("no count of the spare flip-flops' clock pins")
        missing = [check for check in signoff if check not in handoff]
        if missing:
            raise ValueError(f"no {' or '.join(missing)} slack")
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL {arguments.label}: no slack table {arguments.table}: {error}")
        return 1

    faults = []
    parts = []
    for check in ("setup", "hold"):
        slack, endpoint = handoff[check]
        difference = slack - signoff[check]
        parts.append(f"{check} {slack:+.3f} ps against {signoff[check]:+.3f} ({difference:+.3f})")
        if abs(difference) > TOLERANCE_PS:
            faults.append(f"{check} {slack:+.3f} ps at {endpoint}, the sign-off's {signoff[check]:+.3f} ps, "
                          f"{difference:+.3f} ps apart (at most {TOLERANCE_PS:.0f})")
    faults += [f"timer: {line}" for line in unchecked]
    for part in parts:
        print(f"  {part}")
    if faults:
        print(f"FAIL {arguments.label}: {'; '.join(faults)}")
        return 1
    tied = f"; {spares[0]} spare flip-flop clock pins on their tie nets passed over" if spares[0] else ""
    print(f"PASS {arguments.label}: {', '.join(parts)}{tied}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
