#!/usr/bin/env python3
import argparse
import csv
import hashlib
import json
import sys
import tomllib
from pathlib import Path

# skew limit at engine ports
BOUNDARY_SKEW_PS = 22.0
# Below this share of annotated pins the activity is taken to be of another netlist or scope. A dump of the
# netlist itself annotates every pin on a net.
ANNOTATED_SHARE = 0.95


class CheckError(Exception):
    pass


def figures_of(folder, known):
    """{key: [words]} of a session's figures.txt, every key one of known."""
    path = Path(folder) / "figures.txt"
    if not path.is_file():
        raise CheckError(f"missing file {path}")
    found = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] not in known or len(words) < known[words[0]] + 1:
            raise CheckError(f"{path}:{number}: line not understood: {line[:80]}")
        found.setdefault(words[0], []).append(words[1:])
    return found


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise CheckError(f"{where}: {text!r} is not a number") from None


def rows_of(path, columns):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"missing file {path}")
    with open(path, newline="") as stream:
        reader = csv.reader(stream, delimiter="\t" if path.suffix == ".tsv" else ",")
        header = next(reader, None)
        if header != columns:
            raise CheckError(f"{path}: header not understood: {header}")
        rows = []
        for count, row in enumerate(reader, 2):
            if len(row) != len(columns):
                raise CheckError(f"{path}:{count}: line not understood: {','.join(row)[:80]}")
            rows.append(dict(zip(columns, row)))
    return rows


def sessions_of(pairs):
    sessions = []
    for pair in pairs:
        name, _, folder = pair.partition("=")
        if not folder:
            raise CheckError(f"a session is NAME=FOLDER, not {pair}")
        sessions.append((name, Path(folder)))
    return sessions


# flat timing

def judge_flat(args):
    results = {}
    known = {"setup_slack": 3, "hold_slack": 3, "registers": 1, "unclocked_registers": 1, "boundary_pairs": 1}
    columns = ["copy", "pin", "outside", "inside", "outside_ps", "inside_ps"]
    worst = {"setup": None, "hold": None}
    unclocked, registers, lines = [], 0, []
    skew, over, pairs = None, {}, 0
    for name, folder in sessions_of(args.session):
        figures = figures_of(folder, known)
        for key in known:
            if key not in figures:
                raise CheckError(f"{folder}/figures.txt has no {key}")
        for side in worst:
            slack, start, end = figures[f"{side}_slack"][0]
            value = number(slack, f"{folder}/figures.txt")
            lines.append(f"{name} {side} {value:.1f} ps, {start} to {end}")
            if worst[side] is None or value < worst[side][0]:
                worst[side] = (value, name, start, end)
        registers = max(registers, int(number(figures["registers"][0][0], folder)))
        if int(number(figures["unclocked_registers"][0][0], folder)):
            unclocked.append(f"{figures['unclocked_registers'][0][0]} in {name}")
        rows = rows_of(folder / "boundary.tsv", columns)
        if len(rows) != int(number(figures["boundary_pairs"][0][0], folder)):
            raise CheckError(f"{folder}/boundary.tsv holds {len(rows)} pairs, but figures.txt counts "
                             f"{figures['boundary_pairs'][0][0]}")
        pairs = max(pairs, len(rows))
        for row in rows:
            gap = number(row["outside_ps"], folder) - number(row["inside_ps"], folder)
            if abs(gap) > BOUNDARY_SKEW_PS:
                over[name] = over.get(name, 0) + 1
            if skew is None or abs(gap) > abs(skew[0]):
                skew = (gap, name, row)
    for side in worst:
        value, name, start, end = worst[side]
        results[f"flat_{side}"] = (value >= 0, f"worst {value:.1f} ps ({name}), {start} to {end}")
    results["flat_clocked"] = (not unclocked and registers > 0,
                               f"{registers} registers, " + (f"unclocked: {', '.join(unclocked)}" if unclocked
                                                             else "every one clocked in every session"))
    if skew is None:
        results["flat_boundary_skew"] = (False, "no register pair faces a block port")
    else:
        gap, name, row = skew
        counts = ", ".join(f"{count} in {session}" for session, count in over.items()) or "none"
        results["flat_boundary_skew"] = (
            not over,
            f"worst {gap:+.1f} ps (at most {BOUNDARY_SKEW_PS:g}) in {name}, {row['outside']} against "
            f"{row['inside']} at {row['copy']}/{row['pin']}; of {pairs} register pairs, over: {counts}")
    return results, lines


