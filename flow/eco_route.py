# ============================================================================
# eco_route.py : route the touched nets of an ECO on a scratch copy
# ============================================================================
# Run as openroad -python with FLOW_DIR, LEVEL, BUILD_DIR, THREADS,
# ROUTE_THREADS, ROUTE_CPUS and CPUS. Reads BUILD_DIR/6_0_edit.odb and
# writes BUILD_DIR/6_0_route.odb, with the names of the nets whose wires
# it changed in BUILD_DIR/6_0_route.nets.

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
rewired = set(touched)

# Markers that the check at the end found on earlier attempts of this
# stage, with the attempt and the nets of each
markers_file = f"{build_dir}/6_0_route.markers"
attempts = 0
markers = []
if os.path.exists(markers_file):
    for line in open(markers_file).read().splitlines():
        if line == "attempt":
            attempts += 1
            continue
        fields = line.split()
        markers.append((attempts, fields[0], tuple(int(value) for value in fields[1:5]), fields[5:]))

# ----------------------------------------------------------------------------
# Nets that only lost pins
# ----------------------------------------------------------------------------
# A tie net that gave some spare inputs to the change keeps the others. It
# gets its start wire back without the vias on the inputs it lost and the
# wire that led to them alone, and is then held like any other net. Routed
# again, such a net found no via inside some of the pins it kept, since
# the start reached them by vias whose M1 stands out of the pin's end, and
# the tracks over the pins were held by other nets.
start_db = odb.dbDatabase.create()
odb.read_db(start_db, os.environ["START_DB"])
start_block = start_db.getChip().getBlock()
FLIPS = {"R0": (1, 1), "MX": (1, -1), "MY": (-1, 1), "R180": (-1, -1)}
DECODER = odb.dbWireDecoder


def pin_rects(iterm):
    """The pin's shapes on M1 and M2 as (layer, x1, y1, x2, y2)."""
    transform = iterm.getInst().getTransform()
    offset = transform.getOffset()
    flip_x, flip_y = FLIPS[str(transform.getOrient())]
    rects = []
    for mpin in iterm.getMTerm().getMPins():
        for box in mpin.getGeometry():
            if box.getTechLayer() is None or box.getTechLayer().getName() not in ("M1", "M2"):
                continue
            xs = sorted(offset[0] + flip_x * x for x in (box.xMin(), box.xMax()))
            ys = sorted(offset[1] + flip_y * y for y in (box.yMin(), box.yMax()))
            rects.append((box.getTechLayer().getName(), xs[0], ys[0], xs[1], ys[1]))
    return rects


def wire_items(wire):
    """Segments, vias and patches of a wire, or None if it has junctions or rules."""
    items = []
    decoder = DECODER()
    decoder.begin(wire)
    layer = None
    last = None
    while True:
        code = decoder.next()
        if code == DECODER.END_DECODE:
            return items
        if code == DECODER.PATH:
            layer = decoder.getLayer()
            last = None
        elif code in (DECODER.POINT, DECODER.POINT_EXT):
            if code == DECODER.POINT:
                point, extension = tuple(decoder.getPoint()), None
            else:
                x, y, extension = decoder.getPoint_ext()
                point = (x, y)
            if last is not None and point != last[0]:
                items.append(("segment", layer.getName(), last[0], point, last[1], extension))
            last = (point, extension)
        elif code in (DECODER.TECH_VIA, DECODER.VIA):
            via = decoder.getTechVia() if code == DECODER.TECH_VIA else decoder.getVia()
            bottom = via.getBottomLayer()
            top = via.getTopLayer()
            items.append(("via", layer.getName(), last[0], via.getName(), code == DECODER.TECH_VIA,
                          bottom.getName(), top.getName()))
            layer = top if layer.getName() == bottom.getName() else bottom
            last = (last[0], None)
        elif code == DECODER.RECT:
            # The decoder returns a patch's offsets by reference only, so
            # they are read from the wire's operands.
            index = decoder.getJunctionId()
            items.append(("patch", layer.getName(), last[0], tuple(wire.getData(index + k) for k in range(4))))
        elif code == DECODER.ITERM:
            continue
        else:
            return None


