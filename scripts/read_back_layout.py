"""Read a level's LEF abstract and GDS back in KLayout and hold them against its Liberty pins."""
import argparse
import os
import re
import sys

import klayout.db as db

SUPPLIES = {"VDD", "VSS"}


def top_labels(layout, cell, layer_names=None):
    names = set()
    for index in layout.layer_indexes():
        if layer_names and not layout.get_info(index).name.endswith(layer_names):
            continue
        for shape in cell.shapes(index).each():
            if shape.is_text():
                names.add(shape.text_string)
    return names


def read(level, path, options=None):
    layout = db.Layout()
    try:
        if options is None:
            layout.read(path)
        else:
            layout.read(path, options)
    except Exception as error:  # klayout raises its own RuntimeError subclasses
        raise SystemExit(f"READ BACK FAIL: {level} layout: {path} does not read: {str(error).splitlines()[0]}")
    return layout


def read_lef(level, path):
    options = db.LoadLayoutOptions()
    options.lefdef_config.produce_lef_pins = True
    options.lefdef_config.produce_lef_labels = True
    options.lefdef_config.produce_cell_outlines = True
    return read(level, path, options)


def same_box(first, second, dbu):
    edges = zip((first.left, first.bottom, first.right, first.top), (second.left, second.bottom, second.right, second.top))
    return all(abs(a - b) <= 2 * dbu for a, b in edges)


def differences(found, wanted):
    missing = sorted(wanted - found)
    extra = sorted(found - wanted)
    parts = []
    if missing:
        parts.append(f"{len(missing)} missing ({', '.join(missing[:3])})")
    if extra:
        parts.append(f"{len(extra)} extra ({', '.join(extra[:3])})")
    return ", ".join(parts)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--pins", required=True, help="pin list from the Liberty read-back")
    parser.add_argument("--block", nargs=3, metavar=("NAME", "LEF", "COUNT"), help="a block placed in the level")
    parser.add_argument("--empty", default="$^", help="cells that may have no layout")
    args = parser.parse_args()
    failures = []

    if not os.path.isfile(args.pins):
        raise SystemExit(f"READ BACK FAIL: {args.level} layout: no pin list {args.pins} from the Liberty read-back")
    with open(args.pins) as pin_file:
        liberty_pins = {line.split()[0] for line in pin_file if line.strip()}
    if not liberty_pins:
        failures.append(f"{args.pins} lists no pins")

    # abstract
    lef = read_lef(args.level, args.lef)
    macros = [cell.name for cell in lef.top_cells()]
    if macros != [args.level]:
        failures.append(f"the LEF holds {macros}, not the one macro {args.level}")
    outline = lef.cell(args.level).dbbox() if lef.cell(args.level) else db.DBox()
    if outline.empty() or outline.area() == 0:
        failures.append("the LEF macro has no size")
    lef_pins = top_labels(lef, lef.cell(args.level), ".LABEL") if lef.cell(args.level) else set()
    if not SUPPLIES <= lef_pins:
        failures.append(f"the LEF lacks supply pins {sorted(SUPPLIES - lef_pins)}")
    if lef_pins - SUPPLIES != liberty_pins:
        failures.append(f"LEF pins against the Liberty: {differences(lef_pins - SUPPLIES, liberty_pins)}")

    # layout
    gds = read(args.level, args.gds)
    tops = [cell.name for cell in gds.top_cells()]
    if tops != [args.level]:
        failures.append(f"the GDS has top cells {tops}, not {args.level}")
    top = gds.cell(args.level)
    if top is not None:
        box = top.dbbox()
        if not same_box(box, outline, gds.dbu):
            failures.append(f"the GDS spans {box}, the LEF {outline}")
        gds_pins = top_labels(gds, top)
        if gds_pins != lef_pins:
            failures.append(f"GDS pin labels against the LEF: {differences(gds_pins, lef_pins)}")
        allowed = re.compile(args.empty)
        empty = [cell.name for cell in gds.each_cell() if cell.is_empty() and not allowed.match(cell.name)]
        if empty:
            failures.append(f"{len(empty)} cells without layout, such as {empty[0]}")

        if args.block:
            name, block_lef, count = args.block
            block = gds.cell(name)
            block_layout = read_lef(args.level, block_lef)
            block_outline = block_layout.cell(name)
            if block is None or block_outline is None:
                failures.append(f"no cell {name} in the GDS or its LEF")
            else:
                placed = sum(1 for instance in top.each_inst() if instance.cell_index == block.cell_index())
                if placed != int(count):
                    failures.append(f"{placed} instances of {name}, and {count} are expected")
                if not same_box(block.dbbox(), block_outline.dbbox(), gds.dbu):
                    failures.append(f"{name} spans {block.dbbox()} in the GDS and {block_outline.dbbox()} in its LEF")

    for failure in failures:
        print(f"READ BACK FAIL: {args.level} layout: {failure}")
    if failures:
        sys.exit(1)
    print(f"READ BACK PASS: {args.level} LEF {outline.width():.3f} x {outline.height():.3f} um with "
          f"{len(lef_pins)} pins, GDS with {gds.cells()} cells and the same pins")


if __name__ == "__main__":
    main()
