"""Picture of the routed block from its GDS, for the README (run by make layout-picture)."""
import sys

import klayout.lay as lay

gds, png = sys.argv[1], sys.argv[2]

# Routing layers by GDS layer number, lowest first
shown = {10: "#3070ff", 30: "#20b040", 50: "#e0a020", 67: "#d02020", 126: "#7030a0"}
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, False)
view.clear_layers()
for number, color in shown.items():
    props = lay.LayerProperties()
    props.source = f"{number}/0"
    props.fill_color = int(color[1:], 16)
    props.frame_color = int(color[1:], 16)
    props.dither_pattern = 0
    props.transparent = True
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
view.save_image(png, 1200, 1000)
print(f"layout picture: {png}")
