#!/usr/bin/env python3
"""SLVT share of cells, utilization and channels between engines, from a level's DEF."""

import argparse
import re
import sys
from collections import Counter

SLVT_SUFFIX = "_ASAP7_75t_SL"
MAX_SLVT_PCT = 25.0
UTILIZATION_PCT = 54.0
UTILIZATION_TOLERANCE = 1.0
MAX_CHANNEL_UM = 12.0
# physical-only cells, by LEF class and, for a LEF without one, by name
LEFT_OUT = {"SPACER": "fill and decap", "WELLTAP": "tap"}
LEFT_OUT_NAMES = {"FILLER": "fill and decap", "DECAP": "fill and decap", "TAPCELL": "tap"}


class Failed(Exception):
    pass


def read_lef(paths):
    masters = {}
    sites = {}
    for path in paths:
        macro = None
        site = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, site = words[1], None
                masters[macro] = {"class": None, "subclass": None, "size": None}
            elif words[0] == "SITE" and len(words) == 2 and macro is None:
                site = words[1]
            elif words[0] == "END" and len(words) == 2 and words[1] in (macro, site):
                macro = site = None
            elif words[0] == "CLASS" and macro and masters[macro]["class"] is None:
                masters[macro]["class"] = words[1]
                masters[macro]["subclass"] = words[2] if len(words) > 2 else None
            elif words[0] == "SIZE" and (macro or site):
                size = (float(words[1]), float(words[3]))
                if macro:
                    masters[macro]["size"] = size
                else:
                    sites[site] = size
    return masters, sites


def read_def(path):
    units = None
    rows = []
    components = []
    in_components = False
    entry = ""
    with open(path) as stream:
        for line in stream:
            stripped = line.strip()
            if units is None and stripped.startswith("UNITS DISTANCE MICRONS"):
                units = int(stripped.split()[3])
            elif stripped.startswith("ROW "):
                words = stripped.split()
                rows.append({"site": words[2], "x": int(words[3]), "y": int(words[4]), "count": int(words[7]),
                             "step": int(words[11]) if len(words) > 11 else 0})
            elif stripped.startswith("COMPONENTS "):
                in_components = True
            elif stripped.startswith("END COMPONENTS"):
                in_components = False
            elif in_components:
                entry += " " + stripped
                if stripped.endswith(";"):
                    components.append(component(entry, path))
                    entry = ""
    if units is None or not rows or not components:
        raise Failed(f"{path}: no units, rows or components")
    for row in rows:
        row["x"] /= units
        row["y"] /= units
        row["step"] /= units
    for item in components:
        if item["x"] is not None:
            item["x"] /= units
            item["y"] /= units
    return rows, components


def component(entry, path):
    words = entry.replace(";", " ").split()
    if len(words) < 3 or words[0] != "-":
        raise Failed(f"{path}: unread component {entry.strip()[:80]}")
    placed = re.search(r"\+ (?:PLACED|FIXED|COVER|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", entry)
    return {"name": words[1].replace("\\", ""), "master": words[2],
            "x": int(placed.group(1)) if placed else None, "y": int(placed.group(2)) if placed else None,
            "orient": placed.group(3) if placed else None}


def kind_of(master, masters):
    lef = masters.get(master)
    if lef is None:
        raise Failed(f"no LEF for master {master}")
    if lef["class"] in ("BLOCK", "RING", "PAD"):
        return "macro"
    if lef["subclass"] in LEFT_OUT:
        return LEFT_OUT[lef["subclass"]]
    for prefix, kind in LEFT_OUT_NAMES.items():
        if master.startswith(prefix):
            return kind
    return "cell"


def core_area(rows, sites):
    """Area of the rows' bounding box."""
    boxes = []
    for row in rows:
        if row["site"] not in sites:
            raise Failed(f"no LEF for site {row['site']}")
        width, height = sites[row["site"]]
        boxes.append((row["x"], row["y"], row["x"] + row["count"] * max(row["step"], width), row["y"] + height))
    return (max(box[2] for box in boxes) - min(box[0] for box in boxes)) * \
           (max(box[3] for box in boxes) - min(box[1] for box in boxes))


