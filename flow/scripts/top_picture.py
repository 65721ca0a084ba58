import math
import pya

# The top drawn as its floorplan: the tiles as blocks, the top's own cells as
# boxes, so that the channels and strips show where they hold logic, and the
# keep-out as the specification places it.
source = pya.Layout()
source.read(gds)
top = source.top_cell()
tile = source.cell("tiv_tile")
if tile is None:
    raise SystemExit("the GDS holds no tiv_tile")

picture = pya.Layout()
picture.dbu = source.dbu
cell = picture.create_cell("floorplan")
layers = {name: picture.layer(number, 0) for number, name in enumerate(["die", "tiles", "cells", "keepout"], 1)}

die = top.dbbox()
cell.shapes(layers["die"]).insert(pya.DBox(die.left, die.bottom, die.right, die.top))
tiles = 0
for instance in top.each_inst():
    box = instance.dbbox()
    if instance.cell_index == tile.cell_index():
        cell.shapes(layers["tiles"]).insert(box)
        tiles += 1
    else:
        name = source.cell(instance.cell_index).name
        # logic cells only: vias, fill, decap and taps would cover the die
        if "_ASAP7_75t_" in name and not name.startswith(("FILLER", "DECAP", "TAPCELL")):
            cell.shapes(layers["cells"]).insert(box)
if tiles != 16:
    raise SystemExit(f"{tiles} tiles in the GDS, 16 expected")

# a square of the tile's area, centred a quarter of the width from the west and a third of the height from the south
side = math.sqrt(tile.dbbox().width() * tile.dbbox().height())
centre = pya.DPoint(die.left + die.width() / 4, die.bottom + die.height() / 3)
keepout = pya.DBox(centre.x - side / 2, centre.y - side / 2, centre.x + side / 2, centre.y + side / 2)
cell.shapes(layers["keepout"]).insert(pya.DPath([keepout.p1, pya.DPoint(keepout.left, keepout.top), keepout.p2,
                                                 pya.DPoint(keepout.right, keepout.bottom), keepout.p1], 1.5))

drawn = png + ".gds"
picture.write(drawn)
view = pya.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.load_layout(drawn, True)
view.max_hier()
view.clear_layers()
for name, number, colour, dither in [("die", 1, 0x202020, 0), ("tiles", 2, 0x5878a8, 0), ("cells", 3, 0xf0a030, 0),
                                     ("keepout", 4, 0xff3030, 0)]:
    node = pya.LayerPropertiesNode()
    node.source = f"{number}/0"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = dither
    view.insert_layer(view.end_layers(), node)
view.zoom_box(die.enlarged(2, 2))
width, height = (int(number) for number in size.split("x"))
view.save_image(png, width, height)
import os
os.remove(drawn)

