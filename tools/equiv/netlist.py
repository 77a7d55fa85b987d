# ----------------------------------------------------------------------------
# netlist.py  netlist copies and clock checks for the proofs
# ----------------------------------------------------------------------------
import gzip
import re

INSTANCE   = re.compile(r"^[ \t]*([A-Za-z_]\w*)[ \t]+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
ASSIGN     = re.compile(r"^\s*assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]]+)\s*;", re.M)
KEYWORDS   = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}

# Cells of the kit that share their pins and differ in function
OPPOSITES = {
    "INV": "BUF",
    "AND2": "OR2", "AND3": "OR3", "AND4": "OR4", "AND5": "OR5",
    "NAND2": "NOR2", "NAND3": "NOR3",
    "XOR2": "XNOR2",
    "AO21": "OA21", "AOI21": "OAI21", "AO22": "OA22", "AOI22": "OAI22",
    "AO211": "OA211", "AOI211": "OAI211", "AO221": "OA221", "AOI221": "OAI221",
    "AO222": "OA222", "AO33": "OA33", "AO331": "OA331", "AO332": "OA332", "AO333": "OA333",
}
OPPOSITES.update({value: key for key, value in list(OPPOSITES.items())})


class NetlistError(Exception):
    pass


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


# ============================================================================
# Liberty
# ============================================================================
class Library:
    def __init__(self, paths):
        self.inputs = {}
        self.outputs = {}
        self.clocks = {}
        self.gates = set()
        for path in paths:
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as stream:
                self._read(stream)

    def _read(self, stream):
        cell = None
        pin = None
        depth = 0
        cell_depth = pin_depth = None
        for line in stream:
            text = line.strip()
            match = re.match(r"cell\s*\(\s*\"?(\w+)\"?\s*\)", text)
            if match:
                cell = match.group(1)
                cell_depth = depth
                self.inputs.setdefault(cell, [])
                self.outputs.setdefault(cell, [])
                self.clocks.setdefault(cell, [])
            match = re.match(r"pin\s*\(\s*\"?(\w+)\"?\s*\)", text)
            if match and cell is not None:
                pin = match.group(1)
                pin_depth = depth
            if cell is not None and text.startswith("clock_gating_integrated_cell"):
                self.gates.add(cell)
            if pin is not None:
                match = re.match(r"direction\s*:\s*(\w+)", text)
                if match and match.group(1) in ("input", "output"):
                    (self.inputs if match.group(1) == "input" else self.outputs)[cell].append(pin)
                if re.match(r"clock\s*:\s*true", text):
                    self.clocks[cell].append(pin)
            depth += text.count("{") - text.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None

    def cells(self):
        return set(self.inputs)


