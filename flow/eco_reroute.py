# ECO round, first part: reroutes the nets that the base variant's detailed routing left with violations,
# with every other wire held where it is.
#
# Inputs: 6_0_routed.odb in RESULTS_DIR (the base variant's routed and filled design) and the base
# variant's final routing report (ECO_ROUTE_DRC, 5_route_drc.rpt). Output: 6_0_routed.odb, rewritten with
# the new wires of those nets, and 6_eco_reroute.txt, a summary that make checks for.
#
# The detailed router routes every net that has guides, so a plain detailed_route on the routed block
# routes the whole block again (trial eco-5: 19 GB at four threads two minutes into its first pass, as
# in the full route). The reroute therefore runs on a scratch copy of the design:
#   - every other signal and clock net's wires, vias and patches become routing obstructions of the
#     same shapes, and the net itself is removed, so that only the nets to reroute are left to route;
#   - the supply nets stay as they are;
#   - the global router gives those nets new guides, and the detailed router routes them;
#   - their new wires are copied, path by path, into the real design in place of the old ones, and the
#     copy is compared shape by shape with the scratch routing.
# No cell is added, moved or resized, and no other wire changes. The result replaces 6_0_routed.odb,
# from which flow/eco.tcl extracts and times the design; sign-off's routing and DRC checks judge it.
#
# In run rel-11 detailed routing left one M2 spacing violation through its last 39 passes: the net
# channel_store.read_data[54] ran on M3 along the west edge of channel_store.u_cs0/u_ram, 27 nm from it,
# and stepped down to M2 there, within 13 nm of the macro's M2 obstruction.
#
# The script stops with an error if the report is missing or has a line that it cannot read, if a named
# net is missing or is a supply net, if the scratch routing leaves a violation or an unrouted net, or if
# the copy differs from the scratch routing.
import os
import re
import sys

import odb
from openroad import Design, Tech

RESULTS = os.environ["RESULTS_DIR"]
REPORTS = os.environ["REPORTS_DIR"]
ROUTED = os.path.join(RESULTS, "6_0_routed.odb")
SUMMARY = os.path.join(RESULTS, "6_eco_reroute.txt")
SCRATCH_DRC = os.path.join(REPORTS, "6_eco_reroute_drc.rpt")
THREADS = int(os.environ.get("NUM_CORES", "4"))


def fail(number, message):
    print(f"[ERROR FLW-{number}] {message}", flush=True)
    sys.exit(1)


def info(number, message):
    print(f"[INFO FLW-{number}] {message}", flush=True)


def read_violations(file_name):
    """Counts the violations in a detailed-routing report and returns the nets that they name."""
    if not os.path.isfile(file_name):
        fail(1130, f"no routing report {file_name}")
    violations = 0
    nets = []
    with open(file_name) as report:
        for line in report:
            if line.startswith("violation type: "):
                violations += 1
            elif re.match(r"^\s+srcs:", line):
                for source in line.split(":", 1)[1].split():
                    kind, _, name = source.partition(":")
                    if kind == "net":
                        if name not in nets:
                            nets.append(name)
                    elif kind not in ("inst", "obs", "pin", "iterm", "bterm", "blockage") or not name:
                        fail(1131, f"unreadable source '{source}' in {file_name}")
            elif re.match(r"^\s+bbox = ", line) or not line.strip():
                pass
            else:
                fail(1132, f"unreadable line in {file_name}: {line.rstrip()}")
    return violations, nets


DECODER = odb.dbWireDecoder


def rect_of(wire, index):
    """A patch's corners relative to its point: the four words that follow the op in the wire's data."""
    return tuple(wire.getData(index + k) for k in range(4))


def wire_boxes(wire):
    """Every shape of a wire as (layer name, x1, y1, x2, y2): segments and vias from the path
    iterator, and patches (RECT) from the decoder, which the path iterator leaves out."""
    boxes = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            s = shape.shape
            if s.isVia():
                via = s.getTechVia() or s.getVia()
                bbox = via.getBBox()
                dx = s.xMin() - bbox.xMin()
                dy = s.yMin() - bbox.yMin()
                for box in via.getBoxes():
                    boxes.append((box.getTechLayer().getName(), box.xMin() + dx, box.yMin() + dy,
                                  box.xMax() + dx, box.yMax() + dy))
            else:
                boxes.append((s.getTechLayer().getName(), s.xMin(), s.yMin(), s.xMax(), s.yMax()))
    decoder = DECODER()
    decoder.begin(wire)
    point = None
    while True:
        op = decoder.next()
        if op == DECODER.END_DECODE:
            break
        if op in (DECODER.POINT, DECODER.POINT_EXT):
            point = decoder.getPoint()[:2] if op == DECODER.POINT else decoder.getPoint_ext()[:2]
        elif op == DECODER.RECT:
            x1, y1, x2, y2 = rect_of(wire, decoder.getJunctionId())
            boxes.append((decoder.getLayer().getName(), point[0] + min(x1, x2), point[1] + min(y1, y2),
                          point[0] + max(x1, x2), point[1] + max(y1, y2)))
    return boxes


