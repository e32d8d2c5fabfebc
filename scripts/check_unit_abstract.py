#!/usr/bin/env python3
import argparse
import bisect
import re
import sys
from collections import defaultdict
from pathlib import Path

ORIENTATIONS = {
    "N": lambda x, y: (x, y), "R0": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y), "R180": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "R90": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x), "R270": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "MY": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y), "MX": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "MXR90": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x), "MYR90": lambda x, y: (-y, -x),
}


class CheckError(Exception):
    pass


# LEF

def read_tech(path, units):
    text = Path(path).read_text()
    layers = {}
    for name, body in re.findall(r"(?ms)^LAYER (\S+)\s*\n(.*?)^END \1\s*$", text):
        kind = re.search(r"^\s*TYPE (\w+)", body, re.M)
        width = re.search(r"^\s*WIDTH ([\d.]+)", body, re.M)
        spacings = [float(value) for value in re.findall(r"^\s*SPACING\s+([\d.]+)\s*;", body, re.M)]
        table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH([^;]*);", body)
        if table:
            spacings += [float(value) for row in re.split(r"\bWIDTH\b", table.group(1))[1:] for value in row.split()[1:]]
        layers[name] = {"type": kind.group(1) if kind else "", "order": len(layers),
                        "width": round(float(width.group(1)) * units) if width else 0,
                        "spacing": round(max(spacings) * units) if spacings else 0}
    vias = {}
    for name, body in re.findall(r"(?ms)^VIA (\S+)[^\n]*\n(.*?)^END \1\s*$", text):
        shapes, layer = [], None
        for line in body.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, box([round(float(value) * units) for value in words[1:5]])))
        vias[name] = shapes
    return layers, vias


def box(values):
    x0, y0, x1, y1 = values
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def read_abstract(path, units):
    text = Path(path).read_text()
    macros = re.findall(r"(?ms)^MACRO (\S+)\s*\n(.*?)^END \1\s*$", text)
    if len(macros) != 1:
        raise CheckError(f"{path} holds {len(macros)} macros, not one")
    name, body = macros[0]
    macro = {"name": name, "pins": {}, "obstructions": defaultdict(list), "layers": set()}
    for key in ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE"):
        found = re.search(rf"^\s*{key} ([^;]*);", body, re.M)
        macro[key.lower()] = " ".join(found.group(1).split()) if found else ""
    for pin_name, pin_body in re.findall(r"(?ms)^\s*PIN (\S+)\s*\n(.*?)^\s*END \1\s*$", body):
        direction = re.search(r"DIRECTION (\w+)", pin_body)
        use = re.search(r"\bUSE (\w+)", pin_body)
        macro["pins"][pin_name] = {"direction": direction.group(1) if direction else "",
                                   "use": use.group(1) if use else "SIGNAL",
                                   "shapes": shapes_of(pin_body, units, macro["layers"])}
    obstruction = re.search(r"(?ms)^\s*OBS\s*\n(.*?)^\s*END\s*$", body)
    if obstruction:
        for layer, rect in shapes_of(obstruction.group(1), units, macro["layers"]):
            macro["obstructions"][layer].append(rect)
    return macro


def shapes_of(body, units, layers):
    shapes, layer = [], None
    for line in body.splitlines():
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
            layers.add(layer)
        elif words[:1] in (["POLYGON"], ["PATH"], ["VIA"]):
            raise CheckError(f"{words[0]} in an abstract is not read")
        elif words[:1] == ["RECT"]:
            values = [word for word in words[1:] if word != "MASK"]
            shapes.append((layer, box([round(float(value) * units) for value in values[-4:]])))
    return shapes


# DEF

def statements(stream, section):
    words = []
    for line in stream:
        if line.startswith(f"END {section}"):
            if words:
                raise CheckError(f"{section} ends inside a statement")
            return
        for word in line.replace(";", " ; ").split():
            if word != ";":
                words.append(word)
            elif words:
                yield words
                words = []
    raise CheckError(f"the DEF ends inside {section}")


