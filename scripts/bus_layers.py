import os
import re
import sys

import odb
from openroad import Design, Tech

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)")
REPEATER = re.compile(r"^(BUF|INV|HB)")
DROP_SEGMENT = 1.0  # um; shorter pieces near a pin are pin access, not the bus's own run


def fail(message):
    print("BUS_LAYERS FAIL: " + message)
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def read_list(path):
    hops = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            fields = line.split()
            if len(fields) != 5:
                fail("%s:%d: expected bus, hop, modes, from and to" % (path, number))
            hops.append(fields)
    return hops


def is_stop(inst):
    master = inst.getMaster()
    return master.isBlock() or SEQUENTIAL.match(master.getName()) is not None


# A net that also reaches a scan input carries part of a scan chain, whose
# branch can be far longer than the bus's own run.
def on_scan_chain(net):
    for iterm in net.getITerms():
        name = iterm.getMTerm().getName()
        if name == "SI" or (iterm.getInst().getMaster().isBlock() and name.startswith("scan_")):
            return True
    return False


def wire_um(net, units):
    return net.getWire().getLength() / units if net.getWire() else 0.0


def longest_text(nets, units):
    longest = max(nets, key=lambda net: wire_um(net, units))
    text = "longest %.1f um (%s)" % (wire_um(longest, units), plain(longest.getName()))
    plain_nets = [net for net in nets if not on_scan_chain(net)]
    if on_scan_chain(longest) and plain_nets:
        other = max(plain_nets, key=lambda net: wire_um(net, units))
        text += ", with a scan branch; longest without one %.1f um (%s)" % (wire_um(other, units), plain(other.getName()))
    return text


def signal_iterms(inst):
    return [iterm for iterm in inst.getITerms() if iterm.getSigType() not in ("POWER", "GROUND")]


# OBJECTS OF A PATTERN
def endpoints(block, spec, side):
    kind, _, pattern = spec.partition(":")
    regex = re.compile(pattern + "$")
    pins = []
    cells = []
    if kind == "port":
        for bterm in block.getBTerms():
            if not regex.match(plain(bterm.getName())):
                continue
            if (side == "from") == (bterm.getIoType() == "INPUT"):
                pins.append(bterm)
    elif kind == "pin":
        for inst in block.getInsts():
            if not inst.getMaster().isBlock() or not inst.getMaster().getName() == "blu_slice":
                continue
            for iterm in signal_iterms(inst):
                if not regex.match(plain(inst.getName()) + "/" + iterm.getMTerm().getName()):
                    continue
                if (side == "from") == iterm.isOutputSignal():
                    pins.append(iterm)
    elif kind == "cell":
        for inst in block.getInsts():
            if not regex.match(plain(inst.getName())):
                continue
            cells.append(inst)
            for iterm in signal_iterms(inst):
                if iterm.getMTerm().getSigType() == "CLOCK" or iterm.getMTerm().getName() in ("CLK", "clk", "rclk", "wclk"):
                    continue
                if (side == "from") == iterm.isOutputSignal():
                    pins.append(iterm)
    else:
        fail("unknown object kind in %s" % spec)
    nets = {pin.getNet() for pin in pins if pin.getNet() is not None}
    nets = {net for net in nets if net.getSigType() not in ("POWER", "GROUND", "CLOCK")}
    return nets, cells


# NETS BETWEEN TWO STATIONS
# A net belongs to the hop when it lies on a path of combinational cells from a
# source pin to a sink pin.
def cone(start, forward):
    seen = set()
    queue = list(start)
    while queue:
        net = queue.pop()
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        for iterm in net.getITerms():
            if forward != iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if is_stop(inst):
                continue
            for other in signal_iterms(inst):
                if forward != other.isOutputSignal():
                    continue
                if other.getNet() is not None and other.getNet().getSigType() not in ("POWER", "GROUND"):
                    queue.append(other.getNet())
    return seen


