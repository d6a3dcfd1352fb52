"""Windows of the die that sign-off's DRC runs have drawn, over several seeds."""
import argparse
import glob
import hashlib
import json
import math
import re
import statistics
import sys
from collections import Counter
from fractions import Fraction

import klayout.db as db

BOUNDARY = (235, 0)
PROBE_LAYERS = [(25, 0), (21, 0), (20, 0), (19, 0)]
WINDOW_UM = 10.0


class WindowError(Exception):
    pass


# WINDOW GRID
# The die's bounding box is cut into as few equal columns and rows as keep each under
# WINDOW_UM, counted from the box's lower left corner. Coordinates are integers in the
# file's own units, so a shape on a window's edge is placed exactly.
class Grid:
    def __init__(self, left, bottom, right, top, units):
        if right <= left or top <= bottom:
            raise ValueError(f"an empty die ({left}, {bottom}) to ({right}, {top})")
        self.left, self.bottom, self.right, self.top = left, bottom, right, top
        self.units = units
        step = Fraction(WINDOW_UM) * units
        self.columns = math.ceil((right - left) / step)
        self.rows = math.ceil((top - bottom) / step)

    def die(self):
        return tuple(Fraction(value, self.units) for value in (self.left, self.bottom, self.right, self.top))

    def describe(self):
        left, bottom, right, top = (float(value) for value in self.die())
        return f"({left:g}, {bottom:g}) to ({right:g}, {top:g}) um, {self.columns} x {self.rows} windows"

    def _span(self, low, high, origin, extent, count, closed):
        first = (Fraction(low) - origin) * count / extent
        last = (Fraction(high) - origin) * count / extent
        if closed:
            first, last = math.ceil(first) - 1, math.floor(last)
        else:
            first, last = math.floor(first), math.ceil(last) - 1
        first = min(count - 1, max(0, first))
        last = min(count - 1, max(first, last))
        return range(first, last + 1)

    def window(self, x, y):
        column = self._span(x, x, self.left, self.right - self.left, self.columns, False).start
        row = self._span(y, y, self.bottom, self.top - self.bottom, self.rows, False).start
        return column, row

    # A wire's points are centre lines, so a point on an edge touches both windows.
    # A cell's box only reaches into the windows that its inside overlaps.
    def touched(self, box, closed):
        x0, y0, x1, y1 = box
        columns = self._span(x0, x1, self.left, self.right - self.left, self.columns, closed)
        rows = self._span(y0, y1, self.bottom, self.top - self.bottom, self.rows, closed)
        return {(column, row) for column in columns for row in rows}


def window_of(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    boundary = layout.find_layer(*BOUNDARY)
    if boundary is None:
        raise ValueError(f"{path}: no boundary layer {BOUNDARY}")
    die = db.Region(top.begin_shapes_rec(boundary)).bbox()
    grid = Grid(die.left, die.bottom, die.right, die.top, round(1 / layout.dbu))

    # Shapes that cross the window's edge are kept whole, so take the median of the
    # shape centres rather than the bounding box.
    for layer in PROBE_LAYERS:
        index = layout.find_layer(*layer)
        if index is None:
            continue
        centres = [polygon.bbox().center() for polygon in db.Region(top.begin_shapes_rec(index)).each()]
        if centres:
            x = Fraction(statistics.median(point.x for point in centres))
            y = Fraction(statistics.median(point.y for point in centres))
            break
    else:
        raise ValueError(f"{path}: none of the probe layers has a shape")
    return grid, grid.window(x, y)


# DEF SECTIONS
def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^\s*DIEAREA (.*?);", text, re.M | re.S)
    if not (units and die):
        raise WindowError(f"{path}: no UNITS or DIEAREA")
    if not re.search(r"^\s*END DESIGN\s*$", text, re.M):
        raise WindowError(f"{path}: the text ends before END DESIGN")
    points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))
    if len(points) < 2 or re.sub(r"\(\s*-?\d+\s+-?\d+\s*\)", "", die.group(1)).strip():
        raise WindowError(f"{path}: unread DIEAREA {die.group(1).strip()[:60]!r}")
    xs = [int(x) for x, _ in points]
    ys = [int(y) for _, y in points]
    try:
        grid = Grid(min(xs), min(ys), max(xs), max(ys), int(units.group(1)))
    except ValueError as error:
        raise WindowError(f"{path}: {error}") from None
    return text, grid


