#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

# targets
UTILIZATION_PCT = 62.0
# repair and taps add cells after the outline is frozen, so placed utilization may drift this far
UTILIZATION_TOLERANCE_PCT = 1.0
HALO_UM = 2.0
SLVT_MAX_PCT = 25.0
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
ENGINE_CHAINS = 4
TOP_CORE_CHAINS = 5
MEMORY = "fakeram_256x64"
ENGINE = "hse_engine"
# A level's flow configuration states its memory columns and pin sides (MEMORY_COLUMNS, PIN_SIDES). One that
# states none is held to the four-engine block's plan below.
BLOCK_MEMORY_COLUMNS = "MY:line,bank0,bank1 R0:out,bank2,bank3"
BLOCK_PIN_SIDES = {"engine": "*:north", "top": "ring_*:west *:north"}
# the kit's memory has its pins on its west edge
PIN_EDGE = {"N": "west", "FN": "east", "S": "east", "FS": "west"}
DEF_ORIENT = {"R0": "N", "MY": "FN", "R180": "S", "MX": "FS"}


class CheckError(Exception):
    pass


# LEF

class Macro:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}

    def signal_pins(self, direction=None):
        return [pin for pin, (way, use) in self.pins.items()
                if use not in ("POWER", "GROUND") and direction in (None, way)]


def read_lef(paths):
    macros = {}
    sites = {}
    for path in paths:
        if not Path(path).is_file():
            raise CheckError(f"missing LEF {path}")
        macro = site = pin = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro = Macro(words[1])
                macros[macro.name] = macro
            elif words[0] == "SITE" and len(words) > 1 and macro is None:
                site = words[1]
            elif words[0] == "END" and len(words) > 1:
                if macro and words[1] == macro.name:
                    macro = None
                elif pin and words[1] == pin:
                    pin = None
                elif site and words[1] == site:
                    site = None
            elif macro and words[0] == "PIN" and len(words) > 1:
                pin = words[1]
                macro.pins[pin] = ["", "SIGNAL"]
            elif macro and pin and words[0] == "DIRECTION":
                macro.pins[pin][0] = words[1]
            elif macro and pin and words[0] == "USE":
                macro.pins[pin][1] = words[1]
            elif words[0] == "CLASS" and macro and not pin:
                macro.kind = words[1]
            elif words[0] == "SIZE" and len(words) >= 4:
                size = (float(words[1]), float(words[3]))
                if macro and not pin:
                    macro.width, macro.height = size
                elif site:
                    sites[site] = size
    if not macros:
        raise CheckError("the LEF files hold no macro")
    return macros, sites


# DEF

class Design:
    def __init__(self, path):
        self.path = path
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.special_layers = defaultdict(set)


def _tokens(text):
    lines = [re.sub(r"(^|\s)#.*", "", line) for line in text.splitlines()]
    return " ".join(lines).split()


def _until(tokens, at):
    end = tokens.index(";", at)
    return tokens[at:end], end + 1


def _points(words):
    numbers = []
    for word in words:
        if word in ("(", ")"):
            continue
        try:
            numbers.append(float(word))
        except ValueError:
            pass
    return list(zip(numbers[0::2], numbers[1::2]))


def _route_layers(words):
    found = set()
    for k, word in enumerate(words[:-1]):
        following = words[k + 1]
        if word in ("ROUTED", "FIXED", "COVER", "NEW", "RECT", "POLYGON") and re.fullmatch(r"[A-Za-z]\w*", following):
            if following not in ("MASK", "TAPER", "TAPERRULE", "STYLE", "VIRTUAL", "SHAPE"):
                found.add(following)
    return found


