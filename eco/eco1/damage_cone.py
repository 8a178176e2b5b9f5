import argparse
import re

# A copy of a netlist in which the first inverter that drives a register's data input becomes a buffer, so
# that one register outside the ECO takes another function. Prints that register's name.
parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

with open(arguments.netlist) as source:
    text = source.read()
inverters = {}
for match in re.finditer(r"INVx1_ASAP7_75t_L (\S+)\s*\(\s*\.A\(([^)]*)\),\s*\.Y\(([^)]*)\)\s*\);", text):
    inverters[match.group(3).strip()] = match
for match in re.finditer(r"DFFHQNx\d_ASAP7_75t_L (\\\S+|\S+)\s*\(\s*\.CLK\([^)]*\),\s*\.D\(([^)]*)\)", text):
    name, data = match.group(1).lstrip("\\"), match.group(2).strip()
    if data in inverters:
        inverter = inverters[data]
        damaged = inverter.group(0).replace("INVx1_ASAP7_75t_L", "BUFx2_ASAP7_75t_L", 1)
        text = text[:inverter.start()] + damaged + text[inverter.end():]
        break
else:
    raise SystemExit("no register is driven by an inverter")
with open(arguments.output, "w") as output:
    output.write(text)
print(name)
