#!/usr/bin/env python3
"""Pipeline stage of every mapper and lane register, with the names that it can take in the netlist."""

import argparse
import bisect
import json
import re
import sys
from dataclasses import dataclass, field
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = "scripts/gen_stage_map.py"
COLUMNS = ["family", "stage", "register", "netlist_name"]
FAMILIES = {"mapper": "ldpc_mapper", "pass1": "ldpc_lane_group_pass1", "pass2": "ldpc_lane_group_pass2"}

# Registers whose stage the code does not give
STAGES = {
    "u_mapper.previous_decision": (1, "the last decision of a beat, taken at its stage-1 edge for the next beat's context"),
    "u_decoder.g_group[*].u_pass2.row_enable": (3, "clock enables of the stage-4 rows, taken at the stage-3 edge"),
}

# Netlist names that synthesis takes from logic which passes some register bits unchanged
SYNTHESIS_NAMES = {
    "u_mapper.g_lane[*].u_lane.accumulator": (
        "u_mapper.g_lane[*].u_lane.partial_rows_s2", "low sum bits with a single nonzero row pass the adder unchanged"),
    "u_decoder.g_group[*].u_pass1.g_lane[*].u_lane.absolute": (
        "u_decoder.g_group[*].u_pass1.g_lane[*].u_lane.q_s3", "bit 0 of an absolute value is bit 0 of the value"),
}

TOKEN = re.compile(r"""
    (?P<skip>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<string>"(?:\\.|[^"\\])*")
  | (?P<number>\d*'[sS]?[bodhBODH][0-9a-fA-F_xzXZ?]+|'[01xzXZ]|\d[\d_]*(?:\.\d+)?)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*|\$[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol><<<|>>>|===|!==|<=|>=|==|!=|&&|\|\||<<|>>|::|\+:|-:|\+\+|--|\+=|-=|\|=|&=|\^=|\*\*|->|\S)
""", re.X | re.S)
BIT_TYPES = {"logic", "wire", "reg", "bit"}
DECLARATIONS = BIT_TYPES | {"int", "integer"}
DIRECTIONS = {"input", "output", "inout"}
CONSTANTS = {"localparam", "parameter", "genvar"}
PROCESSES = {"always_ff", "always_comb", "always_latch", "always", "initial", "final"}
OPERATORS = ("<=", "=", "+=", "-=", "|=", "&=", "^=")
OPENING = {"(": ")", "[": "]", "{": "}"}
LOGIC = "logic"


class RtlError(Exception):
    pass


@dataclass
class Token:
    kind: str
    text: str
    where: str


@dataclass
class Declaration:
    name: str
    indices: int
    direction: str = ""


@dataclass
class Scope:
    label: str
    loop: bool
    parent: "Scope" = None
    declarations: dict = field(default_factory=dict)
    constants: set = field(default_factory=set)
    children: dict = field(default_factory=dict)
    items: list = field(default_factory=list)

    def relative(self):
        """Generate block names from the module down to this scope, as the netlist writes them."""
        parts = []
        scope = self
        while scope.parent is not None:
            parts.append(scope.label + ("[*]" if scope.loop else ""))
            scope = scope.parent
        return list(reversed(parts))

    def all(self):
        yield self
        for child in self.children.values():
            yield from child.all()


@dataclass
class Module:
    name: str
    where: str
    ports: list
    root: Scope


@dataclass
class Node:
    path: str
    declaration: Declaration
    drivers: list = field(default_factory=list)
    aliases: set = field(default_factory=set)
    assignments: list = field(default_factory=list)
    top_input: bool = False

    @property
    def name(self):
        return join(self.path, self.declaration.name)

    @property
    def netlist(self):
        return self.name + "[*]" * self.declaration.indices + "_reg"


def join(*parts):
    return ".".join(part for part in parts if part)


def under(name, path):
    return name == path or name.startswith(path + ".")


def ancestry(scope):
    while scope is not None:
        yield scope
        scope = scope.parent


# Reading

