import os
import re

import odb
from openroad import Design, Tech

# SCRATCH SESSION
# The router moves neighbours and clock trunks of the nets that it routes again, whatever their wire type,
# so every net but the changed ones is held as special wiring, which it never touches. A database read from
# an .odb crashed the router after that change, so this session reads the patched DEF.
tech = Tech()
design = Design(tech)
design.evalTclString("source flow/scripts/settings.tcl")
design.evalTclString(f"set_thread_count {os.environ['THREADS']}")
design.evalTclString("read_lef $tech_lef; foreach lef $cell_lefs { read_lef $lef }")
design.evalTclString(f"read_def {os.environ['PATCHED_DEF']}")
block = design.getBlock()

# Each changed net is either routed again ("rerouted") or keeps its wires and gains new pins ("extended").
changed = {}
new_pins = {}
with open(os.environ["CHANGED_NETS"]) as listing:
    for line in listing:
        fields = line.split()
        if not fields:
            continue
        if fields[1] not in ("rerouted", "extended") or (fields[1] == "extended") != (len(fields) > 2):
            raise SystemExit(f"unparsed changed net: {line.strip()}")
        changed[fields[0]] = fields[1]
        new_pins[fields[0]] = fields[2:]
for name in changed:
    if block.findNet(name) is None:
        raise SystemExit(f"changed net {name} is not in the patched DEF")


def def_patches(path):
    """The router's patches of every net in a DEF, as (layer, x_min, y_min, x_max, y_max), each relative to
    the point before it."""
    patches = {}
    with open(path) as source:
        text = source.read()
    section = text[text.index("\nNETS "):text.index("\nEND NETS")]
    for entry in re.split(r"\n\s*- ", section)[1:]:
        name = entry.split(None, 1)[0]
        if "RECT" not in entry:
            continue
        tokens = entry.replace("(", " ( ").replace(")", " ) ").split()
        layer = None
        x = y = None
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token in ("ROUTED", "NEW", "FIXED", "COVER"):
                layer = tokens[index + 1]
                index += 2
                continue
            if token == "RECT":
                left, bottom, right, top = (int(value) for value in tokens[index + 2:index + 6])
                patches.setdefault(name, []).append((layer, x + left, y + bottom, x + right, y + top))
                index += 7
                continue
            if token == "(" and layer is not None:
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                if values[0] != "*":
                    x = int(values[0])
                if values[1] != "*":
                    y = int(values[1])
                index = close + 1
                continue
            index += 1
    return patches


