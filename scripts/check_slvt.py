#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_def import LayoutError, read_def, read_lef_masters  # noqa: E402

# The specification's limit on SLVT cells, as a share of the standard cells that hold logic:
# taps and fill are left out, and so are the macros.
SLVT_MAX_PCT = 32.0
FLAVOUR = re.compile(r"_ASAP7_75t_(L|R|SL)$")


def main():
    parser = argparse.ArgumentParser(description="Hold the routed design to the specification's SLVT share.")
    parser.add_argument("--def", dest="def_path", required=True, help="the routed DEF")
    parser.add_argument("--platform", required=True, help="the trimmed kit's platform folder")
    parser.add_argument("--macro-lefs", nargs="*", default=[], help="hardened blocks' abstracts, whose cells are not counted")
    args = parser.parse_args()

    try:
        design = read_def(args.def_path)
        platform = Path(args.platform)
        lefs = sorted(platform.glob("lef/asap7sc7p5t_28_*_1x_220121a.lef")) + sorted(platform.glob("lef/fake*.lef"))
        if not lefs:
            raise LayoutError(f"no LEF in {platform}")
        masters = read_lef_masters(lefs + [Path(lef) for lef in args.macro_lefs])
        flavours = Counter()
        for component in design.components.values():
            master = masters.get(component.master)
            if master is None:
                raise LayoutError(f"{component.master} has no LEF")
            if master.kind != "CORE":
                continue
            match = FLAVOUR.search(master.name)
            if not match:
                raise LayoutError(f"{component.name} ({master.name}) has no threshold flavour in its name")
            flavours[match.group(1)] += 1
        cells = sum(flavours.values())
        if cells == 0:
            raise LayoutError("no standard cells in the DEF")
    except (LayoutError, OSError, ValueError) as error:
        print(f"FAIL check_slvt could not run: {error}")
        return 1

    share = 100 * flavours["SL"] / cells
    ok = share <= SLVT_MAX_PCT
    print(f"{cells} cells: " + ", ".join(f"{name}VT {flavours[name]} ({100 * flavours[name] / cells:.1f}%)"
                                         for name in ("L", "R", "SL")))
    print(f"{'PASS' if ok else 'FAIL'} SLVT share: {share:.1f}% of cells, at most {SLVT_MAX_PCT:g}%")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
