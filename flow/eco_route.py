# ============================================================================
# eco_route.py : route the touched nets of an ECO on a scratch copy
# ============================================================================
# Run as openroad -python with FLOW_DIR, LEVEL, BUILD_DIR, THREADS,
# ROUTE_THREADS, ROUTE_CPUS and CPUS. Reads BUILD_DIR/6_0_edit.odb and
# writes BUILD_DIR/6_0_route.odb.

import os
import re
import subprocess
import sys
import time

import odb
from openroad import Design, Tech

build_dir = os.environ["BUILD_DIR"]
started = time.time()


def note(text):
    print(f"eco: {text} ({time.time() - started:.0f} s)", flush=True)


tech = Tech()
design = Design(tech)
design.readDb(f"{build_dir}/6_0_edit.odb")
block = design.getBlock()
touched = set(open(f"{build_dir}/6_0_edit.nets").read().split())

# ----------------------------------------------------------------------------
# Held wiring
# ----------------------------------------------------------------------------
# A full detailed route of the level takes hours on one core, and the router
# also moves neighbouring wires. Every other signal net is made special for
# the route, with a copy of its shapes as special wires, so that the router
# sees it as an obstacle only. Its own wire is detached for the route,
# because the router clears the wires of every net that it writes back, and
# is attached again after it.
held = []
shapes = 0
paths = odb.dbWirePathItr()
path = odb.dbWirePath()
path_shape = odb.dbWirePathShape()
for net in block.getNets():
    net.clearGuides()
    if net.getName() in touched or net.isSpecial():
        continue
    wire = net.getWire()
    if wire is not None:
        swire = odb.dbSWire_create(net, "ROUTED")
        paths.begin(wire)
        while paths.getNextPath(path):
            while paths.getNextShape(path_shape):
                shape = path_shape.shape
                if shape.isVia():
                    via = shape.getTechVia()
                    if via is None:
                        via = shape.getVia()
                    odb.dbSBox_create(swire, via, path_shape.point.getX(), path_shape.point.getY(), "NONE")
                else:
                    box = shape.getBox()
                    odb.dbSBox_create(swire, shape.getTechLayer(), box.xMin(), box.yMin(),
                                      box.xMax(), box.yMax(), "NONE")
                shapes += 1
        wire.detach()
    net.setSpecial()
    held.append((net, wire))
note(f"{len(held)} nets held with {shapes} shapes")

# The router crashed writing its access points over those that the base
# route stored, so they are cleared first.
access_classes = 0
for inst in block.getInsts():
    access_classes = max(access_classes, inst.getPinAccessIdx() + 1)
    for iterm in inst.getITerms():
        iterm.clearPrefAccessPoints()
for lib in design.getDb().getLibs():
    for master in lib.getMasters():
        for mterm in master.getMTerms():
            for mpin in mterm.getMPins():
                for index in range(access_classes):
                    mpin.clearPinAccess(index)

# The router's via-in-pin rule still left V1 vias whose M1 enclosure
# (0.018 by 0.022 um) stood out of a pin, at the end of an upright bar or
# across a flat bar of 0.018 um. A special net of M1 boxes in a ring just
# outside every pin on a touched net keeps such vias out, so that a new pin
# via lies on an upright bar or reaches the pin on M2. The ring goes after
# the route.
m1 = design.getDb().getTech().findLayer("M1")
reach = m1.getWidth() * 2
FLIPS = {"R0": (1, 1), "MX": (1, -1), "MY": (-1, 1), "R180": (-1, -1)}


def subtract(piece, cut):
    x1, y1, x2, y2 = piece
    a1, b1, a2, b2 = cut
    if a1 >= x2 or a2 <= x1 or b1 >= y2 or b2 <= y1:
        return [piece]
    left = []
    if b1 > y1:
        left.append((x1, y1, x2, b1))
    if b2 < y2:
        left.append((x1, b2, x2, y2))
    if a1 > x1:
        left.append((x1, max(y1, b1), a1, min(y2, b2)))
    if a2 < x2:
        left.append((a2, max(y1, b1), x2, min(y2, b2)))
    return left


keepout = odb.dbNet_create(block, "eco_pin_keepout")
keepout.setSpecial()
keepout_wire = odb.dbSWire_create(keepout, "ROUTED")
ends = 0
for name in touched:
    for iterm in block.findNet(name).getITerms():
        transform = iterm.getInst().getTransform()
        offset = transform.getOffset()
        flip_x, flip_y = FLIPS[str(transform.getOrient())]
        rects = []
        for mpin in iterm.getMTerm().getMPins():
            for box in mpin.getGeometry():
                if box.getTechLayer() is None or box.getTechLayer().getName() != "M1":
                    continue
                xs = sorted(offset[0] + flip_x * x for x in (box.xMin(), box.xMax()))
                ys = sorted(offset[1] + flip_y * y for y in (box.yMin(), box.yMax()))
                rects.append((xs[0], ys[0], xs[1], ys[1]))
        pieces = []
        for x1, y1, x2, y2 in rects:
            pieces += [(x1, y2 + 1, x2, y2 + reach), (x1, y1 - reach, x2, y1 - 1),
                       (x2 + 1, y1 - reach, x2 + reach, y2 + reach),
                       (x1 - reach, y1 - reach, x1 - 1, y2 + reach)]
        for x1, y1, x2, y2 in rects:
            grown = (x1 - 1, y1 - 1, x2 + 1, y2 + 1)
            pieces = [part for piece in pieces for part in subtract(piece, grown)]
        for x1, y1, x2, y2 in pieces:
            odb.dbSBox_create(keepout_wire, m1, x1, y1, x2, y2, "NONE")
            ends += 1