def read_def(path):
    if not path:
        raise CheckError("no DEF given")
    if not Path(path).is_file():
        raise CheckError(f"missing DEF {path}")
    design = Design(path)
    tokens = _tokens(Path(path).read_text(errors="replace"))
    at = 0
    while at < len(tokens):
        word = tokens[at]
        if word == "UNITS":
            words, at = _until(tokens, at)
            design.units = float(words[-1])
        elif word == "DIEAREA":
            words, at = _until(tokens, at)
            points = _points(words)
            xs = [x for x, _ in points]
            ys = [y for _, y in points]
            design.die = (min(xs), min(ys), max(xs), max(ys))
        elif word == "ROW":
            words, at = _until(tokens, at)
            design.rows.append(words)
        elif word in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
            _, at = _until(tokens, at)
            while at < len(tokens) and tokens[at] == "-":
                words, at = _until(tokens, at)
                _item(design, word, words[1:])
            if tokens[at:at + 2] != ["END", word]:
                raise CheckError(f"{path}: {word} does not end where expected")
            at += 2
        else:
            at += 1
    if design.die is None:
        raise CheckError(f"{path}: no DIEAREA")
    return design


def _item(design, section, words):
    name = words[0]
    if section == "COMPONENTS":
        place, orient = None, "N"
        for k, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                place = _points(words[k + 1:k + 5])[0]
                orient = words[k + 5]
        design.components[name] = (words[1], place, orient)
    elif section == "PINS":
        net, direction, use, place, layers = name, "", "SIGNAL", None, set()
        for k, word in enumerate(words):
            following = words[k + 1] if k + 1 < len(words) else ""
            if word == "NET":
                net = following
            elif word == "DIRECTION":
                direction = following
            elif word == "USE":
                use = following
            elif word == "LAYER":
                layers.add(following)
            elif word in ("PLACED", "FIXED", "COVER") and place is None:
                place = _points(words[k + 1:k + 5])[0]
        design.pins[name] = {"net": net, "direction": direction, "use": use, "place": place, "layers": layers}
    elif section == "NETS":
        plus = words.index("+") if "+" in words else len(words)
        connections = []
        for k in range(1, plus):
            if words[k] == "(" and k + 3 < len(words) and words[k + 3] == ")":
                connections.append((words[k + 1], words[k + 2]))
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        design.nets[name] = {"connections": connections, "use": use, "layers": _route_layers(words[plus:])}
    else:
        design.special_layers[name] |= _route_layers(words)


# geometry

def box(design, macros, name):
    master, place, orient = design.components[name]
    if place is None:
        raise CheckError(f"{design.path}: {name} is not placed")
    width, height = macros[master].width, macros[master].height
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = place[0] / design.units, place[1] / design.units
    return (x, y, x + width, y + height)


def overlap(one, two):
    return one[0] < two[2] and two[0] < one[2] and one[1] < two[3] and two[1] < one[3]


def core_um(design, sites, config):
    given = config.get("CORE_AREA", "").split()
    if len(given) == 4:
        return tuple(float(value) for value in given)
    boxes = []
    for words in design.rows:
        site = words[2]
        if site not in sites:
            raise CheckError(f"{design.path}: row site {site} is in no LEF")
        x, y = float(words[3]) / design.units, float(words[4]) / design.units
        across, up = 1, 1
        step_x, step_y = sites[site]
        if "DO" in words:
            k = words.index("DO")
            across, up = int(words[k + 1]), int(words[k + 3])
            if "STEP" in words:
                s = words.index("STEP")
                step_x, step_y = float(words[s + 1]) / design.units, float(words[s + 2]) / design.units
        width = sites[site][0] + step_x * (across - 1) if across > 1 else sites[site][0]
        height = sites[site][1] + step_y * (up - 1) if up > 1 else sites[site][1]
        boxes.append((x, y, x + width, y + height))
    if not boxes:
        raise CheckError(f"{design.path}: no rows and no CORE_AREA")
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def area(rect):
    return (rect[2] - rect[0]) * (rect[3] - rect[1])


# settings

