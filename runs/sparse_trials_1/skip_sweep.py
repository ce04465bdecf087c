#!/usr/bin/env python3
"""Skip-column streams for the locator's jump, for runs/sparse_trials_1.rst.

Writes cases into tests/cases, runs each in the engine and tile benches by make sim with
+diagnose, prints one line a run with its verdict and the worst latency against its bound, and
removes the cases again. The set mixes holds random schemas and records, the set runs one case for each of a list
of skip run lengths, with records of that many skip fields and a one-digit integer sent like
sparse_latency. Run it by hand from the root of a scratch clone; it is not part of the build or
of continuous integration.

    python3 runs/sparse_trials_1/skip_sweep.py --set mixes --count 30 --jobs 1
    python3 runs/sparse_trials_1/skip_sweep.py --set runs --jobs 1
"""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
CASES = os.path.join(ROOT, "tests", "cases")
sys.path.insert(0, CASES)

import generate as g  # noqa: E402

TYPED = [g.INTEGER, g.FIXED, g.DATE, g.TIMESTAMP]
RUN_LENGTHS = [1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 12, 14, 16, 20, 24, 30, 40, 50, 62]
SKIP_LIKE = [g.SKIP, g.SKIP, g.SKIP, 5, 6, 7]


def random_schema(rng):
    """64 columns in runs of skip columns and typed columns, the runs 0 to 40 long."""
    kinds = []
    while len(kinds) < 64:
        run = rng.choice([0, 1, 3, 5, 6, 7, 12, 20, 31, 40])
        kinds += [rng.choice(SKIP_LIKE) for _ in range(run)]
        kinds += [rng.choice(TYPED) for _ in range(rng.randint(1, 3))]
    if rng.random() < 0.1:
        kinds = [g.SKIP] * 64
    return [(kind, rng.randint(0, 6)) for kind in kinds[:64]]


def skip_text(rng):
    """Skip fields: empty, short, long, and quoted with delimiters and line ends inside."""
    choice = rng.random()
    if choice < 0.5:
        return ""
    if choice < 0.8:
        return g.digits(rng, rng.randint(1, 3))
    if choice < 0.85:
        return g.words(rng, rng.randint(10, 70))
    if choice < 0.95:
        return '"' + rng.choice([",", "\n", ",,", "a,b", "x\ny", ""]) + '"'
    return '"' + g.digits(rng, rng.randint(1, 4)) + '""' + g.digits(rng, 1) + '"'


def record(rng, entries):
    """One record of 1 to 80 fields, most reaching far into the schema."""
    columns = rng.choice([rng.randint(1, 10), rng.randint(20, 64), 64, rng.randint(65, 80)])
    values = []
    for column in range(columns):
        kind, scale = entries[column] if column < 64 else (g.SKIP, 0)
        if kind in TYPED:
            values.append(g.random_field(rng, kind, scale, '"'))
        else:
            values.append(skip_text(rng))
    return ",".join(values) + "\n"


def skip_feed(feed, rng, beats):
    entries = random_schema(rng)
    feed.config([g.schema(c, kind, scale) for c, (kind, scale) in enumerate(entries)])
    while len(feed.units) < beats:
        if rng.random() < 0.2:
            feed.gap(rng.choice([2, 10, 30]))
        feed.text(record(rng, entries))
        roll = rng.random()
        if roll < 0.04:
            feed.text("\n" * rng.randint(1, 20))
        elif roll < 0.07:
            feed.end()
        elif roll < 0.09:
            entries = random_schema(rng)
            feed.config([g.schema(c, kind, scale) for c, (kind, scale) in enumerate(entries)])
    feed.end()


def build(index):
    name = f"skip_sweep_{index:03d}"
    case = g.Case(name, 7000 + 89 * index)
    for tile in range(0, g.TILES, 2):
        feed = case.feeds[tile]
        skip_feed(feed, feed.rng, 48)
    case.write(CASES)
    return name


def build_run(length):
    """Whole records of a skip run and an integer to a beat, four beats alone, 32 back to back."""
    name = f"skip_run_{length:02d}"
    case = g.Case(name, 7900 + length)
    feed = case.feeds[0]
    feed.config([g.schema(c, g.SKIP) for c in range(length)])
    text = "," * length + "7\n"
    g.dense_beats(case, lambda: text * max(1, g.BEAT // len(text)))
    case.write(CASES)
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
    if tightest is None or verdict is None:
        return f"{name:<16} {level:<11} error (exit {status}, {verdict})"
    latency, bound = int(tightest.group(1)), int(tightest.group(2))
    # +diagnose keeps latency misses from failing early, so only they may stand beside a fail
    if verdict == "BENCH PASS":
        result = "pass"
    elif "over the latency bound" in verdict:
        result = "pass, over"
    else:
        result = "fail"
    return f"{name:<16} {level:<11} {result:<10} {latency:>3} against {bound:<3} {tightest.group(3)}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--set", choices=["mixes", "runs"], required=True)
    parser.add_argument("--count", type=int, default=20)
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "skip_sweep"))
    args = parser.parse_args()
    if args.set == "mixes":
        names = [build(i) for i in range(args.count)]
    else:
        names = [build_run(length) for length in RUN_LENGTHS]
    print(f"skip sweep: wrote {len(names)} cases into {CASES}", flush=True)
    jobs = [(level, name) for name in names for level in ["csv_engine", "csv_tile"]]
    try:
        with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
            lines = []
            for line in pool.map(lambda job: run(job[0], job[1], args.out), jobs):
                print(line, flush=True)
                lines.append(line)
    finally:
        for name in names:
            for suffix in (".in.hex", ".out.hex"):
                os.remove(os.path.join(CASES, name + suffix))
    failed = sum(" fail " in line or " error " in line for line in lines)
    over = sum(", over " in line for line in lines)
    print(f"skip sweep {args.set}: {len(lines)} runs, {failed} failed or without a result, {over} over the bound")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
