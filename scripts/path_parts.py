#!/usr/bin/env python3
"""Split a timing path report into launch, logic, wire and setup."""

import re
import sys

PIN = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)\s*$")


def parts(text):
    launch = logic = wire = setup = 0.0
    cells = 0
    in_data = False
    started = False
    seen_launch = False
    for line in text.splitlines():
        if "data arrival time" in line:
            in_data = False
            continue
        if re.search(r"\bStartpoint:", line):
            in_data = True
            started = False
            seen_launch = False
            continue
        if "library setup time" in line or "output external delay" in line:
            setup += -float(line.split()[0])
            continue
        if "library hold time" in line:
            setup += float(line.split()[0])
            continue
        if not in_data:
            continue
        if "input external delay" in line:
            launch += float(line.split()[0])
            seen_launch = True
            continue
        match = PIN.match(line)
        if not match:
            continue
        delay = float(match.group(1))
        pin = match.group(3)
        cell = match.group(4)
        started = True
        if cell == "in":
            wire += delay
            continue
        if cell == "out":
            wire += delay
            continue
        name = pin.rsplit("/", 1)[-1]
        output = name in ("Y", "QN", "Q", "CON", "SN") or name.startswith("rd_out") or name.startswith("Q")
        if not seen_launch:
            if output:
                launch += delay
                seen_launch = True
            continue
        if output:
            logic += delay
            cells += 1
        else:
            wire += delay
    if not started:
        raise SystemExit("path_parts: no path in the report")
    return launch, logic, wire, setup, cells


def main():
    with open(sys.argv[1]) as handle:
        launch, logic, wire, setup, cells = parts(handle.read())
    print("%8.1f %8.1f %8.1f %8.1f %5d" % (launch, logic, wire, setup, cells))


if __name__ == "__main__":
    main()
