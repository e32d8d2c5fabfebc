#!/usr/bin/env python3
import argparse
import math
import re
import sys
import tomllib
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_def import LayoutError, lef_layers, read_def, read_lef_masters  # noqa: E402

# TARGETS
UTILIZATION_PCT = 53.0
UTILIZATION_TOLERANCE_PCT = 2.0
MACRO_COUNT = {"fakeram_256x64": 16, "fakeram7_256x32": 4, "fakeregfile_64x64": 4}
BANK_ORIENT = {0: "FN", 1: "FN", 2: "N", 3: "N"}          # DEF FN is MY
STATE_ORIENT = {0: "N", 1: "N", 2: "FN", 3: "FN"}
QUEUE_ORIENT = {0: "FN", 1: "N"}
BANK_ORDER_WEST_TO_EAST = [0, 3, 1, 2]
PIN_FACE_CLEARANCE_UM = 3.0
STACK_GAP_UM = (0.4, 1.0)                                  # between macros of a column
MIN_HALO_UM = 1.0
PIN_EDGES = [
    (r"dep_", "west"),
    (r"prim_", "north"),
    (r"alloc_", "east"),
    (r"(ahb_|scan_|clk$|hclk$|rst_n$|hresetn$)", "south"),
]
EDGE_LAYERS = {"west": {"M4", "M6"}, "east": {"M4", "M6"}, "north": {"M5", "M7"}, "south": {"M5", "M7"}}
CLOCK_PIN_FROM_CENTRE_UM = 20.0
SCAN_CHAINS = {**{chain: "clk" for chain in range(15)}, 15: "hclk"}
SCAN_BALANCE = 2
SYNC_FIRST_STAGE = re.compile(r"(^|\.)stage1($|[^A-Za-z0-9_])")
ALLOWED_LAYERS = {f"M{n}" for n in range(1, 8)} | {f"V{n}" for n in range(0, 7)}
SIGNAL_LAYERS = (2, 7)
STRAP_LAYERS = {"M6", "M7"}
STRAP_MIN_LENGTH_UM = 1.0                                  # shorter pieces are via pads
MACRO_STRAP_OVERHANG_UM = 0.5                              # a macro strap may reach an M6 strap past the edge
TRACK_SHARE_PCT = 25.0
FEED_PITCH_UM = 40.0
FEED_OFFSET_UM = 20.0
SCAN_FLOP = re.compile(r"^SDFH")
SPARE_PREFIX = "spare_"
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL|ASYNC)")


class Checks:
    # A miss listed as pending (key LEVEL.check_floorplan.NAME, spaces as underscores) is printed
    # but lets the run pass; a pending row whose item passes is stale and fails. Rows of another
    # level are not read.
    def __init__(self, pending, level):
        self.passed = 0
        self.failed = 0
        self.pending = pending
        self.level = level

    def report(self, name, ok, detail):
        key = f"{self.level}.check_floorplan." + name.replace(" ", "_")
        if key in self.pending:
            verdict = "FAIL" if ok else "PENDING"
            detail += f" (pending: {self.pending[key]})" if not ok else " (stale pending row)"
        else:
            verdict = "PASS" if ok else "FAIL"
        print(f"{verdict} {name}: {detail}")
        if verdict == "FAIL":
            self.failed += 1
        else:
            self.passed += 1


def read_pending(path):
    if path is None:
        return {}
    path = Path(path)
    if not path.is_file():
        raise LayoutError(f"{path} not found")
    rows = {}
    for line in path.read_text().splitlines():
        parts = line.split(None, 1)
        if parts and ".check_floorplan." in parts[0]:
            rows[parts[0]] = parts[1].strip() if len(parts) > 1 else ""
    return rows


def read_settings(paths):
    # A later file (a level's own settings) overrides an earlier one.
    settings = {}
    for path in map(Path, paths):
        if not path.is_file():
            raise LayoutError(f"{path} not found")
        for line in path.read_text().splitlines():
            match = re.match(r"set (\w+) (\{[^}]*\}|\S+)", line)
            if match:
                settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def layer_range(text):
    match = re.fullmatch(r"M(\d+)-M(\d+)", text)
    if not match:
        raise LayoutError(f"routing layers '{text}' are not of the form Mlow-Mhigh")
    return int(match.group(1)), int(match.group(2))


def component_box(design, masters, component):
    master = masters[component.master]
    width = round(master.width * design.units)
    height = round(master.height * design.units)
    if component.orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component.x, component.y, component.x + width, component.y + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


