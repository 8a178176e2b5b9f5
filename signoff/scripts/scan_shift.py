import argparse
import glob
import os
import random
import re
import shutil
import subprocess
import sys

CHAINS = 9
RING_CHAIN = 8
PAUSE_CYCLES = 16
MARGIN_CYCLES = 32


def fail(label, message):
    print(f"FAIL scan {label}: {message}")
    sys.exit(1)


# NETLIST
# Instances with their pin connections, assigns as aliases. Escaped names lose their backslash and
# trailing space, so that they compare with plain names.
def read_netlist(path):
    with open(path) as source:
        text = source.read()
    instances = {}
    aliases = {}
    for statement in text.split(";"):
        statement = statement.strip()
        match = re.match(r"assign\s+(\S+)\s*=\s*(\S+)$", statement)
        if match:
            aliases[net_name(match.group(1))] = net_name(match.group(2))
            continue
        match = re.match(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", statement, re.S)
        if not match or match.group(1) in ("module", "input", "output", "wire"):
            continue
        pins = {pin: net_name(net) for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+|[^\s()]*)\s*\)", match.group(3))}
        instances[net_name(match.group(2))] = (match.group(1), pins)
    return instances, aliases


def net_name(name):
    return name.strip().lstrip("\\")


def resolve(name, aliases):
    seen = set()
    while name in aliases and name not in seen:
        seen.add(name)
        name = aliases[name]
    return name


# CHAIN TRACE
# From each scan_in port, through buffers and inverters, to the SI pin of the next scan flip-flop and on
# from its QN, until the net reaches scan_out.
def trace_chains(instances, aliases):
    loads = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            loads.setdefault(resolve(net, aliases), []).append((name, cell, pin))
    outputs = {resolve(f"scan_out[{index}]", aliases): index for index in range(CHAINS)}

    chains = []
    for index in range(CHAINS):
        net = resolve(f"scan_in[{index}]", aliases)
        flops = 0
        inversions = 0
        visited = set()
        problem = None
        while True:
            reached = []
            frontier = [(net, 0)]
            while frontier:
                current, inverted = frontier.pop()
                if current in outputs:
                    reached.append(("out", outputs[current], inverted))
                for name, cell, pin in loads.get(current, []):
                    if cell.startswith("SDFH") and pin == "SI":
                        reached.append(("flop", name, inverted))
                    elif re.match(r"(BUF|HB\d)", cell) and pin == "A":
                        frontier.append((resolve(instances[name][1]["Y"], aliases), inverted))
                    elif cell.startswith("INV") and pin == "A":
                        frontier.append((resolve(instances[name][1]["Y"], aliases), inverted ^ 1))
            if len(reached) != 1:
                places = ", ".join(str(item[1]) for item in reached) or "nothing"
                problem = f"reaches {places} after {flops} flip-flops"
                break
            kind, item, inverted = reached[0]
            inversions += inverted
            if kind == "out":
                if item != index:
                    problem = f"ends on scan_out[{item}]"
                break
            if item in visited:
                problem = f"loops at {item}"
                break
            visited.add(item)
            flops += 1
            inversions += 1
            net = resolve(instances[item][1].get("QN", ""), aliases)
        chains.append({"flops": flops, "inverted": inversions % 2, "problem": problem, "members": visited})
    return chains


# SPARE FLIP-FLOPS
# A spare flip-flop (spare_<group>_flop<n>) may stay off the chains only if its CLK, D, SI and SE all sit on
# the net of its own group's tie-low cell, spare_<group>_tie0.
SPARE_FLOP = re.compile(r"spare_(\d{2})_flop\d+$")
SPARE_PINS = ("CLK", "D", "SI", "SE")


def spare_faults(spares, instances, aliases):
    faults = []
    for name in sorted(spares):
        group = SPARE_FLOP.match(name).group(1)
        tie = instances.get(f"spare_{group}_tie0")
        tie_net = resolve(tie[1].get("L", ""), aliases) if tie and tie[0].startswith("TIELO") else ""
        if not tie_net:
            faults.append(f"spare flip-flop {name} is on no chain, and no TIELO cell spare_{group}_tie0 drives a net")
            continue
        pins = instances[name][1]
        loose = [f"{pin} on {resolve(pins.get(pin, ''), aliases) or 'no net'}" for pin in SPARE_PINS
                 if resolve(pins.get(pin, ""), aliases) != tie_net]
        if loose:
            faults.append(f"spare flip-flop {name} is on no chain, and {', '.join(loose)}, not on its group's tie net {tie_net}")
    return faults


def run(label, work, step, command):
    log = f"{work}/{step}.log"
    with open(log, "w") as target:
        if subprocess.run(command, stdout=target, stderr=subprocess.STDOUT).returncode != 0:
            fail(label, f"{step} failed, see {log}")
    return log