# ============================================================================
# Netlist
# ============================================================================
class Netlist:
    def __init__(self, path):
        self.path = path
        with open(path) as stream:
            self.text = stream.read()
        self.instances = []
        for match in INSTANCE.finditer(self.text):
            if match.group(1) in KEYWORDS:
                continue
            pins = {pin: plain(net) for pin, net in CONNECTION.findall(match.group(3))}
            self.instances.append((match, match.group(1), plain(match.group(2)), pins))
        self.aliases = {plain(left): plain(right) for left, right in ASSIGN.findall(self.text)}

    def write(self, path, text=None):
        with open(path, "w") as stream:
            stream.write(self.text if text is None else text)

    # Top outputs become wires, so that their drivers stay in the copy.
    def without_ports(self, top, ports):
        header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", self.text, re.S)
        if header is None:
            raise NetlistError(f"no module {top} in {self.path}")
        names = [name.strip() for name in header.group(1).split(",")]
        body_end = self.text.find("endmodule", header.end())
        if body_end < 0:
            raise NetlistError(f"module {top} has no end in {self.path}")
        body = self.text[header.end():body_end]
        for port in ports:
            if names.count(port) != 1:
                raise NetlistError(f"{port} is not a port of {top} in {self.path}")
            names.remove(port)
            declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
            body, count = declaration.subn(lambda match: match.group(1) + "wire" + match.group(2) + port + ";", body)
            if count != 1:
                raise NetlistError(f"{port} has {count} output declarations in {top} in {self.path}")
        port_list = ",\n    ".join(names)
        return self.text[:header.start()] + f"module {top} ({port_list});" + body + self.text[body_end:]

    # Each clock pin is traced through buffers, inverters and clock gates to
    # the port that drives it. Returns the sinks of each port and the pins
    # that no port drives.
    def clock_roots(self, library, box_clocks):
        drivers = {}
        for index, (_, cell, _, pins) in enumerate(self.instances):
            for pin in library.outputs.get(cell, []):
                if pin in pins:
                    drivers[pins[pin]] = (index, pin)
        sinks = {}
        strays = []
        for _, cell, name, pins in self.instances:
            clock_pins = library.clocks.get(cell, box_clocks if cell not in library.inputs else [])
            for pin in clock_pins:
                if pin not in pins or pins[pin] == "":
                    continue
                root = self._trace(pins[pin], drivers, library)
                if root.startswith("port "):
                    sinks[root[5:]] = sinks.get(root[5:], 0) + 1
                else:
                    strays.append(f"{name}/{pin} from {root}")
        return sinks, strays

    def _trace(self, net, drivers, library):
        for _ in range(10000):
            net = self.aliases.get(net, net)
            if net not in drivers:
                return "port " + net
            index, pin = drivers[net]
            _, cell, name, pins = self.instances[index]
            inputs = [input_pin for input_pin in library.inputs.get(cell, []) if input_pin in pins]
            if cell in library.gates:
                clock_inputs = [input_pin for input_pin in library.clocks[cell] if input_pin in pins]
                if len(clock_inputs) != 1:
                    return f"clock gate {name} ({cell})"
                net = pins[clock_inputs[0]]
            elif len(inputs) == 1 and len(library.outputs.get(cell, [])) == 1 and not library.clocks.get(cell):
                net = pins[inputs[0]]
            else:
                return f"{name} ({cell})"
        return f"a loop at {net}"

    # The gate that drives a net, or the net at an instance pin, takes the
    # cell of the opposite function.
    def with_gate_changed(self, library, net=None, pin=None):
        if pin is not None:
            instance, _, pin_name = pin.rpartition("/")
            found = [pins for _, _, name, pins in self.instances if name == instance]
            if len(found) != 1 or pin_name not in found[0]:
                raise NetlistError(f"no pin {pin} in {self.path}")
            net = found[0][pin_name]
        drivers = [(match, cell, name) for match, cell, name, pins in self.instances
                   if any(pins.get(output) == net for output in library.outputs.get(cell, []))]
        if len(drivers) != 1:
            raise NetlistError(f"net {net} has {len(drivers)} drivers in {self.path}")
        match, cell, name = drivers[0]
        new_cell = opposite_cell(cell, library)
        if new_cell is None:
            raise NetlistError(f"no cell of the opposite function is known for {cell} ({name})")
        text = self.text[:match.start(1)] + new_cell + self.text[match.end(1):]
        return text, f"{name} {cell} -> {new_cell}, driving {net}", net


# The same drive strength is taken where the kit has it, else the smallest
# of the opposite function with the same pins.
def opposite_cell(cell, library):
    match = re.match(r"(INV|BUF|[A-Z]+\d+)x(\w+?)(_ASAP7_75t_\w+)$", cell)
    if match is None or match.group(1) not in OPPOSITES:
        return None
    function, drive, suffix = match.groups()
    opposite = OPPOSITES[function]
    pins = sorted(library.inputs.get(cell, []))
    candidates = [name for name in library.cells()
                  if re.match(re.escape(opposite) + r"x\w+?" + re.escape(suffix) + "$", name)
                  and sorted(library.inputs[name]) == pins]
    if not candidates:
        return None
    same = opposite + "x" + drive + suffix
    return same if same in candidates else sorted(candidates, key=lambda name: (len(name), name))[0]
