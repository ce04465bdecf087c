#!/usr/bin/env python3
"""Static IR drop map as a PNG."""

import argparse
import csv
import os
import struct
import sys
import zlib

HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]

# Glyphs of three columns and five rows, one string per row
GLYPHS = {
    "0": ["111", "101", "101", "101", "111"],
    "1": ["010", "110", "010", "010", "111"],
    "2": ["111", "001", "111", "100", "111"],
    "3": ["111", "001", "111", "001", "111"],
    "4": ["101", "101", "111", "001", "001"],
    "5": ["111", "100", "111", "001", "111"],
    "6": ["111", "100", "111", "101", "111"],
    "7": ["111", "001", "001", "001", "001"],
    "8": ["111", "101", "111", "101", "111"],
    "9": ["111", "101", "111", "001", "111"],
    ".": ["000", "000", "000", "000", "010"],
    "%": ["101", "001", "010", "100", "101"],
    "-": ["000", "000", "111", "000", "000"],
    " ": ["000", "000", "000", "000", "000"],
    "m": ["000", "110", "111", "101", "101"],
    "V": ["101", "101", "101", "101", "010"],
    "D": ["110", "101", "101", "101", "110"],
    "S": ["011", "100", "010", "001", "110"],
    "a": ["000", "011", "101", "101", "011"],
    "x": ["000", "101", "010", "101", "101"],
}

# Color map stops from no drop to full scale
STOPS = [(0.0, (20, 20, 110)), (0.25, (30, 90, 230)), (0.5, (40, 200, 120)), (0.75, (240, 220, 40)), (1.0, (220, 30, 30))]
EMPTY = (60, 60, 60)
OVER = (255, 255, 255)
BACKGROUND = (0, 0, 0)
TEXT = (230, 230, 230)


def fail(text):
    sys.exit(f"ir_picture: {text}")


def read_drops(path, net, supply):
    drops = []
    with open(path, newline="") as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header != HEADER:
            fail(f"{path}: header {header} is not {HEADER}")
        for number, row in enumerate(rows, start=2):
            try:
                if len(row) != 6:
                    raise ValueError
                x, y, voltage = float(row[3]), float(row[4]), float(row[5])
            except ValueError:
                fail(f"{path}:{number}: unexpected line: {','.join(row)}")
            drop = supply - voltage if net == "VDD" else voltage
            drops.append((drop, row[0], x, y))
    if not drops:
        fail(f"{path}: no terminals")
    return drops


