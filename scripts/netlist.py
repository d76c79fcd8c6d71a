"""Reader of flat gate-level Verilog netlists, as Yosys and OpenROAD write them."""

import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bhdoBHDO][0-9a-fA-FxzXZ_?]+|\d+|\S")
RANGE = re.compile(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]")


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


class Netlist:
    """One module: its ports, instances and the net of every scalar pin.

    A net is named by its bit, "bus[3]" or "scalar". Nets joined by assign
    statements share one name.
    """

    def __init__(self, text, top=None):
        self.inputs, self.outputs = [], []
        self.instances = {}
        self._alias = {}
        self._widths = {}
        body = self._module(text, top)
        self._read(body)
        self.loads, self.drivers = {}, {}

    def _module(self, text, top):
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\S+)\s*(.*?)\bendmodule\b", text, flags=re.S):
            if top is None or match.group(1) == top:
                self.name = match.group(1)
                return match.group(2)
        raise ValueError(f"no module {top or ''} in the netlist")

    def _read(self, body):
        for statement in body.split(";"):
            tokens = TOKEN.findall(statement)
            if not tokens:
                continue
            head = tokens[0]
            if head in ("input", "output", "wire", "inout"):
                self._declare(head, statement)
            elif head == "assign":
                left, right = statement.split("=", 1)
                for one, other in zip(self._bits(left.replace("assign", "", 1)), self._bits(right)):
                    self._join(one, other)
            elif len(tokens) > 2 and tokens[2] == "(" or len(tokens) > 3 and tokens[1] == "#":
                self._instance(tokens, statement)

    def _declare(self, kind, statement):
        match = RANGE.search(statement)
        names = TOKEN.findall(RANGE.sub(" ", statement))[1:]
        for name in (token for token in names if token not in (",", "wire", "reg", "signed")):
            name = name.lstrip("\\")
            bits = [f"{name}[{i}]" for i in _span(match)] if match else [name]
            self._widths[name] = bits
            if kind == "input":
                self.inputs += bits
            elif kind == "output":
                self.outputs += bits

    def _instance(self, tokens, statement):
        cell, name = tokens[0], tokens[1].lstrip("\\")
        instance = Instance(cell, name)
        # Pins are read after the instance name, whose escaped form can end
        # in ".word (" and would read as a pin.
        connections = statement[statement.index(tokens[1]) + len(tokens[1]):]
        for pin, value in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", connections):
            bits = self._bits(value)
            if len(bits) == 1:
                instance.pins[pin] = bits[0]
        self.instances[name] = instance

    def _bits(self, expression):
        expression = expression.strip()
        if expression.startswith("{"):
            return [bit for part in _split(expression[1:-1]) for bit in self._bits(part)]
        if not expression:
            return []
        constant = re.fullmatch(r"(\d+)'[sS]?([bB])([01xXzZ_]+)", expression)
        if constant:
            return [f"1'b{digit}" for digit in constant.group(3).replace("_", "")[-int(constant.group(1)):]]
        escaped = re.fullmatch(r"\\(\S+)(\s*\[\s*(\d+)\s*\])?", expression)
        if escaped:
            return [escaped.group(1) + (f"[{escaped.group(3)}]" if escaped.group(2) else "")]
        part = re.fullmatch(r"([A-Za-z_][\w$]*)\s*\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\]", expression)
        if part:
            if part.group(3) is None:
                return [f"{part.group(1)}[{part.group(2)}]"]
            return [f"{part.group(1)}[{i}]" for i in _span(part, 2)]
        return list(self._widths.get(expression, [expression]))

    def _join(self, one, other):
        one, other = self.net(one), self.net(other)
        if one != other:
            self._alias[one] = other

    def net(self, bit):
        while bit in self._alias:
            bit = self._alias[bit]
        return bit

    def connect(self, outputs_of):
        """Index loads and drivers; outputs_of(cell) gives a cell's output pins."""
        for instance in self.instances.values():
            outputs = outputs_of(instance.cell)
            for pin, bit in instance.pins.items():
                table = self.drivers if pin in outputs else self.loads
                table.setdefault(self.net(bit), []).append((instance, pin))


def _span(match, first=1):
    high, low = int(match.group(first)), int(match.group(first + 1))
    step = 1 if high >= low else -1
    return range(high, low - step, -step)


def _split(text):
    parts, depth, start = [], 0, 0
    for i, char in enumerate(text):
        if char in "{(":
            depth += 1
        elif char in "})":
            depth -= 1
        elif char == "," and depth == 0:
            parts.append(text[start:i])
            start = i + 1
    parts.append(text[start:])
    return parts
