#!/usr/bin/env python3
"""Ingress rates of the directed rate cases against their least rates."""

import argparse
import os
import re
import sys

RATE = re.compile(r"^RATE tile (\d+) at ingress: ([0-9.]+) (fields|bytes) per cycle, .* at least ([0-9.]+) asserted$")
SUSTAINED = re.compile(r"^RATE tile (\d+) sustained: ([0-9.]+) fields per cycle at egress, .*"
                       r" (-?\d+) at most .* allowance (\d+)$")
SUSTAINED_WINDOW = "RATE sustained window: "
VERDICT = re.compile(r"^BENCH (PASS|FAIL)(.*)$")
UNDER = "under the least rate"
SHORT = "over the shortfall allowance"
TILES = 8


def asserted(name, cases):
    """Number of rate records in the case's rate file, or None without one."""
    path = os.path.join(cases, f"{name}.rate.hex")
    if not os.path.isfile(path):
        return None
    count = 0
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("//"):
                continue
            if int(line, 16) >> 31:
                return count
            count += 1
    return None


def judge(path, records):
    """Return the RATE lines of a log and its result."""
    rates = []
    sustained = []
    verdict = None
    exit_line = None
    with open(path, errors="replace") as handle:
        for line in handle:
            line = line.rstrip("\n")
            match = RATE.match(line)
            short = SUSTAINED.match(line)
            if match:
                rates.append((int(match.group(1)), float(match.group(2)), match.group(3),
                              float(match.group(4))))
            elif short:
                sustained.append((int(short.group(1)), float(short.group(2)), int(short.group(3)),
                                  int(short.group(4))))
            elif line.startswith(SUSTAINED_WINDOW):
                pass
            elif line.startswith("RATE"):
                return rates, f"error, unparsed line: {line}"
            match = VERDICT.match(line)
            if match:
                verdict = match
            if line.startswith("SIMULATOR EXIT"):
                exit_line = line
    if exit_line or verdict is None:
        return rates, f"error, {exit_line or 'no verdict'}"

    # judge the sustained rate of a case without a rate file on its shortfall lines
    if records is None and sustained:
        for tile, rate, largest, allowance in sustained:
            print(f"rate: {os.path.splitext(os.path.basename(path))[0]:<24}tile {tile}  {rate:.6f} fields per cycle at egress, "
                  f"shortfall at most {largest} against an allowance of {allowance}")
        over = [largest > allowance for _, _, largest, allowance in sustained]
        if verdict.group(1) == "PASS" and len(sustained) == TILES and not any(over):
            return rates, "met"
        if verdict.group(1) == "FAIL" and SHORT in verdict.group(2) and len(sustained) == TILES and any(over):
            return rates, "under"
        return rates, f"error, BENCH {verdict.group(1)}{verdict.group(2)} with {len(sustained)} of {TILES} tiles"
    if records is None:
        return rates, "error, no rate file for the case"
    if not rates:
        return rates, f"error, no RATE line, BENCH {verdict.group(1)}{verdict.group(2)}"
    met = all(rate >= least for _, rate, _, least in rates)
    if verdict.group(1) == "PASS" and met and len(rates) == records:
        return rates, "met"
    last = rates[-1]
    if verdict.group(1) == "FAIL" and UNDER in verdict.group(2) and last[1] < last[3] \
            and all(rate >= least for _, rate, _, least in rates[:-1]):
        return rates, "under"
    return rates, f"error, BENCH {verdict.group(1)}{verdict.group(2)} with {len(rates)} of {records} rates"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", required=True, help="folder of the case files")
    parser.add_argument("logs", nargs="+", help="CASE.log from one engine bench run each")
    args = parser.parse_args()

    results = []
    for path in args.logs:
        name = os.path.splitext(os.path.basename(path))[0]
        if not os.path.isfile(path):
            rates, result = [], "error, no log"
        else:
            rates, result = judge(path, asserted(name, args.cases))
        for tile, rate, unit, least in rates:
            print(f"rate: {name:<24}tile {tile}  {rate:.3f} {unit} per cycle against at least {least:.3f}")
        print(f"rate: {name:<24}{result}")
        results.append(result)

    under = results.count("under")
    errors = sum(result.startswith("error") for result in results)
    print(f"rate: {len(results)} runs, {results.count('met')} met every least rate, {under} under, "
          f"{errors} without a result")
    return 1 if under or errors else 0


if __name__ == "__main__":
    sys.exit(main())