# clock tree

def judge_clocks(args):
    columns = ["scope", "clock", "sinks", "root_ps", "count", "min_ps", "mean_ps", "max_ps"]
    lines, problems, levels = [], [], {}
    for name, folder in sessions_of(args.session):
        figures = figures_of(folder, {"unclocked_registers": 1})
        if "unclocked_registers" not in figures:
            raise CheckError(f"{folder}/figures.txt has no unclocked_registers")
        if int(number(figures["unclocked_registers"][0][0], folder)):
            problems.append(f"{figures['unclocked_registers'][0][0]} registers unclocked in {name}")
        rows = rows_of(folder / "clock_tree.tsv", columns)
        if not rows:
            raise CheckError(f"{folder}/clock_tree.tsv lists no register")
        flops = {}
        for row in rows:
            if row["sinks"] not in ("flops", "memories"):
                raise CheckError(f"{folder}/clock_tree.tsv: sinks {row['sinks']!r} not understood")
            root = number(row["root_ps"], folder)
            low, mean, high = (number(row[k], folder) - root for k in ("min_ps", "mean_ps", "max_ps"))
            level = args.top if row["scope"] == args.top else args.block
            key = (name, level, row["clock"], row["sinks"])
            entry = levels.setdefault(key, {"low": low, "high": high, "means": [], "skews": [], "count": 0})
            entry["low"] = min(entry["low"], low)
            entry["high"] = max(entry["high"], high)
            entry["means"].append(mean)
            entry["skews"].append(high - low)
            entry["count"] += int(number(row["count"], folder))
            if row["sinks"] == "flops":
                flops[row["scope"]] = (low, high)
            lines.append(f"{name} {row['scope']} {row['clock']} {row['sinks']}: {row['count']} sinks, insertion "
                         f"{low:.1f} to {high:.1f} ps (mean {mean:.1f}), skew {high - low:.1f} ps, "
                         f"root at {root:.1f} ps")
        if args.block and not any(scope != args.top for scope in flops):
            problems.append(f"no flop of {args.block} in {name}")
        if args.top not in flops:
            problems.append(f"no flop of {args.top} in {name}")
    results = {}
    for level in (args.block, args.top):
        parts = []
        for (name, which, clock, sinks), entry in sorted(levels.items()):
            if which != level:
                continue
            means = sorted({round(mean) for mean in entry["means"]})
            spread = f"{means[0]}" if len(means) == 1 else f"{means[0]} to {means[-1]}"
            parts.append(f"{name} {clock} {sinks}: insertion {spread} ps on average, {entry['low']:.0f} to "
                         f"{entry['high']:.0f} ps in all, skew {max(entry['skews']):.1f} ps")
        key = "clock_tree_" + ("engine" if level == args.block else "top")
        results[key] = (not problems and bool(parts), "; ".join(parts + problems) or "no figures")
    return results, lines


# static IR drop

def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            sha.update(chunk)
    return sha.hexdigest()


def activity_record(path):
    """{key: [words]} of the recording's activity.txt."""
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"missing file {path}")
    record = {}
    for count, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if len(words) < 2:
            raise CheckError(f"{path}:{count}: line not understood: {line[:80]}")
        record.setdefault(words[0], []).append(words[1:])
    for key in ("window_ps", "cycles", "top_scope", "block_scope", "block_copy", "netlist"):
        if key not in record:
            raise CheckError(f"{path} has no {key}")
    return record


