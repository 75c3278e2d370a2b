# =============================================================================
# ir_flat.py  Static drop of the farm with the partitions' own grids and cells
# =============================================================================
# Sign-off's drop analysis of the top takes each hardened partition as one
# macro and puts its whole power on one node at the middle of each of its
# supply pin straps. This check joins each partition's supply wiring, cells
# and SRAMs into the top's database, placed and mirrored as its instance,
# so that every cell draws its own current where it stands. It then solves
# the drop of each supply net from the bump sites with OpenROAD's PDN
# analysis and judges:
#   - the top's own cells against the top's limit (2.5% of the supply), and
#   - every cell, the partitions' included, against the limit for all levels
#     together (3%), and
#   - the top's share of the drop at each partition cell, which is the flat
#     drop less the drop that the partition's own sign-off run found at that
#     cell with its pins held at the supply, against the top's limit.
# --lumped keeps the partitions as macros that carry their whole power, as
# sign-off's analysis does; on the routed top that model exceeds the limit.

import argparse
import csv
import json
import os
import re
import sys
import time
import tomllib

try:
    import odb
    import openroad
except ImportError:
    # OpenROAD's interpreter carries the database and analysis modules.
    os.execvp("openroad", ["openroad", "-python", "-no_init", "-no_splash", "-exit",
                           os.path.abspath(__file__), *sys.argv[1:]])

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
from sim_common import Report

PARTITION   = "ec_cluster"
NETS        = {"VDD": "POWER", "VSS": "GROUND"}
SOURCE_UM   = 1.6    # a feed point covers the width of an M9 strap
TOP_LIMIT   = 2.5    # % of the supply at the top's own cells
ALL_LIMIT   = 3.0    # % of the supply at any cell, per rail, all levels


def plain(name):
    return name.replace("\\", "")


# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------
def read_power(path, macro_mw):
    """Watts of each instance, from a sign-off power report, with the
    configured macro power added to each instance of those macros."""
    watts = {}
    with open(path) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            watts[row["instance"]] = float(row["total_w"]) + macro_mw.get(row["cell"], 0.0) / 1000.0
    if not watts:
        raise ValueError(f"no instance in {path}")
    return watts


def read_toml(path):
    with open(path, "rb") as source:
        return tomllib.load(source)


