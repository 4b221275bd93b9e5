# Draws a GDS as a small PNG with the platform's layer colours, routing layers only:
# klayout -zz -r scripts/layout_picture.py -rd gds=IN -rd lyp=LAYERS -rd png=OUT [-rd width=900]
import pya

width = int(globals().get("width", "900"))
shown = {(10, 0), (30, 0), (50, 0), (67, 0), (126, 0), (189, 0)}   # Metal2 to TopMetal1, outline

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds, 0)
view.load_layer_props(lyp)
position = view.begin_layers()
while not position.at_end():
    node = position.current()
    node.visible = (node.source_layer, node.source_datatype) in shown
    position.next()
view.max_hier()
box = view.cellview(index).cell.dbbox()
view.save_image_with_options(png, width, int(width * box.height() / box.width()), 0, 0, 0, box, False)
