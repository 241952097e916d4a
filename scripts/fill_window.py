# Picture of one layer's drawn metal and fill in a part of a filled GDS
#
# Run with klayout -zz -r scripts/fill_window.py -rd gds=GDS -rd layer=10
#   -rd box="x0 y0 x1 y1" -rd image=PNG. Drawn metal is blue, fill red.

import klayout.db as db
import klayout.lay as lay

print(f"fill_window: reading {gds}", flush=True)
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(gds, True)
view.max_hier()
view.clear_layers()

# Drawn metal and fill of the layer
for datatype, color in ((0, 0x3050ff), (22, 0xff4040)):
    properties = lay.LayerProperties()
    properties.source = f"{layer}/{datatype}@1"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)

x0, y0, x1, y1 = (float(value) for value in box.split())
view.zoom_box(db.DBox(x0, y0, x1, y1))
view.save_image(image, 800, int(800 * (y1 - y0) / (x1 - x0)))
print(f"fill_window: wrote {image}", flush=True)
