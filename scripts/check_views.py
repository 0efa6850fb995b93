#!/usr/bin/env python3
# Hand-off view check

import argparse
import csv
import re
import sys

# Allowed difference between a view and the block, in ps
# Setup and hold come from the same timer at the same corner and agree to the
# model's 0.01 ps rounding. Clock to output is read from a table between load
# points 0.55 and 5.76 fF, where linear interpolation costs up to 1.2 ps at SS.
# A view of another layout, corner or SPEF is off by tens of ps, and the hold
# uncertainty is 8 ps, so 3 ps clears the first and stays well inside the second.
TOLERANCE_PS = 3.0
FAULTS_SHOWN = 100

faults = []


def fault(text):
    faults.append(text)
    if len(faults) <= FAULTS_SHOWN:
        print(f"views: {text}")


# Read the outline, pins and routed metal layers of the DEF
def read_def(path):
    units = None
    die = None
    pins = {}
    layers = set()
    supply_layers = set()
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    points = [int(value) for value in re.findall(r"-?\d+", line)]
                    if len(points) != 4:
                        raise ValueError("the DEF outline is not a rectangle")
                    die = tuple(points)
                elif words[0] in ("PINS", "NETS", "SPECIALNETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "PINS":
                statement.extend(words)
                if words[-1] == ";":
                    name, pin = parse_def_pin(statement)
                    pins[name] = pin
                    statement = []
            else:
                for layer in re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(M\d+)", line):
                    layers.add(layer)
                    if section == "SPECIALNETS":
                        supply_layers.add(layer)
    if units is None or die is None or not pins or not supply_layers:
        raise ValueError(f"{path} has no units, outline, pins or supply wiring")
    for pin in pins.values():
        layers.update(shape[0] for shape in pin["shapes"])
    top_supply = max(supply_layers, key=lambda layer: int(layer[1:]))
    return units, die, pins, layers, top_supply


# Turn a pin shape by the DEF orientation
def orient(x, y, orientation):
    return {
        "N": (x, y), "W": (-y, x), "S": (-x, -y), "E": (y, -x),
        "FN": (-x, y), "FW": (-y, -x), "FS": (x, -y), "FE": (y, x),
    }[orientation]


# Read one pin statement of the DEF
def parse_def_pin(words):
    name = words[1]
    pin = {"direction": None, "use": "SIGNAL", "shapes": []}
    pending = []
    index = 2
    while index < len(words):
        word = words[index]
        if word == "DIRECTION":
            pin["direction"] = words[index + 1]
        elif word == "USE":
            pin["use"] = words[index + 1]
        elif word == "POLYGON":
            raise ValueError(f"pin {name} has a polygon, which the check does not read")
        elif word == "LAYER":
            numbers = []
            cursor = index + 2
            while len(numbers) < 4:
                if re.fullmatch(r"-?\d+", words[cursor]):
                    numbers.append(int(words[cursor]))
                cursor += 1
            pending.append((words[index + 1], numbers))
            index = cursor
            continue
        elif word in ("PLACED", "FIXED", "COVER"):
            x, y = int(words[index + 2]), int(words[index + 3])
            orientation = words[index + 5]
            for layer, (x0, y0, x1, y1) in pending:
                corners = [orient(x0, y0, orientation), orient(x1, y1, orientation)]
                xs = sorted(point[0] + x for point in corners)
                ys = sorted(point[1] + y for point in corners)
                pin["shapes"].append((layer, xs[0], ys[0], xs[1], ys[1]))
            pending = []
            index += 6
            continue
        index += 1
    if pending:
        raise ValueError(f"pin {name} has shapes that are not placed")
    return name, pin


# Read the macro of the LEF
def read_lef(path, units):
    size = None
    origin = (0.0, 0.0)
    pins = {}
    obstructions = set()
    pin = None
    in_obstruction = False
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            if keyword == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif keyword == "ORIGIN":
                origin = (float(words[1]), float(words[2]))
            elif keyword == "PIN":
                pin = {"direction": None, "use": "SIGNAL", "shapes": []}
                pins[words[1]] = pin
            elif keyword == "END" and pin is not None and len(words) > 1 and pins.get(words[1]) is pin:
                pin = None
            elif keyword == "OBS":
                in_obstruction = True
            elif keyword == "END" and in_obstruction and len(words) == 1:
                in_obstruction = False
            elif keyword == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif keyword == "USE" and pin is not None:
                pin["use"] = words[1]
            elif keyword == "LAYER":
                layer = words[1]
                if in_obstruction:
                    obstructions.add(layer)
            elif keyword == "RECT" and pin is not None:
                values = [round((float(value) + origin[position % 2]) * units) for position, value in enumerate(words[1:5])]
                pin["shapes"].append((layer, *values))
            elif keyword == "POLYGON" and pin is not None:
                raise ValueError("a LEF pin has a polygon, which the check does not read")
    if size is None or not pins:
        raise ValueError(f"{path} has no size or pins")
    return (round(size[0] * units), round(size[1] * units)), pins, obstructions


# Name the outline edges that a shape lies on
def sides(shape, width, height):
    layer, x0, y0, x1, y1 = shape
    found = []
    if x0 == 0:
        found.append("west")
    if x1 == width:
        found.append("east")
    if y0 == 0:
        found.append("south")
    if y1 == height:
        found.append("north")
    return "/".join(found) or "inside"


def describe(shape, width, height, units):
    layer, x0, y0, x1, y1 = shape
    return f"{layer} {sides(shape, width, height)} ({x0 / units:g}, {y0 / units:g}) to ({x1 / units:g}, {y1 / units:g})"


# Compare the abstract with the layout
def check_lef(lef_path, def_path):
    units, die, layout_pins, used_layers, top_supply = read_def(def_path)
    size, view_pins, obstructions = read_lef(lef_path, units)
    width, height = die[2] - die[0], die[3] - die[1]
    print(f"views: layout outline {width / units:g} x {height / units:g} um, {len(layout_pins)} pins")
    if size != (width, height):
        fault(f"LEF size {size[0] / units:g} x {size[1] / units:g} um, layout {width / units:g} x {height / units:g} um")
    offset = (die[0], die[1])
    for name, pin in sorted(layout_pins.items()):
        shapes = sorted((layer, x0 - offset[0], y0 - offset[1], x1 - offset[0], y1 - offset[1])
                        for layer, x0, y0, x1, y1 in pin["shapes"])
        if pin["use"] == "SIGNAL":
            for shape in shapes:
                if sides(shape, width, height) == "inside":
                    fault(f"pin {name} lies inside the outline in the layout: {describe(shape, width, height, units)}")
        if name not in view_pins:
            fault(f"pin {name} is missing from the LEF")
            continue
        view = view_pins[name]
        if view["direction"] != pin["direction"] or view["use"] != pin["use"]:
            fault(f"pin {name} is {view['direction']} {view['use']} in the LEF, {pin['direction']} {pin['use']} in the layout")
        view_shapes = sorted(view["shapes"])
        if view_shapes != shapes:
            moved = [describe(shape, width, height, units) for shape in view_shapes if shape not in shapes]
            missing = [describe(shape, width, height, units) for shape in shapes if shape not in view_shapes]
            fault(f"pin {name} differs: LEF has {'; '.join(moved) or 'nothing more'}, layout has {'; '.join(missing) or 'nothing more'}")
    for name in sorted(set(view_pins) - set(layout_pins)):
        fault(f"pin {name} is in the LEF but not in the layout")
    for layer in sorted(used_layers - obstructions):
        fault(f"layer {layer} is used in the layout but has no obstruction in the LEF")
    # Find the supply pins on the top layer of the grid
    for name, pin in sorted(view_pins.items()):
        if pin["use"] in ("POWER", "GROUND") and top_supply not in {shape[0] for shape in pin["shapes"]}:
            fault(f"supply pin {name} has no shape on {top_supply}, the top layer of the grid")
    supplies = [name for name, pin in view_pins.items() if pin["use"] in ("POWER", "GROUND")]
    if len(supplies) < 2:
        fault(f"the LEF has {len(supplies)} supply pins")
    print(f"views: LEF pins compared, supplies {', '.join(sorted(supplies))} on {top_supply}, "
          f"obstructions on {', '.join(sorted(obstructions & used_layers, key=lambda layer: int(layer[1:])))}")
    return layout_pins


# Split Liberty text into tokens
def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)


