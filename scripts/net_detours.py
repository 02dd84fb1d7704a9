# Routed nets that run far longer than their pins span.
#
#   DB=build/blu/results/asap7/blu/base/6_final.odb openroad -python -no_init -exit scripts/net_detours.py
#
# For each routed signal or clock net, the routed length (the database's wire length) is set
# against the half-perimeter of its pins' box, allowed 10% more for each pin beyond the third.
# Prints how many nets exceed that by 50 um and by 100 um, and the worst DETOUR_LIST (20) of
# them, with the wire on each layer for clock nets. A report only, not a check: it judges nothing.
# It found the detours behind run top-14's timing (runs/top-14.rst).
import os
import sys

import odb
from openroad import Design, Tech


def layer_lengths(net):
    lengths = {}
    wire = net.getWire()
    if wire is None:
        return lengths
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            box = shape.shape
            if box.isVia():
                continue
            name = box.getTechLayer().getName()
            lengths[name] = lengths.get(name, 0.0) + max(box.getDX(), box.getDY()) / 1000.0
    return lengths


def main():
    if "DB" not in os.environ:
        sys.exit("net_detours: set DB to a routed database")
    tech = Tech()
    design = Design(tech)
    design.readDb(os.environ["DB"])
    block = design.getBlock()
    units = block.getDbUnitsPerMicron()
    rows = []
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        xs, ys = [], []
        for term in list(net.getITerms()) + list(net.getBTerms()):
            box = term.getBBox()
            xs.append((box.xMin() + box.xMax()) / 2 / units)
            ys.append((box.yMin() + box.yMax()) / 2 / units)
        if len(xs) < 2:
            continue
        span = max(xs) - min(xs) + max(ys) - min(ys)
        allowed = span * (1 + 0.1 * max(0, len(xs) - 3))
        length = wire.getLength() / units
        rows.append((length - allowed, length, span, len(xs), net))
    if not rows:
        sys.exit("net_detours: no routed net in the database")
    rows.sort(key=lambda row: -row[0])
    print("DETOURS nets %d, over 50 um %d, over 100 um %d" % (
        len(rows), sum(1 for row in rows if row[0] > 50), sum(1 for row in rows if row[0] > 100)))
    for extra, length, span, pins, net in rows[:int(os.environ.get("DETOUR_LIST", "20"))]:
        layers = ""
        if net.getSigType() == "CLOCK":
            layers = " " + " ".join("%s %.0f" % item for item in sorted(layer_lengths(net).items()))
        print("%7.1f um over: %7.1f um routed, pins span %6.1f um, %3d pins, %s%s" % (
            extra, length, span, pins, net.getName(), layers))


main()
