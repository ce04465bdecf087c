#!/usr/bin/env python3
"""Random sources that obey space, for the latency sweep of runs/latency_sweep_1.rst.

Writes sweep cases into a copy of tests/cases, runs each in the engine and tile benches by
make sim with +diagnose, and prints one line a run with the worst latency against its bound. Run it by hand
from the root of a scratch clone; it is not part of the build or of continuous integration.

    python3 runs/latency_sweep_1/sweep.py --set beats --count 60 --jobs 12
"""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "tests", "cases"))

import generate as g  # noqa: E402

SPLIT = "1," * 16 + "123456789012345,123456789012345\n"
BURST = "3" + "\n" * 63
WIDE = ",".join(["123456789012345"] * 4) + "\n"


def numeric_record(rng):
    columns = rng.randint(1, 10)
    return ",".join(g.integer_text(rng, rng.randint(1, 15)) for _ in range(columns)) + "\n"


def quoted_record(rng):
    columns = rng.randint(2, 8)
    return ",".join('"' + g.digits(rng, rng.randint(1, 6)) + '"' for _ in range(columns)) + "\n"


def beats_feed(feed, rng, beats):
    """Whole beats of the directed cases' kinds and random numeric records, in random order."""
    while len(feed.units) < beats:
        kind = rng.random()
        if kind < 0.25:
            feed.align_before(SPLIT)
        elif kind < 0.4:
            feed.align_before(BURST)
        elif kind < 0.5:
            feed.align_before(WIDE * 2)
        elif kind < 0.8:
            feed.text(numeric_record(rng))
        else:
            feed.text(quoted_record(rng))
    feed.end()


def fields_feed(feed, rng, beats):
    """Random schemas and fields, dates, timestamps, quotes and skip columns among them."""
    kinds = [g.INTEGER, g.INTEGER, g.FIXED, g.DATE, g.TIMESTAMP, g.SKIP]
    entries = [(rng.choice(kinds), rng.randint(0, 6)) for _ in range(10)]
    feed.config([g.schema(c, kind, scale) for c, (kind, scale) in enumerate(entries)])
    while len(feed.units) < beats:
        columns = rng.randint(1, 10)
        values = [g.random_field(rng, *entries[c], '"') for c in range(columns)]
        feed.text(",".join(values) + "\n")
        if rng.random() < 0.05:
            feed.text("\n" * rng.randint(1, 40))
    feed.end()


def build(kind, index):
    name = f"sweep_{kind}_{index:03d}"
    case = g.Case(name, 5000 + 97 * index + {"beats": 0, "fields": 1, "pairs": 2}[kind])
    tiles = range(g.TILES) if kind == "pairs" else range(0, g.TILES, 2)
    for tile in tiles:
        feed = case.feeds[tile]
        if kind == "fields":
            fields_feed(feed, feed.rng, 48)
        else:
            beats_feed(feed, feed.rng, 48)
    case.write(os.path.join(ROOT, "tests", "cases"))
    return name


LINE = re.compile(r"^LATENCY tightest (-?\d+) cycles against a bound of (\d+) \((.*)\)$")


def run(level, name, out):
    folder = os.path.join(out, level)
    log = os.path.join(folder, f"{name}.log")
    os.makedirs(folder, exist_ok=True)
    command = ["make", "--no-print-directory", "sim", f"LEVEL={level}", f"TEST={name}", "SIM_THREADS=1",
               "SIM_ARGS=+diagnose", f"SIM_DIR={folder}"]
    with open(os.path.join(folder, f"{name}.make.log"), "w") as handle:
        status = subprocess.call(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    tightest = None
    verdict = None
    with open(log, errors="replace") as handle:
        for line in handle:
            match = LINE.match(line.rstrip("\n"))
            if match:
                tightest = match
            if line.startswith("BENCH "):
                verdict = line.strip()
    if status != 0 or tightest is None or verdict is None:
        return f"{name:<20} {level:<11} error (exit {status}, {verdict})"
    latency, bound = int(tightest.group(1)), int(tightest.group(2))
    result = "within" if latency <= bound else "over"
    return f"{name:<20} {level:<11} {latency:>3} against {bound:<3} {result:<7} {tightest.group(3)}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--set", choices=["beats", "fields", "pairs"], required=True)
    parser.add_argument("--count", type=int, default=20)
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "latency_sweep"))
    args = parser.parse_args()
    names = [build(args.set, i) for i in range(args.count)]
    levels = ["csv_engine"] if args.set == "pairs" else ["csv_engine", "csv_tile"]
    jobs = [(level, name) for name in names for level in levels]
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        lines = list(pool.map(lambda job: run(job[0], job[1], args.out), jobs))
    over = 0
    for line in lines:
        print(line)
        over += " over " in line or " error " in line
    print(f"sweep {args.set}: {len(lines)} runs, {over} over or without a result")
    return 0


if __name__ == "__main__":
    sys.exit(main())
