# Extracted RC by layer

# Coupling counts in full, as the timer grounds it. OpenRCX keeps a net's
# coupling per net rather than per segment, so it is shared among the net's
# layers as its capacitance to ground is.

from collections import Counter

import odb


class LayerRC:
    def __init__(self):
        self.ground = Counter()
        self.coupling = Counter()
        self.resistance = Counter()
        self.length = {"signal": Counter(), "clock": Counter()}
        self.via_resistance = Counter()
        self.via_count = Counter()
        self.nets = {"signal": [], "clock": []}

    def capacitance(self, layer):
        return self.ground[layer] + self.coupling[layer]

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
        ground = Counter()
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
            ground[layer] += segment.getCapacitance(0, 1.0)
            result.resistance[layer] += segment.getResistance(0)
            resistance += segment.getResistance(0)
        coupling = net.getTotalCouplingCap(0)
        total = sum(ground.values())
        for layer, value in ground.items():
            result.ground[layer] += value
            result.coupling[layer] += coupling * value / total if total > 0 else 0.0
        length = centre_lines(wire, dbu)
        for layer, value in length.items():
            result.length[kind][layer] += value
        result.nets[kind].append((sum(length.values()), resistance, total + coupling))
    return result
