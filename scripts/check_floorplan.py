# Floorplan and scan check of tcu

import argparse
import glob
import os
import re
import sys
import tomllib

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--floorplan", required=True, help="database after the tap cells")
parser.add_argument("--placed", required=True, help="placed database")
parser.add_argument("--flow", default="flow", help="folder of the flow scripts")
parser.add_argument("--limits", default="flow/check_limits.toml")
args = parser.parse_args()
failures = []
try:
    with open(args.limits, "rb") as handle:
        clearance_um = float(tomllib.load(handle)["floorplan"]["notch_corner_clearance_um"])
except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
    sys.exit(f"check_floorplan: cannot read notch_corner_clearance_um in {args.limits}: {error!r}")


def fail(message):
    print(f"check_floorplan: FAIL {message}")
    failures.append(message)


def read(path):
    if not os.path.isfile(path):
        sys.exit(f"check_floorplan: cannot read {path}")
    database = odb.dbDatabase.create()
    try:
        odb.read_db(database, path)
    except Exception as error:
        sys.exit(f"check_floorplan: cannot read {path}: {error}")
    if database.getChip() is None or database.getChip().getBlock() is None:
        sys.exit(f"check_floorplan: {path} holds no design")
    return database


def polygon_area(points):
    corners = [(point.getX(), point.getY()) for point in points]
    return abs(sum(x0 * y1 - x1 * y0
                   for (x0, y0), (x1, y1) in zip(corners, corners[1:] + corners[:1]))) / 2


# Utilization of the L at floorplan
print("check_floorplan: utilization")
floorplan = read(args.floorplan)
block = floorplan.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
core_area = polygon_area(block.getCoreAreaPolygon().getPoints()) / dbu ** 2
# Count cells and macros as the floorplan sizes the L, without the tap cells
# that it adds after sizing
used = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
           for inst in block.getInsts() if not inst.getMaster().getName().startswith("TAPCELL")) / dbu ** 2
utilization = 100 * used / core_area
print(f"check_floorplan: {used:.1f} um2 of cells and macros in a core L of {core_area:.1f} um2, "
      f"{utilization:.1f}%")
if abs(utilization - 52) > 1.5:
    fail(f"utilization of the L is {utilization:.1f}%, not 52%")

placed = read(args.placed)
block = placed.getChip().getBlock()
tech = placed.getTech()
side = block.getDieArea().xMax()
half = side // 2
corners = {(point.getX(), point.getY()) for point in block.getDieAreaPolygon().getPoints()}
if corners != {(0, 0), (side, 0), (side, half), (half, half), (half, side), (0, side)}:
    fail("the die is not a square with its northeast quarter removed")

# Ports by edge and layer
print("check_floorplan: pins")
edges = [
    (r"(lsu_st|snp)_.*", "notch west", {"M4", "M6"}),
    (r"lsu_ld[01]_.*", "notch south", {"M5", "M7"}),
    (r"l2_.*", "south", {"M5", "M7"}),
    (r"rf_.*", "west", {"M4", "M6"}),
    (r"(cmp|apb|scan)_.*|clk|rst_n|pclk|presetn|test_mode", "north", {"M5", "M7"}),
]


def edge_of(box):
    if box.xMin() == 0:
        return "west"
    if box.yMin() == 0:
        return "south"
    if box.yMax() == side and box.xMax() <= half:
        return "north"
    if box.xMax() == half and box.yMin() >= half:
        return "notch west"
    if box.yMax() == half and box.xMin() >= half:
        return "notch south"
    return "inside"


