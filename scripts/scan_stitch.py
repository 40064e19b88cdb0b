# Scan chain stitching of tcu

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

# Split the clk flops into strips of equal count, west to east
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


regions = []
ordered = sorted(units["clk"], key=lambda inst: centre(inst))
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


# Order each region as a U: down its west half, then up its east half
# Both ends then lie at the north, where the scan ports are.
def serpentine(group, downward):
    bands = {}
    for inst in group:
        x, y = centre(inst)
        bands.setdefault(y // band_height, []).append(inst)
    order = []
    for number, band in enumerate(sorted(bands, reverse=downward)):
        order += sorted(bands[band], key=lambda inst: centre(inst)[0], reverse=number % 2 == 1)
    return order


chains = []
for domain, group in regions:
    group = sorted(group, key=lambda inst: centre(inst)[0])
    middle = len(group) // 2
    order = serpentine(group[:middle], True) + serpentine(group[middle:], False)
    chain = []
    for inst in order:
        chain += members(inst)
    chains.append((domain, chain))


# Connect each chain from scan_in[k] to scan_out[k]
def port_net(name):
    term = block.findBTerm(name)
    if term is None or term.getNet() is None:
        fail(f"no port {name}")
    return term.getNet()


def add_buffer(name, input_net, output_net, location):
    buffer = odb.dbInst.create(block, port_buffer, name)
    buffer.findITerm("A").connect(input_net)
    buffer.findITerm("Y").connect(output_net)
    buffer.setLocation(*location)
    buffer.setPlacementStatus("PLACED")
    return buffer


def port_location(term):
    box = term.getBBox()
    core = block.getCoreArea()
    x = min(max(box.xMin(), core.xMin()), core.xMax() - port_buffer.getWidth())
    y = min(max(box.yMin(), core.yMin()), core.yMax() - port_buffer.getHeight())
    return x, y


wire_length = 0
for index, (domain, chain) in enumerate(chains):
    scan_in = port_net(f"scan_in[{index}]")
    scan_out = port_net(f"scan_out[{index}]")

    # Buffer the scan input
    if scan_in.getITerms():
        fail(f"scan_in[{index}] already has loads")
    head = odb.dbNet.create(block, f"scan_in{index}_buffered")
    add_buffer(f"scan_in{index}_buffer", scan_in, head,
               port_location(block.findBTerm(f"scan_in[{index}]")))

    # Replace the tie on the scan output with a buffer
    for term in list(scan_out.getITerms()):
        tie = term.getInst()
        if not tie.getMaster().getName().startswith("TIELO"):
            fail(f"scan_out[{index}] is driven by {tie.getName()}, not a tie cell")
        odb.dbInst.destroy(tie)

    # Thread SI through the chain
    previous = head
    previous_place = centre(block.findBTerm(f"scan_in[{index}]"))
    for inst in chain:
        inst.findITerm("SI").disconnect()
        inst.findITerm("SI").connect(previous)
        place = centre(inst)
        wire_length += abs(place[0] - previous_place[0]) + abs(place[1] - previous_place[1])
        previous_place = place
        previous = inst.findITerm("QN").getNet()
        if previous is None:
            previous = odb.dbNet.create(block, f"{inst.getName()}_scan_qn")
            inst.findITerm("QN").connect(previous)
    place = centre(block.findBTerm(f"scan_out[{index}]"))
    wire_length += abs(place[0] - previous_place[0]) + abs(place[1] - previous_place[1])

    # Gate the scan output with scan_en
    # The chain's last flops have no reset, so an ungated scan_out would be
    # unknown after reset. Gated, it reads 0 in functional mode, like the tie.
    gate = odb.dbInst.create(block, output_gate, f"scan_out{index}_gate")
    gate.findITerm("A").connect(previous)
    gate.findITerm("B").connect(port_net("scan_en"))
    gate.findITerm("Y").connect(scan_out)
    gate.setLocation(*port_location(block.findBTerm(f"scan_out[{index}]")))
    gate.setPlacementStatus("PLACED")
    head_place = [value / dbu for value in centre(chain[0])]
    tail_place = [value / dbu for value in centre(chain[-1])]
    print(f"scan_stitch: chain {index} on {domain}, {len(chain)} flops, "
          f"from ({head_place[0]:.1f}, {head_place[1]:.1f}) to ({tail_place[0]:.1f}, {tail_place[1]:.1f})")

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

# Legalize the port buffers and connect their supplies
design.evalTclString("global_connect")
design.evalTclString("detailed_placement")
design.evalTclString("check_placement -verbose")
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
    out.write(f"runtime_s {time.time() - started:.0f}\n")