def touches(item, layer_name, point):
    if item[0] == "segment":
        _, layer, (x1, y1), (x2, y2) = item[:4]
        return (layer == layer_name and min(x1, x2) <= point[0] <= max(x1, x2)
                and min(y1, y2) <= point[1] <= max(y1, y2))
    if item[0] == "via":
        return item[2] == point and layer_name in (item[5], item[6])
    return False


def on_rect(layer_name, point, rect):
    return rect[0] == layer_name and rect[1] <= point[0] <= rect[3] and rect[2] <= point[1] <= rect[4]


def meets_rect(item, rect):
    """Whether an item's centre line or via lands on a pin shape."""
    if item[0] == "via":
        return on_rect(item[5], item[2], rect) or on_rect(item[6], item[2], rect)
    if item[0] == "segment":
        (x1, y1), (x2, y2) = item[2], item[3]
        return (item[1] == rect[0] and min(x1, x2) <= rect[3] and max(x1, x2) >= rect[1]
                and min(y1, y2) <= rect[4] and max(y1, y2) >= rect[2])
    return False


def trim(items, lost_rects, kept_rects):
    """Drops what lands on the lost pins, then the wire that led there alone."""
    loose = []
    kept = []
    for item in items:
        if any(meets_rect(item, rect) for rect in lost_rects):
            if item[0] == "via":
                loose += [(item[5], item[2]), (item[6], item[2])]
            elif item[0] == "segment":
                loose += [(item[1], item[2]), (item[1], item[3])]
        else:
            kept.append(item)
    while loose:
        layer_name, point = loose.pop()
        if any(on_rect(layer_name, point, rect) for rect in kept_rects):
            continue
        near = [item for item in kept if touches(item, layer_name, point)]
        if len(near) != 1:
            continue
        item = near[0]
        if item[0] == "segment":
            if point not in (item[2], item[3]):
                continue
            kept.remove(item)
            loose.append((layer_name, item[3] if point == item[2] else item[2]))
        else:
            kept.remove(item)
            loose.append((item[6] if layer_name == item[5] else item[5], point))
    return [item for item in kept if item[0] != "patch"
            or any(touches(other, item[1], item[2]) for other in kept)]


def joined(items, pin_groups):
    """Whether the items join every pin, each given by its shapes."""
    nodes = list(items) + pin_groups
    parent = list(range(len(nodes)))

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    def meet(first, second):
        if isinstance(first, list):
            first, second = second, first
        if isinstance(first, list):
            return False
        if isinstance(second, list):
            return any(meets_rect(first, rect) for rect in second)
        if first[0] == "patch" or second[0] == "patch":
            return False
        if first[0] == "via":
            first, second = second, first
        if second[0] == "via":
            return any(touches(first, layer, second[2]) for layer in (second[5], second[6]))
        return any(touches(first, first[1], point) for point in (second[2], second[3])) or any(
            touches(second, second[1], point) for point in (first[2], first[3]))

    for i in range(len(nodes)):
        for j in range(i + 1, len(nodes)):
            if root(i) != root(j) and meet(nodes[i], nodes[j]):
                parent[root(i)] = root(j)
    return len({root(len(items) + k) for k in range(len(pin_groups))}) <= 1


def encode(net, items):
    """Writes wire items onto a net, after any wire that it has."""
    encoder = odb.dbWireEncoder()
    if net.getWire() is None:
        encoder.begin(odb.dbWire_create(net))
    else:
        encoder.append(net.getWire())
    for item in items:
        encoder.newPath(db_tech.findLayer(item[1]), "ROUTED")
        if item[0] == "segment":
            for point, extension in ((item[2], item[4]), (item[3], item[5])):
                if extension is None:
                    encoder.addPoint(*point)
                else:
                    encoder.addPoint(*point, extension)
        elif item[0] == "via":
            encoder.addPoint(*item[2])
            if item[4]:
                encoder.addTechVia(db_tech.findVia(item[3]))
            else:
                encoder.addVia(block.findVia(item[3]))
        else:
            encoder.addPoint(*item[2])
            encoder.addRect(*item[3])
    encoder.end()


