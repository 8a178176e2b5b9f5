import argparse
import fnmatch
import gzip
import random
import re
import sys

# The registers and ports whose function differs between the start netlist and the patched one, and the
# patched fan-in cone of each, written as a Tcl list for the ECO stage. Registers and ports are matched by
# name. Each side is simulated on the same random values of the ports, the flip-flop outputs and the macro
# outputs, with scan_en low, and a register differs when its data input, or the enable of a clock gate on
# its clock path, takes other values.
WIDTH = 1024
ROUNDS = 4
HELD = {"scan_en": 0}

sys.setrecursionlimit(200000)


def fail(message):
    print(f"FAIL cones: {message}")
    sys.exit(1)


# LIBERTY
# Pin directions and output functions of every cell; a cell with a flip-flop, latch or no function at all
# is a state element, whose outputs are free values.
def group_end(text, start):
    depth = 1
    for brace in BRACES.finditer(text, start):
        depth += 1 if brace.group() == "{" else -1
        if depth == 0:
            return brace.start()
    fail("unbalanced braces in a Liberty file")


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as source:
            text = source.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            body = text[match.end():group_end(text, match.end())]
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                group = body[pin.end():group_end(body, pin.end())]
                own = group
                while "{" in own:
                    own = re.sub(r"\{[^{}]*\}", "", own)
                direction = re.search(r"direction\s*:\s*(\w+)", own)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", own)
                pins[pin.group(1)] = (direction.group(1) if direction else "input",
                                      function.group(1) if function else None)
            state = bool(re.search(r"\b(ff|latch|statetable)\s*\(", body))
            cells[match.group(1)] = {"pins": pins, "state": state or not any(f for _, f in pins.values())}
    return cells


BRACES = re.compile(r"[{}]")
COMPILED = {}


def python_function(function):
    if function not in COMPILED:
        expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
        expression = re.sub(r"\)\s+\(", ") & (", expression)
        expression = re.sub(r"(\w)\s+(?=[\w(~])", r"\1 & ", expression)
        COMPILED[function] = compile(expression.strip(), function, "eval")
    return COMPILED[function]


# NETLIST
def net_name(name):
    return name.strip().lstrip("\\").strip()


def read_netlist(path):
    with open(path) as source:
        text = source.read()
    module = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*)\bendmodule", text, re.S)
    if not module:
        fail(f"{path} holds no module")
    body = module.group(3)
    ports = {"input": [], "output": []}
    aliases = {}
    instances = {}
    for statement in body.split(";"):
        statement = statement.strip()
        declaration = re.match(r"(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|[\w$]+)$", statement)
        if declaration:
            kind, high, low, name = declaration.groups()
            name = net_name(name)
            if high is None:
                ports[kind].append(name)
            else:
                step = 1 if int(high) >= int(low) else -1
                ports[kind] += [f"{name}[{bit}]" for bit in range(int(low), int(high) + step, step)]
            continue
        assign = re.match(r"assign\s+(\\\S+\s|[\w$\[\]]+)\s*=\s*(\\\S+\s?|[\w$\[\]']+)$", statement)
        if assign:
            aliases[net_name(assign.group(1))] = net_name(assign.group(2))
            continue
        instance = re.match(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", statement, re.S)
        if not instance or instance.group(1) in ("wire", "input", "output", "module"):
            continue
        pins = {pin: net_name(net) for pin, net in
                re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^\s()]*)\s*\)", instance.group(3))}
        instances[net_name(instance.group(2))] = (instance.group(1), pins)
    return ports, aliases, instances


