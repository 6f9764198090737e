"""Cell area and power of one level by class of cell, for comparing two layouts.

python3 scripts/cell_classes.py --def DEF --lef LEF [--lef LEF ...] [--hold-names FILE ...] [--power TSV]

Classes, first match wins: spare cells (instances named spare_*), clock tree
(the tree builder's clkbuf_* buffers and every ICG clock gate), hold buffers
(the first word of each line of the hold report's .names files), physical-only
cells (fillers, decaps, taps; not counted in the totals), memories and blocks
(macros, area not counted), and other logic and flops. Areas come from the
LEF SIZE of each master; power from the sign-off power check's per-instance
table (total_w), in mW. The total line counts the standard cells without the
physical-only ones, with their area, which is what sign-off's cell_area_um2
reads, and the power of every class, memories and blocks included. It stops on
a master without a LEF size, a DEF without components, and an instance counted
here that the power table lacks.
"""
import argparse
import csv
import re
import sys

PHYSICAL = re.compile(r"^(DECAP|FILLER|TAPCELL)")
CLASSES = ["spare cells", "clock tree", "hold buffers", "other logic and flops", "memories and blocks"]


def read_sizes(paths):
    sizes = {}
    macros = set()
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                elif words[0] == "CLASS" and name and words[1] == "BLOCK":
                    macros.add(name)
                elif words[0] == "SIZE" and name:
                    sizes[name] = float(words[1]) * float(words[3])
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return sizes, macros


def read_components(path):
    cells = []
    inside = False
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    cells.append((match.group(1).replace("\\", ""), match.group(2)))
    if not cells:
        sys.exit(f"no component read from {path}")
    return cells


def classify(name, master, hold, macros):
    if master in macros:
        return "memories and blocks"
    if PHYSICAL.match(master):
        return None
    if name.startswith("spare_"):
        return "spare cells"
    if name.startswith("clkbuf_") or master.startswith("ICG"):
        return "clock tree"
    if name in hold:
        return "hold buffers"
    return "other logic and flops"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--hold-names", action="append", default=[])
    parser.add_argument("--power")
    args = parser.parse_args()

    sizes, macros = read_sizes(args.lef)
    hold = set()
    for path in args.hold_names:
        with open(path) as names:
            hold.update(line.split()[0].replace("\\", "") for line in names if line.strip())
    power = {}
    if args.power:
        with open(args.power) as table:
            for row in csv.DictReader(table, delimiter="\t"):
                power[row["instance"].replace("\\", "")] = float(row["total_w"]) * 1e3
        if not power:
            sys.exit(f"no instance read from {args.power}")

    totals = {name: [0, 0.0, 0.0] for name in CLASSES}
    missing_power = 0
    for name, master in read_components(args.def_file):
        kind = classify(name, master, hold, macros)
        if kind is None:
            continue
        if master not in sizes:
            sys.exit(f"no LEF size for {master} ({name})")
        entry = totals[kind]
        entry[0] += 1
        if kind != "memories and blocks":
            entry[1] += sizes[master]
        if args.power:
            if name in power:
                entry[2] += power[name]
            else:
                missing_power += 1
    if args.power and missing_power:
        sys.exit(f"{missing_power} counted instances have no row in {args.power}")
    print("class\tcells\tarea_um2\tpower_mw")
    for name in CLASSES:
        count, area, mw = totals[name]
        print(f"{name}\t{count}\t{area:.2f}\t{mw:.4f}" if args.power else f"{name}\t{count}\t{area:.2f}\t-")
    count = sum(totals[n][0] for n in CLASSES if n != "memories and blocks")
    area = sum(totals[n][1] for n in CLASSES)
    mw = sum(totals[n][2] for n in CLASSES)
    print(f"total\t{count}\t{area:.2f}\t{mw:.4f}" if args.power else f"total\t{count}\t{area:.2f}\t-")


if __name__ == "__main__":
    main()
