#!/usr/bin/env python3
"""Design description of the patched copy, with its paths from the project's root."""

import argparse
import json
import os

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True)
parser.add_argument("--prefix", required=True)
parser.add_argument("--output", required=True)
args = parser.parse_args()

design = json.load(open(args.design))


def under(paths):
    return [os.path.join(args.prefix, path) for path in paths]


design["files"] = under(design["files"])
design["inc"] = under(design.get("inc", []))
bench = design.get("bench")
if bench:
    bench["files"] = under(bench["files"])
    bench["inc"] = under(bench.get("inc", []))
    if "data" in bench:
        bench["data"] = under(bench["data"])
    # The bench runs from the project's root, so it reads the copy's cases through a define
    bench["defines"] = bench.get("defines", []) + [f'CSV_CASES_DIR="{os.path.join(args.prefix, "tests/cases")}/"']
os.makedirs(os.path.dirname(args.output), exist_ok=True)
with open(args.output, "w") as output:
    json.dump(design, output, indent=2)
    output.write("\n")
print(f"eco_design: {args.output} reads {len(design['files'])} RTL files under {args.prefix}")