def point(words, at, last):
    end = words.index(")", at)
    values = words[at + 1:end]
    x = last[0] if values[0] == "*" else int(values[0])
    y = last[1] if values[1] == "*" else int(values[1])
    extension = int(values[2]) if len(values) > 2 else None
    return (x, y), extension, end + 1


def generated_via(name, words):
    values, at = {}, 0
    while at < len(words):
        if words[at] == "+":
            key = words[at + 1]
            count = {"VIARULE": 1, "CUTSIZE": 2, "LAYERS": 3, "CUTSPACING": 2, "ENCLOSURE": 4, "ROWCOL": 2,
                     "ORIGIN": 2, "OFFSET": 4, "PATTERN": 1}.get(key)
            if count is None:
                raise CheckError(f"via {name}: '+ {key}' is not read")
            values[key] = words[at + 2:at + 2 + count]
            at += 2 + count
        else:
            at += 1
    if "PATTERN" in values:
        raise CheckError(f"via {name}: a cut pattern is not read")
    cut_x, cut_y = map(int, values["CUTSIZE"])
    space_x, space_y = map(int, values["CUTSPACING"])
    rows, columns = map(int, values.get("ROWCOL", ["1", "1"]))
    bottom_x, bottom_y, top_x, top_y = map(int, values["ENCLOSURE"])
    origin_x, origin_y = map(int, values.get("ORIGIN", ["0", "0"]))
    offsets = list(map(int, values.get("OFFSET", ["0", "0", "0", "0"])))
    bottom, cut, top = values["LAYERS"]
    half_x = (columns * cut_x + (columns - 1) * space_x) // 2
    half_y = (rows * cut_y + (rows - 1) * space_y) // 2

    def around(extra_x, extra_y, shift_x, shift_y):
        return (origin_x + shift_x - half_x - extra_x, origin_y + shift_y - half_y - extra_y,
                origin_x + shift_x + half_x + extra_x, origin_y + shift_y + half_y + extra_y)

    return [(bottom, around(bottom_x, bottom_y, offsets[0], offsets[1])),
            (cut, around(0, 0, 0, 0)),
            (top, around(top_x, top_y, offsets[2], offsets[3]))]


