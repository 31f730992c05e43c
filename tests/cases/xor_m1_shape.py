# ============================================================================
# xor_m1_shape.py : one M1 box added to the respin's top cell
# ============================================================================
# Expected failure: layer 19/0 M1
box = top.bbox().center()
top.shapes(layout.layer(19, 0)).insert(db.Box(box.x, box.y, box.x + 18, box.y + 200))
