# GDS of the routed design, merged by KLayout from the DEF and the kit's cell layouts
import os
import sys

import pya


# KLayout ends with status 0 on SystemExit, so a failure exits by hand.
def fail(message):
    print(f"gds: {message}", file=sys.stderr)
    sys.exit(1)


layout_dir = os.environ["LAYOUT_DIR"]
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
tech_dir = os.path.join(kit, "libs.tech", "klayout", "tech")
srams = ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"]

lefs = [
    os.path.join(kit, "libs.ref", "sg13g2_stdcell", "lef", "sg13g2_tech.lef"),
    os.path.join(kit, "libs.ref", "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
] + [os.path.join(kit, "libs.ref", "sg13g2_sram", "lef", name + ".lef") for name in srams]
cell_layouts = [os.path.join(kit, "libs.ref", "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")] + [
    os.path.join(kit, "libs.ref", "sg13g2_sram", "gds", name + ".gds") for name in srams
]
for path in lefs + cell_layouts:
    if not os.path.isfile(path):
        fail(f"missing {path}")

# Reader settings
# The kit's technology gives the layer map and the datatypes of pins and
# labels. Every cell comes from its GDS, never from its LEF abstract, and
# only the mapped layers are kept.
technology = pya.Technology()
technology.load(os.path.join(tech_dir, "sg13g2.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = os.path.join(tech_dir, "sg13g2.map")
config.read_all_layers = False
config.lef_files = lefs
config.read_lef_with_def = False
config.macro_layout_files = cell_layouts
config.macro_resolution_mode = 2
config.produce_placement_blockages = False
config.produce_regions = False
config.produce_cell_outlines = False

layout = pya.Layout()
layout.read(os.path.join(layout_dir, "final.def"), options)

top = layout.top_cell()
if top is None or top.name != "bottom_tracker":
    fail("the DEF gives no single top cell bottom_tracker")

# Cells without a layout
# A master whose GDS was not found is left as an empty cell, which would
# pass into the GDS unseen.
masters = set()
for instance in top.each_inst():
    masters.add(instance.cell.name)
empty = sorted(
    name for name in masters
    if not name.startswith("VIA_") and (layout.cell(name).is_ghost_cell() or layout.cell(name).bbox().empty())
)
if empty:
    fail("cells without a layout: " + ", ".join(empty))

output = os.path.join(layout_dir, "final.gds")
save_options = pya.SaveLayoutOptions()
save_options.format = "GDS2"
layout.write(output, save_options)
print(f"gds: {len(masters)} masters, {top.bbox().width() * layout.dbu:.2f} x "
      f"{top.bbox().height() * layout.dbu:.2f} um, written to {output}")