def read_config(path, fallback=None):
    if not path:
        raise CheckError("no flow configuration given")
    if not Path(path).is_file():
        raise CheckError(f"missing flow configuration {path}")
    found = {}
    for source in [fallback, path]:
        if source and Path(source).is_file():
            for line in Path(source).read_text(errors="replace").splitlines():
                match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*(?:#.*)?$", line)
                if match:
                    found[match[1]] = match[2]
    return found


# cells

def is_logic(macros, master):
    macro = macros.get(master)
    return macro is not None and macro.kind == "CORE" and bool(macro.signal_pins())


def is_flop(master):
    return re.match(r"(DFF|SDF)", master) is not None


def cell_area(design, macros, kinds):
    total = 0.0
    for master, _, _ in design.components.values():
        macro = macros.get(master)
        if macro is None:
            raise CheckError(f"{design.path}: {master} is in no LEF")
        if macro.kind in kinds and not re.match(r"(FILLER|DECAP)", master):
            total += macro.width * macro.height
    return total


def memory_role(name):
    """line, out or bankN, from the unit that holds the memory"""
    plain = name.replace("\\", "")
    if plain.startswith("u_ctx."):
        return "line"
    if plain.startswith("u_obuf."):
        return "out"
    match = re.match(r"u_cdf\.\D*(\d)", plain)
    if match:
        return f"bank{match[1]}"
    raise CheckError(f"memory {name} belongs to no known unit")


def memory_columns(config):
    """[(orientation, [roles north to south])] west to east, as the configuration states them"""
    text = config.get("MEMORY_COLUMNS", BLOCK_MEMORY_COLUMNS)
    columns = []
    for word in text.split():
        orient, _, roles = word.partition(":")
        if orient not in DEF_ORIENT or not roles:
            raise CheckError(f"MEMORY_COLUMNS entry {word} is not orientation:role,role")
        columns.append((orient, roles.split(",")))
    if not columns:
        raise CheckError("MEMORY_COLUMNS is empty")
    return columns


def pin_sides(config, level):
    """[(name pattern, side)], first match wins"""
    rules = []
    for word in config.get("PIN_SIDES", BLOCK_PIN_SIDES[level]).split():
        pattern, _, side = word.rpartition(":")
        if side not in ("north", "south", "east", "west") or not pattern:
            raise CheckError(f"PIN_SIDES entry {word} is not pattern:side")
        rules.append((pattern, side))
    return rules


def wanted_side(rules):
    def side(pin):
        for pattern, found in rules:
            if fnmatch.fnmatchcase(pin, pattern):
                return found
        return "none stated"
    return side


def engines_of(top):
    return sorted(name for name, (master, _, _) in top.components.items() if master == ENGINE)


def memories_of(engine):
    return sorted(name for name, (master, _, _) in engine.components.items() if master == MEMORY)


# connectivity

class Netlist:
    def __init__(self, design, macros):
        self.design = design
        self.macros = macros
        self.driver = {}
        self.loads = defaultdict(list)
        self.net_of = {}
        for net, info in design.nets.items():
            for instance, pin in info["connections"]:
                self.net_of[instance, pin] = net
                if instance == "PIN":
                    port = design.pins.get(pin, {})
                    if port.get("direction") == "OUTPUT":
                        self.loads[net].append((instance, pin))
                    else:
                        self.driver[net] = (instance, pin)
                    continue
                master = design.components.get(instance, ("",))[0]
                way = macros[master].pins.get(pin, ["", ""])[0] if master in macros else ""
                if way == "OUTPUT":
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))

    def master(self, instance):
        return self.design.components[instance][0]

    def is_repeater(self, instance):
        macro = self.macros.get(self.master(instance))
        return (macro is not None and macro.kind == "CORE" and len(macro.signal_pins("INPUT")) == 1
                and len(macro.signal_pins("OUTPUT")) == 1 and not is_flop(macro.name))

    def output_net(self, instance):
        for pin in self.macros[self.master(instance)].signal_pins("OUTPUT"):
            if (instance, pin) in self.net_of:
                return self.net_of[instance, pin]
        return None

    def forward(self, net):
        """The scan inputs, engine scan inputs and scan output ports that the net reaches through repeaters."""
        found, waiting, seen = [], [net], set()
        while waiting:
            current = waiting.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in self.loads[current]:
                if instance == "PIN":
                    if pin.startswith("scan_out["):
                        found.append(("PIN", pin))
                elif pin == "SI" or self.master(instance) == ENGINE and pin.startswith("scan_in["):
                    found.append((instance, pin))
                elif self.is_repeater(instance):
                    following = self.output_net(instance)
                    if following:
                        waiting.append(following)
        return found

    def clock_root(self, instance, pin="CLK"):
        net = self.net_of.get((instance, pin))
        for _ in range(200):
            if net is None or net not in self.driver:
                return None
            source, source_pin = self.driver[net]
            if source == "PIN":
                return source_pin
            macro = self.macros[self.master(source)]
            if "GCLK" in macro.pins:
                net = self.net_of.get((source, "CLK"))
            elif self.is_repeater(source):
                net = self.net_of.get((source, macro.signal_pins("INPUT")[0]))
            else:
                return f"{source}/{source_pin}"
        return None

    def chain(self, start_port):
        """(flops, end) of the chain that starts at an input port; end is an output port or an engine pin."""
        net = self.design.pins.get(start_port, {}).get("net")
        flops = []
        while net is not None:
            reached = self.forward(net)
            if len(reached) != 1:
                places = ", ".join(f"{a}/{b}" for a, b in reached) or "nothing"
                raise CheckError(f"the chain from {start_port} reaches {places} after {len(flops)} flops")
            instance, pin = reached[0]
            if instance == "PIN" or self.master(instance) == ENGINE:
                return flops, reached[0]
            if instance in flops:
                raise CheckError(f"the chain from {start_port} loops at {instance}")
            flops.append(instance)
            net = self.output_net(instance)
        raise CheckError(f"the chain from {start_port} ends at an unconnected flop")


