"""Run-time copy of the cell LEF with every drawn mcon as an obstruction.

The cell LEF leaves out some of the mcons that the cells' layouts hold (for
example in the SET_B pin of the sdfstp flops). The router then drops its own
li1-to-met1 via beside one of them, and the two merge into a cut longer than
the kit allows (rule ct.1_b). Each drawn mcon that the LEF does not show is
added to the cell's OBS, so the router keeps its vias clear of it.

Usage: python3 flow/cell_lef.py CELLS.lef CELLS.gds OUT.lef
"""
import re
import sys

import klayout.db as db

MCON = (67, 44)


def lef_mcons(text):
    """Return {cell: set of (x0, y0, x1, y1)} of the mcon rectangles in the LEF."""
    found = {}
    for macro in re.finditer(r"^MACRO (\S+)\n(.*?)^END \1\n", text, re.S | re.M):
        name, body = macro.group(1), macro.group(2)
        rects = set()
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer == "mcon":
                rects.add(tuple(round(float(word), 3) for word in words[1:5]))
        found[name] = rects
    return found


def gds_mcons(layout, cell):
    """Return the mcon rectangles drawn in a cell, in microns."""
    index = layout.find_layer(*MCON)
    rects = set()
    if index is None:
        return rects
    shapes = cell.begin_shapes_rec(index)
    while not shapes.at_end():
        box = shapes.shape().dbbox().transformed(shapes.dtrans())
        rects.add((round(box.left, 3), round(box.bottom, 3), round(box.right, 3), round(box.top, 3)))
        shapes.next()
    return rects


def main():
    lef_path, gds_path, out_path = sys.argv[1:4]
    text = open(lef_path).read()
    declared = lef_mcons(text)

    layout = db.Layout()
    layout.read(gds_path)

    added = 0
    cells = 0
    for name, rects in declared.items():
        cell = layout.cell(name)
        if cell is None:
            continue
        missing = sorted(gds_mcons(layout, cell) - rects)
        if not missing:
            continue
        lines = "".join(f"      RECT {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;\n" for x0, y0, x1, y1 in missing)
        block = f"    LAYER mcon ;\n{lines}"
        macro = re.search(rf"^MACRO {re.escape(name)}\n.*?^END {re.escape(name)}\n", text, re.S | re.M)
        body = macro.group(0)
        if re.search(r"^  OBS\n", body, re.M):
            body = re.sub(r"^  OBS\n", "  OBS\n" + block, body, count=1, flags=re.M)
        else:
            body = body.replace(f"END {name}\n", f"  OBS\n{block}  END\nEND {name}\n")
        text = text[:macro.start()] + body + text[macro.end():]
        added += len(missing)
        cells += 1

    if not cells:
        sys.exit("cell_lef: no drawn mcon was missing from the LEF, which is not expected")
    open(out_path, "w").write(text)
    print(f"cell_lef: {added} mcons added as obstructions in {cells} cells")


main()
