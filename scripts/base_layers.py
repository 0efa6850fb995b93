#!/usr/bin/env python3
# Base layers of an ECO layout against its base

import argparse
import re
import sys
import xml.etree.ElementTree as tree

import klayout.db as kdb

# Masks that a metal-only change may redraw: M1 to M9 and the vias above M1
METAL = re.compile(r"^(M[1-9]|V[1-9])$")


def fail(message):
    print(f"base_layers: {message}: FAIL")
    sys.exit(1)


# Name each GDS layer from the kit's layer properties
def layer_names(properties):
    names = {}
    for entry in tree.parse(properties).getroot().iter("properties"):
        text = entry.findtext("name") or ""
        found = re.match(r"^\s*(\d+)\s*/\s*(\d+)\s+(\S+)", text)
        if found:
            names[(int(found.group(1)), int(found.group(2)))] = found.group(3)
    if not names:
        fail(f"no layer names in {properties}")
    return names


def read_layout(path):
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path} ({error})")
    if layout.top_cells() is None or len(layout.top_cells()) != 1:
        fail(f"{path} has no single top cell")
    return layout


def main():
    parser = argparse.ArgumentParser(description="Compare the base layers of two GDS files")
    parser.add_argument("--base", required=True, help="GDS of the base layout")
    parser.add_argument("--changed", required=True, help="GDS of the ECO layout")
    parser.add_argument("--layers", required=True, help="layer properties file of the kit")
    args = parser.parse_args()
    names = layer_names(args.layers)

    # Read both layouts into one store, so that equal cells compare hierarchically
    print(f"base_layers: reading {args.base} and {args.changed}")
    base = read_layout(args.base)
    changed = read_layout(args.changed)
    store = kdb.DeepShapeStore()

    # XOR every layer that either layout draws
    keys = set()
    for layout in (base, changed):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))
    base_differs = []
    metal_differs = []
    for key in sorted(keys):
        regions = []
        for layout in (base, changed):
            index = layout.find_layer(key[0], key[1])
            if index is None:
                regions.append(kdb.Region())
            else:
                regions.append(kdb.Region(layout.top_cell().begin_shapes_rec(index), store))
        difference = (regions[0] ^ regions[1]).count()
        name = names.get(key, "unnamed")
        label = f"{key[0]}/{key[1]} {name}"
        if difference == 0:
            continue
        if METAL.match(name):
            metal_differs.append(label)
            print(f"base_layers: {label} redrawn, {difference} polygons differ")
        else:
            base_differs.append(label)
            print(f"base_layers: {label} is a base layer and differs in {difference} polygons")

    print(f"base_layers: {len(keys)} layers compared, metal and via layers redrawn: "
          f"{', '.join(metal_differs) if metal_differs else 'none'}")
    if base_differs:
        fail(f"{len(base_differs)} base layers differ")
    print("base_layers: every base layer is unchanged: PASS")


if __name__ == "__main__":
    main()
