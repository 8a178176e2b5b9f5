import argparse
import gzip
import re
import sys

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")


def used_cells(netlists):
    cells = set()
    for netlist in netlists:
        with open(netlist) as source:
            for line in source:
                match = INSTANCE.match(line)
                if match and match.group(1) not in KEYWORDS:
                    cells.add(match.group(1))
    return cells


def open_liberty(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_cells(liberty_files, wanted):
    cells = {}
    for path in liberty_files:
        with open_liberty(path) as source:
            depth = 0
            cell = None
            group = None
            for line in source:
                text = line.strip()
                if depth == 1:
                    match = re.match(r"cell\s*\(\s*\"?([\w$]+)\"?\s*\)", text)
                    if match and match.group(1) in wanted and match.group(1) not in cells:
                        cell = {"pins": {}, "ff": None, "gating": None}
                        cells[match.group(1)] = cell
                if cell is not None and depth == 2:
                    match = re.match(r"(pin|ff|latch|statetable)\s*\(([^)]*)\)", text)
                    group = None
                    if match and match.group(1) == "pin":
                        group = {"name": match.group(2).strip(' "'), "direction": None, "function": None}
                        cell["pins"][group["name"]] = group
                    elif match and match.group(1) == "ff":
                        group = {"state": [name.strip(' "') for name in match.group(2).split(",")]}
                        cell["ff"] = group
                    elif match and match.group(1) == "latch":
                        cell["latch"] = True
                    match = re.match(r"clock_gating_integrated_cell\s*:\s*\"?(\w+)", text)
                    if match:
                        cell["gating"] = match.group(1)
                if cell is not None and depth == 3 and group is not None:
                    match = re.match(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", text)
                    if match:
                        group[match.group(1)] = match.group(2).strip()
                depth += line.count("{") - line.count("}")
                if depth <= 1:
                    cell = None
    return cells


def expression(function):
    if re.search(r"[^\w\s!*+^()]", function) or re.search(r"[\w)]\s+[\w(!]", function):
        raise ValueError(f"unsupported Liberty function '{function}'")
    return function.replace("!", "~").replace("*", "&").replace("+", "|")


def cell_model(name, cell):
    pins = cell["pins"]
    inputs = [pin for pin, group in pins.items() if group["direction"] == "input"]
    outputs = [pin for pin, group in pins.items() if group["direction"] == "output"]
    ports = [f"input {pin}" for pin in inputs] + [f"output {pin}" for pin in outputs]
    lines = [f"module {name} ({', '.join(ports)});"]

    if cell.get("latch"):
        raise ValueError(f"{name}: latch cells are not modelled")
    if cell["gating"]:
        # A latch that is open while the clock is low, as the cell's latch_posedge_precontrol type defines.
        if cell["gating"] != "latch_posedge_precontrol":
            raise ValueError(f"{name}: clock gate type {cell['gating']} is not modelled")
        clock = next(pin for pin, group in pins.items() if group.get("clock_gate_clock_pin") == "true")
        enables = [pin for pin, group in pins.items()
                   if group.get("clock_gate_enable_pin") == "true" or group.get("clock_gate_test_pin") == "true"]
        output = next(pin for pin, group in pins.items() if group.get("clock_gate_out_pin") == "true")
        lines += ["  reg enable_latch;",
                  f"  always @({' or '.join([clock] + enables)})",
                  f"    if (!{clock}) enable_latch = {' | '.join(enables)};",
                  f"  assign {output} = {clock} & enable_latch;"]
    elif cell["ff"]:
        ff = cell["ff"]
        if "clear" in ff or "preset" in ff:
            raise ValueError(f"{name}: flip-flops with clear or preset are not modelled")
        clock = ff["clocked_on"].strip("()")
        edge = "posedge"
        if clock.startswith("!"):
            edge = "negedge"
            clock = clock[1:]
        state = ff["state"][0]
        lines += [f"  reg {state};",
                  f"  always @({edge} {clock}) {state} <= {expression(ff['next_state'])};"]
        if len(ff["state"]) > 1:
            lines.append(f"  wire {ff['state'][1]} = ~{state};")
        for pin in outputs:
            lines.append(f"  assign {pin} = {expression(pins[pin]['function'])};")
    else:
        for pin in outputs:
            if not pins[pin]["function"]:
                raise ValueError(f"{name}: output {pin} has no function")
            function = pins[pin]["function"]
            value = {"0": "1'b0", "1": "1'b1"}.get(function) or expression(function)
            lines.append(f"  assign {pin} = {value};")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--skip", nargs="*", default=[], help="cells modelled elsewhere")
    parser.add_argument("--output", required=True)
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    wanted = used_cells(arguments.netlists) - set(arguments.skip)
    cells = read_cells(arguments.liberty, wanted)
    models = []
    for name in sorted(wanted):
        if name in cells:
            models.append(cell_model(name, cells[name]))
        elif PHYSICAL_ONLY.match(name):
            models.append(f"module {name} ();\nendmodule")

    missing = sorted(name for name in wanted if name not in cells and not PHYSICAL_ONLY.match(name))
    if missing:
        sys.exit(f"FAIL no Liberty model for {', '.join(missing)}")

    with open(arguments.output, "w") as target:
        target.write("\n\n".join(models) + "\n")
    print(f"{len(models)} cell models written to {arguments.output}")


if __name__ == "__main__":
    main()
