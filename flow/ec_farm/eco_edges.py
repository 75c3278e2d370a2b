"""Route again the top's wires that end on M3 too close to a partition.

The router sees each partition as its abstract, whose obstruction covers M1
to M5 to within 31 nm of the partition's north and south edges. M3 runs
across those edges, so an M3 shape of a top net just outside one of them
faces the obstruction with its end. M3's end-of-line rule (technology LEF,
LEF58_SPACING: 0.025 um, and 0.031 um end to end) then applies, and a V2 via
on the first M2 track outside the partition breaks it: its M3 pad ends
22 nm from the obstruction. The wire ECO's route leaves such a via when its
last pass has nothing else left (FLW-0955, farm_backend.mk): on r22 each
of the first round's three passes ended with one, on another net each
time, and sign-off's routing check, which reads the abstract too, reported
the last (u_credit/net16544 at 91.197 301.298 um, u_cluster_nw's north
edge).

A band of one M3 pitch (0.036 um) outside each M3 obstruction edge that
lies on a partition's north or south edge is the keep-out. Steps, each a
session of its own (FARM_ECO_EDGES_STEP):

  prepare  reads FARM_ECO_EDGES_IN (results folder), lists every signal net
           with an M3 shape in a keep-out, destroys those nets' wires, puts
           an M3 obstruction on each keep-out and writes STEM_placed.odb,
           objects/STEM_nets.txt and an empty objects/STEM_cells.txt for
           eco_route.py, which routes those nets alone with every other
           wire held; with no such net it writes STEM.odb unchanged
  finish   reads STEM_routed.odb from eco_route.py, removes the keep-out
           obstructions, fails if any net still has an M3 shape in a
           keep-out, and writes STEM.odb
  check    reads FARM_ECO_EDGES_IN and fails if any net has an M3 shape in
           a keep-out

STEM is FARM_ECO_EDGES_OUT without its extension. Each step writes what it
found to reports/STEM_STEP.txt. The partitions' east and west edges hold
their M4 signal pins, and M3 runs along them: no keep-out is put there.
"""
import os
import shutil
import sys

import odb
from openroad import Design, Tech

RESULTS = os.environ["RESULTS_DIR"]
REPORTS = os.environ["REPORTS_DIR"]
OBJECTS = os.environ["OBJECTS_DIR"]
STEP = os.environ["FARM_ECO_EDGES_STEP"]
STEM = os.path.splitext(os.environ["FARM_ECO_EDGES_OUT"])[0]
LAYER = "M3"
BAND_UM = 0.036
EDGE_UM = 0.1


def fail(message):
    print(f"[ERROR FLW-0960] {message}", flush=True)
    sys.exit(1)


def info(number, message):
    print(f"[INFO FLW-{number:04d}] {message}", flush=True)


def keepouts(block, layer):
    """One box a partition edge: the band outside each of the partition's
    obstruction boxes on the layer whose north or south side lies within
    0.1 um of the partition's own north or south edge."""
    units = block.getDbUnitsPerMicron()
    band = round(BAND_UM * units)
    near = round(EDGE_UM * units)
    boxes = []
    partitions = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    if not partitions:
        fail("no partition in the database")
    for inst in partitions:
        outline = inst.getBBox()
        transform = inst.getTransform()
        found = 0
        for obs in inst.getMaster().getObstructions():
            if obs.getTechLayer() is None or obs.getTechLayer().getName() != layer:
                continue
            corners = [odb.Point(obs.xMin(), obs.yMin()), odb.Point(obs.xMax(), obs.yMax())]
            for corner in corners:
                transform.apply(corner)
            xs = sorted(corner.getX() for corner in corners)
            ys = sorted(corner.getY() for corner in corners)
            rect = odb.Rect(xs[0], ys[0], xs[1], ys[1])
            if outline.yMax() - rect.yMax() <= near:
                boxes.append((inst.getName(), rect.xMin(), rect.yMax(), rect.xMax(), rect.yMax() + band))
                found += 1
            if rect.yMin() - outline.yMin() <= near:
                boxes.append((inst.getName(), rect.xMin(), rect.yMin() - band, rect.xMax(), rect.yMin()))
                found += 1
        if found == 0:
            fail(f"partition {inst.getName()} has no {layer} obstruction at its north or south edge")
    return boxes


