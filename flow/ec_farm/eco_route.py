"""Detailed route of the ECO's changed nets alone, every other wire kept.

The detailed router routes every net that is not special and rewrites every
wire that it reads (a routed top routed again from its guides changed its
timing by tens of picoseconds). Here each net that keeps its wires is made
special for the router, with its wire's segments, vias and patches as
special wires, so that the router sees them as fixed shapes of that net.
Its own wire is detached, so that the router neither reads nor destroys it,
and its guides are set aside. After the route every held net is a signal
net again with its own wire and guides, and the special wires are gone.

Files take the round's stem FARM_ECO_WIRES_OUT (6_eco_wires1 or
6_eco_wires2), written STEM here. The first pass (FARM_ECO_ROUTE_PASS=1)
reads STEM_placed.odb and objects/STEM_nets.txt from the repair step
(eco_wires.tcl). A later pass reads the database that the pass before it
left with violations and routes again every signal net that its violations
name and every net with a wire near one of them, held ones too; the router
cannot move a held wire. Supply nets keep their shapes. A clean pass writes STEM_routed.odb; one with
violations writes STEM_routed-pass<N>.odb with its report
reports/STEM_drc_pass<N>.rpt and fails. Any pass fails if a listed net
stays without wires or if a held net's wire differs afterwards from before.

The route stage uses the later passes alone, with the stem 6_route, on a
detailed route that ended with violations (farm_backend.mk).
"""
import os
import sys

import odb
from openroad import Design, Tech

D = odb.dbWireDecoder
PATH_OPS = (D.PATH, D.JUNCTION, D.SHORT, D.VWIRE)
RESULTS = os.environ["RESULTS_DIR"]
REPORTS = os.environ["REPORTS_DIR"]
OBJECTS = os.environ["OBJECTS_DIR"]
PASS = int(os.environ.get("FARM_ECO_ROUTE_PASS", "1"))
STEM = os.environ["FARM_ECO_WIRES_OUT"]


def fail(message):
    print(f"[ERROR FLW-0930] {message}", flush=True)
    sys.exit(1)


def info(number, message):
    print(f"[INFO FLW-{number:04d}] {message}", flush=True)


