#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

SPARE = re.compile(r"spare_(\d\d)_([a-z0-9]+?)(?:_\d+)?$")
STANDARD_CELL = re.compile(r".*_ASAP7_75t_\w+$")
NOT_LOGIC = re.compile(r"(TAPCELL|FILLER|DECAP)")


def read_components(path):
    text = Path(path).read_text()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not units or not section:
        raise ValueError(f"{path} has no units or no components")
    scale = float(units[1])
    cells = []
    for entry in section[1].split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if not place:
            raise ValueError(f"{path}: {words[1]} is not placed")
        cells.append((words[1].replace("\\", ""), words[2], int(place[1]) / scale, int(place[2]) / scale))
    return cells


def main():
    parser = argparse.ArgumentParser(description="Largest distance from a standard cell to a complete spare group.")
    parser.add_argument("def_file", help="placed or routed DEF of one level")
    args = parser.parse_args()

    try:
        cells = read_components(args.def_file)
    except (OSError, ValueError) as error:
        print(f"FAIL spare_distance: {error}")
        return 1

    groups = defaultdict(list)
    logic = []
    for name, master, x, y in cells:
        match = SPARE.match(name)
        if match:
            groups[match[1]].append((match[2], x, y))
        elif STANDARD_CELL.match(master) and not NOT_LOGIC.match(master):
            logic.append((name, x, y))
    if not groups or not logic:
        print(f"FAIL spare_distance: {args.def_file} holds {len(groups)} spare groups and {len(logic)} other cells")
        return 1

    # a complete group holds every kind as often as the fullest group does
    full = Counter()
    for members in groups.values():
        for kind, count in Counter(kind for kind, _, _ in members).items():
            full[kind] = max(full[kind], count)
    centres = {}
    for group, members in sorted(groups.items()):
        if Counter(kind for kind, _, _ in members) == full:
            centres[group] = (sum(x for _, x, _ in members) / len(members), sum(y for _, _, y in members) / len(members))
    if not centres:
        print(f"FAIL spare_distance: none of {len(groups)} spare groups is complete")
        return 1

    worst = (-1.0, "", "")
    for name, x, y in logic:
        distance, group = min((abs(x - cx) + abs(y - cy), group) for group, (cx, cy) in centres.items())
        if distance > worst[0]:
            worst = (distance, name, group)

    content = ", ".join(f"{count} {kind}" for kind, count in sorted(full.items()))
    print(f"groups: {len(groups)}, complete: {len(centres)} ({content})")
    for group, (cx, cy) in centres.items():
        print(f"  spare_{group} at {cx:.1f} {cy:.1f} um")
    print(f"PASS spare_distance: {worst[0]:.1f} um (Manhattan) from {worst[1]} to spare_{worst[2]}, "
          f"over {len(logic)} standard cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
