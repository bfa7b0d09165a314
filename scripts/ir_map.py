#!/usr/bin/env python3
"""Static drop of one rail as a PNG map over the die, from the sign-off ir check's RAIL.voltage.csv."""

import argparse
import csv
import os
import re
import struct
import sys
import zlib

import numpy as np

NOMINAL_V = {"VDD": 0.70, "VSS": 0.0}
SUPPLY_V = 0.70
COLUMNS = ("Instance", "X location", "Y location", "Voltage")

# viridis at nine even steps
PALETTE = np.array([
    (68, 1, 84), (71, 44, 122), (59, 81, 139), (44, 113, 142), (33, 144, 141),
    (39, 173, 129), (92, 200, 99), (170, 220, 50), (253, 231, 37)], dtype=float)
NO_PIN = (200, 200, 200)
INK = (40, 40, 40)
PAPER = (255, 255, 255)

# 5x7 glyphs for the scale labels
GLYPHS = {
    "0": ".###.#...##..###.#.###..##...#.###.",
    "1": "..#...##....#....#....#....#...###.",
    "2": ".###.#...#....#...#...#...#...#####",
    "3": "####.....#....#.###.....##...#.###.",
    "4": "...#...##..#.#.#..#.#####...#....#.",
    "5": "######....####.....#....##...#.###.",
    "6": "..##..#...#....####.#...##...#.###.",
    "7": "#####....#...#...#...#....#....#...",
    "8": ".###.#...##...#.###.#...##...#.###.",
    "9": ".###.#...##...#.####....#...#..##..",
    ".": ".........................##...##...",
    "m": "..........##.#.#.#.##.#.##...##...#",
    "V": "#...##...##...##...##...#.#.#...#..",
    "D": "####.#...##...##...##...##...#####.",
    "S": ".#####....#.....###.....#....#####.",
    " ": "...................................",
}


class Failed(Exception):
    pass


def read_pins(path):
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise Failed(f"{path}: {error.strerror}")
    with handle:
        reader = csv.reader(handle)
        header = [name.strip() for name in next(reader, [])]
        missing = [name for name in COLUMNS if name not in header]
        if missing:
            raise Failed(f"{path}: no column {', '.join(missing)} (columns: {', '.join(header) or 'none'})")
        index = [header.index(name) for name in COLUMNS]
        names, points = [], []
        for number, row in enumerate(reader, start=2):
            if not row:
                continue
            try:
                fields = [row[column] for column in index]
                points.append([float(value) for value in fields[1:]])
            except (IndexError, ValueError):
                raise Failed(f"{path}: line {number} unread: {','.join(row)}")
            names.append(fields[0].replace("\\", ""))
    if not points:
        raise Failed(f"{path}: no rows")
    return names, np.array(points)


def read_die(path):
    units = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[:1] == ["DIEAREA"]:
                corners = [float(value) for value in re.findall(r"-?\d+", line)]
                if units is None or len(corners) != 4:
                    break
                return [value / units for value in corners]
            elif words[:1] == ["COMPONENTS"]:
                break
    raise Failed(f"{path}: no DIEAREA with units before COMPONENTS")


def colours(values):
    position = np.clip(values, 0.0, 1.0) * (len(PALETTE) - 1)
    low = np.minimum(np.floor(position).astype(int), len(PALETTE) - 2)
    weight = (position - low)[..., None]
    return (PALETTE[low] * (1 - weight) + PALETTE[low + 1] * weight).round().astype(np.uint8)


def draw_text(canvas, text, left, top, scale):
    for offset, char in enumerate(text):
        bits = np.array([bit == "#" for bit in GLYPHS[char]]).reshape(7, 5)
        block = np.kron(bits, np.ones((scale, scale), dtype=bool))
        x = left + offset * 6 * scale
        canvas[top:top + block.shape[0], x:x + block.shape[1]][block] = INK


def text_width(text, scale):
    return (6 * len(text) - 1) * scale


