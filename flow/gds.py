import os

import pya

# kit views
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
klayout_tech = os.path.join(kit, "libs.tech", "klayout", "tech")
cells = os.path.join(kit, "libs.ref", "sg13g2_stdcell")
sram = os.path.join(kit, "libs.ref", "sg13g2_sram")
sram_name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# in_def, out_gds and top come from klayout -rd.
# The technology's LEF list is relative to the DEF's folder, so every LEF is
# named here by its full path and the DEF can be read from anywhere.
tech = pya.Technology()
tech.load(os.path.join(klayout_tech, "sg13g2.lyt"))
options = tech.load_layout_options
options.lefdef_config.map_file = os.path.join(klayout_tech, "sg13g2.map")
options.lefdef_config.lef_files = [
    os.path.join(cells, "lef", "sg13g2_tech.lef"),
    os.path.join(cells, "lef", "sg13g2_stdcell.lef"),
    os.path.join(sram, "lef", sram_name + ".lef"),
]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(in_def, options)
design = layout.cell(top)
if design is None:
    raise RuntimeError(f"gds: {in_def} has no cell {top}")

# cell layouts
# The LEF abstracts are emptied and filled from the kit's GDS. Via cells
# come from the DEF and stay.
for cell in layout.each_cell():
    if cell.cell_index() != design.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in (os.path.join(cells, "gds", "sg13g2_stdcell.gds"), os.path.join(sram, "gds", sram_name + ".gds")):
    layout.read(gds)

# pin labels
# The map puts the DEF's pin names on datatype 25, which Magic reads as
# plain text. They move to the pin datatype 2, where they mark ports.
for metal in (8, 10, 30, 50, 67, 126):
    text = layout.find_layer(metal, 25)
    if text is not None:
        design.move(text, layout.layer(metal, 2))

# only the design's tree is written
# The kit's SRAM layout has a few empty edge and corner cells in its bit
# array, which are expected.
streamed = pya.Layout()
streamed.dbu = layout.dbu
streamed.create_cell(top).copy_tree(design)

errors = []
for cell in streamed.each_cell():
    if cell.is_empty() and not cell.name.startswith("RM_IHPSG13_2P_BITKIT"):
        errors.append(f"cell {cell.name} has no layout")
if len(streamed.top_cells()) != 1:
    errors.append("more than one top cell")
if errors:
    raise RuntimeError("gds: " + "; ".join(errors))

# no date stamps, so that a rebuild from the same layout is byte for byte
# the same
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
streamed.write(out_gds, save)
print(f"gds: {out_gds}, {streamed.cells()} cells")
