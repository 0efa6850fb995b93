#!/usr/bin/env python3
# Stage margins against sign-off setup slack

import argparse
import csv
import hashlib
import json
import os
import re
import sys

LIMIT_PS = 25.0

# Where each stage writes its setup WNS at SS
STAGES = [
    ("placement", "report/summary.rpt", r"^setup_wns_ps\s+(-?[0-9.]+)"),
    ("clock_tree", "cts/summary.rpt", r"\bsetup_wns_ps\s+(-?[0-9.]+)"),
    ("global_route", "route/stage.log", r"^route: after repair setup\s+(-?[0-9.]+) ps"),
    ("detailed_route", "route/summary.rpt", r"\bsetup_wns_ps\s+(-?[0-9.]+)"),
    ("eco", "eco/summary.rpt", r"\bsetup_wns_ps\s+(-?[0-9.]+)"),
]
# Stages of a metal ECO on the base, read from the ECO's own layout folder
RELEASE_STAGES = [
    ("metal_eco", "final/summary.rpt", r"\bsetup_wns_ps\s+(-?[0-9.]+)"),
]
TABLE_FIELDS = ["stage", "report", "margin_ps", "min_error_ps", "max_error_ps", "spread_ps"]
RUN_FIELDS = (["run", "layout", "release_layout", "def_sha256", "signoff_wns_ps", "release_signoff_wns_ps"]
              + [stage for stage, _, _ in STAGES + RELEASE_STAGES])


def fail(message):
    print(f"stage_margin: {message}: FAIL")
    sys.exit(1)


def read_text(path):
    if not os.path.isfile(path):
        fail(f"missing input {path}")
    with open(path) as handle:
        return handle.read()


def stage_wns(layout, report, pattern):
    # Take the last figure, which is the stage's final state
    found = re.findall(pattern, read_text(os.path.join(layout, report)), re.MULTILINE)
    if not found:
        fail(f"no setup WNS in {os.path.join(layout, report)}")
    return float(found[-1])


def signoff_wns(report_json, layout=None, alone=True):
    try:
        report = json.loads(read_text(report_json))
        wns = 1000.0 * float(report["figures"]["setup_slack_func_SS_ns"])
        defs = [digest for name, digest in report["inputs"].items() if name.endswith(".def")]
    except (KeyError, ValueError, TypeError, AttributeError) as error:
        fail(f"no setup_slack_func_SS_ns or inputs in {report_json} ({error})")

    # Refuse a sign-off of another layout
    # A release sign-off also reads the base's DEF for its frozen check.
    if layout is not None and (defs != [def_hash(layout)] if alone else def_hash(layout) not in defs):
        fail(f"{report_json} was not run on {os.path.join(layout, 'final', 'stlb.def')}")
    return wns


# Read each stage's WNS, the ECO's from the release layout when there is one
def stage_figures(layout, release):
    figures = {stage: stage_wns(layout, report, pattern) for stage, report, pattern in STAGES}
    if release:
        figures.update({stage: stage_wns(release, report, pattern) for stage, report, pattern in RELEASE_STAGES})
    return figures


def def_hash(layout):
    path = os.path.join(layout, "final", "stlb.def")
    digest = hashlib.sha256()
    digest.update(read_text(path).encode())
    return digest.hexdigest()


def read_csv(path, fields):
    lines = [line for line in read_text(path).splitlines() if line and not line.startswith("#")]
    rows = list(csv.DictReader(lines))
    if not rows or list(rows[0].keys()) != fields:
        fail(f"unparsed header in {path}, expected {','.join(fields)}")
    return rows


def number(row, key, path):
    try:
        return float(row[key])
    except (TypeError, ValueError):
        fail(f"unparsed {key} '{row.get(key)}' in {path}")


