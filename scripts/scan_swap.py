# Scan flop swap of tcu

import re
import sys
from collections import Counter

import odb
from openroad import Design, Tech

source, target = sys.argv[1:3]
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
db = tech.getDB()

# Find the scan enable and the clock ports
scan_enable = block.findBTerm("scan_en")
if scan_enable is None or scan_enable.getNet() is None:
    sys.exit("scan_swap: no scan_en port")
scan_enable = scan_enable.getNet()
clock_ports = {"clk", "pclk"}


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


# Swap DFFHQN for its SDFH twin of the same size and Vt
# Both flops drive QN only, so the data polarity is unchanged. Until the
# chains are stitched by location, SI is tied to scan_en, which is constant in
# both modes. A loop from the flop's own QN would leave SI unconstrained on
# flops whose clock gate never opens (the load ports' unused skid entries).
flop = re.compile(r"DFFHQNx(\d+)_ASAP7_75t_(\w+)")
swapped = Counter()
skipped = Counter()
for inst in list(block.getInsts()):
    name = inst.getMaster().getName()
    if name.startswith("DFFHQx"):
        sys.exit(f"scan_swap: {inst.getName()} is a {name}, which has no scan twin")
    match = flop.fullmatch(name)
    if not match:
        if inst.getMaster().isSequential():
            skipped[name] += 1
        continue
    domain = clock_domain(inst.findITerm("CLK").getNet())
    if domain not in clock_ports:
        sys.exit(f"scan_swap: {inst.getName()} is clocked from {domain}, not clk or pclk")
    twin = db.findMaster(f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}")
    if twin is None:
        sys.exit(f"scan_swap: no scan twin for {name}")
    nets = {pin: inst.findITerm(pin).getNet() for pin in ("CLK", "D", "QN")}
    instance_name = inst.getName()
    odb.dbInst.destroy(inst)
    scan_flop = odb.dbInst.create(block, twin, instance_name)
    for pin, net in nets.items():
        if net is not None:
            scan_flop.findITerm(pin).connect(net)
    scan_flop.findITerm("SE").connect(scan_enable)
    scan_flop.findITerm("SI").connect(scan_enable)
    swapped[domain] += 1

# Report the swap
left = sum(1 for inst in block.getInsts() if flop.fullmatch(inst.getMaster().getName()))
for domain in sorted(swapped):
    print(f"scan_swap: {swapped[domain]} flops of {domain} swapped to SDFH")
for name in sorted(skipped):
    print(f"scan_swap: {skipped[name]} {name} left alone")
print(f"scan_swap: {sum(swapped.values())} swapped, {left} DFFHQN left")
if left:
    sys.exit("scan_swap: DFFHQN flops left after the swap")

design.writeDb(target)