class Design:
    def __init__(self, path, cells):
        self.path = path
        self.cells = cells
        self.ports, self.aliases, self.instances = read_netlist(path)
        self.driver = {}
        self.loads = {}
        for name, (cell, pins) in list(self.instances.items()):
            if cell not in cells and not pins:
                del self.instances[name]
                continue
            if cell not in cells:
                fail(f"{path}: {name} is a {cell}, which no Liberty file describes")
            for pin, net in pins.items():
                if pin not in cells[cell]["pins"]:
                    continue
                net = self.resolve(net)
                if cells[cell]["pins"][pin][0] == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.values = {}

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net

    def is_state(self, name):
        return self.cells[self.instances[name][0]]["state"]

    # A free value for every port input, flip-flop output and macro output, the same on both sides.
    def free(self, key, seed):
        if key in HELD:
            return -HELD[key] & MASK
        return random.Random(f"{seed}:{key}").getrandbits(WIDTH)

    def value(self, net, seed):
        net = self.resolve(net)
        if net in ("1'b0", "1'h0"):
            return 0
        if net in ("1'b1", "1'h1"):
            return MASK
        if net in self.values:
            return self.values[net]
        if net not in self.driver:
            result = self.free(net, seed) if net in self.ports["input"] else 0
        else:
            name, pin = self.driver[net]
            cell, pins = self.instances[name]
            if self.is_state(name):
                result = self.free(f"{name}/{pin}", seed)
            else:
                function = self.cells[cell]["pins"][pin][1]
                inputs = {other: self.value(pins[other], seed) for other in pins
                          if self.cells[cell]["pins"].get(other, ("", None))[0] == "input"}
                result = eval(python_function(function), {}, inputs) & MASK
        self.values[net] = result
        return result

    # The clock gates between a register's clock pin and its source, as the values of their enables.
    def clock_signature(self, name, seed):
        cell, pins = self.instances[name]
        net = self.resolve(pins.get("CLK", ""))
        signature = []
        for _ in range(64):
            if net not in self.driver:
                signature.append(net)
                break
            driver, pin = self.driver[net]
            driver_cell, driver_pins = self.instances[driver]
            if driver_cell.startswith("ICG"):
                signature.append(self.value(driver_pins["ENA"], seed))
                signature.append(self.value(driver_pins["SE"], seed))
                net = self.resolve(driver_pins["CLK"])
            elif len([p for p in driver_pins if self.cells[driver_cell]["pins"].get(p, ("",))[0] == "input"]) == 1:
                net = self.resolve(next(n for p, n in driver_pins.items()
                                        if self.cells[driver_cell]["pins"].get(p, ("",))[0] == "input"))
            else:
                signature.append(f"{driver_cell}")
                break
        return signature

    def data_net(self, name):
        cell, pins = self.instances[name]
        if "D" in pins:
            return pins["D"]
        return None


MASK = (1 << WIDTH) - 1


# CONES
# The combinational cells between a net of the patched design and the nearest state elements and ports.
def cone(design, net, cells):
    net = design.resolve(net)
    if net not in design.driver:
        return
    name, pin = design.driver[net]
    if design.is_state(name) or name in cells:
        return
    cells.add(name)
    cell, pins = design.instances[name]
    for other, other_net in pins.items():
        if design.cells[cell]["pins"].get(other, ("",))[0] == "input":
            cone(design, other_net, cells)