def judge_ir(args):
    known = {"cell_power_source": 1, "cell_power_w": 1, "memory_power_w": 1, "block_power_w": 1,
             "total_power_w": 1, "supply": 2, "stale_table": 2, "command_cell_power_w": 1, "activity_scope": 1,
             "activity_window_ps": 2, "annotated_pins": 2, "annotated_register_pins": 2, "annotated_ports": 2,
             "unannotated_example": 1}
    folder = Path(args.folder)
    figures = figures_of(folder, known)
    for key in ("cell_power_source", "cell_power_w", "total_power_w", "supply"):
        if key not in figures:
            raise CheckError(f"{folder}/figures.txt has no {key}")
    limits = Path(args.limits)
    if not limits.is_file():
        raise CheckError(f"missing file {limits}")
    try:
        limit = float(tomllib.loads(limits.read_text())["limits"]["ir_drop_pct"])
    except (KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        raise CheckError(f"{limits}: no [limits] ir_drop_pct ({error})") from None
    supplies = {net: number(volts, folder) for net, volts in figures["supply"]}
    rail = max(supplies.values())
    if rail <= 0:
        raise CheckError("no supply above 0 V")
    columns = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
    drops, lines = {}, []
    for net, volts in supplies.items():
        rows = rows_of(folder / f"{net}.voltage.csv", columns)
        if not rows:
            raise CheckError(f"{folder}/{net}.voltage.csv lists no pin")
        worst = max(rows, key=lambda row: abs(number(row["Voltage"], folder) - volts))
        drop = abs(number(worst["Voltage"], folder) - volts)
        drops[net] = (100 * drop / rail, drop, worst)
        lines.append(f"{net}: {1000 * drop:.2f} mV, {100 * drop / rail:.3f}% of {rail:g} V, at {worst['Instance'].replace(chr(92), '')} "
                     f"({worst['X location']}, {worst['Y location']})")

    # the activity must be the workload's, recorded on this netlist, with every register and port matched
    faults = []
    source = figures["cell_power_source"][0][0]
    if source != "activity":
        faults.append(f"cell power is from {source}, not from the workload's activity")
    share = None
    if all(key in figures for key in ("activity_scope", "annotated_pins", "annotated_register_pins",
                                      "annotated_ports")):
        counts = {key: [int(number(value, folder)) for value in figures[key][0]]
                  for key in ("annotated_pins", "annotated_register_pins", "annotated_ports")}
        pins, total = counts["annotated_pins"]
        share = pins / total if total else 0.0
        lines.append(f"activity of {figures['activity_scope'][0][0]}: {pins} of {total} pins annotated "
                     f"({100 * share:.2f}%), register pins {counts['annotated_register_pins'][0]} of "
                     f"{counts['annotated_register_pins'][1]}, ports {counts['annotated_ports'][0]} of "
                     f"{counts['annotated_ports'][1]}; "
                     + (f"the timer propagates the other {total - pins} from their drivers (such as "
                        f"{figures.get('unannotated_example', [['unnamed']])[0][0]})" if pins < total
                        else "none is left for the timer to propagate"))
        for key, what in (("annotated_register_pins", "register pins"), ("annotated_ports", "ports")):
            matched, count = counts[key]
            if count == 0:
                faults.append(f"the annotation report lists no {what}")
            elif matched != count:
                faults.append(f"{count - matched} of {count} {what} have no activity of their own")
        if share < ANNOTATED_SHARE:
            faults.append(f"only {100 * share:.1f}% of the pins are annotated, below {100 * ANNOTATED_SHARE:g}%")
    elif source == "activity":
        faults.append("the session gives no annotation figures")
    if args.activity:
        record = activity_record(args.activity)
        scope = figures.get("activity_scope", [[""]])[0][0]
        if scope not in (record["top_scope"][0][0], record["block_scope"][0][0]):
            faults.append(f"the scope {scope or 'unstated'} is not one that {args.activity} recorded")
        if figures.get("activity_window_ps", [None])[0] != record["window_ps"][0]:
            faults.append(f"the session read another window than {args.activity} recorded")
        netlist = Path(args.netlist) if args.netlist else None
        if netlist is None or not netlist.is_file():
            raise CheckError(f"missing file {args.netlist}")
        if digest(netlist) not in [words[0] for words in record["netlist"]]:
            faults.append(f"the activity was recorded on another netlist than {netlist}")
        begin, end = (int(number(value, args.activity)) for value in record["window_ps"][0])
        copy, symbols = record["block_copy"][0][:2]
        lines.append(f"window {begin} to {end} ps, {record['cycles'][0][0]} cycles of the bench's rate window; "
                     f"the block's activity is that of copy {copy}, {symbols} symbols coded in it")
    else:
        faults.append("no recording is named, so its netlist and window are unchecked")

    power = {key: number(figures[key][0][0], folder) * 1000 for key in
             ("cell_power_w", "memory_power_w", "block_power_w", "total_power_w") if key in figures}
    if "command_cell_power_w" in figures:
        watts = number(figures["command_cell_power_w"][0][0], folder)
        table = f"the sign-off command's table gives {watts * 1000:.2f} mW"
    elif "stale_table" in figures:
        table = f"the sign-off command's table is of another layout ({figures['stale_table'][0][0]} instances differ)"
    else:
        table = "the sign-off command has no power table"
    lines.append(f"power {power['total_power_w']:.2f} mW: cells {power['cell_power_w']:.2f} mW ({table}), memories "
                 f"{power.get('memory_power_w', 0):.2f} mW, blocks {power.get('block_power_w', 0):.2f} mW")

    beside = "the sign-off command has no IR figure"
    report = Path(args.command_report) if args.command_report else None
    if report and report.is_file():
        try:
            command = json.loads(report.read_text())
            value = command["figures"].get("ir_drop_pct")
        except (ValueError, KeyError, AttributeError) as error:
            raise CheckError(f"{report}: not understood ({error})") from None
        if value is not None:
            stated = command.get("inputs", {}).get(args.layout_key)
            same = stated is not None and Path(args.def_file).is_file() and digest(args.def_file) == stated
            beside = f"the sign-off command's {float(value):.3f}% with the memories' Liberty power" + \
                     ("" if same else ", on another layout")
    net, (percent, drop, worst) = max(drops.items(), key=lambda item: item[1][0])
    ok = percent <= limit and not faults
    detail = f"worst {percent:.3f}% ({1000 * drop:.2f} mV on {net}, at most {limit:g}%) at " \
             f"{power['total_power_w']:.1f} mW"
    if share is not None:
        detail += f", {100 * share:.1f}% of pins annotated"
    detail += f"; {beside}"
    for fault in faults:
        detail += f"; {fault}"
    return {f"ir_{args.name}": (ok, detail)}, lines


def read_pending(path):
    pending = {}
    if path and Path(path).is_file():
        for line in Path(path).read_text().splitlines():
            words = line.split(None, 1)
            if words and not words[0].startswith("#"):
                pending[words[0]] = words[1].strip() if len(words) > 1 else ""
    return pending


def main():
    parser = argparse.ArgumentParser(description="Judge the figures of the project's own layout checks.")
    parser.add_argument("--pending", help="the list of known misses")
    parser.add_argument("--report", help="file for the verdicts and the figures behind them")
    commands = parser.add_subparsers(dest="check", required=True)
    flat = commands.add_parser("flat")
    flat.add_argument("--session", action="append", required=True, help="MODE_CORNER=FOLDER")
    flat.add_argument("--keys", default="flat_setup flat_hold flat_clocked flat_boundary_skew")
    clocks = commands.add_parser("clocks")
    clocks.add_argument("--session", action="append", required=True, help="CORNER=FOLDER")
    clocks.add_argument("--top", required=True)
    clocks.add_argument("--block", required=True)
    clocks.add_argument("--keys", default="clock_tree_engine clock_tree_top")
    ir = commands.add_parser("ir")
    ir.add_argument("--name", required=True)
    ir.add_argument("--folder", required=True)
    ir.add_argument("--limits", required=True, help="the level's limits file")
    ir.add_argument("--command-report", help="the sign-off command's report.json of the level")
    ir.add_argument("--def-file", default="", help="the layout that was analysed")
    ir.add_argument("--layout-key", default="", help="that layout's name among the command's inputs")
    ir.add_argument("--activity", help="the recording's activity.txt")
    ir.add_argument("--netlist", help="the netlist of the analysed layout")
    args = parser.parse_args()
    if args.check == "ir":
        args.keys = f"ir_{args.name}"

    try:
        results, lines = {"flat": judge_flat, "clocks": judge_clocks, "ir": judge_ir}[args.check](args)
    except CheckError as error:
        results, lines = {key: (False, f"cannot run: {error}") for key in args.keys.split()}, []

    pending = read_pending(args.pending)
    verdicts, status = [], 0
    for key, (ok, detail) in results.items():
        if key in pending and not ok:
            verdicts.append(f"OPEN {key}: {detail}; listed: {pending[key]}")
        elif key in pending:
            verdicts.append(f"FAIL {key}: {detail}; the pending row covers nothing and must be removed")
            status = 1
        else:
            verdicts.append(f"{'PASS' if ok else 'FAIL'} {key}: {detail}")
            status = status or (0 if ok else 1)
    text = "\n".join(lines + verdicts) + "\n"
    if args.report:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text(text)
    print(text, end="")
    return status


if __name__ == "__main__":
    sys.exit(main())
