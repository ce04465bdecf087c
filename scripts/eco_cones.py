#!/usr/bin/env python3
"""Functional ECO patch from two synthesized netlists and a routed one."""

import argparse
import collections
import hashlib
import re
import sys
import time

CELL_BASE = re.compile(r"^([A-Za-z0-9]+?)x[0-9p]+f?_ASAP7_75t_[A-Z]+$")


def base_name(master):
    match = CELL_BASE.match(master)
    return match.group(1) if match else master


class Netlist:
    """One flat module: ports, and instances with their pin nets."""

    def __init__(self, path, top):
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.read(path, top)
        self.driver = {}
        self.loads = collections.defaultdict(list)

    def read(self, path, top):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        module = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, flags=re.S)
        if not module:
            sys.exit(f"eco_cones: no module {top} in {path}")
        body = module.group(1)
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            words = statement.split(None, 1)
            keyword = words[0]
            if keyword in ("input", "output"):
                self.declare(keyword, words[1])
            elif keyword in ("wire", "inout") or statement.startswith("("):
                if keyword == "inout":
                    sys.exit(f"eco_cones: inout ports are not handled: {statement[:80]}")
                continue
            elif keyword == "assign":
                sys.exit(f"eco_cones: assign statements are not handled: {statement[:80]}")
            else:
                self.instance(statement)

    def declare(self, kind, text):
        match = re.match(r"\s*\[(\d+):(\d+)\]\s*(.*)$", text, flags=re.S)
        names = []
        if match:
            high, low, rest = int(match.group(1)), int(match.group(2)), match.group(3)
            for name in rest.split(","):
                name = name.strip()
                step = -1 if high >= low else 1
                names += [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        else:
            names = [name.strip() for name in text.split(",")]
        (self.inputs if kind == "input" else self.outputs).extend(names)

    def instance(self, statement):
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, flags=re.S)
        if not match:
            sys.exit(f"eco_cones: unparsed statement: {statement[:120]}")
        master, name, body = match.groups()
        name = name[1:] if name.startswith("\\") else name
        pins = {}
        connections = re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s{}]*)\s*\)", body)
        if len(connections) != body.count("."):
            escaped = sum(net.count(".") for _, net in connections)
            if len(connections) + escaped != body.count("."):
                sys.exit(f"eco_cones: unparsed connection in {name}: {body[:160]}")
        for pin, net in connections:
            net = net.strip()
            if net.startswith("{"):
                # A bus pin takes its bits from the most significant down
                bits = [bit.strip() for bit in net[1:-1].split(",")]
                for index, bit in enumerate(bits):
                    bit = bit[1:] if bit.startswith("\\") else bit
                    if "'" in bit:
                        sys.exit(f"eco_cones: a constant on {name}/{pin} is not handled")
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
                continue
            if net.startswith("\\"):
                net = net[1:]
            if net:
                pins[pin] = net
        self.instances[name] = (master, pins)

    def connect(self, directions):
        for port in self.inputs:
            self.driver[port] = ("port", port)
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                direction = directions.get(master, {}).get(pin)
                if direction is None:
                    sys.exit(f"eco_cones: no direction for {master}/{pin}")
                if direction == "output":
                    if net in self.driver:
                        sys.exit(f"eco_cones: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port in self.outputs:
            self.loads[port].append(("port", port))


def read_directions(lefs):
    directions = collections.defaultdict(dict)
    for path in lefs:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1].lower()
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return directions


def read_functions(libraries):
    """Output functions of every cell, as Python expressions of its input pins."""
    import gzip
    functions = collections.defaultdict(dict)
    for path in libraries:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as library:
            for line in library:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\s\")]+)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\s\")]+)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    expression = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    functions[cell][pin] = expression
    return functions


