"""Reader of Liberty groups, attributes and lookup tables."""

import bisect
import re
from pathlib import Path

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[^\s{}();:,"]+|[{}();:,\n]')


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def name(self):
        return self.names[0] if self.names else ""

    def each(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def first(self, kind):
        found = self.each(kind)
        return found[0] if found else None


def parse(text, source="Liberty"):
    """The outermost group of text; a statement that is not a group or an attribute fails."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    # A simple attribute may end at its line instead of a semicolon, so each
    # token notes whether a line ends after it.
    tokens, line_ends = [], set()
    for token in TOKEN.findall(text):
        if token == "\n":
            line_ends.add(len(tokens) - 1)
        else:
            tokens.append(token[1:-1] if token.startswith('"') else token)
    stack, position = [], 0
    while position < len(tokens):
        token = tokens[position]
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if token == "}":
            if not stack:
                raise ValueError(f"{source}: unbalanced braces")
            done = stack.pop()
            if not stack:
                return done
            position += 1
        elif token == ";":
            position += 1
        elif following == ":" and stack:
            end = position + 2
            while end < len(tokens) and tokens[end] not in (";", "}"):
                end += 1
                if end - 1 in line_ends:
                    break
            stack[-1].attributes[token] = " ".join(tokens[position + 2:end])
            position = end
        elif following == "(":
            close = tokens.index(")", position)
            arguments = [part for part in tokens[position + 2:close] if part != ","]
            if close + 1 < len(tokens) and tokens[close + 1] == "{":
                group = Group(token, arguments)
                if stack:
                    stack[-1].groups.append(group)
                stack.append(group)
                position = close + 2
            elif stack:
                stack[-1].complex.setdefault(token, []).append(arguments)
                position = close + 1
            else:
                raise ValueError(f"{source}: {token} outside every group")
        else:
            raise ValueError(f"{source}: cannot read the statement at '{token} {following}'")
    raise ValueError(f"{source}: ends inside a group")


def read(path):
    return parse(Path(path).read_text(), str(path))


def numbers(text):
    return [float(value) for value in re.split(r"[,\s]+", text.strip()) if value]


class Table:
    """A scalar or a lookup table of one axis, interpolated and extrapolated linearly as timers do."""

    def __init__(self, group, template_variables):
        self.variables = template_variables
        self.axis = numbers(group.complex["index_1"][0][0]) if "index_1" in group.complex else []
        self.values = [value for row in group.complex["values"][0] for value in numbers(row)]
        if "index_2" in group.complex or len(template_variables) != bool(self.axis):
            raise ValueError(f"{group.kind} is not a scalar or a table of one axis on its template's variable")

    def at(self, **point):
        if not self.axis:
            return self.values[0]
        return _line(self.axis, self.values, point[self.variables[0]])


def _line(axis, values, x):
    if len(axis) == 1:
        return values[0]
    index = min(max(bisect.bisect_right(axis, x) - 1, 0), len(axis) - 2)
    x0, x1 = axis[index], axis[index + 1]
    return values[index] + (values[index + 1] - values[index]) * (x - x0) / (x1 - x0)


def templates(library):
    """Variables of each lookup table template, by name."""
    found = {"scalar": []}
    for group in library.each("lu_table_template"):
        found[group.name()] = [group.attributes[key] for key in ("variable_1", "variable_2", "variable_3")
                               if key in group.attributes]
    return found
