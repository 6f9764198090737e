#!/usr/bin/env python3
"""A copy of a port-only SDC with the budget of some ports moved, for a comparison that must fail."""

import argparse
import fnmatch
import re
import sys

DELAY = re.compile(r"^set_(input|output)_delay (-?[\d.]+) (-clock \[get_clocks \{\w+\}\]) -(min|max) -add_delay"
                   r" \[get_ports \{([^}]*)\}\]$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", required=True, help="a port-only SDC as port_sdc.py writes it")
    parser.add_argument("--direction", choices=("input", "output"), required=True)
    parser.add_argument("--bound", choices=("min", "max"), required=True)
    parser.add_argument("--ports", required=True, help="a pattern of port names, such as 'rec_*'")
    parser.add_argument("--by", type=float, required=True, help="ps added to the delay of those ports")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    moved = 0
    lines = []
    with open(args.sdc) as file:
        for line in file.read().splitlines():
            match = DELAY.match(line)
            if not match or match.group(1) != args.direction or match.group(4) != args.bound:
                lines.append(line)
                continue
            direction, delay, clock, bound, names = match.groups()
            ports = names.split()
            chosen = [port for port in ports if fnmatch.fnmatchcase(port, args.ports)]
            rest = [port for port in ports if port not in chosen]
            if rest:
                lines.append(f"set_{direction}_delay {delay} {clock} -{bound} -add_delay [get_ports {{{' '.join(rest)}}}]")
            if chosen:
                value = float(delay) + args.by
                lines.append(f"set_{direction}_delay {value:.1f} {clock} -{bound} -add_delay "
                             f"[get_ports {{{' '.join(chosen)}}}]")
                moved += len(chosen)
    if not moved:
        sys.exit(f"{args.sdc}: no {args.direction} port matching {args.ports} has a -{args.bound} delay")

    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"{moved} ports matching {args.ports}: -{args.bound} {args.direction} delay {args.by:+g} ps in {args.out}")


if __name__ == "__main__":
    main()
