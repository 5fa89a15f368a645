# Picture of the final ppmd layout

import klayout.lay as lay

# gds, lyp and out come from klayout -rd
view = lay.LayoutView()
view.load_layout(gds, 0)  # noqa: F821
view.load_layer_props(lyp)  # noqa: F821
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Show met1 to met5 drawing and the cell outlines, and hide the rest
shown = {(68, 20), (69, 20), (70, 20), (71, 20), (72, 20), (235, 4)}
layout = view.cellview(0).layout()
layers = view.begin_layers()
while not layers.at_end():
    props = layers.current()
    info = layout.get_info(props.layer_index()) if props.layer_index() >= 0 else None
    props.visible = info is not None and (info.layer, info.datatype) in shown
    view.set_layer_properties(layers, props)
    layers.next()

# Write the whole die
view.zoom_fit()
view.save_image(out, 1200, 780)  # noqa: F821
print(f"snapshot: wrote {out}")  # noqa: F821
