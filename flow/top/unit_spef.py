import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "pair"))
from stitch_spef import Spef, SpefError, plain, split_pin  # noqa: E402

# A top that holds the pair one level down reads the unit's SPEF under u_pair/u_even and the
# pair's joined SPEF under u_pair. The timer then adds both annotations of a unit port wire, so
# the unit's copy for each instance leaves out every port net that the joined file carries.


def joined_pins(pair, instance):
    pins = set()
    for net in pair.nets:
        for kind, node, _ in net.connections:
            owner, pin = split_pin(node)
            if kind == "*I" and owner == instance:
                pins.add(plain(pin))
    return pins


def main():
    parser = argparse.ArgumentParser(description="Write the unit's SPEF for one instance without the port nets that the pair's joined SPEF carries.")
    parser.add_argument("--pair", required=True, help="the pair's SPEF, whose nets name the unit pins")
    parser.add_argument("--unit", required=True, help="the unit's SPEF")
    parser.add_argument("--instance", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        pair = Spef(args.pair)
        unit = Spef(args.unit)
    except (SpefError, OSError, ValueError) as error:
        print(f"FAIL unit parasitics: {error}")
        return 1
    pins = joined_pins(pair, args.instance)
    if not pins:
        print(f"FAIL unit parasitics: no pair net in {args.pair} reaches a pin of {args.instance}")
        return 1

    # PORT NETS
    port_of = {}
    for net in unit.nets:
        ports = [plain(node) for kind, node, _ in net.connections if kind == "*P"]
        if ports:
            port_of[net.line] = ports[0]
    dropped = {line for line, port in port_of.items() if port in pins}
    unwired = sorted(pins - set(port_of.values()))

    # COPY
    # The file is copied line by line, so that names and numbers stay as extracted.
    kept = 0
    skipping = False
    with open(args.unit) as source, open(args.out, "w") as out:
        for number, line in enumerate(source, 1):
            if line.startswith("*D_NET"):
                skipping = number in dropped
                kept += not skipping
            if not skipping:
                out.write(line)
            elif line.startswith("*END"):
                skipping = False
    print(f"unit parasitics: {len(dropped)} port nets of {args.instance} left to the pair's joined nets,"
          f" {len(port_of) - len(dropped)} port nets on no pair net kept, {kept} nets in {args.out}")
    for pin in unwired[:5]:
        print(f"  no wire inside the unit at {args.instance}/{pin}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