def tokenize(path):
    text = Path(path).read_text()
    starts = [0] + [index + 1 for index, char in enumerate(text) if char == "\n"]
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise RtlError(f"{path}:{bisect.bisect(starts, position)}: cannot read {text[position:position + 20]!r}")
        position = match.end()
        if match.lastgroup != "skip":
            tokens.append(Token(match.lastgroup, match.group(), f"{path}:{bisect.bisect(starts, match.start())}"))
    return tokens


def split_top(tokens, separator):
    parts, depth, current = [], 0, []
    for token in tokens:
        if token.text in OPENING:
            depth += 1
        elif token.text in OPENING.values():
            depth -= 1
        if depth == 0 and token.text == separator:
            parts.append(current)
            current = []
        else:
            current.append(token)
    parts.append(current)
    return parts


def declarator(tokens, direction=""):
    """Name and netlist index count of a declaration such as logic signed [3:0] llr [9]."""
    tokens = [token for token in tokens if token.kind != "attribute" and token.text not in ("var", "signed", "unsigned")]
    unpacked = 0
    while tokens and tokens[-1].text == "]":
        depth = 0
        for index in range(len(tokens) - 1, -1, -1):
            depth += {"]": 1, "[": -1}.get(tokens[index].text, 0)
            if depth == 0:
                break
        tokens = tokens[:index]
        unpacked += 1
    if not tokens or tokens[-1].kind != "name":
        raise RtlError(f"{tokens[0].where if tokens else 'declaration'}: cannot read the declaration")
    kind = tokens[0].text if len(tokens) > 1 and tokens[0].text != "[" else "logic"
    packed = any(token.text == "[" for token in tokens[:-1])
    # A struct or an integer type is always wider than one bit, so every bit gets an index
    wide = packed or kind not in BIT_TYPES
    return Declaration(tokens[-1].text, unpacked + (1 if wide else 0), direction)


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else Token("end", "", "end of file")

    def next(self):
        token = self.peek()
        if token.kind == "end":
            raise RtlError(f"{self.tokens[-1].where}: unexpected end of file")
        self.position += 1
        return token

    def expect(self, text):
        token = self.next()
        if token.text != text:
            raise RtlError(f"{token.where}: expected {text!r}, found {token.text!r}")
        return token

    def balanced(self):
        """The tokens inside the bracket pair that starts here."""
        opening = self.next()
        closing = OPENING.get(opening.text)
        if closing is None:
            raise RtlError(f"{opening.where}: expected a bracket, found {opening.text!r}")
        depth, inside = 1, []
        while True:
            token = self.next()
            if token.text in OPENING:
                depth += 1
            elif token.text in OPENING.values():
                depth -= 1
                if depth == 0:
                    return inside
            inside.append(token)

    def until(self, *stops):
        """Tokens up to the first stop outside brackets, and the stop."""
        depth, collected = 0, []
        while True:
            token = self.next()
            if depth == 0 and token.text in stops:
                return collected, token
            if token.text in OPENING:
                depth += 1
            elif token.text in OPENING.values():
                depth -= 1
            collected.append(token)

    def skip_to(self, closing):
        while self.next().text != closing:
            pass

    def label(self):
        if self.peek().text != ":":
            return ""
        self.next()
        return self.next().text

    # Modules and their items

    def modules(self):
        found = []
        while self.peek().kind != "end":
            token = self.next()
            if token.text == "package":
                self.skip_to("endpackage")
            elif token.text == "module":
                found.append(self.module(token))
            elif token.kind != "attribute":
                raise RtlError(f"{token.where}: unexpected {token.text!r} outside a module")
        return found

    def module(self, start):
        name = self.next().text
        while self.peek().text == "import":
            self.skip_to(";")
        if self.peek().text == "#":
            self.next()
            self.balanced()
        ports = []
        if self.peek().text == "(":
            direction = ""
            inside = self.balanced()
            for part in split_top(inside, ",") if inside else []:
                if part and part[0].text in DIRECTIONS:
                    direction = part[0].text
                    part = part[1:]
                if not part or not direction:
                    raise RtlError(f"{start.where}: cannot read the ports of {name}")
                ports.append(declarator(part, direction))
        self.expect(";")
        module = Module(name, start.where, ports, Scope(name, False))
        for port in ports:
            module.root.declarations[port.name] = port
        self.items(module.root, "endmodule")
        return module

    def items(self, scope, closing):
        while True:
            token = self.peek()
            text = token.text
            if text == closing:
                self.next()
                return
            if token.kind == "attribute" or text == "import":
                self.next()
                if text == "import":
                    self.until(";")
            elif text in CONSTANTS:
                self.next()
                statement, _ = self.until(";")
                for part in split_top(statement, ","):
                    before = split_top(part, "=")[0]
                    if before:
                        scope.constants.add(before[-1].text)
            elif text == "typedef":
                self.until(";")
            elif text in ("function", "task"):
                self.skip_to("end" + text)
            elif text == "assign":
                self.next()
                left, _ = self.until("=")
                right, _ = self.until(";")
                scope.items.append(("assign", left, right, token.where))
            elif text in PROCESSES:
                self.next()
                if self.peek().text == "@":
                    self.next()
                    self.balanced()
                assignments = []
                self.statement(assignments, set())
                scope.items.append(("process", text, assignments, token.where))
            elif text == "for":
                self.next()
                self.balanced()
                self.block(scope, token, True)
            elif text == "if":
                self.generate_if(scope)
            elif text in DECLARATIONS or (token.kind == "name" and self.declaration_ahead()):
                statement, _ = self.until(";")
                if len(split_top(statement, ",")) > 1:
                    raise RtlError(f"{token.where}: declare one signal a statement")
                declaration = declarator(statement)
                scope.declarations[declaration.name] = declaration
            elif token.kind == "name":
                self.instance(scope)
            else:
                raise RtlError(f"{token.where}: cannot read {text!r}")

    def declaration_ahead(self):
        if self.peek(1).text == "#":
            return False
        return not (self.peek(1).kind == "name" and self.peek(2).text == "(")

    def block(self, scope, token, loop):
        """A labelled generate block, its items and its end."""
        self.expect("begin")
        label = self.label()
        if not label:
            raise RtlError(f"{token.where}: generate block without a label")
        if label in scope.children:
            raise RtlError(f"{token.where}: generate block {label} appears twice")
        child = Scope(label, loop, scope)
        scope.children[label] = child
        self.items(child, "end")
        self.label()

    def generate_if(self, scope):
        while True:
            token = self.expect("if")
            self.balanced()
            self.block(scope, token, False)
            if self.peek().text != "else":
                return
            self.next()
            if self.peek().text != "if":
                self.block(scope, token, False)
                return

    def instance(self, scope):
        start = self.next()
        if self.peek().text == "#":
            self.next()
            self.balanced()
        name = self.next()
        connections = []
        for part in split_top(self.balanced(), ","):
            if len(part) < 4 or part[0].text != "." or part[2].text != "(" or part[-1].text != ")":
                raise RtlError(f"{name.where}: connect every port of {name.text} by name")
            connections.append((part[1].text, part[3:-1], part[0].where))
        self.expect(";")
        scope.items.append(("instance", start.text, name.text, connections, start.where))

    # Procedural statements

    def statement(self, assignments, local):
        token = self.peek()
        text = token.text
        if text == "begin":
            self.next()
            self.label()
            while self.peek().text != "end":
                self.statement(assignments, local)
            self.next()
            self.label()
        elif text == "if":
            self.next()
            self.balanced()
            self.statement(assignments, local)
            if self.peek().text == "else":
                self.next()
                self.statement(assignments, local)
        elif text in ("for", "foreach", "while", "repeat"):
            self.next()
            self.balanced()
            self.statement(assignments, local)
        elif text in ("unique", "unique0", "priority"):
            self.next()
            self.statement(assignments, local)
        elif text in ("case", "casez", "casex"):
            self.next()
            self.balanced()
            while self.peek().text != "endcase":
                self.until(":")
                self.statement(assignments, local)
            self.next()
        elif text in ("assert", "assume", "cover"):
            self.next()
            self.balanced()
            if self.peek().text == ";":
                self.next()
            elif self.peek().text != "else":
                self.statement(assignments, local)
            if self.peek().text == "else":
                self.next()
                self.statement(assignments, local)
        elif text.startswith("$") or text == ";":
            self.until(";")
        elif text in DECLARATIONS or text == "automatic":
            statement, _ = self.until(";")
            local.add(declarator(statement).name)
        else:
            left, operator = self.until(*OPERATORS, ";")
            if operator.text == ";":
                raise RtlError(f"{token.where}: cannot read the statement")
            right, _ = self.until(";")
            names = reference(left)
            if names is None:
                raise RtlError(f"{token.where}: assign one signal a statement")
            if names[0] not in local:
                assignments.append((left, operator.text, right, token.where))


