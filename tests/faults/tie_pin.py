#!/usr/bin/env python3
# Tie one cell pin to a constant

import argparse
import fnmatch
import os
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s+\((.*?)\);", re.MULTILINE | re.DOTALL)


def main():
    parser = argparse.ArgumentParser(description="Tie one pin of the first matching instance of a netlist to a constant.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cell", default="*", help="cell name pattern")
    parser.add_argument("--instance", default="*", help="instance name pattern")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--value", choices=["0", "1"], required=True)
    options = parser.parse_args()

    with open(options.netlist) as handle:
        text = handle.read()

    # Find the first instance that has the pin
    pin = re.compile(rf"\.{re.escape(options.pin)}\(\s*([^()]*?)\s*\)")
    for match in INSTANCE.finditer(text):
        cell, name, connections = match.groups()
        instance = name.lstrip("\\")
        if not (fnmatch.fnmatchcase(cell, options.cell) and fnmatch.fnmatchcase(instance, options.instance)):
            continue
        found = pin.search(connections)
        if found:
            break
    else:
        sys.exit(f"tie_pin: no {options.cell} instance {options.instance} with pin {options.pin} in {options.netlist}")

    # Replace the connection and write the netlist in place
    start = match.start(3) + found.start()
    end = match.start(3) + found.end()
    text = text[:start] + f".{options.pin}(1'b{options.value})" + text[end:]
    with open(options.netlist + ".new", "w") as handle:
        handle.write(text)
    os.replace(options.netlist + ".new", options.netlist)
    print(f"tie_pin: {options.pin} of {instance} ({cell}) tied to {options.value}, was {found.group(1)}")


if __name__ == "__main__":
    main()