class Values:
    """Values of every net on random patterns, the same at leaves of the same name."""

    # Blocks of patterns with ones at several densities, since the conditions that an ECO
    # changes (a count under a bound, a type code) are rare under even random bits
    BLOCK = 2048
    DENSITIES = (1, 1, 2, -2, 1, 3, -3, 1, 4, -4, 1, 2, -2, 1, 5, -5)
    WIDTH = BLOCK * len(DENSITIES)

    def __init__(self, netlist, outputs, functions):
        self.netlist = netlist
        self.outputs = outputs
        self.functions = functions
        self.mask = (1 << self.WIDTH) - 1
        self.cache = {}

    def random_bits(self, name, count):
        data = b""
        counter = 0
        while len(data) * 8 < count:
            data += hashlib.sha256(f"{name}/{counter}".encode()).digest()
            counter += 1
        return int.from_bytes(data, "little") & ((1 << count) - 1)

    def leaf(self, name):
        value = 0
        block_mask = (1 << self.BLOCK) - 1
        for block, density in enumerate(self.DENSITIES):
            bits = self.random_bits(f"{name}/{block}/0", self.BLOCK)
            for term in range(1, abs(density)):
                other = self.random_bits(f"{name}/{block}/{term}", self.BLOCK)
                bits = bits & other if density > 0 else bits | other
            value |= (bits & block_mask) << (block * self.BLOCK)
        return value

    def of(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.cache:
                stack.pop()
                continue
            driver = self.netlist.driver.get(current)
            if driver is None:
                self.cache[current] = self.leaf("undriven:" + current)
                stack.pop()
                continue
            name, pin = driver
            if name == "port":
                self.cache[current] = self.leaf("port:" + pin)
                stack.pop()
                continue
            master, pins = self.netlist.instances[name]
            if is_sequential(master):
                self.cache[current] = self.leaf(f"state:{name}/{pin}")
                stack.pop()
                continue
            inputs = {p: n for p, n in pins.items() if p not in self.outputs.get(master, ())}
            missing = [n for n in inputs.values() if n not in self.cache]
            if missing:
                stack.extend(missing)
                continue
            expression = self.functions.get(master, {}).get(pin)
            if expression is None:
                sys.exit(f"eco_cones: no function for {master}/{pin}")
            names = {p: self.cache[n] for p, n in inputs.items()}
            value = eval(expression, {"__builtins__": {}}, names) if expression not in ("0", "1") else int(expression) * self.mask
            self.cache[current] = value & self.mask
            stack.pop()
        return self.cache[net]


class Prover:
    """Proves a net of the new netlist equal to one of the start by a SAT check of both cones."""

    def __init__(self, old, new, old_sigs, new_sigs, outputs, functions, folder):
        self.netlists = {"old": old, "new": new}
        self.sigs = {"old": old_sigs, "new": new_sigs}
        self.outputs = outputs
        self.functions = functions
        self.folder = folder
        self.tables = {}
        self.shared = {}
        self.calls = 0
        self.proved = 0
        self.answers = {}
        old_set = set(old_sigs.cache.values())
        new_set = set(new_sigs.cache.values())
        self.common = old_set & new_set

    def table(self, master, pin, inputs):
        key = (master, pin)
        if key not in self.tables:
            expression = self.functions[master][pin]
            rows = []
            for row in range(1 << len(inputs)):
                names = {name: (row >> index) & 1 for index, name in enumerate(inputs)}
                value = int(expression) if expression in ("0", "1") else eval(expression, {"__builtins__": {}}, names) & 1
                rows.append(value)
            self.tables[key] = rows
        return self.tables[key]

    def key(self, side, net):
        netlist = self.netlists[side]
        driver = netlist.driver.get(net)
        # Buffers pass their input on, as in the signatures
        while driver is not None and driver[0] != "port" and base_name(netlist.instances[driver[0]][0]) == "BUF":
            net = netlist.instances[driver[0]][1]["A"]
            driver = netlist.driver.get(net)
        if driver is None:
            return "undriven:" + net, None
        if driver[0] == "port":
            return "port:" + driver[1], None
        master = netlist.instances[driver[0]][0]
        if is_sequential(master):
            return f"state:{driver[0]}/{driver[1]}", None
        # Nets of one structure, and nets proved equal, share a variable, with both definitions
        sig = self.sigs[side].of(net)
        if sig in self.common:
            return "sig:" + sig, driver
        if side == "old" and net in self.shared and not self.shared[net].startswith("old:"):
            return self.shared[net], driver
        return f"{side}:{net}", driver

    def resolve(self, side, net):
        """The net behind any buffers."""
        netlist = self.netlists[side]
        driver = netlist.driver.get(net)
        while driver is not None and driver[0] != "port" and base_name(netlist.instances[driver[0]][0]) == "BUF":
            net = netlist.instances[driver[0]][1]["A"]
            driver = netlist.driver.get(net)
        return net

    def clauses(self, side, net, variables, clauses):
        stack = [net]
        while stack:
            current = stack.pop()
            key, driver = self.key(side, current)
            if (side, key) in self.defined:
                continue
            self.defined.add((side, key))
            variables.setdefault(key, len(variables) + 1)
            if driver is None:
                continue
            name, pin = driver
            master, pins = self.netlists[side].instances[name]
            inputs = sorted(p for p in pins if p not in self.outputs.get(master, ()))
            input_variables = []
            for p in inputs:
                input_key, _ = self.key(side, pins[p])
                variables.setdefault(input_key, len(variables) + 1)
                input_variables.append(variables[input_key])
                stack.append(pins[p])
            output = variables[key]
            for row, value in enumerate(self.table(master, pin, inputs)):
                clause = [-v if (row >> index) & 1 else v for index, v in enumerate(input_variables)]
                clause.append(output if value else -output)
                clauses.append(clause)

    def equal(self, new_net, old_net):
        import subprocess
        variables = {}
        clauses = []
        self.defined = set()
        self.clauses("new", new_net, variables, clauses)
        self.clauses("old", old_net, variables, clauses)
        a = variables[self.key("new", new_net)[0]]
        b = variables[self.key("old", old_net)[0]]
        if a == b:
            return True
        clauses.append([a, b])
        clauses.append([-a, -b])
        path = f"{self.folder}/miter.cnf"
        with open(path, "w") as cnf:
            cnf.write(f"p cnf {len(variables)} {len(clauses)}\n")
            for clause in clauses:
                cnf.write(" ".join(map(str, clause)) + " 0\n")
        self.calls += 1
        result = subprocess.run(["z3", "-T:20", "-dimacs", path], capture_output=True, text=True)
        answer = result.stdout.split("\n", 1)[0].strip()
        self.answers[answer] = self.answers.get(answer, 0) + 1
        if answer == "s UNSATISFIABLE":
            self.proved += 1
            self.shared[self.resolve("old", old_net)] = self.key("new", new_net)[0]
            return True
        if answer not in ("s SATISFIABLE", "unknown", "s UNKNOWN") and not answer.startswith("timeout"):
            sys.exit(f"eco_cones: the SAT solver gave '{answer}' {result.stderr[:200]}")
        return False


def is_sequential(master):
    return master.startswith(("DFF", "SDF", "ICG")) or not master.endswith(("_L", "_SL", "_R"))


class Signatures:
    """Structural hashes of nets, with registers, gates, blocks and ports as leaves."""

    def __init__(self, netlist, outputs):
        self.netlist = netlist
        self.outputs = outputs
        self.cache = {}

    def of(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.cache:
                stack.pop()
                continue
            driver = self.netlist.driver.get(current)
            if driver is None:
                self.cache[current] = "undriven"
                stack.pop()
                continue
            name, pin = driver
            if name == "port":
                self.cache[current] = "port:" + pin
                stack.pop()
                continue
            master, pins = self.netlist.instances[name]
            if is_sequential(master):
                self.cache[current] = f"state:{name}/{pin}"
                stack.pop()
                continue
            inputs = sorted((p, n) for p, n in pins.items() if p not in self.outputs.get(master, ()))
            missing = [n for _, n in inputs if n not in self.cache]
            if missing:
                stack.extend(missing)
                continue
            base = base_name(master)
            if base == "BUF":
                self.cache[current] = self.cache[inputs[0][1]]
            else:
                key = base + "/" + pin + "(" + ",".join(p + "=" + self.cache[n] for p, n in inputs) + ")"
                self.cache[current] = hashlib.sha1(key.encode()).hexdigest()
            stack.pop()
        return self.cache[net]


def endpoints(netlist):
    """Every state element's data and enable pin, block input and output port."""
    points = {}
    for name, (master, pins) in netlist.instances.items():
        if master.startswith(("DFF", "SDF")):
            if "D" in pins:
                points[(name, "D")] = pins["D"]
        elif master.startswith("ICG"):
            points[(name, "ENA")] = pins["ENA"]
        elif is_sequential(master):
            for pin, net in pins.items():
                if netlist.driver.get(net) != (name, pin):
                    points[(name, pin)] = net
    for port in netlist.outputs:
        points[("port", port)] = port
    return points


def clock_pins(netlist):
    return {name: pins.get("CLK") for name, (master, pins) in netlist.instances.items()
            if master.startswith(("DFF", "SDF", "ICG"))}


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*(\[\d+\])?", name):
        return name
    return "\\" + name + " "


def write_patched(path, source, top, routed, cells, connections, rewired, tied):
    """The routed netlist with the new cones, for the equivalence check against the new netlist.

    Outputs that the layout stitches (scan) and synthesis ties low are tied low here too."""
    instances = {name: (master, dict(pins)) for name, (master, pins) in routed.instances.items()}
    for name, pin, target in rewired:
        instances[name][1][pin] = target[1]
    for cell, master in cells:
        instances[cell] = (master, {})
    new_nets = set()
    for cell, pin, target in connections:
        instances[cell][1][pin] = target[1]
        if target[0] == "new":
            new_nets.add(target[1])
    assigns = []
    for index, port in enumerate(sorted(tied)):
        tie = f"eco_proof_tie_{index}"
        instances[tie] = ("TIELOx1_ASAP7_75t_L", {"L": tie + "_low"})
        new_nets.add(tie + "_low")
        assigns.append((port, tie + "_low"))
    write_module(path, source, top, instances, sorted(new_nets), assigns, routed.driver,
                 "the routed netlist with the ECO's cones")


def write_module(path, source, top, instances, new_nets, assigns, drivers, what):
    """A netlist of the module with the given instances, under the source's declarations."""
    text = open(source).read()
    start = re.search(r"\bmodule\s+" + re.escape(top) + r"\b", text).start()
    header = []
    for statement in text[start:].split(";"):
        words = statement.split()
        if words and words[0] in ("module", "input", "output", "wire"):
            header.append(statement.strip() + ";")
        elif words:
            break
    with open(path, "w") as out:
        out.write(f"// Generated by scripts/eco_cones.py: {what}\n")
        out.write("\n".join(header) + "\n")
        for net in new_nets:
            out.write(f"  wire {net};\n")
        for port, net in assigns:
            driver = drivers.get(port)
            if driver and driver[0] != "port":
                instances[driver[0]][1][driver[1]] = port + "_eco_unused"
                out.write(f"  wire {verilog_name(port + '_eco_unused')};\n")
            out.write(f"  assign {verilog_name(port)} = {verilog_name(net)};\n")
        for name, (master, pins) in instances.items():
            buses = collections.defaultdict(dict)
            plain = []
            for pin, net in pins.items():
                match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
                if match:
                    buses[match.group(1)][int(match.group(2))] = net
                else:
                    plain.append(f".{pin}({verilog_name(net)})")
            for bus, bits in buses.items():
                width = max(bits) + 1
                if len(bits) != width:
                    sys.exit(f"eco_cones: the bus pin {name}/{bus} has gaps")
                nets = ", ".join(verilog_name(bits[index]) for index in range(width - 1, -1, -1))
                plain.append(f".{bus}({{ {nets} }})")
            out.write(f"  {master} {verilog_name(name)} ({', '.join(plain)});\n")
        out.write("endmodule\n")


def align(args, directions):
    """Give the new netlist's registers and clock gates the start's names where they match."""
    old = Netlist(args.old, args.top)
    new = Netlist(args.new, args.top)
    old.connect(directions)
    new.connect(directions)

    def registers(netlist):
        return [name for name, (master, _) in netlist.instances.items() if master.startswith(("DFF", "SDF"))]

    # Match registers whose names differ only in synthesis's suffix
    renames = {}
    old_registers, new_registers = set(registers(old)), set(registers(new))
    old_by_stem = collections.defaultdict(list)
    for name in old_registers - new_registers:
        old_by_stem[name.split("$")[0]].append(name)
    for name in sorted(new_registers - old_registers):
        candidates = old_by_stem.get(name.split("$")[0], [])
        if len(candidates) == 1:
            renames[name] = candidates.pop()

    # Match clock gates by the registers that they clock
    def gate_groups(netlist, names):
        groups = collections.defaultdict(set)
        for name, (master, pins) in netlist.instances.items():
            if master.startswith(("DFF", "SDF")):
                driver = netlist.driver.get(pins.get("CLK"))
                if driver and netlist.instances.get(driver[0], ("",))[0].startswith("ICG"):
                    groups[driver[0]].add(names.get(name, name))
        return groups
    old_groups = {frozenset(group): gate for gate, group in gate_groups(old, {}).items()}
    gate_renames = {}
    for gate, group in gate_groups(new, renames).items():
        match = old_groups.get(frozenset(group))
        if match is None:
            sys.exit(f"eco_cones: the clock gate {gate} clocks registers that no start gate clocks alone")
        if match != gate:
            gate_renames[gate] = match
    renames.update(gate_renames)
    if len(set(renames.values())) != len(renames):
        sys.exit("eco_cones: two cells of the new netlist take one start name")

    instances = {}
    for name, (master, pins) in new.instances.items():
        instances[renames.get(name, name)] = (master, dict(pins))
    write_module(args.aligned, args.new, args.top, instances, [], [], new.driver,
                 "the new netlist with the start's register and clock gate names")
    print(f"eco_cones: {len(renames) - len(gate_renames)} registers and {len(gate_renames)} clock gates take "
          f"the start's names in {args.aligned}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--old", required=True, help="synthesized netlist of the start")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--aligned", help="write the new netlist with the start's names, and stop")
    parser.add_argument("--routed", help="netlist of the start's routed database")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", action="append", help="libraries that give the cells' functions")
    parser.add_argument("--work", help="folder for the SAT checks")
    parser.add_argument("--points", help="endpoints that differ, a name a line")
    parser.add_argument("--patch", help="Tcl patch to write")
    parser.add_argument("--tie-low", default=r"scan_out\[\d+\]", help="outputs that the layout stitches, tied low for the check where synthesis ties them")
    parser.add_argument("--patched", help="the start's synthesized netlist with the patch, to write")
    parser.add_argument("--report")
    args = parser.parse_args()

    directions = read_directions(args.lef)
    if args.aligned:
        align(args, directions)
        return
    outputs = {master: {pin for pin, way in pins.items() if way == "output"} for master, pins in directions.items()}
    started = time.time()
    print(f"eco_cones: reading {args.old}, {args.new} and {args.routed}")
    old = Netlist(args.old, args.top)
    new = Netlist(args.new, args.top)
    routed = Netlist(args.routed, args.top)
    for netlist in (old, new, routed):
        netlist.connect(directions)
    old_sigs, new_sigs = Signatures(old, outputs), Signatures(new, outputs)

    # Compare the state elements
    def state_names(netlist):
        return {name for name, (master, _) in netlist.instances.items() if is_sequential(master)}
    added = sorted(state_names(new) - state_names(old))
    removed = sorted(state_names(old) - state_names(new))
    missing_in_routed = sorted(name for name in state_names(new) & state_names(old) if name not in routed.instances)
    problems = []
    if added:
        problems.append(f"{len(added)} state elements added, first {added[:5]}")
    if removed:
        problems.append(f"{len(removed)} state elements removed, first {removed[:5]}")
    if missing_in_routed:
        problems.append(f"{len(missing_in_routed)} state elements not in the routed netlist, first {missing_in_routed[:5]}")

    # Compare the clock of every register and gate
    old_clocks, new_clocks = clock_pins(old), clock_pins(new)
    for name, net in new_clocks.items():
        if name in old_clocks and old_sigs.of(old_clocks[name]) != new_sigs.of(net):
            problems.append(f"the clock of {name} changed")
    if problems:
        for problem in problems:
            print("eco_cones: FAIL: " + problem)
        sys.exit(1)

    # Take the endpoints that the equivalence check found to differ
    old_points, new_points = endpoints(old), endpoints(new)
    if set(old_points) != set(new_points):
        print("eco_cones: FAIL: the endpoints differ: " + str(sorted(set(old_points) ^ set(new_points))[:5]))
        sys.exit(1)
    changed = []
    for line in open(args.points):
        name = line.strip()
        if not name:
            continue
        if name.endswith(":data"):
            point = (name[:-len(":data")], "D")
        elif name.endswith(":enable"):
            point = (name[:-len(":enable")], "ENA")
        elif name in new.outputs:
            point = ("port", name)
        else:
            sys.exit(f"eco_cones: the point {name} is not understood")
        if point not in new_points:
            sys.exit(f"eco_cones: the point {name} is no endpoint of the new netlist")
        changed.append(point)
    changed = sorted(set(changed))
    same = sum(1 for point in changed if old_sigs.of(old_points[point]) == new_sigs.of(new_points[point]))
    if same:
        sys.exit(f"eco_cones: {same} of the points that differ have the same structure in both netlists")
    print(f"eco_cones: {len(changed)} of {len(new_points)} endpoints differ")

    # Index the routed nets by signature and by value
    # The routed netlist, not the synthesized one, is the start: layout repair rebuilds logic behind
    # cells that keep their names, so a synthesized net's function need not hold in the layout.
    # Ports, clock cells and hold buffers come last, so that a cone reads a port's buffer and
    # plain logic where it can.
    routed_sigs = Signatures(routed, outputs)
    functions = read_functions(args.liberty)
    routed_values = Values(routed, outputs, functions)
    new_values = Values(new, outputs, functions)

    def preference(item):
        name = item[1][0]
        if name == "port":
            return 3
        if name.startswith("clk"):
            return 2
        if name.startswith("hold"):
            return 1
        return 0

    reusable = {}
    by_value = collections.defaultdict(list)
    for net, (name, pin) in sorted(routed.driver.items(), key=preference):
        if name != "port" and routed.instances[name][0].startswith("ICG"):
            continue
        sig = routed_sigs.of(net)
        if sig in reusable:
            continue
        reusable[sig] = net
        value = routed_values.of(net)
        if value not in (0, routed_values.mask):
            by_value[value].append(net)
    prover = Prover(routed, new, routed_sigs, new_sigs, outputs, functions, args.work)
    print(f"eco_cones: {time.time() - started:.0f} s, {len(reusable)} routed nets indexed")

    # Copy the new cones, reusing every start net of the same signature
    cells = []
    connections = []
    built_any = {}
    matched_by_value = 0

    def build(net):
        nonlocal matched_by_value
        built = built_any
        stack = [net]
        while stack:
            current = stack[-1]
            if current in built:
                stack.pop()
                continue
            sig = new_sigs.of(current)
            if sig in reusable:
                built[current] = ("ref", reusable[sig])
                stack.pop()
                continue
            value = new_values.of(current)
            if value in by_value:
                # A few candidates are tried, since nets of one value are nearly always equal
                candidates = by_value[value][:4]
                match = next((routed_net for routed_net in candidates if prover.equal(current, routed_net)), None)
                if match:
                    built[current] = ("ref", match)
                    matched_by_value += 1
                    stack.pop()
                    continue
            driver = new.driver.get(current)
            if driver is None or driver[0] == "port":
                sys.exit(f"eco_cones: net {current} of the new netlist has no reusable driver")
            name, pin = driver
            master, pins = new.instances[name]
            if is_sequential(master):
                sys.exit(f"eco_cones: state element {name} has no routed twin")
            inputs = [(p, n) for p, n in pins.items() if p not in outputs[master]]
            pending = [n for _, n in inputs if n not in built]
            if pending:
                stack.extend(pending)
                continue
            cell = f"eco_cell_{len(cells)}"
            cells.append((cell, master))
            for p, n in inputs:
                connections.append((cell, p, built[n]))
            for p, n in pins.items():
                if p in outputs[master]:
                    built[n] = ("new", f"eco_net_{len(connections)}", cell, p)
                    connections.append((cell, p, built[n]))
            stack.pop()

    built = {}
    for point in changed:
        build(new_points[point])
        built[point] = built_any[new_points[point]]

    # Resolve each endpoint to its pin in the routed database
    rewired = []
    for name, pin in changed:
        target = built[(name, pin)]
        if name == "port":
            driver = routed.driver.get(pin)
            if driver is None:
                sys.exit(f"eco_cones: output port {pin} has no driver in the routed netlist")
            if base_name(routed.instances[driver[0]][0]) == "BUF":
                rewired.append((driver[0], "A", target))
            else:
                sys.exit(f"eco_cones: output port {pin} is driven by {driver[0]}, not a port buffer")
        else:
            if name not in routed.instances:
                sys.exit(f"eco_cones: {name} is not in the routed netlist")
            rewired.append((name, pin, target))

    # Write the patch
    def reference(target):
        if target[0] == "ref":
            return "{net {" + target[1] + "}}"
        return "{new {" + target[1] + "}}"

    with open(args.patch, "w") as patch:
        patch.write("# Generated by scripts/eco_cones.py from " + args.old + " and " + args.new + "\n")
        patch.write("set eco_cells {\n")
        for cell, master in cells:
            patch.write(f"  {{{cell} {master}}}\n")
        patch.write("}\nset eco_connections {\n")
        for cell, pin, target in connections:
            patch.write(f"  {{{cell} {pin} {reference(target)}}}\n")
        patch.write("}\nset eco_endpoints {\n")
        for name, pin, target in rewired:
            patch.write(f"  {{{{{name}}} {pin} {reference(target)}}}\n")
        patch.write("}\n")

    if args.patched:
        tied = {port for port in new.outputs if re.fullmatch(args.tie_low, port)
                and new.driver.get(port, ("port",))[0] != "port"
                and new.instances[new.driver[port][0]][0].startswith("TIELO")}
        write_patched(args.patched, args.routed, args.top, routed, cells, connections, rewired, tied)

    counts = collections.Counter(base_name(master) for _, master in cells)
    with open(args.report, "w") as report:
        report.write(f"endpoints with new cones: {len(changed)}\n")
        report.write(f"cells to add: {len(cells)}\n")
        for base, count in sorted(counts.items()):
            report.write(f"  {base}: {count}\n")
        report.write("endpoints:\n")
        for name, pin in changed:
            report.write(f"  {name}/{pin}\n")
    print(f"eco_cones: {time.time() - started:.0f} s, cones copied")
    print(f"eco_cones: {matched_by_value} nets of the new cones taken from start nets proved equal, "
          f"{prover.proved} of {prover.calls} SAT checks proved ({prover.answers})")
    print(f"eco_cones: {len(cells)} cells to add, {len(rewired)} endpoints to rewire; patch {args.patch}")


if __name__ == "__main__":
    main()
