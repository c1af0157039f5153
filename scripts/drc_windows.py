"""Windows of the die that sign-off DRC runs have checked, from the window GDS files they leave.
With --changed BEFORE AFTER, also the windows where the two GDS files differ on any layer, and
which of them the runs have checked."""
import glob
import json
import re
import math
import os
import sys
from collections import Counter

import klayout.db as db

WINDOW_UM = 10.0


def windows(run, columns, rows, die_x, die_y):
    found = set()
    for path in glob.glob(os.path.join(run, "drc", "window*.gds")):
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        # Each layer's shapes are clipped to the window and a thin margin, along one axis at
        # least, so the window is the column and row that most layers' boxes centre on.
        columns_seen, rows_seen = Counter(), Counter()
        for index in layout.layer_indexes():
            shapes = db.Region(top.begin_shapes_rec(index))
            if shapes.is_empty():
                continue
            box = shapes.bbox().to_dtype(layout.dbu)
            if box.width() <= 1.5 * WINDOW_UM:
                columns_seen[int(box.center().x // (die_x / columns))] += 1
            if box.height() <= 1.5 * WINDOW_UM:
                rows_seen[int(box.center().y // (die_y / rows))] += 1
        if not columns_seen or not rows_seen:
            raise SystemExit(f"{path}: no layer places the window")
        found.add((columns_seen.most_common(1)[0][0], rows_seen.most_common(1)[0][0]))
    return found


def placed_cells(def_path, pattern):
    """Placed components whose names match, with their places in um."""
    text = open(def_path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cells = []
    for name, x, y in re.findall(r"- (\S+) \S+ .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", section):
        if re.search(pattern, name.replace("\\", "")):
            cells.append((name.replace("\\", ""), int(x) / units, int(y) / units))
    if not cells:
        raise SystemExit(f"{def_path}: no placed cell matches {pattern}")
    return cells


def changed_windows(before_gds, after_gds, columns, rows, die_x, die_y):
    """Each window that holds a difference between the two GDS files on any layer, with the
    layers that differ there. A difference that crosses a window edge counts in every window
    that it touches."""
    before, after = db.Layout(), db.Layout()
    before.read(before_gds)
    after.read(after_gds)
    if abs(before.dbu - after.dbu) > 1e-12:
        raise SystemExit(f"{before_gds} and {after_gds} have different database units")
    width, height = die_x / columns, die_y / rows
    found = {}
    layers = {(info.layer, info.datatype) for layout in (before, after) for info in layout.layer_infos()}
    for layer, datatype in sorted(layers):
        regions = []
        for layout in (before, after):
            index = layout.find_layer(layer, datatype)
            region = db.Region() if index is None else db.Region(layout.top_cell().begin_shapes_rec(index))
            region.merged_semantics = True
            regions.append(region)
        for polygon in (regions[0] ^ regions[1]).each():
            box = polygon.bbox().to_dtype(before.dbu)
            for column in range(max(0, int(box.left // width)), min(columns - 1, int(box.right // width)) + 1):
                for row in range(max(0, int(box.bottom // height)), min(rows - 1, int(box.top // height)) + 1):
                    found.setdefault((column, row), set()).add(f"{layer}/{datatype}")
    return found


def main():
    arguments = sys.argv[1:]
    marked = []
    if "--cells" in arguments:
        index = arguments.index("--cells")
        marked = placed_cells(arguments[index + 1], arguments[index + 2])
        del arguments[index:index + 3]
    changed_gds = None
    if "--changed" in arguments:
        index = arguments.index("--changed")
        changed_gds = arguments[index + 1:index + 3]
        del arguments[index:index + 3]
    die_x, die_y = float(arguments[0]), float(arguments[1])
    runs = arguments[2:]
    columns = math.ceil(die_x / WINDOW_UM)
    rows = math.ceil(die_y / WINDOW_UM)
    total = columns * rows
    covered = set()
    status = 0
    for run in runs:
        seen = windows(run, columns, rows, die_x, die_y)
        report_path = os.path.join(run, "report.json")
        if not os.path.exists(report_path):
            raise SystemExit(f"{run}: no report.json, so the draw did not finish")
        report = json.load(open(report_path))
        drc = report["checks"].get("drc", {})
        figure = report["figures"].get("drc_violations")
        markers = figure["value"] if isinstance(figure, dict) else figure
        if not seen or drc.get("status") != "pass":
            status = 1
        new = len(seen - covered)
        covered |= seen
        print(f"{run}: {len(seen)} windows, {new} new, drc {drc.get('status')}, markers {markers}, "
              f"covered {len(covered)} of {total}")
    # Each marked cell's window, by its lower left corner, drawn or not
    by_window = {}
    for name, x, y in marked:
        key = (int(x // (die_x / columns)), int(y // (die_y / rows)))
        by_window.setdefault(key, []).append(name)
    for key in sorted(by_window):
        state = "drawn" if key in covered else "not drawn"
        names = by_window[key]
        print(f"CELLS window {key[0]},{key[1]}: {state}, {len(names)} cells: {' '.join(sorted(names))}")
    # Each window where the layout differs from the one it was changed from, drawn or not
    if changed_gds:
        changed = changed_windows(*changed_gds, columns, rows, die_x, die_y)
        if not changed:
            raise SystemExit(f"{changed_gds[0]} and {changed_gds[1]} differ nowhere")
        for key in sorted(changed):
            state = "drawn" if key in covered else "not drawn"
            print(f"CHANGED window {key[0]},{key[1]}: {state}, layers {' '.join(sorted(changed[key]))}")
        drawn = len(set(changed) & covered)
        print(f"CHANGED {len(changed)} windows differ, {drawn} drawn, {len(changed) - drawn} not drawn")
    missing = total - len(covered)
    print(f"COVERAGE {len(covered)} of {total} windows, {missing} never checked")
    sys.exit(1 if status or missing else 0)


main()
