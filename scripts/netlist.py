import re


class NetlistError(Exception):
    pass


# CELL PIN DIRECTIONS
def cell_outputs(model_paths):
    outputs = {}
    module = None
    for path in model_paths:
        try:
            with open(path, encoding="utf-8", errors="replace") as handle:
                for line in handle:
                    words = line.replace(",", " ").replace(";", " ").split()
                    if not words:
                        continue
                    if words[0] == "module":
                        module = words[1].split("(")[0]
                        outputs.setdefault(module, set())
                    elif words[0] == "endmodule":
                        module = None
                    elif words[0] == "output" and module:
                        outputs[module].update(word for word in words[1:] if not word.startswith("["))
        except OSError as error:
            raise NetlistError(f"cannot read cell models {path}: {error}")
    if not outputs:
        raise NetlistError("no cell modules found in the models")
    return outputs


# FLAT NETLIST
# A statement is split at the semicolon that ends it. Escaped names end at
# white space and may hold brackets, so a net is kept exactly as written.
NET = r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxzXZ]+"
PIN = re.compile(r"\.(\w+)\s*\(\s*(" + NET + r"|\{[^{}]*\})?\s*\)")
INSTANCE = re.compile(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
ASSIGN = re.compile(r"\s*assign\s+(" + NET + r")\s*=\s*(" + NET + r")\s*$", re.S)
DECLARATION = re.compile(r"\s*(input|output|inout|wire)\b(.*)$", re.S)


class Instance:
    __slots__ = ("cell", "name", "pins", "start", "end")

    def __init__(self, cell, name, pins, start, end):
        self.cell = cell
        self.name = name
        self.pins = pins
        self.start = start
        self.end = end


class Netlist:
    def __init__(self, path, outputs):
        self.path = path
        try:
            with open(path, encoding="utf-8", errors="replace") as handle:
                self.text = handle.read()
        except OSError as error:
            raise NetlistError(f"cannot read netlist {path}: {error}")
        self.instances = {}
        self.assigns = []
        self.ports = {}
        self.driver = {}
        self.loads = {}
        self._parse(outputs)

    def _parse(self, outputs):
        body_start = self.text.find(");")
        if not self.text.lstrip().startswith("module") or body_start < 0:
            raise NetlistError(f"{self.path} does not start with a module header")
        position = body_start + 2
        end = self.text.find("endmodule", position)
        if end < 0 or self.text.find("module ", end + 9) >= 0:
            raise NetlistError(f"{self.path} is not a single flat module")
        for match in re.finditer(r"[^;]*;", self.text[position:end]):
            statement = match.group(0)[:-1]
            if not statement.strip():
                continue
            start = position + match.start()
            declaration = DECLARATION.match(statement)
            if declaration:
                self._declare(declaration.group(1), declaration.group(2))
                continue
            assign = ASSIGN.match(statement)
            if assign:
                self.assigns.append((assign.group(1), assign.group(2)))
                self._connect(assign.group(1), ("assign", len(self.assigns) - 1, "Y"), True)
                self._connect(assign.group(2), ("assign", len(self.assigns) - 1, "A"), False)
                continue
            instance = INSTANCE.match(statement)
            if not instance:
                raise NetlistError(f"unparsed statement in {self.path}: {statement.strip()[:120]}")
            cell, name, connections = instance.groups()
            if cell not in outputs:
                raise NetlistError(f"no model of cell {cell} ({name})")
            pins = {}
            for pin in PIN.finditer(connections):
                pins[pin.group(1)] = pin.group(2)
            leftover = PIN.sub("", connections).replace(",", "").strip()
            if leftover:
                raise NetlistError(f"unparsed pins of {name}: {leftover[:120]}")
            self.instances[name] = Instance(cell, name, pins, start, position + match.end() - 1)
            for pin, net in pins.items():
                if net is None:
                    continue
                if net.startswith("{"):
                    # Bus pins of the macros list their nets from the top bit.
                    for part in re.findall(NET, net[1:-1]):
                        self._connect(part, ("cell", name, pin), pin in outputs[cell])
                else:
                    self._connect(net, ("cell", name, pin), pin in outputs[cell])

    def _declare(self, kind, text):
        text = text.strip()
        width = re.match(r"\[(\d+):(\d+)\]\s*(.*)$", text, re.S)
        if width:
            high, low, text = int(width.group(1)), int(width.group(2)), width.group(3)
        names = [name.strip() for name in text.split(",") if name.strip()]
        if kind == "wire":
            return
        for name in names:
            if width:
                for bit in range(min(high, low), max(high, low) + 1):
                    self.ports[f"{name}[{bit}]"] = kind
            else:
                self.ports[name] = kind

    def _connect(self, net, terminal, is_output):
        if "'" in net:
            return
        if is_output:
            if net in self.driver:
                raise NetlistError(f"net {net} has two drivers")
            self.driver[net] = terminal
        else:
            self.loads.setdefault(net, []).append(terminal)

    def statement(self, name):
        instance = self.instances[name]
        return self.text[instance.start:instance.end]
