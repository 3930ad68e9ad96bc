import pya

# BOXES
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("LAYOUT")
colours = {"die": "#000000", "cell": "#4a7ab5", "clock": "#d0342c", "macro": "#e3a21a", "pin": "#1e9e3a"}
layers = {kind: layout.layer(index + 1, 0) for index, kind in enumerate(colours)}
with open(boxes) as source:
    for line in source:
        kind, *corner = line.split()
        x0, y0, x1, y1 = (int(value) for value in corner)
        if kind == "die":
            frame = pya.Box(x0, y0, x1, y1)
            top.shapes(layers[kind]).insert(pya.Path([pya.Point(x0, y0), pya.Point(x1, y0), pya.Point(x1, y1),
                                                     pya.Point(x0, y1), pya.Point(x0, y0)], (x1 - x0) // 400))
        else:
            top.shapes(layers[kind]).insert(pya.Box(x0, y0, x1, y1))

# VIEW
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
for kind, colour in colours.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{list(colours).index(kind) + 1}/0"
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = 0
    properties.width = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(pya.DBox(frame.left / 1000.0, frame.bottom / 1000.0, frame.right / 1000.0, frame.top / 1000.0).enlarged(10, 10))
view.save_image(png, 800, 800)
