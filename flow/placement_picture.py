import argparse
import re
import struct
import sys
import zlib
from collections import Counter, defaultdict

import numpy as np
import klayout.db as db

# UNITS WEST TO EAST
# The first pattern that matches a cell's name gives its unit; the solver's FMA is listed before the
# solver so that it takes its own colour.
UNITS = [
    ("ahb", "#8c564b", [r"^u_ahb\."]),
    ("cdc", "#f7b6d2", [r"^u_cdc\."]),
    ("seq", "#bcbd22", [r"^u_seq\.", r"^core_rst", r"^fabric_rst"]),
    ("capture", "#17becf", [r"^u_capture\."]),
    ("prodgen", "#1f77b4", [r"^u_prodgen\."]),
    ("fft", "#9467bd", [r"^u_fft\."]),
    ("rotate", "#e377c2", [r"^u_rotate\."]),
    ("gram", "#ff7f0e", [r"^u_gram\."]),
    ("lane0", "#238b45", [r"^g_lane\[0\]\."]),
    ("lane1", "#74c476", [r"^g_lane\[1\]\."]),
    ("lane2", "#238b45", [r"^g_lane\[2\]\."]),
    ("lane3", "#74c476", [r"^g_lane\[3\]\."]),
    ("bcast", "#d62728", [r"^u_bcast\."]),
    ("fma", "#e6ab02", [r"^u_solver\.u_core\.u_fma\."]),
    ("solver", "#6f8fc9", [r"^u_solver\."]),
]

# Cells that the clock tree, the scan stitch and timing repair added belong to no unit.
BUFFERS = ("buffers", "#8a8a8a", [r"^clkbuf", r"^clkload", r"^sram_clk_", r"^fabric_clk_", r"^u_cg_",
                                  r"^rebuffer", r"^hold\d", r"^remap", r"^load_slew", r"^input\d",
                                  r"^output\d", r"^scan_lockup", r"^split\d", r"^wire\d", r"^eco"])
FILL = ("fill", "#e4e4e4", [r"^FILLER_", r"^TAP_", r"^PHY_EDGE_", r"^DECAP"])

PIN_GROUPS = [
    ("ref", "#c2185b", [r"^ref_"]),
    ("fb", "#7b1fa2", [r"^fb_"]),
    ("coef", "#00838f", [r"^coef_"]),
    ("ahb", "#5d4037", [r"^ahb_"]),
    ("resets", "#e65100", [r"_rst_n$"]),
    ("clocks", "#1565c0", [r"_clk$"]),
    ("scan", "#2e7d32", [r"^scan_"]),
]

MACRO_FILL = "#37474f"
DIE_FILL = "#f4f4f4"
INK = "#222222"

# Pins that join cells of different units without carrying their data.
SKIPPED_PINS = {"CLK", "SI", "SE", "GCLK", "ENA", "SEN"}
LARGEST_NET = 64


def colour(text):
    return np.array([int(text[i:i + 2], 16) / 255.0 for i in (1, 3, 5)])


def plain(name):
    return name.replace("\\", "")


def classify(name, table):
    for entry in table:
        for pattern in entry[2]:
            if re.search(pattern, name):
                return entry[0]
    return None


