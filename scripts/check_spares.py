#!/usr/bin/env python3
import argparse
import gzip
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_def import LayoutError, read_def, read_lef_masters  # noqa: E402

# A spare may sit this far from its cluster's point once legalized, in either axis.
REACH_UM = 12.0
PLAN_COLUMNS = ["cluster", "x_um", "y_um", "row", "control", "clock", "gate", "cells"]
NAME = re.compile(r"^spare_(c\d+)_(\w+?)(?:_(\d+))?$")


def read_plan(path):
    path = Path(path)
    if not path.is_file():
        raise LayoutError(f"{path} not found")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != PLAN_COLUMNS:
        raise LayoutError(f"{path}: header is not {PLAN_COLUMNS}")
    plan = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(PLAN_COLUMNS):
            raise LayoutError(f"{path}:{number}: {len(fields)} fields")
        row = dict(zip(PLAN_COLUMNS, fields))
        plan[row["cluster"]] = (float(row["x_um"]), float(row["y_um"]), row["row"], row["clock"], int(row["cells"]),
                                row["gate"])
    if not plan:
        raise LayoutError(f"{path} lists no cluster")
    return plan


# The spares that a metal-only change took, as its stage lists them.
USED_COLUMNS = ["patch_cell", "instance", "kind", "cluster", "distance_um"]


def read_used(path, design):
    path = Path(path)
    if not path.is_file():
        raise LayoutError(f"{path} not found")
    lines = path.read_text().splitlines()
    if not lines or sorted(lines[0].split("\t")) != sorted(USED_COLUMNS):
        raise LayoutError(f"{path}: header is not {USED_COLUMNS}")
    header = lines[0].split("\t")
    used = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise LayoutError(f"{path}:{number}: {len(fields)} fields")
        row = dict(zip(header, fields))
        name = row["instance"]
        match = NAME.match(name)
        if not match or name not in design.components:
            raise LayoutError(f"{path}:{number}: {name} is no spare of this layout")
        if match.group(1) != row["cluster"]:
            raise LayoutError(f"{path}:{number}: {name} is not in cluster {row['cluster']}")
        if not design.components[name].master.startswith(row["kind"]):
            raise LayoutError(f"{path}:{number}: {name} is a {design.components[name].master}, not a {row['kind']}")
        float(row["distance_um"])
        used[name] = row["patch_cell"]
    return used


def read_settings(paths):
    # A later file (a level's own settings) overrides an earlier one.
    text = "\n".join(Path(path).read_text() for path in paths)
    path = " ".join(paths)
    kinds = re.findall(r"^set spare_kinds \{(.*?)\}", text, re.S | re.M)
    tie = re.findall(r"^set spare_tie (\S+)", text, re.M)
    flop = re.findall(r"^set spare_flop (\S+)", text, re.M)
    gate = re.findall(r"^set spare_gate (\S+)", text, re.M)
    if not kinds or not tie or not flop or not gate:
        raise LayoutError(f"{path}: no spare_kinds, spare_tie, spare_flop or spare_gate")
    words = kinds[-1].split()
    if len(words) % 2:
        raise LayoutError(f"{path}: spare_kinds is not a list of cells and counts")
    return {words[i]: int(words[i + 1]) for i in range(0, len(words), 2)}, tie[-1], flop[-1], gate[-1]


def read_leakage(paths, names):
    leakage = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for name in names:
            start = text.find(f"cell ({name})")
            if start < 0:
                continue
            end = text.find("\n  cell (", start + 1)
            body = text[start:end if end > 0 else len(text)]
            values = [float(value) for value in re.findall(r"leakage_power \(\) \{\s*value : ([\d.eE+-]+)", body)]
            states = [value for value in values if value > 0]
            if states:
                leakage[name] = sum(states) / len(states)
    return leakage


