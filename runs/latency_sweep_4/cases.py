#!/usr/bin/env python3
# Scratch latency cases

import os
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "tests", "cases"))

import generate as g  # noqa: E402

EXAMPLE = "628\txxx334166\t 8 \txxxxxxxxxxxx\t 8\t7246 \txxxxxxxxxxxxxxxx\t39204\t3"
INTEGERS = (5, 8, 13)
FIXEDS = (7, 9, 12, 15, 16)


def example_schema():
    writes = g.characters("x", " ", "\t")
    for column in range(64):
        kind = g.INTEGER if column in INTEGERS else g.FIXED if column in FIXEDS else g.SKIP
        writes.append(g.schema(column, kind, 2 if kind == g.FIXED else 0))
    return writes


def repeated(name, writes, beat_text, idle=4, run=32, seed=1):
    # send beats one at a time into an idle tile, then a run back to back
    case = g.Case(name, seed)
    feed = case.feeds[0]
    feed.config(writes)
    for _ in range(idle):
        feed.gap(40)
        feed.text(beat_text)
        feed.flush()
    for _ in range(run):
        feed.text(beat_text)
    feed.flush()
    feed.end()
    case.write(os.path.join(ROOT, "tests", "cases"))
    return name


if __name__ == "__main__":
    assert len(EXAMPLE) == 64
    print(repeated("sweep4_example", example_schema(), EXAMPLE))
