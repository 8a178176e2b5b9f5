#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

PORTS = ["core_clk", "core_rst_n", "tile_valid", "tile_tag", "tile_data", "tile_ready", "out_valid", "out_data",
         "out_ready", "ring_clk", "ring_rst_n", "ring_in", "ring_shift", "ring_update", "ring_out", "scan_en",
         "scan_in", "scan_out"]
SUPPLIES = {"VDD": "primary_power", "VSS": "primary_ground"}


def run(command, log):
    # A tool that cannot start or ends with an error is a fault of its own.
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=300)
    except (OSError, subprocess.TimeoutExpired) as error:
        return None, f"{command[0]} did not run: {error}"
    with open(log, "w") as handle:
        handle.write(result.stdout + result.stderr)
    return result, None


def check(path, work):
    faults = []
    with open(path) as handle:
        text = handle.read()
    first = text.split("\n", 1)[0]
    if not re.match(r"^/\*.*make views.*\*/$", first):
        faults.append("the first line does not name the make rule that writes the file")

    # CONTENT
    cells = re.findall(r'\n  cell ?\("?(\w+)"?\)', text)
    if cells != ["maggiore"]:
        faults.append(f"cells {cells}, not maggiore alone")
    for port in PORTS:
        if not re.search(rf'\n    (pin|bus) ?\("{port}"\)', text):
            faults.append(f"no pin {port}")
    for net, kind in SUPPLIES.items():
        if not re.search(rf'pg_pin ?\("{net}"\) \{{\s*voltage_name : {net};\s*pg_type : {kind};', text):
            faults.append(f"no supply pin {net} of type {kind}")
    if re.search(r'\n    pin ?\("(VDD|VSS)"\)', text):
        faults.append("a supply is given as a signal pin")

    # OPENSTA
    name = os.path.basename(path)
    script = os.path.join(work, f"{name}.sta.tcl")
    with open(script, "w") as handle:
        handle.write(f"read_liberty {{{os.path.abspath(path)}}}\n"
                     "set cells [get_lib_cells */maggiore]\n"
                     "if {[llength $cells] != 1} { error \"maggiore not found\" }\n"
                     "puts \"loaded [get_full_name $cells]\"\n")
    result, error = run(["sta", "-no_init", "-no_splash", "-exit", script], os.path.join(work, f"{name}.sta.log"))
    if error:
        faults.append(error)
    else:
        lines = (result.stdout + result.stderr).splitlines()
        trouble = [line for line in lines if re.search(r"warning|error", line, re.IGNORECASE)]
        if result.returncode or trouble or not any(line.startswith("loaded ") for line in lines):
            faults.append(f"sta: {trouble[0] if trouble else 'did not load the cell'}")

    # YOSYS
    result, error = run(["yosys", "-p", f"read_liberty -lib {path}"], os.path.join(work, f"{name}.yosys.log"))
    if error:
        faults.append(error)
    else:
        lines = (result.stdout + result.stderr).splitlines()
        trouble = [line for line in lines if re.search(r"warning|error", line, re.IGNORECASE)]
        if result.returncode or trouble or not any("Imported 1 cell types" in line for line in lines):
            faults.append(f"yosys: {trouble[0] if trouble else 'did not import one cell'}")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("libraries", nargs="+")
    parser.add_argument("--work", required=True)
    parser.add_argument("--label", default="liberty")
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)
    failed = []
    for path in arguments.libraries:
        try:
            faults = check(path, arguments.work)
        except OSError as error:
            faults = [str(error)]
        for fault in faults:
            print(f"  {os.path.basename(path)}: {fault}")
        if faults:
            failed.append(f"{os.path.basename(path)}: {faults[0]}")
    if failed:
        print(f"FAIL {arguments.label}: {len(failed)} of {len(arguments.libraries)} files, first: {failed[0]}")
        return 1
    print(f"PASS {arguments.label}: {len(arguments.libraries)} files load in sta and yosys without a warning")
    return 0


if __name__ == "__main__":
    sys.exit(main())
