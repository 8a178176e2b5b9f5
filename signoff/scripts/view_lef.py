#!/usr/bin/env python3
import argparse
import os
import re
import sys

# OUTLINE AND PINS, IN NM
DIE = (211194, 133920)
CORE_MARGIN = 2160
KEEP_OUT = (51732, 43200)  # north-east corner of the core
SRAM_HEIGHT = 84000
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
NOTCH = 200  # opening allowed around a pin in its own layer's cover
CLOCK_WINDOW = 4000  # clock pins within this distance of the middle of the south edge

# SUPPLY STRAPS
# The chip's M8 and M9 straps, drawn as the block's supply pins, with the centre of each net's first strap
# measured from the core origin.
STRAP_WIDTH = 1600
STRAP_PITCH = 21600
STRAP_OFFSETS = {"VSS": 2000, "VDD": 5200}
STRAP_STOP = 2000  # a strap that would cross the keep-out ends this close to it

BUSES = {"tile_data": 128, "out_data": 192, "scan_in": 9, "scan_out": 9}
EDGES = {
    "west": (["tile_valid", "tile_tag", "tile_data", "tile_ready"], 131, "M4"),
    "east": (["out_valid", "out_data", "out_ready"], 194, "M4"),
    "south": (["core_clk", "ring_clk", "core_rst_n", "ring_rst_n", "ring_in", "ring_shift", "ring_update",
               "ring_out", "scan_en", "scan_in", "scan_out"], 27, "M5"),
}
SPANS = {"west": 49000, "east": 88000}  # highest pin edge on the side edges
OUTPUTS = {"tile_ready", "out_valid", "out_data", "ring_out", "scan_out"}
CLOCK_PINS = ["core_clk", "ring_clk"]
RING_PINS = ["ring_in", "ring_shift", "ring_update", "ring_out"]


def nm(text):
    return int(round(float(text) * 1000))


def read_lef(path):
    macro = {"pins": {}, "obs": {}, "size": None, "class": None, "first": None}
    with open(path) as handle:
        lines = handle.read().split("\n")
    macro["first"] = lines[0]
    pin = None
    layer = None
    section = None
    for number, raw in enumerate(lines, 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.replace(";", " ; ").split()
        key = words[0]
        if key == "MACRO":
            macro["name"] = words[1]
        elif key == "CLASS" and section is None:
            macro["class"] = words[1]
        elif key == "SIZE" and section is None:
            macro["size"] = (nm(words[1]), nm(words[3]))
        elif key == "PIN":
            pin = {"direction": None, "use": None, "shapes": []}
            macro["pins"][words[1]] = pin
            section = "pin"
        elif key == "OBS":
            section = "obs"
        elif key == "DIRECTION" and section == "pin":
            pin["direction"] = words[1]
        elif key == "USE" and section == "pin":
            pin["use"] = words[1]
        elif key == "LAYER":
            layer = words[1]
        elif key == "RECT":
            if len(words) < 6:
                raise ValueError(f"{path}:{number}: RECT needs four coordinates")
            box = tuple(nm(value) for value in words[1:5])
            if section == "pin":
                pin["shapes"].append((layer, box))
            elif section == "obs":
                macro["obs"].setdefault(layer, []).append(box)
            else:
                raise ValueError(f"{path}:{number}: RECT outside a pin or the obstructions")
        elif key == "END" and len(words) > 1 and words[1] in macro["pins"] and section == "pin":
            section = None
        elif key == "END" and len(words) == 1 and section == "obs":
            section = None
        elif key in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "ORIGIN", "FOREIGN",
                     "PORT", "END", "SYMMETRY", "SITE", "SHAPE"):
            continue
        else:
            raise ValueError(f"{path}:{number}: unexpected line: {raw.strip()}")
    return macro


def site_size(platform):
    path = os.path.join(platform, "lef", "asap7sc7p5t_28_R_1x_220121a.lef")
    with open(path) as handle:
        match = re.search(r"SITE asap7sc7p5t\s+CLASS CORE ;\s+SIZE ([\d.]+) BY ([\d.]+) ;", handle.read())
    if not match:
        raise ValueError(f"{path}: no size for the site asap7sc7p5t")
    return nm(match.group(1)), nm(match.group(2))


