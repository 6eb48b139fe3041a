#!/usr/bin/env python3
# ==============================================================================
# ir_total.py : static IR drop summed over the levels
# ==============================================================================
"""Add the static IR drop of every level and hold the sum to its limit.

Each argument LEVEL=REPORT names a sign-off report (report.json) whose figure
ir_drop_pct is the level's drop at peak power. A rail sees the drops of the
top and of the partition beneath it in series. Exit status 0 when the sum is
within the limit, 1 when it is over or a report or figure is missing.
"""

import argparse
import json
import sys


class ReportError(Exception):
    pass


def read_drop(path):
    try:
        with open(path) as source:
            report = json.load(source)
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error.strerror}")
    except json.JSONDecodeError as error:
        raise ReportError(f"{path} is not JSON: {error}")

    figure = report.get("figures", {}).get("ir_drop_pct")
    if figure is None:
        figure = report.get("checks", {}).get("ir", {}).get("figures", {}).get("ir_drop_pct")
    if figure is None:
        raise ReportError(f"{path} has no figure ir_drop_pct (ir not run)")
    return float(figure)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--limit-pct", type=float, required=True)
    parser.add_argument("reports", nargs="+", help="LEVEL=REPORT")
    args = parser.parse_args()

    total = 0.0
    failures = 0
    for item in args.reports:
        level, _, path = item.partition("=")
        try:
            drop = read_drop(path)
        except ReportError as error:
            print(f"{level:8} FAIL: {error}")
            failures += 1
            continue
        total += drop
        print(f"{level:8} ir_drop_pct {drop:6.3f}")

    if failures:
        print(f"ir total: FAIL ({failures} reports unread)")
        return 1
    print(f"FIGURE ir_total_pct {total:.3f}")
    if total > args.limit_pct:
        print(f"ir total: FAIL, {total:.3f}% over {args.limit_pct}%")
        return 1
    print(f"ir total: pass, {total:.3f}% within {args.limit_pct}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
