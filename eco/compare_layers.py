import argparse
import re
import sys

import klayout.db as kdb

# Only the routing layers above M1 (V1 and M2 to M9 with V2 to V9, every datatype) may differ
# in a metal-only change. Everything else holds devices, local interconnect, M1 or markers.
ROUTING_LAYERS = {21, 20, 25, 30, 35, 40, 45, 50, 55, 60, 65, 70, 75, 80, 85, 90, 95}

# Differences closer than this (um) are reported as one region.
CLUSTER_DISTANCE = 2.0
LISTED_REGIONS = 5
LISTED_OUTSIDE = 50

ROTATED = {"E", "W", "FE", "FW"}


def layer_names(properties):
    names = {}
    text = open(properties).read()
    for name, source in re.findall(r"<name>([^<]*)</name>.*?<source>([^<]*)</source>", text, re.S):
        layer, datatype = source.split("@")[0].split("/")
        names[(int(layer), int(datatype))] = " ".join(name.split()[3:]) or name
    return names


def flat_region(layout, layer):
    if layer is None:
        return kdb.Region()
    region = kdb.Region(layout.top_cell().begin_shapes_rec(layer))
    region.merged_semantics = True
    return region


# CELL SIZES AND PLACEMENTS
def read_sizes(lefs):
    sizes = {}
    for path in lefs:
        macro = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                size = (float(words[1]), float(words[3]))
                if sizes.get(macro, size) != size:
                    sys.exit(f"compare_layers: {macro} has two sizes in the LEFs")
                sizes[macro] = size
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes


def read_components(path):
    units = None
    entries = []
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS "):
                break
        else:
            sys.exit(f"compare_layers: {path} has no COMPONENTS section")
        entry = ""
        for line in stream:
            if line.startswith("END COMPONENTS"):
                break
            entry += line
            if line.rstrip().endswith(";"):
                entries.append(entry)
                entry = ""
        else:
            sys.exit(f"compare_layers: {path} ends inside COMPONENTS")
    if not units:
        sys.exit(f"compare_layers: {path} has no DEF units")

    components = {}
    for entry in entries:
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)", entry)
        if not match:
            sys.exit(f"compare_layers: cannot read component entry in {path}: {entry.strip()[:80]}")
        place = re.search(r"\+\s*(?:PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", entry)
        location = (int(place.group(1)), int(place.group(2)), place.group(3)) if place else None
        components[match.group(1)] = (match.group(2), location)
    return units, components


def drawn_margins(layout, sizes):
    margins = {}
    base = [index for index in layout.layer_indexes() if layout.get_info(index).layer not in ROUTING_LAYERS]
    for cell in layout.each_cell():
        if cell.name not in sizes:
            continue
        drawn = kdb.Box()
        for index in base:
            drawn += kdb.Region(cell.begin_shapes_rec(index)).bbox()
        if drawn.empty():
            margins[cell.name] = (0, 0)
            continue
        width, height = (round(size / layout.dbu) for size in sizes[cell.name])
        margins[cell.name] = (max(-drawn.left, drawn.right - width, 0), max(-drawn.bottom, drawn.top - height, 0))
    return margins


def placement_box(master, location, units, sizes, dbu, margin=(0, 0)):
    width, height = sizes[master]
    across, up = margin
    if location[2] in ROTATED:
        width, height = height, width
        across, up = up, across
    scale = 1 / (units * dbu)
    left, bottom = round(location[0] * scale), round(location[1] * scale)
    box = kdb.Box(left, bottom, left + round(width / dbu), bottom + round(height / dbu))
    return box.enlarged(across, up)


# A changed cell's box is grown by the distance its drawing reaches past its LEF outline. ASAP7
# cells draw GCut, V0 and M1 on the rails up to 22 nm past the top and bottom edges, and without
# the margin a filler swapped for smaller ones shows V0 differences in the next row.
def changed_cells(before_def, after_def, lefs, dbu, layouts=None):
    before_units, before = read_components(before_def)
    after_units, after = read_components(after_def)
    sizes = read_sizes(lefs)
    margins = [drawn_margins(layout, sizes) for layout in layouts] if layouts else [{}, {}]

    changes = {"removed": 0, "added": 0, "moved": 0, "margin": 0}
    boxes = []
    for name in sorted(set(before) | set(after)):
        old, new = before.get(name), after.get(name)
        if old == new:
            continue
        changes["removed" if new is None else "added" if old is None else "moved"] += 1
        for side, units, drawn in ((old, before_units, margins[0]), (new, after_units, margins[1])):
            if side is None or side[1] is None:
                continue
            if side[0] not in sizes:
                sys.exit(f"compare_layers: no LEF gives the size of {side[0]} ({name})")
            if layouts and side[0] not in drawn:
                sys.exit(f"compare_layers: {side[0]} ({name}) is not in its GDS")
            margin = drawn.get(side[0], (0, 0))
            changes["margin"] = max(changes["margin"], *margin)
            boxes.append(placement_box(side[0], side[1], units, sizes, dbu, margin))

    allowed = kdb.Region()
    for box in boxes:
        allowed.insert(box)
    allowed.merge()
    return changes, allowed


