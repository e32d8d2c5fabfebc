#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys
from pathlib import Path


def fail(message):
    print(f"FAIL netlist: {message}")
    return 1


def main():
    parser = argparse.ArgumentParser(description="Split the hand-off netlist of a level of hardened units into its own "
                                     "module, for the proof, and the unit's, which must be the netlist that the unit's "
                                     "hand-off proved.")
    parser.add_argument("--view", required=True, help="the level's netlist view, its own module first")
    parser.add_argument("--design", required=True)
    parser.add_argument("--unit", required=True, help="the unit's module")
    parser.add_argument("--unit-proof", required=True, help="the result of the unit's own netlist check")
    parser.add_argument("--own", required=True, help="where the level's own module is written")
    args = parser.parse_args()

    try:
        text = Path(args.view).read_bytes()
        proof = Path(args.unit_proof).read_text()
    except OSError as error:
        return fail(f"cannot read: {error}")

    # MODULES
    # The unit's module must follow the level's and end the file, so that it stands byte for
    # byte as the unit's hand-off wrote it.
    starts = [(match.start(), match.group(1).decode()) for match in re.finditer(rb"^module\s+(\S+)\s*\(", text, re.M)]
    names = [name for _, name in starts]
    if names != [args.design, args.unit]:
        return fail(f"{args.view} defines the modules {', '.join(names) or 'none'}, not {args.design} and then {args.unit}")
    own, unit = text[:starts[1][0]], text[starts[1][0]:]
    instances = re.findall(rb"^\s*" + re.escape(args.unit.encode()) + rb"\s+(\S+)\s*\(", own, re.M)
    if not instances:
        return fail(f"{args.design} has no instance of {args.unit}")

    # THE UNIT'S PROOF
    found = re.search(r"^PASS netlist: \S+ \(sha256 ([0-9a-f]{16})\)", proof, re.M)
    if not found:
        return fail(f"{args.unit_proof} holds no passed proof of the unit's netlist")
    digest = hashlib.sha256(unit).hexdigest()[:16]
    if digest != found.group(1):
        return fail(f"module {args.unit} has sha256 {digest}, and the unit's proved netlist {found.group(1)} "
                    f"({args.unit_proof})")

    Path(args.own).write_bytes(own)
    print(f"netlist: {args.design} with {len(instances)} instances of {args.unit} ({', '.join(i.decode() for i in instances)}), "
          f"{len(own):,} bytes, in {args.own}")
    print(f"netlist: module {args.unit}, {len(unit):,} bytes, sha256 {digest}, is the netlist proved in {args.unit_proof}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
