#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import (Checks, STRAP_LAYERS, TRACK_SHARE_PCT, check_feeds, check_grid,  # noqa: E402
                             component_box, tech_rules)
from layout_def import LayoutError, Wire, read_def, read_lef_masters  # noqa: E402

ALLOWED_LAYERS = {f"M{n}" for n in range(1, 8)} | {f"V{n}" for n in range(0, 7)}
REMOVED_LAYERS = ("M8", "V7", "V8", "M9", "V9", "Pad")


def via_layers(def_text, tech_text):
    """Layers of every via that the DEF's NETS section routes with, by the technology LEF and the DEF's VIAS."""
    vias = {}
    for name, body in re.findall(r"^VIA (\S+).*?\n(.*?)^END \1", tech_text, re.S | re.M):
        vias[name] = set(re.findall(r"^\s*LAYER (\S+) ;", body, re.M))
    section = re.search(r"^VIAS \d+ ;\n(.*?)^END VIAS", def_text, re.S | re.M)
    if section:
        for statement in section.group(1).split(";"):
            name = re.match(r"\s*- (\S+)", statement)
            layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", statement)
            if name:
                vias[name.group(1)] = set(layers.groups()) if layers else set(re.findall(r"\+ RECT (\S+)", statement))
    nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", def_text, re.S | re.M)
    if not nets:
        raise LayoutError("the DEF has no NETS section")
    used = set(re.findall(r"\) ([A-Za-z]\w*)(?=\s)", nets.group(1))) - {"RECT", "MASK", "VIRTUAL"}
    unknown = sorted(name for name in used if name not in vias)
    if unknown:
        raise LayoutError(f"vias without a definition: {unknown[:5]}")
    return {name: vias[name] for name in used}


def gds_layers(gds_path, kit_lyt):
    """Layers above M7, by the installed kit's layer map, that hold shapes in the GDS."""
    import klayout.db as kdb

    text = Path(kit_lyt).read_text()
    numbers = {}
    for name, layer, datatype in re.findall(r"'(\w+)(?:\.\w+)? : (\d+)/(\d+)'", text):
        if name in REMOVED_LAYERS:
            numbers[(int(layer), int(datatype))] = name
    if not any(name == "M8" for name in numbers.values()):
        raise LayoutError(f"{kit_lyt} maps no M8, so the layers above M7 are unknown")
    layout = kdb.Layout()
    layout.read(str(gds_path))
    tops = layout.top_cells()
    if len(tops) != 1:
        raise LayoutError(f"{gds_path} has {len(tops)} top cells")
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        key = (info.layer, info.datatype)
        if key in numbers and not layout.begin_shapes(tops[0], index).at_end():
            found[numbers[key]] = f"{info.layer}/{info.datatype}"
    return found


# HARDENED UNITS
# A unit's own straps lie under its abstract, so the level's DEF does not hold them. They are read
# from the unit's routed DEF and moved to each instance's place.
def placed_unit_straps(design, unit_design, units):
    straps = []
    for name in units:
        component = design.components.get(name)
        if component is None:
            raise LayoutError(f"the DEF has no unit {name}")
        if component.orient != "N":
            raise LayoutError(f"{name} is placed {component.orient}, only N is read")
        dx = component.x - unit_design.die[0]
        dy = component.y - unit_design.die[1]
        for wire in unit_design.special:
            if wire.layer in STRAP_LAYERS and not wire.via and len(wire.points) == 2:
                points = [(x + dx, y + dy) for x, y in wire.points]
                straps.append((name, Wire(wire.net, wire.layer, wire.width, points)))
    return straps


def strap_spans(wires, layer, min_width):
    # Centre across the tracks, width and the span along them, for each strap of the layer.
    spans = []
    for wire in wires:
        if wire.layer != layer or wire.via or len(wire.points) != 2 or wire.width < 2 * min_width:
            continue
        (x0, y0), (x1, y1) = wire.points
        if layer == "M6" and y0 == y1:
            spans.append((y0, wire.width, min(x0, x1), max(x0, x1)))
        elif layer == "M7" and x0 == x1:
            spans.append((x0, wire.width, min(y0, y1), max(y0, y1)))
    return spans


