#==============================================================================
# topmetal2_add.py : copy of a GDS with one TopMetal2 box
#==============================================================================

import sys
import xml.etree.ElementTree as tree

import klayout.db as db

gds_path, properties_path, copy_path = sys.argv[1], sys.argv[2], sys.argv[3]

# Drawing layer from the kit's layer properties
entries = tree.parse(properties_path).getroot().iter("properties")
source = next(entry.findtext("source") for entry in entries if entry.findtext("name") == "TopMetal2.drawing")
number, datatype = map(int, source.split("@")[0].split("/"))

layout = db.Layout()
layout.read(gds_path)
top = layout.top_cell()

# A 10 um square at the die centre
centre = top.bbox().center()
half = int(round(5.0 / layout.dbu))
top.shapes(layout.layer(number, datatype)).insert(db.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half))

layout.write(copy_path)
print("wrote %s: one box on %d/%d at (%.3f %.3f) in %s" % (copy_path, number, datatype, centre.x * layout.dbu, centre.y * layout.dbu, top.name))
