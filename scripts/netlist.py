# Gate-level netlist reader

import re
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhdoBHDO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)


class NetlistError(Exception):
    pass


def read_liberty_pins(paths):
    """Return {cell: {pin: (direction, function)}} from Liberty files."""
    cells = {}
    for path in paths:
        cell = pin = None
        depth = cell_depth = pin_depth = 0
        for line in Path(path).read_text(errors="replace").splitlines():
            text = line.strip()
            match = re.match(r'cell\s*\(\s*"?([^")\s]+)"?\s*\)', text)
            if match:
                cell, cell_depth = match.group(1), depth
                cells.setdefault(cell, {})
            match = re.match(r'pin\s*\(\s*"?([^")\s]+)"?\s*\)', text)
            if match and cell:
                pin, pin_depth = match.group(1), depth
                cells[cell].setdefault(pin, ["input", ""])
            match = re.match(r'direction\s*:\s*"?(\w+)"?', text)
            if match and pin:
                cells[cell][pin][0] = match.group(1)
            match = re.match(r'function\s*:\s*"([^"]*)"', text)
            if match and pin:
                cells[cell][pin][1] = match.group(1).replace(" ", "")
            depth += text.count("{") - text.count("}")
            if pin and depth <= pin_depth:
                pin = None
            if cell and depth <= cell_depth:
                cell = None
    return {cell: {pin: tuple(value) for pin, value in pins.items()} for cell, pins in cells.items()}


def buffer_kind(pins):
    """Return (input, output, inverting) for a one-input, one-output buffer or inverter, else None."""
    inputs = [name for name, (direction, _) in pins.items() if direction == "input"]
    outputs = [(name, function) for name, (direction, function) in pins.items() if direction == "output"]
    if len(inputs) != 1 or len(outputs) != 1:
        return None
    name, function = outputs[0]
    function = function.replace("(", "").replace(")", "")
    if function == inputs[0]:
        return inputs[0], name, False
    if function in (f"!{inputs[0]}", f"{inputs[0]}'"):
        return inputs[0], name, True
    return None


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def port_bits(self, port):
        if port not in self.ranges:
            return [port]
        high, low = self.ranges[port]
        step = -1 if high >= low else 1
        return [f"{port}[{bit}]" for bit in range(high, low + step, step)]


def clean(token):
    return token[1:] if token.startswith("\\") else token


def read_verilog(paths):
    """Return {module name: Module} of structural Verilog files."""
    modules = {}
    for path in paths:
        tokens = [token for token in TOKEN.findall(Path(path).read_text()) if not token.startswith(("//", "/*"))]
        position = 0

        def take(expected=None):
            nonlocal position
            token = tokens[position]
            position += 1
            if expected is not None and token != expected:
                raise NetlistError(f"{path}: expected {expected!r}, found {token!r} at token {position}")
            return token

        def peek():
            return tokens[position] if position < len(tokens) else None

        def net_expression():
            token = take()
            if token == "{":
                items = []
                while True:
                    items.extend(net_expression())
                    if take() == "}":
                        return items
            name = clean(token)
            if peek() == "[" and not token.startswith("\\"):
                take("[")
                high = take()
                if peek() == ":":
                    take(":")
                    low = take()
                    take("]")
                    step = -1 if int(high) >= int(low) else 1
                    return [f"{name}[{bit}]" for bit in range(int(high), int(low) + step, step)]
                take("]")
                return [f"{name}[{high}]"]
            if "'" in name:
                return [f"const:{name}"]
            if name in module.ranges and not token.startswith("\\"):
                return module.port_bits(name)
            return [name]

        while position < len(tokens):
            if take() != "module":
                continue
            module = Module(clean(take()))
            modules[module.name] = module
            if peek() == "(":
                take("(")
                while peek() != ")":
                    token = take()
                    if token != ",":
                        module.ports.append(clean(token))
                take(")")
            take(";")
            while peek() != "endmodule":
                keyword = take()
                if keyword in ("input", "output", "inout", "wire"):
                    span = None
                    if peek() == "[":
                        take("[")
                        high = int(take())
                        take(":")
                        low = int(take())
                        take("]")
                        span = (high, low)
                    while True:
                        name = clean(take())
                        if keyword != "wire":
                            module.directions[name] = keyword
                        if span:
                            module.ranges[name] = span
                        if take() == ";":
                            break
                elif keyword == "assign":
                    left = net_expression()
                    take("=")
                    right = net_expression()
                    take(";")
                    if len(left) != len(right):
                        raise NetlistError(f"{path}: assign of unequal widths in {module.name}")
                    module.assigns.extend(zip(left, right))
                else:
                    cell = clean(keyword)
                    name = clean(take())
                    take("(")
                    pins = {}
                    while peek() != ")":
                        if take() == ",":
                            continue
                        pin = clean(take())
                        take("(")
                        pins[pin] = net_expression() if peek() != ")" else []
                        take(")")
                    take(")")
                    take(";")
                    module.instances.append((cell, name, pins))
            take("endmodule")
    return modules


