# $PYTHON_EXE scripts/routed_picture.py LAYOUT.gds PICTURE.png
# Draws the routed layout's signal layers M2 (red), M3 (green) and M4 (blue)
# in solid colours with KLayout, from the kit's layer properties. The M2
# supply rails along every row show in red where no signal wire covers them.
import os
import sys

import klayout.lay as lay

gds, out = sys.argv[1:3]
lyp = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/KLayout/asap7.lyp")
colours = {"M2 drawing": 0xD04040, "M3 drawing": 0x30A030, "M4 drawing": 0x3050D0}

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, True)
view.load_layer_props(lyp)
view.max_hier()
layer = view.begin_layers()
while not layer.at_end():
    node = layer.current()
    match = [colour for name, colour in colours.items() if node.name.endswith(name)]
    node.visible = bool(match)
    if match:
        node.fill_color = match[0]
        node.frame_color = match[0]
        node.dither_pattern = 0
    layer.next()
view.zoom_fit()
view.save_image(out, 1600, 1146)
