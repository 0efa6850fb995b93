#!/usr/bin/env python3
"""Run every bench test of a design from many seeds, as a probe beyond the sign-off's twelve runs.

The bench binary is the one that the sign-off's bench check builds (BENCH/obj/bench under its output folder).
Each run gets the test of one of the design's plusargs entries, a bench seed of 100 + N and a start seed of N for
the simulator's random initial values, at each clock period given. A run passes as the sign-off judges it: a
BENCH PASS line, and no BENCH FAIL line or error. The table lists every run with the miss-response bound counts that
the run printed; a run whose bound line is missing or unread is a failure.
"""

import argparse
import concurrent.futures
import csv
import json
import os
import re
import subprocess
import sys

BOUND = re.compile(r"miss response bound, .*, (\d+) flush RETRYs before their walk, (\d+) over it from the earliest "
                   r"S3 but not from the latest, (\d+) permission FAULTs over it that may be in-line answers")


def tests_of(design):
    names = []
    for entry in json.load(open(design))["bench"]["plusargs"]:
        match = re.search(r"\+test=(\S+)", entry)
        if not match:
            sys.exit(f"bench_sweep: no +test= in plusargs entry '{entry}' of {design}")
        names.append(match.group(1))
    return names


def run(binary, out, test, period, seed, timeout):
    log = os.path.join(out, f"{test}.{period}.{seed}.log")
    command = [binary, f"+verilator+seed+{seed}", f"+test={test}", f"+seed={100 + seed}", f"+period_ns={period}"]
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, timeout=timeout)
        text = result.stdout.decode(errors="replace")
    except subprocess.TimeoutExpired:
        text = "time-out"
    open(log, "w").write(text)
    passed = "BENCH PASS" in text.splitlines() and "BENCH FAIL" not in text and "%Error" not in text
    counts = BOUND.search(text)
    if counts is None:
        passed = False
    first_fail = next((line for line in text.splitlines() if line.startswith("BENCH FAIL")), "")
    return {"test": test, "period_ns": period, "seed": seed, "verdict": "PASS" if passed else "FAIL",
            "flush_retries": counts.group(1) if counts else "", "undecided": counts.group(2) if counts else "",
            "maybe_inline": counts.group(3) if counts else "", "first_failure": first_fail[:200]}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--bench", required=True, help="bench binary built by the sign-off's bench check")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--out", required=True, help="folder for the logs and sweep.csv")
    parser.add_argument("--seeds", type=int, default=40, help="start seeds 1..N")
    parser.add_argument("--periods", default="1.25,1", help="clock periods in ns, comma-separated")
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--timeout", type=int, default=120, help="seconds per run")
    args = parser.parse_args()
    if not os.access(args.bench, os.X_OK):
        sys.exit(f"bench_sweep: no bench binary at {args.bench}")
    os.makedirs(args.out, exist_ok=True)
    jobs = [(test, period, seed) for test in tests_of(args.design) for period in args.periods.split(",")
            for seed in range(1, args.seeds + 1)]
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        rows = list(pool.map(lambda job: run(args.bench, args.out, *job, args.timeout), jobs))
    with open(os.path.join(args.out, "sweep.csv"), "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(rows[0].keys()))
        writer.writeheader()
        writer.writerows(rows)
    failed = [row for row in rows if row["verdict"] != "PASS"]
    undecided = sum(int(row["undecided"] or 0) for row in rows)
    maybe_inline = sum(int(row["maybe_inline"] or 0) for row in rows)
    for row in failed:
        print(f"FAIL {row['test']} period {row['period_ns']} ns seed {row['seed']}: {row['first_failure']}")
    print(f"bench_sweep: {len(rows) - len(failed)} of {len(rows)} runs passed; bound: {undecided} undecided, "
          f"{maybe_inline} permission FAULTs that may be in-line answers")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
