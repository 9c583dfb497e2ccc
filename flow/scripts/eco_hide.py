# Prepares the ECO round's database for a detailed route of the changed nets alone.
#
# The detailed router reroutes every net that has a guide and holds the whole design's
# routing in memory, which took the memory of a full route. This script therefore hides
# from it every routed signal net that the round leaves alone: the net's wire is copied
# into special wires, which the router treats as fixed shapes, its guides are cleared,
# and its pins are disconnected, since the router fails on pins of special nets that
# have no access points. The wire itself is detached from the net and kept in the
# database, since the router removes the wires of every net when it writes its result.
# eco_route.tcl routes, then restores the nets from the lists written here.
#
# A net with a wire on M1 or M2 within ECO_WINDOW um of a new cell, and a wire that
# spans at most ECO_SPAN um either way, is left to the router instead: it loses its
# wire, keeps its guides and is routed again, so that the router can move it off the new
# pins. A longer net stays hidden, since rerouting it spreads the route over the die and
# its memory with it (a probe that left nets of any span to the router held 20 GB at half
# of its first pass). Clock nets and dont-touch nets are not left to it by this rule.
#
# The router holds its routes to the spacing rules against the special wires, but not to
# the kit's corner spacing (LEF58 CORNERSPACING, 0.02 um on M2 and M3): run 15's first
# round left 28 such violations between new wires and hidden nets. eco_check.py finds
# them on the restored database and lists, for each, a block: the violation's box, grown
# to the rule's size, on the layer of the violation. The next round draws each block
# into the special wires of the hidden net that the violation names, so that the router
# sees metal where the real corner needs room and moves its route from that spot; the
# block exists only in the router's session, since the hidden net gets back its own
# wire afterwards. The blocks of every earlier round are kept. Where the router cannot
# clear a block (the routed net's only way to its pin passes there), eco_check.py drops
# the block and names the hidden net in EXTRA_FREED instead, and the next round leaves
# that net to the router whatever its kind or span.
#
# Inputs (environment): INPUT_DB, TOUCHED_NETS and NEW_CELLS (from eco.tcl), ECO_WINDOW,
# ECO_SPAN, ECO_BLOCKS and EXTRA_FREED (from eco_check.py; absent in the first round).
# Outputs: OUTPUT_DB, HIDDEN_NETS, HIDDEN_PINS, DONT_TOUCH, FREED_NETS.
import os
import sys
import time

import odb

start = time.time()
db = odb.dbDatabase.create()
odb.read_db(db, os.environ["INPUT_DB"])
block = db.getChip().getBlock()
units = block.getDbUnitsPerMicron()


def names(path):
    with open(path) as channel:
        return [line.rstrip("\n") for line in channel if line.strip()]


def fail(message):
    print(f"eco_hide: {message}", file=sys.stderr)
    sys.exit(1)


touched = set(names(os.environ["TOUCHED_NETS"]))
extra = set(names(os.environ["EXTRA_FREED"])) if os.path.exists(os.environ["EXTRA_FREED"]) else set()
for name in extra:
    if block.findNet(name) is None:
        fail(f"the net {name} to free is not in the database")
blocks = {}
if os.path.exists(os.environ["ECO_BLOCKS"]):
    for line in names(os.environ["ECO_BLOCKS"]):
        layer_name, x1, y1, x2, y2, name = line.split(" ", 5)
        layer = db.getTech().findLayer(layer_name)
        if layer is None or block.findNet(name) is None:
            fail(f"the block '{line}' names a layer or net that the database lacks")
        blocks.setdefault(name, []).append((layer, int(x1), int(y1), int(x2), int(y2)))
for name in touched:
    if block.findNet(name) is None:
        fail(f"the touched net {name} is not in the database")
margin = round(float(os.environ["ECO_WINDOW"]) * units)
span = round(float(os.environ["ECO_SPAN"]) * units)
windows = []
for name in names(os.environ["NEW_CELLS"]):
    inst = block.findInst(name)
    if inst is None:
        fail(f"the new cell {name} is not in the database")
    box = inst.getBBox()
    windows.append((box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin))


def near(rect):
    return any(rect.xMin() <= w[2] and rect.xMax() >= w[0] and rect.yMin() <= w[3] and rect.yMax() >= w[1]
               for w in windows)


hidden, pins, freed = [], [], []
dont_touch_nets, dont_touch_insts = set(), set()
boxes = 0
if touched:
    for net in block.getNets():
        if net.isSpecial() or net.getName() in touched:
            continue
        wire = net.getWire()
        if wire is None:
            continue
        movable = net.getSigType() != "CLOCK" and not net.isDoNotTouch()
        close = False
        shapes = []
        low_x = low_y = 1 << 40
        high_x = high_y = -(1 << 40)
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                item = shape.shape
                box = item.getBox()
                low_x, low_y = min(low_x, box.xMin()), min(low_y, box.yMin())
                high_x, high_y = max(high_x, box.xMax()), max(high_y, box.yMax())
                if item.isVia():
                    via = item.getTechVia() or item.getVia()
                    level = via.getBottomLayer().getRoutingLevel()
                    shapes.append((via, shape.point.x(), shape.point.y()))
                else:
                    level = item.getTechLayer().getRoutingLevel()
                    shapes.append((item.getTechLayer(), item.xMin(), item.yMin(), item.xMax(), item.yMax()))
                if movable and level <= 2 and near(box):
                    close = True
        if (close and high_x - low_x <= span and high_y - low_y <= span) or net.getName() in extra:
            if net.getName() in blocks:
                fail(f"the net {net.getName()} has blocks and is left to the router")
            odb.dbWire_destroy(wire)
            freed.append(net.getName())
            continue
        swire = odb.dbSWire_create(net, "ROUTED")
        for entry in shapes + blocks.pop(net.getName(), []):
            odb.dbSBox_create(swire, *entry, "NONE")
        boxes += len(shapes)
        net.clearGuides()
        if net.isDoNotTouch():
            dont_touch_nets.add(net.getName())
            net.setDoNotTouch(False)
        for iterm in list(net.getITerms()):
            inst = iterm.getInst()
            if inst.isDoNotTouch():
                dont_touch_insts.add(inst.getName())
                inst.setDoNotTouch(False)
            pins.append((net.getName(), inst.getName(), iterm.getMTerm().getName()))
            iterm.disconnect()
        net.setSpecial()
        hidden.append(f"{net.getName()} {wire.getId()}")
        wire.detach()


if blocks:
    fail(f"the blocks name nets that are not hidden: {' '.join(sorted(blocks))}")


def write(path, lines):
    with open(path, "w") as channel:
        channel.writelines(line + "\n" for line in lines)


write(os.environ["HIDDEN_NETS"], hidden)
write(os.environ["HIDDEN_PINS"], (" ".join(pin) for pin in pins))
write(os.environ["DONT_TOUCH"], [f"net {n}" for n in sorted(dont_touch_nets)]
      + [f"inst {n}" for n in sorted(dont_touch_insts)])
write(os.environ["FREED_NETS"], freed)
odb.write_db(db, os.environ["OUTPUT_DB"])
print(f"{len(hidden)} nets hidden as special wires ({boxes} shapes, {len(pins)} pins), "
      f"{len(freed)} nets within {os.environ['ECO_WINDOW']} um of the {len(windows)} new cells "
      f"routed again ({len(extra)} of them named by the check), {len(touched)} changed nets, "
      f"{sum(1 for _ in names(os.environ['ECO_BLOCKS'])) if os.path.exists(os.environ['ECO_BLOCKS']) else 0} blocks, "
      f"{time.time() - start:.0f} s")
