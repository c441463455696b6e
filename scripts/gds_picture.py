"""PNG of a routed GDS: metal layers M1 to M9 in colour, macros as grey boxes, other layers hidden.

$PYTHON_EXE scripts/gds_picture.py GDS OUT_PNG [WIDTH]
Fails when the GDS has no top cell or none of the metal layers.
"""

import sys

import klayout.db as db
import klayout.lay as lay

# ASAP7 GDS numbers of the routing metals, bottom to top, and a colour for each
METALS = [
    ("M1", 19, 0x9e9e9e), ("M2", 20, 0x1f77b4), ("M3", 30, 0xd62728), ("M4", 40, 0x2ca02c),
    ("M5", 50, 0xff7f0e), ("M6", 60, 0x9467bd), ("M7", 70, 0x17becf), ("M8", 80, 0x8c564b),
    ("M9", 90, 0xe377c2),
]
# Boundary layer of the fakeram abstracts and the die outline
OUTLINE = (235, 0)


def main(gds, png, width="1400"):
    layout = db.Layout()
    layout.read(gds)
    top = layout.top_cell()
    if top is None:
        sys.exit(f"gds_picture: no top cell in {gds}")
    present = {(info.layer, info.datatype) for info in layout.layer_infos()}
    if not any((number, 0) in present for _, number, _ in METALS):
        sys.exit(f"gds_picture: none of M1 to M9 in {gds}")

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.load_layout(gds, False)
    view.max_hier()
    view.clear_layers()
    for name, number, colour in METALS:
        props = lay.LayerPropertiesNode()
        props.source = f"{number}/0@1"
        props.name = name
        props.fill_color = colour
        props.frame_color = colour
        # The supply layers M8 and M9 are drawn as outlines so that the routing below stays visible.
        props.dither_pattern = 1 if name in ("M8", "M9") else 0
        props.transparent = False
        view.insert_layer(view.end_layers(), props)
    props = lay.LayerPropertiesNode()
    props.source = f"{OUTLINE[0]}/{OUTLINE[1]}@1"
    props.frame_color = 0x000000
    props.fill_color = 0x404040
    props.dither_pattern = 1
    view.insert_layer(view.end_layers(), props)
    view.zoom_fit()
    box = top.dbbox()
    height = int(int(width) * box.height() / box.width())
    view.save_image(png, int(width), max(height, 200))
    print(f"gds_picture: {top.name} {box.width():.1f} x {box.height():.1f} um -> {png}")


if __name__ == "__main__":
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    main(*sys.argv[1:])