def layer_shapes(wire, layer):
    """The wire's boxes on the layer: its segments, and its vias' pads."""
    shapes = []
    itr = odb.dbWirePathItr()
    itr.begin(wire)
    path = odb.dbWirePath()
    while itr.getNextPath(path):
        pshape = odb.dbWirePathShape()
        while itr.getNextShape(pshape):
            shape = pshape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                x, y = shape.getViaXY()
                for box in via.getBoxes():
                    if box.getTechLayer() is not None and box.getTechLayer().getName() == layer:
                        shapes.append((x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax()))
            elif shape.getTechLayer().getName() == layer:
                shapes.append((shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    return shapes


def offenders(block, boxes):
    """Each signal net with a shape of the layer inside a keep-out, and the
    first such shape."""
    found = []
    for net in block.getNets():
        if net.isSpecial() or net.getWire() is None:
            continue
        hit = None
        for sx1, sy1, sx2, sy2 in layer_shapes(net.getWire(), LAYER):
            for name, bx1, by1, bx2, by2 in boxes:
                if sx1 < bx2 and sx2 > bx1 and sy1 < by2 and sy2 > by1:
                    hit = (name, sx1, sy1, sx2, sy2)
                    break
            if hit:
                break
        if hit:
            found.append((net, hit))
    return found


def report(block, boxes, found, step):
    units = block.getDbUnitsPerMicron()
    path = os.path.join(REPORTS, f"{STEM}_{step}.txt")
    with open(path, "w") as out:
        out.write(f"# written by flow/ec_farm/eco_edges.py ({step}): {len(boxes)} {LAYER} keep-outs of "
                  f"{BAND_UM} um at the partitions' north and south edges, {len(found)} nets with a shape in one\n")
        for net, (name, x1, y1, x2, y2) in found:
            out.write(f"{net.getName()}\t{name}\t{x1 / units:.3f} {y1 / units:.3f} {x2 / units:.3f} {y2 / units:.3f}\n")
    for net, (name, x1, y1, x2, y2) in found[:20]:
        info(962, f"{net.getName()}: {LAYER} shape at {x1 / units:.3f} {y1 / units:.3f} {x2 / units:.3f} "
                  f"{y2 / units:.3f} um in the keep-out of {name}")


def main():
    os.makedirs(REPORTS, exist_ok=True)
    os.makedirs(OBJECTS, exist_ok=True)
    tech = Tech()
    design = Design(tech)
    if STEP in ("prepare", "check"):
        source = os.path.join(RESULTS, os.environ["FARM_ECO_EDGES_IN"])
    elif STEP == "finish":
        source = os.path.join(RESULTS, f"{STEM}_routed.odb")
    else:
        fail(f"unknown step '{STEP}'")
    design.readDb(source)
    block = design.getBlock()
    layer = design.getDb().getTech().findLayer(LAYER)
    if layer is None:
        fail(f"the technology has no layer {LAYER}")
    boxes = keepouts(block, LAYER)
    listing = os.path.join(OBJECTS, f"{STEM}_keepouts.txt")

    if STEP == "finish":
        with open(listing) as kept:
            placed = {tuple(int(v) for v in line.split()) for line in kept if line.strip()}
        removed = 0
        for obstruction in list(block.getObstructions()):
            box = obstruction.getBBox()
            key = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
            if box.getTechLayer().getName() == LAYER and key in placed:
                odb.dbObstruction_destroy(obstruction)
                removed += 1
        if removed != len(placed):
            fail(f"{removed} of the {len(placed)} keep-out obstructions found in the routed database")
        info(963, f"{removed} keep-out obstructions removed")

    found = offenders(block, boxes)
    report(block, boxes, found, STEP)
    info(961, f"{len(boxes)} {LAYER} keep-outs at the partitions' north and south edges, "
              f"{len(found)} nets with a shape in one ({source})")

    if STEP == "check":
        if found:
            fail(f"{len(found)} nets have an {LAYER} shape in a keep-out")
        return
    if STEP == "finish":
        if found:
            fail(f"{len(found)} nets still have an {LAYER} shape in a keep-out after the route")
        design.writeDb(os.path.join(RESULTS, f"{STEM}.odb"))
        return

    # prepare
    if not found:
        shutil.copyfile(source, os.path.join(RESULTS, f"{STEM}.odb"))
        info(964, f"no net to route again: {STEM}.odb is the input unchanged")
        return
    names = []
    for net, _ in found:
        if not net.getGuides():
            fail(f"net {net.getName()} has no guides to route by")
        odb.dbWire_destroy(net.getWire())
        names.append(net.getName())
    with open(listing, "w") as kept:
        for _, x1, y1, x2, y2 in boxes:
            odb.dbObstruction_create(block, layer, x1, y1, x2, y2)
            kept.write(f"{x1} {y1} {x2} {y2}\n")
    with open(os.path.join(OBJECTS, f"{STEM}_nets.txt"), "w") as out:
        out.write("".join(f"{name}\n" for name in names))
    with open(os.path.join(OBJECTS, f"{STEM}_cells.txt"), "w"):
        pass
    for path in (os.path.join(RESULTS, f"{STEM}.odb"), os.path.join(RESULTS, f"{STEM}_routed.odb")):
        if os.path.exists(path):
            os.remove(path)
    design.writeDb(os.path.join(RESULTS, f"{STEM}_placed.odb"))
    info(965, f"{len(names)} nets to route again with {len(boxes)} keep-out obstructions")


main()
