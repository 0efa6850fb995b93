#!/usr/bin/env python3
# Macro reads whose data is not used

import argparse
import re
import sys

# Macro wrappers, and the valid bits that mask each read in the next stage
MACROS = [
    ("u_array.u_way0", "u_array", "set_valid", [0]),
    ("u_array.u_way1", "u_array", "set_valid", [1]),
    ("u_array.u_way2", "u_array", "set_valid", [2]),
    ("u_array.u_way3", "u_array", "set_valid", [3]),
    ("u_pfbuf.u_bank0", "u_pfbuf", "set_valid", [0, 1]),
    ("u_pfbuf.u_bank1", "u_pfbuf", "set_valid", [2, 3]),
    ("u_predictor.u_table", None, None, None),
]


def fail(message):
    print(f"macro_reads: {message}: FAIL")
    sys.exit(1)


def window(log):
    figures = {}
    for line in open(log):
        match = re.match(r"FIGURE (workload_start_ns|workload_end_ns) (\S+)", line)
        if match:
            figures[match.group(1)] = float(match.group(2))
    if len(figures) != 2:
        fail(f"{log} holds no workload window")
    return figures["workload_start_ns"], figures["workload_end_ns"]


def main():
    parser = argparse.ArgumentParser(description="Macro reads whose data is not used")
    parser.add_argument("--vcd", required=True, help="RTL dump of the workload run")
    parser.add_argument("--sim-log", required=True, help="log of that run, for the workload window")
    parser.add_argument("--scope", default="stlb_tb.dut")
    args = parser.parse_args()
    start_ns, end_ns = window(args.sim_log)
    print(f"macro_reads: window {start_ns:.1f} to {end_ns:.1f} ns")

    # Find the signals in the header
    wanted = {f"{args.scope}.clk": "clk"}
    for macro, unit, valid, ways in MACROS:
        wanted[f"{args.scope}.{macro}.chip_enable"] = (macro, "enable")
        wanted[f"{args.scope}.{macro}.write_enable"] = (macro, "write")
        if unit:
            wanted[f"{args.scope}.{unit}.{valid}"] = (unit, "valid")
            wanted[f"{args.scope}.{unit}.s1_read"] = (unit, "lookup")
    codes = {}
    scope = []
    handle = open(args.vcd)
    timescale_ps = None
    for line in handle:
        words = line.split()
        if line.startswith("$timescale"):
            text = line if "$end" in line else line + next(handle)
            match = re.search(r"(\d+)\s*(ps|ns)", text)
            timescale_ps = int(match.group(1)) * (1000 if match.group(2) == "ns" else 1)
        elif words[:1] == ["$scope"]:
            scope.append(words[2])
        elif words[:1] == ["$upscope"]:
            scope.pop()
        elif words[:1] == ["$var"]:
            name = ".".join(scope + [words[4]])
            if name in wanted:
                codes.setdefault(words[3], []).append(wanted[name])
        elif words[:1] == ["$enddefinitions"]:
            break
    found = {key for keys in codes.values() for key in keys}
    missing = [name for name, key in wanted.items() if key not in found]
    if missing or timescale_ps is None:
        fail(f"signals missing from {args.vcd}: {', '.join(missing) or 'timescale'}")

    # Count reads at each rising clock edge in the window
    values = {}
    settled = {}
    counts = {macro: {"reads": 0, "masked": 0} for macro, *rest in MACROS}
    cycles = 0
    time_ps = 0
    for line in handle:
        # Sample what held just before each time step, ahead of the edge's own changes
        if line.startswith("#"):
            time_ps = int(line[1:]) * timescale_ps
            settled = dict(values)
            continue
        if line[0] in "bB":
            value, code = line[1:].split()
        elif line[0] in "01xXzZ":
            value, code = line[0], line[1:].strip()
        else:
            continue
        for key in codes.get(code, []):
            if key == "clk":
                if value == "1" and start_ns * 1000 <= time_ps < end_ns * 1000:
                    cycles += 1
                    for macro, unit, valid, ways in MACROS:
                        enabled = settled.get((macro, "enable")) == 1
                        written = settled.get((macro, "write")) == 1
                        if enabled and not written:
                            counts[macro]["reads"] += 1
                            if unit:
                                bits = settled.get((unit, "valid"), 0)
                                if all(not (bits >> way) & 1 for way in ways):
                                    counts[macro]["masked"] += 1
            else:
                values[key] = int(value, 2) if re.fullmatch(r"[01]+", value) else 0
    if cycles == 0:
        fail("no clock edge in the window")

    # Report each macro
    print(f"macro_reads: {cycles} cycles")
    print(f"{'macro':22s} {'reads':>7s} {'per cycle':>9s} {'no valid way':>17s}")
    for macro, unit, valid, ways in MACROS:
        entry = counts[macro]
        masked = f"{entry['masked']:7d} ({entry['masked'] / max(entry['reads'], 1):5.1%})" if unit else "n/a"
        print(f"{macro:22s} {entry['reads']:7d} {entry['reads'] / cycles:9.3f} {masked:>17s}")
    print("macro_reads: PASS")


if __name__ == "__main__":
    main()
