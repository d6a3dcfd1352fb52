import argparse
import re
import struct
import sys
import zlib


class DensityError(Exception):
    pass


WHITE = (255, 255, 255)
OUTSIDE = (236, 236, 236)
INK = (0, 0, 0)
PARTITION_FILL = (190, 190, 190)
PARTITION_EDGE = (110, 110, 110)
HOT = (200, 0, 0)

# 5 x 7 FONT
# Five columns a glyph, the top row in the lowest bit. Lower case is drawn as upper case.
GLYPHS = {
    " ": (0x00, 0x00, 0x00, 0x00, 0x00), "%": (0x23, 0x13, 0x08, 0x64, 0x62),
    "(": (0x00, 0x1C, 0x22, 0x41, 0x00), ")": (0x00, 0x41, 0x22, 0x1C, 0x00),
    "+": (0x08, 0x08, 0x3E, 0x08, 0x08), ",": (0x00, 0x50, 0x30, 0x00, 0x00),
    "-": (0x08, 0x08, 0x08, 0x08, 0x08), ".": (0x00, 0x60, 0x60, 0x00, 0x00),
    "/": (0x20, 0x10, 0x08, 0x04, 0x02), ":": (0x00, 0x36, 0x36, 0x00, 0x00),
    "=": (0x14, 0x14, 0x14, 0x14, 0x14), "?": (0x02, 0x01, 0x51, 0x09, 0x06),
    "_": (0x40, 0x40, 0x40, 0x40, 0x40),
    "0": (0x3E, 0x51, 0x49, 0x45, 0x3E), "1": (0x00, 0x42, 0x7F, 0x40, 0x00),
    "2": (0x42, 0x61, 0x51, 0x49, 0x46), "3": (0x21, 0x41, 0x45, 0x4B, 0x31),
    "4": (0x18, 0x14, 0x12, 0x7F, 0x10), "5": (0x27, 0x45, 0x45, 0x45, 0x39),
    "6": (0x3C, 0x4A, 0x49, 0x49, 0x30), "7": (0x01, 0x71, 0x09, 0x05, 0x03),
    "8": (0x36, 0x49, 0x49, 0x49, 0x36), "9": (0x06, 0x49, 0x49, 0x29, 0x1E),
    "A": (0x7E, 0x11, 0x11, 0x11, 0x7E), "B": (0x7F, 0x49, 0x49, 0x49, 0x36),
    "C": (0x3E, 0x41, 0x41, 0x41, 0x22), "D": (0x7F, 0x41, 0x41, 0x22, 0x1C),
    "E": (0x7F, 0x49, 0x49, 0x49, 0x41), "F": (0x7F, 0x09, 0x09, 0x09, 0x01),
    "G": (0x3E, 0x41, 0x49, 0x49, 0x7A), "H": (0x7F, 0x08, 0x08, 0x08, 0x7F),
    "I": (0x00, 0x41, 0x7F, 0x41, 0x00), "J": (0x20, 0x40, 0x41, 0x3F, 0x01),
    "K": (0x7F, 0x08, 0x14, 0x22, 0x41), "L": (0x7F, 0x40, 0x40, 0x40, 0x40),
    "M": (0x7F, 0x02, 0x0C, 0x02, 0x7F), "N": (0x7F, 0x04, 0x08, 0x10, 0x7F),
    "O": (0x3E, 0x41, 0x41, 0x41, 0x3E), "P": (0x7F, 0x09, 0x09, 0x09, 0x06),
    "Q": (0x3E, 0x41, 0x51, 0x21, 0x5E), "R": (0x7F, 0x09, 0x19, 0x29, 0x46),
    "S": (0x46, 0x49, 0x49, 0x49, 0x31), "T": (0x01, 0x01, 0x7F, 0x01, 0x01),
    "U": (0x3F, 0x40, 0x40, 0x40, 0x3F), "V": (0x1F, 0x20, 0x40, 0x20, 0x1F),
    "W": (0x3F, 0x40, 0x38, 0x40, 0x3F), "X": (0x63, 0x14, 0x08, 0x14, 0x63),
    "Y": (0x07, 0x08, 0x70, 0x08, 0x07), "Z": (0x61, 0x51, 0x49, 0x45, 0x43),
}


