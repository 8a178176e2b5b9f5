#!/usr/bin/env python3
import argparse
import csv
import re
import sys

HEADER = ("/* Written by make views (flow/views.mk) with flow/scripts/views.tcl and flow/scripts/timing_model.py "
          "from the final database; views/ holds the copy made by make views-commit */")
NOTE = """/* {role} model of the pair {late} (late) and {early} (early).
   Read the late file with read_liberty -max and the early one with -min, or name them under define_scene
   -liberty_max and -liberty_min. OpenSTA then takes setup and the late clock to output from the late file,
   and hold and the early clock to output from the early one. Both files hold the same setup and hold tables.
   Every arc carries the derates with which the block was signed off, so the top level sets a derate of 1.0
   on this cell. The arcs were characterized with {clock_transition} ps at the clock ports, and each check and
   clock to output lies {guard} ps to the safe side. */"""
SUPPLIES = (("VDD", "primary_power"), ("VSS", "primary_ground"))
# Each check and clock to output is moved this far to the safe side, so that the top's linear interpolation
# between index points stays no more optimistic than the database.
GUARD_PS = 0.5
KINDS = {"setup_rising": "setup", "hold_rising": "hold", "rising_edge": "output"}
TABLES = {"rise_constraint": "rise", "fall_constraint": "fall", "cell_rise": "rise", "cell_fall": "fall"}


def block_end(text, start):
    # Index just past the brace that closes the block opened at or after start.
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced braces")


def read_arcs(path):
    arcs = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            key = (row["port"], row["clock"], row["check"], row["transition"])
            points = arcs.setdefault(key, {})
            index = float(row["index"])
            if index in points:
                raise ValueError(f"{path}: {' '.join(key)} twice at {row['index']}")
            points[index] = (float(row["ps"]), float(row["slew"]) if row["slew"] else None)
    if not arcs:
        raise ValueError(f"{path} holds no arcs")
    return arcs


def values(numbers):
    return ", ".join(f"{number:.4f}" for number in numbers)


