import argparse
import sys

import klayout.db as kdb

from compare_layers import changed_cells, placement_box, read_components, read_sizes

LVT = (98, 0)
FILLER = "DECAPx10_ASAP7_75t_R"

# Faults are kept this far (um) from every changed cell.
CLEARANCE = 5.0


def candidates(after_def, allowed, sizes, dbu):
    units, components = read_components(after_def)
    keepout = allowed.sized(round(CLEARANCE / dbu))
    for name, (master, location) in sorted(components.items()):
        if master != FILLER or location is None:
            continue
        box = placement_box(master, location, units, sizes, dbu)
        if not keepout.interacting(kdb.Region(box)).is_empty():
            continue
        yield name, box


def extra_shape(layout, fillers):
    # An LVT box over an RVT filler, which has no LVT shape of its own.
    layer = layout.layer(*LVT)
    top = layout.top_cell()
    for name, box in fillers:
        if top.begin_shapes_rec_overlapping(layer, box).at_end():
            top.shapes(layer).insert(box)
            return f"{LVT[0]}/{LVT[1]} box added over {name}", box
    sys.exit("layer_faults: no RVT filler is free of LVT")


def missing_filler(layout, fillers):
    top = layout.top_cell()
    for name, box in fillers:
        for instance in top.each_overlapping_inst(box):
            if instance.cell.name != FILLER:
                continue
            outline = instance.cell.bbox_per_layer(layout.layer(100, 0)).transformed(instance.trans)
            if outline == box:
                instance.delete()
                return f"{name} ({FILLER}) deleted", box
        sys.exit(f"layer_faults: {name} is not in the GDS at its DEF place")
    sys.exit("layer_faults: no filler is far enough from the changed cells")


FAULTS = {"extra_shape": extra_shape, "missing_filler": missing_filler}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=sorted(FAULTS))
    parser.add_argument("gds")
    parser.add_argument("before_def")
    parser.add_argument("after_def")
    parser.add_argument("output")
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()

    layout = kdb.Layout()
    layout.read(args.gds)
    dbu = layout.dbu
    _, allowed = changed_cells(args.before_def, args.after_def, args.lef, dbu)
    fillers = candidates(args.after_def, allowed, read_sizes(args.lef), dbu)
    text, box = FAULTS[args.fault](layout, fillers)
    layout.write(args.output)
    print(f"{args.fault}: {text} at ({box.left * dbu:.3f} {box.bottom * dbu:.3f}) "
          f"({box.right * dbu:.3f} {box.top * dbu:.3f})")


if __name__ == "__main__":
    main()
