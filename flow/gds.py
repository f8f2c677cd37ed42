# ============================================================================
# gds.py : GDS of a routed level from its DEF
# ============================================================================

import os
import sys

import klayout.db as db

level = os.environ["LEVEL"]
stage = os.environ.get("STAGE", "eco")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
out_dir = os.path.join("build", level)

# ---------------------------------------------------------------------------
# Kit views
# ---------------------------------------------------------------------------
cell_gds = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("R", "L", "SL")]
lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lef_files += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
macros = ["fakeram7_64x256", "fakeram7_64x21", "fakeregfile_64x64"]
lef_files += [os.path.join(platform, "lef", f"{macro}.lef") for macro in macros]

# The top places the routed partition by its abstract and takes its layout
# from the partition's own GDS.
blocks = {}
if level == "wcb_top":
    blocks["wcb_part"] = os.path.join("build", "wcb_part", "eco.gds")
    lef_files.append(os.path.join("build", "wcb_part", "wcb_part.lef"))

# The cells' GDS is read first, so that every cell of the DEF is taken from
# it as an instance. The memories have no GDS and stay empty cells, which
# sign-off reads as black boxes.
library = db.Layout()
for path in cell_gds:
    library.read(path)

# ---------------------------------------------------------------------------
# DEF with the platform's layer map
# ---------------------------------------------------------------------------
# LEF paths are given in full, because the technology file names them
# relative to the DEF's folder and a DEF read from elsewhere loses its vias.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False
config.macro_layouts = [library]
config.macro_resolution_mode = 0
options.lefdef_config = config

layout = db.Layout()
layout.read(os.path.join(out_dir, f"{stage}.def"), options)
top = layout.top_cell()
if top.name != level:
    sys.exit(f"gds: top cell is {top.name}, expected {level}")

# A block's cell is replaced by its own GDS. The kit's cells and the
# memories are the same in both and are overwritten. Every other cell of the
# block, such as its via arrays, takes the block's name as a prefix first,
# because the top's DEF gives its own vias the same names.
kit_cells = {library.cell(index).name for index in range(library.cells())} | set(macros)
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for name, path in blocks.items():
    if not layout.has_cell(name):
        sys.exit(f"gds: {level} places no {name}")
    block = db.Layout()
    block.read(path)
    for cell in block.each_cell():
        if cell.name != name and cell.name not in kit_cells:
            cell.name = f"{name}_{cell.name}"
    renamed = os.path.join(out_dir, f"{name}.merge.gds")
    block.write(renamed)
    layout.read(renamed, merge)
    os.remove(renamed)
    if layout.cell(name).child_cells() == 0:
        sys.exit(f"gds: {path} gave {name} no cells")

# ---------------------------------------------------------------------------
# Cells without layout
# ---------------------------------------------------------------------------
# Every cell but the memories must have shapes, or the stream lost a view.
empty = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name in macros:
        continue
    if cell.is_empty() and cell.child_cells() == 0:
        empty.append(cell.name)
if empty:
    sys.exit(f"gds: {len(empty)} cells without layout, first {sorted(empty)[:5]}")

# The stream carries no dates, so a rebuild from the same database gives the
# same file, and a level's sign-off run still matches its GDS afterwards
# (run 55: a rebuilt partition GDS that differed only in its dates made the
# top's drop analysis take the partitions at zero power).
fixed = db.SaveLayoutOptions()
fixed.gds2_write_timestamps = False
layout.write(os.path.join(out_dir, f"{stage}.gds"), fixed)
print(f"gds: {out_dir}/{stage}.gds, {layout.cells()} cells, top {top.name}")