def tcl_quote(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="netlist of the start database")
    parser.add_argument("--patched", required=True, help="netlist of the patched RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--patch", help="Tcl list of the changes, for the ECO stage")
    parser.add_argument("--report", required=True)
    parser.add_argument("--inserted", nargs="*", default=[],
                        help="ports that the back end adds or rewires (scan), not compared")
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    start = Design(arguments.start, cells)
    patched = Design(arguments.patched, cells)

    for kind in ("input", "output"):
        if set(start.ports[kind]) != set(patched.ports[kind]):
            fail(f"the {kind} ports differ: {sorted(set(start.ports[kind]) ^ set(patched.ports[kind]))[:10]}")
    start_registers = {n for n, (c, p) in start.instances.items() if start.is_state(n) and "D" in p}
    patched_registers = {n for n, (c, p) in patched.instances.items() if patched.is_state(n) and "D" in p}
    if start_registers - patched_registers:
        fail(f"{len(start_registers - patched_registers)} registers of the start netlist are not in the patched one, "
             f"first {sorted(start_registers - patched_registers)[0]}")

    # COMPARISON
    changed = {}
    for round_number in range(ROUNDS):
        start.values = {}
        patched.values = {}
        for name in sorted(patched_registers):
            if name in changed:
                continue
            if name not in start_registers:
                changed[name] = "new register"
            elif start.value(start.data_net(name), round_number) != patched.value(patched.data_net(name), round_number):
                changed[name] = "data input differs"
            elif start.clock_signature(name, round_number) != patched.clock_signature(name, round_number):
                changed[name] = "clock enable differs"
        for port in patched.ports["output"]:
            if any(fnmatch.fnmatchcase(port, pattern) for pattern in arguments.inserted):
                continue
            if port not in changed and start.value(port, round_number) != patched.value(port, round_number):
                changed[port] = "port differs"

    # PATCH
    # Every changed register and port gets the patched cone of its data input. A net at the cone's edge is
    # found in the start database by the state element or port that drives it.
    new_cells = set()
    for name, reason in changed.items():
        target = patched.data_net(name) if reason != "port differs" else name
        cone(patched, target, new_cells)

    # Buffers inside a cone are left out: their loads take the buffer's input.
    buffers = {name for name in new_cells if patched.instances[name][0].startswith("BUF")}

    def edge(net):
        net = patched.resolve(net)
        if net in patched.ports["input"]:
            return f"port {net}"
        driver, pin = patched.driver[net]
        if driver in buffers:
            return edge(patched.instances[driver][1]["A"])
        if driver in new_cells:
            return f"new {net}"
        if driver in changed:
            return f"new {net}"
        return f"pin {driver}/{pin}"

    lines = []
    for name in sorted(new_cells - buffers):
        cell, pins = patched.instances[name]
        connections = []
        for pin, net in sorted(pins.items()):
            direction = cells[cell]["pins"].get(pin, ("",))[0]
            connections.append([pin, f"new {patched.resolve(net)}" if direction == "output" else edge(net)])
        lines.append(("cell", name, cell, connections))
    for name, reason in sorted(changed.items()):
        if reason == "port differs":
            lines.append(("port", name, "", [["A", edge(name)]]))
            continue
        cell, pins = patched.instances[name]
        clock = patched.resolve(pins["CLK"])
        siblings = sorted(n for n, (c, p) in patched.instances.items()
                          if n in start_registers and n not in changed and patched.resolve(p.get("CLK", "")) == clock)
        if not siblings:
            fail(f"{name} shares its clock net {clock} with no unchanged register of the start netlist")
        kind = "register" if reason == "new register" else "changed"
        lines.append((kind, name, cell, [["D", edge(pins["D"])], ["QN", f"new {patched.resolve(pins['QN'])}"],
                                          ["siblings", " ".join(siblings)]]))

    with open(arguments.report, "w") as report:
        report.write(f"start {arguments.start}: {len(start.instances)} instances, {len(start_registers)} registers\n")
        report.write(f"patched {arguments.patched}: {len(patched.instances)} instances, {len(patched_registers)} registers\n")
        report.write(f"compared on {ROUNDS} rounds of {WIDTH} random values, scan_en low\n")
        for name, reason in sorted(changed.items()):
            report.write(f"changed {name}: {reason}\n")
        for name in sorted(new_cells):
            note = ", left out as a buffer" if name in buffers else ""
            report.write(f"cone cell {name} ({patched.instances[name][0]}){note}\n")
    if arguments.patch:
        with open(arguments.patch, "w") as patch:
            for kind, name, cell, connections in lines:
                pairs = " ".join(f"{tcl_quote(pin)} {tcl_quote(value)}" for pin, value in connections)
                patch.write(f"{kind} {tcl_quote(name)} {tcl_quote(cell)} {{{pairs}}}\n")
    print(f"PASS cones: {len(changed)} registers and ports differ, {len(new_cells) - len(buffers)} cone cells "
          f"and {len(buffers)} buffers left out; see {arguments.report}")


if __name__ == "__main__":
    main()
