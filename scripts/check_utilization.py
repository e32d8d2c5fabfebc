#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_def import LayoutError, read_def, read_lef_masters  # noqa: E402

# The specification's outline is square at 53% utilization: standard cells, taps and macros over
# the core, measured after placement repair and before the clock tree.
TARGET_PCT = 53.0
TOLERANCE_PCT = 1.0


def utilization(design, masters):
    left = min(row[0] for row in design.rows)
    bottom = min(row[1] for row in design.rows)
    width = design.die[2] - design.die[0] - 2 * (left - design.die[0])
    height = design.die[3] - design.die[1] - 2 * (bottom - design.die[1])
    area = {"cells": 0.0, "taps": 0.0, "macros": 0.0, "fill": 0.0}
    for component in design.components.values():
        master = masters[component.master]
        size = master.width * master.height
        if master.kind.startswith("BLOCK"):
            area["macros"] += size
        elif master.kind == "CORE WELLTAP":
            area["taps"] += size
        elif master.kind.startswith("CORE SPACER"):
            area["fill"] += size
        elif master.kind.startswith("CORE"):
            area["cells"] += size
        else:
            raise LayoutError(f"{component.name} is of class {master.kind}")
    core = design.um(width) * design.um(height)
    return core, design.um(width), design.um(height), area


def main():
    parser = argparse.ArgumentParser(description="Hold the placed design to the specification's utilization.")
    parser.add_argument("--def", dest="def_path", required=True, help="the DEF after placement repair")
    parser.add_argument("--platform", required=True, help="the trimmed kit's platform folder")
    args = parser.parse_args()

    try:
        design = read_def(args.def_path)
        if not design.rows:
            raise LayoutError("the DEF has no rows")
        platform = Path(args.platform)
        lefs = sorted(platform.glob("lef/asap7sc7p5t_28_*_1x_220121a.lef")) + sorted(platform.glob("lef/fake*.lef"))
        if not lefs:
            raise LayoutError(f"no LEF in {platform}")
        masters = read_lef_masters(lefs)
        unknown = {c.master for c in design.components.values()} - set(masters)
        if unknown:
            raise LayoutError(f"masters without a LEF: {sorted(unknown)[:5]}")
        core, width, height, area = utilization(design, masters)
        if area["cells"] == 0 or area["macros"] == 0:
            raise LayoutError("no standard cells or no macros in the DEF")
    except (LayoutError, OSError, ValueError) as error:
        print(f"FAIL check_utilization could not run: {error}")
        return 1

    share = 100 * (area["cells"] + area["taps"] + area["macros"]) / core
    ok = abs(share - TARGET_PCT) <= TOLERANCE_PCT
    print(f"core {width:.2f} x {height:.2f} um, {core:.0f} um2; cells {area['cells']:.0f}, taps {area['taps']:.0f},"
          f" macros {area['macros']:.0f} um2; fill {area['fill']:.0f} um2 not counted")
    print(f"{'PASS' if ok else 'FAIL'} utilization: {share:.1f}%, target {TARGET_PCT:g} +- {TOLERANCE_PCT:g}")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