def wire_shapes(wire):
    """The wire's segments and vias, from odb's path iterator, and its
    patches, which that iterator leaves out. A patch is stored as an offset
    box from the first point of its path, as the router reads it."""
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
                shapes.append(("via", via, tuple(shape.getViaXY())))
            else:
                shapes.append(("rect", shape.getTechLayer(),
                               shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    decoder = D()
    decoder.begin(wire)
    layer = None
    begin = None
    while True:
        op = decoder.next()
        if op == D.END_DECODE:
            break
        if op in PATH_OPS:
            layer = decoder.getLayer()
            begin = None
        elif op == D.POINT:
            if begin is None:
                begin = decoder.getPoint()[:2]
        elif op == D.POINT_EXT:
            if begin is None:
                begin = decoder.getPoint_ext()[:2]
        elif op in (D.TECH_VIA, D.VIA):
            via = decoder.getTechVia() if op == D.TECH_VIA else decoder.getVia()
            bottom, top = via.getBottomLayer(), via.getTopLayer()
            layer = bottom if layer == top else top
        elif op == D.RECT:
            # the binding's getRect takes no arguments back: read the four
            # offsets from the wire's data at the patch's index
            index = decoder.getJunctionId()
            dx1, dy1, dx2, dy2 = (wire.getData(index + k) for k in range(4))
            if begin is None:
                fail(f"net {wire.getNet().getName()}: a patch without a point")
            x, y = begin
            shapes.append(("rect", layer, x + dx1, y + dy1, x + dx2, y + dy2))
    return shapes


def signature(wire):
    """The wire's opcodes and operands, to compare a wire before and after."""
    decoder = D()
    decoder.begin(wire)
    out = []
    while True:
        op = decoder.next()
        if op == D.END_DECODE:
            return out
        item = [op]
        if op == D.POINT:
            item.append(tuple(decoder.getPoint()))
        elif op == D.POINT_EXT:
            item.append(tuple(decoder.getPoint_ext()))
        elif op == D.TECH_VIA:
            item.append(decoder.getTechVia().getName())
        elif op == D.VIA:
            item.append(decoder.getVia().getName())
        elif op in PATH_OPS:
            item.append(decoder.getLayer().getName())
        elif op == D.RECT:
            index = decoder.getJunctionId()
            item.append(tuple(wire.getData(index + k) for k in range(4)))
        out.append(tuple(item))


def violation_markers(path, units):
    """The nets that a router's violation report names, and each
    violation's box in database units."""
    if not os.path.exists(path):
        fail(f"no violation report {path} from the pass before")
    names = []
    boxes = []
    with open(path) as report:
        for line in report:
            line = line.strip()
            if line.startswith("srcs:"):
                for item in line.split()[1:]:
                    if item.startswith("net:") and item[4:] not in names:
                        names.append(item[4:])
            elif line.startswith("bbox"):
                # bbox = (x1, y1) - (x2, y2) on Layer L
                words = line.replace("(", " ").replace(")", " ").replace(",", " ").split()
                try:
                    x1, y1, x2, y2 = (round(float(words[k]) * units) for k in (2, 3, 5, 6))
                except (ValueError, IndexError):
                    fail(f"unreadable box in {path}: {line}")
                boxes.append((x1, y1, x2, y2))
    if not names:
        fail(f"the violation report {path} names no net")
    if not boxes:
        fail(f"the violation report {path} gives no box")
    return names, boxes


def add_box(swire, layer, x1, y1, x2, y2):
    # The router takes an unoriented box's centre line along its longer even
    # side; a box odd in both sides is laid as two boxes with even heights.
    if (x2 - x1) % 2 and (y2 - y1) % 2:
        odb.dbSBox_create(swire, layer, x1, y1, x2, y2 - 1, "COREWIRE")
        odb.dbSBox_create(swire, layer, x1, y1 + 1, x2, y2, "COREWIRE")
    else:
        # COREWIRE, not NONE: a box of shape type NONE is extended by half
        # its width at both ends
        odb.dbSBox_create(swire, layer, x1, y1, x2, y2, "COREWIRE")


def main():
    tech = Tech()
    design = Design(tech)
    if PASS == 1:
        design.readDb(os.path.join(RESULTS, f"{STEM}_placed.odb"))
    else:
        design.readDb(os.path.join(RESULTS, f"{STEM}_routed-pass{PASS - 1}.odb"))
    block = design.getBlock()
    db = design.getDb()

    if PASS == 1:
        with open(os.path.join(OBJECTS, f"{STEM}_nets.txt")) as listing:
            route_names = [line.strip() for line in listing if line.strip()]
    else:
        named, marker_boxes = violation_markers(os.path.join(REPORTS, f"{STEM}_drc_pass{PASS - 1}.rpt"),
                                                block.getDbUnitsPerMicron())
        # A supply net's shapes are the grid's and the cells' and have no
        # guides: a violation against one is cleared by routing the signal
        # net that it names again.
        supplies = [name for name in named
                    if block.findNet(name) is not None and block.findNet(name).isSpecial()]
        route_names = [name for name in named if name not in supplies]
        if supplies:
            info(935, f"ECO route pass {PASS}: supply nets {supplies} left as they are")
        if not route_names:
            fail(f"the violations of pass {PASS - 1} name supply nets alone")
        for name in route_names:
            net = block.findNet(name)
            if net is not None and net.getWire() is not None:
                odb.dbWire_destroy(net.getWire())
        info(934, f"ECO route pass {PASS}: the {len(route_names)} nets that the last pass's violations name")
    route = set(route_names)
    for name in route_names:
        net = block.findNet(name)
        if net is None:
            fail(f"net {name} of the route list is not in the database")
        if net.getWire() is not None:
            fail(f"net {name} of the route list still has wires")
        if not net.getGuides():
            fail(f"net {name} of the route list has no guides")

    # A kept wire on M1 to M2 over a new, moved or resized cell can leave
    # one of its pins without access: such nets are routed again too, in the
    # first pass. A later pass routes again every net with a wire on any
    # layer within 2 um of a violation of the pass before, so that the
    # router may move the wires around the violation as well as the nets
    # that it names (routing those alone, against held neighbours, left more
    # violations than it started from).
    cell_names = []
    windows = []
    if PASS == 1:
        with open(os.path.join(OBJECTS, f"{STEM}_cells.txt")) as listing:
            cell_names = [line.strip() for line in listing if line.strip()]
        margin = 54
        for name in cell_names:
            inst = block.findInst(name)
            if inst is None:
                fail(f"cell {name} of the cell list is not in the database")
            box = inst.getBBox()
            windows.append((box.xMin() - margin, box.yMin() - margin,
                            box.xMax() + margin, box.yMax() + margin))
        window_layers = {"M1", "V1", "M2"}
    else:
        margin = 2 * block.getDbUnitsPerMicron()
        windows = [(x1 - margin, y1 - margin, x2 + margin, y2 + margin)
                   for x1, y1, x2, y2 in marker_boxes]
        window_layers = None
    rows = {}
    for x1, y1, x2, y2 in windows:
        for row in range(y1 // 270, y2 // 270 + 1):
            rows.setdefault(row, []).append((x1, y1, x2, y2))

    def in_window(shapes):
        for shape in shapes:
            if shape[0] == "via":
                if window_layers is not None and shape[1].getBottomLayer().getName() != "M1":
                    continue
                x, y = shape[2]
                sx1, sy1, sx2, sy2 = x - 36, y - 36, x + 36, y + 36
            else:
                if window_layers is not None and shape[1].getName() not in window_layers:
                    continue
                sx1, sy1, sx2, sy2 = shape[2:]
            for row in range(sy1 // 270, sy2 // 270 + 1):
                for bx1, by1, bx2, by2 in rows.get(row, ()):
                    if sx1 < bx2 and sx2 > bx1 and sy1 < by2 and sy2 > by1:
                        return True
        return False

    # The repair step keeps new and resized cells clear of clock wires
    # (eco_wires.tcl), since a clock net routed again changes the tree's
    # delays (s19c: a hold path went from +5.8 to -7.1 ps). A clock net is
    # in the window only beside a cell that found no free site outside the
    # keep-outs; it is routed again like any other net, and counted.
    held = []
    released = []
    clocks = 0
    for net in block.getNets():
        if net.isSpecial() or net.getWire() is None:
            continue
        if net.getName() in route:
            fail(f"net {net.getName()} is both held and routed")
        shapes = wire_shapes(net.getWire())
        if net.getGuides() and in_window(shapes):
            odb.dbWire_destroy(net.getWire())
            released.append(net.getName())
            clocks += net.getSigType() == "CLOCK"
            continue
        held.append((net, shapes))
    if PASS == 1:
        info(933, f"ECO route: {len(released)} more nets routed again, whose wires on M1 to M2 "
                  f"pass over the {len(cell_names)} new, moved or resized cells ({clocks} clock nets)")
    else:
        info(936, f"ECO route pass {PASS}: {len(released)} more nets routed again, whose wires "
                  f"pass within 2 um of the {len(marker_boxes)} violations ({clocks} clock nets)")
    route_names += released
    route = set(route_names)

    before = {}
    wires = {}
    guides = {}
    boxes = 0
    for net, shapes in held:
        wire = net.getWire()
        before[net.getName()] = signature(wire)
        swire = odb.dbSWire_create(net, "ROUTED")
        for shape in shapes:
            if shape[0] == "via":
                odb.dbSBox_create(swire, shape[1], shape[2][0], shape[2][1], "COREWIRE")
            else:
                add_box(swire, *shape[1:])
            boxes += 1
        guides[net.getName()] = [
            (g.getLayer(), g.getViaLayer(), g.getBox(), g.isCongested(), g.isJumper(), g.isConnectedToTerm())
            for g in net.getGuides()]
        net.clearGuides()
        net.setSpecial()
        wire.detach()
        wires[net.getName()] = wire
    held = [net for net, _ in held]
    info(931, f"ECO route: {len(held)} nets held with {boxes} shapes, {len(route_names)} nets to route")

    # Access points stored by the last route are taken up again in part,
    # and the router then stops writing its own (DRT-0300): it computes all.
    indices = {inst.getPinAccessIdx() for inst in block.getInsts()}
    for lib in db.getLibs():
        for master in lib.getMasters():
            for index in indices:
                master.clearPinAccess(index)
    for iterm in block.getITerms():
        iterm.clearPrefAccessPoints()

    # The routing layers are the database's, from the route stage's
    # set_routing_layers (layers.tcl), which the router reads there.
    tech_db = db.getTech()
    layers = (tech_db.findRoutingLayer(block.getMinRoutingLayer()).getName(),
              tech_db.findRoutingLayer(block.getMaxRoutingLayer()).getName())
    if layers != ("M2", "M7"):
        fail(f"the database routes signals on {layers[0]} to {layers[1]}, not M2 to M7")
    # Twelve threads, as the route stage; the result depends on the count.
    design.evalTclString("set_thread_count 12")
    drc = os.path.join(REPORTS, f"{STEM}_drc_pass{PASS}.rpt")
    if os.path.exists(drc):
        os.remove(drc)
    # The first pass runs the router's whole schedule of 64 iterations, which
    # stops as soon as no violation is left; a later pass runs twenty. In the
    # router's schedule (its strategy table, as read in OpenROAD's source)
    # the iterations after twenty route each box with higher costs and, from
    # 42 and 50, more search effort, and rip up every net of small boxes at
    # 25, 33, 41, 49 and 57. On the partition a violation that stood from
    # iteration 12 to 49 was cleared at 53 (s21d). A twenty-iteration pass
    # here hands what it leaves to a later pass, which routes the nets
    # within 2 um of each violation again and has not ended clean on any
    # build (r19: 1 violation into 33; r20: 44 into 1,039 at iteration 5).
    # A later pass stops at twenty: the r15a pass on 4,450 nets held 116 to
    # 149 violations from iteration 18 to 30, at 3 to 11 minutes an
    # iteration.
    end_iteration = 64 if PASS == 1 else 20
    design.evalTclString(f"detailed_route -output_drc {drc} -droute_end_iter {end_iteration} -verbose 1")

    for net in held:
        for swire in list(net.getSWires()):
            odb.dbSWire_destroy(swire)
        net.clearSpecial()
        wires[net.getName()].attach(net)
        for layer, via_layer, box, congested, jumper, to_term in guides[net.getName()]:
            guide = odb.dbGuide.create(net, layer, via_layer, box, congested)
            guide.setIsJumper(jumper)
            guide.setIsConnectedToTerm(to_term)

    if not os.path.exists(drc):
        fail("the detailed route wrote no report")
    with open(drc) as report:
        markers = sum(1 for line in report if line.lstrip().startswith("violation type:"))
    unrouted = [name for name in route_names if block.findNet(name).getWire() is None]
    changed = [net.getName() for net in held if signature(net.getWire()) != before[net.getName()]]
    info(932, f"ECO route: {markers} violations, {len(unrouted)} nets without wires, "
              f"{len(changed)} held wires changed")
    design.evalTclString("global_connect")
    if markers or unrouted or changed:
        design.writeDb(os.path.join(RESULTS, f"{STEM}_routed-pass{PASS}.odb"))
        fail(f"ECO route pass {PASS} not clean: {markers} violations, "
             f"unrouted {unrouted[:10]}, changed {changed[:10]}")
    design.writeDb(os.path.join(RESULTS, f"{STEM}_routed.odb"))


main()
