# Draws the elbow's cells after ECO 1, the release's in grey and the ECO's in red:
# klayout -zz -r scripts/eco1_picture.py -rd cells=BOXES -rd png=OUT [-rd width=700]
# BOXES is the list that eco1_cell_boxes.tcl writes. The ECO's cells are those
# whose names start with eco1_ or name the estimator's new registers.
import re
import pya

width = int(globals().get("width", "700"))
new_names = re.compile(r"^(eco1_|u_estimator\.(input_|previous_|step_data|update_cycle))")

layout = pya.Layout()
layout.dbu = 0.01
top = layout.create_cell("elbow")
release_layer = layout.layer(1, 0)
eco_layer = layout.layer(2, 0)
for line in open(cells):
    name, x0, y0, x1, y1 = line.split()
    layer = eco_layer if new_names.match(name) else release_layer
    top.shapes(layer).insert(pya.DBox(float(x0), float(y0), float(x1), float(y1)))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
view.select_cell(top.cell_index(), index)
for layer, colour in ((release_layer, 0xb0b0b0), (eco_layer, 0xd01010)):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer).layer}/0@{index + 1}"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
box = top.dbbox()
view.save_image_with_options(png, width, int(width * box.height() / box.width()), 0, 0, 0, box, False)
