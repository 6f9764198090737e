#!/usr/bin/env python3
import argparse
import gzip
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

import numpy


class CheckError(Exception):
    pass


def read_text(path):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"missing file {path}")
    if path.suffix == ".gz":
        with gzip.open(path, "rt", errors="replace") as stream:
            return stream.read()
    return path.read_text(errors="replace")


def plain(name):
    return name.replace("\\", "").strip()


# Liberty gates and outputs

def read_liberty(paths):
    gates = {}
    outputs = {}
    for path in paths:
        cell = pin = None
        for line in read_text(path).splitlines():
            found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if found:
                cell, pin = found.group(1), None
                outputs.setdefault(cell, set())
                continue
            if cell is None:
                continue
            if "clock_gating_integrated_cell" in line:
                gates.setdefault(cell, {})
            found = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if found:
                pin = found.group(1)
                continue
            found = re.match(r"\s*direction\s*:\s*(\w+)", line)
            if found and pin and found.group(1) == "output":
                outputs[cell].add(pin)
            found = re.match(r"\s*(clock_gate_\w+_pin)\s*:\s*true", line)
            if found and pin and cell in gates:
                gates[cell][found.group(1)] = pin
    if not outputs:
        raise CheckError("the Liberty files hold no cell")
    for cell, pins in gates.items():
        wanted = {"clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_out_pin"}
        if not wanted <= set(pins):
            raise CheckError(f"clock gate {cell} lacks one of {sorted(wanted)} in its Liberty")
    return gates, outputs


# clock gates get latch models here, because the generated cell models leave out Liberty state tables
def gate_models(gates):
    text = []
    for cell, pins in sorted(gates.items()):
        clock = pins["clock_gate_clock_pin"]
        enable = pins["clock_gate_enable_pin"]
        test = pins.get("clock_gate_test_pin")
        out = pins["clock_gate_out_pin"]
        ports = [clock, enable] + ([test] if test else [])
        either = f"{enable} | {test}" if test else enable
        text += [
            f"module {cell} ({', '.join(f'input {port}' for port in ports)}, output {out});",
            "  reg open;",
            "  always_latch begin",
            f"    if (!{clock}) open = {either};",
            "  end",
            f"  assign {out} = {clock} & open;",
            "endmodule",
            "",
        ]
    return "\n".join(text)


# netlists