# OUTLINE AND UTILIZATION
def check_outline(checks, design, masters):
    core = (
        min(row[0] for row in design.rows),
        min(row[1] for row in design.rows),
        design.die[2] - (min(row[0] for row in design.rows) - design.die[0]),
        design.die[3] - (min(row[1] for row in design.rows) - design.die[1]),
    )
    width, height = core[2] - core[0], core[3] - core[1]
    checks.report("outline square", abs(width - height) <= 270,
                  f"core {design.um(width):.2f} x {design.um(height):.2f} um")
    area = 0.0
    for component in design.components.values():
        master = masters[component.master]
        if master.kind.startswith("CORE") or master.kind.startswith("BLOCK"):
            area += master.width * master.height
    utilization = 100 * area / (design.um(width) * design.um(height))
    checks.report("utilization", abs(utilization - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT,
                  f"{utilization:.1f}% of the core (cells, taps and macros), target {UTILIZATION_PCT:g}"
                  f" +- {UTILIZATION_TOLERANCE_PCT:g}")
    return core


# MACROS
def check_macros(checks, design, masters, core):
    macros = {name: c for name, c in design.components.items() if masters[c.master].kind.startswith("BLOCK")}
    counts = Counter(c.master for c in macros.values())
    checks.report("macro count", counts == Counter(MACRO_COUNT), dict(counts))

    boxes = {name: component_box(design, masters, c) for name, c in macros.items()}
    outside = [name for name, box in boxes.items()
               if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]]
    unfixed = [name for name, c in macros.items() if c.status != "FIXED"]
    names = sorted(boxes)
    overlapping = [(a, b) for i, a in enumerate(names) for b in names[i + 1:] if overlaps(boxes[a], boxes[b])]
    checks.report("macros legal", not outside and not unfixed and not overlapping,
                  f"{len(outside)} outside the core, {len(unfixed)} not fixed, {len(overlapping)} overlaps")

    wrong = []
    columns = {}
    for name, component in macros.items():
        bank = re.search(r"u_bank(\d)", name)
        copy = re.search(r"u_copy(\d)_", name)
        if component.master == "fakeregfile_64x64" and copy:
            expected = QUEUE_ORIENT[int(copy.group(1))]
        elif bank and component.master == "fakeram7_256x32":
            expected = STATE_ORIENT[int(bank.group(1))]
        elif bank:
            expected = BANK_ORIENT[int(bank.group(1))]
            if component.master == "fakeram_256x64":
                columns.setdefault(int(bank.group(1)), []).append(boxes[name])
        else:
            wrong.append(f"{name} has no bank or queue copy in its name")
            continue
        if component.orient != expected:
            wrong.append(f"{name} {component.orient}, expected {expected}")
    checks.report("macro orientation", not wrong, "; ".join(wrong[:4]) or "summary banks 0 and 1, state banks 2 and 3 and queue copy 0 MY, others R0")

    problems = []
    for bank, column in columns.items():
        if len({box[0] for box in column}) != 1 or len(column) != 4:
            problems.append(f"bank {bank} is not one column of four")
        column.sort(key=lambda box: box[1])
        low, high = (round(value * design.units) for value in STACK_GAP_UM)
        if any(not low <= upper[1] - lower[3] <= high for lower, upper in zip(column, column[1:])):
            problems.append(f"bank {bank} column gaps outside {STACK_GAP_UM[0]:g} to {STACK_GAP_UM[1]:g} um")
    order = sorted(columns, key=lambda bank: columns[bank][0][0])
    if order != BANK_ORDER_WEST_TO_EAST:
        problems.append(f"banks west to east {order}")
    checks.report("bank columns", not problems, "; ".join(problems) or "west to east " + " ".join(f"B{b}" for b in order))

    # Every macro's pin edge (left for R0, right for MY) must face open space.
    clearance = round(PIN_FACE_CLEARANCE_UM * design.units)
    blocked = []
    for name, box in boxes.items():
        if macros[name].orient == "FN":
            face = (box[2], box[1], box[2] + clearance, box[3])
        else:
            face = (box[0] - clearance, box[1], box[0], box[3])
        if any(overlaps(face, other) for other_name, other in boxes.items() if other_name != name):
            blocked.append(name)
    checks.report("macro pins face open space", not blocked,
                  f"{len(blocked)} macros with another within {PIN_FACE_CLEARANCE_UM:g} um of the pin edge"
                  + (f", first {blocked[0]}" if blocked else ""))
    return boxes


# KEEP-OUTS
def check_halos(checks, design, masters, boxes, settings):
    halo = [float(value) for value in settings.get("macro_halo", "").split()]
    if len(halo) != 2:
        checks.report("macro halo", False, "macro_halo is not set as two values")
        return
    checks.report("macro halo setting", min(halo) >= MIN_HALO_UM, f"{halo[0]:g} x {halo[1]:g} um, at least {MIN_HALO_UM:g}")
    dx, dy = (round(value * design.units) for value in halo)
    grown = [(box[0] - dx, box[1] - dy, box[2] + dx, box[3] + dy) for box in boxes.values()]
    intruders = []
    for component in design.components.values():
        master = masters[component.master]
        if not master.kind.startswith("CORE"):
            continue
        box = component_box(design, masters, component)
        if any(overlaps(box, keepout) for keepout in grown):
            intruders.append(component.name)
    checks.report("keep-outs", not intruders,
                  f"{len(intruders)} cells inside a macro halo" + (f", first {intruders[0]}" if intruders else ""))


