"""Merge the routed DEF with the cell and SRAM layouts into one GDS."""

import os
import re
import sys

import klayout.db as db

env = os.environ
def_file = env["GDS_DEF"]
gds_file = env["GDS_FILE"]

# Layer map and DEF options come from the platform's technology file. Its own
# LEF list is relative to the DEF's folder, and a DEF read from anywhere else
# loses its vias with nothing but a warning, so the LEFs are named here in full.
technology = db.Technology()
technology.load(env["GDS_LAYERS"])
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.abspath(env[name]) for name in ("TECH_LEF", "SC_LEF", "SRAM_LEF")]
config.read_lef_with_def = False
config.produce_placement_blockages = False
config.produce_regions = False

# Every macro takes its drawn layout, never its LEF abstract. The SRAM LEF has
# no FOREIGN line, so each macro is looked up by name.
libraries = []
for name in ("SC_GDS", "SRAM_GDS"):
    library = db.Layout()
    library.read(env[name])
    libraries.append(library)
config.macro_layouts = libraries
config.macro_resolution_mode = 2

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# A master or via that came through empty means a missing file or LEF.
empty = [cell.name for cell in layout.each_cell()
         if cell.cell_index() != top.cell_index() and (cell.is_ghost_cell() or cell.bbox().empty())]
if empty:
    sys.exit(f"gds: {len(empty)} cells have no layout, such as {', '.join(sorted(empty)[:5])}")

# Every via that the DEF's wiring names must have come through as a cell.
via_point = re.compile(r"\)\s+(?!RECT\b|NEW\b|MASK\b|VIRTUAL\b)([A-Za-z]\w*)")
named = set()
with open(def_file) as text:
    wiring = False
    for line in text:
        if line.startswith(("NETS", "SPECIALNETS")):
            wiring = True
        elif line.startswith(("END NETS", "END SPECIALNETS")):
            wiring = False
        elif wiring:
            named.update(via_point.findall(line))
missing = [name for name in sorted(named)
           if not layout.has_cell(config.via_cellname_prefix + name)
           or layout.cell(config.via_cellname_prefix + name).bbox().empty()]
if not named or missing:
    sys.exit(f"gds: vias of the DEF missing from the layout: {', '.join(missing) or 'none found in the DEF'}")
via_instances = sum(1 for instance in top.each_inst() if instance.cell.name.startswith(config.via_cellname_prefix))

# Pin shapes of the block's own ports are drawn on datatype 16 only. Copy them
# to the drawing datatype, or the wires that end on them stop short in the GDS.
copied = 0
for metal in range(68, 73):
    pin = layout.find_layer(metal, 16)
    if pin is None:
        continue
    drawing = layout.layer(metal, 20)
    copied += top.shapes(pin).size()
    top.shapes(drawing).insert(top.shapes(pin))

layout.write(gds_file)
print(f"gds: {top.name} with {len(named)} kinds of via, {via_instances} vias placed, "
      f"{copied} pin shapes copied to drawing, {layout.cells()} cells in {gds_file}")
