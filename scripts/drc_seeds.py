#!/usr/bin/env python3
"""DRC windows of sign-off runs"""

import argparse
import collections
import json
import math
import re
import sys
from pathlib import Path

import klayout.db as kdb

WINDOW_UM = 10.0
# The sign-off's window GDS keeps every routing shape that touches the window
# grown by this margin, so a window is the one tile that all its shapes touch.
MARGIN_UM = 0.6
TOLERANCE_UM = 0.05
ROUTING_LAYERS = {20, 21, 25, 30, 35, 40, 45, 50, 55, 60, 65, 70, 75, 80, 85, 90}


class RunError(Exception):
    pass


def die_size(folder):
    def_path = folder / "layout" / "final.def"
    if not def_path.exists():
        raise RunError(f"{folder}: no layout/final.def to take the die from")
    text = def_path.read_text(errors="replace")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    area = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not units or not area:
        raise RunError(f"{def_path}: no UNITS or DIEAREA line")
    scale = int(units.group(1))
    x0, y0, x1, y1 = (int(value) / scale for value in area.groups())
    return x1 - x0, y1 - y0


def drc_check(folder):
    report_path = folder / "report.json"
    if not report_path.exists():
        raise RunError(f"{folder}: no report.json")
    report = json.loads(report_path.read_text())
    check = report.get("checks", {}).get("drc")
    if not check:
        raise RunError(f"{report_path}: no drc check")
    drawn = None
    for note in check.get("notes", []):
        found = re.search(r"ran on (\d+) of the die's (\d+) windows", note)
        if found:
            drawn = int(found.group(1)), int(found.group(2))
    if drawn is None:
        raise RunError(f"{report_path}: the drc check gives no window count")
    figures = check.get("figures", {})
    try:
        judged = int(figures["drc_violations"]["value"])
        stock = int(figures["drc_stock_markers"]["value"])
    except (KeyError, TypeError, ValueError):
        raise RunError(f"{report_path}: no drc marker figures")
    items = [(item["name"], item["status"]) for item in check.get("items", [])]
    layouts = {path: digest for path, digest in report.get("inputs", {}).items() if path.endswith(".gds")}
    if not layouts:
        raise RunError(f"{report_path}: no GDS among the inputs")
    return check["status"], drawn, judged, stock, items, layouts


def window_bounds(path):
    layout = kdb.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    lowest_right = lowest_top = math.inf
    highest_left = highest_bottom = -math.inf
    shapes = 0
    for index in layout.layer_indexes():
        if layout.get_info(index).layer not in ROUTING_LAYERS:
            continue
        shape_iterator = top.begin_shapes_rec(index)
        while not shape_iterator.at_end():
            box = shape_iterator.shape().bbox().transformed(shape_iterator.trans())
            lowest_right = min(lowest_right, box.right)
            highest_left = max(highest_left, box.left)
            lowest_top = min(lowest_top, box.top)
            highest_bottom = max(highest_bottom, box.bottom)
            shapes += 1
            shape_iterator.next()
    if shapes == 0:
        raise RunError(f"{path}: no routing shape to place the window by")
    dbu = layout.dbu
    return lowest_right * dbu, highest_left * dbu, lowest_top * dbu, highest_bottom * dbu


def fitting_tiles(low_edge, high_edge, pitch, count):
    # a tile fits when every shape reaches into it or its margin
    margin = MARGIN_UM + TOLERANCE_UM
    return [index for index in range(count)
            if index * pitch - margin <= low_edge and (index + 1) * pitch + margin >= high_edge]