def read_def(path, tech_layers, tech_vias):
    design = {"die": None, "units": None, "pins": {}, "shapes": [], "straps": {}}
    vias = dict(tech_vias)
    rules = {}
    with open(path) as stream:
        for line in stream:
            head = line.split()
            if not head:
                continue
            if head[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                design["units"] = int(head[3])
            elif head[0] == "DIEAREA":
                numbers = [int(word) for word in head if re.fullmatch(r"-?\d+", word)]
                if len(numbers) != 4:
                    raise CheckError("DIEAREA is not a rectangle")
                design["die"] = box(numbers)
            elif head[0] == "VIAS":
                for words in statements(stream, "VIAS"):
                    if "RECT" in words or "POLYGON" in words:
                        if "POLYGON" in words:
                            raise CheckError(f"via {words[1]}: polygons are not read")
                        shapes = []
                        for at, word in enumerate(words):
                            if word == "RECT":
                                low, _, after = point(words, at + 2, (0, 0))
                                high, _, _ = point(words, after, low)
                                shapes.append((words[at + 1], box((*low, *high))))
                        vias[words[1]] = shapes
                    else:
                        vias[words[1]] = generated_via(words[1], words[2:])
            elif head[0] == "NONDEFAULTRULES":
                for words in statements(stream, "NONDEFAULTRULES"):
                    widths = {}
                    for at, word in enumerate(words):
                        if word == "LAYER" and words[at + 2] == "WIDTH":
                            widths[words[at + 1]] = int(words[at + 3])
                    rules[words[1]] = widths
            elif head[0] == "PINS":
                for words in statements(stream, "PINS"):
                    read_pin(design, words)
            elif head[0] in ("SPECIALNETS", "NETS"):
                special = head[0] == "SPECIALNETS"
                for words in statements(stream, head[0]):
                    read_net(design, words, special, tech_layers, vias, rules)
    if design["die"] is None or design["units"] is None:
        raise CheckError(f"{path} has no DIEAREA or UNITS")
    return design


def read_pin(design, words):
    name, net, ports, port, at = words[1], words[1], [], None, 2
    while at < len(words):
        if words[at] != "+":
            raise CheckError(f"pin {name}: unexpected '{words[at]}'")
        key = words[at + 1]
        at += 2
        if key == "NET":
            net = words[at]
            at += 1
        elif key in ("DIRECTION", "USE"):
            at += 1
        elif key == "SPECIAL":
            pass
        elif key == "PORT":
            port = {"shapes": [], "place": None}
            ports.append(port)
        elif key == "LAYER":
            if port is None:
                port = {"shapes": [], "place": None}
                ports.append(port)
            layer = words[at]
            at += 1
            while words[at] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                at += 2
            low, _, at = point(words, at, (0, 0))
            high, _, at = point(words, at, low)
            port["shapes"].append((layer, box((*low, *high))))
        elif key in ("PLACED", "FIXED", "COVER"):
            if port is None:
                raise CheckError(f"pin {name} is placed before it has a shape")
            place, _, at = point(words, at, (0, 0))
            port["place"] = (*place, words[at])
            at += 1
        else:
            raise CheckError(f"pin {name}: '+ {key}' is not read")
    shapes = []
    for port in ports:
        if port["place"] is None:
            raise CheckError(f"pin {name} is not placed")
        x, y, orient = port["place"]
        for layer, rect in port["shapes"]:
            corners = [ORIENTATIONS[orient](rect[0], rect[1]), ORIENTATIONS[orient](rect[2], rect[3])]
            shapes.append((layer, box((corners[0][0] + x, corners[0][1] + y, corners[1][0] + x, corners[1][1] + y))))
    design["pins"][name] = (net, shapes)


def read_net(design, words, special, tech_layers, vias, rules):
    net = words[1]
    rule = None
    for at, word in enumerate(words[:-1]):
        if word == "NONDEFAULTRULE" and words[at - 1] == "+":
            rule = words[at + 1]
    if rule is not None and rule not in rules:
        raise CheckError(f"net {net} uses the unknown rule {rule}")
    shapes = design["shapes"]
    at = 2
    while at < len(words) and not (words[at] == "+" and words[at + 1] in ("ROUTED", "FIXED", "COVER", "SHIELD", "NOSHIELD")):
        at += 1
    layer, width, last, taper = None, 0, None, False
    while at < len(words):
        word = words[at]
        if word == "+" and words[at + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD") or word == "NEW":
            at += 1 if word == "NEW" else 2
            if word == "+" and words[at - 1] == "SHIELD":
                at += 1
            layer, last, taper = words[at], None, False
            if layer not in tech_layers:
                raise CheckError(f"net {net} is wired on {layer}, which the technology LEF lacks")
            at += 1
            if special:
                width = int(words[at])
                at += 1
            else:
                width = tech_layers[layer]["width"]
                if rule and layer in rules[rule]:
                    width = rules[rule][layer]
        elif word == "+" and words[at + 1] in ("SHIELD",):
            at += 3
        elif word == "+" and words[at + 1] in ("SHAPE", "STYLE", "MASK", "USE", "SOURCE", "WEIGHT", "ORIGINAL",
                                               "PATTERN", "ESTCAP", "NONDEFAULTRULE", "VOLTAGE", "FIXEDBUMP", "FREQUENCY"):
            at += 3
        elif word == "+" and words[at + 1] in ("RECT", "POLYGON", "VIA"):
            raise CheckError(f"net {net}: '+ {words[at + 1]}' is not read")
        elif word == "+":
            at += 1
        elif layer is None:
            at += 1
        elif word in ("TAPER",):
            taper = True
            width = tech_layers[layer]["width"]
            at += 1
        elif word == "TAPERRULE":
            raise CheckError(f"net {net}: TAPERRULE is not read")
        elif word == "MASK":
            at += 2
        elif word == "VIRTUAL":
            last, _, at = point(words, at + 1, last or (0, 0))
        elif word == "RECT":
            end = words.index(")", at)
            x0, y0, x1, y1 = map(int, words[at + 2:end])
            shapes.append((net, layer, box((last[0] + x0, last[1] + y0, last[0] + x1, last[1] + y1))))
            at = end + 1
        elif word == "(":
            place, extension, at = point(words, at, last or (0, 0))
            if last is not None and width:
                shapes.append((net, layer, segment(last, place, width, extension, special)))
                if special:
                    design["straps"].setdefault((net, layer), []).append(shapes[-1][2])
            elif last is None and extension and width:
                shapes.append((net, layer, segment(place, place, width, extension, special)))
            last = place
        else:
            if word not in vias:
                raise CheckError(f"net {net}: unknown via or word '{word}'")
            orient = "N"
            if at + 1 < len(words) and words[at + 1] in ORIENTATIONS:
                orient = words[at + 1]
                at += 1
            turn = ORIENTATIONS[orient]
            for via_layer, rect in vias[word]:
                corners = [turn(rect[0], rect[1]), turn(rect[2], rect[3])]
                shapes.append((net, via_layer, box((corners[0][0] + last[0], corners[0][1] + last[1],
                                                    corners[1][0] + last[0], corners[1][1] + last[1]))))
            at += 1
            if not special:
                layer = other_layer(vias[word], layer, tech_layers)
                width = tech_layers[layer]["width"]
                if rule and not taper and layer in rules[rule]:
                    width = rules[rule][layer]


def other_layer(via_shapes, layer, tech_layers):
    metals = sorted({name for name, _ in via_shapes if tech_layers[name]["type"] == "ROUTING"},
                    key=lambda name: tech_layers[name]["order"])
    others = [name for name in metals if name != layer]
    return others[0] if others else layer


def segment(start, end, width, extension, special):
    # Regular wires go on half their width beyond each point, special wires stop at theirs.
    half = width // 2
    reach = extension if extension is not None else (0 if special else half)
    (x0, y0), (x1, y1) = sorted([start, end])
    if x0 == x1:
        return (x0 - half, y0 - reach, x1 + half, y1 + reach)
    if y0 == y1:
        return (x0 - reach, y0 - half, x1 + reach, y1 + half)
    raise CheckError(f"a diagonal wire from {start} to {end} is not read")


# GEOMETRY

def covered(rect, rects):
    inside = [other for other in rects if other[0] < rect[2] and other[2] > rect[0] and other[1] < rect[3] and other[3] > rect[1]]
    if any(other[0] <= rect[0] and other[1] <= rect[1] and other[2] >= rect[2] and other[3] >= rect[3] for other in inside):
        return True
    if rect[0] == rect[2] or rect[1] == rect[3]:
        return False
    xs = sorted({rect[0], rect[2], *(value for other in inside for value in (other[0], other[2]) if rect[0] < value < rect[2])})
    ys = sorted({rect[1], rect[3], *(value for other in inside for value in (other[1], other[3]) if rect[1] < value < rect[3])})
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            if not any(other[0] <= x0 and other[2] >= x1 and other[1] <= y0 and other[3] >= y1 for other in inside):
                return False
    return True


class Index:

    def __init__(self, rects):
        self.rects = sorted(rects)
        self.lefts = [rect[0] for rect in self.rects]
        self.widest = max((rect[2] - rect[0] for rect in self.rects), default=0)

    def near(self, rect):
        low = bisect.bisect_left(self.lefts, rect[0] - self.widest)
        high = bisect.bisect_right(self.lefts, rect[2])
        return [other for other in self.rects[low:high] if other[2] >= rect[0] and other[1] <= rect[3] and other[3] >= rect[1]]


def microns(value, units):
    return f"{value / units:g}"


def where(layer, rect, units):
    return f"{layer} ({microns(rect[0], units)}, {microns(rect[1], units)}) to ({microns(rect[2], units)}, {microns(rect[3], units)})"


# CHECKS

def check(args):
    faults, notes = [], []
    tech_units = 1000
    tech_layers, tech_vias = read_tech(args.tech_lef, tech_units)
    if args.top_layer not in tech_layers or tech_layers[args.top_layer]["type"] != "ROUTING":
        raise CheckError(f"{args.tech_lef} has no routing layer {args.top_layer}")
    top_order = tech_layers[args.top_layer]["order"]
    metals = [name for name, layer in tech_layers.items() if layer["type"] == "ROUTING" and layer["order"] <= top_order]
    abstract = read_abstract(args.abstract, tech_units)
    released = read_abstract(args.released, tech_units)

    # HEADER
    for key in ("name", "class", "foreign", "origin", "size", "symmetry", "site"):
        if abstract[key] != released[key]:
            faults.append(f"{key} is '{abstract[key]}', the released abstract's '{released[key]}'")

    # SIGNAL PINS
    supplies = {name for name, pin in released["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    ours = {name for name, pin in abstract["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    if ours != supplies:
        faults.append(f"supply pins are {sorted(ours)}, the released abstract's {sorted(supplies)}")
    signals = set(released["pins"]) - supplies
    missing = sorted(signals - set(abstract["pins"]))
    extra = sorted(set(abstract["pins"]) - signals - ours)
    if missing:
        faults.append(f"{len(missing)} signal pins of the released abstract are missing: {', '.join(missing[:5])}")
    if extra:
        faults.append(f"{len(extra)} pins are not in the released abstract: {', '.join(extra[:5])}")
    differing = [name for name in sorted(signals & set(abstract["pins"]))
                 if (abstract["pins"][name]["direction"], abstract["pins"][name]["use"], sorted(abstract["pins"][name]["shapes"]))
                 != (released["pins"][name]["direction"], released["pins"][name]["use"], sorted(released["pins"][name]["shapes"]))]
    if differing:
        faults.append(f"{len(differing)} signal pins differ from the released abstract: {', '.join(differing[:5])}")

    # LAYERS
    above = sorted(layer for layer in abstract["layers"]
                   if layer not in tech_layers or (tech_layers[layer]["type"] in ("ROUTING", "CUT") and tech_layers[layer]["order"] > top_order))
    if above:
        faults.append(f"shapes above {args.top_layer} or on unknown layers: {', '.join(above)}")

    # LAYOUT
    design = read_def(args.def_file, tech_layers, tech_vias)
    units = design["units"]
    if units != tech_units:
        raise CheckError(f"the DEF has {units} units to the micron, the check reads {tech_units}")
    die = design["die"]
    if abstract["size"] != f"{microns(die[2] - die[0], units)} BY {microns(die[3] - die[1], units)}" or die[:2] != (0, 0):
        faults.append(f"size {abstract['size']} is not the DEF's die {where('', die, units).strip()}")

    # SUPPLY PINS AGAINST THE STRAPS
    straps = {}
    for name in sorted(ours):
        pin_shapes = abstract["pins"][name]["shapes"]
        wrong_layer = [layer for layer, _ in pin_shapes if layer != args.top_layer]
        if wrong_layer:
            faults.append(f"{name} has shapes on {', '.join(sorted(set(wrong_layer)))}, not only on {args.top_layer}")
        pinned = {rect for layer, rect in pin_shapes if layer == args.top_layer}
        drawn = set(design["straps"].get((name, args.top_layer), []))
        if not drawn:
            faults.append(f"the DEF has no {args.top_layer} strap of {name}")
        for rect in sorted(pinned - drawn):
            faults.append(f"{name} pin {where(args.top_layer, rect, units)} is no strap of the DEF")
        for rect in sorted(drawn - pinned):
            faults.append(f"{name} strap {where(args.top_layer, rect, units)} has no pin")
        _, def_shapes = design["pins"].get(name, (None, []))
        if {rect for layer, rect in def_shapes if layer == args.top_layer} != drawn:
            notes.append(f"the DEF's own {name} pin shapes are not its straps")
        straps[name] = drawn

    # OBSTRUCTIONS
    for layer in metals[:-1]:
        if not covered(die, abstract["obstructions"].get(layer, [])):
            faults.append(f"{layer} is not obstructed over the whole unit")
    top_obstructions = abstract["obstructions"].get(args.top_layer, [])
    gap = tech_layers[args.top_layer]["spacing"]
    # A strap's opening may run on to the die's edge, since the exact shapes below keep the unit's
    # own metal out of it.
    columns = [(max(die[0], rect[0] - gap), die[1], min(die[2], rect[2] + gap), die[3]) for rects in straps.values() for rect in rects]
    xs = sorted({die[0], die[2], *(value for rect in columns for value in (rect[0], rect[2]))})
    for x0, x1 in zip(xs, xs[1:]):
        cell = (x0, die[1], x1, die[3])
        if not any(covered(cell, [column]) for column in columns) and not covered(cell, top_obstructions):
            faults.append(f"{args.top_layer} is not closed within {where(args.top_layer, cell, units)}, away from every strap")
    ends = [0, 0]
    for rects in straps.values():
        for rect in rects:
            ends[0] += not any(other[0] < rect[2] + gap and other[2] > rect[0] - gap and other[1] < rect[1] for other in top_obstructions)
            ends[1] += not any(other[0] < rect[2] + gap and other[2] > rect[0] - gap and other[3] > rect[3] for other in top_obstructions)
    for net, rects in straps.items():
        for rect in rects:
            near = [other for other in top_obstructions
                    if other[0] < rect[2] + gap and other[2] > rect[0] - gap and other[1] < rect[3] + gap and other[3] > rect[1] - gap]
            if near:
                faults.append(f"{args.top_layer} obstruction {where(args.top_layer, near[0], units)} is within "
                              f"{microns(gap, units)} um of the {net} strap at x {microns((rect[0] + rect[2]) // 2, units)}")

    # EVERY SHAPE OF THE LAYOUT
    pin_nets = {}
    for name, pin in abstract["pins"].items():
        net = design["pins"].get(name, (name, []))[0]
        for layer, rect in pin["shapes"]:
            pin_nets.setdefault((net, layer), []).append(rect)
    blocked = {layer: Index(rects) for layer, rects in abstract["obstructions"].items()}
    own = {key: Index(rects) for key, rects in pin_nets.items()}
    empty = Index([])
    counts, outside, skipped_cuts = defaultdict(int), [], 0
    pin_shapes = [(net, layer, rect) for net, shapes in design["pins"].values() for layer, rect in shapes]
    for net, layer, rect in design["shapes"] + pin_shapes:
        kind = tech_layers[layer]["type"]
        if tech_layers[layer]["order"] > top_order and kind in ("ROUTING", "CUT"):
            outside.append(f"net {net} has a shape on {layer}, above {args.top_layer}")
            continue
        if kind != "ROUTING":
            skipped_cuts += 1
            continue
        counts[layer] += 1
        candidates = blocked.get(layer, empty).near(rect) + own.get((net, layer), empty).near(rect)
        if not covered(rect, candidates):
            outside.append(f"net {net} {where(layer, rect, units)} lies in no obstruction and no pin of its net")
    if outside:
        faults.append(f"{len(outside)} shapes of the layout are not covered: " + "; ".join(outside[:5]))
    notes.append("layout shapes judged: " + ", ".join(f"{layer} {counts[layer]}" for layer in metals)
                 + f"; {skipped_cuts} cut shapes are not judged")
    notes.append(f"{args.top_layer} straps: " + ", ".join(f"{net} {len(rects)}" for net, rects in sorted(straps.items()))
                 + f", open with {microns(gap, units)} um on each side, {ends[0]} of them to the south edge and {ends[1]} to the north")
    return faults, notes


def main():
    parser = argparse.ArgumentParser(description="pair level's abstract of the unit against its layout and released abstract")
    parser.add_argument("--abstract", required=True, help="the pair level's abstract of the unit")
    parser.add_argument("--released", required=True, help="the unit's released abstract")
    parser.add_argument("--def", dest="def_file", required=True, help="the unit's final DEF")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--top-layer", default="M7")
    args = parser.parse_args()
    name = "unit abstract"
    try:
        faults, notes = check(args)
    except (CheckError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL {name}: cannot check {args.abstract}: {error}")
        return 1
    for note in notes:
        print(f"{name}: {note}")
    for fault in faults:
        print(f"{name}: {fault}")
    if faults:
        print(f"FAIL {name}: {args.abstract} has {len(faults)} faults against {args.def_file} and {args.released}")
        return 1
    print(f"PASS {name}: {args.abstract} agrees with {args.def_file} and {args.released}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
