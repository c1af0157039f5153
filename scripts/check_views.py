import argparse
import bisect
import math
import re
import sys
from collections import Counter
from pathlib import Path

CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
MODEL_TOLERANCE = 2.0  # ps, model constraint against the timer
SDC_TOLERANCE = 3.0  # ps, delivered SDC against the project's
EPSILON = 1e-6  # um


class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, ok, detail):
        if ok:
            self.passed += 1
        else:
            self.failed += 1
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")


def short(items, count=4):
    items = list(items)
    if not items:
        return ""
    more = f" and {len(items) - count} more" if len(items) > count else ""
    return f" ({', '.join(items[:count])}{more})"


# INTERFACE NOTES
# The port table gives each port's direction, width and edge. Its columns are found from the
# rule lines above and below the header.
def interface_ports(path):
    lines = Path(path).read_text().splitlines()
    header = next(index for index, line in enumerate(lines) if line.split()[:2] == ["port", "dir"])
    columns = [(match.start(), match.end()) for match in re.finditer(r"=+", lines[header - 1])]
    ports = {}
    for line in lines[header + 2:]:
        if line.startswith("="):
            break
        name, direction, width, _, edge = (line[start:end].strip() for start, end in columns[:5])
        ports[name.strip("`")] = {"direction": {"in": "input", "out": "output"}[direction], "width": int(width),
                                  "edge": edge}
    return ports


