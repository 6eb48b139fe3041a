#!/usr/bin/env python3
# ==============================================================================
# slvt_share.py : share of SLVT cells at each level
# ==============================================================================
"""Count the kit's cells of each threshold flavor in a DEF or a netlist.

Each argument LEVEL=FILE names a level's DEF (.def) or Verilog netlist (.v).
Cells without logic (taps, fillers, decaps) are left out, and so are macros
and hardened blocks. Exit status 0 when the SLVT share of every level is
within the limit, 1 when one is over or a file cannot be read.
"""

import argparse
import collections
import re
import sys

CELL = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVORS = {"R": "rvt", "L": "lvt", "SL": "slvt", "SRAM": "sram"}


class ReadError(Exception):
    pass


def masters_in_def(text, path):
    match = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if not match:
        raise ReadError(f"{path} has no COMPONENTS section")
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", match.group(2), re.M)
    if len(masters) != int(match.group(1)):
        raise ReadError(f"{path}: COMPONENTS declares {match.group(1)}, {len(masters)} read")
    return masters


def masters_in_netlist(text, path):
    modules = re.findall(r"^\s*module\s", text, re.M)
    if len(modules) != 1:
        raise ReadError(f"{path} holds {len(modules)} modules, not one flat level")
    masters = re.findall(r"^\s*([A-Za-z]\w*)\s+\\?\S+\s*\(", text, re.M)
    return [master for master in masters if master not in ("module", "input", "output", "wire")]


def count(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise ReadError(f"cannot read {path}: {error.strerror}")
    if path.endswith(".def"):
        masters = masters_in_def(text, path)
    elif path.endswith(".v"):
        masters = masters_in_netlist(text, path)
    else:
        raise ReadError(f"{path} is neither a DEF nor a netlist")

    flavors = collections.Counter()
    for master in masters:
        match = CELL.match(master)
        if match and not PHYSICAL.match(match.group(1)):
            flavors[FLAVORS[match.group(2)]] += 1
    if not flavors:
        raise ReadError(f"{path} holds no cell of the kit")
    return flavors


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--limit-pct", type=float, required=True)
    parser.add_argument("levels", nargs="+", help="LEVEL=FILE")
    args = parser.parse_args()

    failures = 0
    print(f"{'level':8} {'cells':>8} {'lvt':>7} {'rvt':>7} {'slvt':>7} {'slvt %':>7}  result")
    for item in args.levels:
        level, _, path = item.partition("=")
        try:
            flavors = count(path)
        except ReadError as error:
            print(f"{level:8} FAIL: {error}")
            failures += 1
            continue
        total = sum(flavors.values())
        share = 100.0 * flavors["slvt"] / total
        over = share > args.limit_pct
        print(f"{level:8} {total:8d} {flavors['lvt']:7d} {flavors['rvt']:7d} {flavors['slvt']:7d} "
              f"{share:7.2f}  {'FAIL' if over else 'pass'}")
        print(f"FIGURE slvt_share_pct_{level} {share:.2f}")
        if over:
            print(f"{level} SLVT share {share:.2f}% over {args.limit_pct}%")
            failures += 1

    print("slvt share: pass" if failures == 0 else f"slvt share: FAIL ({failures})")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
