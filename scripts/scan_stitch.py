# Scan chain stitching of tcu

import bisect
import math
import os
import sys
import time
from collections import Counter

import odb
from openroad import Design, Tech

source, target, report = sys.argv[1:4]
started = time.time()
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
db = tech.getDB()
dbu = block.getDbUnitsPerMicron()

clk_chains = 8
band_height = int(1.35 * dbu)
port_buffer = db.findMaster("BUFx2_ASAP7_75t_L")
output_gate = db.findMaster("AND2x2_ASAP7_75t_L")


def fail(message):
    sys.exit(f"scan_stitch: {message}")


def clock_domain(net):
    """Trace a clock net back through clock gates and buffers to its port."""
    for _ in range(32):
        for term in net.getBTerms():
            return term.getName()
        driver = net.getFirstOutput()
        if driver is None:
            return None
        inst = driver.getInst()
        upstream = inst.findITerm("CLK") or inst.findITerm("A")
        if upstream is None or upstream.getNet() is None:
            return None
        net = upstream.getNet()
    return None


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


# Collect the scan flops by clock
flops = []
domain_of = {}
for inst in block.getInsts():
    if not inst.getMaster().getName().startswith("SDFH"):
        continue
    se_net = inst.findITerm("SE").getNet()
    if se_net is None or se_net.getSigType() in ("POWER", "GROUND"):
        fail(f"{inst.getName()} has no scan enable")
    domain = clock_domain(inst.findITerm("CLK").getNet())
    if domain not in ("clk", "pclk"):
        fail(f"{inst.getName()} is clocked from {domain}")
    flops.append(inst)
    domain_of[inst.getName()] = domain
print(f"scan_stitch: {len(flops)} scan flops, "
      + ", ".join(f"{count} on {name}" for name, count in sorted(Counter(domain_of.values()).items())))


# Find the synchronizer pairs by structure
# A first stage has a flop of the other clock in its D cone and feeds one flop
# of its own clock, through the reset gate, and nothing else.
def fanin_flops(inst, pin, depth):
    found = set()
    pending = [(inst.findITerm(pin).getNet(), depth)]
    while pending:
        net, level = pending.pop()
        if net is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        driver = net.getFirstOutput()
        if driver is None:
            continue
        source_inst = driver.getInst()
        if source_inst.getMaster().isSequential() or source_inst.getMaster().isBlock():
            found.add(source_inst.getName())
        elif level > 0:
            for term in source_inst.getITerms():
                if term.isInputSignal():
                    pending.append((term.getNet(), level - 1))
    return found


def fanout_loads(inst, depth):
    found = set()
    pending = [(inst.findITerm("QN").getNet(), depth)]
    while pending:
        net, level = pending.pop()
        if net is None:
            continue
        if net.getBTerms():
            found.add("port")
        for term in net.getITerms():
            load = term.getInst()
            if not term.isInputSignal() or load == inst:
                continue
            if load.getMaster().isSequential() or load.getMaster().isBlock() or level == 0:
                found.add((load.getName(), term.getMTerm().getName()))
            else:
                for out in load.getITerms():
                    if out.isOutputSignal():
                        pending.append((out.getNet(), level - 1))
    return found


second_stage = {}
for inst in flops:
    domain = domain_of[inst.getName()]
    sources = fanin_flops(inst, "D", 3)
    foreign = [name for name in sources if domain_of.get(name, domain) != domain]
    if not foreign:
        continue
    loads = fanout_loads(inst, 2)
    if len(loads) == 1:
        load = next(iter(loads))
        if load != "port" and load[1] == "D" and domain_of.get(load[0]) == domain:
            second_stage[inst.getName()] = load[0]
for first, second in sorted(second_stage.items()):
    print(f"scan_stitch: synchronizer {first} -> {second}")
named = sorted(inst.getName() for inst in flops if "_sync.first_stage" in inst.getName())
if named != sorted(second_stage):
    fail(f"synchronizers found by structure {sorted(second_stage)} differ from those by name {named}")

# Split the clk flops into sectors of equal count around the scan ports
# Each synchronizer pair moves as one unit, so that a first stage is always
# followed by its own second stage and never ends a chain.
followers = set(second_stage.values())
units = {"clk": [], "pclk": []}
for inst in flops:
    if inst.getName() not in followers:
        units[domain_of[inst.getName()]].append(inst)


