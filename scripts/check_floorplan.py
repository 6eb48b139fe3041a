#!/usr/bin/env python3
# ==============================================================================
# check_floorplan.py : placed design against floorplan and scan targets
# ==============================================================================
"""Hold a placed DEF and the layout settings to the floorplan and scan targets.

Each check has the key floorplan_LEVEL_NAME. With --pending, a failing check
whose key heads a row of that list is printed as OPEN with its figure and
does not fail the run, and a listed check that passes is named so that its
row can be removed. Exit status 0 when every check passes or is open, 1 when
any other fails or cannot run.
"""

import argparse
import fnmatch
import math
import os
import re
import sys

UTILIZATION_TOLERANCE = 0.03
BALANCE = 1.05
ORIENT_PIN_SIDE = {"N": "west", "FS": "west", "FN": "east", "S": "east"}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


def read_settings(paths):
    values = {}
    for path in paths:
        for line in open(path):
            match = re.match(r"^set\s+(\w+)\s+(.*?)\s*$", line)
            if not match:
                continue
            name, value = match.groups()
            value = re.sub(r"\$(\w+)", lambda m: values.get(m.group(1), m.group(0)), value)
            if value.startswith("{") and value.endswith("}"):
                value = value[1:-1]
            values[name] = value
    return values


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_lef_pins(paths, masters):
    """Centres of the signal pin shapes of each master, by layer, in the master's frame."""
    pins = {}
    for path in paths:
        macro, pin, use, layer = None, None, None, None
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1] if words[1] in masters else None
            elif macro is None:
                continue
            elif words[0] == "PIN":
                pin, use = words[1], "SIGNAL"
            elif words[0] == "USE" and pin:
                use = words[1]
            elif words[0] == "LAYER" and pin:
                layer = words[1]
            elif words[0] == "RECT" and pin and use not in ("POWER", "GROUND"):
                x0, y0, x1, y1 = (float(v) for v in words[1:5])
                pins.setdefault(macro, []).append((pin, layer, (x0 + x1) / 2, (y0 + y1) / 2))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return pins


def read_def(path):
    design = {"components": {}, "pins": {}, "special_layers": set(), "tracks": {}}
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    for axis, origin, step, layer in re.findall(r"\nTRACKS (X|Y) (-?\d+) DO \d+ STEP (\d+) LAYER (\S+)", text):
        design["tracks"][(axis, layer)] = (float(origin) / units, float(step) / units)
    die = [float(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["die"] = die
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          entry, re.S)
        if match:
            name, master, _, x, y, orient = match.groups()
            design["components"][name] = (master, float(x) / units, float(y) / units, orient)
        elif re.search(r"-\s+\S+\s+\S+", entry):
            name = re.search(r"-\s+(\S+)", entry).group(1)
            design["components"][name] = (re.search(r"-\s+\S+\s+(\S+)", entry).group(1), None, None, None)
    section = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S)
    for entry in (section.group(1).split(";") if section else []):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        if not match:
            continue
        name = match.group(1)
        layer = re.search(r"LAYER\s+(\S+)", entry)
        place = re.search(r"(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        use = re.search(r"\+\s+USE\s+(\S+)", entry)
        design["pins"][name] = (layer.group(1) if layer else None,
                                float(place.group(2)) / units if place else None,
                                float(place.group(3)) / units if place else None,
                                use.group(1) if use else "SIGNAL")
    section = re.search(r"\nSPECIALNETS \d+ ;(.*?)\nEND SPECIALNETS", text, re.S)
    if section:
        design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d)", section.group(1)))
    return design


def read_pending(path):
    """Rows of the pending list whose key has no colon: key to reason."""
    rows = {}
    for line in open(path):
        words = line.split(None, 1)
        if words and not words[0].startswith("#") and ":" not in words[0]:
            rows[words[0]] = words[1].strip() if len(words) > 1 else ""
    return rows