# Read Liberty into nested groups of (kind, arguments, attributes, groups)
def read_liberty(path):
    with open(path) as handle:
        tokens = liberty_tokens(handle.read())
    position = 0

    def group(kind, arguments):
        nonlocal position
        attributes = {}
        groups = []
        while True:
            token = tokens[position]
            if token == "}":
                position += 1
                return (kind, arguments, attributes, groups)
            name = token
            position += 1
            if tokens[position] == ":":
                end = tokens.index(";", position)
                attributes[name] = " ".join(tokens[position + 1:end]).strip('"')
                position = end + 1
            elif tokens[position] == "(":
                end = tokens.index(")", position)
                values = [value.strip('"') for value in tokens[position + 1:end] if value != ","]
                position = end + 1
                if tokens[position] == "{":
                    position += 1
                    groups.append(group(name, values))
                else:
                    attributes[name] = values
                    if tokens[position] == ";":
                        position += 1
            else:
                raise ValueError(f"{path}: unexpected '{tokens[position]}' after {name}")

    if tokens[0] != "library":
        raise ValueError(f"{path} is not a Liberty library")
    end = tokens.index("{")
    position = end + 1
    return group("library", [value.strip('"') for value in tokens[2:end - 1]])


def numbers(values):
    return [float(item) for value in values for item in value.split(",") if item.strip()]


