#!/usr/bin/env python3
"""Count the flip-flops under a top module of gate-level netlists."""

import argparse
import re
import sys
from collections import Counter

FLOP = re.compile(r"(DFF|SDF|ASYNC_DFF)\w*_ASAP7_75t_\w+$")
MODULE = re.compile(r"^\s*module\s+(\w+)")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
KEYWORDS = {"input", "output", "inout", "wire", "reg", "assign", "module", "endmodule", "supply0", "supply1"}


def read_modules(paths):
    """Return, for each module, a count of its instances by master."""
    modules = {}
    current = None
    for path in paths:
        with open(path) as lines:
            for line in lines:
                found = MODULE.match(line)
                if found:
                    current = modules.setdefault(found.group(1), Counter())
                    continue
                if line.strip().startswith("endmodule"):
                    current = None
                    continue
                found = INSTANCE.match(line)
                if found and current is not None and found.group(1) not in KEYWORDS:
                    current[found.group(1)] += 1
    return modules


def count_flops(modules, name, path=()):
    if name in path:
        sys.exit(f"scan_flop_count: module {name} instantiates itself")
    total = 0
    for master, count in modules[name].items():
        if master in modules:
            total += count * count_flops(modules, master, path + (name,))
        elif FLOP.match(master):
            total += count
    return total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    modules = read_modules(args.netlists)
    if args.top not in modules:
        sys.exit(f"scan_flop_count: no module {args.top} in {' '.join(args.netlists)}")
    print(count_flops(modules, args.top))


if __name__ == "__main__":
    main()