class Report:
    def __init__(self, level, pending):
        self.level = level
        self.pending = pending
        self.failures = 0
        self.open = 0
        self.passed_keys = set()

    def key(self, name):
        return f"floorplan_{self.level}_" + re.sub(r"\W+", "_", name).strip("_")

    def check(self, name, passed, detail):
        key = self.key(name)
        if passed:
            self.passed_keys.add(key)
            print(f"PASS {name:<22} {detail}")
        elif key in self.pending:
            self.open += 1
            print(f"OPEN {name:<22} {detail} ({key}: {self.pending[key]})")
        else:
            self.failures += 1
            print(f"FAIL {name:<22} {detail} ({key})")

    def stale(self):
        for key in sorted(self.passed_keys & set(self.pending)):
            print(f"WARN {key} is pending but passes: remove its row")


def edge_of(x, y, die):
    distances = {"west": abs(x - die[0]), "east": abs(die[2] - x),
                 "south": abs(y - die[1]), "north": abs(die[3] - y)}
    return min(distances, key=distances.get)


def matches(name, patterns):
    base = name.split("[")[0]
    return any(fnmatch.fnmatchcase(name, p) or fnmatch.fnmatchcase(base, p) for p in patterns)


def check_pins(report, design, settings):
    sides = {"west": "pins_west", "east": "pins_east", "north": "pins_north", "south": "pins_south"}
    wrong = []
    for name, (layer, x, y, use) in design["pins"].items():
        if use in ("POWER", "GROUND"):
            continue
        if x is None:
            wrong.append(f"{name} unplaced")
            continue
        edge = edge_of(x, y, design["die"])
        wanted = [side for side, key in sides.items() if matches(name, settings.get(key, "").split())]
        if wanted and edge not in wanted:
            wrong.append(f"{name} on {edge}, wanted {wanted[0]}")
        elif not wanted:
            wrong.append(f"{name} has no edge in the settings")
    report.check("pin sides", not wrong, f"{len(design['pins'])} pins" + (": " + "; ".join(wrong[:5]) if wrong else ""))


def check_layers(report, design, settings):
    top = settings["max_route_layer"]
    limit = LAYER_ORDER.index(top)
    high = sorted({layer for layer, *_ in design["pins"].values()
                   if layer and LAYER_ORDER.index(layer) > limit})
    report.check("pin layers", not high, f"signal pins at or below {top}" + (f", found {high}" if high else ""))
    supply_top = "M6" if top == "M6" else "M9"
    extra = sorted(l for l in design["special_layers"] if LAYER_ORDER.index(l) > LAYER_ORDER.index(supply_top))
    report.check("grid layers", not extra and supply_top in design["special_layers"],
                 f"supply straps up to {supply_top}, found {sorted(design['special_layers'])}")


def macro_boxes(design, sizes):
    boxes = []
    for name, (master, x, y, orient) in design["components"].items():
        if master in sizes and sizes[master][0] > 5.0 and x is not None:
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes.append((name, master, x, y, x + width, y + height, orient))
    return boxes


def on_grid(value, origin, step):
    return abs((value - origin) / step - round((value - origin) / step)) < 1e-3


def check_macros(report, design, sizes, pins, settings):
    boxes = macro_boxes(design, sizes)
    pattern = settings["macro_pattern"]
    site = float(settings["site_width"])
    margin_x = float(settings["die_margin_x"])
    wrong = []
    for name, master, x0, y0, x1, y1, orient in boxes:
        if master != pattern:
            continue
        if not on_grid(x0, margin_x, site):
            wrong.append(f"{name} off the site grid")
        # Every pin on a horizontal layer must lie on one of its tracks, or the
        # router finds no access to it.
        if not pins.get(master):
            wrong.append(f"{name} has no pins in its LEF")
        for pin, layer, _, centre in pins.get(master, []):
            track = design["tracks"].get(("Y", layer))
            if track is None:
                wrong.append(f"{name} pin {pin}: no {layer} tracks in the DEF")
                break
            y = y0 + (centre if orient in ("N", "FN") else (y1 - y0) - centre)
            if not on_grid(y, *track):
                wrong.append(f"{name} pin {pin} off the {layer} tracks")
                break
        side = ORIENT_PIN_SIDE.get(orient)
        if side is None:
            wrong.append(f"{name} turned {orient}")
            continue
        # The pin edge must face logic: no other macro within 1 um on that side.
        probe = (x0 - 1.0, x0) if side == "west" else (x1, x1 + 1.0)
        for other in boxes:
            if other[0] != name and other[2] < probe[1] and other[4] > probe[0] \
                    and other[3] < y1 and other[5] > y0:
                wrong.append(f"{name} pins face {other[0]}")
    count = sum(1 for b in boxes if b[1] == pattern)
    report.check("macro placement", not wrong and count > 0,
                 f"{count} {pattern}" + (": " + "; ".join(wrong[:5]) if wrong else ""))


