#!/usr/bin/env python3
"""Break one scan chain in a copy of a netlist."""

import argparse
import re
import sys


def chain_flops(record, chain):
    """Return the flop names of one chain of a stitching record, in shift order."""
    chains = {}
    current = None
    with open(record) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "chain":
                current = int(words[1])
                chains[current] = []
            elif current is None:
                sys.exit(f"break_scan_chain: flop before the first chain line in {record}")
            else:
                chains[current].append(words[0].replace("\\", ""))
    if chain not in chains:
        sys.exit(f"break_scan_chain: no chain {chain} in {record}")
    return chains[chain]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--record", required=True, help="chain record of the stitching step")
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--value", choices=("0", "1"), default="0")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Pick the flop in the middle of the chain
    flops = chain_flops(args.record, args.chain)
    if len(flops) < 3:
        sys.exit(f"break_scan_chain: chain {args.chain} has {len(flops)} flops")
    position = len(flops) // 2
    name = flops[position]

    # Tie its scan input to a constant
    with open(args.netlist) as source:
        text = source.read()
    instance = re.compile(r"^ *\w+ +" + re.escape("\\" + name) + r" +\(.*?\);", re.M | re.S)
    matches = list(instance.finditer(text))
    if len(matches) != 1:
        sys.exit(f"break_scan_chain: {len(matches)} instances named {name} in {args.netlist}")
    statement = matches[0].group(0)
    broken, count = re.subn(r"\.SI\([^()]*\)", f".SI(1'b{args.value})", statement)
    if count != 1:
        sys.exit(f"break_scan_chain: {count} SI pins on {name}")
    with open(args.out, "w") as target:
        target.write(text[:matches[0].start()] + broken + text[matches[0].end():])
    print(f"break_scan_chain: chain {args.chain}, flop {position + 1} of {len(flops)} ({name}), "
          f"SI tied to 1'b{args.value}, written to {args.out}")


if __name__ == "__main__":
    main()
