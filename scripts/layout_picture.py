# ----------------------------------------------------------------------------
# layout_picture.py  PNG of the placement, cells colored by unit
# ----------------------------------------------------------------------------
# usage: klayout -zz -r scripts/layout_picture.py -rd boxes=F.csv -rd out=F.png [-rd width=900]

import csv
import pya

colors = {
    "die":        0x000000,
    "macro":      0x8c8c8c,
    "u_merger":   0xd62728,
    "u_window":   0x1f77b4,
    "u_rtab":     0xff7f0e,
    "u_fifo":     0x2ca02c,
    "u_levels":   0x9467bd,
    "lanes":      0xc5b0d5,
    "u_builder":  0x8c564b,
    "u_writer":   0xe377c2,
    "u_tbuf":     0xbcbd22,
    "u_port":     0x17becf,
    "u_ring":     0x393b79,
}
other = 0xc7c7c7

layout = pya.Layout()
layout.dbu = 0.01
top = layout.create_cell("aizawl_msd")
layers = {}

with open(boxes) as handle:
    for unit, master, x0, y0, x1, y1 in csv.reader(handle):
        if unit not in layers:
            layers[unit] = (len(layers) + 1, layout.layer(len(layers) + 1, 0, unit))
        box = pya.DBox(float(x0), float(y0), float(x1), float(y1))
        if unit == "die":
            top.shapes(layers[unit][1]).insert(pya.DPath([box.p1, pya.DPoint(box.left, box.top), box.p2,
                                                          pya.DPoint(box.right, box.bottom), box.p1], 4.0))
        else:
            top.shapes(layers[unit][1]).insert(box)

# Legend to the right of the die: one swatch and name per unit drawn
names = {
    "macro":     "SRAM macros",
    "u_merger":  "u_merger (merger)",
    "u_window":  "u_window (sort window)",
    "u_rtab":    "u_rtab (region table)",
    "u_fifo":    "u_fifo (event FIFO)",
    "u_levels":  "u_levels (level tracker)",
    "lanes":     "lane[*] (detector lanes)",
    "u_builder": "u_builder (event builder)",
    "u_writer":  "u_writer (track writer)",
    "u_tbuf":    "u_tbuf (track buffers)",
    "u_port":    "u_port (defect port)",
    "u_ring":    "u_ring (ring node)",
    "other":     "other (fill, clock, test, repair)",
}
die_box = top.dbbox()
swatch = die_box.height() / 40.0
legend_x = die_box.right + 2.0 * swatch
legend_y = die_box.top - swatch
text_layer = layout.layer(100, 0, "legend")
for unit in [name for name in names if name in layers]:
    number, index = layers[unit]
    top.shapes(index).insert(pya.DBox(legend_x, legend_y - swatch, legend_x + swatch, legend_y))
    top.shapes(text_layer).insert(pya.DText(names[unit], legend_x + 1.5 * swatch, legend_y - swatch / 2))
    legend_y -= 1.8 * swatch

view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("default-text-size", str(swatch * 0.8))
view.set_config("text-font", "0")
view.set_config("text-color", "#000000")
view.set_config("cell-box-visible", "false")
for unit, (number, index) in layers.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = colors.get(unit, other)
    properties.frame_color = colors.get(unit, other)
    properties.dither_pattern = 0
    properties.name = unit
    view.insert_layer(view.end_layers(), properties)
text_properties = pya.LayerPropertiesNode()
text_properties.source = "100/0@1"
text_properties.frame_color = 0x000000
view.insert_layer(view.end_layers(), text_properties)
view.max_hier()
box = top.dbbox().enlarged(20.0, 20.0)
box.right = legend_x + 20.0 * swatch
view.zoom_box(box)

width = int(globals().get("width", "900"))
view.save_image(out, width, int(width * box.height() / box.width()))