class FlatDesign:
    """A design flattened below one top module, with assigns merged into their nets."""

    def __init__(self, modules, top, liberty):
        if top not in modules:
            raise NetlistError(f"module {top} is in none of the netlists")
        self.modules = modules
        self.liberty = liberty
        self.top = modules[top]
        self.parent = {}
        self.cells = []
        self.hierarchy = []
        self._flatten(self.top, "", {})
        self.loads = {}
        self.drivers = {}
        for index, (cell, name, pins) in enumerate(self.cells):
            library = liberty.get(cell, {})
            for pin, net in pins.items():
                direction = library.get(pin, ("input", ""))[0]
                table = self.drivers if direction == "output" else self.loads
                table.setdefault(net, []).append((index, pin))
        self._merge()

    def find(self, net):
        while self.parent.get(net, net) != net:
            self.parent[net] = self.parent.get(self.parent[net], self.parent[net])
            net = self.parent[net]
        return net

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if first.startswith("const:"):
                first, second = second, first
            self.parent[first] = second

    def _flatten(self, module, prefix, port_nets):
        def local(net):
            if net.startswith("const:") or not prefix:
                return net
            return port_nets.get(net, prefix + net)

        for left, right in module.assigns:
            self.join(local(left), local(right))
        for cell, name, pins in module.instances:
            if cell in self.modules:
                child = self.modules[cell]
                mapping = {}
                for pin, nets in pins.items():
                    bits = child.port_bits(pin)
                    if len(bits) != len(nets):
                        raise NetlistError(f"{prefix}{name}: pin {pin} has {len(nets)} nets for {len(bits)} bits")
                    for bit, net in zip(bits, nets):
                        mapping[bit] = local(net)
                self.hierarchy.append((prefix + name, cell))
                self._flatten(child, f"{prefix}{name}/", mapping)
            else:
                if cell not in self.liberty and not pins:
                    continue
                if cell not in self.liberty:
                    raise NetlistError(f"cell {cell} of {prefix}{name} is in no Liberty file and no netlist")
                flat = {}
                for pin, nets in pins.items():
                    if len(nets) == 1:
                        flat[pin] = local(nets[0])
                    else:
                        for bit, net in zip(reversed(range(len(nets))), nets):
                            flat[f"{pin}[{bit}]"] = local(net)
                self.cells.append((cell, prefix + name, flat))

    def _merge(self):
        loads, drivers = {}, {}
        for table, merged in ((self.loads, loads), (self.drivers, drivers)):
            for net, pins in table.items():
                merged.setdefault(self.find(net), []).extend(pins)
        self.loads, self.drivers = loads, drivers
        self.cells = [(cell, name, {pin: self.find(net) for pin, net in pins.items()}) for cell, name, pins in self.cells]