def bits(design, base):
    found = {}
    for name in design.pins:
        match = re.fullmatch(rf"{base}\[(\d+)\]", name)
        if match:
            found[int(match[1])] = name
    return [found[k] for k in sorted(found)]


# checks

def check_utilization(args, macros, sites):
    engine, top = read_def(args.engine_def), read_def(args.top_def)
    config = read_config(args.top_config)
    count = len(engines_of(top))
    if not count:
        raise CheckError(f"{top.path} holds no {ENGINE}")
    inside = cell_area(engine, macros, ("CORE", "BLOCK"))
    own = cell_area(top, macros, ("CORE",))
    core = core_um(top, sites, config)
    percent = 100 * (count * inside + own) / area(core)
    detail = (f"{percent:.1f}% ({count} x {inside:.0f} + {own:.0f} um2 over a core of {area(core):.0f} um2), "
              f"target {UTILIZATION_PCT:g} +- {UTILIZATION_TOLERANCE_PCT:g}")
    return abs(percent - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT, detail


def check_halos(args, macros, sites):
    engine = read_def(args.engine_def)
    memories = memories_of(engine)
    if not memories:
        raise CheckError(f"{engine.path} holds no {MEMORY}")
    intruders = []
    for memory in memories:
        x0, y0, x1, y1 = box(engine, macros, memory)
        keep_out = (x0 - HALO_UM, y0 - HALO_UM, x1 + HALO_UM, y1 + HALO_UM)
        for name, (master, place, _) in engine.components.items():
            if master in macros and macros[master].kind == "CORE" and place is not None:
                if overlap(keep_out, box(engine, macros, name)):
                    intruders.append(f"{name} by {memory}")
    detail = f"{len(memories)} memories, {len(intruders)} cells inside a {HALO_UM:g} um halo"
    return not intruders, detail + (": " + ", ".join(intruders[:5]) if intruders else "")


def side_of(design, pin):
    place = design.pins[pin]["place"]
    if place is None:
        return "unplaced"
    x0, y0, x1, y1 = design.die
    gaps = {"west": place[0] - x0, "east": x1 - place[0], "south": place[1] - y0, "north": y1 - place[1]}
    side = min(gaps, key=gaps.get)
    return side if gaps[side] <= design.units else "inside"


def check_pins(design, wanted):
    wrong = []
    for pin, info in design.pins.items():
        if info["use"] in ("POWER", "GROUND"):
            continue
        side = side_of(design, pin)
        if side != wanted(pin):
            wrong.append(f"{pin} {side}")
    count = sum(1 for info in design.pins.values() if info["use"] not in ("POWER", "GROUND"))
    detail = f"{count} signal pins, {len(wrong)} on the wrong side"
    return not wrong and count > 0, detail + (": " + ", ".join(sorted(wrong)[:6]) if wrong else "")


def check_engine_pins(args, macros, sites):
    rules = pin_sides(read_config(args.engine_config), "engine")
    return check_pins(read_def(args.engine_def), wanted_side(rules))


def check_top_pins(args, macros, sites):
    rules = pin_sides(read_config(args.top_config), "top")
    return check_pins(read_def(args.top_def), wanted_side(rules))


def check_memory_orientation(args, macros, sites):
    engine = read_def(args.engine_def)
    planned = memory_columns(read_config(args.engine_config))
    memories = memories_of(engine)
    count = sum(len(roles) for _, roles in planned)
    if len(memories) != count:
        return False, f"{len(memories)} memories, where the configuration places {count}"

    # columns by west edge, west to east, each north to south
    placed = defaultdict(list)
    for memory in memories:
        rect = box(engine, macros, memory)
        placed[round(rect[0], 1)].append((-rect[1], memory))
    columns = [[memory for _, memory in sorted(placed[x])] for x in sorted(placed)]

    wrong = []
    if [len(column) for column in columns] != [len(roles) for _, roles in planned]:
        wrong.append("columns of " + ", ".join(str(len(column)) for column in columns) + " memories, where "
                     + ", ".join(str(len(roles)) for _, roles in planned) + " are planned")
    for number, (column, (orient, roles)) in enumerate(zip(columns, planned)):
        for memory, role in zip(column, roles):
            found = engine.components[memory][2]
            if memory_role(memory) != role:
                wrong.append(f"{memory} stands where column {number + 1} holds {role}")
            if found != DEF_ORIENT[orient]:
                wrong.append(f"{memory} is {found} with its pins {PIN_EDGE.get(found, 'turned')}, "
                             f"where column {number + 1} is {orient}")
    detail = "; ".join(f"{orient} {' '.join(roles)} (pins {PIN_EDGE[DEF_ORIENT[orient]]})" for orient, roles in planned)
    return not wrong, f"west to east {detail}" + (": " + "; ".join(wrong) if wrong else "")


def check_engine_orientation(args, macros, sites):
    top = read_def(args.top_def)
    engines = engines_of(top)
    wrong = [f"{name} {top.components[name][2]}" for name in engines if top.components[name][2] != "N"]
    return bool(engines) and not wrong, f"{len(engines)} engines, {len(wrong)} not R0" + (": " + ", ".join(wrong) if wrong else "")


def check_flops_on_chains(design, macros, chained):
    flops = [name for name, (master, _, _) in design.components.items() if is_flop(master)]
    plain = [name for name in flops if "SI" not in macros[design.components[name][0]].pins]
    loose = [name for name in flops if name not in chained]
    problems = []
    if plain:
        problems.append(f"{len(plain)} flops without scan ({plain[0]})")
    if loose:
        problems.append(f"{len(loose)} flops on no chain ({loose[0]})")
    return problems, len(flops)


def check_engine_chains(args, macros, sites):
    engine = read_def(args.engine_def)
    netlist = Netlist(engine, macros)
    inputs, outputs = bits(engine, "scan_in"), bits(engine, "scan_out")
    problems, lengths, chained = [], [], set()
    if len(inputs) != ENGINE_CHAINS or len(outputs) != ENGINE_CHAINS:
        problems.append(f"{len(inputs)} scan inputs and {len(outputs)} scan outputs, where the engine has {ENGINE_CHAINS}")
    for k, port in enumerate(inputs):
        flops, end = netlist.chain(port)
        lengths.append(len(flops))
        chained |= set(flops)
        if end != ("PIN", f"scan_out[{k}]"):
            problems.append(f"{port} ends at {end[1]}")
        roots = {netlist.clock_root(flop) for flop in flops}
        if not flops:
            problems.append(f"{port} holds no flop")
        elif roots != {"clk"}:
            problems.append(f"{port} is clocked from {', '.join(sorted(map(str, roots)))}")
    loose, count = check_flops_on_chains(engine, macros, chained)
    problems += loose
    detail = f"{len(lengths)} chains of {', '.join(map(str, lengths))} flops, {count} flops in all"
    return not problems, detail + ("; " + "; ".join(problems) if problems else "")


def check_top_chains(args, macros, sites):
    top = read_def(args.top_def)
    netlist = Netlist(top, macros)
    engines = engines_of(top)
    inputs, outputs = bits(top, "scan_in"), bits(top, "scan_out")
    wanted = ENGINE_CHAINS * len(engines) + TOP_CORE_CHAINS + 1
    problems, lengths, chained, served = [], [], set(), set()
    if not engines:
        problems.append(f"no {ENGINE}")
    if len(inputs) != wanted or len(outputs) != wanted:
        problems.append(f"{len(inputs)} scan inputs and {len(outputs)} scan outputs, where {wanted} are planned")
    for k, port in enumerate(inputs):
        flops, end = netlist.chain(port)
        chained |= set(flops)
        if k < ENGINE_CHAINS * len(engines):
            instance, pin = end
            if flops or instance == "PIN" or not pin.startswith("scan_in["):
                problems.append(f"{port} does not go straight to an engine's scan input")
                continue
            served.add((instance, pin))
            back = netlist.forward(netlist.net_of.get((instance, pin.replace("scan_in", "scan_out")), ""))
            if back != [("PIN", f"scan_out[{k}]")]:
                problems.append(f"{instance}/{pin.replace('scan_in', 'scan_out')} does not reach scan_out[{k}]")
            continue
        lengths.append(len(flops))
        if end != ("PIN", f"scan_out[{k}]"):
            problems.append(f"{port} ends at {end[0]}/{end[1]}")
        wanted_root = "ring_clk" if k == len(inputs) - 1 else "clk"
        roots = {netlist.clock_root(flop) for flop in flops}
        if not flops:
            problems.append(f"{port} holds no flop")
        elif roots != {wanted_root}:
            problems.append(f"{port} is clocked from {', '.join(sorted(map(str, roots)))}, not {wanted_root} alone")
    if len(served) != ENGINE_CHAINS * len(engines):
        problems.append(f"{len(served)} engine scan inputs are fed, of {ENGINE_CHAINS * len(engines)}")
    loose, count = check_flops_on_chains(top, macros, chained)
    problems += loose
    detail = f"{len(inputs)} chains, the top's own of {', '.join(map(str, lengths))} flops, {count} top flops in all"
    return not problems, detail + ("; " + "; ".join(problems) if problems else "")


def check_layers(args, macros, sites):
    problems, seen = [], []
    fallback = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/config.mk"
    for level, config_path, def_path in (("engine", args.engine_config, args.engine_def), ("top", args.top_config, args.top_def)):
        config = read_config(config_path, fallback)
        low, high = config.get("MIN_ROUTING_LAYER"), config.get("MAX_ROUTING_LAYER")
        if low not in SIGNAL_LAYERS or high != SIGNAL_LAYERS[-1]:
            problems.append(f"{level} routes signals on {low} to {high}")
        seen.append(f"{level} {low}-{high}")
        design = read_def(def_path)
        for pin, info in design.pins.items():
            if info["use"] not in ("POWER", "GROUND") and info["layers"] - set(SIGNAL_LAYERS):
                problems.append(f"{level} pin {pin} on {', '.join(sorted(info['layers']))}")
        for net, info in design.nets.items():
            if info["layers"] - set(SIGNAL_LAYERS):
                problems.append(f"{level} net {net} on {', '.join(sorted(info['layers'] - set(SIGNAL_LAYERS)))}")
    return not problems, ", ".join(seen) + ("; " + "; ".join(problems[:6]) if problems else "")


def check_slvt(args, macros, sites):
    engine, top = read_def(args.engine_last_def or args.engine_def), read_def(args.top_last_def or args.top_def)
    count = len(engines_of(top))
    totals = {}
    for level, design in (("engine", engine), ("top", top)):
        logic = [master for master, _, _ in design.components.values() if is_logic(macros, master)]
        totals[level] = (len(logic), sum(1 for master in logic if master.endswith("_SL")))
    cells = count * totals["engine"][0] + totals["top"][0]
    slvt = count * totals["engine"][1] + totals["top"][1]
    if not cells:
        raise CheckError("no logic cells")
    percent = 100 * slvt / cells
    detail = f"{slvt} of {cells} cells ({percent:.1f}%, at most {SLVT_MAX_PCT:g}%) over {count} engines and the top"
    return percent <= SLVT_MAX_PCT, f"{detail}, in {Path(engine.path).name} and {Path(top.path).name}"


CHECKS = {
    "utilization": check_utilization,
    "halos": check_halos,
    "pins/engine": check_engine_pins,
    "pins/top": check_top_pins,
    "orientation/memories": check_memory_orientation,
    "orientation/engines": check_engine_orientation,
    "chains/engine": check_engine_chains,
    "chains/top": check_top_chains,
    "layers": check_layers,
    "slvt": check_slvt,
}


def main():
    parser = argparse.ArgumentParser(description="Hold the placed levels and the flow's settings to the floorplan and scan targets.")
    parser.add_argument("--engine-def", required=True)
    parser.add_argument("--top-def", help="the top's placed DEF; the checks that read it cannot run without it")
    parser.add_argument("--engine-last-def", help="the engine's latest layout, for the SLVT share; default: --engine-def")
    parser.add_argument("--top-last-def", help="the top's latest layout, for the SLVT share; default: --top-def")
    parser.add_argument("--engine-config", required=True)
    parser.add_argument("--top-config", help="the top's flow configuration; as --top-def")
    parser.add_argument("--lef", action="append", default=[], help="technology, cell, memory and engine LEF files")
    parser.add_argument("--only", action="append", choices=sorted(CHECKS), help="run only these checks")
    parser.add_argument("--pending", help="the list of known misses; a listed check that fails is reported as open")
    args = parser.parse_args()

    pending = {}
    if args.pending:
        for line in Path(args.pending).read_text().splitlines():
            words = line.split(None, 1)
            if words and not words[0].startswith("#"):
                pending[words[0]] = words[1].strip() if len(words) > 1 else ""

    try:
        macros, sites = read_lef(args.lef)
    except CheckError as error:
        macros, sites, failure = None, None, str(error)
    passed = failed = opened = 0
    for name, check in CHECKS.items():
        if args.only and name not in args.only:
            continue
        try:
            if macros is None:
                raise CheckError(failure)
            ok, detail = check(args, macros, sites)
        except (CheckError, KeyError, ValueError, IndexError) as error:
            ok, detail = False, f"cannot run: {error}"
        key = "floorplan_" + name.replace("/", "_")
        if key in pending and not ok:
            print(f"OPEN {name}: {detail}; listed as {key}: {pending[key]}")
            opened += 1
            continue
        if key in pending:
            ok, detail = False, f"{detail}; the pending row {key} covers nothing and must be removed"
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        passed += ok
        failed += not ok
    print(f"{passed} passed, {failed} failed" + (f", {opened} pending" if opened else ""))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
