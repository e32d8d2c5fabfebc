#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
BUFFERS = re.compile(r"^(BUF|HB|INV)")


class CheckError(Exception):
    pass


def read_netlist(path):
    loads = {}
    instances = {}
    for master, name, body in INSTANCE.findall(Path(path).read_text()):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = dict(PIN.findall(body))
        name = name.lstrip("\\")
        instances[name] = (master, pins)
        for pin, net in pins.items():
            if pin not in ("Y", "QN"):
                loads.setdefault(net, []).append((name, pin))
    return instances, loads


# The next stage of a chain is the one scan flop whose SI the QN reaches, directly or through
# buffers, inverters and delay cells, which repair may share with functional loads.
def next_flop(net, instances, loads):
    found = []
    nets = [net]
    for _ in range(16):
        following = []
        for current in nets:
            for name, pin in loads.get(current, []):
                if pin == "SI":
                    found.append(name)
                elif pin == "A" and BUFFERS.match(instances[name][0]):
                    following.append(instances[name][1]["Y"])
        nets = following
        if found or not nets:
            break
    return found[0] if len(found) == 1 else None


def read_stitched(path):
    lines = Path(path).read_text().strip().split("\n")
    header = lines[0].split("\t")
    if header[:3] != ["spare", "clock", "chain"]:
        raise CheckError(f"{path}: no scan link header")
    stitched = {}
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != len(header):
            raise CheckError(f"{path}: unparsed line {line!r}")
        stitched[fields[0]] = fields[2]
    return stitched


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a changed netlist from the base's first flops.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="the base's chain table (chain, clock, length, first, last)")
    parser.add_argument("--spares", required=True, help="the spare flops stitched in, with their chains")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        lines = Path(args.chains).read_text().strip().split("\n")
        if lines[0].split("\t") != ["chain", "clock", "length", "first", "last"]:
            raise CheckError(f"{args.chains}: no chain table header")
        stitched = read_stitched(args.spares)
        instances, loads = read_netlist(args.netlist)
        rows = [lines[0]]
        found = {}
        for line in lines[1:]:
            chain, clock, length, first, last = line.split("\t")
            name = first.replace("\\", "")
            if name not in instances:
                raise CheckError(f"chain {chain}: no first flop {first}")
            count = 1
            while True:
                following = next_flop(instances[name][1].get("QN"), instances, loads)
                if following is None:
                    break
                name = following
                count += 1
                if name in stitched:
                    found[name] = chain
                if count > 100000:
                    raise CheckError(f"chain {chain} does not end")
            added = sum(1 for spare in stitched.values() if spare == chain)
            if count != int(length) + added:
                raise CheckError(f"chain {chain}: {count} flops traced, {length} in the base and {added} stitched")
            if count != int(length):
                print(f"scan chains: chain {chain} {length} -> {count} flops")
            rows.append("\t".join([chain, clock, str(count), first, name.replace("[", "\\[").replace("]", "\\]")]))
        for spare, chain in stitched.items():
            if found.get(spare) != chain:
                raise CheckError(f"{spare} is not on chain {chain}")
    except (CheckError, OSError, ValueError) as error:
        print(f"scan chains: {error}")
        return 1
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(rows) + "\n")
    print(f"scan chains: {len(rows) - 1} chains written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