def read_run(name, folder):
    folder = Path(folder)
    status, (drawn, total), judged, stock, items, layouts = drc_check(folder)
    width, height = die_size(folder)
    columns, rows = math.ceil(width / WINDOW_UM), math.ceil(height / WINDOW_UM)
    if columns * rows != total:
        raise RunError(f"{folder}: a {width} x {height} um die gives {columns} x {rows} windows, the run says {total}")
    files = sorted((folder / "drc").glob("window*.gds"), key=lambda path: int(re.sub(r"\D", "", path.stem)))
    if len(files) != drawn:
        raise RunError(f"{folder}/drc: {len(files)} window files for the {drawn} windows that the run drew")
    pitch_x, pitch_y = width / columns, height / rows
    windows = []
    for path in files:
        right, left, top, bottom = window_bounds(path)
        column = fitting_tiles(right, left, pitch_x, columns)
        row = fitting_tiles(top, bottom, pitch_y, rows)
        if len(column) != 1 or len(row) != 1:
            raise RunError(f"{path}: its shapes fit columns {column} and rows {row}, not one window")
        windows.append(row[0] * columns + column[0])
    if len(set(windows)) != len(windows):
        raise RunError(f"{folder}: a window was drawn twice")
    print(f"drc seeds: {name}: {len(windows)} windows placed, {judged} judged markers, {stock} stock markers, drc {status}")
    return {
        "name": name, "folder": str(folder), "status": status, "drawn": drawn, "total": total,
        "columns": columns, "rows": rows, "pitch": [pitch_x, pitch_y],
        "judged": judged, "stock": stock, "items": items, "layouts": layouts, "windows": windows,
    }


def coverage_map(runs):
    columns, rows = runs[0]["columns"], runs[0]["rows"]
    counts = collections.Counter(window for run in runs for window in run["windows"])
    lines = []
    for row in reversed(range(rows)):
        cells = []
        for column in range(columns):
            count = counts.get(row * columns + column, 0)
            cells.append("." if count == 0 else str(count) if count < 10 else "+")
        lines.append(f"{row:3d} " + "".join(cells))
    lines.append("    " + "".join(str(column % 10) for column in range(columns)))
    return lines


def summary(runs):
    lines = []
    seen = set()
    for run in runs:
        windows = set(run["windows"])
        repeated = windows & seen
        seen |= windows
        lines.append(f"{run['name']}: drc {run['status']}, {len(windows)} windows, {run['judged']} judged markers, "
                     f"{run['stock']} stock markers, {len(repeated)} drawn before, {len(windows - repeated)} new, "
                     f"{len(seen)} of {run['total']} seen so far")
        lines.append("  windows: " + " ".join(str(window) for window in sorted(windows)))
        if repeated:
            lines.append("  drawn before: " + " ".join(str(window) for window in sorted(repeated)))
    total = runs[0]["total"]
    lines.append(f"union: {len(seen)} of {total} windows in {len(runs)} runs, {total - len(seen)} never drawn")
    lines.append("windows are numbered row * columns + column from the lower left; map of runs that drew each window:")
    lines.extend(coverage_map(runs))
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", metavar="NAME=FOLDER", help="sign-off output folders, in run order")
    parser.add_argument("--out", required=True, help="folder for windows.json and summary.txt")
    args = parser.parse_args()

    runs = []
    try:
        for entry in args.runs:
            name, separator, folder = entry.partition("=")
            if not separator:
                raise RunError(f"{entry}: give NAME=FOLDER")
            runs.append(read_run(name, folder))
        grids = {(run["columns"], run["rows"]) for run in runs}
        if len(grids) != 1:
            raise RunError(f"the runs have different window grids: {sorted(grids)}")
        # Windows of different layouts can't be pooled
        layouts = {json.dumps(run["layouts"], sort_keys=True) for run in runs}
        if len(layouts) != 1:
            raise RunError("the runs judged different GDS files: "
                           + "; ".join(f"{run['name']} {run['layouts']}" for run in runs))
    except RunError as error:
        print(f"drc seeds: FAIL {error}")
        return 1

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "windows.json").write_text(json.dumps(runs, indent=1) + "\n")
    lines = summary(runs)
    (out / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    failed = [run["name"] for run in runs if run["status"] != "pass" or run["judged"]]
    if failed:
        print(f"drc seeds: FAIL the drc check failed or found markers in {', '.join(failed)}")
        return 1
    print(f"drc seeds: the drc check passed with no judged marker in all {len(runs)} runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