def write_png(path, canvas, notes):
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    height, width, _ = canvas.shape
    rows = np.concatenate([np.zeros((height, 1), dtype=np.uint8), canvas.reshape(height, width * 3)], axis=1)
    text = b"".join(chunk(b"tEXt", key.encode("latin-1") + b"\0" + value.encode("latin-1"))
                    for key, value in notes.items())
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(text)
        handle.write(chunk(b"IDAT", zlib.compress(rows.tobytes(), 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("csv", help="RAIL.voltage.csv of the ir check")
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--def", dest="def_path", help="DEF whose DIEAREA frames the map (default: the pins' extent)")
    parser.add_argument("--rail", help="rail name (default: from the file name)")
    parser.add_argument("--nominal", type=float, help="nominal rail voltage in V (default: 0.70 for VDD, 0 for VSS)")
    parser.add_argument("--width", type=int, default=560, help="map width in pixels")
    parser.add_argument("--bin-um", type=float, default=2.16, help="side of the square over which the worst drop is taken")
    parser.add_argument("--scale-mv", type=float, help="top of the colour scale in mV (default: the worst drop)")
    args = parser.parse_args()

    rail = args.rail or os.path.basename(args.csv).split(".")[0]
    try:
        nominal = args.nominal if args.nominal is not None else NOMINAL_V.get(rail)
        if nominal is None:
            raise Failed(f"{args.csv}: no nominal voltage for rail {rail}, give --nominal")
        names, points = read_pins(args.csv)
        die = read_die(args.def_path) if args.def_path else [
            points[:, 0].min(), points[:, 1].min(), points[:, 0].max(), points[:, 1].max()]
    except Failed as error:
        print(f"FAIL  {error}")
        return 1

    # drop in mV on either rail
    drop = np.abs(nominal - points[:, 2]) * 1000.0
    worst = int(np.argmax(drop))
    scale = args.scale_mv or max(drop[worst], 1e-6)

    # worst drop in each bin
    x0, y0, x1, y1 = die
    columns = max(1, int(np.ceil((x1 - x0) / args.bin_um)))
    rows = max(1, int(np.ceil((y1 - y0) / args.bin_um)))
    column = np.clip(((points[:, 0] - x0) / args.bin_um).astype(int), 0, columns - 1)
    row = np.clip(((y1 - points[:, 1]) / args.bin_um).astype(int), 0, rows - 1)
    bins = np.full((rows, columns), -1.0)
    np.maximum.at(bins, (row, column), drop)

    # a macro's pins stand alone in its grey outline, so each lone bin is widened to be seen
    filled = np.pad(bins >= 0, 1)
    neighbours = sum(np.roll(np.roll(filled, dr, 0), dc, 1) for dr in (-1, 0, 1) for dc in (-1, 0, 1))[1:-1, 1:-1]
    lone = (bins >= 0) & (neighbours == 1)
    spread = bins.copy()
    reach = max(1, int(round(6 * (x1 - x0) / args.width / args.bin_um)))
    for lone_row, lone_column in zip(*np.nonzero(lone)):
        top, left = max(lone_row - reach, 0), max(lone_column - reach, 0)
        block = spread[top:lone_row + reach + 1, left:lone_column + reach + 1]
        block[block < 0] = bins[lone_row, lone_column]
    bins = spread

    # map pixels onto bins, north up
    width = args.width
    height = max(1, int(round(width * (y1 - y0) / (x1 - x0))))
    pixel_row = np.minimum((np.arange(height) + 0.5) * rows / height, rows - 1).astype(int)
    pixel_column = np.minimum((np.arange(width) + 0.5) * columns / width, columns - 1).astype(int)
    values = bins[pixel_row][:, pixel_column]
    picture = colours(values / scale)
    picture[values < 0] = NO_PIN

    # worst pin ringed in ink
    worst_x = int((points[worst, 0] - x0) / (x1 - x0) * width)
    worst_y = int((y1 - points[worst, 1]) / (y1 - y0) * height)
    for radius in (5, 6):
        top, bottom = max(worst_y - radius, 0), min(worst_y + radius, height - 1)
        left, right = max(worst_x - radius, 0), min(worst_x + radius, width - 1)
        picture[top, left:right + 1] = picture[bottom, left:right + 1] = INK
        picture[top:bottom + 1, left] = picture[top:bottom + 1, right] = INK

    # die frame, then the scale bar and its labels below
    margin, text_scale = 12, 2
    text_height = 7 * text_scale
    bar_height = 14
    canvas = np.full((margin + height + 2 + 12 + bar_height + 6 + text_height + margin, width + 2 + 2 * margin, 3),
                     PAPER, dtype=np.uint8)
    canvas[margin:margin + height + 2, margin:margin + width + 2] = INK
    canvas[margin + 1:margin + 1 + height, margin + 1:margin + 1 + width] = picture

    bar_top = margin + height + 2 + 12
    label = rail if all(char in GLYPHS for char in rail) else ""
    bar_left = margin + (text_width(label, text_scale) + 12 if label else 0)
    bar_width = margin + width + 2 - bar_left
    if label:
        draw_text(canvas, label, margin, bar_top + (bar_height - text_height) // 2, text_scale)
    canvas[bar_top:bar_top + bar_height, bar_left:bar_left + bar_width] = colours(np.linspace(0.0, 1.0, bar_width))[None]
    text_top = bar_top + bar_height + 6
    low, middle, high = "0.00", f"{scale / 2:.2f}", f"{scale:.2f} mV"
    draw_text(canvas, low, bar_left, text_top, text_scale)
    draw_text(canvas, middle, bar_left + (bar_width - text_width(middle, text_scale)) // 2, text_top, text_scale)
    draw_text(canvas, high, bar_left + bar_width - text_width(high, text_scale), text_top, text_scale)

    summary = (f"{rail} static drop from {nominal:.2f} V, {len(names)} pins, worst {drop[worst]:.3f} mV "
               f"({100.0 * drop[worst] / 1000.0 / SUPPLY_V:.3f}% of {SUPPLY_V:.2f} V) at {names[worst]} "
               f"({points[worst, 0]:.3f}, {points[worst, 1]:.3f})")
    directory = os.path.dirname(args.out)
    if directory:
        os.makedirs(directory, exist_ok=True)
    write_png(args.out, canvas, {
        "Title": f"{rail} static drop, {args.csv}",
        "Description": f"{summary}; colour scale 0 to {scale:.3f} mV, worst drop over {args.bin_um} um squares, "
                       f"grey where no pin of the rail lies, worst pin ringed",
        "Software": "scripts/ir_map.py",
    })
    print(summary)
    print(f"map {args.out}: {width} x {height} pixels over {x1 - x0:.2f} x {y1 - y0:.2f} um, "
          f"scale 0 to {scale:.3f} mV")
    return 0


if __name__ == "__main__":
    sys.exit(main())