db_tech = design.getDb().getTech()
reach_out = 25 * block.getDbUnitsPerMicron()
units = block.getDbUnitsPerMicron()
spaced_span = 60 * units
trimmed = []
for name in sorted(touched):
    net = block.findNet(name)
    start_net = start_block.findNet(name)
    if net is None or start_net is None or start_net.getWire() is None or net.getBTerms():
        continue
    pins = {(iterm.getInst().getName(), iterm.getMTerm().getName()) for iterm in net.getITerms()}
    start_pins = {(iterm.getInst().getName(), iterm.getMTerm().getName()): iterm
                  for iterm in start_net.getITerms()}
    if not pins or not pins < set(start_pins):
        continue
    items = wire_items(start_net.getWire())
    if items is None:
        note(f"{name} lost pins but its start wire has junctions or rules, routed again")
        continue
    lost_rects = []
    for key in set(start_pins) - pins:
        lost_rects += pin_rects(start_pins[key])
    pin_groups = [pin_rects(start_pins[key]) for key in pins]
    kept = trim(items, lost_rects, [rect for group in pin_groups for rect in group])
    if any(meets_rect(item, rect) for item in kept for rect in lost_rects) or not joined(kept, pin_groups):
        note(f"{name} lost pins and its start wire cannot be cut back, routed again")
        continue
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
    trimmed.append(name)
    note(f"{name} keeps its start wire less {len(items) - len(kept)} of {len(items)} shapes "
         f"to {len(start_pins) - len(pins)} lost pins")
    if not kept:
        continue
    encode(net, kept)
touched -= set(trimmed)

