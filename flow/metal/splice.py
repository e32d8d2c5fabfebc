#!/usr/bin/env python3
import argparse
import re
import sys

TERMINAL = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
VIA_AT_POINT = re.compile(r"\)\s+([A-Za-z_]\S*?)\s*;?\s*$")


def read_lines(path):
    # Latin-1 and no newline translation keep every byte as it was.
    with open(path, encoding="latin-1", newline="") as handle:
        return handle.readlines()


def section(lines, name):
    start = next((i for i, line in enumerate(lines) if line.startswith(name + " ")), None)
    end = next((i for i, line in enumerate(lines) if line.startswith("END " + name)), None)
    return start, end


def net_entries(lines, path):
    start, end = section(lines, "NETS")
    if start is None or end is None:
        sys.exit(f"splice: {path} has no NETS section")
    entries = {}
    i = start + 1
    while i < end:
        if not lines[i].lstrip().startswith("- "):
            sys.exit(f"splice: {path} line {i + 1} does not start a net")
        first = i
        while not lines[i].rstrip().endswith(";"):
            i += 1
        entries[lines[first].split()[1]] = (first, i + 1)
        i += 1
    return start, end, entries


def via_names(lines):
    start, end = section(lines, "VIAS")
    if start is None:
        return set()
    return {line.split()[1] for line in lines[start + 1:end] if line.lstrip().startswith("- ")}


def terminals(text):
    return sorted(TERMINAL.findall(text.split("+", 1)[0]))


parser = argparse.ArgumentParser()
parser.add_argument("--edited", required=True, help="DEF after the edit, changed nets without wires")
parser.add_argument("--routed", required=True, help="DEF written by the routing session")
parser.add_argument("--nets", required=True, help="changed nets, one a line")
parser.add_argument("--base", required=True, help="the released DEF that the change was made on")
parser.add_argument("--out", required=True)
args = parser.parse_args()

with open(args.nets) as handle:
    changed = [line.strip() for line in handle if line.strip()]
edited = read_lines(args.edited)
routed = read_lines(args.routed)
edited_start, edited_end, edited_nets = net_entries(edited, args.edited)
_, _, routed_nets = net_entries(routed, args.routed)

# ROUTED ENTRIES
# Changed nets take only the library's vias. The grid's generated M1 to M2 via ends its M2 2 nm
# past the cut, which breaks V1.S.3 beside another V1 in the deck but not in the router's rules.
block_vias = via_names(edited) | via_names(routed)
faults = []
replacement = {}
for name in changed:
    if name not in edited_nets or name not in routed_nets:
        where = "edited" if name not in edited_nets else "routed"
        faults.append(f"{name}: not in the {where} DEF")
        continue
    old = "".join(edited[slice(*edited_nets[name])])
    new = routed[slice(*routed_nets[name])]
    if terminals(old) != terminals("".join(new)):
        faults.append(f"{name}: terminals differ between the edited and the routed DEF")
    if len(terminals(old)) > 1 and "+ ROUTED" not in "".join(new):
        faults.append(f"{name}: no wiring")
    vias = {match.group(1) for line in new for match in [VIA_AT_POINT.search(line)] if match}
    for via in sorted(vias & block_vias):
        faults.append(f"{name}: via {via} is not one of the library's")
    replacement[edited_nets[name][0]] = (edited_nets[name][1], new)
if faults:
    sys.exit("\n".join("splice: " + fault for fault in faults))

# PATCHED DEF
output = []
i = 0
while i < len(edited):
    if i in replacement:
        end, new = replacement[i]
        output.extend(new)
        i = end
    else:
        output.append(edited[i])
        i += 1
with open(args.out, "w", encoding="latin-1", newline="") as handle:
    handle.writelines(output)

# HELD TEXT
# The output is read back: every other net and every line outside the nets must be exactly the
# edited DEF's.
patched = read_lines(args.out)
patched_start, patched_end, patched_nets = net_entries(patched, args.out)
if set(patched_nets) != set(edited_nets):
    faults.append("the output does not hold the edited DEF's nets")
if patched[:patched_start + 1] != edited[:edited_start + 1] or patched[patched_end:] != edited[edited_end:]:
    faults.append("text outside the nets differs from the edited DEF")
held = 0
for name, (first, last) in patched_nets.items():
    if name in changed:
        continue
    if name not in edited_nets or patched[first:last] != edited[slice(*edited_nets[name])]:
        faults.append(f"{name}: held net differs from the edited DEF")
    held += 1
if faults:
    sys.exit("\n".join("splice: " + fault for fault in faults))

# AGAINST THE BASE
# The same holds against the released DEF: its text outside the nets, but for the count of nets,
# and every net that the change leaves alone.
base = read_lines(args.base)
base_start, base_end, base_nets = net_entries(base, args.base)
if patched[:patched_start] != base[:base_start] or patched[patched_end:] != base[base_end:]:
    faults.append("text outside the nets differs from the base DEF")
for name, (first, last) in base_nets.items():
    if name in changed:
        continue
    if name not in patched_nets or patched[slice(*patched_nets[name])] != base[first:last]:
        faults.append(f"{name}: differs from the base DEF")
new_nets = sorted(set(patched_nets) - set(base_nets))
unlisted = [name for name in new_nets if name not in changed]
if unlisted:
    faults.append(f"nets not in the base and not changed: {', '.join(unlisted[:10])}")
if faults:
    sys.exit("\n".join("splice: " + fault for fault in faults[:20]))

lines = sum(len(new) for _, new in replacement.values())
print(f"splice: {len(changed)} changed nets replaced ({lines} lines), {len(new_nets)} of them new, {held} held nets"
      f" identical to the edited and the base DEF, {len(patched)} lines written to {args.out}")
