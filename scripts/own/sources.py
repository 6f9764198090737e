#!/usr/bin/env python3
import argparse
import sys
import tomllib
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Write the supply sources of a sign-off configuration as voltage "
                                                 "source files of the drop analysis.")
    parser.add_argument("--config", required=True)
    parser.add_argument("--size", type=float, required=True, help="side of each source in microns")
    parser.add_argument("--supplies", required=True, help="NET VOLTS pairs")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    path = Path(args.config)
    try:
        sources = tomllib.loads(path.read_text())["power"]["sources"]
    except FileNotFoundError:
        sys.exit(f"missing file {path}")
    except (KeyError, tomllib.TOMLDecodeError) as error:
        sys.exit(f"{path}: no [power] sources ({error})")
    words = args.supplies.split()
    if not words or len(words) % 2:
        sys.exit(f"supplies are NET VOLTS pairs, not {args.supplies!r}")
    for net, volts in zip(words[0::2], words[1::2]):
        points = sources.get(net)
        if not points:
            sys.exit(f"{path}: no sources for {net}")
        lines = []
        for point in points:
            if len(point) != 3 or not all(isinstance(value, (int, float)) for value in point[1:]):
                sys.exit(f"{path}: source {point} of {net} is not [layer, x, y]")
            lines.append(f"{point[1]}, {point[2]}, {args.size}, {float(volts)}")
        Path(args.out).mkdir(parents=True, exist_ok=True)
        (Path(args.out) / f"{net}.vsrc").write_text("\n".join(lines) + "\n")
        print(f"{net}: {len(lines)} sources")
    return 0


if __name__ == "__main__":
    sys.exit(main())
