import os
import sys

import odb

# MACROS AND GRID AGAINST A START DATABASE
# Sign-off's frozen check compares the outline and the pins. This compares
# what it leaves out: every macro's master, place and orientation, and every
# shape of the supply nets (straps, rings, vias' bounding boxes).
# Usage: openroad -python -no_init -exit floorplan_compare.py START.odb FINAL.odb


def load(path):
    if not os.path.isfile(path):
        print(f"FLOORPLAN FAIL: {path} is missing")
        sys.exit(1)
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None:
        print(f"FLOORPLAN FAIL: cannot read {path}")
        sys.exit(1)
    return db.getChip().getBlock()


def macros(block):
    found = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            x, y = inst.getLocation()
            found[inst.getName()] = (master.getName(), x, y, inst.getOrient(), inst.getPlacementStatus())
    return found


def supply_shapes(block):
    found = {}
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        shapes = []
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer().getName() if box.getTechLayer() else box.getBlockVia().getName()
                shapes.append((layer, box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        found[net.getName()] = sorted(shapes)
    return found


start = load(sys.argv[1])
final = load(sys.argv[2])
failed = False

start_macros = macros(start)
final_macros = macros(final)
if not start_macros:
    print("FLOORPLAN FAIL: the start database has no macro")
    failed = True
for name in sorted(set(start_macros) | set(final_macros)):
    if start_macros.get(name) != final_macros.get(name):
        print(f"FLOORPLAN FAIL: macro {name}: {start_macros.get(name)} then {final_macros.get(name)}")
        failed = True
print(f"FIGURE macros_compared {len(start_macros)}")

start_grid = supply_shapes(start)
final_grid = supply_shapes(final)
if not any(start_grid.values()):
    print("FLOORPLAN FAIL: the start database has no supply shape")
    failed = True
for net in sorted(set(start_grid) | set(final_grid)):
    before = start_grid.get(net, [])
    after = final_grid.get(net, [])
    if before != after:
        print(f"FLOORPLAN FAIL: supply net {net}: {len(before)} shapes then {len(after)}, "
              f"{len(set(before) ^ set(after))} differ")
        failed = True
    print(f"FIGURE supply_shapes_{net} {len(before)}")

print("FLOORPLAN FAIL" if failed else "FLOORPLAN PASS: macros and supply shapes as at the start")
sys.exit(1 if failed else 0)
