#!/usr/bin/env python3
import argparse
import csv
import re
import struct
import sys
import zlib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_def import LayoutError, read_def, read_lef_masters  # noqa: E402

# CLASSES
# Cells that placement, repair, the clock tree and the scan_en tree add are named by those steps,
# so they are matched first, before a unit prefix could claim a tie cell named after its load.
ADDED = [
    ("taps", r"^(PHY_EDGE_ROW_|TAP_TAPCELL_ROW_)"),
    ("clock tree", r"^clkbuf_"),
    ("scan_en tree", r"^scan_enable_l"),
    ("hold buffers", r"^hold\d"),
    ("repair buffers", r"^(rebuffer|split|wire|remap|load_slew|max_length)\d"),
    ("reset trunks", r"^reset_trunk\d"),
    ("port buffers", r"^(input|output)\d"),
    ("spare cells", r"^spare_c\d+_"),
]
SPARE_CLUSTER = re.compile(r"^spare_(c\d+)_")
SPARE_MARK = (255, 255, 255)
ADDED_PATTERNS = [(name, re.compile(pattern)) for name, pattern in ADDED]
SYNTHESIS_NAME = re.compile(r"(^|\.)_\d+_$")

# The interlock is combinational and synthesis merges it into the top level, whose only other
# cells are the clock gate enables and a few gates of glue.
UNITS = [
    ("reload", r"^u_(ingest|reduce|writer|reload_gate)\."),
    ("banks and lanes", r"^u_(bank\d|sequencer|bank_gate)\.|^u_xbar\.g_lane\["),
    ("walker and interlock", r"^u_(walker|interlock|xbar|cull_gate)\.|^_\d+_$"),
    ("queue", r"^u_(queue|queue_gate)\."),
    ("retire", r"^u_retire\."),
    ("AHB and registers", r"^u_(ahb|regs|regs_gate|req_sync|core_reset|core_reset_hclk|ahb_reset|ahb_reset_clk)\."),
]
UNIT_PATTERNS = [(name, re.compile(pattern)) for name, pattern in UNITS]
CLASSES = [name for name, _ in UNITS] + ["added by the layout"]

# The dual-unit cluster's own logic, around its two hardened units. Synthesis merges the glue
# between the stages into the top level.
PAIR_UNITS = [
    ("reload steering", r"^u_reload\."),
    ("broadcast", r"^u_broadcast\."),
    ("join", r"^u_join\."),
    ("AHB, reset and glue", r"^u_(ahb|core_reset)\.|^_\d+_$"),
]
PAIR_COLOURS = {
    "reload steering": (240, 150, 30),
    "broadcast": (240, 225, 60),
    "join": (225, 55, 55),
    "AHB, reset and glue": (190, 110, 230),
    "added by the layout": (130, 130, 136),
}
PAIR_PIN_GROUPS = [
    ("dep_", "reload steering"),
    ("prim_", "broadcast"),
    ("alloc_", "join"),
    ("", "AHB, reset and glue"),
]
FEED_MARK = {"VDD": (255, 255, 255), "VSS": (80, 200, 255)}

COLOURS = {
    "reload": (240, 150, 30),
    "banks and lanes": (80, 170, 240),
    "walker and interlock": (50, 185, 90),
    "queue": (240, 225, 60),
    "retire": (225, 55, 55),
    "AHB and registers": (190, 110, 230),
    "added by the layout": (130, 130, 136),
}

# Each interface takes the colour of the unit behind it.
PIN_GROUPS = [
    ("dep_", "reload"),
    ("prim_", "queue"),
    ("alloc_", "retire"),
    ("", "AHB and registers"),
]

MACRO_FILL = {
    "fakeram_256x64": (44, 56, 80),
    "fakeram7_256x32": (70, 56, 84),
    "fakeregfile_64x64": (44, 74, 74),
    "hiz_cull": (40, 48, 64),
}
MACRO_EDGE = (225, 225, 230)
CANVAS = (250, 250, 250)
DIE = (28, 28, 32)
CORE = (14, 14, 16)
DIE_EDGE = (160, 160, 165)
CORE_EDGE = (70, 70, 76)


def cell_class(component, master):
    name = component.name.replace("\\", "")
    for kind, pattern in ADDED_PATTERNS:
        if pattern.match(name):
            return "added by the layout", kind
    if master.name.startswith("TIE") and not SYNTHESIS_NAME.search(name):
        return "added by the layout", "tie cells"
    for unit, pattern in UNIT_PATTERNS:
        if pattern.search(name):
            return unit, ""
    return None, ""


def footprint(component, master, units):
    width, height = master.width * units, master.height * units
    if component.orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component.x, component.y, component.x + width, component.y + height


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                           + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


