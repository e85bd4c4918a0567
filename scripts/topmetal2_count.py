#==============================================================================
# topmetal2_count.py : TopMetal2 shapes of a final GDS
#==============================================================================

import os
import re
import sys
import xml.etree.ElementTree as tree

import klayout.db as db

gds_path, properties_path = sys.argv[1], sys.argv[2]


def fail_read(message):
    print("FAIL read           %s" % message)
    sys.exit(1)


#------------------------------------------------------------------------------
# TopMetal2 layer numbers from the kit's layer properties
#------------------------------------------------------------------------------

try:
    entries = tree.parse(properties_path).getroot().iter("properties")
    sources = [entry.findtext("source", "") for entry in entries if entry.findtext("name", "").startswith("TopMetal2.")]
except (OSError, tree.ParseError) as error:
    fail_read("layer properties %s: %s" % (properties_path, error))

numbers = sorted({int(match.group(1)) for match in (re.match(r"(\d+)/\d+", source) for source in sources) if match})
if not numbers:
    fail_read("layer properties %s name no TopMetal2 layer" % properties_path)

#------------------------------------------------------------------------------
# Layout
#------------------------------------------------------------------------------

if not os.path.isfile(gds_path):
    fail_read("%s does not exist" % gds_path)

layout = db.Layout()
try:
    layout.read(gds_path)
except RuntimeError as error:
    fail_read("%s: %s" % (gds_path, str(error).splitlines()[0]))

# An empty layout would count zero, so it is taken as unreadable
tops = layout.top_cells()
if not tops or all(top.bbox().empty() for top in tops):
    fail_read("%s holds no drawn cell" % gds_path)

#------------------------------------------------------------------------------
# Count, flattened through every top cell
#------------------------------------------------------------------------------

counts = {}
first = None
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer not in numbers:
        continue
    for top in tops:
        shapes = top.begin_shapes_rec(index)
        shapes.shape_flags = db.Shapes.SAll
        while not shapes.at_end():
            key = "%d/%d" % (info.layer, info.datatype)
            counts[key] = counts.get(key, 0) + 1
            if first is None:
                box = shapes.shape().bbox().transformed(shapes.trans()).to_dtype(layout.dbu)
                first = "%s at (%.3f %.3f) in %s" % (key, box.center().x, box.center().y, layout.cell(shapes.cell_index()).name)
            shapes.next()

total = sum(counts.values())
where = "layer %s, every datatype, under %s" % (" ".join(map(str, numbers)), " ".join(top.name for top in tops))
if total == 0:
    print("PASS topmetal2      0 shapes on %s" % where)
else:
    by_datatype = ", ".join("%d on %s" % (counts[key], key) for key in sorted(counts))
    print("FAIL topmetal2      %d shape%s on %s (%s), first %s" % (total, "s" * (total > 1), where, by_datatype, first))
sys.exit(1 if total else 0)
