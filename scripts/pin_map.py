#!/usr/bin/env python3
"""Pin map, supply pins and placed blocks of a level from its final DEF, as reStructuredText tables."""

import argparse
import re
import sys
import textwrap
from collections import defaultdict

MAP_MARKS = (".. begin generated pin map", ".. end generated pin map")
TABLE_MARKS = (".. begin generated pin table", ".. end generated pin table")
GROUPS = [
    ("clocks and resets", r"^(clk|axil_clk|rst_n|axil_rst_n)$"),
    ("bitstream", r"^bs_in_"),
    ("pipes", r"^se_out_"),
    ("AXI4-Lite and interrupt", r"^(s_axil_|irq$)"),
    ("test", r"^(test_mode|scan_en|scan_in|scan_out)"),
]
ROTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "W": lambda x, y: (-y, x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x),
    "FW": lambda x, y: (-y, -x),
}


class Failed(Exception):
    pass


def numbers_in(words):
    return [int(word) for word in words if re.fullmatch(r"-?\d+", word)]


def read_def(path, block_master):
    units = None
    die = None
    pins = []
    blocks = []
    section = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "PINS"):
                section = words[0]
            elif words[0] == "END" and len(words) == 2 and words[1] == section:
                section = None
            elif section == "COMPONENTS":
                if words[0] == "-" and len(words) > 2 and words[2] == block_master:
                    at = words.index("(")
                    blocks.append((words[1].replace("\\", ""), int(words[at + 1]), int(words[at + 2]), words[at + 4]))
            elif section == "PINS":
                if words[0] == "-":
                    pins.append({"name": words[1], "direction": None, "use": "SIGNAL", "ports": []})
                pin = pins[-1]
                for index, word in enumerate(words):
                    if word == "DIRECTION":
                        pin["direction"] = words[index + 1]
                    elif word == "USE":
                        pin["use"] = words[index + 1]
                    elif word == "LAYER":
                        pin["ports"].append({"layer": words[index + 1], "box": numbers_in(words[index + 2:])[:4]})
                    elif word in ("PLACED", "FIXED", "COVER"):
                        pin["ports"][-1]["at"] = (int(words[index + 2]), int(words[index + 3]))
                        pin["ports"][-1]["orient"] = words[index + 5]
            elif words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                corners = numbers_in(words)
                die = (min(corners[0::2]), min(corners[1::2]), max(corners[0::2]), max(corners[1::2]))
    if units is None or die is None or not pins:
        raise Failed(f"{path}: no units, die area or pins")
    return units, die, pins, blocks


def shape(port, units):
    """Centre and size of a pin shape in um."""
    if "at" not in port:
        raise Failed("a pin shape has no placement")
    x0, y0, x1, y1 = port["box"]
    rotate = ROTATIONS[port["orient"]]
    corners = [rotate(x0, y0), rotate(x1, y1)]
    xs = sorted(corner[0] for corner in corners)
    ys = sorted(corner[1] for corner in corners)
    x, y = port["at"]
    centre = ((x + (xs[0] + xs[1]) / 2) / units, (y + (ys[0] + ys[1]) / 2) / units)
    size = ((xs[1] - xs[0]) / units, (ys[1] - ys[0]) / units)
    return centre, size


def edge_of(centre, size, die, units):
    """Edge of a signal pin and its position along that edge."""
    x, y = centre
    left, bottom, right, top = (value / units for value in die)
    reach = max(size) + 1e-3
    if x - left <= reach:
        return "west", y
    if right - x <= reach:
        return "east", y
    if top - y <= reach:
        return "north", x
    if y - bottom <= reach:
        return "south", x
    return "inside", x


def bus_name(name):
    return re.sub(r"\[\d+\]$", "", name)


def bit_of(name):
    found = re.search(r"\[(\d+)\]$", name)
    return int(found.group(1)) if found else -1


def group_of(name):
    for group, pattern in GROUPS:
        if re.search(pattern, name):
            return group
    return "other"


def group_order(name):
    names = [group for group, _ in GROUPS] + ["other"]
    return names.index(group_of(name))


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(f"   {'* -' if index == 0 else '  -'} {cell}")
    return lines + [""]


def pitch_of(values):
    steps = sorted({round(b - a, 3) for a, b in zip(values, values[1:])})
    return " and ".join(f"{step:g}" for step in steps) if steps else "none"


