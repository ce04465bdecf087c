# Unknown-value proof model

import os

from pyosys import libyosys as ys

# Read the wrapper with the yosys commands in FORMAL_SCRIPT, which must not optimize, or the x
# constants that it places would be folded away. Every output but premise (assumed) and reachable
# (covered) is asserted known, and the model goes to FORMAL_OUT.
design = ys.Design()
ys.run_pass(os.environ["FORMAL_SCRIPT"], design)
module = design.top_module()
init = ys.IdString("\\init")

# note the start values that the wrapper sets
started = {wire.name.str() for wire in module.wires_.values() if wire.has_attribute(init)}

# encode unknown values
ys.run_pass("xprop -assume-def-inputs -split-public -split-outputs -required; opt_clean", design)

# Start every register known, its unknown part at 0 and its value free. The encoding adds one
# register for the unknown part of each register, and those are the ones named by xprop.
known = {}
free = set()
for cell in list(module.cells_.values()):
    if not cell.is_builtin_ff():
        continue
    for bit in cell.getPort(ys.IdString("\\Q")).bits():
        wire = bit.wire
        if wire is None:
            continue
        name = wire.name.str()
        if "xprop.cc" in cell.name.str():
            known[name] = wire
        elif wire.has_attribute(init) and name not in started and name[:-2] not in started:
            free.add(name)
for name, wire in known.items():
    ys.run_pass(f"setattr -set init {wire.width}'b{'0' * wire.width} w:{name.lstrip(chr(92))}", design)
for name in sorted(free):
    ys.run_pass("setattr -unset init w:" + name.lstrip("\\"), design)
print(f"known_outputs: {len(known)} unknown parts start at 0, {len(free)} values start free")

# assert the outputs known, assume the premise and cover the reachable state
checked = 0
for wire in list(module.wires_.values()):
    name = wire.name.str()
    if not wire.port_output or not name.endswith("_x"):
        continue
    if name in ("\\premise_x", "\\reachable_x"):
        continue
    unknown = module.ReduceOr(ys.IdString(f"$known_outputs$any{checked}"), ys.SigSpec(wire))
    module.addAssert(ys.IdString(f"$known_outputs$assert{checked}"),
                     module.LogicNot(ys.IdString(f"$known_outputs$not{checked}"), unknown), ys.SigSpec(ys.State.S1, 1))
    checked += 1
premise = module.wire(ys.IdString("\\premise_d"))
if premise is not None:
    module.addAssume(ys.IdString("$known_outputs$premise"), ys.SigSpec(premise), ys.SigSpec(ys.State.S1, 1))
reachable = module.wire(ys.IdString("\\reachable_d"))
if reachable is not None:
    module.addCover(ys.IdString("$known_outputs$reachable"), ys.SigSpec(reachable), ys.SigSpec(ys.State.S1, 1))
print(f"known_outputs: {checked} outputs asserted known")
ys.run_pass("opt_clean; check -assert; write_rtlil " + os.environ["FORMAL_OUT"], design)
