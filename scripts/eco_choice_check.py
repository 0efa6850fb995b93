#!/usr/bin/env python3
# Check of the metal ECO spare choice

import argparse
import re
import subprocess
import sys
from pathlib import Path


def read_map(path):
    """Return the spares of a map as (role, spare) pairs, buffers included."""
    script = (
        f"source {{{path}}}\n"
        "foreach pair $eco_choice_cells { puts \"cell [lindex $pair 0]\\t[lindex $pair 1]\" }\n"
        "foreach buffer $eco_choice_buffers { puts \"buffer [lindex $buffer 0]\\t[lindex $buffer 1]\" }\n"
    )
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode:
        raise SystemExit(f"eco_choice: cannot read {path}: {result.stderr.strip()}")
    return [tuple(line.split("\t")) for line in result.stdout.splitlines()]


def summary_figures(path):
    text = Path(path).read_text().split()
    if "stage" not in text:
        raise SystemExit(f"eco_choice: no stage summary in {path}")
    return {key: value for key, value in zip(text[2::2], text[3::2])}


def violations(path):
    """Count the VIOLATED lines of an electrical report; an empty report holds none."""
    text = Path(path).read_text()
    lines = [line for line in text.splitlines() if line.strip()]
    for line in lines:
        if not (line.startswith(("max ", "Pin", "---")) or line.endswith("(VIOLATED)")):
            raise SystemExit(f"eco_choice: cannot read line of {path}: {line}")
    return sum(line.endswith("(VIOLATED)") for line in lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--eco", required=True, help="final folder of the ECO layout")
    parser.add_argument("--base", required=True, help="final folder of the base layout")
    parser.add_argument("--bar", type=float, default=40.0, help="setup the patch may cost, ps")
    args = parser.parse_args()
    eco = Path(args.eco)
    failures = 0

    def judge(name, ok, text):
        nonlocal failures
        print(f"eco_choice: {name:<12} {text}: {'PASS' if ok else 'FAIL'}")
        failures += not ok

    # Check the map
    pairs = read_map(eco / "choice.tcl")
    spares = [spare for role, spare in pairs]
    reused = sorted({spare for spare in spares if spares.count(spare) > 1})
    judge("spares", pairs and not reused,
          f"{len(pairs)} spares in the map" + (f", reused {' '.join(reused)}" if reused else ", none reused"))

    # Check the whole block against the base
    report = (eco / "eco.rpt").read_text()
    match = re.search(r"setup WNS at SS\s+(-?[\d.]+) ps \(before (-?[\d.]+)\)", report)
    if not match:
        raise SystemExit(f"eco_choice: no setup line in {eco / 'eco.rpt'}")
    after, before = float(match.group(1)), float(match.group(2))
    judge("setup", before - after <= args.bar,
          f"{after:.1f} ps against {before:.1f} ps on the base, {before - after:.1f} ps lost (bar {args.bar:.1f})")
    figures = summary_figures(eco / "summary.rpt")
    for key in ("hold_wns_ps", "shift_hold_wns_ps"):
        value = float(figures[key])
        judge(key.replace("_wns_ps", ""), value >= 0, f"{value:.1f} ps")

    # Check the paths through the patch
    chains = (eco / "patch_chains.rpt").read_text().splitlines()
    rows = [line.split() for line in chains if re.match(r"^\S+\s+-?[\d.]+\s+-?[\d.]+\s", line)]
    if not rows:
        raise SystemExit(f"eco_choice: no paths in {eco / 'patch_chains.rpt'}")
    worst = min(rows, key=lambda row: float(row[2]))
    judge("patch paths", float(worst[2]) >= before - args.bar,
          f"{len(rows)} paths, worst {float(worst[2]):.1f} ps on {worst[0]}")

    # Check the electrical limits against the base
    added = violations(eco / "electrical.rpt") - violations(Path(args.base) / "electrical.rpt")
    judge("electrical", added <= 0, f"{max(added, 0)} slew, load or fanout faults added")

    print(f"eco_choice: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
