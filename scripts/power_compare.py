#!/usr/bin/env python3
# Power tables of two runs side by side

import argparse
import csv
import os
import re
import sys
import tomllib

# Registers that a later RTL renamed or split, by their new name
RENAMED = [
    (re.compile(r"^u_regs/count\[\]\.count_(low|high)_q\[\]$"), "u_regs/counter_q[]"),
]


def fail(message):
    print(f"power_compare: {message}: FAIL")
    sys.exit(1)


def read_table(folder, name, key):
    path = os.path.join(folder, name)
    if not os.path.isfile(path):
        fail(f"missing {path}")
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle))
    if not rows or key not in rows[0]:
        fail(f"{path} has no column {key}")
    return rows


def group_name(name):
    for pattern, old in RENAMED:
        if pattern.match(name):
            return old
    # Take generate blocks out of the name, and count each array once
    name = re.sub(r"\w+\[\]\.", "", name)
    return re.sub(r"(\[\])+", "[]", name)


def classes(folder):
    rows = read_table(folder, "classes.csv", "class")
    return {row["class"]: row for row in rows}


def groups(folder):
    table = {}
    for row in read_table(folder, "groups.csv", "group"):
        name = group_name(row["group"])
        entry = table.setdefault(name, {"flops": 0, "power": 0.0, "clocked": []})
        entry["flops"] += int(row["flops"])
        entry["power"] += float(row["flop_power_mw"])
        if row["clocked_share"]:
            entry["clocked"].append((int(row["flops"]), float(row["clocked_share"])))
    for entry in table.values():
        weight = sum(flops for flops, share in entry["clocked"])
        entry["share"] = sum(flops * share for flops, share in entry["clocked"]) / weight if weight else None
    return table


def fixed_macro_mw(limits, instances):
    # Sum the fixed figure of each macro instance, which the sign-off power check adds
    with open(limits, "rb") as handle:
        figures = tomllib.load(handle).get("power", {}).get("macro_mw", {})
    if not figures:
        fail(f"no [power] macro_mw in {limits}")
    total = 0.0
    found = 0
    if not os.path.isfile(instances):
        fail(f"missing {instances}")
    with open(instances, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows or "cell" not in rows[0]:
        fail(f"{instances} has no column cell")
    for row in rows:
        if row["cell"] in figures:
            total += float(figures[row["cell"]])
            found += 1
    if not found:
        fail(f"no macro of {limits} in {instances}")
    return total


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Power tables of two runs side by side")
    parser.add_argument("--before", required=True, help="tables folder of power_groups.py, first run")
    parser.add_argument("--after", required=True, help="tables folder of the second run")
    parser.add_argument("--names", default="before,after", help="column names of the two runs")
    parser.add_argument("--top", type=int, default=15, help="groups to list")
    parser.add_argument("--limits", help="limits file whose [power] macro_mw the sign-off power check adds")
    parser.add_argument("--instances", help="power/instances.tsv of a sign-off run, for the macro instances")
    args = parser.parse_args()
    first, second = args.names.split(",")

    # Compare the classes
    before = classes(args.before)
    after = classes(args.after)
    rows = []
    labels = {"macros": "macros, Liberty views", "all": "all, Liberty views"}
    for name in list(before) + [name for name in after if name not in before]:
        old = float(before[name]["total_mw"]) if name in before else 0.0
        new = float(after[name]["total_mw"]) if name in after else 0.0
        rows.append([labels.get(name, name), f"{old:.3f}", f"{new:.3f}", f"{new - old:+.3f}"])

    # Add the sign-off figures, which carry the fixed macro power as well
    if args.limits:
        if not args.instances:
            fail("--limits needs --instances")
        fixed = fixed_macro_mw(args.limits, args.instances)
        for name, label in (("macros", "macros, sign-off"), ("all", "all, sign-off")):
            old = float(before[name]["total_mw"]) + fixed
            new = float(after[name]["total_mw"]) + fixed
            rows.append([label, f"{old:.3f}", f"{new:.3f}", f"{new - old:+.3f}"])
    print(rst_table(["Class", f"{first} (mW)", f"{second} (mW)", "Change (mW)"], rows))
    print()
    if args.limits:
        print(f"The Liberty rows count what the macros' typical views give at the workload. The sign-off rows add "
              f"the fixed macro power of the specification ({fixed:.1f} mW in all, from [power] macro_mw of "
              f"{os.path.basename(args.limits)}), which the sign-off power check adds to each macro instance "
              f"for the IR drop.")
        print()

    # Compare the register groups that drew most before
    before = groups(args.before)
    after = groups(args.after)
    rows = []
    for name in sorted(before, key=lambda name: -before[name]["power"])[:args.top]:
        old = before[name]
        new = after.get(name)
        if new is None:
            fail(f"group {name} of {args.before} is missing from {args.after}")
        share = lambda entry: "n/a" if entry["share"] is None else f"{entry['share']:.3f}"
        rows.append([name, old["flops"], f"{old['power']:.3f}", f"{new['power']:.3f}", share(old), share(new)])
    print(rst_table(["Register group", "Flops", f"{first} (mW)", f"{second} (mW)", f"Clocked {first}",
                     f"Clocked {second}"], rows))


if __name__ == "__main__":
    main()