def sheet_resistances(platform_dir, tech):
    """Ohms a square of each routing layer and ohms a cut of each cut layer,
    from the platform's estimate (setRC.tcl, kilohms a micron of a
    minimum-width wire, and kilohms a cut). M8 and M9, which it leaves out,
    take M7's sheet resistance, which is above the extraction rules' values
    for them."""
    ohms = {}
    with open(os.path.join(platform_dir, "setRC.tcl")) as source:
        for line in source:
            wire = re.match(r"^\s*set_layer_rc\s+-layer\s+(M\d+)\s+-resistance\s+(\S+)", line)
            cut  = re.match(r"^\s*set_layer_rc\s+-via\s+(V\d+)\s+-resistance\s+(\S+)", line)
            if wire:
                layer = tech.findLayer(wire.group(1))
                width = layer.getWidth() / tech.getDbUnitsPerMicron()
                ohms[wire.group(1)] = float(wire.group(2)) * 1000.0 * width
            elif cut:
                ohms[cut.group(1)] = float(cut.group(2)) * 1000.0
    for layer in ("M1", "M2", "M3", "M4", "M5", "M6", "M7", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8"):
        if layer not in ohms:
            raise ValueError(f"setRC.tcl gives no resistance for {layer}")
    ohms["M8"] = ohms["M9"] = ohms["M7"]
    return ohms


# -----------------------------------------------------------------------------
# Joining a partition into the top
# -----------------------------------------------------------------------------
def copy_via(block, tech, via, name, cache):
    """The top's copy of a partition's generated via, box by box."""
    if name in cache:
        return cache[name]
    copy = odb.dbVia_create(block, name)
    for box in via.getBoxes():
        odb.dbBox_create(copy, tech.findLayer(box.getTechLayer().getName()),
                         box.xMin(), box.yMin(), box.xMax(), box.yMax())
    cache[name] = copy
    return copy


def join_partition(block, tech, instance, partition, power, watts):
    """Copies the partition's cells, SRAMs and supply wires into the top
    where its instance stands. Returns the number of cells copied."""
    place = instance.getTransform()
    prefix = instance.getName() + "/"
    count = 0
    for cell in partition.getInsts():
        master = block.getDataBase().findMaster(cell.getMaster().getName())
        if master is None:
            raise ValueError(f"no master {cell.getMaster().getName()} in the top's libraries")
        copy = odb.dbInst_create(block, master, prefix + cell.getName())
        transform = cell.getTransform()
        transform.concat(place)
        copy.setTransform(transform)
        copy.setPlacementStatus("FIRM")
        outer, inner = instance.getBBox(), copy.getBBox()
        if (inner.xMin() < outer.xMin() or inner.yMin() < outer.yMin()
                or inner.xMax() > outer.xMax() or inner.yMax() > outer.yMax()):
            raise ValueError(f"{copy.getName()} lands outside {instance.getName()}")
        name = plain(prefix + cell.getName())
        watts[name] = power.get(plain(cell.getName()), 0.0)
        count += 1

    vias = {}
    for net_name in NETS:
        source = partition.findNet(net_name)
        target = block.findNet(net_name)
        for wire in source.getSWires():
            copy = odb.dbSWire_create(target, "ROUTED")
            for box in wire.getWires():
                shape = box.getWireShapeType()
                if box.isVia():
                    via = box.getTechVia()
                    if via is None:
                        via = copy_via(block, tech, box.getBlockVia(),
                                       prefix + box.getBlockVia().getName(), vias)
                    else:
                        via = tech.findVia(via.getName())
                    x, y = box.getViaXY()
                    point = odb.Point(x, y)
                    place.apply(point)
                    odb.dbSBox_create(copy, via, point.x(), point.y(), shape)
                else:
                    low, high = odb.Point(box.xMin(), box.yMin()), odb.Point(box.xMax(), box.yMax())
                    place.apply(low)
                    place.apply(high)
                    odb.dbSBox_create(copy, tech.findLayer(box.getTechLayer().getName()),
                                      min(low.x(), high.x()), min(low.y(), high.y()),
                                      max(low.x(), high.x()), max(low.y(), high.y()), shape)
    odb.dbInst_destroy(instance)
    return count


# -----------------------------------------------------------------------------
# Feed points
# -----------------------------------------------------------------------------
def feed_at_sources(block, tech, net, sources):
    """The net's own pins become wires, and a square pin on each feed point
    becomes the net's only pin, so the solver feeds it there alone."""
    units = tech.getDbUnitsPerMicron()
    wire = odb.dbSWire_create(net, "ROUTED")
    for port in net.getBTerms():
        for pin in list(port.getBPins()):
            for box in pin.getBoxes():
                odb.dbSBox_create(wire, box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax(), "STRIPE")
            odb.dbBPin_destroy(pin)
    ports = list(net.getBTerms())
    port = ports[0] if ports else odb.dbBTerm_create(net, net.getName() + "_feed")
    pin = odb.dbBPin_create(port)
    half = int(round(SOURCE_UM * units / 2))
    for layer, x, y in sources:
        cx, cy = int(round(x * units)), int(round(y * units))
        odb.dbBox_create(pin, tech.findLayer(layer), cx - half, cy - half, cx + half, cy + half)
    pin.setPlacementStatus("FIRM")


# -----------------------------------------------------------------------------
# Solution
# -----------------------------------------------------------------------------
def drops(path, net, volts):
    """Drop in volts at each instance of a voltage report."""
    found = {}
    with open(path) as table:
        for row in csv.DictReader(table):
            voltage = float(row["Voltage"])
            found[plain(row["Instance"])] = volts - voltage if NETS[net] == "POWER" else voltage
    if not found:
        raise ValueError(f"{path} holds no voltage")
    return found


def worst(found, names=None):
    """The largest drop over the named instances (all when None) and where."""
    pick = (0.0, "")
    for name, drop in found.items():
        if (names is None or name in names) and drop > pick[0]:
            pick = (drop, name)
    return pick


def top_share(found, alone, prefixes):
    """The largest drop at a partition cell less that cell's drop in the
    partition's own analysis, and where; with the number of cells compared."""
    pick = (0.0, "")
    compared = 0
    for name, drop in found.items():
        for prefix in prefixes:
            if name.startswith(prefix) and name[len(prefix):] in alone:
                compared += 1
                share = drop - alone[name[len(prefix):]]
                if share > pick[0]:
                    pick = (share, name)
    return pick, compared


def main():
    build = os.path.join(ROOT, "build")
    parser = argparse.ArgumentParser(description="Static drop of ec_farm with its partitions joined in.")
    parser.add_argument("--top", default=os.path.join(build, "ec_farm", "6_final.odb"))
    parser.add_argument("--partition", default=os.path.join(build, "ec_cluster", "6_final.odb"))
    parser.add_argument("--top-signoff", default=os.path.join(build, "signoff", "ec_farm"),
                        help="the top's sign-off run, for its power of each instance")
    parser.add_argument("--partition-signoff", default=os.path.join(build, "signoff", "ec_cluster"),
                        help="the partition's sign-off run, for its power of each instance")
    parser.add_argument("--top-config", default=os.path.join(ROOT, "signoff", "ec_farm.limits.toml"))
    parser.add_argument("--partition-config", default=os.path.join(ROOT, "signoff", "ec_cluster.limits.toml"))
    parser.add_argument("--sources", default=os.path.join(ROOT, "signoff", "ec_farm_power.toml"))
    parser.add_argument("--volts", type=float, default=0.7, help="supply at the power corner")
    parser.add_argument("--lumped", action="store_true",
                        help="keep each partition as a macro carrying its whole power")
    parser.add_argument("--work", default=os.path.join(build, "own", "ir_flat"))
    args = parser.parse_args()

    report = Report(8, 28)
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    flow_home = os.environ.get("FLOW_HOME", "")
    platform_dir = os.path.join(flow_home, "platforms", "asap7")
    inputs = [args.top, args.partition, args.sources, args.top_config, args.partition_config,
              os.path.join(args.top_signoff, "power", "instances.tsv"),
              os.path.join(args.partition_signoff, "power", "instances.tsv"),
              os.path.join(args.partition_signoff, "report.json"),
              os.path.join(args.partition_signoff, "ir", "VDD.voltage.csv"),
              os.path.join(args.partition_signoff, "ir", "VSS.voltage.csv"),
              os.path.join(platform_dir, "setRC.tcl")]
    for path in inputs:
        if not os.path.isfile(path):
            report.line(False, "setup", "file", f"missing {path}")
    if report.failed:
        return report.close()
    start = time.monotonic()

    # Power of each instance of both levels
    top_config = read_toml(args.top_config).get("power", {})
    partition_config = read_toml(args.partition_config).get("power", {})
    watts = read_power(os.path.join(args.top_signoff, "power", "instances.tsv"), top_config.get("macro_mw", {}))
    partition_power = read_power(os.path.join(args.partition_signoff, "power", "instances.tsv"),
                                 partition_config.get("macro_mw", {}))
    with open(os.path.join(args.partition_signoff, "report.json")) as source:
        partition_mw = json.load(source)["figures"]["power_mw"]
    sources = read_toml(args.sources)["power"]["sources"]

    # The top, with each partition joined in where its instance stands
    tech_handle = openroad.Tech()
    design = openroad.Design(tech_handle)
    design.readDb(os.path.abspath(args.top))
    block = design.getBlock()
    db = block.getDataBase()
    tech = db.getTech()
    top_cells = {plain(inst.getName()) for inst in block.getInsts() if inst.getMaster().getName() != PARTITION}
    partitions = [inst for inst in block.getInsts() if inst.getMaster().getName() == PARTITION]
    if len(partitions) != 4:
        report.line(False, "setup", "partitions", f"{len(partitions)} instances of {PARTITION}, not 4")
        return report.close()
    prefixes = [plain(inst.getName()) + "/" for inst in partitions]
    if args.lumped:
        for inst in partitions:
            watts[plain(inst.getName())] = partition_mw / 1000.0
        print(f"note  partitions kept as macros of {partition_mw:.2f} mW each", flush=True)
    else:
        for lef in ("fakeregfile_128x64.lef", "fakeram_256x64.lef"):
            design.evalTclString(f"read_lef {os.path.join(platform_dir, 'lef', lef)}")
        partition_db = odb.dbDatabase.create()
        odb.read_db(partition_db, os.path.abspath(args.partition))
        partition = partition_db.getChip().getBlock()
        for inst in partitions:
            name = inst.getName()
            count = join_partition(block, tech, inst, partition, partition_power, watts)
            print(f"note  {name}: {count} cells and the supply wires joined", flush=True)
        design.evalTclString("add_global_connection -net VDD -pin_pattern {^VDD$} -power")
        design.evalTclString("add_global_connection -net VSS -pin_pattern {^VSS$} -ground")
        design.evalTclString("global_connect")

    total = sum(watts.get(plain(inst.getName()), 0.0) for inst in block.getInsts())
    print(f"note  power {total * 1000:.2f} mW over {len(list(block.getInsts()))} instances", flush=True)

    ohms = sheet_resistances(platform_dir, tech)
    for layer, value in ohms.items():
        tech.findLayer(layer).setResistance(value)
    for inst in block.getInsts():
        name = plain(inst.getName())
        if name in watts:
            design.evalTclString(f"set_pdnsim_inst_power -inst {{{inst.getName()}}} -power {watts[name]}")

    for net_name, kind in NETS.items():
        net = block.findNet(net_name)
        design.evalTclString(f"set_pdnsim_net_voltage -net {net_name} -voltage {args.volts if kind == 'POWER' else 0}")
        feed_at_sources(block, tech, net, [tuple(point) for point in sources[net_name]])

    for net_name in NETS:
        voltages = os.path.join(work, f"{net_name}.voltage.csv")
        if os.path.exists(voltages):
            os.remove(voltages)
        design.evalTclString(f"analyze_power_grid -net {net_name} -voltage_file {voltages}")
        found = drops(voltages, net_name, args.volts)
        figures = [("top", f"{net_name} drop at the top's cells", worst(found, top_cells), TOP_LIMIT),
                   ("all", f"{net_name} drop at any cell", worst(found), ALL_LIMIT)]
        if not args.lumped:
            alone = drops(os.path.join(args.partition_signoff, "ir", f"{net_name}.voltage.csv"), net_name, args.volts)
            share, compared = top_share(found, alone, prefixes)
            print(f"note  {net_name}: {compared} partition cells compared with the partition's own analysis", flush=True)
            if compared < 4 * len(alone) * 0.9:
                report.line(False, "top", f"{net_name} top share in partitions",
                            f"only {compared} of {4 * len(alone)} partition cells found in both analyses")
            else:
                figures.append(("top", f"{net_name} top share in partitions", share, TOP_LIMIT))
        for group, name, (drop, cell), limit in figures:
            pct = 100.0 * drop / args.volts
            report.line(pct <= limit, group, name, f"{pct:.2f}% ({drop * 1000:.1f} mV at {cell}; at most {limit}%)")
    print(f"note  {time.monotonic() - start:.0f} s", flush=True)
    return report.close()


if __name__ == "__main__":
    sys.exit(main())