def color(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(STOPS, STOPS[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return STOPS[-1][1]


def draw_text(image, left, top, text, zoom):
    for index, char in enumerate(text):
        glyph = GLYPHS.get(char)
        if glyph is None:
            fail(f"no glyph for {char!r}")
        for row, bits in enumerate(glyph):
            for column, bit in enumerate(bits):
                if bit == "1":
                    for dy in range(zoom):
                        for dx in range(zoom):
                            image[top + row * zoom + dy][left + (index * 4 + column) * zoom + dx] = TEXT


def write_png(path, image):
    height = len(image)
    width = len(image[0])
    raw = b"".join(b"\x00" + bytes(value for pixel in line for value in pixel) for line in image)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("voltages", help="NET.voltage.csv of an IR run, one line per cell supply terminal")
    parser.add_argument("--output", required=True, help="PNG to write")
    parser.add_argument("--net", help="VDD or VSS; taken from the file name when not given")
    parser.add_argument("--supply", type=float, default=0.7, help="supply voltage, V")
    parser.add_argument("--scale-mv", type=float, help="drop at the top of the color bar; the worst drop when not given")
    parser.add_argument("--limit-pct", type=float, help="draw every place over this drop in white")
    parser.add_argument("--size", type=int, default=600, help="pixels along the longer side of the map")
    args = parser.parse_args()

    net = args.net or os.path.basename(args.voltages).split(".")[0]
    if net not in ("VDD", "VSS"):
        fail(f"net {net} is neither VDD nor VSS; give --net")

    # Read the terminals
    drops = read_drops(args.voltages, net, args.supply)
    worst = max(drops)
    print(
        f"ir_picture: {len(drops)} {net} terminals in {args.voltages}, worst {worst[0] * 1000:.2f} mV "
        f"({100 * worst[0] / args.supply:.3f} %) at {worst[1]} ({worst[2]:.3f}, {worst[3]:.3f})"
    )

    # Size the bins
    # A bin is no finer than the pitch of the rows, and is drawn as a square of pixels.
    x_low = min(x for _, _, x, _ in drops)
    x_high = max(x for _, _, x, _ in drops)
    y_low = min(y for _, _, _, y in drops)
    y_high = max(y for _, _, _, y in drops)
    levels = sorted({y for _, _, _, y in drops})
    row_pitch = min((b - a for a, b in zip(levels, levels[1:]) if b - a > 1e-6), default=0.0)
    step = max(max(x_high - x_low, y_high - y_low) / (args.size - 1), row_pitch)
    columns = int((x_high - x_low) / step) + 1
    rows = int((y_high - y_low) / step) + 1
    enlarge = max(1, args.size // max(columns, rows))

    # Keep the worst drop in each bin
    cells = [[None] * columns for _ in range(rows)]
    for drop, _, x, y in drops:
        row = rows - 1 - int((y - y_low) / step)
        column = int((x - x_low) / step)
        if cells[row][column] is None or drop > cells[row][column]:
            cells[row][column] = drop

    # Give a bin without a terminal the drop of the nearest bin in its row
    # A wide cell has its supply terminal at one place, so the bins over the rest of it are empty.
    for bins in cells:
        filled = [index for index, drop in enumerate(bins) if drop is not None]
        for index, drop in enumerate(bins):
            if drop is None and filled:
                nearest = min(filled, key=lambda other: abs(other - index))
                if abs(nearest - index) <= 4:
                    bins[index] = bins[nearest]

    # Set the scale and the limit
    scale = (args.scale_mv / 1000) if args.scale_mv else worst[0]
    if scale <= 0:
        fail(f"full scale {scale * 1000:g} mV is not positive")
    limit = args.limit_pct / 100 * args.supply if args.limit_pct is not None else None
    over = sum(1 for drop, _, _, _ in drops if limit is not None and drop > limit)
    print(f"ir_picture: {columns} x {rows} bins of {step:.3f} um, each {enlarge} pixels wide, full scale {scale * 1000:.2f} mV")
    if limit is not None:
        print(f"ir_picture: {over} terminals over {args.limit_pct:g} % ({limit * 1000:.2f} mV), drawn white")

    # Draw the map, the color bar and the labels
    zoom = 2
    line = 6 * zoom
    margin = 10
    bar = 20
    label = 4 * zoom * 9
    map_width = columns * enlarge
    map_height = rows * enlarge
    width = margin + map_width + margin + bar + margin + label + margin
    height = margin + line + margin + map_height + margin
    image = [[BACKGROUND] * width for _ in range(height)]
    top = margin + line + margin
    for row in range(map_height):
        for column in range(map_width):
            drop = cells[row // enlarge][column // enlarge]
            if drop is None:
                pixel = EMPTY
            elif limit is not None and drop > limit:
                pixel = OVER
            else:
                pixel = color(drop / scale)
            image[top + row][margin + column] = pixel
    bar_left = margin + map_width + margin
    for row in range(map_height):
        pixel = color(1.0 - row / max(map_height - 1, 1))
        for column in range(bar):
            image[top + row][bar_left + column] = pixel
    draw_text(image, margin, margin, f"{net} max {worst[0] * 1000:.2f} mV {100 * worst[0] / args.supply:.3f}%", zoom)
    draw_text(image, bar_left + bar + margin, top, f"{scale * 1000:.2f} mV", zoom)
    draw_text(image, bar_left + bar + margin, top + map_height - 5 * zoom, "0 mV", zoom)
    write_png(args.output, image)
    print(f"ir_picture: wrote {args.output}")


if __name__ == "__main__":
    main()
