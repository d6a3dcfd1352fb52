import argparse
import json
import math
import re
import sys

from hold_density import INK, OUTSIDE, PARTITION_EDGE, PARTITION_FILL, WHITE, Canvas, footprint, text_width


class ImageError(Exception):
    pass


CELL_FILL = (205, 222, 238)
CORE_EDGE = (90, 130, 180)
SPARE = (215, 0, 0)
CLOCK_TAP = (235, 120, 0)
GRID_MARK = (0, 60, 200)


# LEF
def read_lefs(paths):
    sizes = {}
    classes = {}
    sites = {}
    for path in paths:
        kind = name = None
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if words[:1] in (["MACRO"], ["SITE"]) and len(words) == 2 and kind is None:
                    kind, name = words
                elif kind and words == ["END", name]:
                    kind = name = None
                elif kind and words[:1] == ["SIZE"] and len(words) >= 4 and words[2] == "BY":
                    (sizes if kind == "MACRO" else sites)[name] = (float(words[1]), float(words[3]))
                elif kind == "MACRO" and words[:1] == ["CLASS"]:
                    classes[name] = " ".join(words[1:])
    return sizes, classes, sites


# DEF
def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA (.*?);", text, re.M | re.S)
    section = re.search(r"^\s*COMPONENTS (\d+)\s*;(.*?)^\s*END COMPONENTS", text, re.M | re.S)
    if not (units and die and section):
        raise ImageError(f"{path} lacks UNITS, DIEAREA or COMPONENTS")
    if not re.search(r"^\s*END DESIGN\s*$", text, re.M):
        raise ImageError(f"{path} ends before END DESIGN")
    scale = float(units.group(1))

    points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))
    if len(points) < 2 or re.sub(r"\(\s*-?\d+\s+-?\d+\s*\)", "", die.group(1)).strip():
        raise ImageError(f"{path}: unread DIEAREA {die.group(1).strip()[:60]!r}")
    outline = [(int(x) / scale, int(y) / scale) for x, y in points]
    if len(outline) == 2:
        (x0, y0), (x1, y1) = outline
        outline = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]

    rows = []
    for match in re.finditer(r"^\s*ROW (\S+) (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)\s*;",
                             text, re.M):
        _, site, x, y, _, across, up, step_x, step_y = match.groups()
        rows.append((site, int(x) / scale, int(y) / scale, int(across), int(up),
                     int(step_x) / scale, int(step_y) / scale))

    placed = []
    statements = [statement for statement in section.group(2).split(";") if statement.strip()]
    if len(statements) != int(section.group(1)):
        raise ImageError(f"{path}: {len(statements)} components read, the header gives {section.group(1)}")
    for statement in statements:
        words = statement.split()
        if words[0] != "-" or len(words) < 3:
            raise ImageError(f"{path}: unread component text {statement.strip()[:60]!r}")
        place = re.search(r"\+\s*(PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement)
        if not place:
            raise ImageError(f"{path}: {words[1]} ({words[2]}) is not placed")
        placed.append((words[1], words[2], (int(place.group(2)) / scale, int(place.group(3)) / scale,
                                            place.group(4))))
    return outline, rows, placed


# SPARE GROUPS
def read_groups(path, boxes):
    with open(path) as handle:
        groups = json.load(handle)["groups"]
    if not groups:
        raise ImageError(f"{path} holds no spare group")
    offset = 0.0
    for group in groups:
        for cell in group["cells"]:
            if cell["name"] not in boxes:
                raise ImageError(f"{path} names {cell['name']}, which the DEF does not place")
            x0, y0, x1, y1 = boxes[cell["name"]]
            offset = max(offset, abs((x0 + x1) / 2 - cell["x"]), abs((y0 + y1) / 2 - cell["y"]))
    return groups, offset


# DRAWING
def core_outline(canvas, rows, sites, to_pixel):
    """Rows are filled into a mask, and the mask's edge pixels give the core's outline."""
    mask = [bytearray(canvas.width) for _ in range(canvas.height)]
    for site, x, y, across, up, step_x, step_y in rows:
        if site not in sites:
            raise ImageError(f"no LEF gives the size of site {site}")
        width, height = sites[site]
        x0, y0 = to_pixel(x, y)
        x1, y1 = to_pixel(x + (across - 1) * step_x + width, y + (up - 1) * step_y + height)
        for row in range(max(0, round(y1)), min(canvas.height, round(y0))):
            left, right = max(0, round(x0)), min(canvas.width, round(x1))
            mask[row][left:right] = b"\x01" * max(0, right - left)
    for row in range(canvas.height):
        for column in range(canvas.width):
            if mask[row][column] and (
                    row == 0 or row == canvas.height - 1 or column == 0 or column == canvas.width - 1
                    or not (mask[row - 1][column] and mask[row + 1][column]
                            and mask[row][column - 1] and mask[row][column + 1])):
                canvas.dot(column, row, CORE_EDGE)


def ring(canvas, x, y, radius, color):
    steps = max(16, round(2 * math.pi * radius * 2))
    for step in range(steps):
        angle = 2 * math.pi * step / steps
        canvas.dot(round(x + radius * math.cos(angle)), round(y + radius * math.sin(angle)), color)


def block(canvas, box, to_pixel, color, least):
    x0, y0 = to_pixel(box[0], box[1])
    x1, y1 = to_pixel(box[2], box[3])
    left, right = round(x0), max(round(x0) + least, round(x1))
    top, bottom = round(y1), max(round(y1) + least, round(y0))
    canvas.fill(left, top, right, bottom, color)
    return left, top, right, bottom


def draw(options, outline, rows, sites, cells, blocks, spares, taps, groups):
    margin = 20
    title = 2
    header = 2 * 7 * title + 16
    xs = [x for x, y in outline]
    ys = [y for x, y in outline]
    left, bottom, right, top = min(xs), min(ys), max(xs), max(ys)
    scale = (options.width - 2 * margin) / (right - left)
    plot_height = round((top - bottom) * scale)
    baseline = margin + header + plot_height
    legend_top = baseline + 20
    legend_rows = 2
    height = legend_top + legend_rows * 24 + margin
    canvas = Canvas(options.width, height)

    def to_pixel(x, y):
        return margin + (x - left) * scale, baseline - (y - bottom) * scale

    # DIE AND CORE
    canvas.fill(margin, baseline - plot_height, margin + round((right - left) * scale), baseline, OUTSIDE)
    die = [to_pixel(x, y) for x, y in outline]
    canvas.polygon(die, WHITE)
    for box in cells:
        block(canvas, box, to_pixel, CELL_FILL, 1)
    core_outline(canvas, rows, sites, to_pixel)

    # MACROS AND PARTITIONS
    for label, box in blocks:
        x0, y0, x1, y1 = block(canvas, box, to_pixel, PARTITION_FILL, 1)
        canvas.frame(x0, y0, x1 - 1, y1 - 1, PARTITION_EDGE)
        for size in (2, 1):
            if text_width(label, size) <= x1 - x0 - 8 and 7 * size <= y1 - y0 - 8:
                canvas.text((x0 + x1 - text_width(label, size)) // 2, (y0 + y1 - 7 * size) // 2, label, INK, size)
                break
    for start, end in zip(die, die[1:] + die[:1]):
        canvas.line(round(start[0]), round(start[1]), round(end[0]), round(end[1]), INK)

    # SPARE GROUPS
    # A spare cell is a pixel or two at this scale, so each is drawn at least 2 px wide.
    points = {group["group"]: to_pixel(*group["grid"]) for group in groups}
    for name, box in taps.items():
        group = name.split("_")[1]
        if group in points:
            x0, y0, x1, y1 = (round(value) for value in (*to_pixel(box[0], box[1]), *to_pixel(box[2], box[3])))
            canvas.line(round(points[group][0]), round(points[group][1]), (x0 + x1) // 2, (y0 + y1) // 2, CLOCK_TAP)
    for box in spares.values():
        block(canvas, box, to_pixel, SPARE, 2)
    for box in taps.values():
        x0, y0, x1, y1 = block(canvas, box, to_pixel, CLOCK_TAP, 3)
        canvas.frame(x0 - 1, y0 - 1, x1, y1, INK)
    radius = max(6, round(2.0 * scale))
    for group in groups:
        x, y = (round(value) for value in points[group["group"]])
        ring(canvas, x, y, radius, GRID_MARK)
        canvas.fill(x - 1, y - 1, x + 2, y + 2, GRID_MARK)
        canvas.text(x + radius + 2, y - radius - 6, group["group"], GRID_MARK, 1)

    # TITLE
    lines = [f"{options.name}: {len(groups)} spare groups, {len(spares) + len(taps)} spare cells",
             f"die {right - left:g} x {top - bottom:g} um, group grid points from spares.json"]
    for index, line in enumerate(lines):
        size = title if text_width(line, title) <= options.width - 2 * margin else 1
        canvas.text(margin, margin + index * (7 * title + 8), line, INK, size)

    # LEGEND
    entries = [("spare cell", SPARE, SPARE), ("clock tap, line to its group", CLOCK_TAP, INK),
               ("group grid point", None, GRID_MARK), ("standard cells", CELL_FILL, CELL_FILL),
               ("macro or partition", PARTITION_FILL, PARTITION_EDGE), ("core outline", WHITE, CORE_EDGE),
               ("outside the die", OUTSIDE, INK)]
    x, y = margin, legend_top
    for words, fill, edge in entries:
        width = 22 + 8 + text_width(words, 1) + 24
        if x + width > options.width - margin:
            x, y = margin, y + 24
            if y >= legend_top + legend_rows * 24:
                raise ImageError(f"the legend does not fit a width of {options.width} px")
        if fill is None:
            ring(canvas, x + 11, y + 7, 6, edge)
            canvas.fill(x + 10, y + 6, x + 13, y + 9, edge)
        else:
            canvas.fill(x, y, x + 22, y + 14, fill)
            canvas.frame(x, y, x + 21, y + 13, edge)
        canvas.text(x + 30, y + 4, words, INK, 1)
        x += width
    return canvas


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of the level")
    parser.add_argument("--spares", required=True, help="the level's spares.json")
    parser.add_argument("--lef", action="append", required=True, help="cell, macro and partition LEFs")
    parser.add_argument("--name", required=True, help="level name for the title")
    parser.add_argument("--png", required=True)
    parser.add_argument("--master", default="ncc_lane", help="partition master, labelled by instance")
    parser.add_argument("--width", type=int, default=900)
    options = parser.parse_args()

    sizes, classes, sites = read_lefs(options.lef)
    outline, rows, placed = read_def(options.def_path)
    if not rows:
        raise ImageError(f"{options.def_path} has no ROW")

    cells = []
    blocks = []
    spares = {}
    taps = {}
    boxes = {}
    for name, master, location in placed:
        if master not in sizes:
            raise ImageError(f"{name} is a {master}, which no LEF given sizes")
        box = footprint(location, sizes[master])
        kind = classes.get(master, "")
        if name.startswith("spare_"):
            boxes[name] = box
            (taps if name.endswith("_clktap") else spares)[name] = box
        elif kind.startswith("BLOCK"):
            blocks.append((name if master == options.master else master, box))
        elif kind.startswith("CORE") and kind != "CORE SPACER":
            cells.append(box)
    if not spares:
        raise ImageError(f"{options.def_path} places no spare_* cell")
    groups, offset = read_groups(options.spares, boxes)
    listed = {cell["name"] for group in groups for cell in group["cells"]}
    unlisted = sorted(set(spares) - listed)

    canvas = draw(options, outline, rows, sites, cells, blocks, spares, taps, groups)
    canvas.save(options.png, f"Generated by scripts/spare_image.py from {options.def_path} and {options.spares}")
    print(f"spare image {options.name}: {len(groups)} groups, {len(spares)} spare cells and {len(taps)} clock taps, "
          f"{len(unlisted)} spare cells not in spares.json, largest offset of a listed cell's centre "
          f"from spares.json {offset:.3f} um, {len(blocks)} macros and partitions, {len(cells)} other cells")
    print(f"spare image: {canvas.width} x {canvas.height} px, {options.png}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ImageError, OSError, ValueError, KeyError, UnicodeDecodeError) as error:
        print(f"spare image: {error} FAIL")
        sys.exit(1)