def reference(tokens):
    """The names of a plain reference such as a.b[2].c[3:0], or None for any other expression."""
    names, index = [], 0
    while True:
        if index >= len(tokens) or tokens[index].kind != "name" or tokens[index].text.startswith("$"):
            return None
        names.append(tokens[index].text)
        index += 1
        while index < len(tokens) and tokens[index].text == "[":
            depth = 0
            while index < len(tokens):
                depth += {"[": 1, "]": -1}.get(tokens[index].text, 0)
                index += 1
                if depth == 0:
                    break
            if depth:
                return None
        if index == len(tokens):
            return names
        if tokens[index].text != ".":
            return None
        index += 1


# Elaboration

class Design:
    """The design's signals, one node for each signal of each instance, generate indices folded."""

    def __init__(self, files, top, replacements):
        self.modules = {}
        for path in files:
            for module in Parser(tokenize(path)).modules():
                if module.name in self.modules:
                    raise RtlError(f"{module.where}: module {module.name} is also in {self.modules[module.name].where}")
                self.modules[module.name] = module
        for path in replacements:
            for module in Parser(tokenize(path)).modules():
                self.modules[module.name] = module
        if top not in self.modules:
            raise RtlError(f"no module {top}")
        self.nodes = {}
        self.instances = {}
        self.add_nodes(top, "")
        for node in self.nodes.values():
            node.top_input = not node.path and node.declaration.direction == "input"
        self.connect(top, "")
        self.names = {node.name: node for node in self.nodes.values()}

    def add_nodes(self, name, path):
        self.instances[path] = name
        for scope in self.modules[name].root.all():
            scope_path = join(path, *scope.relative())
            for declaration in scope.declarations.values():
                if (scope_path, declaration.name) in self.nodes:
                    raise RtlError(f"{join(scope_path, declaration.name)} is declared twice")
                self.nodes[(scope_path, declaration.name)] = Node(scope_path, declaration)
            for item in scope.items:
                if item[0] == "instance" and item[1] in self.modules:
                    self.add_nodes(item[1], join(scope_path, item[2]))

    def resolve(self, scope, path, names, where):
        """The node that a reference names in scope, or None for a constant."""
        base = path
        for _ in scope.relative():
            base = base.rsplit(".", 1)[0] if "." in base else ""

        # A dotted name below a generate block, else a signal and its struct fields
        holder = next((current for current in ancestry(scope) if names[0] in current.children), None)
        if len(names) > 1 and holder is not None:
            current = holder.children[names[0]]
            for label in names[1:-1]:
                if label not in current.children:
                    raise RtlError(f"{where}: unknown generate block {label}")
                current = current.children[label]
            if names[-1] not in current.declarations:
                raise RtlError(f"{where}: unknown signal {'.'.join(names)}")
            return self.nodes[(join(base, *current.relative()), names[-1])]
        for current in ancestry(scope):
            if names[0] in current.declarations:
                return self.nodes[(join(base, *current.relative()), names[0])]
            if names[0] in current.constants:
                return None
        # Package constants are written in capitals
        if names[0].isupper():
            return None
        raise RtlError(f"{where}: unknown signal {names[0]}")

    def expression(self, scope, path, tokens, where):
        """The node that an expression passes unchanged, None for a constant, or LOGIC."""
        if len(tokens) == 1 and tokens[0].kind == "number":
            return None
        names = reference(tokens)
        if names is None:
            return LOGIC
        return self.resolve(scope, path, names, where)

    def target(self, scope, path, tokens, where):
        names = reference(tokens)
        node = None if names is None else self.resolve(scope, path, names, where)
        if node is None:
            raise RtlError(f"{where}: assign one signal a statement")
        return node

    def drive(self, target, source):
        target.drivers.append(source)
        if isinstance(source, Node):
            target.aliases.add(source.name)
            source.aliases.add(target.name)

    def connect(self, name, path):
        for scope in self.modules[name].root.all():
            scope_path = join(path, *scope.relative())
            for item in scope.items:
                if item[0] == "assign":
                    _, left, right, where = item
                    self.drive(self.target(scope, scope_path, left, where), self.expression(scope, scope_path, right, where))
                elif item[0] == "process":
                    _, kind, assignments, _ = item
                    for left, operator, right, where in assignments:
                        target = self.target(scope, scope_path, left, where)
                        if kind != "always_ff":
                            target.drivers.append(LOGIC)
                        elif operator == "<=":
                            target.assignments.append((scope, scope_path, right, where))
                        else:
                            raise RtlError(f"{where}: always_ff assigns with {operator}")
                elif item[0] == "instance":
                    self.instance(scope, scope_path, item)

    def instance(self, scope, path, item):
        _, module_name, instance_name, connections, _ = item
        if module_name not in self.modules:
            # A macro, whose outputs are logic to the design
            for _, tokens, where in connections:
                node = self.expression(scope, path, tokens, where)
                if isinstance(node, Node):
                    node.drivers.append(LOGIC)
            return

        child = join(path, instance_name)
        ports = {port.name: port for port in self.modules[module_name].ports}
        for port_name, tokens, where in connections:
            if port_name not in ports:
                raise RtlError(f"{where}: {module_name} has no port {port_name}")
            if not tokens:
                continue
            port = self.nodes[(child, port_name)]
            outside = self.expression(scope, path, tokens, where)
            if ports[port_name].direction == "input":
                self.drive(port, outside)
            elif isinstance(outside, Node) and ports[port_name].direction == "output":
                self.drive(outside, port)
            else:
                raise RtlError(f"{where}: port {port_name} must be an input or drive one signal")
        self.connect(module_name, child)

    # Registers

    def plain(self, node, seen):
        """Whether a node carries a register, a top input or a constant through wires alone."""
        if node.assignments or node.top_input:
            return True
        if node.name in seen or not node.drivers:
            return False
        seen.add(node.name)
        return all(driver is None or (driver is not LOGIC and self.plain(driver, seen)) for driver in node.drivers)

    def copy(self, node):
        """Whether every assignment of a register takes a constant or a plain signal unchanged."""
        for scope, path, right, where in node.assignments:
            source = self.expression(scope, path, right, where)
            if source is LOGIC or (source is not None and not self.plain(source, set())):
                return False
        return True

    def alias_group(self, node, within=""):
        """Every node that carries the same wires as node, staying below within if given."""
        group, pending = set(), [node.name]
        while pending:
            name = pending.pop()
            if name not in group and under(name, within or name):
                group.add(name)
                pending.extend(self.names[name].aliases)
        return [self.names[name] for name in sorted(group)]