def check_keepouts(report, design, sizes, settings):
    boxes = macro_boxes(design, sizes)
    halos = {settings["macro_pattern"]: (settings["macro_halo_x"], settings["macro_halo_y"])}
    if "cluster_master" in settings:
        halos[settings["cluster_master"]] = (settings["cluster_halo_x"], settings["cluster_halo_y"])
    inside = []
    for name, (master, x, y, orient) in design["components"].items():
        if x is None or master not in sizes or sizes[master][0] > 5.0 or master.startswith("TAPCELL"):
            continue
        width, height = sizes[master]
        for box in boxes:
            halo_x, halo_y = (float(v) - 0.01 for v in halos.get(box[1], ("0", "0")))
            if x < box[4] + halo_x and x + width > box[2] - halo_x and \
                    y < box[5] + halo_y and y + height > box[3] - halo_y:
                inside.append(f"{name} at {box[0]}")
                break
    report.check("keep-outs", not inside, "halos " + ", ".join(f"{k} {v[0]} x {v[1]} um" for k, v in halos.items())
                 + (f": {len(inside)} cells inside, {inside[:3]}" if inside else ""))


def check_utilization(report, design, sizes, settings):
    die = design["die"]
    margin_x, margin_y = float(settings["die_margin_x"]), float(settings["die_margin_y"])
    core = (die[2] - die[0] - 2 * margin_x) * (die[3] - die[1] - 2 * margin_y)
    missing = {m for m, *_ in design["components"].values() if m not in sizes}
    if missing:
        report.check("utilization", False, f"no LEF size for {sorted(missing)[:3]}")
        return
    area = sum(sizes[m][0] * sizes[m][1] for m, *_ in design["components"].values()
               if not m.startswith(("FILLER", "DECAP")))
    target = float(settings["utilization"])
    report.check("utilization", abs(area / core - target) <= UTILIZATION_TOLERANCE,
                 f"{area / core:.3f} of a {core:.0f} um2 core, target {target:.2f}")


def check_outline(report, design, sizes, settings):
    die = design["die"]
    ratio = (die[3] - die[1]) / (die[2] - die[0])
    target = float(settings["aspect"])
    report.check("outline", abs(ratio - target) <= 0.05 * target,
                 f"{die[2] - die[0]:.1f} x {die[3] - die[1]:.1f} um, height {ratio:.3f} times the width")
    clusters = sorted((b for b in macro_boxes(design, sizes) if b[1] == settings["cluster_master"]),
                      key=lambda b: -b[3])
    channels = [upper[3] - lower[5] for upper, lower in zip(clusters, clusters[1:])]
    report.check("channels", len(clusters) == 4 and all(0 < c <= 10.0 for c in channels),
                 f"{len(clusters)} clusters in a column, channels {[round(c, 2) for c in channels]} um")


