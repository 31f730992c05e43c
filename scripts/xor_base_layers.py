# ============================================================================
# xor_base_layers.py : respin GDS against the base, layers up to M1
# ============================================================================
# Run with $PYTHON_EXE (klayout module) or klayout -b -r, with BASE and
# RESPIN (GDS files) and LAYERS (the kit's layer properties). FAULT may name
# a case from tests/cases, run on the respin layout before the XOR.

import os
import re
import sys
import time

try:
    import klayout.db as db
except ImportError:
    import pya as db

base_file = os.environ["BASE"]
respin_file = os.environ["RESPIN"]
started = time.time()

# ----------------------------------------------------------------------------
# Base layers
# ----------------------------------------------------------------------------
# Every layer of the kit's table below V1 is a base layer, and so is any
# layer that the table does not name, so that nothing is left out.
upper = set()
named = {}
properties = open(os.environ["LAYERS"]).read()
for layer, datatype, name in re.findall(r"<name>\s*(\d+)\s*/\s*(\d+)\s+(\S+)", properties):
    named[(int(layer), int(datatype))] = name
    if re.fullmatch(r"(M[2-9]|V[1-9]|Pad)", name):
        upper.add((int(layer), int(datatype)))
if not named:
    sys.exit(f"XOR FAIL: no layer read from {os.environ['LAYERS']}")


def read(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        sys.exit(f"XOR FAIL: {path} cannot be read: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"XOR FAIL: {path} has {len(tops)} top cells")
    return layout, tops[0]


base, base_top = read(base_file)
respin, respin_top = read(respin_file)
if base_top.name != respin_top.name:
    sys.exit(f"XOR FAIL: top cells differ ({base_top.name}, {respin_top.name})")
if base.dbu != respin.dbu:
    sys.exit(f"XOR FAIL: database units differ ({base.dbu}, {respin.dbu})")

if os.environ.get("FAULT"):
    print(f"applying fault case {os.environ['FAULT']}")
    exec(open(os.environ["FAULT"]).read(), {"db": db, "layout": respin, "top": respin_top})

layers = {}
for layout, key in ((base, "base"), (respin, "respin")):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) not in upper:
            layers.setdefault((info.layer, info.datatype), {})[key] = index

# ----------------------------------------------------------------------------
# XOR by layer
# ----------------------------------------------------------------------------
# Both layouts go into one shape store, so that the XOR runs on the
# hierarchy and the cells that did not change cancel without being
# flattened. Texts are compared cell by cell, by string and place.
def local_texts(layout, index):
    found = []
    for cell in layout.each_cell():
        for shape in cell.shapes(index).each(db.Shapes.STexts):
            found.append(f"{cell.name} {shape.text}")
    return sorted(found)


store = db.DeepShapeStore()
store.threads = 1
failures = 0
print(f"{'':4} {'layer':<20} {'base shapes':>12} {'respin shapes':>14} {'XOR area (um2)':>15} {'XOR polygons':>13}")
for key in sorted(layers):
    found = layers[key]
    name = named.get(key, "unnamed")
    label = f"layer {key[0]}/{key[1]} {name}"
    regions = {}
    texts = {}
    for side, layout, top in (("base", base, base_top), ("respin", respin, respin_top)):
        if side in found:
            regions[side] = db.Region(top.begin_shapes_rec(found[side]), store)
            texts[side] = local_texts(layout, found[side])
        else:
            regions[side] = db.Region()
            texts[side] = []
    difference = regions["base"] ^ regions["respin"]
    area = difference.area() * base.dbu * base.dbu
    polygons = difference.count()
    text_change = texts["base"] != texts["respin"]
    status = "PASS"
    if polygons or text_change:
        status = "FAIL"
        failures += 1
    print(f"{status:<4} {label:<20} {regions['base'].count():>12} {regions['respin'].count():>14} "
          f"{area:>15.6f} {polygons:>13}{'  texts differ' if text_change else ''}")

checked = len(layers)
seconds = time.time() - started
if not checked:
    sys.exit("XOR FAIL: no base layer in either layout")
if failures:
    print(f"XOR FAIL: {failures} of {checked} base layers differ ({seconds:.0f} s)")
    sys.exit(1)
print(f"XOR PASS: {checked} base layers identical ({seconds:.0f} s)")
