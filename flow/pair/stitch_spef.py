#!/usr/bin/env python3
import argparse
import re
import sys

# The timer looks up a net's wire at its highest level, so a pair net that ends on a unit pin must
# carry the unit's own wire from that pin to its cells. Each such net is written with the unit's
# port net joined at the pin, and every other pair net is copied with its names written out.

HEADER_KEYS = ("*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW", "*DIVIDER",
               "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT")


class SpefError(Exception):
    pass


class Net:
    def __init__(self, name, line):
        self.name = name
        self.line = line
        self.connections = []    # (kind, node, rest of the line)
        self.capacitors = []     # (node, other node or None, farads)
        self.resistors = []      # (node, node, ohms)


class Spef:
    def __init__(self, path):
        self.path = path
        self.header = {}
        self.names = {}
        self.ports = []
        self.nets = []
        self.read()

    def expand(self, token):
        # *12, *12:A, *12:3 or a plain name
        if not token.startswith("*"):
            return token
        index, colon, rest = token[1:].partition(":")
        if index not in self.names:
            raise SpefError(f"{self.path}: {token} is not in the name map")
        return self.names[index] + colon + rest

    def read(self):
        section = None
        net = None
        with open(self.path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words:
                    continue
                key = words[0]
                where = f"{self.path}:{number}"
                if key in HEADER_KEYS:
                    self.header[key] = line.rstrip("\n")
                    continue
                if key in ("*NAME_MAP", "*PORTS", "*CONN", "*CAP", "*RES"):
                    section = key
                    continue
                if key == "*D_NET":
                    if net is not None or len(words) != 3:
                        raise SpefError(f"{where}: unexpected *D_NET")
                    net = Net(self.expand(words[1]), number)
                    section = None
                    continue
                if key == "*END":
                    if net is None:
                        raise SpefError(f"{where}: *END outside a net")
                    self.nets.append(net)
                    net = None
                    section = None
                    continue
                if section == "*NAME_MAP" and net is None and key.startswith("*") and len(words) == 2:
                    self.names[key[1:]] = words[1]
                elif section == "*PORTS" and net is None and len(words) >= 2:
                    self.ports.append(line.rstrip("\n"))
                elif section == "*CONN" and net is not None and key in ("*P", "*I") and len(words) >= 3:
                    net.connections.append((key, self.expand(words[1]), " ".join(words[2:])))
                elif section == "*CAP" and net is not None and len(words) == 3:
                    net.capacitors.append((self.expand(words[1]), None, float(words[2])))
                elif section == "*CAP" and net is not None and len(words) == 4:
                    net.capacitors.append((self.expand(words[1]), self.expand(words[2]), float(words[3])))
                elif section == "*RES" and net is not None and len(words) == 4:
                    net.resistors.append((self.expand(words[1]), self.expand(words[2]), float(words[3])))
                else:
                    raise SpefError(f"{where}: unread line: {line.strip()}")
        if net is not None:
            raise SpefError(f"{self.path}: the last net has no *END")
        if not self.nets:
            raise SpefError(f"{self.path}: no net")


def plain(name):
    return name.replace("\\", "")


def split_pin(node):
    instance, colon, pin = node.rpartition(":")
    return (instance, pin) if colon else (None, node)


def internal_index(node, net_name):
    instance, pin = split_pin(node)
    if instance == net_name and pin.isdigit():
        return int(pin)
    return None


def main():
    parser = argparse.ArgumentParser(description="Write the pair's parasitics with each unit's port wiring joined at the unit pins.")
    parser.add_argument("--pair", required=True, help="the pair's SPEF")
    parser.add_argument("--unit", required=True, help="the unit's SPEF, read for every instance")
    parser.add_argument("--instances", nargs="+", required=True, help="unit instances in the pair")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        pair = Spef(args.pair)
        unit = Spef(args.unit)
    except (SpefError, OSError, ValueError) as error:
        print(f"FAIL stitch: {error}")
        return 1
    divider = plain(pair.header.get("*DIVIDER", "*DIVIDER /").split()[1])

    # UNIT PORT NETS
    port_nets = {}
    for net in unit.nets:
        ports = [node for kind, node, _ in net.connections if kind == "*P"]
        if len(ports) > 1:
            print(f"FAIL stitch: unit net {net.name} joins ports {', '.join(ports)}, which would join two pair nets")
            return 1
        if ports:
            port_nets[plain(ports[0])] = net

    # JOINTS
    # Every unit pin on a pair net becomes an internal node of that net, numbered after the net's
    # own nodes, and each unit wire follows with its nodes moved up past the last one.
    joints = {}
    next_index = {}
    for net in pair.nets:
        top = 0
        for first, second, _ in net.capacitors + net.resistors:
            for node in (first, second):
                top = max(top, internal_index(node, net.name) or 0) if node else top
        for kind, node, _ in net.connections:
            instance, pin = split_pin(node)
            if kind == "*I" and instance in args.instances:
                top += 1
                joints[(instance, plain(pin))] = f"{net.name}:{top}"
        next_index[net.name] = top

    # A unit input that nothing reads has no wire in some extractions. Its pair net then ends at
    # the joint, and the timer's annotation report shows any load that a cut file would lose.
    missing = sorted(f"{instance}/{pin}" for instance, pin in joints if pin not in port_nets)
    unit_pins = {(instance, pin) for instance in args.instances for pin in port_nets}
    unreached = sorted(f"{instance}/{pin}" for instance, pin in unit_pins - set(joints))

    def pair_node(node):
        instance, pin = split_pin(node)
        if instance in args.instances:
            if (instance, plain(pin)) not in joints:
                raise SpefError(f"{args.pair}: {node} is a unit pin on no pair net")
            return joints[(instance, plain(pin))]
        return node

    # A unit node of the port net moves into the pair net; any other keeps its unit net under the
    # instance, where the unit's own SPEF put it. A coupling to another port's pin node goes to that
    # port's joint.
    def unit_node(node, instance, port_net, net_name, offset):
        index = internal_index(node, port_net.name)
        if index is not None:
            return f"{net_name}:{offset + index}"
        if ":" not in node and plain(node) in port_nets:
            if (instance, plain(node)) not in joints:
                raise SpefError(f"{args.unit}: {instance}/{node} is on no pair net")
            return joints[(instance, plain(node))]
        return f"{instance}{divider}{node}"

    # NETS
    merged = 0
    lines = [pair.header[key] for key in HEADER_KEYS if key in pair.header]
    lines += ["", "*PORTS"] + pair.ports + [""]
    try:
        for net in pair.nets:
            connections = []
            for kind, node, rest in net.connections:
                instance, _ = split_pin(node)
                if not (kind == "*I" and instance in args.instances):
                    connections.append(f"{kind} {node} {rest}")
            capacitors = [(pair_node(first), second and pair_node(second), farads) for first, second, farads in net.capacitors]
            resistors = [(pair_node(first), pair_node(second), ohms) for first, second, ohms in net.resistors]

            # Each unit pin's wire, with its ground and coupling capacitance
            for kind, node, _ in net.connections:
                instance, pin = split_pin(node)
                if kind != "*I" or instance not in args.instances or plain(pin) not in port_nets:
                    continue
                port_net = port_nets[plain(pin)]
                offset = next_index[net.name]
                last = 0
                for kind_unit, node_unit, rest in port_net.connections:
                    if kind_unit == "*I":
                        connections.append(f"*I {instance}{divider}{node_unit} {rest}")
                for first, second, farads in port_net.capacitors:
                    last = max(last, internal_index(first, port_net.name) or 0)
                    capacitors.append((unit_node(first, instance, port_net, net.name, offset),
                                       second and unit_node(second, instance, port_net, net.name, offset), farads))
                for first, second, ohms in port_net.resistors:
                    last = max(last, internal_index(first, port_net.name) or 0, internal_index(second, port_net.name) or 0)
                    resistors.append((unit_node(first, instance, port_net, net.name, offset),
                                      unit_node(second, instance, port_net, net.name, offset), ohms))
                next_index[net.name] = offset + last
                merged += 1

            total = sum(farads for _, _, farads in capacitors)
            lines.append(f"*D_NET {net.name} {total:.6g}")
            lines.append("*CONN")
            lines += connections
            lines.append("*CAP")
            lines += [f"{number} {first}{' ' + second if second else ''} {farads:.6g}"
                      for number, (first, second, farads) in enumerate(capacitors, 1)]
            lines.append("*RES")
            lines += [f"{number} {first} {second} {ohms:.6g}" for number, (first, second, ohms) in enumerate(resistors, 1)]
            lines.append("*END")
            lines.append("")
    except SpefError as error:
        print(f"FAIL stitch: {error}")
        return 1

    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"stitch: {len(pair.nets)} pair nets, {merged} unit pins joined with the unit's port wiring,"
          f" {len(missing)} unit pins with no wire inside the unit, {len(unreached)} unit ports on no pair net, in {args.out}")
    for name in missing[:5]:
        print(f"  no wire inside the unit at {name}")
    for name in unreached[:5]:
        print(f"  no pair net at {name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