def calibrate(args):
    # The base flow's stages are measured against the base's own sign-off, and the
    # ECO stage against the sign-off of the ECO layout, because the base is built
    # before any ECO is known.
    runs = []
    for spec in args.run:
        parts = spec.split(":")
        if len(parts) not in (3, 5):
            fail(f"run '{spec}' is not NAME:LAYOUT:REPORT or NAME:LAYOUT:REPORT:RELEASE_LAYOUT:RELEASE_REPORT")
        name, layout, report_json = parts[:3]
        release, release_json = parts[3:] if len(parts) == 5 else ("", "")
        wns = signoff_wns(report_json, layout)
        release_wns = signoff_wns(release_json, release, alone=False) if release else None
        row = {"run": name, "layout": layout, "release_layout": release, "def_sha256": def_hash(release or layout),
               "signoff_wns_ps": f"{wns:.1f}",
               "release_signoff_wns_ps": f"{release_wns:.1f}" if release else ""}
        release_names = {stage for stage, _, _ in RELEASE_STAGES}
        for stage, figure in stage_figures(layout, release).items():
            row[stage] = f"{figure - (release_wns if stage in release_names else wns):.1f}"
        print(f"stage_margin: run {name}, sign-off WNS {wns:.1f} ps"
              + (f", after the ECO {release_wns:.1f} ps" if release else "") + ", errors "
              + ", ".join(f"{stage} {row[stage]}" for stage in stage_figures(layout, release)))
        runs.append(row)
    if len({bool(row["release_layout"]) for row in runs}) > 1:
        fail("some calibration runs have a metal ECO and some have none")
    stages = STAGES + (RELEASE_STAGES if runs and runs[0]["release_layout"] else [])
    if len(runs) < 3:
        fail(f"{len(runs)} runs given, at least 3 are needed")
    if len({row["def_sha256"] for row in runs}) != len(runs):
        fail("two calibration runs have the same layout")

    # Take the mean error of each stage as its margin
    table = []
    spread_failed = []
    for stage, report, _ in stages:
        errors = [float(row[stage]) for row in runs]
        spread = max(errors) - min(errors)
        table.append({"stage": stage, "report": report, "margin_ps": f"{sum(errors) / len(errors):.1f}",
                      "min_error_ps": f"{min(errors):.1f}", "max_error_ps": f"{max(errors):.1f}",
                      "spread_ps": f"{spread:.1f}"})
        verdict = "PASS" if spread <= LIMIT_PS else "FAIL"
        if verdict == "FAIL":
            spread_failed.append(stage)
        print(f"stage_margin: {stage:15s} margin {sum(errors) / len(errors):7.1f} ps, "
              f"errors {min(errors):.1f} to {max(errors):.1f} ps, spread {spread:.1f} ps (limit {LIMIT_PS}): {verdict}")

    os.makedirs(args.out, exist_ok=True)
    header = "# Generated by scripts/stage_margin.py calibrate from the runs in stage_margin_runs.csv\n"
    with open(os.path.join(args.out, "stage_margins.csv"), "w") as handle:
        handle.write(header)
        writer = csv.DictWriter(handle, TABLE_FIELDS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(table)
    with open(os.path.join(args.out, "stage_margin_runs.csv"), "w") as handle:
        handle.write("# Generated by scripts/stage_margin.py calibrate; errors are stage WNS less sign-off WNS in ps,\n"
                     "# the base's for the base stages and the ECO layout's for the ECO stage\n")
        writer = csv.DictWriter(handle, RUN_FIELDS, lineterminator="\n", restval="")
        writer.writeheader()
        writer.writerows(runs)
    print(f"stage_margin: table of {len(runs)} runs written to {args.out}")
    if spread_failed:
        fail(f"spread over {LIMIT_PS} ps at {', '.join(spread_failed)}")
    print("stage_margin: calibration: PASS")


def check(args):
    table = read_csv(args.margins, TABLE_FIELDS)
    runs = read_csv(args.runs, RUN_FIELDS)
    if len(runs) < 3:
        fail(f"{args.runs} names {len(runs)} runs, at least 3 are needed")

    # Refuse a table calibrated on the layout it checks
    checked = def_hash(args.release_layout or args.layout)
    for row in runs:
        if row["def_sha256"] == checked:
            fail(f"the table was calibrated on this layout (run {row['run']})")
    print(f"stage_margin: table from runs {', '.join(row['run'] for row in runs)}, none of them this layout")

    wns = signoff_wns(args.signoff_report, args.release_layout or args.layout, alone=not args.release_layout)
    print(f"stage_margin: sign-off WNS {wns:.1f} ps from {args.signoff_report}")
    base_wns = wns
    if args.release_layout:
        if not args.base_report:
            fail("a layout with a metal ECO needs --base-report, the sign-off of its base")
        base_wns = signoff_wns(args.base_report, args.layout)
        print(f"stage_margin: base sign-off WNS {base_wns:.1f} ps from {args.base_report}, "
              f"the ECO costs {base_wns - wns:.1f} ps")
    stages = {stage: (report, pattern) for stage, report, pattern in STAGES}
    release_stages = {stage: (report, pattern) for stage, report, pattern in RELEASE_STAGES}
    failed = 0
    judged = 0
    worst = 0.0
    results = []
    for row in table:
        if row["stage"] in release_stages:
            if not args.release_layout:
                print(f"stage_margin: {row['stage']} left out, the layout has no metal ECO")
                continue
            report, pattern = release_stages[row["stage"]]
            root = args.release_layout
            reference = wns
        elif row["stage"] in stages:
            report, pattern = stages[row["stage"]]
            root = args.layout
            reference = base_wns
        else:
            fail(f"unknown stage {row['stage']} in {args.margins}")
        judged += 1
        margin = number(row, "margin_ps", args.margins)
        spread = number(row, "spread_ps", args.margins)
        if spread > LIMIT_PS:
            failed += 1
            print(f"stage_margin: {row['stage']} has a calibration spread of {spread:.1f} ps: FAIL")
        figure = stage_wns(root, report, pattern)
        off = figure - margin - reference
        worst = off if abs(off) > abs(worst) else worst
        verdict = "PASS" if abs(off) <= LIMIT_PS else "FAIL"
        failed += verdict == "FAIL"
        print(f"stage_margin: {row['stage']:15s} WNS {figure:7.1f} ps, margin {margin:6.1f} ps, "
              f"off by {off:6.1f} ps: {verdict}")
        results.append([row["stage"], f"{figure:.1f}", f"{margin:.1f}", f"{figure - margin:.1f}", f"{reference:.1f}",
                        f"{off:.1f}", verdict])
    expected = len(STAGES) + (len(RELEASE_STAGES) if args.release_layout else 0)
    if judged != expected:
        fail(f"{args.margins} gives {judged} of the {expected} stages of this layout")
    if args.out:
        os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
        with open(args.out, "w") as handle:
            writer = csv.writer(handle, lineterminator="\n")
            writer.writerow(["stage", "wns_ps", "margin_ps", "predicted_ps", "signoff_wns_ps", "off_ps", "verdict"])
            writer.writerows(results)
    verdict = "FAIL" if failed else "PASS"
    print(f"stage_margin: {judged} stages, largest error {worst:.1f} ps (limit {LIMIT_PS}): {verdict}")
    sys.exit(1 if failed else 0)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    calibrate_parser = commands.add_parser("calibrate")
    calibrate_parser.add_argument("--run", action="append", default=[],
                                  help="NAME:LAYOUT:SIGNOFF_REPORT[:RELEASE_LAYOUT:RELEASE_SIGNOFF_REPORT]")
    calibrate_parser.add_argument("--out", required=True)
    check_parser = commands.add_parser("check")
    check_parser.add_argument("--margins", required=True)
    check_parser.add_argument("--runs", required=True)
    check_parser.add_argument("--layout", required=True)
    check_parser.add_argument("--signoff-report", required=True)
    check_parser.add_argument("--release-layout", default="", help="layout folder of a metal ECO on the base")
    check_parser.add_argument("--base-report", default="", help="sign-off report of the base, with --release-layout")
    check_parser.add_argument("--out", help="CSV of each stage's figures")
    args = parser.parse_args()
    calibrate(args) if args.command == "calibrate" else check(args)


if __name__ == "__main__":
    main()