# CANVAS
class Canvas:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.rows = [bytearray(WHITE * width) for _ in range(height)]

    def dot(self, x, y, color):
        if 0 <= x < self.width and 0 <= y < self.height:
            self.rows[y][3 * x:3 * x + 3] = bytes(color)

    def fill(self, x0, y0, x1, y1, color):
        x0, x1 = max(0, min(x0, x1)), min(self.width, max(x0, x1))
        y0, y1 = max(0, min(y0, y1)), min(self.height, max(y0, y1))
        if x1 <= x0:
            return
        span = bytes(color) * (x1 - x0)
        for y in range(y0, y1):
            self.rows[y][3 * x0:3 * x1] = span

    def frame(self, x0, y0, x1, y1, color):
        self.fill(x0, y0, x1 + 1, y0 + 1, color)
        self.fill(x0, y1, x1 + 1, y1 + 1, color)
        self.fill(x0, y0, x0 + 1, y1 + 1, color)
        self.fill(x1, y0, x1 + 1, y1 + 1, color)

    def line(self, x0, y0, x1, y1, color):
        steps = max(abs(x1 - x0), abs(y1 - y0), 1)
        for step in range(steps + 1):
            self.dot(round(x0 + (x1 - x0) * step / steps), round(y0 + (y1 - y0) * step / steps), color)

    # Even-odd fill at each pixel row's centre, which is enough for a rectilinear die.
    def polygon(self, points, color):
        edges = list(zip(points, points[1:] + points[:1]))
        for y in range(self.height):
            centre = y + 0.5
            crossings = sorted(x0 + (centre - y0) * (x1 - x0) / (y1 - y0)
                               for (x0, y0), (x1, y1) in edges if (y0 <= centre) != (y1 <= centre))
            for left, right in zip(crossings[::2], crossings[1::2]):
                self.fill(round(left), y, round(right), y + 1, color)

    def text(self, x, y, words, color, size=1):
        for character in words.upper():
            for column, bits in enumerate(GLYPHS.get(character, GLYPHS["?"])):
                for row in range(7):
                    if bits >> row & 1:
                        self.fill(x + column * size, y + row * size, x + (column + 1) * size,
                                  y + (row + 1) * size, color)
            x += 6 * size
        return x

    def save(self, path, comment):
        raw = b"".join(b"\x00" + bytes(row) for row in self.rows)

        def chunk(kind, data):
            return (struct.pack(">I", len(data)) + kind + data
                    + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))

        with open(path, "wb") as handle:
            handle.write(b"\x89PNG\r\n\x1a\n")
            handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)))
            handle.write(chunk(b"tEXt", b"Comment\x00" + comment.encode("latin-1", "replace")))
            handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
            handle.write(chunk(b"IEND", b""))


def text_width(words, size):
    return 6 * size * len(words) - size


# LEF AND DEF
def partition_size(path, master):
    name = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif name == master and words[:1] == ["SIZE"] and len(words) >= 4:
                return float(words[1]), float(words[3])
            elif words[:2] == ["END", name]:
                name = None
    raise DensityError(f"{path} has no SIZE for MACRO {master}")