# Interpolate a table at a point, linearly and beyond its ends too
def lookup(table, templates, point):
    kind, arguments, attributes, groups = table
    template = templates.get(arguments[0], {})
    axes = []
    for number in (1, 2):
        variable = template.get(f"variable_{number}")
        if variable is None:
            continue
        index = numbers(attributes.get(f"index_{number}", template.get(f"index_{number}", [])))
        axes.append((point[variable], index))
    rows = [numbers([value]) for value in attributes["values"]]
    if not axes:
        return rows[0][0]

    def along(value, index):
        if len(index) == 1:
            return 0, 0, 0.0
        upper = next((number for number, item in enumerate(index) if item >= value), len(index) - 1)
        upper = min(max(upper, 1), len(index) - 1)
        lower = upper - 1
        return lower, upper, (value - index[lower]) / (index[upper] - index[lower])

    if len(axes) == 1:
        line = rows[0] if len(rows) == 1 else [row[0] for row in rows]
        lower, upper, fraction = along(*axes[0])
        return line[lower] + fraction * (line[upper] - line[lower])
    row_lower, row_upper, row_fraction = along(*axes[0])
    column_lower, column_upper, column_fraction = along(*axes[1])

    def at(row):
        return rows[row][column_lower] + column_fraction * (rows[row][column_upper] - rows[row][column_lower])

    return at(row_lower) + row_fraction * (at(row_upper) - at(row_lower))


TIMING_KINDS = {"setup_rising": "setup", "hold_rising": "hold"}
TABLES = {
    ("setup", "rise"): "rise_constraint", ("setup", "fall"): "fall_constraint",
    ("hold", "rise"): "rise_constraint", ("hold", "fall"): "fall_constraint",
    ("late", "rise"): "cell_rise", ("late", "fall"): "cell_fall",
    ("early", "rise"): "cell_rise", ("early", "fall"): "cell_fall",
}
KIND_GROUPS = {"setup": "setup", "hold": "hold", "late": "clock to output", "early": "clock to output"}
CLOCK_ARCS = {"min_pulse_width", "minimum_period", "max_clock_tree_path", "min_clock_tree_path"}