# LEF AND DEF
def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def statements(lines):
    text = []
    for line in lines:
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def read_def(path):
    design = {"units": 1000, "die": None, "components": [], "pins": [], "nets": []}
    place = re.compile(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    section = None
    net = None
    body = []
    with open(path) as lines:
        for line in lines:
            stripped = line.strip()
            if section is None:
                words = stripped.split()
                if not words:
                    continue
                if words[0] == "UNITS":
                    design["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in re.findall(r"-?\d+", stripped)]
                    design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                continue
            if stripped.startswith("END " + section):
                section = None
                continue

            if section == "NETS":
                if stripped.startswith("- "):
                    net = []
                    stripped = stripped[2:].split(None, 1)[1] if " " in stripped[2:] else ""
                if net is None:
                    continue
                end = len(stripped)
                for mark in ("+", ";"):
                    found = stripped.find(mark)
                    if found >= 0:
                        end = min(end, found)
                net.extend(connection.findall(stripped[:end]))
                if end < len(stripped):
                    design["nets"].append(net)
                    net = None
                continue

            body.append(stripped)
            if not stripped.endswith(";"):
                continue
            statement = " ".join(body)
            body = []
            if not statement.startswith("- "):
                continue
            words = statement.split()
            found = place.search(statement)
            if section == "COMPONENTS":
                if found:
                    x, y, orient = found.groups()
                    design["components"].append((words[1], words[2], int(x), int(y), orient))
            elif section == "PINS" and "+ SPECIAL" not in statement and found:
                x, y, _ = found.groups()
                design["pins"].append((words[1], int(x), int(y)))
    if design["die"] is None:
        sys.exit(f"placement_picture: {path} has no DIEAREA")
    return design


# UNITS BY CONNECTION
# Synthesis names only registers after their unit, so the logic between them takes the unit that most of
# its neighbours have, spreading out from the registers one step at a time.
def spread_units(cells, seeds, nets):
    index = {name: number for number, name in enumerate(cells)}
    neighbours = defaultdict(list)
    for net in nets:
        members = {index[name] for name, pin in net if name in index and pin not in SKIPPED_PINS}
        if 2 <= len(members) <= LARGEST_NET:
            weight = 1.0 / (len(members) - 1)
            for member in members:
                neighbours[member].append((members, weight))
    labels = {index[name]: unit for name, unit in seeds.items() if name in index}
    open_cells = [number for number in range(len(cells)) if number not in labels]
    while open_cells:
        found = {}
        for number in open_cells:
            votes = Counter()
            for members, weight in neighbours[number]:
                for member in members:
                    if member in labels:
                        votes[labels[member]] += weight
            if votes:
                found[number] = max(sorted(votes), key=votes.get)
        if not found:
            break
        labels.update(found)
        open_cells = [number for number in open_cells if number not in found]
    return {cells[number]: unit for number, unit in labels.items()}


# RASTER
class Canvas:
    def __init__(self, x0, y0, x1, y1, width):
        self.pixel = max(1, round((x1 - x0) / width))
        self.x0 = x0
        self.y0 = y0
        self.width = width
        self.height = int(np.ceil((y1 - y0) / self.pixel))
        self.image = np.ones((self.height, self.width, 3))

    def coverage(self, region):
        box = region.bbox()
        if box.empty():
            return None, None
        column0 = max(0, (box.left - self.x0) // self.pixel)
        row0 = max(0, (box.bottom - self.y0) // self.pixel)
        column1 = min(self.width, -(-(box.right - self.x0) // self.pixel))
        row1 = min(self.height, -(-(box.top - self.y0) // self.pixel))
        if column1 <= column0 or row1 <= row0:
            return None, None
        origin = db.Point(self.x0 + column0 * self.pixel, self.y0 + row0 * self.pixel)
        step = db.Vector(self.pixel, self.pixel)
        area = np.array(region.rasterize(origin, step, column1 - column0, row1 - row0), dtype=float)
        area = np.clip(area / float(self.pixel) ** 2, 0.0, 1.0)
        return area, (row0, row1, column0, column1)

    def paint(self, region, fill, opacity=1.0):
        area, window = self.coverage(region)
        if area is None:
            return
        row0, row1, column0, column1 = window
        rows = slice(self.height - row1, self.height - row0)
        alpha = (area[::-1] * opacity)[:, :, None]
        part = self.image[rows, column0:column1]
        self.image[rows, column0:column1] = part * (1.0 - alpha) + colour(fill) * alpha

    def save(self, path):
        pixels = np.round(self.image * 255).astype(np.uint8)
        raw = b"".join(b"\x00" + row.tobytes() for row in pixels)

        def chunk(kind, data):
            block = kind + data
            return struct.pack(">I", len(data)) + block + struct.pack(">I", zlib.crc32(block) & 0xFFFFFFFF)

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        with open(path, "wb") as png:
            png.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                      + chunk(b"IEND", b""))


def box_region(x0, y0, x1, y1):
    return db.Region(db.Box(round(x0), round(y0), round(x1), round(y1)))


def frame_region(x0, y0, x1, y1, line):
    outer = box_region(x0 - line / 2, y0 - line / 2, x1 + line / 2, y1 + line / 2)
    inner = box_region(x0 + line / 2, y0 + line / 2, x1 - line / 2, y1 - line / 2)
    return outer - inner


FONT = db.TextGenerator.default_generator()


def text_width(text, height):
    return len(text) * 0.6 / 0.7 * height


def text_region(text, x, y, height, align="center", rotate=False, units=1000):
    # The font's capitals are 0.7 of its magnification high and advance 0.6 per character.
    magnification = height / 0.7 / units
    region = FONT.text(text, 1.0 / units, magnification, False, 0.012 * magnification)
    box = region.bbox()
    dx = {"left": -box.left, "center": -(box.left + box.right) / 2, "right": -box.right}[align]
    region.move(round(dx), round(-(box.bottom + box.top) / 2))
    if rotate:
        region.transform(db.Trans(db.Trans.R90))
    region.move(round(x), round(y))
    return region


# DRAWING
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--slots", help="slice register slots, one register a line")
    parser.add_argument("--bands", help="band extents from the macro stage")
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    design = read_def(args.def_file)
    units = design["units"]
    die_x0, die_y0, die_x1, die_y1 = design["die"]

    # Units, buffers, fill and macros
    missing = sorted({master for _, master, *_ in design["components"] if master not in sizes})
    if missing:
        sys.exit(f"placement_picture: no LEF size for {', '.join(missing[:10])}")
    macros = []
    groups = {}
    seeds = {}
    logic = []
    for name, master, x, y, orient in design["components"]:
        width, height = (round(value * units) for value in sizes[master])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (x, y, x + width, y + height)
        plain_name = plain(name)
        if height > 4 * round(0.27 * units):
            macros.append((plain_name, master, box))
            continue
        group = classify(plain_name, [FILL]) or classify(plain_name, [BUFFERS])
        if group is None:
            logic.append(name)
            unit = classify(plain_name, UNITS)
            if unit:
                seeds[name] = unit
        groups[name] = (group, box)
    if not macros:
        sys.exit(f"placement_picture: {args.def_file} places no macro")
    labels = spread_units(logic, seeds, design["nets"])
    cells = defaultdict(db.Region)
    for name, (group, box) in groups.items():
        cells[group or labels.get(name, BUFFERS[0])].insert(db.Box(*box))
    named = len(seeds)
    spread = sum(1 for name in logic if name in labels) - named
    print(f"placement_picture: {len(logic)} logic cells, {named} named, {spread} by connection, "
          f"{len(logic) - named - spread} without a unit")

    # Canvas
    text = 5.0 * units
    small = 4.4 * units
    left = 38 * units
    right = 6 * units
    top = 11 * units
    bottom = 40 * units
    canvas = Canvas(die_x0 - left, die_y0 - bottom, die_x1 + right, die_y1 + top, args.width)
    canvas.paint(box_region(die_x0, die_y0, die_x1, die_y1), DIE_FILL)

    # Cells
    palette = {name: fill for name, fill, _ in UNITS}
    palette[BUFFERS[0]] = BUFFERS[1]
    palette[FILL[0]] = FILL[1]
    for group in [FILL[0], BUFFERS[0]] + [name for name, _, _ in UNITS]:
        if group in cells:
            canvas.paint(cells[group], palette[group])

    # Slice columns, framed together for each lane
    if args.slots:
        position = {plain(name): box for name, (_, box) in groups.items()}
        columns = defaultdict(list)
        with open(args.slots) as slots:
            for line in slots:
                fields = line.rstrip("\n").split("\t")
                if len(fields) >= 3 and fields[0] in position:
                    columns[fields[2]].append(position[fields[0]])
        for boxes in columns.values():
            x0 = min(box[0] for box in boxes)
            y0 = min(box[1] for box in boxes)
            x1 = max(box[2] for box in boxes)
            y1 = max(box[3] for box in boxes)
            canvas.paint(frame_region(x0, y0, x1, y1, 0.45 * units), INK)

    # Macros
    for name, master, (x0, y0, x1, y1) in macros:
        canvas.paint(box_region(x0, y0, x1, y1), MACRO_FILL)
        canvas.paint(frame_region(x0, y0, x1, y1, 0.5 * units), "#ffffff")
        label = re.sub(r"^[ug]_", "", name.split(".")[0])
        tall = (y1 - y0) > (x1 - x0)
        room = (y1 - y0 if tall else x1 - x0) - 2 * units
        height = min(text, room / text_width(label, 1.0))
        canvas.paint(text_region(label, (x0 + x1) / 2, (y0 + y1) / 2, height, rotate=tall), "#ffffff")

    canvas.paint(frame_region(die_x0, die_y0, die_x1, die_y1, 0.5 * units), INK)

    # Pins
    tick = 3.0 * units
    pin_fill = {name: fill for name, fill, _ in PIN_GROUPS}
    spans = defaultdict(list)
    for name, x, y in design["pins"]:
        group = classify(name, PIN_GROUPS)
        if group is None:
            sys.exit(f"placement_picture: pin {name} is in no pin group")
        if x <= die_x0 + 1 * units:
            edge, place = "west", y
            region = box_region(die_x0 - tick, y - 0.3 * units, die_x0, y + 0.3 * units)
        elif x >= die_x1 - 1 * units:
            edge, place = "east", y
            region = box_region(die_x1, y - 0.3 * units, die_x1 + tick, y + 0.3 * units)
        elif y <= die_y0 + 1 * units:
            edge, place = "south", x
            region = box_region(x - 0.3 * units, die_y0 - tick, x + 0.3 * units, die_y0)
        else:
            edge, place = "north", x
            region = box_region(x - 0.3 * units, die_y1, x + 0.3 * units, die_y1 + tick)
        canvas.paint(region, pin_fill[group])
        spans[(edge, group)].append(place)

    # The west edge holds several groups side by side, so their names are stacked and kept apart.
    west = sorted((float(np.median(places)), group) for (edge, group), places in spans.items() if edge == "west")
    gap = 1.35 * text
    stacked = []
    for middle, group in west:
        middle = max(middle, die_y0 + text, stacked[-1][0] + gap if stacked else middle)
        stacked.append((middle, group))
    overflow = stacked[-1][0] - (die_y1 - text) if stacked else 0
    if overflow > 0:
        stacked = [(middle - overflow, group) for middle, group in stacked]
    for middle, group in stacked:
        canvas.paint(text_region(group, die_x0 - tick - 1.2 * units, middle, text, align="right"), pin_fill[group])
    for (edge, group), places in spans.items():
        middle = (min(places) + max(places)) / 2
        if edge == "north":
            canvas.paint(text_region(group, middle, die_y1 + tick + 0.8 * units + text / 2, text), pin_fill[group])
        elif edge == "south":
            canvas.paint(text_region(group, middle, die_y0 - tick - 0.8 * units - text / 2, text), pin_fill[group])
        elif edge == "east":
            canvas.paint(text_region(group, die_x1 + tick + 0.8 * units, middle, text, align="left"), pin_fill[group])

    # Bands
    row = die_y0 - tick - 2.2 * units - text
    if args.bands:
        with open(args.bands) as bands:
            extents = re.findall(r"set band\((\w+)\) \{(\S+) (\S+)", bands.read())
        if not extents:
            sys.exit(f"placement_picture: {args.bands} gives no band")
        for name, low, high in extents:
            x0 = float(low) * units + 0.4 * units
            x1 = float(high) * units - 0.4 * units
            canvas.paint(box_region(x0, row - 0.2 * units, x1, row + 0.2 * units), INK)
            canvas.paint(box_region(x0, row - 0.2 * units, x0 + 0.4 * units, row + 1.4 * units), INK)
            canvas.paint(box_region(x1 - 0.4 * units, row - 0.2 * units, x1, row + 1.4 * units), INK)
            canvas.paint(text_region(name, (x0 + x1) / 2, row - 0.8 * units - small / 2, small), INK)
        canvas.paint(text_region("zones", die_x0 - tick - 1.2 * units, row, small, align="right"), INK)

        # Data flow arrow past the last band
        start = max(float(high) for _, _, high in extents) * units + 2.0 * units
        end = die_x1 + right - 1.0 * units
        middle = row - 0.8 * units - small / 2
        head = 1.6 * units
        if end - start > 3 * head:
            canvas.paint(box_region(start, middle - 0.3 * units, end - head, middle + 0.3 * units), INK)
            arrow = db.Polygon([db.Point(round(end - 2 * head), round(middle - head)), db.Point(round(end), round(middle)),
                                db.Point(round(end - 2 * head), round(middle + head))])
            canvas.paint(db.Region(arrow), INK)

    # Legend
    entries = [(name, fill, "box") for name, fill, _ in UNITS if name not in ("lane1", "lane2", "lane3")]
    entries[[entry[0] for entry in entries].index("lane0")] = ("lanes", palette["lane0"], "lanes")
    entries += [("clock tree, repair", BUFFERS[1], "box"), ("fill", FILL[1], "box"),
                ("SRAM", MACRO_FILL, "box"), ("slice columns", INK, "frame")]
    swatch = 1.0 * text
    x = die_x0
    y = row - 2.6 * units - small - 1.6 * text
    for name, fill, kind in entries:
        width = swatch + 0.8 * units + text_width(name, small) + 4.0 * units
        if x + width > die_x1:
            x = die_x0
            y -= 1.7 * text
        if kind == "frame":
            canvas.paint(frame_region(x, y - swatch / 2, x + swatch, y + swatch / 2, 0.45 * units), fill)
        elif kind == "lanes":
            canvas.paint(box_region(x, y - swatch / 2, x + swatch / 2, y + swatch / 2), fill)
            canvas.paint(box_region(x + swatch / 2, y - swatch / 2, x + swatch, y + swatch / 2), palette["lane1"])
        else:
            canvas.paint(box_region(x, y - swatch / 2, x + swatch, y + swatch / 2), fill)
        canvas.paint(text_region(name, x + swatch + 0.8 * units, y, small, align="left"), INK)
        x += width

    canvas.save(args.out)
    print(f"placement_picture: {args.out}, {canvas.width} x {canvas.height} pixels")


if __name__ == "__main__":
    main()
