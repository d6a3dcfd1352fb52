"""Windows of the die that sign-off's DRC runs have drawn, over several seeds."""
import argparse
import glob
import math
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="sign-off output folders, each with drc/window*.gds")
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
    return 0


if __name__ == "__main__":
    sys.exit(main())