def covered(intervals, low, high):
    length = 0
    end = low
    for start, stop in sorted(intervals):
        start, stop = max(start, end), min(stop, high)
        if stop > start:
            length += stop - start
            end = stop
    return length


# The share is taken along the tracks: the length of each track under a strap of either level,
# over the length of all tracks, in the core and in each part of it. A strap of the level drawn on
# a unit's strap counts once.
def track_share(core, regions, wires, layer, rules):
    pitch, spacing, min_width = rules[layer]
    horizontal = layer == "M6"
    low, high = (core[1], core[3]) if horizontal else (core[0], core[2])
    tracks = int((high - low) / pitch)
    blocked = {}
    for centre, width, start, stop in set(strap_spans(wires, layer, min_width)):
        reach = width / 2 + spacing + min_width / 2
        first = int((centre - reach - low) / pitch)
        for track in range(max(first, 0), min(first + int(2 * reach / pitch) + 2, tracks)):
            if abs(low + track * pitch + pitch / 2 - centre) < reach:
                blocked.setdefault(track, []).append((start, stop))
    shares = {}
    for name, box in regions.items():
        cross = (box[1], box[3]) if horizontal else (box[0], box[2])
        span = (box[0], box[2]) if horizontal else (box[1], box[3])
        inside = [track for track in range(tracks) if cross[0] <= low + track * pitch + pitch / 2 < cross[1]]
        total = len(inside) * (span[1] - span[0])
        under = sum(covered(blocked.get(track, []), *span) for track in inside)
        shares[name] = (under, total)
    return shares


def check_unit_share(checks, design, boxes, unit_wires, rules):
    core_left = min(row[0] for row in design.rows)
    core_bottom = min(row[1] for row in design.rows)
    core = (core_left, core_bottom, design.die[2] - core_left, design.die[3] - core_bottom)
    regions = {"core": core, **boxes}
    for layer in sorted(STRAP_LAYERS):
        own = track_share(core, regions, design.special, layer, rules)
        both = track_share(core, regions, design.special + unit_wires, layer, rules)
        both["channels"] = (both["core"][0] - sum(both[name][0] for name in boxes),
                            both["core"][1] - sum(both[name][1] for name in boxes))
        percent = {name: 100 * under / total if total else 100.0 for name, (under, total) in both.items()}
        level_only = 100 * own["core"][0] / own["core"][1] if own["core"][1] else 100.0
        over_units = 100 * sum(own[name][0] for name in boxes) / max(1, sum(own[name][1] for name in boxes))
        worst = max(percent.values())
        checks.report(f"grid share {layer} with the units' straps", worst <= TRACK_SHARE_PCT,
                      f"{percent['core']:.1f}% of the track length in the core under straps of either level "
                      f"(channels {percent['channels']:.1f}%, "
                      + ", ".join(f"{name} {percent[name]:.1f}%" for name in boxes)
                      + f"), limit {TRACK_SHARE_PCT:g}% in each; the level's own straps alone {level_only:.1f}% "
                      f"of the core, {over_units:.1f}% over the units")


# Over a unit the level draws its straps onto the unit's own: every piece of its straps that reaches
# into a unit must lie on the line of a unit strap of the same net and layer. A piece beyond the
# unit strap's end crosses the unit's margin, where the abstract leaves the strap's column open.
def check_straps_on_units(checks, design, boxes, placed, rules):
    own = {}
    for name, wire in placed:
        for layer in STRAP_LAYERS:
            for centre, width, start, stop in strap_spans([wire], layer, rules[layer][2]):
                own.setdefault((name, layer, wire.net, centre), []).append((start, stop))
    on = 0
    margin = 0
    off = []
    for wire in design.special:
        for layer in STRAP_LAYERS:
            for centre, width, start, stop in strap_spans([wire], layer, rules[layer][2]):
                for name, box in boxes.items():
                    cross = (box[1], box[3]) if layer == "M6" else (box[0], box[2])
                    span = (box[0], box[2]) if layer == "M6" else (box[1], box[3])
                    low, high = max(start, span[0]), min(stop, span[1])
                    if not cross[0] < centre < cross[1] or high <= low:
                        continue
                    line = own.get((name, layer, wire.net, centre))
                    if line is None:
                        off.append(f"{wire.net} {layer} at {design.um(centre):g} um over {name}")
                        continue
                    on += 1
                    if covered(line, low, high) < high - low:
                        margin += 1
    checks.report("level straps over the units on the units' own", not off,
                  "; ".join(off[:4]) + (f" and {len(off) - 4} more" if len(off) > 4 else "") if off else
                  f"{on} pieces over the units, each on a unit strap's line of its net, {margin} of them "
                  "across a unit's margin")


