#!/usr/bin/env python3

import argparse
import os
import re
import shutil
import sys
from pathlib import Path

TOP_METAL = "M7"
NAMED_REMOVED = ["V7", "M8", "V8", "M9"]
KEPT = [f"M{n}" for n in range(1, 8)] + [f"V{n}" for n in range(1, 7)]

TECH_LEF = "lef/asap7_tech_1x_201209.lef"
SET_RC = "setRC.tcl"
RCX_RULES = "rcx_patterns.rules"
TRACKS = "openRoad/make_tracks.tcl"
KLAYOUT_TECH = "KLayout/asap7.lyt"
STAMP = "trim_stack.txt"


class TrimError(Exception):
    pass


def read(path):
    if not path.is_file():
        raise TrimError(f"{path} not found: is $FLOW_HOME the installed flow?")
    return path.read_text().split("\n")


def words(line):
    return line.split("#", 1)[0].split()


# TECHNOLOGY LEF

def lef_blocks(lines):
    """Top-level statements as (kind, name, first, last) line ranges; single lines outside blocks are skipped."""
    blocks, index = [], 0
    while index < len(lines):
        tokens = words(lines[index])
        if tokens and tokens[0] in ("LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE") and len(tokens) >= 2 and tokens[-1] != ";":
            name, end = tokens[1], index + 1
            while end < len(lines) and words(lines[end])[:2] != ["END", name]:
                end += 1
            if end == len(lines):
                raise TrimError(f"{tokens[0]} {name} at line {index + 1} has no END")
            blocks.append((tokens[0], name, index, end))
            index = end
        elif tokens and tokens[0] in ("UNITS", "PROPERTYDEFINITIONS") and len(tokens) == 1:
            end = index + 1
            while end < len(lines) and words(lines[end])[:2] != ["END", tokens[0]]:
                end += 1
            index = end
        index += 1
    return blocks


def layer_stack(lines):
    """Routing and cut layers in the order of the file."""
    stack = []
    for kind, name, first, last in lef_blocks(lines):
        if kind != "LAYER":
            continue
        types = [words(line)[1] for line in lines[first:last] if words(line)[:1] == ["TYPE"]]
        if types and types[0] in ("ROUTING", "CUT"):
            stack.append((name, types[0]))
    return stack


def removed_layers(stack):
    names = [name for name, _ in stack]
    missing = [name for name in [TOP_METAL] + NAMED_REMOVED + KEPT if name not in names]
    if missing:
        raise TrimError(f"technology LEF lacks {', '.join(missing)}: not the stack this part is cut from")
    above = names[names.index(TOP_METAL) + 1:]
    if above[:len(NAMED_REMOVED)] != NAMED_REMOVED:
        raise TrimError(f"layers above {TOP_METAL} run {' '.join(above)}, expected {' '.join(NAMED_REMOVED)} first")
    return above


def trim_tech_lef(lines, removed):
    drop = set()
    for kind, name, first, last in lef_blocks(lines):
        used = {words(line)[1] for line in lines[first + 1:last] if words(line)[:1] == ["LAYER"] and len(words(line)) > 1}
        if kind == "LAYER" and name in removed or kind in ("VIA", "VIARULE", "NONDEFAULTRULE") and used & removed:
            drop.update(range(first, last + 1))
    return [line for number, line in enumerate(lines) if number not in drop]


# RC SETTINGS AND TRACKS

def trim_by_layer_option(lines, removed):
    """Drop Tcl lines whose -layer, -via or first word names a removed layer."""
    kept = []
    for line in lines:
        tokens = words(line)
        named = {tokens[at + 1] for at, token in enumerate(tokens[:-1]) if token in ("-layer", "-via")}
        if tokens[:1] == ["make_tracks"] and len(tokens) > 1:
            named.add(tokens[1])
        if not named & removed:
            kept.append(line)
    return kept


# EXTRACTION RULES

def trim_rcx_rules(lines, metals_kept, metals_in_kit):
    """Sections are 'Metal N KIND' tables; their entries name further metals (UNDER 8, OVER 1 UNDER 9)."""
    counts = [line for line in lines if line.startswith("LayerCount")]
    if len(counts) != 1 or counts[0].split()[1:] != [str(metals_in_kit)]:
        raise TrimError(f"extraction rules give {counts or 'no LayerCount'}, the technology LEF has {metals_in_kit} routing layers")
    kept, keep = [], True
    for line in lines:
        if line.startswith("LayerCount"):
            kept.append(f"LayerCount {metals_kept}")
            continue
        if line.startswith("Metal "):
            numbers = [int(token) for token in line.split()[1:] if token.isdigit()]
            keep = all(number <= metals_kept for number in numbers)
        elif line.startswith("END DensityModel"):
            keep = True
        if keep:
            kept.append(line)
    return kept


# KLAYOUT TECHNOLOGY

def trim_klayout(lines, removed):
    kept = []
    for line in lines:
        if re.search(r"<(connection|symbols)>", line):
            if set(re.findall(r"[A-Za-z0-9]+", line.split(">", 1)[1].split("=")[0])) & removed:
                continue
        if "<layer-map>" in line:
            entries = re.findall(r"'([^']*)'", line)
            dropped = [entry for entry in entries if entry.split(":")[0].strip().split(".")[0] in removed]
            for entry in dropped:
                line = line.replace(f"'{entry}';", "", 1) if f"'{entry}';" in line else line.replace(f";'{entry}'", "", 1)
        kept.append(line)
    return kept


