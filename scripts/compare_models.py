#!/usr/bin/env python3
"""Usage: compare_models.py FIRST.lib SECOND.lib [--top N]

Exit status 1 when the two models differ in pins, arcs, tables or index points, and 2 when
either cannot be parsed as Liberty.
"""

import argparse
import sys


class LibertyError(Exception):
    pass


# PARSER
# Liberty is a tree of groups, name (arguments) { ... }, holding simple attributes,
# name : value ;, and complex ones, name (arguments) ;. Comments and line continuations are
# dropped. Anything else, or a file that ends inside a group, is an error.
PUNCTUATION = "(){}:;,"


def tokenize(text, path):
    tokens = []
    i = 0
    line = 1
    n = len(text)
    while i < n:
        c = text[i]
        if c == "\n":
            line += 1
            i += 1
        elif c in " \t\r\f\v":
            i += 1
        elif c == "\\" and i + 1 < n and text[i + 1] in "\r\n":
            i += 1
        elif text.startswith("/*", i):
            end = text.find("*/", i + 2)
            if end < 0:
                raise LibertyError(f"{path}:{line}: comment not closed before the end of the file")
            line += text.count("\n", i, end)
            i = end + 2
        elif c == '"':
            j = i + 1
            parts = []
            while True:
                if j >= n:
                    raise LibertyError(f"{path}:{line}: string not closed before the end of the file")
                if text[j] == "\\" and text[j + 1:j + 3] == "\r\n":
                    j += 3
                    line += 1
                    continue
                if text[j] == "\\" and text[j + 1:j + 2] == "\n":
                    j += 2
                    line += 1
                    continue
                if text[j] == '"':
                    break
                if text[j] == "\n":
                    line += 1
                parts.append(text[j])
                j += 1
            tokens.append(("string", "".join(parts), line))
            i = j + 1
        elif c in PUNCTUATION:
            tokens.append((c, c, line))
            i += 1
        else:
            j = i
            while j < n and text[j] not in PUNCTUATION and text[j] not in ' \t\r\n\f\v"' \
                    and not text.startswith("/*", j):
                j += 1
            if j == i:
                raise LibertyError(f"{path}:{line}: unexpected character {c!r}")
            tokens.append(("word", text[i:j], line))
            i = j
    return tokens


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attrs = []      # (name, value) of simple attributes
        self.complex = []    # (name, [arguments]) of complex attributes
        self.groups = []

    def attr(self, name, default=None):
        for key, value in self.attrs:
            if key == name:
                return value
        return default

    def complex_attr(self, name):
        for key, args in self.complex:
            if key == name:
                return args
        return None


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.pos = 0
        self.path = path

    def peek(self):
        return self.tokens[self.pos] if self.pos < len(self.tokens) else None

    def take(self, kinds, context):
        token = self.peek()
        if token is None:
            raise LibertyError(f"{self.path}: the file ends inside {context}")
        if token[0] not in kinds:
            raise LibertyError(f"{self.path}:{token[2]}: expected {' or '.join(kinds)} in {context}, "
                               f"found {token[1]!r}")
        self.pos += 1
        return token

    def arguments(self, context):
        args = []
        self.take(("(",), context)
        while True:
            token = self.take(("word", "string", ")", ","), context)
            if token[0] == ")":
                return args
            if token[0] != ",":
                args.append(token[1])

    def statement(self, context):
        name = self.take(("word",), context)
        token = self.peek()
        if token is None:
            raise LibertyError(f"{self.path}: the file ends inside {context}")
        where = f"{name[1]} (line {name[2]})"
        if token[0] == ":":
            self.pos += 1
            words = []
            while True:
                token = self.take(("word", "string", ";", ","), where)
                if token[0] == ";":
                    break
                words.append(token[1])
            if not words:
                raise LibertyError(f"{self.path}:{name[2]}: attribute {name[1]} has no value")
            return "attr", (name[1], " ".join(words))
        if token[0] == "(":
            args = self.arguments(where)
            token = self.peek()
            if token is not None and token[0] == "{":
                self.pos += 1
                group = Group(name[1], args, name[2])
                self.body(group, f"group {name[1]}({', '.join(args)}) opened at line {name[2]}")
                return "group", group
            self.take((";",), where)
            return "complex", (name[1], args)
        raise LibertyError(f"{self.path}:{token[2]}: expected ':' or '(' after {name[1]}, found {token[1]!r}")

    def body(self, group, context):
        while True:
            token = self.peek()
            if token is None:
                raise LibertyError(f"{self.path}: the file ends inside {context}")
            if token[0] == "}":
                self.pos += 1
                return
            kind, item = self.statement(context)
            if kind == "attr":
                group.attrs.append(item)
            elif kind == "complex":
                group.complex.append(item)
            else:
                group.groups.append(item)