# ----------------------------------------------------------------------------
# Long nets that only gained pins
# ----------------------------------------------------------------------------
# A long net that gains a pin keeps its start wire. Routed again whole, the
# partitions' reset, tapped by a spare buffer beside one partition, left
# the upper layers of its base route, and its slew at the far partitions
# rose from 285 to 329 ps at SS. The gained pins are routed on a scratch
# net to the nearest kept pin, whose held wire is left out for the route,
# and the scratch wire joins the net after it.
taps = []
for name in sorted(touched):
    net = block.findNet(name)
    start_net = start_block.findNet(name)
    if net is None or start_net is None or start_net.getWire() is None or net.getBTerms():
        continue
    pins = {(iterm.getInst().getName(), iterm.getMTerm().getName()): iterm for iterm in net.getITerms()}
    start_pins = {(iterm.getInst().getName(), iterm.getMTerm().getName()) for iterm in start_net.getITerms()}
    if not start_pins < set(pins):
        continue
    items = wire_items(start_net.getWire())
    if items is None:
        note(f"{name} gained pins but its start wire has junctions or rules, routed again")
        continue
    points = [item[2] for item in items] + [item[3] for item in items if item[0] == "segment"]
    if max(max(x for x, _ in points) - min(x for x, _ in points),
           max(y for _, y in points) - min(y for _, y in points)) < reach_out:
        continue
    gained = [pins[key] for key in sorted(set(pins) - start_pins)]
    centre_x = sum((iterm.getBBox().xMin() + iterm.getBBox().xMax()) // 2 for iterm in gained) // len(gained)
    centre_y = sum((iterm.getBBox().yMin() + iterm.getBBox().yMax()) // 2 for iterm in gained) // len(gained)
    kept = min((pins[key] for key in start_pins), key=lambda iterm: abs(
        (iterm.getBBox().xMin() + iterm.getBBox().xMax()) // 2 - centre_x)
        + abs((iterm.getBBox().yMin() + iterm.getBBox().yMax()) // 2 - centre_y))
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
    encode(net, items)
    scratch = odb.dbNet_create(block, f"eco_tap_{len(taps)}")
    moved = gained + [kept]
    for iterm in moved:
        inst = iterm.getInst()
        mark = inst.isDoNotTouch()
        inst.setDoNotTouch(False)
        iterm.disconnect()
        iterm.connect(scratch)
        inst.setDoNotTouch(mark)
    taps.append((net, scratch, moved, [(layer.getName(), rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())
                                       for layer, rect in kept.getGeometries()]))
    touched.discard(name)
    touched.add(scratch.getName())
    note(f"{name} keeps its start wire, and {len(gained)} gained pins join it at "
         f"{kept.getInst().getName()}/{kept.getMTerm().getName()} on {scratch.getName()}")

# ----------------------------------------------------------------------------
# Nets over the pins to route
# ----------------------------------------------------------------------------
# In a spare cluster the base's tie trunks and passing nets can fill every
# M2 track over a spare's pin, and a held net never moves. A net whose M2
# wire crosses a pin that joins a new net is routed again as well, whole,
# if it stays within 25 um of those pins. The clock tree's nets and longer
# nets stay held, since a rerouted long net met held wires far from the
# change.
pin_boxes = []
for name in sorted(touched):
    start_net = start_block.findNet(name)
    start_pins = set()
    if start_net is not None:
        start_pins = {(iterm.getInst().getName(), iterm.getMTerm().getName()) for iterm in start_net.getITerms()}
    for iterm in block.findNet(name).getITerms():
        if (iterm.getInst().getName(), iterm.getMTerm().getName()) not in start_pins:
            pin_boxes += [rect for rect in pin_rects(iterm) if rect[0] == "M1"]
released = []
kept_over = []
if pin_boxes:
    area = (min(rect[1] for rect in pin_boxes), min(rect[2] for rect in pin_boxes),
            max(rect[3] for rect in pin_boxes), max(rect[4] for rect in pin_boxes))
    scan = odb.dbWirePathItr()
    scan_path = odb.dbWirePath()
    scan_shape = odb.dbWirePathShape()
    for net in block.getNets():
        if net.getName() in touched or net.isSpecial() or net.getWire() is None \
                or net.getSigType() == "CLOCK" or net.getName().startswith("clknet") \
                or any(iterm.getMTerm().getSigType() == "CLOCK" for iterm in net.getITerms()):
            continue
        crossing = False
        local = True
        scan.begin(net.getWire())
        while scan.getNextPath(scan_path):
            while scan.getNextShape(scan_shape):
                shape = scan_shape.shape
                wire_box = shape.getBox()
                if wire_box.xMin() < area[0] - reach_out or wire_box.xMax() > area[2] + reach_out \
                        or wire_box.yMin() < area[1] - reach_out or wire_box.yMax() > area[3] + reach_out:
                    local = False
                if shape.isVia() or shape.getTechLayer().getName() != "M2":
                    continue
                if any(wire_box.xMin() < rect[3] and wire_box.xMax() > rect[1] and wire_box.yMin() < rect[4]
                       and wire_box.yMax() > rect[2] for rect in pin_boxes):
                    crossing = True
        if crossing and local:
            released.append(net.getName())
        elif crossing:
            kept_over.append(net.getName())
# A marker that stands again where an earlier attempt had one is not
# cleared by keeping it clear, since a pin's access fixes the routed wire
# there. The held nets in it are routed again too.
standing = set()
for attempt, layer_name, box, nets in markers:
    if attempt != attempts:
        continue
    for earlier, earlier_layer, earlier_box, _ in markers:
        if earlier < attempt and earlier_layer == layer_name and earlier_box[0] <= box[2] + 100 \
                and earlier_box[2] >= box[0] - 100 and earlier_box[1] <= box[3] + 100 \
                and earlier_box[3] >= box[1] - 100:
            standing.update(nets)
for name in sorted(standing - touched - set(released)):
    net = block.findNet(name)
    if net is not None and net.getWire() is not None and not net.isSpecial() \
            and net.getSigType() != "CLOCK" and not name.startswith("clknet"):
        released.append(name)
for name in released:
    odb.dbWire_destroy(block.findNet(name).getWire())
    touched.add(name)
    rewired.add(name)
note(f"{len(released)} nets over the pins to route are routed again: {' '.join(sorted(released))}")
note(f"{len(kept_over)} nets over them reach further than 25 um and stay held: {' '.join(sorted(kept_over))}")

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
    clear = [rect for tap in taps if tap[0].getName() == net.getName() for rect in tap[3]]
    if wire is not None:
        swire = odb.dbSWire_create(net, "ROUTED")
        paths.begin(wire)
        while paths.getNextPath(path):
            while paths.getNextShape(path_shape):
                shape = path_shape.shape
                box = shape.getBox()
                if any(box.xMin() < rect[3] and box.xMax() > rect[1] and box.yMin() < rect[4]
                       and box.yMax() > rect[2] for rect in clear):
                    continue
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


# The boxes go in by net name. With the spacing rule below, the router's
# result depends on their order, and a set's order changes between runs.
keepout = odb.dbNet_create(block, "eco_pin_keepout")
keepout.setSpecial()
keepout_wire = odb.dbSWire_create(keepout, "ROUTED")
ends = 0
for name in sorted(touched):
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

# Markers of earlier attempts are kept clear, each grown by the layer's
# spacing.
for attempt, layer_name, (x1, y1, x2, y2), nets in markers:
    layer = design.getDb().getTech().findLayer(layer_name)
    margin = layer.getSpacing()
    odb.dbSBox_create(keepout_wire, layer, x1 - margin, y1 - margin, x2 + margin, y2 + margin, "NONE")
if markers:
    note(f"attempt {attempts + 1}, markers of earlier attempts kept clear")

# ----------------------------------------------------------------------------
# Long routed nets
# ----------------------------------------------------------------------------
# A routed net whose pins lie more than 60 um apart keeps a free track on
# either side, by a rule of double spacing from M2 up. The B top's flag nets
# run about 165 um from the partitions' corners to the status unit behind
# the base's BUFx2 and BUFx3 drivers, which the metal-only change cannot
# resize. Routed side by side on neighbouring M2 tracks, each took about
# 10 fF of coupling from each of its neighbours, and one reached 342 ps of
# slew at SS against the 320 ps limit. The taps' scratch nets are left out,
# since their wires join the kept nets by segment.
spaced = []
for name in sorted(touched):
    net = block.findNet(name)
    if net is None or name.startswith("eco_tap_"):
        continue
    points = [((iterm.getBBox().xMin() + iterm.getBBox().xMax()) // 2,
               (iterm.getBBox().yMin() + iterm.getBBox().yMax()) // 2) for iterm in net.getITerms()]
    for bterm in net.getBTerms():
        box = bterm.getBBox()
        points.append(((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2))
    if len(points) < 2:
        continue
    span = max(max(x for x, _ in points) - min(x for x, _ in points),
               max(y for _, y in points) - min(y for _, y in points))
    if span > spaced_span:
        spaced.append(name)
if spaced:
    design.evalTclString("create_ndr -name eco_spaced -spacing {M1 *1 M2:M9 *2}")
    for name in spaced:
        design.evalTclString(f"assign_ndr -ndr eco_spaced -net {{{name}}}")
note(f"{len(spaced)} nets longer than {spaced_span // units} um routed at double spacing: "
     f"{' '.join(spaced)}")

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

# The router alone takes ROUTE_THREADS cores, four by default, and its
# result depends on that count, so the count is fixed. New pin vias stay
# inside the M1 pins, so that they add nothing to the base's M1. An ECO
# that routes clean does so by the fourth iteration, and one whose shorts
# against the held wires stand after that stays stuck for hours in the
# stubborn-tile passes, so the route ends after eight and the check below
# judges it.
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

for net, scratch, moved, _ in taps:
    items = wire_items(scratch.getWire()) if scratch.getWire() is not None else None
    if items is None:
        raise SystemExit(f"eco: {scratch.getName()} is unrouted or has junctions")
    encode(net, items)
    odb.dbWire_destroy(scratch.getWire())
    for iterm in moved:
        inst = iterm.getInst()
        mark = inst.isDoNotTouch()
        inst.setDoNotTouch(False)
        iterm.disconnect()
        iterm.connect(net)
        inst.setDoNotTouch(mark)
    scratch_name = scratch.getName()
    odb.dbNet_destroy(scratch)
    touched.discard(scratch_name)
    touched.add(net.getName())
    note(f"{len(items)} shapes of {scratch_name} join {net.getName()}")

unrouted = [name for name in touched if block.findNet(name).getWire() is None
            and len(block.findNet(name).getITerms()) + len(block.findNet(name).getBTerms()) > 1]
if unrouted:
    raise SystemExit(f"eco: nets left unrouted: {' '.join(sorted(unrouted))}")

design.writeDb(f"{build_dir}/6_0_route.odb")
with open(f"{build_dir}/6_0_route.nets", "w") as handle:
    handle.write("\n".join(sorted(rewired)) + "\n")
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
# The boxes are runs of 20 um tiles along each row of tiles that the
# routed shapes cross, since a box around a net that spans the die took
# minutes to check.
tile = 20 * units
tiles = set()
for name in sorted(touched):
    net = block.findNet(name)
    if net.getWire() is None:
        continue
    paths.begin(net.getWire())
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            box = path_shape.shape.getBox()
            for column in range(box.xMin() // tile, box.xMax() // tile + 1):
                for row in range(box.yMin() // tile, box.yMax() // tile + 1):
                    tiles.add((row, column))
runs = []
for row, column in sorted(tiles):
    if runs and runs[-1][0] == row and runs[-1][2] == column - 1:
        runs[-1][2] = column
    else:
        runs.append([row, column, column])
for row, first, last in runs:
    report = f"{build_dir}/reports/6_0_route_check_{len(reports)}.rpt"
    reports.append(report)
    commands.append(f"drt::check_drc -box {{{first * tile - units} {row * tile - units} "
                    f"{(last + 1) * tile + units} {(row + 1) * tile + units}}} -output_file {report}")
with open(f"{build_dir}/logs/6_0_route_check.tcl", "w") as handle:
    handle.write("\n".join(commands) + "\n")


def check():
    """Markers on routed nets in the checked boxes, each as (layer, box, kind, nets)."""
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
    return found


found = check()

# ----------------------------------------------------------------------------
# Facing line ends
# ----------------------------------------------------------------------------
# Every marker seen so far is a corner spacing between a routed line end
# and a held one on the next track, less than the rule's 0.02 um apart
# along the track, which the router does not check against special wires.
# The routed end is drawn on along its track until it overlaps the held
# end by 9 nm, so that the two run side by side at the track spacing. The
# check then runs again, and what it still finds goes to the next attempt.
def layer_boxes(net, layer_name):
    """The net's shapes on one layer: segments, via enclosures and patches."""
    boxes = []
    wire = net.getWire()
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                x, y = path_shape.point.getX(), path_shape.point.getY()
                for box in via.getBoxes():
                    if box.getTechLayer() is not None and box.getTechLayer().getName() == layer_name:
                        boxes.append((x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax()))
            elif shape.getTechLayer().getName() == layer_name:
                box = shape.getBox()
                boxes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    # The path iterator leaves out patches.
    decoder = DECODER()
    decoder.begin(wire)
    layer = None
    last = None
    while True:
        code = decoder.next()
        if code == DECODER.END_DECODE:
            return boxes
        if code in (DECODER.PATH, DECODER.JUNCTION, DECODER.SHORT, DECODER.VWIRE):
            layer = decoder.getLayer()
        elif code == DECODER.POINT:
            last = tuple(decoder.getPoint())
        elif code == DECODER.POINT_EXT:
            last = tuple(decoder.getPoint_ext()[:2])
        elif code in (DECODER.TECH_VIA, DECODER.VIA):
            via = decoder.getTechVia() if code == DECODER.TECH_VIA else decoder.getVia()
            bottom = via.getBottomLayer()
            layer = via.getTopLayer() if layer.getName() == bottom.getName() else bottom
        elif code == DECODER.RECT and layer.getName() == layer_name:
            index = decoder.getJunctionId()
            x1, y1, x2, y2 = (wire.getData(index + k) for k in range(4))
            boxes.append((last[0] + x1, last[1] + y1, last[0] + x2, last[1] + y2))


def extend_line_end(layer_name, marker_box, nets):
    """Draws the routed end of a corner-spacing marker past the held end."""
    names = nets.split()
    mine = [name for name in names if name in touched]
    if len(names) != 2 or len(mine) != 1:
        return None
    net = block.findNet(mine[0])
    layer = db_tech.findLayer(layer_name)
    horizontal = layer.getDirection() == "HORIZONTAL"
    axis = 0 if horizontal else 1
    x1, y1, x2, y2 = marker_box
    opposite = {(x1, y1): (x2, y2), (x2, y2): (x1, y1), (x1, y2): (x2, y1), (x2, y1): (x1, y2)}
    for box in layer_boxes(net, layer_name):
        across = (box[3] - box[1]) if horizontal else (box[2] - box[0])
        if across != layer.getWidth():
            continue
        low, high = (box[0], box[2]) if horizontal else (box[1], box[3])
        for corner in ((box[0], box[1]), (box[0], box[3]), (box[2], box[1]), (box[2], box[3])):
            if corner not in opposite:
                continue
            facing = opposite[corner][axis]
            if corner[axis] == high and facing >= high:
                span = (low, facing + 9)
            elif corner[axis] == low and facing <= low:
                span = (facing - 9, high)
            else:
                continue
            # A segment with no end extension; the extractor stopped on
            # an assertion with patches written as rectangles.
            centre = (box[1] + box[3]) // 2 if horizontal else (box[0] + box[2]) // 2
            encoder = odb.dbWireEncoder()
            encoder.append(net.getWire())
            encoder.newPath(layer, "ROUTED")
            for end in span:
                if horizontal:
                    encoder.addPoint(end, centre, 0)
                else:
                    encoder.addPoint(centre, end, 0)
            encoder.end()
            return mine[0], span
    return None


db_tech = design.getDb().getTech()
extended = 0
for layer_name, box, kind, nets in found:
    if kind != "Corner Spacing":
        continue
    result = extend_line_end(layer_name, box, nets)
    if result is None:
        note(f"corner spacing on {layer_name} at {box[0] / units:.3f} {box[1] / units:.3f} has no routed end to extend")
        continue
    extended += 1
    note(f"{result[0]} drawn on along {layer_name} from {result[1][0] / units:.3f} to {result[1][1] / units:.3f} "
         f"at {box[0] / units:.3f} {box[1] / units:.3f}")
if extended:
    design.writeDb(f"{build_dir}/6_0_route.odb")
    found = check()

for layer_name, box, kind, nets in found:
    note(f"marker {kind} on {layer_name} at {box[0] / units:.3f} {box[1] / units:.3f}: {nets}")
if found:
    if attempts >= 5:
        raise SystemExit(f"eco: {len(found)} markers on routed nets after {attempts + 1} attempts")
    with open(markers_file, "a") as handle:
        handle.write("attempt\n")
        for layer_name, box, kind, nets in found:
            handle.write(f"{layer_name} {box[0]} {box[1]} {box[2]} {box[3]} {nets}\n")
    sys.exit(3)
note(f"no marker on the routed nets in {len(reports)} checked boxes")
