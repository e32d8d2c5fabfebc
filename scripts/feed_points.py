#!/usr/bin/env python3
import argparse
import re
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_def import LayoutError, read_def  # noqa: E402


def strap_centres(design, net, layer):
    centres = []
    for wire in design.special:
        if wire.net == net and wire.layer == layer and not wire.via and len(wire.points) == 2:
            (x0, y0), (x1, y1) = wire.points
            if x0 == x1:
                centres.append((x0, min(y0, y1), max(y0, y1), wire.width))
    return centres


def on_strap(straps, x, y):
    return any(abs(x - centre) * 2 <= width and low <= y <= high for centre, low, high, width in straps)


def lattice(first_x, first_y, shift_x, shift_y, pitch, core):
    left, bottom, right, top = core
    points = []
    y = first_y + shift_y
    while y <= top:
        x = first_x + shift_x
        while x <= right:
            if x >= left and y >= bottom:
                points.append((x, y))
            x += pitch
        y += pitch
    return points


def setting(paths, name):
    # The last file that sets it wins, as when the flow sources them in order.
    value = None
    for path in paths:
        for line in Path(path).read_text().splitlines():
            match = re.match(rf"set {name} (\S+)", line)
            if match:
                value = float(match.group(1))
    if value is None:
        raise LayoutError(f"no {name} in {' '.join(paths)}")
    return value


