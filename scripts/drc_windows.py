#!/usr/bin/env python3
# DRC window coverage

import argparse
import csv
import hashlib
import json
import math
import re
import sys
from collections import Counter
from pathlib import Path

try:
    import klayout.db as kdb
except ImportError:
    kdb = None
    try:
        import gdstk
    except ImportError:
        gdstk = None

# A clip holds every shape that touches its window, so cells and wires stick out past
# the window edge. Shapes longer than this (supply stripes, macro pins, the die
# boundary) are left out when the clip is placed on the grid.
LONG_SHAPE_UM = 3.0
# A clip belongs to the window that leaves the fewest short shapes farther than this.
# Most shapes of a window over a macro lie in the cells just outside it, so the
# window with the most shape centres can be its neighbour.
MARGIN_UM = 1.5
CANDIDATES = 4
# Share of the short shapes allowed farther out, in one clip and in a run's shape
# area. A grid shifted by 1 um leaves near 1% of the area out, and the right one
# near 0.01%.
MAX_STRAY_CLIP = 0.25
MAX_STRAY_RUN = 0.002
MARKERS_SHOWN = 20


class InputError(Exception):
    pass


def window_number(path):
    return int(re.fullmatch(r"window(\d+)\.gds", path.name).group(1))


# Read the die outline of the DEF in um
def read_die(path):
    units = None
    die = None
    try:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[:1] == ["DIEAREA"]:
                    points = [int(value) for value in re.findall(r"-?\d+", line)]
                    if len(points) != 4:
                        raise InputError(f"{path}: DIEAREA is not a rectangle")
                    die = points
                elif words[:1] == ["COMPONENTS"]:
                    break
    except OSError as error:
        raise InputError(f"{path}: {error}")
    if units is None or die is None:
        raise InputError(f"{path}: no UNITS or DIEAREA")
    return [value / units for value in die]


