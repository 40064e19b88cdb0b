# Extracted RC by layer

# A segment's capacitance with a Miller factor of 1 already holds its share of
# the coupling, as the timer grounds it. On route-5 the segments summed to the
# SPEF's 101.6 pF of net totals, 37.9 pF to ground and 63.6 pF of coupling.

from collections import Counter

import odb


class LayerRC:
    def __init__(self):
        self.total = Counter()
        self.resistance = Counter()
        self.length = {"signal": Counter(), "clock": Counter()}
        self.via_resistance = Counter()
        self.via_count = Counter()
        self.nets = {"signal": [], "clock": []}

    def capacitance(self, layer):
        return self.total[layer]

    def total_length(self, layer):
        return self.length["signal"][layer] + self.length["clock"][layer]


def centre_lines(wire, dbu):
    """Length of the wire on each layer, along the centre lines."""
    length = Counter()
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    piece = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(piece):
            box = piece.shape
            if not box.isVia():
                length[box.getTechLayer().getName()] += (max(box.getDX(), box.getDY())
                                                         - min(box.getDX(), box.getDY())) / dbu
    return length


def measure(block):
    """Sum extracted R and C by layer; the block must be extracted with -max_res 0."""
    result = LayerRC()
    dbu = block.getDbUnitsPerMicron()
    shape = odb.dbShape()
    for net in block.getNets():
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        kind = "clock" if net.getSigType() == "CLOCK" else "signal"
        wire = net.getWire()
        capacitance = 0.0
        resistance = 0.0
        for segment in net.getRSegs():
            wire.getShape(segment.getShapeId(), shape)
            if shape.isVia():
                via = shape.getTechVia()
                if via is None and shape.getVia() is not None:
                    via = shape.getVia()
                if via is None:
                    continue
                cut = via.getBottomLayer().getUpperLayer()
                result.via_resistance[cut.getName()] += segment.getResistance(0)
                result.via_count[cut.getName()] += 1
                continue
            layer = shape.getTechLayer().getName()
            result.total[layer] += segment.getCapacitance(0, 1.0)
            result.resistance[layer] += segment.getResistance(0)
            capacitance += segment.getCapacitance(0, 1.0)
            resistance += segment.getResistance(0)
        length = centre_lines(wire, dbu)
        for layer, value in length.items():
            result.length[kind][layer] += value
        result.nets[kind].append((net.getName(), sum(length.values()), resistance, capacitance))
    return result
