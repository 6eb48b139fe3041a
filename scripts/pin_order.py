#!/usr/bin/env python3
# ==============================================================================
# pin_order.py : pin order of a level from its DEF
# ==============================================================================
"""Write the signal pins of a DEF in order around the die.

Each pin is given its edge, the nearest side of DIEAREA to its shape, with its
direction, layer and center in um. The edges are walked clockwise from the
south-west corner: west south to north, north west to east, east north to
south, south east to west. Supply pins (USE POWER or GROUND) are left out and
named in the header. Exit status 0 when the file is written, 1 when the DEF
cannot be read whole, in which case no file is written.
"""

import argparse
import sys

# OpenDB's orientations, applied to a shape relative to its pin's location
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}
EDGES = ("W", "N", "E", "S")
SUPPLY_USES = ("POWER", "GROUND")

# Options of a PIN that take a given number of values and are not needed here
SKIPPED = {
    "SPECIAL": 0, "NETEXPR": 1, "SUPPLYSENSITIVITY": 1, "GROUNDSENSITIVITY": 1,
    "MUSTJOIN": 1, "ANTENNAPINPARTIALMETALAREA": 1, "ANTENNAPINPARTIALMETALSIDEAREA": 1,
    "ANTENNAPINPARTIALCUTAREA": 1, "ANTENNAPINDIFFAREA": 1, "ANTENNAMODEL": 1,
    "ANTENNAPINGATEAREA": 1, "ANTENNAPINMAXAREACAR": 1, "ANTENNAPINMAXSIDEAREACAR": 1,
    "ANTENNAPINMAXCUTCAR": 1,
}


class ReadError(Exception):
    pass


def statements(path):
    """Yield (line number, tokens) of every statement, up to END PINS."""
    tokens = []
    start = 0
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                line = line.split("#", 1)[0]
                words = line.replace("(", " ( ").replace(")", " ) ").split()
                if not words:
                    continue
                if not tokens:
                    start = number
                    if words[0] == "END":
                        yield number, words
                        if words[1:2] == ["PINS"]:
                            return
                        continue
                for word in words:
                    if word == ";":
                        yield start, tokens
                        tokens = []
                        start = number
                    elif word.endswith(";"):
                        tokens.append(word[:-1])
                        yield start, tokens
                        tokens = []
                        start = number
                    else:
                        tokens.append(word)
    except OSError as error:
        raise ReadError(f"cannot read {path}: {error.strerror}")
    if tokens:
        raise ReadError(f"{path}:{start}: statement not closed by ';'")


def point(tokens, index, where):
    if tokens[index:index + 1] != ["("] or tokens[index + 3:index + 4] != [")"]:
        raise ReadError(f"{where}: point expected at '{' '.join(tokens[index:index + 4])}'")
    try:
        return (float(tokens[index + 1]), float(tokens[index + 2])), index + 4
    except ValueError:
        raise ReadError(f"{where}: point expected at '{' '.join(tokens[index:index + 4])}'")


def parse_pin(tokens, where):
    """One PINS statement: name, use, direction and its ports."""
    if len(tokens) < 2 or tokens[0] != "-":
        raise ReadError(f"{where}: PINS statement does not start with '- name'")
    pin = {"name": tokens[1], "where": where, "use": "SIGNAL", "direction": "", "ports": []}
    port = None
    index = 2
    while index < len(tokens):
        if tokens[index] != "+":
            raise ReadError(f"{where}: pin {pin['name']}: unparsed '{tokens[index]}'")
        keyword = tokens[index + 1] if index + 1 < len(tokens) else ""
        index += 2
        if keyword == "NET":
            index += 1
        elif keyword == "DIRECTION":
            pin["direction"] = tokens[index]
            index += 1
        elif keyword == "USE":
            pin["use"] = tokens[index]
            index += 1
        elif keyword == "PORT" or (keyword in ("LAYER", "POLYGON", "VIA") and port is None):
            port = {"shapes": [], "location": None, "orientation": "N"}
            pin["ports"].append(port)
            if keyword != "PORT":
                index -= 2
        elif keyword in ("LAYER", "POLYGON", "VIA"):
            layer = tokens[index]
            index += 1
            while index < len(tokens) and tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            points = []
            while tokens[index:index + 1] == ["("]:
                corner, index = point(tokens, index, where)
                points.append(corner)
            if not points:
                raise ReadError(f"{where}: pin {pin['name']}: {keyword} {layer} without a shape")
            port["shapes"].append((layer if keyword != "VIA" else "", points))
        elif keyword in ("PLACED", "FIXED", "COVER"):
            if port is None:
                port = {"shapes": [], "location": None, "orientation": "N"}
                pin["ports"].append(port)
            port["location"], index = point(tokens, index, where)
            port["orientation"] = tokens[index] if index < len(tokens) else ""
            if port["orientation"] not in ORIENTATIONS:
                raise ReadError(f"{where}: pin {pin['name']}: orientation '{port['orientation']}'")
            index += 1
        elif keyword in SKIPPED:
            index += SKIPPED[keyword]
        else:
            raise ReadError(f"{where}: pin {pin['name']}: unparsed '+ {keyword}'")
        if index > len(tokens):
            raise ReadError(f"{where}: pin {pin['name']}: '+ {keyword}' has no value")
    return pin