def unit_paths(design):
    units = {}
    for family, module_name in FAMILIES.items():
        paths = [path for path, name in design.instances.items() if name == module_name]
        if len(paths) != 1:
            raise RtlError(f"{module_name} has {len(paths)} instances, and the map needs exactly one")
        units[family] = paths[0]
    return units


# Stage of a register
# The name's _sN suffix gives the stage. A register that takes a constant or a
# register through wires alone ends no path of logic, so it is a copy and
# counts in no stage. Any other register must be in the table.
def stage(design, name, node, errors):
    suffix = re.search(r"_s(\d+)$", node.declaration.name)
    if name in STAGES:
        if suffix:
            errors.append(f"{name} is in the stage table, but its name gives its stage")
        return str(STAGES[name][0])
    if suffix:
        return str(int(suffix.group(1)))
    if design.copy(node):
        return "copy"
    errors.append(f"cannot derive the stage of {name} ({node.assignments[0][3]}): "
                  f"it takes logic and its name has no _sN suffix")
    return None


def stage_rows(design):
    units = unit_paths(design)
    errors, rows = [], []
    registers = {}
    for family, path in units.items():
        rows.append((family, "unit", path, path))
        for node in design.nodes.values():
            if node.assignments and under(node.name, path):
                registers[node.name] = (family, node)

    for name in STAGES:
        if name not in registers:
            errors.append(f"stage table entry {name} names no register of the units")
    for alias, (register, _) in SYNTHESIS_NAMES.items():
        if alias not in design.names or register not in registers:
            errors.append(f"synthesis name {alias} of {register} names no signal or no register of the units")

    # Registers under every name that their wires carry
    for name, (family, node) in sorted(registers.items()):
        place = stage(design, name, node, errors)
        group = design.alias_group(node)
        others = [other.name for other in group if other.assignments and other is not node]
        if others:
            errors.append(f"{name} shares its wires with the register {others[0]}")
        netlist = {other.netlist for other in group}
        netlist |= {design.names[alias].netlist for alias, (register, _) in SYNTHESIS_NAMES.items()
                    if register == name and alias in design.names}
        if place is not None:
            rows.extend((family, place, name, entry) for entry in netlist)

    # Unit inputs, whose names a register outside the unit may take
    taken = {row[3] for row in rows}
    for family, path in units.items():
        for port in design.modules[design.instances[path]].ports:
            if port.direction == "input":
                node = design.nodes[(path, port.name)]
                inside = {other.netlist for other in design.alias_group(node, path)}
                rows.extend((family, "input", node.name, entry) for entry in inside - taken)

    if errors:
        raise RtlError("\n".join(errors))
    order = {family: index for index, family in enumerate(units)}
    ranks = {"unit": -1, "copy": 1000, "input": 1001}
    return sorted(rows, key=lambda row: (order[row[0]], ranks[row[1]] if row[1] in ranks else int(row[1]), row[2], row[3]))


