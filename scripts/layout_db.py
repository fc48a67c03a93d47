import gzip
import os
import re
import subprocess
from dataclasses import dataclass, field

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN"}
BUFFER_MASTER = re.compile(r"^(BUF|HB\d|INV|CKINV)")
INVERTER_MASTER = re.compile(r"^(INV|CKINV)")
PHYSICAL_MASTER = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLOP_MASTER = re.compile(r"^(DFF|SDF)")


class CheckError(Exception):
    pass


def describe(error):
    """A failure's text, with the kind of error where it is not one of the checks' own."""
    if isinstance(error, CheckError):
        return str(error)
    return f"{type(error).__name__}: {error}"


def plain(name):
    return name.replace("\\", "")


@dataclass
class Macro:
    name: str
    width: float = 0.0
    height: float = 0.0
    kind: str = ""
    pins: dict = field(default_factory=dict)

    def pin_direction(self, pin):
        direction = self.pins.get(pin, {}).get("direction")
        if direction:
            return direction
        return "OUTPUT" if pin in OUTPUT_PINS else "INPUT"


def read_lefs(paths):
    macros = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"missing LEF {path}")
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = Macro(words[1])
                    macros[macro.name] = macro
                elif macro is None:
                    continue
                elif words[0] == "SIZE":
                    macro.width = float(words[1])
                    macro.height = float(words[3])
                elif words[0] == "CLASS" and pin is None:
                    macro.kind = words[1]
                elif words[0] == "PIN":
                    pin = {"direction": None, "use": "SIGNAL", "layers": set()}
                    macro.pins[words[1]] = pin
                elif words[0] == "DIRECTION" and pin is not None:
                    pin["direction"] = words[1]
                elif words[0] == "USE" and pin is not None:
                    pin["use"] = words[1]
                elif words[0] == "LAYER" and pin is not None:
                    pin["layers"].add(words[1])
                elif words[0] == "END" and len(words) > 1:
                    if pin is not None and words[1] != macro.name:
                        pin = None
                    elif words[1] == macro.name:
                        macro = None
                        pin = None
    return macros


def read_site(path, name):
    """Width and height of a placement site."""
    inside = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:2] == ["SITE", name]:
                inside = True
            elif inside and words and words[0] == "SIZE":
                return float(words[1]), float(words[3])
    raise CheckError(f"no site {name} in {path}")


def kit_lefs(platform_dir, extra=()):
    lef_dir = os.path.join(platform_dir, "lef")
    paths = [os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
    return paths + list(extra)


@dataclass
class Component:
    name: str
    master: str
    x: int = 0
    y: int = 0
    orient: str = "N"
    status: str = "UNPLACED"


@dataclass
class Pin:
    name: str
    net: str
    direction: str = "INPUT"
    use: str = "SIGNAL"
    shapes: list = field(default_factory=list)
    x: int = 0
    y: int = 0
    orient: str = "N"
    status: str = "NONE"


@dataclass
class Design:
    name: str = ""
    dbu: int = 1000
    die: tuple = (0, 0, 0, 0)
    rows: list = field(default_factory=list)
    components: dict = field(default_factory=dict)
    pins: dict = field(default_factory=dict)
    nets: dict = field(default_factory=dict)
    net_layers: dict = field(default_factory=dict)
    special_layers: dict = field(default_factory=dict)
    regions: dict = field(default_factory=dict)
    groups: dict = field(default_factory=dict)
    blockages: list = field(default_factory=list)

    def microns(self, value):
        return value / self.dbu


def rotate(x, y, orient):
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }[orient]


SECTIONS = ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "REGIONS", "GROUPS", "BLOCKAGES", "VIAS",
            "NONDEFAULTRULES", "PROPERTYDEFINITIONS", "FILLS", "SCANCHAINS", "STYLES")


