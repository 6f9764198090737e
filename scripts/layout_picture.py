"""Draws a GDS as a PNG for the README: python3 scripts/layout_picture.py GDS PNG [WIDTH HEIGHT] [--spares DEF]
[--clock DEF]."""
import re
import sys

import klayout.db as db
import klayout.lay as lay

arguments = sys.argv[1:]
spares_def = None
if "--spares" in arguments:
    index = arguments.index("--spares")
    spares_def = arguments[index + 1]
    del arguments[index:index + 2]
clock_def = None
if "--clock" in arguments:
    index = arguments.index("--clock")
    clock_def = arguments[index + 1]
    del arguments[index:index + 2]
gds_path = arguments[0]
png_path = arguments[1]
width = int(arguments[2]) if len(arguments) > 2 else 900
height = int(arguments[3]) if len(arguments) > 3 else 600
SPARE_LAYER = (1000, 0)
BRANCH_LAYER = (1001, 0)
BRANCH_NETS = re.compile(r"clknet_(root|engines|engine_pair_\d+|engine_facing_\d+)$")

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
cell_view = view.load_layout(gds_path, True)
layout = view.cellview(cell_view).layout()
top = layout.top_cell()
view.select_cell(top.cell_index(), cell_view)
view.max_hier()

# each group of spare cells as a box around its cells, from the placed DEF
if spares_def:
    text = open(spares_def).read()
    scale = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    groups = {}
    for group, x, y in re.findall(r"^\s*- (spare_\d+)_\S+ \S+ .*?\( (-?\d+) (-?\d+) \)", text, re.M):
        groups.setdefault(group, []).append((int(x) / scale, int(y) / scale))
    if not groups:
        sys.exit(f"{spares_def} places no spare cell")
    marker = layout.layer(*SPARE_LAYER)
    for points in groups.values():
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        top.shapes(marker).insert(db.DBox(min(xs) - 1.5, min(ys) - 1.5, max(xs) + 3, max(ys) + 2))
    print(f"marked {len(groups)} spare groups from {spares_def}")

# the engine branch's routed wires, from the routed DEF, drawn over the layout
if clock_def:
    text = open(clock_def).read()
    scale = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    nets = text[text.index("\nNETS "):]
    marker = layout.layer(*BRANCH_LAYER)
    drawn = 0
    for block in re.split(r"\n\s*- ", nets)[1:]:
        name = block.split()[0]
        if not BRANCH_NETS.match(name):
            continue
        for wire in re.split(r"\b(?:ROUTED|NEW)\b", block)[1:]:
            points = []
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", wire):
                last = points[-1] if points else (0, 0)
                points.append((last[0] if x == "*" else int(x) / scale, last[1] if y == "*" else int(y) / scale))
            if len(points) >= 2:
                top.shapes(marker).insert(db.DPath([db.DPoint(*point) for point in points], 0.6))
                drawn += 1
    if not drawn:
        sys.exit(f"{clock_def} has no routed wire of the engine branch")
    print(f"drew {drawn} wires of the engine branch from {clock_def}")

# M3 to M6 and the die outline only, because M1, M2 and the upper straps hide the floorplan
colors = {(30, 0): 0x30a030, (40, 0): 0xc08020, (50, 0): 0x8040c0, (60, 0): 0x20a0a0, (235, 0): 0x000000,
          SPARE_LAYER: 0xe00000, BRANCH_LAYER: 0xff0000}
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
    props.transparent = key in ((235, 0), SPARE_LAYER)
    props.width = 3 if key == SPARE_LAYER else 1
    if clock_def and key != BRANCH_LAYER and key != (235, 0):
        props.fill_color = 0xd8d8d8
        props.frame_color = 0xd8d8d8
    view.insert_layer(view.end_layers(), props)
view.zoom_fit()
view.save_image(png_path, width, height)
print(f"wrote {png_path} from {gds_path}, top cell {top.name}, {width}x{height}")