counts = {}
for term in block.getBTerms():
    name = re.sub(r"\[\d+\]$", "", term.getName())
    if term.getSigType() in ("POWER", "GROUND"):
        layers = {box.getTechLayer().getName() for pin in term.getBPins() for box in pin.getBoxes()}
        if layers != {"M9"}:
            fail(f"supply pin {term.getName()} is on {sorted(layers)}, not M9")
        continue
    rule = next((rule for rule in edges if re.fullmatch(rule[0], name)), None)
    if rule is None:
        fail(f"{term.getName()} has no edge")
        continue
    boxes = [box for pin in term.getBPins() for box in pin.getBoxes()]
    if len(boxes) != 1:
        fail(f"{term.getName()} has {len(boxes)} pin shapes")
        continue
    box = boxes[0]
    layer = box.getTechLayer()
    edge = edge_of(box)
    counts[edge] = counts.get(edge, 0) + 1
    if edge != rule[1]:
        fail(f"{term.getName()} is on the {edge} edge, not the {rule[1]}")
    if layer.getName() not in rule[2]:
        fail(f"{term.getName()} is on {layer.getName()}, not {'/'.join(sorted(rule[2]))}")
    grid = block.findTrackGrid(layer)
    vertical_edge = edge in ("west", "notch west")
    center = (box.yMin() + box.yMax()) // 2 if vertical_edge else (box.xMin() + box.xMax()) // 2
    if grid is None or center not in (grid.getGridY() if vertical_edge else grid.getGridX()):
        fail(f"{term.getName()} is off the {layer.getName()} tracks")
for edge, count in sorted(counts.items()):
    print(f"check_floorplan: {count} pins on the {edge} edge")

# Notch corner clearance
print("check_floorplan: notch corner")
clearance = round(clearance_um * dbu)
for edge in ("notch west", "notch south"):
    distances = {}
    for term in block.getBTerms():
        for box in (box for pin in term.getBPins() for box in pin.getBoxes()):
            if edge_of(box) == edge:
                distance = box.yMin() - half if edge == "notch west" else box.xMin() - half
                distances[term.getName()] = min(distance, distances.get(term.getName(), distance))
    if not distances:
        fail(f"no pin on the {edge} edge")
        continue
    nearest = min(distances, key=distances.get)
    close = [name for name, distance in distances.items() if distance < clearance]
    print(f"check_floorplan: nearest pin to the inner corner on the {edge} edge is {nearest}, "
          f"{distances[nearest] / dbu:.3f} um")
    if close:
        fail(f"{len(close)} of {len(distances)} pins on the {edge} edge are within {clearance_um} um "
             f"of the inner corner, nearest {nearest} at {distances[nearest] / dbu:.3f} um")

# Find the core's inner corner
# The core polygon follows the rows and carries a point on every row, so the
# repeated and in-line points are dropped first.
outline = []
for point in block.getCoreAreaPolygon().getPoints():
    if not outline or (point.getX(), point.getY()) != outline[-1]:
        outline.append((point.getX(), point.getY()))
if len(outline) > 1 and outline[0] == outline[-1]:
    outline.pop()
core_points = [(x, y) for index, (x, y) in enumerate(outline)
               if not (outline[index - 1][0] == x == outline[(index + 1) % len(outline)][0]
                       or outline[index - 1][1] == y == outline[(index + 1) % len(outline)][1])]
core_box = block.getCoreArea()
inner = [(x, y) for x, y in core_points
         if x not in (core_box.xMin(), core_box.xMax()) and y not in (core_box.yMin(), core_box.yMax())]
if len(inner) != 1:
    fail(f"the core has {len(inner)} inner corners, not 1")
