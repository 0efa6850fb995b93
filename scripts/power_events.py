#!/usr/bin/env python3
# Macro accesses and counted events of a power run

import argparse
import json
import os
import re
import sys
import tomllib

MACROS = ["u_array.u_way0", "u_array.u_way1", "u_array.u_way2", "u_array.u_way3", "u_pfbuf.u_bank0",
          "u_pfbuf.u_bank1", "u_predictor.u_table"]

# Index of each counter in the counter array of stlb_regs
COUNTERS = {"LOOKUPS": 0, "HITS_MAIN": 1, "HITS_BUFFER": 2, "FILLS": 6, "PROMOTIONS": 7, "INSTALLS": 12}

ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def fail(message):
    print(f"power_events: {message}: FAIL")
    sys.exit(1)


def say(message):
    print(f"power_events: {message}", flush=True)


def need_file(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    return path


def read_report(run):
    report = json.load(open(need_file(os.path.join(run, "report.json"))))
    power = report.get("checks", {}).get("power")
    if not power or power.get("status") != "pass":
        fail(f"{run}/report.json has no passing power check")
    figures = report.get("figures", {})
    for name in ("power_mw", "macro_power_mw", "workload_ns"):
        if name not in figures:
            fail(f"{run}/report.json has no figure {name}")
    total = next((item["text"] for item in power["items"] if item["name"] == "total"), None)
    if total is None:
        fail(f"{run}/report.json has no total item in its power check")
    return figures, total, report.get("inputs", {})


def read_log(run):
    log = {"figures": {}}
    for line in open(need_file(os.path.join(run, "activity", "run.log"))):
        line = line.rstrip("\n")
        if match := re.match(r"^SIGNOFF clock clk (\S+) (\d+)$", line):
            log["period_ns"] = float(match.group(1))
            log["cycles"] = int(match.group(2))
        elif match := re.match(r"^FIGURE (\w+) (\S+)$", line):
            log["figures"][match.group(1)] = float(match.group(2))
        elif match := re.match(r"^\[.*\] (window of .*)$", line):
            log["window"] = match.group(1)
        elif match := re.match(r"^\[.*\] (\d+) lookups answered", line):
            log["answered"] = int(match.group(1))
        elif "PROMOTE_EN cleared" in line:
            log["promote_off"] = True
        elif line == "BENCH PASS":
            log["passed"] = True
    for key, what in [("period_ns", "clock line"), ("window", "rate window"), ("answered", "lookup total"),
                      ("passed", "BENCH PASS")]:
        if key not in log:
            fail(f"{run}/activity/run.log has no {what}")
    if "lookup_rate_pct" not in log["figures"]:
        fail(f"{run}/activity/run.log has no FIGURE lookup_rate_pct")
    return log


def read_activity(run):
    wanted = {}
    prefixes = [f"{macro}.u_ram." for macro in MACROS] + [f"u_regs.count[{index}].count_low_q[0]"
                                                         for index in COUNTERS.values()]
    for line in open(need_file(os.path.join(run, "activity", "activity.tcl"))):
        match = ACTIVITY_LINE.match(line.rstrip("\n"))
        if not match:
            continue
        pin = match.group(1).replace("\\", "")
        if any(pin.startswith(prefix) for prefix in prefixes):
            wanted[pin] = (float(match.group(2)), float(match.group(3)))
    return wanted


def main():
    parser = argparse.ArgumentParser(description="Macro accesses and counted events of a power run")
    parser.add_argument("--run", required=True, help="output folder of a sign-off run with the power check")
    parser.add_argument("--config", help="configuration whose stdcell_power_mw goal is compared")
    args = parser.parse_args()

    figures, total, inputs = read_report(args.run)
    log = read_log(args.run)
    activity = read_activity(args.run)
    length_ns = figures["workload_ns"]
    cycles = length_ns / log["period_ns"]
    say(f"{args.run}: {total}")
    say(f"workload of {length_ns:.1f} ns ({log['cycles']} clk cycles), "
        f"PROMOTE_EN {'cleared' if log.get('promote_off') else 'at reset'}")
    for path in ("build/stlb/final/stlb.def", "build/stlb/synth/stlb.v"):
        if path in inputs:
            say(f"{path} {inputs[path][:16]}")

    # Enabled and written cycles of each macro
    # A macro write always has its chip enable, so reads are the enabled cycles less the writes.
    rows = []
    for macro in MACROS:
        pins = [f"{macro}.u_ram.ce_in", f"{macro}.u_ram.we_in"]
        missing = [pin for pin in pins if pin not in activity]
        if missing:
            fail(f"the activity has no {missing[0]}")
        enabled = round(activity[pins[0]][1] * cycles)
        written = round(activity[pins[1]][1] * cycles)
        rows.append((macro, enabled, written, enabled - written, (enabled - written) / cycles))
    say(f"{'macro':<20} {'enabled':>8} {'writes':>8} {'reads':>8} {'reads/cycle':>12}")
    for macro, enabled, written, reads, per_cycle in rows:
        say(f"{macro:<20} {enabled:>8} {written:>8} {reads:>8} {per_cycle:>12.3f}")

    # Count events from the toggles of each counter's lowest bit
    counts = {}
    for name, index in COUNTERS.items():
        prefix = f"u_regs.count[{index}].count_low_q[0]"
        outputs = [pin for pin in activity if pin.startswith(prefix) and pin.rsplit(".", 1)[1] in ("Q", "QN")]
        if len(outputs) != 1:
            fail(f"the activity has {len(outputs)} outputs for {prefix}, expected 1")
        counts[name] = round(activity[outputs[0]][0] * length_ns * 1e-9)
    say("whole run: " + ", ".join(f"{name} {count}" for name, count in counts.items()))

    # Check the toggle counts against the lookups that the bench answered
    if abs(counts["LOOKUPS"] - log["answered"]) > 2:
        fail(f"LOOKUPS from the activity is {counts['LOOKUPS']} and the bench answered {log['answered']}")
    say(f"rate window: {log['window']}")
    say(f"lookup_rate_pct {log['figures']['lookup_rate_pct']:.2f}")

    # Power and the standard-cell goal
    stdcell = figures["power_mw"] - figures["macro_power_mw"]
    say(f"power_mw {figures['power_mw']:.3f}, macro_power_mw {figures['macro_power_mw']:.3f}, "
        f"stdcell_power_mw {stdcell:.3f}")
    if args.config:
        with open(need_file(args.config), "rb") as handle:
            goals = tomllib.load(handle).get("goal", [])
        bound = next((goal.get("max") for goal in goals if goal.get("figure") == "stdcell_power_mw"), None)
        if bound is None:
            fail(f"{args.config} has no bound on stdcell_power_mw")
        say(f"stdcell_power_mw {stdcell:.3f} against at most {bound}: {'met' if stdcell <= bound else 'missed'}")


if __name__ == "__main__":
    main()
