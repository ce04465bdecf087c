"""Write the layouts that make short_gaps_case judges the gap check on.

short_gaps_case.py OUT_DIR writes OUT_DIR/clean.gds and OUT_DIR/short.gds, each with one top cell,
gaps, drawn on M2 (20/0) and M3 (30/0), and OUT_DIR/expected.txt, the number of gaps that the
check must report in each rule for short.gds. clean.gds holds the same shapes at the rules' own
bars, and the check must report none there.
"""

import pathlib
import sys

import klayout.db as db

WIRE = 18  # nm


def draw(layout, cell, layer, x0, y0, x1, y1):
    cell.shapes(layer).insert(db.Box(x0, y0, x1, y1))


def vertical_cases(layout, cell, layer, x, short):
    """M3 runs upright: its wires' ends are their short edges."""
    gap = {"S.1": 18, "S.2": 25, "S.3": 27, "S.4": 31, "S.5": 31}
    if short:
        gap = {rule: bar - 1 for rule, bar in gap.items()}
    # two long wires side by side, one ending inside the other's run
    draw(layout, cell, layer, x, 0, x + WIRE, 400)
    draw(layout, cell, layer, x + WIRE + gap["S.1"], 100, x + 2 * WIRE + gap["S.1"], 300)
    # a wire's end facing the side of a long piece across the tracks
    x += 300
    draw(layout, cell, layer, x, 0, x + 300, WIRE * 2)
    draw(layout, cell, layer, x + 100, WIRE * 2 + gap["S.2"], x + 100 + WIRE, 400)
    # two wires' ends facing each other
    x += 600
    draw(layout, cell, layer, x, 0, x + WIRE, 200)
    draw(layout, cell, layer, x, 200 + gap["S.4"], x + WIRE, 400)
    # two ends of 30 nm wires facing each other
    x += 600
    draw(layout, cell, layer, x, 0, x + 30, 200)
    draw(layout, cell, layer, x, 200 + gap["S.3"], x + 30, 400)
    # the end of an 18 nm wire facing the end of a 30 nm one
    x += 600
    draw(layout, cell, layer, x, 0, x + 30, 200)
    draw(layout, cell, layer, x + 6, 200 + gap["S.5"], x + 6 + WIRE, 400)


def write(path, short):
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("gaps")
    for number, name, x in ((20, "M2", 0), (30, "M3", 5000)):
        vertical_cases(layout, cell, layout.layer(number, 0), x, short)
    layout.write(str(path))


def main():
    out = pathlib.Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    write(out / "clean.gds", False)
    write(out / "short.gds", True)
    (out / "expected.txt").write_text("".join(f"{layer}.{rule} 1\n" for layer in ("M2", "M3") for rule in ("S.1", "S.2", "S.3", "S.4", "S.5")))


if __name__ == "__main__":
    main()
