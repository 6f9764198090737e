"""Draws a GDS as a PNG for the README: python3 scripts/layout_picture.py GDS PNG [WIDTH HEIGHT]."""
import sys

import klayout.db as db
import klayout.lay as lay

gds_path = sys.argv[1]
png_path = sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 900
height = int(sys.argv[4]) if len(sys.argv) > 4 else 600

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
cell_view = view.load_layout(gds_path, True)
layout = view.cellview(cell_view).layout()
top = layout.top_cell()
view.select_cell(top.cell_index(), cell_view)
view.max_hier()

# M3 to M6 and the die outline only, because M1, M2 and the upper straps hide the floorplan
colors = {(30, 0): 0x30a030, (40, 0): 0xc08020, (50, 0): 0x8040c0, (60, 0): 0x20a0a0, (235, 0): 0x000000}
view.clear_layers()
for info in layout.layer_infos():
    key = (info.layer, info.datatype)
    if key not in colors:
        continue
    props = lay.LayerPropertiesNode()
    props.source = f"{info.layer}/{info.datatype}@{cell_view + 1}"
    props.fill_color = colors[key]
    props.frame_color = colors[key]
    props.dither_pattern = 1 if key != (235, 0) else 1
    props.transparent = key == (235, 0)
    view.insert_layer(view.end_layers(), props)
view.zoom_fit()
view.save_image(png_path, width, height)
print(f"wrote {png_path} from {gds_path}, top cell {top.name}, {width}x{height}")