def table(name, template, numbers):
    return f"        {name}({template}) {{\n          values(\"{values(numbers)}\");\n        }}\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--skeleton", required=True)
    parser.add_argument("--arcs", required=True)
    parser.add_argument("--late", required=True)
    parser.add_argument("--early", required=True)
    arguments = parser.parse_args()
    with open(arguments.skeleton) as handle:
        skeleton = handle.read()
    arcs = read_arcs(arguments.arcs)

    # INDEX POINTS
    slews = sorted({index for key, points in arcs.items() if key[2] in ("setup", "hold") for index in points})
    loads = sorted({index for key, points in arcs.items() if key[2].startswith("output") for index in points})
    for key, points in arcs.items():
        expected = slews if key[2] in ("setup", "hold") else loads if key[2].startswith("output") else sorted(points)
        if sorted(points) != expected:
            raise ValueError(f"{' '.join(key)}: points {sorted(points)}, not {expected}")

    # ARCS OF THE SKELETON
    # Every pin keeps its direction, clock flag and capacitance. Its timing groups are replaced, so the
    # skeleton's arcs must be exactly those characterized.
    pins = []
    for match in re.finditer(r'\n    pin\("([^"]+)"\) \{', skeleton):
        end = block_end(skeleton, match.start(1))
        pins.append((match.start() + 1, end, match.group(1)))
    skeleton_arcs = set()
    trees = set()
    for start, end, name in pins:
        body = skeleton[start:end]
        for group in re.finditer(r"timing\(\) \{", body):
            text = body[group.start():block_end(body, group.start())]
            kind = re.search(r"timing_type : (\w+);", text).group(1)
            related = re.search(r'related_pin : "([^"]+)";', text)
            if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                trees.add(name)
                continue
            if kind not in KINDS or not related:
                raise ValueError(f"{arguments.skeleton}: pin {name} has a {kind} arc that the model does not carry")
            for table_name in re.findall(r"\n\s*(\w+)\(\w+\) \{", text):
                if table_name in TABLES:
                    skeleton_arcs.add((name, related.group(1), KINDS[kind], TABLES[table_name]))
    characterized = set()
    for port, clock, check, transition in arcs:
        if check in ("setup", "hold"):
            characterized.add((port, clock, check, transition))
        elif check == "output_max":
            characterized.add((port, clock, "output", transition))
    if skeleton_arcs != characterized:
        missing = sorted(skeleton_arcs - characterized)
        extra = sorted(characterized - skeleton_arcs)
        raise ValueError(f"arcs differ from the skeleton: {len(missing)} not characterized "
                         f"(first {missing[:1]}), {len(extra)} not in the skeleton (first {extra[:1]})")
    for port, clock, check, transition in arcs:
        if check == "output_max" and (port, clock, "output_min", transition) not in arcs:
            raise ValueError(f"{port} {transition}: a late clock to output without an early one")
    clocks = {key[0] for key in arcs if key[2].startswith("tree")}
    # The clock tree paths are indexed by the transition at the clock ports, at which every arc was taken.
    clock_transitions = {index for key, points in arcs.items() if key[2].startswith("tree") for index in points}
    if len(clock_transitions) != 1 or any(len(arcs[key]) != 1 for key in arcs if key[2].startswith("tree")):
        raise ValueError(f"clock tree paths at {sorted(clock_transitions)} ps, not at one clock transition")
    clock_transition = clock_transitions.pop()
    if clocks != trees:
        raise ValueError(f"clock tree paths of {sorted(trees)} in the skeleton, characterized for {sorted(clocks)}")

    late_name = arguments.late.rsplit("/", 1)[-1]
    early_name = arguments.early.rsplit("/", 1)[-1]
    library = re.search(r"library \((\w+)\) \{", skeleton).group(1)
    for role, path, late in (("Late", arguments.late, True), ("Early", arguments.early, False)):
        delay = "output_max" if late else "output_min"

        # PIN BODIES
        text = skeleton
        for start, end, name in reversed(pins):
            body = text[start:end]
            kept = body
            while group := re.search(r"\n\s*timing\(\) \{", kept):
                kept = kept[:group.start()] + kept[block_end(kept, group.start()):]
            kept = kept[:kept.rindex("}")]
            groups = []
            for transition_rows in ("tree_min", "tree_max"):
                if name in clocks:
                    rise = arcs[(name, name, transition_rows, "rise")][clock_transition][0]
                    fall = arcs[(name, name, transition_rows, "fall")][clock_transition][0]
                    kind = "min_clock_tree_path" if transition_rows == "tree_min" else "max_clock_tree_path"
                    groups.append("      timing() {\n        timing_sense : positive_unate;\n"
                                  f"        timing_type : {kind};\n"
                                  + table("cell_rise", "scalar", [rise]) + table("cell_fall", "scalar", [fall])
                                  + "      }\n")
            for clock in sorted({key[1] for key in arcs if key[0] == name and not key[2].startswith("tree")}):
                for check in ("hold", "setup"):
                    tables = ""
                    for transition in ("rise", "fall"):
                        points = arcs.get((name, clock, check, transition))
                        if points:
                            tables += table(f"{transition}_constraint", "constrained_slew",
                                            [points[slew][0] + GUARD_PS for slew in slews])
                    if tables:
                        groups.append(f"      timing() {{\n        related_pin : \"{clock}\";\n"
                                      f"        timing_type : {check}_rising;\n{tables}      }}\n")
                tables = ""
                for transition in ("rise", "fall"):
                    points = arcs.get((name, clock, delay, transition))
                    if points:
                        guard = GUARD_PS if late else -GUARD_PS
                        tables += table(f"cell_{transition}", "output_load",
                                        [points[load][0] + guard for load in loads])
                        tables += table(f"{transition}_transition", "output_load",
                                        [points[load][1] for load in loads])
                if tables:
                    groups.append(f"      timing() {{\n        related_pin : \"{clock}\";\n"
                                  f"        timing_type : rising_edge;\n{tables}      }}\n")
            text = text[:start] + kept.rstrip(" ") + "".join(groups) + "    }" + text[end:]

        # SUPPLY PINS
        # write_timing_model gives VDD and VSS as signal inputs. They become supply pins, so that a top
        # netlist without supply connections links.
        voltage = re.search(r"nom_voltage\s*:\s*([0-9.]+);", text).group(1)
        maps = ""
        for net, kind in SUPPLIES:
            level = voltage if kind == "primary_power" else "0.0"
            maps += f"  voltage_map ({net}, {level});\n"
            pattern = rf'    pin\("{net}"\) \{{\n      direction : input;\n      capacitance : [0-9.]+;\n    \}}'
            replacement = f'    pg_pin("{net}") {{\n      voltage_name : {net};\n      pg_type : {kind};\n    }}'
            text, count = re.subn(pattern, replacement, text)
            if count != 1:
                raise ValueError(f"{arguments.skeleton} has no pin {net} to turn into a supply pin")
        text, count = re.subn(r"\n  nom_process", f"\n{maps}\n  nom_process", text, count=1)
        if count != 1:
            raise ValueError(f"{arguments.skeleton} has no nom_process")

        # TEMPLATES AND NAME
        templates = (f"  lu_table_template(constrained_slew) {{\n    variable_1 : constrained_pin_transition;\n"
                     f"    index_1(\"{values(slews)}\");\n  }}\n"
                     f"  lu_table_template(output_load) {{\n    variable_1 : total_output_net_capacitance;\n"
                     f"    index_1(\"{values(loads)}\");\n  }}\n")
        text, count = re.subn(r"  lu_table_template\(\w+\) \{\n(?:    .*\n)*?  \}\n", "", text)
        if count < 1:
            raise ValueError(f"{arguments.skeleton} has no table template")
        text = re.sub(r"\n  type \(", "\n" + templates + "  type (", text, count=1)
        name = library if late else f"{library}_early"
        text = text.replace(f"library ({library}) {{", f"library ({name}) {{", 1)
        note = NOTE.format(role=role, late=late_name, early=early_name,
                           clock_transition=f"{clock_transition:g}", guard=f"{GUARD_PS:g}")
        with open(path, "w") as handle:
            handle.write(HEADER + "\n" + note + "\n" + text)
        print(f"model: {path}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, AttributeError) as error:
        print(f"timing model: {error}")
        sys.exit(1)
