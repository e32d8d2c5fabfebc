#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

SUPPLY_USES = {"POWER", "GROUND"}

# dbu around each place of signal metal on the top layer
METAL_MARGIN = 200

# DEF orientations, applied before the offset
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class AbstractError(Exception):
    pass


def statements(lines):
    words = []
    for line in lines:
        for word in line.replace(";", " ; ").split():
            if word != ";":
                words.append(word)
            elif words:
                yield words
                words = []
    if words:
        raise AbstractError(f"statement without its semicolon: {' '.join(words[:8])}")


def read_def(path, top_layer=None, tech=None):
    design = {"units": None, "die": None, "name": None, "pins": [], "special": {}, "vias": {}, "metal": []}
    section, body = None, []
    with open(path) as stream:
        for line in stream:
            head = line.split()
            if not head:
                continue
            if section:
                if head[0] == "END" and head[1:2] == [section]:
                    if section == "NETS":
                        top_layer_metal(design, statements(body), top_layer, tech)
                        break
                    parse = {"PINS": parse_pins, "SPECIALNETS": parse_special, "VIAS": parse_vias}[section]
                    parse(design, statements(body))
                    section, body = None, []
                else:
                    body.append(line)
                continue
            if head[0] == "DESIGN":
                design["name"] = head[1]
            elif head[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                design["units"] = int(head[3])
            elif head[0] == "DIEAREA":
                numbers = [int(word) for word in head if re.fullmatch(r"-?\d+", word)]
                if len(numbers) != 4:
                    raise AbstractError("DIEAREA is not a rectangle")
                design["die"] = tuple(numbers)
            elif head[0] in ("PINS", "SPECIALNETS", "VIAS"):
                section = head[0]
            elif head[0] == "NETS":
                if top_layer is None:
                    break
                section = "NETS"
    for key in ("name", "units", "die"):
        if design[key] is None:
            raise AbstractError(f"{path} has no {key.upper() if key != 'name' else 'DESIGN'} line")
    if not design["pins"]:
        raise AbstractError(f"{path} has no PINS")
    return design


def point(words, at, last):
    end = words.index(")", at)
    values = words[at + 1:end]
    x = last[0] if values[0] == "*" else int(values[0])
    y = last[1] if values[1] == "*" else int(values[1])
    return (x, y), end + 1


def parse_pins(design, pin_statements):
    for words in pin_statements:
        pin = {"name": words[1], "net": None, "direction": None, "use": "SIGNAL", "ports": []}
        port = None
        at = 2
        while at < len(words):
            word = words[at]
            if word != "+":
                raise AbstractError(f"pin {pin['name']}: unexpected '{word}'")
            key = words[at + 1]
            at += 2
            if key in ("NET", "DIRECTION", "USE"):
                pin[key.lower()] = words[at]
                at += 1
            elif key == "SPECIAL":
                pass
            elif key == "PORT":
                port = {"shapes": [], "place": None}
                pin["ports"].append(port)
            elif key == "LAYER":
                if port is None:
                    port = {"shapes": [], "place": None}
                    pin["ports"].append(port)
                layer = words[at]
                at += 1
                while words[at] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    at += 2
                low, at = point(words, at, (0, 0))
                high, at = point(words, at, low)
                port["shapes"].append((layer, (*low, *high)))
            elif key in ("PLACED", "FIXED", "COVER"):
                if port is None:
                    raise AbstractError(f"pin {pin['name']} is placed before it has a shape")
                place, at = point(words, at, (0, 0))
                port["place"] = (*place, words[at])
                at += 1
            else:
                raise AbstractError(f"pin {pin['name']}: '+ {key}' is not read")
        for port in pin["ports"]:
            if port["place"] is None:
                raise AbstractError(f"pin {pin['name']} is not placed")
        design["pins"].append(pin)


def parse_special(design, net_statements):
    for words in net_statements:
        wires = design["special"].setdefault(words[1], [])
        at = 2
        while at < len(words) and words[at] not in ("+", "NEW"):
            at += 1
        wire = None
        while at < len(words):
            word = words[at]
            if word in ("ROUTED", "FIXED", "COVER", "SHIELD") and words[at - 1] == "+" or word == "NEW":
                if word == "SHIELD":
                    at += 1
                wire = {"layer": words[at + 1], "width": int(words[at + 2]), "points": []}
                wires.append(wire)
                at += 3
            elif word == "+" and words[at + 1] in ("SHAPE", "STYLE", "MASK", "USE", "SOURCE", "WEIGHT",
                                                      "ORIGINAL", "PATTERN", "ESTCAP", "VOLTAGE"):
                at += 3
            elif word == "+" and words[at + 1] in ("RECT", "POLYGON"):
                raise AbstractError(f"special net {words[1]}: '+ {words[at + 1]}' is not read")
            elif word == "+":
                at += 1
            elif word == "(" and wire is not None:
                last = wire["points"][-1] if wire["points"] else (0, 0)
                place, at = point(words, at, last)
                if words[at - 2] not in (str(place[1]), "*"):
                    raise AbstractError(f"special net {words[1]}: a wire end with an extension is not read")
                wire["points"].append(place)
            else:
                at += 1


def parse_vias(design, via_statements):
    for words in via_statements:
        if "LAYERS" in words:
            at = words.index("LAYERS")
            design["vias"][words[1]] = set(words[at + 1:at + 4])
        else:
            design["vias"][words[1]] = {words[at + 1] for at, word in enumerate(words) if word in ("RECT", "POLYGON")}


# Only the places of the regular nets' metal on the top layer are kept, each widened by a margin
# that covers any wire's half width, end extension or via pad. The check holds the openings to the
# exact shapes.
def top_layer_metal(design, net_statements, top_layer, tech):
    margin = tech["margin"]
    vias = {**tech["vias"], **design["vias"]}
    found = design["metal"]
    for words in net_statements:
        layer, last, at = None, None, 2
        while at < len(words):
            word = words[at]
            if word in ("ROUTED", "FIXED", "COVER", "NEW") and (word == "NEW" or words[at - 1] == "+"):
                layer, last = words[at + 1], None
                at += 2
            elif word == "+":
                at += 1 if words[at + 1] in ("ROUTED", "FIXED", "COVER") else 3
            elif layer is None or word in ("TAPER", "VIRTUAL"):
                at += 1
            elif word in ("MASK", "TAPERRULE"):
                at += 2
            elif word == "RECT":
                end = words.index(")", at)
                x0, y0, x1, y1 = map(int, words[at + 2:end])
                if layer == top_layer:
                    found.append((last[0] + min(x0, x1) - margin, last[1] + min(y0, y1) - margin,
                                  last[0] + max(x0, x1) + margin, last[1] + max(y0, y1) + margin))
                at = end + 1
            elif word == "(":
                place, at = point(words, at, last or (0, 0))
                if layer == top_layer:
                    start = last or place
                    found.append((min(start[0], place[0]) - margin, min(start[1], place[1]) - margin,
                                  max(start[0], place[0]) + margin, max(start[1], place[1]) + margin))
                last = place
            elif word in vias:
                metals = sorted((name for name in vias[word] if name in tech["order"]), key=tech["order"].get)
                if top_layer in metals:
                    found.append((last[0] - margin, last[1] - margin, last[0] + margin, last[1] + margin))
                others = [name for name in metals if name != layer]
                layer = others[0] if others else layer
                at += 1
            else:
                at += 1


def read_tech(path, top_layer):
    text = Path(path).read_text()
    layers = re.findall(r"(?ms)^LAYER (\S+)\s*\n(.*?)^END \1\s*$", text)
    routing = [name for name, body in layers if re.search(r"\bTYPE ROUTING\b", body)]
    implants = [name for name, body in layers if re.search(r"\bTYPE IMPLANT\b", body)]
    if top_layer not in routing:
        raise AbstractError(f"{path} has no routing layer {top_layer}")
    body = dict(layers)[top_layer]
    spacings = [float(value) for value in re.findall(r"^\s*SPACING\s+([\d.]+)\s*;", body, re.M)]
    table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH([^;]*);", body)
    if table:
        rows = re.split(r"\bWIDTH\b", table.group(1))[1:]
        spacings += [float(value) for row in rows for value in row.split()[1:]]
    if not spacings:
        raise AbstractError(f"{path} gives {top_layer} no spacing")
    vias = {}
    for name, via_body in re.findall(r"(?ms)^VIA (\S+)[^\n]*\n(.*?)^END \1\s*$", text):
        vias[name] = set(re.findall(r"^\s*LAYER (\S+)", via_body, re.M))
    tech = {"order": {name: level for level, name in enumerate(routing)}, "vias": vias}
    return routing[:routing.index(top_layer) + 1], implants, max(spacings), tech


def placed(rect, place):
    x, y, orient = place
    turn = ORIENTATIONS[orient]
    corners = [turn(rect[0], rect[1]), turn(rect[2], rect[3])]
    xs, ys = [corner[0] + x for corner in corners], [corner[1] + y for corner in corners]
    return (min(xs), min(ys), max(xs), max(ys))


def straps(design, layer):
    found = {}
    supplies = [pin["net"] for pin in design["pins"] if pin["use"] in SUPPLY_USES]
    for net in supplies:
        for wire in design["special"].get(net, []):
            if wire["layer"] != layer or len(wire["points"]) < 2:
                continue
            half = wire["width"] // 2
            for (x0, y0), (x1, y1) in zip(wire["points"], wire["points"][1:]):
                if x0 != x1 and y0 != y1:
                    raise AbstractError(f"{net} has a diagonal wire on {layer}")
                if x0 == x1:
                    rect = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
                else:
                    rect = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
                found.setdefault(net, []).append(rect)
    return found


# Each opening runs on from its strap to the die's edge, so that the pair's own wires can reach the
# strap from a channel. Where the unit routes a signal on the top layer beyond the strap's end, the
# opening stops at that end, widened by the gap like its sides.
def openings(strap_rects, gap, width, height, metal):
    found = []
    for rects in strap_rects.values():
        for x0, y0, x1, y1 in rects:
            left, right = max(0, x0 - gap), min(width, x1 + gap)
            bottom, top = max(0, y0 - gap), min(height, y1 + gap)
            if not any(rect[0] < right and rect[2] > left and rect[1] < y0 and rect[3] > 0 for rect in metal):
                bottom = 0
            if not any(rect[0] < right and rect[2] > left and rect[3] > y1 and rect[1] < height for rect in metal):
                top = height
            found.append((left, bottom, right, top))
    return found


def top_obstructions(opened, width, height):
    xs = sorted({0, width, *(value for rect in opened for value in (rect[0], rect[2]))})
    found = []
    for left, right in zip(xs, xs[1:]):
        spans = sorted((rect[1], rect[3]) for rect in opened if rect[0] <= left and rect[2] >= right)
        bottom = 0
        for low, high in spans + [(height, height)]:
            if low > bottom:
                found.append((left, bottom, right, low))
            bottom = max(bottom, high)
    return found


def microns(value, units):
    text = f"{value / units:.4f}".rstrip("0").rstrip(".")
    return "0" if text in ("", "-0") else text


def write_lef(design, routing, implants, opened, strap_rects, out):
    units = design["units"]
    x0, y0, x1, y1 = design["die"]
    if (x0, y0) != (0, 0):
        raise AbstractError("the die does not start at the origin")
    top = routing[-1]

    def rect_line(rect, indent):
        return f"{indent}RECT  {' '.join(microns(value, units) for value in rect)} ;"

    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "UNITS",
             f"    DATABASE MICRONS {units} ;", "END UNITS", "",
             f"MACRO {design['name']}", f"  FOREIGN {design['name']} 0 0 ;", "  CLASS BLOCK ;",
             f"  SIZE {microns(x1, units)} BY {microns(y1, units)} ;"]

    # PINS
    for pin in design["pins"]:
        lines += [f"  PIN {pin['name']}", f"    DIRECTION {pin['direction']} ;", f"    USE {pin['use']} ;"]
        if pin["use"] in SUPPLY_USES:
            rects = strap_rects.get(pin["net"])
            if not rects:
                raise AbstractError(f"{pin['net']} has no strap on {top}")
            lines += ["    PORT", f"      LAYER {top} ;"] + [rect_line(rect, "        ") for rect in rects] + ["    END"]
        else:
            for port in pin["ports"]:
                lines.append("    PORT")
                for layer, rect in port["shapes"]:
                    lines += [f"      LAYER {layer} ;", rect_line(placed(rect, port["place"]), "        ")]
                lines.append("    END")
        lines.append(f"  END {pin['name']}")

    # OBSTRUCTIONS
    whole = (0, 0, x1, y1)
    lines.append("  OBS")
    for layer in implants + routing[:-1]:
        lines += [f"    LAYER {layer} ;", rect_line(whole, "     ")]
    lines.append(f"    LAYER {top} ;")
    lines += [rect_line(rect, "     ") for rect in top_obstructions(opened, x1, y1)]
    lines += ["  END", f"END {design['name']}", "END LIBRARY", ""]
    Path(out).write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="pair level's abstract of the unit from its final DEF")
    parser.add_argument("--def", dest="def_file", required=True, help="the unit's final DEF")
    parser.add_argument("--tech-lef", required=True, help="the kit's technology LEF")
    parser.add_argument("--top-layer", default="M7")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        routing, implants, spacing, tech = read_tech(args.tech_lef, args.top_layer)
        tech["margin"] = METAL_MARGIN
        design = read_def(args.def_file, args.top_layer, tech)
        gap = round(spacing * design["units"])
        strap_rects = straps(design, args.top_layer)
        opened = openings(strap_rects, gap, design["die"][2], design["die"][3], design["metal"])
        write_lef(design, routing, implants, opened, strap_rects, args.out)
    except (AbstractError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"unit_abstract: {error}", file=sys.stderr)
        return 1
    count = sum(len(rects) for rects in strap_rects.values())
    ends = [sum(1 for rect in opened if rect[1] == 0), sum(1 for rect in opened if rect[3] == design["die"][3])]
    print(f"unit_abstract: {args.out}, {len(design['pins'])} pins, {count} {args.top_layer} straps open with "
          f"{microns(gap, design['units'])} um on each side, {ends[0]} of them to the south edge and {ends[1]} to the north")
    return 0

if __name__ == "__main__":
    sys.exit(main())
