#!/usr/bin/env python3
"""Mutated RTL copies for equivalence runs"""

import argparse
import os
import shutil
import sys

# Each mutant is a list of edits (file, text, replacement), and every text must occur exactly once.
MUTANTS = {
    # tile mutant 20: the condition for j = 1 and p = 3 stuck at 1, for group_order_eor alone
    "tile20": [
        ("csv_dispatch.sv",
         "          group_order_eor[p] <= visible_eor[j];\n",
         ""),
        ("csv_dispatch.sv",
         "          group_order_stamp[p] <= visible_stamp[j];\n        end\n",
         "          group_order_stamp[p] <= visible_stamp[j];\n        end\n"
         "        if ((j == 1 && p == 3) || (take[j] && slot_field[j] && slots_before[j] == 3'(p))) begin\n"
         "          group_order_eor[p] <= visible_eor[j];\n"
         "        end\n"),
    ],
    # the tile 20 edit moved to p = 0, where field 1 can hold the slot, for the bad case of its proof
    "tile20_bad": [
        ("csv_dispatch.sv",
         "          group_order_eor[p] <= visible_eor[j];\n",
         ""),
        ("csv_dispatch.sv",
         "          group_order_stamp[p] <= visible_stamp[j];\n        end\n",
         "          group_order_stamp[p] <= visible_stamp[j];\n        end\n"
         "        if ((j == 1 && p == 0) || (take[j] && slot_field[j] && slots_before[j] == 3'(p))) begin\n"
         "          group_order_eor[p] <= visible_eor[j];\n"
         "        end\n"),
    ],
    # tile control mutant 90: slot_valid of the back without its reset
    "tile90": [
        ("csv_tile_back.sv",
         "      group_last <= '0;\n      slot_valid <= '0;\n",
         "      group_last <= '0;\n"),
        ("csv_tile_back.sv",
         "      slot_valid <= {slot_valid[2:1], issue_valid ? order_valid : 4'b0000};\n    end\n",
         "    end\n    slot_valid <= {slot_valid[2:1], issue_valid ? order_valid : 4'b0000};\n"),
    ],
    # the unedited back with slot_valid unknown in reset wherever tile control 90 would keep a 1,
    # so that the unedited back and the mutant are both among its values
    "tile90_unknown": [
        ("csv_tile_back.sv",
         "      group_last <= '0;\n      slot_valid <= '0;\n",
         "      group_last <= '0;\n"
         "      slot_valid <= {slot_valid[2:1], issue_valid ? order_valid : 4'b0000} & 12'bx;\n"),
    ],
    # engine mutant 1: bit 0 of request_type stuck at 1 in the integer test of lane 0
    "engine1": [
        ("csv_convert_lane.sv",
         "module csv_convert_lane (\n",
         "module csv_convert_lane #(\n  parameter bit STUCK = 1'b0\n) (\n"),
        ("csv_convert_lane.sv",
         "    is_integer = request_type == csv_pkg::TYPE_INTEGER;\n",
         "    is_integer = {request_type[2:1], request_type[0] | STUCK} == csv_pkg::TYPE_INTEGER;\n"),
        ("csv_tile_back.sv",
         "    csv_convert_lane u_lane (\n",
         "    csv_convert_lane #(\n      .STUCK(l == 0)\n    ) u_lane (\n"),
    ],
    # the lane of engine mutant 1 alone, with its bit stuck
    "engine1_lane": [
        ("csv_convert_lane.sv",
         "    is_integer = request_type == csv_pkg::TYPE_INTEGER;\n",
         "    is_integer = {request_type[2:1], 1'b1} == csv_pkg::TYPE_INTEGER;\n"),
    ],
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--mutant", required=True, choices=sorted(MUTANTS))
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # copy the RTL
    if os.path.exists(args.out):
        shutil.rmtree(args.out)
    shutil.copytree(args.rtl, args.out)

    # apply the edits
    for name, text, replacement in MUTANTS[args.mutant]:
        path = os.path.join(args.out, name)
        with open(path) as handle:
            source = handle.read()
        count = source.count(text)
        if count != 1:
            print(f"mutant_rtl: {args.mutant}: {name}: the text to replace occurs {count} times, not once")
            return 1
        with open(path, "w") as handle:
            handle.write(source.replace(text, replacement))
        print(f"mutant_rtl: {args.mutant}: edited {name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
