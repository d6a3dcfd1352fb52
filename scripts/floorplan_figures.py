import argparse
import re
import sys

import netlist


class FigureError(Exception):
    pass


# LEF AND DEF
def lef_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif name and words[:1] == ["CLASS"]:
                    classes[name] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[:1] == ["SIZE"]:
                    sizes[name] = (float(words[1]), float(words[3]))
                elif words[:2] == ["END", name]:
                    name = None
    if not sizes:
        raise FigureError(f"no cell sizes in {' '.join(paths)}")
    return sizes, classes


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA (.*?);", text, re.M)
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not die or not section:
        raise FigureError(f"{path} lacks UNITS, DIEAREA or COMPONENTS")
    scale = float(units.group(1))
    points = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    if len(points) == 2:
        (x1, y1), (x2, y2) = points
        points = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
        rows.append((x / scale, y / scale, count_x * step_x / scale, count_y, step_y / scale))
    components = []
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-":
            raise FigureError(f"{path}: unread component text {statement.strip()[:60]!r}")
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        location = (int(place.group(2)) / scale, int(place.group(3)) / scale, place.group(4)) if place else None
        components.append((words[1], words[2], location))
    if len(components) != int(section.group(1)):
        raise FigureError(f"{path}: {len(components)} components read, the header gives {section.group(1)}")
    return points, rows, components


def box(location, size):
    x, y, orientation = location
    width, height = size
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


# UTILIZATION
# Standard cells, taps included, and macros over the core, which is the rows' box. This is
# the measure that sized the partition. Fill and decap cells are left out.
def utilization(options, sizes, classes):
    points, rows, components = read_def(options.def_file)
    if not rows:
        raise FigureError(f"{options.def_file} has no rows")
    heights = [size[1] for master, size in sizes.items() if classes.get(master) == "CORE"]
    x1 = min(row[0] for row in rows)
    y1 = min(row[1] for row in rows)
    x2 = max(row[0] + row[2] for row in rows)
    y2 = max(row[1] + (row[3] * row[4] if row[3] > 1 else min(heights)) for row in rows)
    core = (x2 - x1) * (y2 - y1)
    cells = 0.0
    macros = 0.0
    unplaced = 0
    for name, master, location in components:
        if master not in sizes:
            raise FigureError(f"no LEF size for {master} ({name})")
        kind = classes.get(master, "")
        if location is None:
            unplaced += 1
        if kind.startswith("BLOCK"):
            macros += sizes[master][0] * sizes[master][1]
        elif kind.startswith("CORE SPACER") or master.startswith(("FILLER", "DECAP")):
            continue
        elif kind.startswith("CORE") or kind.startswith("ENDCAP"):
            cells += sizes[master][0] * sizes[master][1]
        else:
            raise FigureError(f"{master} has LEF class {kind!r}, which is not counted")
    if unplaced:
        raise FigureError(f"{unplaced} components are not placed")
    share = 100.0 * (cells + macros) / core
    free = 100.0 * cells / (core - macros)
    if options.band is None:
        passed = share <= options.limit
        bound = f"limit {options.limit:g}%"
    else:
        passed = abs(share - options.limit) <= options.band
        bound = f"target {options.limit:g}% within {options.band:g} point"
    print(f"utilization {options.name}: {share:.1f}% = (cells {cells:.0f} + macros {macros:.0f} um2) / core "
          f"{core:.0f} um2, cells fill {free:.1f}% of the core less macros, {bound} "
          f"{'PASS' if passed else 'FAIL'}")
    return passed