def flow_settings(paths):
    # The layout settings files in the order that they are read; a later one holds.
    settings = {}
    for path in paths:
        for line in Path(path).read_text().splitlines():
            match = re.match(r"export\s+(\w+)\s*:?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


# TECHNOLOGY
# Each routing layer's width, spacing and parallel-run spacing table. Property strings and
# comments are dropped first, so that only the plain statements remain.
def layer_rules(path):
    text = re.sub(r"#[^\n]*", "", Path(path).read_text())
    text = re.sub(r'PROPERTY\s+\w+\s+"[^"]*"\s*;', "", text)
    rules = {}
    for match in re.finditer(r"^LAYER (\S+)\s*$(.*?)^END \1\s*$", text, re.M | re.S):
        rule = {"width": None, "spacing": 0.0, "lengths": [], "rows": []}
        for statement in match.group(2).split(";"):
            words = statement.split()
            if words[:1] == ["WIDTH"] and len(words) == 2 and rule["width"] is None:
                rule["width"] = float(words[1])
            elif words[:1] == ["SPACING"] and len(words) == 2:
                rule["spacing"] = max(rule["spacing"], float(words[1]))
            elif words[:2] == ["SPACINGTABLE", "PARALLELRUNLENGTH"]:
                first = words.index("WIDTH")
                rule["lengths"] = [float(value) for value in words[2:first]]
                row = None
                for word in words[first:]:
                    if word == "WIDTH":
                        row = []
                        rule["rows"].append(row)
                    else:
                        row.append(float(word))
        if rule["width"] is not None:
            rules[match.group(1)] = rule
    return rules


def required_spacing(rule, width, length):
    # A row applies above its width and a column above its run length, as the router reads them.
    spacing = rule["spacing"]
    if rule["rows"]:
        row = [values for values in rule["rows"] if width > values[0] + EPSILON][-1:] or rule["rows"][:1]
        column = max([0] + [index for index, value in enumerate(rule["lengths"]) if length > value + EPSILON])
        spacing = max(spacing, row[0][1 + column])
    return spacing


def obstruction_spacing(rules, layer, box, rule, width, length):
    # The spacing that a shape of the given width needs from an obstruction: the obstruction's
    # own SPACING where given, else the table at its DESIGNRULEWIDTH or drawn width.
    kind, value = rule if rule else (None, None)
    if kind == "SPACING":
        return value
    drawn = value if kind == "DESIGNRULEWIDTH" else min(box[2] - box[0], box[3] - box[1])
    return required_spacing(rules[layer], max(width, drawn), length)


def separation(a, b):
    # Distance between two rectangles and the length over which they run side by side; a
    # diagonal pair has no parallel run.
    dx = max(0.0, b[0] - a[2], a[0] - b[2])
    dy = max(0.0, b[1] - a[3], a[1] - b[3])
    if dx > 0 and dy > 0:
        return math.hypot(dx, dy), 0.0
    if dx > 0:
        return dx, min(a[3], b[3]) - max(a[1], b[1])
    if dy > 0:
        return dy, min(a[2], b[2]) - max(a[0], b[0])
    return 0.0, max(min(a[2], b[2]) - max(a[0], b[0]), min(a[3], b[3]) - max(a[1], b[1]))


def macro_size(path):
    match = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", Path(path).read_text())
    return float(match.group(1)), float(match.group(2))


# FINAL DEF
# The die, the M7 track grid, the SRAM places and the ports. Reading stops at the nets.
def read_def(path, sram_macro):
    layout = {"tracks": {}, "macros": {}, "ports": {}}
    section = None
    port = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                layout["dbu"] = int(words[3])
            elif words[0] == "DIEAREA":
                layout["die"] = [int(words[i]) for i in (2, 3, 6, 7)]
            elif words[0] == "TRACKS" and words[1] == "X":
                layout["tracks"][words[8]] = (int(words[2]), int(words[4]), int(words[6]))
            elif words[0] in ("COMPONENTS", "PINS"):
                section = words[0]
            elif words[0] == "END" and words[1] in ("COMPONENTS", "PINS"):
                section = None
            elif words[0] in ("NETS", "SPECIALNETS"):
                break
            elif section == "COMPONENTS" and words[0] == "-" and sram_macro in words:
                at = words.index("(")
                layout["macros"][words[1].replace("\\", "")] = (int(words[at + 1]), int(words[at + 2]))
            elif section == "PINS" and words[0] == "-":
                port = words[1].replace("\\", "")
                layout["ports"][port] = None
            if section == "PINS" and port and "DIRECTION" in words:
                layout["ports"][port] = words[words.index("DIRECTION") + 1]
    return layout


# ABSTRACT
# Obstructions by layer, each with the LEF rule of its LAYER statement: DESIGNRULEWIDTH or
# SPACING with its value, or None.
def read_lef(path):
    pins = {}
    obstructions = {}
    size = None
    pin = None
    direction = None
    use = None
    shapes = None
    layer = None
    rule = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif key == "PIN":
                pin = words[1]
                direction = None
                use = "SIGNAL"
                shapes = []
            elif key == "DIRECTION" and pin:
                direction = words[1]
            elif key == "USE" and pin:
                use = words[1]
            elif key == "END" and pin and len(words) > 1 and words[1] == pin:
                pins[pin] = {"direction": direction, "use": use, "shapes": shapes}
                pin = None
            elif key == "OBS":
                shapes = None
                pin = None
            elif key == "LAYER":
                layer = words[1]
                rule = next(((word, float(words[index + 1])) for index, word in enumerate(words)
                             if word in ("DESIGNRULEWIDTH", "SPACING")), None)
            elif key == "RECT":
                box = tuple(float(value) for value in words[1:5])
                if pin:
                    shapes.append((layer, box))
                else:
                    obstructions.setdefault(layer, []).append((box, rule))
    return size, pins, obstructions


# TIMING MODEL
def read_liberty(path):
    text = Path(path).read_text()
    templates = {}
    for match in re.finditer(r"lu_table_template\((\w+)\) \{(.*?)\n  \}", text, re.S):
        indexes = re.findall(r'index_\d\("([^"]*)"\)', match.group(2))
        templates[match.group(1)] = [[float(value) for value in index.split(",")] for index in indexes]
    cell = re.search(r"\n  cell\s*\(\"?(\w+)\"?\)", text)
    pins = {}
    for block in re.split(r'\n    pin\("', text)[1:]:
        name = block.split('"', 1)[0]
        direction = re.search(r"direction : (\w+);", block).group(1)
        arcs = []
        for timing in re.split(r"\n      timing\(\) \{", block)[1:]:
            related = re.search(r'related_pin : "(\w+)";', timing)
            kind = re.search(r"timing_type : (\w+);", timing)
            # The first value of each constraint table, which lies at zero slew on both axes
            first = {}
            for edge, template, values in re.findall(
                    r"(rise|fall)_constraint\((\w+)\) \{\s*values\(\"([^\"]*)\"", timing):
                at_zero = all(index[0] == 0 for index in templates.get(template, []))
                first[edge] = float(values.split(",")[0]) if at_zero else None
            arcs.append({
                "related": related.group(1) if related else None,
                "type": kind.group(1) if kind else "combinational",
                "early": "sdf_cond :" in timing,
                "first": first,
            })
        pins[name] = {"direction": direction, "arcs": arcs}
    return (cell.group(1) if cell else None), pins


# DELIVERED CONSTRAINTS
# The timer writes one command a port, with continued lines for exceptions.
def read_sdc(path):
    text = Path(path).read_text().replace("\\\n", " ")
    constraints = {"clocks": {}, "inputs": {}, "outputs": {}, "constant": set(), "bounded": set(), "no_hold": set()}
    for line in text.splitlines():
        ports = re.findall(r"get_ports \{([^}]*)\}", line)
        clock = re.search(r"-clock \[get_clocks \{(\S+)\}\]", line)
        if line.startswith("create_clock"):
            name = re.search(r"-name (\S+)", line).group(1)
            for port in ports:
                constraints["clocks"][port] = name
        elif line.startswith("set_input_delay") and clock:
            for port in ports:
                constraints["inputs"].setdefault(port, set()).add(clock.group(1))
        elif line.startswith("set_output_delay") and clock:
            for port in ports:
                constraints["outputs"].setdefault(port, set()).add(clock.group(1))
        elif line.startswith("set_case_analysis"):
            constraints["constant"].update(ports)
        elif line.startswith("set_max_delay") and "-from" in line:
            constraints["bounded"].update(ports)
        elif line.startswith("set_false_path -hold"):
            constraints["no_hold"].update(ports)
    return constraints


def read_table(path):
    rows = [line.split("\t") for line in Path(path).read_text().splitlines() if line]
    return rows[0], rows[1:]


def read_figures(path):
    figures = {}
    if not Path(path).is_file():
        return figures
    for line in Path(path).read_text().splitlines():
        key, _, value = line.partition("\t")
        figures.setdefault(key, []).append(value)
    return figures


def check_abstract(checks, abstract, layout, interface, settings, rules, sram):
    size, pins, obstructions = abstract
    dbu = layout["dbu"]
    die = [value / dbu for value in layout["die"]]
    checks.check("lef outline", size is not None and abs(size[0] - die[2]) < 1e-3 and abs(size[1] - die[3]) < 1e-3,
                 f"{size[0]} x {size[1]} um, die {die[2]} x {die[3]} um" if size else "no SIZE")

    signals = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    buses = {}
    for name, pin in signals.items():
        buses.setdefault(re.sub(r"\[\d+\]$", "", name), []).append(pin["direction"].lower())
    faults = [f"{name} not in the notes" for name in sorted(set(buses) - set(interface))]
    for name, port in sorted(interface.items()):
        found = buses.get(name, [])
        if len(found) != port["width"] or set(found) != {port["direction"]}:
            faults.append(f"{name} {port['direction']} {port['width']} in the notes, {len(found)} pins "
                          f"{'/'.join(sorted(set(found)))} in the abstract")
    ports = {name for name in layout["ports"] if name not in ("VDD", "VSS")}
    missing = sorted(ports - set(signals))
    extra = sorted(set(signals) - ports)
    checks.check("lef ports", not faults and not missing and not extra,
                 f"{len(signals)} signal pins in {len(buses)} ports, {len(faults)} unlike the interface notes"
                 f"{short(faults, 3)}, {len(missing)} layout ports missing{short(missing)}, {len(extra)} extra"
                 f"{short(extra)}")

    # North and south pins lie in the channel between the SRAM columns of banks 2 and 3.
    width = sram[0] * dbu
    bank_2 = [x for name, (x, y) in layout["macros"].items() if name.startswith("g_bank[2]")]
    bank_3 = [x for name, (x, y) in layout["macros"].items() if name.startswith("g_bank[3]")]
    channel = ((max(bank_2) + width) / dbu, min(bank_3) / dbu) if bank_2 and bank_3 else None
    misplaced = []
    for name, pin in sorted(signals.items()):
        target = interface.get(re.sub(r"\[\d+\]$", "", name), {}).get("edge")
        found = set()
        for layer, (x_min, y_min, x_max, y_max) in pin["shapes"]:
            if x_min <= 0:
                found.add("west")
            if x_max >= die[2]:
                found.add("east")
            if y_max >= die[3]:
                found.add("north")
            if y_min <= 0:
                found.add("south")
            if target in ("north", "south") and channel and not channel[0] <= (x_min + x_max) / 2 <= channel[1]:
                found.add("outside the B2|B3 channel")
        if found != {target}:
            misplaced.append(f"{name} on {' and '.join(sorted(found)) or 'no edge'}, target {target}")
    checks.check("lef pin edges", not misplaced and channel is not None,
                 f"{len(signals)} signal pins, {len(misplaced)} misplaced{short(misplaced, 3)}")

    # Signals stay on M2 to M7, and the supply pins are M9 straps only.
    levels = {f"M{level}": level for level in range(1, 10)}
    high = sorted({name for name, pin in signals.items()
                   for layer, box in pin["shapes"] if levels.get(layer, 99) > 7 or levels.get(layer, 0) < 2})
    used = sorted({layer for pin in signals.values() for layer, box in pin["shapes"]})
    checks.check("lef signal pin layers", not high and signals,
                 f"on {' '.join(used)}, {len(high)} off M2 to M7{short(high, 3)}")
    supply = {name: sorted({layer for layer, box in pin["shapes"]}) for name, pin in pins.items()
              if pin["use"] in ("POWER", "GROUND")}
    counts = {name: len(pin["shapes"]) for name, pin in pins.items() if name in supply}
    checks.check("lef supply pins",
                 sorted(supply) == ["VDD", "VSS"] and all(layers == ["M9"] for layers in supply.values()),
                 ", ".join(f"{name} {counts[name]} shapes on {' '.join(layers)}"
                           for name, layers in sorted(supply.items())))

    # Every third M7 track from the west is reserved for the chip's through-routes, so no M7
    # shape of the abstract may reach into it.
    start, count, step = layout["tracks"]["M7"]
    stride = int(settings["RESERVED_TRACK_STEP"])
    reserved = [(start + index * step) / dbu for index in range(0, count, stride)]
    half = rules["M7"]["width"] / 2
    shapes = [("OBS", box) for box, rule in obstructions.get("M7", [])]
    shapes += [(name, box) for name, pin in pins.items() for layer, box in pin["shapes"] if layer == "M7"]
    hits = []
    for owner, (x_min, y_min, x_max, y_max) in shapes:
        index = bisect.bisect_right(reserved, x_min - half + 1e-6)
        if index < len(reserved) and reserved[index] - half < x_max - 1e-6:
            hits.append(f"{owner} {x_min} {y_min} {x_max} {y_max} over the track at x = {reserved[index]:.3f}")
    checks.check("lef reserved M7 tracks", not hits and shapes,
                 f"{len(reserved)} of {count} tracks reserved, {len(shapes)} M7 shapes, {len(hits)} on a reserved "
                 f"track{short(hits, 2)}")

    # A minimum-width wire along the whole of each reserved track keeps the spacing that the
    # layer's table asks from every M7 obstruction and pin shape beside it.
    wire = rules["M7"]["width"]
    widest = max([required_spacing(rules["M7"], 1e3, 1e3)]
                 + [rule[1] for box, rule in obstructions.get("M7", []) if rule and rule[0] == "SPACING"])
    beside = [("OBS", box, rule) for box, rule in obstructions.get("M7", [])]
    beside += [(name, box, None) for name, pin in pins.items() for layer, box in pin["shapes"] if layer == "M7"]
    close = []
    crowded = set()
    for owner, box, rule in beside:
        first = bisect.bisect_left(reserved, box[0] - half - widest - EPSILON)
        last = bisect.bisect_right(reserved, box[2] + half + widest + EPSILON)
        misses = []
        for track in reserved[first:last]:
            distance, length = separation((track - half, die[1], track + half, die[3]), box)
            needed = obstruction_spacing(rules, "M7", box, rule, wire, length)
            if distance < needed - EPSILON:
                crowded.add(track)
                misses.append(f"{owner} {' '.join(f'{value:.3f}' for value in box)} {distance:.3f} um from the "
                              f"track at x = {track:.3f}, {needed:.3f} um needed")
        close += misses[:1]
    checks.check("lef reserved M7 track spacing", not close and beside,
                 f"{len(reserved)} reserved tracks, {len(beside)} M7 shapes, {len(crowded)} tracks with a shape "
                 f"closer than the spacing table allows to a {wire:.3f} um wire, {len(close)} such shapes"
                 f"{short(close, 2)}")

    # Each signal pin lies on the die edge, with no obstruction of its layer nearer than the
    # spacing table asks, so that the router reaches it from outside the block.
    covered = []
    inland = []
    shape_count = 0
    for name, pin in sorted(signals.items()):
        for layer, box in pin["shapes"]:
            shape_count += 1
            if not (box[0] <= die[0] + EPSILON or box[2] >= die[2] - EPSILON or box[1] <= die[1] + EPSILON
                    or box[3] >= die[3] - EPSILON):
                inland.append(f"{name} {layer} {' '.join(f'{value:.3f}' for value in box)}")
            width = min(box[2] - box[0], box[3] - box[1])
            for obstruction, rule in obstructions.get(layer, []):
                distance, length = separation(box, obstruction)
                needed = obstruction_spacing(rules, layer, obstruction, rule, width, length)
                if distance < needed - EPSILON:
                    covered.append(f"{name} {layer} {distance:.3f} um from the obstruction "
                                   f"{' '.join(f'{value:.3f}' for value in obstruction)}, {needed:.3f} um needed")
                    break
    checks.check("lef signal pin access", not covered and not inland and shape_count,
                 f"{shape_count} signal pin shapes, {len(covered)} with an obstruction of their layer within the "
                 f"spacing{short(covered, 2)}, {len(inland)} off the die edge{short(inland, 2)}")


def pin_differences(ours, other):
    missing = sorted(set(other) - set(ours))
    extra = sorted(set(ours) - set(other))
    differ = sorted(name for name in set(ours) & set(other)
                    if ours[name]["direction"] != other[name]["direction"]
                    or sorted(ours[name]["shapes"]) != sorted(other[name]["shapes"]))
    return missing, extra, differ


def check_same_pins(checks, abstract, other_path):
    # A speed grade drops into A0's sites, so each pin has A0's name, direction, layers and shapes.
    other = read_lef(other_path)[1]
    ours = abstract[1]
    missing, extra, differ = pin_differences(ours, other)
    checks.check("lef pins equal to the reference", not missing and not extra and not differ and ours,
                 f"{len(ours)} pins against {len(other)} in {Path(other_path).name}: {len(missing)} missing"
                 f"{short(missing)}, {len(extra)} extra{short(extra)}, {len(differ)} with other direction or shapes"
                 f"{short(differ)}")


def check_same_obstructions(checks, abstract, lef_path, other_path):
    # A level that keeps A0's pins may still block other metal inside. Each rectangle that only
    # one of the two abstracts has is listed for the chip team, and the item fails only where the
    # pins differ too.
    _, other_pins, other_obstructions = read_lef(other_path)
    ours = Counter((layer, box, " ".join(f"{item}" for item in rule or ())) for layer, boxes in abstract[2].items()
                   for box, rule in boxes)
    theirs = Counter((layer, box, " ".join(f"{item}" for item in rule or ()))
                     for layer, boxes in other_obstructions.items() for box, rule in boxes)
    only_ours = sorted((ours - theirs).elements())
    only_theirs = sorted((theirs - ours).elements())
    for owner, shapes in ((Path(lef_path).name, only_ours), (Path(other_path).name, only_theirs)):
        for layer, box, rule in shapes:
            print(f"NOTE obstruction only in {owner}: {layer} {' '.join(f'{value:.3f}' for value in box)}"
                  f"{' ' + rule if rule else ''}")
    missing, extra, differ = pin_differences(abstract[1], other_pins)
    pins_hold = bool(not missing and not extra and not differ and abstract[1])
    layers = sorted({layer for layer, box, rule in only_ours + only_theirs}, key=lambda name: (len(name), name))
    where = f" on {' '.join(layers)}" if layers else ""
    checks.check("lef obstructions against the reference", pins_hold,
                 f"{sum(ours.values())} rectangles against {sum(theirs.values())} in {Path(other_path).name}, "
                 f"{len(only_ours)} only here and {len(only_theirs)} only there{where}, "
                 f"pins {'equal to' if pins_hold else 'unlike'} the reference's")


def pin_table(path):
    # The north and south pins of a narrower level, one row a pin: name, edge, layer, centre x.
    rows = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^``(\S+)``\s+(north|south)\s+(M\d)\s+(-?[\d.]+)\s*$", line)
        if match:
            rows[match.group(1)] = (match.group(2), match.group(3), float(match.group(4)))
    return rows


def check_narrow_pins(checks, abstract, other_path, table_path):
    # A narrower level keeps A0's west pins, its east pins at the same distance from the east
    # edge, and its north and south pins at the places that the integration notes list.
    other_size, other, _ = read_lef(other_path)
    size, ours = abstract[0], abstract[1]
    table = pin_table(table_path)
    shift = size[0] - other_size[0]
    edges = {}
    faults = []
    for name, pin in sorted(other.items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if name not in ours:
            faults.append(f"{name} missing")
            continue
        layer, (x_min, y_min, x_max, y_max) = pin["shapes"][0]
        found = ours[name]["shapes"]
        if y_min <= 0 or y_max >= other_size[1]:
            edge = "south" if y_min <= 0 else "north"
            row = table.get(name)
            centre = row[2] if row else None
            expected = [(layer, (round(centre - (x_max - x_min) / 2, 4), y_min, round(centre + (x_max - x_min) / 2, 4),
                                 y_max))] if row else None
            if row is None or row[0] != edge or row[1] != layer:
                faults.append(f"{name} not listed as {edge} {layer} in the notes")
                continue
        elif x_min <= 0:
            edge = "west"
            expected = pin["shapes"]
        else:
            edge = "east"
            expected = [(layer_name, (box[0] + shift, box[1], box[2] + shift, box[3])) for layer_name, box in pin["shapes"]]
        edges[edge] = edges.get(edge, 0) + 1
        same = len(found) == len(expected) and all(
            a[0] == b[0] and all(abs(u - v) < 5e-4 for u, v in zip(a[1], b[1]))
            for a, b in zip(sorted(found), sorted(expected)))
        if ours[name]["direction"] != pin["direction"] or not same:
            faults.append(f"{name} ({edge}) at {found[:1]}, expected {expected[:1]}")
    extra = sorted(name for name in ours if name not in other)
    listed = sum(1 for name in table if name in other)
    checks.check("lef pins against the reference and the notes",
                 not faults and not extra and ours and listed == len(table) == edges.get("north", 0) + edges.get("south", 0),
                 f"{sum(edges.values())} signal pins by edge {edges}, east moved {shift:.3f} um, {len(table)} pins in the "
                 f"notes' table, {len(faults)} faults{short(faults, 3)}, {len(extra)} extra{short(extra)}")


def check_model(checks, corner, lib_path, lef_pins, constraints, ports_path):
    cell, pins = read_liberty(lib_path)
    checks.check(f"{corner} model cell", cell == "rainwater_pb", f"cell {cell}")
    missing = sorted(set(lef_pins) - set(pins))
    extra = sorted(set(pins) - set(lef_pins))
    turned = sorted(name for name in set(pins) & set(lef_pins)
                    if pins[name]["direction"] != lef_pins[name]["direction"].lower())
    checks.check(f"{corner} model ports", not missing and not extra and not turned,
                 f"{len(pins)} pins, {len(missing)} missing{short(missing)}, {len(extra)} extra{short(extra)}, "
                 f"{len(turned)} with another direction{short(turned)}")

    clock_ports = {name: port for port, name in constraints["clocks"].items()}
    faults = []
    counts = {"clock": 0, "input": 0, "reset": 0, "output": 0, "constant": 0}
    for name, pin in sorted(pins.items()):
        kinds = {(arc["related"], arc["type"]) for arc in pin["arcs"]}
        if name in constraints["clocks"]:
            counts["clock"] += 1
            wanted = {(None, "min_clock_tree_path"), (None, "max_clock_tree_path"), (name, "min_pulse_width")}
        elif name in constraints["constant"]:
            counts["constant"] += 1
            wanted = set()
        elif name in constraints["inputs"]:
            counts["input"] += 1
            wanted = set()
            for clock in constraints["inputs"][name]:
                wanted.add((clock_ports[clock], "setup_rising"))
                if name not in constraints["no_hold"]:
                    wanted.add((clock_ports[clock], "hold_rising"))
        elif name in constraints["bounded"]:
            counts["reset"] += 1
            wanted = set()
            if not any(kind.startswith(("setup_", "recovery_")) for related, kind in kinds):
                faults.append(f"{name} has no setup or recovery arc")
        elif name in constraints["outputs"]:
            counts["output"] += 1
            wanted = {(clock_ports[clock], "rising_edge") for clock in constraints["outputs"][name]}
            for clock in constraints["outputs"][name]:
                groups = [arc["early"] for arc in pin["arcs"] if arc["related"] == clock_ports[clock]]
                if sorted(set(groups)) != [False, True]:
                    faults.append(f"{name} lacks an early or a late clock-to-output group")
        else:
            faults.append(f"{name} is not constrained in the SDC")
            continue
        for related, kind in sorted(wanted - kinds, key=str):
            faults.append(f"{name} has no {kind} arc{' to ' + related if related else ''}")
    checks.check(f"{corner} model arcs", not faults,
                 ", ".join(f"{count} {kind}" for kind, count in counts.items())
                 + f" ports, {len(faults)} faults{short(faults, 3)}")

    # Setup and hold at each input against the timer on the delivered netlist and parasitics,
    # both at zero input and clock slew.
    header, rows = read_table(ports_path)
    compared = 0
    worst = (0.0, "")
    off = []
    for row in rows:
        record = dict(zip(header, row))
        port = record["port"]
        for kind in ("setup", "hold"):
            arcs = [arc for arc in pins.get(port, {"arcs": []})["arcs"]
                    if arc["type"] == f"{kind}_rising" and arc["related"] == clock_ports.get(record["clock"])]
            for edge in ("rise", "fall"):
                timer = record[f"{kind}_{edge}"]
                model = arcs[0]["first"].get(edge) if arcs else None
                if timer == "-" and model is None:
                    continue
                if timer == "-" or model is None:
                    off.append(f"{port} {kind} {edge}: model {'none' if model is None else model}, timer {timer}")
                    continue
                compared += 1
                difference = model - float(timer)
                if abs(difference) > abs(worst[0]):
                    worst = (difference, f"{port} {kind} {edge}")
                if abs(difference) > MODEL_TOLERANCE:
                    off.append(f"{port} {kind} {edge}: model {model:.2f}, timer {float(timer):.2f} ps")
    checks.check(f"{corner} model input timing", not off and compared > 0,
                 f"{compared} setup and hold values, largest difference {worst[0]:+.2f} ps ({worst[1]}), "
                 f"{len(off)} beyond {MODEL_TOLERANCE} ps{short(off, 3)}")


def worst_slack(figures, kind):
    # The timer gives about 1e30 where nothing is timed.
    try:
        value = float(figures[kind][0])
    except (KeyError, IndexError, ValueError):
        return None
    return value if math.isfinite(value) and abs(value) < 1e20 else None


def check_constraints(checks, timing):
    for mode in MODES:
        for corner in ("SS", "FF"):
            delivered_path = timing / f"delivered_{mode}_{corner}.tsv"
            reference_path = timing / f"reference_{mode}_{corner}.tsv"
            delivered = read_figures(delivered_path)
            reference = read_figures(reference_path)
            warnings = delivered.get("warning", [])
            checks.check(f"{mode} SDC read at {corner}", delivered.get("warnings") == ["0"],
                         f"{len(warnings)} warnings{short(warnings, 2)}" if "warnings" in delivered
                         else f"no warning count read from {delivered_path}")
            for kind in ("setup", "hold"):
                ours = worst_slack(delivered, kind)
                theirs = worst_slack(reference, kind)
                if ours is None or theirs is None:
                    unread = [str(path) for path, value in ((delivered_path, ours), (reference_path, theirs))
                              if value is None]
                    checks.check(f"{mode} SDC {kind} at {corner}", False,
                                 f"no worst {kind} slack read from {' and '.join(unread)}")
                else:
                    checks.check(f"{mode} SDC {kind} at {corner}", abs(ours - theirs) <= SDC_TOLERANCE,
                                 f"worst slack {ours:+.2f} ps, {theirs:+.2f} ps from the project's SDC, "
                                 f"within {SDC_TOLERANCE} ps")

                # A chip that times the block with the delivered views sees this slack, whatever
                # sign-off read on the layout.
                checks.check(f"{mode} delivered {kind} at {corner}", ours is not None and ours >= 0,
                             f"worst slack {ours:+.2f} ps on the delivered netlist, parasitics and SDC, "
                             f"{'not ' if ours >= 0 else ''}negative" if ours is not None
                             else f"no worst {kind} slack read from {delivered_path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--timing", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--interface", required=True)
    parser.add_argument("--config", required=True, nargs="+", help="layout settings files, in reading order")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--lef")
    parser.add_argument("--name", default="rainwater_pb", help="the views' file name")
    parser.add_argument("--pins-like", help="an abstract whose pins this one must equal")
    parser.add_argument("--obstructions-like", help="an abstract whose obstructions this one is compared with")
    parser.add_argument("--pins-narrow", help="an abstract whose west and east pins this narrower one keeps")
    parser.add_argument("--pin-table", help="the notes that list a narrower level's north and south pins")
    parser.add_argument("--liberty", action="append", default=[], help="CORNER=PATH in place of the built one")
    arguments = parser.parse_args()

    views = Path(arguments.views)
    timing = Path(arguments.timing)
    platform = Path(arguments.platform)
    lef_path = arguments.lef or views / f"{arguments.name}.lef"
    libraries = {corner: views / f"{arguments.name}_{corner.lower()}.lib" for corner in CORNERS}
    libraries.update(item.split("=", 1) for item in arguments.liberty)

    checks = Checks()
    abstract = read_lef(lef_path)
    settings = flow_settings(arguments.config)
    if "SRAM_MACRO" not in settings:
        sys.exit("check_views: the layout settings name no SRAM_MACRO")
    sram_macro = settings["SRAM_MACRO"]
    check_abstract(checks, abstract, read_def(arguments.def_path, sram_macro), interface_ports(arguments.interface),
                   settings, layer_rules(platform / "lef/asap7_tech_1x_201209.lef"),
                   macro_size(platform / f"lef/{sram_macro}.lef"))
    if arguments.pins_like:
        check_same_pins(checks, abstract, arguments.pins_like)
    if arguments.pins_narrow:
        check_narrow_pins(checks, abstract, arguments.pins_narrow, arguments.pin_table)
    if arguments.obstructions_like:
        check_same_obstructions(checks, abstract, lef_path, arguments.obstructions_like)

    lef_pins = {name: pin for name, pin in abstract[1].items() if pin["use"] not in ("POWER", "GROUND")}
    constraints = read_sdc(views / f"{arguments.name}_func.sdc")
    for corner in CORNERS:
        check_model(checks, corner, libraries[corner], lef_pins, constraints, timing / f"ports_{corner}.tsv")
    check_constraints(checks, timing)

    print(f"{checks.passed} passed, {checks.failed} failed")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
