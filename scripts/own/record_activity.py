#!/usr/bin/env python3
import argparse
import hashlib
import json
import re
import subprocess
import sys
from pathlib import Path

VT_SUFFIXES = ("R", "L", "SL")


class CheckError(Exception):
    pass


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            sha.update(chunk)
    return sha.hexdigest()


# The kit has Verilog models of its RVT cells only. The LVT and SLVT cells have the same functions, so each
# model is copied under their names.
def cell_models(folder, out):
    primitives, modules = {}, {}
    files = sorted(Path(folder).glob("asap7sc7p5t_*_RVT_*.v")) + [Path(folder) / "empty.v"]
    for path in files:
        if not path.is_file():
            raise CheckError(f"missing file {path}")
        text = path.read_text()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module\s+(\w+).*?^endmodule", text, re.S | re.M):
            modules.setdefault(match.group(1), match.group(0))
    if not modules:
        raise CheckError(f"no cell model in {folder}")
    lines = ["`timescale 1ns/10ps", "`celldefine"] + list(primitives.values())
    for suffix in VT_SUFFIXES:
        for name, body in modules.items():
            if not name.endswith("_ASAP7_75t_R"):
                raise CheckError(f"cell model {name} is not an RVT cell")
            lines.append(body.replace(name, name[:-1] + suffix, 1))
    lines.append("`endcelldefine")
    out.write_text("\n".join(lines) + "\n")


def block_instances(netlist, block):
    pattern = re.compile(r"^\s*" + re.escape(block) + r"\s+(\\\S+|\w+)\s*\(", re.M)
    names = [name.lstrip("\\") for name in pattern.findall(Path(netlist).read_text())]
    if not names:
        raise CheckError(f"{netlist} holds no instance of {block}")
    indexed = {}
    for name in names:
        numbers = re.findall(r"\[(\d+)\]", name)
        if len(numbers) != 1:
            raise CheckError(f"instance {name} of {block} carries no single index")
        indexed[int(numbers[0])] = name
    if sorted(indexed) != list(range(len(names))):
        raise CheckError(f"the instances of {block} are not numbered 0 to {len(names) - 1}: {sorted(indexed)}")
    return indexed


def reference(name):
    """A Verilog reference to an instance name, escaped where it is not a plain identifier."""
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "


# The monitor prints each status snapshot of the first engine, which marks the ends of the bench's rate
# window. With a window given, it dumps the top's nets and one engine's nets across it and ends the run.
def write_monitor(path, bench, dut, clock, engines, snapshot, dumped):
    scope = f"{bench}.{reference(dut)}"
    engine = f"{scope}.{reference(engines[0])}"
    lines = [
        "module activity_window;",
        "  timeunit 1ps;",
        "  timeprecision 1ps;",
        "",
        "  longint begin_ps;",
        "  longint end_ps;",
        "  string file;",
        "",
        f"  always @(posedge {scope}.{clock})",
        f"    if ({engine}.{snapshot} === 1'b1)",
        "      $display(\"ACTIVITY snapshot %0d\", $time);",
        "",
        "  initial begin",
        "    if ($value$plusargs(\"activity_begin_ps=%d\", begin_ps)",
        "        && $value$plusargs(\"activity_end_ps=%d\", end_ps)",
        "        && $value$plusargs(\"activity_file=%s\", file)) begin",
        "      #(begin_ps);",
        "      $dumpfile(file);",
        f"      $dumpvars(1, {scope});",
    ]
    if dumped is not None:
        lines.append(f"      $dumpvars(1, {scope}.{reference(dumped)});")
    lines += [
        "      #(end_ps - begin_ps);",
        "      $dumpflush;",
        "      $display(\"ACTIVITY recorded %0d to %0d\", begin_ps, end_ps);",
        "      $finish;",
        "    end",
        "  end",
        "endmodule",
    ]
    path.write_text("\n".join(lines) + "\n")


def simulate(args, folder, name, plusargs):
    log = folder / f"{name}.log"
    command = [args.simulator, str(folder / "files.f"), str(args.threads), args.bench_top, "activity_window", "--"]
    command += plusargs
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"the {name} run went past {args.timeout} s (see {log})") from None
        except (FileNotFoundError, PermissionError) as error:
            raise CheckError(f"the simulator cannot start: {error}") from None
    lines = log.read_text(errors="replace").splitlines()
    errors = [line for line in lines if line.startswith("ERROR")]
    if result.returncode or errors:
        tail = (errors or lines[-5:])[:5]
        raise CheckError(f"the {name} run exited {result.returncode}: {' | '.join(tail)}")
    return lines


def rate_window(lines, period_ps):
    """The snapshots that open and close the bench's rate window, and the per-engine symbols within it."""
    snapshots, opened, symbols, cycles = [], None, {}, None
    for line in lines:
        if match := re.fullmatch(r"ACTIVITY snapshot (\d+)", line):
            snapshots.append(int(match.group(1)))
        elif line.startswith("rate window opens at cycle"):
            opened = len(snapshots)
        elif match := re.fullmatch(r"engine (\d+): (\d+) symbols in (\d+) cycles, .*", line):
            symbols[int(match.group(1))] = int(match.group(2))
            cycles = int(match.group(3))
    if lines[-1:] != ["BENCH PASS"]:
        raise CheckError(f"the bench did not pass: {lines[-1] if lines else 'no output'}")
    if opened is None or opened == 0 or opened >= len(snapshots) or cycles is None:
        raise CheckError(f"no rate window in the bench's output ({len(snapshots)} snapshots)")
    begin, end = snapshots[opened - 1], snapshots[opened]

    # the window must be the one that the bench counted, to the cycle
    if abs((end - begin) / period_ps - cycles) > 1:
        raise CheckError(f"the snapshots at {begin} and {end} ps are {(end - begin) / period_ps:.1f} cycles apart, "
                         f"but the bench counted {cycles}")
    return begin, end, cycles, symbols, snapshots