def members(inst):
    if inst.getName() in second_stage:
        return [inst, block.findInst(second_stage[inst.getName()])]
    return [inst]


def size(group):
    return sum(len(members(inst)) for inst in group)


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def port_centre(name):
    term = block.findBTerm(name)
    if term is None or term.getNet() is None:
        fail(f"no port {name}")
    return centre(term)


scan_ports = [f"scan_{side}[{index}]" for side in ("in", "out") for index in range(clk_chains + 1)]
hub = tuple(sum(port_centre(name)[axis] for name in scan_ports) // len(scan_ports) for axis in (0, 1))
print(f"scan_stitch: scan ports centred at ({hub[0] / dbu:.1f}, {hub[1] / dbu:.1f})")


def bearing(inst):
    x, y = centre(inst)
    return math.atan2(y - hub[1], x - hub[0])


def reach(inst):
    x, y = centre(inst)
    return math.hypot(x - hub[0], y - hub[1])


regions = []
ordered = sorted(units["clk"], key=bearing)
total = size(ordered)
start = 0
for index in range(clk_chains):
    goal = total * (index + 1) // clk_chains
    end = start
    count = size(ordered[:start])
    while end < len(ordered) and count + len(members(ordered[end])) <= goal:
        count += len(members(ordered[end]))
        end += 1
    regions.append(("clk", ordered[start:end]))
    start = end
regions.append(("pclk", units["pclk"]))


# Order each sector as a U: out from the ports along its west half, back along its east half
# Both ends then lie at the scan ports, so no chain net crosses the block.
def rings(group, outward, turn_last):
    bands = {}
    for inst in group:
        bands.setdefault(int(reach(inst) // band_height), []).append(inst)
    numbers = sorted(bands, reverse=not outward)
    order = []
    for position, band in enumerate(numbers):
        step = len(numbers) - 1 - position if turn_last else position
        order += sorted(bands[band], key=bearing, reverse=step % 2 == 1)
    return order


chains = []
for index, (domain, group) in enumerate(regions):
    group = sorted(group, key=bearing)
    middle = len(group) // 2
    order = rings(group[:middle], True, True) + rings(group[middle:], False, False)

    # End on the unit nearest the scan output
    port = port_centre(f"scan_out[{index}]")
    last = min(order, key=lambda inst: distance(centre(members(inst)[-1]), port))
    order.remove(last)
    order.append(last)
    chain = []
    for inst in order:
        chain += members(inst)
    chains.append((domain, chain))


# Find a free place on a row near a point
# Cells added here join the occupancy at once, so that no two of them are
# given the same sites.
search_radius = int(20 * dbu)
occupied = {}
rows = sorted(block.getRows(), key=lambda row: row.getBBox().yMin())
row_floors = sorted({row.getBBox().yMin() for row in rows})
row_height = rows[0].getBBox().dy()


def occupy(x_min, y_min, x_max, y_max):
    for floor in row_floors[bisect.bisect_left(row_floors, y_min - row_height + 1):]:
        if floor >= y_max:
            break
        occupied.setdefault(floor, []).append((x_min, x_max))


for inst in block.getInsts():
    if inst.isPlaced():
        box = inst.getBBox()
        occupy(box.xMin(), box.yMin(), box.xMax(), box.yMax())
for blockage in block.getBlockages():
    box = blockage.getBBox()
    occupy(box.xMin(), box.yMin(), box.xMax(), box.yMax())


def free_place(master, target):
    best = None
    for row in sorted(rows, key=lambda row: abs(row.getBBox().yMin() + row.getBBox().dy() // 2 - target[1])):
        box = row.getBBox()
        rise = abs(box.yMin() + box.dy() // 2 - target[1])
        if rise > search_radius or (best is not None and rise >= best[0]):
            break
        if box.dy() != master.getHeight() or box.xMax() < target[0] - search_radius \
                or box.xMin() > target[0] + search_radius:
            continue
        site = row.getSite().getWidth()
        low = max(box.xMin(), target[0] - search_radius)
        high = min(box.xMax(), target[0] + search_radius)
        blocked = sorted(span for span in occupied.get(box.yMin(), []) if span[1] > low and span[0] < high)
        x = box.xMin() + -(-(low - box.xMin()) // site) * site
        while x + master.getWidth() <= high:
            clash = next((x_max for x_min, x_max in blocked if x_min < x + master.getWidth() and x_max > x), None)
            if clash is None:
                cost = abs(x + master.getWidth() // 2 - target[0]) + rise
                if best is None or cost < best[0]:
                    best = (cost, x, box.yMin(), row.getOrient())
                x += site
            else:
                x = box.xMin() + -(-(clash - box.xMin()) // site) * site
    if best is None:
        fail(f"no free place for {master.getName()} near ({target[0] / dbu:.1f}, {target[1] / dbu:.1f})")
    _, x, y, orient = best
    occupy(x, y, x + master.getWidth(), y + master.getHeight())
    return x, y, orient


def add_cell(master, name, pins, target):
    inst = odb.dbInst.create(block, master, name)
    for pin, net in pins.items():
        inst.findITerm(pin).connect(net)
    x, y, orient = free_place(master, target)
    inst.setOrient(orient)
    inst.setLocation(x, y)
    inst.setPlacementStatus("PLACED")
    return inst


# Connect each chain from scan_in[k] to scan_out[k]
def port_net(name):
    term = block.findBTerm(name)
    if term is None or term.getNet() is None:
        fail(f"no port {name}")
    return term.getNet()


# Repeat a long link along its L
# A link that jumps a macro or the notch would leave a flop driving up to
# 110 um of wire besides its own loads, so the first buffer goes beside the
# flop and one more every repeat_length. The bend is put where there are
# rows, because the notch and the macros have none.
repeat_length = int(40 * dbu)
repeaters = []


def on_row(point):
    return any(row.getBBox().xMin() <= point[0] <= row.getBBox().xMax()
               and row.getBBox().yMin() <= point[1] <= row.getBBox().yMax() for row in rows)


def repeat(index, net, start, end):
    length = distance(start, end)
    if length <= repeat_length:
        return net
    bend = (end[0], start[1]) if on_row((end[0], start[1])) else (start[0], end[1])
    first = distance(start, bend)
    for along in range(0, length, repeat_length):
        if along <= first:
            leg_start, leg_end, offset = start, bend, along
        else:
            leg_start, leg_end, offset = bend, end, along - first
        span = max(distance(leg_start, leg_end), 1)
        target = (leg_start[0] + (leg_end[0] - leg_start[0]) * offset // span,
                  leg_start[1] + (leg_end[1] - leg_start[1]) * offset // span)
        name = f"scan_chain{index}_repeater{len(repeaters)}"
        output = odb.dbNet.create(block, f"{name}_out")
        repeaters.append(add_cell(port_buffer, name, {"A": net, "Y": output}, target))
        net = output
    return net


wire_length = 0
tails = []
port_cells = []
for index, (domain, chain) in enumerate(chains):
    scan_in = port_net(f"scan_in[{index}]")
    scan_out = port_net(f"scan_out[{index}]")

    # Buffer the scan input
    if scan_in.getITerms():
        fail(f"scan_in[{index}] already has loads")
    head = odb.dbNet.create(block, f"scan_in{index}_buffered")
    port_cells.append(add_cell(port_buffer, f"scan_in{index}_buffer", {"A": scan_in, "Y": head},
                               port_centre(f"scan_in[{index}]")))

    # Replace the tie on the scan output
    for term in list(scan_out.getITerms()):
        tie = term.getInst()
        if not tie.getMaster().getName().startswith("TIELO"):
            fail(f"scan_out[{index}] is driven by {tie.getName()}, not a tie cell")
        odb.dbInst.destroy(tie)

    # Thread SI through the chain
    previous = head
    previous_place = centre(port_cells[-1])
    longest = 0
    for inst in chain:
        place = centre(inst)
        wire_length += distance(place, previous_place)
        longest = max(longest, distance(place, previous_place))
        previous = repeat(index, previous, previous_place, place)
        inst.findITerm("SI").disconnect()
        inst.findITerm("SI").connect(previous)
        previous_place = place
        previous = inst.findITerm("QN").getNet()
        if previous is None:
            previous = odb.dbNet.create(block, f"{inst.getName()}_scan_qn")
            inst.findITerm("QN").connect(previous)
    port = port_centre(f"scan_out[{index}]")
    wire_length += distance(port, previous_place)
    tails.append(distance(port, previous_place))

    # Gate the scan output with scan_en, behind a port buffer
    # The chain's last flops have no reset, so an ungated scan_out would be
    # unknown after reset. Gated, it reads 0 in functional mode, like the tie.
    gated = odb.dbNet.create(block, f"scan_out{index}_gated")
    buffer = add_cell(port_buffer, f"scan_out{index}_buffer", {"A": gated, "Y": scan_out}, port)
    gate = add_cell(output_gate, f"scan_out{index}_gate", {"B": port_net("scan_en"), "Y": gated}, centre(buffer))
    previous = repeat(index, previous, previous_place, centre(gate))
    gate.findITerm("A").connect(previous)
    port_cells += [buffer, gate]
    head_place = [value / dbu for value in centre(chain[0])]
    tail_place = [value / dbu for value in centre(chain[-1])]
    print(f"scan_stitch: chain {index} on {domain}, {len(chain)} flops, "
          f"from ({head_place[0]:.1f}, {head_place[1]:.1f}) to ({tail_place[0]:.1f}, {tail_place[1]:.1f}), "
          f"{tails[-1] / dbu:.1f} um from its last flop to scan_out[{index}], longest link {longest / dbu:.1f} um")

# Check that every scan flop sits in exactly one chain
stitched = Counter(inst.getName() for _, chain in chains for inst in chain)
if len(stitched) != len(flops) or max(stitched.values()) != 1:
    fail(f"{len(stitched)} of {len(flops)} flops stitched, some more than once")
for _, chain in chains:
    for first, second in zip(chain, chain[1:]):
        if domain_of[first.getName()] != domain_of[second.getName()]:
            fail(f"chain crosses from {first.getName()} to {second.getName()}")
    if chain[-1].getName() in second_stage:
        fail(f"a chain ends on the first stage {chain[-1].getName()}")
print(f"scan_stitch: {wire_length / dbu:.0f} um of chain wire from port to port, by Manhattan distance")

# Write the chain list
# SDFH flops have only QN, so every flop inverts the shifted bit.
with open(report, "w") as out:
    for index, (domain, chain) in enumerate(chains):
        out.write(f"# chain {index}: scan_in[{index}] to scan_out[{index}], {domain}, "
                  f"{len(chain)} flops, {len(chain)} inversions\n")
    out.write("chain\tposition\tinstance\tclock\tinverting\n")
    for index, (domain, chain) in enumerate(chains):
        for position, inst in enumerate(chain):
            out.write(f"{index}\t{position}\t{inst.getName()}\t{domain}\tyes\n")
print(f"scan_stitch: chains written to {report}")

# Connect supplies and check legality
# The added cells are already on free sites, so the placer should move
# nothing. A move would mean the search above missed an obstruction.
design.evalTclString("global_connect")
added = port_cells + repeaters
placed = {inst.getName(): (inst.getLocation(), inst.getOrient()) for inst in added}
design.evalTclString("detailed_placement")
moved = [inst.getName() for inst in added if (inst.getLocation(), inst.getOrient()) != placed[inst.getName()]]
if moved:
    fail(f"the placer moved {len(moved)} of the added cells, for example {moved[0]}")
print(f"scan_stitch: {len(repeaters)} repeaters on links over {repeat_length / dbu:.0f} um")
design.evalTclString("check_placement -verbose")
for inst in port_cells:
    x, y = inst.getLocation()
    print(f"scan_stitch: {inst.getName()} at ({x / dbu:.3f}, {y / dbu:.3f}) {inst.getOrient()}")
design.writeDb(target)

# Write the stage summary
lengths = [len(chain) for _, chain in chains]
with open(os.path.join(os.path.dirname(report), "scan_stitch_summary.txt"), "w") as out:
    out.write(f"cells {len(block.getInsts())}\n")
    out.write(f"chains {len(chains)}\n")
    out.write(f"chain_min {min(lengths[:clk_chains])}\n")
    out.write(f"chain_max {max(lengths[:clk_chains])}\n")
    out.write(f"chain_pclk {lengths[-1]}\n")
    out.write(f"chain_wire_um {wire_length / dbu:.0f}\n")
    out.write(f"tail_max_um {max(tails) / dbu:.1f}\n")
    out.write(f"repeaters {len(repeaters)}\n")
    out.write(f"runtime_s {time.time() - started:.0f}\n")
