#!/usr/bin/env python3
import argparse
import csv
import json
import re
import sys
import tomllib
from pathlib import Path


class SumError(Exception):
    pass


# UNIT'S OWN DROP

def unit_drops(report_path, rails):
    path = Path(report_path)
    if not path.is_file():
        raise SumError(f"the unit's sign-off report {path} is missing")
    report = json.loads(path.read_text())
    items = {item["name"]: item for item in report.get("checks", {}).get("ir", {}).get("items", [])}
    drops = {}
    for rail in rails:
        item = items.get(f"drop/{rail}")
        found = re.match(r"\s*([\d.]+) %", item["text"]) if item else None
        if not found:
            raise SumError(f"{path} gives no drop of {rail} in its ir check")
        drops[rail] = float(found.group(1))
    return report.get("name", "?"), drops


def unit_feeds(path):
    config = tomllib.loads(Path(path).read_text())
    sources = config.get("power", {}).get("sources", {})
    if not sources:
        raise SumError(f"{path} has no [power] sources")
    return {rail: [(layer, float(x), float(y)) for layer, x, y in points] for rail, points in sources.items()}


# PAIR'S RUN

def solver_inputs(script_path):
    path = Path(script_path)
    if not path.is_file():
        raise SumError(f"{path} is missing")
    text = path.read_text()
    volts = re.search(r'^set ::so::volts "([-\d.eE+]+)"', text, re.M)
    ohms = re.search(r"^set ::so::ohms \[list (.*)\]$", text, re.M)
    sources = re.search(r"^set ::so::sources \[list (.*)\]$", text, re.M)
    if not (volts and ohms and sources):
        raise SumError(f"{path} does not give the solver's volts, resistances and sources")
    resistance = dict(zip(*[iter(re.findall(r'"([^"]*)"', ohms.group(1)))] * 2))
    boxes = [(layer, tuple(map(int, corners))) for layer, *corners in
             re.findall(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]', sources.group(1))]
    if not boxes:
        raise SumError(f"{path} lists no source")
    return float(volts.group(1)), {layer: float(value) for layer, value in resistance.items()}, boxes


def read_pair_def(path, units_wanted):
    path = Path(path)
    if not path.is_file():
        raise SumError(f"the pair's DEF {path} is missing")
    scale, places, wires = None, {}, {}
    section, words = None, []
    with open(path) as stream:
        for line in stream:
            head = line.split()
            if not head:
                continue
            if section is None:
                if head[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    scale = int(head[3])
                elif head[0] in ("COMPONENTS", "SPECIALNETS"):
                    section = head[0]
                elif head[0] == "NETS":
                    break
                continue
            if head[0] == "END" and head[1:2] == [section]:
                section = None
                continue
            for word in line.replace(";", " ; ").split():
                if word != ";":
                    words.append(word)
                    continue
                if section == "COMPONENTS" and words[1] in units_wanted:
                    at = words.index("(")
                    places[words[1]] = (int(words[at + 1]), int(words[at + 2]), words[at + 4])
                elif section == "SPECIALNETS":
                    wires.setdefault(words[1], []).extend(special_wires(words))
                words = []
    if scale is None:
        raise SumError(f"{path} has no UNITS line")
    for name in units_wanted:
        if name not in places:
            raise SumError(f"{path} does not place {name}")
        if places[name][2] != "N":
            raise SumError(f"{name} is placed {places[name][2]}, and the feed points are read for N only")
    return scale, places, wires


def special_wires(words):
    found, at, layer, width, last = [], 0, None, 0, None
    while at < len(words):
        word = words[at]
        if word in ("ROUTED", "FIXED", "COVER", "NEW") and at + 2 < len(words) and re.fullmatch(r"\d+", words[at + 2]):
            layer, width, last = words[at + 1], int(words[at + 2]), None
            at += 3
        elif word == "(" and layer:
            end = words.index(")", at)
            x = last[0] if words[at + 1] == "*" else int(words[at + 1])
            y = last[1] if words[at + 2] == "*" else int(words[at + 2])
            if last is not None and width:
                found.append((layer, width, last, (x, y)))
            last = (x, y)
            at = end + 1
        else:
            at += 1
    return found


def strap_segments(path, layer):
    path = Path(path)
    if not path.is_file():
        raise SumError(f"{path} is missing")
    segments = {}
    with open(path, newline="") as stream:
        rows = csv.reader(stream)
        header = next(rows, None)
        if not header or len(header) != 7 or "Current" not in header[6]:
            raise SumError(f"{path} does not have the solver's seven columns")
        for row in rows:
            if row[0] != layer or row[3] != layer or row[1] != row[4]:
                continue
            low, high = sorted((float(row[2]), float(row[5])))
            segments.setdefault(round(float(row[1]), 4), []).append((low, high, abs(float(row[6]))))
    if not segments:
        raise SumError(f"{path} has no segment on {layer}")
    return segments


# SUM

# The solver writes each segment's current without its direction, so the drop between two points
# of a strap is bounded by the sum of |I| R along it. A gap in the segments gives no bound.
def path_drop(segments, width_um, sheet, low, high):
    total, reached = 0.0, low
    for start, end, amperes in sorted(segments):
        first, last = max(start, low), min(end, high)
        if last <= first:
            continue
        if first > reached + 1e-4:
            return None
        total += amperes * sheet * (last - first) / width_um
        reached = max(reached, last)
    return total if reached >= high - 1e-4 else None


# A feed point of the unit that is also a source of the pair's run is held at the supply. Any other
# takes the smallest bound from a source on its own strap.
def rail_drops(rail, run, scale, places, wires, feeds, layer_of_feeds):
    volts, ohms, boxes = solver_inputs(run / "ir" / f"{rail}.tcl")
    segments = strap_segments(run / "ir" / f"{rail}.current.csv", layer_of_feeds)
    if layer_of_feeds not in ohms:
        raise SumError(f"the run gives {layer_of_feeds} no resistance")
    sheet = ohms[layer_of_feeds]
    straps = [(width, start, end) for layer, width, start, end in wires.get(rail, [])
              if layer == layer_of_feeds and start[0] == end[0]]
    sources = [((box[0] + box[2]) / 2, (box[1] + box[3]) / 2, box) for layer, box in boxes if layer == layer_of_feeds]
    found = {}
    for unit, (origin_x, origin_y, _) in places.items():
        points = found.setdefault(unit, [])
        for _, feed_x, feed_y in feeds:
            x, y = round(origin_x + feed_x * scale), round(origin_y + feed_y * scale)
            if any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for _, _, box in sources):
                points.append((x / scale, y / scale, 0.0))
                continue
            under = [strap for strap in straps if abs(strap[1][0] - x) <= strap[0] // 2
                     and min(strap[1][1], strap[2][1]) <= y <= max(strap[1][1], strap[2][1])]
            if not under:
                points.append((x / scale, y / scale, None))
                continue
            width, start, _ = under[0]
            centre = start[0]
            line = [strap for strap in straps if strap[1][0] == centre and strap[0] == width]
            along = [source_y for source_x, source_y, _ in sources
                     if source_x == centre and any(min(s[1][1], s[2][1]) <= source_y <= max(s[1][1], s[2][1]) for s in line)]
            pieces = segments.get(round(centre / scale, 4), [])
            drops = [path_drop(pieces, width / scale, sheet, min(y, source_y) / scale, max(y, source_y) / scale) for source_y in along]
            drops = [drop for drop in drops if drop is not None]
            points.append((x / scale, y / scale, min(drops) if drops else None))
    return volts, found


def main():
    parser = argparse.ArgumentParser(description="IR drop of the pair and each unit, added at the units' feed points")
    parser.add_argument("--pair-run", required=True, help="the pair's sign-off output folder")
    parser.add_argument("--pair-def", help="the pair's routed DEF (default: the run's layout/final.def)")
    parser.add_argument("--unit-report", required=True, help="report.json of the unit's own sign-off run")
    parser.add_argument("--unit-feeds", required=True, help="the unit's feed points (its [power] sources)")
    parser.add_argument("--limits", required=True, help="the pair's locked limits, for ir_drop_pct")
    parser.add_argument("--units", nargs="+", default=["u_even", "u_odd"])
    args = parser.parse_args()

    name = "ir sum"
    try:
        limit = tomllib.loads(Path(args.limits).read_text())["limits"]["ir_drop_pct"]
        feeds = unit_feeds(args.unit_feeds)
        unit_name, unit = unit_drops(args.unit_report, sorted(feeds))
        run = Path(args.pair_run)
        scale, places, wires = read_pair_def(args.pair_def or run / "layout" / "final.def", args.units)
        lines, faults, worst = [], [], (0.0, "")
        for rail in sorted(feeds):
            layers = {layer for layer, _, _ in feeds[rail]}
            if len(layers) != 1:
                raise SumError(f"the unit's {rail} feed points lie on {len(layers)} layers")
            volts, found = rail_drops(rail, run, scale, places, wires, feeds[rail], layers.pop())
            for instance in args.units:
                points = found[instance]
                missing = [f"({x:g}, {y:g})" for x, y, drop in points if drop is None]
                if missing:
                    faults.append(f"{rail} {instance}: {len(missing)} of {len(points)} feed points have no drop in the pair's run "
                                  f"(no wire of {rail} there, or none that reaches a source of the pair): {', '.join(missing[:4])}")
                    continue
                x, y, drop = max(points, key=lambda point: point[2])
                pair_pct = 100 * drop / volts
                total = unit[rail] + pair_pct
                fed = sum(1 for point in points if point[2] == 0)
                where = f", largest at ({x:g}, {y:g}) um" if drop > 0 else ""
                lines.append(f"{rail} {instance}: unit {unit[rail]:.4f}% + pair {pair_pct:.4f}% = {total:.4f}%, limit {limit:g}% "
                             f"({len(points)} feed points, {fed} of them fed by the pair{where})")
                if total > limit:
                    faults.append(f"{rail} {instance}: {total:.4f}% is over {limit:g}%")
                worst = max(worst, (total, f"{rail} {instance}"))
    except (SumError, OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL {name}: {error}")
        return 1
    for line in lines:
        print(f"{name}: {line}")
    for fault in faults:
        print(f"{name}: {fault}")
    if faults:
        print(f"FAIL {name}: {len(faults)} of {len(feeds) * len(args.units)} rails and units fail, "
              f"with {unit_name}'s drops from {args.unit_report}")
        return 1
    print(f"PASS {name}: every rail and unit within {limit:g}%, largest {worst[0]:.4f}% ({worst[1]}), "
          f"with {unit_name}'s drops from {args.unit_report}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