# Compare one Liberty model with the block timed at its corner
def check_liberty(corner, lib_path, timing_path, layout_pins):
    library = read_liberty(lib_path)
    templates = {}
    cells = []
    for kind, arguments, attributes, groups in library[3]:
        if kind == "lu_table_template":
            templates[arguments[0]] = attributes
        elif kind == "cell":
            cells.append((arguments[0], attributes, groups))
    if library[1] != [f"stlb_{corner}"]:
        fault(f"{corner}: the Liberty library is named {' '.join(library[1])}, not stlb_{corner}")
    if len(cells) != 1 or cells[0][0] != "stlb":
        fault(f"{corner}: the Liberty file holds {[cell[0] for cell in cells]}, not the one cell stlb")
        return
    pins = {}
    for kind, arguments, attributes, groups in cells[0][2]:
        if kind == "pin":
            pins[arguments[0]] = (attributes, groups)
        elif kind == "bus":
            for member in groups:
                if member[0] == "pin":
                    pins[member[1][0]] = ({"direction": attributes.get("direction", ""), **member[2]}, member[3])

    # Match the ports of the layout
    for name, pin in layout_pins.items():
        if pin["use"] != "SIGNAL":
            continue
        if name not in pins:
            fault(f"{corner}: port {name} is missing from the Liberty file")
        elif pins[name][0].get("direction", "").upper() != pin["direction"]:
            fault(f"{corner}: port {name} is {pins[name][0].get('direction')} in the Liberty file, {pin['direction']} in the layout")

    # Gather the view's arcs by kind, port, clock and edge
    arcs = {}
    for name, (attributes, groups) in pins.items():
        for kind, arguments, timing, tables in groups:
            if kind != "timing":
                continue
            timing_type = timing.get("timing_type", "combinational")
            clock = timing.get("related_pin", "")
            if timing_type in CLOCK_ARCS:
                continue
            if timing_type == "rising_edge":
                arc_kind = "early" if "sdf_cond" in timing else "late"
            elif timing_type in TIMING_KINDS:
                arc_kind = TIMING_KINDS[timing_type]
            else:
                fault(f"{corner}: {timing_type} arc of {name} from {clock} is not compared")
                continue
            for edge in ("rise", "fall"):
                table = next((group for group in tables if group[0] == TABLES[(arc_kind, edge)]), None)
                if table is None:
                    continue
                key = (arc_kind, name, clock, edge)
                if key in arcs:
                    fault(f"{corner}: {arc_kind} {name} {clock} {edge} stands twice in the Liberty file")
                arcs[key] = (table, float(attributes.get("capacitance", 0.0)))

    # Keep the binding path of each kind, port, clock and edge
    # A port can reach several path groups of one clock, such as registers and
    # clock gates, and the model holds the worst of them.
    with open(timing_path) as handle:
        rows = list(csv.DictReader(handle))
    if not rows:
        raise ValueError(f"{timing_path} holds no timing")
    binding = {}
    for row in rows:
        key = (row["kind"], row["port"], row["clock"], row["edge"])
        value = float(row["value_ps"])
        if key in binding:
            kept = float(binding[key]["value_ps"])
            if (value < kept) if row["kind"] == "early" else (value > kept):
                binding[key] = row
        else:
            binding[key] = row

    # Compare with the block timing
    worst = (0.0, None)
    compared = 0
    by_kind = {}
    for key, row in sorted(binding.items()):
        label = f"{corner}: {' '.join(key)}"
        if key not in arcs:
            fault(f"{label}: the block has a path, the Liberty file no arc")
            continue
        table, pin_capacitance = arcs[key]
        clock_slew = float(row["clock_slew_ps"])
        point = {
            "related_pin_transition": clock_slew,
            "input_net_transition": clock_slew,
            "constrained_pin_transition": float(row["data_slew_ps"] or 0.0),
            "total_output_net_capacitance": float(row["load_ff"] or 0.0) + pin_capacitance,
        }
        view = lookup(table, templates, point)
        block = float(row["value_ps"])
        difference = view - block
        compared += 1
        if abs(difference) > abs(worst[0]):
            worst = (difference, label)
        group = by_kind.setdefault(KIND_GROUPS[key[0]], [0, 0.0, None])
        group[0] += 1
        if group[2] is None or abs(difference) > abs(group[1]):
            group[1:] = [difference, " ".join(key[1:])]
        if abs(difference) > TOLERANCE_PS:
            pessimistic = difference < 0 if key[0] == "early" else difference > 0
            fault(f"{label}: Liberty {view:.2f} ps, block {block:.2f} ps, off by {difference:+.2f} ps "
                  f"({'pessimistic' if pessimistic else 'optimistic'})")
    for key in sorted(set(arcs) - set(binding)):
        fault(f"{corner}: {' '.join(key)}: the Liberty file has an arc, the block no path")
    for group, (count, difference, where) in sorted(by_kind.items()):
        print(f"views: {corner} {group}: {count} values, worst difference {difference:+.2f} ps ({where})")
    print(f"views: {corner} {compared} values compared, worst difference {worst[0]:+.2f} ps ({worst[1]})")


def main():
    parser = argparse.ArgumentParser(description="Compare the hand-off views with the routed block.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--liberty", nargs="+", default=[], metavar="CORNER=FILE")
    parser.add_argument("--timing", nargs="+", default=[], metavar="CORNER=CSV")
    options = parser.parse_args()
    liberty = dict(item.split("=", 1) for item in options.liberty)
    timing = dict(item.split("=", 1) for item in options.timing)
    if not liberty or set(liberty) != set(timing):
        print(f"views: Liberty corners {sorted(liberty)} and timed corners {sorted(timing)} differ: FAIL")
        return 1

    print(f"views: reading {options.def_file} and {options.lef}")
    layout_pins = check_lef(options.lef, options.def_file)
    for corner in sorted(liberty):
        print(f"views: reading {liberty[corner]}")
        check_liberty(corner, liberty[corner], timing[corner], layout_pins)

    if faults:
        if len(faults) > FAULTS_SHOWN:
            print(f"views: {len(faults) - FAULTS_SHOWN} more faults not shown")
        print(f"views: {len(faults)} faults within a tolerance of {TOLERANCE_PS:g} ps: FAIL")
        return 1
    print(f"views: LEF and {len(liberty)} Liberty files agree with the block within {TOLERANCE_PS:g} ps: PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"views: {error}: FAIL")
        sys.exit(1)