def read_report(path):
    lengths = {}
    with open(path) as source:
        for line in source:
            match = re.match(r"chain (\d+): (\d+) flip-flops", line)
            if match:
                lengths[int(match.group(1))] = int(match.group(2))
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain report of the stitching stage")
    parser.add_argument("--label", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--work", default="build/own_checks")
    arguments = parser.parse_args()
    label = arguments.label
    work = f"{arguments.work}/scan_{label}"

    for tool in ("iverilog", "vvp"):
        if not shutil.which(tool):
            fail(label, f"{tool} is not installed")
    for path in (arguments.netlist, arguments.chains):
        if not os.path.exists(path):
            fail(label, f"{path} not found")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)

    # EXPECTED CHAINS
    # Lengths come from the stitching report, polarity from the netlist: each SDFH inverts, and so does
    # any inverter on the way.
    instances, aliases = read_netlist(arguments.netlist)
    traced = trace_chains(instances, aliases)
    planned = read_report(arguments.chains)
    if sorted(planned) != list(range(CHAINS)):
        fail(label, f"{arguments.chains} does not list chains 0 to {CHAINS - 1}")
    faults = []
    for index, chain in enumerate(traced):
        if chain["problem"]:
            faults.append(f"chain {index} {chain['problem']}")
            chain["inverted"] = planned[index] % 2
        elif chain["flops"] != planned[index]:
            faults.append(f"chain {index} holds {chain['flops']} flip-flops in the netlist, {planned[index]} stitched")
    scan_flops = {name for name, (cell, pins) in instances.items() if cell.startswith("SDFH")}
    on_chains = set().union(*(chain["members"] for chain in traced))
    off_chains = scan_flops - on_chains
    spares = {name for name in off_chains if SPARE_FLOP.match(name)}
    faults += spare_faults(spares, instances, aliases)
    if off_chains - spares:
        faults.append(f"{len(off_chains - spares)} scan flip-flops are on no chain")

    # PATTERNS
    longest = max(planned.values())
    pause_from = longest + MARGIN_CYCLES
    pause_to = pause_from + PAUSE_CYCLES
    cycles = pause_to + longest + MARGIN_CYCLES
    generator = random.Random(arguments.seed)
    core_words = [generator.getrandbits(8) for _ in range(cycles)]
    ring_bits = [generator.getrandbits(1) for _ in range(cycles)]
    with open(f"{work}/core.mem", "w") as target:
        target.writelines(f"{word:08b}\n" for word in core_words)
    with open(f"{work}/ring.mem", "w") as target:
        target.writelines(f"{bit}\n" for bit in ring_bits)

    # SIMULATION
    # Icarus cannot parse the SRAM model's specify block, which only holds zero delays.
    lib_dir = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lib/NLDM")
    liberty = sorted(glob.glob(f"{lib_dir}/asap7sc7p5t_*_LVT_SS_nldm_*.lib*") + glob.glob(f"{lib_dir}/asap7sc7p5t_*_SLVT_SS_nldm_*.lib*"))
    run(label, work, "sram", ["tests/models/make_sram_model.sh", f"{work}/fakeram_full.v"])
    with open(f"{work}/fakeram_full.v") as source:
        model = re.sub(r"^\s*specify.*?endspecify\s*$", "", source.read(), flags=re.S | re.M)
    with open(f"{work}/fakeram_256x128.v", "w") as target:
        target.write(model)
    run(label, work, "cells", [sys.executable, "signoff/scripts/cell_models.py", "--output", f"{work}/cells.v",
                               "--skip", "fakeram_256x128", "--liberty", *liberty, "--", arguments.netlist])
    run(label, work, "compile", ["iverilog", "-g2012", "-s", "scan_bench", "-o", f"{work}/bench.vvp",
                                 "tests/gate/scan_bench.sv", arguments.netlist, f"{work}/cells.v",
                                 f"{work}/fakeram_256x128.v"])
    log = run(label, work, "shift", ["vvp", "-n", f"{work}/bench.vvp", f"+cycles={cycles}", f"+pause_from={pause_from}",
                                     f"+pause_to={pause_to}", f"+core={work}/core.mem", f"+ring={work}/ring.mem"])

    # COMPARISON
    # After core edge e, chain i shows the bit that entered it at edge e - length, inverted if the chain
    # inverts; chain 8 counts ring edges instead.
    compared = [0] * CHAINS
    wrong = [0] * CHAINS
    first_wrong = [None] * CHAINS
    with open(log) as source:
        for line in source:
            match = re.match(r"edge (\d+) (\d+) ([01xz]{9})$", line.strip())
            if not match:
                continue
            core_edge, ring_edge, bits = int(match.group(1)), int(match.group(2)), match.group(3)
            for index in range(CHAINS):
                length = planned[index]
                edge = ring_edge if index == RING_CHAIN else core_edge
                if edge < length:
                    continue
                entered = ring_bits[edge - length] if index == RING_CHAIN else core_words[edge - length] >> index & 1
                expected = str(entered ^ traced[index]["inverted"])
                compared[index] += 1
                if bits[CHAINS - 1 - index] != expected:
                    wrong[index] += 1
                    if first_wrong[index] is None:
                        first_wrong[index] = core_edge

    for index in range(CHAINS):
        clock = "ring_clk" if index == RING_CHAIN else "core_clk"
        polarity = "inverting" if traced[index]["inverted"] else "non-inverting"
        print(f"chain {index} on {clock}: {planned[index]} flip-flops stitched, {polarity}, "
              f"{compared[index]} bits compared, {wrong[index]} wrong")
        if compared[index] < MARGIN_CYCLES:
            faults.append(f"chain {index} was compared on {compared[index]} bits only")
        if wrong[index]:
            faults.append(f"chain {index} shifted {wrong[index]} bits wrong, the first after core edge {first_wrong[index]}")

    total_flops = sum(planned.values())
    if faults:
        for fault in faults[1:]:
            print(fault)
        fail(label, f"{len(faults)} faults, {faults[0]}")
    tied = f", {len(spares)} spare flip-flops on their tie nets" if spares else ""
    print(f"PASS scan {label}: {CHAINS} chains, {total_flops} flip-flops, {sum(compared)} bits shifted out as expected "
          f"(seed {arguments.seed}, ring clock paused for {PAUSE_CYCLES} cycles){tied}")


if __name__ == "__main__":
    main()
