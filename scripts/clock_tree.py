#!/usr/bin/env python3
# ==============================================================================
# clock_tree.py : clock skew and insertion delay of each level
# ==============================================================================
"""Hold the clock trees of each level to the skew and insertion delay limits.

Each argument LEVEL=REPORT names the layout flow's clock report, which holds
the text of report_units, then report_clock_skew -setup, report_clock_skew
-hold and report_clock_latency for every clock of the level. Exit status 0
when every clock passes, 1 when any fails or a report cannot be read.
"""

import argparse
import re
import sys

UNITS = {"fs": 1e-3, "ps": 1.0, "ns": 1e3}
NUMBER = r"(-?\d+(?:\.\d+)?)"


class ReportError(Exception):
    pass


def read_report(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error.strerror}")

    scale = None
    clocks = {}
    clock = None
    for number, line in enumerate(lines, 1):
        text = line.strip()
        match = re.fullmatch(r"time 1(fs|ps|ns)", text)
        if match:
            scale = UNITS[match.group(1)]
            continue
        match = re.fullmatch(r"Clock (\S+)", text)
        if match:
            clock = clocks.setdefault(match.group(1), {"setup": None, "hold": None, "latency": []})
            continue
        if clock is None:
            continue
        match = re.fullmatch(NUMBER + r" (setup|hold) skew", text)
        if match:
            clock[match.group(2)] = float(match.group(1))
            continue
        match = re.fullmatch(NUMBER + r"\s+" + NUMBER + r" latency", text)
        if match:
            clock["latency"].append(float(match.group(2)))
            continue
        if re.search(r"\b(setup skew|hold skew|latency)$", text) and "network latency" not in text \
                and "source latency" not in text and "target latency" not in text:
            raise ReportError(f"{path}:{number}: cannot read '{text}'")

    if scale is None:
        raise ReportError(f"{path}: no time unit (report_units) in the report")
    if not clocks:
        raise ReportError(f"{path}: no clock section")
    for name, clock in clocks.items():
        missing = [part for part in ("setup", "hold") if clock[part] is None]
        if not clock["latency"]:
            missing.append("latency")
        if missing:
            raise ReportError(f"{path}: clock {name} has no {' or '.join(missing)} figure")
        clock["skew_ps"] = max(abs(clock["setup"]), abs(clock["hold"])) * scale
        clock["insertion_ps"] = max(clock["latency"]) * scale
    return clocks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--skew-pct", type=float, required=True, help="skew limit, share of the period")
    parser.add_argument("--insertion-ps", type=float, required=True)
    parser.add_argument("--clock", action="append", required=True, help="NAME=PERIOD_NS")
    parser.add_argument("reports", nargs="+", help="LEVEL=REPORT")
    args = parser.parse_args()

    periods = {}
    for item in args.clock:
        name, _, period = item.partition("=")
        periods[name] = float(period)

    failures = 0
    print(f"{'level':8} {'clock':9} {'skew ps':>9} {'limit':>7} {'insertion ps':>13} {'limit':>7}  result")
    for item in args.reports:
        level, _, path = item.partition("=")
        try:
            clocks = read_report(path)
        except ReportError as error:
            print(f"{level:8} FAIL: {error}")
            failures += 1
            continue
        for name, clock in sorted(clocks.items()):
            if name not in periods:
                print(f"{level:8} {name:9} FAIL: no period given for this clock")
                failures += 1
                continue
            skew_limit = periods[name] * 1e3 * args.skew_pct / 100.0
            problems = []
            if clock["skew_ps"] > skew_limit:
                problems.append("skew")
            if clock["insertion_ps"] > args.insertion_ps:
                problems.append("insertion")
            verdict = "pass" if not problems else "FAIL"
            print(f"{level:8} {name:9} {clock['skew_ps']:9.1f} {skew_limit:7.1f} "
                  f"{clock['insertion_ps']:13.1f} {args.insertion_ps:7.1f}  {verdict}")
            for problem in problems:
                print(f"{level} {name} {problem} over its limit")
            failures += bool(problems)

    print("clock tree: pass" if failures == 0 else f"clock tree: FAIL ({failures})")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
