import gzip
import os
import re
from dataclasses import dataclass, field

PLATFORM_DIR = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
LEF_FILES = [
    "lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
]
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")


class CheckError(Exception):
    """A file that a check needs is missing or cannot be read."""


@dataclass
class Master:
    name: str
    width: float
    height: float
    block: bool
    outputs: set = field(default_factory=set)
    inputs: set = field(default_factory=set)

    @property
    def area(self):
        return self.width * self.height


def open_text(path):
    if not os.path.exists(path):
        raise CheckError(f"{path} does not exist")
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def macro_names():
    """The level's SRAM macros, which the Makefile takes from the level's design file."""
    names = os.environ.get("FLOW_MACROS", "").split()
    if not names:
        raise CheckError("FLOW_MACROS names no SRAM macro; make sets it from the level's design file")
    return names


def read_masters(paths=None):
    """Size, class and signal pin directions of each LEF macro: the cells and the level's SRAMs."""
    paths = paths or ([os.path.join(PLATFORM_DIR, name) for name in LEF_FILES]
                      + [os.path.join(PLATFORM_DIR, "lef", f"{name}.lef") for name in macro_names()])
    masters = {}
    for path in paths:
        with open_text(path) as source:
            name = None
            pin = None
            for line in source:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = Master(name, 0.0, 0.0, False)
                elif name is None:
                    continue
                elif words[0] == "SIZE":
                    masters[name].width = float(words[1])
                    masters[name].height = float(words[3])
                elif words[0] == "CLASS" and pin is None:
                    masters[name].block = words[1] == "BLOCK"
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    if words[1] == "OUTPUT":
                        masters[name].outputs.add(pin)
                    elif words[1] == "INPUT":
                        masters[name].inputs.add(pin)
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    if not masters:
        raise CheckError("no LEF macro was read")
    return masters


def unescape(name):
    return name.replace("\\", "")


@dataclass
class Component:
    name: str
    master: str
    status: str
    x: float
    y: float
    orient: str


@dataclass
class Pin:
    name: str
    direction: str
    use: str
    layers: set
    x: float
    y: float


@dataclass
class Design:
    units: int
    die: tuple
    rows: list
    components: dict
    pins: dict
    nets: dict
    net_of: dict
    special_layers: dict
    routed_layers: dict


def _statements(lines):
    """Join the lines of a DEF section into statements that start with '-'."""
    statement = []
    for line in lines:
        text = line.strip()
        if text.startswith("- ") and statement:
            yield " ".join(statement)
            statement = []
        if text:
            statement.append(text)
    if statement:
        yield " ".join(statement)


def read_def(path):
    """The parts of a DEF that the checks use, with names unescaped and lengths in microns."""
    with open_text(path) as source:
        text = source.read()
    units_match = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die_match = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not units_match or not die_match:
        raise CheckError(f"{path} has no UNITS or DIEAREA")
    units = int(units_match.group(1))
    die = tuple(int(value) / units for value in die_match.groups())

    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
        rows.append((x / units, y / units, (x + count_x * step_x) / units, count_y))

    def section(name):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.M | re.S)
        if not match:
            raise CheckError(f"{path} has no {name} section")
        return match.group(1).splitlines()

    components = {}
    for statement in _statements(section("COMPONENTS")):
        words = statement.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        name = unescape(words[1])
        if place:
            components[name] = Component(name, words[2], place.group(1), int(place.group(2)) / units,
                                         int(place.group(3)) / units, place.group(4))
        else:
            components[name] = Component(name, words[2], "UNPLACED", 0.0, 0.0, "N")

    pins = {}
    for statement in _statements(section("PINS")):
        words = statement.split()
        direction = re.search(r"\+ DIRECTION (\S+)", statement)
        use = re.search(r"\+ USE (\S+)", statement)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        name = unescape(words[1])
        pins[name] = Pin(name, direction.group(1) if direction else "", use.group(1) if use else "SIGNAL",
                         set(re.findall(r"\+ LAYER (\S+)", statement)),
                         int(place.group(2)) / units if place else None,
                         int(place.group(3)) / units if place else None)

    nets = {}
    net_of = {}
    routed_layers = {}
    for statement in _statements(section("NETS")):
        words = statement.split()
        name = unescape(words[1])
        connections = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", statement.split(" + ")[0])]
        nets[name] = connections
        for connection in connections:
            net_of[connection] = name
        layers = set(re.findall(r"(?:ROUTED|FIXED|COVER|NEW) (M\d+)", statement))
        if layers:
            routed_layers[name] = layers

    special_layers = {}
    for statement in _statements(section("SPECIALNETS")):
        name = unescape(statement.split()[1])
        special_layers[name] = set(re.findall(r"(?:ROUTED|FIXED|COVER|NEW) (M\d+)", statement))

    return Design(units, die, rows, components, pins, nets, net_of, special_layers, routed_layers)


def core_box(design, masters):
    """The core as the box around the rows and the macros."""
    boxes = [(x0, y, x1, y + 0.27 * count) for x0, y, x1, count in design.rows]
    for component in design.components.values():
        master = masters.get(component.master)
        if master is not None and master.block:
            boxes.append(box_of(component, master))
    if not boxes:
        raise CheckError("the layout has no rows and no macros")
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def box_of(component, master):
    if component.orient in ("N", "S", "FN", "FS"):
        width, height = master.width, master.height
    else:
        width, height = master.height, master.width
    return (component.x, component.y, component.x + width, component.y + height)


def is_physical(master_name):
    return master_name.startswith(PHYSICAL_ONLY)


def read_netlist_cells(path):
    """Instance name and cell of each instance in a flat Verilog netlist."""
    cells = {}
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
    with open_text(path) as source:
        for line in source:
            match = pattern.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign", "inout"):
                cells[unescape(match.group(2))] = match.group(1)
    if not cells:
        raise CheckError(f"{path} holds no cell instance")
    return cells
