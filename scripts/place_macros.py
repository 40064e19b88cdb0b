# Macro placement of tcu

import sys

import odb
from openroad import Design, Tech

source, target = sys.argv[1:3]
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def um(value):
    return int(round(value * dbu))


# Measure the L and its core
side = block.getDieArea().xMax()
half = side // 2
core = block.getCoreArea()
margin = core.xMin()

# Find the macros by master
macros = {}
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        macros.setdefault(inst.getMaster().getName(), []).append(inst)
for insts in macros.values():
    insts.sort(key=lambda inst: inst.getName())
banks = macros.pop("fakeregfile_128x64", [])
masks = macros.pop("fakeregfile_32x46", [])
snapshots = macros.pop("fakeregfile_64x64", [])
if (len(banks), len(masks), len(snapshots)) != (4, 3, 2) or macros:
    sys.exit(f"place_macros: expected 4 banks, 3 mask and 2 snapshot macros, "
             f"found {len(banks)}, {len(masks)}, {len(snapshots)} and {sorted(macros)}")

# Snap to rows and M4 tracks
# The macros' pins sit at 0.144 um steps on M4, so y must fall on both the row
# height (0.27 um) and the M4 pitch (0.048 um), which meet every 2.16 um.
# Snapshot macros are 28 um high, not a whole number of M4 pitches, so they
# are never mirrored about x.
site = 54
y_grid = um(2.16)


def snap(value, grid):
    return -(-value // grid) * grid


halo = um(5.0)
placed = []


def place(inst, x, y, orient):
    width = inst.getMaster().getWidth()
    height = inst.getMaster().getHeight()
    x = margin + snap(x - margin, site)
    y = snap(y, y_grid)
    inst.setOrient(orient)
    inst.setLocation(x, y)
    inst.setPlacementStatus("FIRM")
    odb.dbBox_create(inst, halo, halo, halo, halo)
    placed.append(inst)
    print(f"place_macros: {inst.getName()} ({inst.getMaster().getName()}) "
          f"at ({x / dbu:.3f}, {y / dbu:.3f}) {orient}")


# Place the data banks in the southeast arm
# Two back-to-back pairs, R0 then MY, so that every pin edge faces a channel:
# west of the first pair (open to the southwest quadrant), between the pairs,
# and between the second pair and the east edge.
bank_width = banks[0].getMaster().getWidth()
bank_height = banks[0].getMaster().getHeight()
channel = (side - margin - half - 4 * bank_width) // 2
bank_y = margin + (half - 2 * margin - bank_height) // 2
for pair in range(2):
    x = half + pair * (2 * bank_width + channel)
    place(banks[2 * pair], x, bank_y, "R0")
    place(banks[2 * pair + 1], x + bank_width, bank_y, "MY")
print(f"place_macros: bank channels {channel / dbu:.2f} um wide")

# Place the mask macros in the southwest quadrant
# One column with its pins facing east, so that the channel in front of the
# first bank pair carries the mask reads to the load and drain logic.
mask_width = masks[0].getMaster().getWidth()
mask_height = masks[0].getMaster().getHeight()
mask_channel = um(20.0)
mask_x = half - mask_channel - mask_width
for index, inst in enumerate(masks):
    place(inst, mask_x, y_grid + index * (mask_height + y_grid), "MY")

# Place the snapshot macros on the west
# Pins face the register-file pins on the west edge, across a channel for the
# capture and restore flops.
snapshot_height = snapshots[0].getMaster().getHeight()
snapshot_x = margin + um(18.0)
place(snapshots[0], snapshot_x, half - snapshot_height - y_grid, "R0")
place(snapshots[1], snapshot_x, half + y_grid, "R0")

design.writeDb(target)
