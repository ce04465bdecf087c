#!/usr/bin/env python3
"""IR feed points for the tile and the engine."""

import argparse
import math
import os
import re
import sys
from collections import defaultdict

NETS = ("VDD", "VSS")


def fail(text):
    sys.exit(f"ir_sources: {text}")


def read_tile_straps(path):
    straps = defaultdict(list)
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 6 or fields[0] not in NETS or fields[1] != "M6":
                fail(f"{path}: unexpected line: {line.rstrip()}")
            net, _, y, width, low, high = fields
            straps[net].append((float(y), float(width), float(low), float(high)))
    for net in NETS:
        if not straps[net]:
            fail(f"{path}: no M6 strap of {net}")
    return straps


def read_tile_m7(path):
    # Take the pitch, width and offset of the M7 straps that the top drops onto each tile
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    pitch = re.search(r"^set m7_pitch ([0-9.]+)", text, re.M)
    width = re.search(r"^set m7_width ([0-9.]+)", text, re.M)
    stripe = re.search(r"^add_pdn_stripe -grid tiles -layer M7 .*-offset ([0-9.]+)", text, re.M)
    if not (pitch and width and stripe):
        fail(f"{path}: no m7_pitch, m7_width or M7 stripe of the grid tiles")
    return float(pitch.group(1)), float(width.group(1)), float(stripe.group(1))


def read_lef_size(path):
    with open(path) as handle:
        match = re.search(r"^\s*SIZE ([0-9.]+) BY ([0-9.]+) ;", handle.read(), re.M)
    if not match:
        fail(f"{path}: no SIZE")
    return float(match.group(1)), float(match.group(2))


def tile_points(straps, tile_width, pitch, width, offset):
    # VDD straps start at the offset from the tile's west edge and VSS straps half a pitch east
    points = {}
    for index, net in enumerate(NETS):
        columns = []
        x = offset + index * pitch / 2
        while x + width / 2 <= tile_width + 1e-6:
            columns.append(round(x, 3))
            x += pitch
        points[net] = sorted(
            (x, y) for x in columns for y, _, low, high in straps[net] if low <= x - width / 2 and x + width / 2 <= high
        )
    return points


def read_bumps(path):
    bumps = []
    header = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"# outline_um \S+ \S+ pitch_um (\S+) pad_um (\S+) strips (\d+)", line)
            if match:
                header = (float(match.group(1)), float(match.group(2)), int(match.group(3)))
                continue
            if line.startswith("#") or line.startswith("bump,"):
                continue
            fields = line.strip().split(",")
            if len(fields) != 4 or fields[1] not in NETS:
                fail(f"{path}: unexpected line: {line.rstrip()}")
            bumps.append((fields[0], fields[1], float(fields[2]), float(fields[3])))
    if header is None:
        fail(f"{path}: no outline_um header with pitch_um, pad_um and strips")
    if not bumps:
        fail(f"{path}: no bumps")
    return bumps, header


def engine_points(bumps, header, strap_width):
    # Points that tile every strip of every pad: the M9 straps stand sixteen to a bump pitch, a pad is
    # the strips under its bump, and the sign-off command draws a square of 2 um around each point,
    # so points 2 um apart along a 2 um strip cover it from end to end
    pitch, pad, strips = header
    strap_pitch = pitch / 16
    first = math.floor(1000 * math.fmod(pitch / 2 + strap_pitch / 2, 2 * strap_pitch)) / 1000
    half_width = strips * strap_pitch / 2 - (strap_pitch - strap_width) / 2
    rows = round(pad / strap_width)
    if abs(rows * strap_width - pad) > 1e-6:
        fail(f"a pad {pad:g} um tall is no whole number of {strap_width:g} um squares")
    points = defaultdict(list)
    for name, net, x, y in bumps:
        centres = []
        index = math.ceil((x - half_width - first) / strap_pitch)
        while first + index * strap_pitch < x + half_width:
            centres.append(first + index * strap_pitch)
            index += 1
        if len(centres) != strips:
            fail(f"bump {name}: {len(centres)} M9 straps under its pad, not {strips}")
        for centre in centres:
            for row in range(rows):
                points[net].append((round(centre, 3), round(y - pad / 2 + strap_width * (row + 0.5), 3)))
    return {net: sorted(points[net]) for net in NETS}


