#==============================================================================
# mask_compare.py : layer by layer XOR of two final GDS
#==============================================================================

import collections
import multiprocessing
import os
import re
import sys
import time
import xml.etree.ElementTree as tree
from concurrent import futures

import klayout.db as db

if len(sys.argv) != 4:
    sys.exit("usage: mask_compare.py OLD.gds NEW.gds LAYER_PROPERTIES")
old_path, new_path, properties_path = sys.argv[1:4]

PROCESSES = 4

# Layers that a metal-only ECO may change
ECO_LAYERS   = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "Via1", "Via2", "Via3", "Via4"}
ECO_PURPOSES = {"drawing", "pin", "label", "text"}


def fail_read(message):
    print("FAIL read           %s" % message)
    sys.exit(1)


#------------------------------------------------------------------------------
# Layer names from the kit's layer properties
#------------------------------------------------------------------------------

try:
    entries = list(tree.parse(properties_path).getroot().iter("properties"))
except (OSError, tree.ParseError) as error:
    fail_read("layer properties %s: %s" % (properties_path, error))

names = {}
for entry in entries:
    name = entry.findtext("name", "").strip()
    match = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source", ""))
    if name and match:
        names.setdefault((int(match.group(1)), int(match.group(2))), name)
if not names:
    fail_read("layer properties %s name no layer" % properties_path)


def may_change(key):
    base, _, purpose = names.get(key, "").partition(".")
    return base in ECO_LAYERS and purpose in ECO_PURPOSES


#------------------------------------------------------------------------------
# Layouts
#------------------------------------------------------------------------------

def read_layout(path):
    if not os.path.isfile(path):
        fail_read("%s does not exist" % path)
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail_read("%s: %s" % (path, str(error).splitlines()[0]))
    tops = layout.top_cells()
    if len(tops) != 1:
        fail_read("%s has %d top cells (%s)" % (path, len(tops), " ".join(top.name for top in tops)))
    if tops[0].bbox().empty():
        fail_read("%s holds no drawn shape" % path)
    return layout, tops[0]


start = time.time()
old_layout, old_top = read_layout(old_path)
new_layout, new_top = read_layout(new_path)
if abs(old_layout.dbu - new_layout.dbu) > 1e-9:
    fail_read("database units differ (%g and %g um)" % (old_layout.dbu, new_layout.dbu))
read_time = time.time() - start

keys = sorted({(info.layer, info.datatype) for layout in (old_layout, new_layout)
               for info in (layout.get_info(index) for index in layout.layer_indexes())})

#------------------------------------------------------------------------------
# XOR of shapes and difference of texts, layer by layer
#------------------------------------------------------------------------------

# A layer missing from one side is made there empty, so it compares against nothing
for key in keys:
    old_layout.layer(*key)
    new_layout.layer(*key)


def texts_of(top, index):
    return collections.Counter((text.string, text.x, text.y) for text in db.Texts(top.begin_shapes_rec(index)).each())


def compare(key):
    old_index, new_index = old_layout.find_layer(*key), new_layout.find_layer(*key)
    store = db.DeepShapeStore()
    difference = db.Region(old_top.begin_shapes_rec(old_index), store) ^ db.Region(new_top.begin_shapes_rec(new_index), store)
    old_texts, new_texts = texts_of(old_top, old_index), texts_of(new_top, new_index)
    unmatched_texts = sum(((old_texts - new_texts) + (new_texts - old_texts)).values())
    return key, difference.area() * old_layout.dbu ** 2, not difference.is_empty() or unmatched_texts > 0, unmatched_texts


# The deep XOR and the text count run on one core each, so the layers are
# shared among forked processes that inherit both layouts. The layers with
# most shapes (counted through one level of instances) go first, to keep the
# last one from running alone.
uses = collections.Counter()
for instance in old_top.each_inst():
    uses[instance.cell_index] += instance.size()


def shape_count(key):
    index = old_layout.find_layer(*key)
    return old_top.shapes(index).size() + sum(old_layout.cell(cell).shapes(index).size() * count for cell, count in uses.items())


start = time.time()
with futures.ProcessPoolExecutor(PROCESSES, mp_context=multiprocessing.get_context("fork")) as pool:
    results = sorted(pool.map(compare, sorted(keys, key=shape_count, reverse=True)))

changed = []
for key, area, differs, unmatched_texts in results:
    line = "mask %-20s %-7s %-7s %14.6f" % (names.get(key, "unnamed"), "%d/%d" % key, "changed" if differs else "same", area)
    if unmatched_texts:
        line += "  texts %d" % unmatched_texts
    print(line)
    if differs:
        changed.append(key)

compare_time = time.time() - start

#------------------------------------------------------------------------------
# Summary
#------------------------------------------------------------------------------


def listing(selection):
    return ", ".join("%s %d/%d" % ((names.get(key, "unnamed"),) + key) for key in selection) or "none"


forbidden = [key for key in changed if not may_change(key)]
print("changed             %s" % listing(changed))
print("time                read %.1f s, compare %.1f s, %d layers, %d processes" % (read_time, compare_time, len(keys), PROCESSES))
if forbidden:
    print("FAIL masks          changed outside Metal1 to Metal5 and Via1 to Via4: %s" % listing(forbidden))
    sys.exit(1)
print("PASS masks          %d of %d layers changed, all within Metal1 to Metal5 and Via1 to Via4" % (len(changed), len(keys)))