def statements(handle):
    """Yields (section, words) for each statement, joined over lines and ended by ';'."""
    section = None
    words = []
    for line in handle:
        if line.startswith("#"):
            continue
        for word in line.split():
            if word == ";" or (word.endswith(";") and not word.endswith("\\;")):
                if word != ";":
                    words.append(word[:-1])
                if words:
                    yield section, words
                words = []
            elif words == ["END"] and word in SECTIONS:
                section = None
                words = []
            elif words == ["END"] and word == "DESIGN":
                return
            elif not words and section is None and word in SECTIONS:
                section = word
                words = [word]
            else:
                words.append(word)
    raise CheckError("the DEF ends before END DESIGN")


def coordinates(words, start):
    """Reads '( x y )' at words[start]; returns (x, y, next index)."""
    if words[start] != "(":
        raise CheckError(f"expected '(' at {' '.join(words[start:start + 4])}")
    return int(words[start + 1]), int(words[start + 2]), start + 4


def read_def(path, want=("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "REGIONS", "GROUPS", "BLOCKAGES")):
    if not os.path.isfile(path):
        raise CheckError(f"missing DEF {path}")
    design = Design()
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        for section, words in statements(handle):
            if section is None:
                read_header(design, words)
            elif words[0] == section:
                continue
            elif section not in want:
                continue
            elif section == "COMPONENTS":
                read_component(design, words)
            elif section == "PINS":
                read_pin(design, words)
            elif section == "NETS":
                read_net(design, words, design.nets, design.net_layers)
            elif section == "SPECIALNETS":
                read_net(design, words, None, design.special_layers)
            elif section == "REGIONS":
                name = words[1]
                boxes = []
                i = 2
                while i < len(words) and words[i] == "(":
                    x1, y1, i = coordinates(words, i)
                    x2, y2, i = coordinates(words, i)
                    boxes.append((x1, y1, x2, y2))
                design.regions[name] = boxes
            elif section == "GROUPS":
                name = words[1]
                members = []
                region = None
                i = 2
                while i < len(words) and words[i] != "+":
                    members.append(words[i])
                    i += 1
                if "REGION" in words:
                    region = words[words.index("REGION") + 1]
                design.groups[name] = (members, region)
            elif section == "BLOCKAGES":
                design.blockages.append(words)
    return design


def read_header(design, words):
    if words[0] == "DESIGN":
        design.name = words[1]
    elif words[0] == "UNITS":
        design.dbu = int(words[3])
    elif words[0] == "DIEAREA":
        points = []
        i = 1
        while i < len(words):
            x, y, i = coordinates(words, i)
            points.append((x, y))
        xs = [p[0] for p in points]
        ys = [p[1] for p in points]
        design.die = (min(xs), min(ys), max(xs), max(ys))
    elif words[0] == "ROW":
        # ROW name site x y orient DO nx BY ny STEP sx sy
        x, y = int(words[3]), int(words[4])
        count_x = int(words[7]) if len(words) > 7 else 1
        count_y = int(words[9]) if len(words) > 9 else 1
        step_x = int(words[11]) if len(words) > 11 else 0
        step_y = int(words[12]) if len(words) > 12 else 0
        design.rows.append({"name": words[1], "site": words[2], "x": x, "y": y, "orient": words[5],
                            "count_x": count_x, "count_y": count_y, "step_x": step_x, "step_y": step_y})


def read_component(design, words):
    component = Component(words[1], words[2])
    for status in ("PLACED", "FIXED", "COVER"):
        if status in words:
            i = words.index(status)
            component.status = status
            component.x, component.y, i = coordinates(words, i + 1)
            component.orient = words[i]
            break
    design.components[component.name] = component


def read_pin(design, words):
    pin = Pin(words[1], words[words.index("NET") + 1] if "NET" in words else words[1])
    pending = []
    i = 2
    while i < len(words):
        word = words[i]
        if word == "DIRECTION":
            pin.direction = words[i + 1]
            i += 2
        elif word == "USE":
            pin.use = words[i + 1]
            i += 2
        elif word == "LAYER":
            layer = words[i + 1]
            i += 2
            while words[i] != "(":
                i += 2
            x1, y1, i = coordinates(words, i)
            x2, y2, i = coordinates(words, i)
            pending.append((layer, (x1, y1, x2, y2)))
        elif word in ("PLACED", "FIXED", "COVER"):
            pin.status = word
            pin.x, pin.y, i = coordinates(words, i + 1)
            pin.orient = words[i]
            i += 1
            # shapes are given about the port's location and turned by its orientation
            for layer, (x1, y1, x2, y2) in pending:
                corners = [rotate(x, y, pin.orient) for x, y in ((x1, y1), (x2, y2))]
                xs = [pin.x + corner[0] for corner in corners]
                ys = [pin.y + corner[1] for corner in corners]
                pin.shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
            pending = []
        else:
            i += 1
    design.pins[pin.name] = pin


WIRE_KEYS = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW", "SHIELD"}


def read_net(design, words, connections, layers):
    name = words[1]
    i = 2
    pins = []
    while i < len(words) and words[i] == "(":
        pins.append((words[i + 1], words[i + 2]))
        i += 4
        while i < len(words) and words[i] not in ("(", "+"):
            i += 1
    if connections is not None:
        connections[name] = pins
    used = set()
    for j in range(i, len(words) - 1):
        if words[j] in WIRE_KEYS:
            used.add(words[j + 1])
    if used:
        layers[name] = used


def tcl_settings(path):
    """Sources a settings file in tclsh and returns its scalar variables as strings."""
    if not os.path.isfile(path):
        raise CheckError(f"missing settings {path}")
    script = (f"source {{{path}}}\n"
              "foreach name [lsort [info vars]] {\n"
              "  if {[array exists $name] || $name in {argc argv argv0 tcl_interactive auto_path env "
              "tcl_library tcl_version tcl_patchLevel tcl_pkgPath tcl_platform errorCode errorInfo}} continue\n"
              "  puts \"$name\\t[string map {\\n { }} [set $name]]\"\n"
              "}\n")
    try:
        result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CheckError(f"tclsh could not read {path}: {error}")
    if result.returncode != 0:
        raise CheckError(f"tclsh could not read {path}: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value
    return settings


def layer_number(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    if not match:
        raise CheckError(f"unknown layer {layer}")
    return int(match.group(1))


def layer_range(text):
    """'M2-M5' gives (2, 5)."""
    low, _, high = text.partition("-")
    return layer_number(low), layer_number(high or low)


class Connectivity:
    """Nets by pin, and drivers and loads by net, from a DEF with its masters' LEF."""

    def __init__(self, design, macros):
        self.design = design
        self.macros = macros
        self.net_of = {}
        self.loads = {}
        self.driver = {}
        self.port_net = {}
        missing = set()
        for net, pins in design.nets.items():
            for instance, pin in pins:
                if instance == "PIN":
                    self.port_net[pin] = net
                    port = design.pins.get(pin)
                    if port is not None and port.direction == "INPUT":
                        self.driver.setdefault(net, []).append(("PIN", pin))
                    else:
                        self.loads.setdefault(net, []).append(("PIN", pin))
                    continue
                component = design.components.get(instance)
                if component is None:
                    raise CheckError(f"net {net} names an unknown instance {instance}")
                macro = macros.get(component.master)
                if macro is None:
                    missing.add(component.master)
                    continue
                self.net_of[(instance, pin)] = net
                if macro.pin_direction(pin) == "OUTPUT":
                    self.driver.setdefault(net, []).append((instance, pin))
                else:
                    self.loads.setdefault(net, []).append((instance, pin))
        if missing:
            raise CheckError(f"no LEF for {len(missing)} masters: {sorted(missing)[:5]}")

    def master(self, instance):
        return self.design.components[instance].master

    def single_driver(self, net):
        drivers = self.driver.get(net, [])
        if len(drivers) != 1:
            raise CheckError(f"net {net} has {len(drivers)} drivers")
        return drivers[0]

    def input_net(self, instance, pin):
        net = self.net_of.get((instance, pin))
        if net is None:
            raise CheckError(f"{plain(instance)}/{pin} is not connected")
        return net

    def through_buffers(self, net):
        """Walks back from a net over buffers and inverters; returns the first other driver and the inversions."""
        inversions = 0
        for _ in range(256):
            instance, pin = self.single_driver(net)
            if instance == "PIN":
                return instance, pin, inversions
            master = self.master(instance)
            if not BUFFER_MASTER.match(master):
                return instance, pin, inversions
            if INVERTER_MASTER.match(master):
                inversions += 1
            net = self.input_net(instance, "A")
        raise CheckError(f"over 256 buffers behind net {net}")


def add_block_directions(macros, master, design):
    """A block's abstract may carry no pin directions: take them from the block's own DEF."""
    macro = macros.get(master)
    if macro is None:
        raise CheckError(f"no LEF for {master}")
    for name, pin in design.pins.items():
        if name in macro.pins and not macro.pins[name]["direction"]:
            macro.pins[name]["direction"] = pin.direction


def require_files(paths):
    missing = [path for path in paths if not os.path.isfile(path)]
    if missing:
        raise CheckError("missing input " + ", ".join(missing))


@dataclass
class Chain:
    index: int
    flops: list
    length: int
    inversions: int
    blocks: list = field(default_factory=list)


def trace_scan_chains(conn, block_chains=None):
    """Traces every chain back from scan_out[k] to scan_in[k] over buffers, inverters, scan flops (SI to QN)
    and the chains of block instances, whose lengths and inversions block_chains gives by master and index.
    Returns the chains that could be traced and a message for each that could not."""
    block_chains = block_chains or {}
    count = len([name for name in conn.design.pins if name.startswith("scan_out[")])
    if count == 0:
        raise CheckError("the design has no scan_out port")
    chains = []
    faults = []
    seen = {}
    for k in range(count):
        try:
            chains.append(trace_scan_chain(conn, k, block_chains, seen))
        except CheckError as error:
            faults.append(str(error))
    return chains, faults


def trace_scan_chain(conn, k, block_chains, seen):
    port = f"scan_out[{k}]"
    if port not in conn.port_net:
        raise CheckError(f"{port} is not connected")
    net = conn.port_net[port]
    flops = []
    blocks = []
    length = 0
    inversions = 0
    while True:
        instance, pin, inverted = conn.through_buffers(net)
        inversions += inverted
        if instance == "PIN":
            if pin != f"scan_in[{k}]":
                raise CheckError(f"chain {k} starts at port {pin}")
            break
        master = conn.master(instance)
        block = re.fullmatch(r"scan_out\[(\d+)\]", pin)
        if master.startswith("SDF") and pin == "QN":
            if instance in seen:
                raise CheckError(f"{plain(instance)} is on chains {seen[instance]} and {k}")
            seen[instance] = k
            flops.append(instance)
            length += 1
            inversions += 1
            net = conn.input_net(instance, "SI")
        elif master in block_chains and block:
            inner = block_chains[master].get(int(block.group(1)))
            if inner is None:
                raise CheckError(f"chain {k} leaves {plain(instance)} at {pin}, which has no traced chain")
            blocks.append((instance, int(block.group(1))))
            length += inner.length
            inversions += inner.inversions
            net = conn.input_net(instance, f"scan_in[{block.group(1)}]")
        elif master.startswith("TIE"):
            raise CheckError(f"chain {k} is tied to a constant by {plain(instance)}")
        else:
            raise CheckError(f"chain {k} passes {plain(instance)} ({master}/{pin}), which is neither a scan "
                             "flop nor a buffer")
        if len(flops) + len(blocks) > 100000:
            raise CheckError(f"chain {k} does not end")
    flops.reverse()
    blocks.reverse()
    return Chain(k, flops, length, inversions, blocks)


def check_scan_enables(conn, flops):
    """Returns the scan flops whose SE is not reached from the scan_en port over buffers."""
    wrong = []
    for instance in flops:
        net = conn.net_of.get((instance, "SE"))
        if net is None:
            wrong.append(instance)
            continue
        source, pin, inversions = conn.through_buffers(net)
        if source != "PIN" or pin != "scan_en" or inversions % 2:
            wrong.append(instance)
    return wrong
