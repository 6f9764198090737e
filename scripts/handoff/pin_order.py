#!/usr/bin/env python3
import argparse
import csv
import io
import re
import sys
from fnmatch import fnmatchcase
from pathlib import Path

from doc_section import DocError, compare_section, replace_section

# interface groups of Interface, Ports, in the order that they are tried
GROUPS = [
    (["clk", "rst_n", "ring_clk", "ring_rst_n"], "clocks and resets"),
    (["mi_*"], "mode-info input"),
    (["cdf_ar*"], "CDF read address (AR)"),
    (["cdf_r*"], "CDF read data (R)"),
    (["cdf_aw*"], "CDF write address (AW)"),
    (["cdf_w*"], "CDF write data (W)"),
    (["cdf_b*"], "CDF write response (B)"),
    (["bs_*"], "bitstream output"),
    (["ring_in_*", "ring_out_*"], "configuration ring"),
    (["scan_*"], "scan"),
]
EDGES = ["north", "west"]
DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}
COLUMNS = ["order", "edge", "port", "bit", "direction", "layer", "x (um)", "y (um)", "group"]

# DEF orientations as (x, y) -> (a x + b y, c x + d y)
ORIENTATIONS = {
    "N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
    "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, 1, 1, 0), "FE": (0, -1, -1, 0),
}


class PinError(Exception):
    pass


def group_of(port):
    for patterns, group in GROUPS:
        if any(fnmatchcase(port, pattern) for pattern in patterns):
            return group
    raise PinError(f"port {port} belongs to no interface group of Interface, Ports")


def read_pins(def_path):
    if not def_path.is_file():
        raise PinError(f"missing DEF {def_path}")
    text = def_path.read_text(errors="replace")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not (units and die and section):
        raise PinError(f"{def_path} has no UNITS, DIEAREA or PINS section")
    scale = int(units.group(1))
    die = [int(value) for value in die.groups()]

    statements = [item.strip() for item in section.group(2).split(";") if item.strip()]
    if len(statements) != int(section.group(1)):
        raise PinError(f"{def_path} declares {section.group(1)} pins and holds {len(statements)}")

    pins = []
    for statement in statements:
        name = re.match(r"- (\S+)", statement)
        use = re.search(r"\+ USE (\w+)", statement)
        direction = re.search(r"\+ DIRECTION (\w+)", statement)
        if not name:
            raise PinError(f"unreadable pin in {def_path}: {statement[:80]}")
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        port = name.group(1).replace("\\", "")
        if len(layers) != 1 or not place or not direction:
            raise PinError(f"pin {port} has no single placed shape with a direction")
        layer, *corners = layers[0]
        x0, y0, x1, y1 = (int(value) for value in corners)
        origin_x, origin_y, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
        a, b, c, d = ORIENTATIONS[orientation]
        xs = [origin_x + a * x + b * y for x, y in ((x0, y0), (x1, y1))]
        ys = [origin_y + c * x + d * y for x, y in ((x0, y0), (x1, y1))]
        box = (min(xs), min(ys), max(xs), max(ys))
        pins.append({"port": port, "direction": direction.group(1), "layer": layer, "box": box})
    return pins, die, scale


def edge_of(box, die):
    touches = {
        "west": box[0] == die[0], "south": box[1] == die[1],
        "east": box[2] == die[2], "north": box[3] == die[3],
    }
    edges = [edge for edge, hit in touches.items() if hit]
    if len(edges) != 1:
        return None
    return edges[0]


def pin_table(pins, die, scale):
    rows = []
    for pin in pins:
        edge = edge_of(pin["box"], die)
        if edge not in EDGES:
            raise PinError(f"pin {pin['port']} is not on the north or west edge (it touches {edge or 'no single edge'})")
        bus = re.fullmatch(r"(.+)\[(\d+)\]", pin["port"])
        box = pin["box"]
        rows.append({
            "edge": edge,
            "port": bus.group(1) if bus else pin["port"],
            "bit": int(bus.group(2)) if bus else "",
            "direction": DIRECTIONS.get(pin["direction"], pin["direction"].lower()),
            "layer": pin["layer"],
            "x": (box[0] + box[2]) / 2 / scale,
            "y": (box[1] + box[3]) / 2 / scale,
            "group": group_of(pin["port"]),
        })

    # north from west to east, then west from south to north
    ordered = sorted((row for row in rows if row["edge"] == "north"), key=lambda row: row["x"])
    ordered += sorted((row for row in rows if row["edge"] == "west"), key=lambda row: row["y"])
    places = [(row["edge"], row["x"], row["y"]) for row in ordered]
    if len(set(places)) != len(places):
        raise PinError("two pins share one position")
    for order, row in enumerate(ordered, 1):
        row["order"] = order
    return ordered