# DIFFERENCE REGIONS
def clusters(difference, distance):
    polygons = [(polygon.bbox(), polygon.area()) for polygon in difference.each_merged()]
    parent = list(range(len(polygons)))

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    # Boxes grown by half the distance are hashed on a coarse grid and joined where they touch.
    half = distance // 2
    step = max(distance * 10, 1)
    grid = {}
    for index, (box, _) in enumerate(polygons):
        grown = box.enlarged(half, half)
        for column in range(grown.left // step, grown.right // step + 1):
            for row in range(grown.bottom // step, grown.top // step + 1):
                for other in grid.setdefault((column, row), []):
                    if root(other) != root(index) and polygons[other][0].enlarged(half, half).touches(grown):
                        parent[root(other)] = root(index)
                grid[(column, row)].append(index)

    groups = {}
    for index, (box, area) in enumerate(polygons):
        group = groups.setdefault(root(index), [kdb.Box(), 0, 0])
        group[0] += box
        group[1] += 1
        group[2] += area
    return sorted(groups.values(), key=lambda group: -group[2])


def box_text(box, dbu):
    return (f"({box.left * dbu:.3f} {box.bottom * dbu:.3f}) "
            f"({box.right * dbu:.3f} {box.top * dbu:.3f})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("properties")
    parser.add_argument("--defs", nargs=2, metavar=("BEFORE_DEF", "AFTER_DEF"))
    parser.add_argument("--lef", action="append", default=[])
    args = parser.parse_args()
    if args.defs and not args.lef:
        parser.error("--defs needs the LEFs of the placed cells (--lef)")

    names = layer_names(args.properties)
    before = kdb.Layout()
    before.read(args.before)
    after = kdb.Layout()
    after.read(args.after)
    if args.defs and before.dbu != after.dbu:
        sys.exit("compare_layers: the two GDS files have different database units")

    layers = {}
    for layout, side in ((before, 0), (after, 1)):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers.setdefault((info.layer, info.datatype), [None, None])[side] = index

    print(f"{'layer':<9} {'name':<18} {'class':<8} {'XOR polygons':>12} {'XOR area um2':>13}")
    base_changes = 0
    routing_changes = 0
    differences = {}
    for key in sorted(layers):
        before_index, after_index = layers[key]
        difference = flat_region(before, before_index) ^ flat_region(after, after_index)
        polygons = difference.count()
        area = difference.area() * before.dbu * before.dbu
        routing = key[0] in ROUTING_LAYERS
        if polygons > 0:
            differences[key] = difference
            if routing:
                routing_changes += 1
            else:
                base_changes += 1
        print(f"{key[0]:>3}/{key[1]:<5} {names.get(key, '?'):<18} {'routing' if routing else 'base':<8} "
              f"{polygons:>12} {area:>13.4f}")

    print(f"{len(layers)} layers compared: {base_changes} base layers differ, "
          f"{routing_changes} routing layers differ")
    if not args.defs:
        return 1 if base_changes else 0

    # CHANGED CELLS
    dbu = before.dbu
    changes, allowed = changed_cells(*args.defs, args.lef, dbu, (before, after))
    print()
    print(f"changed cells: {changes['removed']} removed, {changes['added']} added, "
          f"{changes['moved']} with another master or place")
    print(f"their boxes, grown by up to {changes['margin'] * dbu:.3f} um, cover {allowed.area() * dbu * dbu:.4f} um2")

    # REGIONS BY LAYER
    distance = round(CLUSTER_DISTANCE / dbu)
    for key, difference in sorted(differences.items()):
        groups = clusters(difference, distance)
        shown = groups if len(groups) <= 2 * LISTED_REGIONS else groups[:LISTED_REGIONS]
        routing = key[0] in ROUTING_LAYERS
        print()
        print(f"{key[0]}/{key[1]} {names.get(key, '?')} ({'routing' if routing else 'base'}): "
              f"{difference.count()} XOR polygons in {len(groups)} region{'s' if len(groups) > 1 else ''}"
              + ("" if shown is groups else f", the {len(shown)} largest"))
        for box, count, area in shown:
            print(f"  region {box_text(box, dbu)} {count:>6} polygons {area * dbu * dbu:>8.4f} um2")

    # BASE DIFFERENCES OUTSIDE CHANGED CELLS
    outside_layers = 0
    outside_shapes = 0
    print()
    for key, difference in sorted(differences.items()):
        if key[0] in ROUTING_LAYERS:
            continue
        outside = difference - allowed
        if outside.is_empty():
            continue
        outside_layers += 1
        outside_shapes += outside.count()
        for number, polygon in enumerate(outside.each_merged()):
            if number == LISTED_OUTSIDE:
                print(f"OUTSIDE {key[0]}/{key[1]} {names.get(key, '?')}: "
                      f"{outside.count() - LISTED_OUTSIDE} more shapes")
                break
            print(f"OUTSIDE {key[0]}/{key[1]} {names.get(key, '?')} {box_text(polygon.bbox(), dbu)} "
                  f"{polygon.area() * dbu * dbu:.4f} um2")

    print(f"{base_changes} base layers differ, {outside_layers} of them outside the changed cells "
          f"({outside_shapes} shape{'' if outside_shapes == 1 else 's'})")
    return 1 if outside_shapes else 0


if __name__ == "__main__":
    sys.exit(main())
