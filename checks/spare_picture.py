"""Draws a level's GDS with a frame around each group of spare cells, as
the final DEF places them."""

import re
import sys

import klayout.db as db
import klayout.lay as lay

gds_file, def_file, image_file = sys.argv[1:4]
margin = 1.5

with open(def_file) as handle:
    text = handle.read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
groups = {}
for name, x, y in re.findall(r"-\s+(spare_g\d+)_\S+\s+\S+\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", components):
    groups.setdefault(name, []).append((int(x) / units, int(y) / units))
if not groups:
    sys.exit(f"no spare groups in {def_file}")

layout = db.Layout()
layout.read(gds_file)
top = layout.top_cells()[0]
marker = layout.layer(1000, 0)
for points in groups.values():
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    box = db.DBox(min(xs) - margin, min(ys) - margin, max(xs) + 1.0 + margin, max(ys) + 0.27 + margin)
    top.shapes(marker).insert(box)

view = lay.LayoutView()
view.show_layout(layout, False)
view.max_hier()
view.add_missing_layers()
for layer in view.each_layer():
    if layer.source_layer == 1000:
        layer.fill_color = 0xff2020
        layer.frame_color = 0xff0000
        layer.width = 3
        layer.dither_pattern = 0
    else:
        layer.visible = layer.source_layer in (1, 19, 20)
view.set_config("background-color", "#ffffff")
view.zoom_fit()
view.save_image(image_file, 1400, int(1400 * top.dbbox().height() / top.dbbox().width()))
print(f"picture: {len(groups)} spare groups marked in {image_file}")