def main():
    parser = argparse.ArgumentParser(description="Record the switching activity of the final netlists over the "
                                                 "rate window of the sustained workload.")
    parser.add_argument("--design", required=True, help="the design file, which lists the bench and its runs")
    parser.add_argument("--run", required=True, help="the bench run, by its +test name")
    parser.add_argument("--netlist", action="append", required=True, help="the top's netlist first, then the blocks'")
    parser.add_argument("--block", required=True, help="the hardened block placed in the top")
    parser.add_argument("--dut", required=True, help="the bench's instance of the top")
    parser.add_argument("--snapshot", required=True, help="the block's status snapshot input")
    parser.add_argument("--cells", required=True, help="folder of the kit's cell models")
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--clock", required=True, help="the core clock's port, whose period the design file gives")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    folder = Path(args.work)
    folder.mkdir(parents=True, exist_ok=True)
    summary = folder / "activity.txt"
    summary.unlink(missing_ok=True)
    try:
        design = json.loads(Path(args.design).read_text())
        bench = design["bench"]
        plusargs = [words for words in bench["plusargs"] if words.split()[0] == f"+test={args.run}"]
        if len(plusargs) != 1:
            raise CheckError(f"{args.design} lists {len(plusargs)} bench runs +test={args.run}")
        args.bench_top = bench["top"]
        periods = [clock["period_ns"] for clock in design["clocks"] if clock["port"] == args.clock]
        if len(periods) != 1:
            raise CheckError(f"{args.design} gives {len(periods)} periods of {args.clock}")
        period_ns = float(periods[0])
        models = [macro["model"] for macro in design.get("macros", []) if "model" in macro]
        for path in args.netlist + models + bench["files"]:
            if not Path(path).is_file():
                raise CheckError(f"missing file {path}")

        cell_models(args.cells, folder / "cells.v")
        engines = block_instances(args.netlist[0], args.block)
        defines = [f"+define+{name}={value}" for name, value in (bench.get("defines") or {}).items()]
        sources = defines + args.netlist[1:] + [args.netlist[0]] + models + ["-v", str(folder / "cells.v")] + bench["files"]
        sources.append(str(folder / "activity_window.sv"))
        (folder / "files.f").write_text("\n".join(sources) + "\n")
        period_ps = round(period_ns * 1000)
        run = plusargs[0].split() + [f"+period_ns={period_ns:g}"]

        # the whole run on the netlists, which must pass, for the window
        write_monitor(folder / "activity_window.sv", args.bench_top, args.dut, args.clock, engines, args.snapshot, None)
        lines = simulate(args, folder, "bench", run)
        begin, end, cycles, symbols, snapshots = rate_window(lines, period_ps)
        if sorted(symbols) != sorted(engines):
            raise CheckError(f"the bench counts engines {sorted(symbols)}, the netlist holds {sorted(engines)}")

        # The engine that coded the most symbols in the window is dumped, the first of equals.
        chosen = max(sorted(symbols), key=lambda index: symbols[index])
        vcd = folder / "workload.vcd"
        vcd.unlink(missing_ok=True)
        write_monitor(folder / "activity_window.sv", args.bench_top, args.dut, args.clock, engines, args.snapshot,
                      engines[chosen])
        lines = simulate(args, folder, "record",
                         run + [f"+activity_begin_ps={begin}", f"+activity_end_ps={end}", f"+activity_file={vcd}"])
        if f"ACTIVITY recorded {begin} to {end}" not in lines:
            raise CheckError(f"the recording run did not reach the end of the window at {end} ps")
        seen = [int(line.split()[2]) for line in lines if line.startswith("ACTIVITY snapshot ")]
        if [time for time in seen if time < end] != [time for time in snapshots if time < end]:
            raise CheckError("the recording run took its snapshots at other times than the whole run")
        if not vcd.is_file() or vcd.stat().st_size == 0:
            raise CheckError(f"the recording run left no {vcd}")
    except (CheckError, OSError, ValueError, KeyError) as error:
        print(f"cannot record the activity: {error}", file=sys.stderr)
        return 1

    top_scope = f"{args.bench_top}/{args.dut}"
    rows = [
        f"vcd {vcd}",
        f"window_ps {begin} {end}",
        f"cycles {cycles}",
        f"top_scope {top_scope}",
        f"block_scope {top_scope}/{engines[chosen]}",
        f"block_copy {chosen} {symbols[chosen]}",
    ]
    rows += [f"symbols {index} {count}" for index, count in sorted(symbols.items())]
    rows += [f"netlist {digest(path)} {path}" for path in args.netlist]
    summary.write_text("\n".join(rows) + "\n")
    print(f"window {begin} to {end} ps, {cycles} cycles; {args.block} copy {chosen} ({engines[chosen]}) dumped, "
          f"{symbols[chosen]} symbols; {vcd.stat().st_size >> 20} MB")
    return 0


if __name__ == "__main__":
    sys.exit(main())
