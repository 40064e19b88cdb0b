# Apply the threshold voltage swaps of the ECO stage to the routed tcu

import sys

import odb
from openroad import Design, Tech


def fail(message):
    sys.exit(f"eco_apply: FAIL {message}")


source, swaps_file, target, target_def = sys.argv[1:5]
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
db = tech.getDB()


def routed_nets():
    return {net.getName() for net in block.getNets()
            if net.getSigType() in ("SIGNAL", "CLOCK") and net.getWire() is not None}


before = routed_nets()
count = 0
with open(swaps_file) as file:
    for line in file:
        words = line.split()
        if not words:
            continue
        if len(words) != 3:
            fail(f"cannot read the line: {line.strip()}")
        name, old, new = words
        inst = block.findInst(name)
        if inst is None:
            fail(f"no cell {name}")
        if inst.getMaster().getName() != old:
            fail(f"{name} is {inst.getMaster().getName()}, not {old}")
        master = db.findMaster(new)
        if master is None:
            fail(f"no master {new}")
        if (master.getWidth(), master.getHeight()) != (inst.getMaster().getWidth(), inst.getMaster().getHeight()):
            fail(f"{new} has another outline than {old}")
        if not inst.swapMaster(master):
            fail(f"{name} could not take {new}")
        count += 1

# Every routed net keeps its wire
after = routed_nets()
if after != before:
    fail(f"{len(before - after)} nets lost their wires, such as {sorted(before - after)[:3]}")
print(f"eco_apply: {count} swaps applied, {len(after)} routed nets kept their wires")
odb.write_db(db, target)
odb.write_def(block, target_def)
