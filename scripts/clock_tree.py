#!/usr/bin/env python3
# ==============================================================================
# clock_tree.py : clock skew and insertion delay of each level
# ==============================================================================
"""Hold the clock trees of each level to the skew and insertion delay limits.

Each argument LEVEL=REPORT names the layout flow's clock report, which lists
the late arrival at the slow corner of every sink of every clock: flops,
latches, macros and hardened blocks. Skew and insertion delay are taken over
the registers (flops and latches). A hardened block's sinks are replaced by
its own registers, each at the block pin's arrival plus its arrival inside the
block, from the block's report (--block MASTER=REPORT). Macro clock pins are
listed apart and not held to the skew limit. Exit status 0 when every clock
passes, 1 when any fails or a report cannot be read.
"""

import argparse
import re
import sys

UNITS = {"fs": 1e-3, "ps": 1.0, "ns": 1e3}
SINK = re.compile(r"sink\s+(\S+)\s+(flop|latch|macro|block:\S+)\s+(-?\d+(?:\.\d+)?)\s+(\S+)")
UNIT_LINE = re.compile(r"(time|capacitance|resistance|voltage|current|power|distance) 1\S+")


class ReportError(Exception):
    pass


def read_report(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error.strerror}")

    scale = None
    clocks = {}
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if not text:
            continue
        match = re.fullmatch(r"time 1(fs|ps|ns)", text)
        if match:
            scale = UNITS[match.group(1)]
            continue
        if UNIT_LINE.fullmatch(text):
            continue
        match = SINK.fullmatch(text)
        if not match:
            raise ReportError(f"{path}:{number}: cannot read '{text}'")
        if scale is None:
            raise ReportError(f"{path}:{number}: sink before the time unit")
        clock, kind, arrival, pin = match.groups()
        clocks.setdefault(clock, []).append((kind, float(arrival) * scale, pin))

    if scale is None:
        raise ReportError(f"{path}: no time unit (report_units) in the report")
    if not clocks:
        raise ReportError(f"{path}: no clock sink")
    return clocks


def registers(sinks, blocks, path):
    """Register arrivals of one clock, with the blocks' registers expanded."""
    arrivals = [arrival for kind, arrival, _ in sinks if kind in ("flop", "latch")]
    for kind, arrival, pin in sinks:
        if not kind.startswith("block:"):
            continue
        master = kind.split(":", 1)[1]
        if master not in blocks:
            raise ReportError(f"{path}: {pin} is a {master}, and no --block report was given for it")
        inner = blocks[master]
        if len(inner) != 1:
            raise ReportError(f"{master} report has {len(inner)} clocks, one expected")
        inner_sinks = next(iter(inner.values()))
        inner_arrivals = [a for k, a, _ in inner_sinks if k in ("flop", "latch")]
        if not inner_arrivals:
            raise ReportError(f"{master} report lists no register")
        arrivals += [arrival + min(inner_arrivals), arrival + max(inner_arrivals)]
    return arrivals


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--skew-pct", type=float, required=True, help="skew limit, share of the period")
    parser.add_argument("--insertion-ps", type=float, required=True)
    parser.add_argument("--clock", action="append", required=True, help="NAME=PERIOD_NS")
    parser.add_argument("--block", action="append", default=[], help="MASTER=REPORT of a hardened block")
    parser.add_argument("reports", nargs="+", help="LEVEL=REPORT")
    args = parser.parse_args()

    periods = {}
    for item in args.clock:
        name, _, period = item.partition("=")
        periods[name] = float(period)

    failures = 0
    blocks = {}
    for item in args.block:
        master, _, path = item.partition("=")
        try:
            blocks[master] = read_report(path)
        except ReportError as error:
            print(f"block {master} FAIL: {error}")
            failures += 1

    print(f"{'level':8} {'clock':9} {'registers':>9} {'skew ps':>8} {'limit':>7} "
          f"{'insertion ps':>13} {'limit':>7}  {'macros ps':>15}  result")
    for item in args.reports:
        level, _, path = item.partition("=")
        try:
            clocks = read_report(path)
            rows = []
            for name, sinks in sorted(clocks.items()):
                rows.append((name, sinks, registers(sinks, blocks, path)))
        except ReportError as error:
            print(f"{level:8} FAIL: {error}")
            failures += 1
            continue
        for name, sinks, arrivals in rows:
            if name not in periods:
                print(f"{level:8} {name:9} FAIL: no period given for this clock")
                failures += 1
                continue
            if not arrivals:
                print(f"{level:8} {name:9} FAIL: no register on this clock")
                failures += 1
                continue
            skew = max(arrivals) - min(arrivals)
            insertion = max(arrivals)
            macros = [a for k, a, _ in sinks if k == "macro"]
            macro_text = f"{min(macros):.1f} to {max(macros):.1f}" if macros else "none"
            skew_limit = periods[name] * 1e3 * args.skew_pct / 100.0
            problems = []
            if skew > skew_limit:
                problems.append("skew")
            if insertion > args.insertion_ps:
                problems.append("insertion")
            verdict = "pass" if not problems else "FAIL"
            print(f"{level:8} {name:9} {len(arrivals):9d} {skew:8.1f} {skew_limit:7.1f} "
                  f"{insertion:13.1f} {args.insertion_ps:7.1f}  {macro_text:>15}  {verdict}")
            for problem in problems:
                print(f"{level} {name} {problem} over its limit")
            failures += bool(problems)

    print("clock tree: pass" if failures == 0 else f"clock tree: FAIL ({failures})")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
