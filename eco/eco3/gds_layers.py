import argparse
import glob
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

try:
    import klayout.db as db
except ImportError:
    import pya as db

TILE_UM = 50.0
THREADS = 4
BACK_END = re.compile(r"^[MV][1-9]$")


def fail(label, message):
    print(f"FAIL gds layers {label}: {message}")
    sys.exit(1)


# ARGUMENTS
# Given on the command line under Python, or as -rd variables under klayout -zz -r.
def arguments():
    given = globals()
    if "start" in given and "final" in given:
        return given["start"], given["final"], given.get("label", "gds")
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--label", default="gds")
    options = parser.parse_args()
    return options.start, options.final, options.label


# LAYER MAP
# The kit's KLayout layer properties name every layer by GDS layer and datatype, as "M1 drawing".
def layer_names(label):
    platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7")
    maps = sorted(glob.glob(f"{platform}/**/*.lyp", recursive=True))
    if len(maps) != 1:
        fail(label, f"{len(maps)} layer maps under {platform}, one expected")
    names = {}
    for entry in ElementTree.parse(maps[0]).getroot().iter("properties"):
        # Names are written as "19   / 0     M1 drawing", with the source's numbers in front.
        name = re.sub(r"^\d+\s*/\s*\d+\s+", "", (entry.findtext("name") or "").strip())
        match = re.match(r"^(\d+)/(\d+)", (entry.findtext("source") or "").strip())
        if not name or not match:
            continue
        key = (int(match.group(1)), int(match.group(2)))
        if key in names and names[key] != name:
            fail(label, f"{maps[0]} names {key[0]}/{key[1]} both {names[key]} and {name}")
        names[key] = name
    if not any(BACK_END.match(name.split()[0]) for name in names.values()):
        fail(label, f"{maps[0]} names no metal or via layer")
    return maps[0], names


# A layer is at or above M1 only where the map names it M1 to M9 or V1 to V9, in any purpose. Every other
# layer is counted below M1: the front-end layers, V0, the implant and marker layers, and any layer that the
# map does not name.
def below_m1(key, names):
    name = names.get(key)
    return name is None or not BACK_END.match(name.split()[0])


def describe(key, names):
    return f"{key[0]}/{key[1]} {names.get(key, 'unmapped')}"


def read(path, label):
    if not os.path.isfile(path):
        fail(label, f"{path} not found")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(label, f"{path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(label, f"{path} holds {len(tops)} top cells")
    return layout, tops[0]


def main():
    start_path, final_path, label = arguments()
    began = time.time()
    map_path, names = layer_names(label)
    start, start_top = read(start_path, label)
    final, final_top = read(final_path, label)
    if abs(start.dbu - final.dbu) > 1e-12:
        fail(label, f"database units differ, {start.dbu} and {final.dbu} um")
    if start_top.name != final_top.name:
        fail(label, f"top cells differ, {start_top.name} and {final_top.name}")

    # LAYERS OF EITHER FILE
    keys = sorted({(info.layer, info.datatype) for layout in (start, final)
                   for info in (layout.get_info(index) for index in layout.layer_indexes())})
    if not keys:
        fail(label, "no layer in either file")

    # TILED XOR
    differ = {}
    for key in keys:
        info = db.LayerInfo(*key)
        processor = db.TilingProcessor()
        processor.dbu = start.dbu
        processor.threads = THREADS
        processor.tile_size(TILE_UM, TILE_UM)
        processor.input("a", start, start_top.cell_index(), start.layer(info))
        processor.input("b", final, final_top.cell_index(), final.layer(info))
        result = db.Region()
        processor.output("o", result)
        processor.queue("_output(o, a ^ b)")
        processor.execute(f"xor {key[0]}/{key[1]}")
        count = result.merged().count()
        if count:
            differ[key] = count
            print(f"layer {describe(key, names)}: {count} polygons differ")

    # VERDICT
    print(f"{len(keys)} layers compared in {TILE_UM:g} um tiles on {THREADS} threads in {time.time() - began:.0f} s, "
          f"names from {map_path}")
    front_end = [key for key in differ if below_m1(key, names)]
    if front_end:
        fail(label, f"layer(s) below M1 differ: {', '.join(describe(key, names) for key in front_end)}")
    changed = ", ".join(describe(key, names) for key in differ) or "none"
    print(f"PASS gds layers {label}: layers that differ: {changed}; none below M1")


main()
