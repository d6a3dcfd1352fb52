"""Windows of the die that sign-off's DRC runs have drawn, over several seeds."""
import argparse
import glob
import math
import re
import statistics
import sys

import klayout.db as db

BOUNDARY = (235, 0)
PROBE_LAYERS = [(25, 0), (21, 0), (20, 0), (19, 0)]
WINDOW_UM = 10.0


def window_of(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    boundary = layout.find_layer(*BOUNDARY)
    if boundary is None:
        raise ValueError(f"{path}: no boundary layer {BOUNDARY}")
    die = db.Region(top.begin_shapes_rec(boundary)).bbox().to_dtype(layout.dbu)

    # Shapes that cross the window's edge are kept whole, so take the median of the
    # shape centres rather than the bounding box.
    for layer in PROBE_LAYERS:
        index = layout.find_layer(*layer)
        if index is None:
            continue
        centres = [polygon.bbox().center() for polygon in db.Region(top.begin_shapes_rec(index)).each()]
        if centres:
            x = statistics.median(point.x for point in centres) * layout.dbu
            y = statistics.median(point.y for point in centres) * layout.dbu
            break
    else:
        raise ValueError(f"{path}: none of the probe layers has a shape")

    columns = math.ceil(die.width() / WINDOW_UM - 1e-9)
    rows = math.ceil(die.height() / WINDOW_UM - 1e-9)
    column = min(columns - 1, int((x - die.left) / (die.width() / columns)))
    row = min(rows - 1, int((y - die.bottom) / (die.height() / rows)))
    return columns * rows, (column, row)


def changed_cells(base_path, final_path):
    """Placed instances of the final DEF that the base lacks or holds with another master, fill included."""
    def components(path):
        with open(path) as handle:
            text = handle.read()
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
        die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
        section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
        if not (units and die and section):
            raise ValueError(f"{path}: no UNITS, DIEAREA or COMPONENTS")
        scale = int(units.group(1))
        placed = {}
        for entry in section.group(1).split(";"):
            match = re.match(r"\s*- (\S+) (\S+).*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry, re.S)
            if match:
                placed[match.group(1)] = (match.group(2), int(match.group(3)) / scale, int(match.group(4)) / scale)
            elif entry.strip():
                raise ValueError(f"{path}: unplaced or unread component: {entry.strip()[:80]}")
        box = [int(value) / scale for value in die.groups()]
        return box, placed

    _, base = components(base_path)
    box, final = components(final_path)
    changed = {name: place for name, place in final.items() if base.get(name, (None,))[0] != place[0]}
    return box, changed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="sign-off output folders, each with drc/window*.gds")
    parser.add_argument("--changed", nargs=2, metavar=("BASE_DEF", "FINAL_DEF"),
                        help="fail unless every window that holds an added or resized instance was drawn")
    arguments = parser.parse_args()

    drawn = set()
    total = None
    for run in arguments.runs:
        files = sorted(glob.glob(f"{run}/drc/window*.gds"))
        if not files:
            print(f"{run}: no DRC windows FAIL")
            return 1
        windows = set()
        for path in files:
            try:
                count, window = window_of(path)
            except (ValueError, RuntimeError) as error:
                print(f"{error} FAIL")
                return 1
            if total not in (None, count):
                print(f"{path}: a die of {count} windows, the others had {total} FAIL")
                return 1
            total = count
            windows.add(window)
        # A window that holds almost nothing (over a black-box macro, in the notch) is
        # placed by the few shapes of its margin, which its neighbours may share, so the
        # count is a lower bound.
        print(f"{run}: {len(files)} windows at {len(windows)} places, {len(windows - drawn)} not drawn before")
        drawn |= windows
    print(f"windows drawn: at least {len(drawn)} of {total} in {len(arguments.runs)} runs")
    if not arguments.changed:
        return 0

    # CHANGED INSTANCES
    try:
        (left, bottom, right, top), changed = changed_cells(*arguments.changed)
    except (OSError, ValueError) as error:
        print(f"{error} FAIL")
        return 1
    if not changed:
        print(f"{arguments.changed[1]}: no added or resized instance FAIL")
        return 1
    columns = math.ceil((right - left) / WINDOW_UM - 1e-9)
    rows = math.ceil((top - bottom) / WINDOW_UM - 1e-9)
    if columns * rows != total:
        print(f"{arguments.changed[1]}: a die of {columns * rows} windows, the runs drew from {total} FAIL")
        return 1
    holding = {}
    for name, (_, x, y) in changed.items():
        column = min(columns - 1, int((x - left) / ((right - left) / columns)))
        row = min(rows - 1, int((y - bottom) / ((top - bottom) / rows)))
        holding.setdefault((column, row), []).append(name)
    missed = sorted(set(holding) - drawn)
    for window in missed:
        print(f"window {window}: {len(holding[window])} changed instances, not drawn")
    verdict = "FAIL" if missed else "PASS"
    print(f"changed instances: {len(changed)} in {len(holding)} windows, {len(holding) - len(missed)} drawn {verdict}")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
