#!/usr/bin/env python3
"""Hold a placed level and its flow settings to the floorplan and scan targets."""

import argparse
import re
import sys
from collections import Counter

UTILIZATION = 54.0
UTILIZATION_TOLERANCE = 1.0
ROW_PAIR_UM = 0.54
MAX_CHANNEL_UM = 12.0
OUTLINE_RATIO = 2.0
OUTLINE_TOLERANCE = 0.02
SCAN_CHAINS = {"engine": 8, "top": 9}
ROUTING_LAYERS = {"engine": ("M2", "M6"), "top": ("M2", "M7")}
SUPPLY_PIN_LAYER = {"engine": "M6"}
ORIENT_EAST_PINS = "FN"
ORIENT_WEST_PINS = "N"


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip('"{}')
    return settings


def read_lef(paths):
    sizes = {}
    classes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and macro and macro not in classes:
                classes[macro] = words[1]
    return sizes, classes


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design = {"units": units, "die": die, "rows": [], "components": [], "pins": [],
              "blockages": [], "straps": []}
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+)", text, re.M):
        x, y, orient, count, _, step = match.groups()
        design["rows"].append((int(x) / units, int(y) / units, int(count) * int(step) / units))

    def section(name):
        found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        return found.group(1).split(";") if found else []

    for entry in section("COMPONENTS"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            design["components"].append({"name": name.replace("\\", ""), "master": master, "status": status,
                                         "x": int(x) / units, "y": int(y) / units, "orient": orient})
        elif re.search(r"-\s+\S+\s+\S+", entry):
            name, master = re.search(r"-\s+(\S+)\s+(\S+)", entry).groups()
            design["components"].append({"name": name, "master": master, "status": "UNPLACED"})
    for entry in section("PINS"):
        match = re.search(r"-\s+(\S+)\s+\+ NET", entry)
        if not match:
            continue
        use = re.search(r"\+ USE (\w+)", entry)
        layer = re.search(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        design["pins"].append({"name": match.group(1).replace("\\", ""),
                               "use": use.group(1) if use else "SIGNAL",
                               "layer": layer.group(1) if layer else None,
                               "x": int(place.group(1)) / units if place else None,
                               "y": int(place.group(2)) / units if place else None})
    for entry in section("BLOCKAGES"):
        match = re.search(r"PLACEMENT.*RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry, re.S)
        if match:
            design["blockages"].append([int(value) / units for value in match.groups()])
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if special:
        for net_text in special.group(1).split(";"):
            net = re.search(r"-\s+(\S+)", net_text)
            if not net:
                continue
            for match in re.finditer(r"(M\d+) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", net_text):
                layer, width, x0, y0, x1, y1 = match.groups()
                x1 = x0 if x1 == "*" else x1
                y1 = y0 if y1 == "*" else y1
                design["straps"].append((net.group(1), layer, int(width) / units, int(x0) / units,
                                         int(y0) / units, int(x1) / units, int(y1) / units))
    return design


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, passed, text):
        print(("pass  " if passed else "FAIL  ") + text)
        if not passed:
            self.failures += 1


def boxes_of_macros(design, sizes, classes):
    macros = []
    for component in design["components"]:
        if classes.get(component["master"]) == "BLOCK" and component["status"] != "UNPLACED":
            width, height = sizes[component["master"]]
            macros.append((component, component["x"], component["y"], component["x"] + width, component["y"] + height))
    return macros


def core_box(design, settings):
    die = design["die"]
    margin_x = float(settings["core_margin_x"])
    margin_y = float(settings["core_margin_y"])
    return die[0] + margin_x, die[1] + margin_y, die[2] - margin_x, die[3] - margin_y


def utilization(design, sizes, classes, core):
    area = 0.0
    for component in design["components"]:
        width, height = sizes[component["master"]]
        area += width * height
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    return 100.0 * area / core_area


def check_engine(report, start, placed, settings, sizes, classes, macro_halo):
    die = placed["die"]
    height = die[3] - die[1]
    middle = (die[1] + die[3]) / 2
    report.check(abs(height / ROW_PAIR_UM - round(height / ROW_PAIR_UM)) < 1e-6,
                 f"engine height {height:.3f} um is a whole number of row pairs")

    macros = boxes_of_macros(placed, sizes, classes)
    report.check(len(macros) == 5, f"{len(macros)} macros placed, 5 expected")
    centre_x = (die[0] + die[2]) / 2
    for component, x0, y0, x1, y1 in macros:
        west = (x0 + x1) / 2 < centre_x
        wanted = ORIENT_EAST_PINS if west else ORIENT_WEST_PINS
        report.check(component["orient"] == wanted,
                     f"macro {component['name']} at the {'west' if west else 'east'} edge is {component['orient']}, "
                     f"{wanted} faces its pins to the logic")
        report.check(component["status"] in ("FIXED", "FIRM", "COVER"), f"macro {component['name']} is fixed")
    core = core_box(start, settings)
    for component, x0, y0, x1, y1 in macros:
        if component["master"] == settings.get("table_master"):
            at_edge = abs(x0 - core[0]) < 0.01 or abs(x1 - core[2]) < 0.01
            report.check(at_edge, f"256x128 macro {component['name']} stands on a side edge")

    # keep-outs: the placer's blockages ring every macro, and no cell stands in one
    for component, x0, y0, x1, y1 in macros:
        ring = (max(core[0], x0 - macro_halo), max(core[1], y0 - macro_halo),
                min(core[2], x1 + macro_halo), min(core[3], y1 + macro_halo))
        covered = any(b[0] <= ring[0] + 1e-3 and b[1] <= ring[1] + 1e-3 and b[2] >= ring[2] - 1e-3
                      and b[3] >= ring[3] - 1e-3 for b in placed["blockages"])
        report.check(covered, f"macro {component['name']} has a keep-out of {macro_halo} um")
    intruders = []
    for component in placed["components"]:
        if classes.get(component["master"]) == "BLOCK" or component["status"] == "UNPLACED":
            continue
        width, height = sizes[component["master"]]
        cx = component["x"] + width / 2
        cy = component["y"] + height / 2
        for box in placed["blockages"]:
            if box[0] < cx < box[2] and box[1] < cy < box[3]:
                intruders.append(component["name"])
                break
    report.check(not intruders, f"{len(intruders)} cells inside keep-outs {intruders[:3]}")

    # pins: every signal pin on the spine edge, between the inner macro columns
    signal = [pin for pin in placed["pins"] if pin["use"] not in ("POWER", "GROUND")]
    off_edge = [pin["name"] for pin in signal if pin["y"] is None or abs(pin["y"] - die[1]) > 0.5]
    report.check(not off_edge, f"{len(signal) - len(off_edge)} of {len(signal)} signal pins on the south edge {off_edge[:3]}")
    inner = [box for box in macros if box[0]["master"] != settings.get("table_master")]
    west_face = max((box[3] for box in inner if (box[1] + box[3]) / 2 < centre_x), default=die[0])
    east_face = min((box[1] for box in inner if (box[1] + box[3]) / 2 >= centre_x), default=die[2])
    outside = [pin["name"] for pin in signal if pin["x"] is not None and not west_face <= pin["x"] <= east_face]
    report.check(not outside, f"signal pins between the inner macro columns {outside[:3]}")

    # supplies on M6, straps of each net mirrored about the horizontal centre line
    supply = [pin for pin in placed["pins"] if pin["use"] in ("POWER", "GROUND")]
    report.check(supply and all(pin["layer"] == SUPPLY_PIN_LAYER["engine"] for pin in supply),
                 f"supply pins on {SUPPLY_PIN_LAYER['engine']}: {sorted({pin['layer'] for pin in supply})}")
    horizontal = Counter()
    for net, layer, width, x0, y0, x1, y1 in placed["straps"]:
        if y0 == y1 and layer != "M1" and layer != "M2":
            horizontal[(net, layer, round(y0, 3))] += 1
    unmatched = [key for key in horizontal
                 if (key[0], key[1], round(2 * middle - key[2], 3)) not in horizontal]
    report.check(horizontal and not unmatched,
                 f"{len(horizontal)} horizontal straps mirror about y = {middle:.3f} um {unmatched[:3]}")


def check_top(report, placed, settings, sizes, classes):
    die = placed["die"]
    width = die[2] - die[0]
    height = die[3] - die[1]
    report.check(abs(width / height - OUTLINE_RATIO) <= OUTLINE_TOLERANCE * OUTLINE_RATIO,
                 f"outline {width:.2f} x {height:.2f} um, ratio {width / height:.3f}")
    engines = boxes_of_macros(placed, sizes, classes)
    middle = (die[1] + die[3]) / 2
    upper = sorted((box for box in engines if box[2] > middle), key=lambda box: box[1])
    lower = sorted((box for box in engines if box[2] < middle), key=lambda box: box[1])
    report.check(len(upper) == len(lower) and len(engines) in (6, 8),
                 f"{len(upper)} engines above the spine and {len(lower)} below")
    report.check(all(box[0]["orient"] == "N" for box in upper), "engines above the spine are R0")
    report.check(all(box[0]["orient"] == "FS" for box in lower), "engines below the spine are MX")
    for row in (upper, lower):
        for left, right in zip(row, row[1:]):
            channel = right[1] - left[3]
            report.check(0 <= channel <= MAX_CHANNEL_UM, f"channel of {channel:.3f} um")
    edges = {"west": ("bs_in_", 0, die[0]), "east": ("se_out_", 0, die[2]), "north": ("s_axil_", 1, die[3])}
    for side, (prefix, axis, edge) in edges.items():
        pins = [pin for pin in placed["pins"] if pin["name"].startswith(prefix) or (side == "north" and pin["name"] == "irq")]
        wrong = [pin["name"] for pin in pins if pin["x"] is None or abs((pin["x"], pin["y"])[axis] - edge) > 0.5]
        report.check(pins and not wrong, f"{len(pins) - len(wrong)} of {len(pins)} {prefix}* pins on the {side} edge {wrong[:3]}")


def check_scan(report, level, placed, chains_path):
    chains = {}
    for line in open(chains_path):
        words = line.split()
        if len(words) == 2:
            chains.setdefault(int(words[0]), []).append(words[1].replace("\\", ""))
    count = SCAN_CHAINS[level]
    report.check(len(chains) == count, f"{len(chains)} scan chains, {count} expected")
    flops = {component["name"] for component in placed["components"] if component["master"].startswith("SDF")}
    plain = [component["name"] for component in placed["components"]
             if component["master"].startswith("DFF") and "/" not in component["name"]]
    report.check(not plain, f"{len(plain)} flops outside synchronizers are not scan flops {plain[:3]}")
    lengths = {chain: len([name for name in members if name in flops]) for chain, members in chains.items()}
    functional = [length for chain, length in lengths.items() if level == "engine" or chain < 8]
    if functional:
        report.check(max(functional) - min(functional) <= 1, f"chain lengths {sorted(lengths.values())}")
    stitched = Counter(name for members in chains.values() for name in members if name in flops)
    report.check(set(stitched) == flops and max(stitched.values(), default=1) == 1,
                 f"{len(stitched)} of {len(flops)} scan flops on exactly one chain")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=("engine", "top"), required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--start", required=True, help="DEF at the start of placement")
    parser.add_argument("--placed", required=True, help="DEF after global placement")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    sizes, classes = read_lef(args.lef)
    start = read_def(args.start)
    placed = read_def(args.placed)
    report = Report()

    if args.level == "engine":
        target = float(settings.get("utilization", 0)) * 100
        report.check(abs(target - UTILIZATION) < 1e-6, f"flow aims at {target:.1f}% utilization")
        measured = utilization(start, sizes, classes, core_box(start, settings))
        report.check(abs(measured - UTILIZATION) <= UTILIZATION_TOLERANCE,
                     f"utilization at the start of placement {measured:.2f}%, "
                     f"target {UTILIZATION}% within {UTILIZATION_TOLERANCE} points")
        check_engine(report, start, placed, settings, sizes, classes, float(settings.get("macro_halo", 0)))
    else:
        check_top(report, placed, settings, sizes, classes)

    low, high = ROUTING_LAYERS[args.level]
    report.check((settings.get("min_routing_layer"), settings.get("max_routing_layer")) == (low, high),
                 f"routing layers {settings.get('min_routing_layer')} to {settings.get('max_routing_layer')}, "
                 f"target {low} to {high}")
    too_high = [pin["name"] for pin in placed["pins"] if pin["use"] not in ("POWER", "GROUND")
                and pin["layer"] and int(pin["layer"][1:]) > int(high[1:])]
    report.check(not too_high, f"signal pins at or below {high} {too_high[:3]}")
    check_scan(report, args.level, placed, args.chains)

    print(f"floorplan check: {report.failures} failures")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
