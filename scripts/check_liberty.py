#!/usr/bin/env python3
"""Liberty view against the routed layout's port slacks."""

import argparse
import fnmatch
import math
import re
import sys

MODULE = re.compile(r"^\s*module\s+(\w+)\s*\((.*?)\);", re.M | re.S)
DECLARATION = re.compile(r"^\s*(input|output|inout)\b[^;]*;")
EXEMPT = re.compile(r"set_max_delay\s[^\n]*-ignore_clock_latency[^\n]*\[get_ports\s+\{?([^\]\}]+)\}?\]")


def write_wrapper(netlist_path, output_path):
    # Copy the design's ports into a wrapper around one instance of its view
    with open(netlist_path) as handle:
        text = handle.read()
    match = MODULE.search(text)
    if not match:
        sys.exit(f"check_liberty: no module header in {netlist_path}")
    name = match.group(1)
    ports = [port.strip() for port in match.group(2).split(",")]
    declarations = []
    for line in text[match.end():].splitlines():
        if DECLARATION.match(line):
            declarations.append(" " + line.strip())
        elif line.strip().startswith(("wire", "assign")) or re.match(r"^\s*\w+\s+\S+\s*\(", line):
            break
    if len(declarations) != len(ports):
        sys.exit(f"check_liberty: {len(ports)} ports but {len(declarations)} declarations in {netlist_path}")
    connections = ", ".join(f".{port}({port})" for port in ports)
    with open(output_path, "w") as handle:
        handle.write(f"module {name}_view ({', '.join(ports)});\n")
        handle.write("\n".join(declarations) + "\n")
        handle.write(f" {name} u_view ({connections});\n")
        handle.write("endmodule\n")
    print(f"check_liberty: wrapper {name}_view with {len(ports)} ports written to {output_path}")


def read_slacks(path):
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            try:
                if len(fields) != 3:
                    raise ValueError
                slacks[fields[0]] = (float(fields[1]), float(fields[2]))
            except ValueError:
                sys.exit(f"check_liberty: unparsed line {number} of {path}: {line.rstrip()}")
    if not slacks:
        sys.exit(f"check_liberty: no port in {path}")
    return slacks


def exempt_patterns(sdc_path):
    # Ports bounded without clock latency, which a timing model cannot leave out of its arcs
    patterns = []
    with open(sdc_path) as handle:
        for match in EXEMPT.finditer(handle.read()):
            patterns.extend(match.group(1).split())
    return patterns


def compare(args):
    layout = read_slacks(args.layout)
    view = read_slacks(args.view)
    exempt = exempt_patterns(args.sdc)
    label = args.label

    # Ports of the supply nets appear only in the layout
    missing = sorted(port for port in layout if port not in view and port not in ("VDD", "VSS"))
    extra = sorted(port for port in view if port not in layout)
    failures = []
    if missing:
        failures.append(f"{len(missing)} ports of the layout missing from the view, {missing[0]} first")
    if extra:
        failures.append(f"{len(extra)} ports of the view missing from the layout, {extra[0]} first")

    # Compare setup and hold slack port by port
    compared = 0
    unconstrained = 0
    skipped = 0
    worst = {0: (0.0, ""), 1: (0.0, "")}
    over = []
    for port in sorted(set(layout) & set(view)):
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in exempt):
            skipped += 1
            continue
        for index in (0, 1):
            routed = layout[port][index]
            modelled = view[port][index]
            if math.isinf(routed) and math.isinf(modelled):
                unconstrained += 1
                continue
            if math.isinf(routed) or math.isinf(modelled):
                over.append((math.inf, port, index, routed, modelled))
                continue
            compared += 1
            gap = abs(routed - modelled)
            if gap > worst[index][0]:
                worst[index] = (gap, port)
            if gap > args.tolerance:
                over.append((gap, port, index, routed, modelled))

    checks = ("setup", "hold")
    for index in (0, 1):
        gap, port = worst[index]
        print(f"check_liberty: {label} {checks[index]}: largest difference {gap:.2f} ps at {port or 'no port'}")
    print(f"check_liberty: {label} {compared} slacks compared, {unconstrained} unconstrained on both sides, "
          f"{skipped} ports bounded without clock latency left out ({' '.join(exempt) or 'none'})")
    if compared == 0:
        failures.append("no slack compared")
    if over:
        over.sort(key=lambda item: -item[0])
        for gap, port, index, routed, modelled in over[:5]:
            print(f"check_liberty: {label} {checks[index]} at {port}: layout {routed:.2f} ps, view {modelled:.2f} ps")
        failures.append(f"{len(over)} slacks differ by more than {args.tolerance:g} ps")

    if failures:
        for failure in failures:
            print(f"check_liberty: {label} FAIL: {failure}")
        return 1
    print(f"check_liberty: {label} pass, every slack within {args.tolerance:g} ps")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    wrapper = commands.add_parser("wrapper", help="write a wrapper netlist around the view")
    wrapper.add_argument("--netlist", required=True, help="the level's final netlist")
    wrapper.add_argument("--output", required=True)
    check = commands.add_parser("compare", help="compare the two sessions' port slacks")
    check.add_argument("--layout", required=True, help="port slacks of the routed layout")
    check.add_argument("--view", required=True, help="port slacks of the Liberty view")
    check.add_argument("--sdc", required=True, help="the SDC that both sessions read")
    check.add_argument("--label", required=True)
    check.add_argument("--tolerance", type=float, default=2.0, help="largest difference in ps")
    args = parser.parse_args()

    if args.command == "wrapper":
        write_wrapper(args.netlist, args.output)
        return 0
    return compare(args)


if __name__ == "__main__":
    sys.exit(main())