def main():
    parser = argparse.ArgumentParser(description="List the routed block's spare cells by kind and cluster, and hold them to the plan.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--plan", required=True, help="the cluster table written when the spares were inserted")
    parser.add_argument("--settings", nargs="+", required=True, help="the level's flow settings, after any that it sources")
    parser.add_argument("--platform", required=True, help="the trimmed kit's platform folder")
    parser.add_argument("--used", help="the table of spares taken by a metal-only change (reports/spares_used.tsv)")
    args = parser.parse_args()

    try:
        design = read_def(args.def_path)
        plan = read_plan(args.plan)
        kinds, tie, flop, gate = read_settings(args.settings)
        platform = Path(args.platform)
        lefs = sorted(platform.glob("lef/asap7sc7p5t_28_*_1x_220121a.lef")) + sorted(platform.glob("lef/fake*.lef"))
        if not lefs:
            raise LayoutError(f"no LEF in {platform}")
        masters = read_lef_masters(lefs)
        libraries = sorted(platform.glob("lib/NLDM/asap7sc7p5t_*_RVT_TT_nldm_*.lib*"))
        leakage = read_leakage(libraries, list(kinds) + [tie, gate])
        missing_leakage = [name for name in list(kinds) + [tie, gate] if name not in leakage]
        if missing_leakage:
            raise LayoutError(f"no typical leakage for {missing_leakage}")
        taken_spares = read_used(args.used, design) if args.used else {}
    except (LayoutError, OSError, ValueError) as error:
        print(f"FAIL check_spares could not run: {error}")
        return 1

    # Pins and nets of every spare
    pins_of = defaultdict(dict)
    drivers = {}
    buffer_inputs = {}
    for net, connections in design.nets.items():
        for instance, pin in connections:
            if instance.startswith("spare_"):
                pins_of[instance][pin] = net
            component = design.components.get(instance)
            if component and masters[component.master].pins.get(pin) == "OUTPUT":
                drivers[net] = instance
            if component and component.master.startswith("BUF") and pin == "A":
                buffer_inputs[instance] = net

    # The cell that clocks a net, through the tree's buffers
    def clock_source(net):
        driver = drivers.get(net)
        for _ in range(64):
            if driver not in buffer_inputs:
                return driver
            driver = drivers.get(buffer_inputs[driver])
        return None

    # Groups that a used flop needs on, and the TIEHI that each group's gate enable is on
    groups_needed = defaultdict(list)
    for name in taken_spares:
        match = NAME.match(name)
        if design.components[name].master == flop and match.group(1) in plan:
            groups_needed[plan[match.group(1)][5]].append(name)
    enable_ties = {}
    for cluster in plan:
        enable = pins_of[f"spare_{cluster}_gate"].get("ENA")
        driver = drivers.get(enable)
        if driver and design.components[driver].master.startswith("TIEHI"):
            enable_ties[driver] = f"spare_{cluster}_gate"

    problems = []
    found = defaultdict(Counter)
    located = {}
    for name, component in design.components.items():
        if not name.startswith("spare_"):
            continue
        match = NAME.match(name)
        if not match or match.group(1) not in plan:
            problems.append(f"{name} belongs to no planned cluster")
            continue
        cluster = match.group(1)
        found[cluster][component.master] += 1
        x, y = plan[cluster][0], plan[cluster][1]
        master = masters[component.master]
        centre_x = design.um(component.x) + master.width / 2
        centre_y = design.um(component.y) + master.height / 2
        if abs(centre_x - x) > REACH_UM or abs(centre_y - y) > REACH_UM:
            problems.append(f"{name} is at ({centre_x:.1f}, {centre_y:.1f}), over {REACH_UM} um from its cluster")
        located[name] = cluster
        zero = f"spare_{cluster}_zero"
        group_gate = f"spare_{plan[cluster][5]}_gate"
        # A group's gate is on exactly when one of its flops is used: its enable then sits on a
        # net of the anchor's TIEHI, and otherwise on the anchor's tie.
        if component.master == gate and name == f"spare_{cluster}_gate":
            if plan[cluster][5] != cluster:
                problems.append(f"{name} stands in {cluster}, which the plan gives no gate")
            for pin in ("CLK", "SE", "GCLK"):
                if pins_of[name].get(pin) is None or pins_of[name][pin].endswith("_zero"):
                    problems.append(f"{name}/{pin} is open or tied")
            enable = pins_of[name].get("ENA")
            high = f"spare_{cluster}_TIEHIx1_0"
            if cluster in groups_needed:
                if drivers.get(enable) != high or enable_ties.get(high) != name:
                    problems.append(f"{name}/ENA is on {enable}, not on a net of {high}: the group is off"
                                    f" with used flop {groups_needed[cluster][0]}")
                elif any(instance != high and (instance, pin) != (name, "ENA") for instance, pin in design.nets[enable]):
                    problems.append(f"{name}/ENA shares {enable} with other pins")
            elif enable != zero:
                problems.append(f"{name}/ENA is on {enable}, not on {zero}: the group is on with no used flop")
            continue
        # A TIEHI on its own gate's enable is taken by the change.
        if name in enable_ties:
            if enable_ties[name] != f"spare_{cluster}_gate":
                problems.append(f"{name} drives the enable of {enable_ties[name]}, outside its group")
            continue
        # A used spare must have left its tie on some input and drive something.
        if name in taken_spares:
            inputs = [pins_of[name].get(pin) for pin, direction in master.pins.items() if direction == "INPUT"]
            outputs = [pins_of[name].get(pin) for pin, direction in master.pins.items() if direction == "OUTPUT"]
            if inputs and (all(net == zero for net in inputs if net is not None) or any(net is None for net in inputs)):
                problems.append(f"{name} is listed as used but its inputs are tied or open")
            if not any(outputs):
                problems.append(f"{name} is listed as used but drives nothing")
            continue
        for pin, direction in master.pins.items():
            net = pins_of[name].get(pin)
            if direction == "INPUT":
                if component.master == flop and pin == "CLK":
                    if net is None or clock_source(net) != group_gate:
                        problems.append(f"{name}/CLK is not clocked by {group_gate}")
                elif net != zero or drivers.get(net) != f"spare_{cluster}_tie":
                    problems.append(f"{name}/{pin} is not tied: on {net}")
            elif direction == "OUTPUT":
                if component.master == tie and name == f"spare_{cluster}_tie":
                    if net != zero:
                        problems.append(f"{name}/{pin} drives {net}, not {zero}")
                elif net is not None:
                    problems.append(f"{name}/{pin} is not open: drives {net}")

    for cluster in plan:
        if cluster not in found:
            problems.append(f"cluster {cluster} is missing")
            continue
        expected = Counter(kinds)
        expected[tie] += 1
        if plan[cluster][5] == cluster:
            expected[gate] += 1
        short = expected - found[cluster]
        extra = found[cluster] - expected
        if short or extra:
            problems.append(f"cluster {cluster}: missing {dict(short)}, extra {dict(extra)}")
    for cluster in plan:
        zero = f"spare_{cluster}_zero"
        for instance, pin in design.nets.get(zero, []):
            if instance in taken_spares:
                problems.append(f"{zero} still reaches {instance}/{pin}, which is listed as used")
            elif located.get(instance) != cluster:
                problems.append(f"{zero} reaches {instance}/{pin} outside its cluster")

    # Clock leaves: the driver of each cluster's spare flops, and its distance from the cluster
    leaf_distance = {}
    for name, cluster in located.items():
        component = design.components[name]
        if component.master != flop:
            continue
        driver = drivers.get(pins_of[name].get("CLK"))
        if driver is None:
            problems.append(f"{name}/CLK has no driver")
            continue
        leaf = design.components[driver]
        distance = abs(design.um(leaf.x) - plan[cluster][0]) + abs(design.um(leaf.y) - plan[cluster][1])
        leaf_distance[cluster] = max(leaf_distance.get(cluster, 0.0), distance)

    # Figures
    print("cluster  x_um    y_um    row   clock  gate  cells  leaf_um")
    for cluster, (x, y, row, clock, cells, gate_cluster) in plan.items():
        leaf = f"{leaf_distance[cluster]:7.1f}" if cluster in leaf_distance else "      -"
        print(f"{cluster:7}  {x:6.1f}  {y:6.1f}  {row:4}  {clock:5}  {gate_cluster:4}  {sum(found[cluster].values()):5}  {leaf}")
    total = Counter()
    for counts in found.values():
        total.update(counts)
    print("\nkind                    count   area_um2  leakage_nW")
    area = power = 0.0
    for master, count in sorted(total.items()):
        size = masters[master].width * masters[master].height * count
        watts = leakage[master] * count / 1000.0
        area += size
        power += watts
        print(f"{master:22}  {count:5}  {size:9.2f}  {watts:10.2f}")
    if groups_needed:
        print("\ngroups turned on: " + ", ".join(f"spare_{cluster}_gate ({len(names)} used flops)"
                                              for cluster, names in sorted(groups_needed.items())))
    if taken_spares:
        print("\nused spare               cluster  use")
        for name, use in sorted(taken_spares.items()):
            print(f"{name:24}  {located.get(name, '-'):7}  {use}")
        taken = Counter(design.components[name].master for name in taken_spares)
        print("\nkind                    planned  used   left")
        for master, count in sorted(total.items()):
            print(f"{master:22}  {count:7}  {taken[master]:4}  {count - taken[master]:5}")
        by_cluster = Counter(located.get(name) for name in taken_spares)
        print("left by cluster: " + ", ".join(f"{cluster} {sum(found[cluster].values()) - by_cluster[cluster]}"
                                               for cluster in plan))
    cells = sum(total.values())
    left = min(row[0] for row in design.rows)
    bottom = min(row[1] for row in design.rows)
    core = design.um(design.die[2] - design.die[0] - 2 * (left - design.die[0])) * \
        design.um(design.die[3] - design.die[1] - 2 * (bottom - design.die[1]))
    used = 0.0
    for component in design.components.values():
        master = masters[component.master]
        if not master.kind.startswith("CORE SPACER"):
            used += master.width * master.height
    print(f"\nspares: {cells} cells in {len(found)} clusters, {area:.2f} um2, {power:.2f} nW of leakage at TT"
          f" (mean of the Liberty's input states)")
    print(f"utilization: {100 * used / core:.2f}% with spares, {100 * (used - area) / core:.2f}% without")

    if problems:
        for problem in problems[:20]:
            print(f"  {problem}")
        print(f"FAIL spares: {len(problems)} problems")
        return 1
    if taken_spares:
        print(f"PASS spares: {len(plan)} clusters as planned behind {len(set(row[5] for row in plan.values()))} gates, "
              f"{len(taken_spares)} used, {len(groups_needed)} groups on with their gates on their TIEHI, every other"
              f" gate off, every other input tied and output open")
    else:
        print(f"PASS spares: {len(plan)} clusters as planned behind {len(set(row[5] for row in plan.values()))} gates, "
              "every input tied, every output open and every gate off")
    return 0


if __name__ == "__main__":
    sys.exit(main())
