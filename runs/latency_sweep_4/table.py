#!/usr/bin/env python3
# Summarize shape sweeps by boundaries before and at the last slot

import json
import sys
from collections import defaultdict

rows = []
for path in sys.argv[1:]:
    rows += json.load(open(path))
rows = [r for r in rows if r["dispatch"] <= 6]
shapes = {(r["case"], r["text"]) for r in rows}
print(f"{len(rows)} beats of D <= 6, {len(shapes)} shapes")
for quoted in (False, True):
    worst = defaultdict(lambda: (-99, -99, None))
    for r in rows:
        if r["quoted"] != quoted:
            continue
        key = r["last"]
        excess = (r["tile"] - r["tile_bound"], r["engine"] - r["engine_bound"])
        old = worst[key]
        worst[key] = (max(old[0], r["tile"]), max(old[1], r["engine"]), old[2] or r)
    misses = sorted(k for r in rows if r["quoted"] == quoted for k in [r["last"]] if r["tile"] > r["tile_bound"])
    emisses = sorted(k for r in rows if r["quoted"] == quoted for k in [r["last"]] if r["engine"] > r["engine_bound"])
    print(f"quote bytes {quoted}: least boundaries with a tile miss {misses[0] if misses else None}, "
          f"engine miss {emisses[0] if emisses else None}")
    print("  last-slot boundary: worst tile / worst engine")
    print("  " + "  ".join(f"{k}:{worst[k][0]}/{worst[k][1]}" for k in sorted(worst)))
tile = max(rows, key=lambda r: r["tile"])
engine = max(rows, key=lambda r: r["engine"])
print("worst tile", tile["tile"], tile["case"], tile["beat"], tile["last"], tile["dispatch"], repr(tile["text"]))
print("worst engine", engine["engine"], engine["case"], engine["beat"], engine["last"], engine["dispatch"], repr(engine["text"]))