def wire_shapes(wire, patches):
    """Segments and vias from the path iterator, which leaves out the router's patches."""
    shapes = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        item = odb.dbWirePathShape()
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                shapes.append(("via", via, item.point.getX(), item.point.getY()))
            else:
                shapes.append(("rect", shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    for layer, *box in patches:
        shapes.append(("rect", tech_layers[layer], *box))
    return shapes


# STUBS
# A kept net's new pins go to a net of their own, which the router joins to a pin placed on the kept wiring:
# a short piece of the nearest of its wires on a routing layer (M4 and up for a clock), with no via of the
# net near it. Around that piece the held wiring is cut back by twice the layer's spacing, so that the two
# nets do not touch here. The splice adds the stub to the kept wires, where the piece joins them again. A
# kept net whose wires are too short for such a piece loses them and is routed again.
units = block.getDbUnitsPerMicron()
tech_layers = {layer.getName(): layer for layer in design.getTech().getDB().getTech().getLayers()}
patches = def_patches(os.environ["PATCHED_DEF"])
taps = {}


def box_distance(box, x, y):
    return max(box[0] - x, 0, x - box[2]) + max(box[1] - y, 0, y - box[3])


def place_tap(net, pins):
    shapes = wire_shapes(net.getWire(), patches.get(net.getName(), []))
    lowest = 4 if net.getSigType() == "CLOCK" else 2
    layers = [f"M{index}" for index in range(lowest, 8)]
    points = [pin.getBBox() for pin in pins]
    x = sum((box.xMin() + box.xMax()) // 2 for box in points) // len(points)
    y = sum((box.yMin() + box.yMax()) // 2 for box in points) // len(points)
    rects = [shape for shape in shapes if shape[0] == "rect" and shape[1].getName() in layers]
    vias = [(shape[2], shape[3]) for shape in shapes if shape[0] == "via"]
    for shape in sorted(rects, key=lambda shape: box_distance(shape[2:], x, y)):
        layer, x_min, y_min, x_max, y_max = shape[1:]
        horizontal = x_max - x_min >= y_max - y_min
        width = y_max - y_min if horizontal else x_max - x_min
        length = max(int(0.1 * units), 4 * width)
        gap = 2 * layer.getSpacing()
        low, high = (x_min, x_max) if horizontal else (y_min, y_max)
        if high - low < length + 2 * gap + 2 * width:
            continue
        nearest = min(max(x if horizontal else y, low + gap + width + length // 2), high - gap - width - length // 2)
        for step in range(0, high - low, length):
            for centre in sorted({nearest - step, nearest + step}):
                if not low + gap + width + length // 2 <= centre <= high - gap - width - length // 2:
                    continue
                start, end = centre - length // 2, centre + length // 2
                box = (start, y_min, end, y_max) if horizontal else (x_min, start, x_max, end)
                clear = (box[0] - gap, box[1] - gap, box[2] + gap, box[3] + gap)
                if any(box_distance(box, via_x, via_y) < gap + int(0.03 * units) for via_x, via_y in vias):
                    continue
                if any(other is not shape and other[1] == layer and other[2] < clear[2] and clear[0] < other[4] and
                       other[3] < clear[3] and clear[1] < other[5] for other in rects):
                    continue
                held = [item for item in shapes if item is not shape]
                if horizontal:
                    pieces = [(layer, x_min, y_min, start - gap, y_max), (layer, end + gap, y_min, x_max, y_max)]
                else:
                    pieces = [(layer, x_min, y_min, x_max, start - gap), (layer, x_min, end + gap, x_max, y_max)]
                held += [("rect", *piece) for piece in pieces if piece[3] > piece[1] and piece[4] > piece[2]]
                return layer, box, held
    return None


held_shapes_of = {}
for name, kind in changed.items():
    if kind != "extended":
        continue
    net = block.findNet(name)
    pins = []
    for pin_name in new_pins[name]:
        instance_name, terminal = pin_name.rsplit("/", 1)
        instance = block.findInst(instance_name)
        pin = instance.findITerm(terminal) if instance is not None else None
        if pin is None or pin.getNet() is None or pin.getNet().getName() != name:
            raise SystemExit(f"new pin {pin_name} is not on {name} in the patched DEF")
        pins.append(pin)
    tap = place_tap(net, pins)
    if tap is None:
        odb.dbWire_destroy(net.getWire())
        changed[name] = "rerouted"
        continue
    layer, box, held_shapes_of[name] = tap
    stub = odb.dbNet_create(block, name + "_stub")
    stub.setSigType(net.getSigType())
    for pin in pins:
        pin.disconnect()
        pin.connect(stub)
    terminal = odb.dbBTerm_create(stub, name + "_tap")
    terminal.setIoType("INOUT")
    shape = odb.dbBPin_create(terminal)
    odb.dbBox_create(shape, layer, *box)
    shape.setPlacementStatus("FIRM")
    taps[name] = (layer.getName(), box)

# HELD NETS
# Kept nets are held too, less the piece under their stub's pin.
held = 0
held_shapes = 0
routed = {name for name, kind in changed.items() if kind == "rerouted"} | {name + "_stub" for name in held_shapes_of}
for net in block.getNets():
    if net.getName() in routed or net.isSpecial():
        continue
    wire = net.getWire()
    if wire is None:
        continue
    shapes = held_shapes_of.get(net.getName()) or wire_shapes(wire, patches.get(net.getName(), []))
    special = odb.dbSWire_create(net, "ROUTED")
    for shape in shapes:
        if shape[0] == "via":
            odb.dbSBox_create(special, shape[1], shape[2], shape[3], "NONE")
        else:
            odb.dbSBox_create(special, *shape[1:], "NONE")
    odb.dbWire_destroy(wire)
    net.setSpecial()
    held += 1
    held_shapes += len(shapes)
print(f"held {held} nets with {held_shapes} shapes as special wiring; routing {len(routed)} nets")

# ROUTING
# The global route's layers and adjustments of the flow, then the detailed route on the changed nets alone.
design.evalTclString("""
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
foreach {layer adjustment} {M2 0.5 M3 0.5 M4 0.3 M5 0.3 M6 0.3 M7 0.3} {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
""")
# Global routing runs on one thread, since at four the flow's incremental route gave one net other guides in
# some builds. Detailed routing repeats at the pinned count.
design.evalTclString("set_thread_count 1")
design.evalTclString("global_route -congestion_iterations 100 -verbose")
design.evalTclString(f"set_thread_count {os.environ['THREADS']}")
design.evalTclString(f"detailed_route -output_drc {os.environ['ECO_REPORTS']}/route_drc.rpt -verbose 1")
violations = int(design.evalTclString("drt::detailed_route_num_drvs"))

with open(os.environ["ECO_REPORTS"] + "/route.txt", "w") as report:
    report.write(f"held nets {held}, shapes {held_shapes}\n")
    report.write(f"detailed route violations: {violations}\n")
    units = block.getDbUnitsPerMicron()
    for name, (layer, box) in sorted(taps.items()):
        report.write(f"stub of {name} ends on {layer} at " + " ".join(f"{value / units:.3f}" for value in box) + "\n")
    for name in sorted(routed):
        net = block.findNet(name)
        wire = net.getWire()
        length = wire.getLength() / units if wire is not None else 0.0
        report.write(f"net {name} pins {net.getITermCount() + net.getBTermCount()} wire {length:.1f} um\n")
if violations:
    raise SystemExit(f"the changed nets routed with {violations} violations")
design.evalTclString(f"write_def {os.environ['ROUTED_DEF']}")