def utilization(rows, components, masters, sites):
    area = 0.0
    for item in components:
        kind = kind_of(item["master"], masters)
        if kind in ("cell", "tap", "macro"):
            area += masters[item["master"]]["size"][0] * masters[item["master"]]["size"][1]
    return 100.0 * area / core_area(rows, sites)


def channels(components, masters, engine):
    engines = [item for item in components if item["master"] == engine]
    if any(item["x"] is None for item in engines):
        raise Failed("an engine instance is not placed")
    if any(item["orient"] not in ("N", "S", "FN", "FS") for item in engines):
        raise Failed("an engine instance is turned by 90 degrees")
    width, height = masters[engine]["size"]
    rows = {}
    for item in engines:
        rows.setdefault(round(item["y"], 3), []).append(item)
    gaps = []
    for y, members in sorted(rows.items()):
        members.sort(key=lambda item: item["x"])
        for left, right in zip(members, members[1:]):
            gaps.append((left["name"], right["name"], y, right["x"] - (left["x"] + width)))
    return engines, gaps


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=("engine", "top"), required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="the level's DEF, final once it exists")
    parser.add_argument("--start", help="DEF at the start of placement, for the engine's starting utilization")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--engine", default="cabac_engine", help="master of the engine at the top")
    parser.add_argument("--engines", type=int, help="engine instances expected at the top")
    args = parser.parse_args()

    failures = 0

    def check(passed, text):
        nonlocal failures
        print(("pass  " if passed else "FAIL  ") + text)
        failures += not passed

    try:
        masters, sites = read_lef(args.lef)
        rows, components = read_def(args.def_file)
        kinds = Counter(kind_of(item["master"], masters) for item in components)
        cells = [item for item in components if kind_of(item["master"], masters) == "cell"]
        if not cells:
            raise Failed(f"{args.def_file}: no standard cell")
        slvt = sum(item["master"].endswith(SLVT_SUFFIX) for item in cells)
        flavours = Counter(re.sub(r".*_ASAP7_75t_", "", item["master"]) for item in cells)
        left_out = ", ".join(f"{kinds[kind]} {kind}" for kind in ("fill and decap", "tap"))
        print(f"{args.def_file}: {len(cells)} standard cells ({left_out} left out), {kinds['macro']} macros, "
              f"flavours {dict(sorted(flavours.items()))}")
        share = 100.0 * slvt / len(cells)
        check(share <= MAX_SLVT_PCT, f"SLVT share {share:.2f}% ({slvt} of {len(cells)} cells), at most {MAX_SLVT_PCT:.0f}%")

        print(f"utilization {utilization(rows, components, masters, sites):.2f}% "
              f"(cells, taps and macros over the rows' box, fill and decap left out)")
        if args.level == "engine":
            if not args.start:
                raise Failed("the engine's starting utilization needs --start")
            start_rows, start_components = read_def(args.start)
            start = utilization(start_rows, start_components, masters, sites)
            check(abs(start - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE,
                  f"starting utilization {start:.2f}% in {args.start}, {UTILIZATION_PCT:.0f}% within "
                  f"{UTILIZATION_TOLERANCE:.0f} point")
        else:
            engines, gaps = channels(components, masters, args.engine)
            if args.engines is not None:
                check(len(engines) == args.engines, f"{len(engines)} engine instances, {args.engines} expected")
            if not gaps:
                raise Failed("no two engines side by side")
            for left, right, y, gap in gaps:
                check(0.0 <= gap <= MAX_CHANNEL_UM,
                      f"channel of {gap:.3f} um between {left} and {right} at y {y:.3f} um, at most {MAX_CHANNEL_UM:.0f} um")
    except (Failed, OSError, ValueError) as error:
        check(False, str(error))

    print(f"cell mix: {failures} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
