"""Flat gate-level netlists for the project's own checks: structural Verilog or DEF, ASAP7 pin directions."""

import glob
import os
import re

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
KIT_LEFS = ["asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
            "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x128.lef", "fakeram_256x64.lef",
            "fakeram7_64x256.lef", "fakeregfile_64x64.lef", "fakeregfile_128x64.lef"]

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")

# cell kinds by master name
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL)")
TRANSPARENT = re.compile(r"^(BUF|HB\d|INV|CKINV)")
INVERTING = re.compile(r"^(INV|CKINV)")
TIE = re.compile(r"^TIE(HI|LO)")
CLOCK_GATE = re.compile(r"^ICG")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SRAM = re.compile(r"^(fakeram|fakeregfile)")
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")


class Netlist:
    def __init__(self):
        self.top = None
        self.ports = {}        # port bit -> "input" | "output"
        self.instances = {}    # instance -> (master, {pin bit: net bit})
        self.directions = {}   # master -> {pin bit: "INPUT" | "OUTPUT" | "INOUT"}
        self.port_alias = {}   # port bit -> net bit, where a port shares another port's net
        self._drivers = None
        self._loads = None

    def direction(self, master, pin):
        return self.directions.get(master, {}).get(pin)

    def index(self):
        """Driver and loads of each net bit. A port drives its input nets and loads its output nets."""
        drivers = {}
        loads = {}
        for port, way in self.ports.items():
            net = self.port_net(port)
            if way == "input":
                drivers[net] = ("PORT", port)
            else:
                loads.setdefault(net, []).append(("PORT", port))
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if net is None:
                    continue
                way = self.direction(master, pin)
                if way == "OUTPUT":
                    drivers[net] = (name, pin)
                else:
                    loads.setdefault(net, []).append((name, pin))
        self._drivers = drivers
        self._loads = loads

    def driver(self, net):
        if self._drivers is None:
            self.index()
        return self._drivers.get(net)

    def loads(self, net):
        if self._loads is None:
            self.index()
        return self._loads.get(net, [])

    def port_net(self, port):
        return self.port_alias.get(port, port)

    def master(self, instance):
        return self.instances[instance][0]

    def pin_net(self, instance, pin):
        return self.instances[instance][1].get(pin)


def read_lef(path, directions):
    master = None
    pin = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            master = words[1]
            directions.setdefault(master, {})
        elif words[0] == "PIN" and master:
            pin = words[1]
        elif words[0] == "DIRECTION" and master and pin:
            directions[master][pin] = words[1]
        elif words[0] == "END" and len(words) > 1:
            if words[1] == pin:
                pin = None
            elif words[1] == master:
                master = None


def kit_directions(extra_lefs=()):
    directions = {}
    for name in KIT_LEFS:
        read_lef(os.path.join(PLATFORM, "lef", name), directions)
    for path in extra_lefs:
        read_lef(path, directions)
    return directions


def block_lefs(netlist_path):
    """LEF views of hardened blocks that a level instantiates, looked for beside the other levels' builds."""
    build = os.path.dirname(os.path.dirname(os.path.abspath(netlist_path)))
    return sorted(glob.glob(os.path.join(build, "*", "*.lef")))


def _name(token):
    return token[1:] if token.startswith("\\") else token


