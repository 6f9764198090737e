#!/usr/bin/env python3
"""Cells and flops of each unit of the top, from the cell-usage reports of a synthesis that keeps the units apart."""
import argparse
import re
import sys

UNITS = [("distributor", "hse_dist"), ("CDF port manager", "hse_cdf_axi"), ("merger", "hse_merge")]


def read_usage(path):
    usage = {}
    module = None
    for line in open(path):
        heading = re.match(r"=== (.+) ===", line)
        if heading:
            module = "design" if heading.group(1) == "design hierarchy" else heading.group(1)
            usage.setdefault(module, [None, 0])
            continue
        count = re.match(r"\s+(\d+)\s+[\d.]+\s+(cells|\S+)$", line)
        if module and count:
            if count.group(2) == "cells":
                usage[module][0] = int(count.group(1))
            elif count.group(2).startswith(("DFF", "SDF")):
                usage[module][1] += int(count.group(1))
    if "design" not in usage or usage["design"][0] is None:
        sys.exit(f"{path}: no design hierarchy total")
    return usage


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", required=True, metavar="NAME=REPORT")
    args = parser.parse_args()
    levels = [entry.split("=", 1) for entry in args.level]
    rows = {}
    for name, path in levels:
        usage = read_usage(path)
        rest = list(usage["design"])
        for label, module in UNITS:
            if module not in usage:
                sys.exit(f"{path}: no module {module}")
            rows.setdefault(label, {})[name] = usage[module]
            rest = [rest[0] - usage[module][0], rest[1] - usage[module][1]]
        top_own = usage.get("kimberley_hse", [0, 0])
        rows.setdefault("configuration ring, registers and crossings", {})[name] = [rest[0] - top_own[0], rest[1] - top_own[1]]
        rows.setdefault("reset stages, clock gates, engine edges", {})[name] = top_own
        rows.setdefault("top, own logic", {})[name] = usage["design"]
    print("unit\t" + "\t".join(f"{name} cells\t{name} flops" for name, _ in levels))
    for label, values in rows.items():
        print(label + "\t" + "\t".join(f"{values[name][0]}\t{values[name][1]}" for name, _ in levels))


if __name__ == "__main__":
    main()
