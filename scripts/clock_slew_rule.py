#!/usr/bin/env python3
import argparse
import gzip
import math
import re
import sys
from pathlib import Path

CORNERS = ("SS", "TT", "FF")
FLAVOURS = {"LVT": "L", "RVT": "R", "SLVT": "SL"}
REGISTERS = [f"DFFHQNx{size}" for size in (1, 2, 3)] + [f"SDFHx{size}" for size in (1, 2, 3, 4)]
# The clock gates come from the netlist alone: ICGx1 in the wrapper and ICGx2 from synthesis.
CLOCK_GATES = [f"ICGx{size}" for size in (1, 2)]
TABLE_SLEWS = (40, 50, 60, 70, 80, 90, 100)
SIGNOFF_TT_LIMIT = 60  # sign-off's own limit on register clock pins at TT
SCAN_STEP = 0.5
LIMITS = re.compile(r"^\s*set\s+clock_transition_limits\s+\{([^}]*)\}", re.M)
TOKEN = re.compile(
    r'\s*(?:(\w+)\s*\(([^)]*)\)\s*\{'
    r'|(\w+)\s*\(([^)]*)\)\s*;'
    r'|(\w+)\s*:\s*("[^"]*"|[^;"]*?)\s*;'
    r'|(\}))'
)
EXTRAPOLATED = set()


class RuleError(Exception):
    pass


# LIBERTY READER