def parse(path):
    try:
        with open(path, encoding="utf-8", errors="strict") as handle:
            text = handle.read()
    except (OSError, UnicodeDecodeError) as error:
        raise LibertyError(f"{path}: {error}")
    parser = Parser(tokenize(text, path), path)
    kind, library = parser.statement("the file")
    if kind != "group" or library.kind != "library":
        raise LibertyError(f"{path}: the file does not start with a library group")
    if parser.peek() is not None:
        token = parser.peek()
        raise LibertyError(f"{path}:{token[2]}: {token[1]!r} after the end of the library group")
    return library


# MODEL
# The cell's pins with their attributes and arcs, each arc's tables with their index points
# taken from the table or its template.
TABLE_INDEXES = ("index_1", "index_2", "index_3")


def numbers(args, path, where):
    values = []
    for arg in args:
        for item in arg.split(","):
            item = item.strip()
            if not item:
                continue
            try:
                values.append(float(item))
            except ValueError:
                raise LibertyError(f"{path}: {where}: {item!r} is not a number")
    return values


def model(path):
    library = parse(path)
    templates = {}
    for group in library.groups:
        if group.kind in ("lu_table_template", "power_lut_template") and group.args:
            templates[group.args[0]] = {
                index: numbers(group.complex_attr(index), path, f"template {group.args[0]}")
                for index in TABLE_INDEXES if group.complex_attr(index) is not None}
    cells = [group for group in library.groups if group.kind == "cell"]
    if len(cells) != 1:
        raise LibertyError(f"{path}: {len(cells)} cells, a block model has one")
    cell = cells[0]

    pins = {}

    def add_pin(group):
        if not group.args:
            raise LibertyError(f"{path}:{group.line}: pin without a name")
        name = group.args[0]
        if name in pins:
            raise LibertyError(f"{path}:{group.line}: pin {name} given twice")
        attrs = dict(group.attrs)
        for key, args in group.complex:
            attrs[key] = ",".join(args)
        arcs = {}
        for timing in group.groups:
            if timing.kind != "timing":
                continue
            base = tuple((key, timing.attr(key, ""))
                         for key in ("related_pin", "timing_type", "timing_sense", "sdf_cond", "when"))
            number = 1
            while base + (("#", number),) in arcs:
                number += 1
            key = base + (("#", number),)
            tables = {}
            for name_, args in timing.complex:
                if name_ in ("values",) + TABLE_INDEXES:
                    raise LibertyError(f"{path}: pin {name}, {arc_name(key)}: {name_} outside a table")
            for table in timing.groups:
                where = f"pin {name}, {arc_name(key)}, {table.kind}"
                template = table.args[0] if table.args else "scalar"
                indexes = dict(templates.get(template, {})) if template != "scalar" else {}
                if template != "scalar" and template not in templates:
                    raise LibertyError(f"{path}:{table.line}: {where}: unknown template {template}")
                for index in TABLE_INDEXES:
                    if table.complex_attr(index) is not None:
                        indexes[index] = numbers(table.complex_attr(index), path, where)
                rows = table.complex_attr("values")
                if rows is None:
                    raise LibertyError(f"{path}:{table.line}: {where}: table without values")
                values = [numbers([row], path, where) for row in rows]
                size_1 = len(indexes.get("index_1", [0]))
                size_2 = len(indexes.get("index_2", [0]))
                if "index_2" in indexes:
                    good = len(values) == size_1 and all(len(row) == size_2 for row in values)
                else:
                    good = sum(len(row) for row in values) == size_1
                    values = [[value] for row in values for value in row]
                if not good:
                    raise LibertyError(f"{path}:{table.line}: {where}: the values do not fit the index points")
                if table.kind in tables:
                    raise LibertyError(f"{path}:{table.line}: {where}: table given twice")
                tables[table.kind] = (indexes, values)
            arcs[key] = tables
        pins[name] = (attrs, arcs)

    def walk(group):
        for child in group.groups:
            if child.kind == "pin":
                add_pin(child)
            elif child.kind in ("bus", "bundle"):
                walk(child)

    walk(cell)
    if not any(tables for _, arcs in pins.values() for tables in arcs.values()):
        raise LibertyError(f"{path}: cell {cell.args[0] if cell.args else '?'} has no timing table")
    return {"cell": cell.args[0] if cell.args else "", "time_unit": library.attr("time_unit", ""),
            "cap_unit": ",".join(library.complex_attr("capacitive_load_unit") or []), "pins": pins}


