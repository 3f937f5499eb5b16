import pya

# run as: klayout -zz -rd gds=FILE -rd layers=FILE.lyp -rd picture=FILE.png -rd width=PIXELS -r layout_picture.py
view = pya.LayoutView()
view.set_config("background-color", "#000000")
view.load_layout(gds, 0)
view.load_layer_props(layers)

# the M8 and M9 power mesh, the outlines and the labels would hide the cells and signal wires
hidden = {80, 81, 85, 90, 91, 95, 100, 235}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    if properties.source_layer in hidden or properties.source_datatype not in (0,):
        properties.visible = False
        view.set_layer_properties(layer, properties)
    layer.next()

view.max_hier()
view.zoom_fit()
size = int(width)
box = view.active_cellview().cell.bbox()
view.save_image(picture, size, max(1, round(size * box.height() / box.width())))
