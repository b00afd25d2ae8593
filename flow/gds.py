# GDS merge of the routed layout

import os
import sys

import klayout.db as db

def_file, gds_file = sys.argv[1], sys.argv[2]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
srams = [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
]

# Read the DEF with the technology's layer map and every LEF
technology = db.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.map_file = os.path.join(platform, "sg13g2.map")
lefdef.read_lef_with_def = False
lefdef.lef_files = [
    os.path.join(platform, "lef", "sg13g2_tech.lef"),
    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
] + [os.path.join(kit, "sg13g2_sram", "lef", name + ".lef") for name in srams]
print(f"gds: reading {def_file}")
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Replace each cell's abstract with its layout from the kit. Only the
# SRAMs that the layout places are read, because the kit's SRAM files share
# the names of some inner cells with different content, and a merge of
# another SRAM's file adds its shapes to them.
used = {layout.cell(index).name for index in top.each_child_cell()}
cell_gds = [os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")]
cell_gds += [os.path.join(kit, "sg13g2_sram", "gds", name + ".gds") for name in srams if name in used]
drawn = set()
for path in cell_gds:
    source = db.Layout()
    source.read(path)
    drawn |= {cell.name for cell in source.each_cell()}
for name in used & drawn:
    layout.cell(name).clear()
for path in cell_gds:
    print(f"gds: merging {os.path.basename(path)}")
    layout.read(path)

# Check that every placed cell now has a drawn layout
missing = []
for name in sorted(used):
    if name.startswith("VIA_"):
        continue
    cell = layout.cell(name)
    if cell is None or cell.is_empty() or cell.is_ghost_cell():
        missing.append(name)
if missing:
    sys.exit(f"gds: no layout for {', '.join(missing)}")

# Remove cells that nothing places
for index in list(layout.each_top_cell()):
    if index != top.cell_index():
        layout.delete_cell_rec(index)

layout.write(gds_file)
print(f"gds: wrote {gds_file} with top cell {top.name}")
