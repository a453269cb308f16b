#!/usr/bin/env python3
"""Union of the DRC windows that the sign-off's sampled runs have checked."""

import argparse
import glob
import hashlib
import json
import math
import multiprocessing
import os
import re
import sys
import tomllib

import klayout.db as db

WINDOW_UM = 10.0
WORKERS = 4
CUT_LAYERS = {(18, 0), (21, 0), (25, 0), (35, 0), (45, 0), (55, 0), (65, 0), (75, 0), (85, 0), (95, 0)}
WINDOW_NOTE = re.compile(r"the deck ran on (\d+) of the die's (\d+) windows")
PASSING_VERDICTS = {"PASS", "PARTIAL", "OPEN"}


class Unreadable(Exception):
    pass


def project_path(path):
    return os.path.expandvars(path)


def die_size(def_path):
    units = None
    with open(def_path) as stream:
        for line in stream:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                if units is None:
                    raise Unreadable(f"{def_path}: DIEAREA before UNITS")
                x0, y0, x1, y1 = (int(value) / units for value in match.groups())
                return x1 - x0, y1 - y0
            if line.startswith("COMPONENTS"):
                break
    raise Unreadable(f"{def_path}: no DIEAREA")


def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Window of a clip
# The sign-off names no window in its reports, so each clip is placed by its via and contact cuts.
# Cells and wires that reach into a window are kept whole, so a few cuts spill into the neighbours;
# the window is the tile that holds most of them.
def window_of(gds_path, grid):
    columns, rows, pitch_x, pitch_y = grid
    options = db.LoadLayoutOptions()
    options.layer_map = db.LayerMap()
    for number, (layer, datatype) in enumerate(sorted(CUT_LAYERS)):
        options.layer_map.map(db.LayerInfo(layer, datatype), number)
    options.create_other_layers = False
    layout = db.Layout()
    try:
        layout.read(gds_path, options)
    except RuntimeError as error:
        raise Unreadable(f"{gds_path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Unreadable(f"{gds_path}: {len(tops)} top cells")
    counts = {}
    for layer in layout.layer_indexes():
        shapes = tops[0].begin_shapes_rec(layer)
        while not shapes.at_end():
            box = shapes.shape().bbox().transformed(shapes.trans())
            column = int((box.center().x * layout.dbu) // pitch_x)
            row = int((box.center().y * layout.dbu) // pitch_y)
            if 0 <= column < columns and 0 <= row < rows:
                counts[row * columns + column] = counts.get(row * columns + column, 0) + 1
            shapes.next()
    total = sum(counts.values())
    if total == 0:
        raise Unreadable(f"{gds_path}: no cut shapes to place the window by")
    window, most = max(counts.items(), key=lambda item: item[1])
    if most * 2 <= total:
        raise Unreadable(f"{gds_path}: no tile holds most cuts ({most} of {total} in window {window})")
    return window


# Windows where two layouts differ
# Each instance and shape of the top cell is compared by cell, layer and coordinates. A window counts
# as changed where a differing item reaches into it, as a clip keeps whole every shape that does.
def top_items(gds_path):
    layout = db.Layout()
    try:
        layout.read(gds_path)
    except RuntimeError as error:
        raise Unreadable(f"{gds_path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Unreadable(f"{gds_path}: {len(tops)} top cells")
    top = tops[0]
    items = {}
    for instance in top.each_inst():
        key = ("inst", layout.cell(instance.cell_index).name, str(instance.cplx_trans), instance.size())
        items.setdefault(key, [instance.bbox(), 0])[1] += 1
    for layer in layout.layer_indexes():
        info = str(layout.get_info(layer))
        for shape in top.shapes(layer).each():
            key = ("shape", info, str(shape))
            items.setdefault(key, [shape.bbox(), 0])[1] += 1
    if not items:
        raise Unreadable(f"{gds_path}: empty top cell")
    return layout.dbu, items


def changed_windows(gds_path, base_gds_path, grid):
    columns, rows, pitch_x, pitch_y = grid
    dbu, items = top_items(gds_path)
    base_dbu, base_items = top_items(base_gds_path)
    if dbu != base_dbu:
        raise Unreadable(f"{gds_path} and {base_gds_path} differ in database unit")
    windows = set()
    differing = 0
    for key in set(items) | set(base_items):
        count = items.get(key, [None, 0])[1]
        base_count = base_items.get(key, [None, 0])[1]
        if count == base_count:
            continue
        differing += 1
        box = (items.get(key) or base_items.get(key))[0]
        first_column = max(0, int((box.left * dbu) // pitch_x))
        last_column = min(columns - 1, int((box.right * dbu) // pitch_x))
        first_row = max(0, int((box.bottom * dbu) // pitch_y))
        last_row = min(rows - 1, int((box.top * dbu) // pitch_y))
        for row in range(first_row, last_row + 1):
            for column in range(first_column, last_column + 1):
                windows.add(row * columns + column)
    return differing, windows


def draw_label(folder):
    name = os.path.basename(os.path.normpath(folder))
    match = re.search(r"(\d+)$", name)
    return name, (0, int(match.group(1))) if match else (-1, name)


def read_run(folder, gds_path, gds_hash, grid, window_count):
    report_path = os.path.join(folder, "report.json")
    try:
        with open(report_path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        raise Unreadable(f"{report_path}: {error}")
    drc = report.get("checks", {}).get("drc")
    if not isinstance(drc, dict):
        raise Unreadable(f"{report_path}: no drc check")

    run_hash = report.get("inputs", {}).get(gds_path)
    if run_hash is None:
        raise Unreadable(f"{report_path}: {gds_path} is not among the run's inputs")

    drawn = None
    for note in drc.get("notes", []):
        match = WINDOW_NOTE.search(note)
        if match:
            drawn, total = int(match.group(1)), int(match.group(2))
            if total != window_count:
                raise Unreadable(f"{report_path}: {total} windows in the die, {window_count} expected")
    if drawn is None:
        raise Unreadable(f"{report_path}: no note of the windows drawn")

    clips = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
    if len(clips) != drawn:
        raise Unreadable(f"{folder}: {len(clips)} window clips, the report says {drawn}")
    with multiprocessing.Pool(WORKERS) as pool:
        windows = pool.starmap(window_of, [(clip, grid) for clip in clips])
    if len(set(windows)) != len(windows):
        raise Unreadable(f"{folder}: two clips fall in one window")

    figures = drc.get("figures", {})
    violations = figures.get("drc_violations", {}).get("value")
    stock = figures.get("drc_stock_markers", {}).get("value")
    return {
        "verdict": report.get("verdict"),
        "status": drc.get("status"),
        "violations": violations,
        "stock": stock,
        "current": run_hash == gds_hash,
        "windows": sorted(windows),
    }


def ranges(values):
    spans = []
    for value in values:
        if spans and value == spans[-1][1] + 1:
            spans[-1][1] = value
        else:
            spans.append([value, value])
    return ",".join(str(a) if a == b else f"{a}-{b}" for a, b in spans)


def layout_of(config):
    with open(config, "rb") as stream:
        files = tomllib.load(stream)["files"]
    gds_path, def_path = files["gds"], files["def"]
    width, height = die_size(project_path(def_path))
    return gds_path, file_hash(project_path(gds_path)), (width, height)


def draws(patterns, gds_path, gds_hash, grid, window_count, failures, print_windows):
    folders = []
    for pattern in patterns:
        matches = sorted(glob.glob(pattern))
        if not matches:
            failures.append(f"no run folder matches {pattern}")
        folders += [match for match in matches if match not in folders]
    folders.sort(key=lambda folder: draw_label(folder)[1])

    union = set()
    print(f"{'draw':<12} {'verdict':<8} {'drc':<5} {'markers':>7} {'stock':>7} {'windows':>7} {'new':>4} {'union':>5}")
    for folder in folders:
        name = draw_label(folder)[0]
        try:
            run = read_run(folder, gds_path, gds_hash, grid, window_count)
        except Unreadable as error:
            failures.append(str(error))
            print(f"{name:<12} unreadable")
            continue
        new = set(run["windows"]) - union
        union |= new
        print(f"{name:<12} {run['verdict']!s:<8} {run['status']!s:<5} {run['violations']!s:>7} "
              f"{run['stock']!s:>7} {len(run['windows']):>7} {len(new):>4} {len(union):>5}")
        if print_windows:
            print(f"    {ranges(run['windows'])}")
        if not run["current"]:
            failures.append(f"{folder}: run on another {gds_path} than the current one")
        if run["verdict"] not in PASSING_VERDICTS or run["status"] != "pass":
            failures.append(f"{folder}: verdict {run['verdict']}, drc {run['status']}")
        if run["violations"] is None:
            failures.append(f"{folder}: no drc_violations figure")
    return union


# Map of the drawn windows
def print_map(union, grid):
    columns, rows, pitch_x, pitch_y = grid
    print(f"map: columns 0 to {columns - 1} from x = 0 in steps of {pitch_x:.3f} um, "
          f"rows from y = 0 in steps of {pitch_y:.3f} um")
    print(" " * 16 + "".join(str(column % 10) for column in range(columns)))
    for row in reversed(range(rows)):
        cells = "".join("#" if row * columns + column in union else "." for column in range(columns))
        print(f"row {row:>2} {row * pitch_y:>7.2f} um {cells}  windows {row * columns}-{row * columns + columns - 1}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("config", help="sign-off configuration, for the GDS and DEF")
    parser.add_argument("runs", nargs="+", help="run folders or glob patterns")
    parser.add_argument("--windows", action="store_true", help="print each draw's windows")
    parser.add_argument("--map", action="store_true",
                        help="print the die's windows by row, north at the top: # drawn, . not drawn")
    parser.add_argument("--changed-from", metavar="CONFIG",
                        help="configuration of the layout this one was changed from")
    parser.add_argument("--base-runs", nargs="+", default=[], metavar="RUN",
                        help="draws of that layout, counted for the windows the change left alone")
    arguments = parser.parse_args()

    failures = []
    try:
        gds_path, gds_hash, (width, height) = layout_of(arguments.config)
        if arguments.changed_from:
            base_gds_path, base_gds_hash, base_size = layout_of(arguments.changed_from)
            if base_size != (width, height):
                raise Unreadable(f"{arguments.changed_from} has another die")
    except (OSError, KeyError, tomllib.TOMLDecodeError, Unreadable) as error:
        print(f"FAIL cannot read the layouts: {error}")
        return 1
    if arguments.base_runs and not arguments.changed_from:
        print("FAIL --base-runs needs --changed-from")
        return 1

    columns, rows = math.ceil(width / WINDOW_UM), math.ceil(height / WINDOW_UM)
    grid = (columns, rows, width / columns, height / rows)
    window_count = columns * rows
    every_window = set(range(window_count))
    describe = (f"{columns} x {rows} of {grid[2]:.3f} x {grid[3]:.3f} um, "
                f"numbered by rows from the south-west")

    union = draws(arguments.runs, gds_path, gds_hash, grid, window_count, failures, arguments.windows)
    print(f"union: {len(union)} of {window_count} windows ({describe})")
    if every_window - union:
        print(f"not drawn: {ranges(sorted(every_window - union))}")
    if arguments.map:
        print_map(union, grid)

    # Windows the change left alone, drawn on the layout it started from
    if arguments.changed_from:
        try:
            differing, changed = changed_windows(project_path(gds_path), project_path(base_gds_path), grid)
        except Unreadable as error:
            failures.append(str(error))
            changed = None
        if changed is not None:
            print(f"changed from {base_gds_path}: {differing} top-cell items in {len(changed)} windows: "
                  f"{ranges(sorted(changed))}")
            print(f"changed windows drawn here: {len(changed & union)} of {len(changed)}")
            if changed - union:
                print(f"changed windows not drawn: {ranges(sorted(changed - union))}")
            if arguments.base_runs:
                print(f"draws of {base_gds_path}:")
                base_union = draws(arguments.base_runs, base_gds_path, base_gds_hash, grid, window_count,
                                   failures, False)
                covered = union | (base_union - changed)
                print(f"drawn here, or unchanged and drawn on {base_gds_path}: {len(covered)} of "
                      f"{window_count} windows")
                if every_window - covered:
                    print(f"not drawn on either: {ranges(sorted(every_window - covered))}")

    for failure in failures:
        print(f"FAIL {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
