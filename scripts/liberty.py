# ============================================================================
# liberty.py : Liberty reader and table lookup for the check scripts
# ============================================================================

import bisect
import gzip
import re

TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))', re.S)


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind, name=None):
        return [group for group in self.groups
                if group.kind == kind and (name is None or (group.args and group.args[0] == name))]

    def get(self, name, default=None):
        return self.attributes.get(name, default)


def tokens(text):
    text = text.replace("\\\n", " ")
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                raise LibertyError("unreadable text at offset %d" % position)
            return
        position = match.end()
        comment, string, punctuation, word = match.groups()
        if comment:
            continue
        if string is not None:
            yield ("string", string[1:-1])
        elif punctuation:
            yield ("punct", punctuation)
        elif word:
            yield ("word", word)


def parse(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        stream = list(tokens(handle.read()))
    root = Group("root", [])
    stack = [root]
    index = 0
    while index < len(stream):
        kind, value = stream[index]
        if kind == "punct" and value == "}":
            stack.pop()
            if not stack:
                raise LibertyError("unbalanced braces in %s" % path)
            index += 1
            continue
        if kind == "punct" and value == ";":
            index += 1
            continue
        name = value
        index += 1
        if index >= len(stream):
            break
        kind, value = stream[index]
        if value == ":":
            index += 1
            parts = []
            while index < len(stream) and stream[index][1] != ";" and stream[index][1] != "}":
                parts.append(stream[index][1])
                index += 1
            stack[-1].attributes[name] = " ".join(parts)
        elif value == "(":
            index += 1
            args = []
            while index < len(stream) and stream[index][1] != ")":
                if stream[index][1] != ",":
                    args.append(stream[index][1])
                index += 1
            index += 1
            if index < len(stream) and stream[index][1] == "{":
                group = Group(name, args)
                stack[-1].groups.append(group)
                stack.append(group)
                index += 1
            else:
                stack[-1].attributes.setdefault(name, args)
        else:
            raise LibertyError("unexpected '%s' after %s in %s" % (value, name, path))
    if len(stack) != 1:
        raise LibertyError("unbalanced braces in %s" % path)
    return root


def numbers(text):
    if isinstance(text, list):
        text = ",".join(text)
    return [float(value) for value in re.split(r"[,\s]+", text.strip()) if value]


class Table:
    """A lookup table with its template's variables and its own indices."""

    def __init__(self, group, templates):
        template = templates.get(group.args[0]) if group.args else None
        self.variables = []
        indices = []
        for axis in (1, 2):
            variable = template.get("variable_%d" % axis) if template else None
            index = group.get("index_%d" % axis) or (template.get("index_%d" % axis) if template else None)
            if variable is None or index is None:
                break
            self.variables.append(variable)
            indices.append(numbers(index))
        rows = group.get("values")
        if rows is None:
            raise LibertyError("table %s has no values" % group.kind)
        flat = numbers(rows)
        if len(indices) == 2:
            width = len(indices[1])
            self.values = [flat[row * width:(row + 1) * width] for row in range(len(indices[0]))]
        else:
            self.values = [flat]
            indices = indices or [[0.0]]
        self.indices = indices

    def lookup(self, point):
        """Bilinear interpolation, extrapolating linearly beyond the grid."""
        def bracket(index, value):
            if len(index) == 1:
                return 0, 0, 0.0
            place = min(max(bisect.bisect_left(index, value), 1), len(index) - 1)
            low, high = index[place - 1], index[place]
            return place - 1, place, (value - low) / (high - low)

        coordinates = [point[variable] for variable in self.variables]
        if len(self.indices) == 1:
            low, high, fraction = bracket(self.indices[0], coordinates[0] if coordinates else 0.0)
            row = self.values[0]
            return row[low] + fraction * (row[high] - row[low])
        row_low, row_high, row_fraction = bracket(self.indices[0], coordinates[0])
        column_low, column_high, column_fraction = bracket(self.indices[1], coordinates[1])

        def along(row):
            return self.values[row][column_low] + column_fraction * \
                (self.values[row][column_high] - self.values[row][column_low])

        return along(row_low) + row_fraction * (along(row_high) - along(row_low))


def templates(library):
    return {group.args[0]: group for group in library.groups if group.kind.endswith("_template") and group.args}