def render(rows, command):
    lines = [f"# Generated by {command} from the RTL; do not edit", "\t".join(COLUMNS)]
    lines += ["\t".join(row) for row in rows]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default=str(ROOT / "design.json"), help="the design's top and RTL files")
    parser.add_argument("--module-file", action="append", default=[],
                        help="a file whose modules replace the design's modules of the same names")
    parser.add_argument("--output", default=str(ROOT / "scripts/stage_map.tsv"))
    parser.add_argument("--check", action="store_true", help="compare the output file with the RTL instead of writing it")
    args = parser.parse_args()

    design_file = Path(args.design)
    command = " ".join(["python3", SCRIPT] + [f"--module-file {name}" for name in args.module_file])
    try:
        description = json.loads(design_file.read_text())
        files = [design_file.resolve().parent / name for name in description["files"] if "/sim/" not in name]
        design = Design(files, description["top"], args.module_file)
        text = render(stage_rows(design), command)
    except (RtlError, OSError, KeyError, ValueError) as error:
        for line in str(error).splitlines():
            print(f"gen_stage_map: FAIL: {line}")
        return 1

    output = Path(args.output)
    rows = len(text.splitlines()) - 2
    if args.check:
        if not output.exists() or output.read_text() != text:
            print(f"gen_stage_map: FAIL: {output} differs from the map of the RTL; make stage-map writes it again")
            return 1
        print(f"gen_stage_map: PASS: {output} is the map of the RTL, {rows} rows")
        return 0
    output.write_text(text)
    print(f"gen_stage_map: wrote {output}, {rows} rows")
    return 0


if __name__ == "__main__":
    sys.exit(main())
