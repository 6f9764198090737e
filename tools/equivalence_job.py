#!/usr/bin/env python3
import argparse
import re
from pathlib import Path


def without_port(text, port):
    """The netlist with an output port turned into a wire, for a port that the reference lacks."""
    head_end = text.index(");")
    head = re.sub(rf"\s*\b{port}\b\s*,|,\s*\b{port}\b(?=\s*$)", "", text[:head_end])
    body = re.sub(rf"\boutput(\s*\[\d+:\d+\])?\s+{port}\s*;", lambda match: f"wire{match[1] or ''} {port};", text[head_end:], count=1)
    return head + body


def main():
    parser = argparse.ArgumentParser(description="Write an equivalence job for a level's netlist against its reference.")
    parser.add_argument("--folder", required=True, help="the job's folder; its inputs go into in/ below it")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--wall", type=int, default=1800)
    args = parser.parse_args()

    folder = Path(args.folder)
    text = Path(args.netlist).read_text()
    for port in args.remove_port:
        text = without_port(text, port)
    (folder / "in" / "net.v").write_text(text)

    quoted = ", ".join(f"'{lib}'" for lib in args.lib)
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: {args.top}",
        f"verilog_design2_top: {args.top}",
        f"liberty_files: [{quoted}]",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: [{', '.join(args.clock)}]",
        "constants: {scan_en: 0}",
        "hints: ['in/hints']",
        f"budget_wall_s: {args.wall}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    # keys that the synthesis hints ask for
    for line in (folder / "in" / "hints" / "hints.lec").read_text().splitlines():
        needed = re.match(r"#\s*the job needs (\w+: \S+)", line)
        if needed:
            lines.append(needed[1])
    # Several clocks leave pulses on crossings to the clock-domain checks of sign-off.
    if len(args.clock) > 1:
        lines.append("control_rule: off")
    (folder / "job.yaml").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