def copy_wire(source, target_net, tech, block):
    """Writes the source wire into a new wire of target_net, op by op, with layers, vias and pins
    looked up by name in the target database."""
    wire = odb.dbWire.create(target_net)
    decoder = DECODER()
    decoder.begin(source)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    junctions = {}
    while True:
        op = decoder.next()
        if op == DECODER.END_DECODE:
            break
        here = decoder.getJunctionId()
        if op == DECODER.PATH:
            encoder.newPath(tech.findLayer(decoder.getLayer().getName()), decoder.getWireType())
        elif op == DECODER.JUNCTION:
            encoder.newPath(junctions[decoder.getJunctionValue()], decoder.getWireType())
        elif op == DECODER.POINT:
            x, y = decoder.getPoint()[:2]
            junctions[here] = encoder.addPoint(x, y)
        elif op == DECODER.POINT_EXT:
            x, y, ext = decoder.getPoint_ext()[:3]
            junctions[here] = encoder.addPoint(x, y, ext)
        elif op == DECODER.TECH_VIA:
            via = tech.findVia(decoder.getTechVia().getName())
            if via is None:
                fail(1141, f"no via {decoder.getTechVia().getName()} in the technology")
            junctions[here] = encoder.addTechVia(via)
        elif op == DECODER.VIA:
            via = block.findVia(decoder.getVia().getName())
            if via is None:
                fail(1142, f"the reroute made via {decoder.getVia().getName()}, which the design lacks")
            junctions[here] = encoder.addVia(via)
        elif op == DECODER.RECT:
            encoder.addRect(*rect_of(source, here))
        elif op == DECODER.ITERM:
            iterm = decoder.getITerm()
            encoder.addITerm(block.findInst(iterm.getInst().getName()).findITerm(iterm.getMTerm().getName()))
        elif op == DECODER.BTERM:
            encoder.addBTerm(block.findBTerm(decoder.getBTerm().getName()))
        else:
            fail(1143, f"wire op {op} of {target_net.getName()} is not copied by this step")
    encoder.end()
    return wire


violations, names = read_violations(os.environ.get("ECO_ROUTE_DRC", ""))
info(1133, f"{violations} routing violations in the base variant, on {len(names)} nets: {' '.join(names)}")
if violations == 0:
    with open(SUMMARY, "w") as summary:
        summary.write("base violations 0\nrerouted nets 0\n")
    info(1134, "no net to reroute; 6_0_routed.odb is left as it is")
    sys.exit(0)
if not names:
    fail(1135, f"{violations} violations name no net; a reroute cannot mend them")

# the scratch copy, which the router works on
tech = Tech()
design = Design(tech)
design.readDb(ROUTED)
scratch = design.getBlock()
# the real design, which receives the new wires
real_db = odb.dbDatabase.create()
odb.read_db(real_db, ROUTED)
real = real_db.getChip().getBlock()

for name in names:
    net = scratch.findNet(name)
    if net is None:
        fail(1136, f"no net {name} in the routed database")
    if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
        fail(1137, f"net {name} is a supply net; this step reroutes signal nets only")

scratch_tech = scratch.getDataBase().getTech()
layers = {layer.getName(): layer for layer in scratch_tech.getLayers()}
obstructions = 0
removed = 0
for net in list(scratch.getNets()):
    if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
        continue
    if net.getName() in names:
        wire = net.getWire()
        if wire is not None:
            odb.dbWire.destroy(wire)
        info(1138, f"wires of {net.getName()} removed in the scratch copy")
        continue
    wire = net.getWire()
    if wire is not None:
        for layer, x1, y1, x2, y2 in wire_boxes(wire):
            odb.dbObstruction_create(scratch, layers[layer], x1, y1, x2, y2)
            obstructions += 1
    odb.dbNet.destroy(net)
    removed += 1
info(1144, f"scratch copy: {removed} nets held as {obstructions} obstruction shapes")

design.evalTclString(f"set_thread_count {THREADS}")
design.evalTclString(
    f"set_routing_layers -signal {os.environ['MIN_ROUTING_LAYER']}-{os.environ['MAX_ROUTING_LAYER']}"
    f" -clock {os.environ['MIN_CLK_ROUTING_LAYER']}-{os.environ['MAX_ROUTING_LAYER']}")
design.evalTclString("global_route -verbose")
design.evalTclString(
    f"detailed_route -output_drc {SCRATCH_DRC} -droute_end_iter 64 -verbose 1")

left, left_names = read_violations(SCRATCH_DRC)
info(1140, f"{left} routing violations after the reroute, on nets: {' '.join(left_names)}")
if left:
    fail(1145, f"the reroute left {left} violations; 6_0_routed.odb is left as it is")

for name in names:
    new_wire = scratch.findNet(name).getWire()
    if new_wire is None:
        fail(1139, f"{name} is unrouted after the reroute")
    net = real.findNet(name)
    old_wire = net.getWire()
    if old_wire is not None:
        odb.dbWire.destroy(old_wire)
    copy = copy_wire(new_wire, net, real_db.getTech(), real)
    if sorted(wire_boxes(copy)) != sorted(wire_boxes(new_wire)):
        fail(1146, f"the copy of {name} differs from its scratch routing")
    info(1147, f"{name}: {len(wire_boxes(copy))} shapes copied")

odb.write_db(real_db, ROUTED)
with open(SUMMARY, "w") as summary:
    summary.write(f"base violations {violations}\nrerouted nets {len(names)}\n")
    summary.write(f"scratch violations {left}\n")
    for name in names:
        summary.write(f"net {name}\n")
info(1148, f"{len(names)} nets rerouted; 6_0_routed.odb written")
