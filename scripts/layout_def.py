import re
from dataclasses import dataclass, field
from pathlib import Path


class LayoutError(Exception):
    pass


@dataclass
class Component:
    name: str
    master: str
    status: str
    x: int
    y: int
    orient: str


@dataclass
class Pin:
    name: str
    direction: str
    layer: str = ""
    x: int = 0
    y: int = 0
    status: str = ""


@dataclass
class Wire:
    net: str
    layer: str
    width: int
    points: list
    via: str = ""


@dataclass
class Design:
    units: int = 1000
    die: tuple = (0, 0, 0, 0)
    rows: list = field(default_factory=list)
    components: dict = field(default_factory=dict)
    pins: dict = field(default_factory=dict)
    special: list = field(default_factory=list)
    nets: dict = field(default_factory=dict)
    layers_used: set = field(default_factory=set)

    def um(self, value):
        return value / self.units


@dataclass
class Master:
    name: str
    kind: str
    width: float
    height: float
    pins: dict = field(default_factory=dict)


def _section(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.S | re.M)
    if not match:
        raise LayoutError(f"DEF has no {name} section")
    return match.group(1)


def _statements(body):
    return [part.strip() for part in re.split(r";\s*\n", body) if part.strip()]


def read_def(path):
    path = Path(path)
    if not path.is_file():
        raise LayoutError(f"{path} not found")
    text = path.read_text()
    design = Design()

    match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not match:
        raise LayoutError(f"{path}: no UNITS")
    design.units = int(match.group(1))
    match = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not match:
        raise LayoutError(f"{path}: no rectangular DIEAREA")
    design.die = tuple(int(value) for value in match.groups())

    for row in re.finditer(r"^ROW \S+ (\S+) (\d+) (\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M):
        site, x, y, orient, count, _, step, _ = row.groups()
        design.rows.append((int(x), int(y), int(x) + int(count) * int(step), orient))
    for track in re.finditer(r"^TRACKS [XY] \S+ DO \d+ STEP \d+ LAYER (\S+) ;", text, re.M):
        design.layers_used.add(track.group(1))

    for statement in _statements(_section(text, "COMPONENTS")):
        match = re.match(r"- (\S+) (\S+) .*?\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement, re.S)
        if not match:
            match = re.match(r"- (\S+) (\S+)", statement)
            if not match:
                raise LayoutError(f"{path}: unread component: {statement[:80]}")
            design.components[match.group(1)] = Component(match.group(1), match.group(2), "UNPLACED", 0, 0, "N")
            continue
        name, master, status, x, y, orient = match.groups()
        design.components[name] = Component(name, master, status, int(x), int(y), orient)

    for statement in _statements(_section(text, "PINS")):
        match = re.match(r"- (\S+) \+ NET \S+", statement)
        if not match:
            raise LayoutError(f"{path}: unread pin: {statement[:80]}")
        direction = re.search(r"\+ DIRECTION (\S+)", statement)
        pin = Pin(match.group(1), direction.group(1) if direction else "")
        layer = re.search(r"\+ LAYER (\S+)", statement)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
        if layer:
            pin.layer = layer.group(1)
            design.layers_used.add(pin.layer)
        if place:
            pin.status, pin.x, pin.y = place.group(1), int(place.group(2)), int(place.group(3))
        for extra in re.findall(r"\+ LAYER (\S+)", statement):
            design.layers_used.add(extra)
        design.pins[pin.name] = pin

    vias = {}
    via_section = re.search(r"^VIAS \d+ ;\n(.*?)^END VIAS", text, re.S | re.M)
    if via_section:
        for statement in _statements(via_section.group(1)):
            name = statement.split()[1]
            layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", statement)
            rects = re.findall(r"\+ RECT (\S+)", statement)
            vias[name] = set(layers.groups()) if layers else set(rects)
            design.layers_used.update(vias[name])

    for statement in _statements(_section(text, "SPECIALNETS")):
        net = statement.split()[1]
        for line in statement.splitlines():
            match = re.match(r"\s*(?:\+ ROUTED|NEW) (\S+) (\d+) (.*)", line)
            if not match:
                continue
            layer, width, rest = match.group(1), int(match.group(2)), match.group(3)
            points = [(int(x), int(y)) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", rest)]
            wire = Wire(net, layer, width, points)
            last = rest.split()[-1] if rest.split() else ""
            if len(points) == 1 and last != ")":
                wire.via = last
                design.layers_used.update(vias.get(last, set()))
            design.layers_used.add(layer)
            design.special.append(wire)

    for statement in _statements(_section(text, "NETS")):
        match = re.match(r"- (\S+)", statement)
        if not match:
            raise LayoutError(f"{path}: unread net: {statement[:80]}")
        connections = re.findall(r"\( (\S+) (\S+) \)", statement.split("+", 1)[0])
        design.nets[match.group(1)] = connections
        for layer in re.findall(r"(?:ROUTED|NEW) (\S+)", statement):
            design.layers_used.add(layer)
    return design


def read_lef_masters(paths):
    masters = {}
    for path in paths:
        path = Path(path)
        if not path.is_file():
            raise LayoutError(f"{path} not found")
        text = path.read_text()
        for block in re.finditer(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M):
            name, body = block.groups()
            kind = re.search(r"^\s*CLASS ([^;]+);", body, re.M)
            size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body, re.M)
            if not kind or not size:
                raise LayoutError(f"{path}: macro {name} has no CLASS or SIZE")
            master = Master(name, kind.group(1).strip(), float(size.group(1)), float(size.group(2)))
            for pin in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1", body, re.S | re.M):
                direction = re.search(r"DIRECTION (\S+)", pin.group(2))
                master.pins[pin.group(1)] = direction.group(1) if direction else ""
            masters[name] = master
    return masters


def lef_layers(path):
    path = Path(path)
    if not path.is_file():
        raise LayoutError(f"{path} not found")
    return re.findall(r"^LAYER (\S+)", path.read_text(), re.M)