note(f"{ends} M1 boxes keep new pin vias inside the pins")

# Markers that the check below found on an earlier attempt of this stage
# are kept clear, each grown by the layer's spacing.
markers_file = f"{build_dir}/6_0_route.markers"
attempts = 0
if os.path.exists(markers_file):
    for line in open(markers_file).read().splitlines():
        if line == "attempt":
            attempts += 1
            continue
        layer_name, x1, y1, x2, y2 = line.split()
        layer = design.getDb().getTech().findLayer(layer_name)
        margin = layer.getSpacing()
        odb.dbSBox_create(keepout_wire, layer, int(x1) - margin, int(y1) - margin,
                          int(x2) + margin, int(y2) + margin, "NONE")
    note(f"attempt {attempts + 1}, markers of earlier attempts kept clear")

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
design.evalTclString(f"""
source $::env(FLOW_DIR)/settings/asap7.tcl
source $::env(FLOW_DIR)/settings/$::env(LEVEL).tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer \\
  -clock $min_clock_layer-$max_routing_layer
dict for {{layer adjustment}} $route_adjustments {{
  set_global_routing_layer_adjustment $layer $adjustment
}}
global_route -verbose
""")
note("global route done")

# The router alone may use a second core. New pin vias stay inside the M1
# pins, so that they add nothing to the base's M1. An ECO that routes
# clean does so by the fourth iteration, and one whose shorts against the
# held wires stand after that stays stuck for hours in the stubborn-tile
# passes, so the route ends after eight and the check below judges it.
subprocess.run(["taskset", "-a", "-pc", os.environ["ROUTE_CPUS"], str(os.getpid())],
               check=True, stdout=subprocess.DEVNULL)
design.evalTclString(f"""
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc {build_dir}/reports/6_0_route_drc.rpt -droute_end_iter 8 -verbose 1 \\
  -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1
set_thread_count $::env(THREADS)
check_antennas -report_file {build_dir}/reports/6_0_route_antenna.rpt
""")
subprocess.run(["taskset", "-a", "-pc", os.environ["CPUS"], str(os.getpid())],
               check=True, stdout=subprocess.DEVNULL)
note("detailed route done")

odb.dbNet_destroy(keepout)
for net, wire in held:
    net.destroySWires()
    net.clearSpecial()
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
    if wire is not None:
        wire.attach(net)

unrouted = [name for name in touched if block.findNet(name).getWire() is None
            and len(block.findNet(name).getITerms()) + len(block.findNet(name).getBTerms()) > 1]
if unrouted:
    raise SystemExit(f"eco: nets left unrouted: {' '.join(sorted(unrouted))}")

design.writeDb(f"{build_dir}/6_0_route.odb")
note(f"{len(touched)} nets routed")

# ----------------------------------------------------------------------------
# Check against the held nets
# ----------------------------------------------------------------------------
# The router sees the held nets as special wires and misses some rules
# against them (a corner spacing on M3 was found only at sign-off). The
# routed database is checked in a session of its own, with every net back
# in place, around each routed net. A marker on a routed net ends the
# attempt with status 3, and make routes again from the edited database
# with the marker kept clear.
units = block.getDbUnitsPerMicron()
commands = [f"read_db {build_dir}/6_0_route.odb"]
reports = []
for name in sorted(touched):
    net = block.findNet(name)
    if net.getWire() is None:
        continue
    points = []
    paths.begin(net.getWire())
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            points.append((path_shape.point.getX(), path_shape.point.getY()))
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    report = f"{build_dir}/reports/6_0_route_check_{len(reports)}.rpt"
    reports.append(report)
    commands.append(f"drt::check_drc -box {{{min(xs) - units} {min(ys) - units} "
                    f"{max(xs) + units} {max(ys) + units}}} -output_file {report}")
with open(f"{build_dir}/logs/6_0_route_check.tcl", "w") as handle:
    handle.write("\n".join(commands) + "\n")
for report in reports:
    if os.path.exists(report):
        os.remove(report)
subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", os.environ["THREADS"],
                f"{build_dir}/logs/6_0_route_check.tcl"], check=True,
               stdout=open(f"{build_dir}/logs/6_0_route_check.log", "w"), stderr=subprocess.STDOUT)
found = []
for report in reports:
    text = open(report).read()
    for kind, sources, x1, y1, x2, y2, layer_name in re.findall(
            r"violation type: (.*)\n\s*srcs: (.*)\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer (\S+)", text):
        nets = {source[4:] for source in sources.split() if source.startswith("net:")}
        if nets & touched:
            box = tuple(int(round(float(value) * units)) for value in (x1, y1, x2, y2))
            if (layer_name, box) not in [(item[0], item[1]) for item in found]:
                found.append((layer_name, box, kind, " ".join(sorted(nets))))
for layer_name, box, kind, nets in found:
    note(f"marker {kind} on {layer_name} at {box[0] / units:.3f} {box[1] / units:.3f}: {nets}")
if found:
    if attempts >= 3:
        raise SystemExit(f"eco: {len(found)} markers on routed nets after {attempts + 1} attempts")
    with open(markers_file, "a") as handle:
        handle.write("attempt\n")
        for layer_name, box, kind, nets in found:
            handle.write(f"{layer_name} {box[0]} {box[1]} {box[2]} {box[3]}\n")
    sys.exit(3)
note(f"no marker on the routed nets in {len(reports)} checked boxes")
