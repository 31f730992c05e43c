# ============================================================================
# eco_m1.py : base M1 via enclosures back on the routed ECO
# ============================================================================
# Run as openroad -python with BUILD_DIR and START_DB (the stage's routed
# input). Reads BUILD_DIR/6_0_route.odb and writes BUILD_DIR/6_0_m1.odb.

import os
import re
import subprocess
import time

import odb
from openroad import Design, Tech

build_dir = os.environ["BUILD_DIR"]
started = time.time()


def note(text):
    print(f"eco: {text} ({time.time() - started:.0f} s)", flush=True)


tech = Tech()
design = Design(tech)
design.readDb(f"{build_dir}/6_0_route.odb")
block = design.getBlock()
touched = set(open(f"{build_dir}/6_0_route.nets").read().split())

# ----------------------------------------------------------------------------
# Pin vias of the start
# ----------------------------------------------------------------------------
# A V1 via's M1 enclosure can stand out of the end of a cell pin. Where such
# a via goes with its net, the base's M1 changes, so the M1 enclosure of
# every pin via of the touched nets in the start database is kept and put
# back after the route.
start_db = odb.dbDatabase.create()
odb.read_db(start_db, os.environ["START_DB"])
start_block = start_db.getChip().getBlock()
enclosures = []
start_nets = {}
paths = odb.dbWirePathItr()
path = odb.dbWirePath()
path_shape = odb.dbWirePathShape()
for name in touched:
    net = start_block.findNet(name)
    if net is None or net.getWire() is None:
        continue
    paths.begin(net.getWire())
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if not shape.isVia():
                continue
            via = shape.getTechVia() or shape.getVia()
            for box in via.getBoxes():
                layer = box.getTechLayer()
                if layer is not None and layer.getName() == "M1":
                    x = path_shape.point.getX()
                    y = path_shape.point.getY()
                    enclosures.append((x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax()))
                    start_nets[enclosures[-1]] = name
note(f"{len(enclosures)} M1 via enclosures of the touched nets kept")

# The route lands on the base's vias where it can, and those need nothing.
routed = set()
for name in touched:
    net = block.findNet(name)
    if net is None or net.getWire() is None:
        continue
    paths.begin(net.getWire())
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if not shape.isVia():
                continue
            via = shape.getTechVia() or shape.getVia()
            for box in via.getBoxes():
                layer = box.getTechLayer()
                if layer is not None and layer.getName() == "M1":
                    x = path_shape.point.getX()
                    y = path_shape.point.getY()
                    routed.add((x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax()))
enclosures = [box for box in enclosures if box not in routed]
note(f"{len(enclosures)} of them not on a via of the route")

