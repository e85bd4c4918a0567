#==============================================================================
# mask_add.py : copy of a GDS with one box on a named layer
#==============================================================================

import sys
import xml.etree.ElementTree as tree

import klayout.db as db

if len(sys.argv) != 5:
    sys.exit("usage: mask_add.py GDS LAYER_PROPERTIES LAYER_NAME COPY")
gds_path, properties_path, layer_name, copy_path = sys.argv[1:5]

# Layer from the kit's layer properties
entries = tree.parse(properties_path).getroot().iter("properties")
sources = [entry.findtext("source") for entry in entries if entry.findtext("name") == layer_name]
if not sources:
    sys.exit("%s names no layer %s" % (properties_path, layer_name))
number, datatype = map(int, sources[0].split("@")[0].split("/"))

layout = db.Layout()
layout.read(gds_path)
top = layout.top_cell()
index = layout.layer(number, datatype)

# A 10 um square at the die centre
centre = top.bbox().center()
half = int(round(5.0 / layout.dbu))
box = db.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half)

# The box must add area, or the copy would not differ on the layer
under = db.Region(top.begin_shapes_rec_touching(index, box))
added = (db.Region(box) - under).area() * layout.dbu ** 2
if added <= 0:
    sys.exit("a box at the die centre adds nothing to %s" % layer_name)

top.shapes(index).insert(box)
layout.write(copy_path)
print("wrote %s: one box on %s %d/%d at (%.3f %.3f) in %s, %.3f um2 added" % (copy_path, layer_name, number, datatype,
      centre.x * layout.dbu, centre.y * layout.dbu, top.name, added))
