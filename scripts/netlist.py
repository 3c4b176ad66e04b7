import glob
import os
import re

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
FLAVORS = ["R", "L", "SL"]

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)|(\S)")
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1"}


class NetlistError(Exception):
    pass


# TOKENS
def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for escaped, name, number, mark in TOKEN.findall(text):
        if escaped:
            yield ("name", escaped)
        elif name:
            yield ("name", name)
        elif number:
            yield ("number", number)
        else:
            yield ("mark", mark)


def constant_bits(number):
    if "'" not in number:
        raise NetlistError(f"unsized constant {number} in a connection")
    width, value = number.split("'")
    base = value[0].lower() if value[0] not in "sS" else value[1].lower()
    digits = value.lstrip("sS")[1:].replace("_", "").lower()
    if base != "b":
        if any(d in "xz?" for d in digits):
            raise NetlistError(f"constant {number} is not binary")
        digits = format(int(digits, {"h": 16, "d": 10, "o": 8}[base]), "b")
    width = int(width) if width else len(digits)
    digits = digits.rjust(width, "0")[-width:]
    return ["1'b" + d for d in digits]


# MODULE
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}          # bit -> direction
        self.port_order = []
        self.ranges = {}         # bus -> (msb, lsb)
        self.instances = {}      # name -> (master, {pin: [bits]})
        self.parent = {}         # assign aliases

    def bits(self, name, index=None):
        if index is not None:
            return [f"{name}[{i}]" for i in index]
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]

    def root(self, bit):
        while self.parent.get(bit, bit) != bit:
            bit = self.parent[bit]
        return bit

    def join(self, a, b):
        a, b = self.root(a), self.root(b)
        if a == b:
            return
        # Ports and constants stay the names of their nets.
        if a in self.ports or a.startswith("1'b"):
            self.parent[b] = a
        else:
            self.parent[a] = b


class Parser:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.at = 0

    def peek(self, offset=0):
        index = self.at + offset
        return self.items[index] if index < len(self.items) else ("end", "")

    def take(self, kind=None, value=None):
        item = self.peek()
        if (kind and item[0] != kind) or (value and item[1] != value):
            raise NetlistError(f"expected {value or kind}, found '{item[1]}' at token {self.at}")
        self.at += 1
        return item[1]

    def number(self):
        return int(self.take("number"))

    def optional_range(self):
        if self.peek()[1] != "[":
            return None
        self.take("mark", "[")
        msb = self.number()
        self.take("mark", ":")
        lsb = self.number()
        self.take("mark", "]")
        return msb, lsb

    def expression(self, module):
        kind, value = self.peek()
        if kind == "number":
            self.take()
            return constant_bits(value)
        if value == "{":
            self.take()
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.peek()[1] == ",":
                    self.take()
                    continue
                self.take("mark", "}")
                return bits
        name = self.take("name")
        if self.peek()[1] != "[":
            return module.bits(name)
        self.take("mark", "[")
        first = self.number()
        if self.peek()[1] == ":":
            self.take()
            last = self.number()
            self.take("mark", "]")
            step = -1 if first >= last else 1
            return module.bits(name, range(first, last + step, step))
        self.take("mark", "]")
        return module.bits(name, [first])

    def declaration(self, module, keyword):
        span = self.optional_range()
        while True:
            name = self.take("name")
            if span:
                module.ranges[name] = span
            if keyword in ("input", "output", "inout"):
                for bit in module.bits(name):
                    module.ports[bit] = keyword
            if self.peek()[1] != ",":
                break
            self.take()
        self.take("mark", ";")

    def instance(self, module, master):
        name = self.take("name")
        self.take("mark", "(")
        pins = {}
        while self.peek()[1] != ")":
            self.take("mark", ".")
            pin = self.take("name")
            self.take("mark", "(")
            pins[pin] = [] if self.peek()[1] == ")" else self.expression(module)
            self.take("mark", ")")
            if self.peek()[1] == ",":
                self.take()
        self.take("mark", ")")
        self.take("mark", ";")
        if name in module.instances:
            raise NetlistError(f"instance {name} appears twice")
        module.instances[name] = (master, pins)

    def module(self):
        self.take("name", "module")
        module = Module(self.take("name"))
        if self.peek()[1] == "(":
            self.take()
            while self.peek()[1] != ")":
                self.take()
            self.take("mark", ")")
        self.take("mark", ";")
        while True:
            kind, value = self.peek()
            if kind != "name":
                raise NetlistError(f"statement starts with '{value}' in {module.name}")
            if value == "endmodule":
                self.take()
                return module
            self.take()
            if value in DECLARATIONS:
                self.declaration(module, value)
            elif value == "assign":
                left = self.expression(module)
                self.take("mark", "=")
                right = self.expression(module)
                self.take("mark", ";")
                if len(left) != len(right):
                    raise NetlistError(f"assign of {len(right)} bits to {len(left)} in {module.name}")
                for a, b in zip(left, right):
                    module.join(a, b)
            else:
                self.instance(module, value)


