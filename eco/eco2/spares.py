import argparse
import bisect
import re
import sys

RADIUS_UM = 25.0
ROW_HEIGHT = 270
SIGNAL_LAYERS = ("M1", "M2")
FILL_PATTERN = re.compile(r"^(FILLER|DECAP)")
SKIP_PATTERN = re.compile(r"^(TAPCELL|fakeram)")
WINDOW_ROWS = 8
WINDOW_X = 8000
CROSSING_COST = 2000
TARGET_STEP_UM = 2.5
PACK_TRIES = 40
COMPACT_COST = 6000


# DEF
# Rows, fill by row, the standard cells, and the boxes of every signal wire and via on M1 and M2. A wire's
# box takes half the layer's width on each side and at its ends, and a via's box its larger enclosure.
def read_def(path):
    rows = {}
    fill = {}
    cells = []
    wires = []
    section = None
    statement = []
    route = re.compile(r"(?:ROUTED|NEW) (\w+)(?: \d+)? \( (\d+) (\d+)(?: \d+)? \)(?: \( (\S+) (\S+)(?: \d+)? \))?"
                       r"(?: (\w+))?(?: RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \))?")
    with open(path) as source:
        for line in source:
            if line.startswith("ROW "):
                fields = line.split()
                rows[int(fields[4])] = fields[5]
            elif line.startswith("COMPONENTS "):
                section = "components"
            elif line.startswith("NETS "):
                section = "nets"
            elif line.startswith("END COMPONENTS") or line.startswith("END NETS"):
                section = None
            elif section == "components":
                statement.append(line.strip())
                if not line.rstrip().endswith(";"):
                    continue
                text = " ".join(statement)
                statement = []
                match = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", text)
                if not match:
                    continue
                name, master, x, y = match.group(1), match.group(2), int(match.group(3)), int(match.group(4))
                if FILL_PATTERN.match(master):
                    fill.setdefault(y, []).append([x, None, name, master])
                elif not SKIP_PATTERN.match(master):
                    cells.append((name, master, x, y))
            elif section == "nets":
                for match in route.finditer(line):
                    layer = match.group(1)
                    x1, y1 = int(match.group(2)), int(match.group(3))
                    via = match.group(6)
                    if match.group(7) is not None:
                        if layer in SIGNAL_LAYERS:
                            wires.append((x1 + int(match.group(7)), y1 + int(match.group(8)),
                                          x1 + int(match.group(9)), y1 + int(match.group(10))))
                    elif match.group(4) is not None:
                        x2 = x1 if match.group(4) == "*" else int(match.group(4))
                        y2 = y1 if match.group(5) == "*" else int(match.group(5))
                        if layer in SIGNAL_LAYERS:
                            wires.append((min(x1, x2) - 9, min(y1, y2) - 9, max(x1, x2) + 9, max(y1, y2) + 9))
                    elif via and (via.startswith("VIA12") or via.startswith("VIA23")):
                        wires.append((x1 - 27, y1 - 27, x1 + 27, y1 + 27))
    return rows, fill, cells, wires


# LEF
# Each master's width and its signal pins and obstructions on M1 and M2, in DBU from the cell's origin.
def read_lef(paths, masters, dbu):
    shapes = {}
    widths = {}
    for path in paths:
        macro = None
        layer = None
        keep = False
        with open(path) as source:
            for line in source:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "MACRO":
                    macro = fields[1]
                    if macro in masters:
                        shapes[macro] = []
                elif macro is None:
                    continue
                elif fields[0] == "SIZE":
                    widths[macro] = round(float(fields[1]) * dbu)
                elif fields[0] == "PIN":
                    keep = macro in masters
                elif fields[0] == "USE" and fields[1] in ("POWER", "GROUND"):
                    keep = False
                elif fields[0] == "OBS":
                    keep = macro in masters
                elif fields[0] == "LAYER":
                    layer = fields[1]
                elif fields[0] == "RECT" and keep and layer in SIGNAL_LAYERS:
                    shapes[macro].append(tuple(round(float(value) * dbu) for value in fields[1:5]))
                elif fields[0] == "END" and len(fields) > 1 and fields[1] == macro:
                    macro = None
    missing = [master for master in masters if master not in widths]
    if missing:
        sys.exit(f"no LEF macro for {' '.join(missing)}")
    return widths, shapes