def read_liberty(path):
    opener = gzip.open if path.suffix == ".gz" else open
    try:
        with opener(path, "rt") as handle:
            text = handle.read()
    except OSError as error:
        raise RuleError(f"cannot read {path}: {error}") from None
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")

    root = {"kind": "file", "name": "", "attrs": {}, "groups": []}
    stack = [root]
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            if not text[position:].strip():
                break
            line = text.count("\n", 0, position) + 1
            raise RuleError(f"{path}:{line}: cannot parse the Liberty text here")
        position = match.end()
        if match.group(1):
            group = {"kind": match.group(1), "name": match.group(2).strip().strip('"'), "attrs": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
        elif match.group(3):
            stack[-1]["attrs"][match.group(3)] = match.group(4)
        elif match.group(5):
            stack[-1]["attrs"][match.group(5)] = match.group(6).strip('"')
        else:
            stack.pop()
            if not stack:
                raise RuleError(f"{path}: unbalanced braces")
    if len(stack) != 1:
        raise RuleError(f"{path}: unbalanced braces")
    libraries = [group for group in root["groups"] if group["kind"] == "library"]
    if len(libraries) != 1:
        raise RuleError(f"{path}: expected one library group")
    return libraries[0]


def numbers(text, where):
    try:
        return [float(word) for word in text.replace('"', " ").replace(",", " ").split()]
    except ValueError:
        raise RuleError(f"{where}: cannot read the numbers in {text.strip()[:60]}") from None


def children(group, kind, name=None):
    return [child for child in group["groups"] if child["kind"] == kind and (name is None or child["name"] == name)]


# TABLES

def make_table(group, templates, where):
    template = templates.get(group["name"])
    if template is None:
        raise RuleError(f"{where}: {group['kind']} uses unknown template {group['name']}")
    axes = []
    for number in (1, 2):
        variable = template["attrs"].get(f"variable_{number}")
        index = group["attrs"].get(f"index_{number}", template["attrs"].get(f"index_{number}"))
        if variable is None or index is None:
            raise RuleError(f"{where}: {group['kind']} is not a two-axis table")
        points = numbers(index, f"{where} {group['kind']}")
        if len(points) < 2 or points != sorted(set(points)):
            raise RuleError(f"{where}: {group['kind']} index_{number} is not an increasing list")
        axes.append((variable, points))
    values = numbers(group["attrs"].get("values", ""), f"{where} {group['kind']}")
    columns = len(axes[1][1])
    if len(values) != len(axes[0][1]) * columns:
        raise RuleError(f"{where}: {group['kind']} has {len(values)} values for a {len(axes[0][1])}x{columns} table")
    rows = [values[row * columns:(row + 1) * columns] for row in range(len(axes[0][1]))]
    return {"axes": axes, "rows": rows, "where": f"{where} {group['kind']}"}


def bracket(index, value, where):
    # Outside the index the nearest segment is extended linearly, as the timer does, and the
    # table is listed so that the report shows which figures rest on extrapolation.
    if not index[0] <= value <= index[-1]:
        EXTRAPOLATED.add(where)
    upper = next((i for i in range(1, len(index)) if value <= index[i]), len(index) - 1)
    lower = upper - 1
    return lower, upper, (value - index[lower]) / (index[upper] - index[lower])


def lookup(table, point):
    (first, index_1), (second, index_2) = table["axes"]
    if first not in point or second not in point:
        raise RuleError(f"{table['where']}: axes {first} and {second} not both given")
    i0, i1, x = bracket(index_1, point[first], f"{table['where']} {first}")
    j0, j1, y = bracket(index_2, point[second], f"{table['where']} {second}")
    rows = table["rows"]
    low = rows[i0][j0] + (rows[i0][j1] - rows[i0][j0]) * y
    high = rows[i1][j0] + (rows[i1][j1] - rows[i1][j0]) * y
    return low + (high - low) * x


# CELL ARCS

def clock_tables(pin, table_kinds, timing_types, where):
    tables = []
    for timing in children(pin, "timing"):
        if timing["attrs"].get("related_pin") != "CLK":
            continue
        if timing_types and timing["attrs"].get("timing_type") not in timing_types:
            continue
        for kind in table_kinds:
            tables += [(kind, group) for group in children(timing, kind)]
    if not tables:
        raise RuleError(f"{where}: no {'/'.join(table_kinds)} table related to CLK")
    return tables


def cell_model(cell, templates, where, load, data_slew):
    pins = {pin["name"]: pin for pin in children(cell, "pin")}
    if "CLK" not in pins:
        raise RuleError(f"{where}: no CLK pin")

    if "GCLK" in pins:
        arcs = clock_tables(pins["GCLK"], ("cell_rise", "cell_fall"), None, f"{where}/GCLK")
        delays = [make_table(group, templates, f"{where}/GCLK") for _, group in arcs]
        return lambda slew: max(lookup(table, {"input_net_transition": slew, "total_output_net_capacitance": load}) for table in delays)

    outputs = [name for name in ("QN", "Q") if name in pins]
    if not outputs or "D" not in pins:
        raise RuleError(f"{where}: no D pin or no Q/QN output")
    launch = []
    for name in outputs:
        arcs = clock_tables(pins[name], ("cell_rise", "cell_fall"), ("rising_edge",), f"{where}/{name}")
        launch += [make_table(group, templates, f"{where}/{name}") for _, group in arcs]
    arcs = clock_tables(pins["D"], ("rise_constraint", "fall_constraint"), ("setup_rising",), f"{where}/D")
    setup = [make_table(group, templates, f"{where}/D") for _, group in arcs]

    def value(slew):
        output = max(lookup(table, {"input_net_transition": slew, "total_output_net_capacitance": load}) for table in launch)
        capture = max(lookup(table, {"constrained_pin_transition": data_slew, "related_pin_transition": slew}) for table in setup)
        return output + capture
    return value


def load_corner(directory, corner, load, data_slew):
    models = {}
    for flavour, suffix in FLAVOURS.items():
        stem = f"asap7sc7p5t_SEQ_{flavour}_{corner}_nldm_220123.lib"
        candidates = [directory / stem, directory / f"{stem}.gz"]
        path = next((candidate for candidate in candidates if candidate.is_file()), None)
        if path is None:
            raise RuleError(f"{directory / stem} not found")
        library = read_liberty(path)
        templates = {group["name"]: group for group in children(library, "lu_table_template")}
        for base in REGISTERS + CLOCK_GATES:
            name = f"{base}_ASAP7_75t_{suffix}"
            cells = children(library, "cell", name)
            if len(cells) != 1:
                raise RuleError(f"{path.name}: cell {name} found {len(cells)} times")
            models[name] = cell_model(cells[0], templates, f"{path.name}:{name}", load, data_slew)
    return models


# RULE

def growth_at(models, nominal, slew):
    return max((model(slew) - model(nominal), name) for name, model in models.items())


def corner_limit(models, nominal, allowance_ps, allowance_percent):
    bases = {name: model(nominal) for name, model in models.items()}
    budget = allowance_ps if allowance_ps is not None else max(bases.values()) * allowance_percent / 100

    # Stop at the first slew that breaks any cell. The setup tables are not monotonic, so the
    # growth can fall back under the allowance at a larger slew.
    steps = int(round((320 - nominal) / SCAN_STEP))
    last, setter = nominal, None
    for step in range(1, steps + 1):
        slew = nominal + step * SCAN_STEP
        growth, name = max((model(slew) - bases[name], name) for name, model in models.items())
        if growth > budget:
            setter = name
            break
        last = slew
    return last, setter or "table edge (320 ps)", budget


def derive(args):
    directory = Path(args.lib_dir)
    limits, setters, tables, budgets, reaches = {}, {}, {}, {}, {}
    for corner in CORNERS:
        models = load_corner(directory, corner, args.load, args.data_slew)
        reach, setter, budgets[corner] = corner_limit(models, args.nominal, args.allowance_ps, args.allowance_percent)
        reaches[corner] = reach
        limit = 5 * math.floor(reach / 5 + 1e-9)
        if corner == "TT" and limit > SIGNOFF_TT_LIMIT:
            limit, setter = SIGNOFF_TT_LIMIT, f"sign-off TT limit ({setter} allows more)"
        limits[corner], setters[corner] = limit, setter
        tables[corner] = [(slew,) + growth_at(models, args.nominal, slew) for slew in TABLE_SLEWS]
    return limits, setters, tables, budgets, reaches


def limits_line(limits):
    return "set clock_transition_limits {" + " ".join(f"{corner} {limits[corner]}" for corner in CORNERS) + "}"


def read_limits(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise RuleError(f"cannot read {path}: {error}") from None
    found = LIMITS.findall(text)
    if not found:
        raise RuleError(f"{path} sets no clock_transition_limits")
    if len(found) > 1:
        raise RuleError(f"{path} sets clock_transition_limits {len(found)} times")
    words = found[0].split()
    if len(words) % 2:
        raise RuleError(f"{path}: clock_transition_limits is not a list of corners and limits")
    try:
        limits = {words[i]: int(words[i + 1]) for i in range(0, len(words), 2)}
    except ValueError:
        raise RuleError(f"{path}: clock_transition_limits holds a limit that is not a whole number") from None
    if sorted(limits) != sorted(CORNERS):
        raise RuleError(f"{path}: clock_transition_limits names {', '.join(limits)}, expected {', '.join(CORNERS)}")
    return limits


def main():
    parser = argparse.ArgumentParser(description="Derive the clock-path transition limits from the kit's register and clock gate tables.")
    parser.add_argument("--lib-dir", default=Path(__file__).resolve().parent.parent / "build/kit/asap7/lib/NLDM")
    parser.add_argument("--nominal", type=float, default=30.0, help="nominal clock slew, ps")
    allowance = parser.add_mutually_exclusive_group()
    allowance.add_argument("--allowance-ps", type=float, help="allowed growth over the nominal value, ps")
    allowance.add_argument("--allowance-percent", type=float, help="allowed growth, percent of the corner's largest nominal value")
    parser.add_argument("--load", type=float, default=1.5, help="output load, fF")
    parser.add_argument("--data-slew", type=float, default=20.0, help="slew on D for the setup tables, ps")
    parser.add_argument("--check", nargs="+", metavar="FILE", help="constraints that must carry the derived limits")
    args = parser.parse_args()
    if args.allowance_ps is None and args.allowance_percent is None:
        args.allowance_ps = 8.0

    try:
        limits, setters, tables, budgets, reaches = derive(args)
        expected = {path: read_limits(path) for path in args.check or []}
    except RuleError as error:
        print(f"FAIL clock_slew_rule: {error}")
        return 1

    allowance = f"{args.allowance_ps:g} ps" if args.allowance_ps is not None else f"{args.allowance_percent:g}%"
    print(f"nominal clock slew {args.nominal:g} ps, allowance {allowance}, load {args.load:g} fF, data slew {args.data_slew:g} ps")
    print()
    print("worst growth over nominal, ps")
    print(f"{'slew':>6}  " + "  ".join(f"{corner:>30}" for corner in CORNERS))
    for row in range(len(TABLE_SLEWS)):
        cells = [f"{tables[corner][row][1]:6.1f} {tables[corner][row][2]:>23}" for corner in CORNERS]
        print(f"{TABLE_SLEWS[row]:>6}  " + "  ".join(cells))
    print()
    if EXTRAPOLATED:
        axes = sorted({where.rsplit(" ", 1)[1] for where in EXTRAPOLATED})
        print(f"note: {len(EXTRAPOLATED)} lookups extrapolated linearly on {', '.join(axes)}, e.g. {min(EXTRAPOLATED)}")
    for corner in CORNERS:
        print(f"{corner}  allowance {budgets[corner]:4.1f} ps  reached at {reaches[corner]:5.1f} ps  limit {limits[corner]:3d} ps  set by {setters[corner]}")

    if args.check:
        failed = 0
        for path, found in expected.items():
            if found != limits:
                print(f"FAIL {path}: {limits_line(found)} differs from the rule's {limits_line(limits)}")
                failed += 1
            else:
                print(f"PASS {path}: {limits_line(found)}")
        if len({tuple(sorted(found.items())) for found in expected.values()}) > 1:
            print("FAIL the constraints files disagree on clock_transition_limits")
            failed += 1
        return 1 if failed else 0

    print(limits_line(limits))
    return 0


if __name__ == "__main__":
    sys.exit(main())
