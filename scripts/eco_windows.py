#!/usr/bin/env python3
# DRC windows of a metal ECO

import argparse
import sys
from pathlib import Path

from drc_windows import Grid, InputError, read_die

SECTIONS = ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS")
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
# Grow each changed shape by this much before it is placed on the grid. It covers
# half a wire, a via pad and the spacing of M1 to M7, so a change beside a window
# edge also counts for the window across it.
HALO_UM = 0.2


# Split a DEF into the statements of its sections
def read_def(path):
    print(f"eco_windows: reading {path}", flush=True)
    sections = {name: {} for name in SECTIONS}
    declared = {}
    units = None
    current = None
    statement = []
    ended = False
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"{path}: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if current is None:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] in SECTIONS and len(words) == 3 and words[2] == ";":
                    current = words[0]
                    declared[current] = int(words[1])
                elif words == ["END", "DESIGN"]:
                    ended = True
                continue
            if words == ["END", current]:
                if statement:
                    raise InputError(f"{path}:{number}: {current} ends inside a statement")
                current = None
                continue

            # Gather one statement up to its semicolon
            if not statement and words[0] != "-":
                raise InputError(f"{path}:{number}: cannot read '{line.strip()}' in {current}")
            statement.append(line.strip())
            if words[-1] == ";":
                name = statement[0].split()[1]
                if name in sections[current]:
                    raise InputError(f"{path}:{number}: {current} {name} given twice")
                sections[current][name] = " ".join(statement)
                statement = []

    if units is None:
        raise InputError(f"{path}: no UNITS DISTANCE MICRONS")
    if not ended or current is not None:
        raise InputError(f"{path}: ends before END DESIGN, so it is cut short")
    for name in ("COMPONENTS", "NETS"):
        if name not in declared:
            raise InputError(f"{path}: no {name} section")
    for name, count in declared.items():
        if len(sections[name]) != count:
            raise InputError(f"{path}: {name} declares {count} statements and holds {len(sections[name])}")
    print(f"eco_windows:   {len(sections['COMPONENTS'])} components, {len(sections['NETS'])} nets", flush=True)
    return units, sections


# Read the cell sizes and via names of the LEF files
def read_lef(paths):
    sizes = {}
    vias = set()
    for path in paths:
        macro = None
        try:
            with open(path) as handle:
                for line in handle:
                    words = line.split()
                    if words[:1] == ["MACRO"] and len(words) > 1:
                        macro = words[1]
                    elif words[:1] == ["VIA"] and len(words) > 1:
                        vias.add(words[1])
                    elif words[:1] in (["SITE"], ["END"]):
                        macro = None
                    elif words[:1] == ["SIZE"] and macro is not None:
                        try:
                            sizes[macro] = (float(words[1]), float(words[3]))
                        except (IndexError, ValueError):
                            raise InputError(f"{path}: cannot read the size of {macro}")
        except OSError as error:
            raise InputError(f"{path}: {error}")
    if not sizes:
        raise InputError("no cell sizes in the LEF files")
    return sizes, vias


