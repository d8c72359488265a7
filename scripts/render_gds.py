# ---------------------------------------------------------------------------
# render_gds.py  Layout picture of a GDS file as PNG
# ---------------------------------------------------------------------------

import sys

import klayout.lay as lay

source, target = sys.argv[1:3]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1800
height = int(sys.argv[4]) if len(sys.argv) > 4 else 400

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(source)
view.max_hier()

# Only M2 to M6 and their vias are shown. The wells and the straps on M7
# to M9 would cover the die.
shown = {20, 25, 30, 35, 40, 45, 50, 55, 60}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    if properties.source_layer not in shown:
        properties.visible = False
        view.set_layer_properties(layer, properties)
    layer.next()
view.zoom_fit()
view.save_image(target, width, height)
print(f"render_gds: {source} to {target}, {width} x {height}")
