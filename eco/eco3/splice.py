import os
import re

import odb

# The changed nets' wiring from the scratch session's DEF is encoded into the patched database, as the DEF
# reader would encode it, so that every other net keeps its wires exactly. A kept net gets its own wiring
# from the patched DEF and its stub's after it, unless the scratch session routed it again.
patched = odb.dbDatabase.create()
odb.read_db(patched, os.environ["PATCHED_DB"])
block = patched.getChip().getBlock()
tech = patched.getTech()

with open(os.environ["CHANGED_NETS"]) as listing:
    kinds = {line.split()[0]: line.split()[1] for line in listing if line.strip()}
changed = list(kinds)


def net_entries(path):
    with open(path) as source:
        text = source.read()
    section = text[text.index("\nNETS "):text.index("\nEND NETS")]
    entries = {}
    for entry in re.split(r"\n\s*- ", section)[1:]:
        entries[entry.split(None, 1)[0]] = entry
    return entries


def routing(entry):
    if "+ ROUTED" not in entry:
        return None
    return entry[entry.index("+ ROUTED") + 2:].rstrip().rstrip(";")


patched_entries = net_entries(os.environ["PATCHED_DEF"])
routed_entries = net_entries(os.environ["ROUTED_DEF"])
entries = {}
for name, kind in kinds.items():
    if kind == "rerouted" or name + "_stub" not in routed_entries:
        entries[name] = routing(routed_entries.get(name, ""))
        continue
    kept = routing(patched_entries.get(name, ""))
    stub = routing(routed_entries.get(name + "_stub", ""))
    if kept is None or stub is None:
        raise SystemExit(f"{name} lacks its kept wiring or its stub")
    entries[name] = kept + " NEW" + stub[len("ROUTED"):]


def via_named(name):
    via = tech.findVia(name)
    if via is not None:
        return "tech", via
    via = block.findVia(name)
    if via is not None:
        return "block", via
    raise SystemExit(f"via {name} of the scratch route is not in the patched database")


report = []
for name in changed:
    net = block.findNet(name)
    if net is None:
        raise SystemExit(f"changed net {name} is not in the patched database")
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
    if entries.get(name) is None:
        raise SystemExit(f"the scratch route holds no wiring for {name}")
    tokens = entries[name].replace("(", " ( ").replace(")", " ) ").replace(";", " ; ").split()
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    index = tokens.index("ROUTED")
    x = y = None
    while index < len(tokens):
        token = tokens[index]
        if token in ("ROUTED", "NEW"):
            layer = tech.findLayer(tokens[index + 1])
            if layer is None:
                raise SystemExit(f"unknown layer {tokens[index + 1]} on {name}")
            encoder.newPath(layer, "ROUTED")
            index += 2
        elif token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            x = x if values[0] == "*" else int(values[0])
            y = y if values[1] == "*" else int(values[1])
            if len(values) == 3:
                encoder.addPoint(x, y, int(values[2]))
            else:
                encoder.addPoint(x, y)
            index = close + 1
        elif token == "RECT":
            left, bottom, right, top = (int(value) for value in tokens[index + 2:index + 6])
            encoder.addRect(left, bottom, right, top)
            index += 7
        elif token in (";", "+"):
            break
        elif token in ("MASK", "TAPER", "TAPERRULE", "STYLE", "VIRTUAL"):
            raise SystemExit(f"{token} on {name} is not handled")
        else:
            kind, via = via_named(token)
            if kind == "tech":
                encoder.addTechVia(via)
            else:
                encoder.addVia(via)
            index += 1
    encoder.end()
    report.append(f"{name} {wire.getLength() / block.getDbUnitsPerMicron():.1f} um")

odb.write_db(patched, os.environ["OUTPUT_DB"])
with open(os.environ["SPLICE_REPORT"], "w") as channel:
    channel.write("\n".join(report) + "\n")
print("\n".join(report))