def check_chains(report, design, chains_path, settings):
    if not os.path.exists(chains_path):
        report.check("scan chains", False, f"{chains_path} missing")
        return
    chains, passing, current = [], 0, None
    for line in open(chains_path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "chain":
            current = {"flops": [], "lockups": 0, "unlocked": 0, "domain": None}
            chains.append(current)
        elif words[0] == "passing":
            passing += 1
            if len(words) != 7 or words[5] != "lockup":
                current = None
                report.check("cluster crossings", False, f"{words[1]} enters a cluster without a lockup latch")
        elif words[0] == "lockup" and current is not None:
            current["lockups"] += 1
            current["locked"] = True
        elif words[0] == "flop" and current is not None:
            domain = words[4]
            if current["domain"] not in (None, domain) and not current.pop("locked", False):
                current["unlocked"] += 1
            current["locked"] = False
            current["domain"] = domain
            current["flops"].append(words[1])
    lengths = [len(c["flops"]) for c in chains]
    scan_ports = [p for p in design["pins"] if re.match(rf"{settings['scan_in_port']}\[\d+\]$", p)]
    expected = len(scan_ports) - passing
    limit = int(settings["scan_max_chain"])
    report.check("chain count", len(chains) == expected and expected > 0,
                 f"{len(chains)} chains, {expected} scan ports of the level's own")
    report.check("chain length", lengths and max(lengths) <= limit,
                 f"longest {max(lengths, default=0)}, limit {limit}")
    report.check("chain balance", lengths and max(lengths) <= BALANCE * min(lengths),
                 f"{min(lengths, default=0)} to {max(lengths, default=0)}")
    unlocked = sum(c["unlocked"] for c in chains)
    report.check("lockup latches", unlocked == 0,
                 f"{sum(c['lockups'] for c in chains)} at domain changes, {passing} cluster chains passing"
                 + (f", {unlocked} changes without one" if unlocked else ""))
    stitched = {f for c in chains for f in c["flops"]}
    loose = [n for n, (m, *_) in design["components"].items() if m.startswith("SDFH") and n not in stitched]
    report.check("flops on chains", not loose, f"{len(stitched)} on chains" +
                 (f", {len(loose)} scan flops off every chain" if loose else ""))


def check_sources(report, path, settings, design):
    if not os.path.exists(path):
        report.check("bump array", False, f"{path} missing")
        return
    bumps = {}
    for line in open(path):
        match = re.match(r"^#\s*bump\s+(\S+)\s+(\S+)\s+([\d.]+)\s+([\d.]+)", line)
        if match:
            bumps[(float(match.group(3)), float(match.group(4)))] = match.group(2)
    pitch = float(settings["bump_pitch"])
    die = design["die"]
    columns = sorted({x for x, _ in bumps})
    rows = sorted({y for _, y in bumps})
    steps = [b - a for a, b in zip(columns, columns[1:])] + [b - a for a, b in zip(rows, rows[1:])]
    wanted = (math.floor((die[2] - die[0]) / pitch) + 1) * (math.floor((die[3] - die[1]) / pitch) + 1)
    full = len(bumps) == len(columns) * len(rows)
    report.check("bump pitch", steps and all(abs(s - pitch) < 1e-3 for s in steps),
                 f"{len(columns)} x {len(rows)} bumps, steps {sorted(set(round(s, 3) for s in steps))}")
    report.check("bump count", full and len(bumps) == wanted, f"{len(bumps)} bumps, {wanted} fit the die")
    alternating = all(bumps[(x, y)] != bumps.get((x + pitch, y), "") and
                      bumps[(x, y)] != bumps.get((x, y + pitch), "")
                      for x, y in bumps if (x + pitch, y) in bumps and (x, y + pitch) in bumps)
    report.check("bump checkerboard", alternating, "VDD and VSS alternate along rows and columns")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=["cluster", "vexec"])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--sources")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--pending", help="list of open items, one key and its reason a row")
    args = parser.parse_args()

    pending = {}
    if args.pending:
        try:
            pending = read_pending(args.pending)
        except OSError as error:
            print(f"FAIL {'check ran':<22} {args.pending}: {error.strerror}")
            return 1
    report = Report(args.level, pending)
    try:
        common = os.path.join(os.path.dirname(args.settings), "..", "common", "settings.tcl")
        settings = read_settings([common, args.settings])
        platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
        lefs = [os.path.join(platform, f) for f in os.listdir(platform)
                if f.startswith("asap7sc7p5t_28_") or f.startswith("fakeregfile_")] + args.lef
        sizes = read_lef_sizes(lefs)
        pins = read_lef_pins(lefs, {settings["macro_pattern"]})
        design = read_def(args.def_path)
        check_pins(report, design, settings)
        check_layers(report, design, settings)
        check_macros(report, design, sizes, pins, settings)
        check_keepouts(report, design, sizes, settings)
        if args.level == "cluster":
            check_utilization(report, design, sizes, settings)
        check_chains(report, design, args.chains, settings)
        if args.level == "vexec":
            check_outline(report, design, sizes, settings)
            check_sources(report, args.sources or "", settings, design)
    except (OSError, KeyError, AttributeError, ValueError) as error:
        report.check("check ran", False, f"{type(error).__name__}: {error}")

    report.stale()
    print(f"{'FAIL' if report.failures else 'PASS'} {args.level}: {report.failures} checks failed, "
          f"{report.open} open")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
