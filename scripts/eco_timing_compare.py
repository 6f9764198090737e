#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def read_figures(path):
    """Worst slacks, changed nets, the revision's endpoint and engine gaps of one timing session."""
    figures = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "worst":
            figures[("worst", "")] = (words[2], words[4])
        elif words[0] in ("net", "endpoint") and len(words) == 6:
            figures[(words[0], words[1])] = (words[3], words[5])
        elif words[0] == "net":
            figures[("net", words[1])] = ("absent", "absent")
        elif words[0] == "engine":
            figures[("engine", words[1])] = (words[3], "")
    return figures


def final_timing(path):
    """Setup and hold from the first line of a final timing report."""
    match = re.match(r"\w+ setup_worst_slack (\S+) hold_worst_slack (\S+)", Path(path).read_text())
    if not match:
        raise SystemExit(f"{path}: no worst slacks")
    return match.group(1), match.group(2)


def slack(value):
    return float(value) if re.fullmatch(r"-?[0-9.]+", value) else None


def main():
    parser = argparse.ArgumentParser(description="Compare the timing of an ECO database with its base.")
    parser.add_argument("--folder", required=True, help="sessions as base_CORNER_MODE.txt and eco_CORNER_MODE.txt")
    parser.add_argument("--base-final", nargs=2, metavar=("SS", "FF"), required=True)
    parser.add_argument("--eco-final", nargs=2, metavar=("SS", "FF"), required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    folder = Path(args.folder)
    lines = ["Final timing, ps", "", f"{'corner':<8}{'base setup':>12}{'ECO setup':>12}{'base hold':>12}{'ECO hold':>12}"]
    misses = []
    for corner, base_file, eco_file in zip(("SS", "FF"), args.base_final, args.eco_final):
        base = final_timing(base_file)
        eco = final_timing(eco_file)
        lines.append(f"{corner:<8}{base[0]:>12}{eco[0]:>12}{base[1]:>12}{eco[1]:>12}")
        if float(eco[1]) < 0:
            misses.append(f"final timing at {corner}: hold {eco[1]} ps")

    for corner in ("SS", "FF"):
        for mode in ("func", "shift"):
            base_path = folder / f"base_{corner}_{mode}.txt"
            eco_path = folder / f"eco_{corner}_{mode}.txt"
            if not base_path.exists() or not eco_path.exists():
                raise SystemExit(f"no timing session for {corner} {mode}")
            base = read_figures(base_path)
            eco = read_figures(eco_path)
            lines += ["", f"{corner}, {mode}, slack in ps", "",
                      f"{'object':<48}{'base setup':>12}{'ECO setup':>12}{'base hold':>12}{'ECO hold':>12}"]
            for key in sorted(set(base) | set(eco), key=lambda item: (item[0] != "worst", item)):
                kind, name = key
                before = base.get(key, ("absent", "absent"))
                after = eco.get(key, ("absent", "absent"))
                label = f"{kind} {name}".strip()
                if kind == "engine":
                    lines.append(f"{label:<48}{before[0]:>12}{after[0]:>12}")
                    continue
                lines.append(f"{label:<48}{before[0]:>12}{after[0]:>12}{before[1]:>12}{after[1]:>12}")
                hold = slack(after[1])
                if hold is not None and hold < 0:
                    misses.append(f"{label} at {corner} in {mode}: hold {after[1]} ps")

    lines += ["", f"hold_misses {len(misses)}"] + misses
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
