"""GDS of the routed block: the final DEF merged with the kit's cell and SRAM layouts."""

import argparse
import os
import re
import sys

import klayout.db as db

platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram")
cell_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_stdcell")
macro_masters = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x16_c2_bm_bist"]

# The SRAM layouts hold empty placeholder cells of the bit-cell kit.
allowed_empty = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr"
                           r"|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", default="ponrx")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# DEF with the kit's LEF
technology = db.Technology()
technology.load(os.path.join(platform_dir, "sg13g2.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
# Paths in the technology count from the DEF's folder, so every one is
# given in full here.
lefdef.map_file = os.path.join(platform_dir, "sg13g2.map")
lefdef.lef_files = [os.path.join(platform_dir, "lef", "sg13g2_tech.lef"),
                    os.path.join(platform_dir, "lef", "sg13g2_stdcell.lef")] + \
                   [os.path.join(sram_dir, "lef", master + ".lef") for master in macro_masters]
lefdef.read_lef_with_def = False

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"gds: no cell {args.top} in {args.def_file}")

# cell layouts
# Every master is emptied and then filled from the kit's GDS, which keeps
# the DEF's vias and the top's own wires.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
gds_files = [os.path.join(cell_dir, "gds", "sg13g2_stdcell.gds")] + \
            [os.path.join(sram_dir, "gds", master + ".gds") for master in macro_masters]
for gds in gds_files:
    layout.read(gds)

missing = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA"):
        continue
    if cell.is_empty() and not allowed_empty.fullmatch(cell.name):
        missing.append(cell.name)
if missing:
    sys.exit(f"gds: {len(missing)} cells have no layout: {' '.join(sorted(missing)[:20])}")

# top cell alone
result = db.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(args.top)
result_top.copy_tree(top)
result.write(args.out)
print(f"gds: wrote {args.out} with {len(gds_files)} cell libraries, {result.cells()} cells")