def read_netlist(path):
    """{module: (ports {name: (direction, width)}, instances {name: master})}"""
    modules = {}
    module = None
    statement = ""
    for line in read_text(path).splitlines():
        line = re.sub(r"//.*", "", line)
        if not line.strip():
            continue
        statement += " " + line.strip()
        if not line.rstrip().endswith(";") and not re.match(r"\s*endmodule", line):
            continue
        words, statement = statement.strip(), ""
        found = re.match(r"module\s+(\S+)\s*\(", words)
        if found:
            module = found.group(1)
            modules[module] = ({}, {})
            continue
        if module is None:
            continue
        if words.startswith("endmodule"):
            module = None
            continue
        found = re.match(r"(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(.+);", words)
        if found:
            width = abs(int(found.group(2)) - int(found.group(3))) + 1 if found.group(2) else 1
            for name in found.group(4).split(","):
                modules[module][0][plain(name)] = (found.group(1), width)
            continue
        found = re.match(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", words)
        if found and found.group(1) not in ("wire", "assign", "reg", "supply0", "supply1"):
            modules[module][1][plain(found.group(2))] = found.group(1)
    if not modules:
        raise CheckError(f"{path} holds no module")
    return modules


# chain reports

def read_chains(path):
    chains = {}
    current = None
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not line.strip():
            continue
        found = re.match(r"chain (\d+) clock (\S+) length (\d+) (\S+) to (\S+)$", line)
        if found:
            current = int(found.group(1))
            chains[current] = {"clock": found.group(2), "length": int(found.group(3)), "flops": []}
            continue
        if line.startswith("  ") and current is not None:
            chains[current]["flops"].append(plain(line))
            continue
        raise CheckError(f"{path}:{number}: line not understood: {line.strip()[:80]}")
    if not chains:
        raise CheckError(f"{path} lists no chain")
    for bit, chain in chains.items():
        if chain["length"] != len(chain["flops"]):
            raise CheckError(f"{path}: chain {bit} states {chain['length']} flops and lists {len(chain['flops'])}")
    return chains


def inversions(chain, instances, outputs, where):
    count = 0
    for flop in chain["flops"]:
        master = instances.get(flop)
        if master is None:
            raise CheckError(f"{where}: the chain's flop {flop} is not in the netlist")
        pins = outputs.get(master)
        if not pins:
            raise CheckError(f"{where}: {flop} is a {master}, which the Liberty files lack")
        if "QN" in pins and "Q" not in pins:
            count += 1
    return count


def expected_chains(args, netlists, outputs):
    top_ports, top_instances = netlists[args.top]
    own = read_chains(args.chains)
    expected = {}
    for bit, chain in own.items():
        flips = inversions(chain, top_instances, outputs, args.chains)
        expected[bit] = (chain["length"], flips % 2, f"{args.top} chain {bit} on {chain['clock']}")
    if args.block_chains:
        block = args.block
        if block not in netlists:
            raise CheckError(f"no module {block} in the netlists")
        block_instances = netlists[block][1]
        inner = read_chains(args.block_chains)
        copies = sorted(name for name, master in top_instances.items() if master == block)
        width = top_ports.get("scan_in", ("input", 0))[1]
        if width != len(own) + len(copies) * len(inner):
            raise CheckError(f"scan_in has {width} bits, but {len(own)} own chains and {len(copies)} copies of "
                             f"{block} with {len(inner)} chains each are found")
        # block chains take the low bits, one group per copy
        for bit in range(len(copies) * len(inner)):
            if bit in own:
                raise CheckError(f"chain {bit} is one of {block}'s, but {args.chains} lists it too")
            chain = inner[bit % len(inner)]
            flips = inversions(chain, block_instances, outputs, args.block_chains)
            expected[bit] = (chain["length"], flips % 2, f"{block} chain {bit % len(inner)} in copy {bit // len(inner)}")
    width = top_ports.get("scan_in", ("input", 0))[1]
    if sorted(expected) != list(range(width)):
        raise CheckError(f"the reports cover chains {sorted(expected)}, but scan_in has {width} bits")
    return expected


# testbench

def write_bench(folder, top, ports, chains, cycles):
    connections = [".scan_en(scan_en)", ".scan_in(scan_in)", ".scan_out(scan_out)"]
    clocks = [name for name in ("clk", "ring_clk") if name in ports]
    if "clk" not in clocks:
        raise CheckError(f"{top} has no clk port")
    connections += [f".{name}(clk)" for name in clocks]
    connections += [f".{name}(1'b1)" for name in ("rst_n", "ring_rst_n") if name in ports]
    text = f"""module scan_shift_tb;
  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic [{chains - 1}:0] scan_in = '0;
  wire [{chains - 1}:0] scan_out;
  logic [{chains - 1}:0] pattern [{cycles}];
  int stream;

  {top} dut ({", ".join(connections)});

  initial begin
    $readmemb("pattern.txt", pattern);
    stream = $fopen("scan_out.txt", "w");
    for (int cycle = 0; cycle < {cycles}; cycle++) begin
      scan_in = pattern[cycle];
      #4;
      $fdisplay(stream, "%b", scan_out);
      #1 clk = 1'b1;
      #5 clk = 1'b0;
    end
    $fclose(stream);
    $display("SHIFTED {cycles}");
    $finish;
  end
endmodule
"""
    (folder / "scan_shift_tb.sv").write_text(text)


def cell_models(args, folder):
    script = "".join(f"read_liberty -ignore_miss_func {path}; " for path in args.liberty)
    script += f"write_verilog -noattr {folder / 'cells.v'}"
    run([args.yosys, "-q", "-p", script], folder, "cells.log", args.timeout)


def run(command, folder, log, timeout):
    with open(folder / log, "w") as stream:
        try:
            result = subprocess.run(command, cwd=folder, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{Path(command[0]).name} ran past {timeout} s (see {folder / log})") from None
        except FileNotFoundError:
            raise CheckError(f"no {command[0]}") from None
    if result.returncode:
        tail = (folder / log).read_text(errors="replace").strip().splitlines()[-5:]
        raise CheckError(f"{Path(command[0]).name} exited {result.returncode}: {' | '.join(tail)}")


# output streams against inputs

def judge(pattern, stream, expected, margin):
    results = []
    for bit, (length, flips, what) in sorted(expected.items()):
        sent = pattern[:, bit]
        seen = stream[:, bit]
        cycles = len(sent)
        start = length
        wrong = numpy.nonzero(seen[start:] != (sent[:cycles - start] ^ flips))[0]
        if not len(wrong):
            results.append((bit, True, f"{length} flops, {'inverting' if flips else 'not inverting'}, "
                                       f"{cycles - start} bits checked ({what})"))
            continue
        found = None
        for delay in range(1, cycles - margin):
            for polarity in (0, 1):
                if numpy.array_equal(seen[delay:], sent[:cycles - delay] ^ polarity):
                    found = (delay, polarity)
                    break
            if found:
                break
        first = start + int(wrong[0])
        detail = f"expected {length} flops {'inverting' if flips else 'not inverting'} ({what}); " \
                 f"{len(wrong)} wrong bits of {cycles - start}, the first at cycle {first}"
        if found:
            detail += f"; the stream matches {found[0]} flops {'inverting' if found[1] else 'not inverting'}"
        else:
            detail += "; no length matches the stream"
        results.append((bit, False, detail))
    return results


def main():
    parser = argparse.ArgumentParser(description="Shift a random stream through every scan chain of a routed netlist.")
    parser.add_argument("--name", required=True, help="name of the check, for its key in the pending list")
    parser.add_argument("--top", required=True, help="module that holds the scan ports")
    parser.add_argument("--netlist", action="append", default=[], required=True)
    parser.add_argument("--chains", required=True, help="the flow's chain report of the top module")
    parser.add_argument("--block", help="hardened block whose chains the top passes through")
    parser.add_argument("--block-chains", help="the flow's chain report of the block")
    parser.add_argument("--liberty", action="append", default=[], required=True, help="cell Liberty files")
    parser.add_argument("--model", action="append", default=[], help="simulation models of macros")
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--pending")
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("--verilator", default="verilator")
    args = parser.parse_args()

    started = time.time()
    folder = Path(args.work).resolve()
    key = f"scan_shift_{args.name}"
    report = []
    try:
        if bool(args.block) != bool(args.block_chains):
            raise CheckError("--block and --block-chains go together")
        if folder.exists():
            shutil.rmtree(folder)
        folder.mkdir(parents=True)
        netlists = {}
        for path in args.netlist:
            netlists.update(read_netlist(path))
        if args.top not in netlists:
            raise CheckError(f"no module {args.top} in the netlists")
        for path in args.model:
            if not Path(path).is_file():
                raise CheckError(f"missing file {path}")
        gates, outputs = read_liberty(args.liberty)
        expected = expected_chains(args, netlists, outputs)
        ports = netlists[args.top][0]
        chains = len(expected)
        longest = max(length for length, _, _ in expected.values())
        margin = 64
        cycles = 2 * longest + margin

        # random stream per chain, over twice the longest chain
        generator = random.Random(args.seed)
        pattern = numpy.array([[generator.getrandbits(1) for _ in range(chains)] for _ in range(cycles)],
                              dtype=numpy.uint8)
        with open(folder / "pattern.txt", "w") as stream:
            for row in pattern:
                stream.write("".join(str(b) for b in row[::-1]) + "\n")

        write_bench(folder, args.top, ports, chains, cycles)
        (folder / "gates.v").write_text(gate_models(gates))
        cell_models(args, folder)
        sources = [str(Path(path).resolve()) for path in args.model + args.netlist]
        sources += ["cells.v", "gates.v", "scan_shift_tb.sv"]
        run([args.verilator, "--binary", "--timing", "--timescale", "1ns/1ps", "-j", str(args.jobs),
             "--build-jobs", str(args.jobs), "--top-module", "scan_shift_tb", "-Wno-fatal", "-Wno-lint",
             "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT", "--x-assign", "unique",
             "--x-initial", "unique", "--Mdir", "obj", "-o", "scan_shift", *sources],
            folder, "build.log", args.timeout)
        run([str(folder / "obj" / "scan_shift"), f"+verilator+seed+{args.seed}", "+verilator+rand+reset+2"],
            folder, "run.log", args.timeout)
        if f"SHIFTED {cycles}" not in (folder / "run.log").read_text(errors="replace"):
            raise CheckError("the simulation ended before the last cycle")

        rows = []
        for number, line in enumerate((folder / "scan_out.txt").read_text().splitlines(), 1):
            if not re.fullmatch(rf"[01]{{{chains}}}", line):
                raise CheckError(f"scan_out.txt:{number}: line not understood: {line[:80]}")
            rows.append([int(b) for b in line[::-1]])
        if len(rows) != cycles:
            raise CheckError(f"scan_out.txt has {len(rows)} cycles of {cycles}")
        results = judge(pattern, numpy.array(rows, dtype=numpy.uint8), expected, margin)
        failed = [bit for bit, ok, _ in results if not ok]
        report += [f"{'PASS' if ok else 'FAIL'} chain {bit}: {detail}" for bit, ok, detail in results]
        lengths = sorted({expected[bit][0] for bit in expected})
        ok = not failed
        detail = f"{chains} chains of {', '.join(map(str, lengths))} flops shifted {cycles} cycles" + \
                 (f"; chains {', '.join(map(str, failed))} wrong" if failed else "; every bit right")
    except CheckError as error:
        ok, detail = False, f"cannot run: {error}"

    pending = read_pending(args.pending)
    seconds = time.time() - started
    if key in pending and not ok:
        verdict, status = f"OPEN {key}: {detail}; listed: {pending[key]}", 0
    elif key in pending:
        verdict, status = f"FAIL {key}: {detail}; the pending row covers nothing and must be removed", 1
    else:
        verdict, status = f"{'PASS' if ok else 'FAIL'} {key}: {detail}", 0 if ok else 1
    report += [verdict, f"{seconds:.0f} s"]
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "report.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report))
    return status


def read_pending(path):
    pending = {}
    if path and Path(path).is_file():
        for line in Path(path).read_text().splitlines():
            words = line.split(None, 1)
            if words and not words[0].startswith("#"):
                pending[words[0]] = words[1].strip() if len(words) > 1 else ""
    return pending


if __name__ == "__main__":
    sys.exit(main())
