import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}:;,.=#]|\S")
DIRECTIONS = ("input", "output", "inout")
SKIPPED = ("wire", "supply0", "supply1", "tri", "reg")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.width = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.width:
            return [name]
        high, low = self.width[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


def _name(token):
    return token[1:] if token.startswith("\\") else token


def _constant(token):
    size, _, value = token.partition("'")
    base, digits = value[0].lower(), value[1:].replace("_", "")
    if base == "b":
        text = digits
    elif base == "h":
        text = "".join(format(int(digit, 16), "04b") if digit not in "xXzZ" else digit * 4 for digit in digits)
    else:
        text = format(int(digits), "b")
    return list(text.rjust(int(size), "0")[-int(size):])


class _Reader:
    def __init__(self, text, path):
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
        self.tokens = TOKEN.findall(text)
        self.at = 0
        self.path = path

    def peek(self):
        return self.tokens[self.at] if self.at < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise NetlistError(f"{self.path}: expected {expected!r}, found {token!r} at token {self.at}")
        self.at += 1
        return token

    def range(self):
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def expression(self, module):
        token = self.peek()
        if token == ")":
            return []
        if token == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        self.take()
        if "'" in token:
            return _constant(token)
        name = _name(token)
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        return module.bits(name)


def read(paths, modules=None):
    """Modules of structural netlists by name: ports, directions, instances with their pins' bits, assigns."""
    modules = {} if modules is None else modules
    for path in paths:
        with open(path) as stream:
            reader = _Reader(stream.read(), path)
        while reader.peek() is not None:
            reader.take("module")
            module = Module(_name(reader.take()))
            if reader.peek() == "(":
                reader.take("(")
                while reader.peek() != ")":
                    token = reader.take()
                    if token != ",":
                        module.ports.append(_name(token))
                reader.take(")")
            reader.take(";")
            _body(reader, module)
            modules[module.name] = module
    return modules


def _body(reader, module):
    while True:
        token = reader.take()
        if token == "endmodule":
            return
        if token in DIRECTIONS or token in SKIPPED:
            span = reader.range() if reader.peek() == "[" else None
            while True:
                name = _name(reader.take())
                if span:
                    module.width[name] = span
                if token in DIRECTIONS:
                    module.direction[name] = token
                if reader.take() == ";":
                    break
        elif token == "assign":
            left = reader.expression(module)
            reader.take("=")
            right = reader.expression(module)
            reader.take(";")
            if len(left) != len(right):
                raise NetlistError(f"{reader.path}: assign of {len(right)} bits to {len(left)} in {module.name}")
            module.assigns += zip(left, right)
        else:
            if reader.peek() == "#":
                raise NetlistError(f"{reader.path}: parameters on {token} in {module.name}")
            name = _name(reader.take())
            reader.take("(")
            pins = {}
            while reader.peek() != ")":
                reader.take(".")
                pin = _name(reader.take())
                reader.take("(")
                pins[pin] = reader.expression(module)
                reader.take(")")
                if reader.peek() == ",":
                    reader.take(",")
            reader.take(")")
            reader.take(";")
            module.instances.append((_name(token), name, pins))


def cell_pins(paths):
    """Pin directions of behavioural cell and memory models, by module name."""
    found = {}
    for path in paths:
        with open(path) as stream:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", stream.read(), flags=re.S)
        for name, body in re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
            pins = {}
            for direction, names in re.findall(
                    r"\b(input|output|inout)\b(?:\s+(?:wire|reg|logic))?(?:\s*\[[^\]]*\])?\s*"
                    r"((?:(?!input\b|output\b|inout\b)[A-Za-z_]\w*\s*,\s*)*(?!input\b|output\b|inout\b)[A-Za-z_]\w*)", body):
                for pin in re.split(r"\s*,\s*", names.strip()):
                    pins[pin] = direction
            found[name] = pins
    return found


class Flat:
    """Leaf instances of a hierarchy with every net bit merged through ports and assigns."""

    def __init__(self, modules, top):
        if top not in modules:
            raise NetlistError(f"no module {top}")
        self.top = modules[top]
        self.leaves = []
        self.parent = {}
        self._walk(modules, self.top, "", {})

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(bit, bit) != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        # A constant, else a top-level name, stands for the merged net.
        rank = lambda bit: 0 if bit in ("0", "1") else 1 if "/" not in bit else 2
        if rank(first) < rank(second):
            first, second = second, first
        self.parent[first] = second

    def _walk(self, modules, module, prefix, outside):
        local = lambda bit: bit if bit in ("0", "1") else outside.get(bit, prefix + bit)
        for left, right in module.assigns:
            self.join(local(left), local(right))
        for cell, name, pins in module.instances:
            if cell in modules:
                child = modules[cell]
                mapping = {}
                for pin, bits in pins.items():
                    inner = child.bits(pin)
                    if len(inner) != len(bits):
                        raise NetlistError(f"{prefix}{name}.{pin}: {len(bits)} bits for {len(inner)}")
                    for inside, bit in zip(inner, bits):
                        mapping[inside] = local(bit)
                self._walk(modules, child, f"{prefix}{name}/", mapping)
            else:
                self.leaves.append((cell, prefix + name, {pin: [local(bit) for bit in bits] for pin, bits in pins.items()}))
