#==============================================================================
# mask_compare.py : layer digests of a final GDS against a table
#==============================================================================

import collections
import sys
import time
from concurrent.futures.process import BrokenProcessPool

import klayout.db as db

import gds_layer_digest as digests

if len(sys.argv) not in (4, 5):
    sys.exit("usage: mask_compare.py TABLE NEW.gds LAYER_PROPERTIES [XOR.gds]")
table_path, new_path, properties_path = sys.argv[1:4]
xor_path = sys.argv[4] if len(sys.argv) == 5 else None

# Layers that a metal-only ECO may change
ECO_LAYERS   = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "Via1", "Via2", "Via3", "Via4"}
ECO_PURPOSES = {"drawing", "pin", "label", "text"}


def fail_read(message):
    print("FAIL read           %s" % message)
    sys.exit(1)


#------------------------------------------------------------------------------
# Table, layer names and layouts
#------------------------------------------------------------------------------

start = time.time()
try:
    names = digests.layer_names(properties_path)
    (table_top, table_dbu), table = digests.read_table(table_path)
    new_layout, new_top = digests.read_layout(new_path)
    xor_layout, xor_top = digests.read_layout(xor_path) if xor_path else (None, None)
except digests.DigestError as error:
    fail_read(str(error))
if abs(new_layout.dbu - table_dbu) > 1e-9:
    fail_read("database units differ (%g um in %s, %g um in %s)" % (table_dbu, table_path, new_layout.dbu, new_path))
if xor_layout and abs(xor_layout.dbu - new_layout.dbu) > 1e-9:
    fail_read("database units differ (%g um in %s, %g um in %s)" % (xor_layout.dbu, xor_path, new_layout.dbu, new_path))
read_time = time.time() - start


def may_change(key):
    base, _, purpose = names.get(key, "").partition(".")
    return base in ECO_LAYERS and purpose in ECO_PURPOSES


keys = set(table) | digests.layer_keys(new_layout)
if xor_layout:
    keys |= digests.layer_keys(xor_layout)
    # A layer missing from one side is made there empty, so it compares against nothing
    for key in keys:
        xor_layout.layer(*key)
        new_layout.layer(*key)

#------------------------------------------------------------------------------
# Digest of each layer, and XOR against the second GDS
#------------------------------------------------------------------------------


def texts_of(top, index):
    return collections.Counter((text.string, text.x, text.y) for text in db.Texts(top.begin_shapes_rec(index)).each())


def compare(key):
    digest = digests.digest_layer(new_layout, new_top, key)
    if not xor_layout:
        return digest, None, None
    xor_index, new_index = xor_layout.find_layer(*key), new_layout.find_layer(*key)
    store = db.DeepShapeStore()
    difference = db.Region(xor_top.begin_shapes_rec(xor_index), store) ^ db.Region(new_top.begin_shapes_rec(new_index), store)
    xor_texts, new_texts = texts_of(xor_top, xor_index), texts_of(new_top, new_index)
    unmatched_texts = sum(((xor_texts - new_texts) + (new_texts - xor_texts)).values())
    return digest, difference.area() * new_layout.dbu ** 2, unmatched_texts


start = time.time()
order = digests.largest_first(new_layout, new_top, keys)
try:
    results = dict(zip(order, digests.parallel(compare, order)))
except (digests.DigestError, RuntimeError, MemoryError, BrokenProcessPool) as error:
    print("FAIL digest         %s" % (str(error).splitlines()[0] if str(error) else "a digest process ended without a result"))
    sys.exit(1)
digest_time = time.time() - start

#------------------------------------------------------------------------------
# Changed layers
#------------------------------------------------------------------------------

# Empty layers are left out of the table, so a layer that is empty on both
# sides is the same and one that is empty on one side appeared or disappeared
changed, areas = [], {}
for key in sorted(keys):
    digest, xor_area, unmatched_texts = results[key]
    present = digest.shapes > 0 or digest.texts > 0
    before = table[key][3] if key in table else 0.0
    after = digest.area * new_layout.dbu ** 2
    if key in table and present:
        status = "same" if table[key][4] == digest.digest else "changed"
    elif key in table:
        status = "removed"
    elif present:
        status = "added"
    else:
        status = "absent"
    line = "mask %-20s %-7s %-8s %16.6f %16.6f" % (names.get(key, "unnamed"), "%d/%d" % key, status, before, after)
    if xor_area is not None:
        line += "  xor %.6f" % xor_area
        if unmatched_texts:
            line += " texts %d" % unmatched_texts
    print(line)
    if status in ("changed", "removed", "added"):
        changed.append(key)
        areas[key] = (before, after)

#------------------------------------------------------------------------------
# Summary
#------------------------------------------------------------------------------


def listing(selection):
    return ", ".join("%s %d/%d" % ((names.get(key, "unnamed"),) + key) for key in selection) or "none"


forbidden = [key for key in changed if not may_change(key)]
if new_top.name != table_top:
    print("top cell            %s in %s, %s in %s" % (new_top.name, new_path, table_top, table_path))
print("changed             %s" % listing(changed))
print("time                read %.1f s, digest %.1f s%s, %d layers, %d processes"
      % (read_time, digest_time, " with XOR against %s" % xor_path if xor_path else "", len(keys), digests.PROCESSES))
if forbidden:
    print("FAIL masks          changed outside Metal1 to Metal5 and Via1 to Via4: %s" % listing(forbidden))
else:
    print("PASS masks          %d of %d layers changed against %s, all within Metal1 to Metal5 and Via1 to Via4"
          % (len(changed), len(keys), table_path))

# Changed masks last, as rows of a simple table for the README
if changed:
    rule = "%s  %s  %s  %s" % ("=" * 20, "=" * 9, "=" * 17, "=" * 17)
    print(rule)
    print("%-20s  %-9s  %-17s  %s" % ("Mask", "GDS layer", "Area before (um2)", "Area after (um2)"))
    print(rule)
    for key in changed:
        print("%-20s  %-9s  %-17s  %s" % (names.get(key, "unnamed"), "%d/%d" % key, "{:,.3f}".format(areas[key][0]),
                                          "{:,.3f}".format(areas[key][1])))
    print(rule)
else:
    print("changed masks       none")
sys.exit(1 if forbidden else 0)
