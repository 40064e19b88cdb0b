# Pin placement of tcu

import math
import re
import sys
import tomllib

import odb
from openroad import Design, Tech

source, target = sys.argv[1:3]
with open("flow/check_limits.toml", "rb") as handle:
    clearance_um = tomllib.load(handle)["floorplan"]["notch_corner_clearance_um"]
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

# Measure the L
die = block.getDieArea()
side = die.xMax()
half = side // 2
corners = {(point.getX(), point.getY()) for point in block.getDieAreaPolygon().getPoints()}
if len(corners) != 6 or (half, half) not in corners:
    sys.exit("place_pins: the die is not an L with its notch at the northeast")


def bus_key(term):
    match = re.fullmatch(r"(.*)\[(\d+)\]", term.getName())
    if match:
        return match.group(1), int(match.group(2))
    return term.getName(), 0


# Group the ports by bus
buses = {}
for term in block.getBTerms():
    if term.getSigType() in ("POWER", "GROUND"):
        continue
    name, bit = bus_key(term)
    buses.setdefault(name, []).append((bit, term))
for bits in buses.values():
    bits.sort(key=lambda pair: pair[0])


def take(patterns):
    """Remove the buses that match the patterns, in pattern order."""
    picked = []
    for pattern in patterns:
        for name in sorted(buses):
            if re.fullmatch(pattern, name):
                picked.extend(term for _, term in buses.pop(name))
    return picked