# Split a net statement into its pins and its routing
def split_net(text):
    words = text.split()
    pins = set()
    index = 2
    while index < len(words) and words[index] == "(":
        close = words.index(")", index)
        pins.add(tuple(words[index + 1:close]))
        index = close + 1
    routing = []
    wiring = False
    for position in range(index, len(words)):
        word = words[position]
        if word == "+":
            wiring = words[position + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD")
        elif wiring:
            routing.append("ROUTED" if word in ("FIXED", "COVER", "NOSHIELD") else word)
    if routing and routing[-1] == ";":
        routing.pop()
    return pins, routing


# List the shapes of a routing as layer or via, box in DEF units
def routing_shapes(words, vias, where):
    shapes = set()
    paths = []
    for word in words:
        if word in ("ROUTED", "NEW"):
            paths.append([])
        elif paths:
            paths[-1].append(word)
    for path in paths:
        if not path:
            raise InputError(f"{where}: empty routing path")
        layer = path[0]
        point = None
        index = 1
        try:
            while index < len(path):
                word = path[index]
                if word == "(":
                    close = path.index(")", index)
                    values = path[index + 1:close]
                    x = point[0] if values[0] == "*" else int(values[0])
                    y = point[1] if values[1] == "*" else int(values[1])
                    extension = values[2] if len(values) > 2 else None
                    if point is not None:
                        box = (min(point[0], x), min(point[1], y), max(point[0], x), max(point[1], y))
                        shapes.add((layer, box, extension))
                    point = (x, y)
                    index = close + 1
                elif word == "RECT":
                    dx0, dy0, dx1, dy1 = (int(value) for value in path[index + 2:index + 6])
                    shapes.add((layer, (point[0] + dx0, point[1] + dy0, point[0] + dx1, point[1] + dy1), "RECT"))
                    index += 7
                elif word in ("MASK", "STYLE", "TAPERRULE", "SHAPE"):
                    index += 2
                elif word in ("TAPER", "VIRTUAL") or word in ORIENTS:
                    index += 1
                elif word in vias:
                    shapes.add((word, (point[0], point[1], point[0], point[1]), "VIA"))
                    index += 1
                else:
                    raise InputError(f"{where}: '{word}' is neither a keyword nor a via of the LEF or DEF")
        except (ValueError, IndexError, TypeError):
            raise InputError(f"{where}: cannot read the routing path '{' '.join(path)}'")
    return shapes


# Find the box of a placed component in DEF units
def component_box(text, sizes, units, where):
    words = text.split()
    master = words[2]
    if master not in sizes:
        raise InputError(f"{where}: no LEF size for {master}")
    for keyword in ("PLACED", "FIXED", "COVER"):
        if keyword in words[3:]:
            index = words.index(keyword, 3)
            break
    else:
        return None
    try:
        x, y = int(words[index + 2]), int(words[index + 3])
        orient = words[index + 5]
    except (ValueError, IndexError):
        raise InputError(f"{where}: cannot read the placement of {words[1]}")
    width, height = (round(value * units) for value in sizes[master])
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


# List the windows that a box touches
def windows_of(box, grid, units, halo):
    x0, y0, x1, y1 = (value / units for value in box)
    column0, row0 = grid.locate(x0 - halo, y0 - halo)
    column1, row1 = grid.locate(x1 + halo, y1 + halo)
    return {(column, row) for column in range(column0, column1 + 1) for row in range(row0, row1 + 1)}


def main():
    parser = argparse.ArgumentParser(description="DRC windows that hold the changes of a metal ECO")
    parser.add_argument("--base", type=Path, required=True, help="DEF of the base layout")
    parser.add_argument("--eco", type=Path, required=True, help="DEF of the ECO layout")
    parser.add_argument("--lef", type=Path, nargs="+", required=True,
                        help="technology and cell LEF files, for the vias and cell sizes")
    parser.add_argument("--pitch", type=float, default=10.0, help="largest window side in um")
    parser.add_argument("--halo", type=float, default=HALO_UM, help="growth of each changed shape in um")
    parser.add_argument("--out", type=Path, help="write the windows to this file, one column,row a line")
    args = parser.parse_args()

    try:
        # Read both layouts on the ECO's grid
        die = read_die(args.eco)
        if read_die(args.base) != die:
            raise InputError(f"{args.base}: the die differs from that of {args.eco}")
        grid = Grid(die, args.pitch)
        print(f"eco_windows: die {grid.columns} x {grid.rows} = {grid.count()} windows of "
              f"{grid.width:.4f} x {grid.height:.4f} um", flush=True)
        sizes, lef_vias = read_lef(args.lef)
        base_units, base = read_def(args.base)
        units, eco = read_def(args.eco)
        if base_units != units:
            raise InputError(f"{args.base}: {base_units} DEF units per um against {units}")

        # Treat a via whose definition changed as a changed shape of every net using it
        vias = lef_vias | base["VIAS"].keys() | eco["VIAS"].keys()
        changed_vias = {name for name in base["VIAS"].keys() | eco["VIAS"].keys()
                        if base["VIAS"].get(name) != eco["VIAS"].get(name)}
        for section in ("PINS", "SPECIALNETS"):
            differing = [name for name in base[section].keys() | eco[section].keys()
                         if base[section].get(name) != eco[section].get(name)]
            if differing:
                raise InputError(f"{args.eco}: {section} differ from the base ({', '.join(sorted(differing)[:5])}), "
                                 "and only signal nets and cells are placed on the grid")

        # Compare the nets
        windows = {}
        changed_nets = []
        moved_pins = set()
        for name in sorted(base["NETS"].keys() | eco["NETS"].keys()):
            before = base["NETS"].get(name)
            after = eco["NETS"].get(name)
            if before == after and not (changed_vias and changed_vias & set(after.split())):
                continue
            pins_before, routing_before = split_net(before) if before else (set(), [])
            pins_after, routing_after = split_net(after) if after else (set(), [])
            shapes_before = routing_shapes(routing_before, vias, f"{args.base}: net {name}")
            shapes_after = routing_shapes(routing_after, vias, f"{args.eco}: net {name}")
            changed = shapes_before ^ shapes_after
            changed |= {shape for shape in shapes_after if shape[0] in changed_vias}
            moved_pins |= {pin[0] for pin in pins_before ^ pins_after if pin[0] != "PIN"}
            if not changed and pins_before == pins_after:
                continue
            changed_nets.append(name)
            for _, box, _ in changed:
                for window in windows_of(box, grid, units, args.halo):
                    windows.setdefault(window, set()).add(f"net {name}")
        print(f"eco_windows: changed nets: {len(changed_nets)}", flush=True)

        # Compare the components, placement and connections
        changed_cells = []
        for name in sorted(base["COMPONENTS"].keys() | eco["COMPONENTS"].keys()):
            before = base["COMPONENTS"].get(name)
            after = eco["COMPONENTS"].get(name)
            if before == after and name not in moved_pins:
                continue
            changed_cells.append(name)
            for text, where in ((before, args.base), (after, args.eco)):
                if text is None:
                    continue
                box = component_box(text, sizes, units, f"{where}: component {name}")
                if box is None:
                    raise InputError(f"{where}: component {name} is not placed")
                for window in windows_of(box, grid, units, args.halo):
                    windows.setdefault(window, set()).add(f"cell {name}")
        added = sum(name not in base["COMPONENTS"] for name in changed_cells)
        removed = sum(name not in eco["COMPONENTS"] for name in changed_cells)
        print(f"eco_windows: changed cells: {len(changed_cells)} ({added} added, {removed} removed, "
              f"{len(changed_cells) - added - removed} placed or connected anew)", flush=True)
        if not windows:
            raise InputError(f"{args.eco}: no change against {args.base}")
    except InputError as error:
        print(f"eco_windows: FAIL: {error}", file=sys.stderr)
        return 1

    # List the windows
    print(f"eco_windows: windows with changes: {len(windows)} of {grid.count()}")
    for window in sorted(windows):
        nets = sum(item.startswith("net ") for item in windows[window])
        cells = len(windows[window]) - nets
        print(f"{window[0]},{window[1]}  {grid.label(window).split(' ', 1)[1]}  {nets} nets, {cells} cells")
    if args.out:
        args.out.parent.mkdir(parents=True, exist_ok=True)
        args.out.write_text("".join(f"{column},{row}\n" for column, row in sorted(windows)))
        print(f"eco_windows: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
