#!/usr/bin/env python3
"""Slack at each port group on the block's timing model against the block's own, from the routed layout.

A model may read a group as tighter than the layout does by at most --pessimistic, and as looser by at most
--optimistic. Both sides must constrain the same groups.
"""

import argparse
import sys

COLUMNS = ["group", "direction", "check", "ports", "slack_ps", "endpoint"]


def read_slacks(path):
    rows = {}
    with open(path) as file:
        header = file.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            sys.exit(f"{path}: unexpected header {header}")
        for number, line in enumerate(file, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                sys.exit(f"{path}:{number}: cannot read: {line.strip()}")
            group, direction, check, ports, slack, endpoint = fields
            rows[(group, direction, check)] = (int(ports), None if slack == "-" else float(slack))
    if not rows:
        sys.exit(f"{path}: no port group")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pair", nargs=3, action="append", required=True, metavar=("NAME", "BLOCK", "MODEL"),
                        help="a mode and corner, the block's slacks and the model's")
    parser.add_argument("--optimistic", type=float, required=True, help="ps the model may read looser")
    parser.add_argument("--pessimistic", type=float, required=True, help="ps the model may read tighter")
    parser.add_argument("--table", required=True, help="every group with both slacks")
    parser.add_argument("--check", required=True, help="name on the PASS or FAIL line")
    parser.add_argument("--expect-fail", action="store_true", help="pass only if the comparison fails")
    args = parser.parse_args()

    faults = []
    compared = 0
    loosest = None
    tightest = None
    with open(args.table, "w") as table:
        table.write("run\tgroup\tdirection\tcheck\tblock_ps\tmodel_ps\tmodel_minus_block_ps\n")
        for name, block_path, model_path in args.pair:
            block = read_slacks(block_path)
            model = read_slacks(model_path)
            if set(block) != set(model):
                faults.append(f"{name}: groups differ: {sorted(set(block) ^ set(model))[:4]}")
                continue
            for key in sorted(block):
                (block_ports, block_slack), (model_ports, model_slack) = block[key], model[key]
                group = " ".join(key)
                if block_ports != model_ports:
                    faults.append(f"{name} {group}: {block_ports} ports in the layout, {model_ports} on the model")
                if (block_slack is None) != (model_slack is None):
                    side = "model" if block_slack is None else "layout"
                    faults.append(f"{name} {group}: constrained only on the {side}")
                if block_slack is None or model_slack is None:
                    shown = lambda slack: "-" if slack is None else f"{slack:.1f}"
                    table.write(f"{name}\t{key[0]}\t{key[1]}\t{key[2]}\t{shown(block_slack)}\t{shown(model_slack)}\t-\n")
                    continue
                compared += 1
                difference = model_slack - block_slack
                table.write(f"{name}\t{key[0]}\t{key[1]}\t{key[2]}\t{block_slack:.1f}\t{model_slack:.1f}\t{difference:.1f}\n")
                if loosest is None or difference > loosest[0]:
                    loosest = (difference, name, group)
                if tightest is None or difference < tightest[0]:
                    tightest = (difference, name, group)
                if difference > args.optimistic:
                    faults.append(f"{name} {group}: model {difference:+.1f} ps looser than the layout")
                elif difference < -args.pessimistic:
                    faults.append(f"{name} {group}: model {-difference:.1f} ps tighter than the layout")

    if not compared:
        faults.append("no group compared")
    summary = f"{compared} group checks in {len(args.pair)} runs"
    if loosest:
        summary += (f", largest looser {loosest[0]:+.1f} ps ({loosest[1]} {loosest[2]}),"
                    f" largest tighter {-tightest[0]:.1f} ps ({tightest[1]} {tightest[2]});"
                    f" limits {args.optimistic:g} looser and {args.pessimistic:g} tighter")
    if args.expect_fail:
        if faults:
            print(f"PASS {args.check}: the comparison fails as it must, {len(faults)} faults, first: {faults[0]}")
            return 0
        print(f"FAIL {args.check}: the comparison passes, {summary}")
        return 1
    if faults:
        for fault in faults[:20]:
            print(f"  {fault}")
        print(f"FAIL {args.check}: {len(faults)} faults, {summary}")
        return 1
    print(f"PASS {args.check}: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