def _constant_bits(token):
    size, _, rest = token.partition("'")
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "")
    width = int(size) if size else 32
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(d, 16), "04b") if d not in "xXzZ" else d * 4 for d in digits)
    elif base == "o":
        bits = "".join(format(int(d, 8), "03b") if d not in "xXzZ" else d * 3 for d in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits.rjust(width, "0")[-width:]
    return ["1'b" + b.lower() for b in bits]


class _Parser:
    def __init__(self, text):
        self.tokens = TOKEN.findall(text)
        self.at = 0
        self.ranges = {}

    def peek(self):
        return self.tokens[self.at] if self.at < len(self.tokens) else None

    def take(self, expected=None):
        token = self.tokens[self.at]
        if expected is not None and token != expected:
            raise SyntaxError(f"expected {expected!r}, found {token!r} at token {self.at}")
        self.at += 1
        return token

    def skip_statement(self):
        while self.take() != ";":
            pass

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def bits(self, name, span):
        if span is None:
            return [name]
        high, low = span
        step = -1 if high >= low else 1
        return [f"{name}[{i}]" for i in range(high, low + step, step)]

    def expression(self):
        """Net bits of an expression, most significant first."""
        token = self.take()
        if token == "{":
            result = []
            while True:
                result.extend(self.expression())
                if self.take() == "}":
                    return result
        if "'" in token:
            return _constant_bits(token)
        name = _name(token)
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                return self.bits(name, (high, low))
            self.take("]")
            return [f"{name}[{high}]"]
        return self.bits(name, self.ranges.get(name))


def _pin_bits(directions, master, pin, count):
    known = directions.get(master, {})
    if count == 1 and (pin in known or f"{pin}[0]" not in known):
        return [pin]
    return [f"{pin}[{i}]" for i in range(count - 1, -1, -1)]


def read_verilog(path, directions, top=None):
    """The one module of a flat netlist (or the module named top) with its instances bit-blasted."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    parser = _Parser(text)
    netlist = Netlist()
    netlist.directions = directions
    aliases = []
    found = False
    while parser.peek() is not None:
        if parser.take() != "module":
            continue
        name = _name(parser.take())
        if top and name != top:
            while parser.peek() not in (None, "endmodule"):
                parser.take()
            continue
        found = True
        netlist.top = name
        parser.skip_statement()
        while parser.peek() != "endmodule":
            word = parser.take()
            if word in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                span = parser.range()
                while True:
                    signal = _name(parser.take())
                    parser.ranges[signal] = span
                    if word in ("input", "output", "inout"):
                        for bit in parser.bits(signal, span):
                            netlist.ports[bit] = "input" if word == "input" else "output"
                    if parser.take() == ";":
                        break
            elif word == "assign":
                left = parser.expression()
                parser.take("=")
                right = parser.expression()
                parser.take(";")
                aliases.extend(zip(left, right))
            else:
                master = _name(word)
                if parser.peek() == "#":
                    raise SyntaxError(f"parameterised instance of {master} in a gate netlist")
                instance = _name(parser.take())
                parser.take("(")
                pins = {}
                while parser.peek() != ")":
                    if parser.peek() == ",":
                        parser.take()
                        continue
                    parser.take(".")
                    pin = _name(parser.take())
                    parser.take("(")
                    nets = [] if parser.peek() == ")" else parser.expression()
                    parser.take(")")
                    for bit, net in zip(_pin_bits(directions, master, pin, len(nets)), nets):
                        pins[bit] = net
                parser.take(")")
                parser.take(";")
                netlist.instances[instance] = (master, pins)
        break
    if not found:
        raise SyntaxError(f"no module {top or ''} in {path}")
    _join_aliases(netlist, aliases)
    return netlist


def _join_aliases(netlist, aliases):
    """Fold assign statements: each left-hand net becomes its right-hand net, ports keep their own names."""
    if not aliases:
        return
    parent = {}

    def find(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    for left, right in aliases:
        a, b = find(left), find(right)
        if a == b:
            continue
        # a port name wins, so that ports stay findable by name
        if a in netlist.ports and b not in netlist.ports:
            parent[b] = a
        else:
            parent[a] = b
    for name, (master, pins) in netlist.instances.items():
        for pin, net in pins.items():
            pins[pin] = find(net)
    for port in netlist.ports:
        root = find(port)
        if root != port:
            netlist.port_alias[port] = root


def read_def(path, directions):
    """Components and nets of a DEF, enough for counts and connectivity."""
    netlist = Netlist()
    netlist.directions = directions
    section = None
    statement = []
    unescape = re.compile(r"\\(.)")
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "DESIGN":
                    netlist.top = words[1]
                elif words[0] in ("COMPONENTS", "NETS", "PINS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement.extend(words)
            if words[-1] != ";":
                continue
            if statement[0] == "-":
                if section == "COMPONENTS":
                    netlist.instances[unescape.sub(r"\1", statement[1])] = (statement[2], {})
                elif section == "PINS":
                    name = unescape.sub(r"\1", statement[1])
                    if "DIRECTION" in statement:
                        way = statement[statement.index("DIRECTION") + 1]
                        netlist.ports[name] = "input" if way == "INPUT" else "output"
                elif section == "NETS":
                    net = unescape.sub(r"\1", statement[1])
                    members = []
                    i = 2
                    while i < len(statement) and statement[i] not in ("+", ";"):
                        if statement[i] == "(":
                            members.append((unescape.sub(r"\1", statement[i + 1]), unescape.sub(r"\1", statement[i + 2])))
                            i += 4
                        else:
                            i += 1
                    # a net on a port takes the port's name, as in the Verilog
                    ports = [pin for owner, pin in members if owner == "PIN"]
                    if ports:
                        net = ports[0]
                        for port in ports[1:]:
                            netlist.port_alias[port] = net
                    for owner, pin in members:
                        if owner != "PIN" and owner in netlist.instances:
                            netlist.instances[owner][1][pin] = net
            statement = []
    return netlist


def read(path, top=None, extra_lefs=()):
    directions = kit_directions(list(extra_lefs) + block_lefs(path))
    if path.endswith(".def"):
        return read_def(path, directions)
    return read_verilog(path, directions, top)