# CHANNELS
# Each side of a partition is measured to the nearest partition or core edge in front of it.
# The south sides face the hub, which is placement area and not a channel.
def channels(options, sizes, classes):
    points, rows, components = read_def(options.def_file)
    margin = min(min(row[0] for row in rows) - min(x for x, _ in points),
                 min(row[1] for row in rows) - min(y for _, y in points))
    boxes = {name: box(location, sizes[master]) for name, master, location in components
             if master == options.partition and location}
    if len(boxes) < 2:
        raise FigureError(f"{len(boxes)} placed {options.partition} instances in {options.def_file}")
    edges = list(zip(points, points[1:] + points[:1]))
    passed = True
    seen = set()

    def overlap(low_a, high_a, low_b, high_b):
        return min(high_a, high_b) - max(low_a, low_b) > 0

    for name, (x1, y1, x2, y2) in sorted(boxes.items()):
        for side in ("west", "east", "north", "south"):
            gaps = []
            for other, (a1, b1, a2, b2) in boxes.items():
                if other == name:
                    continue
                if side == "east" and a1 >= x2 and overlap(y1, y2, b1, b2):
                    gaps.append((a1 - x2, other))
                if side == "west" and a2 <= x1 and overlap(y1, y2, b1, b2):
                    gaps.append((x1 - a2, other))
                if side == "north" and b1 >= y2 and overlap(x1, x2, a1, a2):
                    gaps.append((b1 - y2, other))
                if side == "south" and b2 <= y1 and overlap(x1, x2, a1, a2):
                    gaps.append((y1 - b2, other))
            for (ex1, ey1), (ex2, ey2) in edges:
                if ex1 == ex2 and overlap(y1, y2, min(ey1, ey2), max(ey1, ey2)):
                    if side == "east" and ex1 >= x2:
                        gaps.append((ex1 - x2 - margin, "core edge"))
                    if side == "west" and ex1 <= x1:
                        gaps.append((x1 - ex1 - margin, "core edge"))
                if ey1 == ey2 and overlap(x1, x2, min(ex1, ex2), max(ex1, ex2)):
                    if side == "north" and ey1 >= y2:
                        gaps.append((ey1 - y2 - margin, "core edge"))
                    if side == "south" and ey1 <= y1:
                        gaps.append((y1 - ey1 - margin, "core edge"))
            if not gaps:
                raise FigureError(f"nothing in front of the {side} side of {name}")
            gap, other = min(gaps)
            if side == "south" and other == "core edge":
                continue
            key = tuple(sorted((name, other))) if other != "core edge" else (name, side)
            if key in seen:
                continue
            seen.add(key)
            ok = 0 <= gap <= options.limit
            passed &= ok
            print(f"channel {name} {side} to {other}: {gap:.3f} um, limit {options.limit:g} um "
                  f"{'PASS' if ok else 'FAIL'}")
    return passed


# SLVT SHARE
# Standard-cell instances whose master ends in _SL over all standard-cell instances of the
# netlist. Macros, partitions, taps, fill and decap cells are not counted.
def slvt(options, sizes, classes):
    modules = netlist.read(options.netlist)
    if options.name not in modules:
        raise FigureError(f"no module {options.name} in {options.netlist}")
    counted = 0
    low = 0
    for cell, name, pins in modules[options.name].instances:
        if cell in modules or not re.search(r"_ASAP7_75t_(R|L|SL)$", cell):
            if cell not in modules and not classes.get(cell, "").startswith("BLOCK"):
                raise FigureError(f"{cell} ({name}) is neither a standard cell nor a macro")
            continue
        if cell.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        counted += 1
        low += cell.endswith("_SL")
    if not counted:
        raise FigureError(f"no standard cells in {options.netlist}")
    share = 100.0 * low / counted
    passed = share <= options.limit
    print(f"slvt {options.name}: {share:.1f}% = {low} of {counted} cells, limit {options.limit:g}% "
          f"{'PASS' if passed else 'FAIL'}")
    return passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("figure", choices=["utilization", "channels", "slvt"])
    parser.add_argument("--name", required=True, help="the level's module")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--netlist")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--partition", default="ncc_lane")
    parser.add_argument("--limit", type=float, required=True)
    parser.add_argument("--band", type=float, help="utilization: pass only within this many points of the limit")
    options = parser.parse_args()
    sizes, classes = lef_sizes(options.lef)
    check = {"utilization": utilization, "channels": channels, "slvt": slvt}[options.figure]
    return 0 if check(options, sizes, classes) else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (FigureError, netlist.NetlistError, OSError, ValueError, AttributeError) as error:
        print(f"{sys.argv[1] if len(sys.argv) > 1 else 'figures'}: {error} FAIL")
        sys.exit(1)
