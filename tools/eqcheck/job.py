#!/usr/bin/env python3
# ============================================================================
# job.py : prepares an equivalence job, netlist against RTL
# ============================================================================
"""Writes WORK/job.yaml and WORK/in/ (netlist copy, hints) for eqcheck.

The reference (WORK/in/ref.v and its .boxes) is written beforehand by the
synthesis tool's ref command. WORK must be a real folder, not behind a link.
"""

import argparse
import os
import re
import shutil
import sys


def drop_ports(text, top, ports):
    """Turns output ports of the top module into plain wires."""
    header = re.compile(r"(module\s+%s\s*\()(.*?)(\);)" % re.escape(top), re.S)
    found = header.search(text)
    if not found:
        sys.exit(f"job.py: module {top} not found in the netlist")
    names = [name.strip() for name in found.group(2).split(",")]
    kept = [name for name in names if name not in ports]
    missing = set(ports) - set(names)
    if missing:
        sys.exit(f"job.py: ports {sorted(missing)} not in module {top}")
    text = text[:found.start(2)] + ", ".join(kept) + text[found.end(2):]
    body_end = text.find("endmodule", found.end())
    body = text[found.end():body_end]
    for port in ports:
        body, count = re.subn(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)%s\s*;" % re.escape(port),
                              r"\1wire\2%s;" % port, body, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"job.py: no output declaration for {port}")
    return text[:found.end()] + body + text[body_end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--const", action="append", default=[], help="NAME=0|1")
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--hints", default="")
    parser.add_argument("--wall", type=int, default=2400)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    work = os.path.abspath(args.work)
    if os.path.realpath(work) != work:
        sys.exit(f"job.py: {work} lies behind a link; give its real path")
    inputs = os.path.join(work, "in")
    if not os.path.isfile(os.path.join(inputs, "ref.v")):
        sys.exit("job.py: write in/ref.v first")

    with open(args.netlist) as source:
        netlist = source.read()
    if args.remove_port:
        netlist = drop_ports(netlist, args.top, args.remove_port)
    with open(os.path.join(inputs, "net.v"), "w") as target:
        target.write(netlist)

    hints = []
    if args.hints:
        if not os.path.isdir(args.hints):
            sys.exit(f"job.py: hints folder {args.hints} missing")
        shutil.rmtree(os.path.join(inputs, "stages"), ignore_errors=True)
        shutil.copytree(args.hints, os.path.join(inputs, "stages"), symlinks=False)
        hints = ["in/stages"]

    libraries = []
    for library in args.lib:
        if not os.path.isfile(library):
            sys.exit(f"job.py: library {library} missing")
        libraries.append(os.path.realpath(library))

    constants = {}
    for item in args.const:
        name, value = item.split("=")
        constants[name] = int(value)

    def listing(items):
        return "[" + ", ".join("'%s'" % item for item in items) + "]"

    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {listing(libraries)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {listing(args.clock)}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
        f"budget_wall_s: {args.wall}",
        f"threads: {args.threads}",
    ]
    if constants:
        lines.append("constants: {" + ", ".join(f"{k}: {v}" for k, v in constants.items()) + "}")
    if hints:
        lines.append(f"hints: {listing(hints)}")
    if len(args.clock) > 1:
        lines.append("control_rule: off")
    with open(os.path.join(work, "job.yaml"), "w") as job:
        job.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
