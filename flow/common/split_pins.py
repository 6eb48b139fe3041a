#!/usr/bin/env python3
# ==============================================================================
# split_pins.py : supply pin straps of an abstract cut into segments
# ==============================================================================
"""Rewrite a block abstract with its supply pin straps cut into segments.

The top's drop analysis draws a block's current at the middle of each of its
supply pin shapes. A strap given as one shape across the block then takes its
whole share of current at one point, where the block's cells draw it all
along the strap. Each strap is cut into abutting segments of at most the
given length, which cover exactly the same metal. Signal pins, obstructions
and every other line are kept as they are. The script fails on a LEF whose
supply pin has no shape, and on a shape it cannot read.
"""

import argparse
import math
import re
import sys

RECT = re.compile(r"^(\s*)RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;\s*$")


def split(x0, y0, x1, y1, length):
    """Segments of one rectangle along its longer side."""
    horizontal = (x1 - x0) >= (y1 - y0)
    low, high = (x0, x1) if horizontal else (y0, y1)
    count = max(1, math.ceil((high - low) / length - 1e-9))
    step = (high - low) / count
    edges = [round(low + index * step, 4) for index in range(count)] + [high]
    for start, end in zip(edges, edges[1:]):
        yield (start, y0, end, y1) if horizontal else (x0, start, x1, end)


def rewrite(lines, nets, length, source):
    out = []
    pin = None
    use_supply = False
    shapes = {}
    for number, line in enumerate(lines, 1):
        words = line.split()
        if words[:1] == ["PIN"] and len(words) == 2:
            pin = words[1]
            use_supply = pin in nets
            shapes.setdefault(pin, 0) if use_supply else None
        elif words[:1] == ["END"] and pin is not None and words[1:2] == [pin]:
            pin = None
            use_supply = False
        if use_supply and "RECT" in words:
            match = RECT.match(line)
            if not match:
                raise SystemExit(f"{source}:{number}: cannot read '{line.strip()}'")
            indent = match.group(1)
            x0, y0, x1, y1 = (float(value) for value in match.groups()[1:])
            for box in split(x0, y0, x1, y1, length):
                out.append(f"{indent}RECT {box[0]:.4f} {box[1]:.4f} {box[2]:.4f} {box[3]:.4f} ;\n")
                shapes[pin] += 1
            continue
        out.append(line)
    missing = [net for net in nets if not shapes.get(net)]
    if missing:
        raise SystemExit(f"{source}: supply pins without a shape: {', '.join(missing)}")
    return out, shapes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--length", type=float, required=True, help="longest segment, um")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    try:
        lines = open(args.lef).readlines()
    except OSError as error:
        sys.exit(f"split_pins: cannot read {args.lef}: {error.strerror}")
    out, shapes = rewrite(lines, args.nets, args.length, args.lef)
    with open(args.output, "w") as target:
        target.writelines(out)
    print("split_pins: " + ", ".join(f"{net} {count} shapes" for net, count in shapes.items()))


if __name__ == "__main__":
    main()
