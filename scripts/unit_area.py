"""Placed standard-cell area of each unit, by floorplan region.

Usage: SRAM_MACRO=NAME unit_area.py DEF PLATFORM_DIR [DIE_WIDTH]

Synthesis flattens the design, so only registers keep their unit's name. Every other cell is
given to the unit of the first named register that its output reaches, searching forward
through unnamed cells; a cell that reaches only ports goes to "ports", and one that reaches
nothing named to "other". Regions come from the macro positions: the west and east regions,
the three pin channels, the two pair gaps, and the middle channel between the macro rows in
each of those columns.
"""
import gzip
import os
import re
import sys
from collections import defaultdict, deque

SRAM_MACRO = os.environ.get("SRAM_MACRO") or sys.exit("unit_area: SRAM_MACRO is not set")


def read_lefs(platform):
    sizes, outputs = {}, defaultdict(set)
    files = [f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
    files.append(f"{platform}/lef/{SRAM_MACRO}.lef")
    for name in files:
        macro = pin = None
        for line in open(name):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin and words[1].startswith("OUTPUT"):
                outputs[macro].add(pin)
    return sizes, outputs


def read_def(name):
    text = open(name).read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not match:
        sys.exit(f"unit_area: {name} has no DEF units")
    units = int(match.group(1))
    components = {}
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S)
    if not section:
        sys.exit("unit_area: no COMPONENTS section")
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry, re.S)
        if match:
            components[match.group(1)] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units)
    nets = []
    section = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S)
    if not section:
        sys.exit("unit_area: no NETS section")
    for entry in section.group(1).split(";"):
        head = entry.split("+", 1)[0]
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        if pins:
            nets.append(pins)
    return components, nets


def unit_of(name):
    plain = name.replace("\\", "")
    match = re.match(r"g_bank\[(\d)\]\.u_bank\.", plain)
    if match:
        return "bank " + match.group(1)
    match = re.match(r"(u_[a-z_]+)\.", plain)
    return match.group(1) if match else None


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    sizes, outputs = read_lefs(sys.argv[2])
    components, nets = read_def(sys.argv[1])
    fanout = defaultdict(set)
    for pins in nets:
        drivers = [inst for inst, pin in pins if inst in components and pin in outputs[components[inst][0]]]
        loads = [inst for inst, pin in pins if inst != "PIN" and inst not in drivers]
        ports = [pin for inst, pin in pins if inst == "PIN"]
        for driver in drivers:
            fanout[driver].update(loads)
            if ports:
                fanout[driver].add("PIN")

    # A stack of macros stands in each of the twelve places: one 256x128, or two 256x64.
    macros = {name: entry for name, entry in components.items() if entry[0] == SRAM_MACRO}
    if not macros or len(macros) % 12:
        sys.exit(f"unit_area: {len(macros)} macros found, a multiple of 12 expected")
    stack = len(macros) // 12
    width, height = sizes[SRAM_MACRO]
    columns = sorted({round(x, 3) for _, x, _ in macros.values()})
    rows = sorted({round(y, 3) for _, _, y in macros.values()})
    if len(columns) != 6 or len(rows) != 2 * stack:
        sys.exit(f"unit_area: macros are not in six columns and two rows of {stack}")
    rows = [rows[stack - 1], rows[stack]]
    bounds = [("west", 2.16, columns[0])]
    names = ["B0|B1", "gap B1|B2", "B2|B3", "gap B3|B4", "B4|B5"]
    for index in range(6):
        bounds.append((f"B{index}", columns[index], columns[index] + width))
        if index < 5:
            bounds.append((names[index], columns[index] + width, columns[index + 1]))
    bounds.append(("east", columns[5] + width, 1e9))
    middle = (rows[0] + height, rows[1])

    def region(x, y):
        for name, low, high in bounds:
            if low <= x < high:
                if middle[0] <= y < middle[1]:
                    return "middle " + name
                return name
        return "outside"

    area = defaultdict(float)
    cache = {}

    def owner(start):
        if start in cache:
            return cache[start]
        seen = {start}
        queue = deque(fanout[start])
        found = "other"
        while queue:
            inst = queue.popleft()
            if inst == "PIN":
                found = "ports" if found == "other" else found
                continue
            if inst in seen or inst not in components:
                continue
            seen.add(inst)
            unit = unit_of(inst)
            if unit:
                found = unit
                break
            queue.extend(fanout[inst])
        cache[start] = found
        return found

    for name, (master, x, y) in components.items():
        if master == SRAM_MACRO or master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        if name.startswith("spare_"):
            unit = "spares"
        else:
            unit = unit_of(name) or owner(name)
        cell_width, cell_height = sizes[master]
        area[(unit, region(x + cell_width / 2, y + cell_height / 2))] += cell_width * cell_height

    # UNITS
    units = sorted({unit for unit, _ in area})
    print(f"{'unit':12s} {'area um2':>9s}  largest regions")
    for unit in units:
        shares = sorted(((value, where) for (owner_unit, where), value in area.items() if owner_unit == unit), reverse=True)
        total = sum(value for value, _ in shares)
        print(f"{unit:12s} {total:9.0f}  " + ", ".join(f"{where} {value:.0f}" for value, where in shares[:4]))
    print(f"{'total':12s} {sum(area.values()):9.0f}")

    # REGIONS
    # Free area is the region's width across the core height, less the macros in macro columns.
    print()
    print(f"{'region':18s} {'width um':>8s} {'free um2':>9s} {'cells um2':>9s} {'density':>8s}  largest units")
    regions = [name for name, _, _ in bounds]
    core_height = rows[1] + height - rows[0]
    core_right = float(sys.argv[3]) - 2.16 if len(sys.argv) > 3 else columns[5] + width + columns[0] - 2.16
    for name, low, high in bounds:
        high = core_right if name == "east" else high
        width_here = high - low
        for part in (name, "middle " + name):
            if part == name and name.startswith("B") and "|" not in name:
                part_height = 0.0
            elif part == name:
                part_height = core_height - (middle[1] - middle[0])
            else:
                part_height = middle[1] - middle[0]
            free = width_here * part_height
            cells = sum(value for (unit, where), value in area.items() if where == part)
            if cells == 0 and free == 0:
                continue
            shares = sorted(((value, unit) for (unit, where), value in area.items() if where == part), reverse=True)
            density = f"{100 * cells / free:7.1f}%" if free else "    -"
            print(f"{part:18s} {width_here:8.2f} {free:9.0f} {cells:9.0f} {density:>8s}  " +
                  ", ".join(f"{unit} {value:.0f}" for value, unit in shares[:4]))
    outside = sum(value for (unit, where), value in area.items() if where == "outside")
    if outside:
        sys.exit(f"unit_area: {outside:.0f} um2 of cells outside every region")
    return 0


if __name__ == "__main__":
    sys.exit(main())
