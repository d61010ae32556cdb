import sys

import klayout.lay as lay

gds_path, png_path, layer_properties = sys.argv[1], sys.argv[2], sys.argv[3]

# Metal2 to Metal5 and TopMetal1 drawing layers, by GDS number
shown = {(10, 0), (30, 0), (50, 0), (67, 0), (126, 0)}

view = lay.LayoutView()
view.load_layout(gds_path, True)
view.load_layer_props(layer_properties)
view.max_hier()

iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current()
    properties.visible = (properties.source_layer, properties.source_datatype) in shown
    iterator.next()

view.zoom_fit()
view.save_image(png_path, 900, 570)
