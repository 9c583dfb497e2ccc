# Design-rule check of the ECO round's routed database, near the wires that it routed.
#
# The detailed router sees the hidden nets as special wires and holds its routes to
# the spacing rules against them, but not to the kit's corner spacing (LEF58
# CORNERSPACING on M2 and M3): run 15's first round left 28 corner-spacing violations
# between routed and hidden nets, all with 0 violations in the router's own count. On
# the restored database every net is a regular net again, so the router's checker
# (drt::check_drc) sees them all. It runs on boxes that cover every shape of the routed
# nets with a margin, and a violation counts when it names two nets, one of them
# routed. Each such violation gets a block in ECO_BLOCKS, which the next round draws into
# the hidden net's special wires (see eco_hide.py).
#
# The boxes are shared out among ECO_CHECK_PARTS sessions of this script that run side
# by side, each with its own copy of the database (about 5 GB each).
#
# With ECO_ROUTER_REPORT set, the script reads the router's report of a round that it
# could not clear instead, and trades blocks for freed nets (below).
#
# Inputs (environment): INPUT_DB, TOUCHED_NETS, FREED_NETS, ECO_BLOCKS, EXTRA_FREED, REPORTS_DIR,
# ECO_CHECK_PARTS, ECO_BLOCK_MIN. Exit status: 0 when no violation counts, 3 when the next
# round has new blocks, 1 when a violation names no hidden net, when every violation lies
# on an earlier block, or when a part fails.
import os
import re
import subprocess
import sys

import odb
import openroad
from openroad import Design, Tech


def names(path):
    if not os.path.exists(path):
        return []
    with open(path) as channel:
        return [line.rstrip("\n") for line in channel if line.strip()]


pattern = re.compile(r"violation type: (.*)\n\s*srcs: (.*)\n\s*bbox = \((.*?)\) - \((.*?)\) on Layer (\S+)")

if os.environ.get("ECO_ROUTER_REPORT"):
    # The router could not clear its route in a round with blocks. Each hidden net that a
    # violation of its report names loses its blocks and is left to the router in the
    # next round (EXTRA_FREED), so that the router can move that net's wire instead of
    # the routed one.
    with open(os.environ["ECO_ROUTER_REPORT"]) as channel:
        text = channel.read()
    found = pattern.findall(text)
    if not found or text.count("violation type") != len(found):
        sys.exit("eco_check: the router's report lists no violation, or one that is not parsed")
    routed = set(names(os.environ["TOUCHED_NETS"])) | set(names(os.environ["FREED_NETS"]))
    freed = sorted({s[4:] for _, sources, _, _, _ in found for s in sources.split()
                    if s.startswith("net:") and s[4:] not in routed})
    print(f"eco check: the router left {len(found)} violations; {len(freed)} hidden nets that they "
          f"name are freed: {' '.join(freed)}")
    if not freed:
        sys.exit("eco_check: the router's violations name no hidden net")
    lines = names(os.environ["ECO_BLOCKS"])
    with open(os.environ["ECO_BLOCKS"], "w") as channel:
        channel.writelines(line + "\n" for line in lines if line.split(" ", 5)[5] not in freed)
    with open(os.environ["EXTRA_FREED"], "a") as channel:
        channel.writelines(name + "\n" for name in freed)
    sys.exit(3)

part = os.environ.get("ECO_CHECK_PART")
if part is None:
    db = odb.dbDatabase.create()
    odb.read_db(db, os.environ["INPUT_DB"])
    block = db.getChip().getBlock()
else:
    tech = Tech()
    design = Design(tech)
    design.readDb(os.environ["INPUT_DB"])
    openroad.set_thread_count(2)
    block = design.getBlock()
units = block.getDbUnitsPerMicron()
reports = os.environ["REPORTS_DIR"]
routed = set(names(os.environ["TOUCHED_NETS"])) | set(names(os.environ["FREED_NETS"]))

