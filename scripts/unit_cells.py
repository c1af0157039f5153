import glob
import gzip
import os
import re
import sys
from collections import defaultdict, deque

USAGE = "usage: SRAM_MACRO=NAME unit_cells.py NETLIST PLATFORM_DIR"
TOKEN = re.compile(r"\s+|(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)|([()\[\]{}.,;:=#])")
PUNCTUATION = set("()[]{}.,;:=#")


class NetlistError(Exception):
    pass


def fail(message):
    print(f"unit_cells: {message}", file=sys.stderr)
    sys.exit(1)


# LIBRARY VIEWS
def read_lefs(platform, macro_name):
    sizes, pins = {}, defaultdict(dict)
    files = [f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
    files.append(f"{platform}/lef/{macro_name}.lef")
    for name in files:
        if not os.path.isfile(name):
            fail(f"no LEF {name}")
        macro = pin = None
        properties = False
        for line in open(name):
            words = line.split()
            if not words:
                continue
            if words[0] == "PROPERTYDEFINITIONS":
                properties = True
            elif words[:2] == ["END", "PROPERTYDEFINITIONS"]:
                properties = False
            elif properties:
                continue
            elif words[0] == "MACRO":
                macro, pin = words[1], None
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = pin = None
            elif words[0] == "SIZE" and macro:
                sizes[macro] = float(words[1]) * float(words[3])
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                base = pin.split("[")[0]
                width = pins[macro].get(base, (None, 0))[1] + 1
                pins[macro][base] = (words[1].rstrip(";"), width)
    if macro_name not in sizes:
        fail(f"{macro_name}.lef has no MACRO {macro_name}")
    return sizes, pins


def read_sequential(platform):
    # Flops and latches hold state; the clock gates' latch is a statetable, so they do not count.
    files = sorted(glob.glob(f"{platform}/lib/NLDM/asap7sc7p5t_SEQ_*VT_SS_nldm_*.lib*"))
    if len(files) != 3:
        fail(f"expected the R, L and SL sequential Liberty files, found {len(files)}")
    sequential = set()
    for name in files:
        cell = None
        for line in (gzip.open(name, "rt") if name.endswith(".gz") else open(name)):
            match = re.match(r"\s*cell\s*\(\s*\"?([^\s\")]+)", line)
            if match:
                cell = match.group(1)
            elif cell and re.match(r"\s*(ff|latch)\s*\(", line):
                sequential.add(cell)
    if not sequential:
        fail("no flop or latch found in the sequential Liberty files")
    return sequential


# NETLIST
def tokens(text):
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n") or " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    position, line = 0, 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            raise NetlistError(f"line {line}: cannot read {text[position:position + 20]!r}")
        if match.lastindex:
            word = match.group(match.lastindex)
            yield (word[1:] if match.lastindex == 1 else word), line
        line += match.group(0).count("\n")
        position = match.end()


class Parser:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.index = 0

    def peek(self):
        return self.items[self.index][0] if self.index < len(self.items) else None

    def take(self, expected=None):
        if self.index >= len(self.items):
            raise NetlistError("unexpected end of file")
        word, line = self.items[self.index]
        if expected is not None and word != expected:
            raise NetlistError(f"line {line}: expected {expected!r}, found {word!r}")
        self.index += 1
        return word

    def line(self):
        return self.items[min(self.index, len(self.items) - 1)][1]

    def number(self):
        word = self.take()
        if not word.isdigit():
            raise NetlistError(f"line {self.line()}: expected a number, found {word!r}")
        return int(word)

    def range(self):
        self.take("[")
        high = self.number()
        low = high
        if self.peek() == ":":
            self.take(":")
            low = self.number()
        self.take("]")
        return high, low


def bits(high, low):
    step = -1 if high >= low else 1
    return list(range(high, low + step, step))


def parse_netlist(text):
    parser = Parser(text)
    widths, ports, instances, assigns = {}, {}, [], []

    def expression():
        if parser.peek() == "{":
            parser.take("{")
            result = []
            while True:
                result.extend(expression())
                if parser.peek() == ",":
                    parser.take(",")
                    continue
                parser.take("}")
                return result
        word = parser.take()
        if "'" in word:
            match = re.match(r"(\d+)'", word)
            if not match:
                raise NetlistError(f"line {parser.line()}: constant {word!r} has no width")
            return [None] * int(match.group(1))
        if word in PUNCTUATION or word[0].isdigit():
            raise NetlistError(f"line {parser.line()}: expected a net, found {word!r}")
        if parser.peek() == "[":
            high, low = parser.range()
            return [f"{word}[{bit}]" for bit in bits(high, low)]
        if word in widths and widths[word]:
            return [f"{word}[{bit}]" for bit in bits(*widths[word])]
        return [word]

    parser.take("module")
    top = parser.take()
    parser.take("(")
    while parser.peek() != ")":
        parser.take()
    parser.take(")")
    parser.take(";")

    while parser.peek() != "endmodule":
        word = parser.take()
        if word in ("input", "output", "inout", "wire"):
            span = parser.range() if parser.peek() == "[" else None
            while True:
                name = parser.take()
                widths[name] = span
                if word != "wire":
                    ports[name] = word
                if parser.peek() == ",":
                    parser.take(",")
                    continue
                parser.take(";")
                break
        elif word == "assign":
            left = expression()
            parser.take("=")
            right = expression()
            parser.take(";")
            if len(left) != len(right):
                raise NetlistError(f"line {parser.line()}: assign of {len(right)} bits to {len(left)}")
            assigns.extend(zip(left, right))
        elif word in ("module", "reg", "always", "initial", "generate", "parameter", "localparam", "supply0", "supply1"):
            raise NetlistError(f"line {parser.line()}: {word!r} in a flat netlist")
        else:
            master = word
            if parser.peek() == "#":
                raise NetlistError(f"line {parser.line()}: parameters on an instance of {master}")
            name = parser.take()
            parser.take("(")
            connections = []
            while parser.peek() != ")":
                if parser.peek() != ".":
                    raise NetlistError(f"line {parser.line()}: {name} connects by position")
                parser.take(".")
                pin = parser.take()
                parser.take("(")
                nets = expression() if parser.peek() != ")" else []
                parser.take(")")
                connections.append((pin, nets))
                if parser.peek() == ",":
                    parser.take(",")
            parser.take(")")
            parser.take(";")
            instances.append((name, master, connections))
    parser.take("endmodule")
    if parser.peek() is not None:
        raise NetlistError(f"line {parser.line()}: more than one module; the netlist must be flat")
    return top, widths, ports, instances, assigns


# UNITS
def unit_of(name):
    match = re.match(r"g_bank\[(\d)\]\.u_bank\.", name)
    if match:
        return "bank " + match.group(1)
    match = re.match(r"(u_[a-z_]+)\.", name)
    return match.group(1) if match else None


def unit_order(unit):
    if unit.startswith("bank "):
        return (0, unit)
    if unit in ("ports", "other"):
        return (2, unit)
    return (1, unit)


class Design:
    def __init__(self, netlist_name, platform, macro_name):
        self.name = netlist_name
        self.macro = macro_name
        self.sizes, self.pins = read_lefs(platform, macro_name)
        self.sequential = read_sequential(platform)
        try:
            self.top, widths, ports, self.instances, assigns = parse_netlist(open(netlist_name).read())
        except (NetlistError, OSError) as error:
            fail(f"{netlist_name}: {error}")
        if not self.instances:
            fail(f"{netlist_name}: no cells")
        unknown = sorted({master for _, master, _ in self.instances if master not in self.sizes})
        if unknown:
            fail(f"{netlist_name}: {len(unknown)} unknown cell types, such as {', '.join(unknown[:5])}")

        # Assigns join nets; a constant on the right leaves the left tied.
        self.alias = {}
        tied = set()
        for left, right in assigns:
            if right is None:
                tied.add(left)
            elif self.root(left) != self.root(right):
                self.alias[self.root(left)] = self.root(right)

        # CONNECTIVITY
        self.masters, self.drivers, self.loads = {}, defaultdict(list), defaultdict(dict)
        self.inputs_of = defaultdict(list)
        for name, master, connections in self.instances:
            if name in self.masters:
                fail(f"{netlist_name}: instance {name} appears twice")
            self.masters[name] = master
            for pin, nets in connections:
                if pin not in self.pins[master]:
                    fail(f"{netlist_name}: {name} ({master}) has no pin {pin}")
                direction, width = self.pins[master][pin]
                if nets and len(nets) != width:
                    fail(f"{netlist_name}: {name}.{pin} takes {width} bits, {len(nets)} connected")
                for bit, net in enumerate(nets):
                    if net is None:
                        continue
                    net = self.root(net)
                    if direction.startswith("OUTPUT"):
                        self.drivers[net].append((name, pin))
                    elif direction == "INPUT":
                        self.loads[net][name] = None
                        self.inputs_of[name].append((pin, len(nets) - 1 - bit, net))
                    else:
                        fail(f"{netlist_name}: {name}.{pin} is {direction}")

        self.outputs, self.inputs = set(), set()
        for port, kind in ports.items():
            for net in ([f"{port}[{bit}]" for bit in bits(*widths[port])] if widths[port] else [port]):
                (self.outputs if kind == "output" else self.inputs).add(self.root(net))
        for net, found in self.drivers.items():
            if len(found) > 1:
                fail(f"{netlist_name}: net {net} has {len(found)} drivers ({', '.join(name for name, _ in found[:3])})")
            if net in self.inputs:
                fail(f"{netlist_name}: input port {net} is also driven by {found[0][0]}")
        undriven = [net for net in self.loads if net not in self.drivers and net not in self.inputs and net not in tied]
        if undriven:
            fail(f"{netlist_name}: {len(undriven)} nets have loads but no driver, such as {undriven[0]}")

        self.fanout = defaultdict(dict)
        for net, ((driver, _),) in self.drivers.items():
            self.fanout[driver].update(self.loads[net])
            if net in self.outputs:
                self.fanout[driver]["PORT"] = None

    def root(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    # ATTRIBUTION
    # Breadth first in netlist order, so that a cell that reaches two units at the same depth
    # goes to the same one in every run.
    def units(self):
        cache = {}

        def owner(start):
            if start in cache:
                return cache[start]
            seen = {start}
            queue = deque(self.fanout[start])
            found = "other"
            while queue:
                name = queue.popleft()
                if name == "PORT":
                    found = "ports" if found == "other" else found
                    continue
                if name in seen:
                    continue
                seen.add(name)
                unit = unit_of(name)
                if unit:
                    found = unit
                    break
                queue.extend(self.fanout[name])
            cache[start] = found
            return found

        return {name: unit_of(name) or owner(name) for name, _, _ in self.instances}


def main():
    if len(sys.argv) != 3:
        fail(USAGE)
    netlist_name, platform = sys.argv[1:]
    macro_name = os.environ.get("SRAM_MACRO") or fail("SRAM_MACRO is not set")
    design = Design(netlist_name, platform, macro_name)

    rows = defaultdict(lambda: {"cells": 0, "area": 0.0, "registers": 0, "gates": 0, "macros": 0})
    for name, unit in design.units().items():
        master = design.masters[name]
        row = rows[unit]
        row["cells"] += 1
        row["area"] += design.sizes[master]
        row["registers"] += master in design.sequential
        row["gates"] += master.startswith("ICG")
        row["macros"] += master == macro_name
    if not any(row["registers"] for row in rows.values()):
        fail(f"{netlist_name}: no registers found")
    if not any(row["macros"] for row in rows.values()):
        fail(f"{netlist_name}: no {macro_name} macro found")
    unnamed = sum(1 for name, master in design.masters.items() if master in design.sequential and not unit_of(name))
    if unnamed:
        print(f"unit_cells: {unnamed} registers outside every unit, counted by their loads", file=sys.stderr)

    # TABLE
    columns = ("cells", "area", "registers", "gates", "macros")
    print(f"{design.top}: {netlist_name}")
    print(f"{'unit':14s} {'cells':>7s} {'area um2':>10s} {'registers':>9s} {'gates':>6s} {'macros':>6s}")
    total = {column: sum(row[column] for row in rows.values()) for column in columns}
    for unit, row in sorted(rows.items(), key=lambda item: unit_order(item[0])) + [("total", total)]:
        print(f"{unit:14s} {row['cells']:7d} {row['area']:10.3f} {row['registers']:9d} {row['gates']:6d} {row['macros']:6d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
