#==============================================================================
# gds_merge.py : final GDS from the routed DEF and kit layouts
#==============================================================================

import os
import re
import sys

import klayout.db as db

def_path, gds_path = sys.argv[1], sys.argv[2]
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
cells = os.path.join(kit, "libs.ref", "sg13g2_stdcell")
srams = os.path.join(kit, "libs.ref", "sg13g2_sram")

# SRAM masters as the DEF places them
with open(def_path) as handle:
    masters = sorted(set(re.findall(r"^\s+- \S+ (RM_IHPSG13_\w+)", handle.read(), re.MULTILINE)))

options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = os.path.join(kit, "libs.tech", "klayout", "tech", "sg13g2.map")
lefdef.read_lef_with_def = False
# The technology LEF is the one the layout was made with (flow/kit.tcl)
tech_lef = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef", "sg13g2_tech.lef")
lefdef.lef_files = [tech_lef, os.path.join(cells, "lef", "sg13g2_stdcell.lef")] + [
    os.path.join(srams, "lef", master + ".lef") for master in masters
]
lefdef.macro_layout_files = [os.path.join(cells, "gds", "sg13g2_stdcell.gds")] + [
    os.path.join(srams, "gds", master + ".gds") for master in masters
]

layout = db.Layout()
layout.read(def_path, options)

# Every placed master must come with its layout, not its LEF abstract
top = layout.top_cell()
missing = [
    layout.cell(index).name
    for index in top.called_cells()
    if layout.cell(index).is_empty() and not re.match(r"RM_IHPSG13_\dP_BITKIT_", layout.cell(index).name)
]
if missing:
    sys.exit("cells without layout: " + " ".join(sorted(missing)[:10]))

layout.write(gds_path)
print("wrote %s: %d cells under %s" % (gds_path, len(list(top.called_cells())), top.name))