else:
    corner_x, corner_y = inner[0]
    square = (corner_x - clearance, corner_y - clearance, corner_x, corner_y)

    # Cover the corner square with hard blockages
    # Several blockages may share the square, so it is cut along every
    # blockage edge and each piece must lie inside one of them.
    blockages = []
    for blockage in block.getBlockages():
        box = blockage.getBBox()
        if blockage.isSoft() or 0 < blockage.getMaxDensity() < 100:
            continue
        low_x, low_y = max(box.xMin(), square[0]), max(box.yMin(), square[1])
        high_x, high_y = min(box.xMax(), square[2]), min(box.yMax(), square[3])
        if low_x < high_x and low_y < high_y:
            blockages.append((low_x, low_y, high_x, high_y))
    xs = sorted({square[0], square[2]} | {x for area in blockages for x in (area[0], area[2])})
    ys = sorted({square[1], square[3]} | {y for area in blockages for y in (area[1], area[3])})
    uncovered = [(x0, y0) for x0, x1 in zip(xs, xs[1:]) for y0, y1 in zip(ys, ys[1:])
                 if not any(area[0] <= x0 and x1 <= area[2] and area[1] <= y0 and y1 <= area[3]
                            for area in blockages)]
    print(f"check_floorplan: inner corner of the core at ({corner_x / dbu:.3f}, {corner_y / dbu:.3f}) um, "
          f"{len(blockages)} hard placement blockages reach the {clearance_um} um square")
    if uncovered:
        x, y = uncovered[0]
        fail(f"no hard placement blockage covers the {clearance_um} um square at the core's inner corner, "
             f"for example at ({x / dbu:.3f}, {y / dbu:.3f}) um")

# Macros, keep-outs and rows
print("check_floorplan: macros")
site = block.getRows()[0].getSite()
core = block.getCoreArea()
grid = tech.getManufacturingGrid()
halo = 5 * dbu
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
if len(macros) != 9:
    fail(f"{len(macros)} macros, not 9")
for inst in macros:
    box = inst.getBBox()
    name = inst.getName()
    if inst.getOrient() not in ("R0", "MY", "MX", "R180"):
        fail(f"{name} is turned {inst.getOrient()}")
    if inst.getPlacementStatus() not in ("FIRM", "LOCKED"):
        fail(f"{name} is {inst.getPlacementStatus()}, not fixed")
    if (box.xMin() - core.xMin()) % site.getWidth() or (box.yMin() - core.yMin()) % site.getHeight():
        fail(f"{name} is off the row grid")
    if box.xMin() % grid or box.yMin() % grid:
        fail(f"{name} is off the manufacturing grid")
    keepout = inst.getHalo()
    if keepout is None or min(keepout.xMin(), keepout.yMin(), keepout.xMax(), keepout.yMax()) < halo:
        fail(f"{name} has no 5 um halo")
    for row in block.getRows():
        area = row.getBBox()
        if (area.xMin() < box.xMax() + halo and box.xMin() - halo < area.xMax()
                and area.yMin() < box.yMax() + halo and box.yMin() - halo < area.yMax()):
            fail(f"row {row.getName()} runs into the keep-out of {name}")
            break
print(f"check_floorplan: {len(macros)} macros")

# Routing layers of the flow's settings
print("check_floorplan: routing layers")
settings = 0
for path in sorted(glob.glob(f"{args.flow}/*.tcl")):
    with open(path) as handle:
        for line in handle:
            for kind, low, high in re.findall(r"-(signal|clock) M(\d)-M(\d)", line):
                settings += 1
                if int(low) < 1 or int(high) > 7:
                    fail(f"{path}: {kind} routing on M{low} to M{high}, beyond M1 to M7")
if settings == 0:
    fail(f"no routing layer setting found in {args.flow}")

# Scan swap
print("check_floorplan: scan")
masters = {}
for inst in block.getInsts():
    masters[inst.getMaster().getName()] = masters.get(inst.getMaster().getName(), 0) + 1
plain = sum(count for name, count in masters.items() if name.startswith("DFFHQ"))
scan = sum(count for name, count in masters.items() if name.startswith("SDFH"))
asynchronous = sum(count for name, count in masters.items() if name.startswith("DFFASR"))
print(f"check_floorplan: {scan} scan flops, {asynchronous} reset synchronizer flops, {plain} plain flops")
if plain:
    fail(f"{plain} DFFHQ flops were not swapped")
if scan == 0:
    fail("no scan flops")

print(f"check_floorplan: {len(failures)} failures")
sys.exit(1 if failures else 0)