def main():
    parser = argparse.ArgumentParser(description="Hold the routed design to the M7-top stack, the grid's track share and the feed points.")
    parser.add_argument("--def", dest="def_path", required=True, help="the routed DEF")
    parser.add_argument("--gds", required=True, help="the merged GDS")
    parser.add_argument("--platform", required=True, help="the trimmed kit's platform folder")
    parser.add_argument("--kit-lyt", required=True, help="the installed kit's KLayout technology, with the full layer map")
    parser.add_argument("--power", required=True, help="the sign-off file with power.sources")
    parser.add_argument("--macro-lefs", nargs="*", default=[], help="abstracts of hardened blocks in the DEF")
    parser.add_argument("--unit-def", help="the hardened unit's routed DEF, whose straps count in the share")
    parser.add_argument("--units", nargs="*", default=[], help="the unit's instances in the DEF")
    args = parser.parse_args()

    checks = Checks({}, "")
    try:
        platform = Path(args.platform)
        tech = platform / "lef" / "asap7_tech_1x_201209.lef"
        def_text = Path(args.def_path).read_text()
        design = read_def(args.def_path)
        if not design.rows or not design.nets:
            raise LayoutError("the DEF has no rows or no nets")
        lefs = sorted(platform.glob("lef/asap7sc7p5t_28_*_1x_220121a.lef")) + sorted(platform.glob("lef/fake*.lef"))
        masters = read_lef_masters(lefs + args.macro_lefs)
        unknown = {c.master for c in design.components.values()} - set(masters)
        if unknown:
            raise LayoutError(f"masters without a LEF: {sorted(unknown)[:5]}")
        if bool(args.unit_def) != bool(args.units):
            raise LayoutError("--unit-def and --units go together")

        # ROUTED LAYERS
        layers = set(design.layers_used)
        for via in via_layers(def_text, tech.read_text()).values():
            layers |= via
        above = sorted(layers - ALLOWED_LAYERS)
        checks.report("no routed shape or via above M7", not above,
                      f"layers of wires, vias and pins in the DEF: {' '.join(sorted(layers))}")
        found = gds_layers(args.gds, args.kit_lyt)
        checks.report("no GDS shape above M7", not found,
                      "none on M8, V7, V8, M9, V9 or Pad" if not found else f"shapes on {found}")

        # GRID
        boxes = {name: component_box(design, masters, c) for name, c in design.components.items()
                 if masters[c.master].kind.startswith("BLOCK")}
        check_grid(checks, design, boxes, tech_rules(tech))
        if args.unit_def:
            unit_design = read_def(args.unit_def)
            placed = placed_unit_straps(design, unit_design, args.units)
            unit_wires = [wire for _, wire in placed]
            unit_boxes = {name: boxes[name] for name in args.units}
            check_straps_on_units(checks, design, unit_boxes, placed, tech_rules(tech))
            check_unit_share(checks, design, unit_boxes, unit_wires, tech_rules(tech))
        check_feeds(checks, design, args.power)
    except (LayoutError, OSError, ValueError, KeyError, RuntimeError) as error:
        print(f"FAIL check_layers could not run: {error}")
        print(f"{checks.passed} passed, {checks.failed + 1} failed")
        return 1
    print(f"{checks.passed} passed, {checks.failed} failed")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
