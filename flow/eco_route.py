# ============================================================================
# eco_route.py : route the touched nets of an ECO on a scratch copy
# ============================================================================
# Run as openroad -python with FLOW_DIR, LEVEL, BUILD_DIR, THREADS,
# ROUTE_THREADS, ROUTE_CPUS and CPUS. Reads BUILD_DIR/6_0_edit.odb and
# writes BUILD_DIR/6_0_route.odb.

import os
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
# pins, so that they add nothing to the base's M1.
subprocess.run(["taskset", "-a", "-pc", os.environ["ROUTE_CPUS"], str(os.getpid())],
               check=True, stdout=subprocess.DEVNULL)
design.evalTclString(f"""
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc {build_dir}/reports/6_0_route_drc.rpt -droute_end_iter 64 -verbose 1 \\
  -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1
set_thread_count $::env(THREADS)
check_antennas -report_file {build_dir}/reports/6_0_route_antenna.rpt
""")
subprocess.run(["taskset", "-a", "-pc", os.environ["CPUS"], str(os.getpid())],
               check=True, stdout=subprocess.DEVNULL)
note("detailed route done")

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
