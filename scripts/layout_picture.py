# picture of a level's GDS, for the README
import os
import pya

gds = os.environ["PICTURE_GDS"]
png = os.environ["PICTURE_PNG"]
width = int(os.environ.get("PICTURE_WIDTH", "900"))

view = pya.LayoutView()
view.load_layout(gds, 0)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-text-visible", "false")
view.set_config("cell-box-visible", "false")

# signal metals and macros only; the power straps on the upper layers would hide the floorplan
shown = {(2, 0), (30, 0), (40, 0), (235, 0)}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = (properties.source_layer, properties.source_datatype) in shown
    view.set_layer_properties(layer, properties)
    layer.next()

layout = view.cellview(0).layout()
box = view.cellview(0).cell.bbox().to_dtype(layout.dbu)
view.zoom_box(box)
height = int(width * box.height() / box.width())
view.save_image(png, width, height)
print(f"{png}: {width} x {height}")
