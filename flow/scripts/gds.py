# ============================================================================
# gds.py : stream the final DEF to GDS with the kit's cells
# ============================================================================

# Run under KLayout: klayout -zz -rd design=... -rd def_file=... -rd tech_file=...
#   -rd lef_files="..." -rd gds_files="..." -rd out_file=... -r flow/scripts/gds.py

import sys

import pya

# The platform's technology supplies the layer map. Its LEF list is replaced
# by absolute paths, because relative ones count from the DEF's folder and a
# wrong one loses every via with a warning only.
technology = pya.Technology()
technology.load(tech_file)  # noqa: F821
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()  # noqa: F821
options.lefdef_config.macro_resolution_mode = 1

layout = pya.Layout()
layout.read(def_file, options)  # noqa: F821
top = layout.cell(design)  # noqa: F821

# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------
# The cells from the LEF are emptied and replaced by the kit's GDS. Vias that
# the DEF reader made are kept.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in gds_files.split():  # noqa: F821
    layout.read(gds)

result = pya.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(design)  # noqa: F821
result_top.copy_tree(top)

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
# The SRAM models ship no layout and stay black boxes; any other empty cell
# is an error.
errors = 0
for cell in result.each_cell():
    if cell.is_empty() and not cell.name.startswith("fake"):
        print(f"[ERROR] cell {cell.name} has no layout")
        errors += 1
    if cell.name != result_top.name and cell.parent_cells() == 0:
        print(f"[ERROR] orphan cell {cell.name}")
        errors += 1

result.write(out_file)  # noqa: F821
print(f"[INFO] wrote {out_file} with {result.cells()} cells")  # noqa: F821
sys.exit(1 if errors else 0)