def base_name(name):
    return name.split("[", 1)[0]


def expected_ports():
    ports = set()
    for names, _, _ in EDGES.values():
        for name in names:
            if name in BUSES:
                ports.update(f"{name}[{bit}]" for bit in range(BUSES[name]))
            else:
                ports.add(name)
    return ports


def uncovered(rects, region):
    # Parts of the region that no rectangle covers, as boxes.
    left, bottom, right, top = region
    xs = sorted({left, right} | {x for box in rects for x in (box[0], box[2]) if left < x < right})
    holes = []
    for x0, x1 in zip(xs, xs[1:]):
        spans = sorted((max(box[1], bottom), min(box[3], top)) for box in rects
                       if box[0] <= x0 and box[2] >= x1 and box[1] < top and box[3] > bottom)
        reach = bottom
        for y0, y1 in spans:
            if y0 > reach:
                holes.append((x0, reach, x1, y0))
            reach = max(reach, y1)
        if reach < top:
            holes.append((x0, reach, x1, top))
    return holes


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check(macro, site):
    faults = []
    core = (CORE_MARGIN, CORE_MARGIN, DIE[0] - CORE_MARGIN, DIE[1] - CORE_MARGIN)
    keep_out = (core[2] - KEEP_OUT[0], core[3] - KEEP_OUT[1], core[2], core[3])

    # OUTLINE
    if "make views" not in macro["first"]:
        faults.append("the first line does not name the make rule that writes the file")
    if macro["class"] != "BLOCK":
        faults.append(f"class {macro['class']}, not BLOCK")
    if macro["size"] != DIE:
        faults.append(f"size {macro['size']} nm, not the die {DIE}")
    elif DIE[0] % site[0] or DIE[1] % site[1]:
        faults.append(f"size is not a whole number of {site} nm sites")

    # SIGNAL PINS
    pins = macro["pins"]
    signals = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    wanted = expected_ports()
    for name in sorted(wanted - set(signals)):
        faults.append(f"{name} has no pin")
    for name in sorted(set(signals) - wanted):
        faults.append(f"{name} is not a port of the interface")
    centres = {}
    counts = {edge: 0 for edge in EDGES}
    for name, pin in sorted(signals.items()):
        base = base_name(name)
        edge = next((edge for edge, (names, _, _) in EDGES.items() if base in names), None)
        if edge is None:
            continue
        counts[edge] += 1
        direction = "OUTPUT" if base in OUTPUTS else "INPUT"
        if pin["direction"] != direction:
            faults.append(f"{name} is {pin['direction']}, not {direction}")
        if len(pin["shapes"]) != 1:
            faults.append(f"{name} has {len(pin['shapes'])} shapes, not one")
            continue
        layer, box = pin["shapes"][0]
        if layer != EDGES[edge][2]:
            faults.append(f"{name} is on {layer}, not {EDGES[edge][2]}")
        touches = {"west": box[0] == 0, "east": box[2] == DIE[0], "south": box[1] == 0, "north": box[3] == DIE[1]}
        sides = [side for side, touch in touches.items() if touch]
        if sides != [edge]:
            faults.append(f"{name} lies on the {' and '.join(sides) or 'inside'}, not on the {edge} edge")
            continue
        if edge in SPANS and box[3] > SPANS[edge]:
            faults.append(f"{name} reaches {box[3] / 1000:.3f} um on the {edge} edge, above {SPANS[edge] / 1000:.0f} um")
        if edge == "west" and box[3] > DIE[1] - CORE_MARGIN - SRAM_HEIGHT:
            faults.append(f"{name} is not below the macro row")
        if edge == "east" and box[3] > keep_out[1]:
            faults.append(f"{name} is not below the keep-out")
        centres[name] = (box[0] + box[2]) / 2
    for edge, (_, count, _) in EDGES.items():
        if counts[edge] != count:
            faults.append(f"{counts[edge]} pins on the {edge} edge, not {count}")
    if "core_clk" in centres:
        middle = DIE[0] / 2
        for name in CLOCK_PINS:
            if name in centres and abs(centres[name] - middle) > CLOCK_WINDOW:
                faults.append(f"{name} at {centres[name] / 1000:.3f} um is not at the middle of the south edge")
        for name in RING_PINS:
            if name in centres and centres[name] > centres["core_clk"]:
                faults.append(f"{name} at {centres[name] / 1000:.3f} um lies east of core_clk "
                              f"({centres['core_clk'] / 1000:.3f} um), not at the west")

    # SUPPLY PINS
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = pins.get(net)
        if pin is None or pin["use"] != use:
            faults.append(f"no {use} pin {net}")
            continue
        slots = {}
        for layer, box in pin["shapes"]:
            if layer not in ("M8", "M9"):
                faults.append(f"{net} has a shape on {layer}")
                continue
            vertical = layer == "M9"
            low, high = (box[0], box[2]) if vertical else (box[1], box[3])
            start, end = (box[1], box[3]) if vertical else (box[0], box[2])
            if high - low != STRAP_WIDTH:
                faults.append(f"{net} strap on {layer} at {low / 1000:.3f} um is {(high - low) / 1000:.3f} um wide")
            step = ((low + high) / 2 - CORE_MARGIN - STRAP_OFFSETS[net]) / STRAP_PITCH
            if step != int(step):
                faults.append(f"{net} strap on {layer} at {low / 1000:.3f} um is off its pitch and offset")
                continue
            slots.setdefault(layer, []).append(int(step))
            if overlaps(box, keep_out):
                faults.append(f"{net} strap on {layer} at {low / 1000:.3f} um enters the keep-out")
            across = (box[0], keep_out[1], box[2], keep_out[3]) if vertical else (keep_out[0], box[1], keep_out[2], box[3])
            crosses = overlaps(across, keep_out)
            far_end = (keep_out[1] if vertical else keep_out[0]) if crosses else (core[3] if vertical else core[2])
            near_end = core[1] if vertical else core[0]
            if abs(start - near_end) > 10 or not far_end - STRAP_STOP <= end <= far_end + 10:
                faults.append(f"{net} strap on {layer} at {low / 1000:.3f} um runs from {start / 1000:.3f} "
                              f"to {end / 1000:.3f} um")
        for layer, extent in (("M9", core[2] - core[0]), ("M8", core[3] - core[1])):
            count = int((extent - STRAP_OFFSETS[net] - STRAP_WIDTH / 2) // STRAP_PITCH) + 1
            found = sorted(slots.get(layer, []))
            if found != list(range(count)):
                faults.append(f"{net} has straps {found} on {layer}, not 0 to {count - 1}")

    # OBSTRUCTIONS
    for layer in sorted(macro["obs"]):
        if layer not in SIGNAL_LAYERS:
            faults.append(f"obstruction on {layer}, which the top level keeps for its grid")
    for layer in SIGNAL_LAYERS:
        rects = macro["obs"].get(layer, [])
        notches = [(box[0] - NOTCH, box[1] - NOTCH, box[2] + NOTCH, box[3] + NOTCH)
                   for pin in signals.values() for shape_layer, box in pin["shapes"] if shape_layer == layer]
        for hole in uncovered(rects, (0, 0) + DIE):
            x0, y0, x1, y1 = hole
            if overlaps(hole, keep_out):
                faults.append(f"{layer} is open over the keep-out at {x0 / 1000:.3f} {y0 / 1000:.3f} um")
            elif uncovered(notches, hole):
                faults.append(f"{layer} is open at {x0 / 1000:.3f} {y0 / 1000:.3f} {x1 / 1000:.3f} {y1 / 1000:.3f} um, "
                              "away from any pin")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--label", default="lef")
    arguments = parser.parse_args()
    try:
        macro = read_lef(arguments.lef)
        faults = check(macro, site_size(os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")))
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL {arguments.label}: {error}")
        return 1
    for fault in faults:
        print(f"  {fault}")
    if faults:
        print(f"FAIL {arguments.label}: {len(faults)} faults, first: {faults[0]}")
        return 1
    pins = len(macro["pins"])
    print(f"PASS {arguments.label}: {pins} pins on their edges and layers, supply straps on pitch, "
          f"M1 to M7 covered with the keep-out, size {DIE[0] / 1000:.3f} x {DIE[1] / 1000:.3f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