# Split the die into windows of at most the pitch
class Grid:
    def __init__(self, die, pitch):
        self.die = die
        self.x0, self.y0, x1, y1 = die
        self.columns = math.ceil((x1 - self.x0) / pitch - 1e-9)
        self.rows = math.ceil((y1 - self.y0) / pitch - 1e-9)
        self.width = (x1 - self.x0) / self.columns
        self.height = (y1 - self.y0) / self.rows

    def count(self):
        return self.columns * self.rows

    def locate(self, x, y):
        column = min(max(int((x - self.x0) // self.width), 0), self.columns - 1)
        row = min(max(int((y - self.y0) // self.height), 0), self.rows - 1)
        return column, row

    def extent(self, window):
        column, row = window
        return (self.x0 + column * self.width, self.y0 + row * self.height,
                self.x0 + (column + 1) * self.width, self.y0 + (row + 1) * self.height)

    def label(self, window):
        x0, y0, x1, y1 = self.extent(window)
        return f"{window[0]},{window[1]} ({x0:.2f}-{x1:.2f}, {y0:.2f}-{y1:.2f})"


# List the bounding boxes of a clip's shapes in um
def clip_boxes(path):
    boxes = []
    if kdb is not None:
        layout = kdb.Layout()
        try:
            layout.read(str(path))
        except RuntimeError as error:
            raise InputError(f"{path}: {error}")
        tops = layout.top_cells()
        if len(tops) != 1:
            raise InputError(f"{path}: {len(tops)} top cells")
        for layer in layout.layer_indexes():
            shapes = tops[0].begin_shapes_rec(layer)
            while not shapes.at_end():
                box = shapes.shape().bbox().transformed(shapes.trans()).to_dtype(layout.dbu)
                boxes.append((box.left, box.bottom, box.right, box.top))
                shapes.next()
    elif gdstk is not None:
        try:
            library = gdstk.read_gds(str(path))
        except Exception as error:
            raise InputError(f"{path}: {error}")
        tops = library.top_level()
        if len(tops) != 1:
            raise InputError(f"{path}: {len(tops)} top cells")
        for polygon in tops[0].get_polygons():
            (x0, y0), (x1, y1) = polygon.bounding_box()
            boxes.append((x0, y0, x1, y1))
    else:
        raise InputError("neither the klayout module nor gdstk can be imported")
    return boxes


# Place one clip on the window grid
def place_clip(path, grid):
    boxes = [box for box in clip_boxes(path)
             if box[2] - box[0] <= LONG_SHAPE_UM and box[3] - box[1] <= LONG_SHAPE_UM]
    if not boxes:
        raise InputError(f"{path}: no cell or wire shapes")

    # Rank the windows that hold the most shape centres by the shapes left outside
    counts = Counter(grid.locate((box[0] + box[2]) / 2, (box[1] + box[3]) / 2) for box in boxes)
    ranked = []
    for window, _ in counts.most_common(CANDIDATES):
        x0, y0, x1, y1 = grid.extent(window)
        x0, y0, x1, y1 = x0 - MARGIN_UM, y0 - MARGIN_UM, x1 + MARGIN_UM, y1 + MARGIN_UM
        outside = [box for box in boxes if box[2] < x0 or box[0] > x1 or box[3] < y0 or box[1] > y1]
        ranked.append((len(outside), window, outside))
    ranked.sort(key=lambda entry: entry[0])
    count, window, outside = ranked[0]
    if count > MAX_STRAY_CLIP * len(boxes) or (len(ranked) > 1 and ranked[1][0] == count):
        raise InputError(f"{path}: does not match the grid ({count} of {len(boxes)} shapes "
                         f"outside window {window[0]},{window[1]})")

    area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in boxes)
    stray = sum((box[2] - box[0]) * (box[3] - box[1]) for box in outside)
    return window, area, stray


# Read the drc check of a run
def read_report(folder):
    path = folder / "report.json"
    if not path.exists():
        return None
    try:
        report = json.loads(path.read_text())
        drc = report["checks"]["drc"]
        figures = drc["figures"]
        result = {
            "status": drc["status"],
            "violations": figures["drc_violations"]["value"],
            "stock": figures["drc_stock_markers"]["value"],
            "rules": [item["name"][5:] for item in drc["items"]
                      if item["name"].startswith("rule/") and item["status"] != "pass"],
            "drawn": None,
            "def": next((digest for name, digest in report["inputs"].items() if name.endswith(".def")), None),
        }
    except (ValueError, KeyError, TypeError) as error:
        raise InputError(f"{path}: no drc check with its figures ({error!r})")
    for note in drc.get("notes", []):
        match = re.search(r"ran on (\d+) of the die's (\d+) windows", note)
        if match:
            result["drawn"] = (int(match.group(1)), int(match.group(2)))
    if result["drawn"] is None:
        raise InputError(f"{path}: the drc notes do not give the windows that ran")
    if result["violations"] and not result["rules"]:
        raise InputError(f"{path}: {result['violations']} violations but no failed rule items")
    return result


# Read the markers of a run
def read_markers(folder):
    path = folder / "violations.txt"
    if not path.exists():
        raise InputError(f"{path}: missing")
    markers = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        try:
            if len(words) != 5:
                raise ValueError
            markers.append((words[0], *(float(word) for word in words[1:])))
        except ValueError:
            raise InputError(f"{path}:{number}: cannot read '{line}'")
    return markers


# Read one run folder
def read_run(folder, grid, partial):
    drc = folder / "drc"
    if not drc.is_dir():
        raise InputError(f"{drc}: missing")
    clips = sorted((path for path in drc.glob("window*.gds") if re.fullmatch(r"window\d+\.gds", path.name)),
                   key=window_number)
    if not clips:
        raise InputError(f"{drc}: no window clips")
    print(f"{folder}: {len(clips)} clips", flush=True)

    report = read_report(folder)
    if report is None and not partial:
        raise InputError(f"{folder}: no report.json, so the run did not finish (use --partial to read its draw)")

    # Name the layout by the DEF that the run exported at its start
    export = folder / "layout" / "final.def"
    if not export.exists():
        raise InputError(f"{export}: missing, so the layout that the run checked is unknown")
    digest = hashlib.sha256(export.read_bytes()).hexdigest()
    if read_die(export) != grid.die:
        raise InputError(f"{export}: the die differs from the grid's")
    print(f"  layout {digest[:10]}", flush=True)
    # The report hashes its inputs when it ends, so a layout rebuilt during the run
    # shows there and not in the clips.
    if report is not None and report["def"] != digest:
        print(f"  note: report.json names DEF {str(report['def'])[:10]}, the clips are of {digest[:10]}", flush=True)

    windows = {}
    area = 0.0
    stray = 0.0
    for clip in clips:
        window, clip_area, clip_stray = place_clip(clip, grid)
        area += clip_area
        stray += clip_stray
        if window in windows.values():
            raise InputError(f"{clip}: window {window[0]},{window[1]} also in another clip")
        windows[clip.name] = window
        if window_number(clip) % 10 == 9 or clip == clips[-1]:
            print(f"  placed {len(windows)} of {len(clips)}", flush=True)

    if stray > MAX_STRAY_RUN * area:
        raise InputError(f"{drc}: clips do not match the grid ({stray / area:.2%} of shape area "
                         f"farther than {MARGIN_UM} um from the windows)")
    print(f"  {stray / area:.3%} of shape area outside the windows grown by {MARGIN_UM} um", flush=True)

    run = {"folder": folder, "layout": digest[:10], "windows": set(windows.values()), "report": report,
           "markers": None}
    if report is not None:
        drawn, total = report["drawn"]
        if drawn != len(clips) or total != grid.count():
            raise InputError(f"{folder}: report gives {drawn} of {total} windows, "
                             f"folder has {len(clips)} clips of a {grid.count()}-window grid")
        run["markers"] = read_markers(drc)
    return run


# Read a list of windows, one column,row a line
def read_windows(path, grid):
    windows = set()
    try:
        text = path.read_text()
    except OSError as error:
        raise InputError(f"{path}: {error}")
    for number, line in enumerate(text.splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        match = re.fullmatch(r"\s*(\d+)\s*,\s*(\d+)\s*", line)
        if not match:
            raise InputError(f"{path}:{number}: cannot read '{line}' as column,row")
        window = (int(match.group(1)), int(match.group(2)))
        if window[0] >= grid.columns or window[1] >= grid.rows:
            raise InputError(f"{path}:{number}: window {line.strip()} lies outside the {grid.columns} x {grid.rows} grid")
        windows.add(window)
    if not windows:
        raise InputError(f"{path}: no windows")
    return windows


# Choose runs that add the most new windows first
def greedy_cover(runs):
    left = set().union(*(run["windows"] for run in runs))
    order = []
    pool = list(runs)
    while left:
        best = max(pool, key=lambda run: len(run["windows"] & left))
        order.append((best, len(best["windows"] & left)))
        left -= best["windows"]
        pool.remove(best)
    return order


def table(rows):
    widths = [max(len(str(row[index])) for row in rows) for index in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(rows[0], widths)).rstrip(), rule]
    for row in rows[1:]:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description="Windows of the die that the sign-off drc runs checked")
    parser.add_argument("folders", nargs="+", type=Path, help="sign-off output folders")
    parser.add_argument("--def", dest="def_file", type=Path, default=Path("build/stlb/final/stlb.def"))
    parser.add_argument("--pitch", type=float, default=10.0, help="largest window side in um")
    parser.add_argument("--partial", action="store_true",
                        help="read the draw of runs without report.json, but do not count them as checked")
    parser.add_argument("--greedy", action="store_true", help="list the runs that cover the drawn windows, best first")
    parser.add_argument("--out", type=Path, help="write the tables to this file too")
    parser.add_argument("--csv", type=Path, help="write each run's windows to this file")
    parser.add_argument("--windows", type=Path, help="report which of these windows (column,row a line) were checked")
    args = parser.parse_args()

    # Read the die and the runs
    try:
        grid = Grid(read_die(args.def_file), args.pitch)
        print(f"die: {grid.columns} x {grid.rows} = {grid.count()} windows of "
              f"{grid.width:.4f} x {grid.height:.4f} um", flush=True)
        wanted = read_windows(args.windows, grid) if args.windows else None
        runs = [read_run(folder, grid, args.partial) for folder in args.folders]
    except InputError as error:
        print(f"drc_windows: FAIL: {error}", file=sys.stderr)
        return 1

    # Tabulate the runs of each layout
    layouts = list(dict.fromkeys(run["layout"] for run in runs))
    checked = {layout: set() for layout in layouts}
    drawn = {layout: set() for layout in layouts}
    rows = [["run", "layout", "state", "windows", "new", "checked together", "violations", "stock markers",
             "marker lines", "failed rules"]]
    for run in runs:
        report = run["report"]
        done = checked[run["layout"]]
        drawn[run["layout"]] |= run["windows"]
        if report is None:
            rows.append([run["folder"].name, run["layout"], "unfinished", len(run["windows"]),
                         len(run["windows"] - done), "-", "-", "-", "-", "-"])
            continue
        new = run["windows"] - done
        done |= run["windows"]
        rows.append([run["folder"].name, run["layout"], report["status"], len(run["windows"]), len(new), len(done),
                     report["violations"], report["stock"], len(run["markers"]),
                     " ".join(report["rules"]) or "none"])
    lines = table(rows)

    # List the markers of judged rules
    for run in runs:
        if run["report"] is None or not run["report"]["rules"]:
            continue
        judged = [marker for marker in run["markers"] if marker[0] in run["report"]["rules"]]
        lines.append("")
        lines.append(f"{run['folder'].name}: {len(judged)} markers of judged rules")
        for rule, x0, y0, x1, y1 in judged[:MARKERS_SHOWN]:
            window = grid.locate((x0 + x1) / 2, (y0 + y1) / 2)
            lines.append(f"  {rule} ({x0:.3f}, {y0:.3f}; {x1:.3f}, {y1:.3f}) in window {window[0]},{window[1]}")
        if len(judged) > MARKERS_SHOWN:
            lines.append(f"  and {len(judged) - MARKERS_SHOWN} more")

    # Count the stock markers by rule
    for run in runs:
        if run["markers"] is None:
            continue
        stock = Counter(marker[0] for marker in run["markers"] if marker[0] not in run["report"]["rules"])
        if stock:
            lines.append("")
            lines.append(f"{run['folder'].name}: stock markers "
                         + ", ".join(f"{rule} {count}" for rule, count in sorted(stock.items())))

    # List the windows left unchecked on each layout
    everything = {(column, row) for column in range(grid.columns) for row in range(grid.rows)}
    for layout in layouts:
        lines.append("")
        lines.append(f"layout {layout}: distinct windows checked: {len(checked[layout])} of {grid.count()}")
        if drawn[layout] - checked[layout]:
            lines.append(f"drawn by unfinished runs only: {len(drawn[layout] - checked[layout])}")
            lines.extend(f"  {grid.label(window)}" for window in sorted(drawn[layout] - checked[layout]))
        lines.append(f"never checked: {len(everything - checked[layout])}")
        lines.extend(f"  {grid.label(window)}" for window in sorted(everything - checked[layout]))

    # Compare the listed windows with those checked
    if wanted is not None:
        for layout in layouts:
            lines.append("")
            lines.append(f"layout {layout}: listed windows checked: {len(wanted & checked[layout])} of {len(wanted)}")
            for window in sorted(wanted & checked[layout]):
                names = [run["folder"].name for run in runs
                         if run["layout"] == layout and run["report"] is not None and window in run["windows"]]
                lines.append(f"  {grid.label(window)} by {' '.join(names)}")
            lines.append(f"listed windows unchecked: {len(wanted - checked[layout])}")
            lines.extend(f"  {grid.label(window)}" for window in sorted(wanted - checked[layout]))

    # Order the runs of each layout by the windows they add
    if args.greedy:
        for layout in layouts:
            lines.append("")
            lines.append(f"layout {layout}: greedy cover of the drawn windows")
            total = 0
            for run, added in greedy_cover([run for run in runs if run["layout"] == layout]):
                total += added
                lines.append(f"  {run['folder'].name} adds {added}, {total} together")

    print("\n".join(lines))
    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["run", "layout", "finished", "column", "row", "x0", "y0", "x1", "y1"])
            for run in runs:
                for window in sorted(run["windows"]):
                    writer.writerow([run["folder"].name, run["layout"], run["report"] is not None, *window,
                                     *(f"{value:.3f}" for value in grid.extent(window))])
        print(f"wrote {args.csv}")
    if args.out:
        args.out.write_text("\n".join(lines) + "\n")
        print(f"wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
