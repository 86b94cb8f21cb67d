import sys

import klayout.db as db
import klayout.lay as lay

before_path, after_path, out = sys.argv[1:4]
metals = {"M2": (20, 0), "M3": (30, 0), "M4": (40, 0), "M5": (50, 0), "M6": (60, 0), "M7": (70, 0)}
colors = {"M2": 0x2060ff, "M3": 0xff3030, "M4": 0x20c020, "M5": 0xff9000, "M6": 0xc040ff, "M7": 0x00c0c0}


def read(path):
    layout = db.Layout()
    layout.read(path)
    return layout, layout.top_cells()[0]


before, before_top = read(before_path)
after, after_top = read(after_path)

# the wires that differ, one layer each, and the cell outlines around them
picture = db.Layout()
picture.dbu = after.dbu
top = picture.create_cell("changes")
changed = db.Region()
for name, key in metals.items():
    old = db.Region(before_top.begin_shapes_rec(before.find_layer(*key)))
    new = db.Region(after_top.begin_shapes_rec(after.find_layer(*key)))
    difference = old ^ new
    top.shapes(picture.layer(1000 + key[0], 0, name)).insert(difference)
    changed += difference
box = changed.bbox().enlarged(int(3 / after.dbu))
outlines = db.Region(after_top.begin_shapes_rec_touching(after.find_layer(100, 0), box)) & db.Region(box)
top.shapes(picture.layer(100, 0, "cells")).insert(outlines)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(picture, False)
view.active_cellview_index = index
view.select_cell(top.cell_index(), index)
for layer in picture.layer_indexes():
    info = picture.get_info(layer)
    node = lay.LayerPropertiesNode()
    node.source = f"{info.layer}/{info.datatype}@1"
    if info.name == "cells":
        node.fill_color = node.frame_color = 0xb0b0b0
        node.dither_pattern = 1
    else:
        node.fill_color = node.frame_color = colors[info.name]
        node.dither_pattern = 0
        node.width = 2
    node.name = info.name
    view.insert_layer(view.end_layers(), node)
view.zoom_box(box.to_dtype(picture.dbu))
view.max_hier()
view.save_image(out, 480, int(480 * box.height() / box.width()))
print(f"{out}: changed wires in {box.to_dtype(picture.dbu)}")