# Grid cells of 4 um that a routed shape, grown by 0.5 um, touches. Each check has a
# fixed cost of about 3.5 s and a cost by area (run 15: 8 s for 400 um2, 38 s for
# 6,400 um2), so the cells are gathered by tiles of 32 um, and each tile with a marked
# cell is checked over the bounding box of its marked cells.
cell = 4 * units
tile = 8
margin = units // 2
marked = set()
for name in sorted(routed):
    net = block.findNet(name)
    if net is None:
        sys.exit(f"eco_check: the routed net {name} is not in the database")
    wire = net.getWire()
    if wire is None:
        sys.exit(f"eco_check: the routed net {name} has no wire")
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            box = shape.shape.getBox()
            for gx in range((box.xMin() - margin) // cell, (box.xMax() + margin) // cell + 1):
                for gy in range((box.yMin() - margin) // cell, (box.yMax() + margin) // cell + 1):
                    marked.add((gx, gy))
tiles = {}
for gx, gy in marked:
    low_x, low_y, high_x, high_y = tiles.get((gx // tile, gy // tile), (gx, gy, gx, gy))
    tiles[(gx // tile, gy // tile)] = (min(low_x, gx), min(low_y, gy), max(high_x, gx), max(high_y, gy))
boxes = [(x1 * cell, y1 * cell, (x2 + 1) * cell, (y2 + 1) * cell) for x1, y1, x2, y2 in
         (tiles[key] for key in sorted(tiles))]

parts = int(os.environ["ECO_CHECK_PARTS"])
if part is not None:
    # one part: check every parts-th box and list what counts, one violation a line
    index = int(part)
    lines = []
    for number in range(index, len(boxes), parts):
        x1, y1, x2, y2 = boxes[number]
        path = os.path.join(reports, f"eco_check_box{index}.rpt")
        design.evalTclString(f"drt::check_drc -box {{{x1} {y1} {x2} {y2}}} -output_file {path}")
        with open(path) as channel:
            text = channel.read()
        if text.count("violation type") != len(pattern.findall(text)):
            sys.exit(f"eco_check: unparsed violation in the report of box {number}")
        for kind, sources, low, high, layer in pattern.findall(text):
            nets = sorted({s[4:] for s in sources.split() if s.startswith("net:")})
            if len(nets) >= 2 and routed.intersection(nets):
                lines.append("\t".join([kind, layer, low, high] + nets))
    with open(os.path.join(reports, f"eco_check_part{index}.txt"), "w") as channel:
        channel.writelines(line + "\n" for line in lines)
    print(f"eco check part {index}: {len(range(index, len(boxes), parts))} boxes, {len(lines)} violations")
    sys.exit(0)

children = []
for index in range(parts):
    result = os.path.join(reports, f"eco_check_part{index}.txt")
    if os.path.exists(result):
        os.remove(result)
    log = open(os.path.join(reports, f"eco_check_part{index}.log"), "w")
    children.append(subprocess.Popen(["openroad", "-python", "-exit", "-no_splash", __file__],
                                     env=dict(os.environ, ECO_CHECK_PART=str(index)),
                                     stdout=log, stderr=subprocess.STDOUT))
failed = [index for index, child in enumerate(children) if child.wait() != 0]
if failed:
    sys.exit(f"eco_check: parts {failed} failed, see eco_check_part*.log")
found = {}
for index in range(parts):
    with open(os.path.join(reports, f"eco_check_part{index}.txt")) as channel:
        for line in channel:
            kind, layer, low, high, *nets = line.rstrip("\n").split("\t")
            found[(kind, layer, low, high)] = nets

with open(os.path.join(reports, "eco_check.rpt"), "w") as channel:
    for (kind, layer, low, high), nets in sorted(found.items()):
        channel.write(f"{kind} on {layer} at ({low}) - ({high}): {' '.join(nets)}\n")
# Each violation gets a block, its box grown to ECO_BLOCK_MIN um in each direction about
# its centre, on the hidden net that it names; eco_hide.py draws the block into that
# net's special wires in the next round. The block covers the corner gap that the rule
# needs, so that the router cannot leave its route's corner there.
size = round(float(os.environ["ECO_BLOCK_MIN"]) * units)
existing = set(names(os.environ["ECO_BLOCKS"]))
new, unfixable = [], []
for (kind, layer, low, high), nets in sorted(found.items()):
    hidden = [n for n in nets if n not in routed]
    if not hidden:
        unfixable.append(f"{kind} on {layer} at ({low})")
        continue
    x1, y1 = (round(float(v) * units) for v in low.split(","))
    x2, y2 = (round(float(v) * units) for v in high.split(","))
    if x2 - x1 < size:
        x1, x2 = (x1 + x2 - size) // 2, (x1 + x2 - size) // 2 + size
    if y2 - y1 < size:
        y1, y2 = (y1 + y2 - size) // 2, (y1 + y2 - size) // 2 + size
    line = f"{layer} {x1} {y1} {x2} {y2} {hidden[0]}"
    if line not in existing and line not in new:
        new.append(line)
print(f"eco check: {len(boxes)} boxes over {len(marked)} cells of 4 um, "
      f"{len(found)} violations between a routed net and another, {len(new)} new blocks")
if not found:
    sys.exit(0)
for (kind, layer, low, high), nets in sorted(found.items()):
    print(f"  {kind} on {layer} at ({low}): {' '.join(nets)}")
if unfixable:
    print(f"eco_check: violations between routed nets alone, which no block can clear: {', '.join(unfixable)}")
    sys.exit(1)
if not new:
    print("eco_check: every violation lies on a block of an earlier round")
    sys.exit(1)
with open(os.environ["ECO_BLOCKS"], "a") as channel:
    channel.writelines(line + "\n" for line in new)
sys.exit(3)
