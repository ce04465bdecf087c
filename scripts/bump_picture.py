#!/usr/bin/env python3
"""Picture of the engine's bump map over its outline."""

import argparse
import csv
import os
import re
import subprocess
import sys
import tempfile

SCALE = 2.0
MARGIN = 30.0
FONT = "DejaVu Sans"
STRAP_PITCH_UM = 50.0 / 16
STRIP_UM = 2.0
COLORS = {"VDD": "#d62728", "VSS": "#1f5fbf"}
TILE = re.compile(r"^\s*-\s+(\S+)\s+(\w+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")


def read_bumps(path):
    outline = None
    pad = None
    strips = None
    rows = []
    with open(path) as handle:
        lines = handle.readlines()
    for line in lines:
        if line.startswith("# outline_um"):
            words = line.split()
            outline = (float(words[2]), float(words[3]))
            pad = float(words[words.index("pad_um") + 1])
            strips = int(words[words.index("strips") + 1])
    body = [line for line in lines if not line.startswith("#")]
    for row in csv.DictReader(body):
        if row["net"] not in COLORS:
            sys.exit(f"bump_picture: bump {row['bump']} on unknown net {row['net']}")
        rows.append((row["bump"], row["net"], float(row["x_um"]), float(row["y_um"])))
    if outline is None or pad is None or strips is None or not rows:
        sys.exit(f"bump_picture: no outline, pad size, strip count or bump in {path}")
    return outline, pad, strips, rows


def read_tiles(def_path, lef_path, cell):
    # Tile origins from the DEF and the tile's size from its abstract
    with open(lef_path) as handle:
        size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", handle.read(), re.M)
    if not size:
        sys.exit(f"bump_picture: no SIZE in {lef_path}")
    width, height = float(size.group(1)), float(size.group(2))
    units = None
    tiles = []
    with open(def_path) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            match = TILE.match(line)
            if match and match.group(2) == cell:
                tiles.append((match.group(1), int(match.group(3)) / units, int(match.group(4)) / units))
    if not tiles:
        sys.exit(f"bump_picture: no instance of {cell} in {def_path}")
    return [(name, x, y, width, height) for name, x, y in tiles]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bumps", default="floorplan/bumps.csv")
    parser.add_argument("--def", dest="def_path", required=True, help="placed or floorplan DEF of the top")
    parser.add_argument("--lef", required=True, help="the tile's abstract")
    parser.add_argument("--cell", default="csv_tile")
    parser.add_argument("--output", required=True, help="PNG file")
    args = parser.parse_args()

    (width, height), pad, strips, bumps = read_bumps(args.bumps)
    pad_width = (strips - 1) * STRAP_PITCH_UM + STRIP_UM
    tiles = read_tiles(args.def_path, args.lef, args.cell)
    print(f"bump_picture: outline {width:.3f} x {height:.3f} um, {len(bumps)} bumps, {len(tiles)} tiles")

    # Map um to picture points, y upward
    def point(x, y):
        return MARGIN + x * SCALE, MARGIN + (height - y) * SCALE

    picture_width = 2 * MARGIN + width * SCALE
    picture_height = 2 * MARGIN + height * SCALE + 30
    shapes = [f'<rect x="0" y="0" width="{picture_width:.1f}" height="{picture_height:.1f}" fill="white"/>']

    # Draw the outline and the tiles
    # ImageMagick's renderer drops the stroke of a filled rectangle, so each edge is drawn as an
    # inset fill over a darker one.
    def framed(left, top, box_width, box_height, fill, edge, line):
        return [f'<rect x="{left:.1f}" y="{top:.1f}" width="{box_width:.1f}" height="{box_height:.1f}" fill="{edge}"/>',
                f'<rect x="{left + line:.1f}" y="{top + line:.1f}" width="{box_width - 2 * line:.1f}" '
                f'height="{box_height - 2 * line:.1f}" fill="{fill}"/>']

    left, top = point(0, height)
    shapes += framed(left, top, width * SCALE, height * SCALE, "#f4f4f4", "black", 2)
    for name, x, y, tile_width, tile_height in tiles:
        left, top = point(x, y + tile_height)
        shapes += framed(left, top, tile_width * SCALE, tile_height * SCALE, "#dcdcdc", "#606060", 1)

        # Label the tile midway between two bump rows, clear of the pads
        label_y = 50.0 * round((y + tile_height / 2) / 50.0)
        label_x, label_y = point(x + tile_width / 2, label_y)
        shapes.append(f'<text x="{label_x:.1f}" y="{label_y:.1f}" font-family="{FONT}" font-size="14" '
                      f'text-anchor="middle" fill="#404040">{name}</text>')

    # Draw every bump pad as its M9 strips in its net's colour
    for name, net, x, y in bumps:
        for strip in range(strips):
            strip_x = x - pad_width / 2 + strip * STRAP_PITCH_UM
            left, top = point(strip_x, y + pad / 2)
            shapes.append(f'<rect x="{left:.1f}" y="{top:.1f}" width="{STRIP_UM * SCALE:.1f}" '
                          f'height="{pad * SCALE:.1f}" fill="{COLORS[net]}"/>')

    # Add the key and the outline's size
    counts = {net: sum(1 for bump in bumps if bump[1] == net) for net in COLORS}
    key_y = picture_height - 14
    key_x = MARGIN
    for net, color in COLORS.items():
        shapes.append(f'<rect x="{key_x:.1f}" y="{key_y - 11:.1f}" width="12" height="12" fill="{color}"/>')
        shapes.append(f'<text x="{key_x + 18:.1f}" y="{key_y:.1f}" font-family="{FONT}" font-size="13">'
                      f'{net} ({counts[net]})</text>')
        key_x += 110
    shapes.append(f'<text x="{key_x:.1f}" y="{key_y:.1f}" font-family="{FONT}" font-size="13">'
                  f'pads of {strips} strips, {pad_width:g} x {pad:g} um on M9, '
                  f'outline {width:.3f} x {height:.3f} um</text>')

    # Render the SVG to PNG
    # ImageMagick's own SVG renderer finds no font by family alone, so the font is named as well.
    with tempfile.TemporaryDirectory() as folder:
        svg_path = os.path.join(folder, "bumps.svg")
        with open(svg_path, "w") as handle:
            handle.write(f'<svg xmlns="http://www.w3.org/2000/svg" width="{picture_width:.0f}" '
                         f'height="{picture_height:.0f}">\n')
            handle.write("\n".join(shapes) + "\n</svg>\n")
        command = ["convert", "-font", FONT.replace(" ", "-"), svg_path,
                   "-set", "comment", "Generated by scripts/bump_picture.py from floorplan/bumps.csv",
                   "-colors", "64", args.output]
        result = subprocess.run(command, capture_output=True, text=True)
        if result.returncode != 0 or not os.path.exists(args.output):
            sys.exit(f"bump_picture: convert failed: {result.stderr.strip()}")
    print(f"bump_picture: written to {args.output}")


if __name__ == "__main__":
    main()
