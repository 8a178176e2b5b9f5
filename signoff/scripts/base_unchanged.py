import argparse
import hashlib
import os
import re
import sys

# Every file whose digest a base stage recorded when it ran is hashed again, so that a later run (the ECO's)
# that wrote into the base's flow folder shows. A SPEF is hashed without its date line, as it was recorded.


def md5(path, skip_date=False):
    digest = hashlib.md5()
    with open(path, "rb") as source:
        for line in source:
            if skip_date and line.startswith(b"*DATE "):
                continue
            digest.update(line)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow", required=True, help="the base's flow folder")
    parser.add_argument("--reports", required=True, help="the folder of the stages' md5.txt files")
    parser.add_argument("--stages", nargs="+", required=True)
    parser.add_argument("--label", default="base")
    arguments = parser.parse_args()

    checked = 0
    faults = []
    for stage in arguments.stages:
        report = os.path.join(arguments.reports, stage, "md5.txt")
        if not os.path.isfile(report):
            faults.append(f"{stage}: no digest report {report}")
            continue
        database = None
        with open(report) as source:
            lines = source.read().splitlines()
        for line in lines:
            match = re.match(r"database (\S+)$", line)
            if match:
                database = match.group(1)
                continue
            match = re.match(r"file md5 ([0-9a-f]{32})$", line)
            if match:
                path = os.path.join(arguments.flow, database or "")
                expected = match.group(1)
                skip = False
            else:
                match = re.match(r"([0-9a-f]{32})  (\S+)( without its date line)?$", line)
                if not match:
                    if re.match(r"(def|guides) md5 ", line):
                        continue
                    faults.append(f"{stage}: unread line '{line}'")
                    continue
                expected, name, skip = match.group(1), match.group(2), bool(match.group(3))
                path = name if os.path.dirname(name) else os.path.join(arguments.flow, name)
            if not os.path.isfile(path):
                faults.append(f"{stage}: {path} is missing")
            elif md5(path, skip) != expected:
                faults.append(f"{stage}: {path} no longer has the digest {expected} that the stage recorded")
            checked += 1
    if not checked:
        faults.append("no digest was read")
    if faults:
        print(f"FAIL {arguments.label} unchanged: {len(faults)} faults, first: {faults[0]}")
        for fault in faults:
            print(f"  {fault}")
        sys.exit(1)
    print(f"PASS {arguments.label} unchanged: {checked} files of {len(arguments.stages)} stages hold the digests "
          f"recorded when their stages ran")


if __name__ == "__main__":
    main()
