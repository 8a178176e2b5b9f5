import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--pin", default="SI", choices=["SI", "CLK"])
arguments = parser.parse_args()

with open(arguments.netlist) as source:
    text = source.read()

# The first group's flop0 takes the pin from the second group's tie net, which keeps the copy free of
# undriven nets for simulation.
groups = sorted(set(re.findall(r"\bspare_(\d{2})_tie0\b", text)))
if len(groups) < 2:
    sys.exit(f"fewer than two spare groups in {arguments.netlist}")
first, second = groups[:2]
flop = f"spare_{first}_flop0"
statement = re.search(rf"\bSDFH\w*\s+{flop}\s*\(.*?\);", text, re.S)
if not statement:
    sys.exit(f"no {flop} in {arguments.netlist}")
pin = arguments.pin
damaged, count = re.subn(rf"\.{pin}\(\s*spare_{first}_low\s*\)", f".{pin}(spare_{second}_low)", statement.group(0))
if count != 1:
    sys.exit(f"{flop} has no {pin} on spare_{first}_low in {arguments.netlist}")

with open(arguments.output, "w") as target:
    target.write(text[:statement.start()] + damaged + text[statement.end():])
print(f"{flop} spare_{second}_low")
