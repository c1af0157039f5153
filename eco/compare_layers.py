import re
import sys

import klayout.db as kdb

# Only the routing layers above M1 (V1 and M2 to M9 with V2 to V9, every datatype) may differ
# in a metal-only change. Everything else holds devices, local interconnect, M1 or markers.
ROUTING_LAYERS = {21, 20, 25, 30, 35, 40, 45, 50, 55, 60, 65, 70, 75, 80, 85, 90, 95}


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


def main():
    before_path, after_path, properties = sys.argv[1:4]
    names = layer_names(properties)
    before = kdb.Layout()
    before.read(before_path)
    after = kdb.Layout()
    after.read(after_path)

    layers = {}
    for layout, side in ((before, 0), (after, 1)):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers.setdefault((info.layer, info.datatype), [None, None])[side] = index

    print(f"{'layer':<9} {'name':<18} {'class':<8} {'XOR polygons':>12} {'XOR area um2':>13}")
    base_changes = 0
    routing_changes = 0
    for key in sorted(layers):
        before_index, after_index = layers[key]
        difference = flat_region(before, before_index) ^ flat_region(after, after_index)
        polygons = difference.count()
        area = difference.area() * before.dbu * before.dbu
        routing = key[0] in ROUTING_LAYERS
        if polygons > 0:
            if routing:
                routing_changes += 1
            else:
                base_changes += 1
        print(f"{key[0]:>3}/{key[1]:<5} {names.get(key, '?'):<18} {'routing' if routing else 'base':<8} "
              f"{polygons:>12} {area:>13.4f}")

    print(f"{len(layers)} layers compared: {base_changes} base layers differ, "
          f"{routing_changes} routing layers differ")
    return 1 if base_changes else 0


if __name__ == "__main__":
    sys.exit(main())
