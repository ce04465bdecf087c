#!/usr/bin/env python3
"""SLVT share of a netlist's cells."""

import argparse
import re
import sys

# kit cell instances: master name, instance name, open parenthesis
INSTANCE = re.compile(r"^\s*(\w+_ASAP7_75t_(R|L|SL|SRAM))\s+\S+\s*\(")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", nargs="+")
    parser.add_argument("--limit", type=float, default=32.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    status = 0
    for path in args.netlist:
        # count every kit cell and the SLVT ones
        total = 0
        slvt = 0
        with open(path) as netlist:
            for line in netlist:
                match = INSTANCE.match(line)
                if match:
                    total += 1
                    if match.group(2) == "SL":
                        slvt += 1
        if total == 0:
            print(f"FAIL: {path}: no kit cell found")
            status = 1
            continue

        share = 100.0 * slvt / total
        verdict = "pass" if share <= args.limit else "FAIL"
        print(f"{verdict}: {path}: {slvt} of {total} cells SLVT, {share:.1f}% (at most {args.limit:g}%)")
        if share > args.limit:
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
