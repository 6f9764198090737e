#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import CheckError, read_def  # noqa: E402

STAGES = ["floorplan", "place", "cts", "global route", "detailed route", "final"]
STAGE_OF_PREFIX = {"2": "floorplan", "3": "place", "4": "cts", "5_1": "global route", "5_2": "detailed route",
                   "5_3": "detailed route", "6": "final"}


def stage_of(path):
    prefix = re.match(r"(\d)(?:_(\d))?_", path.name)
    if not prefix:
        return None
    return STAGE_OF_PREFIX.get(f"{prefix[1]}_{prefix[2]}") or STAGE_OF_PREFIX.get(prefix[1])


def read_pending(path):
    rows = {}
    for line in Path(path).read_text().splitlines():
        words = line.split(None, 1)
        if words and not words[0].startswith("#"):
            rows[words[0]] = words[1].strip() if len(words) > 1 else ""
    return rows


def metrics(folder):
    """The stages that wrote metrics, in flow order, each with its figures."""
    found = []
    for path in sorted(Path(folder).glob("logs/*/*/*/*.json")):
        stage = stage_of(path)
        if stage is None:
            continue
        try:
            figures = json.loads(path.read_text())
        except json.JSONDecodeError as error:
            raise ValueError(f"{path}: {error}")
        found.append((STAGES.index(stage), path.name, figures))
    return sorted(found, key=lambda entry: (entry[0], entry[1]))


def last(found, pattern):
    """The figure that the latest stage wrote under a key matching the pattern, with that stage's file."""
    for _, name, figures in reversed(found):
        for key, value in figures.items():
            if re.fullmatch(pattern, key) and isinstance(value, (int, float)):
                return value, name
    return None, None


def judge(design, folder):
    """(key, ok, text) for each result of one level."""
    found = metrics(folder)
    if not found:
        return [(f"flow_{design}_stage", False, f"no metrics under {folder}/logs: the flow did not run")]
    reached = STAGES[found[-1][0]]
    results = [(f"flow_{design}_stage", found[-1][0] >= STAGES.index("detailed route"), f"reached {reached}")]
    for kind in ("setup", "hold"):
        if kind == "hold" and found[-1][0] < STAGES.index("cts"):
            results.append((f"flow_{design}_hold", None, "hold is not judged before the clock tree"))
            continue
        value, name = last(found, rf"\w+__timing__{kind}__ws")
        if value is None:
            results.append((f"flow_{design}_{kind}", False, f"no {kind} slack was reported"))
        else:
            results.append((f"flow_{design}_{kind}", value >= 0, f"worst {kind} slack {value:.1f} ps ({name})"))
    if found[-1][0] >= STAGES.index("detailed route"):
        value, name = last(found, r"detailedroute__route__drc_errors")
        if value is None:
            results.append((f"flow_{design}_drc", False, "the router reported no violation count"))
        else:
            results.append((f"flow_{design}_drc", value == 0, f"{value:g} router violations ({name})"))
        results.append(unrouted(design, folder))
    if found[-1][0] >= STAGES.index("global route"):
        results.append(overflow(design, folder))
    return results


def overflow(design, folder):
    """Overflow in the first global route's final congestion report, before any repair or detailed routing."""
    logs = sorted(Path(folder).glob(f"logs/*/{design}/base/5_1_grt.log"))
    if not logs:
        return (f"flow_{design}_overflow", False, f"cannot run: no global-route log under {folder}/logs")
    text = logs[0].read_text()
    report = text.find("Final congestion report")
    total = re.search(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$", text[report:], re.M) if report >= 0 else None
    if not total:
        return (f"flow_{design}_overflow", False, f"cannot run: no total in the final congestion report of {logs[0].name}")
    count = int(total[3])
    return (f"flow_{design}_overflow", count == 0,
            f"{count} tracks of overflow after the first global route ({total[1]} horizontal, {total[2]} vertical; {logs[0].name})")


def unrouted(design, folder):
    """Nets with two pins or more and no wire, in the routed layout's DEF."""
    routed = Path(folder) / "5_route.def"
    try:
        layout = read_def(routed)
    except CheckError as error:
        return (f"flow_{design}_unrouted", False, f"cannot run: {error}")
    open_nets = sorted(name for name, net in layout.nets.items() if len(net["connections"]) > 1 and not net["layers"])
    text = f"{len(open_nets)} of {len(layout.nets)} nets in {routed.name} have no wire" + (f": {', '.join(open_nets[:5])}" if open_nets else "")
    return (f"flow_{design}_unrouted", not open_nets, text)


def main():
    parser = argparse.ArgumentParser(description="Hold each level's flow results to its targets, less the misses that the pending list names.")
    parser.add_argument("--pending", required=True)
    parser.add_argument("--level", action="append", required=True, help="DESIGN=FOLDER, the level's build folder")
    args = parser.parse_args()

    pending = read_pending(args.pending)
    failed = passed = 0
    listed = set()
    for level in args.level:
        design, _, folder = level.partition("=")
        try:
            results = judge(design, folder)
        except ValueError as error:
            results = [(f"flow_{design}_stage", False, f"cannot run: {error}")]
        for key, ok, text in results:
            if ok is None:
                print(f"NOTE {key}: {text}")
            elif not ok and key in pending:
                listed.add(key)
                print(f"OPEN {key}: {text}; listed: {pending[key]}")
            elif ok:
                print(f"PASS {key}: {text}")
                passed += 1
            else:
                print(f"FAIL {key}: {text}")
                failed += 1
            if ok and key in pending:
                print(f"FAIL {key}: the pending row covers nothing and must be removed")
                failed += 1
    print(f"{passed} passed, {failed} failed, {len(listed)} pending")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
