#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from check_layers import gds_layers  # noqa: E402
from layout_def import LayoutError  # noqa: E402
from check_nested_sram_markers import CheckError, placements  # noqa: E402


def fail(message):
    print(f"FAIL gds: {message}")
    return 1


def netlist_macros(netlist, macros):
    """Instances of each macro master in a flat netlist."""
    text = Path(netlist).read_text()
    return {name: len(re.findall(rf"^\s*{re.escape(name)}\s+\S+\s*\(", text, re.M)) for name in macros}


def cell_content(layout, cell):
    """Shapes by layer and child placements by cell name, of one cell alone."""
    shapes = {}
    for index in layout.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            info = layout.get_info(index)
            shapes[(info.layer, info.datatype)] = count
    children = {}
    for instance in cell.each_inst():
        name = instance.cell.name
        children[name] = children.get(name, 0) + instance.cell_inst.size()
    return shapes, children


def main():
    parser = argparse.ArgumentParser(description="Hold the hand-off GDS to the M7-top stack and list its macro cells.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--netlist", required=True, help="the hand-off netlist, for the macro count")
    parser.add_argument("--design", required=True)
    parser.add_argument("--kit-lyt", required=True, help="the installed kit's KLayout technology, with the full layer map")
    parser.add_argument("--macros", nargs="+", required=True)
    parser.add_argument("--def", dest="def_path", help="the layout's DEF, whose macro placements the GDS must hold")
    parser.add_argument("--block", action="append", default=[], metavar="NAME=GDS",
                        help="a hardened block whose cell must hold the top cell of its own GDS")
    args = parser.parse_args()

    import klayout.db as kdb

    try:
        # LAYERS
        above = gds_layers(args.gds, args.kit_lyt)
        if above:
            return fail(f"shapes above M7 in {args.gds}: {above}")

        # MACRO CELLS
        layout = kdb.Layout()
        layout.read(args.gds)
        top = layout.top_cells()[0]
        if top.name != args.design:
            return fail(f"top cell {top.name}, not {args.design}")
        placed = {}
        for instance in top.each_inst():
            name = instance.cell.name
            placed[name] = placed.get(name, 0) + instance.cell_inst.size()
        expected = netlist_macros(args.netlist, args.macros)
        shapes_total = 0
        for name in args.macros:
            cell = layout.cell(name)
            if cell is None:
                return fail(f"no cell {name}")
            shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
            shapes_total += shapes
            print(f"gds: macro cell {name}, {placed.get(name, 0)} placements, {shapes} shapes, "
                  f"{cell.child_cells()} subcells{', empty' if cell.is_empty() else ''}")
            if placed.get(name, 0) != expected[name] or expected[name] == 0:
                return fail(f"{placed.get(name, 0)} placements of {name} against {expected[name]} instances in {args.netlist}")

        # PLACEMENTS AGAINST THE DEF
        # R0 placements only, which is all that the levels use, so any other orientation fails.
        if args.def_path:
            wanted = {name: [] for name in args.macros}
            for _, master, x, y, orientation in placements(args.def_path, set(args.macros)):
                wanted[master].append((x, y, orientation))
            for name in args.macros:
                found = []
                for instance in top.each_inst():
                    if instance.cell.name != name:
                        continue
                    trans = instance.dcplx_trans
                    orientation = "N" if trans.angle == 0 and not trans.is_mirror() else f"r{trans.angle:g}m{int(trans.is_mirror())}"
                    found.append((round(trans.disp.x, 4), round(trans.disp.y, 4), orientation))
                found.sort()
                places = sorted((round(x, 4), round(y, 4), orientation) for x, y, orientation in wanted[name])
                if found != places:
                    return fail(f"{name} placed at {found} in the GDS against {places} in {args.def_path}")
                print(f"gds: {name} placed as in the DEF at {', '.join(f'({x}, {y}) {o}' for x, y, o in found)}")

        # HARDENED BLOCKS
        for item in args.block:
            name, _, path = item.partition("=")
            if not path:
                return fail(f"--block {item} is not NAME=GDS")
            cell = layout.cell(name)
            if cell is None:
                return fail(f"no cell {name}")
            block = kdb.Layout()
            block.read(path)
            block_tops = block.top_cells()
            if len(block_tops) != 1 or block_tops[0].name != name:
                return fail(f"{path} has top cells {[cell.name for cell in block_tops]}, not {name} alone")
            merged, own = cell_content(layout, cell), cell_content(block, block_tops[0])
            if merged != own:
                layers = sorted(set(merged[0]) | set(own[0]))
                differ = [f"{layer}/{datatype} {merged[0].get((layer, datatype), 0)} against {own[0].get((layer, datatype), 0)}"
                          for layer, datatype in layers if merged[0].get((layer, datatype)) != own[0].get((layer, datatype))]
                children = sorted(child for child in set(merged[1]) | set(own[1]) if merged[1].get(child) != own[1].get(child))
                return fail(f"cell {name} differs from the top cell of {path}: shapes {differ[:3]}, placements of {children[:3]}")
            print(f"gds: cell {name} holds the top cell of {path}, {sum(own[0].values())} shapes on {len(own[0])} layers "
                  f"and {sum(own[1].values())} placements of {len(own[1])} cells")
    except (LayoutError, CheckError, OSError, RuntimeError) as error:
        return fail(f"cannot read: {error}")

    macros = sum(expected.values())
    content = "every macro cell empty" if shapes_total == 0 else f"{shapes_total} shapes in the macro cells"
    where = f", placed as in {Path(args.def_path).name}" if args.def_path else ""
    blocks = f", {len(args.block)} hardened cells equal to their own GDS" if args.block else ""
    print(f"PASS gds: no shape above M7 in {Path(args.gds).name}, {macros} macro placements as in the netlist{where}, "
          f"{content}{blocks}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