# Assign the ports to edges
# Each edge runs from start to end along the die boundary, with the die's
# inside on the side given by inward. Addresses and controls sit at the inner
# corner, next to the tags; data runs away from it. The notch edges start
# clear of the inner corner, where the wires of both edges would otherwise
# meet.
corner_gap = 2 * dbu
notch_gap = round(clearance_um * dbu)
edges = [
    {
        "name": "notch west",
        "layers": ("M4", "M6"),
        "start": (half, half + notch_gap),
        "end": (half, side - corner_gap),
        "inward": (-1, 0),
        "pins": take([r"snp_valid", r"snp_threads", r"snp_addr",
                      r"lsu_st_valid", r"lsu_st_ready", r"lsu_st_thread",
                      r"lsu_st_size", r"lsu_st_addr", r"lsu_st_done.*",
                      r"lsu_st_data"]),
    },
    {
        "name": "notch south",
        "layers": ("M5", "M7"),
        "start": (half + notch_gap, half),
        "end": (side - corner_gap, half),
        "inward": (0, -1),
        "pins": take([r"lsu_ld[01]_(valid|ready|thread|id|size|addr)",
                      r"lsu_ld[01]_rsp_(valid|id|retry|hit)",
                      r"lsu_ld0_rsp_data", r"lsu_ld1_rsp_data"]),
    },
    {
        "name": "south",
        "layers": ("M5", "M7"),
        "start": (side // 4, 0),
        "end": (side - corner_gap, 0),
        "inward": (0, 1),
        "pins": take([r"l2_commit_.*", r"l2_credit", r"l2_valid",
                      r"l2_last", r"l2_poison", r"l2_addr", r"l2_be",
                      r"l2_data"]),
    },
    {
        "name": "west",
        "layers": ("M4", "M6"),
        "start": (0, side // 5),
        "end": (0, side * 4 // 5),
        "inward": (1, 0),
        "pins": take([r"rf_rd_.*", r"rf_cap_(valid|thread|pair)",
                      r"rf_cap_data", r"rf_wr_(valid|thread|pair)",
                      r"rf_wr_data"]),
    },
    {
        "name": "north",
        "layers": ("M5", "M7"),
        "start": (corner_gap, side),
        "end": (half - corner_gap, side),
        "inward": (0, -1),
        "pins": take([r"apb_.*", r"pclk", r"presetn", r"test_mode",
                      r"scan_.*", r"clk", r"rst_n", r"cmp_.*"]),
    },
]
if buses:
    sys.exit(f"place_pins: no edge for {', '.join(sorted(buses))}")


def tracks(layer, vertical_edge):
    grid = block.findTrackGrid(layer)
    if grid is None:
        sys.exit(f"place_pins: no tracks on {layer.getName()}")
    return sorted(grid.getGridY() if vertical_edge else grid.getGridX())


# Place each edge's pins evenly, alternating layers, each on its own track
for edge in edges:
    pins = edge["pins"]
    (x0, y0), (x1, y1) = edge["start"], edge["end"]
    vertical_edge = x0 == x1
    low, high = (y0, y1) if vertical_edge else (x0, x1)
    step = (high - low) / len(pins)
    layers = [tech.getDB().getTech().findLayer(name) for name in edge["layers"]]
    free = {layer.getName(): tracks(layer, vertical_edge) for layer in layers}
    used = {layer.getName(): set() for layer in layers}
    for index, term in enumerate(pins):
        layer = layers[index % 2]
        width = layer.getWidth()
        length = max(2 * width, math.ceil(layer.getArea() * dbu * dbu / width / 4) * 4)
        wanted = low + step * (index + 0.5)
        options = [t for t in free[layer.getName()]
                   if low <= t <= high and t not in used[layer.getName()]]
        position = min(options, key=lambda t: abs(t - wanted))
        used[layer.getName()].add(position)
        if vertical_edge:
            inside = x0 if edge["inward"][0] > 0 else x0 - length
            box = (inside, position - width // 2, inside + length, position + width // 2)
        else:
            inside = y0 if edge["inward"][1] > 0 else y0 - length
            box = (position - width // 2, inside, position + width // 2, inside + length)
        for pin in term.getBPins():
            odb.dbBPin.destroy(pin)
        pin = odb.dbBPin.create(term)
        odb.dbBox.create(pin, layer, *box)
        pin.setPlacementStatus("FIRM")
    print(f"place_pins: {len(pins)} pins on the {edge['name']} edge "
          f"({'/'.join(edge['layers'])}), {step / dbu:.3f} um apart")

# Keep cells off the inner corner
core = block.getCoreArea()
inner = half - (die.xMax() - core.xMax())
odb.dbBlockage_create(block, inner - notch_gap, inner - notch_gap, inner, inner)
print(f"place_pins: notch pins start {clearance_um} um from the inner corner, "
      f"cells kept off the {clearance_um} um square inside it")

# Keep M2 off the notch's west edge
# The router left one M2 spacing violation against the notch's obstruction on
# each of route-7 and route-8, at (70.19, 77.29) and (70.19, 70.65) um: an M2
# end 13 nm from the notch's west edge in the strip between the core and the
# die edge, which holds no cells. A 0.5 um strip of M2 along the west edge keeps
# the horizontal M2 wire ends away from it; route-9 had no violation there. The
# same strip of M3 along the south edge was dropped: route-9 left six M3 shorts
# and spacings along its lower edge (y 69.70 to 69.92 um), where route-8 had
# none. The notch pins are on M4 to M7, so their access is kept.
strip = dbu // 2
odb.dbObstruction_create(block, tech.getDB().getTech().findLayer("M2"), half - strip, half, half, side)
print(f"place_pins: M2 kept {strip / dbu} um off the notch's west edge")


# Keep the last vertical tracks off the notch's west edge
# route-11 left ten violations at the notch's west edge (x 70.16 to 70.19 um,
# y 72.4 to 123.3 um): V3 vias on the last M3 track before the edge, whose M4
# landing then breaks spacing and end-of-line rules against the notch's
# obstruction. M3 and M5 run along this edge; the last track of each lies
# within one spacing of the edge (M5's wire touches it). Obstructing each
# layer from that track's wire edge to the die edge takes the track out; the
# track before it keeps its minimum spacing to the obstruction, and the M4 and
# M6 pins (0.084 and 0.072 um deep) still lie over one free M3 and M5 track.
for name in ("M3", "M5"):
    layer = tech.getDB().getTech().findLayer(name)
    last = max(t for t in tracks(layer, False) if t < half)
    edge = last - layer.getWidth() // 2
    odb.dbObstruction_create(block, layer, edge, half, half, side)
    print(f"place_pins: {name} track at {last / dbu:.3f} um kept off the notch's west edge "
          f"(obstruction from {edge / dbu:.3f} um)")

design.writeDb(target)
