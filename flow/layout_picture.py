"""Routed block as a PNG, drawn by KLayout from the final GDS with the platform's layer colours."""
import os
import sys

import klayout.lay as lay

gds_path = sys.argv[1] if len(sys.argv) > 1 else "build/acq/final.gds"
picture_path = sys.argv[2] if len(sys.argv) > 2 else "build/acq/route.png"

view = lay.LayoutView()
view.load_layout(gds_path, True)
view.load_layer_props(os.environ["FLOW_HOME"] + "/platforms/sky130hd/sky130hd.lyp")

# Only the metals and vias above the cells are drawn, and no text, so the
# picture shows the routing and the grid rather than the transistors.
shown = {name + ".drawing" for name in ("met1", "via", "met2", "via2", "met3", "via3", "met4", "via4", "met5")}
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current().dup()
    node.visible = bool(node.name) and node.name.split()[0] in shown
    view.set_layer_properties(layers, node)
    layers.next()
view.set_config("text-visible", "false")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(picture_path, 2400, 460)
