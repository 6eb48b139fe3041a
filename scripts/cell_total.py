#!/usr/bin/env python3
# ==============================================================================
# cell_total.py : placed cells of the clusters and the top
# ==============================================================================
"""Add up the cells of every cluster and of the top, and compare the total.

Each level is read from its DEF (placed cells of the kit, taps, fillers and
decaps left out) or from the synthesis report cells.txt (its cells line).
Exit status 0 when the total lies within the margin of the expected total,
1 when it does not, or when a file, section or figure is missing.
"""

import argparse
import re
import sys

CELL = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class ReadError(Exception):
    pass


def cells_in_def(text, path):
    match = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if not match:
        raise ReadError(f"{path} has no COMPONENTS section")
    components = re.findall(r"^\s*-\s+(\S+)\s+(\S+)([^;]*);", match.group(2), re.M | re.S)
    if len(components) != int(match.group(1)):
        raise ReadError(f"{path}: COMPONENTS declares {match.group(1)}, {len(components)} read")

    placed = 0
    unplaced = []
    for name, master, rest in components:
        cell = CELL.match(master)
        if not cell or PHYSICAL.match(cell.group(1)):
            continue
        if re.search(r"\+\s*(PLACED|FIXED|COVER)\b", rest):
            placed += 1
        else:
            unplaced.append(name)
    if unplaced:
        raise ReadError(f"{path}: {len(unplaced)} cells not placed, {unplaced[0]} first")
    return placed


def cells_in_report(text, path):
    match = re.search(r"^cells\s+(\d+)\s*$", text, re.M)
    if not match:
        raise ReadError(f"{path} has no cells line")
    return int(match.group(1))


def count(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise ReadError(f"cannot read {path}: {error.strerror}")
    if path.endswith(".def"):
        return cells_in_def(text, path)
    return cells_in_report(text, path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--total", type=int, required=True, help="expected total")
    parser.add_argument("--margin-pct", type=float, required=True)
    parser.add_argument("--clusters", type=int, required=True)
    parser.add_argument("--cluster", required=True, help="cluster DEF or cells.txt")
    parser.add_argument("--top", required=True, help="top DEF or cells.txt")
    args = parser.parse_args()

    try:
        cluster = count(args.cluster)
        top = count(args.top)
    except ReadError as error:
        print(f"cell total: FAIL, {error}")
        return 1

    total = args.clusters * cluster + top
    low = args.total * (1.0 - args.margin_pct / 100.0)
    high = args.total * (1.0 + args.margin_pct / 100.0)
    print(f"cluster  {cluster:8d}  x {args.clusters}  {args.cluster}")
    print(f"top      {top:8d}       {args.top}")
    print(f"FIGURE placed_cells {total}")
    deviation = 100.0 * (total - args.total) / args.total
    if not low <= total <= high:
        print(f"cell total: FAIL, {total} is {deviation:+.1f}% from {args.total}, "
              f"outside {args.margin_pct}%")
        return 1
    print(f"cell total: pass, {total} is {deviation:+.1f}% from {args.total}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