def arc_name(key):
    parts = [f"{name} {value}" for name, value in key if name != "#" and value != ""]
    number = dict(key)["#"]
    return ", ".join(parts) + (f" (group {number})" if number > 1 else "")


def point_name(indexes, i, j):
    names = []
    if "index_2" in indexes:
        names.append(f"[{i}][{j}]")
        names.append(f"index_1 {indexes['index_1'][i]:g}, index_2 {indexes['index_2'][j]:g}")
    else:
        names.append(f"[{i}]")
        if "index_1" in indexes:
            names.append(f"index_1 {indexes['index_1'][i]:g}")
    return names[0] + (f" ({names[1]})" if len(names) > 1 else "")


# COMPARISON
def compare(first_path, second_path, top):
    first = model(first_path)
    second = model(second_path)
    problems = []
    if first["cell"] != second["cell"]:
        problems.append(f"cell {first['cell']} against {second['cell']}")
    if first["time_unit"] != second["time_unit"] or first["cap_unit"] != second["cap_unit"]:
        problems.append(f"units differ: time {first['time_unit']} / {second['time_unit']}, "
                        f"capacitance {first['cap_unit']} / {second['cap_unit']}")
    unit = first["time_unit"].strip('"').lstrip("1") or "time units"

    arc_largest = []        # (difference, pin, arc, table, point, first value, second value)
    attr_largest = None
    compared = 0
    differ = 0
    arcs = 0
    moved = 0               # tables whose index points moved, as the wire on an output pin does
    index_largest = None
    for pin in sorted(set(first["pins"]) | set(second["pins"])):
        if pin not in first["pins"] or pin not in second["pins"]:
            problems.append(f"pin {pin} only in {first_path if pin in first['pins'] else second_path}")
            continue
        attrs_1, arcs_1 = first["pins"][pin]
        attrs_2, arcs_2 = second["pins"][pin]
        for key in sorted(set(attrs_1) | set(attrs_2)):
            value_1, value_2 = attrs_1.get(key), attrs_2.get(key)
            try:
                numbers_1 = [float(v) for v in value_1.split(",")]
                numbers_2 = [float(v) for v in value_2.split(",")]
            except (AttributeError, ValueError):
                if value_1 != value_2:
                    problems.append(f"pin {pin}: {key} is {value_1!r} against {value_2!r}")
                continue
            if len(numbers_1) != len(numbers_2):
                problems.append(f"pin {pin}: {key} is {value_1!r} against {value_2!r}")
                continue
            for a, b in zip(numbers_1, numbers_2):
                if attr_largest is None or abs(b - a) > attr_largest[0]:
                    attr_largest = (abs(b - a), pin, key, value_1, value_2)
        for key in sorted(set(arcs_1) | set(arcs_2)):
            if key not in arcs_1 or key not in arcs_2:
                problems.append(f"pin {pin}: arc {arc_name(key)} only in "
                                f"{first_path if key in arcs_1 else second_path}")
                continue
            arcs += 1
            best = None
            for table in sorted(set(arcs_1[key]) | set(arcs_2[key])):
                if table not in arcs_1[key] or table not in arcs_2[key]:
                    problems.append(f"pin {pin}, {arc_name(key)}: table {table} only in "
                                    f"{first_path if table in arcs_1[key] else second_path}")
                    continue
                indexes_1, values_1 = arcs_1[key][table]
                indexes_2, values_2 = arcs_2[key][table]
                if {k: len(v) for k, v in indexes_1.items()} != {k: len(v) for k, v in indexes_2.items()} \
                        or any(abs(b - a) > max(0.01, 0.001 * max(abs(a), abs(b)))
                               for index in indexes_1 for a, b in zip(indexes_1[index], indexes_2[index])):
                    problems.append(f"pin {pin}, {arc_name(key)}, {table}: other index points "
                                    f"({indexes_1} against {indexes_2})")
                    continue
                if indexes_1 != indexes_2:
                    moved += 1
                    for index in indexes_1:
                        for a, b in zip(indexes_1[index], indexes_2[index]):
                            if index_largest is None or abs(b - a) > index_largest[0]:
                                index_largest = (abs(b - a), pin, arc_name(key), table, index, a, b)
                for i, (row_1, row_2) in enumerate(zip(values_1, values_2)):
                    for j, (a, b) in enumerate(zip(row_1, row_2)):
                        compared += 1
                        if a != b:
                            differ += 1
                        if best is None or abs(b - a) > best[0]:
                            best = (abs(b - a), pin, arc_name(key), table, point_name(indexes_1, i, j), a, b)
            if best is not None:
                arc_largest.append(best)

    arc_largest.sort(key=lambda item: (-item[0], item[1], item[2], item[3]))
    print(f"{first_path} against {second_path}")
    print(f"  cell {first['cell']}: {len(first['pins'])} pins, {arcs} arcs in both, {compared} table values "
          f"compared, {differ} differ")
    if arc_largest and arc_largest[0][0] == 0:
        print("  largest arc difference: none, every table value is equal")
    elif arc_largest:
        size, pin, arc, table, point, a, b = arc_largest[0]
        print(f"  largest arc difference: {size:.4g} {unit} at pin {pin}, {arc}, {table}{point}: "
              f"{a:g} -> {b:g}")
        for size, pin, arc, table, point, a, b in arc_largest[1:top]:
            if size == 0:
                break
            print(f"    next: {size:.4g} {unit} at pin {pin}, {arc}, {table}{point}: {a:g} -> {b:g}")
    if moved:
        size, pin, arc, table, index, a, b = index_largest
        print(f"  {moved} tables have index points moved, their values compared point by point; the largest "
              f"move is {size:.4g} at pin {pin}, {arc}, {table} {index}: {a:g} -> {b:g}")
    if attr_largest is not None:
        size, pin, key, a, b = attr_largest
        print(f"  largest pin attribute difference: {size:.4g} at pin {pin}, {key}: {a} -> {b}")
    for problem in problems[:20]:
        print(f"  DIFFERENT: {problem}")
    if len(problems) > 20:
        print(f"  DIFFERENT: {len(problems) - 20} more")
    return 1 if problems else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--top", type=int, default=5, help="arcs to list, largest difference first")
    args = parser.parse_args()
    try:
        return compare(args.first, args.second, max(args.top, 1))
    except LibertyError as error:
        print(f"ERROR: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