# WIRE SHAPES
def shapes_of(net):
    wire = net.getWire()
    result = []
    if wire is None:
        return result
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            box = shape.shape
            rect = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
            if box.isVia():
                via = box.getTechVia() or box.getVia()
                result.append(("via", via.getBottomLayer().getName(), via.getTopLayer().getName(), rect))
            else:
                name = box.getTechLayer().getName()
                result.append(("wire", name, name, rect))
    return result


def touches(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


def shares_layer(first, second):
    return bool({first[1], first[2]} & {second[1], second[2]})


def length(rect, units):
    return max(rect[2] - rect[0], rect[3] - rect[1]) / units


# The layer on which the bus reaches a repeater pin: from the shapes on the
# pin, follow vias and short pieces until the first wire of DROP_SEGMENT or more.
def drop_layer(shapes, pin_box, units):
    start = [index for index, item in enumerate(shapes)
             if item[1] == "M1" and touches(item[3], pin_box)]
    seen = set(start)
    queue = list(start)
    found = set()
    top = None
    while queue:
        index = queue.pop()
        kind, bottom, upper, rect = shapes[index]
        top = upper if top is None or layer_number(upper) > layer_number(top) else top
        if kind == "wire" and length(rect, units) >= DROP_SEGMENT:
            found.add(bottom)
            continue
        for other, item in enumerate(shapes):
            if other in seen or not shares_layer(shapes[index], item) or not touches(rect, item[3]):
                continue
            seen.add(other)
            queue.append(other)
    if found:
        return max(found, key=layer_number)
    return top


def layer_number(name):
    digits = re.sub(r"\D", "", name or "")
    return int(digits) if digits else -1


def overlap(rect, outline):
    x0, y0 = max(rect[0], outline[0]), max(rect[1], outline[1])
    x1, y1 = min(rect[2], outline[2]), min(rect[3], outline[3])
    if x1 <= x0 or y1 <= y0:
        return None
    return (x0, y0, x1, y1)


# PLACES
def region(x, y, slices):
    for name, outline in slices:
        if outline[0] <= x <= outline[2] and outline[1] <= y <= outline[3]:
            return name
    bottom = min(outline[1] for _, outline in slices)
    top = max(outline[3] for _, outline in slices)
    if y > top:
        return "north strip"
    if y < bottom:
        return "south strip"
    if x < slices[0][1][0]:
        return "west strip"
    if x > slices[-1][1][2]:
        return "east strip"
    for (west, left), (east, right) in zip(slices, slices[1:]):
        if left[2] <= x <= right[0]:
            return "channel %s-%s" % (west[-1], east[-1])
    return "core"


def places(cells, slices, units):
    counts = {}
    xs, ys = [], []
    for inst in cells:
        box = inst.getBBox()
        x = (box.xMin() + box.xMax()) / 2
        y = (box.yMin() + box.yMax()) / 2
        xs.append(x / units)
        ys.append(y / units)
        key = region(x, y, slices)
        counts[key] = counts.get(key, 0) + 1
    text = ", ".join("%s %d" % item for item in sorted(counts.items(), key=lambda item: -item[1]))
    return "%s; x %.1f to %.1f, y %.1f to %.1f um" % (text, min(xs), max(xs), min(ys), max(ys))


def layer_text(lengths):
    if not lengths:
        return "none"
    return "  ".join("%s %.1f" % (name, lengths[name]) for name in sorted(lengths, key=layer_number))


def main():
    hops = read_list(os.environ.get("BUS_LIST", "scripts/bus_list.txt"))
    path = os.environ.get("BUS_DB", "")
    if not path or not os.path.isfile(path):
        fail("BUS_DB names no database: '%s'" % path)

    tech = Tech()
    design = Design(tech)
    design.readDb(path)
    block = design.getBlock()
    units = block.getDbUnitsPerMicron()
    slices = []
    for inst in block.getInsts():
        if inst.getMaster().getName() == "blu_slice":
            box = inst.getBBox()
            slices.append((plain(inst.getName()), (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
    slices.sort(key=lambda item: item[1][0])
    if len(slices) != 4:
        fail("expected four blu_slice instances, found %d" % len(slices))
    print("bus_layers: %s, slices at x %s um" % (path, ", ".join("%.1f" % (outline[0] / units) for _, outline in slices)))

    buses = []
    for bus, hop, modes, source, sink in hops:
        if bus not in buses:
            buses.append(bus)

    by_id = {net.getId(): net for net in block.getNets()}
    cache = {}
    failures = []
    for bus in buses:
        bus_nets = {}
        print("BUS %s" % bus)
        for name, hop, modes, source, sink in [row for row in hops if row[0] == bus]:
            source_nets, source_cells = endpoints(block, source, "from")
            sink_nets, sink_cells = endpoints(block, sink, "to")
            if not source_nets:
                failures.append("%s %s: %s matches no net" % (bus, hop, source))
                print("  hop %s: %s matches no net" % (hop, source))
                continue
            if not sink_nets:
                failures.append("%s %s: %s matches no net" % (bus, hop, sink))
                print("  hop %s: %s matches no net" % (hop, sink))
                continue
            ahead = cone(source_nets, True)
            behind = cone(sink_nets, False)
            nets = [by_id[number] for number in ahead & behind]
            if not nets:
                failures.append("%s %s: no net joins %s to %s" % (bus, hop, source, sink))
                print("  hop %s: no net joins the stations" % hop)
                continue
            print("  hop %s: %d nets, %s" % (hop, len(nets), longest_text(nets, units)))
            for label, spec, cells, output in (("from", source, source_cells, True), ("to", sink, sink_cells, False)):
                wanted = {inst.getId() for inst in cells}
                reached = {}
                for net in nets:
                    for iterm in net.getITerms():
                        if iterm.isOutputSignal() == output and iterm.getInst().getId() in wanted:
                            reached[iterm.getInst().getId()] = iterm.getInst()
                if reached:
                    print("    %s %s: %d cells, %s" % (label, spec, len(reached), places(reached.values(), slices, units)))
            for net in nets:
                bus_nets[net.getId()] = net
        if not bus_nets:
            continue

        wire = {}
        inside = {}
        deepest = {}
        drops = {}
        repeaters = set()
        for net in bus_nets.values():
            if net.getId() not in cache:
                cache[net.getId()] = shapes_of(net)
            shapes = cache[net.getId()]
            for kind, bottom, upper, rect in shapes:
                if kind != "wire":
                    continue
                wire[bottom] = wire.get(bottom, 0.0) + length(rect, units)
                for _, outline in slices:
                    piece = overlap(rect, outline)
                    if piece is not None:
                        inside[bottom] = inside.get(bottom, 0.0) + length(piece, units)
                        depth = min(outline[3] - piece[1], piece[3] - outline[1],
                                    outline[2] - piece[0], piece[2] - outline[0]) / units
                        deepest[bottom] = max(deepest.get(bottom, 0.0), depth)
            for iterm in net.getITerms():
                inst = iterm.getInst()
                if not REPEATER.match(inst.getMaster().getName()):
                    continue
                repeaters.add(inst.getId())
                box = iterm.getBBox()
                layer = drop_layer(shapes, (box.xMin(), box.yMin(), box.xMax(), box.yMax()), units)
                drops[layer] = drops.get(layer, 0) + 1
        print("  nets %d, repeaters %d, %s" % (len(bus_nets), len(repeaters), longest_text(list(bus_nets.values()), units)))
        print("  wire um: %s" % layer_text(wire))
        print("  repeater pins reached on: %s" % ("  ".join("%s %d" % (name, drops[name]) for name in sorted(drops, key=layer_number)) or "none"))
        inside = {name: value for name, value in inside.items() if value >= 0.05}
        print("  inside slice outlines um: %s" % layer_text(inside))
        print("  deepest inside, from the nearest slice edge, um: %s" % layer_text(
            {name: deepest[name] for name in inside}))

    if failures:
        fail("; ".join(failures))
    print("BUS_LAYERS PASS %d buses" % len(buses))


main()
