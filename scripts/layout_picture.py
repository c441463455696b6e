"""PNG of a bfw layout, each unit in its own colour, from the boxes that layout_boxes.py writes.

$PYTHON_EXE scripts/layout_picture.py BOXES_JSON OUT_PNG [TITLE]
"""

import json
import sys

import klayout.db as db
import klayout.lay as lay

COLOURS = {
    "macro": 0x404040, "lane0": 0xe6194b, "lane1": 0xf58231, "lane2": 0xffe119, "lane3": 0xbfef45,
    "covport": 0x3cb44b, "snapreg": 0x42d4f4, "seq": 0x4363d8, "norm": 0x911eb4, "chain": 0xf032e6,
    "ingest": 0xa9a9a9, "regs": 0x9a6324, "wout": 0x800000, "other": 0xdcdcdc, "die": 0x000000,
    "pin": 0x000000,
}


def main(boxes_path, png_path, title=""):
    data = json.load(open(boxes_path))
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("bfw")
    layers = {name: layout.layer(number, 0, name) for number, name in enumerate(COLOURS)}

    def add(name, x0, y0, x1, y1):
        top.shapes(layers[name]).insert(db.DBox(x0, y0, x1, y1))

    x0, y0, x1, y1 = data["die"]
    top.shapes(layers["die"]).insert(db.DPath([db.DPoint(x0, y0), db.DPoint(x1, y0), db.DPoint(x1, y1),
                                               db.DPoint(x0, y1), db.DPoint(x0, y0)], 0.3))
    for kind, bx0, by0, bx1, by1 in data["boxes"]:
        add(kind if kind in layers else "other", bx0, by0, bx1, by1)
    for px0, py0, px1, py1 in data["pins"]:
        add("pin", px0 - 0.4, py0 - 0.4, px1 + 0.4, py1 + 0.4)
    if title:
        top.shapes(layers["die"]).insert(db.DText(title, x0, y1 + 3.0))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    names = list(COLOURS)
    node = view.begin_layers()
    while not node.at_end():
        props = node.current()
        name = names[props.source_layer]
        props.fill_color = COLOURS[name]
        props.frame_color = COLOURS[name]
        props.dither_pattern = 0
        props.transparent = False
        node.next()
    view.zoom_fit()
    view.save_image(png_path, 1000, 800)


if __name__ == "__main__":
    main(*sys.argv[1:])