class Canvas:
    def __init__(self, size, margin, die):
        self.size = size
        self.margin = margin
        self.die = die
        self.scale = (size - 2 * margin) / max(die[2] - die[0], die[3] - die[1])
        self.width = round(2 * margin + (die[2] - die[0]) * self.scale)
        self.height = round(2 * margin + (die[3] - die[1]) * self.scale)
        self.pixels = bytearray(CANVAS * (self.width * self.height))

    def x(self, value):
        return self.margin + (value - self.die[0]) * self.scale

    def y(self, value):
        return self.height - self.margin - (value - self.die[1]) * self.scale

    def put(self, column, row, colour):
        if 0 <= column < self.width and 0 <= row < self.height:
            index = 3 * (row * self.width + column)
            self.pixels[index:index + 3] = bytes(colour)

    def box(self, rect, fill=None, edge=None):
        left, right = round(self.x(rect[0])), round(self.x(rect[2])) - 1
        top, bottom = round(self.y(rect[3])), round(self.y(rect[1])) - 1
        for row in range(top, bottom + 1):
            for column in range(left, right + 1):
                border = row in (top, bottom) or column in (left, right)
                if border and edge:
                    self.put(column, row, edge)
                elif fill:
                    self.put(column, row, fill)


def main():
    parser = argparse.ArgumentParser(description="Picture of the routed layout with cells coloured by unit")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--size", type=int, default=450)
    parser.add_argument("--used", help="spares used by a metal-only change (its spares_used.tsv)")
    parser.add_argument("--pair", action="store_true", help="the dual-unit cluster's classes, around its units")
    parser.add_argument("--feeds", help="feed points to mark (a power sources TOML)")
    args = parser.parse_args()

    global UNIT_PATTERNS, CLASSES, COLOURS, PIN_GROUPS
    if args.pair:
        UNIT_PATTERNS = [(name, re.compile(pattern)) for name, pattern in PAIR_UNITS]
        CLASSES = [name for name, _ in PAIR_UNITS] + ["added by the layout"]
        COLOURS = PAIR_COLOURS
        PIN_GROUPS = PAIR_PIN_GROUPS

    try:
        design = read_def(args.def_path)
        masters = read_lef_masters(args.lef)
    except LayoutError as error:
        sys.exit(f"layout picture: {error}")
    missing = sorted({component.master for component in design.components.values()} - set(masters))
    if missing:
        sys.exit(f"layout picture: no LEF for {', '.join(missing)}")

    # SORT CELLS
    counts = dict.fromkeys(CLASSES, 0)
    added = dict.fromkeys([name for name, _ in ADDED] + ["tie cells"], 0)
    cells = []
    macros = []
    unknown = []
    for component in design.components.values():
        master = masters[component.master]
        if master.kind.startswith("BLOCK"):
            macros.append((component, master))
        elif master.kind.startswith("CORE SPACER"):
            continue
        else:
            kind, detail = cell_class(component, master)
            if kind is None:
                unknown.append(component.name)
                continue
            counts[kind] += 1
            if detail:
                added[detail] += 1
            cells.append((CLASSES.index(kind), footprint(component, master, design.units)))
    if unknown:
        sys.exit(f"layout picture: {len(unknown)} cells of no unit, such as {', '.join(unknown[:5])}")
    empty = [name for name in CLASSES if counts[name] == 0]
    if empty:
        sys.exit(f"layout picture: no cells in {', '.join(empty)}")

    # COVERAGE
    # Cells are far smaller than a pixel, so every pixel adds up the area of each class inside it
    # and takes the colour of the largest, shaded by how full it is.
    canvas = Canvas(args.size, 10, design.die)
    width, height = canvas.width, canvas.height
    cover = [[0.0] * (width * height) for _ in CLASSES]
    for kind, rect in cells:
        left, right = canvas.x(rect[0]), canvas.x(rect[2])
        top, bottom = canvas.y(rect[3]), canvas.y(rect[1])
        area = cover[kind]
        for row in range(int(top), int(bottom - 1e-9) + 1):
            part = min(bottom, row + 1) - max(top, row)
            for column in range(int(left), int(right - 1e-9) + 1):
                area[row * width + column] += part * (min(right, column + 1) - max(left, column))

    # A 3 x 3 box filter turns single placed cells into regions that read at this size.
    smooth = []
    for area in cover:
        rows = [0.0] * (width * height)
        for row in range(height):
            base = row * width
            for column in range(1, width - 1):
                rows[base + column] = area[base + column - 1] + area[base + column] + area[base + column + 1]
        blurred = [0.0] * (width * height)
        for index in range(width, width * (height - 1)):
            blurred[index] = (rows[index - width] + rows[index] + rows[index + width]) / 9
        smooth.append(blurred)
    cover = smooth

    # DIE, CORE AND CELLS
    row_left = min(row[0] for row in design.rows)
    row_bottom = min(row[1] for row in design.rows)
    core = (row_left, row_bottom, design.die[2] - (row_left - design.die[0]),
            design.die[3] - (row_bottom - design.die[1]))
    canvas.box(design.die, fill=DIE)
    canvas.box(core, fill=CORE)
    for index in range(width * height):
        shares = [area[index] for area in cover]
        total = sum(shares)
        if total < 0.02:
            continue
        colour = COLOURS[CLASSES[shares.index(max(shares))]]
        weight = min(1.0, total / 0.3)
        base = canvas.pixels[3 * index:3 * index + 3]
        canvas.pixels[3 * index:3 * index + 3] = bytes(
            round(old + (new - old) * weight) for old, new in zip(base, colour))
    canvas.box(core, edge=CORE_EDGE)
    canvas.box(design.die, edge=DIE_EDGE)

    # SPARE CLUSTERS
    # An open white square around the centre of each cluster's cells, filled where a metal-only
    # change uses one of its spares.
    clusters = {}
    for component in design.components.values():
        match = SPARE_CLUSTER.match(component.name)
        if match:
            clusters.setdefault(match.group(1), []).append((component.x, component.y))
    used = set()
    if args.used:
        with open(args.used) as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
        if not rows or "instance" not in rows[0]:
            sys.exit(f"{args.used}: no instance column")
        for row in rows:
            match = SPARE_CLUSTER.match(row["instance"])
            if not match or match.group(1) not in clusters:
                sys.exit(f"{args.used}: {row['instance']} is no spare of a cluster in the DEF")
            used.add(match.group(1))
    for name, points in clusters.items():
        column = round(canvas.x(sum(x for x, _ in points) / len(points)))
        row = round(canvas.y(sum(y for _, y in points) / len(points)))
        for step in range(-3, 4):
            for dx, dy in ((step, -3), (step, 3), (-3, step), (3, step)):
                canvas.put(column + dx, row + dy, SPARE_MARK)
        if name in used:
            for dx in range(-2, 3):
                for dy in range(-2, 3):
                    canvas.put(column + dx, row + dy, SPARE_MARK)

    # MACROS
    for component, master in macros:
        canvas.box(footprint(component, master, design.units), fill=MACRO_FILL.get(master.name, (60, 60, 60)),
                   edge=MACRO_EDGE)

    # PINS
    # Marks stand outside the die outline, across the margin, one pixel wide.
    length = canvas.margin - 2
    pin_counts = {}
    for pin in design.pins.values():
        if pin.name in ("VDD", "VSS") or not pin.status:
            continue
        group = next(unit for prefix, unit in PIN_GROUPS if pin.name.startswith(prefix))
        pin_counts[group] = pin_counts.get(group, 0) + 1
        colour = COLOURS[group]
        column, row = round(canvas.x(pin.x)), round(canvas.y(pin.y))
        edges = {
            "west": pin.x - design.die[0], "east": design.die[2] - pin.x,
            "south": pin.y - design.die[1], "north": design.die[3] - pin.y,
        }
        edge = min(edges, key=edges.get)
        for step in range(1, length + 1):
            if edge == "west":
                canvas.put(canvas.margin - 1 - step, row, colour)
            elif edge == "east":
                canvas.put(width - canvas.margin + step, row, colour)
            elif edge == "south":
                canvas.put(column, height - canvas.margin + step, colour)
            else:
                canvas.put(column, canvas.margin - 1 - step, colour)

    # FEED POINTS
    # A small open square at each feed point, white for VDD and blue for VSS.
    feeds = {}
    if args.feeds:
        text = Path(args.feeds).read_text()
        for net in FEED_MARK:
            match = re.search(rf"sources\.{net}\s*=\s*\[(.*?)\n\]", text, re.S)
            if not match:
                sys.exit(f"{args.feeds}: no sources of {net}")
            points = re.findall(r"\[\s*\"M7\"\s*,\s*([-\d.]+)\s*,\s*([-\d.]+)\s*\]", match.group(1))
            if not points:
                sys.exit(f"{args.feeds}: no points of {net}")
            feeds[net] = len(points)
            for x, y in points:
                column = round(canvas.x(float(x) * design.units))
                row = round(canvas.y(float(y) * design.units))
                for step in range(-1, 2):
                    for dx, dy in ((step, -1), (step, 1), (-1, step), (1, step)):
                        canvas.put(column + dx, row + dy, FEED_MARK[net])

    write_png(args.out, width, height, canvas.pixels)

    print(f"{'class':24s} {'cells':>7s}")
    for name in CLASSES:
        print(f"{name:24s} {counts[name]:7d}")
    for name, count in added.items():
        print(f"  {name:22s} {count:7d}")
    print(f"{'spare clusters':24s} {len(clusters):7d}")
    print(f"{'  with a used spare':24s} {len(used):7d}")
    for name in MACRO_FILL:
        print(f"{name:24s} {sum(master.name == name for _, master in macros):7d}")
    for prefix, unit in PIN_GROUPS:
        print(f"pins {prefix or 'south':19s} {pin_counts.get(unit, 0):7d}")
    for net, count in feeds.items():
        print(f"feed points {net:12s} {count:7d}")
    print(f"wrote {args.out}")


if __name__ == "__main__":
    main()