def section(text, path, name, required=True):
    match = re.search(rf"^\s*{name} (\d+) ;(.*?)^\s*END {name}\b", text, re.M | re.S)
    if not match:
        if required:
            raise WindowError(f"{path}: no {name} section")
        return []
    statements = [statement for statement in match.group(2).split(";") if statement.strip()]
    if len(statements) != int(match.group(1)):
        raise WindowError(f"{path}: {len(statements)} {name} read, the header gives {match.group(1)}")
    return statements


def components(text, path):
    placed = {}
    for entry in section(text, path, "COMPONENTS"):
        match = re.match(r"\s*- (\S+) (\S+).*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry, re.S)
        if not match:
            raise WindowError(f"{path}: unplaced or unread component: {entry.strip()[:80]}")
        name, master, x, y, orientation = match.groups()
        placed[name] = (master, int(x), int(y), orientation)
    return placed


def cell_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"] and len(words) > 1:
                    name = words[1]
                elif name and words[:1] == ["SIZE"] and len(words) >= 4 and words[2] == "BY":
                    sizes[name] = (Fraction(words[1]), Fraction(words[3]))
    return sizes


def footprint(place, sizes, units, path, name):
    master, x, y, orientation = place
    if master not in sizes:
        raise WindowError(f"{path}: {name} is a {master}, which no LEF given sizes")
    width, height = (value * units for value in sizes[master])
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


# CHANGED INSTANCES
def changed_cells(base_path, final_path):
    """Placed instances of the final DEF that the base lacks or holds with another master, fill included."""
    base_text, _ = read_def(base_path)
    final_text, grid = read_def(final_path)
    base = components(base_text, base_path)
    final = components(final_text, final_path)
    changed = {name: place for name, place in final.items() if base.get(name, (None,))[0] != place[0]}
    return grid, changed


# CHANGED WIRES
ROUTING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
PLAIN = {"USE", "SOURCE", "WEIGHT", "PROPERTY", "ORIGINAL", "PATTERN", "ESTCAP", "FIXEDBUMP",
         "FREQUENCY", "SHIELDNET", "XTALK"}
STATUS = {"PLACED": "PLACED", "FIXED": "PLACED", "COVER": "PLACED", "ROUTED": "PLACED"}
TOKEN = re.compile(r'"[^"]*"|[()]|[^\s()]+')


def net_routing(statement, path):
    """The net's name, its wiring statements (each a token list) and its non-default rule."""
    tokens = TOKEN.findall(statement)
    if len(tokens) < 2 or tokens[0] != "-":
        raise WindowError(f"{path}: unread net text {statement.strip()[:80]!r}")
    name = tokens[1]
    parts = []
    depth = 0
    for token in tokens[2:]:
        if token == "(":
            depth += 1
        elif token == ")":
            depth -= 1
        elif token == "+" and depth == 0:
            parts.append([])
            continue
        if parts:
            parts[-1].append(token)

    wiring = []
    rule = None
    for part in parts:
        keyword = part[0] if part else ""
        if keyword in ROUTING:
            words = []
            for token in part[1:]:
                if token == "NEW":
                    wiring.append(words)
                    words = []
                else:
                    words.append(token)
            wiring.append(words)
        elif keyword == "NONDEFAULTRULE" and len(part) == 2:
            rule = part[1]
        elif keyword not in PLAIN:
            raise WindowError(f"{path}: net {name}: unread '+ {keyword}'")
    return name, wiring, rule


def wire_shapes(wiring, rule, path, name):
    """Each shape as a key that two DEFs of one writer spell alike, and its bounding points."""
    shapes = Counter()
    for words in wiring:
        where = f"{path}: net {name}: unread wiring '{' '.join(words)[:80]}'"
        if not words:
            raise WindowError(where)
        layer = words[0]
        width = rule
        index = 1
        if words[index:index + 1] == ["TAPER"]:
            width, index = None, index + 1
        elif words[index:index + 1] == ["TAPERRULE"] and index + 1 < len(words):
            width, index = words[index + 1], index + 2
        style = None
        if words[index:index + 1] == ["STYLE"] and index + 1 < len(words):
            style, index = words[index + 1], index + 2
        common = (width, style)

        previous = None
        mask = None
        virtual = False
        made = 0
        while index < len(words):
            token = words[index]
            if token == "(":
                close = words.index(")", index) if ")" in words[index:] else None
                values = words[index + 1:close] if close else []
                if len(values) not in (2, 3) or previous is None and "*" in values[:2]:
                    raise WindowError(where)
                try:
                    x = previous[0] if values[0] == "*" else int(values[0])
                    y = previous[1] if values[1] == "*" else int(values[1])
                    extension = int(values[2]) if len(values) == 3 else None
                except ValueError:
                    raise WindowError(where) from None
                point = (x, y, extension)
                if previous is not None and not virtual:
                    ends = tuple(sorted((previous, point), key=lambda end: (end[0], end[1], end[2] or 0)))
                    box = (min(x, previous[0]), min(y, previous[1]), max(x, previous[0]), max(y, previous[1]))
                    shapes[(("wire", layer, mask) + common + ends, box)] += 1
                    made += 1
                previous, mask, virtual = point, None, False
                index = close + 1
            elif token == "MASK":
                if index + 1 == len(words):
                    raise WindowError(where)
                mask, index = words[index + 1], index + 2
            elif token == "VIRTUAL":
                virtual, index = True, index + 1
            elif token == "RECT":
                values = words[index + 1:index + 7]
                if previous is None or len(values) != 6 or values[0] != "(" or values[5] != ")":
                    raise WindowError(where)
                try:
                    dx0, dy0, dx1, dy1 = (int(value) for value in values[1:5])
                except ValueError:
                    raise WindowError(where) from None
                box = (previous[0] + min(dx0, dx1), previous[1] + min(dy0, dy1),
                       previous[0] + max(dx0, dx1), previous[1] + max(dy0, dy1))
                shapes[(("rect", layer, mask) + common + box, box)] += 1
                made += 1
                mask = None
                index += 7
            elif token in (")", "NEW", "+", ";", "TAPER", "TAPERRULE", "STYLE") or token.startswith('"'):
                raise WindowError(where)
            else:
                # A via ends the path on this layer, and the points after it lie on another.
                if previous is None:
                    raise WindowError(where)
                box = (previous[0], previous[1], previous[0], previous[1])
                shapes[(("via", token, mask) + common + box, box)] += 1
                made += 1
                layer = f"{layer}/{token}"
                mask = None
                index += 1
        if not made:
            if previous is None:
                raise WindowError(where)
            box = (previous[0], previous[1], previous[0], previous[1])
            shapes[(("point", layer) + common + box, box)] += 1
    return shapes


def changed_wires(base_path, final_path):
    """Shapes of NETS that one DEF holds and the other lacks, with the net they belong to."""
    base_text, base_grid = read_def(base_path)
    final_text, grid = read_def(final_path)
    if base_grid.die() != grid.die() or base_grid.units != grid.units:
        raise WindowError(f"{final_path}: die {grid.describe()}, {base_path} has {base_grid.describe()}")

    # Only NETS are compared, so a change in any other layout section must stop the count.
    # A PLACED that became FIXED, or ROUTED that became FIXED, moves nothing.
    if components(base_text, base_path) != components(final_text, final_path):
        raise WindowError(f"{final_path}: COMPONENTS differ from {base_path}, and this count reads NETS alone")
    for name in ("PINS", "SPECIALNETS"):
        parts = []
        for text, path in ((base_text, base_path), (final_text, final_path)):
            words = " ".join(section(text, path, name, required=False)).split()
            parts.append([STATUS.get(word, word) for word in words])
        if parts[0] != parts[1]:
            raise WindowError(f"{final_path}: {name} differ from {base_path}, and this count reads NETS alone")

    nets = []
    for text, path in ((base_text, base_path), (final_text, final_path)):
        routing = {}
        for statement in section(text, path, "NETS"):
            name, wiring, rule = net_routing(statement, path)
            if name in routing:
                raise WindowError(f"{path}: net {name} is given twice")
            routing[name] = (wiring, rule)
        nets.append(routing)
    base, final = nets

    changed = []
    for name in sorted(set(base) | set(final)):
        before = base.get(name, ([], None))
        after = final.get(name, ([], None))
        if before == after:
            continue
        old = wire_shapes(*before, base_path, name)
        new = wire_shapes(*after, final_path, name)
        for (key, box), count in ((old - new) + (new - old)).items():
            changed.extend([(name, box)] * count)
    return grid, changed


# SPARE CELLS
SPARE_GROUP = re.compile(r"spare_(g\d+)_")


def spare_cells(final_path, lefs):
    text, grid = read_def(final_path)
    sizes = cell_sizes(lefs)
    spares = {}
    for name, place in components(text, final_path).items():
        if name.startswith("spare_"):
            spares[name] = footprint(place, sizes, grid.units, final_path, name)
    if not spares:
        raise WindowError(f"{final_path}: no spare_* component")
    return grid, spares


# RUN INPUTS
# The spare levels are rebuilt while draws go on, so each run's record must name the
# same layout, and the DEF that is counted must be one of its inputs.
def run_layout(run):
    with open(f"{run}/report.json") as handle:
        inputs = json.load(handle).get("inputs")
    if not isinstance(inputs, dict):
        raise WindowError(f"{run}/report.json: no inputs")
    layout = {path: digest for path, digest in inputs.items() if path.endswith((".gds", ".def"))}
    if not layout:
        raise WindowError(f"{run}/report.json: no GDS or DEF among the inputs")
    return layout


def drawn_from(path, layouts):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    if not all(digest.hexdigest() in layout.values() for layout in layouts):
        raise WindowError(f"{path} (sha256 {digest.hexdigest()[:12]}) is not the DEF that the runs drew")


def same_grid(grid, drawn_grid, path):
    if grid.die() != drawn_grid.die():
        raise WindowError(f"{path}: die {grid.describe()}, the runs drew from {drawn_grid.describe()}")


def counted(number, word):
    return f"{number} {word}" if number == 1 else f"{number} {word}s"


def name_list(names, most=3):
    names = sorted(names)
    extra = f" and {len(names) - most} more" if len(names) > most else ""
    return ", ".join(names[:most]) + extra


# MODES
def check_changed(arguments, drawn, drawn_grid):
    grid, changed = changed_cells(*arguments.changed)
    if not changed:
        print(f"{arguments.changed[1]}: no added or resized instance FAIL")
        return 1
    if grid.columns * grid.rows != drawn_grid.columns * drawn_grid.rows:
        print(f"{arguments.changed[1]}: a die of {grid.columns * grid.rows} windows, "
              f"the runs drew from {drawn_grid.columns * drawn_grid.rows} FAIL")
        return 1
    holding = {}
    for name, (_, x, y, _) in changed.items():
        holding.setdefault(grid.window(x, y), []).append(name)
    missed = sorted(set(holding) - drawn)
    for window in missed:
        print(f"window {window}: {len(holding[window])} changed instances, not drawn")
    verdict = "FAIL" if missed else "PASS"
    print(f"changed instances: {len(changed)} in {len(holding)} windows, {len(holding) - len(missed)} drawn {verdict}")
    return 1 if missed else 0


def check_wires(arguments, drawn, drawn_grid):
    grid, changed = changed_wires(*arguments.changed_wires)
    same_grid(grid, drawn_grid, arguments.changed_wires[1])
    if not changed:
        print(f"{arguments.changed_wires[1]}: no wire differs from {arguments.changed_wires[0]} FAIL")
        return 1
    holding = {}
    for name, box in changed:
        for window in grid.touched(box, closed=True):
            holding.setdefault(window, []).append(name)
    missed = sorted(set(holding) - drawn)
    for window in missed:
        print(f"window {window}: {counted(len(holding[window]), 'changed shape')} of "
              f"{name_list(set(holding[window]))}, not drawn")
    verdict = "FAIL" if missed else "PASS"
    nets = len({name for name, _ in changed})
    print(f"changed wires: {counted(len(changed), 'shape')} of {counted(nets, 'net')} in "
          f"{counted(len(holding), 'window')}, "
          f"{len(holding) - len(missed)} drawn {verdict}")
    return 1 if missed else 0


def check_spares(arguments, drawn, drawn_grid):
    grid, spares = spare_cells(arguments.spares, arguments.lef)
    same_grid(grid, drawn_grid, arguments.spares)
    holding = {}
    for name, box in spares.items():
        for window in grid.touched(box, closed=False):
            holding.setdefault(window, []).append(name)
    missed = sorted(set(holding) - drawn)
    for window in missed:
        print(f"window {window}: {counted(len(holding[window]), 'spare cell')} ({name_list(holding[window])}), "
              "not drawn")
    verdict = "FAIL" if missed else "PASS"
    print(f"spare cells: {len(spares)} in {counted(len(holding), 'window')}, "
          f"{len(holding) - len(missed)} drawn {verdict}")
    return 1 if missed else 0


# A report, since the deck samples the top's windows and cannot be asked to draw them all.
def report_spares(arguments, drawn, drawn_grid):
    grid, spares = spare_cells(arguments.spares_report, arguments.lef)
    same_grid(grid, drawn_grid, arguments.spares_report)
    groups = {}
    for name, box in spares.items():
        match = SPARE_GROUP.match(name)
        if not match:
            raise WindowError(f"{arguments.spares_report}: {name} names no spare group")
        windows = groups.setdefault(match.group(1), {})
        for window in grid.touched(box, closed=False):
            windows.setdefault(window, []).append(name)

    partly = 0
    none = 0
    for group in sorted(groups, key=lambda group: int(group[1:])):
        windows = groups[group]
        cells = len({name for names in windows.values() for name in names})
        marks = " ".join(f"{column},{row}{'' if (column, row) in drawn else '*'}"
                         for column, row in sorted(windows))
        undrawn = len(set(windows) - drawn)
        print(f"spare_{group}: {counted(cells, 'cell')} in {counted(len(windows), 'window')}, "
              f"{len(windows) - undrawn} drawn: {marks}")
        if undrawn == len(windows):
            none += 1
        elif undrawn:
            partly += 1
    print("(* marks a window that no run drew)")
    print(f"spare groups: {partly + none} of {len(groups)} not checked by the deck "
          f"({none} with no window drawn, {partly} in part)")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="sign-off output folders, each with drc/window*.gds")
    modes = parser.add_mutually_exclusive_group()
    modes.add_argument("--changed", nargs=2, metavar=("BASE_DEF", "FINAL_DEF"),
                       help="fail unless every window that holds an added or resized instance was drawn")
    modes.add_argument("--changed-wires", nargs=2, metavar=("BASE_DEF", "FINAL_DEF"),
                       help="fail unless every window that a changed wire, via or patch touches was drawn")
    modes.add_argument("--spares", metavar="FINAL_DEF",
                       help="fail unless every window that holds a spare_* cell was drawn")
    modes.add_argument("--spares-report", metavar="FINAL_DEF",
                       help="list each spare group's windows and whether they were drawn")
    parser.add_argument("--lef", action="append", default=[], help="cell sizes for --spares and --spares-report")
    arguments = parser.parse_args()
    if (arguments.spares or arguments.spares_report) and not arguments.lef:
        parser.error("--spares and --spares-report need the cells' LEFs (--lef)")

    drawn = set()
    drawn_grid = None
    layouts = []
    for run in arguments.runs:
        files = sorted(glob.glob(f"{run}/drc/window*.gds"))
        if not files:
            print(f"{run}: no DRC windows FAIL")
            return 1
        try:
            inputs = run_layout(run)
        except (OSError, ValueError, WindowError) as error:
            print(f"{error} FAIL")
            return 1
        if layouts:
            shared = set(inputs) & set(layouts[0])
            differ = sorted(path for path in shared if inputs[path] != layouts[0][path])
            if differ or not any(path.endswith(".gds") for path in shared):
                print(f"{run}: drawn from another layout than {arguments.runs[0]} "
                      f"({', '.join(differ) or 'no GDS in common'}) FAIL")
                return 1
        layouts.append(inputs)
        windows = set()
        for path in files:
            try:
                grid, window = window_of(path)
            except (ValueError, RuntimeError) as error:
                print(f"{error} FAIL")
                return 1
            if drawn_grid is not None and grid.die() != drawn_grid.die():
                print(f"{path}: a die of {grid.describe()}, the others had {drawn_grid.describe()} FAIL")
                return 1
            drawn_grid = grid
            windows.add(window)
        # A window that holds almost nothing (over a black-box macro, in the notch) is
        # placed by the few shapes of its margin, which its neighbours may share, so the
        # count is a lower bound.
        print(f"{run}: {len(files)} windows at {len(windows)} places, {len(windows - drawn)} not drawn before")
        drawn |= windows
    total = drawn_grid.columns * drawn_grid.rows
    print(f"windows drawn: at least {len(drawn)} of {total} in {len(arguments.runs)} runs")

    try:
        final = next((given for given in (arguments.changed and arguments.changed[1],
                                          arguments.changed_wires and arguments.changed_wires[1],
                                          arguments.spares, arguments.spares_report) if given), None)
        if final:
            drawn_from(final, layouts)
        if arguments.changed:
            return check_changed(arguments, drawn, drawn_grid)
        if arguments.changed_wires:
            return check_wires(arguments, drawn, drawn_grid)
        if arguments.spares:
            return check_spares(arguments, drawn, drawn_grid)
        if arguments.spares_report:
            return report_spares(arguments, drawn, drawn_grid)
    except (OSError, UnicodeDecodeError, ValueError, WindowError) as error:
        print(f"{error} FAIL")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