def read(path, top=None):
    """The one module of a flat netlist, or its module named top."""
    parser = Parser(open(path).read())
    modules = {}
    while parser.peek()[0] != "end":
        module = parser.module()
        modules[module.name] = module
    if top is None and len(modules) == 1:
        return next(iter(modules.values()))
    if top not in modules:
        raise NetlistError(f"{path} has no module {top}")
    return modules[top]


# LIBRARY
def pin_directions(masters):
    """Pin directions of the named masters from the kit's LEFs."""
    found = {}
    for path in glob.glob(os.path.join(PLATFORM, "lef", "*.lef")):
        text = open(path).read()
        for name, body in re.findall(r"^MACRO (\S+)\s*\n(.*?)^END \1", text, re.S | re.M):
            if name not in masters or name in found:
                continue
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1", body, re.S | re.M):
                direction = re.search(r"DIRECTION (\w+)", pin_body)
                use = re.search(r"USE (\w+)", pin_body)
                pins[re.sub(r"\[\d+\]$", "", pin)] = (direction.group(1) if direction else "INPUT",
                                                      use.group(1) if use else "SIGNAL")
            found[name] = pins
    missing = sorted(set(masters) - set(found))
    if missing:
        raise NetlistError(f"no LEF view of {', '.join(missing[:5])}")
    return found


def area(masters):
    """Width times height of the named masters from the kit's LEFs, in um2."""
    found = {}
    for path in glob.glob(os.path.join(PLATFORM, "lef", "*.lef")):
        text = open(path).read()
        for name, body in re.findall(r"^MACRO (\S+)\s*\n(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            if name in masters and name not in found and size:
                found[name] = (float(size.group(1)) * float(size.group(2)), "CLASS BLOCK" in body)
    missing = sorted(set(masters) - set(found))
    if missing:
        raise NetlistError(f"no LEF size for {', '.join(missing[:5])}")
    return found


def site_size(site):
    """Width and height of a placement site from the kit's LEFs, in um."""
    for path in sorted(glob.glob(os.path.join(PLATFORM, "lef", "*.lef"))):
        found = re.search(rf"^SITE {re.escape(site)}\s*\n.*?SIZE ([\d.]+) BY ([\d.]+)", open(path).read(), re.S | re.M)
        if found:
            return float(found.group(1)), float(found.group(2))
    raise NetlistError(f"no LEF defines site {site}")


# SIMULATION MODELS
def cell_models(folder):
    """The kit's cell models once for each flavor, as run-time copies in folder.

    The kit models the RVT cells alone; the other flavors are the same functions
    under their own names. The shared primitives stay in the RVT copy.
    """
    sources = sorted(glob.glob(os.path.join(PLATFORM, "verilog", "stdcell", "asap7sc7p5t_*.v")))
    sources.append(os.path.join(PLATFORM, "verilog", "stdcell", "empty.v"))
    if len(sources) < 6:
        raise NetlistError(f"cell models missing under {PLATFORM}/verilog/stdcell")
    text = "".join(open(path).read() + "\n" for path in sources)
    os.makedirs(folder, exist_ok=True)
    files = []
    for flavor in FLAVORS:
        copy = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavor}", text)
        if flavor != "R":
            copy = re.sub(r"^primitive .*?^endprimitive", "", copy, flags=re.S | re.M)
        path = os.path.join(folder, f"cells_{flavor}.v")
        with open(path, "w") as out:
            out.write(copy)
        files.append(path)
    return files
