import re

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<mark>[()\[\]{}.,;:=])
""", re.VERBOSE)

DECLARATIONS = ("input", "output", "inout", "wire", "supply0", "supply1", "tri")


class NetlistError(Exception):
    pass


class Instance:
    def __init__(self, master, name, pins, line):
        self.master = master
        self.name = name
        self.pins = pins
        self.line = line


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}
        self.port_order = []
        self.instances = []
        self.assigns = []


def tokens(text, path):
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if match is None:
            raise NetlistError("%s:%d: cannot read '%s'" % (path, line, text[position:position + 20].split("\n")[0]))
        kind = match.lastgroup
        value = match.group(0)
        if kind == "space":
            line += value.count("\n")
        else:
            yield kind, value, line
        position = match.end()


def statements(text, path):
    current = []
    for kind, value, line in tokens(text, path):
        current.append((kind, value, line))
        if value == ";" and kind == "mark":
            yield current
            current = []
        elif kind == "name" and value == "endmodule" and len(current) == 1:
            yield current
            current = []
    if current:
        raise NetlistError("%s:%d: statement without its ';'" % (path, current[0][2]))


def constant_bits(value):
    match = re.match(r"(\d+)'[sS]?([bBhHoOdD])([0-9a-fA-FxXzZ_?]+)$", value)
    if match is None:
        return None
    width = int(match.group(1))
    digits = match.group(3).replace("_", "")
    base = match.group(2).lower()
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(digit, 16), "04b") if digit not in "xXzZ?" else digit * 4 for digit in digits)
    elif base == "o":
        bits = "".join(format(int(digit, 8), "03b") if digit not in "xXzZ?" else digit * 3 for digit in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits.rjust(width, "0")[-width:]
    return ["constant 1'b" + bit.lower() for bit in bits]


def net_reference(items, path):
    """A single-bit net, a bus bit, an escaped name or a constant; None for an open pin.
    A concatenation gives a list of these, most significant first."""
    if not items:
        return None
    if items[0][1] == "{" and items[-1][1] == "}":
        bits = []
        element = []
        for item in items[1:-1] + [("mark", ",", items[-1][2])]:
            if item[1] == ",":
                if len(element) == 1 and element[0][0] == "number" and "'" in element[0][1]:
                    expanded = constant_bits(element[0][1])
                    if expanded is None:
                        raise NetlistError("%s:%d: cannot read the constant %s" % (path, item[2], element[0][1]))
                    bits += expanded
                else:
                    single = net_reference(element, path)
                    if single is None or isinstance(single, list):
                        raise NetlistError("%s:%d: unsupported concatenation" % (path, item[2]))
                    bits.append(single)
                element = []
            else:
                element.append(item)
        return bits
    kinds = [kind for kind, _, _ in items]
    values = [value for _, value, _ in items]
    if kinds == ["escaped"]:
        return values[0]
    if kinds == ["name"]:
        return values[0]
    if kinds == ["number"] and "'" in values[0]:
        bits = constant_bits(values[0])
        if bits is None:
            raise NetlistError("%s:%d: cannot read the constant %s" % (path, items[0][2], values[0]))
        return bits[0] if len(bits) == 1 else bits
    if len(items) == 4 and kinds[0] in ("name", "escaped") and values[1] == "[" and kinds[2] == "number" and values[3] == "]":
        return "%s[%d]" % (values[0], int(values[2]))
    raise NetlistError("%s:%d: unsupported connection '%s'" % (path, items[0][2], " ".join(values)))


def parse_range(items, path):
    if items and items[0][1] == "[":
        if len(items) < 5 or items[2][1] != ":" or items[4][1] != "]":
            raise NetlistError("%s:%d: bad range" % (path, items[0][2]))
        return int(items[1][1]), int(items[3][1]), items[5:]
    return None, None, items


def read(path):
    with open(path) as handle:
        text = handle.read()
    netlist = Netlist()
    modules = 0
    for statement in statements(text, path):
        first = statement[0][1]
        line = statement[0][2]
        values = [value for _, value, _ in statement]

        if first == "module":
            modules += 1
            if modules > 1:
                raise NetlistError("%s:%d: a second module; only a flat netlist is read" % (path, line))
            netlist.module = values[1]
            netlist.port_order = [value for kind, value, _ in statement[2:] if kind in ("name", "escaped")]
            continue
        if first == "endmodule":
            continue
        if first in DECLARATIONS:
            msb, lsb, rest = parse_range(statement[1:-1], path)
            names = [value for kind, value, _ in rest if kind in ("name", "escaped")]
            if not names or any(value not in (",",) for kind, value, _ in rest if kind == "mark"):
                raise NetlistError("%s:%d: cannot read the declaration" % (path, line))
            if first in ("input", "output", "inout"):
                for name in names:
                    netlist.ports[name] = (first, msb, lsb)
            continue
        if first == "assign":
            if "=" not in values:
                raise NetlistError("%s:%d: assign without '='" % (path, line))
            split = values.index("=")
            target = net_reference(statement[1:split], path)
            source = net_reference(statement[split + 1:-1], path)
            netlist.assigns.append((target, source, line))
            continue

        # An instance: MASTER NAME ( .PIN ( NET ) , ... ) ;
        if (len(statement) < 5 or statement[0][0] != "name" or statement[1][0] not in ("name", "escaped")
                or values[2] != "(" or values[-2] != ")"):
            raise NetlistError("%s:%d: cannot read '%s'" % (path, line, " ".join(values[:6])))
        body = statement[3:-2]
        pins = {}
        position = 0
        while position < len(body):
            if body[position][1] == ",":
                position += 1
                continue
            if body[position][1] != "." or position + 2 >= len(body) or body[position + 2][1] != "(":
                raise NetlistError("%s:%d: instance %s has a connection by position" % (path, line, values[1]))
            pin = body[position + 1][1]
            depth = 0
            end = position + 2
            while True:
                if body[end][1] == "(":
                    depth += 1
                elif body[end][1] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
                if end >= len(body):
                    raise NetlistError("%s:%d: unbalanced brackets in %s" % (path, line, values[1]))
            reference = net_reference(body[position + 3:end], path)
            if isinstance(reference, list):
                for offset, bit in enumerate(reversed(reference)):
                    pins["%s[%d]" % (pin, offset)] = bit
            else:
                pins[pin] = reference
            position = end + 1
        netlist.instances.append(Instance(values[0], values[1], pins, line))
    if modules == 0:
        raise NetlistError("%s: no module" % path)
    return netlist


def port_bits(netlist, direction):
    bits = []
    for name, (kind, msb, lsb) in netlist.ports.items():
        if kind != direction:
            continue
        if msb is None:
            bits.append(name)
        else:
            step = 1 if lsb >= msb else -1
            bits += ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]
    return bits


def read_lef_pins(paths):
    """Pin directions of every macro in the given LEF files."""
    directions = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif words[0] == "PIN" and macro is not None and len(words) > 1:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro is not None and pin is not None:
                    directions[macro][pin] = words[1].rstrip(";").upper()
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return directions
