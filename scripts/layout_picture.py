"""Layout picture of a placed level, drawn with KLayout from instance outlines."""

import os
import klayout.db as db
import klayout.lay as lay

COLOURS = {"die": 0xf4f4f4, "block": 0x9db8d9, "sram": 0xd98c3a, "cell": 0x2f5f8f}

# Read the outlines written by layout_boxes.tcl
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(COLOURS)}
with open(os.environ["PICTURE_BOXES"]) as boxes:
    for line in boxes:
        kind, *corners = line.split()
        x0, y0, x1, y1 = (int(value) // 1 for value in corners)
        top.shapes(layers[kind]).insert(db.Box(x0, y0, x1, y1))

# Draw each kind filled, the die at the back
path = os.environ["PICTURE_DB"] + ".gds"
layout.write(path)
view = lay.LayoutView()
view.load_layout(path, True)
view.set_config("background-color", "#ffffff")
for number, kind in enumerate(COLOURS):
    props = lay.LayerPropertiesNode()
    props.source = f"{number}/0"
    props.fill_color = COLOURS[kind]
    props.frame_color = COLOURS[kind]
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(os.environ["PICTURE_PNG"], int(os.environ.get("PICTURE_WIDTH", "800")), int(os.environ.get("PICTURE_HEIGHT", "420")))
print("wrote", os.environ["PICTURE_PNG"])