def unit_grid(design, args, core, pitch):
    # The units keep their own signed-off feed points, so the level's grid is the unit's grid
    # moved by the first unit's origin. Every other unit must lie on it.
    unit_feeds = tomllib.loads(Path(args.unit_feeds).read_text())["power"]["sources"]
    first_vdd = min((round(x * design.units), round(y * design.units)) for _, x, y in unit_feeds["VDD"])
    first_vss = min((round(x * design.units), round(y * design.units)) for _, x, y in unit_feeds["VSS"])
    offset = (first_vss[0] - first_vdd[0], first_vss[1] - first_vdd[1])
    origins = []
    for name in args.units:
        if name not in design.components:
            raise LayoutError(f"no unit {name} in the DEF")
        origins.append((design.components[name].x, design.components[name].y))
    for name, (x, y) in zip(args.units, origins):
        if (x - origins[0][0]) % pitch or (y - origins[0][1]) % pitch:
            raise LayoutError(f"unit {name} at ({x / design.units:g}, {y / design.units:g}) um is off the bump grid of "
                              f"{args.units[0]}")
    anchor = (origins[0][0] + first_vdd[0], origins[0][1] + first_vdd[1])
    margin = round(setting(args.settings, "feed_edge_min") * design.units)
    left, bottom, right, top = core

    def steps(start, low, high):
        first = start - ((start - low - margin) // pitch) * pitch
        return list(range(first, high - margin + 1, pitch))

    sources = {}
    for net, (dx, dy) in (("VDD", (0, 0)), ("VSS", offset)):
        columns = steps(anchor[0] + dx, left, right)
        rows = steps(anchor[1] + dy, bottom, top)
        sources[net] = [(x, y) for y in rows for x in columns]
    return sources, offset


def main():
    parser = argparse.ArgumentParser(description="Place the supply feed points on the M7 straps.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--layer", default="M7")
    parser.add_argument("--pitch", type=float, default=40.0)
    parser.add_argument("--offset", type=float, default=20.0, help="VSS after VDD in x")
    parser.add_argument("--offset-y", type=float, default=0.0, help="VSS after VDD in y")
    parser.add_argument("--units", nargs="+", help="hardened units whose own feed points the grid continues")
    parser.add_argument("--unit-feeds", help="the units' own feed file")
    parser.add_argument("--settings", nargs="+", help="the level's setup files, for feed_edge_min")
    args = parser.parse_args()
    if args.units and not (args.unit_feeds and args.settings):
        parser.error("--units needs --unit-feeds and --settings")

    try:
        design = read_def(args.def_path)
    except LayoutError as error:
        print(f"feed points: {error}")
        return 1
    if not design.rows:
        print("feed points: the DEF has no rows")
        return 1
    core_left = min(row[0] for row in design.rows)
    core_bottom = min(row[1] for row in design.rows)
    core_right = design.die[2] - (core_left - design.die[0])
    core_top = design.die[3] - (core_bottom - design.die[1])
    core = (core_left, core_bottom, core_right, core_top)

    units = design.units
    pitch = round(args.pitch * units)
    offset = round(args.offset * units)
    offset_y = round(args.offset_y * units)
    straps = {net: strap_centres(design, net, args.layer) for net in ("VDD", "VSS")}
    if not straps["VDD"] or not straps["VSS"]:
        print(f"feed points: no {args.layer} straps for VDD and VSS")
        return 1

    if args.units:
        try:
            sources, (offset, offset_y) = unit_grid(design, args, core, pitch)
        except (LayoutError, OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
            print(f"feed points: {error}")
            return 1
        off = [(net, x, y) for net, points in sources.items() for x, y in points if not on_strap(straps[net], x, y)]
        if off:
            print(f"feed points: {len(off)} points on no {args.layer} strap of their net, first "
                  + ", ".join(f"{net} ({x / units:.3f}, {y / units:.3f})" for net, x, y in off[:4]))
            return 1
        return write(args, sources, units, core, offset / units, offset_y / units)

    # As many VDD columns as the pitch fits across the core, centred, so that the two outer
    # columns share what the pitch leaves over. The first column takes the VDD strap nearest
    # that centre from which every point of both nets lands on a strap of its own net.
    count = (core_right - core_left) // pitch + 1
    spare = core_right - core_left - (count - 1) * pitch
    target = core_left + spare / 2

    # Rows keep the columns' margin from the south edge, so that the feeds, which stand for
    # the package bumps, form a square array on the square core.
    def grid(first_x):
        first_y = core_bottom + first_x - core_left
        return {
            "VDD": lattice(first_x, first_y, 0, 0, pitch, core),
            "VSS": lattice(first_x, first_y, offset, offset_y, pitch, core),
        }

    candidates = []
    for centre in sorted({centre for centre, _, _, _ in straps["VDD"]}):
        if centre < core_left or centre + (count - 1) * pitch > core_right:
            continue
        sources = grid(centre)
        if all(on_strap(straps[net], x, y) for net, points in sources.items() for x, y in points):
            candidates.append(centre)
    if not candidates:
        print(f"feed points: no {count} VDD columns {args.pitch:g} um apart on {args.layer} straps with VSS on its own")
        return 1
    first_x = min(candidates, key=lambda centre: abs(centre - target))
    sources = grid(first_x)
    for net, points in sources.items():
        if not points:
            print(f"feed points: no {net} point inside the core")
            return 1

    return write(args, sources, units, core, args.offset, args.offset_y)


def write(args, sources, units, core, offset, offset_y):
    core_left, core_bottom, core_right, core_top = core
    lines = [
        "# Generated by scripts/feed_points.py from the placed DEF; regenerate with make power-sources.",
        f"# Supply feed points on {args.layer}, {args.pitch:g} um apart, VSS at ({offset:g}, {offset_y:g}) um from VDD.",
        "[power]",
    ]
    for net, points in sources.items():
        lines.append(f"sources.{net} = [")
        lines.extend(f'  ["{args.layer}", {x / units:.3f}, {y / units:.3f}],' for x, y in points)
        lines.append("]")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"feed points: {len(sources['VDD'])} VDD and {len(sources['VSS'])} VSS written to {args.out}")

    # Edge distances
    for net, points in sources.items():
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        print(f"feed points: {net} {len(set(xs))} columns x {len(set(ys))} rows, outer ones "
              f"{(min(xs) - core_left) / units:.2f} W, {(core_right - max(xs)) / units:.2f} E, "
              f"{(min(ys) - core_bottom) / units:.2f} S, {(core_top - max(ys)) / units:.2f} N um inside the core")
    return 0


if __name__ == "__main__":
    sys.exit(main())
