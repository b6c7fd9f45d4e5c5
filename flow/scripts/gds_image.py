# ====================================================================
# gds_image.py  Layout picture of the final GDS
# ====================================================================

# Usage: python3 gds_image.py FINAL.gds LAYERS.lyp OUT.png
# Run with the Python that carries the klayout module.

import sys

import klayout.db as db
import klayout.lay as lay

gds_file, lyp_file, png_file = sys.argv[1], sys.argv[2], sys.argv[3]

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds_file, True)
view.load_layer_props(lyp_file)
view.max_hier()

# Drawn signal layers only, each in one solid color.  The supply
# straps on M8 and M9 would hide the rest.
colors = {
    "M2": 0x4a7fc1,
    "M3": 0x4caf50,
    "M4": 0xe8a33d,
    "M5": 0xc0504d,
    "M6": 0x8e6bbf,
    "M7": 0x5d4037,
}
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    words = node.name.split()
    metal = words[3] if len(words) >= 5 and words[4] == "drawing" else ""
    node.visible = metal in colors
    if node.visible:
        node.fill_color = colors[metal]
        node.frame_color = colors[metal]
        node.dither_pattern = 0
    view.set_layer_properties(iterator, node)
    iterator.next()

view.zoom_fit()
view.save_image(png_file, 1200, 760)

if not view.active_cellview().is_valid():
    sys.exit("gds_image: the GDS did not load")
print(f"gds_image: wrote {png_file}")