def render(path, design_name, block_master):
    units, die, pins, blocks = read_def(path, block_master)
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units

    signals = []
    supplies = defaultdict(list)
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            for port in pin["ports"]:
                supplies[pin["name"]].append((port["layer"],) + shape(port, units))
            continue
        if len(pin["ports"]) != 1:
            raise Failed(f"{pin['name']} has {len(pin['ports'])} shapes, one expected")
        port = pin["ports"][0]
        centre, size = shape(port, units)
        edge, along = edge_of(centre, size, die, units)
        if edge == "inside":
            raise Failed(f"{pin['name']} at ({centre[0]:.3f}, {centre[1]:.3f}) is on no edge of the die")
        signals.append({"name": pin["name"], "direction": pin["direction"].lower(), "layer": port["layer"],
                        "centre": centre, "edge": edge, "along": along})

    summary = (f"The tables of this section are written by ``scripts/pin_map.py`` from ``{path}`` and are not "
               f"edited by hand. The {design_name} die is {width:.3f} x {height:.3f} um with its origin at the "
               f"lower left corner. It has {len(signals)} signal pins and "
               f"{sum(len(shapes) for shapes in supplies.values())} supply pins.")
    pin_map = [MAP_MARKS[0], ""] + textwrap.wrap(summary, 100) + [""]

    # placed blocks
    if blocks:
        rows = [[f"``{name}``", f"{x / units:.3f}", f"{y / units:.3f}", orient]
                for name, x, y, orient in sorted(blocks)]
        pin_map += list_table(f"Placed {block_master} instances (origin in um)",
                              ["Instance", "x", "y", "Orientation"], rows)

    # signal pins by port
    buses = defaultdict(list)
    for signal in signals:
        buses[bus_name(signal["name"])].append(signal)
    pin_map += [".. csv-table:: Signal pins by port (position along the edge in um, y on the west and east "
                "edges, x on the north edge)",
                "   :header: Group, Port, Dir, Pins, Edge, Layers, Position",
                "   :widths: 20 18 6 6 8 10 20",
                ""]
    for name in sorted(buses, key=lambda bus: (group_order(bus), bus)):
        members = buses[name]
        edges = " and ".join(sorted({member["edge"] for member in members}))
        layers = " and ".join(sorted({member["layer"] for member in members}))
        along = [member["along"] for member in members]
        span = f"{min(along):.3f}" if len(members) == 1 else f"{min(along):.3f} to {max(along):.3f}"
        pin_map.append(f"   {group_of(name)}, ``{name}``, {members[0]['direction']}, {len(members)}, {edges}, "
                       f"{layers}, {span}")
    pin_map.append("")

    # supply pins
    rows = []
    for net in sorted(supplies):
        shapes = supplies[net]
        layers = sorted({layer for layer, _, _ in shapes})
        sizes = sorted({f"{size[0]:g} x {size[1]:g}" for _, _, size in shapes})
        xs = sorted({round(centre[0], 3) for _, centre, _ in shapes})
        ys = sorted({round(centre[1], 3) for _, centre, _ in shapes})
        rows.append([f"``{net}``", len(shapes), " and ".join(layers), " and ".join(sizes),
                     f"{len(xs)} at x = {xs[0]:g} to {xs[-1]:g}, pitch {pitch_of(xs)}",
                     f"{len(ys)} at y = {ys[0]:g} to {ys[-1]:g}, pitch {pitch_of(ys)}"])
    pin_map += list_table("Supply pins (bump landing shapes, centres in um)",
                          ["Net", "Shapes", "Layer", "Size (um)", "Columns", "Rows"], rows)
    pin_map.append(MAP_MARKS[1])

    # every signal pin
    pin_table = [TABLE_MARKS[0], "",
                 f"Written by ``scripts/pin_map.py`` from ``{path}``.", "",
                 ".. csv-table:: Every signal pin (centre in um)",
                 "   :header: Port, Dir, Edge, Layer, x, y",
                 "   :widths: 30 10 10 10 20 20",
                 ""]
    for signal in sorted(signals, key=lambda signal: (group_order(signal["name"]), bus_name(signal["name"]),
                                                      bit_of(signal["name"]))):
        x, y = signal["centre"]
        pin_table.append(f"   {signal['name']}, {signal['direction']}, {signal['edge']}, {signal['layer']}, "
                         f"{x:.3f}, {y:.3f}")
    pin_table += ["", TABLE_MARKS[1]]
    return pin_map, pin_table


def replace_section(text, marks, lines):
    try:
        begin = text.index(marks[0])
        end = text.index(marks[1], begin)
    except ValueError:
        raise Failed(f"no lines '{marks[0]}' and '{marks[1]}'")
    text[begin:end + 1] = lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="final DEF of the level")
    parser.add_argument("--design", default="cabac_top")
    parser.add_argument("--block", default="cabac_engine", help="master of the placed blocks to list")
    parser.add_argument("--update", metavar="RST", help="replace the generated sections of this document")
    args = parser.parse_args()

    try:
        pin_map, pin_table = render(args.def_file, args.design, args.block)
        if not args.update:
            print("\n".join(pin_map + [""] + pin_table))
            return 0
        text = open(args.update).read().split("\n")
        replace_section(text, MAP_MARKS, pin_map)
        replace_section(text, TABLE_MARKS, pin_table)
        with open(args.update, "w") as stream:
            stream.write("\n".join(text))
    except (Failed, OSError) as error:
        print(f"pin map: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
