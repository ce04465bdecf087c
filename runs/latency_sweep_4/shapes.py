#!/usr/bin/env python3
# Scratch sweep of beat shapes with D of 6 or less

import argparse
import concurrent.futures
import json
import os
import random
import re
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "tests", "cases"))

import generate as g  # noqa: E402

LETTERS = "abcdefghijklmnopqrstuvwxyz"
MIXED = False


def make_schema(rng, family):
    # typed columns every P columns, so skip runs stay under the jump's five fields
    if family == "wide":
        kinds = []
        while len(kinds) < 64:
            kinds += [g.SKIP] * rng.randint(0, 4) + [rng.choice([g.INTEGER, g.FIXED])]
        return kinds[:64]
    period = rng.randint(2, 6)
    offset = rng.randrange(period)
    return [g.INTEGER if c % period == offset else g.SKIP for c in range(64)]


def make_beat(rng, kinds, boundaries, family, quoted):
    # choose the boundaries: the last one is a line end at the beat's last byte
    ends = [False] * (boundaries - 1) + [True]
    if family in ("multi", "markers"):
        for i in range(boundaries - 1):
            ends[i] = rng.random() < (0.35 if family == "markers" else 0.08)
    fields = []
    column = 0
    for end in ends:
        fields.append((column, end))
        column = 0 if end else column + 1
    typed = [c < 64 and kinds[c] != g.SKIP for c, _ in fields]
    numerics = sum(typed)
    slots = sum(1 for (c, end), t in zip(fields, typed) if t or end)
    if max((numerics + 2) // 3, (slots + 3) // 4) > 6:
        return None

    # give every field its content within 64 bytes
    budget = 64 - boundaries
    texts = [""] * len(fields)
    quotes = [False] * len(fields)
    if quoted:
        for i in range(len(fields)):
            if budget >= 2 and rng.random() < 0.3:
                quotes[i] = True
                budget -= 2
    if family == "empty":
        # empty fields, the spare bytes as quote pairs or in the first field
        while quoted and budget >= 2 and not all(quotes):
            quotes[rng.choice([i for i, q in enumerate(quotes) if not q])] = True
            budget -= 2
        texts[0] = g.digits(rng, budget) if typed[0] else "a" * budget
        budget = 0
    for i, t in enumerate(typed):
        if t and budget > 0 and rng.random() < 0.6:
            length = min(budget, rng.randint(1, 3))
            texts[i] = g.digits(rng, length)
            budget -= length
    skips = [i for i, t in enumerate(typed) if not t]
    spread = skips if skips else list(range(len(fields)))
    while budget > 0:
        i = rng.choice(spread)
        if typed[i] and len(texts[i]) >= 15:
            spread = [j for j in spread if j != i]
            if not spread:
                return None
            continue
        texts[i] += g.digits(rng, 1) if typed[i] else rng.choice(LETTERS)
        budget -= 1
    parts = []
    for i, (column, end) in enumerate(fields):
        text = '"' + texts[i] + '"' if quotes[i] else texts[i]
        parts.append(text + ("\n" if end else ","))
    beat = "".join(parts)
    assert len(beat) == 64, len(beat)
    return beat


def last_slot_boundary(kinds, beat):
    # count boundaries outside quotes up to the one that ends the beat's last slot
    inside = False
    column = 0
    count = 0
    last = 0
    for byte in beat:
        if byte == '"':
            inside = not inside
        elif not inside and byte in ",\n":
            count += 1
            typed = column < 64 and kinds[column] != g.SKIP
            if typed or byte == "\n":
                last = count
            column = 0 if byte == "\n" else column + 1
    return last, count


def build(name, seed, family, quoted, segments, low, high):
    rng = random.Random(seed)
    case = g.Case(name, seed)
    feed = case.feeds[0]
    shapes = []
    for _ in range(segments):
        kinds = make_schema(rng, family)
        beats = []
        while len(beats) < (4 if MIXED else 1):
            beat = make_beat(rng, kinds, rng.randint(low, high), family, quoted)
            if beat is not None:
                beats.append(beat)
        feed.config([g.schema(c, kind, 2 if kind == g.FIXED else 0) for c, kind in enumerate(kinds)])
        for index in range(18 if MIXED else 12):
            if index < 2:
                feed.gap(40)
            beat = beats[0] if index < 2 else rng.choice(beats)
            feed.text(beat)
            feed.flush()
            shapes.append((kinds, beat))
    feed.end()

    # map every data beat of the file to its shape
    meta = {}
    position = 0
    data = iter(shapes)
    for beats, _ in feed.units:
        for beat in beats:
            if not beat.tuser and beat.tkeep:
                kinds, text = next(data)
                last, total = last_slot_boundary(kinds, text)
                meta[position] = {"last": last, "total": total, "quoted": '"' in text, "text": text}
            position += 1
    case.write(os.path.join(ROOT, "tests", "cases"))
    return meta


SLOT = re.compile(r"^SLOT tile 0 beat (\d+) column (\d+) type (\d+) eor (\d+) accept (\d+) egress (\d+) "
                  r"latency (\d+) pressure (\d+) bound (\d+) dispatch (\d+)")


def run(level, name, out):
    folder = os.path.join(out, level)
    os.makedirs(folder, exist_ok=True)
    command = ["make", "--no-print-directory", "sim", f"LEVEL={level}", f"TEST={name}", "SIM_THREADS=1",
               "SIM_ARGS=+diagnose +slots", f"SIM_DIR={folder}"]
    with open(os.path.join(folder, f"{name}.make.log"), "w") as handle:
        subprocess.call(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    worst = {}
    verdict = None
    with open(os.path.join(folder, f"{name}.log"), errors="replace") as handle:
        for line in handle:
            match = SLOT.match(line)
            if match:
                beat, latency, bound, dispatch = (int(match.group(i)) for i in (1, 7, 9, 10))
                old = worst.get(beat, (-1, bound, dispatch))
                worst[beat] = (max(old[0], latency), bound, dispatch)
            if line.startswith("BENCH "):
                verdict = line.strip()
    return worst, verdict


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", type=int, default=6)
    parser.add_argument("--segments", type=int, default=30)
    parser.add_argument("--low", type=int, default=20)
    parser.add_argument("--high", type=int, default=63)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--tag", default="shape")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "latency_sweep_4", "shapes"))
    parser.add_argument("--mixed", action="store_true")
    parser.add_argument("--families", default="single,multi,markers,wide")
    args = parser.parse_args()
    global MIXED
    MIXED = args.mixed
    families = args.families.split(",")
    jobs = []
    metas = {}
    for index in range(args.cases):
        family = families[index % len(families)]
        quoted = index // len(families) % 2 == 1
        name = f"sweep4_{args.tag}_{index:03d}"
        metas[name] = (family, quoted, build(name, args.seed * 1000 + index, family, quoted, args.segments,
                                             args.low, args.high))
        jobs += [("csv_tile", name), ("csv_engine", name)]
        print(f"built {name}: {family}, quoted {quoted}", flush=True)
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        results = dict(zip(jobs, pool.map(lambda job: run(job[0], job[1], args.out), jobs)))
    rows = []
    for name, (family, quoted, meta) in metas.items():
        tile, tile_verdict = results[("csv_tile", name)]
        engine, engine_verdict = results[("csv_engine", name)]
        print(f"{name} tile: {tile_verdict}")
        print(f"{name} engine: {engine_verdict}")
        for beat, info in meta.items():
            if beat not in tile or beat not in engine:
                print(f"{name} beat {beat}: no slot seen", flush=True)
                continue
            rows.append({"case": name, "family": family, "beat": beat, **info,
                         "tile": tile[beat][0], "tile_bound": tile[beat][1], "dispatch": tile[beat][2],
                         "engine": engine[beat][0], "engine_bound": engine[beat][1]})
    with open(os.path.join(args.out, f"{args.tag}.json"), "w") as handle:
        json.dump(rows, handle)
    print(f"{len(rows)} beats in {len(metas)} cases, {len(jobs)} runs")


if __name__ == "__main__":
    main()