def read_def(path):
    design = None
    units = None
    die = None
    declared = None
    pins = []
    closed = False
    for number, tokens in statements(path):
        where = f"{path}:{number}"
        try:
            if tokens[:2] == ["END", "PINS"]:
                closed = declared is not None
                break
            if declared is not None:
                pins.append(parse_pin(tokens, where))
            elif tokens[0] == "DESIGN":
                design = tokens[1]
            elif tokens[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(tokens[3])
            elif tokens[0] == "DIEAREA":
                die = die_box(tokens, where)
            elif tokens[0] == "PINS":
                if die is None:
                    raise ReadError(f"{where}: PINS before any DIEAREA")
                if units is None or design is None:
                    raise ReadError(f"{where}: PINS before DESIGN and UNITS DISTANCE MICRONS")
                declared = int(tokens[1])
        except (IndexError, ValueError):
            raise ReadError(f"{where}: unparsed statement '{' '.join(tokens[:8])}'")
    if declared is None:
        raise ReadError(f"{path}: no PINS section")
    if not closed:
        raise ReadError(f"{path}: PINS not closed by END PINS")
    if len(pins) != declared:
        raise ReadError(f"{path}: PINS declares {declared}, {len(pins)} read")
    return design, units, die, pins


def die_box(tokens, where):
    corners = []
    index = 1
    while index < len(tokens):
        corner, index = point(tokens, index, where)
        corners.append(corner)
    xs = sorted({x for x, _ in corners})
    ys = sorted({y for _, y in corners})
    if len(corners) not in (2, 4) or len(xs) != 2 or len(ys) != 2:
        raise ReadError(f"{where}: DIEAREA is not a rectangle")
    return xs[0], ys[0], xs[1], ys[1]


def place(pin, port, units, die):
    """Edge, layer and center in um of one port of a signal pin."""
    if port["location"] is None:
        raise ReadError(f"{pin['where']}: pin {pin['name']} has no placed location")
    layers = [layer for layer, _ in port["shapes"] if layer]
    if not layers:
        raise ReadError(f"{pin['where']}: pin {pin['name']} has no LAYER shape")
    origin_x, origin_y = port["location"]
    turn = ORIENTATIONS[port["orientation"]]
    corners = [turn(x, y) for _, points in port["shapes"] for x, y in points]
    low_x = origin_x + min(x for x, _ in corners)
    high_x = origin_x + max(x for x, _ in corners)
    low_y = origin_y + min(y for _, y in corners)
    high_y = origin_y + max(y for _, y in corners)
    if low_x < die[0] or low_y < die[1] or high_x > die[2] or high_y > die[3]:
        raise ReadError(f"{pin['where']}: pin {pin['name']} lies outside DIEAREA")
    gaps = {"W": low_x - die[0], "N": die[3] - high_y, "E": die[2] - high_x, "S": low_y - die[1]}
    edge = min(EDGES, key=lambda side: gaps[side])
    x = (low_x + high_x) / 2 / units
    y = (low_y + high_y) / 2 / units
    return edge, "/".join(dict.fromkeys(layers)), x, y


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    try:
        design, units, die, pins = read_def(args.def_file)
        rows = []
        supplies = []
        for pin in pins:
            if pin["use"] in SUPPLY_USES:
                supplies.append(pin["name"])
                continue
            if not pin["ports"]:
                raise ReadError(f"{pin['where']}: pin {pin['name']} has no placed location")
            for port in pin["ports"]:
                rows.append((pin, *place(pin, port, units, die)))
    except ReadError as error:
        print(f"pin_order: FAIL: {error}", file=sys.stderr)
        return 1

    # Clockwise from the south-west corner
    walk = {
        "W": lambda row: row[4],
        "N": lambda row: row[3],
        "E": lambda row: -row[4],
        "S": lambda row: -row[3],
    }
    rows.sort(key=lambda row: (EDGES.index(row[1]), walk[row[1]](row), row[0]["name"]))

    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    counts = {edge: sum(1 for row in rows if row[1] == edge) for edge in EDGES}
    with open(args.output, "w") as out:
        out.write(f"# pin order of {design}, generated by scripts/pin_order.py from {args.def_file}\n")
        out.write(f"# die {width:.3f} x {height:.3f} um, edges clockwise from the south-west corner\n")
        out.write("# pins per edge: " + ", ".join(f"{edge} {counts[edge]}" for edge in EDGES) + "\n")
        out.write(f"# supply pins left out: {' '.join(supplies) or 'none'}\n")
        out.write(f"# {'edge':<4} {'pin':<32} {'direction':<9} {'layer':<6} {'x_um':>10} {'y_um':>10}\n")
        for pin, edge, layer, x, y in rows:
            out.write(f"  {edge:<4} {pin['name']:<32} {pin['direction']:<9} {layer:<6} {x:>10.3f} {y:>10.3f}\n")
    print(f"pin_order: {len(rows)} signal pins of {design} written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
