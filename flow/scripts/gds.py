#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

import klayout.db as kdb


def fail(message):
    print(f"gds: {message}")
    sys.exit(1)


def via_uses(def_text, tech_lef_text):
    """Vias of the technology LEF or the DEF's VIAS section at the routing points of the NETS section."""
    nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", def_text, re.S | re.M)
    if not nets:
        fail("the DEF has no NETS section")
    names = set(re.findall(r"^VIA (\S+)", tech_lef_text, re.M))
    section = re.search(r"^VIAS \d+ ;\n(.*?)^END VIAS", def_text, re.S | re.M)
    if section:
        names |= set(re.findall(r"^\s*- (\S+)", section.group(1), re.M))
    uses = Counter(re.findall(r"\) (\w+)\s", nets.group(1)))
    return Counter({name: count for name, count in uses.items() if name in names})


def main():
    parser = argparse.ArgumentParser(description="Merge the cells' GDS with the routed DEF.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lyt", required=True, help="the platform's KLayout technology, for its layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="the cells' GDS libraries")
    parser.add_argument("--blocks", nargs="*", default=[], help="hardened blocks' own GDS, read after the libraries")
    parser.add_argument("--allow-empty", default="", help="cells that may have no layout, as a regular expression")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for path in [args.def_path, args.lyt, *args.lef, *args.gds, *args.blocks]:
        if not Path(path).is_file():
            fail(f"{path} not found")
    def_text = Path(args.def_path).read_text()
    top_name = re.search(r"^DESIGN (\S+) ;", def_text, re.M)
    if not top_name:
        fail("the DEF names no design")
    top_name = top_name.group(1)

    # The technology's LEF paths count from the DEF's folder, so they are replaced by absolute
    # ones. Cells are read as empty frames and take their layout from the GDS libraries.
    technology = kdb.Technology()
    technology.load(str(Path(args.lyt).resolve()))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [str(Path(path).resolve()) for path in args.lef]
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    via_prefix = config.via_cellname_prefix
    options.lefdef_config = config

    layout = kdb.Layout()
    layout.read(args.def_path, options)
    top = layout.cell(top_name)
    if top is None:
        fail(f"no cell {top_name} after reading the DEF")
    for library in args.gds:
        layout.read(library)

    # A block's GDS holds its own copies of the library cells and of the vias that its DEF
    # named, and a cell of the same name would gain a second set of shapes. The block's copy
    # replaces the cell instead, its frame from the DEF among them.
    block_options = kdb.LoadLayoutOptions()
    block_options.cell_conflict_resolution = kdb.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for block in args.blocks:
        layout.read(block, block_options)

    # Every cell under the top needs a layout, but for those allowed to be empty.
    allow = re.compile(args.allow_empty) if args.allow_empty else None
    used = {layout.cell(index).name for index in top.called_cells()}
    empty = sorted(name for name in used
                   if layout.cell(name).is_empty() and not (allow and allow.fullmatch(name)))
    if empty:
        fail(f"{len(empty)} cells have no layout, first {empty[:5]}")

    # Signal vias: each via that the DEF routes with must be a cell with shapes here, used at
    # least as often as the DEF uses it.
    uses = via_uses(def_text, Path(args.lef[0]).read_text())
    if not uses:
        fail("the DEF routes with no via")
    placed = Counter()
    for instance in top.each_inst():
        placed[instance.cell.name] += instance.size() if instance.is_regular_array() else 1
    missing = [name for name, count in uses.items()
               if layout.cell(via_prefix + name) is None or layout.cell(via_prefix + name).is_empty()
               or placed[via_prefix + name] < count]
    if missing:
        fail(f"{len(missing)} signal vias missing or short, first {missing[:5]}")

    output = kdb.Layout()
    output.dbu = layout.dbu
    output.create_cell(top_name).copy_tree(top)
    output.write(args.out)
    print(f"gds: {args.out} with {len(used)} cells, {sum(uses.values())} signal vias of {len(uses)} kinds,"
          f" {len([name for name in used if layout.cell(name).is_empty()])} empty cells allowed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
