import os
import sys

import klayout.db as db
import klayout.lay as lay

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
def_file, png_file = sys.argv[1], sys.argv[2]

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.join(platform, name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x64.lef",
    "fakeram_256x128.lef")]
config.macro_resolution_mode = 1
config.read_lef_with_def = False

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(def_file, options, True)
view.max_hier()
view.add_missing_layers()

# cells by their M1 pins, outlines in grey, supply straps and pins on M5, pins on M3
styles = {
    "M1.PIN": (0x303030, 0),
    "M3.PIN": (0x2e8b57, 0),
    "M5.PIN": (0x4169e1, 0),
    "OUTLINE": (0x909090, 1),
    "PLACEMENT_BLK": (0xff8c00, 1),
}
item = view.begin_layers()
while not item.at_end():
    layer = item.current()
    style = next((value for key, value in styles.items() if layer.source.startswith(key)), None)
    layer.visible = style is not None
    if style:
        layer.fill_color, layer.dither_pattern = style
        layer.frame_color = style[0]
    item.next()

view.zoom_fit()
view.save_image(png_file, 300, 1120)
