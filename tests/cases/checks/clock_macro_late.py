# Clock case with a late data bank

import os
import sys

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(os.environ["DB"])
block = design.getBlock()
buffer = tech.getDB().findMaster("BUFx2_ASAP7_75t_R")
macro = block.findInst("u_data_bank0.u_macro")
if macro is None or buffer is None:
    sys.exit("clock_macro_late: no u_data_bank0.u_macro or BUFx2_ASAP7_75t_R")

# Put eight buffers between the tree and both clock pins of the bank
net = macro.findITerm("rclk").getNet()
location = macro.getLocation()
for index in range(8):
    inst = odb.dbInst.create(block, buffer, f"late_clock_buffer{index}")
    inst.setLocation(location[0], location[1])
    inst.setPlacementStatus("PLACED")
    delayed = odb.dbNet.create(block, f"late_clock{index}")
    inst.findITerm("A").connect(net)
    inst.findITerm("Y").connect(delayed)
    net = delayed
for pin in ("rclk", "wclk"):
    macro.findITerm(pin).disconnect()
    macro.findITerm(pin).connect(net)
design.writeDb(os.environ["OUT"])
