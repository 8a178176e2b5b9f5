import pya

# KLayout -rd variables: gds, layer_properties, out_file, width.
view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(layer_properties)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("min-inst-label-size", "100000")
view.set_config("ghost-cells-visible", "false")

# Device layers and the M8 and M9 straps hide the wiring at this scale, so only the drawn metal of M1 to M7
# is shown, in colours that keep the layers apart.
colours = {19: 0x808080, 20: 0x1f5fbf, 30: 0xc03030, 40: 0x2f9f2f, 50: 0xd08000, 60: 0x8040c0, 70: 0x20a0a0}
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current()
    properties.visible = properties.source_layer in colours and properties.source_datatype == 0
    if properties.visible:
        properties.fill_color = colours[properties.source_layer]
        properties.frame_color = colours[properties.source_layer]
        properties.dither_pattern = 0
    layers.next()

box = view.cellview(0).layout().top_cell().dbbox()
height = round(int(width) * box.height() / box.width())
view.zoom_box(box)
view.save_image(out_file, int(width), height)
print(f"wrote {out_file}, {width} x {height} px")
