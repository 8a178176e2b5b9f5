#!/usr/bin/env python3
import argparse
import re
import sys


def move_pin(text):
    # tile_valid goes from the west edge to the east edge at the same height.
    pattern = r"(  PIN tile_valid\n(?:.*\n)*?\s+RECT )0\.000 ([\d.]+) 0\.084 ([\d.]+) ;"
    text, count = re.subn(pattern, r"\g<1>211.110 \2 211.194 \3 ;", text, count=1)
    return text, count


def open_keep_out(text):
    # The M7 cover stops below the keep-out, as an abstract that keeps the keep-out open to the chip would.
    pattern = r"(    LAYER M7 ;\n      RECT 0\.000 0\.000 211\.194 )133\.920 ;"
    return re.subn(pattern, r"\g<1>88.560 ;", text, count=1)


def narrow_openings(text):
    # The M5 openings at the south pins shrink from two track pitches on each side to one.
    block = re.search(r"    LAYER M5 ;\n((?:      RECT .*\n)+)", text)
    if not block:
        return text, 0
    rects = []
    count = 0
    for line in block.group(1).splitlines():
        x0, y0, x1, y1 = (float(value) for value in line.split()[1:5])
        if y0 == 0.0 and y1 < 1.0:
            x0 = x0 - 0.048 if x0 > 0.0 else x0
            x1 = x1 + 0.048 if x1 < 211.194 else x1
            count = 1
        rects.append(f"      RECT {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;\n")
    return text[:block.start(1)] + "".join(rects) + text[block.end(1):], count


def break_syntax(text):
    # The closing brace of the first timing group goes missing.
    return re.subn(r"(timing\(\) \{\n(?:.*\n)*?)      \}\n", r"\1", text, count=1)


def shift_arc(text):
    # The setup time of tile_valid for a rising input grows by 30 ps at every transition.
    pattern = r'(pin\("tile_valid"\) \{(?:.*\n)*?\s+timing_type : setup_rising;\s+rise_constraint\(\w+\) \{\s+values\(")([-\d., ]+)'
    match = re.search(pattern, text)
    if not match:
        return text, 0
    values = ", ".join(f"{float(value) + 30.0:.4f}" for value in match.group(2).split(","))
    return text[:match.start(2)] + values + text[match.end(2):], 1


KINDS = {"pin": move_pin, "keep_out": open_keep_out, "narrow": narrow_openings, "syntax": break_syntax, "arc": shift_arc}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=sorted(KINDS))
    parser.add_argument("source")
    parser.add_argument("copy")
    arguments = parser.parse_args()
    with open(arguments.source) as handle:
        text = handle.read()
    text, count = KINDS[arguments.kind](text)
    if count != 1:
        print(f"damage {arguments.kind}: {arguments.source} has no place for it")
        return 1
    with open(arguments.copy, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