# CELL AND MACRO LEFS

def check_cell_lefs(kit, removed):
    """Cells and macros must stay at or below the top metal; a pin or obstruction above it stops the build."""
    lefs = sorted(path for path in (kit / "lef").glob("*.lef") if path.name != Path(TECH_LEF).name)
    pattern = re.compile(r"^\s*LAYER\s+(\S+)\s*;")
    for path in lefs:
        for number, line in enumerate(read(path), 1):
            found = pattern.match(line)
            if found and found[1] in removed:
                raise TrimError(f"{path}:{number} has geometry on {found[1]}; trim or replace this view")
    return lefs


# OUTPUT

def same_line(name, line, original):
    """A layer map may lose entries; any other line is the kit's as it stands."""
    if name == KLAYOUT_TECH and "<layer-map>" in line and "<layer-map>" in original:
        entries, before = re.findall(r"'([^']*)'", line), re.findall(r"'([^']*)'", original)
        frame = re.sub(r"layer_map\(.*\)", "", line) == re.sub(r"layer_map\(.*\)", "", original)
        return frame and entries == [entry for entry in before if entry in entries]
    return line == original


def check_output(name, lines, source, removed):
    """The written file names no removed layer, and its lines are the kit's, in the kit's order, with nothing added."""
    pattern = re.compile(r"\b(" + "|".join(map(re.escape, sorted(removed))) + r")\b")
    for number, line in enumerate(lines, 1):
        if name == RCX_RULES:
            hit = re.match(r"Metal .*\b(" + "|".join(str(n) for n in range(8, 20)) + r")\b", line)
        else:
            hit = pattern.search(line)
        if hit:
            raise TrimError(f"{name}:{number} still names {hit[1]}")
    at = 0
    for line in lines:
        if name == RCX_RULES and line.startswith("LayerCount"):
            continue
        while at < len(source) and not same_line(name, line, source[at]):
            at += 1
        if at == len(source):
            raise TrimError(f"{name}: line '{line[:60]}' is not a line of the kit's file")
        at += 1
    if len(lines) >= len(source):
        raise TrimError(f"{name}: nothing was removed")


def link_tree(kit, out, written):
    """Link every kit file that is not rewritten; folders that hold a rewritten file are made, the rest linked whole."""
    parents = {Path(name).parent for name in written} - {Path(".")}
    for entry in sorted(kit.iterdir()):
        relative = entry.relative_to(kit)
        if relative in parents:
            (out / relative).mkdir()
            for inner in sorted(entry.iterdir()):
                if str(inner.relative_to(kit)) not in written:
                    (out / inner.relative_to(kit)).symlink_to(inner)
        elif str(relative) not in written:
            (out / relative).symlink_to(entry)


def build(kit, out):
    kit = kit.resolve()
    if not kit.is_dir():
        raise TrimError(f"platform folder {kit} not found")

    tech = read(kit / TECH_LEF)
    stack = layer_stack(tech)
    removed = set(removed_layers(stack))
    metals_in_kit = sum(1 for _, kind in stack if kind == "ROUTING")
    metals_kept = metals_in_kit - sum(1 for name, kind in stack if kind == "ROUTING" and name in removed)
    cells = check_cell_lefs(kit, removed)

    sources = {name: read(kit / name) for name in (TECH_LEF, SET_RC, RCX_RULES, TRACKS, KLAYOUT_TECH)}
    written = {
        TECH_LEF: trim_tech_lef(sources[TECH_LEF], removed),
        SET_RC: trim_by_layer_option(sources[SET_RC], removed),
        RCX_RULES: trim_rcx_rules(sources[RCX_RULES], metals_kept, metals_in_kit),
        TRACKS: trim_by_layer_option(sources[TRACKS], removed),
        KLAYOUT_TECH: trim_klayout(sources[KLAYOUT_TECH], removed),
    }
    for name, lines in written.items():
        check_output(name, lines, sources[name], removed)
    left = {name for name, _ in layer_stack(written[TECH_LEF])}
    if left & removed or set(KEPT) - left:
        raise TrimError(f"trimmed technology LEF holds {' '.join(sorted(left))}")

    staging = out.with_name(out.name + ".partial")
    shutil.rmtree(staging, ignore_errors=True)
    staging.mkdir(parents=True)
    link_tree(kit, staging, written)
    for name, lines in written.items():
        (staging / name).write_text("\n".join(lines))
    summary = [
        f"kit {kit}",
        f"removed layers {' '.join(name for name, _ in stack if name in removed)}",
        f"kept layers {' '.join(name for name, _ in stack if name not in removed)}",
        f"cell and macro LEFs checked {len(cells)}, none above {TOP_METAL}",
    ] + [f"{name} {len(sources[name])} lines in, {len(lines)} out" for name, lines in written.items()]
    (staging / STAMP).write_text("\n".join(summary) + "\n")
    shutil.rmtree(out, ignore_errors=True)
    os.replace(staging, out)
    return summary


def main():
    parser = argparse.ArgumentParser(description="Write the ASAP7 platform without V7, M8, V8, M9 and the layers above.")
    parser.add_argument("--kit", type=Path, default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    try:
        for line in build(args.kit, args.out):
            print(f"trim_stack: {line}")
    except TrimError as error:
        print(f"trim_stack: error: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