# PINS
def pin_edge(design, pin):
    left, bottom, right, top = design.die
    distances = {"west": pin.x - left, "east": right - pin.x, "south": pin.y - bottom, "north": top - pin.y}
    return min(distances, key=distances.get)


def check_pins(checks, design):
    signal_pins = {name: pin for name, pin in design.pins.items() if name not in ("VDD", "VSS")}
    unplaced = [name for name, pin in signal_pins.items() if pin.status not in ("PLACED", "FIXED")]
    wrong_edge = []
    wrong_layer = []
    for name, pin in signal_pins.items():
        expected = next((edge for pattern, edge in PIN_EDGES if re.match(pattern, name)), None)
        if expected is None:
            wrong_edge.append(f"{name} has no planned edge")
            continue
        edge = pin_edge(design, pin)
        if edge != expected:
            wrong_edge.append(f"{name} on {edge}, planned {expected}")
        if pin.layer not in EDGE_LAYERS[expected]:
            wrong_layer.append(f"{name} on {pin.layer}")
    checks.report("pins placed", not unplaced, f"{len(signal_pins) - len(unplaced)} of {len(signal_pins)}")
    checks.report("pin sides", not wrong_edge, "; ".join(wrong_edge[:4]) or "dep W, prim N, alloc E, the rest S")
    checks.report("pin layers", not wrong_layer, "; ".join(wrong_layer[:4]) or "M4 on W and E, M5 on N and S")

    clock = signal_pins.get("clk")
    centre = (design.die[0] + design.die[2]) / 2
    if clock is None:
        checks.report("clock pin", False, "no clk port")
    else:
        offset = design.um(abs(clock.x - centre))
        checks.report("clock pin", pin_edge(design, clock) == "south" and offset <= CLOCK_PIN_FROM_CENTRE_UM,
                      f"clk {offset:.1f} um from the south centre")

    # Depth bits: each first-level pair of samples is one group of 48 alternating pins, and the
    # groups follow the tree's order along the edge.
    depth = []
    for name, pin in signal_pins.items():
        match = re.fullmatch(r"dep_data\[(\d+)\]", name)
        if match and int(match.group(1)) % 32 < 24:
            depth.append((pin.y, int(match.group(1)) // 32))
    depth.sort(reverse=True)
    samples = [sample for _, sample in depth]
    problems = []
    if len(samples) != 384:
        problems.append(f"{len(samples)} depth pins, expected 384")
    groups = [samples[i:i + 48] for i in range(0, len(samples), 48)]
    pairs = []
    for group in groups:
        pair = {sample // 2 for sample in group}
        alternating = all(group[i] != group[i + 1] for i in range(len(group) - 1))
        if len(pair) != 1 or not alternating:
            problems.append("a group of 48 depth pins is not one alternating sample pair")
            break
        pairs.append(pair.pop())
    if not problems and pairs not in (sorted(pairs), sorted(pairs, reverse=True)):
        problems.append(f"pairs along the edge {pairs}")
    checks.report("depth pin order", not problems, "; ".join(problems) or "pairs " + " ".join(map(str, pairs)))


# SCAN
def check_scan(checks, design, masters, head=None, end=None):
    pin_net = {}
    net_pins = {}
    for net, connections in design.nets.items():
        net_pins[net] = connections
        for instance, pin in connections:
            pin_net[(instance, pin)] = net

    def direction(instance, pin):
        if instance == "PIN":
            return "OUTPUT" if design.pins[pin].direction == "INPUT" else "INPUT"
        return masters[design.components[instance].master].pins.get(pin, "")

    def is_buffer(instance):
        master = masters[design.components[instance].master]
        return re.match(r"^(BUF|HB|INV)", master.name) and set(master.pins) >= {"A", "Y"}

    def loads(net, pin_name):
        # Scan loads on a net, seen through buffers and inverters that repair put on it.
        found, stack, seen = [], [net], set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in net_pins.get(current, []):
                if instance == "PIN" and design.pins[pin].direction == "OUTPUT":
                    found.append(("PIN", pin))
                elif instance != "PIN" and pin == pin_name and SCAN_FLOP.match(design.components[instance].master):
                    found.append((instance, pin))
                elif end and instance != "PIN" and (instance, pin) in end_pins:
                    found.append((instance, pin))
                elif instance != "PIN" and pin == "A" and is_buffer(instance):
                    stack.append(pin_net.get((instance, "Y")))
        return [item for item in found if item[0] != "PIN" or item[1].startswith("scan_out")]

    # A chain ends at its scan_out port, or where the level says (a unit's scan_in pin).
    end_pins = {end(chain): chain for chain in SCAN_CHAINS} if end else {}

    def clock_of(instance):
        net = pin_net.get((instance, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            drivers = [(i, p) for i, p in net_pins.get(net, []) if direction(i, p) == "OUTPUT"]
            if len(drivers) != 1:
                return None
            driver, pin = drivers[0]
            if driver == "PIN":
                return pin
            master = masters[design.components[driver].master]
            source = "CLK" if "CLK" in master.pins else "A"
            net = pin_net.get((driver, source))
        return None

    # Spare flops are tied off outside the chains until an ECO uses them.
    spares = {name for name, c in design.components.items() if SCAN_FLOP.match(c.master) and name.startswith(SPARE_PREFIX)}
    flops = {name for name, c in design.components.items() if SCAN_FLOP.match(c.master)} - spares
    plain = [name for name, c in design.components.items() if PLAIN_FLOP.match(c.master)]
    checks.report("no plain flops", not plain, f"{len(plain)} flops without scan" + (f", first {plain[0]}" if plain else ""))

    # A chain starts at its scan_in port, or where the level says (a unit's scan_out pin).
    chains = {}
    problems = []
    for chain in SCAN_CHAINS:
        net = head(chain, pin_net) if head else f"scan_in[{chain}]"
        if net not in net_pins:
            problems.append(f"no net at the head of chain {chain}")
            continue
        members = []
        current = loads(net, "SI")
        while True:
            if len(current) != 1:
                problems.append(f"chain {chain} branches or breaks after {len(members)} flops")
                break
            instance, pin = current[0]
            if instance == "PIN" or (instance, pin) in end_pins:
                expected = end(chain) if end else ("PIN", f"scan_out[{chain}]")
                if (instance, pin) != expected:
                    problems.append(f"chain {chain} ends at {instance}/{pin}")
                break
            if instance in members or len(members) > len(flops):
                problems.append(f"chain {chain} loops")
                break
            members.append(instance)
            current = loads(pin_net.get((instance, "QN")), "SI")
        chains[chain] = members
    on_chains = Counter(flop for members in chains.values() for flop in members)
    missing = flops - set(on_chains)
    twice = [flop for flop, count in on_chains.items() if count > 1]
    if missing:
        problems.append(f"{len(missing)} scan flops on no chain")
    if twice:
        problems.append(f"{len(twice)} flops on two chains")
    if spares & set(on_chains):
        problems.append(f"{len(spares & set(on_chains))} spare flops on a chain")
    checks.report("scan chains", not problems and len(chains) == len(SCAN_CHAINS),
                  "; ".join(problems[:4]) or f"{len(chains)} chains hold all {len(flops)} scan flops,"
                  f" and the {len(spares)} spare flops stay off them")

    crossing = []
    for chain, members in chains.items():
        clocks = Counter(clock_of(flop) for flop in members)
        if set(clocks) != {SCAN_CHAINS[chain]}:
            crossing.append(f"chain {chain} on {dict(clocks)}")
    checks.report("scan clocks", not crossing and bool(chains),
                  "; ".join(crossing[:3]) or "chains 0 to 14 on clk, 15 on hclk")

    for clock in sorted(set(SCAN_CHAINS.values())):
        lengths = [len(chains.get(chain, [])) for chain, name in SCAN_CHAINS.items() if name == clock]
        checks.report(f"scan balance {clock}", max(lengths) - min(lengths) <= SCAN_BALANCE and min(lengths) > 0,
                      f"lengths {min(lengths)} to {max(lengths)}")

    first_stages = [name for name in flops if SYNC_FIRST_STAGE.search(name)]
    tails = [members[-1] for members in chains.values() if members and SYNC_FIRST_STAGE.search(members[-1])]
    checks.report("scan tails", bool(first_stages) and not tails,
                  f"{len(first_stages)} synchronizer first stages found, {len(tails)} end a chain")


# LAYERS AND GRID
def check_layers(checks, design, settings, tech_layers, flow_files):
    above = sorted(design.layers_used - ALLOWED_LAYERS)
    checks.report("no shape above M7", not above, f"layers in the DEF: {' '.join(sorted(design.layers_used))}")
    extra = sorted(set(tech_layers) & {"V7", "M8", "V8", "M9", "V9", "Pad"})
    checks.report("technology top M7", not extra, f"technology layers above M7: {extra or 'none'}")

    problems = []
    for key in ("signal_layers", "clock_layers"):
        if key not in settings:
            problems.append(f"{key} not set")
            continue
        low, high = layer_range(settings[key])
        if low < SIGNAL_LAYERS[0] or high > SIGNAL_LAYERS[1]:
            problems.append(f"{key} {settings[key]}")
    for path in flow_files:
        for number, line in enumerate(Path(path).read_text().splitlines(), 1):
            if re.search(r"\b(M8|M9|V7|V8|Pad)\b", line.split("#")[0]):
                problems.append(f"{path}:{number} names a layer above M7")
    checks.report("routing layers", not problems, "; ".join(problems[:4]) or
                  f"signals {settings.get('signal_layers')}, clocks {settings.get('clock_layers')}")


def check_grid(checks, design, boxes, tech_pitch):
    core_left = min(row[0] for row in design.rows)
    core_bottom = min(row[1] for row in design.rows)
    core = (core_left, core_bottom, design.die[2] - core_left, design.die[3] - core_bottom)

    # Straps on M2 to M5 are allowed over macros only.
    stray = []
    for wire in design.special:
        if wire.via or wire.layer not in ("M2", "M3", "M4", "M5") or len(wire.points) != 2:
            continue
        (x0, y0), (x1, y1) = wire.points
        if abs(x1 - x0) + abs(y1 - y0) < STRAP_MIN_LENGTH_UM * design.units:
            continue
        # Special wires end flush at their points and spread half their width across.
        across_x = wire.width // 2 if x0 == x1 else 0
        across_y = wire.width // 2 if y0 == y1 else 0
        box = (min(x0, x1) - across_x, min(y0, y1) - across_y, max(x0, x1) + across_x, max(y0, y1) + across_y)
        reach = round(MACRO_STRAP_OVERHANG_UM * design.units)
        if not any(box[0] >= m[0] - reach and box[2] <= m[2] + reach and box[1] >= m[1] - reach and box[3] <= m[3] + reach
                   for m in boxes.values()):
            stray.append(f"{wire.net} {wire.layer}")
    checks.report("no straps on M2 to M5 outside macros", not stray, f"{len(stray)} found")

    for layer in sorted(STRAP_LAYERS):
        pitch, spacing, min_width = tech_pitch[layer]
        horizontal = layer == "M6"
        straps = []
        for wire in design.special:
            if wire.layer != layer or wire.via or len(wire.points) != 2 or wire.width < 2 * min_width:
                continue
            (x0, y0), (x1, y1) = wire.points
            if horizontal and y0 == y1:
                straps.append((y0, wire.width))
            elif not horizontal and x0 == x1:
                straps.append((x0, wire.width))
        low, high = (core[1], core[3]) if horizontal else (core[0], core[2])
        tracks = int((high - low) / pitch)
        blocked = set()
        for centre, width in set(straps):
            reach = width / 2 + spacing + min_width / 2
            first = int((centre - reach - low) / pitch)
            for track in range(max(first, 0), min(first + int(2 * reach / pitch) + 2, tracks)):
                if abs(low + track * pitch + pitch / 2 - centre) < reach:
                    blocked.add(track)
        share = 100 * len(blocked) / tracks if tracks else 100
        checks.report(f"grid share {layer}", bool(straps) and share <= TRACK_SHARE_PCT,
                      f"{share:.1f}% of {tracks} tracks under straps, limit {TRACK_SHARE_PCT:g}%")


def feed_edge_limit(settings):
    # The four-lane core sets the limit. Its feed columns are centred on the core and snapped to
    # a VDD strap, so its outer columns and rows stand as far in as that snap leaves them.
    side = float(settings["core_side"])
    strap_offset = float(settings["m7_strap_offset"])
    strap_pitch = float(settings["m7_strap_pitch"])
    spare = side - math.floor(side / FEED_PITCH_UM) * FEED_PITCH_UM
    places = [strap_offset + k * strap_pitch for k in range(int(spare / strap_pitch) + 1)]
    near = min((place for place in places if place <= spare), key=lambda place: abs(place - spare / 2))
    return max(near, spare - near), side


def check_feeds(checks, design, power_path, reference=None):
    path = Path(power_path)
    if not path.is_file():
        checks.report("feed points", False, f"{path} not found")
        return
    try:
        sources = tomllib.loads(path.read_text())["power"]["sources"]
    except (tomllib.TOMLDecodeError, KeyError) as error:
        checks.report("feed points", False, f"{path}: no power.sources ({error})")
        return
    straps = {}
    for wire in design.special:
        if wire.layer == "M7" and not wire.via and len(wire.points) == 2 and wire.points[0][0] == wire.points[1][0]:
            straps.setdefault(wire.net, []).append(wire)
    problems = []
    for net in ("VDD", "VSS"):
        points = sources.get(net, [])
        if not points:
            problems.append(f"no {net} feeds")
        for layer, x, y in points:
            px, py = round(x * design.units), round(y * design.units)
            if layer != "M7" or not any(abs(px - w.points[0][0]) * 2 <= w.width
                                        and min(w.points[0][1], w.points[1][1]) <= py <= max(w.points[0][1], w.points[1][1])
                                        for w in straps.get(net, [])):
                problems.append(f"{net} feed ({x}, {y}) on no {net} M7 strap")
        steps = sorted({round(x, 3) for _, x, _ in points})
        if any(abs(b - a - FEED_PITCH_UM) > 0.01 for a, b in zip(steps, steps[1:])):
            problems.append(f"{net} feeds not {FEED_PITCH_UM:g} um apart")
    if sources.get("VDD") and sources.get("VSS"):
        dx = sources["VSS"][0][1] - sources["VDD"][0][1]
        dy = sources["VSS"][0][2] - sources["VDD"][0][2]
        if abs(abs(dx) - FEED_OFFSET_UM) > 0.01 or min(abs(dy), abs(abs(dy) - FEED_OFFSET_UM)) > 0.01:
            problems.append(f"VSS offset ({dx:g}, {dy:g}) from VDD")
    checks.report("feed points", not problems, "; ".join(problems[:4]) or
                  f"{len(sources['VDD'])} VDD and {len(sources['VSS'])} VSS on M7 straps of their net")

    # The routed check holds the points to the straps alone; the edges are the floorplan's.
    if reference is not None:
        check_feed_edges(checks, design, sources, reference)


def check_feed_edges(checks, design, sources, reference):
    # Each net's feeds must fill a grid whose outer rows and columns stand no farther from the
    # core edge than the four-lane block's. VSS columns stand one offset further in.
    limit, reference_side = feed_edge_limit(reference)
    core_left = min(row[0] for row in design.rows)
    core_bottom = min(row[1] for row in design.rows)
    core = (core_left, core_bottom, design.die[2] - core_left, design.die[3] - core_bottom)
    tolerance = round(0.005 * design.units)
    problems = []
    distances = []
    for net, column_extra in (("VDD", 0.0), ("VSS", FEED_OFFSET_UM)):
        points = {(round(x * design.units), round(y * design.units)) for _, x, y in sources.get(net, [])}
        if not points:
            problems.append(f"no {net} feeds")
            continue
        columns = sorted({x for x, _ in points})
        rows = sorted({y for _, y in points})
        missing = len(columns) * len(rows) - len(points)
        if missing:
            problems.append(f"{net} grid lacks {missing} of {len(columns) * len(rows)} points")
        if any(abs(b - a - FEED_PITCH_UM * design.units) > tolerance for a, b in zip(rows, rows[1:])):
            problems.append(f"{net} rows not {FEED_PITCH_UM:g} um apart")

        edges = [
            ("west", "column", columns[0] - core[0], column_extra),
            ("east", "column", core[2] - columns[-1], column_extra),
            ("south", "row", rows[0] - core[1], 0.0),
            ("north", "row", core[3] - rows[-1], 0.0),
        ]
        for edge, line, distance, extra in edges:
            allowed = round((limit + extra) * design.units)
            if distance < 0:
                problems.append(f"{net} {edge} {line} outside the core")
            elif distance > allowed + tolerance:
                problems.append(f"{net} {edge} {line} {distance / design.units:.2f} um from the edge, "
                                f"limit {allowed / design.units:.2f}")
        distances.append(f"{net} " + " ".join(f"{edge[0].upper()} {distance / design.units:.2f}"
                                              for edge, _, distance, _ in edges))
    checks.report("feed edges", not problems, "; ".join(problems[:4]) or
                  f"{', '.join(distances)} um; limit {limit:.2f} um, VSS columns {limit + FEED_OFFSET_UM:.2f} um, "
                  f"from the {reference_side:g} um four-lane core")


# DUAL-UNIT CLUSTER
PAIR_UNITS = ("u_even", "u_odd")                         # south to north
PAIR_UNIT_MASTER = "hiz_cull"
PAIR_UNIT_FEEDS = "signoff/power.toml"                   # the units' own feed points


def pair_outline(checks, design, masters, settings):
    core = (
        min(row[0] for row in design.rows),
        min(row[1] for row in design.rows),
        design.die[2] - (min(row[0] for row in design.rows) - design.die[0]),
        design.die[3] - (min(row[1] for row in design.rows) - design.die[1]),
    )
    side = float(settings["unit_side"])
    width = float(settings["west_width"]) + side + float(settings["east_width"])
    height = float(settings["south_width"]) + float(settings["unit_pitch"]) + side + float(settings["north_width"])
    die = (design.um(design.die[2] - design.die[0]), design.um(design.die[3] - design.die[1]))
    checks.report("outline", abs(die[0] - width) < 0.001 and abs(die[1] - height) < 0.001,
                  f"die {die[0]:.2f} x {die[1]:.2f} um ({die[0] * die[1]:,.0f} um2), set {width:.2f} x {height:.2f}")
    area = sum(masters[c.master].width * masters[c.master].height for c in design.components.values()
               if masters[c.master].kind.startswith(("CORE", "BLOCK")))
    core_area = design.um(core[2] - core[0]) * design.um(core[3] - core[1])
    print(f"figure utilization_pct {100 * area / core_area:.1f} (cells, taps and units over the core)")
    return core


def pair_units(checks, design, masters, core):
    units = {name: c for name, c in design.components.items() if masters[c.master].kind.startswith("BLOCK")}
    checks.report("unit count", sorted(units) == sorted(PAIR_UNITS) and
                  all(c.master == PAIR_UNIT_MASTER for c in units.values()),
                  f"{len(units)} blocks: {' '.join(f'{n} ({c.master})' for n, c in sorted(units.items()))}")
    boxes = {name: component_box(design, masters, c) for name, c in units.items()}
    outside = [name for name, box in boxes.items()
               if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]]
    unfixed = [name for name, c in units.items() if c.status != "FIXED"]
    overlapping = [(a, b) for a in boxes for b in boxes if a < b and overlaps(boxes[a], boxes[b])]
    checks.report("units legal", not outside and not unfixed and not overlapping,
                  f"{len(outside)} outside the core, {len(unfixed)} not fixed, {len(overlapping)} overlaps")
    turned = [f"{name} {c.orient}" for name, c in units.items() if c.orient != "N"]
    checks.report("unit orientation", not turned, "; ".join(turned) or "both R0, the only orientation that the abstract allows")
    order = sorted((c.y for c in units.values()))
    stacked = [units[name].y for name in PAIR_UNITS if name in units] == order and \
        len({c.x for c in units.values()}) == 1
    checks.report("unit stack", stacked, "u_even south of u_odd, one above the other" if stacked else
                  " ".join(f"{n} ({design.um(c.x):g}, {design.um(c.y):g})" for n, c in sorted(units.items())))
    return units, boxes


def pair_feeds(checks, design, masters, settings, units, boxes, core, power_path):
    # The units keep their own signed-off feed points, so their origins lie a whole number of bump
    # pitches apart and every unit feed point, moved by its unit's origin, is a point of the pair.
    pitch = round(FEED_PITCH_UM * design.units)
    try:
        unit_sources = tomllib.loads(Path(PAIR_UNIT_FEEDS).read_text())["power"]["sources"]
        sources = tomllib.loads(Path(power_path).read_text())["power"]["sources"]
    except (OSError, tomllib.TOMLDecodeError, KeyError) as error:
        checks.report("unit offsets on the bump grid", False, f"feed files not read: {error}")
        return
    names = [name for name in PAIR_UNITS if name in units]
    first = units[names[0]]
    off = [f"{name} ({design.um(units[name].x - first.x):g}, {design.um(units[name].y - first.y):g}) um from {names[0]}"
           for name in names[1:] if (units[name].x - first.x) % pitch or (units[name].y - first.y) % pitch]
    points = {net: {(round(x * design.units), round(y * design.units)) for _, x, y in sources.get(net, [])}
              for net in ("VDD", "VSS")}
    missing = []
    for name in names:
        for net in ("VDD", "VSS"):
            for _, x, y in unit_sources.get(net, []):
                point = (units[name].x + round(x * design.units), units[name].y + round(y * design.units))
                if point not in points[net]:
                    missing.append(f"{name} {net} ({x:g}, {y:g})")
    checks.report("unit offsets on the bump grid", not off and not missing,
                  "; ".join(off + missing[:3]) or
                  f"offsets multiples of {FEED_PITCH_UM:g} um, all {sum(len(v) for v in unit_sources.values())} "
                  f"feed points of each unit among the pair's")

    # Every channel that holds cells (taps aside) holds feed points of both nets.
    even, odd = boxes.get("u_even"), boxes.get("u_odd")
    if not even or not odd:
        checks.report("feed points in every channel", False, "the units are missing")
        return
    channels = {
        "west": (core[0], core[1], even[0], core[3]),
        "east": (even[2], core[1], core[2], core[3]),
        "south": (even[0], core[1], even[2], even[1]),
        "middle": (even[0], even[3], even[2], odd[1]),
        "north": (odd[0], odd[3], odd[2], core[3]),
    }
    cells = Counter()
    for component in design.components.values():
        master = masters[component.master]
        if not master.kind.startswith("CORE") or "WELLTAP" in master.kind:
            continue
        box = component_box(design, masters, component)
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        for channel, area in channels.items():
            if area[0] <= centre[0] <= area[2] and area[1] <= centre[1] <= area[3]:
                cells[channel] += 1
                break
    problems = []
    figures = []
    for channel, area in channels.items():
        inside = {net: sum(1 for x, y in points[net] if area[0] < x < area[2] and area[1] < y < area[3])
                  for net in ("VDD", "VSS")}
        figures.append(f"{channel} {cells[channel]} cells {inside['VDD']}/{inside['VSS']}")
        if cells[channel] and not all(inside.values()):
            problems.append(f"{channel} holds {cells[channel]} cells and {inside['VDD']} VDD, {inside['VSS']} VSS feeds")
    checks.report("feed points in every channel", not problems,
                  "; ".join(problems) or "cells and VDD/VSS feeds: " + ", ".join(figures))

    # The grid fills the core: no lattice point is missing, and the outer rows and columns stand
    # between feed_edge_min and one pitch more inside the core.
    margin = round(float(settings["feed_edge_min"]) * design.units)
    tolerance = round(0.005 * design.units)
    problems = []
    for net in ("VDD", "VSS"):
        columns = sorted({x for x, _ in points[net]})
        rows = sorted({y for _, y in points[net]})
        if not columns:
            problems.append(f"no {net} feeds")
            continue
        if len(columns) * len(rows) != len(points[net]):
            problems.append(f"{net} lacks {len(columns) * len(rows) - len(points[net])} lattice points")
        for edge, distance in (("west", columns[0] - core[0]), ("east", core[2] - columns[-1]),
                               ("south", rows[0] - core[1]), ("north", core[3] - rows[-1])):
            if not margin - tolerance <= distance < margin + pitch:
                problems.append(f"{net} {edge} {design.um(distance):.2f} um inside the core, "
                                f"allowed {design.um(margin):g} to {design.um(margin + pitch):g}")
    checks.report("feed edges", not problems, "; ".join(problems[:4]) or
                  f"outer rows and columns {design.um(margin):g} to {design.um(margin + pitch):g} um inside the core")


# Each chain runs u_even, u_odd, then the pair's own flops to its scan_out port.
def pair_scan_head(chain, pin_net):
    return pin_net.get(("u_odd", f"scan_out[{chain}]"), f"u_odd/scan_out[{chain}]")


def tech_rules(path):
    text = Path(path).read_text()
    rules = {}
    for layer in STRAP_LAYERS:
        body = re.search(rf"^LAYER {layer}\n(.*?)^END {layer}", text, re.S | re.M)
        if not body:
            raise LayoutError(f"{path}: no layer {layer}")
        pitch = re.search(r"^\s*PITCH (\S+)", body.group(1), re.M)
        width = re.search(r"^\s*WIDTH (\S+) ;", body.group(1), re.M)
        wide = re.findall(r"^\s*WIDTH (\S+) (\S+) ;", body.group(1), re.M)
        if not pitch or not width or not wide:
            raise LayoutError(f"{path}: layer {layer} has no pitch, width or spacing table")
        units = 1000
        rules[layer] = (float(pitch.group(1)) * units, float(wide[-1][1]) * units, float(width.group(1)) * units)
    return rules


def main():
    parser = argparse.ArgumentParser(description="Hold the placed design and the flow settings to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--platform", required=True, help="the trimmed kit's platform folder")
    parser.add_argument("--settings", nargs="+", required=True, help="the level's setup.tcl, after any that it sources")
    parser.add_argument("--flow-files", nargs="+", required=True, help="flow scripts searched for layers above M7")
    parser.add_argument("--power", required=True, help="the sign-off file with power.sources")
    parser.add_argument("--pending", help="the project's list of open items")
    parser.add_argument("--level", required=True, help="the level whose pending rows apply")
    parser.add_argument("--rules", choices=("unit", "pair"), default="unit",
                        help="a unit's floorplan, or the dual-unit cluster's")
    parser.add_argument("--macro-lefs", nargs="+", default=[], help="the units' abstract, with --rules pair")
    args = parser.parse_args()

    try:
        checks = Checks(read_pending(args.pending), args.level)
    except LayoutError as error:
        print(f"FAIL check_floorplan could not run: {error}")
        print("0 passed, 1 failed")
        return 1
    try:
        design = read_def(args.def_path)
        platform = Path(args.platform)
        tech = platform / "lef" / "asap7_tech_1x_201209.lef"
        lefs = sorted(platform.glob("lef/asap7sc7p5t_28_*_1x_220121a.lef"))
        macro_lefs = [platform / "lef" / f"{name}.lef" for name in MACRO_COUNT]
        if args.rules == "pair":
            macro_lefs = [Path(path) for path in args.macro_lefs]
        masters = read_lef_masters(lefs + macro_lefs)
        unknown = {c.master for c in design.components.values()} - set(masters)
        if unknown:
            raise LayoutError(f"masters without a LEF: {sorted(unknown)[:5]}")
        if not design.rows:
            raise LayoutError("the DEF has no rows")
        settings = read_settings(args.settings)
        # Every level's settings start with the four-lane block's, which hold the feed reference.
        reference = read_settings(args.settings[:1])
        rules = tech_rules(tech)

        if args.rules == "pair":
            core = pair_outline(checks, design, masters, settings)
            units, boxes = pair_units(checks, design, masters, core)
            check_halos(checks, design, masters, boxes, settings)
            check_pins(checks, design)
            check_scan(checks, design, masters, pair_scan_head)
            check_layers(checks, design, settings, lef_layers(tech), args.flow_files)
            check_grid(checks, design, boxes, rules)
            check_feeds(checks, design, args.power)
            pair_feeds(checks, design, masters, settings, units, boxes, core, args.power)
        else:
            core = check_outline(checks, design, masters)
            boxes = check_macros(checks, design, masters, core)
            check_halos(checks, design, masters, boxes, settings)
            check_pins(checks, design)
            check_scan(checks, design, masters)
            check_layers(checks, design, settings, lef_layers(tech), args.flow_files)
            check_grid(checks, design, boxes, rules)
            check_feeds(checks, design, args.power, reference)
    except (LayoutError, OSError, ValueError, KeyError) as error:
        print(f"FAIL check_floorplan could not run: {error}")
        print(f"{checks.passed} passed, {checks.failed + 1} failed")
        return 1
    print(f"{checks.passed} passed, {checks.failed} failed")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
