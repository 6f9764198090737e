#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

import klayout.db as db


class GdsError(Exception):
    pass


def def_cells(path):
    """Design name, die area in um and the master of every component of a DEF."""
    if not path.is_file():
        raise GdsError(f"missing DEF {path}")
    text = path.read_text(errors="replace")
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not (design and units and die and section):
        raise GdsError(f"{path} has no DESIGN, UNITS, DIEAREA or COMPONENTS section")
    masters = Counter(re.findall(r"^\s*- \S+ (\S+)", section.group(2), re.M))
    if sum(masters.values()) != int(section.group(1)):
        raise GdsError(f"{path} declares {section.group(1)} components and holds {sum(masters.values())}")
    scale = int(units.group(1))
    return design.group(1), [int(value) / scale for value in die.groups()], masters


def read_layout(path):
    if not path.is_file():
        raise GdsError(f"missing GDS {path}")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise GdsError(f"{path} is unreadable: {str(error).splitlines()[0]}")
    return layout


def signature(layout, cell):
    """Shapes per layer and child instances of one cell, and its box."""
    shapes = {}
    for layer in layout.layer_indexes():
        count = cell.shapes(layer).size()
        if count:
            info = layout.get_info(layer)
            shapes[f"{info.layer}/{info.datatype}"] = count
    children = Counter(layout.cell(instance.cell_index).name for instance in cell.each_inst())
    return shapes, children, cell.dbbox()


def check_layout(name, layout, gds, defs, no_layout, label=None):
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [name]:
        raise GdsError(f"{gds} has top cells {tops}, expected {name} alone")

    # every master that the DEFs place must have a layout, except those the kit gives none
    read = [def_cells(path) for path in defs]
    dies = {design: die for design, die, _ in read}
    needed = Counter()
    for design, _, masters in read:
        # a block placed by another DEF counts once for each of its placements there
        copies = sum(placed[design] for parent, _, placed in read if parent != design) or 1
        needed.update({master: count * copies for master, count in masters.items()})
        if copies == 1:
            needed[design] += 1
    missing, empty, without = [], [], []
    for master in sorted(needed):
        cell = layout.cell(master)
        if master in no_layout:
            if cell is not None and not cell.is_empty():
                print(f"note: {master} has a layout in {gds.name}")
            else:
                state = "is absent from" if cell is None else "is an empty cell in"
                without.append(f"{master} ({needed[master]} placed) has no layout in the kit and {state}")
        elif cell is None:
            missing.append(master)
        elif cell.is_empty():
            empty.append(master)
    if missing or empty:
        raise GdsError(f"{gds} lacks {len(missing)} cells ({', '.join(missing[:8])}) and holds "
                       f"{len(empty)} empty ones ({', '.join(empty[:8])})")

    # the block's outline is its die area
    box = layout.cell(name).dbbox()
    die = dies.get(name)
    if die is None:
        raise GdsError(f"no DEF of {name} was given")
    outline = db.DBox(*die)
    if not outline.contains(box.p1) or not outline.contains(box.p2):
        raise GdsError(f"{name} extends to {box}, beyond its die area {outline}")

    print(f"PASS gds_{label or name}: {len(needed) - len(without)} cells with a layout, "
          f"{sum(needed.values())} placements, box {box.width():.3f} x {box.height():.3f} um")
    for item in without:
        print(f"note: {item} {gds.name}")


def main():
    parser = argparse.ArgumentParser(description="read a block's GDS back and find the cells that its DEFs place")
    parser.add_argument("--layout", nargs="+", action="append", required=True, metavar=("NAME GDS", "DEF"),
                        help="cell name (NAME@LABEL for a second layout of a cell), GDS, and the DEFs whose cells the GDS must hold")
    parser.add_argument("--no-layout", nargs="*", default=[], help="masters that the kit gives no layout")
    parser.add_argument("--same", nargs="*", default=[], help="cells that must be alike in every GDS that holds them")
    args = parser.parse_args()

    failed = 0
    layouts = {}
    for item in args.layout:
        if len(item) < 3:
            parser.error("--layout takes a name, a GDS and at least one DEF")
        # NAME@LABEL tells apart two layouts of one cell, such as two revisions
        label, gds, *defs = item
        name = label.split("@")[0]
        try:
            layouts[label] = read_layout(Path(gds))
            check_layout(name, layouts[label], Path(gds), [Path(path) for path in defs], set(args.no_layout), label)
        except GdsError as error:
            print(f"FAIL gds_{label}: {error}")
            failed += 1

    # a merged copy must be the block's own layout
    for cell_name in args.same:
        seen = {name: signature(layout, layout.cell(cell_name))
                for name, layout in layouts.items() if layout.cell(cell_name) is not None}
        if len(seen) < 2:
            print(f"FAIL same_{cell_name}: found in {len(seen)} of the layouts, so nothing to compare")
            failed += 1
            continue
        first, *others = seen.items()
        differ = [name for name, value in others if value != first[1]]
        if differ:
            counts = "; ".join(f"{name}: {sum(value[0].values())} shapes, {sum(value[1].values())} instances"
                               for name, value in seen.items())
            print(f"FAIL same_{cell_name}: differs between {first[0]} and {', '.join(differ)} ({counts})")
            failed += 1
        else:
            shapes, children, _ = first[1]
            print(f"PASS same_{cell_name}: alike in {', '.join(seen)} "
                  f"({sum(shapes.values())} shapes, {sum(children.values())} instances)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
