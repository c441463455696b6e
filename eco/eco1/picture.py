"""Picture of ECO 1 in the layout: the cells that it added and removed, over the block's cells and SRAMs.

$PYTHON_EXE eco/eco1/picture.py START.odb ECO.odb OUT_PNG [TITLE]
The boxes are read by OpenROAD's Python (openroad -python -exit this file --boxes START ECO JSON) and
drawn with KLayout: the whole die, and beside it the area around the change, enlarged.
"""

import json
import os
import subprocess
import sys
import tempfile

SKIPPED = ("CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL", "ENDCAP")
CELL = 0xd8d8d8
MACRO = 0x505050
ADDED = 0xe6194b
REMOVED = 0x4363d8
INK = 0x000000
FRAME = 0xfffffe


def write_boxes(start_path, eco_path, json_path):
    import odb

    def cells(path):
        db = odb.dbDatabase.create()
        odb.read_db(db, path)
        block = db.getChip().getBlock()
        dbu = block.getDbUnitsPerMicron()
        result, macros = {}, []
        for inst in block.getInsts():
            box = inst.getBBox()
            corners = [box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu]
            if inst.getMaster().isBlock():
                macros.append(corners)
            elif inst.getMaster().getType() not in SKIPPED:
                result[inst.getName()] = corners
        die = block.getDieArea()
        return result, macros, [die.xMin() / dbu, die.yMin() / dbu, die.xMax() / dbu, die.yMax() / dbu]

    start, _, _ = cells(start_path)
    eco, macros, die = cells(eco_path)
    data = {"die": die, "macros": macros, "cells": list(eco.values()),
            "added": [eco[name] for name in eco if name not in start],
            "removed": [start[name] for name in start if name not in eco]}
    with open(json_path, "w") as handle:
        json.dump(data, handle)
    print(f"eco1-picture: {len(data['added'])} cells added, {len(data['removed'])} removed")


def draw(data, png_path, title):
    import klayout.db as kdb
    import klayout.lay as lay

    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("eco1")
    colours = {}

    def layer(name, colour):
        if name not in colours:
            colours[name] = (layout.layer(len(colours), 0, name), colour)
        return colours[name][0]

    def text(string, x, y):
        label = kdb.DText(string, kdb.DTrans(x, y))
        label.valign = kdb.VAlign.VAlignCenter
        top.shapes(layer("ink", INK)).insert(label)

    def outline(x0, y0, x1, y1, width):
        points = [kdb.DPoint(x0, y0), kdb.DPoint(x1, y0), kdb.DPoint(x1, y1), kdb.DPoint(x0, y1), kdb.DPoint(x0, y0)]
        top.shapes(layer("ink", INK)).insert(kdb.DPath(points, width))

    # The change's area, enlarged beside the die
    changed = data["added"] + data["removed"]
    cx0 = min(box[0] for box in changed) - 4.0
    cy0 = min(box[1] for box in changed) - 4.0
    cx1 = max(box[2] for box in changed) + 4.0
    cy1 = max(box[3] for box in changed) + 4.0
    die_x0, die_y0, die_x1, die_y1 = data["die"]
    scale = min(3.0, (die_y1 - die_y0) / (cy1 - cy0))
    shift_x = die_x1 + 30.0 - cx0 * scale
    shift_y = die_y0 - cy0 * scale

    def zoomed(box):
        return [box[0] * scale + shift_x, box[1] * scale + shift_y, box[2] * scale + shift_x, box[3] * scale + shift_y]

    def inside(box):
        return box[2] > cx0 and box[0] < cx1 and box[3] > cy0 and box[1] < cy1

    for view_box, transform in ((lambda box: True, lambda box: box), (inside, zoomed)):
        for box in data["cells"]:
            if view_box(box):
                top.shapes(layer("cell", CELL)).insert(kdb.DBox(*transform(box)))
        for box in data["macros"]:
            if view_box(box):
                top.shapes(layer("macro", MACRO)).insert(kdb.DBox(*transform(box)))
        for name, colour in (("removed", REMOVED), ("added", ADDED)):
            for box in data[name]:
                # Drawn at least 1.5 um wide in the die view, so that single cells show
                x0, y0, x1, y1 = transform(box)
                if transform is not zoomed:
                    x0, x1 = min(x0, (x0 + x1) / 2 - 0.75), max(x1, (x0 + x1) / 2 + 0.75)
                    y0, y1 = min(y0, (y0 + y1) / 2 - 0.75), max(y1, (y0 + y1) / 2 + 0.75)
                top.shapes(layer(name, colour)).insert(kdb.DBox(x0, y0, x1, y1))

    outline(die_x0, die_y0, die_x1, die_y1, 0.6)
    outline(cx0, cy0, cx1, cy1, 0.4)
    outline(*zoomed([cx0, cy0, cx1, cy1]), 0.6)
    legend_y = die_y0 - 12.0
    x = die_x0
    for name, label, colour in (("added", "cells added", ADDED), ("removed", "cells removed", REMOVED),
                                ("cell", "other cells", CELL), ("macro", "SRAM", MACRO)):
        top.shapes(layer(name, colour)).insert(kdb.DBox(x, legend_y - 2.5, x + 5.0, legend_y + 2.5))
        text(label, x + 7.0, legend_y)
        x += 30.0 + 6.0 * len(label)
    if title:
        text(title, die_x0, max(die_y1, zoomed([cx0, cy0, cx1, cy1])[3]) + 10.0)
    right = zoomed([cx0, cy0, cx1, cy1])[2]
    top.shapes(layer("frame", FRAME)).insert(kdb.DBox(die_x0 - 10.0, legend_y - 10.0, right + 10.0,
                                                      max(die_y1, zoomed([cx0, cy0, cx1, cy1])[3]) + 16.0))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("default-font-size", "1")
    view.show_layout(layout, False)
    view.max_hier()
    by_index = {index: colour for index, colour in colours.values()}
    node = view.begin_layers()
    while not node.at_end():
        props = node.current()
        colour = by_index[props.source_layer]
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = 1 if colour == FRAME else 0
        node.next()
    view.zoom_fit()
    box = top.dbbox()
    width = 1200
    view.save_image(png_path, width, int(width * box.height() / box.width()) + 20)
    print(f"eco1-picture: {png_path}")


def main():
    if len(sys.argv) == 5 and sys.argv[1] == "--boxes":
        write_boxes(sys.argv[2], sys.argv[3], sys.argv[4])
        return
    if len(sys.argv) not in (4, 5):
        raise SystemExit(__doc__)
    start_path, eco_path, png_path = sys.argv[1:4]
    title = sys.argv[4] if len(sys.argv) == 5 else ""
    with tempfile.TemporaryDirectory() as work:
        json_path = os.path.join(work, "boxes.json")
        subprocess.run(["openroad", "-python", "-no_init", "-exit", os.path.abspath(__file__), "--boxes",
                        start_path, eco_path, json_path], check=True)
        with open(json_path) as handle:
            draw(json.load(handle), png_path, title)


main()
