#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


class CheckError(Exception):
    pass


def def_section(path, name):
    lines = []
    inside = False
    units = None
    with open(path) as handle:
        for line in handle:
            if units is None:
                match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
            if not inside and re.match(rf"{name}\s+\d+\s*;", line):
                inside = True
                continue
            if inside:
                if line.startswith(f"END {name}"):
                    break
                lines.append(line)
    if units is None or not lines:
        raise CheckError(f"{path} has no UNITS or no {name} section")
    return units, " ".join(lines).split(";")


def placements(path, masters):
    units, statements = def_section(path, "COMPONENTS")
    found = []
    for statement in statements:
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        if match and match.group(2) in masters:
            name, master, x, y, orient = match.groups()
            found.append((name, master, int(x) / units, int(y) / units, orient))
    return found


def lef_macro(path, name):
    text = Path(path).read_text()
    match = re.search(rf"MACRO {re.escape(name)}\b(.*?)END {re.escape(name)}\b", text, re.S)
    if not match:
        raise CheckError(f"{path} has no macro {name}")
    body = match.group(1)
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
    if not size:
        raise CheckError(f"{path}: macro {name} has no SIZE")
    rects = []
    for pin in re.finditer(r"\n\s*PIN\s+(\S+)(.*?)\n\s*END\s+\1\b", body, re.S):
        layer = None
        for line in pin.group(2).split("\n"):
            layer_match = re.match(r"\s*LAYER\s+(\S+)", line)
            if layer_match:
                layer = layer_match.group(1)
            rect_match = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", line)
            if rect_match and layer is not None:
                rects.append((layer, pin.group(1), *map(float, rect_match.groups())))
    return float(size.group(1)), float(size.group(2)), rects


# A DEF orientation applied to a shape of a cell of the given size, placed at its lower left corner.
def place_rect(rect, width, height, x, y, orient):
    x1, y1, x2, y2 = rect
    if orient == "N":
        corners = [(x1, y1), (x2, y2)]
    elif orient == "FN":
        corners = [(width - x1, y1), (width - x2, y2)]
    elif orient == "S":
        corners = [(width - x1, height - y1), (width - x2, height - y2)]
    elif orient == "FS":
        corners = [(x1, height - y1), (x2, height - y2)]
    else:
        raise CheckError(f"orientation {orient} is not read")
    xs = [x + corner[0] for corner in corners]
    ys = [y + corner[1] for corner in corners]
    return min(xs), min(ys), max(xs), max(ys)


def main():
    parser = argparse.ArgumentParser(
        description="Holds every marker of the named rules in a top's DRC to the M4 pins of SRAMs inside its hardened units.")
    parser.add_argument("--violations", required=True, help="sign-off's drc/violations.txt of the top")
    parser.add_argument("--rules", nargs="+", required=True, help="rules whose markers are held")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--unit-def", required=True)
    parser.add_argument("--unit-master", required=True)
    parser.add_argument("--sram-lefs", nargs="+", required=True)
    parser.add_argument("--layer", default="M4")
    parser.add_argument("--tolerance", type=float, default=0.002, help="um")
    args = parser.parse_args()

    try:
        pins = {}
        for lef in args.sram_lefs:
            name = Path(lef).stem
            pins[name] = lef_macro(lef, name)
        units = placements(args.top_def, {args.unit_master})
        if not units:
            raise CheckError(f"{args.top_def} places no {args.unit_master}")
        srams = placements(args.unit_def, set(pins))
        if not srams:
            raise CheckError(f"{args.unit_def} places none of {', '.join(sorted(pins))}")

        rects = []
        for unit, _, unit_x, unit_y, unit_orient in units:
            if unit_orient != "N":
                raise CheckError(f"{unit} is placed {unit_orient}; only N is read")
            for _, master, x, y, orient in srams:
                width, height, shapes = pins[master]
                for layer, _, *rect in shapes:
                    if layer == args.layer:
                        x1, y1, x2, y2 = place_rect(rect, width, height, x, y, orient)
                        rects.append((x1 + unit_x, y1 + unit_y, x2 + unit_x, y2 + unit_y))

        markers = []
        for line in Path(args.violations).read_text().split("\n"):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 5:
                raise CheckError(f"unread line in {args.violations}: {line}")
            if fields[0] in args.rules:
                markers.append((fields[0], *map(float, fields[1:])))
    except (CheckError, OSError, ValueError) as error:
        print(f"FAIL nested SRAM markers: {error}")
        return 1

    tolerance = args.tolerance
    outside = []
    for rule, x1, y1, x2, y2 in markers:
        low_x, high_x = sorted((x1, x2))
        low_y, high_y = sorted((y1, y2))
        if not any(r[0] - tolerance <= low_x and high_x <= r[2] + tolerance and
                   r[1] - tolerance <= low_y and high_y <= r[3] + tolerance for r in rects):
            outside.append((rule, x1, y1, x2, y2))

    print(f"units {len(units)}, SRAMs in each {len(srams)}, {args.layer} pin shapes {len(rects)}, "
          f"markers of {', '.join(args.rules)}: {len(markers)}")
    for rule, x1, y1, x2, y2 in outside[:10]:
        print(f"  {rule} at ({x1:.3f}, {y1:.3f}) to ({x2:.3f}, {y2:.3f}) lies on no SRAM {args.layer} pin")
    if outside:
        print(f"FAIL nested SRAM markers: {len(outside)} of {len(markers)} markers lie outside the SRAMs' {args.layer} pins")
        return 1
    print(f"PASS nested SRAM markers: all {len(markers)} markers lie on the SRAMs' {args.layer} pins inside the units")
    return 0


if __name__ == "__main__":
    sys.exit(main())