# Each kept enclosure goes back on the net of the pin under it, as M1
# alone in that net's wire. DEF holds special wires of special nets
# only, so a special wire would not reach the GDS.
m1 = design.getDb().getTech().findLayer("M1")
# The enclosures are looked up by a grid of 10 um buckets, since the top
# holds some 700,000 cells with its fillers.
bucket = 10 * block.getDbUnitsPerMicron()
buckets = {}
for box in enclosures:
    centre = ((box[0] + box[2]) // 2, (box[1] + box[3]) // 2)
    buckets.setdefault((centre[0] // bucket, centre[1] // bucket), []).append((box, centre))
# The pin is found by its M1 shapes, since the boxes of two pins of one
# cell can overlap. Where the shapes of two pins hold the centre, the net
# that had the via in the start is taken.
patches = {}
candidates = {}
for inst in block.getInsts():
    bounds = inst.getBBox()
    found = []
    for column in range(bounds.xMin() // bucket, bounds.xMax() // bucket + 1):
        for row in range(bounds.yMin() // bucket, bounds.yMax() // bucket + 1):
            found.extend(buckets.get((column, row), []))
    for box, (centre_x, centre_y) in found:
        if not (bounds.xMin() <= centre_x <= bounds.xMax() and bounds.yMin() <= centre_y <= bounds.yMax()):
            continue
        for iterm in inst.getITerms():
            if iterm.getNet() is None or iterm.getNet().isSpecial():
                continue
            for layer, rect in iterm.getGeometries():
                if layer.getName() == "M1" and rect.xMin() <= centre_x <= rect.xMax() \
                        and rect.yMin() <= centre_y <= rect.yMax():
                    candidates.setdefault(box, {})[iterm.getNet().getName()] = iterm.getNet()
                    break
for box, nets in candidates.items():
    if len(nets) > 1:
        nets = {name: net for name, net in nets.items() if name == start_nets[box]}
    if len(nets) != 1:
        raise SystemExit(f"eco: the M1 via enclosure {box} lies on {len(nets)} pins of other nets")
    patches[box] = list(nets.values())[0]
missing = [box for box in enclosures if box not in patches]
if missing:
    raise SystemExit(f"eco: no pin under the M1 via enclosures at {missing[:5]}")
# Each patch is an M1 segment of the layer's width whose end extensions
# reach the enclosure's ends. The extractor stopped on an assertion with
# the same patch written as a rectangle.
width = m1.getWidth()
for box, net in patches.items():
    encoder = odb.dbWireEncoder()
    if net.getWire() is None:
        encoder.begin(odb.dbWire_create(net))
    else:
        encoder.append(net.getWire())
    if box[2] - box[0] != width and box[3] - box[1] != width:
        raise SystemExit(f"eco: M1 via enclosure {box} is not of the layer's width")
    encoder.newPath(m1, "ROUTED")
    if box[2] - box[0] == width:
        centre_x = (box[0] + box[2]) // 2
        encoder.addPoint(centre_x, box[1] + width // 2)
        encoder.addPoint(centre_x, box[3] - width // 2)
    else:
        centre_y = (box[1] + box[3]) // 2
        encoder.addPoint(box[0] + width // 2, centre_y)
        encoder.addPoint(box[2] - width // 2, centre_y)
    encoder.end()
note(f"{len(patches)} M1 via enclosures put back")

design.writeDb(f"{build_dir}/6_0_m1.odb")

# ----------------------------------------------------------------------------
# Check around the enclosures put back
# ----------------------------------------------------------------------------
# An enclosure put back on the wrong net shorts with the new route, and the
# route's own check ran before this step. Each 20 um tile that holds one is
# checked, and a marker on a net with a patch fails the stage.
units = block.getDbUnitsPerMicron()
tile = 20 * units
tiles = sorted({(box[0] // tile, box[1] // tile) for box in patches})
commands = [f"read_db {build_dir}/6_0_m1.odb"]
reports = []
for column, row in tiles:
    report = f"{build_dir}/reports/6_0_m1_check_{len(reports)}.rpt"
    reports.append(report)
    commands.append(f"drt::check_drc -box {{{column * tile - units} {row * tile - units} "
                    f"{(column + 1) * tile + units} {(row + 1) * tile + units}}} -output_file {report}")
with open(f"{build_dir}/logs/6_0_m1_check.tcl", "w") as handle:
    handle.write("\n".join(commands) + "\n")
for report in reports:
    if os.path.exists(report):
        os.remove(report)
subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", os.environ.get("THREADS", "1"),
                f"{build_dir}/logs/6_0_m1_check.tcl"], check=True,
               stdout=open(f"{build_dir}/logs/6_0_m1_check.log", "w"), stderr=subprocess.STDOUT)
patched = {net.getName() for net in patches.values()}
markers = []
for report in reports:
    text = open(report).read()
    for kind, sources, x1, y1, layer_name in re.findall(
            r"violation type: (.*)\n\s*srcs: (.*)\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \([\d.]+, [\d.]+\) on Layer (\S+)", text):
        nets = {source[4:] for source in sources.split() if source.startswith("net:")}
        if nets & patched:
            markers.append(f"{kind} on {layer_name} at {x1} {y1}: {' '.join(sorted(nets))}")
for marker in markers:
    note(f"marker {marker}")
if markers:
    raise SystemExit(f"eco: {len(markers)} markers on nets with enclosures put back")
note(f"no marker on the nets with enclosures put back in {len(reports)} checked tiles")
