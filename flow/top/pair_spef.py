import argparse
import re
import sys

SHARED = ("clk", "hclk", "rst_n", "hresetn")


def read_port_nets(path):
    """The block's header, name map and every net that reaches a port, as lists of lines. A SPEF
    written with its names in full has no name map."""
    header, names, nets = [], {}, []
    section = "header"
    net = None
    with open(path) as spef:
        for line in spef:
            line = line.rstrip("\n")
            if section == "header":
                if line.startswith("*NAME_MAP"):
                    section = "names"
                    continue
                if not line.startswith(("*PORTS", "*D_NET")):
                    if line:
                        header.append(line)
                    continue
                section = "body"
            if section == "names":
                if line.startswith("*") and " " in line:
                    index, name = line.split(" ", 1)
                    names[index] = name
                    continue
                if line:
                    section = "body"
            if line.startswith("*D_NET"):
                net = [line]
            elif net is not None:
                net.append(line)
                if line.startswith("*END"):
                    if any(entry.startswith("*P ") for entry in net):
                        nets.append(net)
                    net = None
    return header, names, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spef", required=True, help="the block's SPEF")
    parser.add_argument("--design", default="hiz_cull_pair")
    parser.add_argument("--copies", nargs="+", default=["even", "odd"])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    header, names, nets = read_port_nets(args.spef)
    if not nets:
        sys.exit(f"pair parasitics: no port net in {args.spef}")
    offset = max(int(index[1:]) for index in names) + 1 if names else 0

    # Each port net becomes a net of the top that starts at the top port. A shared port joins
    # both copies' wires at its own node.
    ports = {next(entry.split()[1] for entry in net if entry.startswith("*P ")) for net in nets}
    merged = {}
    for number, copy in enumerate(args.copies):
        port_names = {port: port if port in SHARED else f"{copy}_{port}" for port in ports}

        def node(token):
            base, _, pin = token.partition(":")
            if base == own:
                base = top_port
            elif base.startswith("*"):
                base = f"*{int(base[1:]) + number * offset}"
            elif base in port_names:
                base = port_names[base]
            elif not names:
                base = f"u_{copy}/{base}"
            return base + (":" + pin if pin else "")

        for net in nets:
            port = next(entry.split()[1] for entry in net if entry.startswith("*P "))
            top_port = port_names[port]
            own = net[0].split()[1]
            entry = merged.setdefault(top_port, {"total": 0.0, "conn": [], "cap": {}, "couple": [], "res": []})
            entry["total"] += float(net[0].split()[2])
            section = None
            for line in net[1:-1]:
                if line in ("*CONN", "*CAP", "*RES"):
                    section = line
                    continue
                fields = line.split()
                if section == "*CONN":
                    if fields[0] == "*P":
                        if not any(item.startswith("*P ") for item in entry["conn"]):
                            entry["conn"].append(" ".join(["*P", top_port] + fields[2:]))
                    else:
                        entry["conn"].append(" ".join([fields[0], node(fields[1])] + fields[2:]))
                elif section == "*CAP" and len(fields) == 3:
                    name = node(fields[1])
                    entry["cap"][name] = entry["cap"].get(name, 0.0) + float(fields[2])
                elif section == "*CAP" and len(fields) == 4:
                    entry["couple"].append(f"{node(fields[1])} {node(fields[2])} {fields[3]}")
                elif section == "*RES":
                    entry["res"].append(f"{node(fields[1])} {node(fields[2])} {fields[3]}")

    with open(args.out, "w") as out:
        for line in header:
            out.write(re.sub(r'^\*DESIGN ".*"', f'*DESIGN "{args.design}"', line) + "\n")
        if names:
            out.write("\n*NAME_MAP\n")
        for number, copy in enumerate(args.copies):
            for index, name in names.items():
                out.write(f"*{int(index[1:]) + number * offset} u_{copy}/{name}\n")
        for top_port, entry in merged.items():
            out.write(f"\n*D_NET {top_port} {entry['total']:.6g}\n*CONN\n")
            out.write("".join(line + "\n" for line in entry["conn"]))
            out.write("*CAP\n")
            lines = [f"{name} {value:.6g}" for name, value in entry["cap"].items()] + entry["couple"]
            out.write("".join(f"{count} {line}\n" for count, line in enumerate(lines, 1)))
            out.write("*RES\n")
            out.write("".join(f"{count} {line}\n" for count, line in enumerate(entry["res"], 1)))
            out.write("*END\n")
    print(f"pair parasitics: {len(merged)} top nets from {len(nets)} port nets of the block, in {args.out}")


if __name__ == "__main__":
    main()