def cells(row):
    return [row["order"], row["edge"], row["port"], row["bit"], row["direction"], row["layer"],
            f"{row['x']:.3f}", f"{row['y']:.3f}", row["group"]]


def write_csv(rows, path):
    with open(path, "w", newline="") as out:
        writer = csv.writer(out)
        writer.writerow(COLUMNS)
        for row in rows:
            writer.writerow(cells(row))


def group_spans(rows):
    """Pin count and extent of each interface group on each edge, in the order of its first pin."""
    spans = {}
    for row in rows:
        key = (row["edge"], row["group"])
        if key not in spans:
            spans[key] = {"edge": row["edge"], "group": row["group"], "count": 0, "first": row}
        spans[key]["count"] += 1
        spans[key]["last"] = row
    return list(spans.values())


def rst_text(rows, script, def_name):
    along = {"north": "x", "west": "y"}
    lines = [
        f"The tables are generated by ``{script}`` from the top's final DEF",
        f"(``{def_name}``), and ``make handoff`` compares them with the layout. The",
        "north edge is listed from west to east and the west edge from south to north.",
        "Positions are the centres of the pin shapes, from the lower left corner of the",
        "block. ``VDD`` and ``VSS`` are not listed, because their pins are the M9 straps.",
        "The pin placer orders the pins within each segment of the top's pin script, so",
        "groups that share a segment (the read channels, the write channels, and the",
        "clock, reset and scan pins) interleave.",
        "",
        ".. list-table:: Interface groups along the edges",
        "   :header-rows: 1",
        "",
        "   * - edge",
        "     - group",
        "     - pins",
        "     - first (um)",
        "     - last (um)",
    ]
    for span in group_spans(rows):
        key = along[span["edge"]]
        lines += [
            f"   * - {span['edge']}",
            f"     - {span['group']}",
            f"     - {span['count']}",
            f"     - {span['first'][key]:.3f}",
            f"     - {span['last'][key]:.3f}",
        ]

    buffer = io.StringIO()
    writer = csv.writer(buffer, lineterminator="\n")
    for row in rows:
        writer.writerow(cells(row))
    lines += [
        "",
        ".. csv-table:: Signal pins in order",
        "   :header: " + ", ".join(f'"{column}"' for column in COLUMNS),
        "   :widths: 6, 6, 14, 4, 8, 6, 9, 9, 24",
        "",
    ]
    lines += ["   " + line for line in buffer.getvalue().splitlines()]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="pin order of a block, from its DEF")
    parser.add_argument("--def-file", required=True, type=Path)
    parser.add_argument("--csv", type=Path)
    parser.add_argument("--rst", type=Path)
    parser.add_argument("--doc", type=Path, help="document whose section holds the tables")
    parser.add_argument("--section", default="Pin order")
    parser.add_argument("--update", action="store_true", help="rewrite the document's section instead of comparing")
    args = parser.parse_args()

    try:
        pins, die, scale = read_pins(args.def_file)
        rows = pin_table(pins, die, scale)
        text = rst_text(rows, "scripts/handoff/pin_order.py", "6_final.def")
        if args.csv:
            write_csv(rows, args.csv)
        if args.rst:
            args.rst.write_text(text)
        counts = {edge: sum(row["edge"] == edge for row in rows) for edge in EDGES}
        print(f"pins: {counts['north']} north, {counts['west']} west")
        if args.doc and args.update:
            replace_section(args.doc, args.section, text)
            print(f"updated {args.doc}, section {args.section}")
        elif args.doc:
            compare_section(args.doc, args.section, text)
    except (PinError, DocError) as error:
        print(f"FAIL pin_order: {error}")
        return 1
    print(f"PASS pin_order: {len(rows)} signal pins in order" + (f", {args.doc} matches" if args.doc and not args.update else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