def read_def_pins(path):
    # Collect the M9 boxes of the supply nets' pins, in DEF units
    boxes = defaultdict(list)
    units = None
    section = None
    net = None
    shapes = []
    with open(path) as handle:
        for line in handle:
            if units is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
            if line.startswith("PINS"):
                section = "pins"
                continue
            if line.startswith("END PINS"):
                break
            if section != "pins":
                continue
            match = re.match(r"\s*- \S+ \+ NET (\S+)", line)
            if match:
                net = match.group(1)
                shapes = []
            match = re.search(r"\+ LAYER M9 \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match and net in NETS:
                shapes.append(tuple(int(value) for value in match.groups()))
            match = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) N\b", line)
            if match and net in NETS:
                origin_x, origin_y = int(match.group(1)), int(match.group(2))
                for low_x, low_y, high_x, high_y in shapes:
                    boxes[net].append((origin_x + low_x, origin_y + low_y, origin_x + high_x, origin_y + high_y))
                shapes = []
    if units is None:
        fail(f"{path}: no UNITS")
    return units, boxes


def read_def_vias(path, via_pattern):
    # Collect the vias of each supply net and the placed tiles, in DEF units
    vias = defaultdict(set)
    tiles = {}
    units = None
    area = None
    net = None
    section = None
    with open(path) as handle:
        for line in handle:
            if units is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
            if area is None:
                match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    area = tuple(int(value) for value in match.groups())
            if line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("SPECIALNETS"):
                section = "specialnets"
            elif line.startswith("END "):
                section = None
            elif section == "components":
                match = re.match(r"\s*- (u_tile\d+) csv_tile \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match:
                    tiles[match.group(1)] = (int(match.group(2)), int(match.group(3)), match.group(4))
            elif section == "specialnets":
                match = re.match(r"\s*- (\S+)", line)
                if match:
                    net = match.group(1)
                match = re.search(r"\( (-?\d+) (-?\d+) \) (" + via_pattern + r")\b", line)
                if match and net in NETS:
                    vias[net].add((int(match.group(1)), int(match.group(2))))
    if units is None or area is None:
        fail(f"{path}: no UNITS or DIEAREA")
    return units, area, tiles, vias


def check_tile(points, def_path, tile_width, tile_height):
    units, _, tiles, vias = read_def_vias(def_path, r"via6_7_\w+")
    if not tiles:
        fail(f"{def_path}: no csv_tile instances")
    width = round(tile_width * units)
    height = round(tile_height * units)
    expected = {net: {(round(x * units), round(y * units)) for x, y in points[net]} for net in NETS}
    failures = 0
    for name in sorted(tiles, key=lambda text: int(text[6:])):
        origin_x, origin_y, orient = tiles[name]
        if orient not in ("N", "FS"):
            fail(f"{name} is placed {orient}; only N and FS are read")
        for net in NETS:
            found = set()
            for x, y in vias[net]:
                if origin_x <= x <= origin_x + width and origin_y <= y <= origin_y + height:
                    local_y = y - origin_y if orient == "N" else origin_y + height - y
                    found.add((x - origin_x, local_y))
            same = found == expected[net]
            failures += not same
            print(
                f"ir_sources: {name} ({orient}) {net}: {len(found)} M6-M7 vias in tile coordinates, "
                f"{'equal to' if same else 'DIFFERENT from'} the {len(expected[net])} feed points"
            )
    return failures


def check_engine(points, def_path, square):
    units, boxes = read_def_pins(def_path)
    failures = 0
    half = round(square * units / 2)
    for net in NETS:
        outside = []
        for x, y in points[net]:
            px, py = round(x * units), round(y * units)
            if not any(low_x <= px - half and px + half <= high_x and low_y <= py - half and py + half <= high_y
                       for low_x, low_y, high_x, high_y in boxes[net]):
                outside.append((x, y))
        failures += bool(outside) or not boxes[net]
        print(
            f"ir_sources: {net}: {len(points[net]) - len(outside)} of {len(points[net])} feed squares inside "
            f"one of the {len(boxes[net])} M9 pin boxes of {net} {outside[:3] if outside else ''}"
        )
    return failures


def write_fragment(path, command, header, points):
    with open(path, "w") as handle:
        handle.write(f"# Generated by scripts/ir_sources.py ({command}); do not edit.\n")
        for line in header:
            handle.write(f"# {line}\n")
        handle.write("\n[power]\n")
        for net, layer in points:
            handle.write(f"sources.{net} = [\n")
            for x, y in points[(net, layer)]:
                handle.write(f'  ["{layer}", {x:.3f}, {y:.3f}],\n')
            handle.write("]\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    levels = parser.add_subparsers(dest="level", required=True)

    tile = levels.add_parser("tile", help="points where the top's M7 straps meet the tile's M6 straps")
    tile.add_argument("--straps", default="build/csv_tile/power_straps.txt")
    tile.add_argument("--grid", default="flow/engine/pdn.tcl", help="the top's grid script")
    tile.add_argument("--check-def", help="top DEF whose M6-M7 vias must equal the points in every tile")
    tile.add_argument("--lef", default="build/csv_tile/csv_tile.lef", help="tile abstract, for its size in --check-def")
    tile.add_argument("--output", default="signoff/csv_tile.sources.toml")

    engine = levels.add_parser("engine", help="points that tile each strip of each bump pad")
    engine.add_argument("--bumps", default="floorplan/bumps.csv")
    engine.add_argument("--strap-width", type=float, default=2.0, help="width of the M8 and M9 straps, um")
    engine.add_argument("--check-def", help="top DEF in which every point's square must lie inside an M9 pin of its net")
    engine.add_argument("--output", default="signoff/csv_engine.sources.toml")

    args = parser.parse_args()
    failures = 0

    if args.level == "tile":
        straps = read_tile_straps(args.straps)
        pitch, width, offset = read_tile_m7(args.grid)
        tile_width = max(high for net in NETS for _, _, _, high in straps[net])
        points = tile_points(straps, tile_width, pitch, width, offset)
        print(
            f"ir_sources: tile {tile_width:.3f} um wide, M7 straps every {pitch:g} um from {offset:g} um, "
            f"{len(points['VDD'])} VDD and {len(points['VSS'])} VSS points"
        )
        if args.check_def:
            lef_width, tile_height = read_lef_size(args.lef)
            if abs(lef_width - tile_width) > 0.001:
                fail(f"{args.lef} gives a width of {lef_width:.3f} um and the straps end at {tile_width:.3f} um")
            failures = check_tile(points, args.check_def, tile_width, tile_height)
        header = [
            f"Feed points of the tile's IR run, on M6 in tile coordinates. They are the crossings of the",
            f"tile's M6 straps ({os.path.basename(args.straps)}) with the top's M7 straps (every {pitch:g} um, VDD from {offset:g} um and VSS",
            f"{pitch / 2:g} um east of it, {width:g} um wide) from {args.grid}. The top joins M6 to M7 at",
            "these crossings in every copy, the mirrored upper row included, because its M7 straps",
            "run north and south from each tile's west edge, which the mirror about the x axis keeps.",
        ]
        write_fragment(args.output, "tile", header, {(net, "M6"): points[net] for net in NETS})
    else:
        bumps, header = read_bumps(args.bumps)
        pitch, pad, strips = header
        points = engine_points(bumps, header, args.strap_width)
        counts = {net: sum(1 for bump in bumps if bump[1] == net) for net in NETS}
        print(
            f"ir_sources: {counts['VDD']} VDD and {counts['VSS']} VSS bumps, pads of {strips} strips, "
            f"{len(points['VDD'])} VDD and {len(points['VSS'])} VSS points"
        )
        if args.check_def:
            failures = check_engine(points, args.check_def, args.strap_width)
        header_lines = [
            f"Feed points of the engine's IR run, on the M9 bump pads of {args.bumps}.",
            f"Each pad is {strips} M9 strips {args.strap_width:g} um wide and {pad:g} um tall, the net's pins. The bump",
            "covers the pad, so its current enters every strip along its whole length. Each strip gets",
            f"{round(pad / args.strap_width)} points {args.strap_width:g} um apart, whose {args.strap_width:g} um squares cover it from end to end.",
        ]
        write_fragment(args.output, "engine", header_lines, {(net, "M9"): points[net] for net in NETS})

    print(f"ir_sources: wrote {args.output}")
    if failures:
        fail(f"{failures} comparisons with {args.check_def} failed")


if __name__ == "__main__":
    main()