# FILL RUNS
# Adjacent fill and decap cells of one row, as [x_min, x_max, cells].
def fill_runs(fill, widths):
    runs = {}
    for y, row in fill.items():
        row.sort()
        current = None
        for entry in row:
            entry[1] = entry[0] + widths[entry[3]]
            if current and current[1] == entry[0]:
                current[1] = entry[1]
                current[2].append(entry)
            else:
                current = [entry[0], entry[1], [entry]]
                runs.setdefault(y, []).append(current)
    return runs


class RowWires:
    # Boxes are kept by row and by 1 um of x, so that a cell's shapes meet only the wires near them.
    def __init__(self, wires, rows):
        self.bins = {}
        for number, box in enumerate(wires):
            first = (box[1] // ROW_HEIGHT - 1) * ROW_HEIGHT
            for y in range(first, box[3] + ROW_HEIGHT, ROW_HEIGHT):
                if y not in rows or box[1] >= y + ROW_HEIGHT or box[3] <= y:
                    continue
                for column in range(box[0] // 1000, box[2] // 1000 + 1):
                    self.bins.setdefault((y, column), []).append((number, box))

    def crossing(self, y, shapes):
        found = set()
        for x_min, y_min, x_max, y_max in shapes:
            for column in range(x_min // 1000, x_max // 1000 + 1):
                for number, box in self.bins.get((y, column), ()):
                    if box[0] < x_max and box[2] > x_min and box[1] < y_max and box[3] > y_min:
                        found.add(number)
        return len(found)


def cell_shapes(master, x, y, orient, shapes):
    placed = []
    for x_min, y_min, x_max, y_max in shapes[master]:
        if orient == "FS":
            y_min, y_max = ROW_HEIGHT - y_max, ROW_HEIGHT - y_min
        placed.append((x + x_min, y + y_min, x + x_max, y + y_max))
    return placed


# PACKING
# A group is first tried side by side in one row or in two abutting rows near its target point. Where the
# fill is too broken for that, as in the densest logic, its cells are placed one by one and spread over
# more rows. A wire over a cell's pins costs as much as 2 um of distance in either choice.
class Packer:
    def __init__(self, runs, rows, row_wires, shapes, widths, site):
        self.rows = rows
        self.row_wires = row_wires
        self.shapes = shapes
        self.widths = widths
        self.site = site
        self.row_ys = sorted(runs)
        self.segments = {y: [(run[0], run[1], run[2]) for run in runs[y]] for y in runs}

    def pack(self, cells, layouts, cx, cy, used):
        free = {}
        first_row = bisect.bisect_left(self.row_ys, cy - WINDOW_ROWS * ROW_HEIGHT)
        last_row = bisect.bisect_right(self.row_ys, cy + WINDOW_ROWS * ROW_HEIGHT)
        rows = self.row_ys[first_row:last_row]
        for y in rows:
            spans = []
            for x_min, x_max, entries in self.segments[y]:
                if x_max < cx - WINDOW_X or x_min > cx + WINDOW_X:
                    continue
                start = None
                for entry in entries:
                    if entry[2] in used:
                        if start is not None:
                            spans.append([start, entry[0]])
                        start = None
                    elif start is None:
                        start = entry[0]
                if start is not None:
                    spans.append([start, x_max])
            free[y] = spans
        placements = self.compact(layouts, rows, free, cx, cy)
        if placements is None:
            placements = self.spread(cells, rows, free, cx, cy)
        if placements is None:
            return None
        return self.describe(placements)

    # One or two abutting rows, each part side by side from one x, on the free fill nearest to the target.
    def compact(self, layouts, rows, free, cx, cy):
        best = None
        for parts in layouts:
            widths = [sum(self.widths[master] for _, master in part) for part in parts]
            for y in rows:
                if any(y + index * ROW_HEIGHT not in free for index in range(len(parts))):
                    continue
                ranges = [[0, float("inf")]]
                for index, width in enumerate(widths):
                    spans = [[x_min, x_max - width] for x_min, x_max in free[y + index * ROW_HEIGHT] if x_max - x_min >= width]
                    ranges = [[max(a[0], b[0]), min(a[1], b[1])] for a in ranges for b in spans if max(a[0], b[0]) <= min(a[1], b[1])]
                for low, high in ranges:
                    x = min(max(cx - max(widths) / 2, low), high)
                    x = int(low + (x - low) // self.site * self.site)
                    cost = abs(x + max(widths) / 2 - cx) + abs(y + len(parts) * ROW_HEIGHT / 2 - cy)
                    if best is not None and cost >= best[0]:
                        continue
                    placements = []
                    wires = 0
                    for index, part in enumerate(parts):
                        row_y = y + index * ROW_HEIGHT
                        cursor = x
                        for name, master in part:
                            placements.append((name, master, cursor, row_y))
                            wires += self.row_wires.crossing(row_y, cell_shapes(master, cursor, row_y, self.rows[row_y], self.shapes))
                            cursor += self.widths[master]
                    cost += CROSSING_COST * wires
                    if best is None or cost < best[0]:
                        best = (cost, placements)
        if best is None or best[0] > COMPACT_COST:
            return None
        return best[1]

    # Cell by cell, tie cell first and then the widest, each on the free fill nearest to the target.
    def spread(self, cells, rows, free, cx, cy):
        placements = []
        for name, master in cells:
            width = self.widths[master]
            best = None
            for y in rows:
                distance_y = abs(y + ROW_HEIGHT / 2 - cy)
                for index, (x_min, x_max) in enumerate(free[y]):
                    if x_max - x_min < width:
                        continue
                    x = min(max(cx - width / 2, x_min), x_max - width)
                    x = x_min + round((x - x_min) / self.site) * self.site
                    x = min(max(x, x_min), x_max - width)
                    cost = abs(x + width / 2 - cx) + distance_y
                    if best is not None and cost >= best[0]:
                        continue
                    wires = self.row_wires.crossing(y, cell_shapes(master, x, y, self.rows[y], self.shapes))
                    cost += CROSSING_COST * wires
                    if best is None or cost < best[0]:
                        best = (cost, y, index, x, wires)
            if best is None:
                return None
            _, y, index, x, _ = best
            x_min, x_max = free[y][index]
            free[y][index:index + 1] = [span for span in ([x_min, x], [x + width, x_max]) if span[1] > span[0]]
            placements.append((name, master, x, y))
        return placements

    def describe(self, placements):
        taken_fill = set()
        crossing = 0
        for name, master, x, y in placements:
            crossing += self.row_wires.crossing(y, cell_shapes(master, x, y, self.rows[y], self.shapes))
            for x_min, x_max, entries in self.segments[y]:
                if x_min <= x < x_max:
                    for entry in entries:
                        if entry[1] > x and entry[0] < x + self.widths[master]:
                            taken_fill.add(entry[2])
        x_low = min(x for _, _, x, _ in placements)
        x_high = max(x + self.widths[master] for _, master, x, _ in placements)
        y_low = min(y for _, _, _, y in placements)
        y_high = max(y for _, _, _, y in placements) + ROW_HEIGHT
        runs = len({(y, x) for _, _, x, y in placements if not any(
            other_y == y and other_x + self.widths[other_master] == x for _, other_master, other_x, other_y in placements)})
        return {"placements": placements, "fill": frozenset(taken_fill), "crossing": crossing,
                "centre": ((x_low + x_high) / 2, (y_low + y_high) / 2), "runs": runs,
                "box": (x_low, y_low, x_high, y_high)}


# COVER
# Standard cells are counted on a grid of the rotated coordinates u = x + y and v = x - y, in which a
# group's Manhattan circle is a square, so a prefix sum gives a target's count at once. The grid is 1 um,
# so the radius is taken 1 um short there, and each choice is then applied with exact distances.
def prefix_sums(points, size):
    grid = [[0] * (size + 1) for _ in range(size + 1)]
    for u, v in points:
        grid[u + 1][v + 1] += 1
    for i in range(1, size + 1):
        row = grid[i]
        above = grid[i - 1]
        running = 0
        for j in range(1, size + 1):
            running += row[j]
            row[j] = above[j] + running
    return grid


def square_count(grid, size, u, v, radius):
    u_min, u_max = max(u - radius, 0), min(u + radius + 1, size)
    v_min, v_max = max(v - radius, 0), min(v + radius + 1, size)
    if u_min >= u_max or v_min >= v_max:
        return 0
    return grid[u_max][v_max] - grid[u_min][v_max] - grid[u_max][v_min] + grid[u_min][v_min]


# Targets on a grid over the cells; each step packs the best-counting targets until one packs, and keeps
# the group whose exact centre covers the most cells still uncovered.
def cover(packer, cells, layouts, points, dbu):
    radius = RADIUS_UM * dbu
    uncovered = dict(points)
    offset = max(y for _, y in points.values()) + dbu
    size = int((max(x for x, _ in points.values()) + 2 * offset) / dbu) + 2
    step = TARGET_STEP_UM * dbu
    x_values = [x for x, _ in points.values()]
    y_values = [y for _, y in points.values()]
    targets = [(x, y) for x in range(int(min(x_values)), int(max(x_values)) + 1, int(step))
               for y in range(int(min(y_values)), int(max(y_values)) + 1, int(step))]
    used = set()
    chosen = []
    while uncovered:
        grid = prefix_sums([(int((x + y) / dbu), int((x - y + offset) / dbu)) for x, y in uncovered.values()], size)
        ranked = sorted(((square_count(grid, size, int((x + y) / dbu), int((x - y + offset) / dbu), int(RADIUS_UM) - 1), x, y)
                         for x, y in targets), reverse=True)
        best = None
        tried = 0
        for count, x, y in ranked:
            if count == 0 or (best is not None and count <= best[0]) or tried >= PACK_TRIES:
                break
            group = packer.pack(cells, layouts, x, y, used)
            tried += 1
            if group is None:
                continue
            cx, cy = group["centre"]
            exact = sum(1 for px, py in uncovered.values() if abs(px - cx) + abs(py - cy) <= radius)
            if best is None or exact > best[0]:
                best = (exact, group)
        if best is None or best[0] == 0:
            sample = " ".join(sorted(uncovered)[:5])
            sys.exit(f"{len(uncovered)} cells are left without a group within {RADIUS_UM} um, e.g. {sample}")
        group = best[1]
        chosen.append(group)
        used |= group["fill"]
        cx, cy = group["centre"]
        uncovered = {name: (x, y) for name, (x, y) in uncovered.items() if abs(x - cx) + abs(y - cy) > radius}
    return chosen


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--group", required=True, help="lines of 'name master row' for the cells of one group, row 0 or 1")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--dbu", type=int, default=1000)
    parser.add_argument("--plan", required=True)
    arguments = parser.parse_args()
    dbu = arguments.dbu

    group = []
    with open(arguments.group) as source:
        for line in source:
            if line.strip():
                name, master, row = line.split()
                group.append((name, master, int(row)))
    rows, fill, cells, wires = read_def(arguments.def_file)
    fill_masters = {entry[3] for row in fill.values() for entry in row}
    widths, shapes = read_lef(arguments.lef, {master for _, master, _ in group} | fill_masters, dbu)
    order = sorted([(name, master) for name, master, _ in group],
                   key=lambda cell: (not cell[1].startswith("TIELO"), -widths[cell[1]]))
    two_rows = [[(name, master) for name, master, row in group if row == index] for index in (0, 1)]
    layouts = [two_rows, [two_rows[0] + two_rows[1]]]
    packer = Packer(fill_runs(fill, widths), rows, RowWires(wires, rows), shapes, widths, 54)

    unknown = sorted({master for _, master, _, _ in cells if master not in widths})
    if unknown:
        sys.exit(f"no LEF macro for {' '.join(unknown)}")
    points = {name: (x + widths[master] / 2, y + ROW_HEIGHT / 2) for name, master, x, y in cells}
    chosen = cover(packer, order, layouts, points, dbu)

    # PLAN
    # Groups are numbered from the south-west, by bands of 25 um.
    chosen.sort(key=lambda group: (int(group["centre"][1] // (RADIUS_UM * dbu)), group["centre"][0]))
    farthest = (0, None)
    for name, (x, y) in points.items():
        distance = min(abs(x - c["centre"][0]) + abs(y - c["centre"][1]) for c in chosen)
        if distance > farthest[0]:
            farthest = (distance, name)
    with open(arguments.plan, "w") as target:
        for number, group in enumerate(chosen):
            tag = f"{number:02d}"
            cx, cy = group["centre"]
            x_low, y_low, x_high, y_high = group["box"]
            target.write(f"group {tag} centre {cx / dbu:.3f} {cy / dbu:.3f} box {x_low / dbu:.3f} {y_low / dbu:.3f} "
                         f"{x_high / dbu:.3f} {y_high / dbu:.3f} runs {group['runs']} "
                         f"rows {len({y for _, _, _, y in group['placements']})} wires_over_pins {group['crossing']}\n")
            for name, master, x, y in group["placements"]:
                target.write(f"place {name.replace('GROUP', tag)} {master} {x} {y} {rows[y]}\n")
            for name in sorted(group["fill"]):
                target.write(f"remove {name}\n")
        target.write(f"farthest {farthest[0] / dbu:.3f} {farthest[1]}\n")
    compact = sum(1 for group in chosen if group["runs"] <= 2)
    clear = sum(1 for group in chosen if group["crossing"] == 0)
    print(f"{len(chosen)} groups, {compact} in one or two runs of fill, {clear} with no wire over their pins; "
          f"farthest cell {farthest[1]} at {farthest[0] / dbu:.3f} um")


if __name__ == "__main__":
    main()
