import pya

# M2 is nearly solid at this scale, so the picture shows M3 to M6
colours = {30: 0x3060ff, 40: 0x20c040, 50: 0xff4040, 60: 0xffd020}

view = pya.LayoutView()
view.load_layout(gds, True)
view.set_config("background-color", "#000000")
view.max_hier()

view.clear_layers()
for number, colour in colours.items():
    node = pya.LayerPropertiesNode()
    node.source = f"{number}/0"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 1
    view.insert_layer(view.end_layers(), node)

view.zoom_fit()
# the tile is twice as tall as wide, the top about as wide as tall
size = globals().get("size", "500x1000")
width, height = (int(number) for number in size.split("x"))
view.save_image(png, width, height)
