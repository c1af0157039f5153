"""Picture of the region around marked cells, drawn from the GDS with a box around each cell."""
import sys

import klayout.db as db
import klayout.lay as lay

MARK_LAYER = (1000, 0)
SHOWN = {7, 19, 20}                        # gate, M1 and M2


def main():
    gds, boxes_path, properties, png = sys.argv[1:5]
    boxes = []
    for line in open(boxes_path):
        name, *corners = line.split()
        boxes.append((name, *map(float, corners)))
    if not boxes:
        raise SystemExit(f"{boxes_path}: no marked cell")

    view = lay.LayoutView()
    index = view.load_layout(gds, True)
    view.load_layer_props(properties)
    layout = view.cellview(index).layout()
    top = layout.top_cell()
    mark = layout.layer(*MARK_LAYER)
    for _, x1, y1, x2, y2 in boxes:
        box = db.DBox(x1 - 0.2, y1 - 0.2, x2 + 0.2, y2 + 0.2)
        for edge in db.DPolygon(box).each_edge():
            top.shapes(mark).insert(db.DPath([edge.p1, edge.p2], 0.2))

    # Lower metals only, so that the cells and their pins show, and the marks in red
    properties_iter = view.begin_layers()
    while not properties_iter.at_end():
        node = properties_iter.current()
        node.visible = node.source_layer in SHOWN and node.source_datatype == 0
        properties_iter.next()
    marker = lay.LayerProperties()
    marker.source = f"{MARK_LAYER[0]}/{MARK_LAYER[1]}@1"
    marker.fill_color = 0xff2020
    marker.frame_color = 0xff2020
    marker.dither_pattern = 0
    marker.visible = True
    view.insert_layer(view.end_layers(), marker)

    x1 = min(box[1] for box in boxes) - 4
    y1 = min(box[2] for box in boxes) - 4
    x2 = max(box[3] for box in boxes) + 4
    y2 = max(box[4] for box in boxes) + 4
    view.zoom_box(db.DBox(x1, y1, x2, y2))
    view.max_hier()
    width = 1200
    height = int(width * (y2 - y1) / (x2 - x1))
    view.save_image(png, width, height)
    print(f"{len(boxes)} cells marked in ({x1:.1f} {y1:.1f}) ({x2:.1f} {y2:.1f})")


main()