def read_def(path, prefix, master):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA (.*?);", text, re.M | re.S)
    section = re.search(r"^\s*COMPONENTS (\d+)\s*;(.*?)^\s*END COMPONENTS", text, re.M | re.S)
    if not units or not die or not section:
        raise DensityError(f"{path} lacks UNITS, DIEAREA or COMPONENTS")
    if not re.search(r"^\s*END DESIGN\s*$", text, re.M):
        raise DensityError(f"{path} ends before END DESIGN")
    scale = float(units.group(1))

    coordinates = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))
    if len(coordinates) < 2 or re.sub(r"\(\s*-?\d+\s+-?\d+\s*\)", "", die.group(1)).strip():
        raise DensityError(f"{path}: unread DIEAREA {die.group(1).strip()[:60]!r}")
    outline = [(int(x) / scale, int(y) / scale) for x, y in coordinates]
    if len(outline) == 2:
        (x0, y0), (x1, y1) = outline
        outline = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]

    holds = []
    partitions = []
    statements = [statement for statement in section.group(2).split(";") if statement.strip()]
    for statement in statements:
        words = statement.split()
        if words[0] != "-" or len(words) < 3:
            raise DensityError(f"{path}: unread component text {statement.strip()[:60]!r}")
        name, cell = words[1], words[2]
        if not name.startswith(prefix) and cell != master:
            continue
        place = re.search(r"\+\s*(PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement)
        if not place:
            raise DensityError(f"{path}: {name} ({cell}) is not placed")
        location = (int(place.group(2)) / scale, int(place.group(3)) / scale, place.group(4))
        if cell == master:
            partitions.append((name, location))
        else:
            holds.append(location[:2])
    if len(statements) != int(section.group(1)):
        raise DensityError(f"{path}: {len(statements)} components read, the header gives {section.group(1)}")
    if not holds:
        raise DensityError(f"{path} places no {prefix}* cells")
    return outline, partitions, holds


def footprint(location, size):
    x, y, orientation = location
    width, height = size
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


# BINS
def count_bins(panel, bin_size):
    left, bottom = panel["left"], panel["bottom"]
    counts = {}
    for x, y in panel["holds"]:
        key = (int((x - left) // bin_size), int((y - bottom) // bin_size))
        counts[key] = counts.get(key, 0) + 1
    return counts


# A bin with one cell gets a visible pink, because on a plain linear scale it would be lost
# against the white die.
def shade(count, peak):
    fraction = 0.0 if count <= 0 else min(1.0, 0.08 + 0.92 * count / peak)
    return tuple(round(white + (hot - white) * fraction) for white, hot in zip(WHITE, HOT))


# DRAWING
def draw(panels, options):
    margin = 20
    gap = 40
    title = 2
    header = 2 * 7 * title + 14
    total_width = sum(panel["right"] - panel["left"] for panel in panels)
    tallest = max(panel["top"] - panel["bottom"] for panel in panels)
    scale = min((options.width - 2 * margin - gap * (len(panels) - 1)) / total_width, 700 / tallest)
    plot_height = round(tallest * scale)
    legend_top = margin + header + plot_height + 24
    height = legend_top + 42 + 7 * title + margin
    canvas = Canvas(options.width, height)
    peak = max(max(panel["bins"].values()) for panel in panels)
    baseline = margin + header + plot_height

    x_offset = margin
    for panel in panels:
        def to_pixel(x, y):
            return x_offset + (x - panel["left"]) * scale, baseline - (y - panel["bottom"]) * scale

        width = round((panel["right"] - panel["left"]) * scale)
        die_height = round((panel["top"] - panel["bottom"]) * scale)
        canvas.fill(x_offset, baseline - die_height, x_offset + width, baseline, OUTSIDE)
        outline = [to_pixel(x, y) for x, y in panel["outline"]]
        canvas.polygon(outline, WHITE)

        for (column, row), count in panel["bins"].items():
            x0, y0 = to_pixel(panel["left"] + column * options.bin, panel["bottom"] + row * options.bin)
            x1, y1 = to_pixel(panel["left"] + (column + 1) * options.bin, panel["bottom"] + (row + 1) * options.bin)
            canvas.fill(round(x0), round(y1), round(x1), round(y0), shade(count, peak))

        # Partitions go over the bins, so a bin that straddles an edge is cut at it. Cells
        # inside a partition would be hidden, and the printed summary counts them.
        for name, box in panel["boxes"]:
            x0, y0 = to_pixel(box[0], box[1])
            x1, y1 = to_pixel(box[2], box[3])
            canvas.fill(round(x0), round(y1), round(x1), round(y0), PARTITION_FILL)
            canvas.frame(round(x0), round(y1), round(x1) - 1, round(y0) - 1, PARTITION_EDGE)
        for start, end in zip(outline, outline[1:] + outline[:1]):
            canvas.line(round(start[0]), round(start[1]), round(end[0]), round(end[1]), INK)

        panel["width"] = width
        panel["x"] = x_offset
        x_offset += width + gap

    # TITLES
    firsts = [f"{panel['label']}: {len(panel['holds'])} hold cells" for panel in panels]
    seconds = [f"die {panel['right'] - panel['left']:g} x {panel['top'] - panel['bottom']:g} um, "
               f"peak bin {max(panel['bins'].values())}" for panel in panels]
    for lines, top in ((firsts, margin), (seconds, margin + 7 * title + 6)):
        size = title if all(text_width(line, title) <= panel["width"] for line, panel in zip(lines, panels)) else 1
        for line, panel in zip(lines, panels):
            canvas.text(panel["x"], top, line, INK, size)

    # LEGEND
    bar_width = 300
    x = margin
    for step in range(bar_width):
        canvas.fill(x + step, legend_top, x + step + 1, legend_top + 14, shade(peak * step / (bar_width - 1), peak))
    canvas.frame(x, legend_top, x + bar_width - 1, legend_top + 13, INK)
    for value in sorted({0, peak // 2, peak}):
        position = x + round((bar_width - 1) * value / peak)
        canvas.fill(position, legend_top + 14, position + 1, legend_top + 18, INK)
        label = str(value)
        left = position - text_width(label, title) // 2
        canvas.text(min(max(margin, left), x + bar_width - text_width(label, title)), legend_top + 21, label, INK, title)
    canvas.text(x, legend_top + 42, f"hold cells per {options.bin:g} x {options.bin:g} um bin", INK, title)
    x += bar_width + 60
    for row, (fill, edge, words) in enumerate(((PARTITION_FILL, PARTITION_EDGE, f"{options.master} partition"),
                                               (OUTSIDE, INK, "outside the die"))):
        top = legend_top + 28 * row
        canvas.fill(x, top, x + 28, top + 14, fill)
        canvas.frame(x, top, x + 27, top + 13, edge)
        canvas.text(x + 38, top, words, INK, title)
    return canvas, peak


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="defs", action="append", required=True, metavar="LABEL=DEF",
                        help="one panel, left to right in the order given")
    parser.add_argument("--lef", action="append", required=True,
                        help="the partition's LEF, once for every DEF or once for all")
    parser.add_argument("--png", required=True)
    parser.add_argument("--master", default="ncc_lane")
    parser.add_argument("--prefix", default="hold")
    parser.add_argument("--bin", type=float, default=5.0, help="bin edge in um")
    parser.add_argument("--width", type=int, default=900)
    options = parser.parse_args()
    if len(options.lef) not in (1, len(options.defs)):
        raise DensityError(f"{len(options.lef)} LEFs for {len(options.defs)} DEFs")
    lefs = options.lef * len(options.defs) if len(options.lef) == 1 else options.lef

    panels = []
    for given, lef in zip(options.defs, lefs):
        label, equals, path = given.partition("=")
        if not equals or not label or not path:
            raise DensityError(f"--def {given}: give it as LABEL=DEF")
        outline, partitions, holds = read_def(path, options.prefix, options.master)
        boxes = []
        if partitions:
            size = partition_size(lef, options.master)
            boxes = [(name, footprint(location, size)) for name, location in partitions]
        xs = [x for x, y in outline]
        ys = [y for x, y in outline]
        panel = dict(label=label, path=path, outline=outline, boxes=boxes, holds=holds,
                     left=min(xs), right=max(xs), bottom=min(ys), top=max(ys))
        panel["bins"] = count_bins(panel, options.bin)
        panels.append(panel)

    canvas, peak = draw(panels, options)
    canvas.save(options.png, "Generated by scripts/hold_density.py from "
                + ", ".join(f"{panel['label']}={panel['path']}" for panel in panels))

    for panel in panels:
        inside = sum(1 for x, y in panel["holds"]
                     if any(box[0] <= x < box[2] and box[1] <= y < box[3] for name, box in panel["boxes"]))
        (column, row), most = max(panel["bins"].items(), key=lambda item: item[1])
        print(f"hold density {panel['label']}: {len(panel['holds'])} {options.prefix}* cells, "
              f"die {panel['right'] - panel['left']:g} x {panel['top'] - panel['bottom']:g} um, "
              f"{len(panel['boxes'])} {options.master}, {inside} cells inside them, "
              f"{len(panel['bins'])} bins used, peak {most} at "
              f"({panel['left'] + column * options.bin:g}, {panel['bottom'] + row * options.bin:g}) um "
              f"({panel['path']})")
    print(f"hold density: {canvas.width} x {canvas.height} px, scale 0 to {peak} per bin, {options.png}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (DensityError, OSError, ValueError, UnicodeDecodeError) as error:
        print(f"hold density: {error} FAIL")
        sys.exit(1)
