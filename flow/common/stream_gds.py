# ============================================================================
# stream_gds.py : DEF to GDS with the kit's cell layouts
# ============================================================================

import re
import sys

import pya

# Arguments from klayout -rd
lef_files = lef_files.split()  # noqa: F821
gds_files = gds_files.split()  # noqa: F821
allow_empty = re.compile(allow_empty)  # noqa: F821

# The platform's technology gives the layer map and the pin datatype. The
# LEF paths are given absolute, because the technology would look for them
# next to the DEF and stream the layout without its vias.
technology = pya.Technology()
technology.load(tech_file)  # noqa: F821
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

# Soft placement blockages have no layer in the platform's map, and the
# reader would give them one of its own (31/0 in lane-r19)
options.lefdef_config.produce_placement_blockages = False

layout = pya.Layout()
layout.read(in_def, options)  # noqa: F821
top = layout.cell(design_name)  # noqa: F821
if top is None:
    print(f"stream: no cell {design_name} in {in_def}")  # noqa: F821
    sys.exit(1)

mapped = set(re.findall(r"(\d+)/(\d+)", options.lefdef_config.layer_map.to_string()))
unmapped = []
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if (str(info.layer), str(info.datatype)) not in mapped and not layout.is_free_layer(index):
        if any(not layout.cell(cell).shapes(index).is_empty() for cell in range(layout.cells())):
            unmapped.append(f"{info.layer}/{info.datatype}")
if unmapped:
    print(f"stream: shapes on layers outside the platform's map: {', '.join(unmapped)}")
    sys.exit(1)

# Cells as the LEF abstracts drew them are emptied and taken from the GDS
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in gds_files:
    layout.read(path)

errors = 0
for cell in top.each_child_cell():
    child = layout.cell(cell)
    if child.is_empty() and not child.name.startswith("VIA"):
        if allow_empty.match(child.name):
            print(f"stream: {child.name} has no layout and stays a black box")
        else:
            print(f"stream: {child.name} has no layout")
            errors += 1

# Only the design's tree is written, so orphan cells of the kit stay out
output = pya.Layout()
output.dbu = layout.dbu
output_top = output.create_cell(design_name)  # noqa: F821
output_top.copy_tree(top)
output.write(out_file)  # noqa: F821
print(f"stream: wrote {out_file} with {output.cells()} cells")  # noqa: F821
sys.exit(1 if errors else 0)
