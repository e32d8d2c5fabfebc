#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import Checks, check_feeds, check_grid, component_box, tech_rules  # noqa: E402
from layout_def import LayoutError, read_def, read_lef_masters  # noqa: E402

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


def main():
    parser = argparse.ArgumentParser(description="Hold the routed design to the M7-top stack, the grid's track share and the feed points.")
    parser.add_argument("--def", dest="def_path", required=True, help="the routed DEF")
    parser.add_argument("--gds", required=True, help="the merged GDS")
    parser.add_argument("--platform", required=True, help="the trimmed kit's platform folder")
    parser.add_argument("--kit-lyt", required=True, help="the installed kit's KLayout technology, with the full layer map")
    parser.add_argument("--power", required=True, help="the sign-off file with power.sources")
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
        masters = read_lef_masters(lefs)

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
        check_feeds(checks, design, args.power)
    except (LayoutError, OSError, ValueError, KeyError, RuntimeError) as error:
        print(f"FAIL check_layers could not run: {error}")
        print(f"{checks.passed} passed, {checks.failed + 1} failed")
        return 1
    print(f"{checks.passed} passed, {checks.failed} failed")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
