#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# operating points of the ASAP7 corners: volts, degrees C
CORNERS = {"ss": (0.63, 100.0), "tt": (0.70, 25.0), "ff": (0.77, 0.0)}
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}


class ViewError(Exception):
    pass


def read_text(path):
    if not path.is_file():
        raise ViewError(f"missing {path}")
    return path.read_text(errors="replace")


def read_abstract(path, name):
    """Class, size, pins (direction, use, layers) and obstruction layers of one LEF macro."""
    text = read_text(path)
    found = re.search(rf"^MACRO {re.escape(name)}\s*$(.*?)^END {re.escape(name)}\s*$", text, re.M | re.S)
    if not found:
        raise ViewError(f"{path} defines no macro {name}")
    body = found.group(1)
    kind = re.search(r"^\s*CLASS (\w+)", body, re.M)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+)", body, re.M)
    if not (kind and size):
        raise ViewError(f"{name} in {path} has no CLASS or SIZE")
    pins = {}
    for pin, pin_body in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.M | re.S):
        direction = re.search(r"DIRECTION (\w+)", pin_body)
        use = re.search(r"USE (\w+)", pin_body)
        layers = set(re.findall(r"LAYER (\S+) ;", pin_body))
        pins[pin] = (direction.group(1) if direction else "", use.group(1) if use else "SIGNAL", layers)
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
    blocked = set(re.findall(r"LAYER (\S+) ;", obstruction.group(1))) if obstruction else set()
    return kind.group(1), (float(size.group(1)), float(size.group(2))), pins, blocked


def read_layout(path):
    """Die size, signal pins with their directions, and the routing layers that a DEF uses."""
    text = read_text(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    pins = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    if not (units and die and pins):
        raise ViewError(f"{path} has no UNITS, DIEAREA or PINS section")
    scale = int(units.group(1))
    x0, y0, x1, y1 = (int(value) for value in die.groups())
    signals = {}
    layers = set()
    for statement in pins.group(1).split(";"):
        name = re.search(r"- (\S+)", statement)
        if not name:
            continue
        use = re.search(r"\+ USE (\w+)", statement)
        direction = re.search(r"\+ DIRECTION (\w+)", statement)
        layers.update(re.findall(r"\+ LAYER (\S+)", statement))
        if not use or use.group(1) not in ("POWER", "GROUND"):
            signals[name.group(1).replace("\\", "")] = direction.group(1) if direction else ""
    for section in ("SPECIALNETS", "NETS"):
        wiring = re.search(rf"^{section} \d+ ;\n(.*?)^END {section}", text, re.M | re.S)
        if not wiring:
            raise ViewError(f"{path} has no {section} section")
        layers.update(re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+([A-Za-z]\w*)", wiring.group(1)))
    return ((x1 - x0) / scale, (y1 - y0) / scale), signals, layers


def check_abstract(name, lef, def_file, supply_layer):
    kind, size, pins, blocked = read_abstract(lef, name)
    die, signals, used = read_layout(def_file)
    if kind != "BLOCK":
        raise ViewError(f"{name} is of CLASS {kind}, not BLOCK")
    if any(abs(a - b) > 0.0005 for a, b in zip(size, die)):
        raise ViewError(f"{name} is {size[0]} x {size[1]} um in the LEF and {die[0]} x {die[1]} um in the DEF")

    abstract = {pin: direction for pin, (direction, use, _) in pins.items() if use not in SUPPLIES.values()}
    if abstract != signals:
        missing = sorted(set(signals) - set(abstract))
        extra = sorted(set(abstract) - set(signals))
        turned = sorted(pin for pin in set(abstract) & set(signals) if abstract[pin] != signals[pin])
        raise ViewError(f"signal pins against the DEF: {len(missing)} missing {missing[:4]}, {len(extra)} extra "
                        f"{extra[:4]}, {len(turned)} with another direction {turned[:4]}")

    for supply, use in SUPPLIES.items():
        if supply not in pins or pins[supply][1] != use:
            raise ViewError(f"no {use} pin {supply}")
        if pins[supply][2] != {supply_layer}:
            raise ViewError(f"{supply} has shapes on {sorted(pins[supply][2])}, expected {supply_layer} alone")

    open_layers = sorted(used - blocked)
    if open_layers:
        raise ViewError(f"no obstruction on {open_layers}, which the layout uses")
    metals = sorted(layer for layer in blocked if re.fullmatch(r"M\d+", layer))
    print(f"PASS abstract_{name}: {len(abstract)} signal pins as in the DEF, VDD and VSS on {supply_layer}, "
          f"obstructions on {', '.join(metals)}")


def check_model(name, lib, corner):
    text = read_text(lib)
    library = re.search(r"^\s*library\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)
    volts = re.search(r"^\s*nom_voltage\s*:\s*([\d.]+)", text, re.M)
    degrees = re.search(r"^\s*nom_temperature\s*:\s*(-?[\d.]+)", text, re.M)
    if not (library and volts and degrees):
        raise ViewError(f"{lib} has no library name, nom_voltage or nom_temperature")
    if library.group(1) != f"{name}_{corner}":
        raise ViewError(f"{lib} holds library {library.group(1)}, expected {name}_{corner}")
    wanted = CORNERS[corner]
    if (float(volts.group(1)), float(degrees.group(1))) != wanted:
        raise ViewError(f"{lib} is at {volts.group(1)} V and {degrees.group(1)} C, expected {wanted[0]} V and {wanted[1]} C")
    if not re.search(rf"^\s*cell\s*\(\s*\"?{re.escape(name)}\"?\s*\)", text, re.M):
        raise ViewError(f"{lib} has no cell {name}")
    print(f"PASS model_{name}_{corner}: library {library.group(1)} at {wanted[0]} V and {wanted[1]:g} C")


def main():
    parser = argparse.ArgumentParser(description="a block's abstract against its DEF, and its timing models' corners")
    parser.add_argument("--block", nargs=3, action="append", required=True, metavar=("NAME", "DEF", "SUPPLY_LAYER"))
    parser.add_argument("--folder", required=True, type=Path, help="the hand-off folder")
    args = parser.parse_args()

    failed = 0
    for name, def_file, supply_layer in args.block:
        try:
            check_abstract(name, args.folder / f"{name}.lef", Path(def_file), supply_layer)
        except ViewError as error:
            print(f"FAIL abstract_{name}: {error}")
            failed += 1
        for corner in CORNERS:
            try:
                check_model(name, args.folder / f"{name}_{corner}.lib", corner)
            except ViewError as error:
                print(f"FAIL model_{name}_{corner}: {error}")
                failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
