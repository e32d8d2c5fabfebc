#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from check_layers import gds_layers  # noqa: E402
from layout_def import LayoutError  # noqa: E402


def fail(message):
    print(f"FAIL gds: {message}")
    return 1


def netlist_macros(netlist, macros):
    """Instances of each macro master in a flat netlist."""
    text = Path(netlist).read_text()
    return {name: len(re.findall(rf"^\s*{re.escape(name)}\s+\S+\s*\(", text, re.M)) for name in macros}


def main():
    parser = argparse.ArgumentParser(description="Hold the hand-off GDS to the M7-top stack and list its macro cells.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--netlist", required=True, help="the hand-off netlist, for the macro count")
    parser.add_argument("--design", required=True)
    parser.add_argument("--kit-lyt", required=True, help="the installed kit's KLayout technology, with the full layer map")
    parser.add_argument("--macros", nargs="+", required=True)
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
    except (LayoutError, OSError, RuntimeError) as error:
        return fail(f"cannot read: {error}")

    macros = sum(expected.values())
    content = "every macro cell empty" if shapes_total == 0 else f"{shapes_total} shapes in the macro cells"
    print(f"PASS gds: no shape above M7 in {Path(args.gds).name}, {macros} macro placements as in the netlist, {content}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
