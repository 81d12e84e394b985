import sys

import klayout.db as db
import klayout.lay as lay

# usage: layout_picture.py IN.gds OUT.png WIDTH HEIGHT
gds_file, png_file, width, height = sys.argv[1], sys.argv[2], int(sys.argv[3]), int(sys.argv[4])

# metal layers of the kit's layer map, lower layers darker
colours = {
    19: 0x505050, 20: 0x1f77b4, 30: 0x2ca02c, 40: 0xd62728,
    50: 0x9467bd, 60: 0xff7f0e, 70: 0x17becf, 80: 0xbcbd22, 90: 0x8c564b,
}

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds_file, True)
view.max_hier()
view.add_missing_layers()

item = view.begin_layers()
while not item.at_end():
    layer = item.current()
    colour = colours.get(layer.source_layer) if layer.source_datatype == 0 else None
    layer.visible = colour is not None
    if colour is not None:
        layer.fill_color = colour
        layer.frame_color = colour
        layer.dither_pattern = 1
    item.next()

view.zoom_fit()
view.save_image(png_file, width, height)
