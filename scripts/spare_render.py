# Draws the spare pool picture from the data of scripts/spare_map.py (klayout -b -r, -rd data= picture=)

import json
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

values = json.loads(Path(data).read_text())  # noqa: F821
micron = 1000
width_px = 1100
layout = db.Layout()
layout.dbu = 1.0 / micron
top = layout.create_cell("spares")
styles = []


def layer(fill, frame, solid):
    index = len(styles) + 1
    styles.append((index, fill, frame, solid))
    return layout.layer(index, 0)


def add(target, box):
    top.shapes(target).insert(db.Box(*(int(round(value * micron)) for value in box)))


logic = layer(0xf4f1e8, 0x808080, True)
halos = layer(0xffffff, 0xb0b0b0, True)
macros = layer(0xc8c8c8, 0x606060, True)
keepout = layer(0xffffff, 0x404040, False)
cells = layer(0x1f5fbf, 0x1f5fbf, True)
markers = layer(0x1f5fbf, 0x1f5fbf, True)
lone = layer(0xd0301f, 0xd0301f, True)
gates = layer(0x1f9f3f, 0x1f9f3f, True)
words = layer(0x000000, 0x000000, True)

add(logic, values["die"])
for macro in values["macros"]:
    add(halos, macro["halo"])
    add(macros, macro["box"])
add(keepout, values["keepout"])
# Each cluster as a 10 um square marker at its flop, in red where the flop is on the register clock
# (6 um for a lone flop); a cluster of gates alone as an 8 um green square at its first cell
for cluster in values["clusters"]:
    x0, y0, x1, y1 = cluster.get("flop", cluster["cells"][0])
    x, y = (x0 + x1) / 2, (y0 + y1) / 2
    size = 3 if cluster["lone"] else 4 if cluster.get("gates") else 5
    shapes = lone if cluster.get("register") else gates if cluster.get("gates") else markers
    add(shapes, [x - size, y - size, x + size, y + size])
text = db.Text(values["title"] + "  (blue: clk flop, red: aclk flop, green: gates alone)",
               db.Trans(db.Vector(0, int((values["die"][3] + 15) * micron))))
text.size = 30 * micron
top.shapes(words).insert(text)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "0")
view.set_config("default-text-size", "30")
view.set_config("apply-text-trans", "true")
view.show_layout(layout, False)
view.clear_layers()
for index, fill, frame, solid in styles:
    props = lay.LayerPropertiesNode()
    props.source = f"{index}/0"
    props.fill_color = fill
    props.frame_color = frame
    props.dither_pattern = 0 if solid else 1
    props.width = 1
    view.insert_layer(view.end_layers(), props)
view.max_hier()
die = values["die"]
view.zoom_box(db.DBox(die[0] - 20, die[1] - 20, die[2] + 20, die[3] + 60))
height_px = int(width_px * (die[3] - die[1] + 80) / (die[2] - die[0] + 40))
view.save_image(str(picture), width_px, height_px)  # noqa: F821
print(f"spare_render: {picture}")  # noqa: F821
