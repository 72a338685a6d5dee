# ----------------------------------------------------------------------------
# gds_picture.py  PNG of the final GDS, metal and via layers
# ----------------------------------------------------------------------------
# usage: klayout -zz -r scripts/gds_picture.py -rd gds=F.gds -rd out=F.png [-rd width=1400]

import os

import pya

width = int(globals().get("width", "1400"))
layer_properties = os.path.join(os.environ["FLOW_HOME"], "platforms", "sky130hd", "sky130hd.lyp")

view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(layer_properties)
view.max_hier()
view.zoom_fit()

# Cell innards and wells hide the wiring at this scale: only metals, vias
# and the macro outlines stay visible
shown = ("met1", "met2", "met3", "met4", "met5", "via", "via2", "via3", "via4", "prBoundary")
layer = view.begin_layers()
while not layer.at_end():
    node = layer.current()
    node.visible = any(node.name.startswith(name) for name in shown) if node.name else False
    layer.next()

height = int(width * view.box().height() / view.box().width())
view.save_image(out, width, height)
print(f"Wrote {out} ({width} x {height})")
