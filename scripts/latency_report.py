#!/usr/bin/env python3
"""Latency of the directed cases against their bounds."""

import argparse
import os
import re
import sys

TIGHTEST = re.compile(r"^LATENCY tightest (-?\d+) cycles against a bound of (\d+) \((.*)\)$")
VERDICT = re.compile(r"^BENCH (PASS|FAIL)(.*)$")
OVER = "slots over the latency bound"
BEAT = re.compile(r"beat (\d+)$")


def judge(path):
    tightest = None
    verdict = None
    exit_line = None
    with open(path, errors="replace") as handle:
        for line in handle:
            line = line.rstrip("\n")
            match = TIGHTEST.match(line)
            if match:
                tightest = match
            match = VERDICT.match(line)
            if match:
                verdict = match
            if line.startswith("SIMULATOR EXIT"):
                exit_line = line

    # a run without both lines has no result
    if exit_line or tightest is None or verdict is None:
        missing = exit_line or ("no tightest latency line" if tightest is None else "no verdict")
        return None, None, "", f"error, {missing}"
    latency = int(tightest.group(1))
    bound = int(tightest.group(2))
    beat = BEAT.search(tightest.group(3))
    where = f"beat {beat.group(1)}" if beat else tightest.group(3)

    # the verdict must agree with the figures
    passed = verdict.group(1) == "PASS"
    if passed and latency <= bound:
        return latency, bound, where, "within"
    if not passed and latency > bound and OVER in verdict.group(2):
        return latency, bound, where, "over"
    return latency, bound, where, f"error, BENCH {verdict.group(1)}{verdict.group(2)}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("logs", nargs="+", help="LEVEL/CASE.log from one bench run each")
    args = parser.parse_args()

    results = []
    for path in args.logs:
        name = os.path.splitext(os.path.basename(path))[0]
        level = os.path.basename(os.path.dirname(os.path.abspath(path)))
        if not os.path.isfile(path):
            latency, bound, where, result = None, None, "", "error, no log"
        else:
            latency, bound, where, result = judge(path)
        figure = "-" if latency is None else f"{latency} against {bound}"
        print(f"latency: {name:<24}{level:<12}{figure:<16}{result:<8} {where}".rstrip())
        results.append(result)

    over = sum(result == "over" for result in results)
    errors = sum(result.startswith("error") for result in results)
    print(f"latency: {len(results)} runs, {results.count('within')} within the bound, {over} over, "
          f"{errors} without a result")
    return 1 if over or errors else 0


if __name__ == "__main__":
    sys.exit(main())
