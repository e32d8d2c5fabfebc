import argparse
import re
import sys

SHARED = ("clk", "hclk", "rst_n", "hresetn")
DECLARATION = re.compile(r"^\s*(input|output|inout)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([A-Za-z_][\w$]*)\s*;")


def block_ports(path, design):
    ports = []
    inside = False
    with open(path) as netlist:
        for line in netlist:
            if not inside:
                inside = re.match(rf"^\s*module\s+{re.escape(design)}\b", line) is not None
                continue
            match = DECLARATION.match(line)
            if match:
                direction, width, msb, lsb, name = match.groups()
                ports.append((name, direction, width and (int(msb), int(lsb))))
            elif re.match(r"^\s*(wire|endmodule|[A-Za-z_][\w$]*\s+[\\A-Za-z_])", line) and ports:
                break
    return ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="the block's netlist")
    parser.add_argument("--design", default="hiz_cull")
    parser.add_argument("--top", default="hiz_cull_pair")
    parser.add_argument("--copies", nargs="+", default=["even", "odd"])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    ports = block_ports(args.netlist, args.design)
    names = {name for name, _, _ in ports}
    missing = [name for name in SHARED if name not in names]
    if not ports or missing:
        sys.exit(f"pair netlist: no module {args.design} with ports {', '.join(missing or SHARED)} in {args.netlist}")

    top_ports = [(name, direction, width) for name, direction, width in ports if name in SHARED]
    for copy in args.copies:
        top_ports += [(f"{copy}_{name}", direction, width) for name, direction, width in ports if name not in SHARED]

    lines = [f"module {args.top} ("]
    lines += [f"  {name}," for name, _, _ in top_ports[:-1]] + [f"  {top_ports[-1][0]});"]
    for name, direction, width in top_ports:
        bits = f"[{width[0]}:{width[1]}] " if width else ""
        lines.append(f"  {direction} {bits}{name};")
    for copy in args.copies:
        connections = [f".{name}({name if name in SHARED else f'{copy}_{name}'})" for name, _, _ in ports]
        lines.append("")
        lines.append(f"  {args.design} u_{copy} (")
        lines += [f"    {text}," for text in connections[:-1]] + [f"    {connections[-1]});"]
    lines.append("endmodule")

    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"pair netlist: {args.top} with {len(args.copies)} copies of {args.design}, "
          f"{len(ports)} block ports, {len(top_ports)} top ports, in {args.out}")


if __name__ == "__main__":
    main()
